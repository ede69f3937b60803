# ============================================================================
# place.tcl : global placement, scan chains and first repair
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
# First placement, then chains by the cells' places
# ----------------------------------------------------------------------------
# Spare islands stand fixed before the first placement, which then places
# the logic around them.
source $::env(FLOW_DIR)/spares.tcl
source $::env(FLOW_DIR)/stations.tcl

# The grid stage fixed every pin from the pin table, so the first placement
# pulls the port logic toward its pins rather than letting them float.
global_placement -density $place_density

source $::env(FLOW_DIR)/scan_stitch.tcl

# the lockup latches came after the grid and need their supplies
global_connect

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
