# ============================================================================
# place_checks.tcl : placed design against constraints, macros and supplies
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl
set out_dir $::env(STAGE_DIR)
file mkdir $out_dir

read_db $::env(INPUT_DB)
source $::env(FLOW_DIR)/libraries.tcl
read_sdc $::env(SDC_FUNC)

set block    [ord::get_db_block]
set failures {}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
check_setup -verbose > $out_dir/check_setup.rpt

# The functional constraints bound these ports by set_max_delay alone: the
# asynchronous resets and the scan ports, whose data moves only in shift.
# The timer lists them as ports without delays, and their first loads (the
# synchronizer first stages and the chain-head SI pins) as unconstrained
# endpoints. Those are accepted here when every start point behind them is
# one of these ports. Every other entry fails.
set bounded_ports [get_ports {rst_n rst_reg_n scan_in* scan_out*}]
set bounded_names [lmap port $bounded_ports {get_full_name $port}]

set section ""
set accepted 0
set stream [open $out_dir/check_setup.rpt]
while {[gets $stream line] >= 0} {
  if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> section]} {
    continue
  }
  set item [string trim $line]
  if {$item eq "" || $section eq ""} continue

  if {[string match "input port* missing set_input_delay" $section]
      || [string match "output port* missing set_output_delay" $section]} {
    if {$item in $bounded_names} {
      incr accepted
    } else {
      lappend failures "port $item: $section"
    }
  } elseif {[string match "unconstrained endpoint*" $section]} {
    set pin [get_pins -quiet $item]
    if {$pin eq ""} {
      set pin [get_ports -quiet $item]
    }
    set starts [get_fanin -to $pin -startpoints_only]
    set foreign [lmap start $starts {
      set name [get_full_name $start]
      if {$name in $bounded_names} continue
      set name
    }]
    if {[llength $starts] && ![llength $foreign]} {
      incr accepted
    } else {
      lappend failures "unconstrained endpoint $item (from [lrange $foreign 0 2])"
    }
  } else {
    lappend failures "$section: $item"
  }
}
close $stream
puts "place check: $accepted entries bounded by set_max_delay alone accepted"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps $other_name"
    }
  }
  lappend macros [list $name $box]
}
puts "place check: [llength $macros] macros"

if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set open_pins 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set kind [$term getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr open_pins
      if {$open_pins <= 5} {
        lappend failures "supply pin [$inst getName]/[[$term getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
if {$open_pins > 5} {
  lappend failures "$open_pins supply pins in all are open"
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    lappend failures "power grid $net_name: $message"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
foreach failure $failures {
  puts "place check FAIL: $failure"
}
puts "place check: [llength $failures] failures"
if {[llength $failures]} {
  exit 1
}
