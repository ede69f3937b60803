# ============================================================================
# tree_balance.tcl : free clock branches brought level with gated ones
# ============================================================================

# Sourced by cts.tcl once the tree stands. The builder leaves the registers
# behind the synthesis clock gates about 10 ps later than the free ones, as
# it undercounts the gate that a loaded leaf drives with a slow edge. The
# leaf buffers whose registers arrive early are taken down in size until
# their mean arrival nears the mean of all registers. No cell is added.

proc leaf_groups {} {
  set groups [dict create]
  foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_property $clocks name] ne "clk"} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {![llength $driver]} continue
    dict lappend groups [get_full_name [get_property $driver instance]] $pin
  }
  return $groups
}

proc mean_late {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc worst_pin_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
  }
  return $worst
}

set balance_sizes {BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set groups [leaf_groups]
set all_pins [concat {*}[dict values $groups]]
set resized [dict create]

for {set round 1} {$round <= $balance_rounds} {incr round} {
  set mean [mean_late $all_pins]
  set changes 0
  dict for {leaf pins} $groups {
    set cell [get_cells $leaf]
    set index [lsearch $balance_sizes [get_property $cell ref_name]]
    if {$index <= 0} continue
    set leaf_mean [mean_late $pins]
    if {$leaf_mean > $mean - $balance_band} continue

    # one size down at a time, kept while the leaf stays below the mean and
    # its registers keep a sharp edge
    set master [lindex $balance_sizes $index]
    replace_cell $cell [lindex $balance_sizes [expr {$index - 1}]]
    if {[mean_late $pins] > $mean || [worst_pin_slew $pins] > $balance_slew} {
      replace_cell $cell $master
      continue
    }
    dict set resized $leaf 1
    incr changes
  }
  puts [format "tree balance: round %d, mean %.1f ps, %d leaf buffers taken down" $round $mean $changes]
  if {!$changes} break
}
puts "tree balance: [dict size $resized] leaf buffers resized"
