# ============================================================================
# wire_layer_m7.tcl : a routed partition with one clock wire on M7
# ============================================================================

# A bad input for the layout check's wire_layers item: it copies the routed
# partition (IN, default build/stripe/6_final.odb) into OUT (default
# /tmp/wire_layer_m7.odb) with a 10 um segment on M7 appended to clknet_0_clk.
# Run:
#   openroad -no_init -no_splash -exit tests/cases/wire_layer_m7.tcl
#   CHECK_INPUT=/tmp/wire_layer_m7.odb CHECK_NETLISTS="build/synth/fex_stripe.v build/synth/fex_top.v" \
#     openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
# The check must end with "FAIL wire_layers  1 nets with wires above M6".

set in  [expr {[info exists ::env(IN)] ? $::env(IN) : "build/stripe/6_final.odb"}]
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "/tmp/wire_layer_m7.odb"}]
read_db $in
set block [ord::get_db_block]
set net [$block findNet clknet_0_clk]
if {$net eq "NULL" || [$net getWire] eq "NULL"} {
  error "wire_layer_m7: no routed clknet_0_clk in $in"
}
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath [[[ord::get_db] getTech] findLayer M7] ROUTED
$encoder addPoint 100000 100000
$encoder addPoint 110000 100000
$encoder end
write_db $out
puts "wire_layer_m7: $out written"
