read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# Each signal pin with its edge, layer and the position of its centre
# along that edge, in um from the south-west corner, edge by edge in
# order of position, as handed to integration.
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      if {[$box xMin] == [$die xMin]} {
        set edge west
        set along $y
      } elseif {[$box xMax] == [$die xMax]} {
        set edge east
        set along $y
      } elseif {[$box yMin] == [$die yMin]} {
        set edge south
        set along $x
      } else {
        set edge north
        set along $x
      }
      lappend rows [list $edge [expr {$along / $dbu}] [$bterm getName] [string tolower [$bterm getIoType]] \
        [[$box getTechLayer] getName]]
    }
  }
}
set out [open $::env(VIEW_OUT) w]
puts $out "pin,direction,edge,layer,position (um)"
foreach edge {west south east north} {
  foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge along name direction layer
    puts $out [format "%s,%s,%s,%s,%.3f" $name $direction $edge $layer $along]
  }
}
close $out
