# ============================================================================
# utilization.tcl : cells, taps and macros over the core
# ============================================================================

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1.0e6}]
if {$core_area <= 0} {
  puts "utilization: FAIL: the database has no core area"
  exit 1
}

# ----------------------------------------------------------------------------
# Areas by class
# ----------------------------------------------------------------------------
# Filler and decap cells fill what is left and do not count.
set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  set type [$master getType]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {$type eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {$type eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
    continue
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
if {$cell_count == 0 || $macro_area == 0} {
  puts "utilization: FAIL: no standard cells or no macros in $::env(INPUT_DB)"
  exit 1
}

set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
puts [format "core          %10.1f um2 (%.3f x %.3f um)" $core_area [expr {[$core dx] / 1000.0}] [expr {[$core dy] / 1000.0}]]
puts [format "cells         %10.1f um2 (%d)" $cell_area $cell_count]
puts [format "taps          %10.1f um2" $tap_area]
puts [format "macros        %10.1f um2" $macro_area]
puts [format "utilization   %10.2f %%" $utilization]

# ----------------------------------------------------------------------------
# Starting utilization, judged at the floorplan only
# ----------------------------------------------------------------------------
if {[info exists ::env(TARGET_PCT)]} {
  set miss [expr {abs($utilization - $::env(TARGET_PCT))}]
  if {$miss > $::env(TOLERANCE_PCT)} {
    puts [format "utilization: FAIL: %.2f %% is %.2f points from the %s %% target" $utilization $miss $::env(TARGET_PCT)]
    exit 1
  }
  puts [format "utilization: PASS: %.2f %% against a target of %s %% +- %s" $utilization $::env(TARGET_PCT) $::env(TOLERANCE_PCT)]
} else {
  puts [format "utilization: %.2f %% (no limit at this stage)" $utilization]
}
