# ============================================================================
# layout_hooks.tcl : layout steps that use laypnr's own commands
# ============================================================================
# Sourced by the flow's stage scripts through LAYOUT_HOOKS (tools.mk). Each
# procedure stands for one step that OpenROAD has no command or option for,
# so that the stage scripts keep to OpenROAD's commands.

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
proc rc_rules {path} {
  set_extraction_rules_file $path
}

proc extract_for_timing {} {
  extract_parasitics -for_timing
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
proc tree_build {buffers root_buffer tree_buffer max_skew} {
  clock_tree_synthesis -buf_list $buffers -root_buf $root_buffer \
    -tree_buf $tree_buffer -max_skew $max_skew
}

proc tree_even_out {max_skew rounds} {
  repair_clock_tree -max_skew $max_skew -judge_by skew -rounds $rounds -more_rounds
}

proc net_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# ----------------------------------------------------------------------------
# Routing and routed repair
# ----------------------------------------------------------------------------
# route_finish mends the router's markers one by one and returns how many
# are left.
proc route_finish {} {
  return [finish_route]
}

proc route_drc {report} {
  detailed_route -check_only -output_drc $report
}

proc routed_repair {setup_margin hold_margin hold_args route_args} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -hold_args $hold_args -route_args $route_args
}

# wiring_faults returns the count of opens and dangling wires
proc wiring_faults {} {
  return [check_wiring]
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# Shapes within edge_um of the die edge are kept in detail.
proc abstract_lef {bloat_factor edge_um path} {
  write_abstract_lef -bloat_factor $bloat_factor -edge_detail $edge_um $path
}
