# ============================================================================
# eco_clamp.tcl  Release 1.1 east clamp on the routed database
# ============================================================================

source [file dirname [info script]]/libraries.tcl
set start_dir  $::env(ECO_START)
set layout_dir $::env(LAYOUT_DIR)
set report_dir $::env(REPORT_DIR)
file mkdir $layout_dir $report_dir

read_corners {ss ff}
read_db $start_dir/final.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Egress data registers
# ----------------------------------------------------------------------------
# Bit 8m+k of the egress register holds bit k of component m (I and Q of
# four lanes). The clamp drives the D pin of each component's low bit.
set registers {}
foreach instance [$block getInsts] {
    if {[regexp {^u_egress\.data_q\\?\[(\d+)\\?\]} [$instance getName] -> bit]} {
        dict set registers $bit $instance
    }
}
if {[dict size $registers] != 64} {
    error "found [dict size $registers] egress data registers, not 64"
}

proc d_net {instance} {
    set net [[$instance findITerm D] getNet]
    if {$net eq "NULL"} { error "[$instance getName]/D is not connected" }
    return $net
}

# ----------------------------------------------------------------------------
# Paths into the egress register before the change
# ----------------------------------------------------------------------------
# The output rotator's result registers feed the egress register through the
# leave gate alone, so this path has the slack that the clamp spends.
proc egress_paths {title} {
    global report_dir
    set from [get_pins u_rot_out.out_data*/CLK]
    set to   [get_pins u_egress.data_q*/D]
    set setup [find_timing_paths -from $from -to $to -path_delay max -corner ss -group_path_count 1]
    set hold  [find_timing_paths -from $from -to $to -path_delay min -corner ff -group_path_count 1]
    set setup_ps [get_property $setup slack]
    set hold_ps  [get_property $hold slack]
    puts [format "%s: rotator to egress setup %.1f ps at SS, hold %.1f ps at FF" $title $setup_ps $hold_ps]
    set name [string map {" " _} $title]
    report_checks -from $from -to $to -path_delay max -corner ss -digits 1 -fields {fanout cap slew} \
        > $report_dir/eco_${name}_setup.rpt
    report_checks -from $from -to $to -path_delay min -corner ff -digits 1 -fields {fanout cap slew} \
        > $report_dir/eco_${name}_hold.rpt
    return [list $setup_ps $hold_ps]
}

foreach corner {ss ff} {
    read_spef -corner $corner $start_dir/final.spef
}
set before [egress_paths "before"]

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------
# Fill is taken out for the new cells and put back after routing. Every other
# cell keeps its master, place and orientation, which is checked at the end.
remove_fillers

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    return [lsort $pins]
}

set start_pins {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set start_pins [$net getName] [net_pins $net]
}
set start_cells {}
foreach instance [$block getInsts] {
    dict set start_cells [$instance getName] \
        [list [[$instance getMaster] getName] {*}[$instance getLocation] [$instance getOrient]]
}

# ----------------------------------------------------------------------------
# Clamp logic
# ----------------------------------------------------------------------------
# low' = low | (high & ~|middle): 0x80 loads as 0x81, every other value as
# before. Two NOR3 gates test the six middle bits and an AO31 merges them
# with the sign and the low bit.
set nor_master [$db findMaster NOR3x1_ASAP7_75t_R]
set ao_master  [$db findMaster AO31x2_ASAP7_75t_R]
set added {}

proc add_cell {master name location} {
    global block added
    set instance [odb::dbInst_create $block $master $name]
    $instance setLocation {*}$location
    $instance setOrient R0
    $instance setPlacementStatus PLACED
    lappend added $instance
    return $instance
}

proc add_net {name} {
    global block
    return [odb::dbNet_create $block $name]
}

proc connect {instance pin net} {
    [$instance findITerm $pin] connect $net
}

for {set component 0} {$component < 8} {incr component} {
    set low_bit  [expr {8 * $component}]
    set low      [dict get $registers $low_bit]
    set location [$low getLocation]
    set bits {}
    for {set k 0} {$k < 8} {incr k} {
        lappend bits [d_net [dict get $registers [expr {$low_bit + $k}]]]
    }

    set prefix   eco_east_clamp_$component
    set upper    [add_cell $nor_master ${prefix}_upper $location]
    set lower    [add_cell $nor_master ${prefix}_lower $location]
    set merge    [add_cell $ao_master  ${prefix}_merge $location]
    set upper_zero [add_net ${prefix}_upper_zero]
    set lower_zero [add_net ${prefix}_lower_zero]
    set clamped    [add_net ${prefix}_low]

    connect $upper A [lindex $bits 6]
    connect $upper B [lindex $bits 5]
    connect $upper C [lindex $bits 4]
    connect $upper Y $upper_zero
    connect $lower A [lindex $bits 3]
    connect $lower B [lindex $bits 2]
    connect $lower C [lindex $bits 1]
    connect $lower Y $lower_zero
    connect $merge A1 [lindex $bits 7]
    connect $merge A2 $upper_zero
    connect $merge A3 $lower_zero
    connect $merge B  [lindex $bits 0]
    connect $merge Y  $clamped

    [$low findITerm D] disconnect
    connect $low D $clamped
}
global_connect
puts "ECO cells added: [llength $added]"

# ----------------------------------------------------------------------------
# Legal places for the new cells
# ----------------------------------------------------------------------------
set locked {}
foreach instance [$block getInsts] {
    if {$instance in $added} continue
    if {[$instance getPlacementStatus] ne "PLACED"} continue
    $instance setPlacementStatus LOCKED
    lappend locked $instance
}
detailed_placement
foreach instance $locked { $instance setPlacementStatus PLACED }
check_placement -verbose

foreach instance $added {
    puts [format "ECO cell %-28s %-20s at %8.3f %8.3f" [$instance getName] \
        [[$instance getMaster] getName] \
        {*}[lmap value [$instance getLocation] { expr {$value / double([$block getDbUnitsPerMicron])} }]]
}

# ----------------------------------------------------------------------------
# Incremental route of the new and touched nets
# ----------------------------------------------------------------------------
global_route -start_incremental
set touched 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [net_pins $net]} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr touched
}
puts "ECO nets to route: $touched"
global_route -end_incremental

detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer    M7 \
    -output_drc           $report_dir/eco_drc.rpt \
    -verbose              1

# A rerouted net can break an antenna rule again
set antenna_nets [check_antennas -report_file $report_dir/eco_antenna.rpt]
if {$antenna_nets > 0} {
    repair_antennas
    detailed_route \
        -bottom_routing_layer M2 \
        -top_routing_layer    M7 \
        -output_drc           $report_dir/eco_drc_antenna.rpt \
        -verbose              1
}

filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
puts "wiring faults: [check_wiring]"

# ----------------------------------------------------------------------------
# Frozen cells
# ----------------------------------------------------------------------------
set moved 0
set resized 0
set removed 0
dict for {name start} $start_cells {
    set instance [$block findInst $name]
    if {$instance eq "NULL"} {
        puts "ECO removed $name"
        incr removed
        continue
    }
    set now [list [[$instance getMaster] getName] {*}[$instance getLocation] [$instance getOrient]]
    if {[lindex $now 0] ne [lindex $start 0]} {
        puts "ECO resized $name [lindex $start 0] -> [lindex $now 0]"
        incr resized
    } elseif {$now ne $start} {
        puts "ECO moved $name $start -> $now"
        incr moved
    }
}
puts "ECO start cells moved $moved, resized $resized, removed $removed"
if {$moved || $resized || $removed} {
    error "the ECO changed cells of the start database"
}

# ----------------------------------------------------------------------------
# Database, parasitics and the paths after the change
# ----------------------------------------------------------------------------
# Database, DEF and netlist go out before extraction, which drops the
# router's patches from the database.
write_db      $layout_dir/final.odb
write_def     $layout_dir/final.def
write_verilog $layout_dir/final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/final.spef
foreach corner {ss ff} {
    read_spef -corner $corner $layout_dir/final.spef
}
set after [egress_paths "after"]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

set summary [open $report_dir/eco_summary.txt w]
puts $summary "cells_added    [llength $added]"
puts $summary "cells_moved    $moved"
puts $summary "cells_resized  $resized"
puts $summary "cells_removed  $removed"
puts $summary "nets_routed    $touched"
puts $summary [format "egress_setup_ss_ps  %.1f %.1f" [lindex $before 0] [lindex $after 0]]
puts $summary [format "egress_hold_ff_ps   %.1f %.1f" [lindex $before 1] [lindex $after 1]]
close $summary
