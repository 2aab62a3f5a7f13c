source [file join [file dirname [info script]] open.tcl]

read_db $::env(FLOW_BUILD)/4_2_repair.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Capacity kept back on each layer for the detailed router. M2 carries the
# pin access of every cell, so it gives up the most.
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# routing
set reports $::env(FLOW_BUILD)/reports
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose

# repair on global-route parasitics
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports test_mode]
# With clock reconvergence pessimism removal on, each setup move on this
# tree takes seconds and the worst slack does not improve. Setup is
# repaired without it, which is pessimistic by the shared part of the
# tree, and hold with it, since hold buffers would otherwise pay for the
# same pessimism.
sta::set_crpr_enabled 0
repair_timing -setup -max_iterations 10
sta::set_crpr_enabled 1
# setup moves can load a net past its slew limit
repair_design -slew_margin 10
repair_timing -hold -hold_margin 10 -max_buffer_percent 12
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

# The technology LEF states no antenna rules, so this finds nothing to
# repair. It stays in for a kit that has them.
repair_antennas
check_antennas

write_db $::env(FLOW_BUILD)/5_1_grt.odb

# reports
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/grt_slack.txt
report_tns -max -digits 1 >> $reports/grt_slack.txt
report_worst_slack -min -digits 1 >> $reports/grt_slack.txt
report_tns -min -digits 1 >> $reports/grt_slack.txt
report_checks -path_delay max -scenes slow -group_path_count 50 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 > $reports/grt_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > $reports/grt_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.txt
report_design_area
puts [exec cat $reports/grt_slack.txt]
