# ============================================================================
# pelmo_cpe_1200_eco.toml  Sign-off configuration of the release 2.1 block
# ============================================================================

include = "signoff/pelmo_cpe_1200.limits.toml"
design  = "designs/pelmo_cpe_1200_eco.json"
patience = 3

# The build folder, so that a trial layout can be judged with -D base=...
[vars]
base = "build/pelmo_cpe_1200_eco"

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------
# The synthesized netlist is the release 2.1 RTL's at 0.8333 ns, which
# equivalence compares with the metal-only ECO's routed netlist.
[files]
synth = "$base/synth/pelmo_cpe.v"
def   = "$base/layout/final.def"
gds   = "$base/layout/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/pelmo_cpe_1200.func.sdc"]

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
# Frozen release 2.0 layout
# ----------------------------------------------------------------------------
# The status bit is wired from spare gates and one spare flop on M1 to M4
# and the vias V1 to V3. Every cell stays where it was, and V4 and every
# layer above it stay as signed off, so the clock tree and the M7 bands do
# too.
[frozen]
start  = "build/pelmo_cpe_1200/layout/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "release 2.1 is a metal-only ECO on the routed release 2.0 database"

# ----------------------------------------------------------------------------
# Targets of the ECO
# ----------------------------------------------------------------------------
# Spare cells are rewired in place, so no cell is added, removed, moved or
# resized.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The plan's count of changed nets (eco21/status_plan.txt): 32 new nets, 35
# tapped nets that gain a branch, 3 old D nets that lose their load and 15 tie
# nets that lose spare inputs. A moved neighbour would exceed it.
[[goal]]
figure = "nets_rerouted"
max    = 85

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
# No drawn mutant is sure to land in the east clamp or the status bit, so
# both are planted by hand. They patch the copy that make eco21-source
# wrote, which the run copies with the build folder.
[[fault]]
name  = "east_clamp_removed"
patch = "tests/faults/east_clamp_removed_21.patch"
fails = "bench"

[[fault]]
name  = "east_status_unset"
patch = "tests/faults/east_status_unset.patch"
fails = "bench"
