# ============================================================================
# check_pair_timing.tcl  Flat against model timing of the pair's ring
# ============================================================================
# Run in sta from the project root: sta -no_init -exit scripts/check_pair_timing.tcl
# Each mode and corner is timed twice, each in a session of its own: flat,
# from both levels' routed netlists and parasitics, and from the block's
# Liberty models as sign-off times the pair. The register paths from copy 0
# into copy 1 must meet setup and hold in both, and the models may read no
# more than the tolerance better than the flat result. The port paths must
# meet setup and hold flat, where the budgets count from the mean clock
# arrival at the copies' registers. The models hide those registers, so
# their port figures are printed only. Exits 1 on any miss, and on any input
# that can't be read.

set root          [pwd]
set script        [file normalize [info script]]
set block_out     [expr {[info exists ::env(PAIR_TIMING_BLOCK_OUT)] ? $::env(PAIR_TIMING_BLOCK_OUT) : "build/signoff/pelmo_cpe"}]
set pair_out      [expr {[info exists ::env(PAIR_TIMING_PAIR_OUT)]  ? $::env(PAIR_TIMING_PAIR_OUT)  : "build/signoff/pelmo_pair"}]
set views_dir     [expr {[info exists ::env(PAIR_TIMING_VIEWS)]     ? $::env(PAIR_TIMING_VIEWS)     : "build/pelmo_cpe/views"}]
set report_dir    [expr {[info exists ::env(PAIR_TIMING_REPORTS)]   ? $::env(PAIR_TIMING_REPORTS)   : "build/pelmo_pair/timing"}]
set tolerance_ps  [expr {[info exists ::env(PAIR_TIMING_TOLERANCE_PS)] ? $::env(PAIR_TIMING_TOLERANCE_PS) : 10.0}]

set modes   {func shift}
set corners {SS TT FF}

# Ring groups: the configuration words and the scan chains that leave copy 0
# at its south edge. Each mode must time the group that it exercises.
set groups {cfg {u_cpe0/s_cfg_*} scan {u_cpe0/s_scan_out*}}
set needed {func cfg shift scan}

proc require_file {path} {
    if {![file readable $path]} {
        puts "FAIL  $path cannot be read"
        exit 1
    }
    return $path
}

# ============================================================================
# One view of one mode and corner, in its own session
# ============================================================================
if {[info exists ::env(PAIR_TIMING_VIEW)]} {
    set view   $::env(PAIR_TIMING_VIEW)
    set mode   $::env(PAIR_TIMING_MODE)
    set corner $::env(PAIR_TIMING_CORNER)
    set work   $::env(PAIR_TIMING_WORK)
    set kit_lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

    # ------------------------------------------------------------------------
    # Liberty
    # ------------------------------------------------------------------------
    # The input driver is an LVT buffer, read in both views.
    set libraries {}
    if {$view eq "flat"} {
        foreach flavour {RVT LVT SLVT} {
            foreach group {AO INVBUF OA SIMPLE SEQ} {
                set found [lsort [glob -nocomplain $kit_lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]]
                if {![llength $found]} {
                    puts "FAIL  no $group $flavour Liberty at $corner"
                    exit 1
                }
                lappend libraries [lindex $found 0]
            }
        }
        lappend libraries $kit_lib_dir/fakeregfile_64x64.lib $kit_lib_dir/fakeram7_256x32.lib
    } else {
        lappend libraries [lindex [lsort [glob -nocomplain $kit_lib_dir/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_*.lib*]] 0]
        lappend libraries [require_file $views_dir/pelmo_cpe_[string tolower $corner].lib]
    }

    # OpenSTA passes no clock edge through an ICG whose enable condition is
    # held at 1, as the scan enable is in shift, which would leave the gated
    # registers untimed. Run-time copies of the flop Liberty drop the
    # condition on the ICG clock arcs.
    foreach library $libraries {
        require_file $library
        if {[string match *_SEQ_* $library]} {
            set copy $work/[file tail $library]
            set in  [open $library]
            set out [open $copy w]
            puts -nonewline $out [string map {{when : "(ENA) + (!ENA * SE)";} {}} [read $in]]
            close $in
            close $out
            set library $copy
        }
        read_liberty $library
    }

    # ------------------------------------------------------------------------
    # Netlists and parasitics
    # ------------------------------------------------------------------------
    proc read_parasitics {spef args} {
        set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
        sta::set_path_divider $divider
        read_spef {*}$args $spef
        sta::set_path_divider /
    }

    if {$view eq "flat"} {
        read_verilog [require_file $block_out/layout/final.v]
    }
    read_verilog [require_file $pair_out/layout/final.v]
    link_design pelmo_pair

    # The pair joins its copies by abutment and its ports on their pins, so
    # its own nets have no wire, and extraction may leave no file for it.
    if {[file exists $pair_out/parasitics/$corner.spef]} {
        read_parasitics $pair_out/parasitics/$corner.spef
    } else {
        puts "NOTE  no $pair_out/parasitics/$corner.spef: the pair's own nets carry no parasitics"
    }
    if {$view eq "flat"} {
        foreach copy {u_cpe0 u_cpe1} {
            read_parasitics [require_file $block_out/parasitics/$corner.spef] -path $copy
        }
    }

    # ------------------------------------------------------------------------
    # Constraints and slack
    # ------------------------------------------------------------------------
    set ::clock_tree_built 1
    set sdc_name PAIR_TIMING_[string toupper $mode]_SDC
    read_sdc [require_file [expr {[info exists ::env($sdc_name)] ? $::env($sdc_name) : "$root/constraints/pelmo_pair.$mode.sdc"}]]

    proc worst {side args} {
        set ends [find_timing_paths {*}$args -path_delay $side -group_path_count 1]
        if {![llength $ends]} {
            return none
        }
        set slack 1e30
        foreach end $ends {
            set slack [expr {min($slack, [$end slack])}]
        }
        return [format %.1f [expr {$slack * 1e12}]]
    }

    proc lower {args} {
        set numbers [lsearch -all -inline -not $args none]
        if {![llength $numbers]} {
            return none
        }
        return [tcl::mathfunc::min {*}$numbers]
    }

    # Ring paths start at copy 0's registers, which the models show as the
    # copy's clock pin. Port paths through copy 0 are left to the port rows.
    if {$view eq "flat"} {
        set launch {}
        foreach pin [all_registers -clock_pins] {
            if {[string match u_cpe0/* [get_full_name $pin]]} {
                lappend launch $pin
            }
        }
    } else {
        set launch [get_pins u_cpe0/clk]
    }

    foreach {group pattern} $groups {
        set pins [get_pins -quiet $pattern]
        if {![llength $pins]} {
            puts "FAIL  $view: no pin matches $pattern"
            exit 1
        }
        puts "RING $group [worst max -from $launch -through $pins] [worst min -from $launch -through $pins]"
        report_checks -from $launch -through $pins -path_delay max -digits 1 -fields {slew cap} > $work/${group}_setup.rpt
        report_checks -from $launch -through $pins -path_delay min -digits 1 -fields {slew cap} > $work/${group}_hold.rpt
    }

    set inputs  [all_inputs -no_clocks]
    set outputs [all_outputs]
    puts "PORTS [lower [worst max -from $inputs] [worst max -to $outputs]] [lower [worst min -from $inputs] [worst min -to $outputs]]"
    report_checks -from $inputs -path_delay min_max -digits 1 > $work/ports_from_inputs.rpt
    report_checks -to $outputs -path_delay min_max -digits 1 > $work/ports_to_outputs.rpt

    # Every port's own worst setup and hold, tightest setup first, with the
    # far end of an input's worst setup path, so that a named port can be
    # followed from one release to the next
    set rows {}
    foreach port $inputs {
        set ends [find_timing_paths -from $port -path_delay max]
        set far [expr {[llength $ends] ? [get_full_name [[lindex $ends 0] pin]] : "none"}]
        lappend rows [list [get_full_name $port] in [worst max -from $port] [worst min -from $port] $far]
    }
    foreach port $outputs {
        lappend rows [list [get_full_name $port] out [worst max -to $port] [worst min -to $port] -]
    }
    set by_port [open $work/ports_by_port.txt w]
    puts $by_port [format "%-22s %-4s %9s %9s  %s" port side setup_ps hold_ps worst_setup_end]
    foreach row [lsort -real -index 2 [lsearch -all -inline -not -index 2 $rows none]] {
        puts $by_port [format "%-22s %-4s %9s %9s  %s" {*}$row]
    }
    foreach row [lsearch -all -inline -index 2 $rows none] {
        puts $by_port [format "%-22s %-4s %9s %9s  %s" {*}$row]
    }
    close $by_port
    puts "WORST [format %.1f [worst_slack -max]] [format %.1f [worst_slack -min]]"
    puts "DONE"
    exit 0
}

# ============================================================================
# Every mode, corner and view
# ============================================================================
file mkdir $report_dir
set failures 0
set table {}

# Each view of each mode and corner is timed in an sta session of its own,
# up to PAIR_TIMING_JOBS at a time. A session that stops early leaves no
# figures in its log, and that view fails.
set jobs [expr {[info exists ::env(PAIR_TIMING_JOBS)] ? $::env(PAIR_TIMING_JOBS) : 6}]

proc start_view {view mode corner} {
    global script report_dir
    set work [file normalize $report_dir/$mode/$corner/$view]
    file mkdir $work
    file delete -force $work/sta.log
    set ::env(PAIR_TIMING_VIEW)   $view
    set ::env(PAIR_TIMING_MODE)   $mode
    set ::env(PAIR_TIMING_CORNER) $corner
    set ::env(PAIR_TIMING_WORK)   $work
    set pid [exec sta -no_init -no_splash -exit $script > $work/sta.log 2>@1 &]
    unset ::env(PAIR_TIMING_VIEW)
    return $pid
}

proc read_view {view mode corner} {
    global report_dir
    set log [file normalize $report_dir/$mode/$corner/$view]/sta.log
    set found [dict create]
    set in [open $log]
    foreach line [split [read $in] \n] {
        if {[regexp {^FAIL\s+(.*)$} $line -> reason]} {
            dict set found fail $reason
        } elseif {[regexp {^RING (\S+) (\S+) (\S+)$} $line -> group setup hold]} {
            dict set found $group [list $setup $hold]
        } elseif {[regexp {^PORTS (\S+) (\S+)$} $line -> setup hold]} {
            dict set found ports [list $setup $hold]
        } elseif {[regexp {^WORST (\S+) (\S+)$} $line -> setup hold]} {
            dict set found worst [list $setup $hold]
        } elseif {$line eq "DONE"} {
            dict set found done 1
        }
    }
    close $in
    if {![dict exists $found done] && ![dict exists $found fail]} {
        dict set found fail "sta stopped before the end of its run (see $log)"
    }
    if {!([dict exists $found worst] && [dict exists $found ports]) && ![dict exists $found fail]} {
        dict set found fail "no figures in $log"
    }
    return $found
}

proc running {pids} {
    set alive {}
    foreach pid $pids {
        if {[catch {exec ps -o stat= -p $pid} state] || [string match Z* [string trim $state]]} {
            continue
        }
        lappend alive $pid
    }
    return $alive
}

set pending {}
foreach mode $modes {
    foreach corner $corners {
        foreach view {flat model} {
            lappend pending [list $view $mode $corner]
        }
    }
}
set pids {}
while {[llength $pending] || [llength $pids]} {
    set pids [running $pids]
    while {[llength $pending] && [llength $pids] < $jobs} {
        lappend pids [start_view {*}[lindex $pending 0]]
        set pending [lrange $pending 1 end]
    }
    after 2000
}

foreach mode $modes {
    foreach corner $corners {
        set results [dict create]
        foreach view {flat model} {
            dict set results $view [read_view $view $mode $corner]
            if {[dict exists $results $view fail]} {
                puts "FAIL  $mode $corner $view: [dict get $results $view fail]"
                incr failures
            }
        }
        if {[dict exists $results flat fail] || [dict exists $results model fail]} {
            continue
        }

        foreach {group pattern} $groups {
            lassign [dict get $results flat $group]  flat_setup  flat_hold
            lassign [dict get $results model $group] model_setup model_hold
            set row [format "%-5s %-2s %-4s  flat %7s %7s  model %7s %7s" \
                $mode $corner $group $flat_setup $flat_hold $model_setup $model_hold]

            set misses {}
            if {"none" in [list $flat_setup $flat_hold $model_setup $model_hold]} {
                if {[dict exists $needed $mode] && [dict get $needed $mode] eq $group} {
                    lappend misses "no path timed"
                } elseif {$flat_setup ne $model_setup || $flat_hold ne $model_hold} {
                    lappend misses "a path in one view only"
                }
            } else {
                foreach {name flat model} [list setup $flat_setup $model_setup hold $flat_hold $model_hold] {
                    if {$flat < 0} {
                        lappend misses "flat $name slack negative"
                    }
                    if {$model < 0} {
                        lappend misses "model $name slack negative"
                    }
                    if {$model - $flat > $tolerance_ps} {
                        lappend misses [format "model %s %.1f ps better than flat" $name [expr {$model - $flat}]]
                    }
                }
            }
            if {[llength $misses]} {
                puts "FAIL  $row  [join $misses {, }]"
                incr failures
            } else {
                puts "PASS  $row"
            }
        }
        # Port budgets, judged flat only
        lassign [dict get $results flat ports]  flat_setup  flat_hold
        lassign [dict get $results model ports] model_setup model_hold
        set row [format "%-5s %-2s %-4s  flat %7s %7s  model %7s %7s" \
            $mode $corner ports $flat_setup $flat_hold $model_setup $model_hold]
        set misses {}
        foreach {name flat} [list setup $flat_setup hold $flat_hold] {
            if {$flat eq "none"} {
                lappend misses "no flat $name path timed"
            } elseif {$flat < 0} {
                lappend misses "flat $name slack negative"
            }
        }
        if {[llength $misses]} {
            puts "FAIL  $row  [join $misses {, }]"
            incr failures
        } else {
            puts "PASS  $row"
        }

        lassign [dict get $results flat worst]  flat_setup  flat_hold
        lassign [dict get $results model worst] model_setup model_hold
        puts [format "INFO  %-5s %-2s all   flat %7s %7s  model %7s %7s" \
            $mode $corner $flat_setup $flat_hold $model_setup $model_hold]
    }
}

if {$failures} {
    puts "check_pair_timing: $failures failures (reports in $report_dir)"
    exit 1
}
puts "check_pair_timing: ring setup and hold met flat and from the models, port budgets met flat, every mode and corner"
exit 0
