# ============================================================================
# place.tcl  Port and clock buffers, placement and timing repair
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $block_lef
read_pair_corners
read_db $layout_dir/2_pdn.odb
read_sdc $::env(PAIR_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# The scan enable is a constant in each mode, which buffer_ports leaves out
insert_buffer -buffer_cell $port_buffer -net w_scan_en \
    -buffer_name w_scan_en_buffer -net_name w_scan_en_buffered

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
global_placement -density $place_density -skip_io

# ----------------------------------------------------------------------------
# Clock buffer
# ----------------------------------------------------------------------------
# One strong buffer at the clk port drives both copies. The port lies
# halfway between the copies' clk pins, so the two branches have the same
# length. A buffer beside each pin was tried first: the port's driver then
# had both 56 um branches to charge, and the insertion came out near 74 ps
# at SS against some 40 ps here, which the outputs' budgets can't spare.
set port [$block findBTerm clk]
set port_box [[lindex [$port getBPins] 0] getBBox]
set x [expr {double([$port_box xMax]) / $dbu + 1.0}]
set y [expr {double([$port_box yMin] + [$port_box yMax]) / 2 / $dbu}]
insert_buffer -buffer_cell $clock_buffer -net clk -location [list $x $y] \
    -buffer_name clock_buffer -net_name clk_copies
puts [format "PLACE clock buffer at %.3f %.3f" $x $y]

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# The ports' budgets follow the clock once it is built, so the constraints
# are read again with propagated clocks.
set ::clock_tree_built 1
read_sdc $::env(PAIR_SDC)
time_ports_from_registers
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

set counts [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} {
        continue
    }
    dict incr counts $master
}
puts "PLACE cells [tcl::mathop::+ {*}[dict values $counts]]: $counts"

write_db  $layout_dir/3_place.odb
write_def $layout_dir/3_place.def
