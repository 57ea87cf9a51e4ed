# Torun-IQ, 64 entries: the specification's limits for the flat block torun_iq64.
kind = "block"
kit = "asap7"

# planned size at 64 entries: about 73,600 cells, from synthesis of the frozen
# RTL; this bar is twice that, since synthesis settings alone move the count by
# about half
cells = 147200

[limits]
# static drop per rail, as a share of the supply
ir_drop_pct = 2

[routing]
# signals on M1 to M7, power on M8 and M9
top_layer = "M7"
top_supply_layer = "M9"

[power]
# supply current of the payload macros and of the droop sensor
macro_mw.fakeregfile_32x46 = 1.2
macro_mw.droop_sensor = 1.5

[timing]
# a crossing between clk and ring_clk, or a path from an asynchronous reset pin,
# is bounded by one core period
max_delay_ns = 1.176

# core clock, 850 MHz at SS 0.63 V 100 C; hold also at FF
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# register ring, asynchronous to the core clock
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.035]

# scan shift, every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# north edge
[[timing.port]]
name = "disp_*"
modes = ["func"]
input_ns = [0.0, 0.530]

[[timing.port]]
name = "flush_*"
modes = ["func"]
input_ns = [0.0, 0.590]

[[timing.port]]
name = "credit_*"
modes = ["func"]
output_ns = [0.0, 0.590]

# south edge
[[timing.port]]
name = "issue_*"
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "load_*"
modes = ["func"]
input_ns = [0.0, 0.765]

[[timing.port]]
name = "issued_tag*"
modes = ["func"]
output_ns = [0.0, 0.765]

# west edge, on ring_clk
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.0]

# issue sustains four per cycle, in the testbench's sustained workload
[[goal]]
figure = "bench_issue_per_cycle"
min = 4.0

# a micro-op with ready sources reaches its issue port within five cycles
[[goal]]
figure = "bench_dispatch_to_issue_cycles"
max = 5

# a dependent single-cycle micro-op issues in the cycle after its producer
[[goal]]
figure = "bench_dependent_issue_gap_cycles"
max = 1

# at most two issues per cycle from the third cycle after the alarm
[[goal]]
figure = "bench_throttle_latency_cycles"
max = 3

# the frozen outline: 204.174 x 127.710 um, 1.6:1, at 48% starting utilization
[[goal]]
figure = "die_area_um2"
max = 26075.1
