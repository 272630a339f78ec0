# ============================================================================
# mend_route.tcl : route a few nets again around the wires that stand
# ============================================================================

# A scratch session of the mending stage (mend.tcl), on the routed database
# as the stage writes it in DEF (MEND_DEF): started from the database
# itself, this session's router stopped with a double free once it had
# routed (run 056). The nets listed in MEND_NETS lose their wires and are routed
# again, alone, at the default width and spacing: in run 057, with the
# tree's double-spacing rule on the 130 clock nets among them, pass 0 took
# 17 minutes and pass 8 (to 88 markers) 44, nearly all of it on one
# thread; without the rule pass 0 took 6 minutes.
# The box around their pins, MEND_REACH um wider on each
# side, bounds the session: every other net keeps the shapes of its wires
# that lie inside, as the fixed shapes of a special net, and loses its
# routed wires, so that the router neither routes nor checks it. The router's small patches are
# not among the held shapes, so the stage's own check on the real database
# judges the result. The listed nets' new routing is written in DEF to
# MEND_DIR/mend_route.def for the stage to read into that database.

source [file join [file dirname [info script]] setup_route.tcl]

read_def $::env(MEND_DEF)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reach [expr {round($::env(MEND_REACH) * $dbu)}]
# The session ends after pass 12; the stage's check and the sign-off's
# routing check judge what stands.
set end_iteration 12
set stream [open $::env(MEND_NETS)]
set names [split [string trim [read $stream]] \n]
close $stream

set free {}
set x1 [set y1 2147483647]
set x2 [set y2 -2147483647]
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    error "mend_route: $name is no signal net of the database"
  }
  dict set free $name $net
  set box [$net getTermBBox]
  set x1 [expr {min($x1, [$box xMin])}]
  set y1 [expr {min($y1, [$box yMin])}]
  set x2 [expr {max($x2, [$box xMax])}]
  set y2 [expr {max($y2, [$box yMax])}]
}
set x1 [expr {$x1 - $reach}]
set y1 [expr {$y1 - $reach}]
set x2 [expr {$x2 + $reach}]
set y2 [expr {$y2 + $reach}]
puts [format "mend_route: %d nets to route, pins within (%.1f %.1f) (%.1f %.1f) um with the reach" \
  [dict size $free] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
  [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]

# A held net keeps only its shapes inside the box, as the fixed shapes of a
# special net: its segments and vias as the wire path gives them.
proc hold_inside {net} {
  global x1 y1 x2 y2
  set wire [$net getWire]
  set swire ""
  set shapes 0
  set itr [odb::dbWirePathItr]
  $itr begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape xMax] < $x1 || [$shape xMin] > $x2 || [$shape yMax] < $y1 || [$shape yMin] > $y2} continue
      if {$swire eq ""} {
        set swire [odb::dbSWire_create $net ROUTED]
      }
      incr shapes
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          error "mend_route: [$net getName] has a via of the block, which this session does not hold"
        }
        set origin [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$origin xMin]}] \
          [expr {[$shape yMin] - [$origin yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  odb::dbWire_destroy $wire
  return $shapes
}

set held 0
set cleared 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  if {[$net getWire] eq "NULL"} {
    if {![dict exists $free [$net getName]]} {
      $net setSpecial
    }
    continue
  }
  if {[dict exists $free [$net getName]]} {
    odb::dbWire_destroy [$net getWire]
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
    continue
  }
  set inside [hold_inside $net]
  if {$inside} {
    incr held
    incr shapes $inside
  }
  $net setSpecial
}
puts "mend_route: $cleared non-default rules cleared"
puts "mend_route: $held nets held in the box with $shapes shapes, every other net set aside"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose
detailed_route -output_drc $::env(MEND_DIR)/mend_route_drc.rpt -verbose 1 -droute_end_iter $end_iteration
set stream [open $::env(MEND_DIR)/mend_route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
puts "mend_route: $markers router markers after pass $end_iteration"

foreach net [dict values $free] {
  if {[$net getWire] eq "NULL"} {
    error "mend_route: [$net getName] has no route"
  }
}
puts "mend_route: every net routed, DEF written next"
write_def $::env(MEND_DIR)/mend_route.def
puts "mend_route: DEF written"
