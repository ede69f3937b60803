# ============================================================================
# slvt_share.tcl : share of cells in the SLVT flavour
# ============================================================================

# ASAP7 names the flavour in the cell suffix: _L (LVT), _R (RVT), _SL (SLVT).
read_db $::env(INPUT_DB)
set block [ord::get_db_block]

set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  if {[string match DECAP* [$master getName]]} continue
  if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
    puts "slvt share: FAIL: cell [$master getName] has no flavour suffix"
    exit 1
  }
  dict incr flavours $flavour
  incr total
}
if {$total == 0} {
  puts "slvt share: FAIL: no standard cells in $::env(INPUT_DB)"
  exit 1
}

dict for {flavour count} $flavours {
  puts [format "%-4s %7d cells %6.2f %%" $flavour $count [expr {100.0 * $count / $total}]]
}
set slvt  [expr {[dict exists $flavours SL] ? [dict get $flavours SL] : 0}]
set share [expr {100.0 * $slvt / $total}]
if {$share > $::env(LIMIT_PCT)} {
  puts [format "slvt share: FAIL: %.2f %% of %d cells, limit %s %%" $share $total $::env(LIMIT_PCT)]
  exit 1
}
puts [format "slvt share: PASS: %.2f %% of %d cells, limit %s %%" $share $total $::env(LIMIT_PCT)]
