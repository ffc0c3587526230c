# ============================================================================
# check_floorplan.tcl  Placed design against floorplan and scan targets
# ============================================================================
# Reads the flow's settings, the DEF after the scan swap and the placed DEF.
# Every failed rule is printed, and the script exits 1 if there is one.

source [file join [file dirname [info script]] .. flow settings.tcl]

set failures 0
proc check {condition message} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "ok    $message"
    } else {
        puts "FAIL  $message"
        incr ::failures
    }
}

foreach file [list $::env(CHECK_SWAP_DEF) $::env(CHECK_PLACED_DEF)] {
    if {![file readable $file]} {
        puts "FAIL  $file cannot be read"
        exit 1
    }
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(CHECK_PLACED_DEF)

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_width  [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

proc area_um2 {master} {
    expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

# ----------------------------------------------------------------------------
# Outline and utilization after the scan swap
# ----------------------------------------------------------------------------
check {abs($die_width / $die_height - $die_aspect) <= 0.005} \
    [format "die %.3f x %.3f um, aspect %.4f (target %.3f)" $die_width $die_height [expr {$die_width / $die_height}] $die_aspect]
lassign $frozen_die frozen_width frozen_height
check {abs($die_width - $frozen_width) < 0.001 && abs($die_height - $frozen_height) < 0.001} \
    [format "die is the outline fixed at RTL freeze, %.3f x %.3f um" $frozen_width $frozen_height]

set used 0.0
set plain_flops 0
set scan_flops 0
set components 0
set stream [open $::env(CHECK_SWAP_DEF)]
set in_components 0
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*COMPONENTS\s} $line]} {
        set in_components 1
    } elseif {[regexp {^\s*END COMPONENTS} $line]} {
        set in_components 0
    }
    if {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master_name]} {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            continue
        }
        incr components
        set used [expr {$used + [area_um2 $master]}]
        if {[string match DFFHQN* $master_name]} {
            incr plain_flops
        } elseif {[string match SDFHx1* $master_name]} {
            incr scan_flops
        }
    }
}
close $stream
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {$used / $core_area}]
check {$components > 0} "$components components read after the scan swap"
set spare_cells 0
set spare_area  0.0
foreach inst [$block getInsts] {
    if {[string match $spare_prefix* [$inst getName]]} {
        incr spare_cells
        set spare_area [expr {$spare_area + [area_um2 [$inst getMaster]]}]
    }
}
set with_spares [expr {($used + $spare_area) / $core_area}]
if {[info exists ::env(CHECK_UTILIZATION_MAX)] && $::env(CHECK_UTILIZATION_MAX) ne ""} {
    # A faster grade keeps the frozen outline, so its utilization is an outcome held only to a maximum
    set utilization_max $::env(CHECK_UTILIZATION_MAX)
    check {$utilization <= $utilization_max} \
        [format "utilization after the scan swap %.2f%% (at most %.1f%%)" [expr {100 * $utilization}] [expr {100 * $utilization_max}]]
    check {$with_spares <= $utilization_max} \
        [format "utilization with %d spare cells %.2f%% (at most %.1f%%)" $spare_cells [expr {100 * $with_spares}] [expr {100 * $utilization_max}]]
} else {
    # The outline was sized to the target at RTL freeze. Cells that a later fix
    # adds raise the utilization of the fixed outline, by at most one point.
    check {$utilization >= $target_utilization - 0.005 && $utilization <= $target_utilization + 0.010} \
        [format "utilization after the scan swap %.2f%% (target %.1f%%, at most one point above)" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
}
check {$plain_flops == 0 && $scan_flops > 0} "$scan_flops flops swapped to SDFHx1, $plain_flops plain flops left"

# ----------------------------------------------------------------------------
# Macros: edge, orientation, pin side, order, grid and keep-outs
# ----------------------------------------------------------------------------
set grid_step [expr {round([$tech getManufacturingGrid])}]
set macro_x [dict create]
set halos {}
foreach entry $macro_plan {
    lassign $entry master_name pattern edge x_share pin_side
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    check {[llength $found] == 1} "one $master_name matches $pattern"
    if {[llength $found] != 1} {
        continue
    }
    set inst [lindex $found 0]
    set box  [$inst getBBox]
    set name [$inst getName]
    dict set macro_x $pattern [$box xMin]
    if {$edge eq "south"} {
        set gap [expr {[$box yMin] - [$core yMin]}]
    } else {
        set gap [expr {[$core yMax] - [$box yMax]}]
    }
    check {$gap >= 0 && $gap < 0.048 * $dbu} "$name flush with the $edge core edge (gap [expr {double($gap) / $dbu}] um)"

    set orient [dict get {south,west R0 south,east MY north,west MX north,east R180} $edge,$pin_side]
    check {[$inst getOrient] eq $orient} "$name orientation [$inst getOrient] (plan $orient)"

    set west_pins 0
    set east_pins 0
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin_box [$term getBBox]
        if {[$pin_box xMin] == [$box xMin]} {
            incr west_pins
        } elseif {[$pin_box xMax] == [$box xMax]} {
            incr east_pins
        }
    }
    set facing [expr {$west_pins > $east_pins ? "west" : "east"}]
    check {$facing eq $pin_side && ($west_pins == 0 || $east_pins == 0)} "$name pins face $facing (plan $pin_side)"
    check {[$box xMin] % $grid_step == 0 && [$box yMin] % $grid_step == 0} "$name on the manufacturing grid"
    check {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]} "$name inside the core"
    set halo [expr {round($macro_halo * $dbu)}]
    lappend halos [list $name [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
if {[dict size $macro_x] == 4} {
    check {[dict get $macro_x *hold_pilot*] < [dict get $macro_x *hold_ml1*] && [dict get $macro_x *hold_ml1*] < [dict get $macro_x *hold_ml2*]} \
        "buffers west to east in data-flow order"
    check {[dict get $macro_x *pattern*] < [$core xMin] + 0.25 * [$core dx]} "pattern table in the west quarter"
}

set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    set box [$inst getBBox]
    foreach halo $halos {
        lassign $halo name x1 y1 x2 y2
        if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
            incr intruders
            if {$intruders <= 5} {
                puts "      [$inst getName] inside the keep-out of $name"
            }
        }
    }
}
check {$intruders == 0} "no cell in a macro keep-out of $macro_halo um ($intruders found)"

# ----------------------------------------------------------------------------
# Pin sides and layers
# ----------------------------------------------------------------------------
set band_boxes {}
foreach centre $band_centres {
    lappend band_boxes [list [expr {($centre - $band_width_share / 2.0) * $die_width}] [expr {($centre + $band_width_share / 2.0) * $die_width}]]
}
set wrong_side {}
set in_bands {}
set bus_y {}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [$term getBPins]
    if {![llength $pins]} {
        lappend wrong_side "$name (unplaced)"
        continue
    }
    set box   [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    switch -glob -- $name {
        w_* - clk - rst_n {
            set ok [expr {[$box xMin] == [$die xMin] && $layer in $west_east_layers}]
            lappend bus_y $y
        }
        e_* {
            set ok [expr {[$box xMax] == [$die xMax] && $layer in $west_east_layers}]
            lappend bus_y $y
        }
        n_* {
            set ok [expr {[$box yMax] == [$die yMax] && $layer eq $north_south_layer}]
        }
        s_* {
            set ok [expr {[$box yMin] == [$die yMin] && $layer eq $north_south_layer}]
        }
        default {
            set ok 0
        }
    }
    if {!$ok} {
        lappend wrong_side "$name ($layer at [format %.3f,%.3f $x $y])"
    }
    if {[string match {[ns]_*} $name]} {
        foreach band $band_boxes {
            if {$x > [lindex $band 0] && $x < [lindex $band 1]} {
                lappend in_bands $name
            }
        }
    }
}
check {![llength $wrong_side]} "every pin on its edge and layer [lrange $wrong_side 0 5]"
check {![llength $in_bands]} "no north or south pin in an M7 band [lrange $in_bands 0 5]"
set bus_low  [tcl::mathfunc::min {*}$bus_y]
set bus_high [tcl::mathfunc::max {*}$bus_y]
set middle   [expr {$die_height / 2.0}]
check {$bus_low > $middle - 0.2 * $die_height && $bus_high < $middle + 0.2 * $die_height} \
    [format "west and east buses in one band around mid-height (%.2f to %.2f um)" $bus_low $bus_high]

# ----------------------------------------------------------------------------
# M7 bands and routing layers
# ----------------------------------------------------------------------------
foreach band $band_boxes {
    lassign $band left right
    foreach layer_name $band_layers {
        set covered 0
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[[$box getTechLayer] getName] eq $layer_name
                && [$box xMin] <= round($left * $dbu) + 1 && [$box xMax] >= round($right * $dbu) - 1
                && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
                set covered 1
            }
        }
        check $covered [format "%s blocked over the band %.3f to %.3f um" $layer_name $left $right]
    }
}

set band_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$box getTechLayer] getName]]
            }
            if {"M7" ni $layers} {
                continue
            }
            foreach band $band_boxes {
                if {[$box xMax] > round([lindex $band 0] * $dbu) && [$box xMin] < round([lindex $band 1] * $dbu)} {
                    incr band_shapes
                }
            }
        }
    }
}
check {$band_shapes == 0} "no M7 wire or via of the grid in a band ($band_shapes found)"

set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
foreach {kind range} [list signal $signal_layers clock $clock_layers] {
    lassign [split $range -] low high
    check {[lsearch $layer_order $low] >= 0 && [lsearch $layer_order $high] >= 0 && [lsearch $layer_order $high] <= [lsearch $layer_order M7]} \
        "$kind routing on $range, within M1 to M7"
}
set m9_pins 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net ne "NULL"} {
        foreach term [$net getBTerms] {
            foreach pin [$term getBPins] {
                foreach box [$pin getBoxes] {
                    if {[[$box getTechLayer] getName] eq "M9"} {
                        incr m9_pins
                    }
                }
            }
        }
    }
}
check {$m9_pins > 0} "supply pins on M9 ($m9_pins shapes)"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# A chain is followed from n_scan_in[k] through SI and QN, across buffers
# and inverters that repair may have put on the way, to s_scan_out[k].
proc repeater_output {inst} {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
        return ""
    }
    set inputs 0
    set output ""
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
            incr inputs
        } elseif {[$term isOutputSignal]} {
            set output $term
        }
    }
    return [expr {$inputs == 1 && $output ne "" ? $output : ""}]
}

proc scan_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach term [$current getITerms] {
            set inst   [$term getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$term getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[$term isInputSignal] && [set output [repeater_output $inst]] ne ""} {
                lappend nets [$output getNet]
            }
        }
        foreach term [$current getBTerms] {
            if {[string match s_scan_out* [$term getName]]} {
                lappend found [list port [$term getName]]
            }
        }
    }
    return $found
}

set lengths {}
set chained [dict create]
set chain_errors 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set term [$block findBTerm "n_scan_in\[$chain\]"]
    set net  [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
    set length 0
    set ys {}
    set end ""
    while {$net ne "NULL"} {
        set loads [scan_loads $net]
        set flops [lsearch -all -inline -index 0 $loads flop]
        set ports [lsearch -all -inline -index 0 $loads port]
        if {[llength $flops] + [llength $ports] != 1} {
            puts "      chain $chain: [llength $flops] scan inputs and [llength $ports] scan outputs on [$net getName]"
            incr chain_errors
            break
        }
        if {[llength $ports]} {
            set end [lindex $ports 0 1]
            break
        }
        set inst [lindex $flops 0 1]
        if {[dict exists $chained [$inst getName]]} {
            puts "      chain $chain: [$inst getName] met twice"
            incr chain_errors
            break
        }
        dict set chained [$inst getName] $chain
        lappend ys [lindex [$inst getLocation] 1]
        incr length
        set net [[$inst findITerm QN] getNet]
    }
    lappend lengths $length
    check {$end eq "s_scan_out\[$chain\]"} "chain $chain: $length flops from n_scan_in\[$chain\] to [expr {$end eq "" ? "nowhere" : $end}]"
    if {$length >= 10} {
        set tenth [expr {$length / 10}]
        set head [expr {[tcl::mathop::+ {*}[lrange $ys 0 $tenth-1]] / $tenth}]
        set tail [expr {[tcl::mathop::+ {*}[lrange $ys end-[expr {$tenth - 1}] end]] / $tenth}]
        check {$head > $tail} "chain $chain runs from north to south"
    }
}
set all_flops 0
set enable_errors 0
set scan_enable [[$block findBTerm w_scan_en] getNet]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    incr all_flops
    set net [[$inst findITerm SE] getNet]
    while {$net ne "NULL" && $net ne $scan_enable} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "" || [repeater_output $driver] eq ""} {
            set net "NULL"
            break
        }
        foreach term [$driver getITerms] {
            if {[$term isInputSignal]} {
                set net [$term getNet]
            }
        }
    }
    if {$net eq "NULL"} {
        incr enable_errors
    }
}
check {$chain_errors == 0} "chains are simple paths"
check {[llength $lengths] == $scan_chains && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1} \
    "$scan_chains balanced chains (lengths $lengths)"
set spare_flops 0
set chained_spares 0
foreach inst [$block getInsts] {
    if {[string match $spare_prefix* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
        incr spare_flops
        if {[dict exists $chained [$inst getName]]} {
            incr chained_spares
        }
    }
}
check {[dict size $chained] == $all_flops} "every scan flop on a chain ([dict size $chained] of $all_flops)"
check {$chained_spares == $spare_flops} "every spare flop on a chain ($chained_spares of $spare_flops, included above)"
check {$enable_errors == 0} "every SE pin driven from w_scan_en through repeaters ($enable_errors not)"

puts [expr {$failures ? "FLOORPLAN CHECK FAILED ($failures)" : "FLOORPLAN CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
