# ============================================================================
# report_power.tcl  Block power on the workload at SS, TT and FF
# ============================================================================
# The activity is not the project's own. It is the toggle count of the routed
# netlist that the sign-off run's gate-level simulation of the testbench run
# test=workload wrote (build/signoff/pelmo_cpe/activity/activity.tcl), read
# here as data. A SAIF of the same run on RTL annotates only the block's ports
# on the flat netlist, far below the 95% of pins that this report requires.
#
# The memories have a typical Liberty view only. Their share is the power
# that the specification assumes for each of them (macro_mw in the limits),
# in place of what Liberty gives, so the memory figures and every total are
# estimates. The simulation has no cell delays, so glitches are left out.
#
# With CORNER set (ss, tt or ff) one session measures that corner. Without it
# the corners' results are put in one table, and the TT total is held to
# SIGNOFF_POWER_MW.

source [file dirname [info script]]/../flow/libraries.tcl
cd [file dirname [info script]]/..

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc fail {message} {
    puts "POWER FAILED: $message"
    exit 1
}

set design       [setting DESIGN_NAME pelmo_cpe]
set layout_dir   [setting LAYOUT_DIR build/$design/layout]
set power_dir    [setting POWER_DIR build/$design/power]
set activity     [setting ACTIVITY build/signoff/$design/activity/activity.tcl]
set sdc_file     [setting SDC constraints/$design.func.sdc]
set limits_file  [setting LIMITS signoff/$design.limits.toml]
set corners      {ss tt ff}
set min_annotated 95.0
set max_deviation 3.0
file mkdir $power_dir

# ============================================================================
# One corner
# ============================================================================
if {[info exists ::env(CORNER)]} {
    set corner [string tolower $::env(CORNER)]
    if {$corner ni $corners} { fail "CORNER must be one of $corners" }
    set result $power_dir/$corner.result
    file delete -force $result

    # ------------------------------------------------------------------------
    # Inputs
    # ------------------------------------------------------------------------
    set libraries [concat [cell_libraries [string toupper $corner]] $memory_libraries]
    set inputs [concat $libraries [list $layout_dir/final.v $layout_dir/final.spef \
                   $activity $sdc_file $limits_file]]
    foreach file $inputs {
        if {![file isfile $file] || [file size $file] == 0} { fail "missing input $file" }
    }

    # ------------------------------------------------------------------------
    # Routed netlist and parasitics
    # ------------------------------------------------------------------------
    foreach file $libraries { read_liberty $file }
    read_verilog $layout_dir/final.v
    link_design $design
    read_spef $layout_dir/final.spef

    # ------------------------------------------------------------------------
    # Functional constraints
    # ------------------------------------------------------------------------
    set ::clock_tree_built 1
    source $sdc_file

    # ------------------------------------------------------------------------
    # Workload activity
    # ------------------------------------------------------------------------
    # Densities below are per nanosecond.
    set_cmd_units -time ns

    if {[file extension $activity] eq ".saif"} {
        read_saif -scope [setting SAIF_SCOPE pelmo_cpe_tb/dut] $activity
    } else {
        # Lines of the form: set "::so::activity(NAME)" {PER_SECOND DUTY}.
        # The file ends in its own loop that applies them, which is not run.
        set toggles {}
        set channel [open $activity]
        while {[gets $channel line] >= 0} {
            if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
                dict set toggles [subst -nocommands -novariables $name] [list $density $duty]
                continue
            }
            if {[string match "foreach *" $line]} break
            if {[string trim $line] ne ""} { fail "unparsed line in $activity: $line" }
        }
        close $channel
        if {![dict size $toggles]} { fail "no activity in $activity" }

        foreach pin [get_pins -hierarchical *] {
            set name [string map {\\ {} / .} [get_full_name $pin]]
            if {![dict exists $toggles $name]} continue
            lassign [dict get $toggles $name] density duty
            set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
        }
        # The clock port keeps the rate of its SDC clock.
        foreach port [all_inputs -no_clocks] {
            set name [string map {\\ {} / .} [get_full_name $port]]
            if {![dict exists $toggles $name]} continue
            lassign [dict get $toggles $name] density duty
            set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
        }
    }

    # ------------------------------------------------------------------------
    # Annotated pins
    # ------------------------------------------------------------------------
    # Every connected cell pin counts, except a cell's internal pins. A pin
    # counts as annotated only where the timer uses the workload's figure. It
    # uses the SDC clock's rate on ungated clock pins, and zero on the
    # memories' read data and the cells that they drive, as it carries no
    # activity past a clock-to-output arc of a cell without a register model.
    set pins 0
    set missed {}
    foreach pin [get_pins -of_objects [get_nets -hierarchical *]] {
        if {[get_property $pin direction] eq "internal"} continue
        incr pins
        if {[lindex [get_property $pin activity] 2] ni {user saif vcd}} { lappend missed [get_full_name $pin] }
    }
    if {$pins == 0} { fail "no connected pins" }
    set annotated [expr {100.0 * ($pins - [llength $missed]) / $pins}]
    set channel [open $power_dir/${corner}_unannotated.txt w]
    puts $channel [join $missed \n]
    close $channel
    puts [format "%s annotated %.2f%% of %d pins" $corner $annotated $pins]

    # ------------------------------------------------------------------------
    # Power
    # ------------------------------------------------------------------------
    report_power -digits 6
    report_power -format json -digits 6 > $power_dir/$corner.json
    set channel [open $power_dir/$corner.json]
    set json [read $channel]
    close $channel
    set parts {}
    foreach group {Macro Total} {
        set pattern "\"$group\": \{\\s*\"internal\": (\\S+),\\s*\"switching\": (\\S+),\\s*\"leakage\": (\\S+),"
        if {![regexp $pattern $json -> internal switching leakage]} { fail "no $group row in $corner.json" }
        dict set parts $group [list $internal $switching $leakage]
    }

    # ------------------------------------------------------------------------
    # Memories at the specification's figures
    # ------------------------------------------------------------------------
    set stated {}
    set channel [open $limits_file]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*macro_mw\.(\w+)\s*=\s*([0-9.eE+-]+)} $line -> master milliwatts]} {
            dict set stated $master $milliwatts
        }
    }
    close $channel
    set memories_mw 0.0
    foreach file $memory_libraries {
        set master [file rootname [file tail $file]]
        set copies [llength [get_cells -quiet -hierarchical -filter "ref_name == $master"]]
        if {!$copies} continue
        if {![dict exists $stated $master]} { fail "no macro_mw.$master in $limits_file" }
        set memories_mw [expr {$memories_mw + $copies * [dict get $stated $master]}]
        puts [format "%s %d x %s at %.2f mW" $corner $copies $master [dict get $stated $master]]
    }

    # ------------------------------------------------------------------------
    # Result
    # ------------------------------------------------------------------------
    # Internal, switching and leakage are those of the standard cells, with the
    # memories' Liberty share taken out and kept for the comparison with sign-off.
    lassign [dict get $parts Total] internal switching leakage
    lassign [dict get $parts Macro] macro_internal macro_switching macro_leakage
    set figures [list \
        internal_mw        [expr {1e3 * ($internal - $macro_internal)}] \
        switching_mw       [expr {1e3 * ($switching - $macro_switching)}] \
        leakage_mw         [expr {1e3 * ($leakage - $macro_leakage)}] \
        memories_mw        $memories_mw \
        memories_lib_mw    [expr {1e3 * ($macro_internal + $macro_switching + $macro_leakage)}] \
        annotated_pct      $annotated \
        pins               $pins]
    set channel [open $result w]
    puts $channel $figures
    close $channel

    if {$annotated < $min_annotated} {
        fail [format "%s: %.2f%% of pins annotated, below %.0f%% (see %s_unannotated.txt)" \
                  $corner $annotated $min_annotated $corner]
    }
    exit 0
}

# ============================================================================
# Table of corners
# ============================================================================
set signoff_mw [setting SIGNOFF_POWER_MW ""]
if {![string is double -strict $signoff_mw] || $signoff_mw <= 0} {
    fail "SIGNOFF_POWER_MW must give the sign-off TT total in mW"
}

set failures 0
set rows {}
foreach corner $corners {
    set result $power_dir/$corner.result
    if {![file isfile $result]} { fail "no result for $corner; its session failed" }
    set channel [open $result]
    set figures [read $channel]
    close $channel
    dict with figures {
        set total_mw [expr {$internal_mw + $switching_mw + $leakage_mw + $memories_mw}]
        lappend rows [format "%-6s %9.2f %9.2f %9.2f %9.3f %9.2f %9.1f" [string toupper $corner] \
                          $total_mw $internal_mw $switching_mw $leakage_mw $memories_mw $annotated_pct]
        if {$annotated_pct < $min_annotated} {
            puts [format "FAIL %s: %.2f%% of pins annotated" $corner $annotated_pct]
            incr failures
        }
        if {$corner eq "tt"} {
            # Sign-off adds the stated memory power to the memories' Liberty
            # power, so the comparison counts both.
            set signoff_basis [expr {$total_mw + $memories_lib_mw}]
            set deviation [expr {100.0 * ($signoff_basis - $signoff_mw) / $signoff_mw}]
        }
    }
}

set table [list \
    "Power on the workload test=workload (mW)" \
    [format "%-6s %9s %9s %9s %9s %9s %9s" corner total internal switching leakage memories annotated] \
    {*}$rows \
    "" \
    "Internal, switching and leakage are the standard cells' own. The memories" \
    "count at the specification's stated figures, as their models are typical" \
    "only, so the memory column and every total are estimates." \
    [format "TT as sign-off counts it, memories' Liberty power added: %.2f mW, sign-off %.2f mW, %+.2f%%" \
         $signoff_basis $signoff_mw $deviation]]
set channel [open $power_dir/corners.txt w]
puts $channel [join $table \n]
close $channel
puts [join $table \n]

if {abs($deviation) > $max_deviation} {
    puts [format "FAIL TT differs from sign-off by %+.2f%%, more than %.0f%%" $deviation $max_deviation]
    incr failures
}
if {$failures} { exit 1 }
puts "POWER PASS"
exit 0
