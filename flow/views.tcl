# ============================================================================
# views.tcl : hand-off views of the final layout, one corner
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl
set out_dir $::env(STAGE_DIR)
set corner  [string tolower $::env(CORNER)]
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
# an open, so no view is written from a layout that is not clean.
set_extraction_rules_file $platform_dir/rcx_patterns.rules
define_process_corner -ext_model_index 0 $platform_dir/rcx_patterns.rules
extract_parasitics
write_spef $out_dir/$design_top.$corner.spef
read_spef $out_dir/$design_top.$corner.spef

report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
write_timing_model -library_name ${design_top}_$corner -cell_name $design_top \
  $out_dir/$design_top.$corner.lib

# ----------------------------------------------------------------------------
# Abstract and constraints, once
# ----------------------------------------------------------------------------
# M1 to M8 are closed over the core and M9 keeps its supply straps. Only the
# band between core and die keeps its shapes, the pins and their wires.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_factor 10 -edge_detail $core_margin $out_dir/$design_top.lef
  write_sdc -digits 3 $out_dir/$design_top.sdc
}
