kind = "block"
kit = "asap7"
cells = 36000                      # twice the estimate of 18,000 cells at the top

[limits]
ir_drop_pct = 2.5                  # the top's share of 3% per rail; the slices keep 0.5%, the levels' drops add

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 1.5

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

# PORT BUDGETS
[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]

[[timing.port]]
name = ["l1_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["rf_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.444]            # half the period for ports that no interface above names
output_ns = [0.0, 0.444]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]              # half the shift period
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# GOALS
[[goal]]
figure = "bench_write_gbps"
min = 72.0

[[goal]]
figure = "bench_first_write_cycles"
max = 15

# OUTLINE
[[goal]]
figure = "die_area_um2"
max = 90500                        # four slices at 54% utilization, three 11.664 um channels and the strips, frozen at 454.032 x 199.26 um
