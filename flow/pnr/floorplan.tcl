# ============================================================================
# floorplan.tcl : outline, macros, pins, keep-outs and taps
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $out_dir/1_scan.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value}   { expr {$value / double($::dbu)} }
proc snap_up {value grid}   { expr {ceil($value / $grid - 1e-9) * $grid} }
proc snap_down {value grid} { expr {floor($value / $grid + 1e-9) * $grid} }

proc master_size {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name"
  }
  list [um [$master getWidth]] [um [$master getHeight]]
}

proc macros_of {master {pattern *}} {
  set names {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      dict set names [$inst getName] $inst
    }
  }
  lmap name [lsort -dictionary [dict keys $names]] {dict get $names $name}
}

proc place_at {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "  %-40s %-4s %9.3f %9.3f" [$inst getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]]]
}

# Pin channels get soft blockages. The global placer keeps logic out of
# them, and the legalizer and later repair may still use them for buffers.
# A partial blockage would not serve, since the legalizer treats it as hard.
proc channel_blockage {x0 y0 x1 y1 kind} {
  create_blockage -region [list $x0 $y0 $x1 $y1] {*}[expr {$kind eq "soft" ? "-soft" : ""}]
}

proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  lsort -unique -dictionary $names
}

# Groups share the span in proportion to their pin counts, in the order given.
proc spread_groups {side groups from to} {
  set lists [lmap group $groups {ports_matching $group}]
  set total [llength [concat {*}$lists]]
  set start $from
  foreach group $groups names $lists {
    set stop [expr {$start + ($to - $from) * [llength $names] / double($total)}]
    set_io_pin_constraint -pin_names $group -region [format "%s:%.3f-%.3f" $side $start $stop]
    set start $stop
  }
  concat {*}$lists
}

# Name of the cell that drives a port
proc port_driver {port} {
  set net [[$::block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  error "no driver on port $port"
}

# Region and group of the instances that match, with exceptions
proc place_region {name box members {exceptions {}}} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType EXCLUSIVE
  lassign [lmap value $box {expr {round($value * $::dbu)}}] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach pattern $members {
    set matched($pattern) 0
  }
  foreach inst [$::block getInsts] {
    set inst_name [$inst getName]
    set member 0
    foreach pattern $members {
      if {[string match $pattern $inst_name]} {
        set member 1
        incr matched($pattern)
      }
    }
    foreach pattern $exceptions {
      set member [expr {$member && ![string match $pattern $inst_name]}]
    }
    # A cell already in a region stays in it.
    if {$member && [$inst getGroup] eq "NULL"} {
      $group addInst $inst
      incr count
    }
  }
  # Every pattern names cells that the floorplan relies on, such as the
  # descriptor side's copy of the port enable, so one that matches nothing
  # stops the stage.
  foreach pattern $members {
    if {$matched($pattern) == 0} {
      error "region $name: no instance matches $pattern"
    }
  }
  puts [format "  region %-12s %4d cells  %9.3f %9.3f %9.3f %9.3f" $name $count {*}$box]
}

# Literal glob patterns for the cells beside the matching registers within
# a module: the inverters and buffers that their outputs drive, and the gate
# that drives a data input and has no other load. ASAP7's scan flop has only
# QN, so each register's output passes an inverter, and a register with a
# synchronous reset takes its data through a gate.
proc register_neighbours {patterns module} {
  set found {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![llength [lmap pattern $patterns {if {![string match $pattern $name]} continue; set pattern}]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set cells {}
      if {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && [regexp {^(INV|BUF)} [[[$load getInst] getMaster] getName]]} {
            lappend cells [$load getInst]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "D" && [llength [$net getITerms]] == 2} {
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal] && ![regexp {^(SDF|DFF|DHL|DLL|ICG)} [[[$driver getInst] getMaster] getName]]} {
            lappend cells [$driver getInst]
          }
        }
      }
      foreach cell $cells {
        if {[string match $module/* [$cell getName]]} {
          lappend found [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} [$cell getName]]
        }
      }
    }
  }
  return [lsort -unique $found]
}

# A glob pattern for one element of a bus register, whose instance names
# keep the escaped brackets of the netlist: base\[index\]
proc bus_pattern {base index} {
  return "[string map {[ \\[ ] \\] * \\* ? \\?} $base]\\\\\\\[$index\\\\\\\]"
}

# The dealer's registers and gate at one partition's pixel port: data,
# first, configuration, valid and the credit capture, with their ties
proc dealer_port_cells {stripe} {
  global pixel_data_width pixel_config_width
  set patterns [list [bus_pattern u_dealer/g_port $stripe].u_port_gate/* \
    [bus_pattern u_dealer/stripe_valid $stripe]* [bus_pattern u_dealer/stripe_first $stripe]* \
    [bus_pattern u_dealer/credit_capture $stripe]*]
  for {set bit 0} {$bit < $pixel_data_width} {incr bit} {
    lappend patterns [bus_pattern u_dealer/stripe_data [expr {$stripe * $pixel_data_width + $bit}]]*
  }
  for {set bit 0} {$bit < $pixel_config_width} {incr bit} {
    lappend patterns [bus_pattern u_dealer/stripe_config [expr {$stripe * $pixel_config_width + $bit}]]*
  }
  return $patterns
}

# The x span, in um, of a placed macro's pins that match
proc pin_span {inst pattern} {
  set xs {}
  foreach iterm [$inst getITerms] {
    if {![string match $pattern [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    lappend xs [um [$box xMin]] [um [$box xMax]]
  }
  if {![llength $xs]} {
    error "[$inst getName]: no pin matches $pattern"
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}

# A box of the given width centred on x, on sites, from y0 to y1
proc strip_box {centre width y0 y1} {
  set x0 [snap_down [expr {$centre - $width / 2}] 0.054]
  return [list $x0 $y0 [expr {$x0 + round($width / 0.054) * 0.054}] $y1]
}

# ----------------------------------------------------------------------------
# Measured area
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# The partition's utilization counts its SRAMs with the cells, as the
# plan's outline derivation does. The top's counts its own cells over the
# band left beside the partitions.
if {$level eq "fex_stripe"} {
  set needed_area [expr {($macro_area + $cell_area) / $target_utilization}]
} else {
  set needed_area [expr {$macro_area + $cell_area / $target_utilization}]
}
puts [format "cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Die widths are kept on 0.432 um (sites, M3 to M5 tracks) and heights on
# 2.16 um (rows, M4 tracks), so that a partition copy stays on the top's
# grids wherever the top puts it.
set x_grid 0.432
set y_grid 2.16
set site_width 0.054
set track_y 0.048

if {$level eq "fex_stripe"} {
  lassign [master_size $bank_master] bank_width bank_height
  set pair_width  [expr {2 * $bank_width + $pin_channel}]
  set min_width   [expr {4 * $pair_width + 2 * $site_width + $min_pin_gap}]
  set min_height  [expr {3 * $bank_height + 4 * $pin_channel}]
  set core_width  [expr {max(sqrt($needed_area * $aspect_ratio), $min_width)}]
  set core_height [expr {max($needed_area / $core_width, $min_height)}]
} else {
  lassign [master_size $partition_master] part_width part_height
  lassign [master_size $buffer_master] buffer_width buffer_height
  set core_width  [expr {$partition_count * ($part_width + $x_grid)
    + ($partition_count - 1) * $partition_channel}]
  set band_area   [expr {$needed_area - $partition_count * $part_width * $part_height}]
  set band_height [expr {max($band_area / $core_width, $buffer_height + $band_room)}]
  set core_height [expr {$part_height + $band_height}]
}

set die_width  [snap_up [expr {$core_width + 2 * $core_margin}] $x_grid]
set die_height [snap_up [expr {$core_height + 2 * $core_margin}] $y_grid]
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
puts [format "die %.3f x %.3f um, core %.3f %.3f %.3f %.3f" \
  $die_width $die_height $core_x0 $core_y0 $core_x1 $core_y1]

# ----------------------------------------------------------------------------
# Partition macro plan
# ----------------------------------------------------------------------------

# Integral banks stand in face-to-face pairs, MY west and R0 east, so that
# both pin edges share one channel. Pairs abut back to back, and the north
# row leaves a gap in the middle for the partition pins.
proc place_bank_row {banks y} {
  global core_x0 core_x1 bank_width pin_channel site_width
  set west [lrange $banks 0 3]
  set east [lrange $banks 4 7]
  set x $core_x0
  set channels {}
  foreach {left right} $west {
    place_at $left $x $y MY
    set gap_x0 [expr {$x + $bank_width}]
    set x [snap_up [expr {$gap_x0 + $pin_channel}] $site_width]
    lappend channels [list $gap_x0 $x]
    place_at $right $x $y R0
    set x [snap_up [expr {$x + $bank_width}] $site_width]
  }
  set west_end $x
  set x [snap_down [expr {$core_x1 - $bank_width}] $site_width]
  foreach {right left} [lreverse $east] {
    place_at $right $x $y R0
    set gap_x1 $x
    set x [snap_down [expr {$x - $pin_channel - $bank_width}] $site_width]
    lappend channels [list [expr {$x + $bank_width}] $gap_x1]
    place_at $left $x $y MY
    set x [snap_down [expr {$x - $bank_width}] $site_width]
  }
  set east_start [expr {$x + $bank_width}]
  list $west_end $east_start $channels
}

if {$level eq "fex_stripe"} {
  set all_rams [macros_of $bank_master]
  set lines    [macros_of $bank_master $line_pattern]
  set banks    [lmap inst $all_rams {if {$inst in $lines} continue; set inst}]
  if {[llength $banks] != $bank_count || [llength $lines] != $line_count} {
    error "expected $bank_count banks and $line_count line macros, found [llength $banks] and [llength $lines]"
  }

  puts "macro placement"
  set north_y [snap_down [expr {$core_y1 - $bank_height}] $track_y]
  set south_y [snap_up $core_y0 $track_y]
  lassign [place_bank_row [lrange $banks 0 7] $north_y] gap_x0 gap_x1 north_channels
  lassign [place_bank_row [lrange $banks 8 15] $south_y] - - south_channels

  foreach channel $north_channels {
    lassign $channel x0 x1
    channel_blockage $x0 $north_y $x1 [expr {$north_y + $bank_height}] soft
  }
  foreach channel $south_channels {
    lassign $channel x0 x1
    channel_blockage $x0 $south_y $x1 [expr {$south_y + $bank_height}] soft
  }

  # Response lines face west, towards the suppression logic, and stand
  # east to west from the core's east edge with a pin channel between them.
  set line_y [snap_down [expr {($core_y0 + $core_y1 - $bank_height) / 2}] $track_y]
  set x [snap_down [expr {$core_x1 - $bank_width}] $site_width]
  foreach line [lreverse $lines] {
    place_at $line $x $line_y R0
    set channel_x1 $x
    set x [snap_down [expr {$x - $pin_channel - $bank_width}] $site_width]
    if {$line ne [lindex $lines 0]} {
      channel_blockage [expr {$x + $bank_width}] $line_y $channel_x1 \
        [expr {$line_y + $bank_height}] soft
    }
  }

  set pin_x0 [expr {$gap_x0 + 2.0}]
  set pin_x1 [expr {$gap_x1 - 2.0}]
  set placed_ports [spread_groups top $pin_order $pin_x0 $pin_x1]
}

# ----------------------------------------------------------------------------
# Top macro plan
# ----------------------------------------------------------------------------

if {$level eq "fex_top"} {
  set partitions [macros_of $partition_master]
  set buffers    [macros_of $buffer_master]
  set headers    [macros_of $header_master]
  if {[llength $partitions] != $partition_count || [llength $buffers] != $buffer_count
      || [llength $headers] != $header_count} {
    error "macro count mismatch: [llength $partitions] partitions, [llength $buffers] buffer banks, [llength $headers] header banks"
  }

  # Partition origins on the 0.432 um grid keep their pins on the top's
  # tracks and their outlines on the top's sites.
  puts "macro placement"
  set x [snap_up $core_x0 $x_grid]
  set part_y [snap_up $core_y0 $track_y]
  set channels {}
  foreach part $partitions {
    place_at $part $x $part_y R0
    set channel_x0 [expr {$x + $part_width}]
    set x [snap_up [expr {$channel_x0 + $partition_channel}] $x_grid]
    lappend channels [list $channel_x0 [expr {min($x, $core_x1)}]]
  }
  set channels [lrange $channels 0 end-1]
  foreach channel $channels {
    lassign $channel x0 x1
    channel_blockage $x0 $core_y0 $x1 [expr {$part_y + $part_height}] hard
  }
  set band_y0 [expr {$part_y + $part_height}]

  # Descriptor banks and the header bank face west, east to west from the
  # packer strip, each behind the pin channel of the one to its west.
  lassign [master_size $header_master] header_width header_height
  set x [snap_down [expr {$core_x1 - $packer_strip - $buffer_width}] $site_width]
  foreach ram [concat [lreverse $buffers] $headers] {
    set width  [um [[$ram getMaster] getWidth]]
    set height [um [[$ram getMaster] getHeight]]
    if {$ram in $headers} {
      set x [snap_down [expr {$x + $buffer_width - $width}] $site_width]
    }
    set y [snap_down [expr {$core_y1 - $height}] $track_y]
    place_at $ram $x $y R0
    set ram_x0 $x
    set x [snap_down [expr {$x - $ram_channel - $buffer_width}] $site_width]
  }

  # Each stream's valid or ready port is the one that rst_n gates, and it
  # takes the north end of its edge, nearest the reset pin.
  set placed_ports [spread_groups left $west_pins $band_y0 $core_y1]
  lappend placed_ports {*}[spread_groups right $east_pins $band_y0 $core_y1]
  foreach group $south_pins channel [list [lindex $channels 0] [lindex $channels end]] {
    lassign $channel x0 x1
    lappend placed_ports {*}[spread_groups bottom [list $group] [expr {$x0 + 1.0}] [expr {$x1 - 1.0}]]
  }
  lassign $north_span from to
  set north_x0 [expr {$core_x0 + $from * ($core_x1 - $core_x0)}]
  set north_x1 [expr {$core_x0 + $to * ($core_x1 - $core_x0)}]
  lappend placed_ports {*}[spread_groups top $north_order $north_x0 $north_x1]

  # rst_n reaches only the first stage of its synchronizer, within the
  # 1,000 ps bound of the crossings, so the pin stands near that register.
  set reset_x [expr {$core_x0 + $reset_position * ($core_x1 - $core_x0)}]
  lappend placed_ports {*}[spread_groups top {rst_n} [expr {$reset_x - 1.0}] [expr {$reset_x + 1.0}]]

  # --------------------------------------------------------------------------
  # Placement regions
  # --------------------------------------------------------------------------

  # The pixel intake stands at the west end by the pixel pins, the
  # normalizer west of the descriptor banks, and the packer in the strip
  # east of them by the descriptor pins. Each port gate joins the unit
  # beside its port, and the descriptor side's copy of the core port
  # enable joins the packer. The regions steer global placement only, and
  # global_place.tcl removes them once it is done.
  #
  # The dealer's registers at each partition's pixel ports stand in the
  # strip between that partition and the band's regions, centred on its
  # pixel pins, and the relay that feeds stripes 2 and 3 stands halfway
  # between the intake and stripe 3's ports. Held in the intake, stripe 3's
  # port registers stood 800 um from its pins, with 839 ps of wire and
  # buffers against the 700 ps that the partition's budget leaves (run 042);
  # left free, global placement kept all four ports by the dealer (run 043).
  # Each register's output inverter and reset gate join its region: left in
  # the intake, stripe 3's inverters put 1,267 ps of wire and buffers
  # between its port registers and its pins, and the credit capture's reset
  # gate 1,226 ps between the pin and that register (trials of run 045).
  # These regions come first, and a cell in one of them stays out of the
  # intake.
  set region_y0 [expr {$band_y0 + $band_channel}]
  set intake_x1 [snap_down [expr {$core_x0 + $intake_width}] $site_width]
  set packer_x0 [snap_up [expr {$core_x1 - $packer_strip + $macro_halo}] $site_width]
  set normalizer_x1 [snap_down [expr {$ram_x0 - $ram_channel}] $site_width]
  set normalizer_x0 [snap_up [expr {$normalizer_x1 - $normalizer_width}] $site_width]

  puts "placement regions"
  set strip_y0 [snap_up [expr {$band_y0 + $macro_halo}] $track_y]
  set port_centres {}
  foreach part $partitions stripe {0 1 2 3} {
    lassign [pin_span $part pix_*] pin_x0 pin_x1
    set centre [expr {($pin_x0 + $pin_x1) / 2}]
    lappend port_centres $centre
    set cells [dealer_port_cells $stripe]
    place_region port$stripe [strip_box $centre $port_region_width $strip_y0 $region_y0] \
      [concat $cells [register_neighbours $cells u_dealer]]
  }
  set relay_centre [expr {(($core_x0 + $intake_x1) / 2 + [lindex $port_centres 3]) / 2}]
  set cells [list {u_dealer/relay_*} {u_dealer/u_relay_gate/*} [bus_pattern u_dealer/g_port 2].source_* \
    [bus_pattern u_dealer/credit_relay 2]* [bus_pattern u_dealer/credit_relay 3]*]
  place_region relay [strip_box $relay_centre $port_region_width $strip_y0 $region_y0] \
    [concat $cells [register_neighbours $cells u_dealer]]
  place_region intake [list $core_x0 $region_y0 $intake_x1 $core_y1] \
    [list u_dealer/* [port_driver pix_tready]]
  place_region normalizer [list $normalizer_x0 $region_y0 $normalizer_x1 $core_y1] \
    {u_normalizer/*}
  place_region packer [list $packer_x0 $region_y0 $core_x1 $core_y1] \
    [list u_packer/* [port_driver desc_tvalid] {desc_port_enable*}]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set all_ports [ports_matching *]
set missing [lmap name $all_ports {if {$name in $placed_ports} continue; set name}]
if {[llength $missing]} {
  error "ports without a side: $missing"
}
place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width

# Global placement charges the area of every blockage against each of its
# regions, wherever the blockage lies, and the top's regions would be left
# with no room. The top therefore has no blockage in the bank pin channels,
# and its partition channels keep theirs only until tapcell has cut the rows
# beneath, which keeps cells out of them for good.
if {$level eq "fex_top"} {
  foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

report_utilization

write_stage 2_floorplan
