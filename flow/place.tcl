# ============================================================================
# place.tcl  Global placement, scan stitching and placement repair
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] read_libraries.tcl]
set_thread_count $threads

read_db $layout_dir/3_pdn.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* SDFL* DHL* DLL*}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# First placement and scan chains
# ----------------------------------------------------------------------------
# A quick placement by wire length gives the flops their places, so the
# chains can be stitched by location before the placement that counts.
# Release 2.0 fixes its spare cells in between, so that the spare flops
# join the chains like any other.
global_placement -density $place_density -random_seed $place_seed
if {[info exists ::env(LAYOUT_SPARES)] && $::env(LAYOUT_SPARES) ne ""} {
    source [file join [file dirname [info script]] spares.tcl]
}
source [file join [file dirname [info script]] scan_stitch.tcl]

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $place_density -random_seed $place_seed

# Port buffers, so that every port meets a buffer and the neighbour copy sees
# one known load and drive
buffer_ports -inputs -outputs

# Rebuffering in timing repair can take a port's buffer out and leave the
# port on logic (n_cfg_data[7] in run S4). The nets between the ports and
# their buffers are therefore kept as they are from here on.
set kept_port_nets 0
foreach term [$block getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$term getName] eq "clk"} {
        continue
    }
    $net setDoNotTouch 1
    incr kept_port_nets
}
puts "PLACE port nets kept: $kept_port_nets"

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Worst setup path into each unit, by the endpoint's first name level;
# registers of the top level and output ports are listed apart
set units [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set inst [file dirname $endpoint]
    if {$inst eq "."} {
        set unit ports
    } elseif {[regexp {^\\?([^./]+)[./]} $inst -> unit] == 0} {
        set unit top
    }
    if {![dict exists $units $unit]} {
        dict set units $unit [list [get_property $path slack] [get_full_name [get_property $path startpoint]] $endpoint]
    }
}
puts "PLACE worst setup path by unit (ps)"
dict for {unit worst} $units {
    puts [format "PLACE   %-16s %8.1f  %s -> %s" $unit {*}$worst]
}
puts [format "PLACE wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts [format "PLACE tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
report_checks -path_delay max -group_path_count $report_paths -format end
report_checks -path_delay max -digits 1

write_db  $layout_dir/4_place.odb
write_def $layout_dir/4_place.def
write_verilog $layout_dir/4_place.v
