# ============================================================================
# pelmo_cpe_1200.toml  Sign-off configuration of the 1.2 GHz grade
# ============================================================================

include = "signoff/pelmo_cpe_1200.limits.toml"
design  = "designs/pelmo_cpe_1200.json"
patience = 3

# The build folder, so that a trial layout can be judged with -D base=...
[vars]
base = "build/pelmo_cpe_1200"

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------
# The synthesized netlist is the release 1.1 function's at 0.8333 ns, which
# equivalence compares with the routed netlist.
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
# Planted faults
# ----------------------------------------------------------------------------
# No drawn mutant lands in the east clamp, so this one is planted by hand. It
# patches the copy that make eco-source wrote, which the run copies with the
# build folder.
[[fault]]
name  = "east_clamp_removed"
patch = "tests/faults/east_clamp_removed.patch"
fails = "bench"
