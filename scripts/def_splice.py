#!/usr/bin/env python3
# ============================================================================
# def_splice.py  Held-net scratch DEF, wiring splice and frozen checks
# ============================================================================

import argparse
import csv
import re
import sys
from collections import Counter

BRANCH_SUFFIX = "__eco21_branch"
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

# Default width of each routing layer in DEF units, from the technology LEF.
# The clock's non-default rule has the same widths and only wider spacing.
WIDTHS = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32, "M8": 40, "M9": 40}

# V4 and every layer above it stay as in release 2.0
FROZEN_LAYERS = {"M5", "M6", "M7", "M8", "M9", "Pad"}
FROZEN_VIA = re.compile(r"^(VIA45|VIA56|VIA67|VIA78|VIA89|VIA9Pad|via[4-9]_)")


# ----------------------------------------------------------------------------
# DEF in sections and nets
# ----------------------------------------------------------------------------
class Net:
    def __init__(self, name):
        self.name = name
        self.head = []
        self.wiring = []

    def add(self, line):
        text = line.strip()
        if text.startswith(("+ ROUTED", "NEW ")):
            self.wiring.append(text)
        elif self.wiring:
            sys.exit(f"net {self.name}: line after its wiring: {text}")
        else:
            self.head.append(line.rstrip("\n"))

    def statement(self):
        return "\n".join(self.head + self.wiring)

    def pins(self):
        head = " ".join(line.strip() for line in self.head)
        return CONNECTION.findall(re.split(r"\s\+\s", head, maxsplit=1)[0])

    def options(self):
        head = " ".join(line.strip() for line in self.head).rstrip(";").strip()
        match = re.search(r"\s(\+\s.*)$", head)
        return match.group(1).strip() if match else ""

    def segments(self):
        """Wiring statements without keyword and closing semicolon"""
        out = []
        for line in self.wiring:
            body = line[len("+ ROUTED"):] if line.startswith("+ ROUTED") else line[len("NEW"):]
            out.append(body.strip().rstrip(";").strip())
        return out


class Def:
    def __init__(self, path):
        self.path = path
        self.head = []
        self.special = []
        self.special_count = 0
        self.middle = []
        self.nets = {}
        self.order = []
        self.tail = []
        part = self.head
        net = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if part is self.head and words[:1] == ["SPECIALNETS"]:
                    self.special_count = int(words[1])
                    part = self.special
                elif part is self.special and words[:2] == ["END", "SPECIALNETS"]:
                    part = self.middle
                elif part is self.middle and words[:1] == ["NETS"]:
                    part = "nets"
                elif part == "nets" and words[:2] == ["END", "NETS"]:
                    part = self.tail
                elif part == "nets":
                    if words[:1] == ["-"]:
                        net = Net(words[1])
                        self.nets[net.name] = net
                        self.order.append(net.name)
                    net.add(line)
                else:
                    part.append(line)
        if part is not self.tail:
            sys.exit(f"{path}: no complete SPECIALNETS and NETS sections")

    def section(self, name):
        """Statements of a section before SPECIALNETS, by their name"""
        statements, inside, current = {}, False, None
        for line in self.head:
            words = line.split()
            if words[:1] == [name]:
                inside = True
                continue
            if inside and words[:2] == ["END", name]:
                break
            if inside:
                if words[:1] == ["-"]:
                    current = " ".join(words[1:3]) if name == "BLOCKAGES" else words[1]
                    while current in statements:
                        current += "+"
                    statements[current] = ""
                statements[current] += line
        return statements


def statement_lines(name, pins, options, segments):
    head = f"    - {name}" + "".join(f" ( {inst} {pin} )" for inst, pin in pins)
    if options:
        head += " " + options
    if not segments:
        return [head + " ;\n"]
    lines = [head + "\n"]
    for index, segment in enumerate(segments):
        keyword = "+ ROUTED" if index == 0 else "NEW"
        end = " ;" if index == len(segments) - 1 else ""
        lines.append(f"      {keyword} {segment}{end}\n")
    return lines


# ----------------------------------------------------------------------------
# Wiring shapes
# ----------------------------------------------------------------------------
def parse_segment(segment, net):
    """Layer, then paths, vias and patches of one regular wiring statement"""
    tokens = re.findall(r"\([^)]*\)|\S+", segment)
    layer = tokens.pop(0)
    if layer not in WIDTHS:
        sys.exit(f"net {net}: unknown layer {layer} in '{segment}'")
    items, last, previous_point = [], None, False
    index = 0
    while index < len(tokens):
        token = tokens[index]
        index += 1
        if token == "TAPER":
            continue
        if token.startswith("("):
            match = POINT.fullmatch(token)
            if not match or match.group(3):
                sys.exit(f"net {net}: unsupported point {token} in '{segment}'")
            x = last[0] if match.group(1) == "*" else int(match.group(1))
            y = last[1] if match.group(2) == "*" else int(match.group(2))
            if previous_point:
                items.append(("path", last, (x, y)))
            last, previous_point = (x, y), True
            continue
        previous_point = False
        if token == "RECT" and last is not None and index < len(tokens):
            box = [int(value) for value in tokens[index].strip("()").split()]
            items.append(("rect", (last[0] + box[0], last[1] + box[1]), (last[0] + box[2], last[1] + box[3])))
            index += 1
        elif re.fullmatch(r"[A-Za-z]\w*", token) and last is not None:
            items.append(("via", last, token))
        else:
            sys.exit(f"net {net}: unsupported token {token} in '{segment}'")
    return layer, items


def special_shapes(segment, net):
    """Special wiring that draws exactly the shapes of one regular wiring
    statement. Special wires end flush, so each path gets its half-width
    extensions written out."""
    layer, items = parse_segment(segment, net)
    width = WIDTHS[layer]
    half = width // 2
    out = []
    for kind, first, second in items:
        if kind == "path":
            (x1, y1), (x2, y2) = sorted([first, second])
            if y1 == y2:
                out.append(f"{layer} {width} ( {x1 - half} {y1} ) ( {x2 + half} {y1} )")
            elif x1 == x2:
                out.append(f"{layer} {width} ( {x1} {y1 - half} ) ( {x1} {y2 + half} )")
            else:
                sys.exit(f"net {net}: diagonal path in '{segment}'")
        elif kind == "rect":
            (x1, y1), (x2, y2) = first, second
            if (y2 - y1) % 2 == 0:
                out.append(f"{layer} {y2 - y1} ( {x1} {(y1 + y2) // 2} ) ( {x2} {(y1 + y2) // 2} )")
            elif (x2 - x1) % 2 == 0:
                out.append(f"{layer} {x2 - x1} ( {(x1 + x2) // 2} {y1} ) ( {(x1 + x2) // 2} {y2} )")
            else:
                sys.exit(f"net {net}: patch of odd width and height in '{segment}'")
        else:
            out.append(f"{layer} 0 ( {first[0]} {first[1]} ) {second}")
    if not items:
        sys.exit(f"net {net}: no shape in '{segment}'")
    return out


def frozen_shapes(net):
    """Shapes of a net on V4 and above"""
    shapes = Counter()
    for segment in net.segments():
        layer, items = parse_segment(segment, net.name)
        for kind, first, second in items:
            if kind == "via" and FROZEN_VIA.match(second):
                shapes[(kind, layer, first, second)] += 1
            elif kind != "via" and layer in FROZEN_LAYERS:
                shapes[(kind, layer, first, second)] += 1
    return shapes


def wire_lengths(segments, net):
    lengths = Counter()
    for segment in segments:
        layer, items = parse_segment(segment, net)
        for kind, first, second in items:
            if kind == "path":
                lengths[layer] += abs(first[0] - second[0]) + abs(first[1] - second[1])
            elif kind == "via":
                lengths[second] += 1
    return lengths


def read_unloaded(path):
    """Old load pin boxes of the nets that lose their load"""
    boxes = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words:
                boxes.setdefault(words[0], []).append(tuple(int(value) for value in words[3:7]))
    return boxes


def trim_unloaded(net, boxes):
    """An old D net loses the wiring on its old load pin. Where it climbs to
    V4 or above it keeps the rest, so that no frozen shape changes, and else
    it loses all of it."""
    kept = []
    for segment in net.segments():
        layer, items = parse_segment(segment, net.name)
        if not any(touches(layer, item, box) for item in items for box in boxes):
            kept.append(segment)
    probe = Net(net.name)
    probe.wiring = ["NEW " + segment for segment in kept]
    return kept if frozen_shapes(probe) else []


def touches(layer, item, box):
    """Whether a wiring element reaches into a pin box on M1 or M2, with the
    largest via enclosure as margin"""
    margin = 50
    x1, y1, x2, y2 = box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin
    kind, first, second = item
    if kind == "via":
        return layer in ("M1", "M2") and x1 <= first[0] <= x2 and y1 <= first[1] <= y2
    if layer not in ("M1", "M2"):
        return False
    half = WIDTHS[layer] // 2 if kind == "path" else 0
    low_x, high_x = sorted((first[0], second[0]))
    low_y, high_y = sorted((first[1], second[1]))
    return low_x - half <= x2 and high_x + half >= x1 and low_y - half <= y2 and high_y + half >= y1


# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
def read_plan(path):
    with open(path) as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    changed = {row["net"]: row["role"] for row in rows if row["kind"] == "net"}
    count = [int(row["note"]) for row in rows if row["kind"] == "count"]
    if not changed or count != [len(changed)]:
        sys.exit(f"plan {path}: {len(changed)} changed nets against a count of {count}")
    branches = {}
    for row in rows:
        if row["kind"] == "net" and row["role"] == "tapped":
            match = re.match(r"branch from (\S+) (\S+);", row["note"])
            if not match:
                sys.exit(f"plan: tapped net {row['net']} has no branch pin")
            branches[row["net"]] = (match.group(1), match.group(2))
    new_pins = {}
    for row in rows:
        if row["kind"] in ("gate", "move"):
            new_pins.setdefault(row["net"], []).append((row["instance"], row["pin"]))
    return changed, branches, new_pins


# ----------------------------------------------------------------------------
# Scratch DEF: unchanged nets held as special wiring
# ----------------------------------------------------------------------------
def scratch(arguments):
    design = Def(arguments.patched)
    changed, branches, new_pins = read_plan(arguments.plan)
    unloaded = read_unloaded(arguments.unloaded)
    if sorted(unloaded) != sorted(name for name, role in changed.items() if role == "unloaded"):
        sys.exit(f"{arguments.unloaded} does not list the plan's unloaded nets")
    missing = [name for name in changed if name not in design.nets]
    if missing:
        sys.exit(f"changed nets missing from {arguments.patched}: {missing[:5]}")

    held, routed = [], []
    for name in design.order:
        net = design.nets[name]
        pins = net.pins()
        use = re.search(r"\+ USE \w+", net.options())
        options = use.group(0) if use else ""
        role = changed.get(name)
        if role in ("new", "tie"):
            if net.wiring:
                sys.exit(f"changed net {name} still has wiring in {arguments.patched}")
            routed.append((name, pins, options, []))
            continue
        segments = net.segments()
        if role == "unloaded":
            segments = trim_unloaded(net, unloaded[name])
        if role == "tapped":
            # The branch runs from one pin of the net to its new pins; the rest
            # of the net, with its 2.0 wiring, is held
            start, added = branches[name], new_pins[name]
            if start not in pins or any(pin not in pins for pin in added):
                sys.exit(f"tapped net {name}: branch pins {start} {added} are not on it")
            pins = [pin for pin in pins if pin != start and pin not in added]
            routed.append((name + BRANCH_SUFFIX, [start] + added, options, []))
        shapes = [shape for segment in segments for shape in special_shapes(segment, name)]
        held.append((name, pins, options, shapes))

    with open(arguments.out, "w") as handle:
        handle.writelines(design.head)
        handle.write(f"SPECIALNETS {design.special_count + len(held)} ;\n")
        handle.writelines(design.special)
        for item in held:
            handle.writelines(statement_lines(*item))
        handle.write("END SPECIALNETS\n")
        handle.writelines(design.middle)
        handle.write(f"NETS {len(routed)} ;\n")
        for item in routed:
            handle.writelines(statement_lines(*item))
        handle.write("END NETS\n")
        handle.writelines(design.tail)
    print(f"scratch DEF: {len(held)} nets held as special wiring, {len(routed)} nets to route, "
          f"{len(branches)} of them branches of tapped nets")


# ----------------------------------------------------------------------------
# Splice of the routed changed nets into the patched DEF
# ----------------------------------------------------------------------------
def splice(arguments):
    design = Def(arguments.patched)
    routed = Def(arguments.routed)
    changed, _, _ = read_plan(arguments.plan)
    unloaded = read_unloaded(arguments.unloaded)
    with open(arguments.out, "w") as handle:
        handle.writelines(design.head)
        handle.write(f"SPECIALNETS {design.special_count} ;\n")
        handle.writelines(design.special)
        handle.write("END SPECIALNETS\n")
        handle.writelines(design.middle)
        handle.write(f"NETS {len(design.order)} ;\n")
        for name in design.order:
            net = design.nets[name]
            segments = net.segments()
            role = changed.get(name)
            if role == "unloaded":
                segments = trim_unloaded(net, unloaded[name])
            elif role is not None:
                source = routed.nets.get(name + BRANCH_SUFFIX if role == "tapped" else name)
                if source is None:
                    sys.exit(f"{arguments.routed} has no wiring for the changed net {name}")
                if role == "tapped":
                    segments = segments + source.segments()
                else:
                    segments = source.segments()
            handle.writelines(statement_lines(name, net.pins(), net.options(), segments))
        handle.write("END NETS\n")
        handle.writelines(design.tail)
    print(f"spliced DEF: {len(changed)} changed nets take their wiring from {arguments.routed}")


# ----------------------------------------------------------------------------
# Frozen checks of the 2.1 DEF against 2.0
# ----------------------------------------------------------------------------
def compare(arguments):
    start = Def(arguments.start)
    final = Def(arguments.final)
    changed, _, _ = read_plan(arguments.plan)
    failures = []

    def check(condition, message):
        print(("PASS " if condition else "FAIL ") + message)
        if not condition:
            failures.append(message)

    for section in ("COMPONENTS", "PINS", "BLOCKAGES"):
        before, after = start.section(section), final.section(section)
        differ = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
        check(before and not differ,
              f"{section}: {len(after)} statements, {len(differ)} differ from 2.0"
              + (f" ({', '.join(differ[:3])})" if differ else ""))
    check(start.special == final.special, "SPECIALNETS (supply wiring) identical to 2.0")

    unchanged = [name for name in start.order if name not in changed]
    differ = [name for name in unchanged
              if name not in final.nets or final.nets[name].statement() != start.nets[name].statement()]
    check(unchanged and not differ,
          f"{len(unchanged)} unchanged nets have the wiring of 2.0, {len(differ)} differ"
          + (f" ({', '.join(differ[:3])})" if differ else ""))
    clocks = [name for name in start.order if "+ USE CLOCK" in start.nets[name].options()]
    moved_clocks = [name for name in clocks if name in changed or name in differ]
    check(clocks and not moved_clocks,
          f"{len(clocks)} clock nets identical to 2.0, {len(moved_clocks)} differ")
    extra = sorted(set(final.order) - set(start.order) - set(changed))
    check(not extra, f"no net beyond the plan's new nets ({', '.join(extra[:3]) or 'none'})")

    frozen_differ, lost, lengths = [], [], Counter()
    for name, role in sorted(changed.items()):
        net = final.nets.get(name)
        if net is None:
            lost.append(name)
            continue
        before = start.nets[name] if name in start.nets else Net(name)
        if frozen_shapes(before) != frozen_shapes(net):
            frozen_differ.append(name)
        if role in ("tapped", "unloaded"):
            old, new = Counter(before.segments()), Counter(net.segments())
            if role == "tapped" and old - new or role == "unloaded" and new - old:
                lost.append(name)
            added = list((new - old).elements())
        else:
            added = net.segments()
        lengths.update(wire_lengths(added, name))
    check(not frozen_differ, f"changed nets keep their V4 and upper shapes, {len(frozen_differ)} differ"
          + (f" ({', '.join(frozen_differ[:3])})" if frozen_differ else ""))
    check(not lost, f"tapped nets keep their 2.0 wiring and unloaded nets gain none, {len(lost)} fail"
          + (f" ({', '.join(lost[:3])})" if lost else ""))

    layers = {key: value for key, value in lengths.items() if key in WIDTHS}
    vias = {key: value for key, value in lengths.items() if key not in WIDTHS}
    with open(arguments.report, "w") as handle:
        handle.write(f"changed_nets        {len(changed)}\n")
        for role in ("new", "tapped", "unloaded", "tie"):
            names = sorted(name for name, value in changed.items() if value == role)
            handle.write(f"nets_{role:<14} {len(names)}  {' '.join(names)}\n")
        for layer in sorted(WIDTHS):
            handle.write(f"new_wire_{layer}_um      {layers.get(layer, 0) / 1000.0:.2f}\n")
        for via in sorted(vias):
            handle.write(f"new_vias_{via:<11} {vias[via]}\n")
        handle.write(f"frozen_checks_failed {len(failures)}\n")
    with open(arguments.net_list, "w") as handle:
        handle.writelines(f"{name}\n" for name in sorted(changed))
    for failure in failures:
        print(f"FAILED: {failure}", file=sys.stderr)
    sys.exit(1 if failures else 0)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("scratch")
    command.add_argument("patched")
    command.add_argument("plan")
    command.add_argument("unloaded")
    command.add_argument("out")
    command = commands.add_parser("splice")
    command.add_argument("patched")
    command.add_argument("routed")
    command.add_argument("plan")
    command.add_argument("unloaded")
    command.add_argument("out")
    command = commands.add_parser("compare")
    command.add_argument("start")
    command.add_argument("final")
    command.add_argument("plan")
    command.add_argument("report")
    command.add_argument("net_list")
    arguments = parser.parse_args()
    {"scratch": scratch, "splice": splice, "compare": compare}[arguments.command](arguments)


if __name__ == "__main__":
    main()
