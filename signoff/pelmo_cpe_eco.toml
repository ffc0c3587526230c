# ============================================================================
# pelmo_cpe_eco.toml  Sign-off configuration of the release 1.1 ECO block
# ============================================================================

include = "signoff/pelmo_cpe.limits.toml"
design  = "designs/pelmo_cpe_eco.json"
patience = 3

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------
# The synthesized netlist is the patched RTL's, which equivalence compares
# with the ECO's routed netlist.
[files]
synth = "build/pelmo_cpe_eco/synth/pelmo_cpe.v"
def   = "build/pelmo_cpe_eco/layout/final.def"
gds   = "build/pelmo_cpe_eco/layout/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/pelmo_cpe.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pelmo_cpe.shift.sdc"]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
# The kit ships a register file model with other pin names, so the project
# models it from the Liberty pins.
[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# The kit's pattern memory model ORs writes into the old word.
[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# ----------------------------------------------------------------------------
# Scan, inserted in the layout
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { w_scan_en = 0 }
ports  = ["n_scan_in*", "s_scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Frozen release 1.0 layout
# ----------------------------------------------------------------------------
# The clamp adds combinational cells in front of eight egress register D pins
# and routes the nets that they touch. Everything else stays as signed off.
[frozen]
start  = "build/pelmo_cpe/layout/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.1 is a functional ECO on the routed release 1.0 database"

# ----------------------------------------------------------------------------
# Targets of the ECO
# ----------------------------------------------------------------------------
# Each of the eight components gets two NOR3 gates and one AO31 gate, and
# eleven of its nets are routed again: the three new ones, the six middle
# bits' D nets that gain a NOR3 input, and the sign and low bits' D nets that
# gain the AO31. No cell of release 1.0 is moved, removed or resized.
[[goal]]
figure = "cells_added"
max    = 24

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 88

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
# No drawn mutant lands in the east clamp, so this one is planted by hand. It
# patches the copy that make eco-source wrote, which the run copies with the
# build folder.
[[fault]]
name  = "east_clamp_removed"
patch = "tests/faults/east_clamp_removed.patch"
fails = "bench"
