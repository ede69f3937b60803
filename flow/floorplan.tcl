# ============================================================================
# floorplan.tcl : outline, scan flops, macros, rows and taps
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl
set out_dir $::env(STAGE_DIR)
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeregfile_128x64.lef
source $::env(FLOW_DIR)/libraries.tcl

read_verilog $::env(NETLIST)
link_design $design_top
read_sdc $::env(SDC_FUNC)

source $::env(FLOW_DIR)/scan_swap.tcl

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The core holds cells, taps and macros at the target utilization, with
# the width 1.4 times the height. Taps are estimated from the row count.
set cell_area  0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set tap_area 0.0
for {set pass 0} {$pass < 3} {incr pass} {
  set core_area   [expr {($cell_area + $macro_area + $tap_area) / $target_utilization}]
  set core_height [expr {round(sqrt($core_area / $aspect_ratio) / $height_grid) * $height_grid}]
  set core_width  [expr {round($core_height * $aspect_ratio / $site_width) * $site_width}]
  set rows        [expr {round($core_height / $row_height)}]
  set tap_area    [expr {$rows * ($core_width / $tap_distance + 2) * 0.108 * $row_height}]
}

# A speed grade that takes the tile slot of another cell keeps that cell's
# core, and so its die, whatever its own netlist holds.
if {[info exists fixed_core]} {
  lassign $fixed_core core_width core_height
  puts [format "outline: core fixed at %.3f x %.3f um by the configuration" $core_width $core_height]
}

# The die is the outline that the tile row pitch fixes: exactly
# aspect_ratio to 1, on the height grid, which puts its width on the
# site grid. The core keeps core_margin to the south and north edges and
# aspect_ratio times that to the west and east, so that it is aspect_ratio
# to 1 as well.
set die_height [expr {$core_height + 2 * $core_margin}]
set die_width  [expr {round($die_height * $aspect_ratio / $site_width) * $site_width}]
set margin_x   [expr {($die_width - $core_width) / 2.0}]
if {abs($die_width / $die_height - $aspect_ratio) > 1e-6} {
  error [format "outline: die %.3f x %.3f um is not %.1f:1" $die_width $die_height $aspect_ratio]
}
if {abs(round($margin_x / $site_width) * $site_width - $margin_x) > 1e-6} {
  error [format "outline: west margin %.4f um is off the site grid" $margin_x]
}
puts [format "outline: cells %.1f um2, macros %.1f um2, taps %.1f um2" $cell_area $macro_area $tap_area]
puts [format "outline: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $core_margin [expr {$margin_x + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macros, keep-outs and taps
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/macros.tcl

tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------
report_design_area
write_db  $out_dir/$design_top.odb
write_def $out_dir/$design_top.def
