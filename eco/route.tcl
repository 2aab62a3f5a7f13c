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
# to the tracks of its pin layers) the access points that it finds on the
# first cell of the class. Run afresh after the change, it found other
# points for some classes than those that A0's wires end on, and stopped
# with DRT-1231 where it ripped up such a wire. So the router reads A0's
# access points from the database. A cell that the change added, resized,
# swapped or moved, or whose pins no longer match its access points (the
# swaps of A0's last repair), takes those of an unchanged cell of its class.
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
  list $low [expr {$high + 2}]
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
proc access_class {inst} {
  global layer_ranges patterns
  set master [$inst getMaster]
  if {![dict exists $layer_ranges [$master getName]]} {
    dict set layer_ranges [$master getName] [pin_layers $master]
  }
  lassign [dict get $layer_ranges [$master getName]] low high
  lassign [$inst getLocation] x y
  set key [list [$master getName] [$inst getOrient]]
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
    dict set peers $key $inst
  } elseif {[[dict get $peers $key] getPinAccessIdx] != [$inst getPinAccessIdx]} {
    error "eco: class $key holds cells of two access indices"
  }
}
set orphans {}
foreach inst $borrowers {
  set key [access_class $inst]
  if {![dict exists $peers $key]} {
    lappend orphans "[$inst getName] ($key)"
    continue
  }
  set peer [dict get $peers $key]
  $inst setPinAccessIdx [$peer getPinAccessIdx]
  foreach iterm [signal_iterms $inst] {
    $iterm clearPrefAccessPoints
    foreach point [[$peer findITerm [[$iterm getMTerm] getName]] getPrefAccessPoints] {
      $iterm setAccessPoint [$point getMPin] $point
    }
  }
}
puts "eco: [llength $borrowers] cells take the access points of an unchanged cell of their class, [dict size $peers] classes"
if {[llength $orphans]} {
  error "eco: no unchanged cell shares the class of [llength $orphans] cells: [join $orphans {, }]"
}

# routing
# A0's wires stay. The router routes the nets without wires from their
# guides among them, and rips up a kept wire only where a marker is.
detailed_route -no_pin_access -output_drc $::env(ECO_BUILD)/reports/route_drc.rpt -drc_report_iter_step 10 \
  -save_guide_updates -verbose 1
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
