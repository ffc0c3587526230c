#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py  Hand-off package with its manifest and notes
# ============================================================================

import argparse
import csv
import hashlib
import os
import re
import shutil
import subprocess
import sys
import textwrap

import klayout.db as db

PHYSICAL = {"filler": re.compile(r"FILLER\w*"), "tap": re.compile(r"TAPCELL\w*")}


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode:
        fail(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


# Every memory cell must be placed and hold no shapes and no cells of its own,
# so that the chip merge can replace it by the vendor's layout.
def gds_cells(path, design, pattern):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(design)
    if top is None:
        fail(f"{path}: no top cell {design}")
    memories = {}
    physical = dict.fromkeys(PHYSICAL, 0)
    for instance in top.each_inst():
        name = instance.cell.name
        if pattern.fullmatch(name):
            memories[name] = memories.get(name, 0) + instance.size()
        for kind, kind_pattern in PHYSICAL.items():
            if kind_pattern.fullmatch(name):
                physical[kind] += instance.size()
    if not memories:
        fail(f"{path}: no memory cell matching {pattern.pattern} is placed")
    for name in memories:
        cell = layout.cell(name)
        shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        if shapes or cell.child_cells():
            fail(f"{path}: memory cell {name} holds {shapes} shapes and {cell.child_cells()} cells")
    for kind, count in physical.items():
        if not count:
            fail(f"{path}: no {kind} cells placed")
    return sorted(memories.items()), physical


# Masks in the order of the stack, base layers first
def mask_order(name):
    match = re.fullmatch(r"([MV])(\d+)", name)
    return 2 * int(match[2]) + (match[1] == "V") if match else -1


# A spare list with a used column is that of a release that wires spares
def csv_columns(path):
    with open(path) as stream:
        header = next((line for line in stream if line.strip() and not line.startswith("#")), "")
    return [column.strip() for column in header.split(",")]


parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--design", required=True)
parser.add_argument("--run-name", required=True)
parser.add_argument("--release", required=True)
parser.add_argument("--grade", required=True, help="speed grade, as printed")
parser.add_argument("--base-release", help="release that a metal-only change was made on")
parser.add_argument("--changed-masks", help="mask list of the mask check, with columns mask and changed")
parser.add_argument("--memories", required=True, help="regular expression of the memory cell names")
parser.add_argument("--file", nargs=4, action="append", required=True,
                    metavar=("KIND", "SCOPE", "SOURCE", "NAME"))
parser.add_argument("--file-list", action="append", default=[],
                    help="file of further views, one 'KIND SCOPE SOURCE NAME' a line")
arguments = parser.parse_args()

# A failed run leaves no package behind
if os.path.exists(arguments.out):
    shutil.rmtree(arguments.out)

# Views whose number is known only once they are written, such as the SDC
# files of each mode or of each mode and corner
for listing in arguments.file_list:
    if not os.path.isfile(listing):
        fail(f"{listing} is missing")
    with open(listing) as stream:
        entries = [line.split() for line in stream if line.strip()]
    if not entries:
        fail(f"{listing} lists no view")
    for number, entry in enumerate(entries, 1):
        if len(entry) != 4:
            fail(f"{listing}:{number}: expected KIND SCOPE SOURCE NAME")
        arguments.file.append(entry)

# A metal-only release lists the masks that differ from its base, so the
# chip team orders only those. The list itself goes into the package.
changed_masks = []
if arguments.base_release:
    if not arguments.changed_masks:
        fail("--base-release needs --changed-masks")
    if not os.path.isfile(arguments.changed_masks):
        fail(f"{arguments.changed_masks} is missing")
    with open(arguments.changed_masks) as stream:
        table = list(csv.DictReader(line for line in stream if line.strip() and not line.startswith("#")))
    if not table or not {"mask", "changed"} <= set(table[0]):
        fail(f"{arguments.changed_masks}: expected a table with columns mask and changed")
    changed_masks = sorted({row["mask"] for row in table if row["changed"] == "yes"}, key=mask_order)
    if not changed_masks:
        fail(f"{arguments.changed_masks} lists no mask, so nothing differs from release {arguments.base_release}")
    arguments.file.append(["masks", "-", arguments.changed_masks, f"{arguments.design}_masks.csv"])
elif arguments.changed_masks:
    fail("--changed-masks needs --base-release")

# ----------------------------------------------------------------------------
# Views present
# ----------------------------------------------------------------------------
missing = [source for _, _, source, _ in arguments.file
           if not os.path.isfile(source) or os.path.getsize(source) == 0]
for source in missing:
    print(f"FAIL  {source} is missing or empty")
if missing:
    sys.exit(1)

names = [name for *_, name in arguments.file]
if len(set(names)) != len(names):
    fail("two views share one name in the package")

# ----------------------------------------------------------------------------
# Memories in the GDS
# ----------------------------------------------------------------------------
gds = [source for kind, _, source, _ in arguments.file if kind == "gds"]
if len(gds) != 1:
    fail(f"expected one GDS, got {len(gds)}")
memories, physical = gds_cells(gds[0], arguments.design, re.compile(arguments.memories))

# ----------------------------------------------------------------------------
# Source revision
# ----------------------------------------------------------------------------
commit = git("rev-parse", "HEAD").strip()
changes = git("status", "--porcelain").splitlines()

# ----------------------------------------------------------------------------
# Package
# ----------------------------------------------------------------------------
os.makedirs(arguments.out)
rows = []
for kind, scope, source, name in arguments.file:
    target = os.path.join(arguments.out, name)
    shutil.copyfile(source, target)
    rows.append((name, kind, scope, str(os.path.getsize(target)), sha256(target)))

header = ("file", "kind", "corner/mode", "bytes", "sha256")
widths = [max(len(row[column]) for row in rows + [header]) for column in range(4)]
with open(os.path.join(arguments.out, "MANIFEST"), "w") as stream:
    stream.write(f"design    {arguments.design}\n")
    stream.write(f"release   {arguments.release}\n")
    stream.write(f"grade     {arguments.grade}\n")
    if changed_masks:
        stream.write(f"base      release {arguments.base_release}\n")
        stream.write(f"masks     {' '.join(changed_masks)} changed, every other mask as in release {arguments.base_release}\n")
    stream.write(f"commit    {commit}\n")
    stream.write(f"dirty     {f'yes, {len(changes)} changed or untracked files' if changes else 'no'}\n")
    stream.write(f"run       {arguments.run_name}\n\n")
    for row in [header] + rows:
        stream.write("  ".join(value.ljust(widths[column]) if column < 4 else value
                               for column, value in enumerate(row)).rstrip() + "\n")

# ----------------------------------------------------------------------------
# Notes
# ----------------------------------------------------------------------------
def named(kind):
    return ", ".join(name for file_kind, _, _, name in arguments.file if file_kind == kind)


def sdc_scope():
    scopes = [scope for kind, scope, _, _ in arguments.file if kind == "sdc"]
    if any("/" in scope for scope in scopes):
        return "one file for each mode and corner"
    return "one file for each mode, which serves every corner"


revision = f"commit {commit[:12]}{' with local changes' if changes else ''}"
placed = ", ".join(f"{count} of {name}" for name, count in memories)
paragraphs = [
    f"The package holds release {arguments.release} of the routed block {arguments.design}, "
    f"the {arguments.grade} grade, built from {revision} in run {arguments.run_name}. MANIFEST "
    "lists every file with its size and SHA-256.",
    f"The GDS ({named('gds')}) contains the routed block with its {physical['filler']:,} filler "
    f"and {physical['tap']:,} tap cells. The memories ({placed}) are references to cells "
    f"without content, which must be replaced by the memory vendor's layout at the chip merge.",
    f"The kit has a single set of RC extraction rules, so the SPEF files of the three "
    f"corners ({named('spef')}) hold the same parasitics, and each Liberty model was "
    f"written from them.",
    f"The timing netlist ({named('netlist-timing')}) leaves out the filler and tap cells. "
    f"The LVS netlist ({named('netlist-lvs')}) contains them, with the supply connections of every cell.",
    f"The constraints ({named('sdc')}) are plain SDC in ps and fF, "
    f"{sdc_scope()}. Each creates and propagates the clock. Sign-off counts the port "
    "budgets from the mean clock arrival at the block's registers, and the files count "
    "them from the clock pin of one register near that mean (-reference_pin). The "
    "header of each file names the pin and gives its arrival at each corner.",
]
if changed_masks:
    paragraphs.insert(1,
        f"Release {arguments.release} is a change of release {arguments.base_release} in metal only. "
        f"The masks {', '.join(changed_masks)} differ from release {arguments.base_release}, and "
        f"every other mask is that of release {arguments.base_release} ({named('masks')}).")
spares = [source for kind, _, source, _ in arguments.file if kind == "spares"]
if spares and "used" in csv_columns(spares[0]):
    paragraphs.append(
        f"The spare cell list ({named('spares')}) gives every spare gate and flop with its "
        f"group, master and place, and its used column marks those that release "
        f"{arguments.release} wires into the logic. Every other spare gate has its inputs tied "
        "and its output open, and every other spare flop is clocked, on a scan chain and has "
        "its D tied, so a later metal-only change rewires only D and Q.")
elif spares:
    paragraphs.append(
        f"The spare cell list ({named('spares')}) gives every spare gate and flop with its "
        "group, master and place. Gate inputs are tied and outputs open; each spare flop "
        "is clocked, on a scan chain and has its D tied, so a metal-only change rewires "
        "only D and Q.")
title = f"{arguments.design} hand-off views"
with open(os.path.join(arguments.out, "README"), "w") as stream:
    stream.write(f"{title}\n{'=' * len(title)}\n")
    for paragraph in paragraphs:
        stream.write("\n" + textwrap.fill(paragraph, 78, break_on_hyphens=False) + "\n")

print(f"{arguments.out}: release {arguments.release}, {len(rows)} views, commit {commit[:12]}{' (dirty)' if changes else ''}, run {arguments.run_name}")
for name, count in memories:
    print(f"{name}: {count} references, empty")
print(f"filler cells: {physical['filler']}, tap cells: {physical['tap']}")
