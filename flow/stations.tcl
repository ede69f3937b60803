# ============================================================================
# stations.tcl : pass-through stations held at their edges
# ============================================================================

# Each station's flops and clock gate go in a region along its own edge, the
# west station beside the pt_in pins and the east station beside pt_out.
# Left free, the placer spreads both stations over the die between the two
# edges, which puts the port wires into the port budgets and gives the west
# gate a clock tree that spans the die and so an early clock. The wire
# between the stations then takes a whole cycle.
if {[info exists station_fence] && $station_fence > 0} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set units [expr {[$block getDbUnitsPerMicron]}]
  set width [expr {round($station_fence * $units)}]
  set prefix [expr {[llength [get_cells -quiet u_dau.*]] ? "u_dau." : ""}]

  foreach {station x0 x1} [list \
      u_pass_west [$core xMin] [expr {[$core xMin] + $width}] \
      u_pass_east [expr {[$core xMax] - $width}] [$core xMax]] {
    set region [odb::dbRegion_create $block ${station}_fence]
    odb::dbBox_create $region $x0 [$core yMin] $x1 [$core yMax]
    set group [odb::dbGroup_create $region ${station}_cells]
    set count 0
    foreach inst [$block getInsts] {
      if {[string match "${prefix}${station}.*" [$inst getName]]} {
        $group addInst $inst
        incr count
      }
    }
    if {$count == 0} {
      error "stations: no cells of ${prefix}${station}"
    }
    puts [format "stations: %s, %d cells in x %.3f to %.3f um" $station $count \
      [expr {$x0 / double($units)}] [expr {$x1 / double($units)}]]
  }
}
