kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
corner = "SS"
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeram7_256x32 = 1.5

[timing]
max_delay_ns = 1.066667

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.066667
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

# PORT BUDGETS
[[timing.port]]
name = ["disp_*"]
modes = ["func"]
output_ns = [0.0, 0.43]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["cred_*"]
modes = ["func"]
input_ns = [0.0, 0.43]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["sig_*"]
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["apb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# GOALS
[[goal]]
figure = "bench_dispatch_per_cycle"
min = 1.0

[[goal]]
figure = "bench_max_release_latency_cycles"
max = 8

# The bench's full-pool section (eight heads of four unmet waits beside eight streaming queues) gives 0.2053 at
# 32 slots. At 64 slots no parse is dropped, so it runs at the workload's rate.
[[goal]]
figure = "bench_min_pool_full_dispatch_per_cycle"
min = 1.0

# OUTLINE
# 4:1 from 52% utilization of the 64-slot netlist: about 11,500 um2 of cells and taps and 10,955 um2 of
# macros need a core of about 43,200 um2, so the die is about 427 x 107 um (45,500 um2).
[[goal]]
figure = "die_area_um2"
max = 47500

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 3.98
max = 4.02
