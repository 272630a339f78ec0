# ============================================================================
# setup_route.tcl : corners and settings for the stages after placement
# ============================================================================

# CORNERS names the corners of the session, the slow one first. With more
# than one, OpenSTA takes each Liberty file for one corner only, so each file
# that setup.tcl reads for the slow corner is read for every corner under
# that corner's name. The SRAM view serves every corner.
set corners SS
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
} elseif {[info exists ::env(CORNER)]} {
  set corners $::env(CORNER)
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
  rename read_liberty read_liberty_corner
  proc read_liberty {path} {
    foreach corner $::corners {
      read_liberty_corner -corner $corner [string map [list _SS_ _${corner}_ _SS. _${corner}.] $path]
    }
  }
}

source [file join [file dirname [info script]] setup.tcl]

# The padding of placement (place.tcl) holds at every later legalization.
set_placement_padding -global -left 1 -right 1

# Runs repeat exactly only at one thread count: THREADS from make, else 4.
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}
source $flow_dir/settings/${level}_route.tcl

if {[llength $corners] > 1} {
  rename read_liberty {}
  rename read_liberty_corner read_liberty
}

# ----------------------------------------------------------------------------
# Reports shared by the stages
# ----------------------------------------------------------------------------

proc report_corners {label} {
  foreach corner $::corners {
    set scope [expr {[llength $::corners] > 1 ? [list -corner $corner] : {}}]
    puts [format "%s %s: setup worst %.1f TNS %.1f, hold worst %.1f ps" $label $corner \
      [sta::worst_slack -max {*}$scope] [sta::total_negative_slack -max {*}$scope] \
      [sta::worst_slack -min {*}$scope]]
  }
}

proc report_clocks {} {
  foreach corner $::corners {
    set several [expr {[llength $::corners] > 1}]
    puts "clocks at $corner"
    report_clock_skew -setup {*}[expr {$several ? [list -corner $corner] : {}}]
    report_clock_skew -hold {*}[expr {$several ? [list -corner $corner] : {}}]
    report_clock_latency {*}[expr {$several ? [list -scenes $corner] : {}}]
  }
}
