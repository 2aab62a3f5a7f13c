# Sign-off times each corner in a session of its own, so the port budgets'
# reference register is the one nearest that corner's mean clock arrival.
# With both corners loaded the constraints take the register nearest both,
# which at FF can sit 5 ps later. The hold budgets (0 in both modes) are
# added against each corner's own register, so that the flow times every
# port path against sign-off's reference as well as its own.
proc corner_reference {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  set ranked {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name $corner]} {
      continue
    }
    set off [expr {abs([dict get $rising $name $corner] - [dict get $means $corner])}]
    lappend ranked [list $off [sta::get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    error "port_budgets: no register of $clock at $corner"
  }
  lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2
}

proc add_corner_hold_budgets {clock inputs outputs} {
  foreach corner $::env(CORNERS) {
    set pin [corner_reference $clock $corner]
    puts "port_budgets: $clock at $corner against [sta::get_full_name $pin]"
    set_input_delay -min 0 -add_delay -clock $clock -reference_pin $pin $inputs
    set_output_delay -min 0 -add_delay -clock $clock -reference_pin $pin $outputs
  }
}

add_corner_hold_budgets clk_core $core_inputs $core_outputs
add_corner_hold_budgets clk_ref $ref_inputs $ref_outputs
