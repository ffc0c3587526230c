#!/usr/bin/env python3
# ============================================================================
# gen_cases.py  Writes the testbench vector cases
# ============================================================================

# Every case keeps its vectors away from one-cycle boundaries that the
# specification leaves to the design. Setting writes land at least 3 cycles
# from the cycles in which a unit samples them, STATUS is read or cleared
# only well away from the cycles in which the datapath sets it, and the ring
# is idle in reset cycles. Traffic is either legal (at most one bubble in any
# eight cycles, so the pilot and ML deadlines are always met) or stops for far
# longer than either deadline. check_case() enforces all of this. The one
# boundary tested on purpose is the documented stop rule: blocks presented
# from the cycle after the CONTROL write that clears run are bubbles.

import argparse
import cmath
import math
import pathlib
import random
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import cpe_model as cpe
import gen_sine_pkg

ROOT  = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

RESET_CYCLES  = 6
SETTING_GUARD = 3
STATUS_GUARD  = (2, 60)
LONG_GAP      = 30
QUIET_BLOCKS  = 24

# ============================================================================
# Frame patterns
# ============================================================================

QPSK, QAM16, QAM64, QPSK_ALT = 0, 1, 2, 3

LEVELS = {
    QPSK:     (80,),
    QAM16:    (32, 96),
    QAM64:    (16, 48, 80, 112),
    QPSK_ALT: (80,),
}


def slot_byte(fmt, pilot=False, value=0):
    return fmt | (4 if pilot else 0) | (value << 3)


def pattern(blocks, formats, pilot_offset, rng, extra_pilots=()):
    words = []
    for b in range(blocks):
        word = 0
        for k in range(4):
            slot = 4 * b + k
            if slot % 32 == pilot_offset or slot in extra_pilots:
                byte = slot_byte(rng.choice(formats), True, rng.randrange(4))
            else:
                byte = slot_byte(rng.choice(formats)) | (rng.randrange(8) << 5)
            word |= byte << (8 * k)
        words.append(word)
    return words


def without_pilots(words):
    return [word & ~0x04040404 for word in words]


def pilot_cycles(table, frame_last, start, stop):
    # full-rate traffic from a frame start in cycle start
    cycles = []
    for c in range(start, stop):
        if table[(c - start) % (frame_last + 1)] & 0x04040404:
            cycles.append(c)
    return cycles


# ============================================================================
# Transmitter and channel
# ============================================================================

class Channel:

    def __init__(self, rng, step_deg, offset_deg, noise, phase_deg=0.0, scale=1.0):
        self.rng = rng
        self.step = math.radians(step_deg)
        self.offset = math.radians(offset_deg)
        self.noise = noise
        self.phase = math.radians(phase_deg)
        self.scale = scale

    def receive(self, ideal, pilot):
        self.phase += self.offset + self.rng.gauss(0.0, self.step)
        value = complex(*ideal) * self.scale * cmath.exp(1j * self.phase)
        value += complex(self.rng.gauss(0.0, self.noise), self.rng.gauss(0.0, self.noise))
        low = -127 if pilot else -128
        real = max(low, min(127, round(value.real)))
        imag = max(low, min(127, round(value.imag)))
        return real, imag


class Transmitter:

    def __init__(self, table, frame_last, channel, rng):
        self.table = table
        self.frame_last = frame_last
        self.channel = channel
        self.rng = rng
        self.index = None

    def block(self, cycle, force_sof=False):
        last = self.frame_last(cycle) if callable(self.frame_last) else self.frame_last
        if force_sof or self.index is None or self.index > self.current_last:
            self.index = 0
            self.current_last = last
        word = self.table[self.index]
        sof = int(self.index == 0)
        ideal, received = [], []
        for k in range(4):
            byte = (word >> (8 * k)) & 0xFF
            if byte & 4:
                point = (-80 if byte & 0x10 else 80, -80 if byte & 0x08 else 80)
            else:
                levels = LEVELS[byte & 3]
                point = (self.rng.choice(levels) * self.rng.choice((-1, 1)),
                         self.rng.choice(levels) * self.rng.choice((-1, 1)))
            ideal.append(point)
            received.append(self.channel.receive(point, bool(byte & 4)))
        self.index += 1
        return sof, cpe.pack_symbols(received), ideal


# ============================================================================
# Ring packets
# ============================================================================

def header(operation, hops=0, broadcast=0, answered=0, error=0, spare=0):
    return hops << 11 | broadcast << 10 | answered << 9 | error << 8 | operation << 6 | spare


def packet(words):
    last = len(words) - 1
    return [(1, int(i == 0), int(i == last), word) for i, word in enumerate(words)]


def register_write(address, value, **fields):
    return packet([header(cpe.OP_REGISTER_WRITE, **fields), address, value])


def register_read(address, extra=(), **fields):
    return packet([header(cpe.OP_REGISTER_READ, **fields), address, 0xA5A5, *extra])


def table_write(address, words, **fields):
    body = []
    for word in words:
        body += [word >> 16, word & 0xFFFF]
    return packet([header(cpe.OP_TABLE_WRITE, **fields), address, *body])


def table_read(address, **fields):
    return packet([header(cpe.OP_TABLE_READ, **fields), address, 0x1111, 0x2222, 0x5A5A, 0xA5A5])


# ============================================================================
# Case builder
# ============================================================================

class Case:

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.cycles = []
        self.ideal = {}
        self.ring_free = 0
        self.notes = []
        self.exact_settings = False
        self.ring_in_reset = False

    def at(self, c):
        while len(self.cycles) <= c:
            self.cycles.append({"rst_n": 1, "w_valid": 0, "w_sof": 0, "w_data": 0,
                                "n_valid": 0, "n_sop": 0, "n_eop": 0, "n_data": 0})
        return self.cycles[c]

    def reset(self, start, length):
        for c in range(start, start + length):
            self.at(c)["rst_n"] = 0

    def send(self, start, words):
        start = max(start, self.ring_free)
        for i, (valid, sop, eop, data) in enumerate(words):
            cycle = self.at(start + i)
            cycle.update(n_valid=valid, n_sop=sop, n_eop=eop, n_data=data)
        self.ring_free = start + len(words) + 1
        return start + len(words)

    def setting(self, start, address, value, **fields):
        # data word must keep clear of every sampling cycle
        start = max(start, self.ring_free)
        while not self.setting_cycle_ok(start + 2):
            start += 1
        return self.send(start, register_write(address, value, **fields))

    def setting_cycle_ok(self, data_cycle):
        for sof in self.sof_cycles():
            for offset in (0, cpe.SETTINGS_COPY):
                if abs(data_cycle - (sof + offset)) < SETTING_GUARD:
                    return False
        return True

    def sof_cycles(self):
        return [c for c, cycle in enumerate(self.cycles) if cycle["w_valid"] and cycle["w_sof"]]

    def drive(self, transmitter, start, stop, bubble=None, force_sof=()):
        for c in range(start, stop):
            cycle = self.at(c)
            if bubble is not None and bubble(c):
                cycle.update(w_valid=0, w_sof=0, w_data=self.rng.getrandbits(64))
                continue
            sof, data, ideal = transmitter.block(c, c in force_sof)
            cycle.update(w_valid=1, w_sof=sof, w_data=data)
            self.ideal[c] = ideal

    def setup(self, table, settings=(), run=True):
        self.reset(0, RESET_CYCLES)
        t = self.send(RESET_CYCLES + 2, register_write(cpe.CONTROL, 0))
        t = self.send(t + 1, table_write(0, table))
        for address, value in settings:
            t = self.send(t + 1, register_write(address, value))
        if run:
            t = self.send(t + 1, register_write(cpe.CONTROL, 1))
        return t + 4

    def next_sof(self, transmitter, cycle):
        # full-rate traffic only
        return cycle + transmitter.current_last - transmitter.index + 1


# ============================================================================
# Checks on the finished case
# ============================================================================

def check_case(case, model):
    problems = []
    stimulus = case.cycles

    for c, cycle in enumerate(stimulus):
        if case.ring_in_reset:
            break
        if not cycle["rst_n"] and (cycle["n_valid"] or cycle["n_sop"] or cycle["n_eop"]
                                   or cycle["n_data"]):
            problems.append(f"ring not idle in reset cycle {c}")

    copied = (cpe.N1, cpe.N2, cpe.THRESH_16QAM, cpe.THRESH_64QAM_LOW, cpe.THRESH_64QAM_MID,
              cpe.THRESH_64QAM_HIGH)
    for data_cycle, address in model.setting_writes:
        if case.exact_settings:
            continue
        if address == cpe.FRAME_BLOCKS:
            samples = model.sof_cycles
        elif address in copied:
            samples = model.copy_cycles
        else:
            continue
        for sample in samples:
            if abs(data_cycle - sample) < SETTING_GUARD:
                problems.append(f"write of register {address} in cycle {data_cycle} "
                                f"near sampling cycle {sample}")

    status_touch = [c for c, address in model.ring_reads if address == cpe.STATUS]
    status_touch += [c for c, address in model.setting_writes if address == cpe.STATUS]
    for touch in status_touch:
        for event, _ in model.status_events:
            if event - STATUS_GUARD[0] <= touch <= event + STATUS_GUARD[1]:
                problems.append(f"STATUS access in cycle {touch} near event in cycle {event}")

    for segment in model.segments:
        cycles = [block["cycle"] for block in segment["blocks"]]
        last_bubble = None
        for before, after in zip(cycles, cycles[1:]):
            gap = after - before
            if gap == 2:
                if last_bubble is not None and before + 1 - last_bubble < 8:
                    problems.append(f"bubbles in cycles {last_bubble} and {before + 1}")
                last_bubble = before + 1
            elif 2 < gap < LONG_GAP:
                problems.append(f"gap of {gap} cycles after cycle {before}")

    if problems:
        raise SystemExit(f"{case.name}: " + "; ".join(problems[:8]))


def write_case(case, points, root):
    model = cpe.PelmoCpe(points)
    outputs = model.run(case.cycles)
    check_case(case, model)
    for c, cycle in enumerate(case.cycles):
        cycle["accepted"] = model.accepted[c]

    folder = root / case.name
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "length.hex").write_text(f"{len(case.cycles):x}\n")
    (folder / "stimulus.hex").write_text(
        "".join(f"{cpe.pack_stimulus(cycle):024x}\n" for cycle in case.cycles))
    (folder / "expected.hex").write_text(
        "".join(f"{cpe.pack_expected(out):024x}\n" for out in outputs))

    valid_out = sum(out["e_valid"] for out in outputs)
    status = sorted({bits for _, bits in model.status_events})
    print(f"{case.name:11s} {len(case.cycles):5d} cycles  {sum(model.accepted):5d} accepted  "
          f"{valid_out:5d} valid out  status events {len(model.status_events)} {status}")
    return model, outputs


# ============================================================================
# Cases
# ============================================================================

HYBRID = (QPSK, QAM16, QAM64, QAM16, QPSK_ALT, QAM64)


def case_workload():
    case = Case("workload", 101)
    table = pattern(64, HYBRID, 5, case.rng)
    tx = Transmitter(table, 63, Channel(case.rng, 0.35, 0.02, 2.0, phase_deg=100.0), case.rng)
    t0 = case.setup(table, [(cpe.FRAME_BLOCKS, 63), (cpe.N1, 12), (cpe.N2, 6)])
    case.drive(tx, t0, t0 + 2400)
    case.at(t0 + 2400 + cpe.LATENCY + 8)
    return case


def single_format(name, seed, fmt, frame_blocks, pilot_offset, channel, settings):
    case = Case(name, seed)
    formats = (QPSK, QPSK, QPSK, QPSK_ALT) if fmt == QPSK else (fmt,)
    table = pattern(frame_blocks, formats, pilot_offset, case.rng)
    tx = Transmitter(table, frame_blocks - 1, Channel(case.rng, *channel), case.rng)
    t0 = case.setup(table, [(cpe.FRAME_BLOCKS, frame_blocks - 1), *settings])
    case.drive(tx, t0, t0 + 1400)
    case.at(t0 + 1400 + cpe.LATENCY + 8)
    return case


def case_qpsk():
    return single_format("qpsk", 102, QPSK, 32, 0, (0.6, -0.05, 4.0, -30.0), [])


def case_qam16():
    return single_format("qam16", 103, QAM16, 16, 13, (0.4, 0.03, 3.0, 200.0),
                         [(cpe.N1, 10), (cpe.N2, 10)])


def case_qam64():
    return single_format("qam64", 104, QAM64, 24, 30, (0.2, 0.01, 1.5, 300.0),
                         [(cpe.N1, 16), (cpe.N2, 16)])


def case_windows():
    case = Case("windows", 105)
    table = pattern(32, HYBRID, 17, case.rng)
    tx = Transmitter(table, 31, Channel(case.rng, 0.35, -0.02, 2.0, phase_deg=45.0), case.rng)
    t0 = case.setup(table, [(cpe.FRAME_BLOCKS, 31), (cpe.N1, 4), (cpe.N2, 16)])
    case.drive(tx, t0, t0 + 1700)
    case.setting(t0 + 400, cpe.N1, 16)
    case.setting(t0 + 420, cpe.N2, 4)
    case.setting(t0 + 800, cpe.N1, 4)
    case.setting(t0 + 820, cpe.N2, 16)
    case.setting(t0 + 1000, cpe.THRESH_16QAM, 56)
    case.setting(t0 + 1200, cpe.N1, 0x1F)
    case.setting(t0 + 1220, cpe.N2, 0)
    case.setting(t0 + 1240, cpe.THRESH_16QAM, 64)
    case.at(t0 + 1700 + cpe.LATENCY + 8)
    return case


def case_bubbles():
    case = Case("bubbles", 106)
    table = pattern(32, HYBRID, 2, case.rng)
    tx = Transmitter(table, 31, Channel(case.rng, 0.3, 0.02, 2.0, phase_deg=-70.0), case.rng)
    t0 = case.setup(table, [(cpe.FRAME_BLOCKS, 31), (cpe.N1, 4), (cpe.N2, 4)])
    case.drive(tx, t0, t0 + 1800, bubble=lambda c: (c - t0) % 8 == 7)

    # bubbles carrying a stray w_sof
    for c in range(t0 + 7, t0 + 1800, 64):
        case.at(c)["w_sof"] = 1

    case.setting(t0 + 800, cpe.N1, 16)
    case.setting(t0 + 820, cpe.N2, 16)
    case.at(t0 + 1800 + cpe.LATENCY + 8)
    return case


def case_grid():
    case = Case("grid", 107)
    table = pattern(16, HYBRID, 9, case.rng)
    table += pattern(4, HYBRID, 9, case.rng, extra_pilots=(11,))
    long_frames = [10 ** 9, 10 ** 9]

    def frame_last_at(cycle):
        return 19 if long_frames[0] <= cycle < long_frames[1] else 15

    tx = Transmitter(table, frame_last_at, Channel(case.rng, 0.3, 0.02, 2.0, phase_deg=20.0),
                     case.rng)
    t0 = case.setup(table, [(cpe.FRAME_BLOCKS, 15)])

    # early frame start, STATUS read and clear
    early = t0 + 301
    case.drive(tx, t0, t0 + 520, force_sof={early})
    read_status = early + 150
    case.send(read_status, register_read(cpe.STATUS))
    case.setting(read_status + 5, cpe.STATUS, cpe.STATUS_EARLY)
    case.send(read_status + 10, register_read(cpe.STATUS))

    # off-grid frames of 20 blocks
    data_cycle = case.next_sof(tx, t0 + 520) + 8
    case.send(data_cycle - 2, register_write(cpe.FRAME_BLOCKS, 19))
    long_frames[0] = data_cycle + 1
    case.drive(tx, t0 + 520, t0 + 720)
    data_cycle = case.next_sof(tx, t0 + 720) + 8
    case.send(data_cycle - 2, register_write(cpe.FRAME_BLOCKS, 15))
    long_frames[1] = data_cycle + 1
    case.drive(tx, t0 + 720, t0 + 1400)

    read_status = data_cycle + 250
    case.send(read_status, register_read(cpe.STATUS))
    case.setting(read_status + 5, cpe.STATUS, 0x3)
    case.send(read_status + 10, register_read(cpe.STATUS))
    case.at(t0 + 1400 + cpe.LATENCY + 8)
    return case


def case_ring():
    case = Case("ring", 108)
    table = pattern(16, HYBRID, 21, case.rng)
    t = case.setup(table, [(cpe.FRAME_BLOCKS, 15), (cpe.N1, 6)], run=False)

    # stopped: table access
    t = case.send(t + 2, table_read(0))
    t = case.send(t + 1, table_read(5))
    t = case.send(t + 1, table_read(15))
    t = case.send(t + 1, table_write(21, [0x01234567]))
    t = case.send(t + 1, table_write(21, [0x89ABCDEF], hops=1))
    t = case.send(t + 1, table_read(21))
    t = case.send(t + 1, table_write(20, [0x0F1E2D3C], broadcast=1))
    t = case.send(t + 1, table_read(20))
    t = case.send(t + 1, table_read(20, broadcast=1))
    t = case.send(t + 1, table_write(22, [0x13572468]))
    t = case.send(t + 1, packet([header(cpe.OP_TABLE_WRITE), 22, 0xFFFF]))
    t = case.send(t + 1, table_read(22))
    t = case.send(t + 1, table_write(255, [0x00C0FFEE, table[0]]))
    t = case.send(t + 1, table_read(255))
    t = case.send(t + 1, table_read(0))

    # register map
    for address in range(10):
        t = case.send(t + 1, register_read(address))
    for address in (0x0A, 0x7F, 0xFF):
        t = case.send(t + 1, register_read(address))
    t = case.send(t + 1, register_write(cpe.ID, 0x1234))
    t = case.send(t + 1, register_write(0x0B, 0x1234))
    t = case.send(t + 1, register_read(cpe.ID))
    t = case.send(t + 1, register_read(0x0B))

    # every bit of every register written both ways and read back
    restore = {cpe.CONTROL: 0, cpe.FRAME_BLOCKS: 15, cpe.N1: 6}
    for address in range(cpe.STATUS + 1):
        for value in (0x5555, 0xAAAA, 0xFFFF, 0x0000):
            t = case.send(t + 1, register_write(address, value))
            t = case.send(t + 1, register_read(address))
        value = restore.get(address, cpe.REGISTER_RESET[address])
        t = case.send(t + 1, register_write(address, value))

    # hops, answered and broadcast
    t = case.send(t + 1, register_write(cpe.N1, 9, hops=1))
    t = case.send(t + 1, register_write(cpe.N1, 10, hops=31))
    t = case.send(t + 1, register_write(cpe.N1, 11, answered=1))
    t = case.send(t + 1, register_read(cpe.N1, hops=1))
    t = case.send(t + 1, register_read(cpe.N1))
    t = case.send(t + 1, register_write(cpe.N2, 12, broadcast=1))
    t = case.send(t + 1, register_read(cpe.N2, broadcast=1))
    t = case.send(t + 1, register_read(cpe.N2, hops=0, spare=0x2A))

    # odd packets: extra words, short packets, sop inside a packet
    t = case.send(t + 1, register_read(cpe.FRAME_BLOCKS, extra=(0xBEEF, 0x0042)))
    t = case.send(t + 1, packet([header(cpe.OP_REGISTER_WRITE), cpe.N1]))
    t = case.send(t + 1, packet([header(cpe.OP_REGISTER_READ)]))
    t = case.send(t + 1, [(1, 1, 0, header(cpe.OP_REGISTER_WRITE)), (1, 0, 0, cpe.N1)]
                  + register_read(cpe.N1))
    t = case.send(t + 1, [(1, 0, 0, 0x7777), (1, 0, 1, 0x8888), (0, 1, 1, 0x9999)])
    t = case.send(t + 1, [(1, 1, 0, header(cpe.OP_REGISTER_READ)), (0, 0, 0, 0x3333),
                          (1, 0, 0, cpe.THRESH_64QAM_MID), (0, 1, 1, 0x4444),
                          (1, 0, 1, 0xA5A5), (1, 0, 0, 0x5555)])

    # running: refused table access, register access in place
    t = case.send(t + 1, register_write(cpe.CONTROL, 1))
    tx = Transmitter(table, 15, Channel(case.rng, 0.3, 0.02, 2.0, phase_deg=-150.0), case.rng)
    t0 = t + 4
    case.drive(tx, t0, t0 + 700)
    t = case.send(t0 + 20, table_read(5))
    t = case.send(t + 1, table_write(5, [0xFFFFFFFF]))
    t = case.send(t + 1, table_write(6, [0xFFFFFFFF], broadcast=1))
    t = case.send(t + 1, register_read(cpe.CONTROL))
    t = case.send(t + 1, register_read(cpe.N1))
    t = case.setting(t + 1, cpe.N1, 14)
    t = case.send(t + 1, register_read(cpe.N1))
    t = case.send(t + 1, table_write(7, [0xFFFFFFFF], hops=1))
    t = case.send(t + 1, table_read(7, hops=31))

    # stopped again: read back what the refused writes left
    t = case.send(t0 + 800, register_write(cpe.CONTROL, 0))
    t = case.send(t + 3, table_read(5))
    t = case.send(t + 1, table_read(6))
    t = case.send(t + 1, table_read(7))

    # resets on the ring
    case.at(ring_resets(case, t + 20, table))
    return case


def ring_resets(case, t, table):
    case.ring_in_reset = True

    # One-cycle reset, then a write and a read of this copy from the first
    # cycle after it, each answered in full
    t = case.send(t + 2, register_write(cpe.STATUS, cpe.STATUS_RESET))
    t = case.send(t + 1, register_read(cpe.STATUS))
    short_reset = t + 6
    case.reset(short_reset, 1)
    case.ring_free = short_reset + 1
    t = case.send(short_reset + 1, register_write(cpe.N2, 11))
    t = case.send(t, register_read(cpe.N2))
    t = case.send(t + 1, register_read(cpe.STATUS))
    t = case.send(t + 1, register_write(cpe.STATUS, cpe.STATUS_RESET))

    # Words presented during a long reset never leave, and neither does the
    # rest of a packet whose header fell inside it
    long_reset = t + 8
    case.reset(long_reset, 6)
    case.ring_free = long_reset
    case.send(long_reset, register_read(cpe.N1, hops=3))
    case.ring_free = long_reset + 3
    t = case.send(long_reset + 3, register_read(cpe.N2, extra=(0x1357, 0x2468, 0x9ABC)))
    t = case.send(t + 1, register_read(cpe.N1))

    # A table write forwarded to the copy below, cut by a one-cycle reset:
    # no word leaves until the next header
    words = [0x10203040 + 0x01010101 * k for k in range(6)]
    forwarded = table_write(40, words, hops=1)
    start = t + 6
    case.send(start, forwarded)
    cut = start + 5
    case.reset(cut, 1)
    case.at(cut).update(n_valid=0, n_sop=0, n_eop=0, n_data=0)
    case.ring_free = start + len(forwarded)
    t = case.send(case.ring_free + 1, register_read(cpe.N1, hops=1))
    t = case.send(t + 1, register_write(cpe.STATUS, cpe.STATUS_RESET))

    # A table write to this copy, stopped, cut by a reset: the packet returns
    # without its tail, run is set again and STATUS shows the reset
    t = case.send(t + 2, register_write(cpe.CONTROL, 0))
    start = t + 2
    own = table_write(2, [0xCAFE0000 + k for k in range(8)])
    case.send(start, own)
    cut = start + 7
    case.reset(cut, 3)
    for c in range(cut, cut + 3):
        case.at(c).update(n_valid=0, n_sop=0, n_eop=0, n_data=0)
    case.ring_free = start + len(own)
    t = case.send(case.ring_free + 1, register_read(cpe.STATUS))
    t = case.send(t + 1, register_read(cpe.CONTROL))
    t = case.send(t + 1, register_write(cpe.STATUS, cpe.STATUS_RESET))
    t = case.send(t + 1, register_read(cpe.STATUS))

    # Traffic again, after the table is loaded in full
    tx = Transmitter(table, 15, Channel(case.rng, 0.3, 0.02, 2.0, phase_deg=30.0), case.rng)
    t = case.send(t + 1, register_write(cpe.CONTROL, 0))
    t = case.send(t + 1, table_write(0, table))
    t = case.send(t + 1, register_write(cpe.FRAME_BLOCKS, 15))
    t = case.send(t + 1, register_write(cpe.CONTROL, 1))
    t0 = t + 4
    case.drive(tx, t0, t0 + 300, force_sof={t0})
    case.send(t0 + 100, register_read(cpe.N2))
    return t0 + 300 + cpe.LATENCY + 8


def case_reset():
    case = Case("reset", 109)
    table = pattern(8, HYBRID, 26, case.rng) * 32
    table[:QUIET_BLOCKS] = without_pilots(table[:QUIET_BLOCKS])
    tx = Transmitter(table, 255, Channel(case.rng, 0.3, 0.02, 2.0, phase_deg=60.0), case.rng)
    t0 = case.setup(table, [(cpe.N1, 12), (cpe.THRESH_16QAM, 60)])

    # One-cycle reset while grid pilots 66 and 67, which write E(0) and E(1),
    # are still in the pilot arctangent, the second presented two cycles
    # before it. A write that outlived the reset would be read after it.
    pilots = pilot_cycles(table, 255, t0, t0 + 1000)
    first = 66
    spacing = [after - before for before, after in zip(pilots[first - 3:first + 1],
                                                        pilots[first - 2:first + 2])]
    assert spacing == [8] * 4, spacing
    short_reset = pilots[first + 1] + 2

    # After it, the stream holds the blocks up to 7 after the first pilot,
    # then pauses so that E(0) is not written again before they read it.
    restart = short_reset + 1
    pause = pilot_cycles(table, 255, restart, restart + 256)[0] + 8
    resume = pause + 40
    double_reset = resume + 360
    long_reset = double_reset + 400
    long_stop = long_reset + 5
    stop = long_stop + 400
    case.drive(tx, t0, pause, force_sof={restart})
    case.drive(tx, resume, stop, force_sof={double_reset + 2, long_stop})

    for length, start in ((1, short_reset), (2, double_reset), (5, long_reset)):
        case.reset(start, length)

    # settings that each reset must clear, and a ring word just after it
    case.send(restart, register_read(cpe.N1))
    case.send(restart + 4, register_read(cpe.THRESH_16QAM))
    t = case.setting(resume + 40, cpe.N1, 12)
    case.setting(t + 1, cpe.THRESH_16QAM, 60)
    case.send(double_reset + 2, register_read(cpe.N1))
    case.send(double_reset + 6, register_read(cpe.CONTROL))
    t = case.setting(double_reset + 40, cpe.N1, 12)
    case.setting(t + 1, cpe.THRESH_16QAM, 60)

    # a packet cut by the long reset
    case.send(long_reset - 2, register_read(cpe.N1))
    for c in range(long_reset, long_stop):
        case.at(c).update(n_valid=0, n_sop=0, n_eop=0, n_data=0)
    case.ring_free = long_stop
    t = case.send(long_stop, register_read(cpe.N1))
    t = case.send(t + 1, register_read(cpe.CONTROL))
    t = case.send(t + 1, register_read(cpe.THRESH_16QAM))
    t = case.send(t + 1, [(1, 0, 0, 0x6666), (1, 0, 1, 0x0123)])
    case.at(stop + cpe.LATENCY + 8)
    return case


def case_runstop():
    case = Case("runstop", 110)
    table = pattern(32, HYBRID, 14, case.rng)
    tx = Transmitter(table, 31, Channel(case.rng, 0.3, -0.03, 2.0, phase_deg=-20.0), case.rng)
    t0 = case.setup(table, [(cpe.FRAME_BLOCKS, 31), (cpe.N1, 6), (cpe.N2, 10)])
    stop = t0 + 1800
    case.drive(tx, t0, stop)

    t = case.send(t0 + 500, register_write(cpe.CONTROL, 0))
    t = case.send(t + 10, table_read(3))
    t = case.send(t + 1, register_read(cpe.CONTROL))
    start = t + 60
    while any(abs(c - (start + 3)) <= 3 for c in case.sof_cycles()):
        start += 1
    t = case.send(start, register_write(cpe.CONTROL, 1))

    t = case.send(t0 + 1200, register_write(cpe.CONTROL, 0))
    start = t + 40
    while any(abs(c - (start + 3)) <= 3 for c in case.sof_cycles()):
        start += 1
    case.send(start, register_write(cpe.CONTROL, 1))

    # The west input falls idle while the copy runs, as when its source loses
    # frame sync. The stop takes effect without a frame start, so the table
    # can be read and written at once.
    idle = stop + 20
    t = case.send(idle, register_write(cpe.CONTROL, 0))
    t = case.send(t + 1, table_read(5))
    t = case.send(t + 1, table_write(5, table[5:7]))
    t = case.send(t + 1, register_read(cpe.CONTROL))
    t = case.send(t + 1, register_write(cpe.CONTROL, 1))
    restart = t + 10
    case.drive(tx, restart, restart + 300, force_sof={restart})
    case.at(restart + 300 + cpe.LATENCY + 8)
    return case


def case_settings():
    # Writes placed on purpose between the frame starts that take a settings
    # copy and the cycles in which the copy reaches each ML stage.
    case = Case("settings", 112)
    case.exact_settings = True
    table = pattern(64, HYBRID, 5, case.rng)
    switch = [10 ** 9]
    tx = Transmitter(table, lambda c: 63 if c >= switch[0] else 7,
                     Channel(case.rng, 0.3, 0.02, 2.0, phase_deg=-35.0), case.rng)
    t0 = case.setup(table, [(cpe.FRAME_BLOCKS, 7), (cpe.N1, 6), (cpe.N2, 12)])

    def write_at(data_cycle, address, value):
        assert data_cycle - 2 >= case.ring_free, (data_cycle, case.ring_free)
        case.send(data_cycle - 2, register_write(address, value))

    # Eight-block frames: a copy at every ninth frame start, since a frame
    # start within 64 cycles of the last copy takes none. Writes 50 cycles
    # after a copy, after ML1 has switched and before ML2 does, and writes on
    # the copy's own sampling cycle and the one after it.
    copies = [t0 + 72 * k for k in range(12)]
    write_at(copies[2] + 50, cpe.N2, 4)
    write_at(copies[2] + 54, cpe.THRESH_16QAM, 20)
    write_at(copies[4] + 50, cpe.N1, 16)
    write_at(copies[4] + 54, cpe.THRESH_64QAM_MID, 30)
    write_at(copies[6], cpe.N2, 16)
    write_at(copies[6] + 50, cpe.THRESH_64QAM_HIGH, 70)
    write_at(copies[7] + 1, cpe.THRESH_16QAM, 64)
    write_at(copies[8] + 1, cpe.N1, 4)
    write_at(copies[8] + 60, cpe.THRESH_64QAM_MID, 64)
    write_at(copies[9] + 50, cpe.THRESH_64QAM_LOW, 40)

    # Then 64-block frames: the next frame start comes 64 cycles after a
    # copy and takes none, one that a bubble delays to 65 cycles takes one.
    start = copies[10]
    write_at(start - 1, cpe.FRAME_BLOCKS, 63)
    switch[0] = start
    case.drive(tx, t0, start + 128)
    write_at(start + 20, cpe.N2, 4)
    write_at(start + 148, cpe.N1, 12)
    bubble = start + 128 + 30
    case.drive(tx, start + 128, start + 640, bubble=lambda c: c == bubble)
    write_at(start + 128 + 80, cpe.N2, 9)
    write_at(start + 128 + 90, cpe.THRESH_16QAM, 24)
    write_at(start + 128 + 100, cpe.THRESH_64QAM_HIGH, 96)
    write_at(start + 128 + 110, cpe.THRESH_64QAM_LOW, 32)
    case.at(start + 640 + cpe.LATENCY + 8)
    return case


def case_saturation():
    case = Case("saturation", 111)
    table = pattern(32, HYBRID, 6, case.rng)
    channel = Channel(case.rng, 0.3, 0.04, 2.0, phase_deg=30.0, scale=1.45)
    tx = Transmitter(table, 31, channel, case.rng)
    t0 = case.setup(table, [(cpe.FRAME_BLOCKS, 31), (cpe.THRESH_16QAM, 93),
                            (cpe.THRESH_64QAM_LOW, 46), (cpe.THRESH_64QAM_MID, 93),
                            (cpe.THRESH_64QAM_HIGH, 139)])
    case.drive(tx, t0, t0 + 1400)

    # shortest ML1 window ahead of the longest ML2 window
    case.setting(t0 + 700, cpe.N1, 4)
    case.setting(t0 + 720, cpe.N2, 16)
    case.at(t0 + 1400 + cpe.LATENCY + 8)
    return case


CASE_BUILDERS = [case_workload, case_qpsk, case_qam16, case_qam64, case_windows, case_bubbles,
                 case_grid, case_ring, case_reset, case_runstop, case_saturation, case_settings]


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vector cases")
    parser.add_argument("--points", type=int, default=2, choices=(1, 2, 4),
                        help="ESTIMATE_POINTS of the design under test")
    parser.add_argument("--only", nargs="*", help="case names to write")
    parser.add_argument("--out", type=pathlib.Path, default=CASES, help="folder of the cases")
    args = parser.parse_args()
    gen_sine_pkg.main()
    for builder in CASE_BUILDERS:
        case = builder()
        if args.only and case.name not in args.only:
            continue
        write_case(case, args.points, args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
