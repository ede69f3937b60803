# ============================================================================
# port_figures.tcl : port slacks and reference arrivals, for view checks
# ============================================================================

set port_groups {s_axis_* m_axi_* pt_in_* pt_out_* reg_* status_* rst_* scan_*}

# report_port_paths PATH: worst setup and hold path into and out of each interface
proc report_port_paths {path} {
  close [open $path w]
  foreach pattern $::port_groups {
    set inputs  [get_ports -quiet $pattern -filter "direction == input"]
    set outputs [get_ports -quiet $pattern -filter "direction == output"]
    if {[llength $inputs]} {
      report_checks -from $inputs -path_delay min_max -digits 2 >> $path
    }
    if {[llength $outputs]} {
      report_checks -to $outputs -path_delay min_max -digits 2 >> $path
    }
  }
}

proc figure {value} {
  if {[string is double -strict $value] && ![string match -nocase *inf* $value]} {
    return [format %.3f $value]
  }
  return $value
}

# write_port_figures PATH SDC: one record a line, fields split by tabs. The
# reference registers are those that the written SDC names.
proc write_port_figures {path sdc_file} {
  set stream [open $sdc_file]
  set text [read $stream]
  close $stream
  set references [dict create]
  set pattern {-clock \[get_clocks \{([^\}]+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]}
  foreach {match clock pin} [regexp -all -inline -- $pattern $text] {
    dict set references "$clock $pin" [list $clock $pin]
  }

  set out [open $path w]
  puts $out "# port figures in ps: reference CLOCK PIN LATE EARLY, worst SETUP HOLD,"
  puts $out "# unannotated DRIVERS PARTIAL, port NAME DIRECTION SETUP HOLD LOADS TIED"
  dict for {key reference} $references {
    lassign $reference clock pin
    set object [get_pins $pin]
    puts $out [join [list reference $clock $pin [figure [get_property $object arrival_max_rise]] \
      [figure [get_property $object arrival_min_rise]]] \t]
  }

  with_output_to_variable worst_max {report_worst_slack -max -digits 3}
  with_output_to_variable worst_min {report_worst_slack -min -digits 3}
  if {![regexp {worst slack max (\S+)} $worst_max -> setup] ||
      ![regexp {worst slack min (\S+)} $worst_min -> hold]} {
    error "port figures: report_worst_slack gave no slack"
  }
  puts $out [join [list worst $setup $hold] \t]

  with_output_to_variable annotation {report_parasitic_annotation}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "port figures: report_parasitic_annotation gave no counts"
  }
  puts $out [join [list unannotated $unannotated $partial] \t]

  set ports [dict create]
  foreach port [get_ports *] {
    if {[get_property $port direction] in {power ground}} continue
    dict set ports [get_full_name $port] $port
  }
  foreach name [lsort [dict keys $ports]] {
    set port [dict get $ports $name]
    set net [get_nets -quiet -of_objects $port]
    set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] : 0}]

    # An output that a tie cell drives is a constant and has no arc.
    set tied 0
    if {[llength $net]} {
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
          set tied 1
        }
      }
    }
    puts $out [join [list port $name [get_property $port direction] \
      [figure [get_property $port slack_max]] [figure [get_property $port slack_min]] $loads $tied] \t]
  }
  close $out
}
