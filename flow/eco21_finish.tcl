# ============================================================================
# eco21_finish.tcl  Spliced 2.1 layout: checks, database, parasitics, paths
# ============================================================================

source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/eco21_common.tcl
set layout_dir  $::env(LAYOUT_DIR)
set report_dir  $::env(REPORT_DIR)
set scratch_dir $::env(SCRATCH_DIR)
set spliced     $::env(SPLICED_DEF)
set plan        [read_plan $::env(ECO_PLAN)]
file mkdir $layout_dir $report_dir

read_corners {ss ff}
read_kit_lefs
read_def $spliced
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set flop  [plan_instance $plan status_flop]

# A DEF holds no dont_touch, so the flags of the 2.0 database are set again
set handle [open $scratch_dir/dont_touch.txt]
while {[gets $handle line] >= 0} {
    lassign $line kind name
    set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
    if {$object eq "NULL"} {
        error "dont_touch $kind $name of 2.0 is not in the spliced DEF"
    }
    $object setDoNotTouch 1
}
close $handle

# ----------------------------------------------------------------------------
# Frozen cells
# ----------------------------------------------------------------------------
set changes [cell_changes $block $scratch_dir/cells_2.0.txt]
foreach change $changes {
    puts "ECO cell $change"
}
if {[llength $changes]} {
    error "[llength $changes] cells differ from the 2.0 database"
}

# ----------------------------------------------------------------------------
# Routing checks
# ----------------------------------------------------------------------------
# An old D net that climbs to V4 or above keeps that wiring as a stub on its
# driver, because the frozen layers must not change. Its dead ends are the
# only wiring faults allowed.
set stubs {}
foreach row [plan_rows $plan net] {
    set net [$block findNet [dict get $row net]]
    if {[dict get $row role] eq "unloaded" && [$net getWire] ne "NULL"} {
        lappend stubs [$net getName]
    }
}
set faults [tee -variable wiring_log {check_wiring -verbose}]
set wiring_faults 0
set stub_faults 0
foreach line [split $wiring_log \n] {
    if {![regexp {^(\w+) (\S+) M\d+ \(} $line -> kind name]} continue
    if {$kind eq "DeadEnd" && $name in $stubs} {
        incr stub_faults
    } else {
        incr wiring_faults
    }
}
if {$wiring_faults + $stub_faults != $faults} {
    error "check_wiring counts $faults faults, of which [expr {$wiring_faults + $stub_faults}] were read"
}
puts "ECO stubs kept on unloaded nets: $stubs ($stub_faults dead ends)"
set antenna_nets  [check_antennas -report_file $report_dir/eco21_antenna.rpt]
detailed_route -check_only -output_drc $report_dir/eco21_drc.rpt -verbose 1
set drc_count 0
set handle [open $report_dir/eco21_drc.rpt]
while {[gets $handle line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} { incr drc_count }
}
close $handle
puts "ECO wiring faults $wiring_faults, antenna nets $antenna_nets, DRC violations $drc_count"
if {$wiring_faults || $antenna_nets || $drc_count} {
    error "the spliced layout fails its routing checks"
}

# ----------------------------------------------------------------------------
# Database, parasitics and paths
# ----------------------------------------------------------------------------
# Database, DEF and netlist go out before extraction, which drops the
# router's patches from the database.
write_db      $layout_dir/final.odb
write_def     $layout_dir/final.def
write_verilog $layout_dir/final.v

# The stage's own parasitics time the changed paths; the block's final.spef
# is extracted from final.odb by the backend targets
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $scratch_dir/final.spef
foreach corner {ss ff} {
    read_spef -corner $corner $scratch_dir/final.spef
}
set after [report_status_paths $flop after $report_dir]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco21_electrical.rpt

set summary [open $report_dir/eco21_summary.txt w]
puts $summary "cells_changed       0"
puts $summary "wiring_faults       $wiring_faults"
puts $summary "stub_dead_ends      $stub_faults  $stubs"
puts $summary "antenna_nets        $antenna_nets"
puts $summary "drc_violations      $drc_count"
dict for {class values} $after {
    puts $summary [format "%-19s %s" ${class}_setup_ss_ps [lindex $values 0]]
    puts $summary [format "%-19s %s" ${class}_hold_ff_ps [lindex $values 1]]
}
close $summary
