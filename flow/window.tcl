# ============================================================================
# window.tcl : clock arrivals pulled into a window on the routed tree
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl
source $::env(LAYOUT_HOOKS_FILE)
source $::env(FLOW_DIR)/settings_closure.tcl
set out_dir $::env(STAGE_DIR)
file mkdir $out_dir

# Only the slow corner is read. With two corners loaded an early arrival is
# the fast one, and the own skew is judged on early and late arrivals at SS.
read_db $::env(INPUT_DB)
source $::env(FLOW_DIR)/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASR*}
rc_rules $platform_dir/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Evened out, then the two ends of the spread sized
# ----------------------------------------------------------------------------
tree_even_out $eco_tree_skew 4
extract_for_timing
global_route -start_incremental
source $::env(FLOW_DIR)/tree_window.tcl
detailed_placement
check_placement
global_route -end_incremental
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -droute_end_iter $route_iterations
puts "tree window: [route_finish] markers left after the route"
extract_for_timing
report_clock_skew > $out_dir/skew.rpt
report_worst_slack -max

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------
write_db  $out_dir/$design_top.odb
write_def $out_dir/$design_top.def
