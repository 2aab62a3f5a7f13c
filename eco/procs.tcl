# Every net that a clock port or a pin of the clock network drives, as
# the timer's nets
proc clock_nets {} {
  set nets {}
  foreach clock [all_clocks] {
    foreach source [$clock sources] {
      set net [net_of [get_full_name $source]]
      dict set nets [get_full_name $net] $net
    }
  }
  foreach net [get_nets *] {
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver ne "" && [sta::is_clock $driver]} {
      dict set nets [get_full_name $net] $net
    }
  }
  dict values $nets
}

# The pins over their transition limit, each as {pin slew limit} in ps, from
# the timer's own report, the worst corner of each
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 3
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
      lappend found [list $pin $slew $limit]
    }
  }
  return $found
}

# worst slew over some pins, in ps, and the pin that has it
proc worst_slew {pins} {
  set worst 0.0
  set where ""
  foreach pin $pins {
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {$slew > $worst} {
        set worst $slew
        set where [get_full_name $pin]
      }
    }
  }
  list $worst $where
}

# the timer's net of a pin or port name, a port's by way of a cell pin on it
proc net_of {name} {
  if {[string first / $name] < 0} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    set iterm [lindex [$net getITerms] 0]
    if {$iterm eq ""} {
      return ""
    }
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  get_nets -quiet -of_objects [sta::find_pin $name]
}

# a master's pin shapes, by pin, layer and box
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  lsort $shapes
}
