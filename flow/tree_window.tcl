# ============================================================================
# tree_window.tcl : clock sinks pulled into a window by sizing
# ============================================================================

# Sourced by eco.tcl on the routed and extracted layout. The own skew runs
# from the earliest early arrival to the latest late one, so only the two
# ends of the arrival spread count. Early arrivals are read as such: behind
# a gate they lie up to 20 ps further below the late ones than the derate
# alone gives. The leaf drivers at both ends take the
# size (with the clock gate above a gate's own buffer) that moves their
# registers inward most, and so do the tree buffers above the leaves at
# either end. A change is kept only if the spread falls.
# No cell is added or removed.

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

# earliest early and latest late arrival of a set of sinks
proc late_range {pins} {
  set low 1e9
  set high -1e9
  foreach pin $pins {
    set low  [expr {min($low, [get_property $pin arrival_min_rise])}]
    set high [expr {max($high, [get_property $pin arrival_max_rise])}]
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
  set low 1e9
  set high -1e9
  dict for {leaf pins} $leaves {
    lassign [late_range $pins] leaf_low leaf_high
    set low  [expr {min($low, $leaf_low)}]
    set high [expr {max($high, $leaf_high)}]
  }
  return [list [expr {$high - $low}] $low $high]
}

# try_sizes CELLS PINS CHOICES SCORE: each choice is a list of cell masters,
# one a cell; the best by SCORE (lower is better) stays
proc try_sizes {cells pins choices score_proc slew_limit} {
  global round_changes
  set held {}
  foreach cell $cells {
    if {[[sta::sta_to_db_inst $cell] isDoNotTouch]} {
      unset_dont_touch $cell
      lappend held $cell
    }
  }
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
  foreach cell $held {
    set_dont_touch $cell
  }
  return [expr {$best_choice ne $original}]
}

# A change may not carry a leaf past the other end of the spread.
proc resize_held {cell master} {
  set touch [[sta::sta_to_db_inst $cell] isDoNotTouch]
  if {$touch} {
    unset_dont_touch $cell
  }
  replace_cell $cell $master
  if {$touch} {
    set_dont_touch $cell
  }
}

proc late_score {pins} {
  global low
  lassign [late_range $pins] leaf_low leaf_high
  if {$leaf_low < $low} {
    return 1e9
  }
  return $leaf_high
}

proc spread_score {pins} {
  global leaves
  return [lindex [window_spread $leaves] 0]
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
# A smaller leaf may take the register clock slew up to the limit that the
# tree stage keeps, rather than only up to the worst slew found.
set slew_limit [expr {max([worst_slew $sinks], $balance_slew)}]
lassign [window_spread $leaves] spread low high
puts [format "tree window: %d sinks on %d leaf drivers, early %.1f to late %.1f ps, spread %.1f ps" \
  [llength $sinks] [dict size $leaves] $low $high $spread]

set buffer_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L
                  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set gate_sizes   {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set changed_cells [dict create]

for {set round 1} {$round <= $window_rounds} {incr round} {
  set changes 0
  set round_changes {}
  dict for {leaf pins} $leaves {
    lassign [late_range $pins] leaf_low leaf_high
    set cell [get_cells $leaf]
    set master [get_property $cell ref_name]

    # A macro clock pin has a buffer of its own, which the tree stage sized
    # and holds; it may take any buffer size here.
    set macro_leaf [expr {[lsearch -glob [lmap pin $pins {get_property [get_property $pin instance] ref_name}] fake*] >= 0}]
    set sizes [expr {$macro_leaf ? $macro_clock_buffers : $buffer_sizes}]
    set index [lsearch $sizes $master]
    if {$macro_leaf && $index < 0} continue
    set late_end  [expr {$leaf_high > $high - $window_band}]
    set early_end [expr {$leaf_low < $low + $window_band}]
    if {!$late_end && !$early_end} continue

    # the leaf buffer, with the gate above it where the gate drives it alone
    set cells [list $cell]
    set choices {}
    set parent ""
    set input [get_pins -quiet $leaf/A]
    if {[llength $input]} {
      set parent [driver_of $input]
    }
    if {$index >= 0 && $parent ne "" && [string match ICG* [get_property $parent ref_name]]
        && [llength [get_pins -of_objects [get_nets -of_objects $input] -filter "direction==input"]] == 1} {
      lappend cells $parent
      foreach gate $gate_sizes {
        foreach buffer $sizes {
          lappend choices [list $buffer $gate]
        }
      }
    } elseif {[string match ICG* $master]} {
      set choices [lmap gate $gate_sizes {list $gate}]
    } elseif {$index >= 0} {
      set choices [lmap buffer $sizes {list $buffer}]
    }
    if {![llength $choices]} continue
    set before [llength $round_changes]
    if {![try_sizes $cells $pins $choices [expr {$late_end ? "late_score" : "early_score"}] $slew_limit]} continue

    # A change that widens the spread through the load it puts on the net
    # above is taken back.
    lassign [window_spread $leaves] new_spread new_low new_high
    if {$new_spread > $spread + 0.02} {
      foreach change [lreverse [lrange $round_changes $before end]] {
        lassign $change name master
        resize_held [get_cells $name] $master
      }
      set round_changes [lrange $round_changes 0 [expr {$before - 1}]]
      continue
    }
    lassign [list $new_spread $new_low $new_high] spread low high
    incr changes
  }
  # Early leaves that share a parent slow down together, since a smaller one
  # alone speeds up its siblings.
  set families [dict create]
  dict for {leaf pins} $leaves {
    lassign [late_range $pins] leaf_low leaf_high
    if {$leaf_low >= $low + $window_band} continue
    if {[lsearch $buffer_sizes [get_property [get_cells $leaf] ref_name]] < 0} continue
    set input [get_pins -quiet $leaf/A]
    if {![llength $input]} continue
    set parent [driver_of $input]
    if {$parent eq ""} continue
    dict lappend families [get_full_name $parent] $leaf
  }
  dict for {parent members} $families {
    if {[llength $members] < 2} continue
    set cells [lmap member $members {get_cells $member}]
    set pins [concat {*}[lmap member $members {dict get $leaves $member}]]
    set choices [lmap buffer $buffer_sizes {lrepeat [llength $members] $buffer}]
    set before [llength $round_changes]
    if {![try_sizes $cells $pins $choices early_score $slew_limit]} continue
    lassign [window_spread $leaves] new_spread new_low new_high
    if {$new_spread > $spread + 0.02} {
      foreach change [lreverse [lrange $round_changes $before end]] {
        lassign $change name master
        resize_held [get_cells $name] $master
      }
      set round_changes [lrange $round_changes 0 [expr {$before - 1}]]
      continue
    }
    lassign [list $new_spread $new_low $new_high] spread low high
    incr changes
  }

  # A branch at either end: a tree buffer up to four levels above the late
  # or early leaves, clock gates passed through, is sized for the spread of
  # all sinks, so that its whole branch moves in together.
  set branches [dict create]
  dict for {leaf pins} $leaves {
    lassign [late_range $pins] leaf_low leaf_high
    if {$leaf_high <= $high - $window_band && $leaf_low >= $low + $window_band} continue
    set cell $leaf
    set level 0
    while {$level < 4} {
      set input [get_pins -quiet $cell/A]
      if {![llength $input]} {
        set input [get_pins -quiet $cell/CLK]
      }
      if {![llength $input]} break
      set parent [driver_of $input]
      if {$parent eq ""} break
      set cell [get_full_name $parent]
      if {[string match ICG* [get_property $parent ref_name]]} continue
      if {[lsearch $buffer_sizes [get_property $parent ref_name]] < 0} break
      dict set branches $cell 1
      incr level
    }
  }
  foreach branch [dict keys $branches] {
    set before [llength $round_changes]
    if {![try_sizes [list [get_cells $branch]] $sinks [lmap buffer $buffer_sizes {list $buffer}] spread_score $slew_limit]} continue
    lassign [window_spread $leaves] spread low high
    incr changes
  }

  lassign [window_spread $leaves] spread low high
  puts [format "tree window: round %d, %d changes, early %.1f to late %.1f ps, spread %.1f ps" \
    $round $changes $low $high $spread]

  if {!$changes} break
  foreach change $round_changes {
    dict set changed_cells [lindex $change 0] 1
  }
}
puts "tree window: [dict size $changed_cells] cells sized"
