# ============================================================================
# pelmo_cpe_1200.func.sdc  Functional mode of the 1.2 GHz grade, units ps and fF
# ============================================================================

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------
create_clock -name clk -period 833.3 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# The layout flow sets ::scan_enable_free, so that its repair also sees the
# shift paths of the scan chains and fixes their hold.
if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
    # Scan enable held low: the clock gates pass their functional enable
    # and the scan muxes added in the layout select functional data.
    set_case_analysis 0 [get_ports w_scan_en]
}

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
# Port budgets, from the mean clock arrival at the registers
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# West edge: symbols from the equalizer, reset and scan enable
set west_inputs [get_ports {w_* rst_n}]
set_input_delay {*}$outside -min 0   $west_inputs
set_input_delay {*}$outside -max 355 $west_inputs

# East edge: derotated symbols to the demapper
set east_outputs [get_ports e_*]
set_output_delay {*}$outside -min 0   $east_outputs
set_output_delay {*}$outside -max 400 $east_outputs

# North edge: ring and scan from the copy above
set north_inputs [get_ports n_*]
set_input_delay {*}$outside -min 0   $north_inputs
set_input_delay {*}$outside -max 320 $north_inputs

# South edge: ring and scan to the copy below
set south_outputs [get_ports s_*]
set_output_delay {*}$outside -min 0   $south_outputs
set_output_delay {*}$outside -max 320 $south_outputs
