set failures {}
proc fail {text} {
  global failures
  puts "check_floorplan: FAIL $text"
  lappend failures $text
}

# settings, later files overriding earlier ones
set settings {}
foreach path $::env(CHECK_SETTINGS) {
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $file
}
foreach name {OUTLINE_ASPECT CORE_UTILIZATION UTILIZATION_BAND MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_CHAINS} {
  if {![dict exists $settings $name]} {
    fail "the settings give no $name"
    dict set settings $name {}
  }
}

read_db $::env(CHECK_DB)
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc corners {inst} {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {max(0, min($ax2, $bx2) - max($ax1, $bx1)) * max(0, min($ay2, $by2) - max($ay1, $by1))}
}

# routing layers M1 to M7, in the settings and in the database
set top_level [[$tech findLayer M7] getRoutingLevel]
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  set layer [$tech findLayer [dict get $settings $name]]
  if {$layer eq "NULL" || [$layer getRoutingLevel] < 1 || [$layer getRoutingLevel] > $top_level} {
    fail "$name is [dict get $settings $name], outside M1 to M7"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "pin [$bterm getName] is on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > $top_level} {
        fail "[$net getName] has a wire on [[$wire getTechLayer] getName]"
        break
      }
    }
  }
}

# outline
set aspect [expr {double([$die dy]) / [$die dx]}]
if {abs($aspect / [dict get $settings OUTLINE_ASPECT] - 1) > 0.005} {
  fail [format "the die is %.3f tall to 1 wide, not %s" $aspect [dict get $settings OUTLINE_ASPECT]]
}

# utilization of the core: cells, taps and macros
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set used [expr {$used + double([$box getDX]) * [$box getDY]}]
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set utilization [expr {100.0 * $used / [$core area]}]
lassign [dict get $settings UTILIZATION_BAND] low high
puts [format "check_floorplan: utilization %.1f%%, target %s%%, band %s%% to %s%%" \
  $utilization [dict get $settings CORE_UTILIZATION] $low $high]
if {$utilization < $low || $utilization > $high} {
  fail [format "utilization %.1f%% is outside %s%% to %s%%" $utilization $low $high]
}

# macros: N or FN, halos free of cells, pins facing a channel of 12 um
set halo [expr {round(2.0 * $dbu)}]
set channel [expr {round(12.0 * $dbu)}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY}} {
    fail "$name is turned [$inst getOrient], not N or FN"
  }
  set keepout [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  foreach cell $cells {
    if {[overlap $keepout [corners $cell]] > 0} {
      fail "[$cell getName] sits in the halo of $name"
      break
    }
  }

  # The pins are on the left edge in N and on the right edge in FN.
  if {[$inst getOrient] eq "MY"} {
    set edge [$box xMax]
    set room [expr {[$core xMax] - $edge}]
  } else {
    set edge [$box xMin]
    set room [expr {$edge - [$core xMin]}]
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
      continue
    }
    if {[$inst getOrient] eq "MY" && [$other_box xMin] >= $edge} {
      set room [expr {min($room, [$other_box xMin] - $edge)}]
    }
    if {[$inst getOrient] ne "MY" && [$other_box xMax] <= $edge} {
      set room [expr {min($room, $edge - [$other_box xMax])}]
    }
  }
  if {$room < $channel} {
    fail [format "the pins of %s face %.2f um, less than a 12 um channel" $name [um $room]]
  }
}

# pins: each interface on its edge and layers, clk_core in the middle of the south edge
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -regexp $name {
    {^feed_} { set edge west; set layers {M4 M6} }
    {^egr_} { set edge east; set layers {M4 M6} }
    default { set edge south; set layers {M5} }
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    fail "pin $name is not placed"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set on_edge [dict create \
    west [expr {[$box xMin] == [$die xMin]}] \
    east [expr {[$box xMax] == [$die xMax]}] \
    south [expr {[$box yMin] == [$die yMin]}]]
  if {![dict get $on_edge $edge]} {
    fail "pin $name is not on the $edge edge"
  }
  if {$layer ni $layers} {
    fail "pin $name is on $layer, not [join $layers { or }]"
  }
  if {$name eq "clk_core" && abs(([$box xMin] + [$box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2) > $dbu} {
    fail "clk_core is not in the middle of the south edge"
  }
}

# scan chains
proc repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# Loads of a net, looking through buffers and inverters.
proc loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    lappend found $bterm
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[loads [$output getNet]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_source {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[repeater $inst]} {
      set input [lindex [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0]
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
      set input [$inst findITerm CLK]
    } else {
      return [$inst getName]
    }
    return [clock_source [$input getNet]]
  }
  return ""
}

proc is_scan_input {object} {
  expr {[string match *dbITerm* $object] && [[$object getMTerm] getName] eq "SI"}
}

set scan_flops {}
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] [clock_source [[$inst findITerm CLK] getNet]]
  }
}
set enabled {}
foreach object [loads [[$block findBTerm scan_en] getNet]] {
  if {[string match *dbITerm* $object] && [[$object getMTerm] getName] eq "SE"} {
    dict set enabled [[$object getInst] getName] 1
  }
}
foreach name [dict keys $scan_flops] {
  if {![dict exists $enabled $name]} {
    fail "$name/SE is not on scan_en"
    break
  }
}

# first stages of the synchronizers: flops whose D a clk_ref flop reaches
set first_stages {}
dict for {name clock} $scan_flops {
  if {$clock ne "clk_ref"} {
    continue
  }
  set nets [list [[[$block findInst $name] findITerm QN] getNet]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        if {[[$iterm getMTerm] getName] eq "D" && [dict get $scan_flops [$inst getName]] ne "clk_ref"} {
          lappend first_stages [$inst getName]
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}

set chains [dict get $settings SCAN_CHAINS]
set stitched {}
set ref_chains {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "scan_in\[$chain\] drives nothing"
    continue
  }
  set next [loads [$port getNet]]
  set length 0
  set clocks {}
  set last ""
  while 1 {
    set inputs [lmap object $next {expr {[is_scan_input $object] ? $object : [continue]}}]
    if {[llength $inputs] != 1} {
      break
    }
    set inst [[lindex $inputs 0] getInst]
    set last [$inst getName]
    if {[dict exists $stitched $last]} {
      fail "chain $chain runs into $last a second time"
      break
    }
    dict set stitched $last $chain
    dict set clocks [dict get $scan_flops $last] 1
    incr length
    set next [loads [[$inst findITerm QN] getNet]]
  }
  set ends [lmap object $next {expr {[string match *dbBTerm* $object] && [string match scan_out* [$object getName]] ? [$object getName] : [continue]}}]
  if {$ends ne [list "scan_out\[$chain\]"]} {
    fail "chain $chain ends after $length flops at {$ends}, not at scan_out\[$chain\]"
  }
  if {[lsearch -exact $first_stages $last] >= 0} {
    fail "chain $chain ends on the synchronizer stage $last"
  }
  if {[dict exists $clocks clk_ref]} {
    lappend ref_chains $chain
    if {[dict size $clocks] > 1} {
      fail "chain $chain mixes clk_ref flops with [join [dict keys $clocks] {, }]"
    }
  }
  puts "check_floorplan: chain $chain, $length flops on [join [dict keys $clocks] {, }]"
}
if {[llength $ref_chains] != 1} {
  fail "the clk_ref flops are on chains {$ref_chains}, not on one chain of their own"
}
foreach name [dict keys $scan_flops] {
  if {![dict exists $stitched $name]} {
    fail "scan flop $name is on no chain"
    break
  }
}

if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: pass"
