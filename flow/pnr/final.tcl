# ============================================================================
# final.tcl : fill, final database and DEF for the stream
# ============================================================================

source [file join [file dirname [info script]] setup_route.tcl]

read_db $out_dir/6_2_eco.odb

# Each threshold voltage has its own implant, and the filler beside a cell
# must share it: the settings name the RVT fillers and decaps, and their
# twins in every Vt of the level are added here.
set fillers {}
foreach master $fill_masters {
  foreach vt $vt_list {
    set twin [regsub {_R$} $master "_$vt"]
    if {[[ord::get_db] findMaster $twin] eq "NULL"} {
      error "final: no filler $twin in the kit's views"
    }
    lappend fillers $twin
  }
}
# Fill closes the padding between cells.
set_placement_padding -global -left 0 -right 0
filler_placement [lsort -unique $fillers]
global_connect
check_placement -verbose

write_stage 6_final

# The stream takes the DEF without routing obstructions.
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $out_dir/6_final.def
