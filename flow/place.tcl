# ============================================================================
# place.tcl : global placement, scan chains, pins and first repair
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl
set out_dir $::env(STAGE_DIR)
file mkdir $out_dir

read_db $::env(INPUT_DB)
source $::env(FLOW_DIR)/libraries.tcl
read_sdc $::env(SDC_FUNC)

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASR*}

# Every port keeps its own buffer through all later repairs, as sign-off
# asks of each port that switches.
set_opt_config -keep_port_buffers 1

# ----------------------------------------------------------------------------
# First placement, then chains and pins by the cells' places
# ----------------------------------------------------------------------------
global_placement -skip_io -density $place_density

source $::env(FLOW_DIR)/scan_stitch.tcl

# the lockup latches came after the grid and need their supplies
global_connect

# The clock enters at the centre of the south edge, under the middle of the
# tree. With four lanes the clock spine keeps rows there.
set die      [[ord::get_db_block] getDieArea]
set dbu      [[ord::get_db_block] getDbUnitsPerMicron]
set clock_layer [[ord::get_db_tech] findLayer [lindex $vertical_layers 0]]
place_pin -pin_name $clock_pin -layer [$clock_layer getName] -force_to_die_boundary \
  -location [list [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}] [expr {[$die yMin] / double($dbu)}]] \
  -pin_size [list [expr {[$clock_layer getWidth] / double($dbu)}] 0.4]

set_io_pin_constraint -pin_names [get_ports $west_pins]  -region left:*
set_io_pin_constraint -pin_names [get_ports $north_pins] -region top:*
set_io_pin_constraint -pin_names [get_ports $south_pins] -region bottom:*
place_pins -hor_layers $horizontal_layers -ver_layers $vertical_layers

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -incremental -density $place_density

estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Reports at SS, ideal clocks
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 > $out_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
report_cell_usage > $out_dir/cells.rpt
check_setup -verbose > $out_dir/check_setup.rpt

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------
write_db  $out_dir/$design_top.odb
write_def $out_dir/$design_top.def
write_verilog $out_dir/$design_top.v
