# ============================================================================
# libraries.tcl : one corner's timing views and parasitic estimates
# ============================================================================

set lib_dir    $platform_dir/lib/NLDM
set lib_corner [expr {[info exists ::env(CORNER)] ? [string toupper $::env(CORNER)] : "SS"}]

foreach flavour $vt_flavours {
  set vt [dict get $vt_library $flavour]
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${lib_corner}_nldm_2*.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${lib_corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
if {"SL" in $vt_flavours} {
  set_dont_use $slvt_dont_use
}

# M8 and M9 carry only power here, and the platform gives them no values.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

set_thread_count $thread_count
