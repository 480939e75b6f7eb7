kind = "block"
kit = "asap7"
cells = 28000                  # twice the planned 14,000 of the top's own logic

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111              # 900 MHz at SS
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5                # 400 MHz, asynchronous to clk
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz on both clock ports
uncertainty_ns = [0.010, 0.035]

[[timing.port]]
name = ["pos_*", "idx_*"]      # west links
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "out_*"                 # east link, triangle setup sits across the GPU
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "h*"                    # AHB-Lite, south
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[limits]
ir_drop_pct = 2.0              # the top's share of 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeregfile_128x64 = 2.5

[[goal]]
figure = "bench_cycles_per_triangle"          # workload run, 0.5 new vertices a triangle
max = 9.0

[[goal]]
figure = "bench_all_views_cycles_per_triangle"  # every triangle kept by all four views
max = 16.0

[[goal]]
figure = "die_area_um2"        # four views at 54% around the spine, at RTL freeze 66,834 um2, plus one view row of snapping
max = 67020.0
