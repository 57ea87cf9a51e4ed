# every input is driven by a BUFx2 and every output loads 3 fF. The specification leaves out
# the clocks, but sign-off asks a driver of every input, so the clocks get the same one.
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

# the specification gives the scan pins no budget. Each side gets half the period of the
# chain's clock, in both modes.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 50]
output_pct = [0, 50]

# in shift every other pin also gets half the shift period each way
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

[[macro]]
name = "droop_sensor"
lef = "views/droop_sensor.lef"
lib = { slow = "views/droop_sensor_ss.lib", typical = "views/droop_sensor_tt.lib", fast = "views/droop_sensor_ff.lib" }
model = ["tb/droop_sensor_pkg.sv", "tb/droop_sensor_model.sv"]

[[mutants.keep]]
module = "droop_sensor"
reason = "the sensor model's 250 ps from clock to alarm is its function, and the mutant reader drops delays"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken into its own domain by reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request"]
reason = "the ring's request, taken into clk by sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge"]
reason = "the core's acknowledge, taken into ring_clk by sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.reset"]
reason = "the core's synchronized reset, taken into ring_clk by sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_write", "u_ring_node.request_address", "u_ring_node.write_data"]
reason = "held stable by the ring side while the request is high, and taken by the core after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_value"]
reason = "held stable by the core while the acknowledge is high, and taken by the ring side after the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, and scan_out is tied low in the RTL"

