# ============================================================================
# final.tcl : fill, final database and DEF for the stream
# ============================================================================

source [file join [file dirname [info script]] setup_route.tcl]

read_db $out_dir/6_2_eco.odb

filler_placement $fill_masters
global_connect
check_placement -verbose

write_stage 6_final

# The stream takes the DEF without routing obstructions.
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $out_dir/6_final.def
