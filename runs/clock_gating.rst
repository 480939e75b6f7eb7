Clock gating of both levels
===========================

Until commit 065842d the design had one clock gate, ahead of the H-tree.
The view had none and the top's 5,967 flops took every clock edge, so at
idle the top's clock trees drew 32% of the idle power. Synthesis now gates
every register enable that it can time (commit c670cb8), three banks at the
top are gated in the RTL (e013c6e), and the layout joins every gate's test
enable to ``scan_en`` and builds the trees through the gates. The runs below
took both levels from synthesis to sign-off again.

Synthesis
---------

The first gated synthesis gated 6,076 of the view's 6,792 flops, but only
2,491 of the top's 5,967. Two constraints of the top kept every register
with a synchronous reset ungated, the 2,048 staging bits among them: the
bound on ``rst_n`` covered every path from the pin, which reaches the core
resets through the test bypass, and ``test_mode`` had an input delay on
``hclk`` as well as on ``clk``, so the core resets were timed to both
clocks. Synthesis gates no enable that lies on an excepted path or that is
timed to two clocks. The bound now names the synchronizer's first stages,
and ``test_mode``, which reaches only core logic, keeps its core delay
alone (88ae49b). Three banks whose enables synthesis cannot time got gates
in the RTL: the merge's result words, loaded by the views' ``res_valid``,
and the configuration command and read words on the AHB crossing.

=====================  ===============  ===============
synthesis              ccp_view         ccp_top
=====================  ===============  ===============
cells before           33,038           22,098
cells with gates       25,294           15,528
clock gates            1,091            886
flops behind a gate    6,076 of 6,792   5,334 of 5,967
=====================  ===============  ===============

Layout
------

The outlines were derived again from the gated cell areas after scan (view
4,622.1 um2 at 54%, 131.16 x 87.48 um). The view ran to GDS at once, once
its SRAM clocks were kept off the gated leaves: the nearest leaf had come to
lie behind a register bank's gate, which the equivalence check of the routed
view found as a difference at ``u_store.u_store_xy.u_macro.clk``.

The top needed five runs:

============================  ==========================================  =================================
run                           what stopped it                             change
============================  ==========================================  =================================
``top_gated_cts``             hold repair after the tree ran out of its   the top may use 20% of its cells
                              buffer count (RSZ-0060), the top having     for hold buffers (4a139e7)
                              lost a third of its cells
``top_gated_spine60``         796 violations after detailed routing,      the spine's logic at 50%, so the
                              most on M4 around the result FIFOs          spine rises from 46.17 to 48.33 um
``top_gated_spine50``         487 violations, all at the pins of          each mirrored FIFO's pin edge gets
                              ``u_fifo2_lo``                              an M5 track 12 nm outside it
``top_gated_fifo_edge``       routed clean, hold at FF +3.0 ps, and the   gates held to the three smallest
                              gates 1.4 mW of the 6.7 mW at idle          RVT and LVT sizes (425b0e5)
``top_gated_small_gates``     routed clean                                none
============================  ==========================================  =================================

With every gated net given to the tree builder, the gated branches were not
balanced against the core tree. With none of them given, the merge's gates
drove 128 flops with 165 ps of slew. The nets behind the six gates of more
than 12 registers are therefore built first, and the core tree then takes
every gate as a sink. The route of ``top_gated_spine50`` left its
violations where an M5 track ran 8 nm inside ``u_fifo2_lo``'s pin edge, the
case that had been met at the unmirrored FIFOs before:

::

    violation type: Corner Spacing
        srcs: net:u_merge._02145_ net:VDD
        bbox = (211.8920, 97.3680) - (211.9090, 97.3920) on Layer M4

Sized by load, 648 of the top's 886 gates became ``ICGx8DC`` in SLVT. The
gates toggle at idle, and the idle check read them at 1.42 mW of 6.67 mW.

Sign-off
--------

Both levels passed their whole runs with ``--record``, on the sources of
commit c7a128b: ``ccp_view`` (28 checks) on the layout that the flow of
ebd1c3a made, which later commits leave unchanged, and ``ccp_top`` (29
checks) on that of 425b0e5. The own checks (``make checks``) ran on the
same layouts, and the equivalence of the routed view, added after them, at
2f21dd5.

=======================================  ======================  ======================
figure                                   before (5d18bd1)        after
=======================================  ======================  ======================
view setup at SS, sign-off               +65.7 ps                +48.5 ps
view hold at FF, sign-off                +7.9 ps                 +10.2 ps
top setup at SS, sign-off                +144.9 ps               +153.6 ps
top hold at FF, sign-off                 +11.7 ps                +9.7 ps
flat setup at SS / hold at FF            +59.0 / +11.3 ps        +36.6 / +8.7 ps
top-to-view / view-to-top hold, FF       +36.9 / +37.9 ps        +44.6 / +19.6 ps
clock-gate enables, setup SS / hold FF   none                    +203.0 / +32.1 ps
tap spread at SS                         0.4 ps                  0.3 ps
insertion delay at SS                    415.3 ps                462.7 ps
core skew over both levels at SS         36.7 ps                 96.1 ps
hold buffers, share of cell area         2.17%                   3.37%
SLVT share of cells                      2.10%                   4.00%
view power, sign-off workload (TT)       23.99 mW                20.82 mW
top power, sign-off workload (TT)        179.8 mW                164 mW
drop, view / top                         0.30% / 1.28%           0.21% / 1.79%
view die / top die                       12,428 / 66,834 um2     11,474 / 62,979 um2
=======================================  ======================  ======================

Power at TT on the bench's workload, standard cells only, both levels
together (``make check-idle-power``, estimates from the typical-only SRAM
views):

=======================================  ======================  ======================
figure                                   before (5d18bd1)        after (425b0e5)
=======================================  ======================  ======================
full load                                71.55 mW                52.33 mW
idle, no batch in flight                 9.54 mW                 5.71 mW
idle share of full load                  13.34%                  10.91%
top's clock trees at idle                about 3.05 mW (32%)     3.94 mW (69%)
H-tree at idle                           0.3 uW                  0.3 uW
=======================================  ======================  ======================

The top's free-running tree now ends at 886 gate clock pins and 633
ungated flops instead of 5,967 flop clock pins, and its buffers and wires
still switch in every idle cycle. It is a larger share of a smaller idle
figure. The core skew rose because the tree builder's estimate of the delay
behind each gate is coarse: at SS the top's registers arrive from 366.6 to
456.2 ps and the views' from 403.6 to 462.7 ps. The drop at the top rose
because the narrower die moved the M8 straps to 5.0 um (VDD) and 4.45 um
(VSS) from the middle of the view rows, where the analysis feeds the views'
pins; before, both passed within 4.1 um.

What was not done
-----------------

* The core skew is within 4 ps of its limit. Moving the registers behind
  the gates' deeper branches was not tried.
* The M8 offset was not set again for the new die. The drop passes its
  limit with 0.21% to spare.
* The view's input registers and the scheduler's select registers load in
  every cycle and have no enable, so they are not gated.
