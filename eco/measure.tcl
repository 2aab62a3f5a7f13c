source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# One corner and one mode per session, as sign-off times them. The
# parasitics go first: read after the constraints, which ask for arrivals
# for the port budgets, they leave the timer with stale delays.
set corner $::env(MEASURE_CORNER)
foreach lib $::env(${corner}_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(MEASURE_DB)
read_spef $::env(MEASURE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MEASURE_SDC)
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set out [open $::env(MEASURE_OUT).txt w]
proc figure {name value} {
  puts $::out "$name\t$value"
  puts "measure: $name $value"
}
proc ps {time} {
  format %.1f [expr {[sta::time_sta_ui $time]}]
}

# slack
foreach {side check} {max setup min hold} {
  figure ${check}_wns_ps [ps [sta::worst_slack_cmd $side]]
  figure ${check}_tns_ps [ps [sta::total_negative_slack_cmd $side]]
  figure ${check}_failing [sta::endpoint_violation_count $side]
}

# clock nets, with the worst slew over each one's pins
source [file join [file dirname [info script]] procs.tcl]
set limit [sta::max_slew_check_limit]
set table [open $::env(MEASURE_OUT).clock_nets.tsv w]
puts $table "net\tpins\tworst slew (ps)\tat"
set over 0
set worst_clock 0.0
set worst_clock_at ""
set clock_nets {}
foreach net [clock_nets] {
  dict set clock_nets [get_full_name $net] $net
}
foreach name [lsort -dictionary [dict keys $clock_nets]] {
  set pins [get_pins -quiet -of_objects [dict get $clock_nets $name]]
  lassign [worst_slew $pins] slew where
  puts $table "$name\t[llength $pins]\t[format %.1f $slew]\t$where"
  if {$slew > $limit} {
    incr over
  }
  if {$slew > $worst_clock} {
    set worst_clock $slew
    set worst_clock_at $where
  }
}
close $table
figure clock_nets [dict size $clock_nets]
figure clock_nets_over $over
figure clock_slew_worst_ps [format %.1f $worst_clock]
figure clock_slew_worst_at $worst_clock_at

# Transition violations, split between the clock network, which the
# change freezes, and the rest.
set data 0
set clock 0
set worst_data 0.0
set worst_data_at ""
foreach violation [slew_violators] {
  lassign $violation name slew
  if {[sta::is_clock [sta::find_pin $name]]} {
    incr clock
    continue
  }
  incr data
  if {$slew > $worst_data} {
    set worst_data $slew
    set worst_data_at $name
  }
}
figure slew_limit_ps [format %.1f $limit]
figure slew_over_data $data
figure slew_over_clock $clock
figure slew_worst_data_ps [format %.1f $worst_data]
figure slew_worst_data_at $worst_data_at
close $out

report_check_types -max_slew -violators -digits 1 > $::env(MEASURE_OUT).slew.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1 > $::env(MEASURE_OUT).setup.txt
report_checks -path_delay min -group_path_count 50 -endpoint_path_count 1 -digits 1 > $::env(MEASURE_OUT).hold.txt
