# ============================================================================
# mend.tcl : local route repair and setup swaps after the closing round
# ============================================================================

# The top's closing round routes the whole die again, and its router ends
# at a bound with markers that the sign-off's fresh routing check mostly
# does not find. Where that check finds some, they stand in one spot
# (mend_box, settings/fex_top_mend.tcl), and a route of the whole die costs
# about 30 minutes a pass. This stage routes again, in a scratch session
# (mend_route.tcl) around the wires that stand, the nets that the router's
# own check names in the box and every net with all its pins there, and
# reads their new routing into the database, with the router's check of
# the box before and after. It then gives the cells of paths under
# setup_target at the slow corner a faster flavour (RVT to LVT to SLVT).
# The flavours of the kit share their outline and pins, so those swaps need
# no new placement or route. The stage loads the slow corner alone, as the
# sign-off does; the hold stage after it judges hold at the fast corner.
source [file join [file dirname [info script]] setup_route.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

source $flow_dir/settings/${level}_mend.tcl
set setup_target 3.0
set max_swaps    24
set faster      {R L L SL}

read_db $out_dir/6_3_close.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Route repair
# ----------------------------------------------------------------------------

# The router's check over mend_box on a database, in a session of its own
# (mend_check.tcl: the router keeps its view of the design from its first
# check in a session), with its report parsed: a marker is a list of its
# type, layer and the nets it names. An unparsed report stops.
proc box_markers {tag db} {
  set report $::out_dir/6_3_mend_$tag.rpt
  file delete $report $report.count
  exec env THREADS=$::env(THREADS) MEND_DB=$db MEND_BOX=$::mend_box MEND_REPORT=$report \
    openroad -no_init -no_splash -exit [file join $::flow_dir mend_check.tcl] \
    > $::out_dir/6_3_mend_$tag.log 2>@1
  set stream [open $report.count]
  set count [string trim [read $stream]]
  close $stream
  set markers {}
  if {$count} {
    set stream [open $report]
    set text [read $stream]
    close $stream
    foreach {- type sources layer} [regexp -all -inline \
        {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = [^\n]* on Layer (\S+)} $text] {
      lappend markers [list $type $layer [regexp -all -inline {net:(\S+)} $sources]]
    }
  }
  if {[llength $markers] != $count} {
    error "mend: $count markers in mend_box but [llength $markers] parsed from $report"
  }
  return $markers
}

proc marker_nets {markers} {
  set names {}
  foreach marker $markers {
    foreach {- name} [lindex $marker 2] {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        error "mend: marker names $name, which is not in the database"
      }
      if {![$net isSpecial] && $name ni $names} {
        lappend names $name
      }
    }
  }
  return $names
}

# The named nets' entries of a DEF, as routing alone: the name, its
# non-default rule and its wires, in the form that read_def takes into a
# database whose nets exist.
proc patch_def {from to names} {
  set wanted [dict create]
  foreach name $names {
    dict set wanted $name 1
  }
  set in [open $from]
  set out [open $to w]
  puts $out "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;"
  puts $out "DESIGN [$::block getName] ;\nUNITS DISTANCE MICRONS $::dbu ;"
  puts $out "NETS [dict size $wanted] ;"
  set section 0
  set entry ""
  set found 0
  while {[gets $in line] >= 0} {
    if {!$section} {
      set section [regexp {^NETS \d+ ;} $line]
      continue
    }
    if {[regexp {^END NETS} $line]} break
    if {[regexp {^\s*- (\S+)} $line - name]} {
      set entry [expr {[dict exists $wanted $name] ? $name : ""}]
      set routed 0
      set rule ""
    }
    if {$entry eq ""} continue
    regexp {\+ NONDEFAULTRULE (\S+)} $line - rule
    if {!$routed && [regexp {(\+ ROUTED .*)$} $line - wires]} {
      set routed 1
      incr found
      puts $out "- $entry[expr {$rule eq "" ? "" : " + NONDEFAULTRULE $rule"}] $wires"
    } elseif {$routed} {
      puts $out $line
    }
  }
  close $in
  puts $out "END NETS\nEND DESIGN"
  close $out
  if {$found != [dict size $wanted]} {
    error "mend: $found of [dict size $wanted] nets routed in $from"
  }
}

set before [box_markers before $out_dir/6_3_close.odb]
puts "mend: [llength $before] router check markers in mend_box before"
set names [marker_nets $before]
# The router needs room to move: in run 056's first trial, the 125 nets
# that the markers name, routed alone, went from 3,021 markers to 725 in
# eight passes, with about 5% less in each. Every routed net with all its
# pins in the box is routed again with them.
if {[llength $names]} {
  set box [lmap value $mend_box {expr {round($value * $dbu)}}]
  set local 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getName] in $names} continue
    set pins [$net getTermBBox]
    if {[$pins xMin] >= [lindex $box 0] && [$pins yMin] >= [lindex $box 1] &&
        [$pins xMax] <= [lindex $box 2] && [$pins yMax] <= [lindex $box 3]} {
      lappend names [$net getName]
      incr local
    }
  }
  puts "mend: $local more nets with all their pins in mend_box"
}
if {[llength $names]} {
  set net_file $out_dir/6_3_mend_nets.txt
  set stream [open $net_file w]
  puts $stream [join $names \n]
  close $stream
  puts "mend: [llength $names] nets to route again"
  set scratch_log $out_dir/6_3_mend_route.log
  write_def $out_dir/6_3_mend_source.def
  set start [clock seconds]
  exec env FLOW_HOME=$::env(FLOW_HOME) LEVEL=$level OUT_DIR=$out_dir \
    STRIPE_LEF=$::env(STRIPE_LEF) STRIPE_LIB_SS=$::env(STRIPE_LIB_SS) STRIPE_LIB_FF=$::env(STRIPE_LIB_FF) \
    THREADS=$::env(THREADS) CORNER=SS MEND_DEF=$out_dir/6_3_mend_source.def MEND_REACH=$mend_reach \
    MEND_NETS=$net_file MEND_DIR=$out_dir \
    openroad -no_init -no_splash -exit [file join $flow_dir mend_route.tcl] > $scratch_log 2>@1
  puts "mend: scratch route [expr {[clock seconds] - $start}] s, log $scratch_log"
  patch_def $out_dir/mend_route.def $out_dir/6_3_mend_patch.def $names
  # The scratch route drops the nets' non-default rules (mend_route.tcl).
  foreach name $names {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
  # read_def in this mode also sets the block's core area anew: in run 057
  # it moved the core's lower edge from 1.08 to 205.2 um, above the
  # partitions, with rows, tracks, pins and instances unchanged. The core
  # area is put back.
  set core [$block getCoreArea]
  set core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  read_def -floorplan_initialize $out_dir/6_3_mend_patch.def
  $block setCoreArea [odb::Rect core_rect {*}$core]
  set after_core [$block getCoreArea]
  if {[list [$after_core xMin] [$after_core yMin] [$after_core xMax] [$after_core yMax]] ne $core} {
    error "mend: core area not restored after the patch"
  }
  foreach name $names {
    if {[[$block findNet $name] getWire] eq "NULL"} {
      error "mend: $name has no wires after the patch"
    }
  }
}
write_db $out_dir/6_3_mend_spliced.odb
set after [box_markers after $out_dir/6_3_mend_spliced.odb]
foreach marker $after {
  puts "mend: left in mend_box: $marker"
}
puts "mend: [llength $after] router check markers in mend_box after"

# ----------------------------------------------------------------------------
# Setup swaps
# ----------------------------------------------------------------------------

write_stage 6_3_mend
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
restrict_cells
extract 6_3_mend
report_corners "mended"

# The next faster flavour of a cell's master, or "" for SLVT, cells that
# are no standard cell of the kit and masters that the flow does not use
proc faster_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name - stem vt] || ![dict exists $::faster $vt]} {
    return ""
  }
  set twin [[ord::get_db] findMaster $stem[dict get $::faster $vt]]
  if {$twin eq "NULL" || [get_property [get_lib_cells */[$twin getName]] dont_use]} {
    return ""
  }
  set master [$inst getMaster]
  if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    error "mend: [$twin getName] and [$master getName] differ in outline"
  }
  return $twin
}

# Each swap takes the worst path under the target and gives a faster
# flavour to the cell between its launch and capture registers with the
# largest delay that has one.
set swaps {}
while {[llength $swaps] < $max_swaps} {
  set path_end [find_timing_paths -path_delay max -group_path_count 1 -slack_max $setup_target]
  if {![llength $path_end]} break
  set best ""
  set best_delay -1.0
  set previous ""
  foreach point [lrange [get_property $path_end points] 1 end-1] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output" && $previous ne ""} {
      set inst [sta::sta_to_db_inst [$pin instance]]
      set delay [expr {$arrival - $previous}]
      if {$delay > $best_delay && [faster_master $inst] ne ""} {
        set best $inst
        set best_delay $delay
      }
    }
    set previous $arrival
  }
  if {$best eq ""} {
    puts [format "mend: %s at %.2f ps has no cell left to swap" \
      [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
    break
  }
  set from [[$best getMaster] getName]
  $best swapMaster [faster_master $best]
  lappend swaps [list [$best getName] $from [[$best getMaster] getName]]
  puts [format "mend: swap %s %s to %s on %s (%.2f ps)" [$best getName] $from \
    [[$best getMaster] getName] [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
}
puts "mend: [llength $swaps] swaps"
report_corners "swapped"
report_checks -path_delay max -group_path_count 2 -format full_clock_expanded -digits 1
# As after the closing round, the markers that the router's check leaves
# are the sign-off's routing check to judge: on run 055's closed database
# that check found 63 in the box where the router's found 229.
write_stage 6_3_mend
