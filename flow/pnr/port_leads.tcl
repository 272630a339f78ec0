# ============================================================================
# port_leads.tcl : port capture groups into the window about the mean arrival
# ============================================================================

# The tree stage balances the registers that capture pix_t* ahead of the
# partitions' inside arrival (port_capture_leads, top_clock.tcl), and the
# sign-off holds every register on a port path within 5% of the period of
# the clock's mean register arrival, at every corner. On run 055's routed
# database the pixel group's 67 registers stood 55.6 to 57.5 ps before the
# mean at the slow corner, while their inputs kept 20.0 ps of hold at the
# fast corner. Two LVT to RVT swaps of BUFx4 stages there, about 9 ps each
# at the slow corner, gave 39.3 ps in the sign-off, with 14.7 ps of hold
# left on those inputs.
#
# A session of its own reads LEADS_DB with LEADS_SPEF at the slow corner
# under SDC. For each lead group, the delay stages in front of its group
# buffer take the next slower flavour one at a time (LVT to RVT, SLVT to
# LVT), the stage nearest the group first, until the group's earliest
# register stands within the window less the margin. The cells of the
# ASAP7 flavours share their outline and pins, so no wire changes. It
# writes to LEADS_REPORT:
#   group NAME REGISTERS EARLIEST LATEST MEAN   before the swaps, in ps
#   swap INSTANCE FROM TO                       each swap, in order
#   result NAME REGISTERS EARLIEST LATEST MEAN  after them
# A group whose chain runs out of slower flavours stops the session.
source [file join [file dirname [info script]] setup_route.tcl]

read_db $::env(LEADS_DB)
read_spef $::env(LEADS_SPEF)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

set leads_clock clk
set window [expr {0.05 * [get_property [get_clocks $leads_clock] period]}]
set margin 8.0
set slower {SL L L R}

set block [ord::get_db_block]

# Midpoint of the early and late rising arrival at a clock pin, in ps
proc clock_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[string match "*(clock prop)*" [$path tag]]} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    error "leads: no clock arrival at [get_full_name $pin]"
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 * 1e12}]
}

# Register clock pins below a clock buffer, through the buffers of its tree.
# The tree builder's dummy loads drive nothing and are passed over.
proc drives_nothing {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc tree_clock_pins {inst} {
  set pins {}
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {[drives_nothing $load]} continue
    if {[string match BUF* [[$load getMaster] getName]]} {
      lappend pins {*}[tree_clock_pins $load]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend pins $iterm
    } else {
      error "leads: [$load getName]/[[$iterm getMTerm] getName] below [$inst getName] is no clock pin"
    }
  }
  return $pins
}

# The delay stages in front of a group buffer, the nearest first
proc group_stages {inst} {
  set stages {}
  while 1 {
    set driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match *_delay_* [$driver getName]]} break
    lappend stages $driver
    set inst $driver
  }
  return $stages
}

proc slower_twin {inst} {
  set master [$inst getMaster]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [$master getName] - stem vt] || ![dict exists $::slower $vt]} {
    return ""
  }
  set twin [[ord::get_db] findMaster $stem[dict get $::slower $vt]]
  if {$twin eq "NULL"} {
    return ""
  }
  if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    error "leads: [$twin getName] and [$master getName] differ in outline"
  }
  return $twin
}

proc group_line {tag name pins} {
  sta::find_timing
  set times [lsort -real [lmap iterm $pins {clock_arrival $iterm}]]
  set mean [expr {[mean_clock_arrival $::leads_clock] * 1.0}]
  return [list [format "%s %s %d %.2f %.2f %.2f" $tag $name [llength $pins] [lindex $times 0] [lindex $times end] $mean] \
    [expr {[lindex $times 0] - $mean}]]
}

set groups [lsort [lmap inst [$block getInsts] {
  set name [$inst getName]
  if {![string match "${leads_clock}_tap_*_leads_*" $name] || [string match *_delay_* $name]} continue
  set name
}]]
if {![llength $groups]} {
  error "leads: no lead group on $leads_clock"
}

set report [open $::env(LEADS_REPORT) w]
foreach name $groups {
  set inst [$block findInst $name]
  set pins [tree_clock_pins $inst]
  lassign [group_line group $name $pins] line lead
  puts $report $line
  puts "leads: $line"
  set stages [group_stages $inst]
  while {$lead < $margin - $window} {
    set stage ""
    foreach candidate $stages {
      if {[slower_twin $candidate] ne ""} {
        set stage $candidate
        break
      }
    }
    if {$stage eq ""} {
      close $report
      error [format "leads: %s stays %.2f ps before the mean with its %d delay stages at their slowest" \
        $name [expr {-$lead}] [llength $stages]]
    }
    set from [[$stage getMaster] getName]
    $stage swapMaster [slower_twin $stage]
    puts $report "swap [$stage getName] $from [[$stage getMaster] getName]"
    lassign [group_line result $name $pins] - lead
    puts "leads: swap [$stage getName] $from to [[$stage getMaster] getName], earliest [format %.2f $lead] ps from the mean"
  }
  lassign [group_line result $name $pins] line lead
  puts $report $line
  puts "leads: $line"
}
close $report
