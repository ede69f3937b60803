# ============================================================================
# droute.tcl : detailed route on the global route's guides
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl
source $::env(LAYOUT_HOOKS_FILE)
source $::env(FLOW_DIR)/settings_closure.tcl
set out_dir $::env(STAGE_DIR)
file mkdir $out_dir

read_db $::env(INPUT_DB)
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
detailed_route -output_drc $out_dir/drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -droute_end_iter $route_iterations

# The markers that the route leaves where it stops gaining are mended one
# by one.
set markers [route_finish]
puts "droute: $markers markers left"

check_placement

# ----------------------------------------------------------------------------
# Reports at SS and FF, on extracted parasitics
# ----------------------------------------------------------------------------
rc_rules $platform_dir/rcx_patterns.rules
extract_for_timing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -corner ss -group_path_count 10 -format full_clock_expanded > $out_dir/setup.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -format full_clock_expanded > $out_dir/hold.rpt

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------
write_db  $out_dir/$design_top.odb
write_def $out_dir/$design_top.def
