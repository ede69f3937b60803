# ============================================================================
# hold_buffer_area.tcl : hold buffers as a share of cell area
# ============================================================================

# Hold repair names every buffer it inserts with the prefix below, so that
# prefix finds them whatever cell it chose. Port and slew buffers of the
# same cells carry other names and count as logic. The spare cells, whose
# hold buffers serve a later metal-only change, are left out of the share
# and reported beside it.
set hold_prefix  hold
set spare_prefix spare_

# A small layout of tests/cases comes as DEF, with the kit's views.
if {[info exists ::env(INPUT_DEF)]} {
  set lef_dir $::env(PLATFORM_DIR)/lef
  foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
               fakeram_256x128.lef fakeregfile_128x64.lef} {
    read_lef $lef_dir/$lef
  }
  read_def $::env(INPUT_DEF)
  set source $::env(INPUT_DEF)
} else {
  read_db $::env(INPUT_DB)
  set source $::env(INPUT_DB)
}
set block [ord::get_db_block]

set cell_area 0.0
set spare_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  if {[string match DECAP* [$master getName]]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  if {[string match ${spare_prefix}* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match ${hold_prefix}* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr hold_masters [$master getName]
  }
}
if {$cell_area == 0} {
  puts "hold buffers: FAIL: no standard cells in $source"
  exit 1
}

set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "standard cells %10.1f um2, spares left out" $cell_area]
puts [format "spare cells    %10.1f um2 (hold buffers %.2f %% of the area with them)" $spare_area \
  [expr {100.0 * $hold_area / ($cell_area + $spare_area)}]]
puts [format "hold buffers   %10.1f um2 (%d cells named %s*)" $hold_area $hold_count $hold_prefix]
if {$hold_count > 0} {
  dict for {name count} $hold_masters {
    puts [format "  %-24s %6d" $name $count]
  }
}
set figure [format "%.2f %% of standard-cell area (%d %s of %.1f um2 in %.1f um2), limit under %s %%" \
  $share $hold_count [expr {$hold_count == 1 ? "buffer" : "buffers"}] $hold_area $cell_area $::env(LIMIT_PCT)]
if {$share >= $::env(LIMIT_PCT)} {
  puts "hold buffers: FAIL: $figure"
  exit 1
}
puts "hold buffers: PASS: $figure"
