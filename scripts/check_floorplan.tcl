# ============================================================================
# check_floorplan.tcl : placed level against floorplan and scan targets
# ============================================================================

# Inputs come from the environment: CHECK_INPUT (.odb or .def), CHECK_LEFS
# (block views a DEF needs) and CHECK_NETLISTS (netlists to search for
# withdrawn SRAM shapes).

set platform $::env(FLOW_HOME)/platforms/asap7
set input    $::env(CHECK_INPUT)
set failures 0

proc item {name ok detail} {
  global failures
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set targets {
  fex_stripe {
    utilization      {core 49 58}
    outline_ratio    {1.0 1.5}
    max_slvt         28.0
    max_layer        M6
    supply_layer     M6
    pin_channel      {8.0 8.2}
    halo             1.0
    orientations     {fakeram_256x64 {R0 MY}}
    pin_sides        {* top}
  }
  fex_top {
    utilization      {free 0 70}
    outline_ratio    {3.3 3.7}
    max_slvt         28.0
    max_layer        M7
    supply_layer     M9
    partition_gap    {0.0 12.0}
    halo             1.0
    orientations     {fakeram_256x64 {R0 MY} fakeram7_256x256 {R0} fex_stripe {R0}}
    pin_sides        {clk top rst_n top ring_clk top ring_rst_n top scan_* top
                      pix_* left desc_* right ring_in_* bottom ring_out_* bottom}
  }
}
set withdrawn fakeram_256x128

# ----------------------------------------------------------------------------
# Load
# ----------------------------------------------------------------------------

if {![file exists $input]} {
  item input 0 "$input not found"
  exit 1
}
if {[file extension $input] eq ".def"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef [glob $platform/lef/fakeram*.lef] {
    read_lef $lef
  }
  foreach lef [expr {[info exists ::env(CHECK_LEFS)] ? $::env(CHECK_LEFS) : ""}] {
    read_lef $lef
  }
  read_def $input
} else {
  read_db $input
}

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set level [$block getName]
if {![dict exists $targets $level]} {
  item input 0 "no targets for design $level"
  exit 1
}
set target [dict get $targets $level]
item input 1 "$level from $input"

set core    [$block getCoreArea]
set die     [$block getDieArea]
set macros  {}
set cells   {}
set fillers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    incr fillers
  } else {
    lappend cells $inst
  }
}

# ----------------------------------------------------------------------------
# Placement and utilization
# ----------------------------------------------------------------------------

set unplaced [lmap inst [$block getInsts] {
  if {[$inst isPlaced]} continue
  $inst getName
}]
item placed [expr {[llength $unplaced] == 0}] \
  "[llength $unplaced] of [llength [$block getInsts]] instances unplaced [lrange $unplaced 0 4]"

set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set macro_area 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
}
# The partition counts its SRAMs with the cells over the whole core, as the
# plan derives its outline. The top counts its own cells over the core that
# its macros and partitions leave free.
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
lassign [dict get $target utilization] basis low high
if {$basis eq "core"} {
  set used_area [expr {$cell_area + $macro_area}]
  set base_area $core_area
  set base_name "core area, macros included"
} else {
  set used_area $cell_area
  set base_area [expr {$core_area - $macro_area}]
  set base_name "free core area"
}
set utilization [expr {100.0 * $used_area / $base_area}]
item utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f%% of the %s (%.0f of %.0f um2), target %s to %s%%" \
    $utilization $base_name $used_area $base_area $low $high]

# Fill and decap cells are left out of the utilization and the Vt count.
set slvt 0
foreach inst $cells {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
set slvt_share [expr {100.0 * $slvt / max(1, [llength $cells])}]
item slvt_share [expr {[llength $cells] > 0 && $slvt_share <= [dict get $target max_slvt]}] \
  [format "%.1f%% of %d cells are SLVT (%d fill and decap cells not counted), limit %.0f%%" \
    $slvt_share [llength $cells] $fillers [dict get $target max_slvt]]

set ratio [expr {[um [$die dx]] / [um [$die dy]]}]
lassign [dict get $target outline_ratio] low high
item outline_ratio [expr {$ratio >= $low && $ratio <= $high}] \
  [format "die %.1f x %.1f um, %.2f:1, target %s to %s" [um [$die dx]] [um [$die dy]] $ratio $low $high]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set allowed [dict get $target orientations]
set wrong {}
foreach inst $macros {
  set master [[$inst getMaster] getName]
  if {![dict exists $allowed $master] || [$inst getOrient] ni [dict get $allowed $master]} {
    lappend wrong "[$inst getName]:$master:[$inst getOrient]"
  }
}
item orientation [expr {[llength $macros] > 0 && [llength $wrong] == 0}] \
  "[llength $macros] macros, [llength $wrong] in a wrong orientation or of an unplanned master [lrange $wrong 0 3]"

set overlaps {}
foreach inst $macros {
  set box [$inst getBBox]
  foreach other $macros {
    if {$other eq $inst || [$other getName] < [$inst getName]} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend overlaps "[$inst getName]/[$other getName]"
    }
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend overlaps "[$inst getName] outside the core"
  }
}
item macro_overlap [expr {[llength $overlaps] == 0}] "[llength $overlaps] overlaps or macros outside the core [lrange $overlaps 0 3]"

# Cells other than taps stay out of the halo around each macro.
set halo [expr {round([dict get $target halo] * [$block getDbUnitsPerMicron])}]
set intruders {}
foreach inst $cells {
  if {![$inst isPlaced] || [string match TAPCELL* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[$box xMin] < [$macro_box xMax] + $halo && [$macro_box xMin] - $halo < [$box xMax]
        && [$box yMin] < [$macro_box yMax] + $halo && [$macro_box yMin] - $halo < [$box yMax]} {
      lappend intruders [$inst getName]
      break
    }
  }
}
item keepout_halo [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells within [dict get $target halo] um of a macro [lrange $intruders 0 3]"

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------

# Gaps between horizontally neighbouring macros of one row.
proc row_gaps {macros} {
  set gaps {}
  foreach inst $macros {
    set box [$inst getBBox]
    set nearest {}
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$other_box xMin] < [$box xMax] || [$other_box yMin] != [$box yMin]} continue
      set gap [expr {[$other_box xMin] - [$box xMax]}]
      if {$nearest eq "" || $gap < [lindex $nearest 0]} {
        set nearest [list $gap $other]
      }
    }
    if {$nearest ne ""} {
      lappend gaps [list $inst [lindex $nearest 1] [um [lindex $nearest 0]]]
    }
  }
  return $gaps
}

proc soft_blockage_over {x0 y0 x1 y1} {
  foreach blockage [$::block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $x0 && [$box xMax] >= $x1 && [$box yMin] <= $y0 && [$box yMax] >= $y1} {
      return [expr {[$blockage isSoft] ? "soft" : "hard"}]
    }
  }
  return none
}

if {$level eq "fex_stripe"} {
  lassign [dict get $target pin_channel] low high
  set channels 0
  set bad {}
  foreach gap [row_gaps $macros] {
    lassign $gap west east width
    if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} continue
    incr channels
    set box [$west getBBox]
    set east_box [$east getBBox]
    set cover [soft_blockage_over [$box xMax] [$box yMin] [$east_box xMin] [$box yMax]]
    if {$width < $low || $width > $high || $cover ne "soft"} {
      lappend bad [format "%s:%.3fum:%s" [$west getName] $width $cover]
    }
  }
  item channel_width [expr {$channels == 8 && [llength $bad] == 0}] \
    "$channels face-to-face pin channels, [llength $bad] outside $low to $high um or without a soft blockage [lrange $bad 0 3]"
} else {
  lassign [dict get $target partition_gap] low high
  set partitions [lmap inst $macros {
    if {[[$inst getMaster] getName] ne "fex_stripe"} continue
    set inst
  }]
  set bad {}
  set channels 0
  foreach gap [row_gaps $partitions] {
    lassign $gap west east width
    incr channels
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set occupants 0
    foreach inst $cells {
      set box [$inst getBBox]
      if {[$box xMax] > [$west_box xMax] && [$box xMin] < [$east_box xMin]
          && [$box yMin] < [$west_box yMax]} {
        incr occupants
      }
    }
    if {$width <= $low || $width > $high || $occupants} {
      lappend bad [format "%s:%.3fum:%d cells" [$west getName] $width $occupants]
    }
  }
  item channel_width [expr {$channels == 3 && [llength $bad] == 0}] \
    "$channels partition channels, [llength $bad] wider than $high um or holding cells [lrange $bad 0 3]"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_side {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box yMax] >= [$die yMax]} { return top }
  if {[$box yMin] <= [$die yMin]} { return bottom }
  if {[$box xMin] <= [$die xMin]} { return left }
  if {[$box xMax] >= [$die xMax]} { return right }
  return inside
}

# Partition pins leave through the gap in the north bank row.
proc pin_behind_macro {bterm} {
  set box [$bterm getBBox]
  foreach macro $::macros {
    set macro_box [$macro getBBox]
    if {[$box xMax] > [$macro_box xMin] && [$box xMin] < [$macro_box xMax]
        && [$macro_box yMax] >= [$::core yMax] - 100} {
      return 1
    }
  }
  return 0
}

set sides [dict get $target pin_sides]
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set expected ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  set actual [pin_side $bterm]
  incr counted
  if {$expected eq "" || $actual ne $expected} {
    lappend misplaced "$name:$actual"
  } elseif {$level eq "fex_stripe" && [pin_behind_macro $bterm]} {
    lappend misplaced "$name:behind a bank"
  }
}
item pin_sides [expr {$counted > 0 && [llength $misplaced] == 0}] \
  "$counted signal pins, [llength $misplaced] off their side [lrange $misplaced 0 4]"

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set max_layer    [$tech findLayer [dict get $target max_layer]]
set supply_layer [$tech findLayer [dict get $target supply_layer]]
set limit        [$max_layer getRoutingLevel]
# A DEF carries no routing layer limit, so there the pins and wires below
# stand in for it.
set routing_max [$block getMaxRoutingLayer]
if {[file extension $input] eq ".def"} {
  item routing_layer 1 "not recorded in a DEF, judged by pin and wire layers"
} else {
  item routing_layer [expr {$routing_max > 0 && $routing_max <= $limit}] \
    "block routing layers end at level $routing_max, limit [dict get $target max_layer] (level $limit)"
}

set high_pins {}
set supply_pins 0
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$supply} {
        if {$layer eq $supply_layer} { incr supply_pins }
      } elseif {[$layer getRoutingLevel] > $limit} {
        lappend high_pins "[$bterm getName]:[$layer getName]"
      }
    }
  }
}
item pin_layers [expr {[llength $high_pins] == 0}] "[llength $high_pins] signal pins above [dict get $target max_layer] [lrange $high_pins 0 3]"
item supply_pins [expr {$supply_pins > 0}] "$supply_pins supply pin shapes on [dict get $target supply_layer]"

# A routed net's wire is read by its decoder: each path, junction and
# short names the layer that its segments run on.
set high_wires {}
set segment_ops [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op ni $segment_ops} continue
      if {[[$decoder getLayer] getRoutingLevel] > $limit} {
        lappend high_wires [$net getName]
        break
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [$supply_layer getRoutingLevel]} {
        lappend high_wires [$net getName]
        break
      }
    }
  }
}
item wire_layers [expr {[llength $high_wires] == 0}] \
  "[llength [lsort -unique $high_wires]] nets with wires above [dict get $target max_layer] (signal) or [dict get $target supply_layer] (supply)"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Buffers that repair put on scan_en are followed back to the port.
proc reaches_port {net port} {
  for {set depth 0} {$depth < 256 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} { return 1 }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set plain {}
set scan 0
set bad_enable {}
set floating_input {}
set enable_nets {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[regexp {^(ASYNC_)?DFF} $master]} {
    lappend plain "[$inst getName]:$master"
  } elseif {[string match SDF* $master]} {
    incr scan
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL"} {
      lappend bad_enable [$inst getName]
    } else {
      if {![dict exists $enable_nets $enable]} {
        dict set enable_nets $enable [reaches_port $enable scan_en]
      }
      if {![dict get $enable_nets $enable]} {
        lappend bad_enable [$inst getName]
      }
    }
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
      lappend floating_input [$inst getName]
    }
  }
}
item scan_flops [expr {$scan > 0 && [llength $plain] == 0}] \
  "$scan scan flops, [llength $plain] flops without scan [lrange $plain 0 3]"
item scan_enable [expr {$scan > 0 && [llength $bad_enable] == 0 && [llength $floating_input] == 0}] \
  "[llength $bad_enable] SE pins not reached from scan_en, [llength $floating_input] SI pins floating"

# ----------------------------------------------------------------------------
# Withdrawn SRAM shape
# ----------------------------------------------------------------------------

set found {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq $withdrawn} {
    lappend found [$inst getName]
  }
}
set netlists [expr {[info exists ::env(CHECK_NETLISTS)] ? $::env(CHECK_NETLISTS) : ""}]
set missing {}
foreach path $netlists {
  if {![file exists $path]} {
    lappend missing $path
    continue
  }
  set in [open $path]
  set text [read $in]
  close $in
  if {[regexp "(^|\\s)$withdrawn\\s" $text]} {
    lappend found [file tail $path]
  }
}
item withdrawn_shape [expr {[llength $found] == 0 && [llength $missing] == 0}] \
  "$withdrawn in [llength $found] places [lrange $found 0 3], [llength $netlists] netlists read, missing: [llength $missing] $missing"

puts "$failures items failed"
exit [expr {$failures ? 1 : 0}]
