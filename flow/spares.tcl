# ============================================================================
# spares.tcl : spare cell islands, fixed before the first placement
# ============================================================================

set spare_block [ord::get_db_block]
set spare_db    [ord::get_db]
set spare_dbu   [$spare_block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Island sites from the table
# ----------------------------------------------------------------------------
set spare_sites {}
set table [open $::env(SPARE_TABLE_PATH)]
foreach line [split [read $table] "\n"] {
  if {$line eq "" || [string match "#*" $line] || [string match "island,*" $line]} continue
  lassign [split $line ","] number x y zone
  if {![string is double -strict $x] || ![string is double -strict $y]} {
    error "spares: unreadable table line '$line'"
  }
  lappend spare_sites [list $number [expr {round($x * $spare_dbu)}] [expr {round($y * $spare_dbu)}] $zone]
}
close $table
if {![llength $spare_sites]} {
  error "spares: no island in $::env(SPARE_TABLE_PATH)"
}

# ----------------------------------------------------------------------------
# Free row spans
# ----------------------------------------------------------------------------
# Rows are already cut around the macros and their halos. Taps and end caps
# are the only fixed cells in them at this point, and every placed spare is
# added to the row it takes.
set spare_rows {}
foreach row [$spare_block getRows] {
  set box [$row getBBox]
  lappend spare_rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
    [[$row getSite] getWidth]]
}
set row_taken [dict create]
foreach inst [$spare_block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set index 0
  foreach entry $spare_rows {
    lassign $entry row x0 y0 x1 y1
    if {[$box yMin] < $y1 && [$box yMax] > $y0 && [$box xMin] < $x1 && [$box xMax] > $x0} {
      dict lappend row_taken $index [list [$box xMin] [$box xMax]]
    }
    incr index
  }
}

# lowest-cost legal place for a cell of the given width near a target
proc spare_spot {width target_x target_y} {
  global spare_rows row_taken spare_dbu
  set best {}
  set reach [expr {12 * $spare_dbu}]
  set index -1
  foreach entry $spare_rows {
    incr index
    lassign $entry row x0 y0 x1 y1 site
    set row_y [expr {($y0 + $y1) / 2}]
    if {abs($row_y - $target_y) > $reach} continue
    if {$x1 - $x0 < $width} continue
    set taken [lsort -integer -index 0 [expr {[dict exists $row_taken $index] ? [dict get $row_taken $index] : {}}]]
    set start $x0
    foreach span [concat $taken [list [list $x1 $x1]]] {
      lassign $span span_start span_end
      if {$span_start - $start >= $width} {
        set x [expr {$target_x - $width / 2}]
        set x [expr {$x0 + round(($x - $x0) / double($site)) * $site}]
        while {$x < $start} { incr x $site }
        while {$x + $width > $span_start} { incr x -$site }
        if {$x >= $start} {
          set cost [expr {abs($x + $width / 2 - $target_x) + abs($row_y - $target_y)}]
          if {![llength $best] || $cost < [lindex $best 0]} {
            set best [list $cost $index $x $y0 [$row getOrient]]
          }
        }
      }
      set start [expr {max($start, $span_end)}]
    }
  }
  if {![llength $best]} {
    error "spares: no free row span near ([expr {$target_x / $spare_dbu}], [expr {$target_y / $spare_dbu}])"
  }
  return $best
}

# ----------------------------------------------------------------------------
# Islands
# ----------------------------------------------------------------------------
# Inputs are tied in their island: NAND and OAI inputs high, all others low.
# Flops take the scan enable and the free core clock like any other flop, and
# the scan stitch gives them their chain places.
set scan_enable_net [$spare_block findNet scan_en]
set core_clock_net  [[$spare_block findBTerm clk] getNet]
if {$scan_enable_net eq "NULL" || $core_clock_net eq "NULL"} {
  error "spares: scan_en or clk has no net"
}

set spare_count 0
set spare_area  0.0
set worst_shift 0.0
foreach site $spare_sites {
  lassign $site number target_x target_y zone
  set low  [odb::dbNet_create $spare_block "spare_${number}_low"]
  set high [odb::dbNet_create $spare_block "spare_${number}_high"]
  foreach entry $spare_island {
    lassign $entry name master_name
    set master [$spare_db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no cell $master_name"
    }
    set inst [odb::dbInst_create $spare_block $master "spare_${number}_$name"]
    lassign [spare_spot [$master getWidth] $target_x $target_y] cost index x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend row_taken $index [list $x [expr {$x + [$master getWidth]}]]
    set worst_shift [expr {max($worst_shift, $cost / double($spare_dbu))}]

    regexp {^([a-z]+)} $name -> kind
    foreach term [$inst getITerms] {
      if {[$term getSigType] in {POWER GROUND}} continue
      set pin [[$term getMTerm] getName]
      if {[$term isOutputSignal]} {
        if {$kind eq "tielo"} { $term connect $low }
        if {$kind eq "tiehi"} { $term connect $high }
        continue
      }
      if {$kind eq "flop"} {
        switch $pin {
          D   { $term connect $low }
          SE  { $term connect $scan_enable_net }
          CLK { $term connect $core_clock_net }
        }
        continue
      }
      $term connect [expr {$kind in {nand oai} ? $high : $low}]
    }

    # The tree builder and the scan stitch must connect the flops, so only
    # the other spares are kept out of every repair here.
    if {$kind ne "flop"} {
      $inst setDoNotTouch 1
    }
    incr spare_count
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($spare_dbu * $spare_dbu)}]
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
}
puts [format "spares: %d islands, %d cells, %.1f um2, farthest cell %.1f um from its site" \
  [llength $spare_sites] $spare_count $spare_area $worst_shift]
