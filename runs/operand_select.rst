Registered operand selects and staging read-back
================================================

Both levels were built again after two changes to the RTL. In the view, the
scheduler's select registers now hold each pick as one-hot enables of the
operand multiplexers and sit beside them. In the top, the word of the
addressed view is registered behind the word level of the read-back
multiplexer, and ``acknowledge`` follows one cycle later. The view's netlist
has 33,038 cells (6,792 flops, 5,135.5 um2 after scan insertion), the top's
22,102 cells (5,967 flops, 3,653.0 um2). The view's outline was derived
again at 54% and grew from 135.528 x 90.45 um to 136.584 x 90.99 um, and the
die from 285.39 x 231.39 um to 287.496 x 232.47 um. The view was taken through
clock tree, routing and finishing, and the top was placed against the new
abstract and SS timing view.

Cause
-----

In the placement of the final netlists (``runs/final_placement.rst``) the
view failed at global route by -48.5 ps, with -1035.6 ps of total negative
slack. The worst path ran from ``u_sched.select_transform_slot`` to
``u_sched.u_operand.lane_c``, with 650 ps of logic and 364 ps of wire and
buffers over 93 um. The select registers held the picks as slot numbers and
bypass tags, which the operand multiplexers of both lanes decoded and
compared, so the decode and 93 to 107 um of wire shared one cycle. In the top
the worst path was the staging read-back, ``u_cfg_regs.word_select`` to
``read_data``, at +72.1 ps after crossing 228 um of wire in one cycle.

Fix
---

The picker now forms the enables one-hot in the pick cycle and registers
them next to the multiplexers, so the operand read is an AND-OR of the
source words behind a register. The bypass destinations are registered a
cycle early for the same reason. In the top the read data is the OR of four
registered words in the cycle after the access.

Placement
---------

=========================  ============  ============  ============  ============
figure                     view before   view after    top before    top after
=========================  ============  ============  ============  ============
cells after placement      34,578        35,002        26,447        26,576
utilization, placed        55.7%         55.8%         59.7%         59.5%
worst slack, placement     +46.8 ps      +69.1 ps      +99.3 ps      +118.6 ps
worst slack, global route  -48.5 ps      +66.7 ps      +72.1 ps      +113.8 ps
total negative slack       -1035.6 ps    0             0             0
global route overflow      0             0             0             0
tightest gcell             119%          120%          121%          120%
SLVT share                 1.4%          1.8%          2.8%          0.0%
=========================  ============  ============  ============  ============

The operand registers now start the view's worst paths at placement, and
these paths are the lanes' first stage over short wire::

    register                        start_register            slack  launch  logic  buffer  wire  gates  buffers  distance  length
    g_lane[0].u_fma.s1_product_low  u_sched.u_operand.lane_b  69.1   48.4    835.7  51.8    26.6  19     2        13.67     19.54

No path from the select registers is among the 20 worst of the global route
report, the last of which has +93.5 ps. The worst path there is the store's
read data into the cull unit::

    Startpoint: u_store.read_data[38]$_DFFE_PP_
    Endpoint: u_cull.code[3]$_DFFE_PP_
             66.7   slack (MET)

In the top the read-back is not among the 20 worst paths of either clock.
The worst path is now ``u_assembler.credit_ok`` to
``u_assembler.prim_count[7]`` (16 gates, 2 buffers, +113.8 ps). The top's
tightest gcells are at the west edge of ``u_fifo1_hi``, with 1.6% of the die
above 100%.

Clock tree to extraction
------------------------

The earlier figures are those of the second run in ``runs/view_route.rst``.

==============================  ============  ============
figure                          before        after
==============================  ============  ============
setup, SS, after the tree       +43.1 ps      +60.3 ps
hold, FF, after the tree        +12.0 ps      +12.2 ps
setup, SS, global route         +23.7 ps      +45.1 ps
hold, FF, global route          +12.2 ps      +12.1 ps
setup, SS, extracted            +30.9 ps      +60.8 ps
hold, FF, extracted             +8.6 ps       +6.7 ps
detailed route violations       0             0
cell area with SRAMs and taps   6,798.1 um2   6,904.7 um2
placed utilization              56.9%         57.0%
hold buffer area                1.5%          1.4%
signal wire                     221,008 um    217,251 um
==============================  ============  ============

On the global routes of the routing stage the store-to-cull path is the worst
(``u_store.read_data`` to ``u_cull.code``, 19 gates, 4 buffers, 114 um,
+45.1 ps), and it reads +88.6 ps on extracted wires. The worst hold slack at
FF falls from 12.1 ps on the global routes to 6.7 ps on extracted wires, where
the worst path is the scan input of chain 2 (``scan_in[2]`` to
``u_sched.vertex_y[87]``). The earlier layout lost 3.6 ps in the same step.

Sign-off timing
---------------

The sign-off command's timing group was then run on the new final view
(``signoff run signoff/ccp_view.toml --only timing``, both modes, SS, TT and
FF, extracted parasitics). All eight checks pass::

    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       10 of 10 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          20 of 20 items passed
    figures: period_ns=1.111 setup_slack_ns=0.068778 hold_slack_ns=0.005613

=========================  ========
figure                     value
=========================  ========
setup slack, SS            +68.8 ps
hold slack, FF             +5.6 ps
hold slack, SS             +25.4 ps
clock latency, SS          194 ps
clock skew                 21 ps
port skew                  16 ps
clock slew                 50.1 ps
=========================  ========

Paths that touch the SRAMs are estimates, because their timing views are
typical only.

Not checked
-----------

The flat timing across both levels, which read hold 4 to 6 ps worse than
the view alone, is open, and the view's hold margin of 5.6 ps is thin for
it. The
GDS and the FF and TT timing views of the view were not written again. The
top was placed only: it has no clock tree, no routing and no hold or FF
figures. The SRAM paths rest on a typical-only timing view and are
estimates.
