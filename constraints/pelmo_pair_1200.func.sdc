# ============================================================================
# pelmo_pair_1200.func.sdc  Functional mode of two 1.2 GHz copies
# ============================================================================
# Units are ps and fF. The copies are timed from their own views, so every
# path inside a copy is in its Liberty arcs.

# ----------------------------------------------------------------------------
# Clock clk, shared by both copies and the ring
# ----------------------------------------------------------------------------
create_clock -name clk -period 833.3 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# Scan enable held low: each copy's clock gates pass their functional
# enable and its scan muxes select functional data.
set_case_analysis 0 [get_ports w_scan_en]

# ----------------------------------------------------------------------------
# Drive and load at the column's neighbours
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The memories inside each copy have a typical view only. Their instances
# appear only where both copies are timed flat from their netlists, and get
# the copy's own 10% derate there.
set memories [get_lib_cells -quiet {*/fakeregfile_64x64 */fakeram7_256x32}]
if {[llength $memories]} {
    set_timing_derate -early 0.90 -cell_delay $memories
    set_timing_derate -late  1.10 -cell_delay $memories
    set_timing_derate -early 1.10 -cell_check $memories
    set_timing_derate -late  1.10 -cell_check $memories
}

# ----------------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the registers
# ----------------------------------------------------------------------------
# The pair has no register of its own and the arrival procedure leaves the copies out
# as macros, so outside is plain -clock clk: every budget counts from the
# clock's edge at the clk port, some 200 ps ahead of the copies' registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# West edges: symbols of both copies, shared reset and scan enable
set west_inputs [get_ports {w0_* w1_* w_scan_en rst_n}]
set_input_delay {*}$outside -min 0   $west_inputs
set_input_delay {*}$outside -max 355 $west_inputs

# East edges: derotated symbols of both copies
set east_outputs [get_ports {e0_* e1_*}]
set_output_delay {*}$outside -min 0   $east_outputs
set_output_delay {*}$outside -max 400 $east_outputs

# North edge of copy 0: ring and scan from the copy above
set north_inputs [get_ports n_*]
set_input_delay {*}$outside -min 0   $north_inputs
set_input_delay {*}$outside -max 320 $north_inputs

# South edge of copy 1: ring and scan to the copy below
set south_outputs [get_ports s_*]
set_output_delay {*}$outside -min 0   $south_outputs
set_output_delay {*}$outside -max 320 $south_outputs
