source [file join [file dirname [info script]] open.tcl]

read_db $::env(FLOW_BUILD)/5_3_repair.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# fill, then supplies to the fill and decap cells
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# outputs
set final $::env(FLOW_BUILD)/6_final
write_db $final.odb
write_def $final.def
write_verilog $final.v
write_verilog -include_pwr_gnd $final.pwr.v

# timing on extracted parasitics, one file per corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $final.spef
}
set reports $::env(FLOW_BUILD)/reports
report_worst_slack -max -digits 1 > $reports/final_slack.txt
report_tns -max -digits 1 >> $reports/final_slack.txt
report_worst_slack -min -digits 1 >> $reports/final_slack.txt
report_tns -min -digits 1 >> $reports/final_slack.txt
report_checks -path_delay max -scenes slow -group_path_count 50 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 > $reports/final_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 50 -endpoint_path_count 1 -digits 1 > $reports/final_hold.txt
set resets [get_ports {core_rst_n ref_rst_n}]
report_checks -path_delay max -scenes slow -from $resets -to [get_ports {feed_a_ready feed_b_ready}] \
  -endpoint_path_count 1 -group_path_count 2 -fields {fanout slew} -digits 1 > $reports/final_reset.txt
report_checks -path_delay max -scenes slow -from $resets -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout slew} -digits 1 >> $reports/final_reset.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_design_area
puts [exec cat $reports/final_slack.txt]
