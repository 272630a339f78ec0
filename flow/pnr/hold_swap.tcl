# ============================================================================
# hold_swap.tcl : hold margin at the fast corner by threshold-voltage swaps
# ============================================================================

# The closing round repairs hold with the slow and fast corners loaded in
# one session, where a path behind clock gates reads better than in the
# sign-off, which loads one corner at a time: in run 041 the stage read
# +4.9 ps on a path that the sign-off read at -0.25 ps at FF, with the same
# parasitics. This stage loads the fast corner alone and gives every path
# under the target a slower flavour of the cells on it (SLVT to LVT to RVT).
# The cells of the ASAP7 flavours share their outline and pins, so the
# routed database needs no new placement or route, only a new stream. A
# cell is swapped only where the slow corner leaves it setup slack over a
# floor, and sessions of their own time the result at the slow corner and in
# shift mode: a stage that ends with setup or hold below zero stops.
set ::env(CORNER) FF
source [file join [file dirname [info script]] setup_route.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

# Flat timing read hold inside a partition 4 to 6 ps worse than the
# partition alone, so the partition keeps 6 ps at FF.
set hold_target 6.0
set setup_floor 40.0
# A swap is charged this much of the cell's setup slack, since the slow
# corner's delays are about three times the fast corner's.
set setup_charge 3.0
set max_passes 12
set slower {SL L L R}

# A level may put a stage between the closing round and this one
# (HOLD_SOURCE); the closing round's database is read otherwise.
set source_stage [expr {[info exists ::env(HOLD_SOURCE)] ? $::env(HOLD_SOURCE) : "6_3_close"}]
read_db $out_dir/$source_stage.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
extract $source_stage
report_corners "closed"

set block [ord::get_db_block]
set mode_sdc [lmap mode {func shift} {file join $::env(FEX_SDC_DIR) $level.$mode.sdc}]

# ----------------------------------------------------------------------------
# Sessions of their own
# ----------------------------------------------------------------------------

# Each probe runs timing_probe.tcl on a database at one corner and mode; the
# probes of one call run side by side and the call returns their reports.
proc probe_env {} {
  lmap name {FLOW_HOME LEVEL NETLIST FEX_SDC_DIR OUT_DIR} {string cat $name = $::env($name)}
}

proc run_probes {db spef probes} {
  set pipes {}
  foreach probe $probes {
    lassign $probe tag corner sdc cells target
    set report $::out_dir/6_4_hold_$tag.txt
    set log $::out_dir/6_4_hold_$tag.log
    set command [list env {*}[probe_env] THREADS=2 CORNER=$corner SDC=$sdc PROBE_DB=$db PROBE_SPEF=$spef \
      PROBE_REPORT=$report PROBE_CELLS=$cells PROBE_HOLD_TARGET=$target \
      openroad -no_init -no_splash -exit [file join $::flow_dir timing_probe.tcl] 2>@1]
    lappend pipes $tag [open "|$command" r] $report $log
  }
  set reports {}
  foreach {tag pipe report log} $pipes {
    set output [read $pipe]
    set stream [open $log w]
    puts -nonewline $stream $output
    close $stream
    if {[catch {close $pipe} message]} {
      error "hold: probe $tag failed ($message), log $log"
    }
    set stream [open $report]
    dict set reports $tag [split [string trim [read $stream]] \n]
    close $stream
  }
  return $reports
}

# Worst setup and hold of a probe's report
proc probe_worst {lines} {
  foreach line $lines {
    if {[lindex $line 0] eq "worst"} {
      return [lrange $line 1 2]
    }
  }
  error "hold: probe report without its worst line"
}

# ----------------------------------------------------------------------------
# Port capture groups
# ----------------------------------------------------------------------------

# A level that sets PORT_LEADS_SCRIPT (the top) first brings its port
# capture groups into the window about the mean arrival at the slow corner,
# in a session of its own, and takes its swaps here before the hold swaps.
if {[info exists ::env(PORT_LEADS_SCRIPT)]} {
  set leads_report $out_dir/6_4_hold_leads.txt
  exec env {*}[probe_env] THREADS=2 CORNER=SS SDC=[lindex $mode_sdc 0] \
    LEADS_DB=$out_dir/$source_stage.odb LEADS_SPEF=$out_dir/$source_stage.spef LEADS_REPORT=$leads_report \
    openroad -no_init -no_splash -exit $::env(PORT_LEADS_SCRIPT) > $out_dir/6_4_hold_leads.log 2>@1
  set stream [open $leads_report]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  foreach line $lines {
    switch -- [lindex $line 0] {
      group - result {
        puts "hold: port leads [join [lrange $line 0 end] { }] (name, registers, earliest, latest, mean in ps at SS)"
      }
      swap {
        lassign $line - name from to
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
          error "hold: port leads swap $name from $from does not match the database"
        }
        $inst swapMaster [[ord::get_db] findMaster $to]
        puts "hold: port leads swap $name $from to $to"
      }
      default {
        error "hold: unparsed line in $leads_report: $line"
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Cells on the paths under the target
# ----------------------------------------------------------------------------

proc hold_ends {target} {
  find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $target
}

# The next slower flavour of a cell's master, or "" for RVT and cells that
# are no standard cell of the kit
proc slower_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name - stem vt] || ![dict exists $::slower $vt]} {
    return ""
  }
  set twin [[ord::get_db] findMaster $stem[dict get $::slower $vt]]
  if {$twin eq "NULL"} {
    return ""
  }
  set master [$inst getMaster]
  if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    error "hold: [$twin getName] and [$master getName] differ in outline"
  }
  return $twin
}

# The cells between launch and capture on a path, as database instances,
# with the launching register too where HOLD_LAUNCH is 1: at the top after
# the mending stage, short paths from u_normalizer's entry registers to
# its row registers had only RVT cells between them (run 057).
set first_point [expr {[info exists ::env(HOLD_LAUNCH)] && $::env(HOLD_LAUNCH) ? 0 : 1}]
proc path_insts {path_end} {
  set insts {}
  set points [get_property $path_end points]
  foreach point [lrange $points $::first_point end-1] {
    set inst [sta::sta_to_db_inst [[get_property $point pin] instance]]
    # A path that starts at a port has no launching cell.
    if {$inst eq "NULL"} continue
    if {$inst ni $insts} {
      lappend insts $inst
    }
  }
  return $insts
}

set ends [hold_ends $hold_target]
puts "hold: [llength $ends] endpoints under $hold_target ps at FF in [file tail $::env(SDC)]"
set candidates {}
foreach path_end $ends {
  foreach inst [path_insts $path_end] {
    if {[slower_master $inst] ne ""} {
      dict set candidates [$inst getName] $inst
    }
  }
}
puts "hold: [dict size $candidates] cells on their paths have a slower flavour"

# ----------------------------------------------------------------------------
# Setup slack of the candidates at the slow corner, in both modes
# ----------------------------------------------------------------------------

set headroom {}
if {[dict size $candidates]} {
  set cell_file $out_dir/6_4_hold_cells.txt
  set stream [open $cell_file w]
  puts $stream [join [dict keys $candidates] \n]
  close $stream
  set reports [run_probes $out_dir/$source_stage.odb $out_dir/$source_stage.spef \
    [lmap mode {func shift} sdc $mode_sdc {list cells_$mode SS $sdc $cell_file -1e30}]]
  dict for {tag lines} $reports {
    foreach line $lines {
      if {[lindex $line 0] ne "cell"} continue
      # Taken as text, not as a list, so that a name keeps its escapes.
      if {![regexp {^cell (\S+) (\S+)$} $line - name slack]} {
        error "hold: unparsed probe line: $line"
      }
      if {$slack eq "none"} continue
      if {![dict exists $headroom $name] || $slack < [dict get $headroom $name]} {
        dict set headroom $name $slack
      }
    }
  }
  foreach name [dict keys $candidates] {
    if {![dict exists $headroom $name]} {
      error "hold: no setup slack at SS in any mode for $name"
    }
  }
}

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

# Each pass gives every endpoint still under the target one swap: the cell
# on its worst path with the most setup slack left over the floor. The
# paths are read before the pass swaps anything, and an endpoint whose path
# holds a cell already swapped in the pass waits for the next one.
set swaps {}
for {set pass 1} {$pass <= $max_passes} {incr pass} {
  set plan [lmap path_end [hold_ends $hold_target] {
    list [get_property $path_end slack] [lmap inst [path_insts $path_end] {$inst getName}]
  }]
  if {![llength $plan]} break
  set swapped {}
  foreach item $plan {
    lassign $item before names
    if {[llength [lmap name $names {if {$name ni $swapped} continue; set name}]]} continue
    set best ""
    set best_room $setup_floor
    foreach name $names {
      if {![dict exists $headroom $name]} continue
      set inst [$block findInst $name]
      if {[slower_master $inst] eq ""} continue
      set room [dict get $headroom $name]
      if {$room > $best_room} {
        set best $inst
        set best_room $room
      }
    }
    if {$best eq ""} continue
    set name [$best getName]
    set from [[$best getMaster] getName]
    $best swapMaster [slower_master $best]
    lappend swapped $name
    lappend swaps [list $pass $name $from [[$best getMaster] getName]]
    dict set headroom $name [expr {$best_room - $setup_charge * max(1.0, $hold_target - $before)}]
  }
  puts [format "hold: pass %d, %d endpoints under %.1f ps, %d swaps, worst hold %.2f ps" \
    $pass [llength $plan] $hold_target [llength $swapped] [sta::worst_slack -min]]
  if {![llength $swapped]} break
}

set left [hold_ends $hold_target]
foreach path_end $left {
  puts [format "hold: left under the target: %s %.2f ps" \
    [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
}
set stream [open $out_dir/6_4_hold_swaps.txt w]
foreach swap $swaps {
  puts $stream $swap
}
close $stream
puts "hold: [llength $swaps] swaps, [llength $left] endpoints left under $hold_target ps"
report_corners "swapped"
write_stage 6_4_hold

# ----------------------------------------------------------------------------
# Result in both modes at both corners
# ----------------------------------------------------------------------------

# The wires are unchanged, so the closed database's parasitics serve.
set reports [run_probes $out_dir/6_4_hold.odb $out_dir/$source_stage.spef [list \
  [list result_func_SS SS [lindex $mode_sdc 0] "" -1e30] \
  [list result_shift_SS SS [lindex $mode_sdc 1] "" -1e30] \
  [list result_shift_FF FF [lindex $mode_sdc 1] "" $hold_target]]]
set failed {}
set worst_func_ff [sta::worst_slack -min]
puts [format "hold: result func FF: hold worst %.2f ps" $worst_func_ff]
if {$worst_func_ff < 0} {
  lappend failed "hold func FF"
}
dict for {tag lines} $reports {
  lassign [probe_worst $lines] setup hold
  puts [format "hold: result %s: setup worst %.2f, hold worst %.2f ps" [string range $tag 7 end] $setup $hold]
  if {$setup < 0 || $hold < 0} {
    lappend failed [string range $tag 7 end]
  }
}
if {[llength $failed]} {
  error "hold: slack below zero after the swaps: $failed"
}
