# ============================================================================
# clock_figures.tcl : clock arrivals and boundary slacks at one corner
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/settings_closure.tcl

read_db $::env(INPUT_DB)
source $::env(FLOW_DIR)/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set out   [open $::env(OUT_FILE) w]
puts $out "corner $lib_corner"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# A routed database is extracted; before routing the figures rest on the
# placement estimate and are marked as such.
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
  puts $out "parasitics extracted"
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  puts $out "parasitics estimated"
}

# ----------------------------------------------------------------------------
# Common trunk
# ----------------------------------------------------------------------------
# Follow clk while each net feeds one cell. The last such output is shared by
# every core sink, so its early and late arrivals differ only by derate.
set trunk_net [[$block findBTerm clk] getNet]
set trunk_pin clk
while {1} {
  set loads {}
  foreach term [$trunk_net getITerms] {
    if {[$term isInputSignal]} {
      lappend loads $term
    }
  }
  if {[llength $loads] != 1} break
  set cell [[lindex $loads 0] getInst]
  set output ""
  foreach term [$cell getITerms] {
    if {[$term isOutputSignal]} {
      set output $term
    }
  }
  if {$output eq "" || [$output getNet] eq "NULL"} break
  set trunk_pin "[$cell getName]/[[$output getMTerm] getName]"
  set trunk_net [$output getNet]
}
if {$trunk_pin eq "clk"} {
  set trunk [get_ports clk]
} else {
  set trunk [get_pins $trunk_pin]
}
puts $out "trunk $trunk_pin [get_property $trunk arrival_max_rise] [get_property $trunk arrival_min_rise]"
puts $out "trunk_loads [llength [$trunk_net getITerms]]"

# ----------------------------------------------------------------------------
# Sinks by group
# ----------------------------------------------------------------------------
proc sink_group {name master} {
  global lane_count_pattern bank_pattern

  # the four-lane top holds the tile as one instance
  regsub {^u_dau\.} $name {} name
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
  if {[string match spare_* $name]} {
    return spare_flops
  }
  if {[regexp {^g_lane\[\d+\]\.} $name]} {
    return lane_flops
  }
  if {[string match u_part_xbar.* $name]} {
    return bank_queues
  }
  if {[string match u_pass_west.* $name]} {
    return west_station
  }
  if {[string match u_pass_east.* $name]} {
    return east_station
  }
  return other_flops
}

set register_clock_pins [all_registers -clock_pins]
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getName] in {clk rclk wclk}} {
        lappend macro_clock_pins [get_pins "[$inst getName]/[[$term getMTerm] getName]"]
      }
    }
  }
}

set seen {}
foreach pin [concat $register_clock_pins $macro_clock_pins] {
  set name [get_full_name $pin]
  if {[dict exists $seen $name]} continue
  dict set seen $name 1
  set inst   [get_property $pin instance]
  set master [get_property [get_property $inst liberty_cell] name]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    puts $out "unclocked $name"
    continue
  }
  set clock [get_property $clocks name]
  set cell  [get_full_name $inst]
  if {$clock eq "clk"} {
    set group [sink_group $cell $master]
  } else {
    set group register_port_flops
  }
  puts $out "sink $group $clock [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] $name"
  if {$group in {west_station east_station}} {
    dict lappend station_pins $group $pin
  }
}

# ----------------------------------------------------------------------------
# Worst setup and hold slack across each boundary
# ----------------------------------------------------------------------------
proc worst {out kind from to args} {
  foreach delay {min max} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
    if {[llength $ends] == 0} {
      puts $out "path $kind $delay none $from $to"
      continue
    }
    set slack [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]
    set end [lindex $ends 0]
    puts $out "path $kind $delay $slack $from $to [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]"
  }
}

# ----------------------------------------------------------------------------
# Capture and launch flops of each macro clock pin
# ----------------------------------------------------------------------------
# Capture flops take the read data of a clock pin in the same cycle, and
# launch flops drive the inputs that the pin samples. Both are traced through
# the logic of the netlist, and the arcs of the macro's timing view tell
# which pins belong to which clock. Arrivals are under the late derate.
proc register_clock_pin {pin} {
  if {[catch {get_property $pin instance} inst] || $inst eq ""} {
    return ""
  }
  set master [get_property $inst ref_name]
  if {[string match fake* $master] || [string match ICG* $master]} {
    return ""
  }
  set clock_pins [get_pins -quiet -of_objects $inst -filter "is_register_clock == 1"]
  if {[llength $clock_pins] != 1} {
    return ""
  }
  return $clock_pins
}

proc endpoint_class {pin macro} {
  if {[catch {get_property $pin instance} inst] || $inst eq ""} {
    return port
  }
  set master [get_property $inst ref_name]
  if {[get_full_name $inst] eq $macro} {
    return tied
  }
  if {[string match fake* $master]} {
    return macro
  }
  if {[string match ICG* $master]} {
    return clock_gate
  }
  return other
}

proc trace_flops {out macro clock_pin side pins} {
  set arrivals {}
  set seen {}
  set others {}
  foreach pin $pins {
    set register [register_clock_pin $pin]
    if {$register eq ""} {
      dict lappend others [endpoint_class $pin $macro] [get_full_name $pin]
      continue
    }
    set name [get_full_name $register]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set clocks [get_property $register clocks]
    if {[llength $clocks] != 1 || [get_property $clocks name] ne "clk"} {
      dict lappend others other_clock $name
      continue
    }
    lappend arrivals [get_property $register arrival_max_rise]
  }
  dict for {class names} $others {
    puts $out "window_other $macro $clock_pin $side $class [llength $names] [lindex $names 0]"
  }
  if {![llength $arrivals]} {
    puts $out "window $macro $clock_pin $side 0"
    return
  }
  puts $out [format "window %s %s %s %d %.3f %.3f %.3f" $macro $clock_pin $side [llength $arrivals] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

foreach pin $macro_clock_pins {
  set macro      [get_full_name [get_property $pin instance]]
  set clock_pin  [get_property $pin lib_pin_name]
  set targets {}
  foreach edge [get_timing_edges -from $pin] {
    set target [get_property $edge to_pin]
    dict set targets [get_full_name $target] $target
  }
  set outputs {}
  set inputs  {}
  foreach target [dict values $targets] {
    if {[get_property $target direction] eq "output"} {
      lappend outputs $target
    } else {
      lappend inputs $target
    }
  }
  puts $out "macro_pin $macro $clock_pin [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] [llength $outputs] [llength $inputs]"

  if {[llength $outputs]} {
    trace_flops $out $macro $clock_pin capture [get_fanout -from $outputs -flat -endpoints_only]
    worst $out capture $macro/$clock_pin flops -from $pin
  }
  if {[llength $inputs]} {
    trace_flops $out $macro $clock_pin launch [get_fanin -to $inputs -flat -startpoints_only]
    worst $out launch flops $macro/$clock_pin -to $inputs
  }
}

# stations and both neighbours
worst $out port_in pt_in west_station -from [get_ports pt_in_*]
worst $out station west_station east_station -from [dict get $station_pins west_station] \
  -to [get_pins [lmap pin [dict get $station_pins east_station] {regsub {/CLK$} [get_full_name $pin] /D}]]
worst $out port_out east_station pt_out -to [get_ports pt_out_*]

puts $out "end"
close $out
