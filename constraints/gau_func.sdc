# clocks
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_ref -period 6400 [get_ports clk_ref]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# Functional operation holds test mode low, so every clock gate follows its
# enable and both reset synchronizers drive their domains. test_mode is
# static and changes only between tests.
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their own delays get 10%.
set sram_cells [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64 */fakeregfile_32x46}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_max_transition 160 [current_design]

source /opt/signoff/sdc.tcl

# clk_core interface: feeds, lanes, scan enable and chains 0 to 14
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_inputs [get_ports [concat feed_a_valid feed_a_desc\[*\] feed_b_valid feed_b_desc\[*\] scan_en $core_scan_in]]
set core_outputs [get_ports [concat feed_a_ready feed_b_ready egr_desc\[*\] egr_inv\[*\] $core_scan_out]]
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 450 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 500 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# clk_ref interface: chain 15, which holds the clk_ref flops alone
set ref_inputs [get_ports {scan_in[15]}]
set ref_outputs [get_ports {scan_out[15]}]
set ref [at_mean_arrival clk_ref]
set_input_delay {*}$ref -max 450 $ref_inputs
set_input_delay {*}$ref -min 0 $ref_inputs
set_output_delay {*}$ref -max 500 $ref_outputs
set_output_delay {*}$ref -min 0 $ref_outputs

# Both resets assert asynchronously and are released through the two-flop
# synchronizer of their own domain, so only a bound applies to the pin. The
# assertion reaches the ready outputs and the synchronous resets through the
# synchronizers' clear pins, which are timed only with clear arcs enabled
# (sta_preset_clear_arcs_enabled). The flow and make reset-paths enable them.
set resets [get_ports {core_rst_n ref_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# The timebase toggle is the one signal between the clocks. It changes once
# per clk_ref period (6.4 ns) and is sampled by a two-flop synchronizer, so
# its delay needs a bound of one core period and no hold check.
set toggle [get_cells {timebase.ref_toggle*}]
set first_stage [get_pins {timebase.toggle_sync.stage1*/D}]
set_max_delay 1000 -ignore_clock_latency -from $toggle -to $first_stage
set_false_path -hold -from $toggle -to $first_stage

# scan_en is timed against clk_core. It changes only while the clocks stand
# still between shift and capture, so its path into the clk_ref flop needs a
# bound of one core period and no hold check.
set scan_en [get_ports scan_en]
set_max_delay 1000 -ignore_clock_latency -from $scan_en -to [get_clocks clk_ref]
set_false_path -hold -from $scan_en -to [get_clocks clk_ref]
