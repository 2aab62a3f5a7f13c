# The router takes up every regular net again, wired or not, which on this
# block is a full route of over 20 GB. Every net that keeps its wires is
# therefore held: its wiring is FIXED in the DEF, and the net is special
# while the router runs, so that it only stands in the way. From the odb
# the router crashes on the access points that A0's route left in it
# (updateDbAccessPoints), so this session starts from the DEF. Its passes
# still sweep the whole block and take about 13 GB, on 2 threads as on 4.
foreach lef $::env(STAGE_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_BUILD)/3_place.held.def
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
read_guides $::env(ECO_BUILD)/3_place.guides
set reports $::env(ECO_BUILD)/reports
set block [ord::get_db_block]

set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    $net setSpecial
    lappend held $net
  }
}
set open 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    incr open
  }
}
puts "eco: [llength $held] nets held, $open to route"

detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 10 \
  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
foreach net $held {
  $net clearSpecial
}
check_antennas

write_def $::env(ECO_BUILD)/4_route.held.def
