include = "signoff/ccp_view.limits.toml"
design = "build/eco/src/designs/ccp_view.json"

[files]
synth = "build/eco/ccp_view/synth/ccp_view.v"
def = "build/eco/ccp_view/6_final.def"
gds = "build/eco/ccp_view/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ccp_view_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ccp_view_shift.sdc"]

# The top keeps 63% of the period on every link to the view, which leaves the
# view 1111 - 35 - 700 = 376 ps from its pins to its port registers.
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
model = ["build/eco/src/models/fakeram_256x64.sv"]

# the result FIFOs of the top, for the top-level testbench
[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/src/models/fakeregfile_128x64.sv"]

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

# The ECO adds the CW bit of CULL to release 1.0's routed view.
[frozen]
start = "build/ccp_view/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_cfg.cull[4]$_SDFFE_PP0P_"]
reason = "the CW register is a new sink of the clock gate of the CULL bits (u_cfg.clockgate$_97), whose buffers and other sinks stay as they were"

# The change needs one register and, in each lane, one XOR with CW at each
# of the two pins of the cull unit that take the determinant's sign (one in
# each polarity), so 5 cells. Its data is bit 4 of the configuration data
# behind the CULL bank's reset, which the matrix registers' bit 4 already
# have on one net, and no cell is replaced.
[[goal]]
figure = "cells_added"
max = 5

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# 13 nets have pins that the change moves (5 new and 8 of 1.0); the router
# may touch a few neighbours, which the run record lists.
[[goal]]
figure = "nets_rerouted"
