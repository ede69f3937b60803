# ============================================================================
# groute.tcl : global route, then repair on its parasitics
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/settings_closure.tcl
set out_dir $::env(STAGE_DIR)
file mkdir $out_dir

# Port paths are credited with the hold reserve less their own margin, and
# the constraints add the credit to every minimum port delay.
set ::port_hold_credit [expr {$hold_margin - $port_hold_margin}]

read_db $::env(INPUT_DB)
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASR*}

# The delay cells stay free for hold repair, which needs a few of them where
# it would need many buffers.
unset_dont_use $hold_cells

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
global_route -congestion_report_file $out_dir/congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on routed estimates at both corners
# ----------------------------------------------------------------------------
# As after the tree, scan_en is freed so that the scan steps keep their hold.
estimate_parasitics -global_routing
source $::env(FLOW_DIR)/shift_holds.tcl
source $::env(FLOW_DIR)/macro_holds.tcl
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 25
release_macro_holds
set_case_analysis 0 [get_ports scan_en]

# The repair's cells are placed legally and their nets routed again.
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_repair.rpt

# ----------------------------------------------------------------------------
# Reports at SS and FF
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_clock_skew > $out_dir/skew.rpt
report_checks -path_delay max -corner ss -group_path_count 10 -format full_clock_expanded > $out_dir/setup.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -format full_clock_expanded > $out_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------
write_guides $out_dir/$design_top.guide
write_db  $out_dir/$design_top.odb
write_def $out_dir/$design_top.def
