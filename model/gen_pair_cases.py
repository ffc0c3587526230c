#!/usr/bin/env python3
# ============================================================================
# gen_pair_cases.py  Writes the vector cases of pelmo_pair
# ============================================================================

# Each case runs two block models in a chain: copy 0 (u_cpe0) takes the pair's
# n_cfg_ inputs, and its s_cfg_ outputs are copy 1's n_cfg_ inputs in the same
# cycle. Every line of stimulus.hex and expected.hex holds two words of the
# block's vector format (tests/cases of pelmo_cpe), 192 bits in 48 hex digits:
#
#   Bits      stimulus.hex                      expected.hex
#   95:0      copy 0: rst_n, w0_, n_cfg_,       copy 0: e0_, and in 92:74 the
#             accepted                          ring between the copies
#   191:96    copy 1: rst_n, w1_, accepted,     copy 1: e1_, s_cfg_
#             and in 117:99 the ring between
#             the copies
#
# The ring between the copies is no port of the pair. Its fields are kept so
# that a line reads like the block's, and the testbench checks that both
# files agree on it, but it is neither driven nor compared. length.hex holds
# the number of cycles, as for the block.

import argparse
import cmath
import math
import pathlib
import random
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import cpe_model as cpe
import gen_cases as gen

ROOT  = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

WORD_BITS    = 96
RING_FIELDS  = ("n_valid", "n_sop", "n_eop", "n_data")
RESET_CYCLES = gen.RESET_CYCLES
COPIES       = 2

# ============================================================================
# Pair case
# ============================================================================


class PairCase:

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.copy = [gen.Case(f"pair_{name} copy 0", seed + 1),
                     gen.Case(f"pair_{name} copy 1", seed + 2)]
        self.ring = self.copy[0]
        self.watches = []

    def length(self, cycles):
        for case in self.copy:
            case.at(cycles - 1)

    def reset(self, start, length):
        for case in self.copy:
            case.reset(start, length)

    def send(self, start, words):
        return self.ring.send(start, words)

    def watch(self, cycle, text, check):
        # check on the pair's s_cfg_data, two cycles after the word went in
        self.watches.append((cycle + COPIES, text, check))

    def send_watched(self, start, words, text, check, index=0):
        start = max(start, self.ring.ring_free)
        self.watch(start + index, text, check)
        return self.send(start, words)

    def setting_ok(self, copies, data_cycle):
        # the copy k sees the data word k cycles later
        for k in copies:
            for sof in self.copy[k].sof_cycles():
                for offset in (0, cpe.SETTINGS_COPY):
                    if abs(data_cycle + k - (sof + offset)) < gen.SETTING_GUARD:
                        return False
        return True

    def setting(self, start, address, value, hops=0, broadcast=0):
        copies = range(COPIES) if broadcast else (hops,)
        start = max(start, self.ring.ring_free)
        while not self.setting_ok(copies, start + 2):
            start += 1
        return self.send(start, gen.register_write(address, value, hops=hops,
                                                   broadcast=broadcast))

    def setup(self, tables, settings, run=True):
        self.reset(0, RESET_CYCLES)
        t = self.send(RESET_CYCLES + 2, gen.register_write(cpe.CONTROL, 0, broadcast=1))
        for hops, table in enumerate(tables):
            t = self.send(t + 1, gen.table_write(0, table, hops=hops))
        for hops, address, value in settings:
            if hops is None:
                words = gen.register_write(address, value, broadcast=1)
            else:
                words = gen.register_write(address, value, hops=hops)
            t = self.send(t + 1, words)
        if run:
            t = self.send(t + 1, gen.register_write(cpe.CONTROL, 1, broadcast=1))
        return t + 4


# ============================================================================
# Header fields
# ============================================================================

def header_is(hops, broadcast=0, answered=0, error=0):
    want = hops << 3 | broadcast << 2 | answered << 1 | error

    def check(data):
        return (data >> 8) == want
    return check


def data_is(value):
    return lambda data: data == value


# ============================================================================
# Chaining and files
# ============================================================================

def run_pair(case, points):
    cycles = max(len(c.cycles) for c in case.copy)
    case.length(cycles)
    north, south = case.copy

    for c in range(cycles):
        if north.cycles[c]["rst_n"] != south.cycles[c]["rst_n"]:
            raise SystemExit(f"pair_{case.name}: copies disagree on rst_n in cycle {c}")
        for field in RING_FIELDS:
            south.cycles[c][field] = 0

    models = [cpe.PelmoCpe(points), cpe.PelmoCpe(points)]
    outputs = [models[0].run(north.cycles)]
    for c, out in enumerate(outputs[0]):
        south.cycles[c].update(n_valid=out["s_valid"], n_sop=out["s_sop"],
                               n_eop=out["s_eop"], n_data=out["s_data"])
    outputs.append(models[1].run(south.cycles))

    for k in range(COPIES):
        gen.check_case(case.copy[k], models[k])
        for c, cycle in enumerate(case.copy[k].cycles):
            cycle["accepted"] = models[k].accepted[c]

    problems = []
    for cycle, text, check in case.watches:
        out = outputs[1][cycle]
        if not (out["s_valid"] and check(out["s_data"])):
            problems.append(f"{text}: cycle {cycle} s_cfg valid {out['s_valid']} "
                            f"data 0x{out['s_data']:04x}")
    if problems:
        raise SystemExit(f"pair_{case.name}: " + "; ".join(problems[:8]))
    return models, outputs


def write_pair(case, points, root):
    models, outputs = run_pair(case, points)
    north, south = case.copy
    cycles = len(north.cycles)

    folder = root / f"pair_{case.name}"
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "length.hex").write_text(f"{cycles:x}\n")
    stimulus = [cpe.pack_stimulus(south.cycles[c]) << WORD_BITS | cpe.pack_stimulus(north.cycles[c])
                for c in range(cycles)]
    expected = [cpe.pack_expected(outputs[1][c]) << WORD_BITS | cpe.pack_expected(outputs[0][c])
                for c in range(cycles)]
    (folder / "stimulus.hex").write_text("".join(f"{word:048x}\n" for word in stimulus))
    (folder / "expected.hex").write_text("".join(f"{word:048x}\n" for word in expected))

    ring_words = sum(cycle["n_valid"] for cycle in north.cycles)
    parts = []
    for k in range(COPIES):
        accepted = sum(models[k].accepted)
        valid_out = sum(out["e_valid"] for out in outputs[k])
        parts.append(f"copy {k} {accepted:5d} accepted {valid_out:5d} out")
    print(f"pair_{case.name:9s} {cycles:5d} cycles  " + "  ".join(parts)
          + f"  {ring_words:4d} ring words  {len(case.watches):3d} ring checks")


# ============================================================================
# Cases
# ============================================================================

def case_workload():
    case = PairCase("workload", 201)
    tables = [gen.pattern(32, gen.HYBRID, 5, case.rng),
              gen.pattern(24, gen.HYBRID, 18, case.rng)]
    # Copy 1's symbols are scaled up, so that its rotators saturate
    channels = [gen.Channel(case.copy[0].rng, 0.35, 0.02, 2.0, phase_deg=100.0),
                gen.Channel(case.copy[1].rng, 0.45, -0.03, 2.5, phase_deg=-140.0, scale=1.3)]
    settings = [(0, cpe.FRAME_BLOCKS, 31), (0, cpe.N1, 12), (0, cpe.N2, 6),
                (0, cpe.THRESH_64QAM_LOW, 30), (0, cpe.THRESH_64QAM_HIGH, 92),
                (1, cpe.FRAME_BLOCKS, 23), (1, cpe.N1, 10), (1, cpe.N2, 14),
                (1, cpe.THRESH_16QAM, 60), (1, cpe.THRESH_64QAM_MID, 62),
                (1, cpe.THRESH_64QAM_HIGH, 100)]
    t0 = case.setup(tables, settings)
    stop = t0 + 2010

    # An early frame start in copy 1 clears its pilot history mid-stream
    early = t0 + 1 + 23 * 24 + 11
    for k in range(COPIES):
        tx = gen.Transmitter(tables[k], len(tables[k]) - 1, channels[k], case.copy[k].rng)
        force = {early} if k == 1 else set()
        case.copy[k].drive(tx, t0 + 3 * k, stop, force_sof=force)

    # Settings written while frames run, each copy on its own
    t = case.setting(t0 + 400, cpe.N2, 10, hops=0)
    t = case.setting(t + 1, cpe.THRESH_64QAM_HIGH, 84, hops=0)
    t = case.setting(t0 + 800, cpe.THRESH_16QAM, 52, hops=1)
    t = case.setting(t0 + 1200, cpe.N1, 6, hops=0)
    t = case.setting(t + 1, cpe.THRESH_64QAM_HIGH, 108, hops=1)
    case.length(stop + cpe.LATENCY + 8)
    return case


def case_ring():
    case = PairCase("ring", 202)
    tables = [gen.pattern(16, gen.HYBRID, 21, case.rng),
              gen.pattern(16, gen.HYBRID, 9, case.rng)]
    t = case.setup(tables, [(None, cpe.FRAME_BLOCKS, 15), (0, cpe.N1, 6)], run=False)

    # registers by hop count
    t = case.send_watched(t + 2, gen.register_read(cpe.N1), "read N1 copy 0", data_is(6), 2)
    t = case.send_watched(t + 1, gen.register_read(cpe.N1), "read N1 copy 0 header",
                          header_is(31, answered=1))
    t = case.send_watched(t + 1, gen.register_read(cpe.N1, hops=1), "read N1 copy 1",
                          data_is(8), 2)
    t = case.send_watched(t + 1, gen.register_write(cpe.N1, 11, hops=1), "write N1 copy 1",
                          header_is(31, answered=1))
    t = case.send_watched(t + 1, gen.register_read(cpe.N1, hops=1), "read back N1 copy 1",
                          data_is(11), 2)
    t = case.send_watched(t + 1, gen.register_read(cpe.N1), "N1 copy 0 kept", data_is(6), 2)
    t = case.send_watched(t + 1, gen.register_read(cpe.FRAME_BLOCKS, hops=1),
                          "broadcast FRAME_BLOCKS in copy 1", data_is(15), 2)
    t = case.send_watched(t + 1, gen.register_read(cpe.ID, hops=1), "ID copy 1",
                          data_is(0xCE01), 2)
    t = case.send_watched(t + 1, gen.register_read(0x48), "address 0x48 not in the map",
                          data_is(0), 2)
    t = case.send_watched(t + 1, gen.register_read(0x85, hops=1), "address 0x85 not in the map",
                          data_is(0), 2)

    # broadcast write and read
    t = case.send_watched(t + 1, gen.register_write(cpe.N2, 12, broadcast=1),
                          "broadcast write header", header_is(0, broadcast=1))
    t = case.send_watched(t + 1, gen.register_read(cpe.N2), "N2 copy 0", data_is(12), 2)
    t = case.send_watched(t + 1, gen.register_read(cpe.N2, hops=1), "N2 copy 1", data_is(12), 2)
    t = case.send_watched(t + 1, gen.register_read(cpe.N2, broadcast=1),
                          "broadcast read flagged", header_is(0, broadcast=1, error=1))
    case.watch(t - 1, "broadcast read data kept", data_is(0xA5A5))
    t = case.send_watched(t + 1, gen.table_read(3, broadcast=1),
                          "broadcast table read flagged", header_is(0, broadcast=1, error=1))

    # hop counts past the copies
    t = case.send_watched(t + 1, gen.register_write(cpe.N1, 20, hops=2),
                          "hops 2 passes both", header_is(0))
    t = case.send_watched(t + 1, gen.register_read(cpe.N1, hops=2), "hops 2 read untouched",
                          data_is(0xA5A5), 2)
    t = case.send_watched(t + 1, gen.register_read(cpe.N1, hops=3), "hops 3 leaves with 1",
                          header_is(1))
    t = case.send_watched(t + 1, gen.register_write(cpe.N1, 21, hops=31), "hops 31 leaves with 29",
                          header_is(29))
    t = case.send_watched(t + 1, gen.register_write(cpe.N1, 22, hops=1, answered=1),
                          "answered passes", header_is(1, answered=1))
    t = case.send_watched(t + 1, gen.register_read(cpe.N1), "N1 copy 0 unchanged",
                          data_is(6), 2)
    t = case.send_watched(t + 1, gen.register_read(cpe.N1, hops=1), "N1 copy 1 unchanged",
                          data_is(11), 2)

    # tables while stopped
    t = case.send_watched(t + 1, gen.table_read(3, hops=1), "table read copy 1 high",
                          data_is(tables[1][3] >> 16), 4)
    case.watch(t - 1, "table read copy 1 low", data_is(tables[1][3] & 0xFFFF))
    t = case.send_watched(t + 1, gen.table_read(3), "table read copy 0 high",
                          data_is(tables[0][3] >> 16), 4)
    t = case.send(t + 1, gen.table_write(40, [0x00C0FFEE], hops=1))
    t = case.send(t + 1, gen.table_write(40, [0x0BADCAFE]))
    t = case.send_watched(t + 1, gen.table_read(40, hops=1), "table word 40 copy 1",
                          data_is(0xFFEE), 5)
    t = case.send_watched(t + 1, gen.table_read(40), "table word 40 copy 0",
                          data_is(0xCAFE), 5)
    t = case.send(t + 1, gen.table_write(41, [0x12345678], broadcast=1))
    t = case.send_watched(t + 1, gen.table_read(41, hops=1), "broadcast table write copy 1",
                          data_is(0x5678), 5)
    t = case.send_watched(t + 1, gen.table_read(41), "broadcast table write copy 0",
                          data_is(0x5678), 5)

    # running
    t = case.send(t + 1, gen.register_write(cpe.CONTROL, 1, broadcast=1))
    t0 = t + 4
    stop = t0 + 1000
    channels = [gen.Channel(case.copy[0].rng, 0.3, 0.02, 2.0, phase_deg=-150.0),
                gen.Channel(case.copy[1].rng, 0.3, -0.01, 2.0, phase_deg=70.0)]
    transmitters = [gen.Transmitter(tables[k], 15, channels[k], case.copy[k].rng)
                    for k in range(COPIES)]
    for k in range(COPIES):
        case.copy[k].drive(transmitters[k], t0 + k, stop)

    t = case.send_watched(t0 + 30, gen.table_read(5), "refused in copy 0",
                          header_is(31, answered=1, error=1))
    case.watch(t - 1, "refused read data kept", data_is(0xA5A5))
    t = case.send_watched(t + 1, gen.table_read(5, hops=1), "refused in copy 1",
                          header_is(31, answered=1, error=1))
    t = case.send_watched(t + 1, gen.table_write(6, [0xFFFFFFFF], hops=1),
                          "refused write in copy 1", header_is(31, answered=1, error=1))
    t = case.send_watched(t + 1, gen.table_write(7, [0xFFFFFFFF], broadcast=1),
                          "broadcast write refused", header_is(0, broadcast=1, error=1))
    t = case.send_watched(t + 1, gen.register_read(cpe.CONTROL, hops=1),
                          "CONTROL in place in copy 1", data_is(1), 2)
    t = case.setting(t + 1, cpe.N1, 14, hops=1)
    t = case.send_watched(t + 1, gen.register_read(cpe.N1, hops=1), "N1 copy 1 while running",
                          data_is(14), 2)

    # copy 1 stopped while copy 0 runs
    t = case.send(t0 + 300, gen.register_write(cpe.CONTROL, 0, hops=1))
    t = case.send_watched(t + 4, gen.table_write(200, [0x00FACADE], broadcast=1),
                          "broadcast write refused by copy 0", header_is(0, broadcast=1, error=1))
    t = case.send_watched(t + 1, gen.table_read(200, hops=1), "applied by stopped copy 1",
                          data_is(0xCADE), 5)
    t = case.send_watched(t + 1, gen.table_read(6, hops=1), "refused write left word 6",
                          data_is(tables[1][6] & 0xFFFF), 5)
    start = t + 40
    while any(abs(c - (start + 4)) <= 3 for c in case.copy[1].sof_cycles()):
        start += 1
    t = case.send(start, gen.register_write(cpe.CONTROL, 1, hops=1))
    t = case.send_watched(t + 1, gen.register_read(cpe.CONTROL, hops=1), "copy 1 running again",
                          data_is(1), 2)

    # stopped: the refused writes changed nothing
    t = case.send(stop + 20, gen.register_write(cpe.CONTROL, 0, broadcast=1))
    t = case.send_watched(t + 3, gen.table_read(7), "word 7 copy 0 kept",
                          data_is(tables[0][7] & 0xFFFF), 5)
    t = case.send_watched(t + 1, gen.table_read(7, hops=1), "word 7 copy 1 kept",
                          data_is(tables[1][7] & 0xFFFF), 5)
    case.length(max(t, stop + cpe.LATENCY) + 10)
    return case


def case_reset():
    case = PairCase("reset", 203)

    # After reset FRAME_BLOCKS is 255 again, so both copies hold a full table,
    # written once by broadcast to keep the setup short.
    table = gen.pattern(8, gen.HYBRID, 26, case.rng) * 32
    case.reset(0, RESET_CYCLES)
    t = case.send(RESET_CYCLES + 2, gen.register_write(cpe.CONTROL, 0, broadcast=1))
    t = case.send(t + 1, gen.table_write(0, table, broadcast=1))
    t = case.send(t + 1, gen.register_write(cpe.N1, 12))
    t = case.send(t + 1, gen.register_write(cpe.N2, 5, hops=1))
    t = case.send(t + 1, gen.register_write(cpe.THRESH_16QAM, 60, hops=1))
    t = case.send(t + 1, gen.register_write(cpe.CONTROL, 1, broadcast=1))
    t0 = t + 4
    reset_start = t0 + 450
    reset_stop = reset_start + 5
    stop = t0 + 900
    channels = [gen.Channel(case.copy[0].rng, 0.3, 0.02, 2.0, phase_deg=60.0),
                gen.Channel(case.copy[1].rng, 0.3, -0.02, 2.0, phase_deg=-100.0)]
    for k in range(COPIES):
        tx = gen.Transmitter(table, 255, channels[k], case.copy[k].rng)
        case.copy[k].drive(tx, t0 + 2 * k, stop, force_sof={reset_stop})

    # traffic on the ring up to the reset
    t = case.send_watched(reset_start - 14, gen.register_read(cpe.N2, hops=1),
                          "N2 copy 1 before reset", data_is(5), 2)
    t = case.send(t + 1, gen.register_read(cpe.N1))
    t = case.send(t + 1, [(1, 1, 0, gen.header(cpe.OP_REGISTER_WRITE, hops=1)),
                          (1, 0, 0, cpe.N1)])
    if t > reset_start - 1:
        raise SystemExit("pair_reset: ring busy into the reset")

    # The ring stays idle from the cycle before reset, so the word between the
    # copies is defined when the reset ends.
    case.reset(reset_start, reset_stop - reset_start)
    case.ring.ring_free = reset_stop
    t = case.send_watched(reset_stop, gen.register_read(cpe.N1, hops=1),
                          "N1 copy 1 after reset", data_is(8), 2)
    t = case.send_watched(t + 1, gen.register_read(cpe.N1), "N1 copy 0 after reset",
                          data_is(8), 2)
    t = case.send_watched(t + 1, gen.register_read(cpe.N2, hops=1), "N2 copy 1 after reset",
                          data_is(8), 2)
    t = case.send_watched(t + 1, gen.register_read(cpe.THRESH_16QAM, hops=1),
                          "THRESH_16QAM copy 1 after reset", data_is(0x40), 2)
    t = case.send_watched(t + 1, gen.register_read(cpe.CONTROL, hops=1),
                          "run set after reset", data_is(1), 2)
    t = case.send(t + 1, [(1, 0, 0, 0x6666), (1, 0, 1, 0x0123)])

    # A table write to copy 1 cut by a one-cycle reset: copy 0 forwards no
    # word of it after the reset, and copy 1's STATUS shows the reset. The
    # words are the table's own, so traffic can run on afterwards.
    for copy in case.copy:
        copy.ring_in_reset = True
    t = case.send(stop + cpe.LATENCY + 8, gen.register_write(cpe.CONTROL, 0, broadcast=1))
    t = case.send(t + 1, gen.register_write(cpe.STATUS, cpe.STATUS_RESET, broadcast=1))
    t = case.send_watched(t + 1, gen.register_read(cpe.STATUS, hops=1),
                          "STATUS copy 1 cleared", data_is(0), 2)
    cut_write = gen.table_write(64, table[64:70], hops=1)
    start = t + 2
    case.send(start, cut_write)
    cut = start + 6
    case.reset(cut, 1)
    case.ring.at(cut).update(n_valid=0, n_sop=0, n_eop=0, n_data=0)
    case.ring.ring_free = start + len(cut_write) + 1
    t = case.send_watched(case.ring.ring_free, gen.register_read(cpe.STATUS, hops=1),
                          "STATUS copy 1 after the cut write", data_is(cpe.STATUS_RESET), 2)
    t = case.send_watched(t + 1, gen.register_read(cpe.CONTROL, hops=1),
                          "run set after the cut write", data_is(1), 2)

    # A one-cycle reset in traffic, with a ring read from the cycle after it
    t1 = t + 10
    short_reset = t1 + 300
    stop = short_reset + 300
    for k in range(COPIES):
        tx = gen.Transmitter(table, 255, channels[k], case.copy[k].rng)
        case.copy[k].drive(tx, t1 + k, stop, force_sof={t1 + k, short_reset + 1})
    case.reset(short_reset, 1)
    case.ring.ring_free = short_reset + 1
    t = case.send_watched(short_reset + 1, gen.register_read(cpe.N2, hops=1),
                          "N2 copy 1 after the one-cycle reset", data_is(8), 2)
    case.length(stop + cpe.LATENCY + 8)
    return case


class SlipChannel(gen.Channel):
    # A quiet channel whose symbols turn by slip_deg over a stretch of each
    # frame, counted in symbols from the frame's first
    def __init__(self, rng, noise, slip_start, slip_length, slip_deg, frame_symbols):
        super().__init__(rng, 0.0, 0.0, noise)
        self.slip = range(slip_start, slip_start + slip_length)
        self.turn = cmath.exp(1j * math.radians(slip_deg))
        self.frame_symbols = frame_symbols
        self.count = 0

    def receive(self, ideal, pilot):
        value = complex(*ideal)
        if self.count % self.frame_symbols in self.slip:
            value *= self.turn
        self.count += 1
        value += complex(self.rng.gauss(0.0, self.noise), self.rng.gauss(0.0, self.noise))
        return max(-127, min(127, round(value.real))), max(-127, min(127, round(value.imag)))


def case_slip():
    # Each frame holds eight blocks of pilots only, and twelve of their
    # symbols turn by 150 or 165 degrees. ML1's long window sees mostly the
    # unturned pilots, so ML2's short window is left with a residual in the
    # third quadrant, which the other cases never give the output rotator.
    # The pilot-only blocks also break the pilot grid in every frame.
    case = PairCase("slip", 204)
    blocks = 32
    pilot_blocks = range(12, 20)
    tables = []
    for k in range(COPIES):
        table = gen.pattern(blocks, gen.HYBRID, 5, case.rng)
        for b in pilot_blocks:
            table[b] = sum(gen.slot_byte(gen.QPSK, True, case.rng.randrange(4)) << (8 * slot)
                           for slot in range(4))
        tables.append(table)
    slip_start = 4 * pilot_blocks.start + 10
    channels = [SlipChannel(case.copy[0].rng, 1.0, slip_start, 12, -150.0, 4 * blocks),
                SlipChannel(case.copy[1].rng, 1.0, slip_start, 12, -165.0, 4 * blocks)]
    settings = [(None, cpe.FRAME_BLOCKS, blocks - 1), (None, cpe.N1, 16), (None, cpe.N2, 4)]
    t0 = case.setup(tables, settings)
    stop = t0 + 700
    for k in range(COPIES):
        tx = gen.Transmitter(tables[k], blocks - 1, channels[k], case.copy[k].rng)
        case.copy[k].drive(tx, t0 + 2 * k, stop)
    case.length(stop + cpe.LATENCY + 8)
    return case


def case_grid():
    # 64-block frames with grid pilots every eight blocks and one extra pilot
    # three blocks after the sixth, which restarts the count of good pilots.
    # The blocks between the last two good pilots read their estimates after
    # the extra pilot has written an invalid one to another entry.
    case = PairCase("grid", 205)
    blocks = 64
    offsets = (5, 14)
    tables = [gen.pattern(blocks, gen.HYBRID, offsets[k], case.rng,
                          extra_pilots=(offsets[k] + 32 * 5 + 12,))
              for k in range(COPIES)]
    channels = [gen.Channel(case.copy[0].rng, 0.3, 0.03, 2.0, phase_deg=40.0),
                gen.Channel(case.copy[1].rng, 0.3, -0.02, 2.0, phase_deg=-120.0)]
    settings = [(None, cpe.FRAME_BLOCKS, blocks - 1), (0, cpe.N1, 10), (1, cpe.N2, 12)]
    t0 = case.setup(tables, settings)
    stop = t0 + 900
    for k in range(COPIES):
        tx = gen.Transmitter(tables[k], blocks - 1, channels[k], case.copy[k].rng)
        case.copy[k].drive(tx, t0 + k, stop)
    case.length(stop + cpe.LATENCY + 8)
    return case


CASE_BUILDERS = [case_workload, case_ring, case_reset, case_slip, case_grid]


def main():
    parser = argparse.ArgumentParser(description="Write the vector cases of two chained copies")
    parser.add_argument("--points", type=int, default=2, choices=(1, 2, 4),
                        help="ESTIMATE_POINTS of the design under test")
    parser.add_argument("--only", nargs="*", help="case names to write, without pair_")
    parser.add_argument("--out", type=pathlib.Path, default=CASES, help="folder of the cases")
    args = parser.parse_args()
    for builder in CASE_BUILDERS:
        if args.only and builder.__name__[len("case_"):] not in args.only:
            continue
        write_pair(builder(), args.points, args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
