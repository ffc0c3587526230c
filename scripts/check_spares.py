#!/usr/bin/env python3
# ============================================================================
# check_spares.py  Spare cell groups: list, spread, bands and ties
# ============================================================================

import argparse
import csv
import math
import os
import re
import sys

MIN_GROUPS = 30
REACH_UM = 20.0
SHARE_PCT = (1.0, 2.0)
PHYSICAL = ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL")
CLOCK_PORT = "clk"
SCAN_ENABLE_PORT = "w_scan_en"
SETTINGS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "settings.tcl")

STATEMENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*)$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


# ----------------------------------------------------------------------------
# LEF: size, class and signal pins of each master
# ----------------------------------------------------------------------------
def read_lefs(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"class": "", "width": 0.0, "height": 0.0, "inputs": [], "outputs": []}
                    masters[words[1]] = master
                    pin = None
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    master["width"] = float(words[1])
                    master["height"] = float(words[3])
                elif words[0] == "PIN":
                    pin = {"name": words[1], "direction": "", "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    pin["use"] = words[1]
                elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin["name"]:
                    if pin["use"] in ("SIGNAL", "CLOCK"):
                        if pin["direction"] == "INPUT":
                            master["inputs"].append(pin["name"])
                        elif pin["direction"] == "OUTPUT":
                            master["outputs"].append(pin["name"])
                    pin = None
    return masters


# ----------------------------------------------------------------------------
# DEF: components, band blockages and net connections
# ----------------------------------------------------------------------------
def read_def(path):
    design = {"units": 1000, "components": {}, "bands": [], "nets": {}, "pin_net": {}}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] in ("COMPONENTS", "BLOCKAGES", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            text, statement = statement.strip(), ""
            if section == "COMPONENTS":
                match = STATEMENT.match(text)
                place = PLACEMENT.search(text)
                if match:
                    design["components"][match.group(1)] = {
                        "master": match.group(2),
                        "status": place.group(1) if place else "UNPLACED",
                        "x": int(place.group(2)) if place else 0,
                        "y": int(place.group(3)) if place else 0,
                    }
            elif section == "BLOCKAGES":
                match = re.match(r"-\s+LAYER\s+M7\b.*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                if match:
                    x1, _, x2, _ = (int(value) for value in match.groups())
                    design["bands"].append((min(x1, x2), max(x1, x2)))
            elif section == "NETS":
                match = re.match(r"-\s+(\S+)(.*)$", text)
                if not match:
                    continue
                # Connections stand before the first option; wires follow it
                head = re.split(r"\s\+\s", match.group(2), maxsplit=1)[0]
                pins = CONNECTION.findall(head)
                design["nets"][match.group(1)] = pins
                for inst, pin in pins:
                    design["pin_net"][(inst, pin)] = match.group(1)
    return design


# ----------------------------------------------------------------------------
# Tracing a pin back through repeaters to a port
# ----------------------------------------------------------------------------
def source_port(design, masters, inst, pin):
    net = design["pin_net"].get((inst, pin))
    for _ in range(64):
        if net is None:
            return None
        driver = None
        for other, other_pin in design["nets"][net]:
            if other == "PIN":
                return other_pin
            master = masters.get(design["components"].get(other, {}).get("master"))
            if master and other_pin in master["outputs"]:
                driver = (other, master)
        if driver is None:
            return None
        other, master = driver
        if len(master["inputs"]) != 1 or len(master["outputs"]) != 1:
            return None
        net = design["pin_net"].get((other, master["inputs"][0]))
    return None


def examples(items):
    return f" ({len(items)}, such as {', '.join(str(item) for item in items[:3])})" if items else ""


def standard(master):
    return master["class"].startswith("CORE") and master["class"] not in PHYSICAL


def tie_driven(design, masters, net):
    for inst, pin in design["nets"].get(net, []):
        master = masters.get(design["components"].get(inst, {}).get("master"))
        if master and master["class"] in ("CORE TIEHIGH", "CORE TIELOW") and pin in master["outputs"]:
            return True
    return False


# ----------------------------------------------------------------------------
# Spares in an ECO layout
# ----------------------------------------------------------------------------
def loads(design, net, own):
    return [pin for pin in design["nets"].get(net, []) if pin != own] if net else []


def used_spares(design, masters, groups):
    """Gates whose output is loaded, flops whose QN has a load beside the scan
    chain, and the ties that feed either. A spare with an input off its tie
    and nothing loaded is not used, so the tie check below fails it."""
    components = design["components"]
    spares = {name for names in groups.values() for name in names}
    used = set()
    ties = []
    for name in spares:
        master = masters[components[name]["master"]]
        outputs = [(pin, design["pin_net"].get((name, pin))) for pin in master["outputs"]]
        if master["class"] in ("CORE TIEHIGH", "CORE TIELOW"):
            ties.append((name, [net for _, net in outputs]))
            continue
        # The base flop's QN drives exactly one pin, the next scan input
        allowed = 1 if components[name]["master"].startswith("SDFH") else 0
        if any(len(loads(design, net, (name, pin))) > allowed for pin, net in outputs):
            used.add(name)
    for name, nets in ties:
        if any(inst in used or inst not in spares
               for net in nets if net for inst, _ in design["nets"].get(net, [])):
            used.add(name)
    return used


def check_against_base(path, design, masters, groups, used, used_groups, check):
    components = design["components"]
    units = design["units"]
    base = {}
    with open(path) as handle:
        rows = [line for line in handle if not line.startswith("#")]
    for row in csv.DictReader(rows):
        base[row["name"]] = row
    check(len(base) > 0, f"{len(base)} spares read from {path}")
    names = {name for names in groups.values() for name in names}
    lost = sorted(set(base) - names)
    gained = sorted(names - set(base))
    check(not lost and not gained, "the same spare cells as the base list"
          + examples(lost + gained))
    moved = [name for name in sorted(names & set(base))
             if components[name]["master"] != base[name]["master"]
             or abs(components[name]["x"] / units - float(base[name]["x_um"])) > 0.0005
             or abs(components[name]["y"] / units - float(base[name]["y_um"])) > 0.0005]
    check(not moved, "every spare, used or not, with its base master and place" + examples(moved))

    # Unused groups as the base left them
    loaded, shared = [], []
    for group, members in groups.items():
        if group in used_groups:
            continue
        for name in members:
            master = masters[components[name]["master"]]
            for pin in master["outputs"]:
                net = design["pin_net"].get((name, pin))
                others = loads(design, net, (name, pin))
                if master["class"] in ("CORE TIEHIGH", "CORE TIELOW"):
                    if any(inst not in members for inst, _ in others):
                        shared.append(f"{name}/{pin}")
                elif len(others) > (1 if components[name]["master"].startswith("SDFH") else 0):
                    loaded.append(f"{name}/{pin}")
    check(not loaded, "every output in an unused group open, flop QN on its scan chain alone"
          + examples(loaded))
    check(not shared, "every tie in an unused group feeding its own group alone" + examples(shared))
    print(f"{len(used)} spares used in {len(used_groups)} of {len(groups)} groups")


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("csv_file")
    parser.add_argument("--settings", default=SETTINGS)
    parser.add_argument("--lef", action="append", default=[],
                        help="cell and macro LEF files; default: those of the settings")
    parser.add_argument("--base-list", default=None,
                        help="spare list of the base layout; checks an ECO layout against it")
    arguments = parser.parse_args()

    failures = []

    def check(condition, message):
        print(("PASS " if condition else "FAIL ") + message)
        if not condition:
            failures.append(message)

    with open(arguments.settings) as handle:
        settings = handle.read()
    match = re.search(r"^set\s+spare_prefix\s+(\S+)", settings, re.M)
    if not match:
        print(f"FAIL no spare_prefix in {arguments.settings}")
        sys.exit(1)
    spare_name = re.compile(re.escape(match.group(1)) + r"(\d+)_")

    lefs = arguments.lef
    if not lefs:
        platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
        lefs = [os.path.join(platform, "lef", name)
                for name in re.findall(r"\$platform_dir/lef/(\S+?\.lef)", settings)
                if not name.startswith("asap7_tech")]
    missing = [path for path in lefs if not os.path.isfile(path)]
    if not lefs or missing:
        print(f"FAIL LEF files cannot be read: {missing[:3] or 'none named'}")
        sys.exit(1)
    masters = read_lefs(lefs)
    design = read_def(arguments.def_file)
    units = design["units"]
    components = design["components"]
    check(len(components) > 0, f"{len(components)} components read from {arguments.def_file}")
    unknown = sorted({item["master"] for item in components.values() if item["master"] not in masters})
    check(not unknown, "every master found in the LEF files" + examples(unknown))
    unplaced = [name for name, item in components.items() if item["status"] == "UNPLACED"]
    check(not unplaced, "every component placed" + examples(unplaced))
    if failures:
        sys.exit(1)

    def box(name):
        item = components[name]
        master = masters[item["master"]]
        return (item["x"] / units, item["y"] / units,
                item["x"] / units + master["width"], item["y"] / units + master["height"])

    # Spare list
    groups = {}
    standard_cells = 0
    for name, item in components.items():
        if standard(masters[item["master"]]):
            standard_cells += 1
        match = spare_name.match(name)
        if match:
            groups.setdefault(int(match.group(1)), []).append(name)
    spares = sum(len(names) for names in groups.values())

    check(len(groups) >= MIN_GROUPS, f"{len(groups)} spare groups (at least {MIN_GROUPS})")
    share = 100.0 * spares / standard_cells if standard_cells else 0.0
    check(SHARE_PCT[0] <= share <= SHARE_PCT[1],
          f"{spares} spare cells, {share:.2f}% of {standard_cells} standard cells "
          f"(about 1.5%, {SHARE_PCT[0]:.0f}% to {SHARE_PCT[1]:.0f}%)")
    flopless = [group for group, names in groups.items()
                if sum(components[name]["master"].startswith("SDFH") for name in names) != 1]
    check(groups and not flopless, "one scan flop in every group" + examples(sorted(flopless)))

    # M7 bands, from the DEF blockages
    bands = sorted({(x1 / units, x2 / units) for x1, x2 in design["bands"]})
    check(len(bands) > 0, "M7 bands read from the DEF blockages: "
          + ", ".join(f"{x1:.3f} to {x2:.3f}" for x1, x2 in bands))
    under = [name for names in groups.values() for name in names
             if any(box(name)[0] < x2 and box(name)[2] > x1 for x1, x2 in bands)]
    check(bands and not under, "no spare cell under an M7 band" + examples(under))

    # Coverage: every logic cell within reach of a group centre
    centres = {}
    for group, names in groups.items():
        boxes = [box(name) for name in names]
        centres[group] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                          (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)
    worst = (0.0, None, None)
    logic = 0
    for name, item in components.items():
        if spare_name.match(name) or not standard(masters[item["master"]]):
            continue
        x1, y1, x2, y2 = box(name)
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        nearest = min((math.hypot(x - cx, y - cy), group) for group, (cx, cy) in centres.items()) \
            if centres else (math.inf, None)
        logic += 1
        if nearest[0] > worst[0]:
            worst = (nearest[0], name, (x, y, nearest[1]))
    if centres and worst[1] is not None:
        x, y, group = worst[2]
        print(f"coverage: {logic} logic cells, farthest {worst[1]} at ({x:.2f}, {y:.2f}) um, "
              f"{worst[0]:.2f} um from the centre of group {group}")
    check(centres and logic > 0 and worst[0] <= REACH_UM,
          f"coverage {worst[0]:.2f} um, every logic cell within {REACH_UM:.0f} um of a group centre")

    # Spares that an ECO layout uses
    used = used_spares(design, masters, groups) if arguments.base_list else set()
    used_groups = {group for group, names in groups.items() if used & set(names)}

    # Spare flop clock and scan enable, inputs of unused spares on tie nets
    wrong_clock, wrong_enable, untied = [], [], []
    for names in groups.values():
        for name in names:
            master = masters[components[name]["master"]]
            if components[name]["master"].startswith("SDFH"):
                if source_port(design, masters, name, "CLK") != CLOCK_PORT:
                    wrong_clock.append(name)
                if source_port(design, masters, name, "SE") != SCAN_ENABLE_PORT:
                    wrong_enable.append(name)
                pins = ["D"]
            elif master["class"] in ("CORE TIEHIGH", "CORE TIELOW"):
                continue
            else:
                pins = master["inputs"]
            if name in used:
                continue
            for pin in pins:
                if not tie_driven(design, masters, design["pin_net"].get((name, pin))):
                    untied.append(f"{name}/{pin}")
    check(groups and not wrong_clock, f"every spare flop clocked from {CLOCK_PORT}" + examples(wrong_clock))
    check(groups and not wrong_enable, f"every spare flop SE from {SCAN_ENABLE_PORT}" + examples(wrong_enable))
    if arguments.base_list:
        check(groups and not untied, "every input of an unused spare gate and flop D on a tie cell"
              + examples(untied))
        check_against_base(arguments.base_list, design, masters, groups, used, used_groups, check)
    else:
        check(groups and not untied, "every spare gate input and flop D on a tie cell" + examples(untied))

    # Spare list, with the coverage figure in its header
    with open(arguments.csv_file, "w", newline="") as handle:
        handle.write(f"# generated by scripts/check_spares.py from {arguments.def_file}\n")
        handle.write(f"# {spares} spare cells in {len(groups)} groups; every logic cell lies within "
                     f"{worst[0]:.2f} um of a group centre; places are lower-left corners in um\n")
        if arguments.base_list:
            handle.write(f"# {len(used)} spare cells used in {len(used_groups)} groups "
                         f"({' '.join(str(group) for group in sorted(used_groups)) or 'none'}); a used "
                         f"spare drives logic, or ties a used one\n")
        writer = csv.writer(handle)
        writer.writerow(["group", "name", "master", "x_um", "y_um"] + (["used"] if arguments.base_list else []))
        for group in sorted(groups):
            for name in sorted(groups[group], key=lambda name: (len(name), name)):
                item = components[name]
                row = [group, name, item["master"], f"{item['x'] / units:.3f}", f"{item['y'] / units:.3f}"]
                if arguments.base_list:
                    row.append("yes" if name in used else "no")
                writer.writerow(row)
    print(f"{spares} spare cells in {len(groups)} groups listed in {arguments.csv_file}")
    if arguments.base_list:
        for group in sorted(used_groups):
            names = sorted(used & set(groups[group]), key=lambda name: (len(name), name))
            print(f"group {group}: {len(names)} used: "
                  + ", ".join(f"{name} {components[name]['master'].split('_')[0]}" for name in names))


    print(f"SPARES CHECK {'FAILED (%d)' % len(failures) if failures else 'PASSED'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
