include = ["signoff/ccp_top.limits.toml", "signoff/ccp_top.bumps.toml"]
design = "designs/ccp_top.json"

[files]
synth = "build/ccp_top/synth/ccp_top.v"
def = "build/ccp_top/6_final.def"
gds = "build/ccp_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ccp_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ccp_top_shift.sdc"]

# In scan modes the tester drives and samples the functional ports like the
# scan ports.
[[timing.port]]
name = ["pos_*", "idx_*", "out_*", "h*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "ccp_view"
lef = "build/ccp_view/ccp_view.lef"
gds = "build/ccp_view/6_final.gds"
lib = { slow = "build/ccp_view/ccp_view_SS.lib", typical = "build/ccp_view/ccp_view_TT.lib", fast = "build/ccp_view/ccp_view_FF.lib" }
report = "build/signoff/run/ccp_view/report.json"

# The H-tree gate is checked at the views' clock pins, which the bench itself
# may not reach (doc/verification.rst, "Mutants").
[[extra_bench]]
top = "ccp_top_tb"
files = ["tb/ccp_tb_fp32.sv", "tb/ccp_tb_model.sv", "tb/ccp_tb_env.sv", "tb/ccp_tb_probe.sv", "tb/ccp_top_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=workload +probes"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flip-flops are swapped in after the floorplan and chained after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through the two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer, and the tester holds rst_n during shift and capture"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave*request*", "u_ahb_slave*transfer_open*"]
reason = "the request of the AHB handshake and the slave's open-transfer flag enter clk through two-flop synchronizers in ccp_cfg_regs"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_regs*acknowledge*"]
reason = "the acknowledge of the AHB handshake enters hclk through a two-flop synchronizer in ccp_ahb_slave"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave*hold_address*", "u_ahb_slave*hold_write*", "u_ahb_slave*hold_wdata*"]
reason = "held from before the request rises until the acknowledge is seen, and taken by the core only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs*error*", "u_cfg_regs*read_data*"]
reason = "held by the core until the request falls, and taken by the slave only behind the synchronized acknowledge"

# The slave takes aligned words only and treats NONSEQ like SEQ and IDLE
# like BUSY, and it needs no burst or protection information
# (doc/interface.rst, "Configuration registers" and "AHB-Lite transfers").
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]", "hburst[0]", "hburst[1]", "hburst[2]", "hprot[0]", "hprot[1]", "hprot[2]", "hprot[3]"]
reason = "an AHB-Lite slave of aligned word registers that ignores burst and protection: haddr[1:0] are zero on every accepted transfer, htrans[0] only tells NONSEQ from SEQ and IDLE from BUSY, which the slave treats alike"

# speed grade 2.0, clk at 1.000 ns at SS
[[goal]]
figure = "period_ns"
max = 1.0

# release 3.0: the die at most 85% of release 2.1's 277.128 x 227.61 um
# (63,077 um2), for the smaller die of the next product
[[goal]]
figure = "die_area_um2"
max = 53615
