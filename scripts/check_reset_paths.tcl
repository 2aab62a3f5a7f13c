source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

set failures 0
proc fail {text} {
  global failures
  puts "reset_paths: FAIL $text"
  incr failures
}

# one corner per session
set corner $::env(RESET_CORNER)
foreach lib $::env(${corner}_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESET_DB)
if {[info exists ::env(RESET_SPEF)] && $::env(RESET_SPEF) ne ""} {
  read_spef $::env(RESET_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(RESET_SDC)
set_propagated_clock [all_clocks]

# Clear arcs are off by default, and without them no path from a reset pin
# passes its synchronizer.
set sta_preset_clear_arcs_enabled 1

# endpoint groups of each reset
proc register_pins {pattern} {
  get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "direction == input && is_clock == 0"
}
set groups [list \
  [list core_rst_n "ready outputs" [get_ports {feed_a_ready feed_b_ready}] 2] \
  [list core_rst_n "egr_desc registers" [register_pins tagger.egr_desc*] 1] \
  [list core_rst_n "egr_inv registers" [register_pins walker.egr_inv*] 1] \
  [list core_rst_n "every endpoint" {} 1] \
  [list ref_rst_n "every endpoint" {} 1]]

foreach group $groups {
  lassign $group reset name endpoints least
  set from [get_ports $reset]
  if {$name ne "every endpoint" && ![llength $endpoints]} {
    fail "$reset: no $name in the design"
    continue
  }
  if {$name eq "every endpoint"} {
    set paths [find_timing_paths -from $from -path_delay max -group_path_count 100000 -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -from $from -to $endpoints -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1]
  }
  if {[llength $paths] < $least} {
    fail "$reset: [llength $paths] timed paths to the $name at $corner, at least $least expected"
    continue
  }

  set worst ""
  foreach path $paths {
    if {$worst eq "" || [$path slack] < [$worst slack]} {
      set worst $path
    }
  }
  set arrival [expr {[$worst data_arrival_time] * 1e12}]
  set required [expr {[$worst data_required_time] * 1e12}]
  set slack [expr {[$worst slack] * 1e12}]
  set end [get_full_name [[$worst vertex] pin]]
  puts [format "reset_paths: %s %s to %s, %d endpoints, worst %s arrival %.1f ps required %.1f ps slack %.1f ps" \
    $corner $reset $name [llength $paths] $end $arrival $required $slack]
  if {$slack < 0} {
    fail [format "%s to %s misses its bound at %s by %.1f ps" $reset $name $corner [expr {-$slack}]]
  }
}

if {$failures} {
  puts "RESET PATHS FAIL"
  exit 1
}
puts "RESET PATHS PASS"
