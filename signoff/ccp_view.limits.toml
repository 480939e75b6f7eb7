kind = "block"
kit = "asap7"
cells = 52000                  # twice the planned 26,000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111              # 900 MHz at SS
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.035]

[limits]
ir_drop_pct = 1.0              # the view's share of 3% per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x64 = 4.0

[[goal]]
figure = "die_area_um2"        # 3:2 outline at 54% starting utilization, at RTL freeze 12,428 um2, plus one row of snapping
max = 12470.0
