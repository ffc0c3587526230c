# ============================================================================
# write_handoff_sdc.tcl  Stand-alone SDC files of the hand-off package
# ============================================================================
# Run in sta from the project root. The layout folder, the folder of the
# parasitics that sign-off extracted, the output folder and the modes come
# from the environment (see the handoff include of the tools folder).

set root   [pwd]
set script [file normalize [info script]]
source [file join [file dirname $script] handoff_session.tcl]

set design     [setting DESIGN_NAME pelmo_cpe]
set layout_dir [setting HANDOFF_SDC_LAYOUT build/$design/layout]
set spef_dir   [setting HANDOFF_SDC_PARASITICS build/signoff/$design/parasitics]
set out_dir    [setting HANDOFF_SDC_OUT build/$design/views/standalone]
set modes      [setting HANDOFF_SDC_MODES [list func constraints/$design.func.sdc shift constraints/$design.shift.sdc]]
set jobs       [setting HANDOFF_SDC_JOBS 4]
set helper     [file normalize [setting HANDOFF_SDC_HELPER /opt/signoff/sdc.tcl]]
set work_dir   $out_dir/work
set netlist    $layout_dir/final_timing.v
set corners    {SS TT FF}

# One file serves every corner of a mode where one pin's early and late
# clock arrivals lie within this distance of those of sign-off's reference
# register at each corner. A port slack moves by exactly that gap, so the
# package's slacks stay within the hand-off check's 1 ps with a quarter of
# it left for rounding.
set pin_tolerance_ps [setting HANDOFF_SDC_PIN_TOLERANCE_PS 0.75]

# ============================================================================
# Arrivals at the registers of one mode and corner
# ============================================================================
# The mode's own SDC is read as sign-off reads it, with the clock tree built,
# so that drivers, loads and derates are those of sign-off's analysis.
if {[setting HANDOFF_SDC_SESSION ""] eq "arrivals"} {
    set mode   $::env(HANDOFF_SDC_MODE)
    set corner $::env(HANDOFF_SDC_CORNER)
    set sdc    $::env(HANDOFF_SDC_FILE)

    read_block_libraries $corner $work_dir/liberty
    read_block_design $design $netlist $spef_dir/$corner.spef
    set_cmd_units -time ps -capacitance fF
    set ::clock_tree_built 1
    source [require_file $sdc]

    # Rising-edge registers only. The memories are macros, not sinks of the
    # tree, and clock gates are not registers here.
    set out [open $work_dir/arrivals_${mode}_$corner.txt w]
    foreach clock [all_clocks] {
        foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
            set cell [get_property [get_cells -of_objects $pin] liberty_cell]
            if {[get_property $cell is_memory]} continue
            set late  [get_property $pin arrival_max_rise]
            set early [get_property $pin arrival_min_rise]
            puts $out [list [get_name $clock] [get_full_name $pin] $late $early]
        }
    }
    close $out
    puts DONE
    exit 0
}

# ============================================================================
# Plain constraints of one file
# ============================================================================
# The mode's SDC runs in an interpreter of its own that has no timing
# commands. Each SDC command that it calls is applied to the design here, so
# that every object query is checked, and written out as text, with object
# queries in their SDC form. The reference pin stands in for the mean
# arrival of the sign-off installation's helper, which is not read, and any
# other file from outside the project stops the script.
if {[setting HANDOFF_SDC_SESSION ""] eq "constraints"} {
    set sdc        $::env(HANDOFF_SDC_FILE)
    set references $::env(HANDOFF_SDC_REFERENCES)
    set body       $::env(HANDOFF_SDC_BODY)

    read_block_libraries $::env(HANDOFF_SDC_CORNER) $work_dir/liberty
    read_block_design $design $netlist ""
    set_cmd_units -time ps -capacitance fF

    set objects {}
    set lines {}

    proc word {text} {
        if {[regexp {^[A-Za-z0-9_.:/*+-]+$} $text]} {
            return $text
        }
        if {[string match {*[{}\\]*} $text]} {
            error "cannot write '$text' as one SDC word"
        }
        return "{$text}"
    }

    # Object handles stand for query results in the mode's interpreter
    proc real {argument} {
        if {[dict exists $::objects $argument]} {
            return [dict get $::objects $argument value]
        }
        return $argument
    }

    proc text {argument} {
        if {[dict exists $::objects $argument]} {
            return [dict get $::objects $argument text]
        }
        return [word $argument]
    }

    # Bus bits are written as name[*] where the query holds the whole bus
    proc port_names {ports} {
        set names {}
        set buses {}
        foreach port $ports {
            set name [get_full_name $port]
            if {[regexp {^(.*)\[\d+\]$} $name -> base]} {
                dict lappend buses $base $name
            } else {
                lappend names $name
            }
        }
        dict for {base bits} $buses {
            if {[llength $bits] == [llength [get_ports $base\[*\]]]} {
                lappend names "$base\[*\]"
            } else {
                lappend names {*}$bits
            }
        }
        return [lsort -dictionary $names]
    }

    # A query with only name patterns is written as it stands. Any other is
    # written as the names that it found, since its options differ between
    # timers.
    proc query {command arguments} {
        set patterns [lsearch -all -inline -not -exact $arguments -quiet]
        set value [uplevel #0 [list $command {*}[lmap argument $arguments { real $argument }]]]
        if {![llength $value]} {
            error "$command $arguments matches nothing"
        }
        if {![llength [lsearch -all -glob $patterns -*]] && ![llength [lsearch -all -glob $patterns ::object*]]} {
            set text [join [concat $command [lmap pattern $patterns { word $pattern }]]]
        } elseif {$command in {get_ports all_inputs all_outputs}} {
            set text "get_ports [word [join [port_names $value]]]"
        } elseif {$command eq "get_pins"} {
            set text "get_pins [word [join [lmap pin $value { get_full_name $pin }]]]"
        } elseif {$command eq "get_cells"} {
            set text "get_cells [word [join [lmap cell $value { get_full_name $cell }]]]"
        } else {
            error "cannot write $command $arguments as plain SDC"
        }
        set handle ::object[dict size $::objects]
        dict set ::objects $handle [dict create text "\[$text\]" value $value]
        return $handle
    }

    # The comments of the mode's SDC between the last command written and
    # this one go with it, except the file's banner and those that explain a
    # condition of the flow, which the plain file no longer has.
    proc comments {interpreter} {
        set site ""
        for {set level [$interpreter eval {info frame}]} {$level > 0} {incr level -1} {
            set frame [$interpreter eval [list info frame $level]]
            if {[dict get $frame type] eq "source"} {
                set site [list [dict get $frame file] [dict get $frame line]]
                break
            }
        }
        if {$site eq ""} {
            return {}
        }
        lassign $site file line
        if {![info exists ::source_lines($file)]} {
            set in [open $file]
            set ::source_lines($file) [split [read $in] \n]
            close $in
            set ::written_line($file) 0
        }
        set blocks {}
        set block {}
        set start 0
        for {set number [expr {$::written_line($file) + 1}]} {$number < $line} {incr number} {
            set text [string trim [lindex $::source_lines($file) $number-1]]
            if {[string index $text 0] eq "#"} {
                if {![llength $block]} {
                    set start $number
                }
                lappend block $text
                continue
            }
            if {[llength $block] && $start > 1 && ![regexp {^if\M} $text]} {
                lappend blocks $block
            }
            set block {}
        }
        if {[llength $block] && $start > 1} {
            lappend blocks $block
        }
        set ::written_line($file) [expr {max($::written_line($file), $line)}]
        return $blocks
    }

    proc call {command args} {
        if {$command in $::sdc_queries} {
            return [query $command $args]
        }
        if {$command ni $::sdc_commands} {
            error "$command is not an SDC command"
        }
        uplevel #0 [list $command {*}[lmap argument $args { real $argument }]]
        lappend ::lines [list [comments $::mode_interpreter] \
            [join [concat $command [lmap argument $args { text $argument }]]]]
        return ""
    }

    proc reference {clock} {
        if {[dict exists $::objects $clock]} {
            set clock [get_name [lindex [real $clock] 0]]
        }
        if {![dict exists $::references $clock]} {
            error "no reference pin for clock $clock"
        }
        return [list -clock $clock -reference_pin [query get_pins [list [dict get $::references $clock]]]]
    }

    proc source_file {interpreter file} {
        set path [file normalize $file]
        if {$path eq $::helper} {
            return
        }
        if {[string first $::root/ $path] != 0} {
            error "$path lies outside the project, and the package cannot hold it"
        }
        $interpreter eval [list ::project_source $path]
    }

    set mode_interpreter [interp create]
    $mode_interpreter eval {
        set ::clock_tree_built 1
        rename source ::project_source
    }
    $mode_interpreter alias source source_file $mode_interpreter
    $mode_interpreter alias unknown call
    $mode_interpreter alias at_mean_arrival reference
    $mode_interpreter alias mean_clock_arrival error "mean_clock_arrival gives a number that plain SDC cannot hold"
    if {[catch { $mode_interpreter eval [list source [require_file $sdc]] } message]} {
        puts "FAIL  $sdc: $message"
        exit 1
    }

    foreach clock [all_clocks] {
        if {![get_property $clock is_propagated]} {
            puts "FAIL  $sdc leaves clock [get_name $clock] ideal with the tree built"
            exit 1
        }
    }

    set out [open $body w]
    foreach entry $lines {
        lassign $entry blocks command
        foreach block $blocks {
            puts $out ""
            puts $out [join $block \n]
        }
        puts $out $command
    }
    close $out
    puts "COMMANDS [llength $lines]"
    puts DONE
    exit 0
}

# ============================================================================
# Every mode
# ============================================================================
require_file $netlist
foreach corner $corners {
    require_file $spef_dir/$corner.spef
}
file mkdir $work_dir
file delete -force $out_dir/files.txt

set sessions {}
foreach {mode sdc} $modes {
    require_file $sdc
    foreach corner $corners {
        file delete -force $work_dir/arrivals_${mode}_$corner.txt
        lappend sessions [dict create HANDOFF_SDC_SESSION arrivals HANDOFF_SDC_MODE $mode \
            HANDOFF_SDC_CORNER $corner HANDOFF_SDC_FILE $sdc LOG $work_dir/arrivals_${mode}_$corner.log]
    }
}
run_sessions $script $sessions $jobs

set failures 0
foreach session $sessions {
    foreach line [session_lines [dict get $session LOG]] {
        if {[string match FAIL* $line]} {
            puts "$line ([dict get $session HANDOFF_SDC_MODE] [dict get $session HANDOFF_SDC_CORNER])"
            incr failures
        }
    }
}
if {$failures} {
    exit 1
}

# ----------------------------------------------------------------------------
# Reference pin of each mode, or of each mode and corner
# ----------------------------------------------------------------------------
# Sign-off refers the port delays of a corner to the register whose clock
# arrival, midway between early and late, is nearest the mean of all
# registers there. A port's setup slack then moves by exactly the change of
# that pin's late arrival and its hold slack by that of its early arrival,
# since the timer gives no reconvergence credit on paths from a reference
# pin. Registers of equal mean arrival differ by up to 2.5 ps in early-late
# spread, so one pin for all corners is chosen on its early and late
# arrivals: the least largest gap to those of the register at the mean of
# each corner, ties going to the first name.
proc read_arrivals {path} {
    set times {}
    set in [open [require_file $path]]
    foreach line [split [string trim [read $in]] \n] {
        if {[llength $line] != 4 || ![string is double -strict [lindex $line 2]]
            || ![string is double -strict [lindex $line 3]]} {
            puts "FAIL  $path: cannot read '$line'"
            exit 1
        }
        lassign $line clock pin late early
        dict set times $clock $pin [list $late $early]
    }
    close $in
    return $times
}

proc middle {times} {
    expr {([lindex $times 0] + [lindex $times 1]) / 2}
}

proc gap {times other} {
    expr {max(abs([lindex $times 0] - [lindex $other 0]), abs([lindex $times 1] - [lindex $other 1]))}
}

set files {}
set constraint_sessions {}
foreach {mode sdc} $modes {
    foreach corner $corners {
        set arrivals($corner) [read_arrivals $work_dir/arrivals_${mode}_$corner.txt]
    }

    # {clock {corner {mean register}}} and the shared pin of each clock
    set centres {}
    set choices {}
    foreach clock [dict keys $arrivals(SS)] {
        foreach corner $corners {
            if {![dict exists $arrivals($corner) $clock]} {
                puts "FAIL  $mode: clock $clock reaches no register at $corner"
                exit 1
            }
            set pins [dict get $arrivals($corner) $clock]
            set sum 0.0
            dict for {pin times} $pins {
                set sum [expr {$sum + [middle $times]}]
            }
            set mean [expr {$sum / [dict size $pins]}]
            set nearest ""
            foreach pin [lsort [dict keys $pins]] {
                set distance [expr {abs([middle [dict get $pins $pin]] - $mean)}]
                if {$nearest eq "" || $distance < $nearest_distance} {
                    set nearest $pin
                    set nearest_distance $distance
                }
            }
            dict set centres $clock $corner [list $mean $nearest]
        }

        set best ""
        foreach pin [lsort [dict keys [dict get $arrivals(SS) $clock]]] {
            set worst 0.0
            foreach corner $corners {
                if {![dict exists $arrivals($corner) $clock $pin]} {
                    set worst Inf
                    break
                }
                set centre [lindex [dict get $centres $clock $corner] 1]
                set worst [expr {max($worst, [gap [dict get $arrivals($corner) $clock $pin] \
                    [dict get $arrivals($corner) $clock $centre]])}]
            }
            if {$best eq "" || $worst < $best_gap} {
                set best $pin
                set best_gap $worst
            }
        }
        dict set choices $clock [list $best $best_gap]
        puts [format "%s %s: %s is %.3f ps from the register at the mean at worst (limit %s ps)" \
            $mode $clock $best $best_gap $pin_tolerance_ps]
    }

    # One file for the mode where every clock's pin serves all corners
    set shared 1
    dict for {clock choice} $choices {
        if {[lindex $choice 1] > $pin_tolerance_ps} {
            set shared 0
        }
    }
    foreach scope [expr {$shared ? [list all] : $corners}] {
        set references {}
        set table {}
        dict for {clock choice} $choices {
            set pin [expr {$shared ? [lindex $choice 0] : [lindex [dict get $centres $clock $scope] 1]}]
            dict set references $clock $pin
            foreach corner [expr {$shared ? $corners : [list $scope]}] {
                lassign [dict get $centres $clock $corner] mean centre
                lappend table [list $clock $pin $corner $mean \
                    [dict get $arrivals($corner) $clock $pin] [dict get $arrivals($corner) $clock $centre]]
            }
        }
        if {$shared} {
            set name $design.$mode.sdc
            set manifest_scope $mode
            set session_corner SS
        } else {
            set name ${design}_[string tolower $scope].$mode.sdc
            set manifest_scope [string tolower $scope]/$mode
            set session_corner $scope
        }
        lappend constraint_sessions [dict create HANDOFF_SDC_SESSION constraints HANDOFF_SDC_FILE $sdc \
            HANDOFF_SDC_CORNER $session_corner HANDOFF_SDC_REFERENCES $references \
            HANDOFF_SDC_BODY $work_dir/$name.body LOG $work_dir/$name.log]
        lappend files [list $name $manifest_scope $mode $sdc $table $shared]
    }
}

run_sessions $script $constraint_sessions $jobs
foreach session $constraint_sessions {
    foreach line [session_lines [dict get $session LOG]] {
        if {[string match FAIL* $line]} {
            puts $line
            incr failures
        }
    }
}
if {$failures} {
    exit 1
}

# ----------------------------------------------------------------------------
# Files with their header
# ----------------------------------------------------------------------------
set listing {}
foreach file $files {
    lassign $file name scope mode sdc table shared
    set rule "# [string repeat = 76]"
    set header [list $rule "# $name  Stand-alone $mode mode constraints" $rule \
        "# Written by scripts/write_handoff_sdc.tcl from $sdc" \
        "# and the routed block in $layout_dir. Units ps and fF." \
        "#" \
        "# Port delays count from the clock arrival at one register's clock pin." \
        "# Sign-off counts them from the register nearest the mean clock arrival" \
        "# of all registers at each corner, an arrival being taken midway between" \
        "# early and late."]
    if {$shared} {
        lappend header \
            "# The pin below serves SS, TT and FF, because its early and late" \
            "# arrivals lie within $pin_tolerance_ps ps of that register's at each corner."
    } else {
        lappend header "# This file serves [lindex $table 0 2] only and names that register."
    }
    set clock ""
    foreach row $table {
        lassign $row row_clock pin corner mean times centre
        if {$row_clock ne $clock} {
            set clock $row_clock
            lappend header "#" "# Clock $clock, reference pin $pin, times in ps" "#" \
                [format "#   %-6s  %8s  %8s  %8s  %8s  %7s  %7s" Corner Mean Pin Early Late "Gap E" "Gap L"]
        }
        lassign $times late early
        lassign $centre centre_late centre_early
        lappend header [format "#   %-6s  %8.3f  %8.3f  %8.3f  %8.3f  %+7.3f  %+7.3f" $corner $mean \
            [middle $times] $early $late [expr {$early - $centre_early}] [expr {$late - $centre_late}]]
    }
    set in [open $work_dir/$name.body]
    set body [read $in]
    close $in
    set out [open $out_dir/$name w]
    puts $out [join $header \n]
    puts $out ""
    puts -nonewline $out [string trimleft $body \n]
    close $out
    lappend listing [list sdc $scope [file normalize $out_dir/$name] $name]
    puts "wrote $out_dir/$name"
}

set out [open $out_dir/files.txt w]
foreach entry $listing {
    puts $out [join $entry]
}
close $out
exit 0
