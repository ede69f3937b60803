# ============================================================================
# spare_image.tcl : picture of the spare islands over the layout
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_def $::env(INPUT_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Islands from the spare cell names
# ----------------------------------------------------------------------------
set islands {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> island]} {
    continue
  }
  set box [$inst getBBox]
  if {[dict exists $islands $island]} {
    lassign [dict get $islands $island] x0 y0 x1 y1
    dict set islands $island [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                                   [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } else {
    dict set islands $island [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  gui::highlight_inst [$inst getName] 3
}
if {[dict size $islands] == 0} {
  error "spare image: FAIL: no spare_ instances in $::env(INPUT_DEF)"
}

# Number of each island just above it, or below it at the top of the die
set top [[$block getDieArea] yMax]
dict for {island box} $islands {
  lassign $box x0 y0 x1 y1
  set y [expr {$y1 + 2.5 * $dbu < $top - 2.5 * $dbu ? $y1 / double($dbu) + 2.5 : $y0 / double($dbu) - 2.5}]
  gui::add_label [expr {($x0 + $x1) / 2.0 / $dbu}] $y $island center white 12
}
puts "spare image: [dict size $islands] islands"

# ----------------------------------------------------------------------------
# Picture of the whole die
# ----------------------------------------------------------------------------
# The labels and highlights exist only in the tool's window, so the script
# runs with it open but off screen, and the view must be fitted to the die
# before the picture is taken.
set die [$block getDieArea]
gui::fit
save_image -resolution 0.25 \
  -area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
              [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Clock false} \
  $::env(IMAGE)
