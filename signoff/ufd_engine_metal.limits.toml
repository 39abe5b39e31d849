kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_256x32 = 3.0
macro_mw.fakeram7_256x34 = 3.0
macro_mw.fakeregfile_64x64 = 3.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "link_clk"
modes = ["func"]
period_ns = 3.2
uncertainty_ns = [0.008, 0.100]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "link_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.100]

[[timing.port]]
name = "syn_*"
modes = ["func"]
input_ns = [0.0, 1.4]
output_ns = [0.0, 1.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "clu_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_window_cycles"
max = 12800

[[goal]]
figure = "die_area_um2"
max = 26148.0

[[goal]]
figure = "power_mw"
max = 100.0
