# ============================================================================
# top_clock.tcl : trunks, taps and delay chains of the top's clocks
# ============================================================================

# Sourced by clock_tree.tcl in place of the tree builder's run over the
# whole level, at a level with partition trunks (partition_trunk);
# clock_tree.tcl calls balance_taps once the SRAM clock buffers stand.
# Reads block, dbu and partition_clocks from clock_tree.tcl.
#
# Each clock port drives one root buffer beside the pin, and from it a
# balanced trunk along the north band to the partitions' pins. The last
# buffer before each pin is a tap: it drives the pin and the top's own
# registers nearest to it by x, so a path between the top and a partition
# shares its clock path down to the tap, where pessimism removal takes the
# derate back. At a tap, free registers and clock gates form groups. The
# tree builder builds each group's tree below a buffer at the group's centre
# (-clk_nets), and a chain of delay stages from the tap to that buffer
# brings the group's mean arrival to the partitions' inside arrival at the
# slow corner. The tree builder's own tree over the band clocked the
# registers from 661 to 1050 ps (trials of run 038).

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

proc db_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# The midpoint of early and late arrival of a rising edge at one corner, in
# ps. With two corners loaded, the pin's arrival properties take the early
# time from one and the late from the other, so the paths are read by the
# corner in their tags.
proc rise_arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      if {![string match "*(clock prop)*" $tag]} continue
      if {[llength $::corners] > 1 && [lindex $tag 1] ne $corner} continue
      lappend times [$path arrival]
    }
    $paths finish
  }
  if {![llength $times]} {
    error "cts: no clock arrival at [get_full_name $pin] at $corner"
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 * 1e12}]
}

# Parasitics and arrivals after a change; the path reads above find no
# arrival until the timer has updated them.
proc update_arrivals {} {
  estimate_parasitics -placement
  sta::find_timing
}

proc mean_arrival {iterms corner} {
  set times [lmap iterm $iterms {rise_arrival [db_pin $iterm] $corner}]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc port_clock {port} {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] eq $port} {
        return [get_full_name $clock]
      }
    }
  }
  error "cts: no clock on port $port"
}

# Top registers, clock gates and macros aside: count, mean, minimum, maximum
proc register_arrivals {clock corner} {
  set times {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    lappend times [rise_arrival $pin $corner]
  }
  if {![llength $times]} {
    error "cts: no register on $clock"
  }
  set sorted [lsort -real $times]
  return [list [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [lindex $sorted 0] [lindex $sorted end]]
}

# Register clock pins behind a clock gate, through buffers and further gates
proc gated_registers {gate} {
  set found {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* [$master getName]]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend nets [[$inst findITerm GCLK] getNet]
        }
      } elseif {![$master isBlock] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend found $iterm
      }
    }
  }
  return $found
}

# Output nets of clock gates behind a gate, the gate's own first
proc gated_nets {gate} {
  set found {}
  set gates [list $gate]
  while {[llength $gates]} {
    set gates [lassign $gates gate]
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    lappend found $net
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]
          && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend gates [$iterm getInst]
      }
    }
  }
  return $found
}

# Registers that capture an input port: the port's budget counts from the
# mean arrival, and its minimum delay is zero. A late capture register asks
# the hold repair for that lateness in buffers on top of the derates, which
# the setup budget then pays: desc_tready reached the packer's registers
# 35 to 60 ps after the mean and its paths took up to eleven hold buffers
# (run 029). Endpoints are gathered before any arrival is read, since a
# later timing update frees the paths found.
proc port_capture_registers {patterns} {
  set ports {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend ports $port
        break
      }
    }
  }
  if {![llength $ports]} {
    error "cts: no input port matches $patterns"
  }
  set paths [find_timing_paths -from $ports -path_delay min -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  set pins [lmap path $paths {get_property $path endpoint}]
  set found {}
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && $iterm ne ""} {
      dict set found [[$iterm getInst] getName] 1
    }
  }
  return $found
}

# Capture registers of the ports, from the mean of their clock: count,
# earliest, latest
proc port_offsets {clock corner registers} {
  lassign [register_arrivals $clock $corner] - mean
  set times {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![dict exists $registers [$inst getName]]} continue
    lappend times [expr {[rise_arrival $pin $corner] - $mean}]
  }
  if {![llength $times]} {
    return "none"
  }
  set sorted [lsort -real $times]
  return [format "%d from %+.1f to %+.1f ps" [llength $times] [lindex $sorted 0] [lindex $sorted end]]
}

# The partition's mean register arrival after its clock pin, from the file
# beside its Liberty view. The view's minimum and maximum clock tree paths
# bracket it only loosely (midpoint 232 ps against a mean of 359 ps in run
# 032).
proc partition_latency {lib clock} {
  set path [file rootname $lib].latency
  if {![file exists $path]} {
    error "cts: no latency file $path beside the partition's view"
  }
  set stream [open $path]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  foreach line $lines {
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
      error "cts: unparsed line in $path: $line"
    }
    if {[lindex $line 0] eq $clock} {
      return [lindex $line 1]
    }
  }
  error "cts: no latency for $clock in $path"
}

# Mean arrival inside the partitions
proc partition_arrival {pins insertion corner} {
  set arrivals [lmap pin $pins {rise_arrival [db_pin $pin] $corner}]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] + $insertion}]
}

# ----------------------------------------------------------------------------
# Placed buffers
# ----------------------------------------------------------------------------

proc pin_x {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0}]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A point kept 2 um inside the core
proc point {x y} {
  set core [[ord::get_db_block] getCoreArea]
  set margin [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  return [list [expr {max([$core xMin] + $margin, min([$core xMax] - $margin, round($x)))}] \
               [expr {max([$core yMin] + $margin, min([$core yMax] - $margin, round($y)))}]]
}

# A buffer centred on x y, its input on net, its output on a new net
proc add_buffer {name master_name x y net} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst   [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  return $output
}

# Buffers along the Manhattan path through points, at most trunk_span
# apart, with one on the path's end where the path branches there
proc run_trunk {prefix net points branch} {
  set span [expr {$::trunk_span * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set legs {}
  set length 0
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    if {$x1 eq ""} break
    set size [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    lappend legs [list $x0 $y0 $x1 $y1 $size]
    set length [expr {$length + $size}]
  }
  set stages [expr {max(1, int(ceil($length / $span)))}]
  set last [expr {$branch ? $stages : $stages - 1}]
  for {set stage 1} {$stage <= $last} {incr stage} {
    set left [expr {$length * $stage / double($stages)}]
    foreach leg $legs {
      lassign $leg x0 y0 x1 y1 size
      if {$left <= $size} break
      set left [expr {$left - $size}]
    }
    set fraction [expr {$size > 0 ? min(1.0, $left / double($size)) : 0.0}]
    set x [expr {$x0 + ($x1 - $x0) * $fraction}]
    set y [expr {$y0 + ($y1 - $y0) * $fraction}]
    set net [add_buffer ${prefix}_[incr ::trunk_count($prefix)] $::trunk_buffer $x $y $net]
  }
  return $net
}

# A balanced tree over pins sorted west to east, each group of pins fed
# from a buffer at the midpoint of its outer two on the trunk line. Each pin
# hangs from a tap buffer on the line above it. Returns pin and tap net of
# each pin.
proc build_trunk {prefix net x y pins line} {
  if {[llength $pins] == 1} {
    set pin [lindex $pins 0]
    set tap [run_trunk $prefix $net [list $x $y {*}[point [pin_x $pin] $line]] 1]
    $pin connect $tap
    return [list $pin $tap]
  }
  set taps {}
  set half [expr {[llength $pins] / 2}]
  foreach part [list [lrange $pins 0 [expr {$half - 1}]] [lrange $pins $half end]] {
    if {[llength $part] == 1} {
      lappend taps {*}[build_trunk $prefix $net $x $y $part $line]
      continue
    }
    set node [point [expr {([pin_x [lindex $part 0]] + [pin_x [lindex $part end]]) / 2}] $line]
    lappend taps {*}[build_trunk $prefix [run_trunk $prefix $net [list $x $y {*}$node] 1] {*}$node $part $line]
  }
  return $taps
}

# ----------------------------------------------------------------------------
# Delay chains
# ----------------------------------------------------------------------------

# Moves loads, all on one net, behind one more buffer at x y
proc add_stage {prefix loads x y} {
  set net [[lindex $loads 0] getNet]
  foreach load $loads {
    $load disconnect
  }
  set net [add_buffer ${prefix}_[incr ::trunk_count($prefix)] $::delay_buffer $x $y $net]
  foreach load $loads {
    $load connect $net
  }
}

# Takes away the buffer that drives loads
proc remove_stage {loads} {
  set output [[lindex $loads 0] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} {
      set stage [$iterm getInst]
    }
  }
  set input [[$stage findITerm A] getNet]
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $output
  foreach load $loads {
    $load connect $input
  }
}

# The delay stages in front of loads, from the tap on
proc chain_stages {loads} {
  set stages {}
  set net [[lindex $loads 0] getNet]
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match *_delay_* [$driver getName]]} break
    set stages [linsert $stages 0 $driver]
    set net [[$driver findITerm A] getNet]
  }
  return $stages
}

# Stages evenly from x0 y0 to short of x1 y1
proc spread_chain {loads x0 y0 x1 y1} {
  set stages [chain_stages $loads]
  set count [llength $stages]
  foreach stage $stages index [lsearch -all $stages *] {
    set master [$stage getMaster]
    set x [expr {$x0 + ($x1 - $x0) * $index / double($count)}]
    set y [expr {$y0 + ($y1 - $y0) * $index / double($count)}]
    $stage setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  }
}

# ----------------------------------------------------------------------------
# Tap balance
# ----------------------------------------------------------------------------

# Chains of all groups are set together, so that each timing update serves
# every group. The first stage takes the wire from the tap, so two stages
# give the delay of one. A chain then gains or loses stages while that
# brings its group nearer the partitions' inside arrival, each group's step
# read from its last change.
proc balance_taps {} {
  set block [ord::get_db_block]
  set_propagated_clock [all_clocks]
  update_arrivals
  dict for {clock record} $::clock_taps {
    set pins [dict get $record pins]
    set insertion [partition_latency [lindex [dict get $::block_libs SS] 0] $clock]
    set cells_before [llength [$block getInsts]]
    set target [partition_arrival $pins $insertion SS]
    set groups [dict get $record groups]
    dict for {name group} $groups {
      dict set groups $name arrival [mean_arrival [dict get $group registers] SS]
    }

    # Stages in front of the partitions' pins, beside the taps, while a
    # group comes after the partitions without a chain
    set latest [tcl::mathfunc::max {*}[lmap {name group} $groups {dict get $group arrival}]]
    set pin_stages 0
    while {$latest > $target} {
      if {$pin_stages == $::balance_trials} {
        error [format "cts: %s registers reach %.1f ps, after the partitions' inside arrival of %.1f ps behind %d stages" \
          $clock $latest $target $pin_stages]
      }
      foreach pin $pins {
        add_stage ${clock}_pin_delay [list $pin] {*}[inst_centre [driver_of [$pin getNet]]]
      }
      incr pin_stages
      update_arrivals
      set target [partition_arrival $pins $insertion SS]
    }
    if {$pin_stages} {
      puts [format "cts: %s partitions behind %d delay stages at their pins, inside at %.1f ps" $clock $pin_stages $target]
    }

    # Chains
    foreach pass {1 2} {
      dict for {name group} $groups {
        add_stage ${name}_delay [dict get $group loads] {*}[dict get $group centre]
        spread_chain [dict get $group loads] {*}[dict get $group tap] {*}[dict get $group centre]
      }
      update_arrivals
      dict for {name group} $groups {
        set arrival [mean_arrival [dict get $group registers] SS]
        dict set groups $name step [expr {max(5.0, $arrival - [dict get $group arrival])}]
        dict set groups $name arrival $arrival
      }
    }
    set target [partition_arrival $pins $insertion SS]
    for {set trial 0} {$trial < $::balance_trials} {incr trial} {
      set changed 0
      dict for {name group} $groups {
        set loads [dict get $group loads]
        set stages [llength [chain_stages $loads]]
        set goal [expr {$target - [dict get $group lead]}]
        set change [expr {int(round(($goal - [dict get $group arrival]) / [dict get $group step]))}]
        set change [expr {max($change, -$stages)}]
        if {$change == 0} continue
        for {set stage 0} {$stage < $change} {incr stage} {
          add_stage ${name}_delay $loads {*}[dict get $group centre]
        }
        for {set stage 0} {$stage < -$change} {incr stage} {
          remove_stage $loads
        }
        spread_chain $loads {*}[dict get $group tap] {*}[dict get $group centre]
        dict set groups $name change $change
        incr changed
      }
      if {!$changed} break
      update_arrivals
      set target [partition_arrival $pins $insertion SS]
      dict for {name group} $groups {
        set arrival [mean_arrival [dict get $group registers] SS]
        if {[dict exists $group change]} {
          set step [expr {($arrival - [dict get $group arrival]) / [dict get $group change]}]
          if {$step >= 5.0} {
            dict set groups $name step $step
          }
          dict unset groups $name change
        }
        dict set groups $name arrival $arrival
      }
    }

    puts [format "cts: %s taps and chains of %d cells" $clock [expr {[llength [$block getInsts]] - $cells_before}]]
    dict for {name group} $groups {
      puts [format "cts: %s, %d registers, %d stages of %.1f ps, %+.1f ps from the partitions at SS (lead %.1f)" \
        $name [llength [dict get $group registers]] [llength [chain_stages [dict get $group loads]]] \
        [dict get $group step] [expr {[dict get $group arrival] - $target}] [dict get $group lead]]
    }
    foreach corner $::corners {
      set insertion [partition_latency [lindex [dict get $::block_libs $corner] 0] $clock]
      lassign [register_arrivals $clock $corner] registers mean low high
      set inside [partition_arrival $pins $insertion $corner]
      set offset [expr {$inside - $mean}]
      puts [format "cts: %s at %s, %d registers at %.1f ps on average (%.1f to %.1f)" \
        $clock $corner $registers $mean $low $high]
      foreach pin $pins {
        set arrival [rise_arrival [db_pin $pin] $corner]
        puts [format "cts: %s at %s, %s at %.1f ps, inside %.1f ps (insertion %.1f), %+.1f ps from the registers" \
          $clock $corner [[$pin getInst] getName] $arrival [expr {$arrival + $insertion}] $insertion \
          [expr {$arrival + $insertion - $mean}]]
      }
      puts "cts: $clock at $corner, capture registers of the ports [port_offsets $clock $corner $::port_registers]"
      if {abs($offset) > $::offset_limit} {
        error [format "cts: %s inside the partitions %+.1f ps from the registers at %s, beyond %.1f ps" \
          $clock $offset $corner $::offset_limit]
      }
    }
  }

  # The limit holds at the typical corner, which the stage does not load;
  # the slow corner stands in for it.
  set worst 0.0
  set over 0
  foreach pin [all_registers -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $::clock_slew_limit} {
      incr over
    }
  }
  puts [format "cts: clock pin slew at most %.1f ps at SS, %d pins above %.1f ps" $worst $over $::clock_slew_limit]
}

# ----------------------------------------------------------------------------
# Trunks, taps and groups
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set port_registers [port_capture_registers $port_capture_inputs]
# {register lead}: the capture registers that are balanced ahead
set lead_registers {}
foreach {pattern lead} $port_capture_leads {
  foreach name [dict keys [port_capture_registers [list $pattern]]] {
    dict set lead_registers $name $lead
  }
}
set clock_taps {}
set tree_nets {}
dict for {root pins} $partition_clocks {
  set port [lindex [$root getBTerms] 0]
  if {$port eq ""} {
    error "cts: partition clock net [$root getName] comes from no port"
  }
  set clock [port_clock [$port getName]]

  # Sinks of the port
  set sinks {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] ne "CLK"} {
      error "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on $clock is no clock pin"
    }
    lappend sinks $iterm
    $iterm disconnect
  }

  # Trunk from the root buffer
  set pins [lsort -command {apply {{a b} {expr {[pin_x $a] < [pin_x $b] ? -1 : 1}}}} $pins]
  set line 0
  foreach pin $pins {
    set line [expr {max($line, [[$pin getBBox] yMax] + round($trunk_line * $dbu))}]
  }
  set box [$port getBBox]
  lassign [point [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] port_x port_y
  set net [add_buffer ${clock}_trunk_0 $trunk_buffer $port_x $port_y $root]
  set node [point [expr {([pin_x [lindex $pins 0]] + [pin_x [lindex $pins end]]) / 2}] $line]
  set net [run_trunk ${clock}_trunk $net [list $port_x $port_y $port_x $line {*}$node] 1]
  set taps [build_trunk ${clock}_trunk $net {*}$node $pins $line]

  # Sinks to the nearest tap by x
  set members {}
  foreach sink $sinks {
    set x [lindex [inst_centre [$sink getInst]] 0]
    set nearest ""
    foreach {pin tap} $taps {
      if {$nearest eq "" || abs([pin_x $pin] - $x) < $best} {
        set nearest $tap
        set best [expr {abs([pin_x $pin] - $x)}]
      }
    }
    set kind registers
    if {[string match ICG* [[[$sink getInst] getMaster] getName]]} {
      set kind [expr {[llength [gated_registers [$sink getInst]]] > $large_gate ? "large_gates" : "gates"}]
    } elseif {[dict exists $lead_registers [[$sink getInst] getName]]} {
      set kind leads
    }
    dict lappend members $nearest $kind $sink
  }

  # Groups by kind, split at gaps in x
  set groups {}
  set index 0
  foreach {pin tap} $taps {
    # A tap with no top register near it drives its partition pin alone.
    # With the dealer's port registers placed freely, no ring_clk register
    # stood nearest tap 3 (run 043).
    if {![dict exists $members $tap]} {
      puts "cts: tap $index of $clock at x [format %.1f [expr {[pin_x $pin] / double($dbu)}]] drives its partition pin alone"
      incr index
      continue
    }
    set kinds {}
    foreach {kind sink} [dict get $members $tap] {
      dict lappend kinds $kind [list [lindex [inst_centre [$sink getInst]] 0] $sink]
    }
    set parts {}
    dict for {kind sinks} $kinds {
      set part 0
      set last ""
      foreach sink [lsort -real -index 0 $sinks] {
        lassign $sink x sink
        if {$last ne "" && $x - $last > $group_gap * $dbu} {
          incr part
        }
        set last $x
        dict lappend parts ${kind}_$part $sink
      }
    }
    dict for {kind loads} $parts {
      set name ${clock}_tap_${index}_$kind
      set registers $loads
      if {[string match *gates* $kind]} {
        set registers {}
        foreach gate $loads {
          lappend registers {*}[gated_registers [$gate getInst]]
          lappend tree_nets {*}[gated_nets [$gate getInst]]
        }
      }
      set x 0
      set y 0
      foreach load $loads {
        lassign [inst_centre [$load getInst]] load_x load_y
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
      }
      set centre [point [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
      set group_net [add_buffer $name $cts_root_buffer {*}$centre $tap]
      foreach load $loads {
        $load connect $group_net
      }
      lappend tree_nets $group_net
      set lead [expr {[string match leads_* $kind] ? [dict get $lead_registers [[[lindex $loads 0] getInst] getName]] : 0.0}]
      dict set groups $name [dict create loads [list [[$block findInst $name] findITerm A]] \
        registers $registers centre $centre tap [inst_centre [driver_of $tap]] lead $lead]
    }
    incr index
  }
  dict set clock_taps $clock [dict create pins [dict keys [dict create {*}$taps]] groups $groups]
}

# ----------------------------------------------------------------------------
# Group trees
# ----------------------------------------------------------------------------

# Without -repair_clock_nets, which would buffer the trunks again
set start [clock seconds]
set cells_before [llength [$block getInsts]]
clock_tree_synthesis -clk_nets [join [lmap net $tree_nets {$net getName}]] \
  -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cluster_size \
  -sink_clustering_max_diameter $cluster_diameter {*}$cts_options
puts "cts: [expr {[llength [$block getInsts]] - $cells_before}] clock cells for [llength $tree_nets] group and gate nets in [expr {[clock seconds] - $start}] s"

# ----------------------------------------------------------------------------
# Leaf slew
# ----------------------------------------------------------------------------

# The tree builder spreads a leaf over up to 100 um where its group's sinks
# are scattered, and such leaves reached 119 ps of clock slew at the slow
# corner in the trials of run 038. A leaf whose clock pins pass the limit
# gets a copy of its buffer: each takes the loads on its side of their
# middle by x and stands at their centre, both fed from the leaf's branch.
set_propagated_clock [all_clocks]
update_arrivals
set slow_leaves {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= $clock_slew_limit} continue
  set net [[sta::sta_to_db_pin $pin] getNet]
  set driver [driver_of $net]
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    dict set slow_leaves $net $driver
  }
}
dict for {net driver} $slow_leaves {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list [lindex [inst_centre [$iterm getInst]] 0] $iterm]
    }
  }
  if {[llength $loads] < 2} continue
  set loads [lsort -real -index 0 $loads]
  set half [expr {[llength $loads] / 2}]
  set copy [add_buffer [$driver getName]_copy [[$driver getMaster] getName] 0 0 [[$driver findITerm A] getNet]]
  foreach part [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] inst [list $driver [driver_of $copy]] {
    set x 0
    set y 0
    foreach load $part {
      lassign [inst_centre [[lindex $load 1] getInst]] load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
    }
    lassign [point [expr {$x / [llength $part]}] [expr {$y / [llength $part]}]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  }
  foreach load [lrange $loads $half end] {
    set iterm [lindex $load 1]
    $iterm disconnect
    $iterm connect $copy
  }
}
puts "cts: [dict size $slow_leaves] leaves split for clock slew"

