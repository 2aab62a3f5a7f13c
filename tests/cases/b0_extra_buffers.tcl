read_db $::env(CASE_FROM)

# One buffer more than 3% of the standard cells, each ahead of the loads
# of a signal net. Function is kept, placement is not legalized.
set block [ord::get_db_block]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    incr cells
  }
}
set wanted [expr {int(ceil(0.03 * $cells)) + 1}]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set added 0
foreach net [$block getNets] {
  if {$added == $wanted} {
    break
  }
  if {[$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {![llength $loads]} {
    continue
  }
  set inst [odb::dbInst_create $block $buffer extra_buffer$added]
  set output [odb::dbNet_create $block extra_buffer${added}_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  $inst setLocation {*}[[[lindex $loads 0] getInst] getLocation]
  $inst setPlacementStatus PLACED
  incr added
}
puts "added $added buffers to $cells cells"

write_db $::env(CASE_TO)
