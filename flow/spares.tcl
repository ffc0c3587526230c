# ============================================================================
# spares.tcl  Spare cell groups, fixed after the first placement
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Rows and blocked stretches
# ----------------------------------------------------------------------------
set row_spans [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
}
set row_low [tcl::mathfunc::min {*}[dict keys $row_spans]]
set blocked [dict create]

proc block_box {x1 y1 x2 y2} {
    set first [expr {max(0, ($y1 - $::row_low) / $::row_height)}]
    for {set y [expr {$::row_low + $first * $::row_height}]} {$y < $y2} {incr y $::row_height} {
        if {$y + $::row_height > $y1} {
            dict lappend ::blocked $y [list $x1 $x2]
        }
    }
}

# Orientation of the row at y if x1 to x2 lies on its sites and is free
proc free_orient {y x1 x2} {
    if {![dict exists $::row_spans $y]} {
        return ""
    }
    if {[dict exists $::blocked $y]} {
        foreach span [dict get $::blocked $y] {
            if {$x1 < [lindex $span 1] && $x2 > [lindex $span 0]} {
                return ""
            }
        }
    }
    foreach span [dict get $::row_spans $y] {
        lassign $span low high orient
        if {$x1 >= $low && $x2 <= $high && ($x1 - $low) % $::site_width == 0} {
            return $orient
        }
    }
    return ""
}

set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        block_box [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    } elseif {[$master getType] eq "CORE_WELLTAP" || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
        block_box [$box xMin] [$core yMin] [$box xMax] [$core yMax]
        lappend bands [list [$box xMin] [$box xMax]]
    }
}
if {![llength $bands]} {
    error "no M7 band obstruction found"
}

# ----------------------------------------------------------------------------
# Group contents in lines
# ----------------------------------------------------------------------------
# One line per row, filled widest cell first onto the shortest line
set contents [list [list $spare_flop flop] [list $spare_tie_low tie_low] [list $spare_tie_high tie_high]]
foreach {master_name count tie} $spare_gates {
    for {set copy 0} {$copy < $count} {incr copy} {
        lappend contents [list $master_name $tie]
    }
}
set sized {}
foreach entry $contents {
    set master [$db findMaster [lindex $entry 0]]
    if {$master eq "NULL"} {
        error "spare master [lindex $entry 0] not found"
    }
    lappend sized [list {*}$entry $master [$master getWidth]]
}
set lines [lrepeat $spare_group_rows {}]
set line_widths [lrepeat $spare_group_rows 0]
foreach entry [lsort -integer -decreasing -index 3 $sized] {
    set shortest [lsearch -exact $line_widths [tcl::mathfunc::min {*}$line_widths]]
    lset lines $shortest end+1 $entry
    lset line_widths $shortest [expr {[lindex $line_widths $shortest] + [lindex $entry 3]}]
}
set group_width  [tcl::mathfunc::max {*}$line_widths]
set group_height [expr {$spare_group_rows * $row_height}]

# Offsets from the planned spot, nearest first
set reach_sites [expr {int($spare_search * $dbu / $site_width)}]
set reach_rows  [expr {int($spare_search * $dbu / $row_height)}]
set offsets {}
for {set dx -$reach_sites} {$dx <= $reach_sites} {incr dx} {
    for {set dr -$reach_rows} {$dr <= $reach_rows} {incr dr} {
        set distance [expr {hypot($dx * $site_width, $dr * $row_height)}]
        if {$distance <= $spare_search * $dbu} {
            lappend offsets [list $dx $dr $distance]
        }
    }
}
set offsets [lsort -real -index 2 $offsets]

# ----------------------------------------------------------------------------
# Nets shared with the design
# ----------------------------------------------------------------------------
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm w_scan_en] getNet]
if {$clock_net eq "NULL" || $scan_enable eq "NULL"} {
    error "clk or w_scan_en has no net"
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
# The spare flop gets no dont_touch, so that the clock tree builder can move
# its clock pin onto a leaf net. Its QN net is made here, so the chain keeps
# the spare name there.
set columns {}
foreach band $bands {
    lappend columns [expr {[lindex $band 0] - $group_width / 2.0}] [expr {[lindex $band 1] + $group_width / 2.0}]
}
set columns [lsort -real $columns]
set group 0
set spare_cells 0
set spare_area 0.0
set largest_move 0.0
for {set row 0} {$row < $spare_rows} {incr row} {
    set centre_y [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $spare_rows}]
    foreach centre_x $columns {
        set x0 [expr {[$core xMin] + round(($centre_x - $group_width / 2.0 - [$core xMin]) / $site_width) * $site_width}]
        set r0 [expr {round(($centre_y - $group_height / 2.0 - $row_low) / $row_height)}]

        set spot {}
        foreach offset $offsets {
            lassign $offset dx dr distance
            set x1 [expr {$x0 + $dx * $site_width}]
            set x2 [expr {$x1 + $group_width}]
            set orients {}
            for {set line 0} {$line < $spare_group_rows} {incr line} {
                set y [expr {$row_low + ($r0 + $dr + $line) * $row_height}]
                set orient [free_orient $y $x1 $x2]
                if {$orient eq ""} {
                    break
                }
                lappend orients $orient
            }
            if {[llength $orients] == $spare_group_rows} {
                set spot [list $x1 [expr {$row_low + ($r0 + $dr) * $row_height}] $orients $distance]
                break
            }
        }
        if {$spot eq ""} {
            error [format "no room for spare group %d within %.1f um of %.3f %.3f" \
                $group $spare_search [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}]]
        }
        lassign $spot x1 y1 orients distance
        block_box $x1 $y1 [expr {$x1 + $group_width}] [expr {$y1 + $group_height}]
        set largest_move [expr {max($largest_move, $distance / $dbu)}]

        set name "$spare_prefix$group"
        set tie_nets [dict create]
        foreach level {low high} {
            dict set tie_nets $level [odb::dbNet_create $block "${name}_$level"]
        }

        set index 0
        for {set line 0} {$line < $spare_group_rows} {incr line} {
            set x $x1
            set y [expr {$y1 + $line * $row_height}]
            foreach entry [lindex $lines $line] {
                lassign $entry master_name role master width
                set inst [odb::dbInst_create $block $master "${name}_$index"]
                $inst setOrient [lindex $orients $line]
                $inst setLocation $x $y
                $inst setPlacementStatus FIRM
                switch -- $role {
                    flop {
                        [$inst findITerm D]   connect [dict get $tie_nets low]
                        [$inst findITerm CLK] connect $clock_net
                        [$inst findITerm SE]  connect $scan_enable
                        set qn_net [odb::dbNet_create $block "${name}_qn"]
                        [$inst findITerm QN]  connect $qn_net
                    }
                    tie_low - tie_high {
                        set level [string range $role 4 end]
                        foreach term [$inst getITerms] {
                            if {[$term isOutputSignal]} {
                                $term connect [dict get $tie_nets $level]
                            }
                        }
                        $inst setDoNotTouch 1
                    }
                    default {
                        foreach term [$inst getITerms] {
                            if {[$term isInputSignal]} {
                                $term connect [dict get $tie_nets $role]
                            }
                        }
                        $inst setDoNotTouch 1
                    }
                }
                set x [expr {$x + $width}]
                set spare_area [expr {$spare_area + double($width) * $row_height / $dbu / $dbu}]
                incr index
                incr spare_cells
            }
        }
        # A dont_touch net takes no new pins, so the tie nets get it last
        dict for {level net} $tie_nets {
            $net setDoNotTouch 1
        }
        puts [format "spare group %2d at %8.3f %8.3f um, %.2f um from its planned spot" \
            $group [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [expr {$distance / $dbu}]]
        incr group
    }
}
global_connect

puts [format "PLACE spares %d groups, %d cells, %.1f um2, farthest %.2f um from its planned spot" \
    $group $spare_cells $spare_area $largest_move]
