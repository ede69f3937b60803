# ============================================================================
# route_trial.tcl : chip-level route to every pin of the abstract
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl
set out_dir $::env(STAGE_DIR)
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Top level around the block
# ----------------------------------------------------------------------------
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $::env(TRIAL_LEF)
read_def $::env(TRIAL_DEF)
source $platform_dir/openRoad/make_tracks.tcl
set_thread_count $thread_count

# The supplies get nets of their own, which stay unrouted.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
set_routing_layers -signal $signal_layers
global_route -critical_nets_percentage 0 -guide_file $out_dir/route_trial.guide \
  -congestion_report_file $out_dir/congestion.rpt -verbose

detailed_route -output_drc $out_dir/route_drc.rpt

# ----------------------------------------------------------------------------
# Check of the finished route, and the result
# ----------------------------------------------------------------------------
drt::check_drc -output_file $out_dir/check_drc.rpt
write_def $out_dir/route_trial.def
