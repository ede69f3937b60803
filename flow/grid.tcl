# ============================================================================
# grid.tcl : power grid and signal pins
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl
set out_dir $::env(STAGE_DIR)
file mkdir $out_dir

read_db $::env(INPUT_DB)
source $::env(FLOW_DIR)/libraries.tcl
read_sdc $::env(SDC_FUNC)

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid: M1 and M2 rails, M5, M8 and M9 straps, pins on M9
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Default via arrays break the cut spacing between M6 and M7, and between M8
# and M9, so their cut pitch is set.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Macro grid: M5 straps across the M4 supply pins
# ----------------------------------------------------------------------------
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch $macro_masters [$master getName]] < 0} {
    lappend macro_masters [$master getName]
  }
}

define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
  -halo {0 0 0 0}
add_pdn_stripe -grid macros -layer M5 -width $m5_width -pitch $m5_pitch -offset $m5_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.34 0.08}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Signal pins, before the first placement sees them
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/pins.tcl

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------
write_db  $out_dir/$design_top.odb
write_def $out_dir/$design_top.def
