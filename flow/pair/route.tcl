# ============================================================================
# route.tcl  Routing, repair, fill and final database of the pair
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $block_lef
read_pair_corners
read_db $layout_dir/3_place.odb
set ::clock_tree_built 1
read_sdc $::env(PAIR_SDC)

time_ports_from_registers

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The copies obstruct M1 to M9 but for the M7 bands, which the floorplan
# blocks, so every wire of the pair runs in the margins.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjust
global_route -guide_file $layout_dir/4_route.guide -verbose

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer    M7 \
    -output_drc           $layout_dir/4_route_drc.rpt \
    -verbose              1

# ----------------------------------------------------------------------------
# Wires over the abutted pins
# ----------------------------------------------------------------------------
# The ring nets between the copies join by abutment and get no wire from
# the router, so extraction leaves them without parasitics. Each gets a
# short wire across the copies' common edge that stays inside both pin
# shapes, which adds no metal.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set bridged 0
foreach net [$block getNets] {
    if {[llength [$net getBTerms]] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
        continue
    }
    set shapes {}
    foreach iterm [$net getITerms] {
        set location [[$iterm getInst] getLocation]
        set box [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
        lappend shapes [list [$box getTechLayer] \
            [expr {[$box xMin] + [lindex $location 0]}] [expr {[$box yMin] + [lindex $location 1]}] \
            [expr {[$box xMax] + [lindex $location 0]}] [expr {[$box yMax] + [lindex $location 1]}]]
    }
    if {[llength $shapes] != 2} {
        continue
    }
    lassign [lsort -integer -index 2 $shapes] lower upper
    lassign $lower layer lx1 ly1 lx2 ly2
    lassign $upper upper_layer ux1 uy1 ux2 uy2
    if {$layer ne $upper_layer || $ly2 != $uy1} {
        error "net [$net getName]: the copies' pins do not meet end to end"
    }
    set x     [expr {(max($lx1, $ux1) + min($lx2, $ux2)) / 2}]
    set reach [expr {min($ly2 - $ly1, $uy2 - $uy1) / 2 - [$layer getWidth] / 2}]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $layer ROUTED
    $encoder addPoint $x [expr {$ly2 - $reach}]
    $encoder addPoint $x [expr {$ly2 + $reach}]
    $encoder end
    incr bridged
}
puts [format "ROUTE abutted nets bridged %d" $bridged]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fillers only: decap cells placed after routing can break spacing to
# the wires above them.
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------
# Written before extraction, which drops the router's patches
write_db      $layout_dir/final.odb
write_def     $layout_dir/final.def
write_verilog $layout_dir/final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/final.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
