# ============================================================================
# tie_cells.tcl : tie cells, their loads and reach
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The legalizer may move a tie off the centre of its loads, and a macro pin
# lies behind the macro halo, so the reach is checked with that allowance.
set reach_allowance [expr {$macro_halo + 1.0}]

set failures {}
set tie_count  0
set port_ties  0
set spare_ties 0
set load_count 0
set widest     0
set farthest   0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE_TIEHIGH CORE_TIELOW}} continue
  incr tie_count
  set net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "" || $net eq "NULL"} {
    lappend failures "[$inst getName] drives no net"
    continue
  }

  set box [$inst getBBox]
  set tie_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set tie_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set loads [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  set ports [$net getBTerms]

  # port ties
  if {[llength $ports]} {
    incr port_ties
    if {[llength $ports] != 1 || [llength $loads]} {
      lappend failures "[$inst getName] drives a port and [llength $loads] cell pins"
    }
    continue
  }

  # Island ties feed the inputs of their own island's spares alone, so the
  # fanout of shared ties does not bind them.
  if {[regexp {^(spare_\d+)_tie} [$inst getName] -> island]} {
    incr spare_ties
    foreach iterm $loads {
      if {![string match ${island}_* [[$iterm getInst] getName]]} {
        lappend failures "[$inst getName] drives [[$iterm getInst] getName], outside its island"
      }
    }
    continue
  }

  # shared ties
  if {![llength $loads]} {
    lappend failures "[$inst getName] drives nothing"
    continue
  }
  incr load_count [llength $loads]
  set widest [expr {max($widest, [llength $loads])}]
  if {[llength $loads] > $tie_fanout} {
    lappend failures "[$inst getName] drives [llength $loads] loads, over $tie_fanout"
  }
  foreach iterm $loads {
    set pin [$iterm getBBox]
    set distance [expr {abs(([$pin xMin] + [$pin xMax]) / 2.0 / $dbu - $tie_x)
                        + abs(([$pin yMin] + [$pin yMax]) / 2.0 / $dbu - $tie_y)}]
    set farthest [expr {max($farthest, $distance)}]
    if {$distance > $tie_reach + $reach_allowance} {
      lappend failures [format "%s reaches %s/%s at %.1f um" [$inst getName] \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] $distance]
    }
  }
}

puts [format "tie cells      %6d" $tie_count]
puts [format "  of ports     %6d" $port_ties]
puts [format "  of islands   %6d" $spare_ties]
puts [format "  shared       %6d for %d loads, at most %d on one, farthest %.1f um" \
  [expr {$tie_count - $port_ties - $spare_ties}] $load_count $widest $farthest]
if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "  $failure"
  }
  puts [format "tie cells: FAIL: %d faults, limits %d loads within %.1f um" \
    [llength $failures] $tie_fanout [expr {$tie_reach + $reach_allowance}]]
  exit 1
}
puts [format "tie cells: PASS: limits %d loads within %.1f um" $tie_fanout [expr {$tie_reach + $reach_allowance}]]
