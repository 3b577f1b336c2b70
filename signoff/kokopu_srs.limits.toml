kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["fab_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["core_clk", "cfg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["fab_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["step_in_*", "probe_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.555]

[[timing.port]]
name = ["pt_in_*"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["pt_out_*"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["s_axil_*", "irq"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_256x32 = 2.5, fakeram7_64x256 = 2.5, fakeram7_128x64 = 2.5, fakeram_256x64 = 2.5 }

[[goal]]
figure = "bench_max_quiet_step_cycles"
max = 340

[[goal]]
figure = "bench_max_pass_cycles"
max = 330

[[goal]]
figure = "die_area_um2"
max = 44440
