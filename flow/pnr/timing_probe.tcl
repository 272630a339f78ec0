# ============================================================================
# timing_probe.tcl : slack of a routed database at one corner and mode
# ============================================================================

# A session of its own reads PROBE_DB with PROBE_SPEF at CORNER under SDC,
# one corner loaded as in the sign-off. It writes to PROBE_REPORT:
#   worst SETUP HOLD                 worst slack in ps
#   cell NAME SLACK                  for each instance named in PROBE_CELLS
#                                    (a file, one name a line): the worst
#                                    setup slack over its output pins in ps,
#                                    or "none" where no constrained path
#                                    passes them in this mode
#   hold ENDPOINT SLACK              each endpoint under PROBE_HOLD_TARGET ps
# An instance that is missing stops the session.
source [file join [file dirname [info script]] setup_route.tcl]

# The parasitics come before the constraints, whose port budgets count from
# the register nearest the mean clock arrival when they are read. Read the
# other way round, that register was picked on unextracted wires, and on
# run 055's top the shift mode's hold on the pixel inputs at FF read
# 21.7 ps lower than in this order (record 055).
read_db $::env(PROBE_DB)
read_spef $::env(PROBE_SPEF)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set report [open $::env(PROBE_REPORT) w]
puts $report [format "worst %.3f %.3f" [sta::worst_slack -max] [sta::worst_slack -min]]

set names {}
if {[info exists ::env(PROBE_CELLS)] && $::env(PROBE_CELLS) ne ""} {
  set stream [open $::env(PROBE_CELLS)]
  set names [split [string trim [read $stream]] \n]
  close $stream
}
foreach name $names {
  if {$name eq ""} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "probe: no instance $name"
  }
  set worst ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set slack [get_property [get_pins "$name/[[$iterm getMTerm] getName]"] slack_max]
    if {$slack eq "" || abs($slack) > 1e29} continue
    set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
  }
  if {$worst eq ""} {
    puts $report "cell $name none"
  } else {
    puts $report [format "cell %s %.3f" $name $worst]
  }
}

if {[info exists ::env(PROBE_HOLD_TARGET)]} {
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $::env(PROBE_HOLD_TARGET)] {
    puts $report [format "hold %s %.3f" [get_full_name [get_property $path_end endpoint]] \
      [get_property $path_end slack]]
  }
}
close $report
puts [format "probe %s at %s: setup worst %.1f, hold worst %.1f ps" \
  [file rootname [file tail $::env(SDC)]] $corner [sta::worst_slack -max] [sta::worst_slack -min]]
