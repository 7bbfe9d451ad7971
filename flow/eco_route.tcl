# Routing of a metal-only change's nets, every other net held as special wiring

set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_HELD_DEF)
set block [ord::get_db_block]

# Only the changed nets are regular nets with two pins or more
set routed {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend routed [$net getName]
  }
}
set handle [open $::env(ECO_FREE_NETS)]
set free [lsort [split [string trim [read $handle]]]]
close $handle
set stray [lmap name $routed {expr {$name in $free ? [continue] : $name}}]
if {[llength $stray]} {
  utl::error FLW 80 "nets to route that the change does not name: [lrange $stray 0 9]"
}
utl::info FLW 81 "[llength $routed] changed nets to route, [llength [lmap net [$block getNets] {expr {[$net isSpecial] ? $net : [continue]}}]] special nets held"

set_global_routing_layer_adjustment Metal2 $::env(METAL2_ADJUSTMENT)
set_global_routing_layer_adjustment Metal3 $::env(METAL3_ADJUSTMENT)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(UPPER_ADJUSTMENT)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -verbose
detailed_route -output_drc $::env(ECO_ROUTE_DRC) -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1

write_def $::env(ECO_ROUTED_DEF)
