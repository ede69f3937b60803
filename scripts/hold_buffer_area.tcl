# ============================================================================
# hold_buffer_area.tcl : hold buffers as a share of cell area
# ============================================================================

# Hold repair names every buffer it inserts with the prefix below, so that
# prefix finds them whatever cell it chose. Port and slew buffers of the
# same cells carry other names and count as logic.
set hold_prefix hold

read_db $::env(INPUT_DB)
set block [ord::get_db_block]

set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  if {[string match DECAP* [$master getName]]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match ${hold_prefix}* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr hold_masters [$master getName]
  }
}
if {$cell_area == 0} {
  puts "hold buffers: FAIL: no standard cells in $::env(INPUT_DB)"
  exit 1
}

set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "standard cells %10.1f um2" $cell_area]
puts [format "hold buffers   %10.1f um2 (%d cells named %s*)" $hold_area $hold_count $hold_prefix]
if {$hold_count > 0} {
  dict for {name count} $hold_masters {
    puts [format "  %-24s %6d" $name $count]
  }
}
if {$share >= $::env(LIMIT_PCT)} {
  puts [format "hold buffers: FAIL: %.2f %% of standard-cell area, limit under %s %%" $share $::env(LIMIT_PCT)]
  exit 1
}
puts [format "hold buffers: PASS: %.2f %% of standard-cell area, limit under %s %%" $share $::env(LIMIT_PCT)]
