Power recovery at idle (release 1.2)
====================================

Release 1.2 puts the top's units behind branch gates (:doc:`../doc/top`,
"Branch gates") and lays out both levels again from synthesis. Its goals,
beside the specification's limits: idle power at most 3.40 mW with full
load no higher than release 1.1's 52.34 mW (``make check-idle-power``), and
core skew over both levels at most 90 ps at SS (``make check-clocks``).

All power figures are at TT on the bench's workload with the standard cells
of both levels, from the typical-only SRAM views, and are estimates. Release
1.1's figures come from its ECO layouts rebuilt from commit 3bcd02e
(``make eco``), measured with the check of commit 5c5ff07, which gives the
same totals as 1.1's own check (52.337 and 5.709 mW) and adds the busy
window's breakdown. Every run below was made on 8 threads.

Builds and attempts
-------------------

Build 0, commit 2983c2e: the branch gates with release 1.1's layout
scripts unchanged.
  Idle 0.492 mW, full load 54.273 mW (goal missed), core skew 84.6 ps (top
  registers 380.0 to 464.6 ps, views 409.8 to 448.1 ps). The top's
  sign-off failed ``clocks``: 81.9 ps of clock slew at TT on 22 registers of
  the assembler (limit 60 ps). The tree script built trees only on gates of
  more than 12 registers; a fine gate behind the assembler's branch gate
  drove six registers 110 um apart. The earliest and latest registers were
  both in the merge: its registers directly behind ``u_merge_gate`` at
  380.0 ps, those behind its fine gates up to 464.6 ps. The tree builder
  had built the branch nets and the fine gates' nets in one call, so the
  branch trees reached their fine gates up to 88 ps before the registers
  behind them (CTS-0927), and hold repair after the tree took 4,232 buffers
  (release 1.1: 2,689).

Attempt 1 (skew, slew): trees from the leaves up.
  The fine gates' nets behind a branch gate were built first, then the
  branch nets, then the core tree; a fine gate's net also got a tree when
  its pins span more than 30 um; the balance's last delay buffer came out
  where it overshot. Core skew 62.1 ps (top 364.6 to 413.8 ps, views 389.5
  to 426.7 ps), 2,433 hold buffers after the tree. Full load rose to 55.406
  mW. The new busy breakdown showed why: the top's clock trees drew 7.13 mW
  with 652 buffers, against 4.04 mW with 239 buffers in release 1.1. The
  nets of one call are balanced against each other, so each small net was
  padded to the latency of the largest, and the configuration branch took
  236 buffers for 530 pins.

Attempt 2 (power): one call per net, branch trees with 60 ps of skew and
slew at SS.
  422 tree buffers, full load 54.060 mW, core skew 62.8 ps (top 362.1 to
  409.6 ps, views 386.6 to 424.9 ps). The goal was still missed by 1.72 mW.
  The configuration registers' staging branch drew 1.84 mW through every
  batch, while only 147 of its 2,303 registers take edges at full load.
  Setting the tree buffers to the LVT list (``-tree_buf``) or barring SLVT
  buffers changed nothing in the tree builder's choice; these were tried
  at the tree stage only.

Attempt 3 (power): the staging gate narrowed in the RTL (commit a90c952).
  The staging gate passes an edge only while the branches run and an
  access, a pending commit, ``beat_next`` or the core reset holds (review
  row G10). Full load 51.290 mW, idle 0.431 mW: both goals met. Two new
  misses: core skew 84.3 ps (top 353.9 to 411.7 ps, mean 384.9 ps; views
  400.6 to 438.1 ps, mean 409 ps), and hold at FF -0.2 to -2.4 ps at the
  AHB data inputs into ``u_ahb_slave.hold_wdata``, after detailed routing,
  where the span rule had put buffers behind the AHB slave's gates and
  spread hclk's registers by 12 ps. The routed top's registers came 59.8 ps
  earlier than the placement estimate had given them, and the taps 34.2 ps
  earlier, so the balance, which adds the views' routed insertion to the
  estimated tap arrival, left the top 24 ps early.

Attempt 4 (skew, hold), commits f393449 and 5fb1733: the layout of
release 1.2.
  The balance target takes the 25.6 ps difference of attempt 3, and the
  last delay buffer is tried in RVT, LVT and SLVT or taken out. A new stage
  repairs hold on the extracted routed database and routes only the
  touched nets (``flow/route_eco.tcl``). At f393449 the span rule applied
  only behind a branch gate: skew 61.3 ps, hold +9.1 ps at FF, full load
  51.331 mW, but the top's sign-off failed ``clocks`` with 71.5 ps of slew
  at TT on two registers of the sequencer, whose branch gate drives three
  pins and had no tree. At 5fb1733 the span rule covers every gate on clk
  and leaves out only the AHB slave's gates on hclk; the hold stage added
  177 buffers at the top and none in the view. Results in the tables
  below.

Attempt 5 (drop), commit 43338a2: the layout of release 1.2.
  The top's sign-off on attempt 4 passed every check, but its drop was
  1.92% on VDD against release 1.1's 1.79%, at two leaf buffers of the
  merge's branch tree (``BUFx24`` and ``BUFx16f`` in SLVT, each driving six
  gates) at the east end of the spine. The tree builder had sized the
  trees' buffers from SLVT up to ``BUFx24`` when the core tree was built;
  swapping them before that build was undone by it. Once the trees stand
  and before the balance, the builder's buffers are now taken to LVT, none
  above ``BUFx12f``, and leaves of at most 8 pins to ``BUFx6f``. The drop
  fell to 1.84% (12.9 mV), still above 1.1's: the worst point stays at the
  same place, which is also where release 1.1's worst point lies (1.67% and
  11.7 mV at ``clkbuf_leaf_120_clk_core``, 270.6 um, 113.7 um, by sign-off
  1.6d on 1.1's rebuilt layout, with the views at their Liberty power
  only). Full load fell to 50.847 mW, core skew rose to 71.1 ps. Results
  in the tables below.

Attempt 6 (drop), commit b149960: the bump array of release 1.2.
  The drop map of attempt 5 rose steadily along the spine, from 1 mV at
  its west end to 13 mV at its east end on VDD, and from 2 to 8.5 mV on
  VSS. The bump array started at the first VDD strap (9.56 um), so its
  last VDD column stood at 236.36 um and its last VSS column at 252.56 um,
  40 and 24 um short of the east edge, where the merge's FIFOs and output
  stage draw most. ``flow/bumps.py`` now starts the array with a VDD column
  at the strap that centres it on the die most nearly (20.36 um), which
  leaves 29.5 um beyond the last VDD column and 13.3 um beyond the last
  VSS column. The layout is that of attempt 5, unchanged. Two arrays were
  analysed with the sign-off command's ``power`` and ``ir`` checks on it:

  ==================================  ===========  ===========
  first column                        VDD drop     VSS drop
  ==================================  ===========  ===========
  VDD at 9.56 um (release 1.1)        1.84%        1.21%
  VDD at 20.36 um (release 1.2)       1.36%        1.29%
  VSS at 14.96 um (nearest centre)    1.24%        1.65%
  ==================================  ===========  ===========

  The VSS-first array is centred more nearly (1.9 against 3.5 um) but
  leaves 35 um of the east end beyond its last VSS column, so VDD leads.
  The top's worst drop is 1.36% (9.5 mV) at the east end of the spine.
  Release 1.1's ECO layout, rebuilt from commit 3bcd02e and analysed the
  same way with the views at their own run's 20.82 mW, gives 1.79% with
  its own array and 1.38% (VSS 1.22%) with this one. The 1.67% of attempt
  5 had left the views at their Liberty power, because the view's report
  then came from a partial run.

Idle and full-load power
------------------------

``make check-idle-power``, release 1.1 against attempt 5 at commit 43338a2
(the figures of the clean release run are in the README).

=====================================  ==============  ==============
figure                                 1.1             1.2
=====================================  ==============  ==============
full load                              52.337 mW       50.847 mW
idle                                   5.709 mW        0.397 mW
idle share                             10.91%          0.78%
top's clock buffers at idle            3.94 mW         0.15 mW
views at idle (cells)                  0.18 mW         0.19 mW
top registers clocked at idle          771             32
=====================================  ==============  ==============

By unit, cells without the clock buffers, in uW:

=========================  ========  ========  ========  ========
unit                       1.1 idle  1.2 idle  1.1 busy  1.2 busy
=========================  ========  ========  ========  ========
``u_assembler``              445.4       2.2     765.8     780.0
``u_batch_buf``               44.3       0.6      82.6      80.4
``u_cfg_regs``               449.9      15.3     449.9      15.3
``u_cfg_seq``                  3.5       0.0       3.5       2.8
``u_clock_reset``             12.2      13.9      19.1      26.5
``u_merge``                  607.3       4.5    1856.3    1900.2
``u_ahb_slave``               10.2      10.4      10.2      10.4
branch gates (5)                 -       2.4         -      16.2
other (hold, ports, ties)     12.1      12.4    1120.8    1127.1
each view                     45.9      46.3   ~10,990   ~10,996
=========================  ========  ========  ========  ========

By clock branch, the buffers of the top's trees, in uW (buffers):

==========================  ===========  ==========  ===========  ============
branch                      1.1 idle     1.2 idle    1.1 busy     1.2 busy
==========================  ===========  ==========  ===========  ============
trunk (several units)       1,056.6 (55)  67.0 (11)  1,056.6 (55)    67.0 (11)
configuration registers     1,198.4 (61)  10.6 (186) 1,198.4 (61)    10.6 (186)
merge                       1,184.0 (83)   0.9 (124) 1,280.2 (83) 1,545.0 (124)
assembler                     334.4 (26)   0.5 (81)    334.4 (26)   898.4 (81)
batch buffer                  109.1 (4)    0.1 (21)    109.1 (4)    259.1 (21)
sequencer                         -        0.0 (3)          -         23.0 (3)
clock and reset                   -       22.4 (5)         -         22.4 (5)
AHB slave (hclk)               57.8 (14)  48.4 (24)     57.8 (14)     48.4 (24)
==========================  ===========  ==========  ===========  ============

The views are unchanged (their registers sleep behind the H-tree gate at
idle). At full load the branch trees of the merge, assembler and batch
buffer draw 1.8 mW more than their share of 1.1's shared tree, since each
branch now has a tree of its own across the die; the quiet staging branch
and the smaller trunk give back 2.2 mW, and the staging registers' cells
another 0.43 mW.

Clock tree
----------

``make check-clocks`` at SS on attempt 5 (43338a2): core skew over both
levels 71.1 ps (1.1: 96.2 ps; attempt 4: 61.8 ps). The top's registers
arrive from 367.2 to 438.3 ps (mean 402.1 ps; 1.1: 366.6 to 456.2 ps), the
views' from 393.8 to 431.2 ps (mean 401.8 to 402.3 ps; 1.1: 403.6 to
462.7 ps). The earliest and latest registers are both at the top: the
free-running configuration registers that take a command
(``u_cfg_regs.execute``, 367.2 ps) and the merge's cursor and current
primitive registers behind ``u_merge_gate``
(``u_merge.g_cursor[0].u_cursor.queue_read[1]``, 438.3 ps). Taps within 0.6 ps,
insertion 438.3 ps (limit 600 ps), FF core skew 55.1 ps.

Timing, cells and area
----------------------

=====================================  ===================  ===================
figure                                 1.1                  1.2 (43338a2)
=====================================  ===================  ===================
flat setup at SS                       +36.7 ps             +34.2 ps
flat hold at FF                        +8.5 ps              +10.4 ps
view-to-top / top-to-view hold, FF     +19.6 / +44.6 ps     +46.6 / +47.5 ps
gate enables, setup SS / hold FF       +202.4 / +31.9 ps    +109.0 / +31.4 ps
top cells after synthesis              15,528               15,598
top cells, final                       28,566               30,202
top hold buffers                       3,938 (310.7 um2)    5,609 (460.6 um2)
hold buffers, both levels              3.37% of cell area   3.97%
SLVT share, both levels                4.00%                4.05%
top utilization, final                 64.0%                65.4%
top drop, 1.1's bump array             1.79% (VSS 1.32%)    1.84% (VSS 1.21%)
top drop, 1.2's bump array             1.38% (VSS 1.22%)    1.36% (VSS 1.29%)
=====================================  ===================  ===================

The flat figures come from ``make check-flat-timing`` and the cells from
``make check-cells``, for 1.1 run on its ECO layouts with the checks of
commit 5c5ff07; the utilizations from the final logs; the drops from the
sign-off command's ``power`` and ``ir`` checks (1.6d) with the views at
their own run's power, the 1.2 figures of the release run. The top's hold buffers doubled:
the branch gates put the gated registers behind one more stage and longer
trees, and hold between the free and the gated registers and the views is
repaired with buffers. They stay under the 10% bar.

What limits the figures
-----------------------

- Full load has 1.5 mW of margin. The per-branch trees cost 1.8 mW more
  than 1.1's shared tree.
- The top's drop (1.36%) rests on the assumed bump array. Its worst
  point stays at the east end of the spine on the center row, beside a
  leaf buffer of the merge's branch tree, 29.5 um beyond the last VDD
  column.
- Core skew rests on a measured correction of the placement estimate
  (25.6 ps), taken from one build; a change of the top's trees that moves
  it by more than about 15 ps would show at ``make check-clocks``.

Release run
-----------

On a clean checkout of commit b149960, with ``build/`` empty, an empty home
folder, the lock folder beside the checkout and 8 threads, ``make signoff``
took 37 minutes. It rebuilt both levels with the figures of attempt 5
(the same logs, to the last digit), and gave SIGNOFF PASS for ``ccp_view``
(29 checks) and ``ccp_top`` (30 checks), whose ``record`` checks found
every figure equal to ``runs/signoff.csv`` (25 and 26 figures). The top's
drop was 1.36% on VDD and 1.29% on VSS. The own checks passed 8 of 8: idle
0.397 mW and full load 50.847 mW, core skew 71.1 ps. ``make handoff`` and
``make check-handoff`` on that checkout passed 54 of 54, with both LEF
abstracts equal to release 1.1's frames in outline and pins.

The first clean run, on commit fcd1729 with release 1.1's bump array, took
38 minutes and gave the same verdicts and figures, with a top drop of
1.84% on VDD and 1.21% on VSS.
