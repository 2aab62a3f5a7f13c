source [file join [file dirname [info script]] open.tcl]

read_db $::env(FLOW_BUILD)/5_2_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source [file join [file dirname [info script]] wire_rc.tcl]
set_dont_use $::env(FLOW_DONT_USE)
set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports

# parasitics of the routed wires
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(FLOW_BUILD)/5_2_route.spef
}
source [file join [file dirname [info script]] port_budgets.tcl]
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators -digits 3

# The last repair only swaps threshold voltage. A swapped cell keeps its
# outline and pins, so every wire stays as routed and no net is routed
# again. What a swap cannot mend is left for sign-off to report.
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [$inst getMaster]
}

# transition: the driver of each pin over its limit goes to SLVT
proc slvt_of {master} {
  set name [$master getName]
  if {![regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} faster]} {
    return ""
  }
  set lib [lindex [get_lib_cells -quiet */$faster] 0]
  if {$lib eq ""} {
    return ""
  }
  return $faster
}

proc slew_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 3
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      dict set drivers [get_full_name $cell] $cell
    }
  }
  dict values $drivers
}

# Cells are taken by object: the database spells bracketed names with
# escapes, so a lookup by the timer's name finds nothing.
for {set round 0} {$round < 3} {incr round} {
  set swapped 0
  foreach cell [slew_drivers] {
    set faster [slvt_of [[sta::sta_to_db_inst $cell] getMaster]]
    if {$faster ne ""} {
      replace_cell $cell $faster
      incr swapped
    }
  }
  puts "route_repair: transition round $round, $swapped drivers to SLVT"
  if {!$swapped} {
    break
  }
}

# setup at SS: on each failing path the slowest cell that is not yet
# SLVT goes to SLVT, then the paths are timed again
# The resizer's own swaps stop in the global router's callbacks on a
# routed database (signal 11 in GlobalRouter::addDirtyNet), so the swaps
# are made here.
proc slowest_cell {path} {
  set slowest ""
  set worst 0.0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && ![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      set cell [get_cells -of_objects $pin]
      set delay [expr {$arrival - $previous}]
      if {$delay > $worst && [slvt_of [[sta::sta_to_db_inst $cell] getMaster]] ne ""} {
        set worst $delay
        set slowest $cell
      }
    }
    set previous $arrival
  }
  return $slowest
}

# rounds of swaps: in each, every path under the margin offers one swap,
# {cell master}, then the paths are timed again
proc swap_rounds {kind delay scene margin rounds choose} {
  for {set round 0} {$round < $rounds} {incr round} {
    set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $margin]
    set swaps {}
    foreach path $paths {
      set swap [$choose $path]
      if {[llength $swap]} {
        dict set swaps [get_full_name [lindex $swap 0]] $swap
      }
    }
    puts "route_repair: $kind round $round, [llength $paths] endpoints, [dict size $swaps] cells swapped"
    if {![dict size $swaps]} {
      break
    }
    foreach swap [dict values $swaps] {
      replace_cell {*}$swap
    }
  }
}

proc setup_swap {path} {
  set cell [slowest_cell $path]
  if {$cell eq ""} {
    return {}
  }
  list $cell [slvt_of [[sta::sta_to_db_inst $cell] getMaster]]
}

# 3 ps above zero, for the difference to sign-off's extraction
swap_rounds setup max slow 3 40 setup_swap

# hold at FF: on each path under 2 ps the first data cell that is not yet
# RVT goes to RVT, else the capturing register, else the driver of its
# clock pin goes to SLVT; setup must still pass afterwards
proc rvt_of {master} {
  set name [$master getName]
  if {![regsub {_ASAP7_75t_(SL|L)$} $name {_ASAP7_75t_R} slower]} {
    return ""
  }
  if {[lindex [get_lib_cells -quiet */$slower] 0] eq ""} {
    return ""
  }
  return $slower
}

proc hold_swap {path} {
  set first 1
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {!$first && ![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      set cell [get_cells -of_objects $pin]
      set slower [rvt_of [[sta::sta_to_db_inst $cell] getMaster]]
      if {$slower ne ""} {
        return [list $cell $slower]
      }
    }
    set first 0
  }
  set endpoint [get_property $path endpoint]
  if {[get_property $endpoint is_port]} {
    return {}
  }
  set register [get_cells -of_objects $endpoint]
  set slower [rvt_of [[sta::sta_to_db_inst $register] getMaster]]
  if {$slower ne ""} {
    return [list $register $slower]
  }
  foreach clock_pin [get_pins -quiet -of_objects $register -filter "lib_pin_name == CLK"] {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      set faster [slvt_of [[sta::sta_to_db_inst $cell] getMaster]]
      if {$faster ne ""} {
        return [list $cell $faster]
      }
    }
  }
  return {}
}

swap_rounds hold min fast 2 10 hold_swap
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
if {$setup < 0} {
  error "route_repair: the hold swaps left setup at [format %.1f $setup] ps"
}

# every change must keep the layout
set swaps_file [open $reports/route_repair_swaps.tsv w]
puts $swaps_file "instance\tfrom\tto"
set swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    error "route_repair: $name was added, which needs routing"
  }
  set old [dict get $start $name]
  set new [$inst getMaster]
  if {$old eq $new} {
    continue
  }
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    error "route_repair: $name changed outline ([$old getName] to [$new getName])"
  }
  puts $swaps_file "$name\t[$old getName]\t[$new getName]"
  incr swaps
}
close $swaps_file
puts "route_repair: $swaps cells swapped"

write_db $::env(FLOW_BUILD)/5_3_repair.odb

# reports
report_worst_slack -max -digits 1 > $reports/route_repair_slack.txt
report_tns -max -digits 1 >> $reports/route_repair_slack.txt
report_worst_slack -min -digits 1 >> $reports/route_repair_slack.txt
report_tns -min -digits 1 >> $reports/route_repair_slack.txt
report_check_types -max_slew -max_capacitance -violators -digits 3 > $reports/route_repair_electrical.txt
puts [exec cat $reports/route_repair_slack.txt]
puts [exec cat $reports/route_repair_electrical.txt]
