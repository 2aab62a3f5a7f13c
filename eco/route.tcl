# One window of the ECO's route, in a scratch database that route_plan.py
# sized. Its nets are routed afresh, wired or not. The router sweeps its whole die with every wired net loaded, which
# on this block took over 13 GB for some hundred nets, even with the kept
# wires held as below. Here the die is cut down to the window: cells
# wholly outside it go, and every wired net is held, its shapes inside the
# window standing as special wiring that the router only avoids. Nets of
# other windows are special too, so that the router leaves them alone.
# From the odb the router crashes on the access points that A0's route
# left in it (updateDbAccessPoints), so this session starts from the DEF.
foreach lef $::env(STAGE_LEFS) {
  read_lef $lef
}
read_def $::env(ROUTE_DEF)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
lassign $::env(ROUTE_WINDOW) x1 y1 x2 y2 step
set window [odb::new_Rect $x1 $y1 $x2 $y2]
set near [list [expr {$x1 - 1000}] [expr {$y1 - 1000}] [expr {$x2 + 1000}] [expr {$y2 + 1000}]]

set routed {}
set file [open $::env(ROUTE_GUIDES)]
set lines [split [read $file] "\n"]
close $file
foreach line $lines {
  if {[llength $line] == 1 && $line ni {( )}} {
    dict set routed $line 1
  }
}

# Held nets that a violation left in the way of a routed net are routed
# again too, with guides made from their own wires, and the window grows
# to take them in. Clock nets stay as they are.
set released {}
if {[info exists ::env(ROUTE_RELEASE)] && $::env(ROUTE_RELEASE) ne ""} {
  set file [open $::env(ROUTE_RELEASE)]
  set names [split [string trim [read $file]] "\n"]
  close $file
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      puts "eco: $name is not released"
      continue
    }
    set guides {}
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    set path [odb::dbWirePath]
    set item [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $item]} {
        set shape [$item cget -shape]
        set box [list [expr {[$shape xMin] / $step * $step}] [expr {[$shape yMin] / $step * $step}] \
          [expr {([$shape xMax] + $step - 1) / $step * $step}] [expr {([$shape yMax] + $step - 1) / $step * $step}]]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layers [list [$via getBottomLayer] [$via getTopLayer]]
        } else {
          set layers [list [$shape getTechLayer]]
        }
        foreach layer $layers {
          dict set guides [list $layer {*}$box] 1
        }
        lassign $box box_x1 box_y1 box_x2 box_y2
        set x1 [expr {max(0, min($x1, $box_x1 - 3 * $step))}]
        set y1 [expr {max(0, min($y1, $box_y1 - 3 * $step))}]
        set x2 [expr {min([[$block getDieArea] xMax], max($x2, $box_x2 + 3 * $step))}]
        set y2 [expr {min([[$block getDieArea] yMax], max($y2, $box_y2 + 3 * $step))}]
      }
    }
    odb::dbWire_destroy [$net getWire]
    dict set routed $name 1
    dict set released $name [dict keys $guides]
  }
  set window [odb::new_Rect $x1 $y1 $x2 $y2]
  set near [list [expr {$x1 - 1000}] [expr {$y1 - 1000}] [expr {$x2 + 1000}] [expr {$y2 + 1000}]]
}

# cells
set removed 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMin] < $x1 || [$box yMin] < $y1 || [$box xMax] > $x2 || [$box yMax] > $y2} {
    odb::dbInst_destroy $inst
    incr removed
  }
}

# A special box takes the wire shape's own outline. The router reads it
# as a centre line and a width, so a side of odd length grows by 1 nm.
proc hold_net {net} {
  global near
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x1 y1 x2 y2
      lassign $near near_x1 near_y1 near_x2 near_y2
      if {$x2 < $near_x1 || $x1 > $near_x2 || $y2 < $near_y1 || $y1 > $near_y2} {
        continue
      }
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via {*}[$shape getViaXY] COREWIRE
        continue
      }
      set x2 [expr {$x2 + ($x2 - $x1) % 2}]
      set y2 [expr {$y2 + ($y2 - $y1) % 2}]
      set direction [expr {$x2 - $x1 >= $y2 - $y1 ? $odb::dbSBox_HORIZONTAL : $odb::dbSBox_VERTICAL}]
      odb::dbSBox_create $swire [$shape getTechLayer] $x1 $y1 $x2 $y2 COREWIRE $direction
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
}

# nets
set held 0
set others 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {[dict exists $routed [$net getName]]} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  } elseif {$wire ne "NULL"} {
    hold_net $net
    incr held
  } else {
    $net setSpecial
    incr others
  }
}

# the die and its gcells
$block setDieArea $window
set grid [$block getGCellGrid]
$grid resetGrid
$grid addGridPatternX $x1 [expr {($x2 - $x1 + $step - 1) / $step}] $step
$grid addGridPatternY $y1 [expr {($y2 - $y1 + $step - 1) / $step}] $step
puts [format "eco: window (%.2f %.2f) (%.2f %.2f) um: %d nets to route, %d of them released, %d held, %d of other windows, %d cells outside" \
  [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}] [expr {$x2 / 1000.0}] [expr {$y2 / 1000.0}] \
  [dict size $routed] [dict size $released] $held $others $removed]

read_guides $::env(ROUTE_GUIDES)
dict for {name guides} $released {
  set net [$block findNet $name]
  foreach guide $guides {
    lassign $guide layer gx1 gy1 gx2 gy2
    odb::dbGuide_create $net $layer $layer [odb::new_Rect $gx1 $gy1 $gx2 $gy2] 0
  }
}
detailed_route -output_drc $::env(ROUTE_OUT).drc.rpt -drc_report_iter_step 10 \
  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1

set open 0
dict for {name value} $routed {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    puts "eco: $name is not routed"
    incr open
  }
}
if {$open} {
  error "eco: $open nets of the window are not routed"
}
puts "eco: [drt::detailed_route_num_drvs] violations left in the window, listed in $::env(ROUTE_OUT).drc.rpt"
write_def $::env(ROUTE_OUT)
