Spare cells and hold buffers of release 2.1
===========================================

Release 2.1 joins two changes that were first built apart from release
2.0's floorplans: the spare groups (section "Spare cells" below, commit
716d3b5) and the cut in the top's hold buffers (section "Hold buffers at
the top", commit 8a27a54). On the joined flow the top's scan ordering first
stopped on the spare flops, whose scan inputs are tied, and now passes
them over (commit 756137c). The release figures are those of the clean
``make signoff`` of commit 4758cad, whose layouts are those of the build
on 10 threads from which ``runs/signoff.csv`` was recorded.

=============================================  ================  ================
figure                                         2.0 (ba4b749)     2.1 (4758cad)
=============================================  ================  ================
sign-off setup at SS, hold at FF, view         +38.9, +8.3 ps    +31.1, +9.0 ps
sign-off setup at SS, hold at FF, top          +52.5, +6.0 ps    +87.4, +7.2 ps
flat setup at SS, hold at FF                   +31.8, +8.0 ps    +24.9, +3.2 ps
hold top-to-view and view-to-top, FF           +46.4, +35.8 ps   +53.5, +31.5 ps
clock-gate enables, setup SS and hold FF       +76.4, +8.0 ps    +94.9, +10.9 ps
core skew, SS                                  74.4 ps           73.0 ps
routed balance, centres of the ranges          -25.5 ps, then    -6.3 ps, no
                                               +1.3 ps           buffer added
insertion delay, tap spread, SS                461.3, 0.8 ps     429.7, 0.2 ps
hold buffers, both, view, top (no spares)      4.08, 2.61,       2.60, 2.15,
                                               9.96%             4.51%
hold buffers, with the spares in the area                        2.59, 2.13,
                                                                 4.47%
SLVT, LVT share of the cells                   5.02, 9.38%       4.42, 8.99%
idle and busy power, TT                        0.490, 56.840 mW  0.462, 56.959 mW
static drop, view and top                      0.23%, 1.68%      0.21%, 1.86%
signal wire, view and top                      187,602,          196,044,
                                               281,987 um        284,451 um
=============================================  ================  ================

The hold buffers of the release top by class (``make check-hold-classes``):

=============================  ================  ================
class                          2.0 (ba4b749)     2.1 (4758cad)
=============================  ================  ================
view-to-top                    2,073, 181.9 um2  1,072, 90.1 um2
west inputs                    722, 64.8 um2     618, 53.7 um2
scan shift                     1,980, 159.0 um2  360, 26.9 um2
``u_batch_buf``                206, 17.2 um2     254, 20.2 um2
``u_assembler``                172, 13.1 um2     155, 11.7 um2
SRAM inputs                    550, 44.5 um2     115, 9.1 um2
``u_merge``                    120, 9.6 um2      26, 1.9 um2
other                          18, 1.3 um2       6, 0.4 um2
total                          5,841, 491.4 um2  2,606, 213.9 um2
share of the top's cell area   9.96%             4.47%
=============================  ================  ================

The view-to-top class holds twice the buffers of the build without spares
(554), because the top's registers come out of the tree stage in another
place against the views, but it is half of 2.0's. The top's 9% goal is met
with 4.5 points to spare.

Spare cells
-----------

Both levels were laid out again from release 2.0's floorplans (commit
ba4b749, synthesis and early stages reused) with the spare groups of
``flow/spares.tcl`` (commit 716d3b5), to ``6_final`` and GDS, with 6
threads. The view's outline, the die, the pins and the bump array are
release 2.0's. The checks are those of commit 4be8b47.

Groups
~~~~~~

The first build placed the groups after the first global placement as
fixed cells, and the top's clock stage then stopped on two overlaps: the
group on the spine's centre line had been put on the die centre, where the
H-tree's root, gate and balance chain are placed. The groups now keep 3 um
from those points. The view's timing views also read the spare flops'
clock pins, which have no arrival, and the register arrivals are now taken
without them.

=================================  =============  =============
figure (``6_final``)               ``ccp_view``   ``ccp_top``
=================================  =============  =============
groups (grid points, added)        17 (17, 0)     22 (19, 3)
cells a group                      16             15
spare cells                        272            330
spare area                         29.50 um2      34.96 um2
share of the standard-cell area    0.59%          0.71%
farthest point of the rows         24.81 um       24.60 um
=================================  =============  =============

``make check-spares`` passed 20 of 20 on both final databases and failed
8 of 10 on each of release 2.0's.

Timing, clocks, cells and power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The groups are obstacles to the timing-driven placement, which moves the
view's worst path, the FMA lane's stage 2 to 3, by a few picoseconds. The
top, whose repairs start from another placement, ends with more setup slack
and fewer hold buffers.

=============================================  ================  ================
figure                                         release 2.0       spares
=============================================  ================  ================
sign-off setup at SS, hold at FF, view         +38.9, +8.3 ps    +31.1, +9.0 ps
sign-off setup at SS, hold at FF, top          +52.5, +6.0 ps    +83.2, +9.0 ps
flat setup at SS, hold at FF                   +31.8, +8.0 ps    +24.9, +9.6 ps
hold top-to-view and view-to-top, FF           +46.4, +35.8 ps   +55.9, +43.0 ps
clock-gate enables, setup SS and hold FF       +76.4, +8.0 ps    +78.6, +16.4 ps
core skew over both levels, SS                 74.4 ps           72.6 ps
insertion delay, tap spread, SS                461.3, 0.8 ps     438.5, 0.8 ps
hold buffers, both, view, top                  4.08, 2.61,       3.57, 2.15,
                                               9.96%             9.33%
same shares with the spares in the area                          3.55, 2.13,
                                                                 9.26%
SLVT, LVT share of the cells                   5.02, 9.38%       4.24, 8.64%
idle and busy power, TT                        0.490, 56.840 mW  0.457, 57.012 mW
spares' power, idle                                              0.149 uW
static drop, view and top                      0.23%, 1.68%      0.21%, 1.85%
signal wire, view and top                      187,602,          196,044,
                                               281,987 um        274,888 um
=============================================  ================  ================

The sign-off slacks are those of probes (``--only slack,electrical``) at
``build/signoff/probe_view`` and ``probe_top``, both passed, and equal to
those of the whole sign-off runs below. The signal wire and the drops are
the sign-off command's. ``make
check-scan`` shifted 33,145 flops on 20 chains and names the two
synchronizer first stages and the 90 spare flops (17 in each view and 22
at the top) off the chains. ``make floorplan-check``, ``check-reset-x``,
``check-equivalence-final`` and ``bumps-check`` passed, and the LEF frames of
both levels equal release 2.0's.

What failed
~~~~~~~~~~~

Whole sign-off runs of both levels (``build/signoff/run``) passed 28
checks each and failed the ``record`` check, which compares the figures
with release 2.0's in ``runs/signoff.csv``. The view's signal wire,
196,044 um, is more than 3,750 um off the recorded 187,602 um, and the
top's is 274,888 um against 281,987 um, with its setup slack, +83.2 ps, more
than 20 ps above the recorded +52.5 ps. The top also failed ``levels``,
because the view's report is a FAIL. Both are records of release 2.0 and
are written again when a release is recorded. Every limit and goal check
passed, ``goals`` and ``ir`` among them.

The top's static drop rose from 1.68% to 1.85% (12.9 mV on VDD), against a
limit of 2%. The worst point is where release 2.0 had it, at the east end
of the spine (262.2, 111.5 um), among the output registers of
``u_merge.u_output``, and the top's power is 164.2 mW in both builds.

Hold buffers at the top
-----------------------

The top of release 2.0 (commit ba4b749) carries 5,841 hold buffers for its
5,975 flops, 491.4 um2 or 9.96% of its own standard-cell area (4,933.5 um2).
The specification allows under 10%, and the goal for the next release is at
most 9%. ``make check-hold-classes`` (``checks/hold_classes.tcl``) follows
each chain of hold buffers from its driver to its ends and counts buffers
and area by the class of path that they repair. A chain that ends at an
SRAM pin and at a register counts as an SRAM input, and one that ends at a
register's data pin and at a scan input counts with the register's unit.
``make check-hold-classes-bad-inputs`` sees the check fail on a DEF with
renamed west inputs and on one cut off inside its nets.

=============================  ================  ================
class                          2.0 (ba4b749)     this build
=============================  ================  ================
view-to-top                    2,073, 181.9 um2  554, 45.0 um2
scan shift                     1,980, 159.0 um2  366, 27.4 um2
west inputs                    722, 64.8 um2     718, 63.4 um2
SRAM inputs                    550, 44.5 um2     300, 24.9 um2
``u_batch_buf``                206, 17.2 um2     182, 15.9 um2
``u_assembler``                172, 13.1 um2     166, 12.5 um2
``u_merge``                    120, 9.6 um2      40, 3.2 um2
``u_cfg_regs``                 15, 1.1 um2       1, 0.1 um2
scan inputs (ports)            3, 0.2 um2        1, 0.1 um2
AHB inputs                     0                 1, 0.1 um2
total                          5,841, 491.4 um2  2,329, 192.6 um2
share of the top's cell area   9.96%             4.08%
=============================  ================  ================

No top-to-view or east-input path needed a buffer in either build. This
build is that of commit 8a27a54, made by ``make all`` from 2.0's build with
the view unchanged byte for byte.

Causes
~~~~~~

The scan chains are stitched by location after the first global placement,
before any tree stands, so a chain steps back and forth between registers
clocked up to 74 ps apart. Every step to a later-clocked register needs the
difference as delay on its scan input. In the final 2.0 top a shift step
without a buffer between registers of one leaf had at least +18.6 ps of
hold at FF, and one between leaves +9.7 ps where the capture was clocked
6.0 ps later.

A view-to-top path starts at a view's output, whose model gives the view's
own tree and clock-to-output delay, and the merge's write registers that
capture it sit two clock gates deep and are clocked about as late. In the
final 2.0 top at FF, on extracted wires:

::

  97.7   ^ u_view3/clk (ccp_view)
  270.2  v u_view3/res_data[54] (ccp_view)
  360.8  v u_merge.write_data[438]$_DFF_P_/D, after six hold buffers (90.6 ps)
  269.9  ^ u_merge.write_data[438]$_DFF_P_/CLK
  279.5    data required time
  81.3     slack (MET)

Without its buffers the path misses by 9.3 ps, and about 21 ps of delay
would meet the 12 ps margin. Two buffers came from the tree stage, after
which the path read +21.4 ps on the placement estimate. On global routes it
read +5.7 ps, because the estimate reads the clock trunk from the pin and
the top's branch trees differently, and the routing stage's repair took it
to +68.2 ps with four more. That repair added 1,726 of the class's 2,073
buffers, and every buffered view-to-top path of the final 2.0 top had +71.9
ps or more at FF. The repair aims well past the margin at every end that
misses it. Told to stop at the margin, the same repair of the same database
added 370 buffers in place of 2,199.

With SS and FF in one session, global routes read the path above 4.9 ps
worse at FF than a session with FF alone (+5.7 against +10.6 ps). On global
routes 417 ends were short of the margin by 4,641 ps in all with both
corners and 363 by 3,648 ps with FF alone. On extracted wires the two
sessions agree within 3 ps. Repaired with FF alone, the routing stage still
added 2,329 buffers, so the corner mixing is not what made the class large.

The west inputs have a minimum input delay of 0 from the register that the
constraints take as the mean clock arrival, and the batch buffer's
registers that capture them are clocked about 50 ps later. In flat timing
at FF the reference is ``u_view1/u_sched.transform_index[14]`` at 212.1 ps
and ``u_batch_buf.head_data[126]`` is clocked at 261.6 ps, behind
``u_batch_gate``, which the core tree hangs one buffer deeper than the
assembler's gate. Each input then needs about 60 ps of delay, of which its
input buffer and the path to the register give 25 to 36 ps. The SRAM inputs
need 50 ps of hold at every corner.

Attempts
~~~~~~~~

Each attempt started from 2.0's placement and was judged at the tree stage
and after the routing stage, on global routes. Attempt 1a orders the chains
by leaf arrival in segments of 300 registers, latest first, and 1b in
segments of 100, latest and earliest first in turn. Attempt 2a adds to 1b a
repair on global routes that stops at the margin, 2b stops the repair after
the tree there as well, and 3 bounds the branch trees of 2b at 30 ps of
skew in place of 60 ps. Attempt 2b was taken to the final database, which
the routed hold stage left as the routing stage made it.

=======  =======  ==============  ==============
attempt  commit   tree stage      after routing
=======  =======  ==============  ==============
2.0      ba4b749  3,394 (6.46%)   5,841 (9.96%)
1a       none     2,078 (4.17%)   not run
1b       edb6a3c  2,154 (4.32%)   4,375 (7.72%)
2a       none     2,154 (4.32%)   2,724 (4.74%)
2b       8a27a54  1,944 (3.95%)   2,329 (4.08%)
3        none     3,015 (6.09%)   not run
=======  =======  ==============  ==============

Attempt 1a left 245 scan-shift buffers but added 29.0 mm of placed wire,
because a segment visits its leaves in order of arrival across its whole
stretch. Attempt 1b added 15.5 mm with its shorter segments, and since one
segment ends near the arrival at which the next begins, the steps between
segments need little delay. Its three core chains have 44 steps to a
register clocked more than 6 ps later. The remaining scan-shift buffers sit
mostly on steps between registers clocked within 5 ps of each other. On
global routes 1b still added 2,221 buffers, 1,810 of them view-to-top.

Attempt 3 failed. Tighter branch trees took the top's registers 54.9 ps past
the views' at the tree stage, where the balance can only add delay, and
view-to-top paths took 1,686 buffers. It was not committed.

Results
~~~~~~~

=============================================  ===============  ===============
figure                                         2.0 (ba4b749)    this build
=============================================  ===============  ===============
hold buffers, view, top, both levels           2.61%, 9.96%,    2.61%, 4.08%,
                                               4.08%            2.89%
top's cells, without taps and fill             30,804           28,079
block, setup SS and hold FF, extracted         +52.0, +8.8 ps   +70.0, +6.0 ps
flat, setup SS and hold FF                     +31.8, +8.0 ps   +31.8, +2.2 ps
hold FF, top-to-view and view-to-top           +46.4, +35.8 ps  +45.3, +17.1 ps
sign-off, setup SS and hold FF (slack only)    +52.5, +6.0 ps   +64.7, +7.0 ps
core skew, tap spread, insertion delay (SS)    74.4, 0.8,       76.7, 0.2,
                                               461.3 ps         445.9 ps
signal wire                                    282,412 um       290,992 um
idle and full-load power, TT                   0.490, 56.840    0.491, 56.716
                                               mW               mW
=============================================  ===============  ===============

``make checks`` passed 8 of 8 and ``make check-hold-classes`` passed, and
``make check-scan`` shifted all 20 chains of the top without a mismatch. A whole sign-off run of the top passed 29 items, drc, lvs, rtl
and gatesim among them, and failed only ``record``, because its cell area
(4,719.7 um2) and wire (290,570 um) are no longer 2.0's figures in
``runs/signoff.csv``. The hold margin stays 12 ps. Hold still closes at sign-off, but
the west inputs now have the least hold in flat timing (``pos_data[126]``
to ``u_batch_buf.head_data[126]``, +2.2 ps), where 2.0 kept +8.0 ps. Their
class is unchanged, because its cause is the late clock of the batch
buffer's input registers against the constraints' reference, which none of
the attempts moved.
