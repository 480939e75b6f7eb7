include = "signoff/ccp_view.limits.toml"
design = "designs/ccp_view.json"

[files]
synth = "build/ccp_view/synth/ccp_view.v"
def = "build/ccp_view/6_final.def"
gds = "build/ccp_view/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ccp_view_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ccp_view_shift.sdc"]

# The top keeps 63% of the period on every link to the view, which leaves the
# view 1000 - 35 - 630 = 335 ps from its pins to its port registers.
[[timing.port]]
name = ["bc_*", "res_*", "rst_n", "busy"]
input_pct = [0.0, 63.0]
output_pct = [0.0, 63.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["scan_*", "test_mode"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# the result FIFOs of the top, for the top-level testbench
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flip-flops are swapped in after the floorplan and chained after global placement"

# The view's register clock gates take scan_en as their test enable, and its
# reset is synchronized in the top. test_mode is a port of every level by the
# interface and has no load in the view.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the view's clock gates are opened by scan_en and it has no reset bypass; the top's H-tree gate and reset synchronizer take test_mode"

# speed grade 2.0, clk at 1.000 ns at SS
[[goal]]
figure = "period_ns"
max = 1.0

# release 3.0: the outline derived from release 2.1's layouts at 67%
# starting utilization, 118.2 x 78.84 um (doc/floorplan.rst, "Outline of
# release 3.0")
[[goal]]
figure = "die_area_um2"
max = 9318.9
