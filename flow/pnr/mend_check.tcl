# ============================================================================
# mend_check.tcl : the router's check over the mending stage's box
# ============================================================================

# A scratch session of the mending stage (mend.tcl). It runs the router's
# check over MEND_BOX (um) on MEND_DB, writes the markers to MEND_REPORT and
# their count to MEND_REPORT.count. The router keeps its view of the design
# from its first check in a session: in run 057's trial, a second check in
# the same session after new routing was read in gave a report identical to
# the first. Each check therefore has a session of its own.

read_db $::env(MEND_DB)
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set box   [lmap value $::env(MEND_BOX) {expr {round($value * $dbu)}}]
set report $::env(MEND_REPORT)
file delete $report $report.count
drt::check_drc -box $box -output_file $report -marker_name mend_check
set category [$block findMarkerCategory mend_check]
set count [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
set stream [open $report.count w]
puts $stream $count
close $stream
puts "mend_check: $count markers in ($::env(MEND_BOX)) um"
