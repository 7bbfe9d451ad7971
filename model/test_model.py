"""Hand-worked checks of the model's arithmetic and register rules."""

from pathlib import Path

import pytest

import make_cases

from ceq_model import (
    ACTIVE_MODE, DONE, ID, IRQ_ENABLE, IRQ_STATUS, LTEM, MARKER_ERROR, MARKER_ERRORS, NBIOT,
    NEXT_GROUPS, NEXT_MODE, OKAY, SLVERR, STATUS, SYMBOLS, Block, ModelError, Settings,
    Transmission, combine, equalize, frequency_interpolate, merge_weights, pack_output,
    pack_re, rnd, scale, time_interpolate, unpack_output, weight_high_address,
    weight_low_address)


def subframe_words(settings, place, group, reference, data, hop=False):
    """One subframe of REs with correct markers and constant reference and data values."""
    words = []
    for symbol in range(SYMBOLS):
        for sc in range(settings.subcarriers):
            is_reference = settings.is_reference(symbol, sc)
            subframe_end = symbol == SYMBOLS - 1 and sc == settings.subcarriers - 1
            group_end = subframe_end and place == settings.group_size - 1
            last = group_end and group == settings.groups - 1
            value = reference if is_reference else data
            words.append(pack_re(value[0], value[1], sc, symbol, is_reference, subframe_end,
                                 group_end, hop and group_end, last))
    return words


# Rounding

@pytest.mark.parametrize("value, shift, expected", [
    (3, 1, 2),
    (-1, 1, 0),
    (-3, 1, -1),
    (-512, 10, 0),
    (-513, 10, -1),
    (1536, 10, 2),
    (-1536, 10, -1),
    (-2560, 10, -2),
])
def test_rnd_rounds_half_up(value, shift, expected):
    assert rnd(value, shift) == expected


def test_scale_at_full_scale():
    assert scale(3, 0) == 2
    assert scale(-3, 0) == -1
    assert scale(16 * 32767, 3) == 32767
    assert scale(16 * -32768, 3) == -32768
    assert scale(2 * -32768, 0) == -32768


# Frequency interpolation

def test_frequency_interpolation_nbiot_shift_2():
    estimates = [1000, -2000, 400, 7]
    assert frequency_interpolate(estimates, 2, 12) == [
        1000, 1000, 1000, 1, -1001, -2000, -1201, -399, 400, 269, 138, 7]


def test_frequency_interpolation_edges():
    nbiot = frequency_interpolate([10, 20, 30, 40], 0, 12)
    assert nbiot[9:] == [40, 40, 40]
    assert nbiot[0] == 10
    estimates = list(range(100, 124))
    ltem = frequency_interpolate(estimates, 4, 72)
    assert ltem[0] == 100
    assert ltem[1] == 100
    assert ltem[70] == 123
    assert ltem[71] == 123


def test_frequency_interpolation_full_scale_does_not_overflow():
    assert frequency_interpolate([32767, 32767, -32768, -32768], 0, 12)[1] == 32767
    assert frequency_interpolate([-32768, -32768, 0, 0], 0, 12)[2] == -32768


# Weight merging

def test_merged_weight_saturates_instead_of_wrapping():
    assert merge_weights([512, 512, 512, 512], [False, False, True, False]) == [0, 0, 2047, 0]


def test_merged_weight_negative_saturation():
    assert merge_weights([-2048, -2048, 1024, 0], [False, False, True, True]) == [0, 0, -2048, 0]


def test_newest_invalid_tap_moves_to_newest_valid():
    assert merge_weights([0, 0, 768, 256], [True, True, True, False]) == [0, 0, 1024, 0]


def test_older_invalid_taps_move_to_oldest_valid():
    assert merge_weights([100, 200, 300, 400], [False, False, True, True]) == [0, 0, 600, 400]
    assert merge_weights([100, 200, 300, 400], [False, True, True, True]) == [0, 300, 300, 400]
    assert merge_weights([100, 200, 300, 400], [True, True, True, True]) == [100, 200, 300, 400]


def test_three_taps_one_group():
    assert merge_weights([512, 512, 512], [False, True, False]) == [0, 1536, 0]


def test_tap_validity_across_a_hop():
    transmission = Transmission(Settings(groups_minus_1=4), 4)
    transmission.segment_end = [False, True, False, False, True]
    assert transmission.tap_valid(0) == [False, False, True, True]
    assert transmission.tap_valid(1) == [False, True, True, False]
    assert transmission.tap_valid(2) == [False, False, True, True]
    assert transmission.tap_valid(3) == [False, True, True, True]
    assert transmission.tap_valid(4) == [True, True, True, False]


# Time interpolation, equalizer and combiner

def test_time_interpolation():
    taps = [None, (1000, -1000), (2000, 3), None]
    assert time_interpolate([0, 256, 768, 0], taps) == (1750, -248)


def test_time_interpolation_saturates():
    assert time_interpolate([0, 0, 2047, 0], [None, None, (32767, -32768), None]) == (32767, -32768)
    assert time_interpolate([0, 0, -2048, 0], [None, None, (32767, -32768), None]) == (-32768, 32767)


def test_equalizer():
    assert equalize((16384, 0), (1000, -2000)) == (1000, -2000, 16384)
    assert equalize((3000, 4000), (6000, -8000)) == (-854, -2930, 1526)


def test_equalizer_full_scale():
    assert equalize((-32768, -32768), (-32768, -32768)) == (131072, 0, 131072)


def test_combiner_saturates():
    old = ((1 << 21) - 10, -(1 << 21) + 5, (1 << 20) - 3)
    assert combine(old, (100, -100, 50)) == ((1 << 21) - 1, -(1 << 21), (1 << 20) - 1)
    total = (0, 0, 0)
    for _ in range(8):
        total = combine(total, (0, 0, 1 << 17))
    assert total[2] == (1 << 20) - 1


def test_output_packing():
    word = pack_output((-1, 1, 5))
    assert word == (0x3FFFFF << 42) | (1 << 20) | 5
    assert unpack_output(word) == (-1, 1, 5)


# Sizes

def test_data_counts():
    assert Settings(mode=NBIOT, first_symbol=0).data_count == 160
    assert Settings(mode=LTEM, first_symbol=1).data_count == 900


@pytest.mark.parametrize("mode", [NBIOT, LTEM])
@pytest.mark.parametrize("shift", range(6))
def test_two_references_per_position(mode, shift):
    settings = Settings(mode=mode, ref_shift=shift, first_symbol=1)
    counts = [0] * settings.positions
    for symbol in range(SYMBOLS):
        for sc in range(settings.subcarriers):
            if settings.is_reference(symbol, sc):
                assert sc % 3 == shift % 3
                counts[sc // 3] += 1
    assert counts == [2] * settings.positions


def test_largest_delay_addresses():
    nbiot = Settings(mode=NBIOT, group_log2=3)
    ltem = Settings(mode=LTEM, group_log2=1, first_symbol=1)
    assert nbiot.delay_address(7, 13, 11) == 671
    assert ltem.delay_address(1, 13, 71) == 1007


# Registers

def test_reset_values():
    block = Block(4)
    assert block.read(ID) == (OKAY, 0xCE010104, 0xFFFF00FF)
    assert block.read(STATUS)[:2] == (OKAY, 1)
    assert block.read(weight_low_address(3))[1] == 0
    assert block.read(weight_high_address(3))[1] == 0x400
    three = Block(3)
    assert three.read(ID)[1] == 0xCE010103
    assert three.read(weight_low_address(0))[1] == 0x04000000
    assert three.read(weight_high_address(0))[1] == 0


def test_low_address_bits_are_ignored():
    block = Block(4)
    assert block.read(ID + 3)[1] == 0xCE010104


def test_next_mode_validity():
    block = Block(4)
    assert block.write(NEXT_MODE, 4 << 12) == SLVERR
    assert block.write(NEXT_MODE, 1 | (2 << 4) | (1 << 12)) == SLVERR
    assert block.write(NEXT_MODE, 1) == SLVERR
    assert block.write(NEXT_MODE, 6 << 8) == SLVERR
    assert block.read(NEXT_MODE)[1] == 0
    assert block.write(NEXT_MODE, 0xFFFF0000 | 0x4511) == OKAY
    assert block.read(NEXT_MODE)[1] == 0x4511


def test_partial_strobe_and_unmapped():
    block = Block(4)
    assert block.write(IRQ_ENABLE, 3, strobe=0x1) == SLVERR
    assert block.read(IRQ_ENABLE)[1] == 0
    assert block.write(0x030, 1) == SLVERR
    assert block.write(0x024, 0) == OKAY
    assert block.read(0x028) == (OKAY, 0, 0xFFFFFFFF)
    assert block.read(0x178) == (SLVERR, 0, 0xFFFFFFFF)
    assert block.write(NEXT_GROUPS, 0xFFFFFFFF) == OKAY
    assert block.read(NEXT_GROUPS)[1] == 0x7FF


def test_weight_row_is_written_whole():
    block = Block(4)
    assert block.write(weight_low_address(0), 0x0E000200) == OKAY
    assert block.write(weight_high_address(0), 0x00010FFF) == OKAY
    assert block.weights[0] == [512, -512, -1, 1]
    assert block.read(weight_low_address(0))[1] == 0x0E000200


def test_weight_write_refused_once_a_transmission_starts():
    block = Block(4)
    settings = Settings()
    assert block.write(weight_low_address(0), 0x00000100) == OKAY
    words = subframe_words(settings, 0, 0, (8192, 0), (100, 50))
    block.offer(words[0])
    assert block.write(weight_high_address(0), 0) == SLVERR
    assert block.weights[0] == [0, 0, 1024, 0]
    for word in words[1:]:
        block.offer(word)
    assert block.write(weight_low_address(0), 0) == SLVERR
    with pytest.raises(ModelError):
        block.write(weight_high_address(0), 0)
    block.wait_out(len(block.outputs))
    block.wait_idle()
    assert block.write(weight_high_address(1), 0x400) == OKAY
    assert block.weights[1] == [256, 0, 1024, 0]


def test_one_subframe_transmission_sends_its_own_products():
    block = Block(4)
    for word in subframe_words(Settings(), 0, 0, (8192, 0), (100, 50)):
        block.offer(word)
    assert len(block.outputs) == 160
    assert [last for last, _ in block.outputs].count(True) == 1
    assert block.outputs[-1][0]
    assert {unpack_output(word) for _, word in block.outputs} == {(50, 25, 4096)}


def test_settings_latch_at_first_re():
    block = Block(4)
    block.write(NEXT_MODE, 1 | (1 << 12))
    block.offer(subframe_words(Settings(mode=LTEM, first_symbol=1), 0, 0, (0, 0), (0, 0))[0])
    block.write(NEXT_MODE, 0)
    assert block.read(ACTIVE_MODE)[1] == 0x1001
    assert block.read(STATUS)[:2] == (OKAY, 0x2)


def test_malformed_markers_keep_the_output():
    settings = Settings(group_log2=1, groups_minus_1=1)
    clean = []
    for group in range(2):
        for place in range(2):
            clean += subframe_words(settings, place, group, (4000 + group, -300), (700, 900))
    broken = list(clean)
    broken[3] ^= 1 << 43
    broken[40] ^= 1 << 46
    broken[167] ^= (1 << 44) | (1 << 32)
    broken[335] ^= 1 << 47

    reference = Block(4)
    reference.write(NEXT_MODE, settings.mode_word())
    reference.write(NEXT_GROUPS, settings.groups_minus_1)
    checked = Block(4)
    checked.write(NEXT_MODE, settings.mode_word())
    checked.write(NEXT_GROUPS, settings.groups_minus_1)
    for word in clean:
        reference.offer(word)
    for word in broken:
        checked.offer(word)
    assert checked.outputs == reference.outputs
    assert checked.marker_errors == 4
    assert checked.irq_status & MARKER_ERROR


def test_irq_follows_enabled_status():
    block = Block(4)
    for word in subframe_words(Settings(), 0, 0, (8192, 0), (100, 50)):
        block.offer(word)
    block.write(IRQ_ENABLE, DONE)
    with pytest.raises(ModelError):
        block.irq()
    block.wait_out(160)
    assert block.irq() == 1
    assert block.write(IRQ_STATUS, DONE) == OKAY
    assert block.irq() == 0


def test_marker_error_count_clears_on_write():
    block = Block(4)
    words = subframe_words(Settings(), 0, 0, (0, 0), (0, 0))
    words[0] ^= 1 << 44
    for word in words[:20]:
        block.offer(word)
    assert block.read(MARKER_ERRORS)[1:] == (1, 0xFFFFFFFF)
    assert block.write(MARKER_ERRORS, 0x1234, strobe=0x3) == SLVERR
    assert block.read(MARKER_ERRORS)[1] == 1
    assert block.write(MARKER_ERRORS, 0) == OKAY
    assert block.read(MARKER_ERRORS)[1] == 0


def test_version_2_reads_its_id():
    assert Block(4, version=2).read(ID)[1] == 0xCE010204
    assert Block(3, version=2).read(ID)[1] == 0xCE010203


@pytest.mark.parametrize("version, second_sets", [(1, True), (2, False)])
def test_marker_interrupt_once_per_transmission(version, second_sets):
    settings = Settings(groups_minus_1=1)
    words = subframe_words(settings, 0, 0, (8192, 0), (100, 50))
    words += subframe_words(settings, 0, 1, (8192, 0), (100, 50))
    words[10] ^= 1 << 44
    words[200] ^= 1 << 40
    block = Block(4, version=version)
    block.write(NEXT_GROUPS, settings.groups_minus_1)
    for word in words[:40]:
        block.offer(word)
    assert block.read(IRQ_STATUS)[1:] == (MARKER_ERROR, 0xFFFFFFFF)
    assert block.write(IRQ_STATUS, MARKER_ERROR) == OKAY
    for word in words[40:230]:
        block.offer(word)
    assert block.read(MARKER_ERRORS)[1:] == (2, 0xFFFFFFFF)
    assert block.read(IRQ_STATUS)[1:] == (MARKER_ERROR if second_sets else 0, 0xFFFFFFFF)
    for word in words[230:]:
        block.offer(word)
    block.wait_out(len(block.outputs))
    block.wait_idle()
    assert block.write(IRQ_STATUS, MARKER_ERROR | DONE) == OKAY

    # The next transmission's first malformed RE sets the bit in both versions
    words[0] ^= 1 << 46
    for word in words[:40]:
        block.offer(word)
    assert block.read(IRQ_STATUS)[1:] == (MARKER_ERROR, 0xFFFFFFFF)
    assert block.read(MARKER_ERRORS)[1] == 4


# Committed cases

def test_committed_cases_are_current(tmp_path):
    cases = Path(__file__).resolve().parents[1] / "tests" / "cases"
    taps = make_cases.m.read_taps(make_cases.REPOSITORY / "rtl" / "ceq_pkg.sv")
    for name in make_cases.CASES:
        make_cases.build_case(name, taps).finish(tmp_path)
        for file in ("stimulus.hex", "expected.hex", "README"):
            assert (tmp_path / name / file).read_text() == (cases / name / file).read_text(), \
                f"{name}/{file} differs from the generator's output, run model/make_cases.py tests/cases"
