source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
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
# sign-off holds scan_en at 0 in its functional mode. The flow reads this file with scan_en free,
# so that the shift paths are timed and hold-repaired and scan_en gets its own buffer tree.
if {[info exists ::SIGNOFF_MODE]} {
    set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# clk, north edge
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 530 [get_ports disp_*]
set_input_delay {*}$core -min 0 [get_ports disp_*]
set_input_delay {*}$core -max 590 [get_ports flush_*]
set_input_delay {*}$core -min 0 [get_ports flush_*]
set_output_delay {*}$core -max 590 [get_ports credit_*]
set_output_delay {*}$core -min 0 [get_ports credit_*]

# clk, south edge
set_output_delay {*}$core -max 470 [get_ports issue_*]
set_output_delay {*}$core -min 0 [get_ports issue_*]
set_input_delay {*}$core -max 765 [get_ports load_*]
set_input_delay {*}$core -min 0 [get_ports load_*]
set_output_delay {*}$core -max 765 [get_ports issued_tag*]
set_output_delay {*}$core -min 0 [get_ports issued_tag*]

# clk, scan chains 0 to 7
# the specification gives the scan pins no functional budget. They get half the core period
# each way, which a tester at the shift rate meets easily, so that the flow buffers them and
# repairs their hold as in shift.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 588 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 588 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
# scan_en is a core input while the flow leaves it free. It changes only between shift and
# capture, at the shift rate, so it gets the whole core period and its paths into the clock
# gates draw no repair.
set_input_delay {*}$core -max 0 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# ring_clk, west edge
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 2000 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 2000 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# ring_clk, scan chain 8
# half the ring period each way, as for the core chains
set_input_delay {*}$ring -max 2000 [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max 2000 [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[8]}]

# resets
# rst_n is asynchronous at the pin and reaches only its reset synchronizer. The specification
# gives it no budget, so its wire is bounded by one core period.
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n]
# no hold check on the asynchronous core reset, which the synchronizer samples
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n likewise reaches only its own synchronizer, and is bounded by one core period
set_max_delay 1176 -ignore_clock_latency -from [get_ports ring_rst_n]
# no hold check on the asynchronous ring reset, which the synchronizer samples
set_false_path -hold -from [get_ports ring_rst_n]

# crossings between clk and ring_clk
# the clocks are asynchronous. Every crossing ends on a two-flop synchronizer or is held
# stable under a synchronized request or acknowledge, so only its wire delay is bounded.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# ring to core crossings, bounded as above
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# no hold check between asynchronous clocks, core to ring
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# no hold check between asynchronous clocks, ring to core
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
