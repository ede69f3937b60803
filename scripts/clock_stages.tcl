# ============================================================================
# clock_stages.tcl : clock insertion by stage of the tree
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl
source $::env(LAYOUT_HOOKS_FILE)
source $::env(FLOW_DIR)/settings_closure.tcl

read_db $::env(INPUT_DB)
source $::env(FLOW_DIR)/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set out   [open $::env(OUT_FILE) w]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# A routed database is extracted as for the clock figures. A placed one is
# estimated from the extraction rules, because on release 1.0 that put the
# mean flop arrival of the tree within 1 ps of the routed figure, where the
# clock wire setting of the flow read 14 ps late.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef_file [file rootname $::env(OUT_FILE)].spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef_file
  read_spef $spef_file
  set parasitics extracted
} else {
  rc_rules $platform_dir/rcx_patterns.rules
  estimate_parasitics -placement
  set parasitics estimated
}

# ----------------------------------------------------------------------------
# Clock paths
# ----------------------------------------------------------------------------
# A path is the list of pins from the clk port to a sink, each cell given by
# its clock input and its output.
proc pin_location {pin} {
  global block
  if {[get_ports -quiet [get_full_name $pin]] ne ""} {
    set box [[$block findBTerm [get_full_name $pin]] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set inst [sta::sta_to_db_inst [get_property $pin instance]]
  set term [$inst findITerm [get_property $pin lib_pin_name]]
  return [lrange [$term getAvgXY] 1 2]
}

proc clock_input {inst} {
  foreach name {CLK A} {
    set pin [get_pins -quiet [get_full_name $inst]/$name]
    if {$pin ne ""} {
      return $pin
    }
  }
  return ""
}

proc clock_path {sink} {
  set path [list $sink]
  set pin $sink
  while {1} {
    set net    [get_nets -quiet -of_objects $pin]
    if {$net eq ""} break
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver eq ""} {
      set port [get_ports -quiet -of_objects $net]
      if {$port ne ""} {
        set path [linsert $path 0 $port]
      }
      break
    }
    set input [clock_input [get_property $driver instance]]
    set path [linsert $path 0 $input $driver]
    if {$input eq ""} break
    set pin $input
  }
  return $path
}

proc is_gate {pin} {
  return [string match ICG* [get_property [get_property $pin instance] ref_name]]
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  return [expr {$value eq "" ? 0.0 : $value}]
}

proc distance {from to} {
  lassign [pin_location $from] x0 y0
  lassign [pin_location $to] x1 y1
  return [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 1000.0}]
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# The trunk is every cell that has a clock gate below it. A path leaves the
# trunk at its first gate, or, without one, where it branches off the last
# cell that has one.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set trunk_pins {}
foreach gate $gates {
  foreach pin [clock_path [get_pins [get_full_name $gate]/CLK]] {
    dict set trunk_pins [get_full_name $pin] 1
  }
}

# Stages of one path: root, trunk cells and wire, gates, leaf cells and wire
proc stages {path} {
  global trunk_pins
  set stage [dict create root 0.0 trunk_cells 0.0 trunk_wire 0.0 gates 0.0 \
    leaf_cells 0.0 leaf_wire 0.0 trunk_um 0.0 leaf_um 0.0 levels 0 gate_count 0]
  set cells {}
  set region trunk
  set count [llength $path]
  for {set i 1} {$i < $count} {incr i} {
    set from [lindex $path [expr {$i - 1}]]
    set to   [lindex $path $i]
    set delay [expr {[arrival $to] - [arrival $from]}]
    set wire  [expr {$i % 2 == 1}]
    if {$wire} {
      set length [distance $from $to]
      if {$region eq "trunk" && ![dict exists $trunk_pins [get_full_name $to]]} {
        set region leaf
      }
      if {$i == 1} {
        dict set stage root [expr {[dict get $stage root] + $delay}]
      } else {
        dict set stage ${region}_wire [expr {[dict get $stage ${region}_wire] + $delay}]
        dict set stage ${region}_um [expr {[dict get $stage ${region}_um] + $length}]
      }
      continue
    }
    set master [get_property [get_property $to instance] ref_name]
    lappend cells [regsub {_ASAP7_75t_.*} $master {}]
    if {$i == 2} {
      dict set stage root [expr {[dict get $stage root] + $delay}]
      dict incr stage levels
    } elseif {[is_gate $to]} {
      dict set stage gates [expr {[dict get $stage gates] + $delay}]
      dict incr stage gate_count
      set region leaf
    } else {
      dict set stage ${region}_cells [expr {[dict get $stage ${region}_cells] + $delay}]
      dict incr stage levels
    }
  }
  dict set stage cells $cells
  dict set stage total [arrival [lindex $path end]]
  return $stage
}

# ----------------------------------------------------------------------------
# Sinks by group
# ----------------------------------------------------------------------------
# The four-lane top holds the design as one instance, whose name prefixes
# every cell. It is read off the first lane gate.
set lane_gate [lindex [get_cells -quiet -hierarchical $lane_gate_pattern] 0]
if {$lane_gate eq ""} {
  error "clock stages: no lane clock gate matches $lane_gate_pattern"
}
set prefix [regsub {g_lane.*$} [string map {\\ {}} [get_full_name $lane_gate]] {}]

proc sink_group {name master} {
  global lane_count_pattern bank_pattern prefix
  set name [string map {\\ {}} $name]
  if {[string first $prefix $name] == 0} {
    set name [string range $name [string length $prefix] end]
  }
  if {[string match fakeram* $master]} {
    return lane_tables
  }
  if {[string match fakeregfile* $master]} {
    if {[regexp $lane_count_pattern $name]} {
      return count_tables
    }
    if {[regexp $bank_pattern $name]} {
      return bank_macros
    }
    return unknown_macros
  }
  if {[regexp {^g_lane\[\d+\]\.} $name]} {
    return lane_flops
  }
  if {[string match u_part_xbar.* $name]} {
    return bank_queues
  }
  if {[string match u_pass_* $name]} {
    return stations
  }
  return other_flops
}

set sinks [all_registers -clock_pins]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getName] in {clk rclk wclk}} {
        lappend sinks [get_pins "[$inst getName]/[[$term getMTerm] getName]"]
      }
    }
  }
}

set latest {}
set earliest {}
set sums {}
set sink_count 0
set seen {}
foreach pin $sinks {
  set name [get_full_name $pin]
  if {[dict exists $seen $name]} continue
  dict set seen $name 1
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [get_property $clocks name] ne "clk"} continue
  set inst [get_property $pin instance]
  if {[string match ICG* [get_property $inst ref_name]]} continue
  set group [sink_group [get_full_name $inst] [get_property $inst ref_name]]
  set late  [arrival $pin]
  incr sink_count
  dict incr counts $group
  dict set sums $group [expr {([dict exists $sums $group] ? [dict get $sums $group] : 0.0) + $late}]
  set early [get_property $pin arrival_min_rise]
  if {![dict exists $earliest $group] || $early < [dict get $earliest $group]} {
    dict set earliest $group $early
  }
  if {![dict exists $latest $group] || $late > [lindex [dict get $latest $group] 0]} {
    dict set latest $group [list $late $pin]
  }
}

# ----------------------------------------------------------------------------
# Stage table of the latest sink in each group
# ----------------------------------------------------------------------------
# Every path starts with the port, the root input and the root output.
set root_pin [lindex [clock_path [lindex [dict get $latest [lindex [dict keys $latest] 0]] 1]] 2]
lassign [pin_location [get_ports clk]] clock_x clock_y
set die [$block getDieArea]
puts $out "corner $lib_corner, $parasitics parasitics, late arrivals in ps, $sink_count clk sinks"
puts $out [format "die %.3f x %.3f um, clk pin at %.1f %.1f um, root %s" \
  [expr {[$die dx] / 1000.0}] [expr {[$die dy] / 1000.0}] [expr {$clock_x / 1000.0}] \
  [expr {$clock_y / 1000.0}] [get_full_name $root_pin]]
puts $out ""
set columns {root trunk_cells trunk_wire gates leaf_cells leaf_wire total}
puts $out [format "%-13s %6s %6s %6s %6s %6s %6s %6s %6s %6s %6s %6s %6s %6s  %s" group sinks early \
  mean root trunk wire gates leaf wire total levels trunk leaf cells]
puts $out [format "%-13s %6s %6s %6s %6s %6s %6s %6s %6s %6s %6s %6s %6s %6s" "" "" "" "" "" cells "" "" \
  cells "" "" "" um um]
set overall {}
foreach group [lsort [dict keys $latest]] {
  lassign [dict get $latest $group] late pin
  set path  [clock_path $pin]
  set stage [stages $path]
  if {$overall eq "" || $late > [lindex $overall 0]} {
    set overall [list $late $pin $path]
  }
  puts $out [format "%-13s %6d %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f %6d %6.0f %6.0f  %s" \
    $group [dict get $counts $group] [dict get $earliest $group] \
    [expr {[dict get $sums $group] / [dict get $counts $group]}] \
    {*}[lmap column $columns {dict get $stage $column}] \
    [dict get $stage levels] [dict get $stage trunk_um] [dict get $stage leaf_um] \
    [join [dict get $stage cells] " "]]
}
puts $out ""
set spread [expr {[lindex $overall 0] - [tcl::mathfunc::min {*}[dict values $earliest]]}]
puts $out [format "insertion %.1f ps, latest late less earliest early %.1f ps" [lindex $overall 0] $spread]
foreach group [lsort [dict keys $latest]] {
  puts $out [format "latest %-13s %s" $group [get_full_name [lindex [dict get $latest $group] 1]]]
}

# Cells on the path of each latest sink, with place and output arrival
puts $out ""
foreach group [lsort [dict keys $latest]] {
  set hops {}
  foreach node [clock_path [lindex [dict get $latest $group] 1]] {
    if {[get_property -quiet $node direction] ne "output"} continue
    lassign [pin_location $node] x y
    lappend hops [format "%s@%.0f,%.0f:%.0f" [regsub {_ASAP7_75t_.*} \
      [get_property [get_property $node instance] ref_name] {}] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [arrival $node]]
  }
  puts $out [format "cells %-13s %s" $group [join $hops " "]]
}

# ----------------------------------------------------------------------------
# Path of the latest sink
# ----------------------------------------------------------------------------
lassign $overall late pin path
puts $out ""
puts $out [format "path of the latest sink, %.1f ps" $late]
puts $out [format "%-64s %-10s %8s %8s %7s %7s %6s" pin cell x_um y_um arrival delay um]
set previous ""
foreach node $path {
  lassign [pin_location $node] x y
  set master ""
  if {[get_ports -quiet [get_full_name $node]] eq ""} {
    set master [regsub {_ASAP7_75t_.*} [get_property [get_property $node instance] ref_name] {}]
  }
  set delay  [expr {$previous eq "" ? 0.0 : [arrival $node] - [arrival $previous]}]
  set length [expr {$previous eq "" ? 0.0 : [distance $previous $node]}]
  puts $out [format "%-64s %-10s %8.1f %8.1f %7.1f %7.1f %6.0f" [get_full_name $node] $master \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] [arrival $node] $delay $length]
  set previous $node
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# sinks behind a tree output, through buffers only
proc tree_sinks {driver} {
  set sinks {}
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction==input"] {
    set inst [get_property $load instance]
    if {[string match BUF* [get_property $inst ref_name]]} {
      set sinks [concat $sinks [tree_sinks [get_pins [get_full_name $inst]/Y]]]
    } else {
      lappend sinks $load
    }
  }
  return $sinks
}

# Gates written in the RTL by name, the gates of synthesis as one row
puts $out ""
puts $out [format "%-44s %8s %8s %7s %7s %6s %6s %6s %8s" gate x_um y_um clk gclk levels above sinks to_centre]
set inferred {}
foreach gate $gates {
  set name  [get_full_name $gate]
  set clock [get_pins $name/CLK]
  set gated [get_pins $name/GCLK]
  set path  [clock_path $clock]
  set above [llength [lsearch -all [lmap node $path {get_full_name $node}] */GCLK]]
  lassign [pin_location $clock] x y
  # centre of the cells that the gated clock reaches
  set xs {}
  set ys {}
  foreach load [tree_sinks $gated] {
    lassign [pin_location $load] lx ly
    lappend xs $lx
    lappend ys $ly
  }
  set spread 0.0
  if {[llength $xs]} {
    set cx [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    set spread [expr {(abs($cx - $x) + abs($cy - $y)) / 1000.0}]
  }
  set row [list $name [expr {$x / 1000.0}] [expr {$y / 1000.0}] [arrival $clock] [arrival $gated] \
    [expr {[llength $path] / 2 - 1}] $above [llength $xs] $spread]
  if {[string match clockgate* $name]} {
    lappend inferred $row
  } else {
    puts $out [format "%-44s %8.1f %8.1f %7.1f %7.1f %6d %6d %6d %8.0f" {*}$row]
  }
}
if {[llength $inferred]} {
  set clocks [lmap row $inferred {lindex $row 3}]
  set spreads [lmap row $inferred {lindex $row 8}]
  puts $out [format "%-44s %d gates, clk %.1f to %.1f ps, sinks %.0f um from the gate at most" \
    "synthesis gates" [llength $inferred] [tcl::mathfunc::min {*}$clocks] \
    [tcl::mathfunc::max {*}$clocks] [tcl::mathfunc::max {*}$spreads]]
}

close $out
puts [exec cat $::env(OUT_FILE)]
