#!/usr/bin/env python3
# ============================================================================
# cpe_model.py  Bit-exact cycle model of pelmo_cpe
# ============================================================================

import argparse
import math
import pathlib
import sys

LATENCY            = 92
SETTINGS_COPY      = 1
SETTINGS_HOLD      = 65
PILOT_DEADLINE     = 23
ML_DEADLINE        = 5
STATUS_SET_DELAY   = 3
TABLE_WORDS        = 256

ATAN_TABLE = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3]

SINE_TABLE = [math.floor(511 * math.sin(math.pi * i / 2048) + 0.5) for i in range(1025)]

# ============================================================================
# Register map
# ============================================================================

ID                = 0x00
CONTROL           = 0x01
FRAME_BLOCKS      = 0x02
N1                = 0x03
N2                = 0x04
THRESH_16QAM      = 0x05
THRESH_64QAM_LOW  = 0x06
THRESH_64QAM_MID  = 0x07
THRESH_64QAM_HIGH = 0x08
STATUS            = 0x09

REGISTER_RESET = {
    ID:                0xCE01,
    CONTROL:           0x0001,
    FRAME_BLOCKS:      0x00FF,
    N1:                0x0008,
    N2:                0x0008,
    THRESH_16QAM:      0x0040,
    THRESH_64QAM_LOW:  0x0020,
    THRESH_64QAM_MID:  0x0040,
    THRESH_64QAM_HIGH: 0x0060,
    STATUS:            0x0004,
}

REGISTER_MASK = {
    CONTROL:           0x0001,
    FRAME_BLOCKS:      0x00FF,
    N1:                0x001F,
    N2:                0x001F,
    THRESH_16QAM:      0x00FF,
    THRESH_64QAM_LOW:  0x00FF,
    THRESH_64QAM_MID:  0x00FF,
    THRESH_64QAM_HIGH: 0x00FF,
}

STATUS_EARLY = 0x1
STATUS_GRID  = 0x2
STATUS_RESET = 0x4

OP_REGISTER_READ  = 0
OP_REGISTER_WRITE = 1
OP_TABLE_READ     = 2
OP_TABLE_WRITE    = 3

TAG_QPSK  = 0
TAG_16QAM = 1
TAG_64QAM = 2
TAG_PILOT = 3


# ============================================================================
# Arithmetic
# ============================================================================

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def rha(value, shift):
    if value >= 0:
        return (value + (1 << (shift - 1))) >> shift
    return -((-value + (1 << (shift - 1))) >> shift)


def sat8(value):
    return max(-128, min(127, value))


def atan12(x, y, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    assert low <= x <= high and low <= y <= high, (x, y, width)
    if x < 0:
        big_x, big_y, angle = -4 * x, -4 * y, 32768
    else:
        big_x, big_y, angle = 4 * x, 4 * y, 0
    limit = 1 << (width + 3)
    for i, step in enumerate(ATAN_TABLE):
        if big_y >= 0:
            big_x, big_y, angle = big_x + (big_y >> i), big_y - (big_x >> i), angle + step
        else:
            big_x, big_y, angle = big_x - (big_y >> i), big_y + (big_x >> i), angle - step
        assert -limit <= big_x < limit and -limit <= big_y < limit
    return rha(angle, 4) % 4096


def sine(phase):
    quadrant = (phase >> 10) & 3
    index = phase & 0x3FF
    if quadrant == 0:
        return SINE_TABLE[index]
    if quadrant == 1:
        return SINE_TABLE[1024 - index]
    if quadrant == 2:
        return -SINE_TABLE[index]
    return -SINE_TABLE[1024 - index]


def derotate(symbol, phase):
    real, imag = symbol
    cosine = sine((phase + 1024) % 4096)
    sinus = sine(phase)
    out_real = sat8(rha(real * cosine + imag * sinus, 9))
    out_imag = sat8(rha(imag * cosine - real * sinus, 9))
    return out_real, out_imag


def slice_component(value, tag, thresholds):
    magnitude = abs(value)
    sign = 1 if value >= 0 else -1
    if tag == TAG_16QAM:
        level = 1 if magnitude < thresholds[0] else 3
    elif tag == TAG_64QAM:
        if magnitude < thresholds[1]:
            level = 1
        elif magnitude < thresholds[2]:
            level = 3
        elif magnitude < thresholds[3]:
            level = 5
        else:
            level = 7
    else:
        level = 1
    return sign * level


def decision(symbol, tag, pilot, thresholds):
    if tag == TAG_PILOT:
        return pilot_value(pilot)
    return (slice_component(symbol[0], tag, thresholds),
            slice_component(symbol[1], tag, thresholds))


def pilot_value(pilot):
    return (-1 if pilot & 2 else 1, -1 if pilot & 1 else 1)


# ============================================================================
# Packing
# ============================================================================

def unpack_symbols(data):
    symbols = []
    for k in range(4):
        word = (data >> (16 * k)) & 0xFFFF
        symbols.append((to_signed(word >> 8, 8), to_signed(word, 8)))
    return symbols


def pack_symbols(symbols):
    data = 0
    for k, (real, imag) in enumerate(symbols):
        data |= (((real & 0xFF) << 8) | (imag & 0xFF)) << (16 * k)
    return data


def side_band(word):
    tags, pilots = [], []
    for k in range(4):
        byte = (word >> (8 * k)) & 0xFF
        if byte & 0x4:
            tags.append(TAG_PILOT)
        elif byte & 0x3 == 3:
            tags.append(TAG_QPSK)
        else:
            tags.append(byte & 0x3)
        pilots.append((byte >> 3) & 0x3)
    return tags, pilots


def pack_stimulus(cycle):
    return (cycle["rst_n"]
            | cycle["w_valid"] << 1
            | cycle["w_sof"] << 2
            | cycle["n_valid"] << 3
            | cycle["n_sop"] << 4
            | cycle["n_eop"] << 5
            | cycle["n_data"] << 6
            | cycle["w_data"] << 22
            | cycle.get("accepted", 0) << 86)


def unpack_stimulus(word):
    return {
        "rst_n":    word & 1,
        "w_valid":  (word >> 1) & 1,
        "w_sof":    (word >> 2) & 1,
        "n_valid":  (word >> 3) & 1,
        "n_sop":    (word >> 4) & 1,
        "n_eop":    (word >> 5) & 1,
        "n_data":   (word >> 6) & 0xFFFF,
        "w_data":   (word >> 22) & ((1 << 64) - 1),
        "accepted": (word >> 86) & 1,
    }


def pack_expected(out):
    return (out["e_valid"]
            | out["e_sof"] << 1
            | out["e_fmt"] << 2
            | out["e_data"] << 10
            | out["s_valid"] << 74
            | out["s_sop"] << 75
            | out["s_eop"] << 76
            | out["s_data"] << 77)


# ============================================================================
# Ring node and register file
# ============================================================================

class RingNode:

    def __init__(self):
        self.reset()

    def reset(self):
        self.synced = False
        self.in_packet = False
        self.mode = None
        self.index = 0
        self.address = 0
        self.high = None

    def header(self, data, run):
        hops = data >> 11
        broadcast = (data >> 10) & 1
        answered = (data >> 9) & 1
        operation = (data >> 6) & 3
        table_access = operation in (OP_TABLE_READ, OP_TABLE_WRITE)
        self.mode = None
        if answered:
            return data
        if broadcast:
            if operation == OP_REGISTER_WRITE:
                self.mode = operation
            elif operation == OP_TABLE_WRITE and not run:
                self.mode = operation
            else:
                data |= 1 << 8
            return data
        if hops != 0:
            return (data & 0x07FF) | ((hops - 1) << 11)
        data = (data & 0x07FF) | (31 << 11) | (1 << 9)
        if table_access and run:
            return data | (1 << 8)
        self.mode = operation
        return data

    def forwards(self, valid, sop):
        # after a reset, words are dropped up to the next header
        if valid and sop:
            self.synced = True
        return valid and self.synced

    def step(self, valid, sop, eop, data, model):
        if not valid:
            return data
        if sop:
            self.in_packet = True
            self.index = 0
            self.high = None
            data = self.header(data, model.registers[CONTROL] & 1)
        elif self.in_packet:
            self.index += 1
            data = self.payload(data, model)
        if eop:
            self.in_packet = False
            self.mode = None
        return data

    def payload(self, data, model):
        index = self.index
        if self.mode is None:
            return data
        if index == 1:
            self.address = data & 0xFF
            return data
        if self.mode == OP_REGISTER_READ:
            if index == 2:
                model.ring_reads.append((model.cycle, self.address))
                return model.read_register(self.address)
        elif self.mode == OP_REGISTER_WRITE:
            if index == 2:
                model.write_register(self.address, data)
        elif self.mode == OP_TABLE_READ:
            if index in (4, 5):
                word = model.table[self.address]
                assert word is not None, f"ring read of unwritten table word {self.address}"
                return word >> 16 if index == 4 else word & 0xFFFF
        elif self.mode == OP_TABLE_WRITE:
            if index % 2 == 0:
                self.high = data
            else:
                model.table_writes.append((self.address, (self.high << 16) | data))
                self.address = (self.address + 1) % TABLE_WORDS
        return data


# ============================================================================
# Top level
# ============================================================================

class PelmoCpe:

    def __init__(self, estimate_points=2):
        assert estimate_points in (1, 2, 4)
        self.points = estimate_points
        self.group = 4 // estimate_points
        self.table = [None] * TABLE_WORDS
        self.ring = RingNode()
        self.reset_state()

    # ------------------------------------------------------------------------
    # State cleared by reset
    # ------------------------------------------------------------------------

    def reset_state(self):
        self.registers = dict(REGISTER_RESET)
        self.register_writes = []
        self.table_writes = []
        self.status_clear = 0
        self.ring.reset()
        self.active = False
        self.frame_last = 0
        self.block_index = 0
        self.blocks = []
        self.pilot_previous = None
        self.pilot_good = 0
        self.pilot_products = []
        self.pilots = []
        self.last_pilot = None
        self.last_pilot_block = None
        self.copy_free = 0

    def read_register(self, address):
        return self.registers.get(address, 0)

    def write_register(self, address, data):
        self.register_writes.append((address, data))

    # ------------------------------------------------------------------------
    # Pass 1: ring, registers, ingress and pilot grid, cycle by cycle
    # ------------------------------------------------------------------------

    def run(self, stimulus):
        cycles = len(stimulus)
        self.history = [None] * cycles
        self.accepted = [0] * cycles
        self.segments = []
        self.status_events = []
        self.setting_writes = []
        self.ring_reads = []
        self.sof_cycles = []
        self.copy_cycles = []
        ring_out = [(0, 0, 0, 0)] * (cycles + 1)
        status_pending = {}
        segment = None

        for c, word in enumerate(stimulus):
            self.cycle = c
            if not word["rst_n"]:
                self.reset_state()
                status_pending = {}
                if segment is not None:
                    segment["end"] = c
                    segment = None
                self.history[c] = dict(self.registers)
                ring_out[c + 1] = (0, word["n_sop"], word["n_eop"], word["n_data"])
                continue
            if segment is None:
                segment = {"start": c, "end": cycles, "blocks": [], "pilots": []}
                self.segments.append(segment)
                self.blocks = segment["blocks"]
                self.pilots = segment["pilots"]

            self.history[c] = dict(self.registers)

            valid_out = int(self.ring.forwards(word["n_valid"], word["n_sop"]))
            data = self.ring.step(word["n_valid"], word["n_sop"], word["n_eop"],
                                  word["n_data"], self)
            ring_out[c + 1] = (valid_out, word["n_sop"], word["n_eop"], data)

            # The specification leaves open the cycle in which STATUS sets, so the
            # cases never read or clear it near an event.
            status_set = self.ingress(c, word)
            if status_set:
                due = c + STATUS_SET_DELAY
                status_pending[due] = status_pending.get(due, 0) | status_set
                self.status_events.append((c, status_set))

            # register updates take effect in the next cycle
            for address, value in self.register_writes:
                if address == STATUS:
                    self.status_clear |= value & 0x7
                elif address in REGISTER_MASK:
                    self.registers[address] = value & REGISTER_MASK[address]
                self.setting_writes.append((c, address))
            self.register_writes = []
            for address, value in self.table_writes:
                self.table[address] = value
            self.table_writes = []
            status = self.registers[STATUS] & ~self.status_clear
            status |= status_pending.pop(c + 1, 0)
            self.registers[STATUS] = status
            self.status_clear = 0

        self.ring_out = ring_out
        return self.datapath(stimulus)

    def ingress(self, c, word):
        run = self.history[c][CONTROL] & 1
        if not run:
            self.active = False
            return 0
        if not word["w_valid"] or not (self.active or word["w_sof"]):
            return 0

        early = False
        copy = False
        if word["w_sof"]:
            early = self.active and self.block_index != self.frame_last
            self.frame_last = self.history[c][FRAME_BLOCKS]
            self.block_index = 0
            self.sof_cycles.append(c)
            copy = c >= self.copy_free
            if copy:
                self.copy_free = c + SETTINGS_HOLD
                self.copy_cycles.append(c + SETTINGS_COPY)
        elif self.block_index == self.frame_last:
            self.block_index = 0
        else:
            self.block_index += 1
        self.active = True
        self.accepted[c] = 1

        table_word = self.table[self.block_index]
        assert table_word is not None, f"cycle {c}: datapath read of unwritten table word {self.block_index}"
        tags, pilots = side_band(table_word)
        block = {
            "cycle":   c,
            "number":  len(self.blocks),
            "sof":     word["w_sof"],
            "copy":    copy,
            "early":   early,
            "index":   self.block_index,
            "tags":    tags,
            "pilots":  pilots,
            "symbols": unpack_symbols(word["w_data"]),
        }
        self.blocks.append(block)
        status = STATUS_EARLY if early else 0
        return status | self.pilot_grid(block)

    def pilot_grid(self, block):
        status = 0
        if block["early"]:
            self.pilot_previous = None
        slots = [k for k in range(4) if block["tags"][k] == TAG_PILOT]
        if slots:
            slot = slots[0]
            previous = self.pilot_previous
            in_grid = (previous is not None
                       and block["number"] - previous[0] == 8
                       and slot == previous[1]
                       and len(slots) == 1)
            if previous is not None and not in_grid:
                status = STATUS_GRID
            self.pilot_good = min(self.pilot_good + 1, 4) if in_grid else 1

            real, imag = block["symbols"][slot]
            sign_real, sign_imag = pilot_value(block["pilots"][slot])
            product_u = to_signed(real * sign_real + imag * sign_imag, 9)
            product_v = to_signed(imag * sign_real - real * sign_imag, 9)
            self.pilot_products = (self.pilot_products + [(product_u, product_v)])[-4:]
            sum_u = sum(p[0] for p in self.pilot_products)
            sum_v = sum(p[1] for p in self.pilot_products)
            self.pilots.append({
                "cycle":    block["cycle"],
                "estimate": atan12(sum_u, sum_v, 11),
                "valid":    self.pilot_good == 4,
                "in_grid":  in_grid,
            })
            self.pilot_previous = (block["number"], slot)
            self.last_pilot = len(self.pilots) - 1
            self.last_pilot_block = block["number"]
        block["pilot"] = self.last_pilot
        if self.last_pilot is not None:
            block["position"] = block["number"] - self.last_pilot_block
        return status

    # ------------------------------------------------------------------------
    # Pass 2: pilot interpolation, ML stages and egress, block by block
    # ------------------------------------------------------------------------

    def datapath(self, stimulus):
        cycles = len(stimulus)
        outputs = []
        for c in range(cycles):
            valid, sop, eop, data = self.ring_out[c]
            outputs.append({
                "e_valid": 0, "e_sof": 0, "e_fmt": 0, "e_data": 0,
                "s_valid": valid, "s_sop": sop, "s_eop": eop, "s_data": data,
            })
        for segment in self.segments:
            blocks = segment["blocks"]
            self.pilot_stage(segment)
            self.ml_stage(segment, "pilot_out", "ml1_out", N1)
            self.ml_stage(segment, "ml1_out", "ml2_out", N2)
            for block in blocks:
                # the outputs are registers, so a block launched before the
                # first reset cycle still shows in it
                out_cycle = block["cycle"] + LATENCY
                if out_cycle >= cycles or out_cycle > segment["end"]:
                    continue
                fmt = sum(tag << (2 * k) for k, tag in enumerate(block["tags"]))
                outputs[out_cycle].update({
                    "e_valid": 1,
                    "e_sof":   block["sof"],
                    "e_fmt":   fmt,
                    "e_data":  pack_symbols(block["ml2_out"]),
                })
        return outputs

    def settings(self, cycle):
        last = len(self.history) - 1
        return self.history[min(cycle, last)]

    def pilot_stage(self, segment):
        blocks = segment["blocks"]
        pilots = segment["pilots"]
        held = 0
        for block in blocks:
            phase = None
            m = block.get("pilot")
            if m is not None:
                position = block["position"]
                if position >= 4:
                    first, weight = m, position - 4
                else:
                    first, weight = m - 1, position + 4
                writer_first = first + 2
                writer_second = first + 3
                if (position < 8
                        and writer_second < len(pilots)
                        and pilots[writer_second]["cycle"] - block["cycle"] <= PILOT_DEADLINE
                        and pilots[writer_first]["valid"]
                        and pilots[writer_second]["valid"]):
                    start = pilots[writer_first]["estimate"]
                    end = pilots[writer_second]["estimate"]
                    delta = to_signed(end - start, 12)
                    phase = (start + rha(delta * weight, 3)) % 4096
            if phase is None:
                phase = held
            held = phase
            block["pilot_phase"] = phase
            block["pilot_out"] = [derotate(symbol, phase) for symbol in block["symbols"]]

    def ml_stage(self, segment, source, target, window_register):
        # Both stages switch to a settings copy at the block that took it.
        blocks = segment["blocks"]
        settings = dict(REGISTER_RESET)
        block_settings = []
        for block in blocks:
            if block["copy"]:
                settings = self.settings(block["cycle"] + SETTINGS_COPY)
            block_settings.append(settings)

        prefix_real = [0]
        prefix_imag = [0]
        for block, setting in zip(blocks, block_settings):
            thresholds = (setting[THRESH_16QAM], setting[THRESH_64QAM_LOW],
                          setting[THRESH_64QAM_MID], setting[THRESH_64QAM_HIGH])
            for k in range(4):
                symbol = block[source][k]
                dec = decision(symbol, block["tags"][k], block["pilots"][k], thresholds)
                h_real = symbol[0] * dec[0] + symbol[1] * dec[1]
                h_imag = symbol[1] * dec[0] - symbol[0] * dec[1]
                assert -2048 <= h_real < 2048 and -2048 <= h_imag < 2048
                prefix_real.append((prefix_real[-1] + h_real) % (1 << 17))
                prefix_imag.append((prefix_imag[-1] + h_imag) % (1 << 17))

        def prefix(values, n):
            return values[n] if n > 0 else 0

        for s, (block, setting) in enumerate(zip(blocks, block_settings)):
            phases = [0] * self.points
            if s + 4 < len(blocks) and blocks[s + 4]["cycle"] - block["cycle"] <= ML_DEADLINE:
                half = min(max(setting[window_register], 4), 16)
                for j in range(self.points):
                    centre = 4 * s + j * self.group + (self.group - 1) // 2
                    upper = centre + half + 1
                    lower = centre - half
                    sum_real = to_signed(prefix(prefix_real, upper) - prefix(prefix_real, lower), 17)
                    sum_imag = to_signed(prefix(prefix_imag, upper) - prefix(prefix_imag, lower), 17)
                    phases[j] = atan12(sum_real, sum_imag, 17)
            block[target + "_phases"] = phases
            block[target] = [derotate(symbol, phases[k // self.group])
                             for k, symbol in enumerate(block[source])]


# ============================================================================
# Files
# ============================================================================

def read_hex(path):
    return [int(line, 16) for line in pathlib.Path(path).read_text().split()]


def main():
    parser = argparse.ArgumentParser(description="Run the model on a stimulus file")
    parser.add_argument("case", help="case folder holding stimulus.hex")
    parser.add_argument("--points", type=int, default=2, choices=(1, 2, 4))
    parser.add_argument("--compare", action="store_true",
                        help="compare with expected.hex in the same folder")
    args = parser.parse_args()

    folder = pathlib.Path(args.case)
    stimulus = [unpack_stimulus(word) for word in read_hex(folder / "stimulus.hex")]
    model = PelmoCpe(args.points)
    outputs = model.run(stimulus)
    words = [pack_expected(out) for out in outputs]
    if not args.compare:
        for word in words:
            print(f"{word:024x}")
        return 0
    expected = read_hex(folder / "expected.hex")
    mismatches = 0
    for c, (got, want) in enumerate(zip(words, expected)):
        first_reset = c > 0 and stimulus[c - 1]["rst_n"]
        mask = (1 << 96) - 1 if stimulus[c]["rst_n"] or first_reset else (1 | 1 << 74)
        if (got ^ want) & mask:
            mismatches += 1
            if mismatches <= 10:
                print(f"cycle {c}: model {got:024x} file {want:024x}")
    if len(words) != len(expected):
        print(f"length differs: model {len(words)} file {len(expected)}")
        mismatches += 1
    print(f"{folder}: {len(words)} cycles, {mismatches} mismatching")
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
