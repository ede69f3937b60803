# ============================================================================
# macro_holds.tcl : own hold margin at the macro inputs
# ============================================================================
# Sourced after shift_holds.tcl in every repair session, and undone by
# release_macro_holds before its reports. Repair keeps its margin at the
# SDC's hold uncertainty everywhere but at the macro inputs, whose hold of
# 50 ps rests on a typical view only. Their clock pins carry that
# uncertainty plus macro_hold_margin, so the reserve of the specification
# stays with them. A pin uncertainty replaces that of its clock.
set macro_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name=~fake*"] \
  -filter "is_clock==1"]
if {![llength $macro_clock_pins]} {
  error "macro holds: no macro clock pin found"
}

set sdc_handle [open $::env(SDC_FUNC)]
set sdc_text   [read $sdc_handle]
close $sdc_handle
if {![regexp -line {^set_clock_uncertainty\s+-hold\s+(\S+)} $sdc_text -> hold_uncertainty]} {
  error "macro holds: no hold uncertainty in $::env(SDC_FUNC)"
}
set_clock_uncertainty -hold [expr {$hold_uncertainty + $macro_hold_margin}] $macro_clock_pins

proc release_macro_holds {} {
  global macro_clock_pins hold_uncertainty
  set_clock_uncertainty -hold $hold_uncertainty $macro_clock_pins
}
