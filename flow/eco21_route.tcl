# ============================================================================
# eco21_route.tcl  Scratch routing of the 2.1 changed nets
# ============================================================================

source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/eco21_common.tcl
set scratch_dir $::env(SCRATCH_DIR)
set report_dir  $::env(REPORT_DIR)
set branch_suffix __eco21_branch

# Every unchanged net stands in the scratch DEF as special wiring, so the
# router treats it as fixed metal and routes only the changed nets.
read_kit_lefs
read_def $scratch_dir/scratch.def

set block [ord::get_db_block]
set routed [lmap net [$block getNets] { expr {[$net isSpecial] ? [continue] : $net} }]
puts "scratch nets to route: [llength $routed]"

# ----------------------------------------------------------------------------
# Branch start pins
# ----------------------------------------------------------------------------
# A branch starts at a pin of its tapped net whose 2.0 via stays in place as
# held metal. On a short input pin that via can leave no other way in
# (DRT-0073); the branch then moves to the next pin of the net, nearest to
# its new pins first.
proc centre {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc move_branch_start {branch blocked_iterm} {
    global block branch_suffix tried start_pin
    if {[dict get $start_pin [$branch getName]] ne $blocked_iterm} {
        error "a new pin of [$branch getName] has no way in:\
            [[$blocked_iterm getInst] getName]/[[$blocked_iterm getMTerm] getName]"
    }
    set tapped [$block findNet [string range [$branch getName] 0 end-[string length $branch_suffix]]]
    set new_pins [lmap iterm [$branch getITerms] { expr {$iterm eq $blocked_iterm ? [continue] : $iterm} }]
    lassign [centre $new_pins] cx cy
    set candidates {}
    foreach iterm [$tapped getITerms] {
        set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[dict exists $tried $key]} continue
        lassign [[$iterm getInst] getLocation] px py
        lappend candidates [list [expr {abs($px - $cx) + abs($py - $cy)}] $key $iterm]
    }
    if {![llength $candidates]} {
        error "no pin of [$tapped getName] is left for its branch"
    }
    set next [lindex [lsort -real -index 0 $candidates] 0 2]
    $blocked_iterm disconnect
    $blocked_iterm connect $tapped
    $next disconnect
    $next connect $branch
    dict set tried "[[$next getInst] getName]/[[$next getMTerm] getName]" 1
    dict set start_pin [$branch getName] $next
    puts "branch of [$tapped getName] moves from\
        [[$blocked_iterm getInst] getName]/[[$blocked_iterm getMTerm] getName] to\
        [[$next getInst] getName]/[[$next getMTerm] getName]"
}

set tried [dict create]
set start_pin [dict create]
foreach row [plan_rows [read_plan $::env(ECO_PLAN)] net] {
    if {[dict get $row role] ne "tapped"} continue
    regexp {^branch from (\S+) (\S+);} [dict get $row note] -> inst_name pin_name
    set branch [$block findNet [dict get $row net]$branch_suffix]
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    if {$branch eq "NULL" || [$iterm getNet] ne $branch} {
        error "branch of [dict get $row net] does not start at $inst_name/$pin_name"
    }
    dict set start_pin [$branch getName] $iterm
    foreach iterm [$branch getITerms] {
        dict set tried "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
    }
}

# ----------------------------------------------------------------------------
# Routing on M2 up to ECO_TOP_LAYER (M3 unless given; never above M4)
# ----------------------------------------------------------------------------
# A violation between a branch and its own tapped net is no fault: the two
# are one net once spliced, and the spliced DEF is checked again. A branch in
# any other violation moves to its next start pin, and the route is run again.
proc branch_of {name} {
    global branch_suffix
    if {[string match *$branch_suffix $name]} {
        return [string range $name 0 end-[string length $branch_suffix]]
    }
    return $name
}

proc real_violations {report} {
    global start_pin branch_suffix
    set handle [open $report]
    set violations {}
    set type ""
    while {[gets $handle line] >= 0} {
        if {[regexp {violation type: (.*)$} $line -> type]} continue
        if {![regexp {srcs: (.*)$} $line -> sources]} continue
        set owners [lsort -unique [lmap source $sources {
            expr {[string match net:* $source] ? [branch_of [string range $source 4 end]] : $source}
        }]]
        if {[llength $owners] == 1 && [dict exists $start_pin [lindex $owners 0]$branch_suffix]} continue
        lappend violations [list $type [lmap source $sources { string range $source 4 end }]]
    }
    close $handle
    return $violations
}

set top_layer [expr {[info exists ::env(ECO_TOP_LAYER)] ? $::env(ECO_TOP_LAYER) : "M3"}]
if {$top_layer ni {M2 M3 M4}} {
    error "ECO_TOP_LAYER $top_layer: the ECO may route on M2 to M4 only"
}
set_routing_layers -signal M2-$top_layer
set attempts 0
while 1 {
    incr attempts
    foreach net $routed {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route \
        -guide_file             $scratch_dir/scratch.guide \
        -congestion_report_file $scratch_dir/congestion.rpt \
        -verbose
    set failed [catch {
        tee -variable route_log [list detailed_route \
            -bottom_routing_layer M2 \
            -top_routing_layer    $top_layer \
            -output_drc           $scratch_dir/route_drc.rpt \
            -verbose              1]
    } message]

    set moves [dict create]
    if {$failed} {
        foreach {match inst_name pin_name} [regexp -all -inline {No access point for (\S+)/(\w+) } $route_log] {
            set iterm [[$block findInst $inst_name] findITerm $pin_name]
            set net [$iterm getNet]
            if {$net ne "NULL" && [branch_of [$net getName]] ne [$net getName]} {
                dict set moves [$net getName] $iterm
            }
        }
    } else {
        set violations [real_violations $scratch_dir/route_drc.rpt]
        foreach violation $violations {
            puts "scratch violation: $violation"
            foreach name [lindex $violation 1] {
                if {[branch_of $name] ne $name} {
                    dict set moves $name [dict get $start_pin $name]
                }
            }
        }
        if {![llength $violations]} break
    }
    if {![dict size $moves] || $attempts >= 5} {
        error "scratch routing failed after $attempts attempts: [expr {$failed ? $message : [llength $violations]}]"
    }
    dict for {name iterm} $moves {
        move_branch_start [$block findNet $name] $iterm
    }
}
puts "scratch routing attempts: $attempts"

file mkdir $report_dir
set handle [open $report_dir/eco21_branches.txt w]
foreach net $routed {
    if {![string match *$branch_suffix [$net getName]]} continue
    puts $handle "[$net getName] [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]"
}
close $handle

puts "scratch wiring faults: [check_wiring -verbose]"
write_def $scratch_dir/routed.def
