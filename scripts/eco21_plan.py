#!/usr/bin/env python3
# ============================================================================
# eco21_plan.py  Spare cells and nets of the release 2.1 status ECO
# ============================================================================

import argparse
import csv
import itertools
import os
import re
import sys
from collections import Counter, defaultdict

PREFIX = "eco21_"
SPARE = re.compile(r"^spare_(\d+)_(\d+)$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
OUTPUTS = {"Y", "QN", "Q", "H", "L", "CON", "SN"}

# ----------------------------------------------------------------------------
# Taps on the 2.0 netlist
# ----------------------------------------------------------------------------
# Each tapped net with the instance and master that must drive it
WEST_TAPS = {
    "clear_write": ("_026346_", "_072627_", "AND2x2_ASAP7_75t_R"),
    "write_bit3":  ("net2838", "input2838", "BUFx3_ASAP7_75t_SL"),
    "reset":       ("net517", "rebuffer517", "INVx3_ASAP7_75t_R"),
    "read_word":   ("_026302_", "_072583_", "AND2x2_ASAP7_75t_L"),
    "read_word_n": ("_026303_", "_072584_", "INVx1_ASAP7_75t_SL"),
    "address_9":   ("_026278_", "_072559_", "AND5x1_ASAP7_75t_R"),
    "address_0_n": ("_026282_", "_072563_", "NAND2x1_ASAP7_75t_R"),
    "read3_old_n": ("_041799_", "_086792_", "AND4x1_ASAP7_75t_L"),
    "read0_old_n": ("_026446_", "_072727_", "OA332x1_ASAP7_75t_R"),
    "read1_old_n": ("_026454_", "_072735_", "OA332x1_ASAP7_75t_L"),
}
LIMIT0 = ("_022941_", "_069292_", "AND5x1_ASAP7_75t_R")
BIT0_0 = ("_023392_", "_069736_", "INVx1_ASAP7_75t_R")
LEAVE = ("_047514_", "_091693_", "INVx2_ASAP7_75t_SL")
EGRESS_REGISTER = "u_egress.data_q\\[{}\\]$_SDFF_PP0_"
EGRESS_GATE = "AO32x1_ASAP7_75t_R"
LIMIT_HALF = "AND4x1_ASAP7_75t_R"

# Ring read registers whose D pins move, with the inverter that drives the
# old D net and the old D net
READ_REGISTERS = {
    "read3": ("u_ring.out_data\\[3\\]$_DFF_P_", "_086793_", "_041800_"),
    "read0": ("u_ring.out_data\\[0\\]$_DFF_P_", "_072728_", "_026447_"),
    "read1": ("u_ring.out_data\\[1\\]$_DFF_P_", "_072736_", "_026455_"),
}

# ----------------------------------------------------------------------------
# Spare masters by function
# ----------------------------------------------------------------------------
# Each way of making a function: master, the function's inputs in order on
# its pins, the pins that move to the tie high net, and an extra distance in
# um that makes a stand-in lose to an exact gate nearby. Pins left out keep
# their tie: a NAND2's inputs start high, every other input low.
WAYS = {
    "INV": [
        ("INVx1_ASAP7_75t_L", ["A"], [], 0.0),
        ("INVx2_ASAP7_75t_L", ["A"], [], 0.0),
    ],
    "INV_STRONG": [
        ("INVx2_ASAP7_75t_L", ["A"], [], 0.0),
    ],
    "BUF": [
        ("BUFx2_ASAP7_75t_L", ["A"], [], 0.0),
    ],
    "NAND2": [
        ("NAND2x1_ASAP7_75t_L", ["A", "B"], [], 0.0),
        ("NAND2x2_ASAP7_75t_L", ["A", "B"], [], 0.0),
        ("AOI21x1_ASAP7_75t_L", ["A1", "A2"], [], 6.0),
        ("OAI21x1_ASAP7_75t_L", ["A1", "B"], [], 12.0),
    ],
    "NOR2": [
        ("NOR2x1_ASAP7_75t_L", ["A", "B"], [], 0.0),
        ("NOR2x2_ASAP7_75t_L", ["A", "B"], [], 0.0),
        ("AOI21x1_ASAP7_75t_L", ["A1", "B"], ["A2"], 6.0),
        ("OAI21x1_ASAP7_75t_L", ["A1", "A2"], ["B"], 12.0),
    ],
    "OAI21": [("OAI21x1_ASAP7_75t_L", ["A1", "A2", "B"], [], 0.0)],
    "AOI21": [("AOI21x1_ASAP7_75t_L", ["A1", "A2", "B"], [], 0.0)],
    "AO22":  [("AO22x1_ASAP7_75t_L", ["A1", "A2", "B1", "B2"], [], 0.0)],
    "FLOP":  [("SDFHx1_ASAP7_75t_R", ["D"], [], 0.0)],
}
OUTPUT_PIN = {"FLOP": "QN"}

# Repeater estimate at SS: intrinsic delay (ps) and drive resistance (kohm)
# fitted from the LVT SS Liberty at 20 ps input slew between 5.76 and
# 23.04 fF (worse edge), input capacitance (fF), and the flow's signal wire
# values per um
DRIVE = {
    "OAI21x1_ASAP7_75t_L": (12.4, 4.84, 1.07),
    "BUFx2_ASAP7_75t_L":   (24.2, 2.56, 0.52),
    "INVx2_ASAP7_75t_L":   (8.6, 2.53, 1.15),
    "AOI21x1_ASAP7_75t_L": (10.3, 4.95, 0.93),
}
WIRE_R = 0.0323
WIRE_C = 0.173
REPEATER_ROW_UM = 55.62
REPEATER_ROW_SPAN = 1.5
GROUP_REACH = 3.0


# ----------------------------------------------------------------------------
# 2.0 database
# ----------------------------------------------------------------------------
def read_def(path):
    components, nets = {}, {}
    section, statement, net = None, "", None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "NETS":
                # Connections stand before the first option; wiring is skipped
                if words[0] == "-":
                    net = words[1]
                    nets[net] = []
                if net is not None:
                    head, option, _ = line.partition("+")
                    nets[net].extend(CONNECTION.findall(head))
                    if option or line.rstrip().endswith(";"):
                        net = None
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            text, statement = statement.strip(), ""
            match = re.match(r"-\s+(\S+)\s+(\S+)", text)
            place = PLACEMENT.search(text)
            if match and place:
                components[match.group(1)] = (match.group(2), int(place.group(2)) / 1000.0,
                                              int(place.group(3)) / 1000.0, place.group(4))
    return components, nets


def verilog_name(def_name):
    plain = def_name.replace("\\[", "[").replace("\\]", "]")
    return "\\" + plain + " " if plain != def_name else plain


def read_verilog_cells(path, names):
    """Master and pin-to-net map of the named instances"""
    wanted = {verilog_name(name).strip(): name for name in names}
    cells = {}
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if current is None:
                if len(words) >= 2 and words[1].strip() in wanted and "(" in line:
                    current = wanted[words[1].strip()]
                    cells[current] = (words[0], {})
                    text = line
                else:
                    continue
            else:
                text = line
            for pin, net in re.findall(r"\.(\w+)\(\s*(\\?\S+?)\s*\)", text):
                cells[current][1][pin] = net.strip()
            if text.rstrip().endswith(";"):
                current = None
    return cells


def read_spares(path):
    spares = {}
    with open(path) as handle:
        rows = [line for line in handle if not line.startswith("#")]
    for row in csv.DictReader(rows):
        spares[row["name"]] = (int(row["group"]), row["master"])
    return spares


# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
class Plan:
    def __init__(self, components, nets, spares):
        self.components = components
        self.nets = nets
        self.pin_net = {}
        for net, pins in nets.items():
            for inst, pin in pins:
                self.pin_net[(inst, pin)] = net
        self.free = {}
        for name, (group, master) in spares.items():
            if name not in components:
                sys.exit(f"spare {name} of the spare list is not in the DEF")
            if components[name][0] != master:
                sys.exit(f"spare {name} is {components[name][0]} in the DEF, {master} in the list")
            if "_SL" in master or "TIE" in master:
                continue
            self.free[name] = group
        self.gates = []
        self.moves = []
        self.net_pins = defaultdict(list)
        self.new_driver = {}
        self.tapped = {}
        self.ties = set()
        self.stand_ins = []

    def place(self, name):
        return self.components[name][1:3]

    def driver(self, net):
        for inst, pin in self.nets.get(net, []):
            if pin in OUTPUTS and inst != "PIN":
                return inst, pin
        return None

    def expect_driver(self, net, inst, master):
        found = self.driver(net)
        if found is None or found[0] != inst or self.components[inst][0] != master:
            got = f"{found[0]} {self.components[found[0]][0]}" if found else "no driver"
            sys.exit(f"tap {net}: expected driver {inst} {master}, found {got}")

    def anchors(self, inputs, loads):
        """Points that a gate should sit near: its new input nets' drivers,
        the nearest pin of each tapped net, and known loads"""
        fixed = [self.place(inst) for inst in loads]
        tapped = []
        for net in inputs:
            if net in self.new_driver:
                fixed.append(self.place(self.new_driver[net]))
            elif net.startswith(("spare_", PREFIX)):
                continue
            else:
                tapped.append(net)
        points = list(fixed)
        if tapped:
            if fixed:
                centre = mean(fixed)
            else:
                centre = mean([self.place(self.driver(net)[0]) for net in tapped])
            for net in tapped:
                points.append(min((self.place(inst) for inst, _ in self.nets[net] if inst != "PIN"),
                                  key=lambda point: distance(point, centre)))
        return mean(points)

    def take(self, role, function, inputs, output, loads=()):
        """The nearest free spare that can make the function, stand-ins
        counted farther by their extra distance"""
        centre = self.anchors(inputs, loads)
        options = []
        for name in self.free:
            master = self.components[name][0]
            for way_master, pins, high_pins, penalty in WAYS[function]:
                if master == way_master:
                    options.append((distance(self.place(name), centre) + penalty, name, pins, high_pins, penalty))
        if not options:
            sys.exit(f"no free spare for {role} ({function})")
        cost, name, pins, high_pins, penalty = min(options)
        del self.free[name]
        if penalty:
            self.stand_ins.append((role, function, name, self.components[name][0]))
        spare_group = int(SPARE.match(name).group(1))
        for pin, net in zip(pins, inputs):
            self.connect(role, name, pin, net)
        for pin in high_pins:
            self.connect(role, name, pin, f"spare_{spare_group}_high")
        out_pin = OUTPUT_PIN.get(function, "Y")
        if output is not None:
            self.connect(role, name, out_pin, output)
            self.new_driver[output] = name
        return name

    def connect(self, role, inst, pin, net):
        old = self.pin_net.get((inst, pin), "")
        master, x, y, _ = self.components[inst]
        match = SPARE.match(inst)
        group = int(match.group(1)) if match else ""
        row = {"role": role, "instance": inst, "master": master, "group": group,
               "x_um": f"{x:.3f}", "y_um": f"{y:.3f}", "pin": pin, "net": net, "old_net": old}
        (self.gates if match else self.moves).append(row)
        if old.startswith("spare_") and old.endswith(("_low", "_high")):
            self.ties.add(old)
        if net.startswith("spare_") and net.endswith(("_low", "_high")):
            self.ties.add(net)
        self.net_pins[net].append((inst, pin))
        if not net.startswith(PREFIX) and net not in self.ties:
            self.tapped.setdefault(net, [])
            self.tapped[net].append((inst, pin))

    def rename(self, old, new):
        for row in self.gates + self.moves:
            if row["net"] == old:
                row["net"] = new
        self.net_pins[new].extend(self.net_pins.pop(old, []))


def mean(points):
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def stage_delay(driver, length, load_cap):
    intrinsic, resistance, _ = DRIVE[driver]
    wire_cap = WIRE_C * length
    return intrinsic + resistance * (wire_cap + load_cap) + WIRE_R * length * (wire_cap / 2.0 + load_cap)


def chain_delay(start, start_master, stops, end, end_cap):
    delay, point, master = 0.0, start, start_master
    for stop_point, stop_master in stops:
        delay += stage_delay(master, distance(point, stop_point), DRIVE[stop_master][2])
        point, master = stop_point, stop_master
    return delay + stage_delay(master, distance(point, end), end_cap)


def build(components, nets, spares):
    plan = Plan(components, nets, spares)

    # Taps, checked against the 2.0 drivers
    for net, inst, master in list(WEST_TAPS.values()) + [LIMIT0, BIT0_0, LEAVE]:
        plan.expect_driver(net, inst, master)
    limit_halves, bit0 = [], [BIT0_0[0]]
    for component in range(1, 8):
        register = EGRESS_REGISTER.format(8 * component)
        gate = plan.driver(plan.pin_net[(register, "D")])
        if gate is None or components[gate[0]][0] != EGRESS_GATE:
            sys.exit(f"{register}/D is not driven by an {EGRESS_GATE}")
        gate = gate[0]
        halves = [plan.pin_net[(gate, pin)] for pin in ("A1", "A3")]
        for net in halves:
            driver = plan.driver(net)
            if driver is None or components[driver[0]][0] != LIMIT_HALF:
                sys.exit(f"{gate} input {net} is not driven by an {LIMIT_HALF}")
        if plan.pin_net[(gate, "B2")] != LEAVE[0]:
            sys.exit(f"{gate}/B2 is not the leave net {LEAVE[0]}")
        bit = plan.pin_net[(gate, "B1")]
        driver = plan.driver(bit)
        if driver is None or not components[driver[0]][0].startswith("INV"):
            sys.exit(f"{gate}/B1 {bit} is not driven by an inverter")
        limit_halves.append(halves)
        bit0.append(bit)
    for role, (register, inverter, old) in READ_REGISTERS.items():
        if plan.pin_net.get((register, "D")) != old or plan.driver(old) != (inverter, "Y"):
            sys.exit(f"{register}/D is not {old} from {inverter}")
        if len(nets[old]) != 2:
            sys.exit(f"old D net {old} has other loads")

    # Detect: e_m = limit & ~bit0 of component m
    plan.take("detect_limit_n0", "INV", [LIMIT0[0]], PREFIX + "limit_n0")
    for component, halves in enumerate(limit_halves, start=1):
        plan.take(f"detect_limit_n{component}", "NAND2", halves, PREFIX + f"limit_n{component}")
    for component in range(8):
        plan.take(f"detect_event{component}", "NOR2",
                  [PREFIX + f"limit_n{component}", bit0[component]], PREFIX + f"event{component}")
    for pair in range(4):
        plan.take(f"detect_pair_n{pair}", "NOR2",
                  [PREFIX + f"event{2 * pair}", PREFIX + f"event{2 * pair + 1}"], PREFIX + f"pair_n{pair}")
    for half in range(2):
        plan.take(f"detect_half{half}", "NAND2",
                  [PREFIX + f"pair_n{2 * half}", PREFIX + f"pair_n{2 * half + 1}"], PREFIX + f"half{half}")
    set_gate = plan.take("detect_set_n", "OAI21", [PREFIX + "half0", PREFIX + "half1", LEAVE[0]],
                         PREFIX + "set_n")

    # Status flop: the spare flop nearest the west taps. The write data buffer
    # stands at the north edge, far from its loads, so it does not count.
    west = mean([plan.place(plan.driver(net)[0]) for net, _, _ in WEST_TAPS.values() if net != "net2838"])
    flops = sorted((distance(plan.place(name), west), name) for name, group in plan.free.items()
                   if components[name][0] == WAYS["FLOP"][0][0])
    flop = flops[0][1]
    flop_group = plan.free.pop(flop)
    flop_qn = plan.pin_net[(flop, "QN")]
    if flop_qn != f"spare_{flop_group}_qn":
        sys.exit(f"{flop}/QN is on {flop_qn}, not its chain net spare_{flop_group}_qn")
    plan.new_driver[flop_qn] = flop

    # Keep, clear and reset: D = rst_n & (set | bit3 & ~clear)
    plan.take("status_keep", "AO22",
              [flop_qn, f"spare_{flop_group}_high", WEST_TAPS["clear_write"][0], WEST_TAPS["write_bit3"][0]],
              PREFIX + "keep", loads=[flop])
    next_gate = plan.take("status_next", "AOI21",
                          [PREFIX + "keep", PREFIX + "set_n_west", WEST_TAPS["reset"][0]],
                          PREFIX + "status_d", loads=[flop])
    plan.connect("status_flop", flop, "D", PREFIX + "status_d")

    # Repeaters from the spare buffers and inverters of the groups on the row
    # between the set gate and the status gate: the choice, an even number of
    # inverters, with the least estimated delay and then the fewest cells
    start, end = plan.place(set_gate), plan.place(next_gate)
    low, high = sorted((start[0], end[0]))
    candidates = {}
    for name in sorted(plan.free):
        x, y = plan.place(name)
        if abs(y - REPEATER_ROW_UM) > REPEATER_ROW_SPAN or not low - GROUP_REACH < x < high + GROUP_REACH:
            continue
        for function in ("BUF", "INV_STRONG"):
            if components[name][0] == WAYS[function][0][0]:
                candidates.setdefault((plan.free[name], function), name)
    groups = sorted({group for group, _ in candidates},
                    key=lambda group: -min(distance(plan.place(name), end)
                                           for (other, _), name in candidates.items() if other == group))
    best = None
    for choice in itertools.product((None, "BUF", "INV_STRONG"), repeat=len(groups)):
        picked = [(group, item) for group, item in zip(groups, choice) if item]
        if sum(1 for _, item in picked if item == "INV_STRONG") % 2 or any(key not in candidates for key in picked):
            continue
        stops = [(plan.place(candidates[key]), WAYS[key[1]][0][0]) for key in picked]
        delay = chain_delay(start, "OAI21x1_ASAP7_75t_L", stops, end, DRIVE["AOI21x1_ASAP7_75t_L"][2])
        if best is None or (round(delay, 1), len(picked)) < best[0]:
            best = ((round(delay, 1), len(picked)), picked)
    unbuffered = chain_delay(start, "OAI21x1_ASAP7_75t_L", [], end, DRIVE["AOI21x1_ASAP7_75t_L"][2])
    plan.repeat_estimate = (best[0][0], unbuffered)
    net = PREFIX + "set_n"
    for index, key in enumerate(best[1], start=1):
        name = candidates[key]
        following = PREFIX + ("set_n_west" if index == len(best[1]) else f"set_n_repeat{index}")
        plan.free.pop(name)
        plan.connect(f"repeat{index}", name, "A", net)
        plan.connect(f"repeat{index}", name, "Y", following)
        plan.new_driver[following] = name
        net = following
    if not best[1]:
        plan.rename(PREFIX + "set_n_west", net)

    # Read of bit 3 and the ID's two low bits
    read3, read0, read1 = (READ_REGISTERS[key][0] for key in ("read3", "read0", "read1"))
    plan.take("read_select_n", "NAND2", [WEST_TAPS["read_word"][0], WEST_TAPS["address_9"][0]],
              PREFIX + "read_n", loads=[read3])
    plan.take("read_bit3", "OAI21", [PREFIX + "read_n", flop_qn, WEST_TAPS["read3_old_n"][0]],
              PREFIX + "read3_d", loads=[read3])
    plan.take("id_read", "NOR2", [WEST_TAPS["read_word_n"][0], WEST_TAPS["address_0_n"][0]],
              PREFIX + "id_read", loads=[read0, read1])
    plan.take("id_bit0", "NOR2", [WEST_TAPS["read0_old_n"][0], PREFIX + "id_read"],
              PREFIX + "id0_d", loads=[read0])
    plan.take("id_bit1", "OAI21",
              [WEST_TAPS["read_word_n"][0], WEST_TAPS["address_0_n"][0], WEST_TAPS["read1_old_n"][0]],
              PREFIX + "id1_d", loads=[read1])
    for role, net in (("read3", "read3_d"), ("read0", "id0_d"), ("read1", "id1_d")):
        plan.connect(f"{role}_register", READ_REGISTERS[role][0], "D", PREFIX + net)
    plan.unloaded = [READ_REGISTERS[key][2] for key in ("read3", "read0", "read1")]
    plan.flop = flop
    return plan


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
def branch_pin(plan, net, new_pins):
    """The pin of a tapped net nearest the new pins, where its branch starts"""
    centre = mean([plan.place(inst) for inst, _ in new_pins])
    pins = [(inst, pin) for inst, pin in plan.nets[net] if inst != "PIN"]
    return min(pins, key=lambda item: (distance(plan.place(item[0]), centre), item))


def half_perimeter(points):
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def write(plan, out_csv, out_summary, sources):
    new_nets = sorted({row["net"] for row in plan.gates + plan.moves if row["net"].startswith(PREFIX)})
    changed = []
    for net in new_nets:
        pins = plan.net_pins[net]
        changed.append(("new", net, "", half_perimeter([plan.place(inst) for inst, _ in pins])))
    for net in sorted(plan.tapped):
        start = branch_pin(plan, net, plan.tapped[net])
        points = [plan.place(start[0])] + [plan.place(inst) for inst, _ in plan.tapped[net]]
        changed.append(("tapped", net, f"{start[0]} {start[1]}", half_perimeter(points)))
    for net in plan.unloaded:
        changed.append(("unloaded", net, "", 0.0))
    for net in sorted(plan.ties):
        pins = [(inst, pin) for inst, pin in plan.nets[net]]
        moved_off = {(row["instance"], row["pin"]) for row in plan.gates if row["old_net"] == net}
        kept = [item for item in pins if item not in moved_off] + \
               [(row["instance"], row["pin"]) for row in plan.gates if row["net"] == net]
        changed.append(("tie", net, "", half_perimeter([plan.place(inst) for inst, _ in kept])))

    fields = ["kind", "role", "instance", "master", "group", "x_um", "y_um", "pin", "net", "old_net", "note"]
    with open(out_csv, "w", newline="") as handle:
        handle.write(f"# generated by scripts/eco21_plan.py from {', '.join(sources)}\n")
        writer = csv.DictWriter(handle, fieldnames=fields, lineterminator="\n")
        writer.writeheader()
        for net, inst, master in sorted(list(WEST_TAPS.values()) + [LIMIT0, BIT0_0, LEAVE]):
            writer.writerow({"kind": "tap", "instance": inst, "master": master, "net": net,
                             "note": "driver"})
        for row in plan.gates:
            writer.writerow({"kind": "gate", **row})
        for row in plan.moves:
            writer.writerow({"kind": "move", **row})
        for kind, net, start, length in changed:
            note = f"branch from {start}; " if start else ""
            writer.writerow({"kind": "net", "role": kind, "net": net,
                             "note": f"{note}estimate {length:.1f} um"})
        writer.writerow({"kind": "count", "role": "changed_nets", "note": str(len(changed))})

    used = defaultdict(Counter)
    roles = {}
    for row in plan.gates:
        roles.setdefault(row["instance"], (row["role"], row["master"], row["group"]))
    for inst, (role, master, group) in roles.items():
        used[group][master] += 1
    lines = ["Release 2.1 status ECO: spare cells by group", ""]
    lines.append(f"{'group':>5}  {'place (um)':>16}  {'used / held LVT gates'}")
    for group in sorted(used):
        members = [name for name in plan.components if SPARE.match(name) and int(SPARE.match(name).group(1)) == group]
        x, y = min(plan.place(name)[0] for name in members), min(plan.place(name)[1] for name in members)
        counts = Counter(plan.components[name][0] for name in members)
        text = ", ".join(f"{short(master)} {used[group][master]}/{counts[master]}" for master in sorted(used[group]))
        lines.append(f"{group:>5}  {x:7.2f} {y:7.2f}  {text}")
    by_master = Counter(master for _, master, _ in roles.values())
    lines.append("")
    lines.append("Spares used: " + ", ".join(f"{short(master)} {count}" for master, count in sorted(by_master.items()))
                 + f"; {len(roles)} cells in {len(used)} groups")
    lines.append("Stand-ins: " + (", ".join(f"{role} ({function}) on {short(master)} {name}"
                                           for role, function, name, master in plan.stand_ins) or "none"))
    counts = Counter(kind for kind, *_ in changed)
    lines.append(f"Changed nets: {len(changed)} ({counts['new']} new, {counts['tapped']} tapped, "
                 f"{counts['unloaded']} unloaded, {counts['tie']} tie)")
    lines.append(f"Set repeaters: {', '.join(row['instance'] for row in plan.gates if row['role'].startswith('repeat') and row['pin'] == 'A')}; "
                 f"estimate {plan.repeat_estimate[0]:.0f} ps from the set gate to the status gate at SS, "
                 f"{plan.repeat_estimate[1]:.0f} ps unbuffered")
    lines.append(f"Status flop: {plan.flop}")
    with open(out_summary, "w") as handle:
        handle.write(f"# generated by scripts/eco21_plan.py from {', '.join(sources)}\n")
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def short(master):
    return master.replace("_ASAP7_75t", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--verilog", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    components, nets = read_def(arguments.def_file)
    spares = read_spares(arguments.spares)
    plan = build(components, nets, spares)

    # The netlist must agree with the DEF on every cell that the plan touches
    touched = {row["instance"] for row in plan.gates + plan.moves}
    touched |= {inst for _, inst, _ in list(WEST_TAPS.values()) + [LIMIT0, BIT0_0, LEAVE]}
    cells = read_verilog_cells(arguments.verilog, touched)
    for inst in sorted(touched):
        if inst not in cells:
            sys.exit(f"{inst} is not in {arguments.verilog}")
        master, pins = cells[inst]
        if master != components[inst][0]:
            sys.exit(f"{inst} is {master} in the netlist and {components[inst][0]} in the DEF")
        for pin, net in pins.items():
            def_net = plan.pin_net.get((inst, pin))
            if def_net is not None and verilog_name(def_net).strip() != net.strip():
                sys.exit(f"{inst}/{pin} is on {net} in the netlist and {def_net} in the DEF")

    sources = [os.path.relpath(path) for path in (arguments.def_file, arguments.verilog, arguments.spares)]
    write(plan, arguments.out, arguments.summary, sources)


if __name__ == "__main__":
    main()
