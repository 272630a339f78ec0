# ============================================================================
# clock_tree.tcl : clock trees and SRAM clock buffers
# ============================================================================

source [file join [file dirname [info script]] setup_route.tcl]

read_db $out_dir/4_place.odb

read_constraints $::env(SDC)
set_wire_model
restrict_cells

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the flops. The SRAMs' clock pins leave the net for the build and
# join the flops' tree after it. Partitions stay on the macro tree, which
# allows for their insertion delay.
set macro_clocks {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] && !([info exists partition_master] && [$master getName] eq $partition_master)} {
    lappend macro_clocks $iterm [$iterm getNet]
    $iterm disconnect
  }
}
puts "cts: [expr {[llength $macro_clocks] / 2}] SRAM clock pins held off the tree"

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

set start [clock seconds]
set cells_before [llength [$block getInsts]]
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cluster_size \
  -sink_clustering_max_diameter $cluster_diameter -repair_clock_nets {*}$cts_options
puts "cts: [expr {[llength [$block getInsts]] - $cells_before}] clock cells in [expr {[clock seconds] - $start}] s"

# A leaf is a net of the tree that clocks scan flops. Each SRAM gets a
# buffer of its own beside its clock pin, fed from the branch above the leaf
# under its former net that passes nearest, and so never from one behind a
# clock gate that it did not have before. Hung on the leaves directly, six
# SRAM pins of 25 fF on one leaf were clocked 540 ps after the flops, and
# their own buffers on a leaf still 120 ps after.
proc leaves {root} {
  set found {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match SDFH* [$master getName]]} {
        dict set found $net [$net getName]
      } elseif {[string match BUF* [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [dict keys $found]
}

proc net_distance {net x y} {
  set nearest 1e12
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set nearest [expr {min($nearest, abs([$box xMin] - $x) + abs([$box yMin] - $y))}]
  }
  return $nearest
}

set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set gap [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
set count 0
foreach {iterm root} $macro_clocks {
  set macro [[$iterm getInst] getBBox]
  set x [[$iterm getBBox] xMin]
  set y [[$iterm getBBox] yMin]
  set nearest ""
  foreach leaf [leaves $root] {
    set distance [net_distance $leaf $x $y]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  if {$nearest eq ""} {
    error "cts: no leaf under [$root getName] for [[$iterm getInst] getName]"
  }

  foreach output [$nearest getITerms] {
    if {[$output isOutputSignal]} {
      set leaf_driver [$output getInst]
    }
  }
  foreach input [$leaf_driver getITerms] {
    if {[$input isInputSignal]} {
      set branch [$input getNet]
    }
  }

  incr count
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$count]
  if {$x - [$macro xMin] < [$macro xMax] - $x} {
    $buffer setLocation [expr {[$macro xMin] - $gap - [$buffer_master getWidth]}] $y
  } else {
    $buffer setLocation [expr {[$macro xMax] + $gap}] $y
  }
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clock_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts [format "cts: %s from %s above %s, %.1f um away" [[$iterm getInst] getName] \
    [$branch getName] [$nearest getName] [expr {$best / double([$block getDbUnitsPerMicron])}]]
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# The port budgets count from the registers' mean clock arrival, and an
# input register that the tree clocks well after it needs hold buffers on
# its input and then misses setup (run 017: eight buffers on pix_data,
# -28 ps). A late input register moves up its branch, past leaf and delay
# buffers but never past a clock gate, to the net whose arrival is nearest
# the mean. Output registers stay, since moving them too cost the paths into
# them more than the ports gained (run 018).
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc arrival {pin clock} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times $clock]} {
    return ""
  }
  return [sta::time_sta_ui [lindex [dict values [dict get $times $clock]] 0]]
}

proc input_registers {} {
  set found {}
  set pins {}
  foreach port [all_inputs -no_clocks] {
    lappend pins {*}[get_fanout -from $port -endpoints_only -flat]
  }
  foreach pin $pins {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && [string match SDFH* [get_property $cell ref_name]]} {
      dict set found [get_full_name $cell] $cell
    }
  }
  return [dict values $found]
}

proc clock_pin {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      return $pin
    }
  }
  return ""
}

# Registers of one leaf that move to one net share a new buffer at their
# centre, so that the branch above sees one load. The buffer's own delay is allowed
# for in the choice of the net.
set groups {}
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  set mean [mean_clock_arrival $clock]
  set target [expr {$mean - $port_buffer_delay}]
  foreach register [input_registers] {
    set register_clock [clock_pin $register]
    if {$register_clock eq ""} continue
    set latency [arrival $register_clock $clock]
    if {$latency eq "" || $latency <= $mean + $port_register_tolerance} continue

    set best ""
    set net [get_nets -of_objects $register_clock]
    while 1 {
      set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
      if {[llength $driver] != 1} break
      set cell [get_cells -of_objects $driver]
      if {![string match BUF* [get_property $cell ref_name]]} break
      set input [get_pins -of_objects $cell -filter "direction==input"]
      set upper [arrival $input $clock]
      if {$upper eq "" || $upper < $target - $port_register_tolerance} break
      set best [get_nets -of_objects $input]
      set net $best
      if {$upper <= $target + $port_register_tolerance} break
    }
    if {$best eq ""} continue
    dict lappend groups [list $best [get_nets -of_objects $register_clock]] [list $register_clock $latency $mean]
  }
}

set moved 0
set buffer_master [[ord::get_db] findMaster $port_clock_buffer]
dict for {key members} $groups {
  set upper [lindex $key 0]
  set upper_net [sta::sta_to_db_net $upper]
  set sum_x 0
  set sum_y 0
  foreach member $members {
    set box [[[sta::sta_to_db_pin [lindex $member 0]] getInst] getBBox]
    incr sum_x [$box xMin]
    incr sum_y [$box yMin]
  }
  incr count
  set buffer [odb::dbInst_create $block $buffer_master port_clock_buffer_$count]
  $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block port_clock_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $upper_net
  [$buffer findITerm Y] connect $net
  foreach member $members {
    lassign $member register_clock latency mean
    set iterm [sta::sta_to_db_pin $register_clock]
    $iterm disconnect
    $iterm connect $net
    incr moved
  }
  puts [format "cts: %d input registers from %s, latency up to %.0f ps against a mean of %.0f ps" \
    [llength $members] [get_full_name $upper] [tcl::mathfunc::max {*}[lmap member $members {lindex $member 1}]] $mean]
}
puts "cts: $moved input registers moved up their branch"

detailed_placement
check_placement -verbose

write_stage 5_1_tree
