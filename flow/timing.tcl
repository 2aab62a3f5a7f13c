source [file join [file dirname [info script]] open.tcl]

read_db $::env(FLOW_BUILD)/3_5_place.odb
read_sdc $::env(SDC_FILE)
source [file join [file dirname [info script]] wire_rc.tcl]
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Setup repair with ideal clocks; hold waits for the clock tree. The main
# loop stops at 800 iterations. On these paths it is within a few ps of its
# best by then, and in placement run 4 it went on trading one endpoint for
# another for over half an hour.
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
repair_timing -setup -max_iterations 800 -verbose

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(FLOW_BUILD)/3_6_timing.odb

# reports at SS
estimate_parasitics -placement
set reports $::env(FLOW_BUILD)/reports
report_worst_slack -max -digits 1 > $reports/place_slack.txt
report_tns -max -digits 1 >> $reports/place_slack.txt
report_worst_slack -min -digits 1 >> $reports/place_slack.txt
report_tns -min -digits 1 >> $reports/place_slack.txt
report_checks -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 > $reports/place_setup.txt
report_checks -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 \
  -format end -digits 1 > $reports/place_endpoints.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > $reports/place_hold.txt
set resets [get_ports {core_rst_n ref_rst_n}]
report_checks -path_delay max -scenes slow -from $resets -to [get_ports {feed_a_ready feed_b_ready}] \
  -endpoint_path_count 1 -group_path_count 2 -digits 1 > $reports/place_reset.txt
report_checks -path_delay max -scenes slow -from $resets -group_path_count 5 -endpoint_path_count 1 \
  -digits 1 >> $reports/place_reset.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_design_area
puts [exec cat $reports/place_slack.txt]

# outlines for the placement picture
set boxes [open $reports/place_boxes.tsv w]
set die [[ord::get_db_block] getDieArea]
puts $boxes "die\t[$die xMin]\t[$die yMin]\t[$die xMax]\t[$die yMax]"
foreach inst [[ord::get_db_block] getInsts] {
  set box [$inst getBBox]
  puts $boxes "[[$inst getMaster] getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
}
foreach bterm [[ord::get_db_block] getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M7"} {
        puts $boxes "pin\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
      }
    }
  }
}
close $boxes
