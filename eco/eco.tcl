source [file join [file dirname [info script]] .. flow open.tcl]
source [file join [file dirname [info script]] procs.tcl]

set build $::env(ECO_BUILD)
set reports $build/reports
file mkdir $reports
set clock [clock seconds]
proc elapsed {step} {
  set now [clock seconds]
  puts [format "eco: %s took %d s" $step [expr {$now - $::clock}]]
  set ::clock $now
}

# A0's routed database with its extracted parasitics, one copy per corner.
# The parasitics go first: read after the constraints, which ask for
# arrivals, they leave the timer with stale delays.
read_db $::env(ECO_START).odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_START).spef
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source [file join [file dirname [info script]] .. flow port_budgets.tcl]
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
source [file join [file dirname [info script]] .. flow wire_rc.tcl]
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Nets that the change rewires are estimated from placement. Repair
# estimates every net at a cell that changed, wires kept or not, so A0's
# extraction is read again before each count and only the rewired nets
# are estimated once more.
est::set_parasitics_src placement
proc refresh_parasitics {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_START).spef
  }
  foreach net [rewired_nets] {
    set net [sta::find_net [$net getName]]
    if {$net ne "NULL" && $net ne ""} {
      est::estimate_parasitic_net $net
    }
  }
}
elapsed load

set block [ord::get_db_block]

# A round of swaps alone changes only threshold voltages: no cell is added,
# resized or moved, so every wire stays and no routing follows.
set swaps_only [expr {[info exists ::env(ECO_SWAPS_ONLY)] && $::env(ECO_SWAPS_ONLY) eq "1"}]
remove_fillers
global_route -start_incremental

# the start, to tell changed cells from A0's
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
}
# Masters that the start places with every signal pin connected. The
# router finds access points only on connected pins, and the tree's dummy
# loads leave their outputs open.
set placed_masters {}
foreach inst [$block getInsts] {
  set open 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      set open 1
    }
  }
  if {!$open} {
    dict set placed_masters [[$inst getMaster] getName] 1
  }
}
foreach cell [get_lib_cells */*] {
  set master [[ord::get_db] findMaster [get_name $cell]]
  if {$master ne "NULL" && [$master isCore] && ![dict exists $placed_masters [get_name $cell]]} {
    set_dont_use $cell
  }
}
set start_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    incr start_cells
  }
}

# A later round counts against A0's cells and what the rounds before it
# added, from the budget that the round before wrote.
if {$::env(ECO_PREVIOUS) ne ""} {
  set file [open $::env(ECO_PREVIOUS)/reports/budget.txt]
  lassign [read $file] a0_cells added_before
  close $file
} else {
  set a0_cells $start_cells
  set added_before 0
}
set added_limit [expr {int(ceil($a0_cells * $::env(ECO_ADDED_PCT) / 100.0)) - 1 - $added_before}]
puts "eco: A0 holds $a0_cells standard cells, fill, taps and endcaps aside, $added_before added before this round; at most $added_limit more may be added"

# Clock tree frozen: its nets, every cell that drives one and the tree's
# dummy loads. The registers and macros that it clocks are its sinks: they
# may only change threshold voltage, which keeps their outline and pins, so
# the clock nets keep their wires.
set clock_nets [clock_nets]
set frozen 0
set sinks {}
foreach clock_net $clock_nets {
  set net [sta::sta_to_db_net $clock_net]
  $net setDoNotTouch 1
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && ![[$driver getInst] isDoNotTouch]} {
    [$driver getInst] setDoNotTouch 1
    incr frozen
  }
}
foreach clock_net $clock_nets {
  foreach iterm [[sta::sta_to_db_net $clock_net] getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$iterm isOutputSignal] || [$inst isDoNotTouch]} {
      continue
    }
    if {[$master isSequential] || [$master isBlock]} {
      dict set sinks [$inst getName] $master
    } else {
      $inst setDoNotTouch 1
      incr frozen
    }
  }
}
puts "eco: [llength $clock_nets] clock nets and $frozen of their cells frozen, [dict size $sinks] sinks"

# Worst slack, total negative slack and failing endpoints of one corner,
# from the paths themselves: after a register changes its cell, the
# timer's running worst slack can lag by a clock period.
proc slack_figures {side corner} {
  set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  if {![llength $ends]} {
    set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
    return [list [get_property [lindex $ends 0] slack] 0.0 0]
  }
  set worst 0.0
  set total 0.0
  foreach end $ends {
    set slack [get_property $end slack]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
  }
  list $worst $total [llength $ends]
}

proc summary {step} {
  global reports
  set file [open $reports/$step.txt w]
  foreach corner $::env(CORNERS) {
    foreach {side check} {max setup min hold} {
      lassign [slack_figures $side $corner] worst total count
      set line [format "%s %s %s: WNS %.1f ps, TNS %.1f ps, %d endpoints" $step $check $corner $worst $total $count]
      puts $file $line
      puts "eco: $line"
    }
  }
  set data 0
  set on_clock 0
  foreach violation [slew_violators] {
    if {[sta::is_clock [sta::find_pin [lindex $violation 0]]]} {
      incr on_clock
    } else {
      incr data
    }
  }
  set line "$step transition violations: $data on data pins, $on_clock on clock pins"
  puts $file $line
  puts "eco: $line"
  close $file
}

proc setup_figures {} {
  slack_figures max [lindex $::env(CORNERS) 0]
}

# Setup at SS may not get worse in any step: not the worst slack, not the
# total, and no endpoint more than before.
proc guard_setup {step before} {
  lassign $before wns tns count
  lassign [setup_figures] now_wns now_tns now_count
  if {$now_wns < $wns - 0.05 || $now_tns < $tns - 0.05 || $now_count > $count} {
    error [format "eco: %s made setup worse at SS: WNS %.1f to %.1f ps, TNS %.1f to %.1f ps, %d to %d endpoints" \
      $step $wns $now_wns $tns $now_tns $count $now_count]
  }
}

summary a0

# Only new cells and cells whose size changed may move. Every other cell
# is locked while the placer legalizes, and unlocked after.
proc legalize {} {
  global block start
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $start $name]} {
      continue
    }
    set master [lindex [dict get $start $name] 0]
    if {[$master getWidth] == [[$inst getMaster] getWidth]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc added_cells {} {
  global block start
  set count 0
  foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]]} {
      incr count
    }
  }
  return $count
}

# cells that are new, moved or have other pins than at the start
proc changed_cells {} {
  global block start
  set cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name]} {
      lassign [dict get $start $name] master x y orient
      if {[list {*}[$inst getLocation] [$inst getOrient]] eq [list $x $y $orient]
          && ($master eq [$inst getMaster] || [pin_shapes $master] eq [pin_shapes [$inst getMaster]])} {
        continue
      }
    }
    lappend cells $inst
  }
  return $cells
}

# nets whose wires will change: those of the changed cells
proc rewired_nets {} {
  set nets {}
  foreach inst [changed_cells] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict values $nets
}

# drive strengths of one cell, in one threshold voltage
set ladders {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(\w+?)x(\d+(?:p\d+)?f?)_(ASAP7_75t_\w+)$} [$master getName] -> stem size flavour]} {
      dict lappend ladders $stem,$flavour [list [expr {[$master getWidth] * [$master getHeight]}] [$master getName]]
    }
  }
}

# The router reads the start's access points from the database, so a
# cell may only become a master that the start already places, with
# every signal pin connected.
proc dont_use {name} {
  if {![dict exists $::placed_masters $name]} {
    return 1
  }
  foreach pattern $::env(FLOW_DONT_USE) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Stronger cells for a driver: its own size in a faster threshold voltage,
# which keeps the outline and pins, then larger sizes of its own voltage.
# A clock sink takes only the first kind.
proc stronger {name sink} {
  global ladders
  if {![regexp {^(\w+?)x(\d+(?:p\d+)?f?)_ASAP7_75t_(SL|L|R)$} $name -> stem size flavour]} {
    return {}
  }
  set db [ord::get_db]
  set master [$db findMaster $name]
  set own [lindex [get_lib_cells */$name] 0]
  set found {}
  foreach faster [dict get {R {L SL} L {SL} SL {}} $flavour] {
    set other ${stem}x${size}_ASAP7_75t_$faster
    set twin [$db findMaster $other]
    if {$twin ne "NULL" && ![dont_use $other] && [pin_shapes $twin] eq [pin_shapes $master]
        && [sta::equiv_cells $own [lindex [get_lib_cells */$other] 0]]} {
      lappend found $other
    }
  }
  if {$sink} {
    return $found
  }
  set area [expr {[$master getWidth] * [$master getHeight]}]
  foreach entry [lsort -integer -index 0 [dict get $ladders $stem,ASAP7_75t_$flavour]] {
    lassign $entry other_area other
    if {$other_area > $area && ![dont_use $other] && [sta::equiv_cells $own [lindex [get_lib_cells */$other] 0]]} {
      lappend found $other
    }
  }
  return $found
}

# Repair judges a wire by its length alone, with no vias, and can read a
# routed net that the extraction puts over the limit as under it. Such a
# net is buffered again with a limit on wire length: half the distance from
# its driver to its farthest load, in meters.
proc farthest_load {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0.0
  }
  lassign [$driver getAvgXY] found x y
  set farthest 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found load_x load_y
      set farthest [expr {max($farthest, abs($load_x - $x) + abs($load_y - $y))}]
    }
  }
  expr {$farthest / double([[ord::get_db_block] getDbUnitsPerMicron]) * 1e-6}
}

proc net_slew {net} {
  lindex [worst_slew [get_pins -quiet -of_objects $net]] 0
}

# data nets over the limit, each with the worst slew on it
proc slow_nets {} {
  set nets {}
  foreach violation [slew_violators] {
    lassign $violation name slew
    if {[sta::is_clock [sta::find_pin $name]]} {
      continue
    }
    set net [net_of $name]
    if {$net eq "" || [[sta::sta_to_db_net $net] isDoNotTouch]} {
      continue
    }
    set name [get_full_name $net]
    if {![dict exists $nets $name] || [dict get $nets $name] < $slew} {
      dict set nets $name $slew
    }
  }
  return $nets
}

# The driver takes the first stronger cell that brings its net under the
# target without pushing a net at its inputs over the limit. Where none
# does, it keeps its own cell and the net is buffered.
proc resize_driver {net target limit} {
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
  if {$driver eq ""} {
    return 0
  }
  set cell [get_cells -of_objects $driver]
  set inst [sta::sta_to_db_inst $cell]
  if {[$inst isDoNotTouch]} {
    return 0
  }
  set sink [dict exists $::sinks [$inst getName]]
  set own [get_property $cell ref_name]
  set inputs {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set input [get_nets -quiet -of_objects $pin]
    if {$input ne ""} {
      lappend inputs $input
    }
  }
  foreach size [stronger $own [expr {$sink || $::swaps_only}]] {
    replace_cell [get_full_name $cell] $size
    if {[net_slew $net] > $target} {
      continue
    }
    set upstream 0.0
    foreach input $inputs {
      set upstream [expr {max($upstream, [net_slew $input])}]
    }
    if {$upstream <= $limit} {
      return 1
    }
  }
  replace_cell [get_full_name $cell] $own
  return 0
}

# 0. setup
# Where a path at SS holds less than the margin, its slowest cell that is
# not yet SLVT takes its SLVT twin, which keeps the outline and pins, so no
# wire changes. In a later round this mends what the round before lost to
# its routed wires. The hold step that follows pays for the speed.
set setup_margin $::env(ECO_SETUP_MARGIN)
proc faster_twin {inst} {
  set master [$inst getMaster]
  if {![regsub {_ASAP7_75t_(R|L)$} [$master getName] {_ASAP7_75t_SL} name]} {
    return ""
  }
  set twin [[ord::get_db] findMaster $name]
  if {$twin eq "NULL" || [dont_use $name] || [pin_shapes $twin] ne [pin_shapes $master]} {
    return ""
  }
  return $name
}

proc swap_for_setup {margin} {
  set swaps 0
  for {set round 1} {$round <= 20} {incr round} {
    set cells {}
    foreach path [find_timing_paths -path_delay max -scenes [lindex $::env(CORNERS) 0] -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $margin] {
      set slowest ""
      set worst 0.0
      set previous ""
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && ![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
          set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
          set delay [expr {$arrival - $previous}]
          if {$delay > $worst && ![$inst isDoNotTouch] && [faster_twin $inst] ne ""} {
            set worst $delay
            set slowest $inst
          }
        }
        set previous $arrival
      }
      if {$slowest ne ""} {
        dict set cells [$slowest getName] $slowest
      }
    }
    if {![dict size $cells]} {
      break
    }
    dict for {name inst} $cells {
      replace_cell $name [faster_twin $inst]
      incr swaps
    }
  }
  return $swaps
}

set setup_swaps [swap_for_setup $setup_margin]
puts "eco: setup: $setup_swaps cells swapped to SLVT on paths under $setup_margin ps at SS"
summary setup
write_db $build/0_setup.odb
elapsed setup

# 1. transition
set setup_start [setup_figures]
set limit [sta::max_slew_check_limit]
# A round of swaps alone keeps every wire, so it times the final wires
# and needs only a small margin.
set slew_margin [expr {$swaps_only ? $::env(ECO_SWAP_SLEW_MARGIN) : $::env(ECO_SLEW_MARGIN)}]
set target [expr {$limit * (1.0 - $slew_margin / 100.0)}]
puts [format "eco: transition limit %.1f ps, repaired to %.1f ps" $limit $target]
set resized 0
set buffered 0
set split 0
set rounds 4
for {set round 1} {$round <= $rounds} {incr round} {
  if {$round > 1} {
    refresh_parasitics
  }
  set nets [slow_nets]
  if {![dict size $nets]} {
    break
  }
  set left {}
  dict for {name slew} $nets {
    set net [get_nets $name]
    if {[resize_driver $net $target $limit]} {
      incr resized
    } else {
      lappend left $name
    }
  }
  puts "eco: transition round $round: [dict size $nets] nets, [expr {[dict size $nets] - [llength $left]}] mended by a size"

  # Repair buffers the rest, one net at a time. A port held by case
  # analysis, such as test_mode in functional mode, is freed while its net
  # is buffered. So are frozen loads: test_mode enters the clock gates at
  # SE, which the tree does not pass through.
  if {$swaps_only} {
    set left {}
  }
  legalize
  foreach name $left {
    set net [get_nets $name]
    set db_net [sta::sta_to_db_net $net]
    set cases {}
    foreach bterm [$db_net getBTerms] {
      set port [get_ports [$bterm getName]]
      set value [sta::pin_case_logic_value [sta::find_pin [get_full_name $port]]]
      if {$value in {0 1}} {
        unset_case_analysis $port
        lappend cases $port $value
      }
    }
    set held {}
    foreach iterm [$db_net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend held $inst
      }
    }
    set driver [$db_net getFirstOutput]
    set sink_driver ""
    if {$driver ne "NULL" && [dict exists $sinks [[$driver getInst] getName]]} {
      set sink_driver [$driver getInst]
      $sink_driver setDoNotTouch 1
    }
    set before [added_cells]
    rsz::repair_net_cmd $net 0 $::env(ECO_SLEW_MARGIN) 0
    if {[added_cells] == $before} {
      set length [expr {[farthest_load $db_net] / 2.0}]
      puts [format "eco: %s left over the limit, buffered again at most %.1f um from a driver" $name [expr {$length * 1e6}]]
      rsz::repair_net_cmd $net $length $::env(ECO_SLEW_MARGIN) 0
      incr split
    }
    incr buffered [expr {[added_cells] - $before}]
    foreach inst $held {
      $inst setDoNotTouch 1
    }
    if {$sink_driver ne ""} {
      $sink_driver setDoNotTouch 0
    }
    foreach {port value} $cases {
      set_case_analysis $value $port
    }
  }
  legalize
}
puts "eco: transition: $resized drivers resized, $buffered buffers added, $split nets buffered again by wire length"
if {$round > $rounds} {
  refresh_parasitics
}

# Larger drivers and buffers can slow a path that held its margin, so the
# setup swaps run again, up to the slack that setup had before this step.
set swaps [swap_for_setup [expr {max($setup_margin, [lindex $setup_start 0] + 0.1)}]]
puts "eco: transition: $swaps cells swapped to SLVT for setup"
summary slew
guard_setup transition $setup_start
write_db $build/1_slew.odb
elapsed transition

# 2. hold
# The cells of a failing path take a slower threshold voltage first, from
# the endpoint back, where the setup slack through them stays positive at
# every corner. A swap keeps the cell's outline and pins, so its wires
# stay as they are. Hold buffers at the sinks take what is left.
set setup_start [setup_figures]
set hold_margin $::env(ECO_HOLD_MARGIN)

proc slower {name} {
  if {![regexp {^(\w+)_ASAP7_75t_(SL|L|R)$} $name -> base flavour]} {
    return {}
  }
  set own [lindex [get_lib_cells */$name] 0]
  set found {}
  foreach other [dict get {SL {L R} L {R} R {}} $flavour] {
    set cell [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_$other] 0]
    if {$cell ne "" && ![dont_use [get_name $cell]] && [sta::equiv_cells $own $cell]} {
      lappend found [get_name $cell]
    }
  }
  return $found
}

# A swap stands if the endpoint gains, the setup slack at the cell's own
# pins stays positive, its nets stay under the target transition, and setup
# at SS loses nothing anywhere. The last test catches clock pins whose load
# changes and the nets that feed the cell.
proc swap_for_hold {cell endpoint target} {
  global sinks
  set inst [sta::sta_to_db_inst $cell]
  if {[$inst isDoNotTouch]} {
    return 0
  }
  set sink [dict exists $sinks [$inst getName]]
  set own [get_property $cell ref_name]
  set pins [get_pins -of_objects $cell]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set before [get_property $endpoint slack_min]
  set setup_before [setup_figures]
  foreach other [slower $own] {
    if {$sink && [pin_shapes [$inst getMaster]] ne [pin_shapes [[ord::get_db] findMaster $other]]} {
      continue
    }
    replace_cell [get_full_name $cell] $other
    set setup [tcl::mathfunc::min 1e30 {*}[lmap pin $pins {get_property $pin slack_max}]]
    set slew [tcl::mathfunc::max 0 {*}[lmap pin $outputs {net_slew [get_nets -of_objects $pin]}]]
    if {$setup >= 0 && $slew <= $target && [get_property $endpoint slack_min] > $before} {
      lassign $setup_before wns tns count
      lassign [setup_figures] now_wns now_tns now_count
      if {$now_wns >= $wns && $now_tns >= $tns - 0.001 && $now_count <= $count} {
        return 1
      }
    }
  }
  replace_cell [get_full_name $cell] $own
  return 0
}

# Each pass swaps, buffers what is left and reads the extraction again,
# until no endpoint misses hold. The paths are read out first, since a
# swap discards the timer's paths.
set swapped 0
set passes 3
for {set pass 1} {$pass <= $passes} {incr pass} {
  set paths {}
  foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $hold_margin] {
    set cells {}
    foreach point [lreverse [get_property $end points]] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        lappend cells [get_full_name [get_cells -of_objects $pin]]
      }
    }
    lappend paths [list [get_full_name [get_property $end endpoint]] $cells]
  }
  puts "eco: hold pass $pass: [llength $paths] endpoints under $hold_margin ps of hold slack"
  foreach path $paths {
    lassign $path endpoint cells
    set endpoint [sta::find_pin $endpoint]
    foreach cell $cells {
      if {[get_property $endpoint slack_min] >= $hold_margin} {
        break
      }
      incr swapped [swap_for_hold [get_cells $cell] $endpoint $target]
    }
  }
  guard_setup "hold swaps" $setup_start

  # Hold buffers within what is left of the added-cell budget. repair_timing
  # refuses a buffer that would fail setup. Arrivals are found afresh
  # first, for the lag after register swaps.
  set budget [expr {$added_limit - [added_cells]}]
  set percent [expr {100.0 * $budget / [llength [$block getInsts]]}]
  puts [format "eco: hold buffers: at most %d, %.2f%% of the instances" $budget $percent]
  if {$budget > 0 && !$swaps_only} {
    sta::arrivals_invalid
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $percent
    legalize
  }
  refresh_parasitics
  if {![llength [find_timing_paths -path_delay min -group_path_count 1 -slack_max 0]]} {
    break
  }
}
puts "eco: hold: $swapped cells swapped to a slower threshold voltage"

# Hold buffers load the paths they sit on, so the setup swaps run again as
# after the transition repair.
set swaps [swap_for_setup [expr {max($setup_margin, [lindex $setup_start 0] + 0.1)}]]
puts "eco: hold: $swaps cells swapped to SLVT for setup"

# No clock sink may have changed its outline or pins.
dict for {name master} $sinks {
  set now [[$block findInst $name] getMaster]
  if {$now ne $master && [pin_shapes $now] ne [pin_shapes $master]} {
    error "eco: clock sink $name changed from [$master getName] to [$now getName]"
  }
}
summary hold
guard_setup hold $setup_start
write_db $build/2_hold.odb
elapsed hold

# 3. what changed, and the wires it leaves behind
set changes [open $reports/changes.tsv w]
puts $changes "instance\tchange\tfrom\tto\tmoved (um)"
set counts {added 0 resized 0 swapped 0 moved 0}
set hold_buffers 0
set hold_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {![dict exists $start $name]} {
    puts $changes "$name\tadded\t\t[$master getName]\t"
    dict incr counts added
    if {[regexp {^hold\d+$} $name]} {
      incr hold_buffers
      set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    continue
  }
  lassign [dict get $start $name] old x y orient
  lassign [$inst getLocation] now_x now_y
  set distance [expr {(abs($now_x - $x) + abs($now_y - $y)) / double($dbu)}]
  set moved [expr {$distance > 0 || $orient ne [$inst getOrient]}]
  if {$old ne $master} {
    set kind [expr {[$old getWidth] == [$master getWidth] ? "swapped" : "resized"}]
    puts $changes "$name\t$kind\t[$old getName]\t[$master getName]\t$distance"
    dict incr counts $kind
  } elseif {$moved} {
    puts $changes "$name\tmoved\t[$old getName]\t[$master getName]\t$distance"
  }
  if {$moved} {
    dict incr counts moved
  }
}
close $changes
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set file [open $reports/budget.txt w]
puts $file "$a0_cells [expr {$added_before + [dict get $counts added]}]"
close $file
puts [format "eco: cells: %d added in this round, %d in all (%.2f%% of A0's %d), %d resized, %d swapped, %d moved" \
  [dict get $counts added] [expr {$added_before + [dict get $counts added]}] \
  [expr {100.0 * ($added_before + [dict get $counts added]) / $a0_cells}] $a0_cells \
  [dict get $counts resized] [dict get $counts swapped] [dict get $counts moved]]
puts [format "eco: hold buffers added: %d, %.2f um2 of %.1f um2 of cells" $hold_buffers $hold_area $cell_area]

# Wires of every net whose pins moved or changed go, and the incremental
# global route gives those nets new guides.
set touched {}
foreach net [rewired_nets] {
  dict set touched [$net getName] $net
}

# A wire of another net on M1, V1 or M2 across a changed cell can block
# the access to its pins (seven shorts on M2 in a first run that held such
# wires), so those nets are routed again too, clock nets aside.
set bin 5000
set cell_boxes {}
foreach inst [changed_cells] {
  set box [$inst getBBox]
  set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $inst]
  for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
    for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
      dict lappend cell_boxes $bx,$by $entry
    }
  }
}
proc crosses {net} {
  global bin cell_boxes
  set paths [odb::dbWirePathItr]
  $paths begin [$net getWire]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        if {[[$via getBottomLayer] getName] ne "M1"} {
          continue
        }
      } elseif {[[$shape getTechLayer] getName] ni {M1 M2}} {
        continue
      }
      lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x1 y1 x2 y2
      foreach key [lsort -unique [list [expr {$x1 / $bin}],[expr {$y1 / $bin}] [expr {$x2 / $bin}],[expr {$y2 / $bin}] \
          [expr {$x1 / $bin}],[expr {$y2 / $bin}] [expr {$x2 / $bin}],[expr {$y1 / $bin}]]] {
        if {![dict exists $cell_boxes $key]} {
          continue
        }
        foreach entry [dict get $cell_boxes $key] {
          lassign $entry box_x1 box_y1 box_x2 box_y2 inst
          if {$x2 >= $box_x1 && $x1 <= $box_x2 && $y2 >= $box_y1 && $y1 <= $box_y2} {
            return 1
          }
        }
      }
    }
  }
  return 0
}
set clock_db_nets {}
set file [open $reports/clock_nets.txt w]
foreach clock_net $clock_nets {
  dict set clock_db_nets [[sta::sta_to_db_net $clock_net] getName] 1
  puts $file [[sta::sta_to_db_net $clock_net] getName]
}
close $file
set crossing 0
set crossing_clock 0
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" || [dict exists $touched [$net getName]] || ![crosses $net]} {
    continue
  }
  if {[dict exists $clock_db_nets [$net getName]]} {
    incr crossing_clock
    continue
  }
  dict set touched [$net getName] $net
  incr crossing
}
puts "eco: $crossing nets cross a changed cell and are routed again, $crossing_clock clock nets that do are kept"
set destroyed 0
set file [open $reports/touched_nets.txt w]
dict for {name net} $touched {
  puts $file $name
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
close $file
puts "eco: [dict size $touched] nets touched, $destroyed wires destroyed"
foreach clock_net $clock_nets {
  if {[dict exists $touched [[sta::sta_to_db_net $clock_net] getName]]} {
    error "eco: clock net [get_full_name $clock_net] would be rerouted"
  }
}

# The incremental global route also destroys the wires of nets that the
# change did not touch (673 on the first run, 102 of them clock nets), so
# the wires of untouched nets are set aside while it runs and put back
# after it.
set kept {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && ![dict exists $touched [$net getName]]} {
    $wire detach
    lappend kept $net $wire
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_eco.rpt
foreach {net wire} $kept {
  if {[$net getWire] ne "NULL"} {
    error "eco: the global route wired [$net getName], which the change did not touch"
  }
  $wire attach $net
}
puts "eco: [expr {[llength $kept] / 2}] wires kept through the global route"

# The freeze is this session's own and does not go into the database.
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
write_db $build/3_place.odb
elapsed place
