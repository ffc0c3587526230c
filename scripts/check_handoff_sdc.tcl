# ============================================================================
# check_handoff_sdc.tcl  Package SDC port slacks against sign-off's
# ============================================================================
# Run in sta from the project root, with the package, sign-off's run and the
# parasitics named in the environment (see the handoff include of the tools
# folder).

set script [file normalize [info script]]
source [file join [file dirname $script] handoff_session.tcl]

set design        [setting DESIGN_NAME pelmo_cpe]
set package_dir   [setting HANDOFF_CHECK_PACKAGE build/handoff/$design]
set signoff_dir   [setting HANDOFF_CHECK_SIGNOFF build/signoff/$design]
set parasitics    [setting HANDOFF_CHECK_PARASITICS ""]
set work_dir      [setting HANDOFF_CHECK_DIR build/$design/check_handoff_sdc]
set jobs          [setting HANDOFF_CHECK_JOBS 4]
set corners       {SS TT FF}

# A package file's reference pin moves every port slack by the gap between
# its late (setup) or early (hold) clock arrival and that of sign-off's own
# reference register. The generator keeps the gap within 0.5 ps, and a pin
# far from the mean misses by several picoseconds.
set tolerance_ps  [setting HANDOFF_CHECK_TOLERANCE_PS 1.0]

# ============================================================================
# One mode and corner
# ============================================================================
if {[setting HANDOFF_CHECK_SESSION ""] eq "time"} {
    set corner $::env(HANDOFF_CHECK_CORNER)
    set table  $::env(HANDOFF_CHECK_TABLE)

    read_block_libraries $corner $work_dir/liberty
    read_block_design $design $::env(HANDOFF_CHECK_NETLIST) $::env(HANDOFF_CHECK_SPEF)

    # Warnings between the two marks fail the check
    puts "SDC BEGIN"
    read_sdc [require_file $::env(HANDOFF_CHECK_SDC)]
    puts "SDC END"

    set out [open $table w]
    foreach port [get_ports *] {
        set direction [get_property $port direction]
        if {$direction in {input output}} {
            puts $out [join [list port [get_full_name $port] $direction] \t]
        }
    }
    foreach side {max min} {
        foreach end [find_timing_paths -path_delay $side -group_path_count 100000000] {
            set pin [$end pin]
            puts $out [join [list slack $side [$end check_role] [$pin is_top_level_port] \
                [format %.6f [expr {[$end slack] * 1e9}]] [get_full_name $pin] \
                [get_full_name [get_property $end startpoint]]] \t]
        }
    }
    close $out
    puts DONE
    exit 0
}

# ============================================================================
# Package, sign-off run and sessions
# ============================================================================
proc fail {message} {
    puts "FAIL  $message"
    incr ::failures
}

set failures 0

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------
set sdc_files {}
set spef_files {}
set netlist ""
set in [open [require_file $package_dir/MANIFEST]]
set rows 0
foreach line [split [read $in] \n] {
    if {[llength $line] != 5 || [lindex $line 0] eq "file"} continue
    lassign $line name kind scope
    incr rows
    switch $kind {
        sdc            { dict set sdc_files $scope $package_dir/$name }
        spef           { dict set spef_files [string toupper $scope] $package_dir/$name }
        netlist-timing { set netlist $package_dir/$name }
    }
}
close $in
if {!$rows || $netlist eq "" || ![dict size $sdc_files]} {
    puts "FAIL  $package_dir/MANIFEST lists no timing netlist or no SDC"
    exit 1
}

# ----------------------------------------------------------------------------
# Plain SDC
# ----------------------------------------------------------------------------
# Every command must be an SDC command, every bracket an object query and
# every dollar sign inside braces, so that no file or variable of the flow
# is needed.
dict for {scope path} $sdc_files {
    set in [open [require_file $path]]
    set text [read $in]
    close $in
    set number 0
    foreach line [split $text \n] {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set bare [regsub -all {\{[^{}]*\}} $line {}]
        if {[lindex [split $line] 0] ni $sdc_commands} {
            fail "$path:$number: [lindex [split $line] 0] is not an SDC command"
        } elseif {[string first "\$" $bare] >= 0 || [string first "\\" $bare] >= 0} {
            fail "$path:$number: a variable or escape outside braces"
        } else {
            foreach {match name} [regexp -all -inline {\[\s*([^\s\]]*)} $bare] {
                if {$name ni $sdc_queries} {
                    fail "$path:$number: \[$name\] is not an object query"
                }
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
set modes {}
foreach folder [lsort [glob -nocomplain -type d $signoff_dir/timing/*]] {
    lappend modes [file tail $folder]
}
if {![llength $modes]} {
    puts "FAIL  no modes under $signoff_dir/timing"
    exit 1
}
dict for {scope path} $sdc_files {
    if {[lindex [split $scope /] end] ni $modes} {
        fail "$path: sign-off timed no mode [lindex [split $scope /] end]"
    }
}

set sessions {}
foreach mode $modes {
    foreach corner $corners {
        set reference $signoff_dir/timing/$mode/$corner/sta.tsv
        set scope [string tolower $corner]/$mode
        set found {}
        foreach key [list $mode $scope] {
            if {[dict exists $sdc_files $key]} {
                lappend found $key
            }
        }
        if {[llength $found] != 1} {
            fail "$mode $corner: the package has [llength $found] SDC files for it"
            continue
        }
        if {![file readable $reference]} {
            fail "$mode $corner: no sign-off table $reference"
            continue
        }
        if {$parasitics ne ""} {
            set spef $parasitics/$corner.spef
        } elseif {[dict exists $spef_files $corner]} {
            set spef [dict get $spef_files $corner]
        } else {
            fail "$mode $corner: the package has no SPEF for it"
            continue
        }
        lappend sessions [dict create HANDOFF_CHECK_SESSION time HANDOFF_CHECK_CORNER $corner \
            HANDOFF_CHECK_MODE $mode HANDOFF_CHECK_NETLIST $netlist HANDOFF_CHECK_SPEF $spef \
            HANDOFF_CHECK_SDC [dict get $sdc_files [lindex $found 0]] \
            HANDOFF_CHECK_TABLE $work_dir/$mode/$corner/ports.tsv \
            HANDOFF_CHECK_REFERENCE $reference LOG $work_dir/$mode/$corner/sta.log]
    }
}
foreach session $sessions {
    file delete -force [dict get $session HANDOFF_CHECK_TABLE]
}
run_sessions $script $sessions $jobs

# ============================================================================
# Comparison
# ============================================================================
# {side port} -> worst slack in ps, from a table of sign-off's form. A
# port's slack is the least over the endpoints whose worst path starts
# (inputs) or ends (outputs) at it, so both sides count the same paths.
proc port_slacks {path} {
    set directions {}
    set slacks {}
    set in [open $path]
    set number 0
    foreach line [split [read $in] \n] {
        incr number
        set fields [split $line \t]
        switch [lindex $fields 0] {
            port {
                dict set directions [lindex $fields 1] [lindex $fields 2]
            }
            slack {
                lassign $fields - side role top slack end start
                if {[llength $fields] != 7 || $side ni {max min} || ![string is double -strict $slack]} {
                    close $in
                    return -code error "$path:$number: cannot read '$line'"
                }
                lappend ends [list $side $top [expr {$slack * 1000.0}] $end $start]
            }
        }
    }
    close $in
    if {![info exists ends] || ![dict size $directions]} {
        return -code error "$path holds no slack or no port"
    }
    foreach entry $ends {
        lassign $entry side top slack end start
        if {$top} {
            set port $end
        } elseif {[dict exists $directions $start] && [dict get $directions $start] eq "input"} {
            set port $start
        } else {
            continue
        }
        set key [list $side $port]
        if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
            dict set slacks $key $slack
        }
    }
    return $slacks
}

set results {}
foreach session $sessions {
    set mode   [dict get $session HANDOFF_CHECK_MODE]
    set corner [dict get $session HANDOFF_CHECK_CORNER]
    set log    [dict get $session LOG]
    set lines  [session_lines $log]
    set reading 0
    set stopped 0
    foreach line $lines {
        if {$line eq "SDC BEGIN"} {
            set reading 1
        } elseif {$line eq "SDC END"} {
            set reading 0
        } elseif {$reading && [regexp {^(Warning|Error)} $line]} {
            fail "$mode $corner: reading [file tail [dict get $session HANDOFF_CHECK_SDC]]: $line"
        } elseif {[string match FAIL* $line]} {
            fail "$mode $corner: [string range $line 6 end]"
            set stopped 1
        }
    }
    if {$stopped} continue

    if {[catch {
        set package [port_slacks [dict get $session HANDOFF_CHECK_TABLE]]
        set signoff [port_slacks [dict get $session HANDOFF_CHECK_REFERENCE]]
    } message]} {
        fail "$mode $corner: $message"
        continue
    }

    set worst {setup {0.0 -} hold {0.0 -}}
    set misses 0
    foreach key [lsort -unique [concat [dict keys $package] [dict keys $signoff]]] {
        lassign $key side port
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        if {![dict exists $package $key] || ![dict exists $signoff $key]} {
            fail [format "%-5s %-2s %-5s %s: %s" $mode $corner $check $port \
                [expr {[dict exists $package $key] ? "no slack in sign-off's table" : "no slack from the package"}]]
            incr misses
            continue
        }
        set difference [expr {[dict get $package $key] - [dict get $signoff $key]}]
        if {abs($difference) >= abs([lindex [dict get $worst $check] 0])} {
            dict set worst $check [list $difference $port]
        }
        if {abs($difference) > $tolerance_ps} {
            fail [format "%-5s %-2s %-5s %s: package %.3f ps, sign-off %.3f ps, difference %+.3f ps" \
                $mode $corner $check $port [dict get $package $key] [dict get $signoff $key] $difference]
            incr misses
        }
    }
    set row [format "%-5s %-2s  %3d port slacks, largest difference setup %+.3f ps (%s), hold %+.3f ps (%s)" \
        $mode $corner [dict size $package] {*}[dict get $worst setup] {*}[dict get $worst hold]]
    if {$misses} {
        puts "FAIL  $row, $misses beyond $tolerance_ps ps or missing"
    } else {
        puts "PASS  $row"
    }
}

if {$failures} {
    puts "check_handoff_sdc: $failures failures"
    exit 1
}
puts "check_handoff_sdc: port slacks of every mode and corner within $tolerance_ps ps of sign-off's"
exit 0
