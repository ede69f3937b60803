# ============================================================================
# pins.tcl : pass-through pins between the M8 strap bands
# ============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Bands that the M8 straps and their via stacks block on M6
# ----------------------------------------------------------------------------
set clearance [expr {round($strap_clearance * $dbu)}]
set bands {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
      lappend bands [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
    }
  }
}
if {![llength $bands]} {
  error "no M8 straps found: build the grid before the pass-through pins"
}

# ----------------------------------------------------------------------------
# Free M6 tracks inside the core rows
# ----------------------------------------------------------------------------
set layer  [$tech findLayer $pass_layer]
set free {}
foreach y [[$block findTrackGrid $layer] getGridY] {
  if {$y < [$core yMin] || $y > [$core yMax]} continue
  set blocked 0
  foreach band $bands {
    if {$y >= [lindex $band 0] && $y <= [lindex $band 1]} {
      set blocked 1
      break
    }
  }
  if {!$blocked} {
    lappend free $y
  }
}

# keep neighbouring pins a track apart
set spaced {}
set last -1000000
set step [expr {$pass_pin_tracks * [$layer getPitch]}]
foreach y $free {
  if {$y - $last >= $step} {
    lappend spaced $y
    set last $y
  }
}

# ----------------------------------------------------------------------------
# Bit i in and out at one height, spread over the free tracks
# ----------------------------------------------------------------------------
set in_pins {}
set out_pins {}
for {set bit 0} {$bit < 512} {incr bit} {
  lappend in_pins  "pt_in_data\[$bit\]"
  lappend out_pins "pt_out_data\[$bit\]"
}
lappend in_pins  pt_in_valid
lappend out_pins pt_out_valid

set count [llength $in_pins]
if {[llength $spaced] < $count} {
  error "only [llength $spaced] free $pass_layer tracks for $count pass-through pins"
}

set pin_length 0.4
set pin_width  [expr {[$layer getWidth] / double($dbu)}]
set west_x     [expr {[$die xMin] / double($dbu)}]
set east_x     [expr {[$die xMax] / double($dbu)}]
for {set index 0} {$index < $count} {incr index} {
  set slot [expr {int(round($index * ([llength $spaced] - 1) / double($count - 1)))}]
  set y    [expr {[lindex $spaced $slot] / double($dbu)}]
  place_pin -pin_name [lindex $in_pins $index] -layer $pass_layer \
    -location [list $west_x $y] -pin_size [list $pin_length $pin_width] -force_to_die_boundary
  place_pin -pin_name [lindex $out_pins $index] -layer $pass_layer \
    -location [list $east_x $y] -pin_size [list $pin_length $pin_width] -force_to_die_boundary
}
puts "pass-through pins: $count pairs on [llength $spaced] free $pass_layer tracks, [llength $bands] strap bands"
