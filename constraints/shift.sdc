source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the payload macro has a typical Liberty view alone, and the sensor's three views give the
# same delays at every corner, so the arcs of both get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_32x46 */droop_sensor}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_32x46 */droop_sensor}]

# scan enable
# this mode is the shift itself, so every chain shifts and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# clk, scan chains 0 to 7
# the specification gives no budget in shift. The tester drives and strobes the scan pins
# at mid-cycle, so each side gets half the shift period, and the other pins alike.
set core [at_mean_arrival clk]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 5000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 5000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# clk, north edge
set_input_delay {*}$core -max 5000 [get_ports {disp_* flush_*}]
set_input_delay {*}$core -min 0 [get_ports {disp_* flush_*}]
set_output_delay {*}$core -max 5000 [get_ports credit_*]
set_output_delay {*}$core -min 0 [get_ports credit_*]

# clk, south edge
set_output_delay {*}$core -max 5000 [get_ports {issue_* issued_tag*}]
set_output_delay {*}$core -min 0 [get_ports {issue_* issued_tag*}]
set_input_delay {*}$core -max 5000 [get_ports load_*]
set_input_delay {*}$core -min 0 [get_ports load_*]

# ring_clk, scan chain 8
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 5000 [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max 5000 [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[8]}]

# ring_clk, west edge
set_input_delay {*}$ring -max 5000 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 5000 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# resets
# rst_n is asynchronous at the pin and reaches only its reset synchronizer, so its wire is
# bounded by one core period, as in functional mode
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n]
# no hold check on the asynchronous core reset, which the synchronizer samples
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n likewise reaches only its own synchronizer, and is bounded by one core period
set_max_delay 1176 -ignore_clock_latency -from [get_ports ring_rst_n]
# no hold check on the asynchronous ring reset, which the synchronizer samples
set_false_path -hold -from [get_ports ring_rst_n]

# crossings between clk and ring_clk
# the two clocks stay asynchronous while shifting, and no chain crosses between them. The
# functional crossings keep the bound that they have in functional mode.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# ring to core crossings, bounded as above
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# no hold check between asynchronous clocks, core to ring
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# no hold check between asynchronous clocks, ring to core
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
