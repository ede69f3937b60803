# ============================================================================
# eco.tcl : repair of the last violations on the routed database
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl
source $::env(LAYOUT_HOOKS_FILE)
source $::env(FLOW_DIR)/settings_closure.tcl
set out_dir $::env(STAGE_DIR)
file mkdir $out_dir

# Port paths are credited with the hold reserve less their own margin, and
# the constraints add the credit to every minimum port delay.
set ::port_hold_credit [expr {$eco_hold_margin - $port_hold_margin}]

read_db $::env(INPUT_DB)
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASR*}
unset_dont_use $hold_cells
rc_rules $platform_dir/rcx_patterns.rules

extract_for_timing

# ----------------------------------------------------------------------------
# Rounds of repair, route and extraction
# ----------------------------------------------------------------------------
# Each round repairs setup, hold and electrical limits on extracted wires,
# routes the touched nets again and keeps the round only if it gained. As
# before, scan_en is free so that the scan steps keep their hold.
source $::env(FLOW_DIR)/shift_holds.tcl
source $::env(FLOW_DIR)/macro_holds.tcl
routed_repair $eco_setup_margin $eco_hold_margin [list -max_buffer_percent 25] \
  [list -droute_end_iter $route_iterations]
release_macro_holds
set_case_analysis 0 [get_ports scan_en]
set markers [route_finish]
puts "eco: $markers markers left"

# ----------------------------------------------------------------------------
# Reports at SS and FF, on extracted parasitics
# ----------------------------------------------------------------------------
extract_for_timing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -corner ss -group_path_count 10 -format full_clock_expanded > $out_dir/setup.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -format full_clock_expanded > $out_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
route_drc $out_dir/drc.rpt

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------
write_db  $out_dir/$design_top.odb
write_def $out_dir/$design_top.def
