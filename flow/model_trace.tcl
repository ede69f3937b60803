# ============================================================================
# model_trace.tcl : output arcs, flat and through the timing model
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl
set out_dir $::env(STAGE_DIR)
set ports   $::env(TRACE_PORTS)
set report  $out_dir/$::env(TRACE_MODE).rpt
file mkdir $out_dir
close [open $report w]

if {$::env(TRACE_MODE) eq "flat"} {
  # the layout as the views session times it
  read_db $::env(INPUT_DB)
  source $::env(FLOW_DIR)/libraries.tcl
  set ::clock_tree_built 1
  read_sdc $::env(SDC_VIEWS)
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEW_SPEF)
  set targets $ports
} else {
  # The model in a top level that wires the traced buses to ports of their
  # own, with the load, derates and clock of the block's constraints, as a
  # chip's timer reads it. The clock is ideal, so the arc stands alone.
  read_liberty $::env(VIEW_LIB)
  set buses [lsort -unique [lmap port $ports {regsub {\[.*} $port {}}]]
  set stream [open $out_dir/trace_top.v w]
  puts $stream "module trace_top (clk, [join $buses {, }]);"
  puts $stream "  input clk;"
  foreach bus $buses {
    set width [llength [get_lib_pins -quiet $design_top/$bus\[*\]]]
    puts $stream "  output \[[expr {$width - 1}]:0\] $bus;"
  }
  puts $stream "  $design_top u_tile (.clk(clk), [join [lmap bus $buses {format {.%s(%s)} $bus $bus}] {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $out_dir/trace_top.v
  link_design trace_top
  create_clock -name clk -period 1176 [get_ports clk]
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  foreach port $ports {
    set_load -pin_load $::env(TRACE_LOAD) [get_ports $port]
    set_output_delay 0 -clock clk [get_ports $port]
  }
  set targets $ports
}

foreach port $targets {
  foreach side {max min} {
    report_checks -to [get_ports $port] -path_delay $side -format full_clock_expanded \
      -fields {slew cap input_pin} -digits 3 >> $report
  }
}
