# ============================================================================
# abstract.tcl : block abstract with a clear channel to every pin
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl
source $::env(LAYOUT_HOOKS_FILE)
set out_dir $::env(STAGE_DIR)
set work_dir $out_dir/abstract
file mkdir $work_dir

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set digits [expr {int(ceil(log10($dbu)))}]

# ----------------------------------------------------------------------------
# Detail band along the die edges
# ----------------------------------------------------------------------------
# M1 to M8 are closed over the core and M9 keeps its supply straps. The
# abstract keeps detail only within one distance of every die edge, so the
# narrowest margin between core and die is taken. A wider one would leave
# rows of the core in detail along the other edges.
set margins [list [expr {[$core xMin] - [$die xMin]}] [expr {[$die xMax] - [$core xMax]}] \
                  [expr {[$core yMin] - [$die yMin]}] [expr {[$die yMax] - [$core yMax]}]]
set edge_detail [tcl::mathfunc::min {*}$margins]
set edge_um     [expr {$edge_detail / double($dbu)}]

# ----------------------------------------------------------------------------
# Signal pins and the edge each one touches
# ----------------------------------------------------------------------------
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lassign $rect x1 y1 x2 y2
      set edges {}
      if {$x1 == [$die xMin]} { lappend edges west }
      if {$x2 == [$die xMax]} { lappend edges east }
      if {$y1 == [$die yMin]} { lappend edges south }
      if {$y2 == [$die yMax]} { lappend edges north }
      if {[llength $edges] != 1} {
        error "abstract: pin [$bterm getName] touches [llength $edges] die edges"
      }
      set depth [expr {[lindex $edges 0] in {west east} ? $x2 - $x1 : $y2 - $y1}]
      if {$depth > $edge_detail} {
        error "abstract: pin [$bterm getName] reaches [expr {$depth / double($dbu)}] um into the die,\
               beyond the $edge_um um margin"
      }
      lappend pins [list [$bterm getName] [[$box getTechLayer] getName] $rect [lindex $edges 0]]
    }
  }
}

# ----------------------------------------------------------------------------
# Abstract closed over the block, and the metal it covers
# ----------------------------------------------------------------------------
# The closed abstract grows every shape so that neighbours merge. The second
# one holds the shapes as drawn, from which the channels are filled again.
puts [format "abstract: margins %s um, detail within %.3f um of the edge" \
  [lmap margin $margins {format %.3f [expr {$margin / double($dbu)}]}] $edge_um]
abstract_lef 10 $edge_um $work_dir/$design_top.closed.lef
abstract_lef 0 $edge_um $work_dir/$design_top.drawn.lef

# read_obstructions PATH: {head layers shapes tail}, shapes by layer in
# database units
proc read_obstructions {path} {
  set stream [open $path]
  set lines [split [read -nonewline $stream] \n]
  close $stream
  set start [lsearch -regexp $lines {^\s*OBS\s*$}]
  if {$start < 0} {
    error "abstract: $path has no OBS section"
  }
  set end [lsearch -start $start -regexp $lines {^\s*END\s*$}]
  if {$end < 0} {
    error "abstract: the OBS section of $path has no END"
  }
  set layers {}
  set shapes [dict create]
  set layer ""
  foreach line [lrange $lines [expr {$start + 1}] [expr {$end - 1}]] {
    set words [string map {; " "} $line]
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $words -> name]} {
      set layer $name
      if {$layer ni $layers} {
        lappend layers $layer
        dict set shapes $layer {}
      }
    } elseif {[llength $words] == 5 && [lindex $words 0] eq "RECT" && $layer ne ""} {
      dict lappend shapes $layer [lmap value [lrange $words 1 end] {expr {round($value * $::dbu)}}]
    } else {
      error "abstract: $path: obstruction not understood: [string trim $line]"
    }
  }
  return [list [lrange $lines 0 $start] $layers $shapes [lrange $lines $end end]]
}

proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc touches {a b} {
  expr {[lindex $a 0] <= [lindex $b 2] && [lindex $b 0] <= [lindex $a 2] &&
        [lindex $a 1] <= [lindex $b 3] && [lindex $b 1] <= [lindex $a 3]}
}

# subtract RECT HOLE: the parts of RECT outside HOLE, at most four
proc subtract {rect hole} {
  if {![overlaps $rect $hole]} {
    return [list $rect]
  }
  lassign $rect x1 y1 x2 y2
  lassign $hole hx1 hy1 hx2 hy2
  set parts {}
  if {$x1 < $hx1} { lappend parts [list $x1 $y1 $hx1 $y2] }
  if {$hx2 < $x2} { lappend parts [list $hx2 $y1 $x2 $y2] }
  set left  [expr {max($x1, $hx1)}]
  set right [expr {min($x2, $hx2)}]
  if {$y1 < $hy1} { lappend parts [list $left $y1 $right $hy1] }
  if {$hy2 < $y2} { lappend parts [list $left $hy2 $right $y2] }
  return $parts
}

lassign [read_obstructions $work_dir/$design_top.closed.lef] head layers closed tail
lassign [read_obstructions $work_dir/$design_top.drawn.lef] - - drawn -

# ----------------------------------------------------------------------------
# Channels from the die edge to each pin
# ----------------------------------------------------------------------------
# The technology measures an obstruction at its drawn width (USEMINSPACING
# OBS OFF), so a wire beside the grown obstruction needs the layer's
# wide-metal spacing, not the minimum. The channel is that wide on each side
# of the pin, and it runs on past the pin's inner end by the end-of-line
# keepout of M4 to M7, which a wire that stops on the pin must keep clear.
set channel_reach [expr {round(0.048 * $dbu)}]

set tech [ord::get_db_tech]
set channels [dict create]
set minimum  [dict create]
set sides    [dict create]
foreach pin $pins {
  lassign $pin name layer_name rect edge
  lassign $rect x1 y1 x2 y2
  set layer   [$tech findLayer $layer_name]
  set side    [$layer findV55Spacing [$die dx] [$die dx]]
  set spacing [$layer getSpacing]
  dict set sides [format %.3f [expr {$side / double($dbu)}]] 1
  switch $edge {
    west  { set wide [list [$die xMin] [expr {$y1 - $side}] [expr {$x2 + $channel_reach}] [expr {$y2 + $side}]]
            set least [list [$die xMin] [expr {$y1 - $spacing}] $x2 [expr {$y2 + $spacing}]] }
    east  { set wide [list [expr {$x1 - $channel_reach}] [expr {$y1 - $side}] [$die xMax] [expr {$y2 + $side}]]
            set least [list $x1 [expr {$y1 - $spacing}] [$die xMax] [expr {$y2 + $spacing}]] }
    south { set wide [list [expr {$x1 - $side}] [$die yMin] [expr {$x2 + $side}] [expr {$y2 + $channel_reach}]]
            set least [list [expr {$x1 - $spacing}] [$die yMin] [expr {$x2 + $spacing}] $y2] }
    north { set wide [list [expr {$x1 - $side}] [expr {$y1 - $channel_reach}] [expr {$x2 + $side}] [$die yMax]]
            set least [list [expr {$x1 - $spacing}] $y1 [expr {$x2 + $spacing}] [$die yMax]] }
  }
  dict lappend channels $layer_name [list $name $rect $wide]
  dict set minimum $name [list $layer_name $least]
}

# ----------------------------------------------------------------------------
# Obstructions cut back, and the other nets' metal put back
# ----------------------------------------------------------------------------
# Inside the channels the obstruction is the drawn metal of the other nets.
# Metal that touches a pin is that pin's own and stays open in its own
# channel, and the pins themselves are known to the router.
set kept 0
dict for {layer_name layer_channels} $channels {
  set parts [dict get $closed $layer_name]
  foreach channel $layer_channels {
    set wide [lindex $channel 2]
    set next {}
    foreach part $parts {
      lappend next {*}[subtract $part $wide]
    }
    set parts $next
  }

  set refill [dict create]
  foreach metal [dict get $drawn $layer_name] {
    set crossed {}
    set owners {}
    foreach channel $layer_channels {
      lassign $channel name rect wide
      if {[overlaps $metal $wide]} { lappend crossed $wide }
      if {[touches $metal $rect]} { lappend owners $wide }
    }
    foreach wide $crossed {
      lassign $metal x1 y1 x2 y2
      lassign $wide cx1 cy1 cx2 cy2
      set pieces [list [list [expr {max($x1, $cx1)}] [expr {max($y1, $cy1)}] \
                             [expr {min($x2, $cx2)}] [expr {min($y2, $cy2)}]]]
      foreach own $owners {
        set pieces [concat {*}[lmap piece $pieces {subtract $piece $own}]]
      }
      foreach piece $pieces {
        dict set refill $piece 1
      }
    }
  }
  set refill [dict keys $refill]
  incr kept [llength $refill]

  # A drawn shape within the minimum spacing of a pin would be a fault of
  # the layout itself, and no channel could clear it.
  foreach channel $layer_channels {
    set name [lindex $channel 0]
    set least [lindex [dict get $minimum $name] 1]
    foreach piece $refill {
      if {[overlaps $piece $least]} {
        error "abstract: metal at ($piece) lies within the spacing of pin $name on $layer_name"
      }
    }
  }
  dict set closed $layer_name [concat $parts $refill]
}

# ----------------------------------------------------------------------------
# Abstract written
# ----------------------------------------------------------------------------
set lef_file $out_dir/$design_top.lef
set stream [open $lef_file w]
puts $stream [join $head \n]
foreach layer_name $layers {
  puts $stream "    LAYER $layer_name ;"
  foreach rect [dict get $closed $layer_name] {
    puts $stream "      RECT  [join [lmap value $rect {format %.${digits}f [expr {$value / double($dbu)}]}]] ;"
  }
}
puts $stream [join $tail \n]
close $stream

set counts [lmap layer_name [lsort [dict keys $channels]] {
  format "%s %d" $layer_name [llength [dict get $channels $layer_name]]
}]
puts [format "abstract: %d signal pins (%s), channels %s um to each side and %.3f um past each pin,\
  %d shapes of other nets kept in them" [llength $pins] [join $counts ", "] \
  [join [dict keys $sides] /] [expr {$channel_reach / double($dbu)}] $kept]
puts "abstract: wrote $lef_file"
