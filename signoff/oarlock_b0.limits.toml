kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# SRAM power at the B0 clock: the stated power at 937.5 MHz scaled by 1066.667 / 937.5, rounded up.
[power]
corner = "SS"
macro_mw.fakeram_256x128 = 4.56
macro_mw.fakeram_256x64 = 2.85
macro_mw.fakeregfile_128x64 = 2.28
macro_mw.fakeram7_256x32 = 1.71

[timing]
max_delay_ns = 0.9375

# CLOCKS
# B0 speed grade: the LPDDR5X-8533 command clock, 1066.667 MHz.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.9375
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
# Outside delays as at A0: the pins, the top-level wires and the engines' and the NoC's own paths stay as they are.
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

# OUTLINE
# A drop-in for A0 and A1: the same die, 409.32 x 102.33 um.
[[goal]]
figure = "die_width_um"
min = 409.31
max = 409.33

[[goal]]
figure = "die_height_um"
min = 102.32
max = 102.34
