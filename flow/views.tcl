# ============================================================================
# views.tcl  Hand-off views of one corner
# ============================================================================
# One corner a session: with several loaded, the fast model takes the slow
# clock-to-output and hides hold misses at the chip.

source [file dirname [info script]]/libraries.tcl
set layout_dir $::env(LAYOUT_DIR)
set views_dir  $::env(VIEWS_DIR)
set design     $::env(DESIGN_NAME)
set corner     $::env(CORNER)
file mkdir $views_dir

read_corners [list $corner]
read_db $layout_dir/final.odb

# ----------------------------------------------------------------------------
# Constraints without driving cells
# ----------------------------------------------------------------------------
# The model would count the clock port's driving cell into every arc, so the
# views are written from a copy of the SDC without set_driving_cell.
set source_sdc [open $::env(FUNC_SDC)]
set view_sdc   $views_dir/${design}_view_$corner.sdc
set out        [open $view_sdc w]
foreach line [split [read $source_sdc] \n] {
    if {[string match "*set_driving_cell*" $line]} continue
    puts $out $line
}
close $source_sdc
close $out

# Port delays count from the clock port here, not from the mean arrival at
# the registers, because the model's arcs start at its clock pin.
set ::clock_tree_built 0
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef $layout_dir/final.spef

# ----------------------------------------------------------------------------
# Liberty, SPEF
# ----------------------------------------------------------------------------
write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib
file copy -force $layout_dir/final.spef $views_dir/${design}_$corner.spef

# ----------------------------------------------------------------------------
# Abstract and netlist, once
# ----------------------------------------------------------------------------
# Fill and taps have no Liberty, so the timing netlist leaves them out by
# their LEF class.
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/${design}_blocked.lef

    set physical {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
                lappend physical [$master getName]
            }
        }
    }
    if {![llength $physical]} {
        error "no fill or tap master in the libraries"
    }
    write_verilog -remove_cells $physical $views_dir/$design.v
}
