# ============================================================================
# macros.tcl : macro placement from the data flow
# ============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / 1000.0}]
set core_y0 [expr {[$core yMin] / 1000.0}]
set core_x1 [expr {[$core xMax] / 1000.0}]
set core_y1 [expr {[$core yMax] / 1000.0}]

# Macro pins are on M4, whose tracks and the rows meet every 2.16 um.
proc snap {value grid} {
  return [expr {round(floor($value / $grid + 1e-6)) * $grid}]
}

# The signal pins are 24 nm squares in one M4 column at the macro's edge.
# A via dropped from an M5 track that crosses the column reaches past the
# pins towards the macro's supply stripes and blockage, and breaks their
# spacing. The origin is moved so that the column lies midway between two
# M5 tracks, which leaves the vias on the track just outside the macro.
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$m5_grid getGridPatternX 0] m5_origin m5_count m5_step

proc on_pin_track {x master orientation} {
  global m5_origin m5_step
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} break
  }
  set box    [$mterm getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$orientation eq "MY"} {
    set centre [expr {[$master getWidth] - $centre}]
  }
  set column [expr {round($x * 1000) + $centre}]
  set column [expr {round(double($column - $m5_origin) / $m5_step - 0.5) * $m5_step + $m5_origin + $m5_step / 2}]
  return [expr {($column - $centre) / 1000.0}]
}

# ----------------------------------------------------------------------------
# Find the macros
# ----------------------------------------------------------------------------
set table0 {}
set table1 {}
set counts {}
set banks  {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name  [$inst getName]
  set plain [string map {\\ {}} $name]
  if {[regexp $lane_table0_pattern $plain -> index]} {
    dict set table0 $index $name
  } elseif {[regexp $lane_table1_pattern $plain -> index]} {
    dict set table1 $index $name
  } elseif {[regexp $lane_count_pattern $plain -> index]} {
    dict set counts $index $name
  } elseif {[regexp $bank_pattern $plain -> index]} {
    dict set banks $index $name
  } else {
    error "macro $name matches no placement pattern"
  }
}
set lanes [dict size $table0]
if {$lanes < 3 || $lanes > 4} {
  error "found $lanes lanes, the design has 3 or 4"
}
if {[dict size $table1] != $lanes || [dict size $counts] != $lanes || [dict size $banks] != 8} {
  error "expected T0, T1 and a count table per lane and 8 banks, found [dict size $table0] [dict size $table1] [dict size $counts] [dict size $banks]"
}

set table_master [[$block findInst [dict get $table0 0]] getMaster]
set table_width  [expr {[$table_master getWidth] / 1000.0}]
set table_height [expr {[$table_master getHeight] / 1000.0}]
set file_master  [[$block findInst [dict get $banks 0]] getMaster]
set file_width   [expr {[$file_master getWidth] / 1000.0}]
set file_height  [expr {[$file_master getHeight] / 1000.0}]

# ----------------------------------------------------------------------------
# South band: lanes side by side, tables facing their channel
# ----------------------------------------------------------------------------
# The channel takes what the lane pitch leaves beside the keep-outs, and
# never less than the planned width. The clock spine, if any, comes out of
# the lane pitch and stands between the two middle lanes, which puts it at
# the centre of the core and of the die.
if {$clock_spine > 0 && $lanes % 2} {
  error "a clock spine needs an even lane count, found $lanes lanes"
}
set lane_pitch [expr {($core_x1 - $core_x0 - 2 * $station_column - $clock_spine) / double($lanes)}]
set channel    [expr {$lane_pitch - 2 * $table_width - 2 * $macro_halo}]
set side_gap   $macro_halo
if {$channel < $lane_channel} {
  error "core too narrow for $lanes lanes: channel $channel um"
}
puts [format "lanes: pitch %.2f um, channel %.2f um, clock spine %.2f um" $lane_pitch $channel $clock_spine]

for {set lane 0} {$lane < $lanes} {incr lane} {
  set lane_x0 [expr {$core_x0 + $station_column + $lane * $lane_pitch + $side_gap}]
  if {$lane >= $lanes / 2} {
    set lane_x0 [expr {$lane_x0 + $clock_spine}]
  }
  set t0_x    [on_pin_track $lane_x0 $table_master MY]
  set t1_x    [on_pin_track [expr {$lane_x0 + $table_width + $channel}] $table_master R0]
  place_macro -macro_name [dict get $table0 $lane] -location [list $t0_x $core_y0] -orientation MY
  place_macro -macro_name [dict get $table1 $lane] -location [list $t1_x $core_y0] -orientation R0

  # count table at the north mouth of the channel
  set channel_x [expr {$t0_x + $table_width + ($t1_x - $t0_x - $table_width - $file_width) / 2.0}]
  set count_y   [snap [expr {$core_y0 + $table_height + $count_table_rise + 2.16 - 1e-3}] 2.16]
  place_macro -macro_name [dict get $counts $lane] \
    -location [list [on_pin_track $channel_x $file_master R0] $count_y] -orientation R0
}

# ----------------------------------------------------------------------------
# North band: banks in facing pairs along the north edge
# ----------------------------------------------------------------------------
set bank_y     [snap [expr {$core_y1 - $file_height}] 2.16]
set pair_pitch [expr {2 * $file_width + $bank_pair_channel + $bank_pair_gap}]

for {set pair 0} {$pair < 4} {incr pair} {
  set pair_x [expr {$core_x0 + $station_column + $bank_pair_gap + $pair * $pair_pitch}]
  set east_x [expr {$pair_x + $file_width + $bank_pair_channel}]
  place_macro -macro_name [dict get $banks [expr {2 * $pair}]] \
    -location [list [on_pin_track $pair_x $file_master MY] $bank_y] -orientation MY
  place_macro -macro_name [dict get $banks [expr {2 * $pair + 1}]] \
    -location [list [on_pin_track $east_x $file_master R0] $bank_y] -orientation R0
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
