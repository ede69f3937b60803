# ============================================================================
# final.tcl : filler, checks and the hand-off database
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
rc_rules $platform_dir/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Filler
# ----------------------------------------------------------------------------
# Plain fillers only: decap cells placed after routing can break the
# spacing to wires that pass over them. Rows that hold SLVT cells also take
# SLVT fillers, which carry the same implant.
if {"SL" in $vt_flavours} {
  lappend filler_cells FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
filler_placement $filler_cells
global_connect
check_placement

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set wiring_faults [wiring_faults]
puts "final: $wiring_faults wiring faults"
route_drc $out_dir/drc.rpt
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Reports at SS and FF, on extracted parasitics
# ----------------------------------------------------------------------------
extract_for_timing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_clock_skew > $out_dir/skew.rpt
report_checks -path_delay max -corner ss -group_path_count 10 -format full_clock_expanded > $out_dir/setup.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -format full_clock_expanded > $out_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
report_cell_usage > $out_dir/cells.rpt

# hold cells against standard-cell area, fill and taps left out
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
puts [format "final: %d hold cells, %.1f um2, %.1f%% of %.1f um2 standard-cell area (limit %.0f%%)" \
  $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area [expr {100.0 * $hold_buffer_share}]]

# ----------------------------------------------------------------------------
# Hand-off database
# ----------------------------------------------------------------------------
write_db      $out_dir/$design_top.odb
write_def     $out_dir/$design_top.def
write_verilog $out_dir/$design_top.v
