# ============================================================================
# path_table.tcl : worst setup path of each timing class, with its parts
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl

read_db $::env(INPUT_DB)
source $::env(FLOW_DIR)/libraries.tcl
set stage $::env(STAGE)
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {$stage ne "place"} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
} elseif {$stage in {place cts}} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
set core [expr {[llength [get_cells -quiet u_dau]] || [llength [get_cells -quiet u_dau.*]] ? "u_dau." : ""}]
set count_tables [get_cells -quiet -hierarchical *u_count_table*u_macro]
set lane_tables  [get_cells -quiet -hierarchical *g_port*u_table.u_macro]
set bank_tables  [get_cells -quiet -hierarchical *g_bank*u_macro]

proc registers_of {pattern} {
  get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter {direction == input && is_clock == false}
}

set classes [list \
  "read to decision, count tables" [list -from $count_tables] \
  "read to decision, lane tables"  [list -from $lane_tables] \
  "read to decision, banks"        [list -from $bank_tables] \
  "pt_in to west station"          [list -from [get_ports pt_in_data*]] \
  "pt_in_valid to west gate enable" [list -from [get_ports pt_in_valid] -to [get_pins -quiet ${core}u_pass_west.u_data_gate.u_icg/ENA]] \
  "pt_in_valid to west station"    [list -from [get_ports pt_in_valid]] \
  "east station to pt_out"         [list -to [get_ports pt_out_*]] \
  "fan-out of u_csr.pass_busy_q"   [list -from [get_cells ${core}u_csr.pass_busy_q*]] \
  "stream input"                   [list -from [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tvalid}]] \
  "stream ready output"            [list -to [get_ports s_axis_tready]] \
  "AXI inputs"                     [list -from [get_ports {m_axi_*ready m_axi_rdata* m_axi_rresp* m_axi_rlast m_axi_rvalid m_axi_bresp* m_axi_bvalid}]] \
  "AXI outputs"                    [list -to [get_ports {m_axi_aw* m_axi_w* m_axi_ar* m_axi_bready m_axi_rready}]] \
  "write-back adders"              [list -to [get_cells -quiet ${core}u_writeback.*]] \
  "crossings clk_reg to clk"       [list -from [get_clocks clk_reg] -to [get_clocks clk]] \
  "crossings clk to clk_reg"       [list -from [get_clocks clk] -to [get_clocks clk_reg]] \
  "every path of clk"              [list -from [get_clocks clk] -to [get_clocks clk]] \
]

# ----------------------------------------------------------------------------
# Parts of one path
# ----------------------------------------------------------------------------
# Each step of the path is a cell arc (into and out of one instance) or a
# wire. The path starts at the launching pin, whose arrival holds the clock
# latency and the clock-to-output of the register or macro.
proc path_parts {path_end} {
  set cell 0.0
  set net 0.0
  set macro 0.0
  set levels 0
  set previous ""
  set start ""
  foreach point [$path_end points] {
    if {$start eq ""} {
      set start [$point arrival]
    }
    set pin [$point pin]
    set arrival [$point arrival]
    if {$previous ne ""} {
      lassign $previous previous_pin previous_arrival
      set delta [expr {$arrival - $previous_arrival}]
      set instance [get_cells -quiet -of_objects $pin]
      set previous_instance [get_cells -quiet -of_objects $previous_pin]
      if {[llength $instance] && [llength $previous_instance] && \
          [get_full_name $instance] eq [get_full_name $previous_instance]} {
        set master [get_property $instance ref_name]
        if {[string match fake* $master]} {
          set macro [expr {$macro + $delta}]
        } else {
          set cell [expr {$cell + $delta}]
          incr levels
        }
      } else {
        set net [expr {$net + $delta}]
      }
    }
    set previous [list $pin $arrival]
  }
  return [list $cell $net $macro $levels $start]
}

set out [open $::env(OUT_FILE) w]
puts $out [join {class slack_ps start end launch_clock_ps capture_clock_ps start_ps arrival_ps required_ps levels cells_ps wires_ps margin_ps} "\t"]
set detail [open [file rootname $::env(OUT_FILE)].rpt w]
foreach {name arguments} $classes {
  if {[catch {sta::find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$arguments} ends]} {
    set ends {}
  }
  if {[llength $ends] == 0} {
    puts $out [join [list $name none] "\t"]
    continue
  }
  set path_end [lindex $ends 0]
  lassign [path_parts $path_end] cell net macro levels start
  puts $out [join [list $name \
    [format %.1f [expr {[$path_end slack] * 1e12}]] \
    [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]] \
    [format %.1f [expr {[$path_end source_clk_latency] * 1e12}]] \
    [format %.1f [expr {[$path_end target_clk_delay] * 1e12}]] \
    [format %.1f [expr {$start * 1e12}]] \
    [format %.1f [expr {[$path_end data_arrival_time] * 1e12}]] \
    [format %.1f [expr {[$path_end data_required_time] * 1e12}]] \
    $levels [format %.1f [expr {$cell * 1e12}]] [format %.1f [expr {$net * 1e12}]] \
    [format %.1f [expr {[$path_end margin] * 1e12}]]] "\t"]
  puts $detail "# $name"
  close $detail
  report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {fanout cap slew} \
    {*}$arguments >> [file rootname $::env(OUT_FILE)].rpt
  set detail [open [file rootname $::env(OUT_FILE)].rpt a]
}
close $detail
close $out
