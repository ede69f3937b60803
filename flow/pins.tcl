# ============================================================================
# pins.tcl : signal pins from the committed pin table
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set pin_table $::env(PIN_TABLE_PATH)

# ----------------------------------------------------------------------------
# Table rows as shapes in database units
# ----------------------------------------------------------------------------
set stream [open $pin_table]
set lines  [split [read $stream] "\n"]
close $stream

set header {name edge layer position_um width_um depth_um}
set pins {}
set header_seen 0
foreach line $lines {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
  set fields [split $line ","]
  if {!$header_seen} {
    if {$fields ne $header} {
      error "$pin_table: header is not [join $header ,]"
    }
    set header_seen 1
    continue
  }
  if {[llength $fields] != 6} {
    error "$pin_table: line not understood: $line"
  }
  lassign $fields name edge layer position width depth
  set position [expr {round($position * $dbu)}]
  set width    [expr {round($width * $dbu)}]
  set depth    [expr {round($depth * $dbu)}]
  if {$width % 2} {
    error "$pin_table: $name is an odd number of units wide, so its centre is not exact"
  }

  set half [expr {$width / 2}]
  switch $edge {
    west  { set box [list [$die xMin] [expr {[$die yMin] + $position - $half}] \
                          [expr {[$die xMin] + $depth}] [expr {[$die yMin] + $position + $half}]] }
    east  { set box [list [expr {[$die xMax] - $depth}] [expr {[$die yMin] + $position - $half}] \
                          [$die xMax] [expr {[$die yMin] + $position + $half}]] }
    south { set box [list [expr {[$die xMin] + $position - $half}] [$die yMin] \
                          [expr {[$die xMin] + $position + $half}] [expr {[$die yMin] + $depth}]] }
    north { set box [list [expr {[$die xMin] + $position - $half}] [expr {[$die yMax] - $depth}] \
                          [expr {[$die xMin] + $position + $half}] [$die yMax]] }
    default { error "$pin_table: $name has no known edge $edge" }
  }
  lappend pins [list $name $layer $box]
}
if {![llength $pins]} {
  error "$pin_table lists no pins"
}

# ----------------------------------------------------------------------------
# Place every pin, fixed
# ----------------------------------------------------------------------------
# place_pin rounds a centre that falls between two units, so a pin of odd
# depth (0.069 um on M6 and M7) comes out one unit deeper. Only that shape is
# drawn again at its table size; any other difference is left for the check.
set redrawn 0
foreach pin $pins {
  lassign $pin name layer box
  lassign $box x1 y1 x2 y2
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {($y1 + $y2) / 2.0 / $dbu}]] \
    -pin_size [list [expr {($x2 - $x1) / double($dbu)}] [expr {($y2 - $y1) / double($dbu)}]]

  set bpins [[$block findBTerm $name] getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} continue
  set bpin  [lindex $bpins 0]
  set shape [lindex [$bpin getBoxes] 0]
  set landed [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  set deeper {}
  if {$x1 == [$die xMin] || $x2 == [$die xMax]} {
    lappend deeper [list $x1 $y1 [expr {$x2 + 1}] $y2] [list [expr {$x1 - 1}] $y1 $x2 $y2]
  } else {
    lappend deeper [list $x1 $y1 $x2 [expr {$y2 + 1}]] [list $x1 [expr {$y1 - 1}] $x2 $y2]
  }
  if {$landed in $deeper} {
    set tech_layer [$shape getTechLayer]
    odb::dbBox_destroy $shape
    odb::dbBox_create $bpin $tech_layer $x1 $y1 $x2 $y2
    incr redrawn
  }
}

# ----------------------------------------------------------------------------
# Every pin where the table puts it, and no other signal pin
# ----------------------------------------------------------------------------
set faults {}
set listed {}
foreach pin $pins {
  lassign $pin name layer box
  dict set listed $name 1
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    lappend faults "$name of the table is no port of $design_top"
    continue
  }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
                        [$bpin getPlacementStatus]]
    }
  }
  set expected [list [concat $layer $box FIRM]]
  if {$shapes ne $expected} {
    lappend faults "$name landed at {$shapes}, the table has {$expected}"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $listed [$bterm getName]]} {
    lappend faults "[$bterm getName] has no row in the table"
  }
}

foreach fault [lrange $faults 0 19] {
  puts "pins: $fault"
}
if {[llength $faults]} {
  error "[llength $faults] pins not where $pin_table puts them"
}
puts "pins: [llength $pins] signal pins fixed at the positions of $pin_table, $redrawn redrawn to their depth"
