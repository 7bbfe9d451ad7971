#!/usr/bin/env python3
"""Writes the bench cases of tests/cases from the reference model."""

import argparse
import cmath
import math
import random
import sys
from contextlib import contextmanager
from pathlib import Path

import ceq_model as m

REPOSITORY = Path(__file__).resolve().parents[1]

END = 0
RE = 1
GAP = 2
WRITE = 3
READ = 4
WAIT_OUT = 5
WAIT_IDLE = 6
IRQ = 7
VERSION = 8
MEET = 9

# Cycles from a MARKER_ERRORS write to two malformed REs, one trial each
MEET_OFFSETS = range(-8, 6)

# ID versions whose register rules the bench can expect
VERSIONS = (1, 2)

MAX_RECORDS = 65536
MAX_EXPECTED = 16384

# Rough core-cycle costs for the run-time estimate
AXI_CYCLES = 12
IRQ_CYCLES = 8
BUILD_CYCLES = 256
PASS_GAP = 2

FULL = 0xFFFFFFFF


# Case recording

def record_text(operation, address=0, argument0=0, argument1=0, argument2=0):
    return (f"{operation:01X}{address & 0xFFF:03X}{argument0 & 0xFFFF:04X}"
            f"{argument1 & FULL:08X}{argument2 & FULL:08X}")


class Case:
    def __init__(self, name, taps, version=1):
        self.name = name
        self.taps = taps
        self.block = m.Block(taps, version)
        self.records = []
        self.axi_operations = 0
        self.irq_checks = 0
        self.gap_cycles = 0

    def record(self, operation, address=0, argument0=0, argument1=0, argument2=0):
        self.records.append(record_text(operation, address, argument0, argument1, argument2))

    def offer(self, word):
        self.block.offer(word)
        self.record(RE, 0, word >> 32, word & FULL)

    def send(self, words, during=None, gaps=None):
        """Sends a transmission, calling during() right after its first RE is taken.

        gaps maps the index of an RE to the idle cycles that follow it.
        """
        gaps = gaps or {}
        for index, word in enumerate(words):
            self.offer(word)
            if index == 0 and during is not None:
                during()
            if index in gaps:
                self.gap(gaps[index])

    def write(self, address, data, strobe=0xF, expect=None):
        response = self.block.write(address, data, strobe)
        if expect is not None and response != expect:
            raise m.ModelError(f"{self.name}: write of {address:03X} answered {response}")
        self.record(WRITE, address, (response << 8) | strobe, data)
        self.axi_operations += 1
        return response

    def read(self, address):
        response, value, known = self.block.read(address)
        self.record(READ, address, response << 8, value, known)
        self.axi_operations += 1
        return value

    def meet(self, words, offset):
        """Two REs offered back to back, offset cycles after a MARKER_ERRORS write.

        Where the write lands among the REs' counts depends on the design's
        latencies, so the model does not know the count until the next write.
        """
        response = self.block.write(m.MARKER_ERRORS, 0)
        self.record(MEET, m.MARKER_ERRORS, (response << 8) | 0xF, 0, offset)
        for word in words:
            self.offer(word)
        self.block.marker_errors_known = False
        self.axi_operations += 2
        self.gap_cycles += abs(offset)

    def gap(self, cycles):
        self.block.gap(cycles)
        self.record(GAP, 0, 0, cycles)
        self.gap_cycles += cycles

    def wait_out(self, count=None):
        if count is None:
            count = len(self.block.outputs)
        self.block.wait_out(count)
        self.record(WAIT_OUT, 0, 0, count)

    def wait_idle(self):
        self.block.wait_idle()
        self.record(WAIT_IDLE)
        self.axi_operations += 2

    def irq(self):
        level = self.block.irq()
        self.record(IRQ, 0, 0, level)
        self.irq_checks += 1
        return level

    def write_settings(self, settings):
        self.write(m.NEXT_MODE, settings.mode_word(), expect=m.OKAY)
        self.write(m.NEXT_GROUPS, settings.groups_minus_1, expect=m.OKAY)

    def write_row(self, row, weights, expect=m.OKAY):
        self.write(m.weight_low_address(row), weight_word(weights[0], weights[1]), expect=expect)
        high = weights[3] if len(weights) == 4 else 0
        self.write(m.weight_high_address(row), weight_word(weights[2], high), expect=expect)

    def write_table(self, table):
        for row, weights in enumerate(table):
            self.write_row(row, fit_row(weights, self.taps))

    def estimated_cycles(self):
        cycles = self.block.taken + self.gap_cycles
        cycles += AXI_CYCLES * self.axi_operations + IRQ_CYCLES * self.irq_checks
        for kind, settings, _ in self.block.log:
            if kind == "build":
                cycles += BUILD_CYCLES
            else:
                cycles += settings.group_size * (settings.data_count + PASS_GAP)
        return cycles

    def finish(self, directory):
        if self.block.receiving:
            raise m.ModelError(f"{self.name}: a transmission is still open at the end")
        self.record(END)
        expected = [f"{int(last):01X}{word:016X}" for last, word in self.block.outputs]
        if len(self.records) > MAX_RECORDS or len(expected) > MAX_EXPECTED:
            raise m.ModelError(f"{self.name}: {len(self.records)} records, {len(expected)} lines")
        folder = directory / self.name
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "stimulus.hex").write_text("\n".join(self.records) + "\n")
        (folder / "expected.hex").write_text("\n".join(expected) + ("\n" if expected else ""))
        (folder / "README").write_text(
            f"Generated by model/make_cases.py (TAPS = {self.taps}); edit the generator, not these files.\n")
        return len(self.records), len(expected), self.estimated_cycles()


def build_case(name, taps):
    """Builds a case once for each version and keeps one stimulus for all.

    The versions differ only in the values that some reads and IRQ checks
    expect. Such a record is written once for each version, each behind a
    VERSION record that names the version it serves.
    """
    built = [CASES[name](taps, version) for version in VERSIONS]
    first = built[0]
    for other in built[1:]:
        if other.block.outputs != first.block.outputs or len(other.records) != len(first.records):
            raise m.ModelError(f"{name}: the versions differ in more than reads and IRQ checks")
    records = []
    for index, record in enumerate(first.records):
        variants = [case.records[index] for case in built]
        if all(variant == record for variant in variants):
            records.append(record)
            continue
        for version, variant in zip(VERSIONS, variants):
            if int(variant[0], 16) not in (READ, IRQ) or variant[:8] != record[:8]:
                raise m.ModelError(f"{name}: version {version} changes record {index}, {variant}")
            records.append(record_text(VERSION, argument1=version))
            records.append(variant)
    first.records = records
    return first


def weight_word(low, high):
    return (low & 0xFFF) | ((high & 0xFFF) << 16)


def fit_row(weights, taps):
    """Folds the oldest tap into the next one when the interpolator has three taps."""
    if taps == 4:
        return list(weights)
    return [m.sat(weights[0] + weights[1], 12), weights[2], weights[3]]


# Weight tables, four taps from group n - 2 to group n + 1

def linear_table():
    """Straight-line interpolation between the centres of neighbouring groups."""
    table = []
    for group_log2 in range(4):
        size = 1 << group_log2
        for place in range(size):
            offset = (place - (size - 1) / 2) / size
            if size == 1:
                table.append([0, 256, 512, 256])
            elif offset < 0:
                older = round(-offset * m.WEIGHT_ONE)
                table.append([0, older, m.WEIGHT_ONE - older, 0])
            else:
                newer = round(offset * m.WEIGHT_ONE)
                table.append([0, 0, m.WEIGHT_ONE - newer, newer])
    return table


def quadratic_table():
    """Second-order interpolation through groups n - 1, n and n + 1."""
    table = []
    for group_log2 in range(4):
        size = 1 << group_log2
        for place in range(size):
            x = (place - (size - 1) / 2) / size
            if size == 1:
                table.append([-64, 320, 640, 128])
                continue
            older = round(x * (x - 1) / 2 * m.WEIGHT_ONE)
            newer = round(x * (x + 1) / 2 * m.WEIGHT_ONE)
            table.append([0, older, m.WEIGHT_ONE - older - newer, newer])
    return table


def cubic_table():
    """Third-order interpolation through all four groups from n - 2 to n + 1.

    A group of one sits on its own estimate, where the cubic leaves a single
    weight, so its row smooths over the neighbours instead.
    """
    table = []
    for group_log2 in range(4):
        size = 1 << group_log2
        for place in range(size):
            x = (place - (size - 1) / 2) / size
            if size == 1:
                table.append([-64, 320, 640, 128])
                continue
            oldest = round((x + 1) * x * (x - 1) / -6 * m.WEIGHT_ONE)
            older = round((x + 2) * x * (x - 1) / 2 * m.WEIGHT_ONE)
            newer = round((x + 2) * (x + 1) * x / 6 * m.WEIGHT_ONE)
            table.append([oldest, older, m.WEIGHT_ONE - oldest - older - newer, newer])
    return table


# Signals

QPSK = [complex(i, q) / math.sqrt(2) for i in (-1, 1) for q in (-1, 1)]
QAM16 = [complex(i, q) / math.sqrt(10) for i in (-3, -1, 1, 3) for q in (-3, -1, 1, 3)]
CORNERS = [(32767, 32767), (32767, -32768), (-32768, 32767), (-32768, -32768)]


def clamp16(value):
    return max(-32768, min(32767, int(round(value))))


class Channel:
    """Two-path channel whose gain and phase drift slowly from subframe to subframe."""

    def __init__(self, rng, amplitude):
        self.amplitude = amplitude
        self.phase = rng.uniform(0, 2 * math.pi)
        self.phase_step = rng.uniform(-0.08, 0.08)
        self.gain_step = rng.uniform(-0.015, 0.015)
        self.echo = rng.uniform(0.1, 0.45) * cmath.exp(1j * rng.uniform(0, 2 * math.pi))
        self.delay = rng.uniform(0.2, 3.0)

    def at(self, subframe, subcarrier):
        gain = self.amplitude * (1 + self.gain_step * subframe)
        rotation = cmath.exp(1j * (self.phase + self.phase_step * subframe))
        path = 1 + self.echo * cmath.exp(-2j * math.pi * subcarrier * self.delay / 72)
        return gain * rotation * path / (1 + abs(self.echo))


def marked(settings, i, q, group, place, symbol, sc, hop=False):
    reference = settings.is_reference(symbol, sc)
    subframe_end = symbol == m.SYMBOLS - 1 and sc == settings.subcarriers - 1
    group_end = subframe_end and place == settings.group_size - 1
    last = group_end and group == settings.groups - 1
    return m.pack_re(i, q, sc, symbol, reference, subframe_end, group_end, hop and group_end, last)


def transmission(settings, rng, amplitude, snr_db, points, hops=()):
    """REs of one transmission, with a new channel after each hop in hops."""
    content = {(symbol, sc): rng.choice(points)
               for symbol in range(m.SYMBOLS) for sc in range(settings.subcarriers)}
    sigma = amplitude * 10 ** (-snr_db / 20) / math.sqrt(2)
    channel = Channel(rng, amplitude)
    segment_start = 0
    words = []
    for group in range(settings.groups):
        for place in range(settings.group_size):
            subframe = group * settings.group_size + place - segment_start
            for symbol in range(m.SYMBOLS):
                for sc in range(settings.subcarriers):
                    h = channel.at(subframe, sc)
                    value = h if settings.is_reference(symbol, sc) else h * content[(symbol, sc)]
                    value += complex(rng.gauss(0, sigma), rng.gauss(0, sigma))
                    words.append(marked(settings, clamp16(value.real), clamp16(value.imag),
                                        group, place, symbol, sc, hop=group in hops))
        if group in hops:
            channel = Channel(rng, amplitude)
            segment_start = (group + 1) * settings.group_size
    return words


def full_scale_transmission(settings, rng):
    """References and data at the corners of the 16-bit range, the same in every subframe."""
    corner_of_position = [rng.choice(CORNERS) for _ in range(settings.positions)]
    content = {(symbol, sc): rng.choice(CORNERS)
               for symbol in range(m.SYMBOLS) for sc in range(settings.subcarriers)}
    words = []
    for group in range(settings.groups):
        for place in range(settings.group_size):
            for symbol in range(m.SYMBOLS):
                for sc in range(settings.subcarriers):
                    if settings.is_reference(symbol, sc):
                        i, q = corner_of_position[sc // 3]
                    else:
                        i, q = content[(symbol, sc)]
                    words.append(marked(settings, i, q, group, place, symbol, sc))
    return words


def nbiot(group_log2, shift, first_symbol, groups):
    return m.Settings(mode=m.NBIOT, group_log2=group_log2, ref_shift=shift,
                      first_symbol=first_symbol, groups_minus_1=groups - 1)


def ltem(group_log2, shift, first_symbol, groups):
    return m.Settings(mode=m.LTEM, group_log2=group_log2, ref_shift=shift,
                      first_symbol=first_symbol, groups_minus_1=groups - 1)


def random_gaps(rng, words, count):
    return {index: rng.randint(1, 9) for index in rng.sample(range(len(words) - 1), count)}


def send_back_to_back(case, plan, rng, gapped=()):
    """Sends each transmission right after the previous one's closing RE.

    The next transmission's settings are written while the current one is open,
    which is after its own settings were latched. Transmissions listed in gapped
    get a few idle input cycles at random places.
    """
    case.write_settings(plan[0][0])
    for index, (settings, amplitude, snr_db, points, hops) in enumerate(plan):
        words = transmission(settings, rng, amplitude, snr_db, points, hops)
        following = plan[index + 1][0] if index + 1 < len(plan) else None
        gaps = random_gaps(rng, words, 24) if index in gapped else None
        case.send(words, during=(lambda: case.write_settings(following)) if following else None,
                  gaps=gaps)


# Cases

def case_workload(taps, version):
    case = Case("workload", taps, version)
    rng = random.Random(1001)
    case.wait_idle()
    case.write_table(linear_table())
    send_back_to_back(case, [
        (ltem(1, 1, 1, 3), 17000, 12, QPSK, {0}),
        (nbiot(3, 3, 0, 2), 13000, 4, QAM16, ()),
        (ltem(0, 0, 2, 4), 12500, 18, QAM16, {1}),
        (nbiot(2, 5, 3, 3), 16000, 6, QPSK, ()),
        (nbiot(1, 2, 1, 4), 18000, 9, QPSK, {1}),
        (ltem(1, 4, 4, 2), 15000, 15, QPSK, ()),
    ], rng)
    case.wait_out()
    case.wait_idle()
    case.write_table(quadratic_table())
    send_back_to_back(case, [
        (nbiot(0, 1, 0, 6), 13500, 20, QAM16, {2, 4}),
        (ltem(0, 3, 3, 3), 12000, 10, QAM16, ()),
        (nbiot(3, 4, 2, 1), 10000, 0, QPSK, ()),
    ], rng)
    case.wait_out()
    case.wait_idle()

    # Long runs without a hop, so that passes read four valid taps
    case.write_table(cubic_table())
    send_back_to_back(case, [
        (nbiot(1, 0, 2, 8), 14500, 11, QAM16, ()),
        (ltem(0, 2, 1, 6), 16500, 13, QPSK, ()),
        (nbiot(2, 3, 1, 5), 15500, 9, QPSK, ()),
    ], rng)
    case.wait_out()
    case.wait_idle()
    case.read(m.STATUS)
    return case


def case_nbiot_group8(taps, version):
    case = Case("nbiot_group8", taps, version)
    rng = random.Random(1002)
    case.wait_idle()
    case.write_table(quadratic_table())
    plan = [
        (nbiot(3, 2, 0, 4), 15000, 3, QAM16, {1}),
        (nbiot(3, 5, 0, 2), 17000, 8, QPSK, ()),
    ]
    for settings, *_ in plan:
        last_word = settings.delay_address(settings.group_size - 1, m.SYMBOLS - 1, settings.subcarriers - 1)
        assert last_word == 671
    send_back_to_back(case, plan, rng)
    case.wait_out()
    return case


def case_hop(taps, version):
    case = Case("hop", taps, version)
    rng = random.Random(1003)
    case.wait_idle()
    table = quadratic_table()
    table[0] = [-300, 500, 700, 124]
    table[1] = [200, -100, 700, 224]
    table[2] = [150, 250, 500, 124]
    case.write_table(table)

    # LTE-M with a reference RE first after the hop, then NB-IoT with a lone group
    send_back_to_back(case, [
        (ltem(0, 0, 1, 4), 16000, 14, QPSK, {1}),
        (nbiot(1, 4, 2, 5), 15000, 10, QAM16, {0, 2, 4}),
    ], rng, gapped={1})
    case.wait_out()
    case.wait_idle()
    case.read(m.MARKER_ERRORS)
    return case


def case_settings(taps, version):
    case = Case("settings", taps, version)
    rng = random.Random(1004)
    table = linear_table()
    case.wait_idle()
    case.write_table(table)

    first = nbiot(1, 1, 1, 2)
    second = nbiot(2, 4, 2, 2)
    third = ltem(0, 5, 3, 1)
    fourth = nbiot(0, 0, 0, 3)
    fifth = nbiot(0, 2, 1, 2)

    # Weight writes inside an open transmission
    def inside_first():
        case.write(m.weight_low_address(1), weight_word(-100, 300), expect=m.SLVERR)
        case.write(m.weight_high_address(1), weight_word(800, 0), expect=m.SLVERR)
        case.read(m.weight_low_address(1))
        case.read(m.weight_high_address(1))
        case.read(m.STATUS)
        case.read(m.ACTIVE_MODE)
        case.read(m.ACTIVE_GROUPS)

    case.write_settings(first)
    case.send(transmission(first, rng, 16000, 12, QPSK), during=inside_first)

    # Next set written while the first transmission's passes run
    case.write(m.weight_low_address(2), weight_word(0, 0), expect=m.SLVERR)
    case.write_settings(second)
    case.read(m.ACTIVE_MODE)
    case.read(m.NEXT_MODE)
    case.read(m.weight_low_address(2))

    def inside_second():
        case.read(m.ACTIVE_MODE)
        case.read(m.ACTIVE_GROUPS)
        case.write_settings(third)

    case.send(transmission(second, rng, 14000, 8, QAM16), during=inside_second)

    # Sent right after the closing RE, so it waits for the passes
    def inside_third():
        case.read(m.ACTIVE_MODE)
        case.write_settings(fourth)

    case.send(transmission(third, rng, 15000, 15, QPSK), during=inside_third)
    case.wait_out()
    case.wait_idle()
    case.read(m.STATUS)

    # Row 0 half written when a transmission starts
    staged = weight_word(96, 160)
    case.write(m.weight_low_address(0), staged, expect=m.OKAY)

    def inside_fourth():
        case.write(m.weight_high_address(0), weight_word(704, 64), expect=m.SLVERR)
        case.read(m.weight_low_address(0))
        case.read(m.weight_high_address(0))
        case.write(m.weight_low_address(0), weight_word(1024, 0), expect=m.SLVERR)
        case.write_settings(fifth)

    case.send(transmission(fourth, rng, 17000, 20, QAM16), during=inside_fourth)
    case.wait_out()
    case.wait_idle()

    # The refused writes left the staged word alone
    case.write(m.weight_high_address(0), weight_word(704, 64), expect=m.OKAY)
    case.read(m.weight_low_address(0))
    case.read(m.weight_high_address(0))
    assert case.block.weights[0] == [96, 160, 704, 64][:taps]
    case.send(transmission(fifth, rng, 16500, 14, QPSK))
    case.wait_out()
    return case


def case_registers(taps, version):
    case = Case("registers", taps, version)
    rng = random.Random(1005)
    case.wait_idle()

    # Reset values
    for address in (m.ID, m.STATUS, m.IRQ_STATUS, m.IRQ_ENABLE, m.NEXT_MODE, m.NEXT_GROUPS,
                    m.ACTIVE_MODE, m.ACTIVE_GROUPS, m.MARKER_ERRORS):
        case.read(address)
    for row in range(m.WEIGHT_ROWS):
        case.read(m.weight_low_address(row))
        case.read(m.weight_high_address(row))
    case.irq()

    # Byte address bits [1:0] are ignored
    case.read(m.ID + 1)
    case.read(m.STATUS + 2)
    case.read(m.IRQ_ENABLE + 3)
    case.write(m.IRQ_ENABLE + 2, 0x1, expect=m.OKAY)
    case.read(m.IRQ_ENABLE)
    case.write(m.IRQ_ENABLE, 0, expect=m.OKAY)

    # Read-only registers keep their value
    for address in (m.ID, m.STATUS, m.ACTIVE_MODE, m.ACTIVE_GROUPS):
        case.write(address, FULL, expect=m.OKAY)
        case.read(address)

    # Memory test registers with no test run, and writes that start none
    for address in (m.MBIST_CONTROL, m.MBIST_STATUS, m.MBIST_FAILURE):
        case.read(address)
    for address in (m.MBIST_STATUS, m.MBIST_FAILURE):
        case.write(address, FULL, expect=m.OKAY)
        case.read(address)
    case.write(m.MBIST_CONTROL, 0xFFFFFFFE, expect=m.OKAY)
    case.read(m.MBIST_STATUS)

    # Unmapped addresses
    for address in (0x030, 0x034, 0x0FC, 0x178, 0x17C, 0x200, 0x800, 0xFFC):
        case.read(address)
        case.write(address, FULL, expect=m.SLVERR)

    # Read-write registers, unlisted bits read 0
    for value in (FULL, 0x2, 0xFFFFFFFC, 0x1, 0):
        case.write(m.IRQ_ENABLE, value, expect=m.OKAY)
        case.read(m.IRQ_ENABLE)
    for value in (FULL, 0x123, 0x400, 0):
        case.write(m.NEXT_GROUPS, value, expect=m.OKAY)
        case.read(m.NEXT_GROUPS)
    valid_modes = [nbiot(3, 5, 3, 1), ltem(1, 2, 4, 1), ltem(0, 0, 1, 1), nbiot(0, 0, 0, 1)]
    for settings in valid_modes:
        case.write(m.NEXT_MODE, settings.mode_word() | 0xFFFF88CE, expect=m.OKAY)
        case.read(m.NEXT_MODE)

    # Refused settings leave NEXT_MODE as it was
    case.write(m.NEXT_MODE, nbiot(2, 3, 2, 1).mode_word(), expect=m.OKAY)
    refused = [
        m.Settings(mode=m.NBIOT, first_symbol=4),
        m.Settings(mode=m.NBIOT, first_symbol=7),
        m.Settings(mode=m.NBIOT, ref_shift=6),
        m.Settings(mode=m.NBIOT, ref_shift=7, first_symbol=1),
        m.Settings(mode=m.LTEM, group_log2=2, first_symbol=1),
        m.Settings(mode=m.LTEM, group_log2=3, first_symbol=2),
        m.Settings(mode=m.LTEM, first_symbol=0),
        m.Settings(mode=m.LTEM, first_symbol=5),
        m.Settings(mode=m.LTEM, first_symbol=7),
        m.Settings(mode=m.LTEM, ref_shift=6, first_symbol=1),
    ]
    for settings in refused:
        case.write(m.NEXT_MODE, settings.mode_word(), expect=m.SLVERR)
        case.read(m.NEXT_MODE)

    # Partial strobes change nothing
    case.write(m.IRQ_ENABLE, 0x3, expect=m.OKAY)
    for strobe in (0x0, 0x1, 0x3, 0x7, 0x8, 0xE):
        case.write(m.IRQ_ENABLE, 0x0, strobe=strobe, expect=m.SLVERR)
        case.read(m.IRQ_ENABLE)
    case.write(m.IRQ_ENABLE, 0x0, expect=m.OKAY)
    case.write(m.NEXT_MODE, ltem(1, 1, 2, 1).mode_word(), strobe=0x3, expect=m.SLVERR)
    case.write(m.NEXT_GROUPS, 0x7FF, strobe=0x1, expect=m.SLVERR)
    case.write(m.weight_low_address(4), weight_word(1, 2), strobe=0xB, expect=m.SLVERR)
    case.write(m.weight_high_address(4), weight_word(3, 4), strobe=0x7, expect=m.SLVERR)
    case.write(m.ID, 0, strobe=0x1, expect=m.SLVERR)
    case.write(0x030, 0, strobe=0x1, expect=m.SLVERR)
    for address in (m.NEXT_MODE, m.NEXT_GROUPS, m.weight_low_address(4), m.weight_high_address(4)):
        case.read(address)

    # Weight table with negative values and unlisted bits set
    for row in range(m.WEIGHT_ROWS):
        weights = [rng.randrange(-2048, 2048) for _ in range(4)]
        weights[row % 4] = (2047, -2048, 0, -1)[row % 4]
        low = weight_word(weights[0], weights[1]) | 0xF000F000
        high = weight_word(weights[2], weights[3]) | 0xF000F000
        case.write(m.weight_low_address(row), low, expect=m.OKAY)
        case.write(m.weight_high_address(row), high, expect=m.OKAY)
    for row in range(m.WEIGHT_ROWS):
        case.read(m.weight_low_address(row))
        case.read(m.weight_high_address(row))

    # Low word of one row, high word of another
    case.write(m.weight_low_address(5), weight_word(11, -22), expect=m.OKAY)
    case.write(m.weight_high_address(9), weight_word(33, -44), expect=m.OKAY)
    for row in (5, 9):
        case.read(m.weight_low_address(row))
        case.read(m.weight_high_address(row))
    case.write_table(linear_table())

    # Status bits and interrupts around a transmission with two malformed REs
    settings = nbiot(1, 3, 2, 2)
    following = ltem(0, 1, 1, 5)
    case.write_settings(settings)
    words = transmission(settings, rng, 15000, 12, QPSK)
    words[20] ^= 1 << m.SUBFRAME_END_BIT
    words[400] ^= 1 << m.HOP_BIT

    case.offer(words[0])
    case.read(m.STATUS)
    case.read(m.ACTIVE_MODE)
    case.read(m.ACTIVE_GROUPS)
    case.write_settings(following)
    case.write(m.weight_low_address(0), 0, expect=m.SLVERR)
    for word in words[1:60]:
        case.offer(word)
    case.read(m.MARKER_ERRORS)
    case.read(m.IRQ_STATUS)
    case.irq()
    case.write(m.IRQ_ENABLE, m.MARKER_ERROR, expect=m.OKAY)
    case.irq()
    case.write(m.IRQ_STATUS, m.DONE, expect=m.OKAY)
    case.read(m.IRQ_STATUS)
    case.irq()
    case.write(m.IRQ_STATUS, m.MARKER_ERROR, expect=m.OKAY)
    case.read(m.IRQ_STATUS)
    case.irq()
    case.write(m.IRQ_ENABLE, m.DONE, expect=m.OKAY)
    case.irq()
    for word in words[60:-1]:
        case.offer(word)
    case.read(m.STATUS)
    case.offer(words[-1])
    case.read(m.STATUS)
    case.wait_out()
    case.irq()
    case.read(m.IRQ_STATUS)
    case.read(m.MARKER_ERRORS)
    case.write(m.MARKER_ERRORS, 0, strobe=0xC, expect=m.SLVERR)
    case.read(m.MARKER_ERRORS)
    case.write(m.MARKER_ERRORS, 0x5A5A, expect=m.OKAY)
    case.read(m.MARKER_ERRORS)
    case.write(m.IRQ_STATUS, 0, expect=m.OKAY)
    case.read(m.IRQ_STATUS)
    case.write(m.IRQ_STATUS, m.DONE, expect=m.OKAY)
    case.read(m.IRQ_STATUS)
    case.irq()
    case.write(m.IRQ_ENABLE, m.DONE | m.MARKER_ERROR, expect=m.OKAY)
    case.irq()
    case.write(m.IRQ_STATUS, FULL, expect=m.OKAY)
    case.read(m.IRQ_STATUS)
    case.irq()
    case.wait_idle()
    for address in (m.STATUS, m.ACTIVE_MODE, m.ACTIVE_GROUPS, m.NEXT_MODE, m.NEXT_GROUPS):
        case.read(address)
    return case


def corrupt(word, *bits):
    for index in bits:
        word ^= 1 << index
    return word


def case_markers(taps, version):
    case = Case("markers", taps, version)
    rng = random.Random(1006)
    case.wait_idle()
    case.write_table(quadratic_table())
    case.write(m.IRQ_ENABLE, m.MARKER_ERROR, expect=m.OKAY)

    first = nbiot(1, 1, 1, 3)
    second = ltem(0, 2, 1, 1)
    clean_first = transmission(first, rng, 16000, 10, QPSK, hops={0, 2})
    clean_second = transmission(second, rng, 14000, 14, QAM16)

    # One malformed RE of every kind, positions counted in the NB-IoT stream
    subframe = 14 * first.subcarriers
    broken_first = list(clean_first)
    faults = {
        5: lambda w: corrupt(w, 33),                           # subcarrier field
        30: lambda w: corrupt(w, 40),                          # symbol field
        5 * 12 + 1: lambda w: corrupt(w, m.REFERENCE_BIT),     # reference marker missing
        7 * 12 + 2: lambda w: corrupt(w, m.REFERENCE_BIT),     # reference marker on a data RE
        3: lambda w: corrupt(w, m.REFERENCE_BIT),              # reference marker on a control RE
        subframe - 1: lambda w: corrupt(w, m.SUBFRAME_END_BIT),           # subframe end missing
        subframe + 50: lambda w: corrupt(w, m.SUBFRAME_END_BIT),          # subframe end early
        2 * subframe - 1: lambda w: corrupt(w, m.GROUP_END_BIT),          # group end missing, hop kept
        3 * subframe - 1: lambda w: corrupt(w, m.GROUP_END_BIT),          # group end early
        4 * subframe - 1: lambda w: corrupt(w, m.LAST_BIT),               # last on a middle group
        5 * subframe - 1: lambda w: corrupt(w, m.HOP_BIT),                # hop on a subframe end
        5 * subframe + 70: lambda w: corrupt(w, m.HOP_BIT),               # hop inside a subframe
        5 * subframe + 90: lambda w: corrupt(w, m.LAST_BIT),              # last inside a subframe
        5 * subframe + 100: lambda w: corrupt(w, 35, 41, m.REFERENCE_BIT, m.GROUP_END_BIT),
        6 * subframe - 1: lambda w: corrupt(w, m.LAST_BIT),               # last missing, hop kept
    }
    for index, fault in faults.items():
        broken_first[index] = fault(broken_first[index])
    assert m.bit(broken_first[-1], m.HOP_BIT)

    broken_second = list(clean_second)
    second_faults = {
        0: lambda w: corrupt(w, 32, 33, 34, 35, 36, 37, 38),   # subcarrier 127
        72 * 4 + 3: lambda w: corrupt(w, m.REFERENCE_BIT),      # reference on symbol 4
        72 * 7 + 71: lambda w: corrupt(w, m.SUBFRAME_END_BIT, m.GROUP_END_BIT, m.LAST_BIT),
        1007: lambda w: corrupt(w, m.GROUP_END_BIT),
    }
    for index, fault in second_faults.items():
        broken_second[index] = fault(broken_second[index])

    # Two transmissions with two malformed REs each, the second one on the closing RE
    third = nbiot(0, 4, 2, 2)
    fourth = nbiot(0, 0, 1, 1)
    clean_third = transmission(third, rng, 15500, 12, QPSK)
    clean_fourth = transmission(fourth, rng, 13000, 16, QAM16)
    broken_third = list(clean_third)
    broken_third[10] = corrupt(broken_third[10], m.SUBFRAME_END_BIT)
    broken_third[200] = corrupt(broken_third[200], 40)
    broken_fourth = list(clean_fourth)
    broken_fourth[5] = corrupt(broken_fourth[5], m.HOP_BIT)
    broken_fourth[-1] = corrupt(broken_fourth[-1], 33)

    # One-subframe transmissions whose first two malformed REs come back to back
    single = nbiot(0, 2, 2, 1)
    meet_position = 7 * 12 + 4
    clean_singles = [transmission(single, rng, 17000, 14, QPSK) for _ in MEET_OFFSETS]

    # The clean stream must give the same output
    clean = m.Block(taps)
    clean.weights = [fit_row(weights, taps) for weights in quadratic_table()]
    plan = ((first, clean_first), (second, clean_second), (third, clean_third), (fourth, clean_fourth))
    plan += tuple((single, words) for words in clean_singles)
    for settings, words in plan:
        clean.write(m.NEXT_MODE, settings.mode_word())
        clean.write(m.NEXT_GROUPS, settings.groups_minus_1)
        for word in words:
            clean.offer(word)

    case.write_settings(first)
    case.irq()
    case.send(broken_first, during=lambda: case.write_settings(second))
    case.wait_out()
    case.wait_idle()
    assert case.block.malformed == len(faults)
    case.read(m.MARKER_ERRORS)
    case.read(m.IRQ_STATUS)
    case.irq()
    case.write(m.MARKER_ERRORS, 0, expect=m.OKAY)
    case.write(m.IRQ_STATUS, m.MARKER_ERROR | m.DONE, expect=m.OKAY)
    case.read(m.MARKER_ERRORS)
    case.irq()
    case.send(broken_second)
    case.wait_out()
    case.wait_idle()
    case.read(m.MARKER_ERRORS)
    case.read(m.IRQ_STATUS)
    case.irq()
    assert case.block.malformed == len(faults) + len(second_faults)

    # MARKER_ERROR cleared after the first malformed RE of a transmission.
    # Version 1 sets it again for the second one. Version 2 sets it only for
    # the first malformed RE of the next transmission.
    case.write(m.MARKER_ERRORS, 0, expect=m.OKAY)
    case.write(m.IRQ_STATUS, m.MARKER_ERROR | m.DONE, expect=m.OKAY)
    case.write_settings(third)
    for word in broken_third[:60]:
        case.offer(word)
    case.read(m.IRQ_STATUS)
    case.irq()
    case.write(m.IRQ_STATUS, m.MARKER_ERROR, expect=m.OKAY)
    case.read(m.IRQ_STATUS)
    case.irq()
    case.send(broken_third[60:240])
    case.read(m.MARKER_ERRORS)
    case.read(m.IRQ_STATUS)
    case.irq()
    case.send(broken_third[240:])
    case.wait_out()
    case.wait_idle()
    case.read(m.IRQ_STATUS)
    case.irq()
    case.write(m.IRQ_STATUS, m.MARKER_ERROR | m.DONE, expect=m.OKAY)
    case.write_settings(fourth)
    for word in broken_fourth[:40]:
        case.offer(word)
    case.read(m.IRQ_STATUS)
    case.irq()
    case.write(m.IRQ_STATUS, m.MARKER_ERROR, expect=m.OKAY)
    case.send(broken_fourth[40:])
    case.wait_out()
    case.wait_idle()
    case.read(m.MARKER_ERRORS)
    case.read(m.IRQ_STATUS)
    case.irq()
    expected_bit = m.MARKER_ERROR if version == 1 else 0
    assert case.block.irq_status == expected_bit | m.DONE
    assert case.block.marker_errors == 4

    # A MARKER_ERRORS write that meets the first two malformed REs of a
    # transmission. The trials move the REs a cycle at a time against the
    # write, so that it lands after, with and before each RE's count, and the
    # count reads 0, 1 or 2 after each trial, all three over the case.
    case.write_settings(single)
    for offset, words in zip(MEET_OFFSETS, clean_singles):
        broken = [corrupt(word, 33) for word in words[meet_position:meet_position + 2]]
        case.send(words[:meet_position])
        case.meet(broken, offset)
        case.send(words[meet_position + 2:])
        case.wait_out()
        case.wait_idle()
    case.write(m.MARKER_ERRORS, 0, expect=m.OKAY)
    case.read(m.MARKER_ERRORS)
    assert case.block.outputs == clean.outputs
    return case


@contextmanager
def saturation_count(counts):
    """Counts saturation events in the model's arithmetic while a case is built."""
    original_merge = m.merge_weights
    original_interpolate = m.time_interpolate
    original_combine = m.combine

    def merge(row, valid):
        merged = original_merge(row, valid)
        valid_taps = [k for k, flag in enumerate(valid) if flag]
        totals = [0] * len(row)
        for k, weight in enumerate(row):
            totals[min(max(k, valid_taps[0]), valid_taps[-1])] += weight
        counts["merged high"] += any(total > 2047 for total in totals)
        counts["merged low"] += any(total < -2048 for total in totals)
        return merged

    def interpolate(weights, taps):
        h = original_interpolate(weights, taps)
        counts["h high"] += 32767 in h
        counts["h low"] += -32768 in h
        return h

    def add(old, new):
        total = original_combine(old, new)
        counts["sum high"] += old[0] + new[0] > total[0] or old[1] + new[1] > total[1]
        counts["sum low"] += old[0] + new[0] < total[0] or old[1] + new[1] < total[1]
        counts["denominator"] += old[2] + new[2] > total[2]
        return total

    m.merge_weights, m.time_interpolate, m.combine = merge, interpolate, add
    try:
        yield counts
    finally:
        m.merge_weights, m.time_interpolate, m.combine = (
            original_merge, original_interpolate, original_combine)


def case_weights(taps, version):
    case = Case("weights", taps, version)
    rng = random.Random(1007)
    counts = dict.fromkeys(["merged high", "merged low", "h high", "h low",
                            "sum high", "sum low", "denominator"], 0)
    with saturation_count(counts):
        case.wait_idle()

        # One group alone, all four weights merged onto it
        table = linear_table()
        table[0] = [512, 512, 512, 512]
        case.write_table(table)
        single = nbiot(0, 3, 1, 1)
        case.write_settings(single)
        case.send(transmission(single, rng, 21000, 25, QPSK))
        case.wait_out()
        case.wait_idle()

        # Full-scale references and data with extreme weights
        table[7:15] = [
            [1500, 1000, 800, -300],
            [-2048, -1000, 2047, 2047],
            [0, 0, 2047, 2047],
            [0, 0, -2048, 0],
            [-512, 512, 1024, 0],
            [0, 1000, 1000, 1000],
            [0, 0, 1024, 0],
            [256, -256, 2047, -1023],
        ]
        case.write_table(table)
        extreme = nbiot(3, 1, 0, 3)
        case.write_settings(extreme)
        case.send(full_scale_transmission(extreme, rng))
        case.wait_out()
        case.wait_idle()

        # Negative weights that invert or cancel the channel, with a lone first group
        table[3:7] = [
            [-1200, -1000, 1500, 700],
            [-1500, -1000, 400, 2047],
            [600, -1600, 2047, -23],
            [-2048, 2047, -2048, 2047],
        ]
        case.write_table(table)
        negative = nbiot(2, 5, 2, 3)
        case.write_settings(negative)
        case.send(transmission(negative, rng, 19000, 16, QAM16, hops={0}))
        case.wait_out()
        case.wait_idle()
    missing = [name for name, count in counts.items() if count == 0]
    if missing:
        raise m.ModelError(f"weights: no saturation of {', '.join(missing)}")
    return case


def case_short(taps, version):
    case = Case("short", taps, version)
    rng = random.Random(1008)
    case.wait_idle()
    settings = nbiot(0, 1, 1, 2)
    case.write_row(0, fit_row([0, 0, 768, 256], taps))
    case.write_settings(settings)
    case.send(transmission(settings, rng, 16000, 15, QPSK))
    case.wait_out()
    case.read(m.ACTIVE_MODE)
    case.read(m.IRQ_STATUS)
    return case


CASES = {
    "workload": case_workload,
    "nbiot_group8": case_nbiot_group8,
    "hop": case_hop,
    "settings": case_settings,
    "registers": case_registers,
    "markers": case_markers,
    "weights": case_weights,
    "short": case_short,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directory", type=Path, help="where the case folders go")
    parser.add_argument("--taps", type=int, help="interpolator taps, by default from rtl/ceq_pkg.sv")
    parser.add_argument("--only", nargs="*", choices=sorted(CASES), help="cases to write")
    arguments = parser.parse_args()

    taps = arguments.taps or m.read_taps(REPOSITORY / "rtl" / "ceq_pkg.sv")
    if taps not in (3, 4):
        parser.error(f"TAPS = {taps} is not supported")

    print(f"{'case':<14}{'records':>9}{'expected':>10}{'cycles':>9}")
    total = 0
    for name in arguments.only or CASES:
        case = build_case(name, taps)
        records, expected, cycles = case.finish(arguments.directory)
        total += cycles
        print(f"{name:<14}{records:>9}{expected:>10}{cycles:>9}")
    print(f"{'all':<14}{'':>9}{'':>10}{total:>9}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
