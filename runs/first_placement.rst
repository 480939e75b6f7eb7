First placement of both levels
==============================

Both levels were floorplanned, scanned, given their power grids and placed
from their first synthesis: the view with 33,131 cells (6,479 flops, two
lanes) and the top with 21,843 cells (5,795 flops). The view's outline was
derived from its netlist, 5,072.5 um2 of cells after scan insertion, and
the top was placed with the abstract and SS timing view of that placed view.
Timing is at SS with the functional constraints, ideal clocks, 5% OCV and
35 ps of setup uncertainty.

=========================  ===============  ===============
figure                     ccp_view         ccp_top
=========================  ===============  ===============
outline (um)               135.912 x 90.72  286.2 x 231.93
cells after placement      34,885           26,291
utilization, start         54.4%            56.3% (spine)
utilization, placed        55.7%            59.3% (spine)
worst slack, placement     +47.8 ps         +68.7 ps
worst slack, global route  -7.9 ps          +46.9 ps
total negative slack       -7.9 ps          0
global route overflow      0                0
SLVT share                 1.9%             2.8%
floorplan check            23 passed        66 passed
=========================  ===============  ===============

Both levels are inside the goal of -55 ps. The view's figure moves with
the placement seed: seeds 2 and 3 read +50.6 ps and +80.0 ps after global
routing, so the first seed's -7.9 ps is the worst of three. The early
sign-off run (constraints, exceptions and taps) passes on both placed DEFs.

Long paths
----------

The table gives the view's worst paths. Gates, logic and wire (with its
buffers) are read at placement, the slack after global routing for the
first and at placement for the others.

=============================  ================================  =====  ======  ======  =======
from                           to                                gates  logic   wire    slack
=============================  ================================  =====  ======  ======  =======
``g_lane[1].u_fma.s4_tag``     ``u_sched.u_operand.lane_c``      10     564 ps  334 ps  -7.9 ps
``u_sched.u_operand.lane_b``   ``g_lane[0].u_fma.s1_product``    22     843 ps  97 ps   47.8 ps
``u_sched.compute_rank``       ``u_sched.u_operand.select_tag``  22     787 ps  131 ps  60.5 ps
``g_lane[1].u_fma.s2_sticky``  ``g_lane[1].u_fma.s3_leading``    24     793 ps  131 ps  63.0 ps
=============================  ================================  =====  ======  ======  =======

The first is the forwarding of a lane result into an operand register. The
tag of the last lane stage is compared with the task window and steers the
operand multiplexer in the same cycle. The path's ends are 17 um apart,
but the tag fans out over 173 um of wire to the operand registers of every
slot, which costs a third of the period in wire and buffers. Comparing the
tag one stage earlier, while the result is still in the lane, and
registering the match would leave only the multiplexer and the wire behind
the result. The others are logic: the lane's first stage, whose partial
products start from operand registers in the scheduler, the scheduler's pick
of the next task, and the lane's leading-zero count. The lane's first stage
has 22 gates behind the operand registers. Moving its first compression level
into the second stage would shorten it, and placing the operand registers of
each lane next to it would take its 97 ps of wire and buffers off.

In the top, the worst paths are the read-back of the staging registers
(``u_cfg_regs.word_select`` to ``read_data``, 11 cells and 220 ps of wire
over 192 um, +46.9 ps) and ``u_merge.write_pointer`` to
``group_written`` (13 cells, 640 ps of logic, +68.7 ps). The staging
registers spread along the spine, so their read multiplexer would gain most
from a register between two levels of it, which the handshake's wait states
allow.

Congestion
----------

Global routing ends without overflow at both levels. In the view 1.4% of the
die is over 100% of what detailed routing can fill, at worst 118%, in the
channel between the two store SRAMs at their lower corners. In the top 1.5%
is over 100%, at worst 120%, over ``u_batch_zw``: the pins of ``u_batch_xy``
face the back of ``u_batch_zw``, so their wires cross it on M5 to M7.

Not checked
-----------

Hold, the FF corner and the clock tree are not part of this round. The
view's timing views have ideal clocks, so the top's paths into and out of
the views carry no clock latency. The top's netlist was synthesized from the
RTL of the time with the view as a black box, not yet against the view's
Liberty.
