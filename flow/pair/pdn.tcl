# ============================================================================
# pdn.tcl  Margin grid and supply columns of the pair
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $block_lef
read_db $layout_dir/1_floorplan.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Pin runs kept free of straps
# ----------------------------------------------------------------------------
# Each signal pin reaches its copy in a straight run across the margin on
# its own layer. Where that layer also carries straps (M5 and M6),
# blockages over the runs keep the straps out of them while the grid is
# built, and are removed after it. M4 runs pass between the rails' via
# stacks.
set keepout [expr {round($pin_run_keepout * $dbu)}]
set margin_dbu [expr {round($margin * $dbu)}]
set runs {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getName] ni {M5 M6}} {
                continue
            }
            set x1 [expr {[$box xMin] - $keepout}]
            set y1 [expr {[$box yMin] - $keepout}]
            set x2 [expr {[$box xMax] + $keepout}]
            set y2 [expr {[$box yMax] + $keepout}]
            if {[$box xMin] == [$die xMin]} {
                set x2 $margin_dbu
            } elseif {[$box xMax] == [$die xMax]} {
                set x1 [expr {[$die xMax] - $margin_dbu}]
            } elseif {[$box yMin] == [$die yMin]} {
                set y2 $margin_dbu
            } else {
                set y1 [expr {[$die yMax] - $margin_dbu}]
            }
            lappend runs [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
        }
    }
}
puts "PDN pin runs kept free: [llength $runs]"

# ----------------------------------------------------------------------------
# Margin grid
# ----------------------------------------------------------------------------
define_pdn_grid -name margin -voltage_domains CORE -pins M9

add_pdn_stripe -grid margin -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid margin -layer M2 -width $rail_width -followpins

foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap] {
    add_pdn_stripe -grid margin -layer $layer \
        -width   [dict get $strap width] \
        -spacing [dict get $strap spacing] \
        -pitch   [dict get $strap pitch] \
        -offset  [dict get $strap offset]
}

# One M8 pair in the south margin, one in the north margin, and pairs in
# between at the pitch of the copies' supply columns or just under it,
# which cross the side margins. The north pair mirrors the south one about
# the die's middle. Placed at the south pair's height above the north copy,
# its lower strap came within 1.0 um of the copy's M8 obstruction, the wide
# metal spacing, and the grid cut it down to a strap that still broke it.
set m8_width   [dict get $m8_strap width]
set m8_spacing [dict get $m8_strap spacing]
set m8_first   [dict get $m8_strap offset]
set m8_last    [expr {$die_height - $m8_first - $m8_width - $m8_spacing}]
set m8_steps   [expr {int(ceil(($m8_last - $m8_first) / 21.6))}]
set m8_pitch   [expr {floor(($m8_last - $m8_first) / $m8_steps / 0.08) * 0.08}]
add_pdn_stripe -grid margin -layer M8 \
    -width   $m8_width \
    -spacing $m8_spacing \
    -pitch   $m8_pitch \
    -offset  $m8_first \
    -number_of_straps [expr {$m8_steps + 1}]
puts [format "PDN M8 %d pairs from %.3f at %.3f" [expr {$m8_steps + 1}] $m8_first $m8_pitch]

# M9 columns over the copies' own: their x comes from the block's pins
set master [[[$block findInst $north_copy] getMaster] getName]
set columns {}
foreach {net_name use} $supply_nets {
    set mterm [[[ord::get_db] findMaster $master] findMTerm $net_name]
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "M9" && [$box dy] > [$box dx]} {
                lappend columns [list [expr {double([$box xMin]) / $dbu + $margin}] \
                    [expr {double([$box dx]) / $dbu}] $net_name]
            }
        }
    }
}
set columns [lsort -real -index 0 -unique $columns]
lassign [lindex $columns 0] first width first_net
lassign [lindex $columns 1] second
set spacing [expr {$second - $first - $width}]
set pitch   [expr {[lindex $columns 2 0] - $first}]
add_pdn_stripe -grid margin -layer M9 \
    -width   $width \
    -spacing $spacing \
    -pitch   $pitch \
    -offset  [expr {$first + $width / 2.0}] \
    -starts_with [expr {$first_net eq "VSS" ? "GROUND" : "POWER"}] \
    -extend_to_boundary
puts [format "PDN M9 columns from %.3f, %.3f wide, %.3f apart, pitch %.3f" $first $width $spacing $pitch]

# One M9 pair in each side margin
foreach offset [list [dict get $m9_side_strap offset] \
                     [expr {$die_width - $margin + [dict get $m9_side_strap offset]}]] {
    add_pdn_stripe -grid margin -layer M9 \
        -width   [dict get $m9_side_strap width] \
        -spacing [dict get $m9_side_strap spacing] \
        -pitch   $margin \
        -offset  $offset \
        -number_of_straps 1 \
        -extend_to_boundary
}

add_pdn_connect -grid margin -layers {M1 M2}
add_pdn_connect -grid margin -layers {M2 M5}
add_pdn_connect -grid margin -layers {M5 M6}
add_pdn_connect -grid margin -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid margin -layers {M7 M8}
add_pdn_connect -grid margin -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

pdngen

foreach run $runs {
    odb::dbObstruction_destroy $run
}

# ----------------------------------------------------------------------------
# Columns over the copies
# ----------------------------------------------------------------------------
# The grid stops its M9 columns short of the copies' obstruction. Each
# column is drawn again over the whole die height, on top of the copies' own
# M9 pins, and made a pin of the pair, so that the chip's bumps can feed the
# copies directly.
set m9 [$tech findLayer M9]
foreach column $columns {
    lassign $column x width net_name
    set net   [$block findNet $net_name]
    set swire [lindex [$net getSWires] 0]
    set x1 [expr {round($x * $dbu)}]
    set x2 [expr {round(($x + $width) * $dbu)}]
    odb::dbSBox_create $swire $m9 $x1 [$die yMin] $x2 [$die yMax] STRIPE
    set bpin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
    odb::dbBox_create $bpin $m9 $x1 [$die yMin] $x2 [$die yMax]
    $bpin setPlacementStatus FIRM
}
puts "PDN M9 columns over the copies: [llength $columns]"

# ----------------------------------------------------------------------------
# Figures and database
# ----------------------------------------------------------------------------
foreach {net_name use} $supply_nets {
    set net [$block findNet $net_name]
    set counts [dict create]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                dict incr counts [[$box getTechLayer] getName]
            }
        }
    }
    puts "PDN $net_name shapes by layer: $counts"
}

write_db  $layout_dir/2_pdn.odb
write_def $layout_dir/2_pdn.def
