# ============================================================================
# tree_window.tcl : clock sinks pulled into a window by sizing
# ============================================================================

# Sourced by eco.tcl on the routed and extracted layout. The own skew runs
# from the earliest early arrival to the latest late one, so only the two
# ends of the arrival spread count. The leaf drivers at the late end are
# sized up (with the clock gate above a gate's own buffer), those at the
# early end sized down, and every change is kept only if the spread falls.
# No cell is added or removed.

set window_early_ratio [expr {0.95 / 1.05}]

proc window_sinks {} {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_property $clocks name] ne "clk"} continue
    lappend sinks $pin
  }
  foreach inst [get_cells -hierarchical *] {
    if {![string match fake* [get_property $inst ref_name]]} continue
    foreach pin [get_pins -quiet [get_full_name $inst]/*clk] {
      lappend sinks $pin
    }
  }
  return $sinks
}

proc driver_of {pin} {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {![llength $driver]} {
    return ""
  }
  return [get_property $driver instance]
}

# leaf drivers and their sinks
proc window_leaves {sinks} {
  set leaves [dict create]
  foreach pin $sinks {
    set driver [driver_of $pin]
    if {$driver eq ""} continue
    dict lappend leaves [get_full_name $driver] $pin
  }
  return $leaves
}

proc late_range {pins} {
  set low 1e9
  set high -1e9
  foreach pin $pins {
    set late [get_property $pin arrival_max_rise]
    set low  [expr {min($low, $late)}]
    set high [expr {max($high, $late)}]
  }
  return [list $low $high]
}

proc worst_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
  }
  return $worst
}

proc window_spread {leaves} {
  global window_early_ratio
  set low 1e9
  set high -1e9
  dict for {leaf pins} $leaves {
    lassign [late_range $pins] leaf_low leaf_high
    set low  [expr {min($low, $leaf_low)}]
    set high [expr {max($high, $leaf_high)}]
  }
  return [list [expr {$high - $window_early_ratio * $low}] $low $high]
}

# try_sizes CELLS PINS CHOICES SCORE: each choice is a list of cell masters,
# one a cell; the best by SCORE (lower is better) stays
proc try_sizes {cells pins choices score_proc slew_limit} {
  global round_changes
  set original [lmap cell $cells {get_property $cell ref_name}]
  set best_choice $original
  set best_score [$score_proc $pins]
  foreach choice $choices {
    if {$choice eq $original} continue
    foreach cell $cells master $choice {
      replace_cell $cell $master
    }
    set score [$score_proc $pins]
    if {$score < $best_score - 0.05 && [worst_slew $pins] <= $slew_limit} {
      set best_score $score
      set best_choice $choice
    }
  }
  foreach cell $cells master $best_choice original_master $original {
    replace_cell $cell $master
    if {$master ne $original_master} {
      lappend round_changes [list [get_full_name $cell] $original_master]
    }
  }
  return [expr {$best_choice ne $original}]
}

# A change may not carry a leaf past the other end of the spread.
proc late_score {pins} {
  global low
  lassign [late_range $pins] leaf_low leaf_high
  if {$leaf_low < $low} {
    return 1e9
  }
  return $leaf_high
}

proc early_score {pins} {
  global high
  lassign [late_range $pins] leaf_low leaf_high
  if {$leaf_high > $high} {
    return 1e9
  }
  return [expr {-$leaf_low}]
}

# ----------------------------------------------------------------------------
# Rounds of sizing at the two ends
# ----------------------------------------------------------------------------
set sinks  [window_sinks]
set leaves [window_leaves $sinks]
set slew_limit [worst_slew $sinks]
lassign [window_spread $leaves] spread low high
puts [format "tree window: %d sinks on %d leaf drivers, late %.1f to %.1f ps, spread %.1f ps" \
  [llength $sinks] [dict size $leaves] $low $high $spread]

set buffer_sizes {BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set gate_sizes   {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set changed_cells [dict create]

for {set round 1} {$round <= $window_rounds} {incr round} {
  set changes 0
  set round_changes {}
  set spread_before $spread
  dict for {leaf pins} $leaves {
    if {[lsearch -glob [lmap pin $pins {get_property [get_property $pin instance] ref_name}] fake*] >= 0} continue
    lassign [late_range $pins] leaf_low leaf_high
    set cell [get_cells $leaf]
    set master [get_property $cell ref_name]
    set index [lsearch $buffer_sizes $master]
    if {$leaf_high > $high - $window_band} {
      # late end: larger leaf buffer, or a larger gate above its own buffer
      set choices {}
      set cells [list $cell]
      set parent ""
      set input [get_pins -quiet $leaf/A]
      if {[llength $input]} {
        set parent [driver_of $input]
      }
      if {$parent ne "" && [string match ICG* [get_property $parent ref_name]]
          && [llength [get_pins -of_objects [get_nets -of_objects $input] -filter "direction==input"]] == 1} {
        lappend cells $parent
        foreach gate $gate_sizes {
          foreach buffer [lrange $buffer_sizes [expr {max($index, 0)}] end] {
            lappend choices [list $buffer $gate]
          }
        }
      } elseif {[string match ICG* $master]} {
        set choices [lmap gate $gate_sizes {list $gate}]
      } elseif {$index >= 0} {
        set choices [lmap buffer [lrange $buffer_sizes $index end] {list $buffer}]
      }
      if {[llength $choices] && [try_sizes $cells $pins $choices late_score $slew_limit]} {
        incr changes
      }
    } elseif {$leaf_low < $low + $window_band && $index > 0} {
      # early end: smaller leaf buffer
      set choices [lmap buffer [lrange $buffer_sizes 0 $index] {list $buffer}]
      if {[try_sizes [list $cell] $pins $choices early_score $slew_limit]} {
        incr changes
      }
    }
  }
  lassign [window_spread $leaves] spread low high
  puts [format "tree window: round %d, %d changes, late %.1f to %.1f ps, spread %.1f ps" \
    $round $changes $low $high $spread]

  # A round that widens the spread through the loads it shifts upstream is
  # taken back whole.
  if {$spread > $spread_before - 0.05} {
    foreach change [lreverse $round_changes] {
      lassign $change name master
      replace_cell [get_cells $name] $master
    }
    lassign [window_spread $leaves] spread low high
    puts [format "tree window: round %d taken back, spread %.1f ps" $round $spread]
    break
  }
  foreach change $round_changes {
    dict set changed_cells [lindex $change 0] 1
  }
}
puts "tree window: [dict size $changed_cells] cells sized"
