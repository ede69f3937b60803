# ============================================================================
# cts.tcl : clock tree, then setup and hold repair at SS and FF
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl
source $::env(LAYOUT_HOOKS_FILE)
source $::env(FLOW_DIR)/settings_closure.tcl
set out_dir $::env(STAGE_DIR)
file mkdir $out_dir

# Port paths are credited with the hold reserve less their own margin, and
# the constraints add the credit to every minimum port delay.
set ::port_hold_credit [expr {$hold_margin - $port_hold_margin}]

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
# Trunk
# ----------------------------------------------------------------------------
# The tree is balanced to its deepest branch, the lane flops behind a lane
# gate and a synthesis gate (about 175 ps below the lane gate). The builder
# hangs the lane gates two or three levels down an H-tree that starts at the
# die centre, although they stand within about 100 um of the clk pin, so the
# whole tree waited for them. Here each lane gate is placed at the centre of
# what it clocks and fed from the root through one buffer, and everything
# else hangs on a tap that the builder grows its tree from. These nets are
# kept out of the builder.
set block    [ord::get_db_block]
set site     [[lindex [$block getRows] 0] getSite]
set core     [$block getCoreArea]

# site-aligned place inside the core, in um
proc site_location {x y} {
  global site core
  set width  [$site getWidth]
  set height [$site getHeight]
  set x [expr {max([$core xMin], min([$core xMax] - 4 * $width, round($x * 1000.0))) - [$core xMin]}]
  set y [expr {max([$core yMin], min([$core yMax] - $height, round($y * 1000.0))) - [$core yMin]}]
  return [list [expr {[$core xMin] + round($x / double($width)) * $width}] \
               [expr {[$core yMin] + round($y / double($height)) * $height}]]
}

# centre of the cells on a pin's net, in um
proc load_centre {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set box [[sta::sta_to_db_inst [get_property $pin instance]] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2000.0}]
  }
  return [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
}

proc net_loads {pin} {
  return [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==input"]
}

proc place_held {inst xy} {
  set db_inst [sta::sta_to_db_inst $inst]
  $db_inst setLocation {*}[site_location {*}$xy]
  $db_inst setPlacementStatus LOCKED
}

# lane gates at their loads
set lane_gates [get_cells -quiet -hierarchical $lane_gate_pattern]
if {![llength $lane_gates]} {
  error "trunk: no lane clock gate matches $lane_gate_pattern"
}
set lane_clocks {}
foreach gate $lane_gates {
  place_held $gate [load_centre [net_loads [get_pins [get_full_name $gate]/GCLK]]]
  lappend lane_clocks [get_pins [get_full_name $gate]/CLK]
}

# root at the pin, the lane feed halfway to the lane gates
set pin_box [[$block findBTerm clk] getBBox]
set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2000.0}]
set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2000.0}]
set root [insert_buffer -buffer_cell $trunk_buffer -net clk -buffer_name clk_root -net_name clk_root]
place_held $root [list $pin_x $pin_y]
set root_net [get_nets -of_objects [get_pins [get_full_name $root]/Y]]

lassign [load_centre $lane_clocks] lane_x lane_y
set feed [insert_buffer -buffer_cell $trunk_buffer -load_pins $lane_clocks \
  -buffer_name clk_lane_feed -net_name clk_lane_feed]
place_held $feed [list $lane_x [expr {($lane_y + $pin_y) / 2.0}]]

# Stations held at their edges stand farther from the pin than any other
# branch, so their gates are fed from the pin too, each through a buffer
# halfway to it, and stand at the centre of their flops. Both feeds hang on
# a root of their own at the pin, since their wires on the main root's net
# made the lane feed and the tap 15 to 21 ps later.
set station_gates {}
set station_feeds {}
set station_roots {}
if {[info exists station_fence] && $station_fence > 0} {
  set station_gates [get_cells -quiet -hierarchical $station_gate_pattern]
  if {[llength $station_gates] != 2} {
    error "trunk: [llength $station_gates] station clock gates match $station_gate_pattern, not 2"
  }
  foreach gate $station_gates {
    lassign [load_centre [net_loads [get_pins [get_full_name $gate]/GCLK]]] gate_x gate_y
    place_held $gate [list $gate_x $gate_y]
    set station_feed [insert_buffer -buffer_cell $trunk_buffer -load_pins [get_pins [get_full_name $gate]/CLK] \
      -buffer_name clk_station_feed -net_name clk_station_feed]
    place_held $station_feed [list [expr {($gate_x + $pin_x) / 2.0}] [expr {($gate_y + $pin_y) / 2.0}]]
    lappend station_feeds $station_feed
  }
  set station_root [insert_buffer -buffer_cell $trunk_buffer \
    -load_pins [lmap station_feed $station_feeds { get_pins [get_full_name $station_feed]/A }] \
    -buffer_name clk_station_root -net_name clk_station_root]
  set input [[sta::sta_to_db_inst $station_root] findITerm A]
  $input disconnect
  $input connect [[$block findBTerm clk] getNet]
  place_held $station_root [list [expr {$pin_x + $station_root_offset}] $pin_y]
  set station_roots [list $station_root]
}

set fed [list [get_full_name $feed]]
set tap_loads [lmap pin [net_loads [get_pins [get_full_name $root]/Y]] {
  if {[get_full_name [get_property $pin instance]] in $fed} continue
  set pin
}]
set tap [insert_buffer -buffer_cell $trunk_buffer -load_pins $tap_loads \
  -buffer_name clk_tap -net_name clk_tap]
# The tap stands at the die centre, where the builder's own tree would
# start, one stage up the spine from the root.
set die [$block getDieArea]
place_held $tap [list $pin_x [expr {([$die yMin] + [$die yMax]) / 2000.0}]]

set trunk_cells [concat [list $root $feed $tap] $station_roots $station_feeds]
set trunk_nets  [list [get_nets clk] $root_net [get_nets -of_objects [get_pins [get_full_name $feed]/Y]]]
foreach station_feed [concat $station_roots $station_feeds] {
  lappend trunk_nets [get_nets -of_objects [get_pins [get_full_name $station_feed]/Y]]
}
set_dont_touch $trunk_cells
set_cts_config -skip_nets $trunk_nets
net_layers $trunk_layers [lrange $trunk_nets 1 end]
foreach cell $trunk_cells {
  puts [format "trunk: %s %s at %s" [get_full_name $cell] [get_property $cell ref_name] \
    [[sta::sta_to_db_inst $cell] getLocation]]
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# One tree for clk feeds the core flops, the lane and bank gates and, behind
# them, the macro clock pins, and one small tree serves clk_reg. The skew
# bound keeps the builder from spending skew on data paths.
tree_build $clock_buffers $clock_root_buffer $clock_tree_buffer $tree_max_skew

# The builder cannot delay the trunk nets, so it balances inside the
# branches, and coarsely. A few rounds of evening out take about 6 ps off
# both the latest sink and the spread. The aim is set below what they reach,
# so that every round goes by skew.
tree_even_out $tree_repair_skew 4

# The free branches are then taken down to the level of the gated ones.
source $::env(FLOW_DIR)/tree_balance.tcl

# Ties are shared once the tree stands, because the builder splits them
# again and its clusters follow every change of the placement.
source $::env(FLOW_DIR)/tie_share.tcl

# Held cells go back to the legalizer for the repair below.
foreach cell [concat $trunk_cells $lane_gates $station_gates] {
  [sta::sta_to_db_inst $cell] setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Scan chains along the tree
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/scan_restitch.tcl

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
source $::env(FLOW_DIR)/macro_holds.tcl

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

release_macro_holds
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
