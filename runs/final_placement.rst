Placement of the final netlists
===============================

Both levels were placed again from the final synthesis: the view with 32,733
cells (6,554 flops) and the top with 21,911 cells (5,836 flops). The view's
netlist is 36.9 um2 smaller after scan insertion than the first one, so its
outline was derived again at 54% and shrank from 135.912 x 90.72 um to
135.528 x 90.45 um. The top's die follows from it, 285.39 x 231.39 um with
the same spine. The top was placed against the abstract and SS timing view
of this placed view. Timing is at SS with the functional constraints, ideal
clocks, 5% OCV and 35 ps of setup uncertainty.

=========================  ===============  ===============
figure                     ccp_view         ccp_top
=========================  ===============  ===============
cells after placement      34,578           26,447
utilization, start         54.4%            56.6% (spine)
utilization, placed        55.7%            59.7% (spine)
worst slack, placement     +46.8 ps         +99.3 ps
worst slack, global route  -48.5 ps         +72.1 ps
total negative slack       -1035.6 ps       0
global route overflow      0                0
SLVT share                 1.4%             2.8%
floorplan check            23 passed        66 passed
=========================  ===============  ===============

Both levels are inside the goal of -55 ps. The view loses about 95 ps
between placement and global routing, and the figure moves with the seed:

======  ==============  ==============  ===========================
seed    slack, routed   total negative  tightest gcell
        globally        slack
======  ==============  ==============  ===========================
1       -48.5 ps        -1035.6 ps      119%, 1.7% of the die over
2       -52.6 ps        -233.2 ps       117%, 2.0% over
3       -42.5 ps        -80.8 ps        118%, 1.9% over
4       +16.6 ps        0               117%, 1.4% over
======  ==============  ==============  ===========================

Seed 1 stays the flow's seed. The spread is wire, not logic, and the repairs
after the clock tree see the same paths at every seed.

Long paths
----------

Read after global routing, seed 1::

    register                  start_register                 slack  launch  logic  buffer  wire   gates  buffers  distance  length
    u_sched.u_operand.lane_c  u_sched.select_transform_slot  -48.5  72.2    650.2  156.6   207.0  12     3        93.02     122.97
    u_sched.u_operand.lane_b  u_sched.select_slot            -4.7   52.1    531.8  235.4   242.4  10     3        106.96    194.55

Both failing groups are the scheduler's operand selection. The select
registers drive the operand multiplexers of both lanes, 93 to 107 um away, and
wire and buffers take a third of the period. At seeds 2 and 4 the worst path
also starts at ``u_sched.select_op``. In the top the worst path is the
read-back of the staging registers, ``u_cfg_regs.word_select`` to
``read_data`` (10 gates, 7 buffers, 228 um of wire, +72.1 ps).

Congestion
----------

Global routing ends without overflow at both levels. The view's tightest
gcells are again in the lower end of the channel between the store SRAMs, at
119% of what detailed routing can fill. In the top they are beside
``u_batch_xy``, at 121%.

Not checked
-----------

Hold, the FF corner and the clock tree are not part of this round. The view's
timing views have ideal clocks.
