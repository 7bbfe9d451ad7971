"""Bit-exact reference model of the ceq block, one operation at a time."""

import re
from dataclasses import dataclass, replace
from pathlib import Path

# Register map
ID = 0x000
STATUS = 0x004
IRQ_STATUS = 0x008
IRQ_ENABLE = 0x00C
NEXT_MODE = 0x010
NEXT_GROUPS = 0x014
ACTIVE_MODE = 0x018
ACTIVE_GROUPS = 0x01C
MARKER_ERRORS = 0x020
MBIST_CONTROL = 0x024
MBIST_STATUS = 0x028
MBIST_FAILURE = 0x02C
WEIGHT_BASE = 0x100
WEIGHT_ROWS = 15

OKAY = 0
SLVERR = 2

DONE = 0x1
MARKER_ERROR = 0x2
TEST_DONE = 0x4

NBIOT = 0
LTEM = 1
SYMBOLS = 14
WEIGHT_ONE = 1024

# Input word fields
REFERENCE_BIT = 43
SUBFRAME_END_BIT = 44
GROUP_END_BIT = 45
HOP_BIT = 46
LAST_BIT = 47


class ModelError(Exception):
    """Raised when an operation has no outcome fixed by the order of operations."""


def weight_low_address(row):
    return WEIGHT_BASE + 8 * row


def weight_high_address(row):
    return WEIGHT_BASE + 8 * row + 4


def read_taps(package_path):
    text = Path(package_path).read_text()
    match = re.search(r"localparam\s+int\s+TAPS\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ModelError(f"no TAPS localparam in {package_path}")
    return int(match.group(1))


# Arithmetic

def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def satu(value, bits):
    return min(max(value, 0), (1 << bits) - 1)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def scale(total, group_log2):
    return rnd(total, 1 + group_log2)


def frequency_interpolate(estimates, shift, subcarriers):
    """One 16-bit value per subcarrier from the position estimates of one component."""
    u = shift % 3
    positions = len(estimates)
    result = []
    for sc in range(subcarriers):
        if sc < u:
            result.append(estimates[0])
            continue
        p, d = divmod(sc - u, 3)
        if d == 0:
            result.append(estimates[p])
        elif p == positions - 1:
            result.append(estimates[positions - 1])
        else:
            c = 683 if d == 1 else 341
            result.append(rnd(c * estimates[p] + (1024 - c) * estimates[p + 1], 10))
    return result


def merge_weights(row, valid):
    """Moves the weight of each invalid tap onto the nearest valid tap in time."""
    valid_taps = [k for k, flag in enumerate(valid) if flag]
    oldest = valid_taps[0]
    newest = valid_taps[-1]
    if valid_taps != list(range(oldest, newest + 1)):
        raise ModelError(f"valid taps are not contiguous: {valid}")
    totals = [0] * len(row)
    for k, weight in enumerate(row):
        target = min(max(k, oldest), newest)
        totals[target] += weight
    merged = []
    for k, total in enumerate(totals):
        assert fits(total, 14)
        merged.append(sat(total, 12) if valid[k] else 0)
    return merged


def time_interpolate(weights, taps):
    """H from the merged weights and one (I, Q) estimate per tap, None for a tap not read."""
    total_i = 0
    total_q = 0
    for weight, value in zip(weights, taps):
        if value is None:
            assert weight == 0
            continue
        total_i += weight * value[0]
        total_q += weight * value[1]
    return sat(rnd(total_i, 10), 16), sat(rnd(total_q, 10), 16)


def equalize(h, y):
    hi, hq = h
    yi, yq = y
    numerator_i = rnd(hi * yi + hq * yq, 14)
    numerator_q = rnd(hi * yq - hq * yi, 14)
    denominator = rnd(hi * hi + hq * hq, 14)
    assert fits(numerator_i, 22) and fits(numerator_q, 22)
    assert 0 <= denominator < 1 << 20
    return numerator_i, numerator_q, denominator


def combine(old, new):
    return (sat(old[0] + new[0], 22), sat(old[1] + new[1], 22), satu(old[2] + new[2], 20))


def pack_output(sums):
    numerator_i, numerator_q, denominator = sums
    return ((numerator_i & 0x3FFFFF) << 42) | ((numerator_q & 0x3FFFFF) << 20) | denominator


def unpack_output(word):
    return (signed(word >> 42, 22), signed(word >> 20, 22), word & 0xFFFFF)


# Input words

def pack_re(i, q, subcarrier, symbol, reference=False, subframe_end=False,
            group_end=False, hop=False, last=False):
    word = ((i & 0xFFFF) << 16) | (q & 0xFFFF)
    word |= (subcarrier & 0x7F) << 32
    word |= (symbol & 0xF) << 39
    word |= int(reference) << REFERENCE_BIT
    word |= int(subframe_end) << SUBFRAME_END_BIT
    word |= int(group_end) << GROUP_END_BIT
    word |= int(hop) << HOP_BIT
    word |= int(last) << LAST_BIT
    return word


def bit(word, index):
    return (word >> index) & 1


# Settings

@dataclass(frozen=True)
class Settings:
    mode: int = NBIOT
    group_log2: int = 0
    ref_shift: int = 0
    first_symbol: int = 0
    groups_minus_1: int = 0

    @classmethod
    def from_mode_word(cls, word, groups_minus_1=0):
        return cls(mode=word & 1,
                   group_log2=(word >> 4) & 3,
                   ref_shift=(word >> 8) & 7,
                   first_symbol=(word >> 12) & 7,
                   groups_minus_1=groups_minus_1)

    def mode_word(self):
        return self.mode | (self.group_log2 << 4) | (self.ref_shift << 8) | (self.first_symbol << 12)

    def is_valid(self):
        if self.ref_shift > 5:
            return False
        if self.mode == NBIOT:
            return self.first_symbol <= 3
        return self.group_log2 <= 1 and 1 <= self.first_symbol <= 4

    @property
    def subcarriers(self):
        return 12 if self.mode == NBIOT else 72

    @property
    def pairs(self):
        return self.subcarriers // 2

    @property
    def positions(self):
        return self.subcarriers // 3

    @property
    def group_size(self):
        return 1 << self.group_log2

    @property
    def groups(self):
        return self.groups_minus_1 + 1

    @property
    def repetitions(self):
        return self.groups * self.group_size

    def is_reference(self, symbol, subcarrier):
        if self.mode == NBIOT:
            first_kind, second_kind = (5, 12), (6, 13)
        else:
            first_kind, second_kind = (0, 7), (4, 11)
        if symbol in first_kind:
            return subcarrier % 6 == self.ref_shift
        if symbol in second_kind:
            return subcarrier % 6 == (self.ref_shift + 3) % 6
        return False

    def data_positions(self):
        """(symbol, subcarrier) of every data RE of a subframe, in pass order."""
        return [(symbol, sc)
                for symbol in range(self.first_symbol, SYMBOLS)
                for sc in range(self.subcarriers)
                if not self.is_reference(symbol, sc)]

    @property
    def data_count(self):
        return len(self.data_positions())

    def delay_address(self, place, symbol, subcarrier):
        return (place * SYMBOLS + symbol) * self.pairs + subcarrier // 2

    def weight_row(self, place):
        return self.group_size - 1 + place


def reset_row(taps):
    row = [0] * taps
    row[taps - 2] = WEIGHT_ONE
    return row


# One transmission

class Transmission:
    def __init__(self, settings, taps):
        self.settings = settings
        self.taps = taps
        self.data_positions = settings.data_positions()
        self.group = 0
        self.place = 0
        self.symbol = 0
        self.subcarrier = 0
        self.segment_end = []
        self.estimates = {}
        self.data = {}
        self.reference_sums = [[0, 0] for _ in range(settings.positions)]
        self.combined = [None] * len(self.data_positions)
        self.finished = False

    def expected(self):
        s = self.settings
        subframe_end = self.symbol == SYMBOLS - 1 and self.subcarrier == s.subcarriers - 1
        group_end = subframe_end and self.place == s.group_size - 1
        return {
            "subcarrier": self.subcarrier,
            "symbol": self.symbol,
            "reference": s.is_reference(self.symbol, self.subcarrier),
            "subframe_end": subframe_end,
            "group_end": group_end,
            "last": group_end and self.group == s.groups - 1,
        }

    def is_malformed(self, word, expected):
        return (((word >> 32) & 0x7F) != expected["subcarrier"]
                or ((word >> 39) & 0xF) != expected["symbol"]
                or bit(word, REFERENCE_BIT) != expected["reference"]
                or bit(word, SUBFRAME_END_BIT) != expected["subframe_end"]
                or bit(word, GROUP_END_BIT) != expected["group_end"]
                or bit(word, LAST_BIT) != expected["last"]
                or (bit(word, HOP_BIT) and not expected["group_end"]))

    def take(self, word, weights, log):
        """Processes one RE at the expected position and returns the closes' output REs."""
        s = self.settings
        expected = self.expected()
        malformed = self.is_malformed(word, expected)
        sample = (signed(word >> 16, 16), signed(word, 16))

        # Reference sum or delay buffer
        if expected["reference"]:
            total = self.reference_sums[self.subcarrier // 3]
            total[0] += sample[0]
            total[1] += sample[1]
            assert fits(total[0], 24) and fits(total[1], 24)
        elif self.symbol >= s.first_symbol:
            key = (self.place, self.symbol, self.subcarrier)
            self.data.setdefault(self.group, {})[key] = sample

        outputs = []
        passes = None
        if expected["group_end"]:
            hop = bool(bit(word, HOP_BIT))
            passes = self.close_group(hop, weights, outputs, log)

        # Position count
        self.subcarrier += 1
        if self.subcarrier == s.subcarriers:
            self.subcarrier = 0
            self.symbol += 1
            if self.symbol == SYMBOLS:
                self.symbol = 0
                self.place += 1
                if self.place == s.group_size:
                    self.place = 0
                    self.group += 1
                    if self.group == s.groups:
                        self.finished = True
        return malformed, passes, outputs

    def close_group(self, hop, weights, outputs, log):
        s = self.settings
        n = self.group
        ends_segment = hop or n == s.groups - 1
        self.segment_end.append(ends_segment)

        # Build
        scaled_i = [scale(total[0], s.group_log2) for total in self.reference_sums]
        scaled_q = [scale(total[1], s.group_log2) for total in self.reference_sums]
        self.estimates[n] = list(zip(
            frequency_interpolate(scaled_i, s.ref_shift, s.subcarriers),
            frequency_interpolate(scaled_q, s.ref_shift, s.subcarriers)))
        self.reference_sums = [[0, 0] for _ in range(s.positions)]
        log.append(("build", s, n))

        # Passes made ready
        passes = []
        if n >= 1 and not self.segment_end[n - 1]:
            passes.append(n - 1)
        if ends_segment:
            passes.append(n)
        for group in passes:
            self.run_pass(group, weights, outputs)
            log.append(("pass", s, group))

        for old in [g for g in self.data if g < n - 1]:
            del self.data[old]
        for old in [g for g in self.estimates if g < n - self.taps]:
            del self.estimates[old]
        return passes

    def tap_valid(self, n):
        valid = []
        for k in range(self.taps):
            group = n - self.taps + 2 + k
            if group > n:
                valid.append(not self.segment_end[n])
            elif group < 0:
                valid.append(False)
            else:
                valid.append(not any(self.segment_end[group:n]))
        return valid

    def run_pass(self, n, weights, outputs):
        s = self.settings
        valid = self.tap_valid(n)
        last_group = n == s.groups - 1
        for place in range(s.group_size):
            merged = merge_weights(weights[s.weight_row(place)], valid)
            tap_estimates = []
            for k in range(self.taps):
                group = n - self.taps + 2 + k
                tap_estimates.append(self.estimates[group] if valid[k] else None)
            streaming = last_group and place == s.group_size - 1
            for index, (symbol, sc) in enumerate(self.data_positions):
                taps = [None if estimate is None else estimate[sc] for estimate in tap_estimates]
                h = time_interpolate(merged, taps)
                y = self.data[n][(place, symbol, sc)]
                product = equalize(h, y)
                if n == 0 and place == 0:
                    self.combined[index] = product
                else:
                    self.combined[index] = combine(self.combined[index], product)
                if streaming:
                    last = index == len(self.data_positions) - 1
                    outputs.append((last, pack_output(self.combined[index])))


# Whole block

class Block:
    """Register file, stream input and passes, stepped by the operations of a test case.

    Beside each value the model keeps whether the order of operations fixes it.
    Reads return a mask of the bits that are fixed, and a write or IRQ check whose
    outcome is not fixed raises ModelError.

    version is the ID version whose register rules the model follows. Version 2
    reads 2 in ID and sets IRQ_STATUS.MARKER_ERROR only for the first malformed RE
    of a transmission, while MARKER_ERRORS still counts every one.
    """

    # REs taken after a malformed one before its count is certain to show
    MARKER_SETTLE = 16

    def __init__(self, taps=4, version=1):
        self.taps = taps
        self.version = version
        self.reset()

    def reset(self):
        self.next = Settings()
        self.active = Settings()
        self.irq_enable = 0
        self.irq_status = 0
        self.marker_errors = 0
        self.marker_errors_known = True
        self.weights = [reset_row(self.taps) for _ in range(WEIGHT_ROWS)]
        self.staging = [0, 0]
        self.transmission = None
        self.processing = 0
        self.done_pending = []
        self.marker_settle = 0
        self.marker_bit_settle = 0
        self.marker_bit_before = 0
        self.marker_reported = False
        self.outputs = []
        self.log = []
        self.taken = 0
        self.malformed = 0

    # State helpers

    @property
    def receiving(self):
        return self.transmission is not None

    def idle(self):
        """True or False when fixed, None when it depends on timing."""
        if self.receiving:
            return False
        if self.processing is None:
            return None
        return self.processing == 0

    def after_operation(self):
        if self.processing == 1:
            self.processing = None

    def done_known(self):
        return not self.done_pending or self.irq_status & DONE

    def marker_bit_known(self):
        return self.marker_bit_settle == 0 or self.marker_bit_before

    # Stream

    def offer(self, word):
        if self.transmission is None:
            self.active = self.next
            self.transmission = Transmission(self.active, self.taps)
        t = self.transmission
        malformed, passes, outputs = t.take(word, self.weights, self.log)
        self.taken += 1

        if self.marker_settle:
            self.marker_settle -= 1
        if self.marker_bit_settle:
            self.marker_bit_settle -= 1
        if malformed:
            self.malformed += 1
            self.marker_errors = min(self.marker_errors + 1, 0xFFFF)
            self.marker_settle = self.MARKER_SETTLE
            if self.version == 1 or not self.marker_reported:
                if self.marker_bit_settle == 0:
                    self.marker_bit_before = self.irq_status & MARKER_ERROR
                self.irq_status |= MARKER_ERROR
                self.marker_bit_settle = self.MARKER_SETTLE
            self.marker_reported = True

        self.outputs.extend(outputs)
        if passes is None:
            self.processing = 0
        elif passes:
            self.processing = 1
        else:
            self.processing = None
        if t.finished:
            self.transmission = None
            self.done_pending.append(len(self.outputs))

            # Version 2 re-arms the marker interrupt when the transmission's
            # last output RE leaves. No RE is taken between the closing RE and
            # that point, so re-arming here gives the same result.
            self.marker_reported = False
        return malformed

    def gap(self, cycles):
        self.marker_settle = max(0, self.marker_settle - cycles)
        self.marker_bit_settle = max(0, self.marker_bit_settle - cycles)
        self.after_operation()

    def wait_out(self, count):
        if count > len(self.outputs):
            raise ModelError(f"waiting for {count} output REs, the model has {len(self.outputs)}")
        still = [end for end in self.done_pending if end > count]
        if len(still) < len(self.done_pending):
            self.irq_status |= DONE
        self.done_pending = still
        self.after_operation()

    def wait_idle(self):
        if self.receiving:
            raise ModelError("waiting for idle inside an open transmission")
        self.processing = 0
        self.marker_settle = 0
        self.marker_bit_settle = 0
        self.after_operation()

    def irq(self):
        level = None
        unknown = False
        if self.irq_enable & DONE:
            if self.done_known():
                level = level or bool(self.irq_status & DONE)
            else:
                unknown = True
        if self.irq_enable & MARKER_ERROR:
            if self.marker_bit_known():
                level = level or bool(self.irq_status & MARKER_ERROR)
            else:
                unknown = True
        self.after_operation()
        if level:
            return 1
        if unknown:
            raise ModelError("irq depends on timing")
        return 0

    # Register reads

    def read(self, address):
        address &= 0xFFC
        response, value, mask = self.read_register(address)
        self.after_operation()
        return response, value, mask

    def read_register(self, address):
        full = 0xFFFFFFFF
        if address == ID:
            # The version field is the release's, which the bench sets
            return OKAY, 0xCE010000 | (self.version << 8) | self.taps, full & ~0xFF00
        if address == STATUS:
            idle = self.idle()
            value = (int(bool(idle)) << 0) | (int(self.receiving) << 1)
            mask = full
            if idle is None:
                mask &= ~0x1
            if self.processing is None:
                mask &= ~0x4
            else:
                value |= self.processing << 2
            return OKAY, value, mask & full
        if address == IRQ_STATUS:
            mask = full
            if not self.done_known():
                mask &= ~DONE
            if not self.marker_bit_known():
                mask &= ~MARKER_ERROR
            return OKAY, self.irq_status, mask & full
        if address == IRQ_ENABLE:
            return OKAY, self.irq_enable, full
        if address == NEXT_MODE:
            return OKAY, self.next.mode_word(), full
        if address == NEXT_GROUPS:
            return OKAY, self.next.groups_minus_1, full
        if address == ACTIVE_MODE:
            return OKAY, self.active.mode_word(), full
        if address == ACTIVE_GROUPS:
            return OKAY, self.active.groups_minus_1, full
        if address == MARKER_ERRORS:
            known = self.marker_settle == 0 and self.marker_errors_known
            return OKAY, self.marker_errors, full if known else 0
        if address in (MBIST_CONTROL, MBIST_STATUS, MBIST_FAILURE):
            return OKAY, 0, full
        row, high = self.weight_register(address)
        if row is not None:
            return OKAY, self.weight_word(self.weights[row], high), full
        return SLVERR, 0, full

    def weight_register(self, address):
        if WEIGHT_BASE <= address < WEIGHT_BASE + 8 * WEIGHT_ROWS:
            offset = address - WEIGHT_BASE
            return offset // 8, offset % 8 == 4
        return None, False

    def weight_word(self, row, high):
        taps = row + [0] * (4 - self.taps)
        if high:
            first, second = taps[2], taps[3]
        else:
            first, second = taps[0], taps[1]
        return (first & 0xFFF) | ((second & 0xFFF) << 16)

    # Register writes

    def write(self, address, data, strobe=0xF):
        address &= 0xFFC
        response = self.write_register(address, data & 0xFFFFFFFF, strobe & 0xF)
        self.after_operation()
        return response

    def write_register(self, address, data, strobe):
        row, high = self.weight_register(address)
        mapped = address <= MBIST_FAILURE or row is not None
        if not mapped or strobe != 0xF:
            return SLVERR

        if address in (ID, STATUS, ACTIVE_MODE, ACTIVE_GROUPS, MBIST_STATUS, MBIST_FAILURE):
            return OKAY
        if address == MBIST_CONTROL:
            if data & 0x1:
                raise ModelError("a memory test is not part of the model")
            return OKAY
        if address == IRQ_STATUS:
            clear = data & (DONE | MARKER_ERROR | TEST_DONE)
            if clear & DONE and self.done_pending:
                raise ModelError("DONE cleared while a transmission's end is still on its way")
            if clear & MARKER_ERROR and self.marker_bit_settle:
                raise ModelError("MARKER_ERROR cleared while a malformed RE is still on its way")
            self.irq_status &= ~clear
            return OKAY
        if address == IRQ_ENABLE:
            self.irq_enable = data & (DONE | MARKER_ERROR | TEST_DONE)
            return OKAY
        if address == NEXT_MODE:
            candidate = Settings.from_mode_word(data, self.next.groups_minus_1)
            if not candidate.is_valid():
                return SLVERR
            self.next = candidate
            return OKAY
        if address == NEXT_GROUPS:
            self.next = replace(self.next, groups_minus_1=data & 0x7FF)
            return OKAY
        if address == MARKER_ERRORS:
            if self.marker_settle:
                raise ModelError("MARKER_ERRORS cleared while a malformed RE is still on its way")
            self.marker_errors = 0
            self.marker_errors_known = True
            return OKAY

        # Weight table, idle only
        idle = self.idle()
        if idle is None:
            raise ModelError("weight write while the block may or may not be idle")
        if not idle:
            return SLVERR
        fields = [signed(data, 12), signed(data >> 16, 12)]
        if not high:
            self.staging = fields
            return OKAY
        self.weights[row] = (self.staging + fields)[:self.taps]
        return OKAY
