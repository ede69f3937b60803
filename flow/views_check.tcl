# ============================================================================
# views_check.tcl : hand-off views read back and timed at the ports
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/port_figures.tcl
set out_dir $::env(STAGE_DIR)
set corner  [string tolower $::env(CORNER)]
set mode    $::env(MODE)
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Technology, cells and the block's abstract
# ----------------------------------------------------------------------------
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_lef $::env(VIEW_LEF)

# ----------------------------------------------------------------------------
# One corner's cells and the block's timing model
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/libraries.tcl
read_liberty $::env(VIEW_LIB)

# ----------------------------------------------------------------------------
# Netlist, constraints and parasitics
# ----------------------------------------------------------------------------
read_verilog $::env(VIEW_NETLIST)
link_design $design_top
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

report_worst_slack -max
report_worst_slack -min
report_port_paths $out_dir/$design_top.$corner.$mode.paths.rpt

# ----------------------------------------------------------------------------
# Port figures, then the ports of each view
# ----------------------------------------------------------------------------
set figures $out_dir/$design_top.$corner.$mode.ports.tsv
write_port_figures $figures $::env(VIEW_SDC)
set out [open $figures a]

set netlist [dict create]
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction in {power ground}} continue
  dict set netlist [get_full_name $port] $direction
}

# Abstract pins by LEF direction, supplies left out
set master [[ord::get_db] findMaster $design_top]
set abstract [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  dict set abstract [$mterm getName] [string tolower [$mterm getIoType]]
}
puts $out [join [list abstract [$master getWidth] [$master getHeight]] \t]

set model [dict create]
set model_cells [get_lib_cells -quiet */$design_top]
if {[llength $model_cells] != 1} {
  puts $out [join [list model_cells [llength $model_cells]] \t]
}
foreach cell $model_cells {
  foreach lib_pin [get_lib_pins -of_objects $cell] {
    dict set model [get_name $lib_pin] [get_property $lib_pin direction]
  }
}

foreach {view pins} [list abstract $abstract model $model] {
  dict for {name direction} $netlist {
    if {![dict exists $pins $name]} {
      puts $out [join [list missing $view $name] \t]
    } elseif {[dict get $pins $name] ne $direction} {
      puts $out [join [list direction $view $name [dict get $pins $name] $direction] \t]
    }
  }
  dict for {name direction} $pins {
    if {![dict exists $netlist $name]} {
      puts $out [join [list extra $view $name] \t]
    }
  }
}

# The macros have a typical view only, so no port path may rest on them.
set macro_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"]]
set through_macros [llength [concat \
  [find_timing_paths -from [all_inputs] -through $macro_pins -path_delay min_max] \
  [find_timing_paths -through $macro_pins -to [all_outputs] -path_delay min_max]]]
puts $out [join [list macro_paths [llength [get_cells -filter "ref_name =~ fake*"]] $through_macros] \t]

puts $out complete
close $out
