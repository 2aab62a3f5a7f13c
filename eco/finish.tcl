foreach lef $::env(STAGE_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_BUILD)/4_route.def
check_antennas
write_db $::env(ECO_BUILD)/4_route.odb

# A database read from DEF has neither A0's supply connections nor any
# resistance on its cuts. Both are set again, the cuts to the platform's
# values as A0's database holds them, so that extraction matches sign-off.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set tech [ord::get_db_tech]
set file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
    set layer [$tech findLayer $via]
    if {$layer ne "NULL"} {
      $layer setResistance [expr {$kilohms * 1000.0}]
    }
  }
}
close $file

# fill, then supplies to every cell
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# outputs
set final $::env(ECO_BUILD)/5_final
write_db $final.odb
write_def $final.def
write_verilog $final.v
write_verilog -include_pwr_gnd $final.pwr.v

# parasitics, after the DEF, since extraction drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final.spef
