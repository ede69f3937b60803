# ============================================================================
# extraction_gap.tcl : one corner timed on own and sign-off parasitics
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl
source $::env(LAYOUT_HOOKS_FILE)
source $::env(FLOW_DIR)/settings_closure.tcl

set signoff_spef $::env(SIGNOFF_SPEF)
if {![file isfile $signoff_spef]} {
  error "extraction gap: FAIL: no sign-off parasitics at $signoff_spef"
}

read_db $::env(INPUT_DB)
source $::env(FLOW_DIR)/libraries.tcl
set ::clock_tree_built 1
set block [ord::get_db_block]

# Figures go to a partial file that takes its name only at the end, so a
# failed session leaves no table behind.
set out [open $::env(OUT_FILE).part w]
puts $out "corner\t$lib_corner"
puts $out "layout\t[$block getName]"
puts $out "constraints\t[file tail $::env(SDC_FUNC)]"
puts $out "signoff_spef\t$signoff_spef"

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------
proc write_references {out label} {
  foreach variable {core_clock register_clock} {
    if {[info exists ::$variable] && [dict exists [set ::$variable] -reference_pin]} {
      set reference [dict get [set ::$variable] -reference_pin]
      puts $out "$label\t[dict get [set ::$variable] -clock]\t[get_full_name $reference]"
    }
  }
}

# Drivers whose net has a load and no parasitics. Open spare outputs and
# unused macro or adder outputs have no load and are left out.
proc unannotated_loaded {} {
  sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set found {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    if {[string first / $name] < 0} {
      set object [get_ports -quiet $name]
    } else {
      set object [get_pins -quiet $name]
    }
    if {$object eq ""} {
      error "extraction gap: FAIL: cannot find the driver '$name' of the annotation report"
    }
    set net [get_nets -quiet -of_objects $object]
    if {$net in {"" NULL}} continue
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {$loads} {
      lappend found $name
    }
  }
  return $found
}

proc ps {seconds} {
  format %.3f [expr {$seconds * 1e12}]
}

# One row per register clock pin and per timed endpoint, worst path only.
# A path that starts or ends at a port is an input or output path, and
# every other one a register path, as in the hold margin check.
proc write_pass {out pass} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach pin [all_registers -clock $name -clock_pins] {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      puts $out [join [list clock $pass $name [get_full_name $pin] $master \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]] \t]
    }
  }

  foreach {check side} {hold min setup max} {
    set paths [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]
    if {![llength $paths]} {
      error "extraction gap: FAIL: no $check endpoints on $pass parasitics"
    }
    foreach path $paths {
      set start [$path startpoint]
      set end   [$path endpoint]
      if {[$start is_top_level_port]} {
        set kind input
      } elseif {[$end is_top_level_port]} {
        set kind output
      } else {
        set kind register
      }
      puts $out [join [list $check $pass [get_full_name $end] [get_full_name $start] $kind \
        [ps [$path slack]] [ps [$path data_arrival_time]] [ps [$path target_clk_arrival]] \
        [ps [$path check_crpr]] [ps [$path margin]]] \t]
    }
    puts "extraction gap: $pass, [llength $paths] $check endpoints"
  }
}

# ----------------------------------------------------------------------------
# Port budget registers as the flow's sessions pick them
# ----------------------------------------------------------------------------
# Repair and check sessions read the constraints before any parasitics, and
# the register nearest the mean arrival is then picked without wires.
read_sdc $::env(SDC_FUNC)
write_references $out flow_reference

# ----------------------------------------------------------------------------
# Sign-off parasitics
# ----------------------------------------------------------------------------
# The file is read before any other parasitics, so a net that it lacks
# shows as unannotated. The constraints place their port budgets on the
# register nearest the mean arrival, so they are read on these parasitics
# to pick the register that sign-off picks. The file is read again after
# them because a load set after a SPEF is timed wrongly until the next read.
set faults {}
set spef_design ""
set spef_channel [open $signoff_spef]
while {[gets $spef_channel line] >= 0} {
  if {[regexp {^\*DESIGN\s+"?([^"\s]+)"?} $line -> spef_design]} break
  if {[string match {\*NAME_MAP*} $line]} break
}
close $spef_channel
if {$spef_design ne [$block getName]} {
  lappend faults "the sign-off parasitics are of design '$spef_design', the layout is [$block getName]"
}

read_spef $signoff_spef
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
read_spef $signoff_spef

set missing [unannotated_loaded]
if {[llength $missing]} {
  lappend faults "[llength $missing] loaded drivers have no sign-off parasitics (first [lindex $missing 0])"
}
if {[llength $faults]} {
  close $out
  error "extraction gap: FAIL: [join $faults {; }]"
}

write_references $out reference
write_pass $out signoff

# ----------------------------------------------------------------------------
# Own parasitics, as the own checks extract them
# ----------------------------------------------------------------------------
set own_spef [file rootname $::env(OUT_FILE)]_own.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $own_spef

# A net that this file lacks would keep its sign-off values, so the summary
# compares the nets of both files.
read_spef $own_spef
puts $out "own_spef\t$own_spef"
write_pass $out own

# ----------------------------------------------------------------------------
# Own parasitics, as the routed repair extracts them
# ----------------------------------------------------------------------------
rc_rules $platform_dir/rcx_patterns.rules
extract_for_timing
write_pass $out repair

close $out
file rename -force $::env(OUT_FILE).part $::env(OUT_FILE)
puts "extraction gap: $lib_corner written to $::env(OUT_FILE)"
