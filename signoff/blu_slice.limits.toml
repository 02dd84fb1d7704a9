kind = "block"
kit = "asap7"
cells = 44000                      # twice the estimate of 22,000 cells per slice

[limits]
ir_drop_pct = 0.5                  # the slice's share of 3% per rail; the top keeps 2.5%, the levels' drops add

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x64 = 2.5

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

# OUTLINE
[[goal]]
figure = "die_area_um2"
max = 10700                        # cells and staging SRAMs at 54% utilization, frozen at 91.584 x 116.64 um
