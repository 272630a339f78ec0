# ============================================================================
# final.tcl : fill, final database and DEF for the stream
# ============================================================================

source [file join [file dirname [info script]] setup_route.tcl]

read_db $out_dir/6_4_hold.odb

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

# Verilog gives nets and instances one namespace, and a netlist that uses a
# name for both stops Yosys. The top's trunk buffers named their output
# nets as themselves (run 033); such a net takes a suffix here.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new ${name}_net
  while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
    append new _
  }
  $net rename $new
  incr renamed
}
puts "final: $renamed nets renamed apart from an instance of the same name"

write_stage 6_final

# The stream takes the DEF without routing obstructions.
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $out_dir/6_final.def
