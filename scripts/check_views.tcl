# ============================================================================
# check_views.tcl  Liberty views against the routed block
# ============================================================================
# Runs three times per corner, with SIDE set (block in openroad, the rest in
# sta):
#   block    times the routed DEF with its SPEF and writes a table of ports
#   model    times the corner's Liberty view in a wrapper, same table
#   compare  holds the two tables to 3%, with a floor of 1 ps and 0.05 fF
# The block side also lists the pin shapes of the DEF and of the LEF abstract,
# and the model side the model's arcs from a data input to an output, which
# the compare side requires to be equal and absent.
# Port delays and uncertainty are set to zero on both sides, so the figures
# are those of the arcs: setup and hold need at inputs, clock-to-output at
# outputs (the output delay of zero makes the slacks give the arrivals), and
# the capacitance of every port net, outputs without their load.

source [file dirname [info script]]/../flow/libraries.tcl
set side     $::env(SIDE)
set corner   $::env(CORNER)
set design   $::env(DESIGN_NAME)
set work_dir $::env(CHECK_DIR)
file mkdir $work_dir
set table_block $work_dir/${corner}_block.txt
set table_model $work_dir/${corner}_model.txt
set wrapper     $work_dir/${design}_wrapper.v
set pins_block  $work_dir/${corner}_pins_block.txt
set pins_lef    $work_dir/${corner}_pins_lef.txt
set arcs_model  $work_dir/${corner}_arcs_model.txt
set lef_file    [expr {[info exists ::env(VIEW_LEF)] ? $::env(VIEW_LEF) : "[file dirname $::env(VIEW_LIB)]/$design.lef"}]

set limit_share 0.03
set floor_time  1.0
set floor_cap   0.05

# Constraints as the views used them, ports then freed of outside delays
proc read_view_constraints {} {
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
    set_clock_uncertainty 0 [all_clocks]
    set clock_ports [get_ports [lmap source [get_property [lindex [all_clocks] 0] sources] { get_full_name $source }]]
    set inputs [delete_from_list [all_inputs] $clock_ports]
    set_input_delay  0 -clock [lindex [all_clocks] 0] $inputs
    set_output_delay 0 -clock [lindex [all_clocks] 0] [all_outputs]
    return $inputs
}

proc net_capacitance {port} {
    set ::reported_port [get_full_name $port]
    with_output_to_variable text { report_net -digits 4 $::reported_port }
    # A range (rise and fall, early and late) gives its upper end, as Liberty
    if {![regexp {Total capacitance:\s*([\d.eE+]+)(?:-([\d.eE+]+))?} $text -> low high]} {
        error "no capacitance reported for [get_full_name $port]"
    }
    set total [expr {$high eq "" ? $low : $high}]

    # An output's own load is left out, as in the model's pin capacitance.
    # It is subtracted here because set_load 0 leaves the load in parasitics
    # that are already reduced.
    foreach line [split $text \n] {
        if {[lindex $line 0] eq $::reported_port && [lrange $line 1 3] eq {output port pin}} {
            set total [expr {$total - [lindex $line 4]}]
        }
    }
    return $total
}

# Worst slack of the constrained paths from or to a port; none if there is none
proc port_slack {direction port delay} {
    set paths [find_timing_paths -$direction $port -path_delay $delay -group_path_count 1]
    if {![llength $paths]} { return none }
    return [get_property [lindex $paths 0] slack]
}

# One line per port: name, kind, figures
proc port_table {inputs path} {
    set period [get_property [lindex [all_clocks] 0] period]
    set out [open $path w]
    foreach port [delete_from_list [all_inputs] $inputs] {
        puts $out [list [get_full_name $port] clock none none [net_capacitance $port]]
    }
    foreach port $inputs {
        set setup [port_slack from $port max]
        set hold  [port_slack from $port min]
        puts $out [list [get_full_name $port] input \
            [expr {$setup eq "none" ? "none" : $period - $setup}] \
            [expr {$hold eq "none" ? "none" : -$hold}] \
            [net_capacitance $port]]
    }
    foreach port [all_outputs] {
        set setup [port_slack to $port max]
        set hold  [port_slack to $port min]
        puts $out [list [get_full_name $port] output \
            [expr {$setup eq "none" ? "none" : $period - $setup}] \
            [expr {$hold eq "none" ? "none" : $hold}] \
            [net_capacitance $port]]
    }
    close $out
}

# One line per pin shape: name, layer, rectangle in um from the die corner
proc write_pin_shapes {path kind terms origin_x origin_y dbu} {
    set out [open $path w]
    foreach term $terms {
        foreach pin [expr {$kind eq "block" ? [$term getBPins] : [$term getMPins]}] {
            foreach box [expr {$kind eq "block" ? [$pin getBoxes] : [$pin getGeometry]}] {
                puts $out [format "%s %s %.4f %.4f %.4f %.4f" [$term getName] [[$box getTechLayer] getName] \
                    [expr {double([$box xMin] - $origin_x) / $dbu}] [expr {double([$box yMin] - $origin_y) / $dbu}] \
                    [expr {double([$box xMax] - $origin_x) / $dbu}] [expr {double([$box yMax] - $origin_y) / $dbu}]]
            }
        }
    }
    close $out
}

proc read_table {path} {
    if {![file readable $path]} {
        puts "FAIL [file tail $path] was not written"
        exit 1
    }
    set stream [open $path]
    set lines [split [string trim [read $stream]] \n]
    close $stream
    return $lines
}

switch $side {
    block {
        file delete -force $pins_block $pins_lef $arcs_model
        read_kit_lefs
        foreach file [concat [cell_libraries [string toupper $corner]] $memory_libraries] {
            read_liberty $file
        }
        read_def $::env(DEF)
        read_spef $::env(SPEF)
        set inputs [read_view_constraints]
        port_table $inputs $table_block

        # Wrapper for the model, with the block's ports as buses
        set widths {}
        set directions {}
        foreach port [get_ports *] {
            if {[get_property $port direction] ni {input output}} continue
            set name [get_full_name $port]
            set base $name
            set index -1
            regexp {^(.*)\[(\d+)\]$} $name -> base index
            dict set directions $base [get_property $port direction]
            if {![dict exists $widths $base] || $index > [dict get $widths $base]} {
                dict set widths $base $index
            }
        }
        set out [open $wrapper w]
        puts $out "module ${design}_wrapper ([join [dict keys $widths] {, }]);"
        dict for {base top} $widths {
            set range [expr {$top >= 0 ? "\[$top:0\] " : ""}]
            puts $out "  [dict get $directions $base] $range$base;"
        }
        set connections [lmap base [dict keys $widths] { string cat "." $base "(" $base ")" }]
        puts $out "  $design u_block ([join $connections {, }]);"
        puts $out "endmodule"
        close $out

        # Pins of the routed block and of the abstract
        set block [ord::get_db_block]
        set die   [$block getDieArea]
        set dbu   [$block getDbUnitsPerMicron]
        write_pin_shapes $pins_block block [$block getBTerms] [$die xMin] [$die yMin] $dbu
        if {[file readable $lef_file]} {
            read_lef -library $lef_file
            set master [[ord::get_db] findMaster $design]
            if {$master ne "NULL"} {
                write_pin_shapes $pins_lef lef [$master getMTerms] 0 0 [[ord::get_db_tech] getDbUnitsPerMicron]
            }
        }
    }
    model {
        read_liberty $::env(VIEW_LIB)
        read_verilog $wrapper
        link_design ${design}_wrapper
        set inputs [read_view_constraints]

        # Arcs into outputs from any pin but the clock's
        set directions {}
        foreach pin [get_pins u_block/*] {
            dict set directions [string range [get_full_name $pin] 8 end] [get_property $pin direction]
        }
        set clock_pins [lmap port [delete_from_list [all_inputs] $inputs] { get_full_name $port }]
        set clock_arcs 0
        set out [open $arcs_model w]
        foreach arc_set [[lindex [get_lib_cells */$design] 0] timing_arc_sets] {
            if {[$arc_set from] eq "NULL"} continue
            set from [[$arc_set from] name]
            set to   [[$arc_set to] name]
            if {![dict exists $directions $to] || [dict get $directions $to] ne "output"} continue
            if {$from in $clock_pins} {
                incr clock_arcs
            } else {
                puts $out [list $from $to [$arc_set role]]
            }
        }
        puts $out [list clock_arcs $clock_arcs]
        close $out

        port_table $inputs $table_model
    }
    compare {
        set block_lines [read_table $table_block]
        set model_lines [read_table $table_model]
        set model {}
        foreach line $model_lines { dict set model [lindex $line 0] $line }
        set failures 0
        set compared 0
        set worst_share 0.0
        foreach line $block_lines {
            lassign $line name kind first second capacitance
            if {![dict exists $model $name]} {
                puts "FAIL $name missing from the model"
                incr failures
                continue
            }
            set other [dict get $model $name]
            set labels [expr {$kind eq "output" ? {late early capacitance} : {setup hold capacitance}}]
            foreach label $labels value [list $first $second $capacitance] modelled [lrange $other 2 4] {
                if {$value eq "none" && $modelled eq "none"} continue
                if {$value eq "none" || $modelled eq "none"} {
                    puts "FAIL $name $label: block $value, model $modelled"
                    incr failures
                    continue
                }
                set floor [expr {$label eq "capacitance" ? $floor_cap : $floor_time}]
                set allowed [expr {max($limit_share * abs($value), $floor)}]
                set gap [expr {abs($modelled - $value)}]
                incr compared
                if {abs($value) > $floor} {
                    set worst_share [expr {max($worst_share, $gap / abs($value))}]
                }
                if {$gap > $allowed} {
                    puts [format "FAIL %s %s: block %.3f, model %.3f" $name $label $value $modelled]
                    incr failures
                }
            }
        }
        puts [format "%s: %d figures compared, worst gap %.2f%%" $corner $compared [expr {100 * $worst_share}]]
        if {$compared == 0} {
            puts "FAIL nothing compared"
            incr failures
        }

        # Combinational arcs of the model
        set arcs {}
        set clock_arcs 0
        foreach line [read_table $arcs_model] {
            if {[lindex $line 0] eq "clock_arcs"} {
                set clock_arcs [lindex $line 1]
            } else {
                dict lappend arcs "[lindex $line 0] -> [lindex $line 1]" [lindex $line 2]
            }
        }
        dict for {arc roles} $arcs {
            puts "FAIL $arc: [llength $roles] arcs of the model ([join [lsort -unique $roles] {, }]) not related to the clock"
            incr failures
        }
        puts "$corner: $clock_arcs clock arcs into outputs, [dict size $arcs] input-to-output arcs"
        if {$clock_arcs == 0} {
            puts "FAIL no clock arcs read from the model"
            incr failures
        }

        # LEF pins against the DEF's
        foreach {view path} [list block $pins_block lef $pins_lef] {
            set shapes($view) {}
            foreach line [read_table $path] {
                dict lappend shapes($view) [lindex $line 0] [lrange $line 1 end]
            }
        }
        set names [lsort -unique [concat [dict keys $shapes(block)] [dict keys $shapes(lef)]]]
        set mismatched 0
        foreach name $names {
            set found {}
            foreach view {block lef} {
                lappend found [lsort [expr {[dict exists $shapes($view) $name] ? [dict get $shapes($view) $name] : {}}]]
            }
            if {[lindex $found 0] ne [lindex $found 1]} {
                puts "FAIL pin $name: block {[join [lindex $found 0] {, }]}, LEF {[join [lindex $found 1] {, }]}"
                incr mismatched
            }
        }
        puts "$corner: [llength $names] pins of the LEF and DEF compared, $mismatched differ"
        if {![llength $names]} {
            puts "FAIL no pins read"
            incr failures
        }
        incr failures $mismatched

        if {$failures} { exit 1 }
        puts "PASS views at $corner"
    }
    default {
        error "SIDE must be block, model or compare"
    }
}
