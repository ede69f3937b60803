# ============================================================================
# hold_margin.tcl : register-to-register hold slack against a reserve
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/settings_closure.tcl

read_db $::env(INPUT_DB)
source $::env(FLOW_DIR)/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Sign-off's extraction reads the clock nets slower than this one, which
# costs up to the allowance of hold slack, so the bound is the reserve plus
# the allowance.
set reserve_ps   [expr {double($::env(HOLD_RESERVE_PS))}]
set allowance_ps [expr {double($::env(EXTRACTION_ALLOWANCE_PS))}]
set bound_ps     [expr {$reserve_ps + $allowance_ps}]

set out [open $::env(OUT_FILE) w]
puts $out "corner\t$lib_corner"
puts $out "constraints\t[file tail $::env(SDC_FILE)]"
puts $out "bound_ps\t$bound_ps"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
if {[info exists ::env(SPEF_FILE)] && [file exists $::env(SPEF_FILE)]} {
  read_spef $::env(SPEF_FILE)
  puts $out "parasitics\t[file tail $::env(SPEF_FILE)]"
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef_file [file rootname $::env(OUT_FILE)].spef
  write_spef $spef_file
  read_spef $spef_file
  puts $out "parasitics\textracted"
}

# ----------------------------------------------------------------------------
# Endpoints below the bound
# ----------------------------------------------------------------------------
# A path counts when neither end is a port. Port paths keep their own
# budgets, which sign-off judges.
set paths [sta::find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $bound_ps]
set below 0
set rows {}
foreach path $paths {
  if {[[$path startpoint] is_top_level_port] || [[$path endpoint] is_top_level_port]} continue
  incr below
  lappend rows [format "%.2f\t%s\t%s" [expr {[$path slack] * 1e12}] \
    [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}

# worst register path, searched until one is found
set worst ""
foreach limit {20 50 200 1000} {
  foreach path [sta::find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $limit] {
    if {[[$path startpoint] is_top_level_port] || [[$path endpoint] is_top_level_port]} continue
    set slack [expr {[$path slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst ne ""} break
}
if {$worst eq ""} {
  error "hold margin: no register-to-register path found"
}

puts $out "register_paths_below\t$below"
puts $out [format "worst_register_ps\t%.2f" $worst]
foreach row [lsort -real -index 0 $rows] {
  puts $out "path\t$row"
}
close $out

puts [format "hold margin: worst register-to-register hold %.1f ps at %s (%s), %d paths below %.1f ps" \
  $worst $lib_corner [file tail $::env(SDC_FILE)] $below $bound_ps]
if {$below} {
  error "hold margin: $below register-to-register paths below $bound_ps ps"
}
