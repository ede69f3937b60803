# ============================================================================
# views.tcl : hand-off views of the final layout, one session a corner
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl
source $::env(LAYOUT_HOOKS_FILE)
source $::env(FLOW_DIR)/port_figures.tcl
set out_dir $::env(STAGE_DIR)
set corner  [string tolower $::env(CORNER)]
set mode    $::env(MODE)
file mkdir $out_dir

# Only one corner's Liberty is loaded per session. With several corners in
# one session the fast model takes the slow clock-to-output, which hides
# hold misses at the chip level.
read_db $::env(INPUT_DB)
source $::env(FLOW_DIR)/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_VIEWS)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The platform's rules file holds one model, so every corner gets the same
# wire values and differs only in its cells. Extraction stops on a short or
# an open, so no view is written from a layout that is not clean. The shift
# session reads the SS parasitics back.
set spef_file $out_dir/$design_top.$corner.spef
if {$mode eq "func"} {
  rc_rules $platform_dir/rcx_patterns.rules
  define_process_corner -ext_model_index 0 $platform_dir/rcx_patterns.rules
  extract_parasitics
  write_spef $spef_file
}
read_spef $spef_file

report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
if {$mode eq "func"} {
  write_timing_model -library_name ${design_top}_$corner -cell_name $design_top \
    $out_dir/$design_top.$corner.lib
}

# ----------------------------------------------------------------------------
# Constraints as read, once a mode
# ----------------------------------------------------------------------------
set sdc_file $out_dir/$design_top.$mode.sdc
if {$corner eq "ss"} {
  write_sdc -digits 3 $sdc_file
  set stream [open $sdc_file]
  set text [read $stream]
  close $stream
  set stream [open $sdc_file w]
  puts $stream "# $design_top.$mode.sdc : mode $mode as the hand-off views were timed"
  puts $stream "# Written from the block's own constraints of the mode, which give the"
  puts $stream "# reason for every exception. Inputs have no driving cell."
  puts -nonewline $stream $text
  close $stream
}

# ----------------------------------------------------------------------------
# Outline for the check of the abstract
# ----------------------------------------------------------------------------
# The abstract keeps detail within the narrowest margin between core and
# die (abstract.tcl), and the check of the closed core reads it from here.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set edge_detail [tcl::mathfunc::min [expr {[$core xMin] - [$die xMin]}] [expr {[$die xMax] - [$core xMax]}] \
                                    [expr {[$core yMin] - [$die yMin]}] [expr {[$die yMax] - [$core yMax]}]]

# ----------------------------------------------------------------------------
# Port figures for the checks of the views
# ----------------------------------------------------------------------------
report_port_paths $out_dir/$design_top.$corner.$mode.paths.rpt
set figures $out_dir/$design_top.$corner.$mode.ports.tsv
write_port_figures $figures $sdc_file
set stream [open $figures a]
puts $stream [join [list outline [$die xMax] [$die yMax] [$core xMin] [$core yMin] [$core xMax] [$core yMax] \
  $edge_detail $dbu] \t]
puts $stream complete
close $stream
