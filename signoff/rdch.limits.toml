kind = "block"
kit = "asap7"
cells = 108000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x32 = 3.0
macro_mw.fakeram7_128x64 = 4.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "afe_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "fmt_*"
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = "dec_*"
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 1.800]
output_ns = [0.0, 1.800]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[goal]]
figure = "bench_bits_per_kcycle"
min = 1000

[[goal]]
figure = "die_area_um2"
max = 20234
