# ============================================================================
# picture_eco.tcl  Picture of an ECO's changed nets over the placed cells
# ============================================================================
# Only the wiring of the nets listed in ECO_NETS is drawn: every other net's
# wires are dropped from the session, which writes nothing back.

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(LAYOUT_PICTURE_DEF)

set handle [open $::env(ECO_NETS)]
set changed [dict create]
foreach name [split [string trim [read $handle]] "\n"] {
    dict set changed $name 1
}
close $handle

set drawn 0
foreach net [[ord::get_db_block] getNets] {
    if {[dict exists $changed [$net getName]]} {
        incr drawn
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
if {$drawn != [dict size $changed]} {
    error "found $drawn of the [dict size $changed] changed nets"
}

save_image -width 1400 \
    -display_option {Layers/M8 false} \
    -display_option {Layers/M9 false} \
    -display_option {Layers/V7 false} \
    -display_option {Layers/V8 false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(LAYOUT_PICTURE)
