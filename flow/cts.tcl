# ============================================================================
# cts.tcl : clock tree, then setup and hold repair at SS and FF
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/settings_closure.tcl
set out_dir $::env(STAGE_DIR)
file mkdir $out_dir

read_db $::env(INPUT_DB)
source $::env(FLOW_DIR)/corners.tcl
read_sdc $::env(SDC_FUNC)

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASR*}

# The delay cells stay free for hold repair, which needs a few of them where
# it would need many buffers.
unset_dont_use $hold_cells

# The platform's clock wire estimate (51 ohm/um) is far above M5's 19, on
# which the trunks run.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# One tree for clk feeds the core flops, the lane and bank gates and, behind
# them, the macro clock pins, and one small tree serves clk_reg. The skew
# bound keeps the builder from spending skew on data paths.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $tree_max_skew

# ----------------------------------------------------------------------------
# Constraints again, on the built tree
# ----------------------------------------------------------------------------
# Port delays now count from the mean register clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Macro clock lead
# ----------------------------------------------------------------------------
# The tree gives every macro clock pin a buffer of its own, balanced to the
# flops. Each such buffer is resized so that its pin leads the mean flop
# arrival by about the planned lead, which gives the read-to-decision path
# its time, and is then kept out of later repair.
proc mean_flop_arrival {} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    if {![get_property $pin is_register_clock]} continue
    if {[get_full_name [get_property $pin clocks]] ne "clk"} continue
    if {[string match ICG* [get_property [get_property $pin instance] ref_name]]} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

set mean [mean_flop_arrival]
foreach pin [get_pins -hierarchical {*/clk */rclk */wclk}] {
  if {![string match fake* [get_property [get_property $pin instance] ref_name]]} continue
  set net    [get_nets -of_objects $pin]
  set driver [get_property [get_pins -of_objects $net -filter "direction==output"] instance]
  if {[llength [get_pins -of_objects $net -filter "direction==input"]] != 1
      || ![string match BUF* [get_property $driver ref_name]]} {
    puts "macro clock lead: [get_full_name $pin] has no buffer of its own, left as built"
    continue
  }
  set best_cell ""
  set best_miss 1e9
  foreach cell $macro_clock_buffers {
    replace_cell $driver $cell
    set lead [expr {$mean - [get_property $pin arrival_max_rise]}]
    if {abs($lead - $macro_clock_lead) < $best_miss} {
      set best_miss [expr {abs($lead - $macro_clock_lead)}]
      set best_cell $cell
      set best_lead $lead
    }
  }
  replace_cell $driver $best_cell
  set_dont_touch $driver
  puts [format "macro clock lead: %s %.1f ps by %s" [get_full_name $pin] $best_lead $best_cell]
}

report_clock_skew > $out_dir/skew_tree.rpt
report_clock_latency > $out_dir/latency_tree.rpt

# ----------------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------------
# The functional constraints hold scan_en low, which leaves every scan step
# (QN to SI) untimed. Repair frees it so that those steps get their hold
# buffers too, since shift has the same hold checks at any period.
source $::env(FLOW_DIR)/shift_holds.tcl

set area_before_hold [rsz::design_area]
repair_timing -setup -setup_margin $setup_margin
set area_after_setup [rsz::design_area]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 25
set area_after_hold [rsz::design_area]

detailed_placement
check_placement

# hold cells against standard-cell area
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / 1.0e6}]
  }
}
set cell_area  [expr {$area_after_hold * 1e12 - $macro_area}]
set hold_area  [expr {($area_after_hold - $area_after_setup) * 1e12}]
puts [format "hold repair: %.1f um2 of %.1f um2 standard-cell area (%.1f%%)" \
  $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]

set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Reports at SS and FF
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_clock_skew > $out_dir/skew.rpt
report_clock_latency > $out_dir/latency.rpt
report_checks -path_delay max -corner ss -group_path_count 10 -format full_clock_expanded > $out_dir/setup.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -format full_clock_expanded > $out_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
report_cell_usage > $out_dir/cells.rpt

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------
write_db  $out_dir/$design_top.odb
write_def $out_dir/$design_top.def
