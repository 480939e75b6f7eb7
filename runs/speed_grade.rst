Speed grade 2.0
===============

Release 2.0 runs ``clk`` at 1.000 ns at SS instead of 1.111 ns. The RTL is
release 1.2's but for the start of one assertion, which synthesis leaves
out, and both levels are synthesized and laid out again for the faster
clock. This record gives the paths that missed 1.000 ns on release 1.2's
layout, why no lane stage was added, the five builds that followed, the
balance of the clock on the routed top, two release runs, and release 1.2
against 2.0.

Release 1.2 at 1.000 ns
-----------------------

The routed and extracted view of release 1.2's clean run (commit b149960)
was timed at SS with its constraints at 1.000 ns and the link budgets at
63% of the period (630 ps). The top's own paths kept +37.5 ps. The view
missed by 76.8 ps, on 139 endpoints, all of them inside the view:

=========================================================  ========  =========
class                                                      worst     endpoints
=========================================================  ========  =========
FMA lane stage 1, operand registers to partial products    -76.8 ps  103
FMA lane stage 3, wide add and leading-zero count          -59.2 ps  16
cull outcodes, store read register to ``u_cull.code``      -40.2 ps  4
FMA lane stage 2, partial products to the product          -34.2 ps  4
FMA lane stage 4, normalize and round                      -17.1 ps  11
scheduler, operand select                                  -2.0 ps   1
store macro paths, result queue, assembler, merge, ports   met
=========================================================  ========  =========

The failing paths carried 850 to 890 ps of logic. Release 1.2's netlist had
been synthesized and repaired for 1.111 ns, with SLVT on 4% of the cells,
so nothing had pushed them further.

A fifth lane stage
------------------

A fifth lane stage would have split the lanes' paths, but it lengthens
every dependent operation by a cycle. With one more cycle on the
scheduler's dependent, written and decided latencies, its cycle model
(``tests/cases/gen_cycles.py`` on the locked cases) gives:

===========================  ==================  ==================
case                         lane latency 4      lane latency 5
===========================  ==================  ==================
workload, cycles             17,960              18,865
workload, cycles a triangle  8.74                9.18
all views, cycles a triangle 16.00               16.00
===========================  ==================  ==================

9.18 cycles is above the goal of 8.91 and the specification's 9, and the
sign-off testbench compares the cycle counts exactly with the locked cycle
files, so the stage was rejected (``doc/design_review.rst``, row V0) and the
RTL was kept.

Build 1: synthesis for 1.000 ns
-------------------------------

Commit 6e0dad5 constrains both levels at 1.000 ns. Synthesized for it, the
view's estimate of the layout misses by 0 ps. With ideal clocks and the 10%
of late derate that synthesis adds, its worst slack is -59.8 ps at 1.000 ns,
where release 1.2's netlist had -97 ps at 1.111 ns: synthesis built the
lanes' adders and products wider for the tighter clock. The layout then
closed the
view with the outline of release 1.2:

==========================  ================  ================
figure                      1.2 at 1.000 ns   build 1
==========================  ================  ================
view setup, SS, routed      -76.8 ps          +33.6 ps
view hold, FF, routed                         +10.0 ps
logic on the worst path     884.8 ps          747.5 ps
top setup, SS, routed       +37.5 ps          +54.2 ps
top hold, FF, routed                          +5.7 ps
view SLVT                   4.5%              6.1%
==========================  ================  ================

Build 2: outlines from the new netlists
---------------------------------------

Commit 51a248d takes the cell areas after scan insertion from the new
netlists (view 4,645.2 um2, top 3,201.5 um2), so the view grows to
131.40 x 87.48 um and the die to 277.128 x 227.61 um. The view placed with
+44.2 ps at SS (+38.5 ps on global routes) and routed with +32.8 ps and
+8.6 ps at FF. The tree stage of the top no longer added release 1.2's
25.6 ps correction, and the flat skew check read the cost:

==========================  ===================
register clock pins, SS     build 2
==========================  ===================
top's registers             353.9 to 424.5 ps
views' registers            416.7 to 450.8 ps
core skew                   96.9 ps (goal 90)
==========================  ===================

Build 3: balance on the routed top
----------------------------------

Commit 6189591 adds the balance on the routed top
(``flow/balance_routed.tcl``, ``doc/layout.rst``, "Balance"). Its log on
build 3:

::

  balance: placement estimate, taps at 190.5 ps, view registers 405.8 to 439.6 ps,
    top's registers 359.1 to 438.7 ps (mean 405.6 against 419.6), centres -23.9 ps apart, skew 80.6 ps
  balance: routed, taps at 195.8 ps, view registers 411.1 to 444.9 ps,
    top's registers 353.9 to 424.5 ps (mean 397.8 against 424.9), centres -38.8 ps apart, skew 91.0 ps
  balance: extraction moves the top's range -15.0 ps against the views' range
  balance: delay buffer clk_balance_0 added ahead of clk_core_root
  balance: 0 violations after detailed routing of 2 nets
  balance: routed with 1 delay buffers, taps at 195.2 ps, view registers 410.5 to 444.3 ps,
    top's registers 380.3 to 450.8 ps (mean 424.2 against 424.2), centres -11.9 ps apart, skew 70.5 ps
  balance: chain clk_balance_0=BUFx2_ASAP7_75t_R

The estimate put the centres 23.9 ps apart and the extracted wires 38.8 ps.
The flat check then read the top's registers at 380.3 to 450.8 ps and the
views' at 416.1 to 450.2 ps, so the core skew is the top's own spread,
70.5 ps.

The routed hold repair that follows added 152 hold buffers and left
+7.3 ps at FF, and the own checks passed 8 of 8.

The first two runs of the stage failed. The chain and ``clk_core_root``
were dont_touch from the tree stage, which odb enforces on every edit
(ODB-0370), and the flavour loop reused a loop variable of the placement
step. The first version also took the views' range from every clocked cell
of the view, clock gates included, 106.6 ps wide where the flat check reads
33.8 ps. The abstract stage now writes the range over the flops' and SRAMs'
clock pins, midway between early and late, as the flat check takes them.

Build 4: a buffer behind every input
------------------------------------

The top's sign-off of build 3 failed one item of ``electrical``:

::

  fail port_buffers: 1 ports meet logic with no buffer or pad between: hwdata[19]

The placement stage had buffered only the inputs that reach logic ahead of
a register, and left those that drive registers alone to the hold repair,
which buffered every AHB data input but ``hwdata[19]``. Commit d93162e
buffers every switching input that reaches a cell other than a buffer (153
in the view, 237 in the top). The top's other checks had passed but
``levels`` and ``record``, which compare with runs/signoff.csv and the view's
verdict, still 1.2's figures then. Both levels were built again:

::

  balance: routed, taps at 193.4 ps, view registers 395.5 to 433.6 ps,
    top's registers 351.5 to 426.8 ps (mean 401.3 against 404.0), centres -25.4 ps apart, skew 82.1 ps
  balance: extraction moves the top's range -12.9 ps against the views' range
  balance: routed with 1 delay buffers, taps at 192.9 ps, view registers 394.9 to 433.0 ps,
    top's registers 377.8 to 453.1 ps (mean 427.6 against 403.4), centres +1.5 ps apart, skew 75.3 ps

==========================  ===================  ===================
figure                      build 3              build 4
==========================  ===================  ===================
view placed, SS             +44.2 ps             +56.8 ps
view routed, SS and FF      +32.8, +8.6 ps       +31.8, +8.7 ps
top routed, SS and FF       +49.8, +7.3 ps       +39.5, +5.7 ps
core skew, SS               70.5 ps              75.3 ps
top's hold buffers          8.71%                9.44%
own checks                  8 of 8               8 of 8
==========================  ===================  ===================

The tree stage's first balance, on estimates and over every clocked cell of
the view, clock gates included, put the top's registers 18.1 ps late and
added no delay buffer; the routed balance then found them 25.4 ps early by
the flops' and SRAMs' ranges and added one. Build 4 was the first release
candidate.

First release run
-----------------

One ``make signoff`` from a clean checkout of commit c64d03a (``build/``
empty, an empty home folder, the lock folder beside the checkout, 8
threads) rebuilt build 4 in 33 minutes (32 min 34 s) with SIGNOFF PASS at
both levels (29 and 30 checks, ``record`` included) and the own checks 8 of
8. ``make handoff`` built the hand-off (source ``release 2.0``, commit
c64d03a, tree clean), but ``make check-handoff`` passed 53 of its 54
checks:

::

  FAIL model.west_setup: 164 ports, worst difference -5.2 ps at pos_valid, model -27.2 ps, flat -22.0 ps,
    1 beyond 5.0 ps or unmatched (pos_valid)

Release 1.2's model had the same port within 0.1 ps. In 1.2 the pin's
buffer stood at the pin (2.3 um from the edge); in build 4 placement moved
it 29 um inside the core, and the repairs put a ``BUFx3`` 23 um from the
pin ahead of it.

Build 5: input buffers at their pins
------------------------------------

Two ways of keeping the buffers of the west and east inputs at their pins
were tried on build 4's power grid at placement:

=====================================================  ====================
trial                                                  top placed, SS
=====================================================  ====================
build 4, buffers placed by their loads                 +106.2 ps
buffers fixed and dont_touch at the first free sites   -196.1 ps
buffers taken back to the pins after the repairs       +118.4 ps
=====================================================  ====================

Fixed as dont_touch cells before the timing-driven placement, the
``BUFx2`` cells drove the whole way to the skid registers. Taken back to the
row beside their pin once placement and its repairs are done, and
legalized there, they keep their sizes and the repairs downstream of them
(commit a687ac1). The first version of that step took each buffer to every
row segment at the pin's height, so the last segment, east of the spine's
macros, won (-450.7 ps); it now takes the segment nearest the pin. The
view, whose pins are all on its south edge, is unchanged, byte for byte.
The top routed with +52.0 ps at SS and +8.8 ps at FF, and the SS model of
the top then matched flat timing within 1.0 ps at every compared port
(``pos_valid`` within 0.1 ps).

::

  balance: routed, taps at 202.2 ps, view registers 404.3 to 442.4 ps,
    top's registers 360.6 to 435.0 ps (mean 410.3 against 412.8), centres -25.5 ps apart, skew 81.8 ps
  balance: routed with 1 delay buffers, taps at 201.7 ps, view registers 403.7 to 441.8 ps,
    top's registers 386.9 to 461.3 ps (mean 436.6 against 412.2), centres +1.3 ps apart, skew 74.4 ps

The top's sign-off of build 5 then failed ``gatesim`` on its twelve runs
from the third random start:

::

  fail final/test=workload: fails from seed3: %Error: ccp_view_queue.sv:99: Assertion failed in
    ccp_top_tb.dut.u_u_view2.u_queue.overflow

At 3 ns, before any reset had reached it, the view's reset register read 1
at power-up and enabled the queue's overflow check on a random queue state.
Build 4's netlist had drawn other random values. The check now waits for a
first reset, as the merge's tag-order check and the H-tree check already
did (commit 5e754e7). The assertion is not synthesized, so both netlists
and layouts are unchanged, and the runs pass (24 of 24).

Release 1.2 against 2.0
-----------------------

The 2.0 figures are those of build 5 (commit 5e754e7, its own checks,
``make checks``, and its sign-off runs) and of the release run below; the
1.2 figures those of the clean run of commit b149960. Power figures rest on the SRAMs' typical-only models and are
estimates.

=========================================  =======================  =======================
figure                                     1.2 (1.111 ns)           2.0 (1.000 ns)
=========================================  =======================  =======================
sign-off setup SS, hold FF, view           +39.0, +10.2 ps          +38.9, +8.3 ps
sign-off setup SS, hold FF, top            +150.2, +9.1 ps          +52.5, +6.0 ps
static drop, view (worst rail)             0.17%                    0.23%
static drop, top, VDD and VSS              1.36%, 1.29%             1.68%, 1.25%
flat setup at SS, hold at FF               +34.2, +10.4 ps          +31.8, +8.0 ps
hold, top-to-view and view-to-top at FF    +47.5, +46.6 ps          +46.4, +35.8 ps
gate enables, setup SS and hold FF         +109.0, +31.4 ps         +76.4, +8.0 ps
core skew over both levels, SS             71.1 ps                  74.4 ps
tap spread, insertion delay, SS            0.6, 438.3 ps            0.8, 461.3 ps
cells, view and top, final layouts         28,179 and 30,202        28,587 and 30,804
cells after synthesis, view and top        25,305 and 15,598        25,542 and 15,601
standard-cell area, view and top           4,922.9 and 4,872.9 um2  4,956.3 and 4,933.5 um2
view outline, start utilization            131.16 x 87.48 um, 54.0% 131.40 x 87.48 um, 54.1%
die                                        276.696 x 227.61 um      277.128 x 227.61 um
utilization after layout, view and top     57.1%, 65.4%             57.3%, 65.7%
hold buffers, both levels, view, top       3.97%, 2.61%, 9.45%      4.08%, 2.61%, 9.96%
LVT and SLVT shares of the cells           7.60%, 4.05%             9.38%, 5.02%
idle power, TT                             0.397 mW                 0.490 mW
full-load power, TT                        50.847 mW                56.840 mW
idle share of full load                    0.78%                    0.86%
cycles a triangle, workload and all views  8.74, 16.00              8.74, 16.00
time a triangle, workload                  9.71 ns                  8.74 ns
=========================================  =======================  =======================

The top's sign-off setup slack falls with the period: its worst path, from
``out_ready`` (550 ps input delay) into the merge's output queue, has 111 ps
less of the period. The top's drop rises with its power at the faster clock,
164.1 mW against 155.6 mW, and its worst point stays at the east end of the
spine, with release 1.2's bump array.

View-to-top hold at FF fell from +46.6 to +35.8 ps, because the balance
moves the top's registers a delay buffer later after the tree stage's hold
repair; the routed hold repair keeps the block's margin. The top's hold
buffers rose to 9.96% of its own area with its input buffers at the pins,
whose short wires leave the west inputs more hold to repair. Full load rose
by 11.8%, about the 11.1% of the faster clock.

Release run
-----------

One ``make signoff`` from a clean checkout of commit ba4b749 (``build/``
empty, an empty home folder, the lock folder beside the checkout, 8
threads) rebuilt build 5 in 39 minutes (38 min 54 s):

::

  SIGNOFF PASS ccp_view: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ccp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  PASS  record       25 of 25 items passed
  PASS  record       26 of 26 items passed

The own checks passed 8 of 8 with build 5's figures. ``make handoff``
built the hand-off (371 MB, source ``release 2.0``, commit ba4b749, tree
clean), ``make check-handoff`` passed 54 of 54, and ``make
check-handoff-bad-inputs`` failed each of its four bad inputs:

::

  PASS ccp_view.reference_abstract: SIZE 131.4 BY 87.48, 293 pins and 341 pin rectangles
    against flow/reference/release-2.0/ccp_view/ccp_view.lef, the same
  PASS model.west_setup: 164 ports, worst difference 0.0 ps at idx_valid
  PASS model.east_clock_to_output: 130 ports, worst difference 1.0 ps at out_data[47]

Not run
-------

The 0.997 ns runs of the testbench (``make bench-offset-period``) cover
the clock crossings at phases that 1.000 ns against ``hclk``'s 2.5 ns does
not reach; they are run in CI, and at 1.111 ns the sign-off runs of 1.2
remain the record. Neither the FF nor the shift-mode balance of the chain
is tuned; the flat check times both.
