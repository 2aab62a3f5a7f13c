source [file join [file dirname [info script]] procs.tcl]
read_db $::env(ECO_BUILD)/3_place.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# A round of threshold-voltage swaps alone leaves no net without wires,
# and its database goes on as it is.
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

# Pin access
# The router gives every cell of one class (master, orientation and offset
# to the tracks of its pin layers and the one above) the access points that
# it finds on the first cell of the class. Run afresh after the change, it
# found other points for some classes than those that A0's wires end on,
# and stopped with DRT-1231 where it ripped up such a wire. So the router reads A0's
# access points from the database. A cell that the change added, resized,
# swapped or moved, or whose pins no longer match its access points (the
# swaps of A0's last repair), takes those of an unchanged cell of its class
# on which every pin that it connects has access points. The router finds
# points only for connected pins, so a class made of the tree's dummy
# loads, whose outputs are open, serves no driver.
proc pin_layers {master} {
  set low 1000
  set high 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set level [[$box getTechLayer] getRoutingLevel]
        if {$level > 0} {
          set low [expr {min($low, $level)}]
          set high [expr {max($high, $level)}]
        }
      }
    }
  }
  list $low [expr {$high + 1}]
}

# preferred-direction tracks: level, axis, step
set patterns {}
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] == 0} {
    continue
  }
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    continue
  }
  if {[$layer getDirection] eq "VERTICAL"} {
    for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
      lappend patterns [list [$layer getRoutingLevel] x [lindex [$grid getGridPatternX $i] 2]]
    }
  } else {
    for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
      lappend patterns [list [$layer getRoutingLevel] y [lindex [$grid getGridPatternY $i] 2]]
    }
  }
}

set layer_ranges {}
proc access_class {inst {x ""} {y ""} {orient ""}} {
  global layer_ranges patterns
  set master [$inst getMaster]
  if {![dict exists $layer_ranges [$master getName]]} {
    dict set layer_ranges [$master getName] [pin_layers $master]
  }
  lassign [dict get $layer_ranges [$master getName]] low high
  if {$x eq ""} {
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
  }
  set key [list [$master getName] $orient]
  foreach pattern $patterns {
    lassign $pattern level axis step
    if {$level >= $low && $level <= $high} {
      lappend key [expr {($axis eq "x" ? $x : $y) % $step}]
    }
  }
  return $key
}

proc signal_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

# access points of the cell's own master on every connected pin
proc own_access {inst} {
  foreach iterm [signal_iterms $inst] {
    set points [$iterm getPrefAccessPoints]
    if {![llength $points]} {
      return 0
    }
    foreach point $points {
      if {[[$point getMPin] getMTerm] ne [$iterm getMTerm]} {
        return 0
      }
    }
  }
  return 1
}

proc connected_pins {inst} {
  lsort [lmap iterm [signal_iterms $inst] {[$iterm getMTerm] getName}]
}

set changed {}
set file [open $::env(ECO_BUILD)/reports/changes.tsv]
gets $file
while {[gets $file line] >= 0} {
  dict set changed [lindex [split $line \t] 0] 1
}
close $file

set peers {}
set borrowers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore] || ![llength [signal_iterms $inst]]} {
    continue
  }
  if {[dict exists $changed [$inst getName]] || ![own_access $inst]} {
    lappend borrowers $inst
    continue
  }
  set key [access_class $inst]
  if {![dict exists $peers $key]} {
    dict set peers $key [dict create [connected_pins $inst] $inst]
  } elseif {[[lindex [dict get $peers $key] 1] getPinAccessIdx] != [$inst getPinAccessIdx]} {
    error "eco: class $key holds cells of two access indices"
  } elseif {![dict exists $peers $key [connected_pins $inst]]} {
    dict set peers $key [connected_pins $inst] $inst
  }
}

# an unchanged cell of the class whose pins cover the cell's
proc find_peer {inst key} {
  global peers
  if {![dict exists $peers $key]} {
    return ""
  }
  set needed [connected_pins $inst]
  dict for {pins peer} [dict get $peers $key] {
    set covered 1
    foreach pin $needed {
      if {$pin ni $pins} {
        set covered 0
        break
      }
    }
    if {$covered} {
      return $peer
    }
  }
  return ""
}
proc borrow {inst peer} {
  $inst setPinAccessIdx [$peer getPinAccessIdx]
  foreach iterm [signal_iterms $inst] {
    $iterm clearPrefAccessPoints
    foreach point [[$peer findITerm [[$iterm getMTerm] getName]] getPrefAccessPoints] {
      $iterm setAccessPoint [$point getMPin] $point
    }
  }
}

set orphans {}
foreach inst $borrowers {
  set peer [find_peer $inst [access_class $inst]]
  if {$peer ne ""} {
    borrow $inst $peer
  } else {
    lappend orphans $inst
  }
}
puts "eco: [expr {[llength $borrowers] - [llength $orphans]}] cells take the access points of an unchanged cell of their class, [dict size $peers] classes"

# A cell whose class has no such unchanged member moves to the nearest free
# sites, in its own row or one of the two on either side, whose class has
# one, and its nets are routed again from their guides. A cell on a clock
# net cannot move, since the tree's wires stay.
set clock_nets {}
set file [open $::env(ECO_BUILD)/reports/clock_nets.txt]
while {[gets $file line] >= 0} {
  dict set clock_nets $line 1
}
close $file

set bin 10000
set occupied {}
proc occupy {box inst} {
  global bin occupied
  for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
    for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
      dict lappend occupied $bx,$by [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $inst]
    }
  }
}
proc is_free {x1 y1 x2 y2 self} {
  global bin occupied
  for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
    for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
      if {![dict exists $occupied $bx,$by]} {
        continue
      }
      foreach entry [dict get $occupied $bx,$by] {
        lassign $entry ox1 oy1 ox2 oy2 other
        if {$other ne $self && $x1 < $ox2 && $x2 > $ox1 && $y1 < $oy2 && $y2 > $oy1} {
          return 0
        }
      }
    }
  }
  return 1
}
if {[llength $orphans]} {
  foreach inst [$block getInsts] {
    occupy [$inst getBBox] $inst
  }
  foreach blockage [$block getBlockages] {
    occupy [$blockage getBBox] ""
  }
}

# A cell that can neither borrow nor move is routed as its twin in
# another threshold voltage, whose outline, pins and routing obstructions
# are the same, if the twin keeps access points on the cell or has a peer
# in the cell's class. It takes its own master again after routing.
proc outline {master} {
  set shapes [list [$master getWidth] [$master getHeight] [pin_shapes $master]]
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {[$layer getType] in {ROUTING CUT}} {
      lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}
set twins {}
proc route_as_twin {inst} {
  global twins
  set master [$inst getMaster]
  if {![regexp {^(.+_ASAP7_75t_)(SL|L|R)$} [$master getName] -> stem flavour]} {
    return 0
  }
  foreach other {L R SL} {
    set twin [[ord::get_db] findMaster $stem$other]
    if {$other eq $flavour || $twin eq "NULL" || [outline $twin] ne [outline $master]} {
      continue
    }
    if {![$inst swapMaster $twin]} {
      error "eco: [$inst getName] cannot take [$twin getName]"
    }
    if {![own_access $inst]} {
      set peer [find_peer $inst [access_class $inst]]
      if {$peer eq ""} {
        $inst swapMaster $master
        continue
      }
      borrow $inst $peer
    }
    dict set twins [$inst getName] [$master getName]
    return 1
  }
  return 0
}

set moves [open $::env(ECO_BUILD)/reports/access_moves.tsv w]
puts $moves "instance\tmaster\tfrom x\tfrom y\tto x\tto y"
set stuck {}
set rerouted 0
set dbu [$block getDbUnitsPerMicron]
foreach inst $orphans {
  set name [$inst getName]
  set on_clock 0
  foreach iterm [signal_iterms $inst] {
    if {[dict exists $clock_nets [[$iterm getNet] getName]]} {
      set on_clock 1
    }
  }
  lassign [$inst getLocation] x y
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set candidates {}
  if {!$on_clock} {
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      set rows_away [expr {abs([$row_box yMin] - [$box yMin]) / $height}]
      if {$rows_away > 2 || [$row_box yMax] - [$row_box yMin] != $height} {
        continue
      }
      set site [[$row getSite] getWidth]
      for {set step -40} {$step <= 40} {incr step} {
        set x1 [expr {[$box xMin] + $step * $site}]
        set x2 [expr {$x1 + $width}]
        if {$x1 >= [$row_box xMin] && $x2 <= [$row_box xMax] && ($step || $rows_away)} {
          lappend candidates [list [expr {abs($step) * $site + $rows_away * $height}] \
            [expr {$x + $step * $site}] [expr {$y + [$row_box yMin] - [$box yMin]}] [$row getOrient] $x1 [$row_box yMin] $x2]
        }
      }
    }
  }
  set found ""
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance new_x new_y orient x1 y1 x2
    if {[find_peer $inst [access_class $inst $new_x $new_y $orient]] ne "" && [is_free $x1 $y1 $x2 [expr {$y1 + $height}] $inst]} {
      set found [list $new_x $new_y $orient]
      break
    }
  }
  if {$found eq ""} {
    if {[route_as_twin $inst]} {
      continue
    }
    lappend stuck "$name ([access_class $inst])"
    continue
  }
  lassign $found new_x new_y orient
  $inst setOrient $orient
  $inst setLocation $new_x $new_y
  occupy [$inst getBBox] $inst
  borrow $inst [find_peer $inst [access_class $inst]]
  foreach iterm [signal_iterms $inst] {
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  puts $moves [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $name [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($new_x) / $dbu}] [expr {double($new_y) / $dbu}]]
}
close $moves
puts "eco: [llength $orphans] cells without an unchanged cell of their class, [expr {[llength $orphans] - [llength $stuck] - [dict size $twins]}] moved, $rerouted kept wires removed, [dict size $twins] routed as their twins: [join [dict keys $twins] {, }]"
if {[llength $stuck]} {
  error "eco: [llength $stuck] cells have no unchanged cell of their class, cannot move to one and have no twin to route as: [join $stuck {, }]"
}
set bare {}
foreach inst $borrowers {
  if {![own_access $inst]} {
    lappend bare [$inst getName]
  }
}
if {[llength $bare]} {
  error "eco: [llength $bare] cells have a connected pin without access points: [join $bare {, }]"
}

# Kept wires that meet a pin away from its access point
# The router sets a kept net up from its wires, so a pin joins every
# routing window in which a kept wire meets its shape, and it stops with
# DRT-1231 where none of the pin's access points lies in that window
# (seqwin.state_hole_start[3][16]/SE, whose shape crosses a gcell line
# that its M2 wire crosses too). Windows are made of whole gcells, so a
# kept net whose wire meets a pin in another gcell than the pin's
# preferred access point is routed again from its guides. Clock nets keep
# their wires and are only counted.
set grid [$block getGCellGrid]
set lines_x [lsort -integer [$grid getGridX]]
set lines_y [lsort -integer [$grid getGridY]]
proc gcells {lines low high} {
  set first [expr {[lsearch -integer -bisect $lines $low] - ([lsearch -exact -integer -sorted $lines $low] >= 0)}]
  set last [lsearch -integer -bisect $lines $high]
  set span {}
  for {set index $first} {$index <= $last} {incr index} {
    lappend span $index
  }
  return $span
}

set straddling 0
set straddling_clock 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set columns {}
    set rows {}
    foreach point [$iterm getPrefAccessPoints] {
      lassign [$point getPoint] px py
      lappend columns {*}[gcells $lines_x [expr {$x + $px}] [expr {$x + $px}]]
      lappend rows {*}[gcells $lines_y [expr {$y + $py}] [expr {$y + $py}]]
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer box
      lappend pins [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $columns $rows]
    }
  }
  set far 0
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  while {!$far && [$paths getNextPath $path]} {
    while {!$far && [$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      foreach pin $pins {
        lassign $pin pin_layer x1 y1 x2 y2 columns rows
        set low_x [expr {max($x1, [$shape xMin])}]
        set high_x [expr {min($x2, [$shape xMax])}]
        set low_y [expr {max($y1, [$shape yMin])}]
        set high_y [expr {min($y2, [$shape yMax])}]
        if {$layer ne $pin_layer || $low_x > $high_x || $low_y > $high_y} {
          continue
        }
        foreach column [gcells $lines_x $low_x $high_x] {
          if {$column ni $columns} {
            set far 1
          }
        }
        foreach row [gcells $lines_y $low_y $high_y] {
          if {$row ni $rows} {
            set far 1
          }
        }
      }
    }
  }
  if {!$far} {
    continue
  }
  if {[dict exists $clock_nets [$net getName]]} {
    incr straddling_clock
    continue
  }
  odb::dbWire_destroy $wire
  incr straddling
}
puts "eco: $straddling kept nets meet a pin in another gcell than its access point and are routed again, $straddling_clock clock nets that do keep their wires"

# routing
# A0's wires stay. The router routes the nets without wires from their
# guides among them, and rips up a kept wire only where a marker is.
detailed_route -no_pin_access -output_drc $::env(ECO_BUILD)/reports/route_drc.rpt -drc_report_iter_step 10 \
  -save_guide_updates -verbose 1
check_antennas

dict for {name master} $twins {
  set inst [$block findInst $name]
  if {![$inst swapMaster [[ord::get_db] findMaster $master]]} {
    error "eco: $name cannot take $master again"
  }
}

set open 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    puts "eco: [$net getName] is not routed"
    incr open
  }
}
if {$open} {
  error "eco: $open nets are not routed"
}
write_db $::env(ECO_BUILD)/4_route.odb
