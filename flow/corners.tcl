# ============================================================================
# corners.tcl : SS and FF timing views for repair after the tree
# ============================================================================

set lib_dir $platform_dir/lib/NLDM

define_corners ss ff

foreach {corner suffix} {ss SS ff FF} {
  foreach flavour $vt_flavours {
    set vt [dict get $vt_library $flavour]
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_2*.lib.gz]
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
  }

  # The macros have one typical view, which serves both corners under the
  # derates of the constraints.
  read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
  read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
}

# M8 and M9 carry only power here, and the platform gives them no values.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

if {"SL" in $vt_flavours} {
  set_dont_use $slvt_dont_use
}

set_thread_count $thread_count
