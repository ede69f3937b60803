# ============================================================================
# clock_report.tcl : clock insertion and skew by sink group
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl
source $::env(LAYOUT_HOOKS_FILE)
source $::env(FLOW_DIR)/settings_closure.tcl
set out_dir $::env(STAGE_DIR)
file mkdir $out_dir

read_db $::env(INPUT_DB)
source $::env(FLOW_DIR)/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
if {$::env(PARASITICS) eq "extracted"} {
  rc_rules $platform_dir/rcx_patterns.rules
  extract_for_timing
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Sinks by group
# ----------------------------------------------------------------------------
# A sink is a register or latch clock pin, or a macro clock pin. Clock gate
# pins are the tree's own nodes and are left out.
proc sink_group {inst_name master} {
  set name [string map {\\ {}} $inst_name]

  # the four-lane top holds the tile as one instance
  regsub {^u_dau\.} $name {} name
  if {[string match fakeram* $master]} {
    return "lane tables"
  }
  if {[string match fakeregfile* $master]} {
    if {[string match *lane* $name]} {
      return "lane count tables"
    }
    return "bank macros"
  }
  if {[regexp {^g_lane\[(\d+)\]} $name -> lane]} {
    return "lane $lane flops"
  }
  if {[string match u_part_xbar* $name]} {
    return "bank queues"
  }
  if {[string match u_pass_* $name]} {
    return "stations"
  }
  return "other core flops"
}

set arrivals {}
foreach pin [get_pins -hierarchical */*] {
  set macro_pin [expr {[string match */clk [get_full_name $pin]] || [string match */?clk [get_full_name $pin]]}]
  if {!$macro_pin && ![get_property $pin is_register_clock]} continue
  set inst   [get_property $pin instance]
  set master [get_property [get_property $inst liberty_cell] name]
  if {$macro_pin && ![string match fake* $master]} continue
  if {[string match ICG* $master]} continue
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} continue
  set clock [get_property $clocks name]
  set group [expr {$clock eq "clk" ? [sink_group [get_full_name $inst] $master] : "clk_reg flops"}]
  dict lappend arrivals $group [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] [get_full_name $pin]]
}

# ----------------------------------------------------------------------------
# Figures at this corner, with the derates of the constraints
# ----------------------------------------------------------------------------
proc column {entries index} {
  return [lmap entry $entries {lindex $entry $index}]
}

# driver outputs from a sink back to the clock port
proc clock_path {pin_name} {
  set path {}
  set pin [get_pins $pin_name]
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {$driver eq ""} break
    set driver_name [get_full_name $driver]
    set path [linsert $path 0 $driver_name]
    set inst_name [string range $driver_name 0 [string last / $driver_name]-1]
    set pin [get_pins -quiet $inst_name/CLK]
    if {$pin eq ""} {
      set pin [get_pins -quiet $inst_name/A]
    }
    if {$pin eq ""} break
  }
  return $path
}

# The common part of two sinks' clock paths is late in both checks or early
# in both, so its derate spread is taken back, as the timer does.
proc common_credit {late_pin early_pin} {
  set credit 0.0
  foreach node_late [clock_path $late_pin] node_early [clock_path $early_pin] {
    if {$node_late ne $node_early} break
    set node [get_pins $node_late]
    set credit [expr {[get_property $node arrival_max_rise] - [get_property $node arrival_min_rise]}]
  }
  return $credit
}

set flops {}
set core_sinks {}
dict for {group entries} $arrivals {
  if {$group eq "clk_reg flops"} continue
  set core_sinks [concat $core_sinks $entries]
  if {[string match *flops $group] || $group in {"bank queues" "stations"}} {
    set flops [concat $flops $entries]
  }
}
set late   [column $core_sinks 0]
set early  [column $core_sinks 1]
set mean   [expr {[tcl::mathop::+ {*}[column $flops 0]] / [llength $flops]}]
set report [open $out_dir/clock_groups_$lib_corner.rpt w]
puts $report "corner $lib_corner, [llength $core_sinks] clk sinks, $::env(PARASITICS) parasitics, derates of the constraints"
puts $report [format "%-20s %6s %9s %9s %9s %9s" group sinks early_min late_mean late_max vs_mean]
foreach group [lsort [dict keys $arrivals]] {
  set entries [dict get $arrivals $group]
  set group_late [column $entries 0]
  set group_mean [expr {[tcl::mathop::+ {*}$group_late] / [llength $group_late]}]
  puts $report [format "%-20s %6d %9.1f %9.1f %9.1f %+9.1f" $group [llength $entries] \
    [tcl::mathfunc::min {*}[column $entries 1]] $group_mean [tcl::mathfunc::max {*}$group_late] \
    [expr {$group_mean - $mean}]]
}

set flop_late [column $flops 0]
puts $report ""
puts $report [format "insertion (latest core sink)      %7.1f ps" [tcl::mathfunc::max {*}$late]]
set latest   [lindex [lsort -real -decreasing -index 0 $core_sinks] 0]
set earliest [lindex [lsort -real -increasing -index 1 $core_sinks] 0]
set spread   [expr {[lindex $latest 0] - [lindex $earliest 1]}]
set credit   [common_credit [lindex $latest 2] [lindex $earliest 2]]
puts $report [format "skew (latest late - earliest early) %7.1f ps" $spread]
puts $report [format "skew, common trunk taken back       %7.1f ps (%s to %s)" \
  [expr {$spread - $credit}] [lindex $earliest 2] [lindex $latest 2]]
puts $report [format "mean flop arrival                  %7.1f ps" $mean]
puts $report [format "flops from the mean                %+7.1f to %+.1f ps" \
  [expr {[tcl::mathfunc::min {*}$flop_late] - $mean}] [expr {[tcl::mathfunc::max {*}$flop_late] - $mean}]]
# Positive when the macro clock is late. The window on each macro's own
# capture and launch flops is checked by the clock report.
foreach group {"lane tables" "lane count tables" "bank macros"} {
  if {![dict exists $arrivals $group]} continue
  set group_late [column [dict get $arrivals $group] 0]
  puts $report [format "%-18s offset on the mean %+7.1f to %+.1f ps" $group \
    [expr {[tcl::mathfunc::min {*}$group_late] - $mean}] [expr {[tcl::mathfunc::max {*}$group_late] - $mean}]]
}

# ----------------------------------------------------------------------------
# Hold and setup across the macro and station boundaries
# ----------------------------------------------------------------------------
proc worst_slack {delay args} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
  if {![llength $ends]} {
    return "no path"
  }
  return [format "%7.1f ps" [get_property [lindex $ends 0] slack]]
}

set macros [get_cells -quiet [lmap inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst getName
}]]
set west_station [get_cells -hierarchical *u_pass_west.*]
set east_station [get_cells -hierarchical *u_pass_east.*]
set boundaries [list \
  "macros to their capture flops"   [list -from $macros] \
  "flops to macro inputs"           [list -to $macros] \
  "pt_in to the west station"       [list -from [get_ports pt_in_*]] \
  "west station to east station"    [list -from $west_station -to $east_station] \
  "east station to pt_out"          [list -to [get_ports pt_out_*]]]
puts $report ""
puts $report [format "%-32s %10s %10s" boundary hold setup]
foreach {name selection} $boundaries {
  puts $report [format "%-32s %10s %10s" $name [worst_slack min {*}$selection] [worst_slack max {*}$selection]]
}
close $report
puts [exec cat $out_dir/clock_groups_$lib_corner.rpt]
