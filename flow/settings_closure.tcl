# ============================================================================
# settings_closure.tcl : clock tree, routing and repair settings
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
set clock_buffers      {BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root_buffer  BUFx24_ASAP7_75t_L
set clock_tree_buffer  BUFx24_ASAP7_75t_L
set clock_wire_layer   M5
set tree_max_skew      30
set tree_repair_skew   20

# Leaf buffers of free branches sized down: leaves whose registers arrive
# more than the band before the mean, rounds at most, and the register clock
# slew that a smaller leaf may not pass, in ps
set balance_band       4
set balance_rounds     3
set balance_slew       60

# Own trunk: the root at the clk pin, a feed for the lane gates and a tap for
# the rest, routed on the upper signal layers
set trunk_buffer       BUFx24_ASAP7_75t_L
set trunk_layers       M6-M7
set lane_gate_pattern  *g_lane*u_clock_gate.u_icg

# Macro clock pins ahead of the mean flop arrival at SS, in ps, and the
# sizes that their own buffers may take to reach it
set macro_clock_lead   10
set macro_clock_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L
                         BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set setup_margin       10

# Hold repair keeps a reserve above the SDC's hold uncertainty on register
# paths: the 5 ps that sign-off must see on them, plus the most that
# sign-off's extraction took from a register path near that bound, measured
# by make extraction-gap on the release 1.4 layouts (2.1 ps on nene_dau,
# 3.8 ps on nene_dau4, whose value the 1 GHz grade keeps until its own
# layout is measured). A metal-only change reroutes only the nets it
# touches and lists their paths, so it takes no reserve of its own. Port
# paths are credited with the reserve less a margin of their own, since the
# views and sign-off read their hold up to 1.4 ps below the flow. The macro
# inputs keep their own margin on top of it.
set hold_reserve       {nene_dau 8 nene_dau4 9 nene_dau4_1g 9}
set hold_margin        [dict get $hold_reserve $design_top]
set port_hold_margin   3
set macro_hold_margin  10
set hold_cells         {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Share of standard-cell area that hold buffers may take
set hold_buffer_share  0.10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set route_iterations  64

# ----------------------------------------------------------------------------
# Routed repair and filler
# ----------------------------------------------------------------------------
set eco_setup_margin  5
set eco_hold_margin   $hold_margin

# The routed tree is evened out again, then the leaf drivers at both ends of
# the arrival spread are sized: ends within the band of the earliest or
# latest arrival in ps, and rounds at most
set eco_tree_skew     10
set window_band       4.0
set window_rounds     12
set filler_cells      {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
