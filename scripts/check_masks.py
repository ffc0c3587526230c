#!/usr/bin/env python3
# ============================================================================
# check_masks.py  Masks that differ between two GDS streams
# ============================================================================
#
# A metal-only change may touch M1 to M4 and the vias V1 to V3. Every layer
# from V4 up is frozen. Base layers are the device and local interconnect
# layers up to V0, and any layer that the kit's map does not name as a metal
# or a via. M1 also carries the cells' own pins, so it is counted as routing
# here, and the cells are held separately: every cell other than the top and
# the router's via cells must have the same shapes in both streams, and the
# top must place the same cells with the same transformations.

import argparse
import csv
import os
import re
import sys
import time
from collections import Counter

import klayout.db as db

OPEN_LEVELS = (2, 8)        # M1 to M4 with V1 to V3
FROZEN_FROM = 9             # V4
VIA_CELL = re.compile(r"VIA_")


# ----------------------------------------------------------------------------
# Layer names and stack order from the kit's layer map
# ----------------------------------------------------------------------------
def read_layer_names(lyt):
    with open(lyt) as handle:
        text = handle.read()
    names = {}
    for name, layer, datatype in re.findall(r"'([MV]\d+)\s*:\s*(\d+)/(\d+)'", text):
        if int(datatype) == 0:
            names[int(layer)] = name
    return names


def read_base_names(lyp):
    names = {}
    if os.path.isfile(lyp):
        with open(lyp) as handle:
            for layer, name in re.findall(r"<name>(\d+)\s*/\s*0\s+(\S+) drawing</name>", handle.read()):
                names[int(layer)] = name
    return names


def level(name):
    number = int(name[1:])
    return 2 * number if name[0] == "M" else 2 * number + 1


def layer_class(layer, names):
    name = names.get(layer)
    if name is None or level(name) < OPEN_LEVELS[0]:
        return "base"
    if level(name) >= FROZEN_FROM:
        return "frozen"
    return "open"


# ----------------------------------------------------------------------------
# Cells and placements
# ----------------------------------------------------------------------------
def placements(layout):
    top = layout.top_cell()
    found = Counter()
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if VIA_CELL.match(name):
            continue
        if instance.is_regular_array():
            found[(name, str(instance.trans), instance.na, instance.nb)] += 1
        else:
            found[(name, str(instance.trans))] += 1
    return found


def cell_shapes(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(cell.shapes(index))
        texts = sorted(f"{text.string}@{text.x},{text.y}"
                       for text in db.Texts(cell.shapes(index)).each())
        if not region.is_empty() or texts:
            shapes[(info.layer, info.datatype)] = (region, texts)
    return shapes


def compare_cells(base, eco):
    problems = []
    base_cells = {cell.name: cell for cell in base.each_cell()
                  if cell.cell_index() != base.top_cell().cell_index() and not VIA_CELL.match(cell.name)}
    eco_cells = {cell.name: cell for cell in eco.each_cell()
                 if cell.cell_index() != eco.top_cell().cell_index() and not VIA_CELL.match(cell.name)}
    for name in sorted(set(base_cells) ^ set(eco_cells)):
        problems.append(f"cell {name} only in the {'base' if name in base_cells else 'changed'} stream")
    for name in sorted(set(base_cells) & set(eco_cells)):
        base_shapes = cell_shapes(base, base_cells[name])
        eco_shapes = cell_shapes(eco, eco_cells[name])
        for key in sorted(set(base_shapes) | set(eco_shapes)):
            region_a, texts_a = base_shapes.get(key, (db.Region(), []))
            region_b, texts_b = eco_shapes.get(key, (db.Region(), []))
            if not (region_a ^ region_b).is_empty() or texts_a != texts_b:
                problems.append(f"cell {name} differs on {key[0]}/{key[1]}")
        children_a = sorted((base.cell(i.cell_index).name, str(i.trans)) for i in base_cells[name].each_inst())
        children_b = sorted((eco.cell(i.cell_index).name, str(i.trans)) for i in eco_cells[name].each_inst())
        if children_a != children_b:
            problems.append(f"cell {name} places other cells")

    base_places = placements(base)
    eco_places = placements(eco)
    if not base_places:
        problems.append("no cell placed in the base stream")
    lost = base_places - eco_places
    gained = eco_places - base_places
    for label, items in (("missing from", lost), ("added to", gained)):
        if items:
            sample = ", ".join(f"{key[0]} {key[1]}" for key in list(items)[:3])
            problems.append(f"{sum(items.values())} placements {label} the changed stream (such as {sample})")
    return problems, sum(base_places.values())


# ----------------------------------------------------------------------------
# Flat XOR of one layer, in tiles
# ----------------------------------------------------------------------------
def drawn_outside_cells(layout, key):
    index = layout.find_layer(*key)
    if index is None:
        return False
    return any(not cell.shapes(index).is_empty() for cell in layout.each_cell()
               if cell.cell_index() == layout.top_cell().cell_index() or VIA_CELL.match(cell.name))


def xor_layer(base, eco, key, threads, tile_um):
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.tile_size(tile_um, tile_um)
    processor.dbu = base.dbu
    processor.input("a", base, base.top_cell().cell_index(), base.layer(*key))
    processor.input("b", eco, eco.top_cell().cell_index(), eco.layer(*key))
    difference = db.Region()
    processor.output("o", difference)
    processor.queue("_output(o, _tile ? (a ^ b) & _tile : a ^ b, false)")
    processor.execute(f"XOR {key[0]}/{key[1]}")
    return difference


def layer_texts(layout, key):
    iterator = layout.top_cell().begin_shapes_rec(layout.layer(*key))
    iterator.shape_flags = db.Shapes.STexts
    found = Counter()
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        found[(text.string, text.x, text.y)] += 1
        iterator.next()
    return found


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base_gds")
    parser.add_argument("eco_gds")
    parser.add_argument("--lyt", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                      "platforms", "asap7", "KLayout", "asap7.lyt"))
    parser.add_argument("--list", required=True, help="mask list to write (CSV)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=20.0, help="XOR tile size in um")
    arguments = parser.parse_args()
    start = time.time()

    for path in (arguments.base_gds, arguments.eco_gds, arguments.lyt):
        if not os.path.isfile(path):
            print(f"FAIL cannot read {path}")
            sys.exit(1)
    names = read_layer_names(arguments.lyt)
    if not all(f"{kind}{number}" in names.values() for kind in "MV" for number in range(1, 9)):
        print(f"FAIL the layer map in {arguments.lyt} does not name M1 to M8 and V1 to V8")
        sys.exit(1)

    base = db.Layout()
    base.read(arguments.base_gds)
    eco = db.Layout()
    eco.read(arguments.eco_gds)
    failures = []
    if base.top_cell().name != eco.top_cell().name or abs(base.dbu - eco.dbu) > 1e-12:
        failures.append(f"top cell or unit differs: {base.top_cell().name} {base.dbu} "
                        f"against {eco.top_cell().name} {eco.dbu}")

    # Cells and their places
    problems, placed = compare_cells(base, eco)
    for problem in problems[:20]:
        print(f"FAIL {problem}")
    if problems:
        failures.append(f"{len(problems)} differences in cells or placements")
    else:
        print(f"PASS every cell and its {placed} placements the same ({time.time() - start:.0f} s)")

    # Every layer, flat
    keys = sorted({(layout.get_info(index).layer, layout.get_info(index).datatype)
                   for layout in (base, eco) for index in layout.layer_indexes()})
    with open(arguments.lyt) as handle:
        properties = re.search(r"<layer-properties_file>(.*?)</layer-properties_file>", handle.read())
    base_names = read_base_names(os.path.join(os.path.dirname(arguments.lyt), properties.group(1))) \
        if properties else {}
    rows = []
    for key in keys:
        # A layer drawn only inside the kit's cells cannot differ once every
        # cell and placement is the same, so the slow flat XOR is left out.
        if not problems and not drawn_outside_cells(base, key) and not drawn_outside_cells(eco, key):
            method = "cells"
            difference = db.Region()
        else:
            method = "xor"
            difference = xor_layer(base, eco, key, arguments.threads, arguments.tile)
        area = difference.area() * base.dbu ** 2
        texts_a = layer_texts(base, key)
        texts_b = layer_texts(eco, key)
        text_changes = sum(((texts_a - texts_b) + (texts_b - texts_a)).values())
        changed = not difference.is_empty() or text_changes > 0
        kind = layer_class(key[0], names)
        mask = names.get(key[0], base_names.get(key[0], f"{key[0]}"))
        where = ""
        if not difference.is_empty():
            box = difference.bbox().to_dtype(base.dbu)
            where = f"{box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}"
        rows.append([mask, key[0], key[1], kind, "yes" if changed else "no",
                     f"{area:.6f}", text_changes, method, where])
        if changed:
            print(f"{'FAIL' if kind != 'open' else 'NOTE'} {mask} ({key[0]}/{key[1]}, {kind}) changed: "
                  f"XOR area {area:.6f} um2 in {where or 'no shape'}, {text_changes} labels")
            if kind != "open":
                failures.append(f"{kind} layer {mask} {key[0]}/{key[1]} changed")
    if not rows:
        failures.append("no layer read")

    with open(arguments.list, "w", newline="") as handle:
        handle.write(f"# generated by scripts/check_masks.py from {arguments.base_gds} "
                     f"and {arguments.eco_gds}\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["mask", "gds_layer", "datatype", "class", "changed", "xor_area_um2",
                         "label_changes", "compared_by", "bbox_um"])
        writer.writerows(rows)

    changed_masks = sorted({row[0] for row in rows if row[4] == "yes"},
                           key=lambda mask: level(mask) if mask[0] in "MV" and mask[1:].isdigit() else -1)
    print(f"changed masks: {' '.join(changed_masks) or 'none'}; {len(rows)} layers compared, "
          f"list in {arguments.list}, {time.time() - start:.0f} s")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"MASK CHECK {'FAILED (%d)' % len(failures) if failures else 'PASSED'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
