# ============================================================================
# eco_spares.tcl : metal-only change on the routed database
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl
source $::env(LAYOUT_HOOKS_FILE)
source $::env(FLOW_DIR)/settings_closure.tcl
set out_dir $::env(STAGE_DIR)
file mkdir $out_dir

read_db $::env(INPUT_DB)
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
rc_rules $platform_dir/rcx_patterns.rules

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Connections of the change
# ----------------------------------------------------------------------------
# Lines of the plan: "gate SPARE NET LABEL PIN=NET ...", "rewire CELL PIN NET"
# and "flop SPARE". LOW and HIGH name the tie nets of the spare's island.
set gates   {}
set rewires {}
set plan [open $::env(PLAN_FILE)]
foreach line [split [read $plan] "\n"] {
  if {$line eq "" || [string match "#*" $line]} continue
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    gate    { lappend gates [lrange $fields 1 end] }
    rewire  { lappend rewires [lrange $fields 1 end] }
    flop    { set busy_flop [lindex $fields 1] }
    default { error "eco: unreadable plan line '$line'" }
  }
}
close $plan
if {![llength $gates] || ![llength $rewires]} {
  error "eco: the plan holds no gate or no rewire"
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

# Touched nets: every net that gains or loses a pin is routed again
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] $net
  }
}

proc move_pin {inst pin net} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set old_net [$term getNet]
  touch $old_net
  if {$old_net ne "NULL" && [$old_net isDoNotTouch]} {
    $old_net setDoNotTouch 0
  }
  $term disconnect
  $term connect $net
  touch $net
}

# Slack through every net that the change touches, before it
proc through_slacks {nets} {
  set rows {}
  foreach name [lsort [dict keys $nets]] {
    set net [get_nets -quiet $name]
    if {![llength $net]} {
      lappend rows [list $name new new]
      continue
    }
    set values {}
    foreach {delay corner} {max ss min ff} {
      set paths [find_timing_paths -through $net -path_delay $delay -corner $corner]
      lappend values [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
    }
    lappend rows [concat [list $name] $values]
  }
  return $rows
}

# Nets that the change touches, named before any edit: the present nets of
# every pin that moves, and the nets that pins move to
set planned [dict create]
foreach gate $gates {
  lassign $gate spare net_name label connections
  regexp {^spare_(\d+)_} $spare -> island
  dict set planned $net_name 1
  foreach connection [split $connections " "] {
    lassign [split $connection "="] pin source
    set term [[find_inst $spare] findITerm $pin]
    if {[$term getNet] ne "NULL"} {
      dict set planned [[$term getNet] getName] 1
    }
    dict set planned [string map [list LOW spare_${island}_low HIGH spare_${island}_high] $source] 1
  }
}
foreach rewire $rewires {
  lassign $rewire cell pin net_name
  set term [[find_inst $cell] findITerm $pin]
  if {[$term getNet] ne "NULL"} {
    dict set planned [[$term getNet] getName] 1
  }
  dict set planned $net_name 1
}

extract_for_timing
set slack_before [dict create]
foreach row [through_slacks $planned] {
  dict set slack_before [lindex $row 0] [lrange $row 1 2]
}

# ----------------------------------------------------------------------------
# Spares wired in
# ----------------------------------------------------------------------------
global_route -start_incremental

# Output nets first, so that gates may feed one another in any order
set new_nets {}
foreach gate $gates {
  lassign $gate spare net_name
  if {[$block findNet $net_name] ne "NULL"} {
    error "eco: net $net_name exists already"
  }
  lappend new_nets [odb::dbNet_create $block $net_name]
}

set used {}
foreach gate $gates {
  lassign $gate spare net_name label connections
  set inst [find_inst $spare]
  if {![string match spare_* $spare]} {
    error "eco: $spare is not a spare"
  }
  regexp {^spare_(\d+)_} $spare -> island
  $inst setDoNotTouch 0
  foreach term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    if {[$term isOutputSignal]} {
      touch [$term getNet]
      $term connect [find_net $net_name]
    }
  }
  foreach connection [split $connections " "] {
    lassign [split $connection "="] pin source
    switch $source {
      LOW     { set source "spare_${island}_low" }
      HIGH    { set source "spare_${island}_high" }
    }
    set net [find_net $source]
    $net setDoNotTouch 0
    move_pin $inst $pin $net
  }
  $inst setDoNotTouch 1
  lappend used $spare
}

# Pins of existing cells, and the data input of the new flop
foreach rewire $rewires {
  lassign $rewire cell pin net_name
  set net [find_net $net_name]
  move_pin [find_inst $cell] $pin $net
}
lappend used $busy_flop

# Tie nets keep their do-not-touch mark
foreach name [dict keys $touched] {
  if {[string match spare_*_low $name] || [string match spare_*_high $name]} {
    [find_net $name] setDoNotTouch 1
  }
}

set touched_count [dict size $touched]
foreach name [dict keys $touched] {
  set net [dict get $touched $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# ----------------------------------------------------------------------------
# Route the touched nets
# ----------------------------------------------------------------------------
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -droute_end_iter $route_iterations
set markers [route_finish]
puts "eco: $touched_count nets routed again, $markers markers left"

set wiring_faults [wiring_faults]
puts "eco: $wiring_faults wiring faults"
route_drc $out_dir/drc.rpt

# ----------------------------------------------------------------------------
# Reports at SS and FF, on extracted parasitics
# ----------------------------------------------------------------------------
extract_for_timing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -corner ss -group_path_count 10 -format full_clock_expanded > $out_dir/setup.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -format full_clock_expanded > $out_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt

set out [open $out_dir/touched_slack.tsv w]
puts $out "net\tsetup_ss_before\thold_ff_before\tsetup_ss_after\thold_ff_after"
foreach row [through_slacks $touched] {
  set name [lindex $row 0]
  set before [expr {[dict exists $slack_before $name] ? [dict get $slack_before $name] : {unknown unknown}}]
  puts $out [join [concat [list $name] $before [lrange $row 1 2]] "\t"]
}
close $out
set unplanned {}
foreach name [dict keys $touched] {
  if {![dict exists $planned $name]} {
    lappend unplanned $name
  }
}
if {[llength $unplanned]} {
  error "eco: nets touched outside the plan: $unplanned"
}
set out [open $out_dir/spares_used.txt w]
foreach name $used {
  puts $out "$name\t[[[find_inst $name] getMaster] getName]"
}
close $out
puts "eco: [llength $used] spares used"

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------
write_db      $out_dir/$design_top.odb
write_def     $out_dir/$design_top.def
write_verilog $out_dir/$design_top.v
