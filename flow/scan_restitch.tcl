# ============================================================================
# scan_restitch.tcl : scan chains in clock tree order
# ============================================================================

set block [ord::get_db_block]

# The first stitch follows the placement alone, so about half of its steps
# join flops on different leaf buffers, and every such step needs hold
# buffers in shift. Here each chain follows the built tree instead: the
# flops of one leaf net in a row, the leaves of one gate or buffer next to
# each other. Chain ends, lengths and the lockup latch stay as the first
# stitch made them.

proc input_term {inst pin} {
  return [$inst findITerm $pin]
}

proc output_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

proc driver_term {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# ----------------------------------------------------------------------------
# Tree above every scan flop
# ----------------------------------------------------------------------------
# A node is a clock net. Its parent is the net at the clock input of the
# cell that drives it, up to the net of a clock port.
set node_parent   [dict create]
set node_children [dict create]
set node_flops    [dict create]
set node_root     [dict create]

proc climb {net} {
  global node_parent node_children node_root
  set name [$net getName]
  if {[dict exists $node_root $name]} {
    return [dict get $node_root $name]
  }
  if {[llength [$net getBTerms]]} {
    dict set node_root $name [[lindex [$net getBTerms] 0] getName]
    return [dict get $node_root $name]
  }
  set driver [driver_term $net]
  if {$driver eq ""} {
    error "scan restitch: clock net $name has no driver"
  }
  set cell [$driver getInst]
  set clock_input [input_term $cell CLK]
  if {$clock_input eq "NULL"} {
    set clock_input [input_term $cell A]
  }
  if {$clock_input eq "NULL" || [$clock_input getNet] eq "NULL"} {
    error "scan restitch: [$cell getName] drives clock net $name from no clock input"
  }
  set parent [$clock_input getNet]
  dict set node_parent $name [$parent getName]
  dict lappend node_children [$parent getName] $name
  dict set node_root $name [climb $parent]
  return [dict get $node_root $name]
}

set core_flops     {}
set register_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock_net [[input_term $inst CLK] getNet]
  dict lappend node_flops [$clock_net getName] $inst
  if {[climb $clock_net] eq "clk_reg"} {
    lappend register_flops $inst
  } else {
    lappend core_flops $inst
  }
}

# ----------------------------------------------------------------------------
# Order by the tree, nearest group first
# ----------------------------------------------------------------------------
# centre of every flop below a node, in database units
set node_centre [dict create]
proc node_centre {name} {
  global node_centre node_children node_flops
  if {[dict exists $node_centre $name]} {
    return [dict get $node_centre $name]
  }
  set x 0.0
  set y 0.0
  set count 0
  if {[dict exists $node_flops $name]} {
    foreach inst [dict get $node_flops $name] {
      lassign [centre $inst] flop_x flop_y
      set x [expr {$x + $flop_x}]
      set y [expr {$y + $flop_y}]
      incr count
    }
  }
  if {[dict exists $node_children $name]} {
    foreach child [dict get $node_children $name] {
      lassign [node_centre $child] child_x child_y child_count
      set x [expr {$x + $child_x * $child_count}]
      set y [expr {$y + $child_y * $child_count}]
      incr count $child_count
    }
  }
  if {$count} {
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]
  }
  dict set node_centre $name [list $x $y $count]
  return [dict get $node_centre $name]
}

# Flops of one net go nearest first from the last place. The groups below
# a net (its own flops and each child) go the same way, so the chain leaves
# a branch only when the branch is done.
proc order_node {name place_name} {
  global node_children node_flops
  upvar $place_name place
  set order {}
  set groups {}
  if {[dict exists $node_flops $name]} {
    lappend groups [list flops [dict get $node_flops $name]]
  }
  if {[dict exists $node_children $name]} {
    foreach child [dict get $node_children $name] {
      if {[lindex [node_centre $child] 2] > 0} {
        lappend groups [list node $child]
      }
    }
  }
  while {[llength $groups]} {
    set best 0
    set best_distance 1e30
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] kind value
      if {$kind eq "flops"} {
        set group_distance 1e30
        foreach inst $value {
          set group_distance [expr {min($group_distance, [distance $place [centre $inst]])}]
        }
      } else {
        set group_distance [distance $place [node_centre $value]]
      }
      if {$group_distance < $best_distance} {
        set best $index
        set best_distance $group_distance
      }
    }
    lassign [lindex $groups $best] kind value
    set groups [lreplace $groups $best $best]
    if {$kind eq "node"} {
      set order [concat $order [order_node $value place]]
      continue
    }
    set left $value
    while {[llength $left]} {
      set nearest 0
      set nearest_distance 1e30
      for {set index 0} {$index < [llength $left]} {incr index} {
        set flop_distance [distance $place [centre [lindex $left $index]]]
        if {$flop_distance < $nearest_distance} {
          set nearest $index
          set nearest_distance $flop_distance
        }
      }
      set inst [lindex $left $nearest]
      set left [lreplace $left $nearest $nearest]
      lappend order $inst
      set place [centre $inst]
    }
  }
  return $order
}

set clock_box [[$block findBTerm clk] getBBox]
set place [list [$clock_box xMin] [$clock_box yMin]]
set core_order [order_node [[[$block findBTerm clk] getNet] getName] place]
set register_order [order_node [[[$block findBTerm clk_reg] getNet] getName] place]
if {[llength $core_order] != [llength $core_flops] || [llength $register_order] != [llength $register_flops]} {
  error "scan restitch: tree order holds [llength $core_order] and [llength $register_order] flops,\
 placement [llength $core_flops] and [llength $register_flops]"
}

# ----------------------------------------------------------------------------
# Chains as long as before
# ----------------------------------------------------------------------------
set total [expr {[llength $core_order] + [llength $register_order]}]
set base  [expr {$total / $scan_chains}]
set extra [expr {$total % $scan_chains}]
set register_chain [expr {$scan_chains - 1}]
set start 0
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set count [expr {$base + ($chain < $extra ? 1 : 0)}]
  if {$chain == $register_chain} {
    set count [expr {$count - [llength $register_order]}]
  }
  set order [lrange $core_order $start [expr {$start + $count - 1}]]
  incr start $count

  # A synchronizer's first stage never ends the core part of a chain.
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *${synchronizer_first_stage}* [[lindex $order $index] getName]]} break
  }
  set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
  if {$chain == $register_chain} {
    # nor the register part, whose tree order can end on one too
    set tail $register_order
    for {set index [expr {[llength $tail] - 1}]} {$index >= 0} {incr index -1} {
      if {![string match *${synchronizer_first_stage}* [[lindex $tail $index] getName]]} break
    }
    set tail [concat [lreplace $tail $index $index] [list [lindex $tail $index]]]
    lappend order lockup
    set order [concat $order $tail]
    set last [lindex $order end]
    if {[string match *${synchronizer_first_stage}* [$last getName]]} {
      error "scan restitch: chain $chain would end on [$last getName]"
    }
  }
  lappend chains $order
}

# ----------------------------------------------------------------------------
# Chain ends as placed
# ----------------------------------------------------------------------------
# The head is the net at the end of the scan_in port's buffers, the tail
# the input of the scan_out port's own buffer. Placement repair can hang
# that buffer behind a functional gate of the last flop, so the tail is
# never looked for further back.
proc head_net {port} {
  set net [$port getNet]
  while {1} {
    set next ""
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        return $net
      }
      set output [output_term $inst]
      if {$output ne "" && [$output getNet] ne "NULL"} {
        set next [$output getNet]
      }
    }
    if {$next eq ""} {
      error "scan restitch: [$port getName] reaches no scan flop"
    }
    set net $next
  }
}

proc tail_term {port} {
  set driver [driver_term [$port getNet]]
  if {$driver eq ""} {
    error "scan restitch: [$port getName] has no driver"
  }
  set input [input_term [$driver getInst] A]
  if {$input eq "NULL"} {
    error "scan restitch: [$port getName] is driven by [[$driver getInst] getName], not a buffer"
  }
  return $input
}

set heads {}
set tails {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend heads [head_net [$block findBTerm "scan_in\[$chain\]"]]
  lappend tails [tail_term [$block findBTerm "scan_out\[$chain\]"]]
}

# ----------------------------------------------------------------------------
# Stitch again
# ----------------------------------------------------------------------------
# a repair buffer or inverter left without loads goes
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]]} return
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} return
  }
  set driver [driver_term $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    $driver disconnect
    if {[string match load_slew* [$inst getName]] || [string match rebuffer* [$inst getName]]} {
      set input [input_term $inst A]
      set feed [$input getNet]
      $input disconnect
      odb::dbInst_destroy $inst
      remove_unloaded $feed
    }
  }
  odb::dbNet_destroy $net
}

proc output_net {block inst} {
  set term [$inst findITerm QN]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]_QN"]
    $term connect $net
  }
  return $net
}

set old_nets {}
foreach order $chains {
  foreach entry $order {
    if {$entry eq "lockup"} continue
    set term [input_term $entry SI]
    lappend old_nets [[$term getNet] getName]
    $term disconnect
  }
}
foreach term $tails {
  lappend old_nets [[$term getNet] getName]
  $term disconnect
}

set latch [$block findInst "scan_lockup_$register_chain"]
set steps 0
set same_leaf 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set previous [lindex $heads $chain]
  set previous_inst ""
  foreach entry [lindex $chains $chain] {
    if {$entry eq "lockup"} {
      # the latch takes the clock of the flop before it and stands beside it
      foreach pin {D CLK} {
        [input_term $latch $pin] disconnect
      }
      [input_term $latch D] connect $previous
      [input_term $latch CLK] connect [[input_term $previous_inst CLK] getNet]
      $latch setLocation {*}[[$previous_inst getBBox] xMax] [[$previous_inst getBBox] yMin]
      $latch setPlacementStatus PLACED
      set previous [[$latch findITerm Q] getNet]
      set previous_inst ""
      continue
    }
    [input_term $entry SI] connect $previous
    if {$previous_inst ne ""} {
      incr steps
      if {[[input_term $entry CLK] getNet] eq [[input_term $previous_inst CLK] getNet]} {
        incr same_leaf
      }
    }
    set previous [output_net $block $entry]
    set previous_inst $entry
  }
  [lindex $tails $chain] connect $previous
}

foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    remove_unloaded $net
  }
}

set lengths [lmap order $chains { llength [lsearch -all -inline -not $order lockup] }]
puts [format "scan restitch: %d flops in %d chains of %d to %d, %d of %d steps on one leaf net" \
  $total $scan_chains [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $same_leaf $steps]
