read_db $::env(ECO_BUILD)/3_place.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# Every signal net is routed afresh from its guides: A0's for the nets that
# the change left alone, the incremental global route's for the rest. With
# A0's wires kept, the router stopped twice with DRT-1231 at a pin of an
# untouched cell, each time on a kept net that it had ripped up, 25 and 74
# minutes in. The added cells change the base layers, so every mask is new
# in B0 anyway. A round of threshold-voltage swaps alone leaves no net
# without wires, and its database goes on as it is.
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getGuides]]} {
    incr unrouted
  }
}
puts "eco: $unrouted nets without wires"
if {!$unrouted} {
  write_db $::env(ECO_BUILD)/4_route.odb
  exit
}

set routed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  if {![llength [$net getGuides]]} {
    error "eco: [$net getName] has wires but no guides"
  }
  odb::dbWire_destroy $wire
  incr routed
}
puts "eco: wires of $routed nets removed"

detailed_route -output_drc $::env(ECO_BUILD)/reports/route_drc.rpt -drc_report_iter_step 10 -save_guide_updates -verbose 1
check_antennas

set open 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getGuides]]} {
    puts "eco: [$net getName] is not routed"
    incr open
  }
}
if {$open} {
  error "eco: $open nets are not routed"
}
write_db $::env(ECO_BUILD)/4_route.odb
