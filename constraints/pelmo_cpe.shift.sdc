# ============================================================================
# pelmo_cpe.shift.sdc  Scan shift mode constraints, units ps and fF
# ============================================================================

# ----------------------------------------------------------------------------
# Clock clk, 100 MHz shift
# ----------------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# Scan enable held high: every clock gate is open and the chains shift.
set_case_analysis 1 [get_ports w_scan_en]

# ----------------------------------------------------------------------------
# Drive and load between abutted copies
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The memories have a typical view only, so their delays are derated 10%
# both ways and their setup and hold checks lengthened by 10%.
set memories [get_lib_cells -quiet {*/fakeregfile_64x64 */fakeram7_256x32}]
if {[llength $memories]} {
    set_timing_derate -early 0.90 -cell_delay $memories
    set_timing_derate -late  1.10 -cell_delay $memories
    set_timing_derate -early 1.10 -cell_check $memories
    set_timing_derate -late  1.10 -cell_check $memories
}

# ----------------------------------------------------------------------------
# Port budgets, half the period outside every port
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0    $inputs
set_input_delay {*}$outside -max 5000 $inputs

set_output_delay {*}$outside -min 0    [all_outputs]
set_output_delay {*}$outside -max 5000 [all_outputs]
