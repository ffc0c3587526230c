# ============================================================================
# handoff_session.tcl  Routed block sessions of the hand-off SDC scripts
# ============================================================================

source [file join [file dirname [info script]] .. flow libraries.tcl]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc require_file {path} {
    if {![file readable $path] || [file size $path] == 0} {
        puts "FAIL  $path is missing or empty"
        exit 1
    }
    return $path
}

# ----------------------------------------------------------------------------
# Plain SDC
# ----------------------------------------------------------------------------
set sdc_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
                 all_inputs all_outputs all_clocks}
set sdc_commands {current_design create_clock create_generated_clock set_clock_uncertainty
                  set_clock_latency set_clock_transition set_propagated_clock set_clock_groups
                  set_clock_gating_check set_case_analysis set_driving_cell set_drive
                  set_input_transition set_load set_timing_derate set_input_delay
                  set_output_delay set_false_path set_multicycle_path set_max_delay
                  set_min_delay set_disable_timing set_max_transition set_max_capacitance
                  set_max_fanout set_ideal_network set_sense set_logic_zero set_logic_one
                  set_min_pulse_width group_path}

# ----------------------------------------------------------------------------
# Liberty, netlist and parasitics of one corner
# ----------------------------------------------------------------------------
# OpenSTA passes no clock edge through an ICG whose enable condition is held
# at 1, as the scan enable is in shift, and the gated registers would lose
# their clock. Run-time copies of the flop Liberty drop that condition, as
# sign-off's own copies do.
proc read_block_libraries {corner work_dir} {
    global memory_libraries
    file mkdir $work_dir
    foreach library [concat [cell_libraries $corner] $memory_libraries] {
        require_file $library
        if {[string match *_SEQ_* $library]} {
            set copy $work_dir/[file tail $library]
            if {![file exists $copy]} {
                set in  [open $library]
                set out [open $copy.[pid] w]
                puts -nonewline $out [string map {{when : "(ENA) + (!ENA * SE)";} {}} [read $in]]
                close $in
                close $out
                file rename -force $copy.[pid] $copy
            }
            set library $copy
        }
        read_liberty $library
    }
}

proc read_block_design {design netlist spef} {
    read_verilog [require_file $netlist]
    link_design $design
    if {$spef ne ""} {
        set divider [lindex [exec grep -m1 {^\*DIVIDER} [require_file $spef]] 1]
        sta::set_path_divider $divider
        read_spef $spef
        sta::set_path_divider /
    }
}

# ----------------------------------------------------------------------------
# Sessions in parallel
# ----------------------------------------------------------------------------
# Each session is a dictionary of environment variables for the script,
# which runs in an sta of its own with its log at the LOG entry. At most
# jobs run at a time.
proc run_sessions {script sessions jobs} {
    set program [setting STA sta]
    set running {}
    while {[llength $sessions] || [llength $running]} {
        set alive {}
        foreach pid $running {
            if {![catch {exec ps -o stat= -p $pid} state] && ![string match Z* [string trim $state]]} {
                lappend alive $pid
            }
        }
        set running $alive
        while {[llength $sessions] && [llength $running] < $jobs} {
            set session [lindex $sessions 0]
            set sessions [lrange $sessions 1 end]
            dict for {name value} $session {
                set ::env($name) $value
            }
            file mkdir [file dirname [dict get $session LOG]]
            lappend running [exec $program -no_init -no_splash -exit $script > [dict get $session LOG] 2>@1 &]
            dict for {name value} $session {
                unset ::env($name)
            }
        }
        after 2000
    }
}

# The lines of a session's log, with FAIL when it stopped before DONE
proc session_lines {log} {
    if {![file readable $log]} {
        return [list "FAIL  no log $log"]
    }
    set in [open $log]
    set lines [split [read $in] \n]
    close $in
    if {"DONE" ni $lines} {
        lappend lines "FAIL  session stopped before the end, see $log"
    }
    return $lines
}
