[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Ports without a budget in the specification: clocks, resets, scan, and every port in shift mode.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["macros/fakeram7_256x34.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[crossing]]
scheme = "synchroniser"
from = ["u_link_fifo.write_gray", "u_link_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, each bit into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_ctrl.core_hold", "u_reset_ctrl.core_stopped", "u_reset_ctrl.link_closed", "u_reset_ctrl.hold_ack"]
reason = "levels of the reset handshake between the domains, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "link_rst_n"]
modes = ["func"]
reason = "outside pins, synchronized into their own domain by reset_sync on assertion and release"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "link_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, and the resets stay inactive while the chains shift"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
