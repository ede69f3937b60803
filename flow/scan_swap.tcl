# ============================================================================
# scan_swap.tcl : replace plain flops by their scan twins
# ============================================================================

set block       [ord::get_db_block]
set db          [ord::get_db]
set scan_enable [$block findNet scan_en]
set swapped     0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_flop_map $master_name]} continue

  # record the connections, then rebuild the cell under the same name
  set name [$inst getName]
  set nets {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL"} {
      dict set nets [[$term getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $scan_flop_map $master_name]] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Synthesis ties the test enable of the clock gates that it infers low.
# Every gate must open in shift, so each takes scan_en as the RTL's do.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_pin [$inst findITerm SE]
  set tie_net  [$test_pin getNet]
  if {$tie_net eq $scan_enable} continue
  $test_pin disconnect
  $test_pin connect $scan_enable
  incr gates
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
}

puts "scan swap: $swapped flops replaced by scan flops, $gates clock gates opened by scan_en"
