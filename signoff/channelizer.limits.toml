kind = "block"
kit = "asap7"
cells = 132000

[limits]
ir_drop_pct = 3
clock_slew_ps = 40

[timing]
max_slew_ns = 0.070
max_delay_ns = 0.690

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.690
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.000
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 5.000
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 5.000
uncertainty_ns = [0.008, 0.060]

[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.800]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["in_*", "out_*"]
modes = ["func"]
input_ns = [0.0, 0.345]
output_ns = [0.0, 0.310]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.345]
output_ns = [0.0, 0.310]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 1.500]
output_ns = [0.0, 1.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_64x256 = 3.0

[[goal]]
figure = "segment_unit_cycles"
value = "bench_segment_cycles * bench_butterfly_units"
max = 10400

[[goal]]
figure = "die_area_um2"
max = 57200
