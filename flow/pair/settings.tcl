# ============================================================================
# settings.tcl  Layout settings of pelmo_pair by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design and files
# ----------------------------------------------------------------------------
set design        pelmo_pair
set block_master  pelmo_cpe
set platform_dir  $::env(FLOW_HOME)/platforms/asap7
set tech_lef      $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs     [list \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef]
set inputs_dir    $::env(PAIR_INPUTS)
set block_lef     $inputs_dir/pelmo_cpe.lef
set layout_dir    $::env(PAIR_LAYOUT_DIR)
set threads       4

# Kit cells of the pair: RVT for every cell, plus the LVT buffers that the
# constraints name as the port driver
set lib_dir       $platform_dir/lib/NLDM
proc pair_libraries {corner} {
    global lib_dir inputs_dir
    list \
        $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_220122.lib.gz \
        $inputs_dir/pelmo_cpe_[string tolower $corner].lib
}

# Slow corner for setup, fast corner for hold
proc read_pair_corners {} {
    define_corners ss ff
    foreach corner {ss ff} {
        foreach file [pair_libraries [string toupper $corner]] {
            read_liberty -corner $corner $file
        }
    }
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Copy 0 is stacked on copy 1, both unmirrored, so that the south pins of
# copy 0 meet the north pins of copy 1 at the same x.
set site_name     asap7sc7p5t
set north_copy    u_cpe0
set south_copy    u_cpe1
set copy_orient   R0

# Margin around the two copies. Each copy's west edge has 69 pins in 13.4 um,
# and each switching input gets a port buffer and up to three hold cells of
# about 0.1 um2: some 270 cells or 27 um2 beside each copy's west pins. At
# 30% use over the 34 um around the pin span they need 2.7 um of width. The
# east edge's 74 outputs need a buffer each (8 um2). The shared clk, rst_n
# and w_scan_en rise 112.6 um from one copy's pins to the other's in the west
# margin. An M9 supply pair (two 1.6 um straps, 1.6 um apart) needs 4.8 um,
# so 8.64 um is taken: the least width above 7.5 um that keeps rows (0.27 um),
# every routing track (0.036 to 0.08 um) and the sites on the same grid
# inside the copies. The north and south margins hold the 27 ring and scan
# ports of each end and one M8 supply pair, 4.8 um of their 8.64.
set margin        8.64
set row_halo      0.54
set tap_master    TAPCELL_ASAP7_75t_R
set tap_distance  25

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# The pair's M9 supply columns lie on the copies' own and run the full die
# height as its supply pins. The margins get their own grid from the M1
# rails to M8, and an M9 pair in each side margin.
set supply_nets    {VDD POWER VSS GROUND}
set rail_width     0.018
set m5_strap       {width 0.12  spacing 0.072 pitch 5.4  offset 1.0}
set m6_strap       {width 0.288 spacing 0.096 pitch 5.4  offset 1.0}
set m7_strap       {width 0.544 spacing 0.544 pitch 10.8 offset 5.0}
set m8_strap       {width 1.6   spacing 1.6   offset 1.6}
set m9_side_strap  {width 1.6   spacing 1.6   offset 1.6}
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# Room kept free of straps on each side of a signal pin's straight run
# between the die edge and its copy
set pin_run_keepout 0.10

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------
set place_density  0.45
set port_buffer    BUFx4_ASAP7_75t_L
set clock_buffer   BUFx12f_ASAP7_75t_L
set hold_margin    6
set hold_buffer_percent 100
set setup_margin   0

# Clock arrival at the copies' registers, counted from the pair's clk port
# at SS, late and early in ps: the block's own tree (about 200 and 172 ps to
# its registers, run S5) plus the pair's clock buffer and its 56 um branch
# to each copy (flat timing of run Q2 read 240 and 206 ps in all).
set copy_register_arrival {late 235 early 205}

# The port budgets of the locked limits, in ps: inputs and outputs by port
# pattern, as in the pair's constraints
set port_budgets {
    input  {w0_* w1_* w_scan_en rst_n} 355
    input  {n_*}                       320
    output {e0_* e1_*}                 400
    output {s_*}                       320
}

# Setup repair takes the port budgets from the copies' registers, and hold
# at the ports is left to flat timing. Timed from the clk port, as the
# constraints must be where a level has no register of its own, every input
# would take some 230 ps of hold cells, which then break its setup from the
# registers' real arrival (run Q2: -277 ps flat on w1_sof).
proc time_ports_from_registers {} {
    global copy_register_arrival port_budgets
    set late  [dict get $copy_register_arrival late]
    set early [dict get $copy_register_arrival early]
    foreach {direction patterns budget} $port_budgets {
        set ports [get_ports $patterns]
        if {$direction eq "input"} {
            set_input_delay -clock clk -max [expr {$budget + $late}] $ports
        } else {
            set_output_delay -clock clk -max [expr {$budget - $early}] $ports
        }
    }
    set_false_path -hold -from [all_inputs -no_clocks]
    set_false_path -hold -to   [all_outputs]
}

# Sub-unit buffers crowd the pins; the HB delay cells stay free for hold
set dont_use_cells {*x1p*_ASAP7* *xp33_ASAP7* INVxp67_ASAP7* BUFx2_ASAP7* *_SL}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set signal_layers  M2-M7
set clock_layers   M4-M7
set route_adjust   0.25
# Both flavours: the LVT port and clock buffers need LVT fillers beside them
set fill_cells     {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
