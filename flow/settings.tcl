# ============================================================================
# settings.tcl : layout settings by stage
# ============================================================================

set design_top    [expr {[info exists ::env(DESIGN_TOP)] ? $::env(DESIGN_TOP) : "nene_dau"}]
set platform_dir  $::env(FLOW_HOME)/platforms/asap7
set thread_count  [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Cells, taps and macros over the core, at the start of placement
set target_utilization  0.52
set aspect_ratio        1.4
set site_name           asap7sc7p5t
set site_width          0.054
set row_height          0.270
set height_grid         2.16
set core_margin         2.16
set tap_distance        25

# Keep-out around every macro, in um; rows are cut inside it
set macro_halo          2.0

# South band: lanes from west to east, T0 | channel | T1, least channel width.
# A clock spine of rows, when wider than zero, stands between the two middle
# lanes at the centre of the south edge, under the clock pin.
set station_column      5.0
set lane_channel        18.0
set clock_spine         0.0

# North band: banks in facing pairs along the north edge, from the west
set bank_pair_channel   18.0
set bank_pair_gap       8.64
set count_table_rise    2.16

# Macros by instance name: each pattern captures the lane or bank index
set lane_table0_pattern {lane[^\[]*\[(\d+)\].*port\[0\]\.u_table}
set lane_table1_pattern {lane[^\[]*\[(\d+)\].*port\[1\]\.u_table}
set lane_count_pattern  {lane[^\[]*\[(\d+)\].*count}
set bank_pattern        {bank[^\[]*\[(\d+)\]}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Every signal pin stands where designs/CONFIG.pins.csv puts it. The edges and
# layers below are what the checks hold that table and the layout to.
set west_pins         {s_axis_* pt_in_*}
set north_pins        {m_axi_*}
set east_pins         {pt_out_*}
set south_pins        {reg_* status_* clk clk_reg rst_n rst_reg_n scan_*}
set clock_pin         clk
set horizontal_layers {M4 M6}
set vertical_layers   {M5 M7}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width        0.018
set m5_width          0.12
set m5_pitch          2.16
set m5_offset         1.08
set m8_width          0.544
set m8_pitch          10.8
set m8_offset         5.4
set m9_width          1.6
set m9_pitch          21.6
set m9_offset         10.8

# Clear M6 tracks kept from the edge of each M8 strap, for the via stacks
# that join M5 to M8 below it.
set strap_clearance   0.5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density     0.62
set signal_layers     M2-M7
set clock_layers      M4-M7

# Constant loads that share one tie cell: the reach from the first load, in
# um, and the most loads on one tie
set tie_reach         10.0
set tie_fanout        16

# Spare islands at the sites of designs/CONFIG.spares.csv: the cells of one
# island, by name within it and cell
set spare_island {
  flop0  SDFHx1_ASAP7_75t_L   flop1  SDFHx1_ASAP7_75t_L
  inv0   INVx1_ASAP7_75t_L    inv1   INVx1_ASAP7_75t_L    inv2   INVx1_ASAP7_75t_L
  nand0  NAND2x1_ASAP7_75t_L  nand1  NAND2x1_ASAP7_75t_L  nand2  NAND2x1_ASAP7_75t_L
  nor0   NOR2x1_ASAP7_75t_L   nor1   NOR2x1_ASAP7_75t_L   nor2   NOR2x1_ASAP7_75t_L
  aoi0   AOI22x1_ASAP7_75t_L  aoi1   AOI22x1_ASAP7_75t_L
  oai0   OAI22x1_ASAP7_75t_L  oai1   OAI22x1_ASAP7_75t_L
  xor0   XOR2x1_ASAP7_75t_L
  buf0   BUFx2_ASAP7_75t_L    buf1   BUFx4_ASAP7_75t_L
  hold0  HB1xp67_ASAP7_75t_L  hold1  HB1xp67_ASAP7_75t_L
  tiehi0 TIEHIx1_ASAP7_75t_L  tielo0 TIELOx1_ASAP7_75t_L
}
set spare_island [lmap {name cell} $spare_island { list $name $cell }]

# Scan chains, balanced within one flop
set scan_chains       16
set scan_flop_map     {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
                       DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
                       DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L}
set lockup_latch      DLLx1_ASAP7_75t_L
set synchronizer_first_stage {first_stage}

# ----------------------------------------------------------------------------
# Threshold flavours
# ----------------------------------------------------------------------------
# LVT carries every cell. A configuration may add SLVT (SL), which the layout
# repairs then take where a path needs it; flops, clock gates, latches and
# ties stay LVT, taps are named LVT, fillers follow their rows, and the clock
# tree names its LVT buffers.
set vt_flavours       {L}
set vt_library        {L LVT SL SLVT}
set slvt_dont_use     {*DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL DLL*_ASAP7_75t_SL
                       DHL*_ASAP7_75t_SL TIE*_ASAP7_75t_SL}

# ----------------------------------------------------------------------------
# Values of one configuration
# ----------------------------------------------------------------------------
set configuration_settings [file join [file dirname [info script]] $design_top.tcl]
if {[file exists $configuration_settings]} {
  source $configuration_settings
}
