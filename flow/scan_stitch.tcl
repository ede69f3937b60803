# ============================================================================
# scan_stitch.tcl : scan chains by location after global placement
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

proc new_net {block name} {
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "cannot create net $name"
  }
  return $net
}

# net on an output pin, made if the pin drives nothing
proc output_net {block inst pin} {
  set term [$inst findITerm $pin]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [new_net $block "scan_[$inst getName]_$pin"]
    $term connect $net
  }
  return $net
}

# a tie cell or buffer left without loads goes, and so does what fed it
proc remove_dangling {inst} {
  set inputs {}
  foreach term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set net [$term getNet]
    if {$net eq "NULL"} continue
    if {[$term isOutputSignal]} {
      return
    }
    lappend inputs $net
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      set source [lindex [$net getITerms] 0]
      set source_inst [$source getInst]
      $source disconnect
      odb::dbNet_destroy $net
      remove_dangling $source_inst
    }
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Scan flops by clock domain
# ----------------------------------------------------------------------------
# A flop behind a clock gate takes the domain of the gate's own clock.
proc clock_source {net} {
  while {$net ne "NULL"} {
    set gate ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal] && [string match ICG* [[[$term getInst] getMaster] getName]]} {
        set gate [$term getInst]
      }
    }
    if {$gate eq ""} break
    set net [[$gate findITerm CLK] getNet]
  }
  return $net
}

set register_clock_net [[$block findBTerm clk_reg] getNet]
set core_flops {}
set register_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [centre $inst] x y
  set entry [list $inst $x $y]
  if {[clock_source [[$inst findITerm CLK] getNet]] eq $register_clock_net} {
    lappend register_flops $entry
  } else {
    lappend core_flops $entry
  }
}

set total [expr {[llength $core_flops] + [llength $register_flops]}]
set base  [expr {$total / $scan_chains}]
set extra [expr {$total % $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend chain_sizes [expr {$base + ($chain < $extra ? 1 : 0)}]
}

# The clk_reg flops end the last chain, whose scan_out the shift
# constraints time on clk_reg.
set register_chain [expr {$scan_chains - 1}]
if {[llength $register_flops] >= [lindex $chain_sizes $register_chain]} {
  error "too many clk_reg flops ([llength $register_flops]) for one chain"
}

# ----------------------------------------------------------------------------
# Strips from west to east, up the west half and down the east half
# ----------------------------------------------------------------------------
set core_flops [lsort -integer -index 1 $core_flops]
set start 0
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set count [lindex $chain_sizes $chain]
  if {$chain == $register_chain} {
    set count [expr {$count - [llength $register_flops]}]
  }
  set strip [lrange $core_flops $start [expr {$start + $count - 1}]]
  incr start $count

  set half  [expr {[llength $strip] / 2}]
  set up    [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set down  [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
  set order [concat $up $down]
  if {$chain == $register_chain} {
    lappend order lockup
    set order [concat $order [lsort -integer -decreasing -index 2 $register_flops]]
  }
  lappend chains $order
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
set latch_master [$db findMaster $lockup_latch]
set buffer_count 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [lindex $chains $chain]

  # A synchronizer's first stage never ends a chain, because scan_out would
  # then read a flop that may be metastable.
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    set entry [lindex $order $index]
    if {$entry ne "lockup" && ![string match *${synchronizer_first_stage}* [[lindex $entry 0] getName]]} break
  }
  set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [new_net $block "scan_in_net_$chain"]
    [$block findBTerm "scan_in\[$chain\]"] connect $previous
  }
  set previous_clock ""
  foreach entry $order {
    if {$entry eq "lockup"} {
      # the latch opens on the falling edge of the clock that launched
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect $previous_clock
      set previous [new_net $block "scan_lockup_${chain}_q"]
      [$latch findITerm Q] connect $previous
      $latch setLocation {*}[lrange $last_place 0 1]
      $latch setPlacementStatus PLACED
      continue
    }
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst QN]
    set previous_clock [[$inst findITerm CLK] getNet]
    set last_place [list [lindex $entry 1] [lindex $entry 2]]
  }

  # the port net loses its tie cell and takes the last flop's output
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  if {$tied ne "NULL"} {
    foreach term [$tied getITerms] {
      set driver [$term getInst]
      $term disconnect
      remove_dangling $driver
    }
    $port disconnect
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  $port connect $previous
}

set lengths [lmap order $chains { llength [lsearch -all -inline -not $order lockup] }]
puts "scan stitch: $total flops in $scan_chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], clk_reg flops end chain $register_chain"
