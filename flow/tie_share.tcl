# ============================================================================
# tie_share.tcl : one tie cell for the constant loads within a reach
# ============================================================================
# Repair gives every constant load its own tie cell, which puts one tie on
# each write-mask and spare data pin of the register-file macros. Here the
# loads of each tie kind are gathered again, up to tie_fanout loads within
# tie_reach um of the first, and one tie cell at their centre drives them.
# Ties of ports and of spare islands keep a cell of their own.

set tie_block [ord::get_db_block]
set tie_dbu   [$tie_block getDbUnitsPerMicron]

proc tie_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pin_centre {iterm} {
  global tie_dbu
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $tie_dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $tie_dbu}]]
}

# ----------------------------------------------------------------------------
# Loads of the ties, by kind
# ----------------------------------------------------------------------------
set tie_loads  [dict create]
set ties_before 0
foreach inst [$tie_block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE_TIEHIGH CORE_TIELOW}} continue
  if {[string match spare_* [$inst getName]]} continue
  incr ties_before
  set net [[tie_output $inst] getNet]
  if {$net eq "NULL" || $net eq "" || [llength [$net getBTerms]]} continue
  set kind [[$inst getMaster] getName]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [pin_centre $iterm] x y
    dict lappend tie_loads $kind [list $iterm $inst $x $y]
  }
}

# ----------------------------------------------------------------------------
# Groups within the reach, each on one kept tie
# ----------------------------------------------------------------------------
set ties_removed 0
set shared_nets  {}
dict for {kind loads} $tie_loads {
  set open [lsort -real -index 2 [lsort -real -index 3 $loads]]
  while {[llength $open]} {
    lassign [lindex $open 0] -> -> seed_x seed_y
    set near {}
    foreach load $open {
      lassign $load -> -> x y
      set distance [expr {abs($x - $seed_x) + abs($y - $seed_y)}]
      if {$distance <= $tie_reach} {
        lappend near [list $distance $load]
      }
    }
    set group [lmap item [lrange [lsort -real -index 0 $near] 0 [expr {$tie_fanout - 1}]] {lindex $item 1}]
    set rest {}
    foreach load $open {
      if {$load ni $group} {
        lappend rest $load
      }
    }
    set open $rest

    set centre_x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
    set centre_y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 3}]] / [llength $group]}]

    # The tie nearest the centre stays and moves there, the legalizer
    # takes it to a free site.
    set kept ""
    set kept_distance 1e9
    foreach load $group {
      set inst [lindex $load 1]
      set box  [$inst getBBox]
      set distance [expr {abs([$box xMin] / double($tie_dbu) - $centre_x) + abs([$box yMin] / double($tie_dbu) - $centre_y)}]
      if {$distance < $kept_distance} {
        set kept $inst
        set kept_distance $distance
      }
    }
    $kept setLocation [expr {round($centre_x * $tie_dbu)}] [expr {round($centre_y * $tie_dbu)}]
    set kept_net [[tie_output $kept] getNet]
    lappend shared_nets $kept_net

    foreach load $group {
      lassign $load iterm inst
      if {$inst eq $kept} continue
      set old_net [$iterm getNet]
      $iterm disconnect
      $iterm connect $kept_net
      set left 0
      foreach other [$old_net getITerms] {
        if {[$other isInputSignal]} {
          incr left
        }
      }
      if {!$left} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $old_net
        incr ties_removed
      }
    }
  }
}

# Later repairs and the tree builder give each load its own tie again,
# except on nets under dont_touch.
foreach net [lsort -unique $shared_nets] {
  $net setDoNotTouch 1
}

puts [format "tie cells: %d before, %d after, within %.1f um and %d loads" \
  $ties_before [expr {$ties_before - $ties_removed}] $tie_reach $tie_fanout]
