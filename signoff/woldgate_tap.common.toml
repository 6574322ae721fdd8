# Woldgate-TAP sign-off settings shared by the base and the metal-only change

[[mode]]
name = "func"
sdc = ["constraints/woldgate_tap_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/woldgate_tap_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the first placement"

# Clock-domain crossings

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.release_stages"]
modes = ["func"]
reason = "the core reset port, asserted at once and released through two flops of core_clk"

[[crossing]]
scheme = "reset"
from = ["lane_rst_n*"]
to = ["link[*].u_lane_link.u_lane_reset_sync.release_stages"]
modes = ["func"]
reason = "each lane reset port, asserted at once and released through two flops of its lane clock"

[[crossing]]
scheme = "synchroniser"
from = ["lane_rst_n*"]
to = ["link[*].u_lane_link.u_lane_reset_core_sync.first_stage"]
reason = "the core learns of a lane reset through its own synchronizer, even with the lane clock stopped"

[[crossing]]
scheme = "synchroniser"
from = ["u_stamp_counter.count_gray", "link[*].u_lane_link.u_elastic_buffer.write_gray", "link[*].u_lane_link.u_elastic_buffer.read_gray", "link[*].u_lane_link.u_elastic_buffer.flush_request", "link[*].u_lane_link.u_elastic_buffer.flush_acknowledge", "link[*].u_lane_link.u_elastic_buffer.lane_heartbeat", "link[*].u_lane_link.u_settings_sender.request", "link[*].u_lane_link.u_settings_receiver.acknowledge"]
reason = "Gray count and buffer pointers, which change one bit at a time, the flush and settings handshakes, which are levels held until answered, and the lane heartbeat, a single bit that the core only counts"

[[crossing]]
scheme = "qualified"
from = ["link[*].u_lane_link.u_elastic_buffer.storage"]
reason = "buffer entries are read only behind the synchronized write pointer, written at least two core edges earlier"

[[crossing]]
scheme = "qualified"
from = ["link[*].u_lane_link.u_settings_sender.held"]
to = ["link[*].u_lane_link.u_settings_receiver.settings"]
reason = "the held settings never change while the request or the acknowledge is high, and the lane takes them behind its synchronized request"

# Port drivers and loads, which the limits leave open
# Clock pins are driven by the PHY's and the chip's clock drivers.
[[timing.port]]
name = "*_clk*"
driver = "BUFx8_ASAP7_75t_R"

# Every other pin faces a neighbour's buffer and about four of its inputs.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan ports in function are idle and keep the configuration ports' budgets.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.305]
output_ns = [0.0, 0.340]

# Tester timing in shift: inputs change 1 to 2 ns after the edge, outputs are strobed 2 ns before the next one.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [1.0, 2.0]
output_ns = [2.0, 2.0]

# Power on the workload, release 1.2
[[goal]]
figure = "power_mw"
max = 92

# Standard cells, the total less the SRAM views and their drop figures
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 40
