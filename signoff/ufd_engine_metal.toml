include = ["signoff/ufd_engine_metal.limits.toml", "signoff/ufd_engine_bumps.toml"]
design = "build/metal/design.json"
# The whole run at 50,000 cells and 22 macros needs more than the default time-outs.
patience = 2

# The level is synthesized and laid out on the kit update's views, as the speed grade is, so it is
# timed with the update's Liberty and extraction rules at every corner. It takes the released bump
# map, since it stands in the released outline.
[[corner]]
name = "SS"
role = "slow"
lib = [
  "build/kit_update/lib/asap7sc7p5t_AO_*VT_SS_nldm_211120.lib",
  "build/kit_update/lib/asap7sc7p5t_INVBUF_*VT_SS_nldm_220122.lib",
  "build/kit_update/lib/asap7sc7p5t_OA_*VT_SS_nldm_211120.lib",
  "build/kit_update/lib/asap7sc7p5t_SIMPLE_*VT_SS_nldm_211120.lib",
  "build/kit_update/lib/asap7sc7p5t_SEQ_*VT_SS_nldm_220123.lib",
]
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
lib = [
  "build/kit_update/lib/asap7sc7p5t_AO_*VT_TT_nldm_211120.lib",
  "build/kit_update/lib/asap7sc7p5t_INVBUF_*VT_TT_nldm_220122.lib",
  "build/kit_update/lib/asap7sc7p5t_OA_*VT_TT_nldm_211120.lib",
  "build/kit_update/lib/asap7sc7p5t_SIMPLE_*VT_TT_nldm_211120.lib",
  "build/kit_update/lib/asap7sc7p5t_SEQ_*VT_TT_nldm_220123.lib",
]
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
lib = [
  "build/kit_update/lib/asap7sc7p5t_AO_*VT_FF_nldm_211120.lib",
  "build/kit_update/lib/asap7sc7p5t_INVBUF_*VT_FF_nldm_220122.lib",
  "build/kit_update/lib/asap7sc7p5t_OA_*VT_FF_nldm_211120.lib",
  "build/kit_update/lib/asap7sc7p5t_SIMPLE_*VT_FF_nldm_211120.lib",
  "build/kit_update/lib/asap7sc7p5t_SEQ_*VT_FF_nldm_220123.lib",
]
rcx = "build/kit_update/rcx_patterns.rules"

# The power recovery's RTL with idle beats dropped at the FIFO's write port, synthesized at the 1 GHz
# core clock, and taken into the spare-cell base by a metal-only ECO.
[files]
synth = "build/metal/synth/ufd_engine.v"
def = "build/metal/final/ufd_engine_metal.def"
gds = "build/metal/final/ufd_engine_metal.gds"

# The speed grade's constraints, whose bounds follow the 1.0 ns core period.
[[mode]]
name = "func"
sdc = ["constraints/fast/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fast/shift.sdc"]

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

# Only wiring above the cells may change: the spares that the ECO takes are already placed, tied and
# fixed in the base, so no name needs an exception.
[frozen]
start = "build/spare/final/ufd_engine_spare.def"
keep = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "ports", "outline"]
reason = "metal-only ECO for idle beats on the routed database of ufd_engine_spare"
