#!/usr/bin/env python3
# ============================================================================
# check_pair_pads.py  Pair M4.W.3 markers against lone memory pads
# ============================================================================
# Run with KLayout's Python module from the project root:
#   python3 scripts/check_pair_pads.py GDS VIOLATIONS LEF_DIR
# The block's memory grid lands a 0.408 x 0.096 um M4 pad on each M4 supply
# bar of its memories. The memories have no layout, so in the pair's GDS each
# pad stands alone and breaks M4.W.3 at both vertical edges. The block's own
# sign-off draws the memories' LEF pins and sees the pads merged into the
# bars. This check passes only if every pad lies on a bar of its memory's LEF
# and every M4.W.3 marker is an edge of such a pad. Exits 1 otherwise, and
# on any input that can't be read.

import os
import sys

import klayout.db as db

PAD_WIDTH  = 0.408
PAD_HEIGHT = 0.096
MEMORIES   = ("fakeram7_256x32", "fakeregfile_64x64")
M4         = (40, 0)
EPSILON    = 1e-4


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def supply_bars(lef_path):
    bars = []
    pin = layer = None
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "PIN":
                pin = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin in ("VDD", "VSS") and layer == "M4":
                x1, y1, x2, y2 = map(float, words[1:5])
                bars.append(db.DBox(x1, y1, x2, y2))
    return bars


def main():
    if len(sys.argv) != 4:
        fail("usage: check_pair_pads.py GDS VIOLATIONS LEF_DIR")
    gds, violations, lef_dir = sys.argv[1:]
    for path in (gds, violations):
        if not os.path.isfile(path):
            fail(f"{path} cannot be read")

    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    dbu = layout.dbu

    # Memory bars in the top cell's coordinates
    bars = []
    for name in MEMORIES:
        lef_path = os.path.join(lef_dir, name + ".lef")
        if not os.path.isfile(lef_path):
            fail(f"{lef_path} cannot be read")
        shapes = supply_bars(lef_path)
        if not shapes:
            fail(f"no M4 supply bar in {lef_path}")
        instances = top.begin_instances_rec()
        instances.targets = name
        count = 0
        while not instances.at_end():
            transform = instances.dtrans() * instances.inst_dtrans()
            bars += [box.transformed(transform).enlarged(EPSILON, EPSILON) for box in shapes]
            count += 1
            instances.next()
        print(f"INFO  {name}: {count} instances, {len(shapes)} supply bars each")

    # Lone landing pads
    m4 = layout.find_layer(*M4)
    if m4 is None:
        fail("the GDS has no M4 layer")
    merged = db.Region(top.begin_shapes_rec(m4)).merged()
    pads = []
    for polygon in merged.each():
        box = polygon.bbox().to_dtype(dbu)
        if abs(box.width() - PAD_WIDTH) < EPSILON and abs(box.height() - PAD_HEIGHT) < EPSILON:
            pads.append(box)
    stray = [pad for pad in pads if not any(bar.contains(pad.p1) and bar.contains(pad.p2) for bar in bars)]
    print(f"INFO  lone {PAD_WIDTH} x {PAD_HEIGHT} um M4 pads: {len(pads)}, off a memory bar: {len(stray)}")

    # Markers
    markers = []
    with open(violations) as report:
        for line in report:
            if line.startswith("M4.W.3 "):
                try:
                    markers.append(tuple(map(float, line.split()[1:5])))
                except ValueError:
                    fail(f"unparsed line in {violations}: {line.strip()}")
    explained = 0
    for x1, y1, x2, y2 in markers:
        for pad in pads:
            on_edge = abs(pad.left - x1) < EPSILON or abs(pad.right - x1) < EPSILON
            if on_edge and pad.bottom <= y1 + EPSILON and pad.top >= y2 - EPSILON:
                explained += 1
                break
    print(f"INFO  M4.W.3 markers: {len(markers)}, on a lone pad's edge: {explained}")

    if stray:
        fail(f"{len(stray)} pads lie off every memory bar, first at {stray[0]}")
    if explained != len(markers):
        fail(f"{len(markers) - explained} M4.W.3 markers are not a memory pad's edge")
    print("PASS  every M4.W.3 marker is an edge of a memory's landing pad")
    return 0


if __name__ == "__main__":
    sys.exit(main())
