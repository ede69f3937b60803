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

puts "scan swap: $swapped flops replaced by scan flops"
