# ============================================================================
# synth.tcl : gatesyn synthesis of nene_dau to the SS corner
# ============================================================================
# Run by tools/tools.mk as: gatesyn tools/synth.tcl
# Inputs come from the environment: SYNTH_TOP, SYNTH_FILES, SYNTH_PARAMETERS,
# SYNTH_SDC, SYNTH_DIR and THREADS.

set top        $::env(SYNTH_TOP)
set out_dir    $::env(SYNTH_DIR)
set platform   $::env(PLATFORM_DIR)
set lib_dir    $platform/lib/NLDM
file mkdir $out_dir

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# LVT carries the design. The macros come last because the first file sets
# the time unit (ps), and theirs is ns.
foreach group {AO INVBUF OA SIMPLE} {
  read_liberty [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_2*.lib.gz]
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_128x64.lef

# Fractional drive cells are barred as in the platform. DFFHQx4 has no scan
# twin, and scan flops and asynchronous flops are placed only by the flow.
# Of the clock gates only ICGx2 stays free, for the gates inferred below.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICGx1_* ICGx2p* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
              DFFHQx4* DFFASR*}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set_design_rules -same_polarity
set_register_policy keep
set_tie_cells -per_port
set_keep_registers

# Enables of 16 bits or more become clock gates, which takes the hold
# multiplexers off the crossbar queue entries, stash entries and page
# counters. The stash gates behind a lane gate take table read data on their
# enables in the same cycle, so the clock report counts them as capture points.
set_clock_gating -cells ICGx2_ASAP7_75t_L -min_bits 16

set parameters {}
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $parameter
}
read_rtl -top $top {*}$parameters {*}$::env(SYNTH_FILES)
link_design $top

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
synthesize -effort medium -stages $out_dir/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_netlist $out_dir/$top.v
write_register_record $out_dir/$top.registers.txt

# the equivalence check reads the inferred gates as enables from these
write_hints $out_dir/hints

report_results
report_results > $out_dir/$top.synth.rpt
report_cell_usage -flat > $out_dir/$top.cells.rpt
report_checks -path_count 20 > $out_dir/$top.timing.rpt
report_estimate -path_count 4 > $out_dir/$top.estimate.rpt
