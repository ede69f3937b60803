# ============================================================================
# hold_split.tcl : every hold buffer with the endpoint it serves
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl
source $::env(LAYOUT_HOOKS_FILE)
source $::env(FLOW_DIR)/settings_closure.tcl

read_db $::env(INPUT_DB)
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  rc_rules $platform_dir/rcx_patterns.rules
  extract_for_timing
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

# The scan steps and the reset and scan_in ports are timed as repair saw them.
source $::env(FLOW_DIR)/shift_holds.tcl

# ----------------------------------------------------------------------------
# Endpoint slacks at SS and FF
# ----------------------------------------------------------------------------
# One line per endpoint, its worst hold slack at the corner, in ps
proc endpoint_slacks {corner} {
  set file $::env(OUT_FILE).$corner
  report_checks -path_delay min -corner $corner -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 200 -format end > $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  set slacks {}
  foreach line [split $text "\n"] {
    if {[llength $line] == 6 && [string is double -strict [lindex $line 4]]} {
      dict set slacks [string map {\\ ""} [lindex $line 0]] [lindex $line 4]
    }
  }
  return $slacks
}

# ----------------------------------------------------------------------------
# Loads of each hold buffer
# ----------------------------------------------------------------------------
proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}

proc output_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

# endpoints reached from a net through hold buffers and up to depth gates
proc endpoints {net depth} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst   [$term getInst]
    set master [$inst getMaster]
    set name   [$master getName]
    set pin    [[$term getMTerm] getName]
    if {[is_hold $inst]} {
      set found [concat $found [endpoints [[output_term $inst] getNet] $depth]]
    } elseif {[$master isBlock]} {
      lappend found [list macro "[$inst getName]/$pin"]
    } elseif {[string match SDF* $name] || [string match DFF* $name] || [string match DLL* $name]
              || [string match ICG* $name]} {
      lappend found [list $pin "[$inst getName]/$pin"]
    } elseif {$depth > 0} {
      set output [output_term $inst]
      if {$output ne "" && [$output getNet] ne "NULL"} {
        set found [concat $found [endpoints [$output getNet] [expr {$depth - 1}]]]
      }
    } else {
      lappend found [list logic "[$inst getName]/$pin"]
    }
  }
  return $found
}

# first cell ahead of a chain of hold buffers
proc chain_source {inst} {
  while {1} {
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        set net [$term getNet]
      }
    }
    foreach bterm [$net getBTerms] {
      return "port"
    }
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {![is_hold $driver]} {
      set name [[$driver getMaster] getName]
      if {[string match input* [$driver getName]]} {
        return "port"
      } elseif {[string match SDF* $name] || [string match DFF* $name] || [string match DLL* $name]} {
        return "flop"
      } elseif {[[$driver getMaster] isBlock]} {
        return "macro"
      }
      return "logic"
    }
    set inst $driver
  }
}

set slack_ss [endpoint_slacks ss]
set slack_ff [endpoint_slacks ff]

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
set out [open $::env(OUT_FILE) w]
puts $out [join {buffer cell area_um2 source kinds endpoint slack_ss slack_ff} "\t"]
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  set reached [endpoints [[output_term $inst] getNet] 3]
  set kinds [lsort -unique [lmap entry $reached { lindex $entry 0 }]]

  # the endpoint of least FF slack stands for the buffer
  set worst ""
  set worst_ff 1e9
  set worst_ss 1e9
  foreach entry $reached {
    set pin [string map {\\ ""} [lindex $entry 1]]
    set ff [expr {[dict exists $slack_ff $pin] ? [dict get $slack_ff $pin] : 1e9}]
    set ss [expr {[dict exists $slack_ss $pin] ? [dict get $slack_ss $pin] : 1e9}]
    if {$worst eq "" || min($ff, $ss) < min($worst_ff, $worst_ss)} {
      set worst $pin
      set worst_ff $ff
      set worst_ss $ss
    }
  }
  puts $out [join [list [$inst getName] [$master getName] [format %.4f $area] [chain_source $inst] \
    [join $kinds ,] $worst $worst_ss $worst_ff] "\t"]
}
close $out
puts "hold split: wrote $::env(OUT_FILE)"
