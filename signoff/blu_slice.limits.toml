kind = "block"
kit = "asap7"
cells = 44000                      # twice the estimate of 22,000 cells per slice

[limits]
ir_drop_pct = 1.5                  # half of the 3% budget, the rest is in the top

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
