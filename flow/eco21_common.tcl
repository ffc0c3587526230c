# ============================================================================
# eco21_common.tcl  Plan, cell list and paths of the 2.1 ECO
# ============================================================================

# Plan rows as dicts keyed by the header of the plan file
proc read_plan {path} {
    set handle [open $path]
    set rows {}
    set header {}
    while {[gets $handle line] >= 0} {
        if {[string match "#*" $line] || $line eq ""} continue
        if {$header eq ""} {
            set header [split $line ,]
            continue
        }
        set row {}
        foreach key $header value [split $line ,] {
            dict set row $key $value
        }
        lappend rows $row
    }
    close $handle
    if {![llength $rows]} {
        error "no rows in the plan $path"
    }
    return $rows
}

proc plan_rows {plan kind} {
    return [lmap row $plan { expr {[dict get $row kind] eq $kind ? $row : [continue]} }]
}

proc plan_instance {plan role} {
    foreach row $plan {
        if {[dict get $row role] eq $role} {
            return [dict get $row instance]
        }
    }
    error "no $role in the plan"
}

# Master, place and orientation of every cell, one line each, sorted
proc cell_list {block} {
    set cells {}
    foreach instance [$block getInsts] {
        lappend cells [list [$instance getName] [[$instance getMaster] getName] \
            {*}[$instance getLocation] [$instance getOrient]]
    }
    return [lsort -index 0 $cells]
}

proc write_cell_list {block path} {
    set handle [open $path w]
    foreach cell [cell_list $block] {
        puts $handle $cell
    }
    close $handle
}

# Cells that differ from a saved list: moved, resized, removed or added
proc cell_changes {block path} {
    set handle [open $path]
    set start [dict create]
    while {[gets $handle line] >= 0} {
        dict set start [lindex $line 0] $line
    }
    close $handle
    set changes {}
    foreach cell [cell_list $block] {
        set name [lindex $cell 0]
        if {![dict exists $start $name]} {
            lappend changes "added $name [lrange $cell 1 end]"
        } elseif {[dict get $start $name] ne $cell} {
            lappend changes "changed $name [lrange [dict get $start $name] 1 end] -> [lrange $cell 1 end]"
        }
        dict unset start $name
    }
    foreach name [dict keys $start] {
        lappend changes "removed $name"
    }
    return $changes
}

# ----------------------------------------------------------------------------
# Paths of the status bit, the read and the ID
# ----------------------------------------------------------------------------
# Each class is a list of report_checks arguments. A class with no path
# reads "none", as the set, clear and reset classes do before the change.
proc path_classes {flop} {
    set status_d [get_pins -quiet $flop/D]
    set read3 [get_pins -quiet {u_ring.out_data\[3\]$_DFF_P_/D}]
    set id [get_pins -quiet {u_ring.out_data\[0\]$_DFF_P_/D u_ring.out_data\[1\]$_DFF_P_/D}]
    set rotator [get_pins u_rot_out.out_data*/CLK]
    return [list \
        set      [list -from $rotator -to $status_d] \
        egress   [list -from $rotator -to [get_pins u_egress.data_q*/D]] \
        clear    [list -through [get_nets -quiet {_026346_ net2838}] -to $status_d] \
        reset    [list -through [get_nets -quiet net517] -to $status_d] \
        hold_bit [list -from [get_pins -quiet $flop/CLK] -to $status_d] \
        read3    [list -to $read3] \
        read_bit [list -from [get_pins -quiet $flop/CLK] -to $read3] \
        id       [list -to $id]]
}

proc report_status_paths {flop title report_dir} {
    set slacks [dict create]
    set summary [open $report_dir/eco21_paths_$title.rpt w]
    puts $summary [format "%-10s %12s %12s" class setup_ss_ps hold_ff_ps]
    dict for {class arguments} [path_classes $flop] {
        set values {}
        foreach {delay corner} {max ss min ff} {
            set value none
            if {[llength [lindex $arguments 1]] && [llength [lindex $arguments end]]} {
                set paths [find_timing_paths {*}$arguments -path_delay $delay -corner $corner -group_path_count 1]
                if {[llength $paths]} {
                    set value [format %.1f [get_property [lindex $paths 0] slack]]
                    report_checks {*}$arguments -path_delay $delay -corner $corner -digits 1 \
                        -fields {fanout cap slew} > $report_dir/eco21_${title}_${class}_$corner.rpt
                }
            }
            lappend values $value
        }
        dict set slacks $class $values
        puts $summary [format "%-10s %12s %12s" $class {*}$values]
    }
    set setup [get_property [lindex [find_timing_paths -path_delay max -corner ss] 0] slack]
    set hold  [get_property [lindex [find_timing_paths -path_delay min -corner ff] 0] slack]
    puts $summary [format "%-10s %12.1f %12.1f" block $setup $hold]
    dict set slacks block [list [format %.1f $setup] [format %.1f $hold]]
    close $summary
    puts "paths $title:"
    dict for {class values} $slacks {
        puts [format "  %-10s setup %8s ps at SS, hold %8s ps at FF" $class {*}$values]
    }
    return $slacks
}
