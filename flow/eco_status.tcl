# ============================================================================
# eco_status.tcl  Release 2.1 status bit on the 2.0 spare cells
# ============================================================================

source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/eco21_common.tcl
set start_dir   $::env(ECO_START)
set report_dir  $::env(REPORT_DIR)
set scratch_dir $::env(SCRATCH_DIR)
set plan        [read_plan $::env(ECO_PLAN)]
file mkdir $report_dir $scratch_dir

read_corners {ss ff}
read_db $start_dir/final.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $platform_dir/setRC.tcl
foreach corner {ss ff} {
    read_spef -corner $corner $start_dir/final.spef
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set flop  [plan_instance $plan status_flop]
report_status_paths $flop before $report_dir

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins "PIN/[$bterm getName]"
    }
    return [lsort $pins]
}

set start_pins [dict create]
foreach net [$block getNets] {
    dict set start_pins [$net getName] [net_pins $net]
}
write_cell_list $block $scratch_dir/cells_2.0.txt

# Cells and nets under dont_touch, which the final session reads from DEF
# and so must set again
set handle [open $scratch_dir/dont_touch.txt w]
foreach instance [$block getInsts] {
    if {[$instance isDoNotTouch]} { puts $handle [list inst [$instance getName]] }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} { puts $handle [list net [$net getName]] }
}
close $handle

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
foreach row [plan_rows $plan tap] {
    set net [$block findNet [dict get $row net]]
    if {$net eq "NULL"} {
        error "tapped net [dict get $row net] is not in the 2.0 database"
    }
    set drivers [lmap iterm [$net getITerms] {
        expr {[$iterm isOutputSignal] ? $iterm : [continue]}
    }]
    if {[llength $drivers] != 1} {
        error "tapped net [dict get $row net] has [llength $drivers] drivers"
    }
    set instance [[lindex $drivers 0] getInst]
    if {[$instance getName] ne [dict get $row instance]
        || [[$instance getMaster] getName] ne [dict get $row master]} {
        error "tapped net [dict get $row net] is driven by [$instance getName]\
            [[$instance getMaster] getName], not [dict get $row instance] [dict get $row master]"
    }
}

# ----------------------------------------------------------------------------
# Pin moves of the plan
# ----------------------------------------------------------------------------
# Old load pins, where the splice trims the nets that lose their load
set handle [open $scratch_dir/unloaded_pins.txt w]
foreach row [plan_rows $plan move] {
    set iterm [[$block findInst [dict get $row instance]] findITerm [dict get $row pin]]
    set box [$iterm getBBox]
    puts $handle [list [dict get $row old_net] [dict get $row instance] [dict get $row pin] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
close $handle

# The spares and their tie nets are dont_touch, which refuses new pins: the
# flag is lifted for the edit and set again after it.
set lifted {}
foreach row [concat [plan_rows $plan gate] [plan_rows $plan move]] {
    set name     [dict get $row instance]
    set instance [$block findInst $name]
    if {$instance eq "NULL"} {
        error "plan cell $name is not in the 2.0 database"
    }
    set place [lmap value [$instance getLocation] { format %.3f [expr {double($value) / $dbu}] }]
    if {[[$instance getMaster] getName] ne [dict get $row master]
        || $place ne [list [dict get $row x_um] [dict get $row y_um]]} {
        error "plan cell $name is [dict get $row master] at [dict get $row x_um] [dict get $row y_um],\
            the database has [[$instance getMaster] getName] at $place"
    }
    set iterm [$instance findITerm [dict get $row pin]]
    set old [$iterm getNet]
    set old_name [expr {$old eq "NULL" ? "" : [$old getName]}]
    if {$old_name ne [dict get $row old_net]} {
        error "$name/[dict get $row pin] is on '$old_name', the plan expects '[dict get $row old_net]'"
    }
    set net [$block findNet [dict get $row net]]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [dict get $row net]]
    }
    foreach object [list $instance $net {*}[expr {$old eq "NULL" ? {} : [list $old]}]] {
        if {[$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend lifted $object
        }
    }
    $iterm disconnect
    $iterm connect $net
}
foreach object [lsort -unique $lifted] {
    $object setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Changed nets against the plan
# ----------------------------------------------------------------------------
set planned [dict create]
foreach row [plan_rows $plan net] {
    dict set planned [dict get $row net] [dict get $row role]
}
set changed {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
        lappend changed $name
    }
}
set unplanned [lmap name $changed { expr {[dict exists $planned $name] ? [continue] : $name} }]
set unchanged [lmap name [dict keys $planned] { expr {$name in $changed ? [continue] : $name} }]
if {[llength $unplanned] || [llength $unchanged]} {
    error "changed nets differ from the plan: not planned {$unplanned}, planned but unchanged {$unchanged}"
}
set planned_count [dict get [lindex [plan_rows $plan count] 0] note]
if {[llength $changed] != $planned_count} {
    error "[llength $changed] nets changed, the plan counts $planned_count"
}
puts "ECO nets changed: [llength $changed], as planned"

# Tie nets are routed anew and new nets have no wire yet. The tapped nets
# keep theirs for the branch, and the unloaded nets keep theirs until the
# splice trims them.
dict for {name role} $planned {
    set net [$block findNet $name]
    if {$role eq "tie" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# ----------------------------------------------------------------------------
# Frozen cells
# ----------------------------------------------------------------------------
set changes [cell_changes $block $scratch_dir/cells_2.0.txt]
foreach change $changes {
    puts "ECO cell $change"
}
if {[llength $changes]} {
    error "the edit changed [llength $changes] cells of the 2.0 database"
}

write_def $scratch_dir/patched.def
