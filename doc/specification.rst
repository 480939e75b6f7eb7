Chiclayo-CCP specification
==========================

Chiclayo-CCP is the clip-and-cull pipe of one geometry front end of a
headset GPU. It transforms every triangle for four views (left eye, right
eye, left inset, right inset), computes outcodes against the six clip planes
and a guard band, tests the facing by the sign of the (x, y, w) determinant,
and sends the triangles that survive in at least one view to triangle setup,
in primitive order. The GPU has two such pipes.

The design is built in the ASAP7 kit and signed off at the SS corner
(0.63 V, 100 C). The requirements set the core clock at 900 MHz, at which
releases 1.0 to 1.2 were signed off. Release 2.0 is a faster speed grade,
signed off with the core clock at 1.0 GHz (see "Speed grade 2.0" below).
Release 2.1 adds groups of spare cells to both levels (:doc:`floorplan`,
"Spare cells"). Release 2.2, made on release 2.1 by the metal layers alone,
changed one rule of release 2.0. A determinant of +inf or -inf is
degenerate for either value of CULL.CW (:doc:`arithmetic`, "Determinant"),
where up to release 2.1 it was front- or back-facing by its sign. The
design has two levels:

==========  ========================================  =================
level       contents                                  SRAMs
==========  ========================================  =================
ccp_top     shared logic, placed along a central      2 x 256x64,
            spine, and four instances of the view     8 x 128x64 (1R1W)
ccp_view    one view, hardened once and placed as     2 x 256x64
            ``u_view0`` to ``u_view3``
==========  ========================================  =================

With the views' SRAMs, 18 SRAMs are placed. Ports, registers and beat
formats are specified in :doc:`interface`, the arithmetic in
:doc:`arithmetic`. The design review is kept in :doc:`design_review`.

Data flow
---------

Positions arrive on the west edge over a 128-bit valid/ready link and fill
one of two batch slots of 128 positions. Indices arrive over a 32-bit
valid/ready link and are taken for the oldest closed batch. The assembler
collects three indices into a triangle, discards a triangle with an index
out of range, and broadcasts each valid triangle as three beats, one per
index, to all four views in the same cycle. The first use of a local index
in a batch carries the position, read from the batch buffer. Each view
transforms new vertices with its own matrix, keeps them in its vertex store,
computes the determinant and the outcodes of each triangle, and returns a
header and, for a kept triangle, its three vertices to a result FIFO in the
top. The merge reads the four FIFOs in step, builds the view mask, drops
triangles that no view keeps and sends the rest out of the east edge, four
beats per view.

Clocks, resets and modes
------------------------

======  ===========  =========  ===========================================
clock   port         period     domain
======  ===========  =========  ===========================================
clk     clk          1.000 ns   top core logic and the four views
hclk    hclk         2.5 ns     AHB-Lite slave, asynchronous to ``clk``
======  ===========  =========  ===========================================

Setup uncertainty is 35 ps and hold uncertainty 10 ps in both modes.

=======  =========  =========  ==============================================
mode     test_mode  scan_en    clocks
=======  =========  =========  ==============================================
func     0          0          as above
shift    1          free       both clock ports carry the 10 ns scan clock
=======  =========  =========  ==============================================

``scan_en`` is left free in mode ``shift`` so that shift and capture paths
are both timed and repaired for hold.

``rst_n`` resets the ``clk`` domain. Its two synchronizer stages are cleared
asynchronously, and two plain flip-flops follow them. Every core register is
reset from the last of these, so both the assertion and the release of the
core reset reach the registers on a clock edge and are timed. A short pulse
on ``rst_n`` is still caught by the first stages. With ``test_mode`` at 1
the synchronizer is bypassed. ``hresetn`` is a synchronous input of the
``hclk`` domain, because the AHB fabric releases it on an ``hclk`` edge.
The kit's scan flip-flops have no reset pin, so every register other than
the synchronizer's first stages has a synchronous reset.

Crossings between the domains are limited to the AHB handshake (request,
acknowledge, and the held address, data and response, which are qualified
by them) and the core-reset status that the slave reads. Both requests are
two-flop synchronizers.

Top, ``ccp_top``
----------------

===============  ===================================================  ========
unit             contents                                             estimate
===============  ===================================================  ========
ccp_ahb_slave    AHB-Lite slave in ``hclk``, four-phase handshake       600
ccp_cfg_regs     staging registers of four views, CTRL, STATUS        4,400
ccp_cfg_seq      commit into 18 configuration beats                   1,000
ccp_batch_buf    skid registers, two 256x64 SRAMs, batch states       1,800
ccp_assembler    triangle collector, sent-vertex bits, broadcast,     2,200
                 credits, slot release
ccp_merge        four result FIFOs (eight 128x64 macros), alignment,  3,000
                 view mask, beat sequencer, output pipeline
clock and reset  H-tree gate and its enable, reset synchronizer,        500
                 handshake synchronizers
===============  ===================================================  ========

The estimates are cells after synthesis. Measured counts are given in the
section "Size".

Batch buffer
~~~~~~~~~~~~

``u_batch_xy`` holds x and y and ``u_batch_zw`` z and w of all 256
positions, at address {slot, vertex}, so one access of both macros moves a
whole position. A batch moves through the states free, filling, closed,
open (indices being taken), and draining (indices ended, results still in
the views). A slot is released for refilling only when all four views have
written the last result beat of the batch's last broadcast primitive into
their FIFOs, or at once if the batch broadcast none. Every view retires in
order, so no triangle of the old batch can still read that slot of a view's
vertex store.

Assembler and broadcast
~~~~~~~~~~~~~~~~~~~~~~~

A triangle is broadcast only once all three indices are in and valid. The
sent-vertex bits (one per local index) mark which vertices have already been
sent in the batch. A shared position reaches the input register of every
view within 4 cycles of its batch-buffer read: the SRAM access, the SRAM
output register, a center register, and the view's input register. The
center register has one copy per view, placed near that view's pin group,
and a configuration beat places the view's own word in its copy.

Flow control is by credits. The top holds 6 credits per view, one per entry
of the view's input queue, and issues a beat only when all four views hold a
credit, so the views stay in lockstep.

Configuration
~~~~~~~~~~~~~

Every AHB transfer crosses into the ``clk`` domain by the handshake, so the
staging registers, CTRL and STATUS are in the core domain and a commit reads
no other clock domain. The sequencer turns a commit into 18 beats at the
first batch boundary. A view holds a configuration beat until every earlier
triangle has sent its header, and then applies it.

Merge
~~~~~

The merge reads one header from each view's FIFO for every primitive, in
order, checks that the four echoed tags equal the low bits of its own
primitive counter, and builds the view mask. It chooses the next view and
the FIFO read address one cycle ahead, so beats leave without a gap while
``out_ready`` is high. Each FIFO raises ``res_stop`` toward its view when
fewer than 8 entries are free, which covers the at most 4 beats that the
view can still send.

Partition, ``ccp_view``
-----------------------

===============  ===================================================  ========
unit             contents                                             estimate
===============  ===================================================  ========
ccp_view_queue   input queue of 6 beats, credit return, framing       1,500
ccp_view_cfg     active matrix, CULL and GUARD (18 words)             1,500
ccp_fma          one FP32 FMA lane, ``LANES`` instances               6,500
ccp_view_sched   task window, operand registers, scoreboard, issue    10,000
ccp_view_store   two 256x64 SRAMs and their ports                     1,000
ccp_view_cull    outcodes, trivial reject, guard band, facing         1,500
ccp_view_result  in-order decision table, result beats, res_stop      1,500
===============  ===================================================  ========

Each lane is a fused multiply-add with 4 pipeline stages. A new vertex is a
transform task of 16 operations in four dependent chains, and a triangle is
a determinant task of 9 operations in five dependent steps. The micro-
architecture of the scheduler is described in :doc:`view`.

Rate
~~~~

With ``L`` lanes a new vertex takes ``16 / L`` issue cycles and a
determinant ``9 / L``. At 0.5 new vertices per triangle, the lanes need
``(8 + 9) / L`` cycles per triangle, which is 8.5 at two lanes and 5.7 at
three, against the target of 9. One lane would need 17, so ``LANES`` is 2
or 3. With the issue select and the store access registered, a new vertex
takes about 62 cycles from the queue to its triangle's header, and a
triangle of reused vertices about 38. The window therefore holds 9
triangles, of which 5 can hold determinant operands at once. The
scheduler's cycle model (``model/sched_model.py``) gives 8.77 cycles per
triangle at two lanes and 7.74 at three on a workload of 0.5 new vertices
per triangle, and equals the RTL's cycle count on the same workload.
The merge emits four beats
per kept view, so a triangle kept by all four views takes 16 cycles at the
output, and a triangle kept by two views 8.

``LANES`` is set after the first synthesis of the whole design to 2 or 3,
whichever gives a view nearest to 26,000 cells, and it is never overridden
at the top.

Floorplan
---------

The top is a rectangle. A horizontal spine across the die at mid-height
holds all top logic and its SRAMs, and the four views sit above and below it
in a 2x2 arrangement:

=========  ===========  ===========
instance   position     orientation
=========  ===========  ===========
u_view0    north-west   R0
u_view1    north-east   MY
u_view2    south-west   MX
u_view3    south-east   R180
=========  ===========  ===========

A view has all its pins on its south edge, grouped toward its east end. In
these orientations every pin edge faces the spine and every pin group sits
toward the die's vertical center line. The channels between the views,
north and south of the center, are plain channels of at most 12 um. The
south channel carries the clock from the mid-south pin, the AHB bus and the
scan ports to the spine.

Data flows west to east along the spine: input skid registers at the west
edge, the batch SRAMs and the assembler west of center with their pins
facing east, the broadcast registers and the H-tree root at the center, the
AHB slave at the mouth of the south channel with the staging registers
beside it, and the result FIFOs, the merge and the output registers east of
center. The SRAMs have their pins on the left edge on M4, so each macro is
oriented with its pins toward the logic that drives it.

The view's outline is 3:2 at 54% starting utilization (standard cells after
scan insertion plus SRAMs, over the core area) in releases 1.0 to 2.2.
Release 3.0, laid out on a die of at most 85% of release 2.1's, starts the
view at 67% and the spine's logic at 55%, its own figures (:doc:`floorplan`,
"Outline of release 3.0"). The sizes, their snapping to
the 0.27 um rows and the track grids, and the die arithmetic are derived in
:doc:`floorplan`. All dimensions, the view's pin positions and the clock tap
are defined once, in ``flow/dimensions.tcl``, which both levels' floorplan
scripts read.

=========  ===========  ==============
level      signals      supply
=========  ===========  ==============
ccp_view   M1 to M5     pins on M5
ccp_top    M1 to M7     straps M8, M9
=========  ===========  ==============

The top crosses the views on M6 and M7 only, and reaches the views' M5
supply pins and the SRAMs' grids with via stacks.

Clock tree
----------

``clk`` enters at mid-south and rises through the south channel to the
center, where it splits before the H-tree gate, so the top's own registers
keep a root that the H-tree gate does not stop. Behind the gate, an H-tree on
M6 (horizontal bar) and M7 (four legs) reaches one tap per view, the view's
``clk`` pin. The H-tree buffers are placed by script at mirrored positions
with equal loads, and only the nets below the taps are left to the tree
builder.

Register banks that hold their value by an enable are clock-gated at both
levels. Synthesis puts an integrated clock gate on every enable that it can
time, one gate for each set of registers that shares an enable. Three banks
at the top have gates in the RTL (``ccp_clock_gate``), because synthesis
cannot time their enables: the merge's result words, loaded by ``res_valid``
from the views' ports, and the configuration command and read words, which
lie on the bounded paths of the AHB crossing. Registers that load in every
cycle (pipeline valid bits, the view's input registers, counters that step
with every beat) have no gate.

Every register clock gate takes ``scan_en`` as its test enable. In shift all
gates are open, and in capture they follow their functional enables, so the
enable logic is tested like any other logic. ``test_mode`` would hold every
gate open for the whole test and leave the enables untested. Synthesis ties
the test enable of each gate that it infers low, and the scan step joins it
to ``scan_en``. The H-tree gate keeps ``test_mode`` as its test enable, so the
views' clocks run throughout a test. Note that the timer passes no clock
edge through a gate whose test enable is held at 1, so registers behind the
gates are untimed in shift mode with ``scan_en`` at 1. The sign-off command
times them, and the project's flat timing check leaves ``scan_en`` free in
shift mode.

In the view the tree builder balances the gated branches against the
free-running ones. At the top the branch gates of release 1.2 (below) stand
at the start of their units' branches. The trees are built from the leaves
up, each net in a run of its own: first the nets of the fine gates behind a
branch gate that have more than 12 registers or whose registers lie more
than 30 um apart, then the branch gates' nets, and last the core tree with
every gate as a sink, allowing for the delay behind it (:doc:`layout`).

Branch gates and idle
~~~~~~~~~~~~~~~~~~~~~

From release 1.2 the top's own units are clocked through branch gates
(:doc:`top`, "Branch gates"). The design is idle when no batch is in
flight, no link beat is offered, no configuration command or commit is
pending, the merge holds no result and the views report idle. Four cycles
after it becomes idle the branch gates close, and with the H-tree gate the
views' clock stops too; only the reset synchronizer, the registers that
decide to wake, the configuration registers that take and answer a command,
and the AHB slave (``hclk``) stay clocked. A link valid, an AHB command, a
commit or a core reset opens the gates again.

Wake-up latency: a ``pos_valid`` or ``idx_valid`` that rises while the
branches sleep is taken one ``clk`` cycle later than with the branches
running. ``pos_ready`` and ``idx_ready`` are 0 in that first cycle, so no
beat is lost and none is taken twice (:doc:`interface`). An AHB access
costs no extra wait state. The staging registers of the configuration
sleep also through a batch, except while an access, a commit or a
configuration beat is in progress.

===================================  ==========  =========================
quantity                             limit       goal of releases 1.2, 2.0
===================================  ==========  =========================
tap arrivals at SS, spread           20 ps
insertion delay, flat                600 ps
core skew, flat over both levels     100 ps      90 ps
===================================  ==========  =========================

The top's registers are balanced to the views' registers, first on
placement estimates when the trees are built and then on the extracted
wires of the routed top, where the range of the top's register arrivals is
centred on the views' range (:doc:`layout`, "Balance"). The gate stops the
H-tree's own power at idle. Its registered enable is held on during a core
reset and for 4 cycles after it, while a batch is filling or open, while the
sequencer or the broadcast pipeline holds a beat, while a credit counter is
below full, while a FIFO receives, and while a view asserts ``busy``. It
closes only after all of these have been false for 4 consecutive cycles, and
the assembler issues a beat only when the registered enable is already on.

Hold on every top-to-view path is set by 5% OCV on the branches below the
point where the paths' clocks diverge, about 30 ps at FF on a 300 ps branch,
which hold buffers repair within 10% of the cell area.

Power
-----

Standard cells use RVT and LVT, and SLVT on at most 35% of the cells. The
idle power (standard cells, no batch in flight, H-tree included) is at most
15% of the full-load power. Release 1.2 added two goals, measured by the
same check with its workload, window and method unchanged: idle power at
most 3.40 mW, and full load no higher than release 1.1's 52.34 mW. At
1.0 GHz release 2.0 keeps the idle goal and takes a full-load goal of
59.3 mW, which is 1.2's 50.847 mW scaled by 1.111 to the faster clock with
5% for the repairs and upsizing that the faster clock needs. The check
fails above either goal or the 15%. The static IR drop limit of 3% per rail is
shared between the levels, whose drops add: 1% in a view and 2% in the top.
The requirements take each 256x64 macro at 4 mW and each 128x64 macro at
2.5 mW. The sign-off command adds these figures to each macro's own Liberty
power, so its power and drop analyses take a 256x64 macro at 6.55 mW and a
128x64 macro at 7.48 mW (estimates, from the typical-only SRAM models). The
drop that it reports therefore bounds the specified case from above. The
top's analysis includes the power of the four views, at their own full-load
figure, so the top's straps carry all of the chip's current.

The view's grid ends in M5 straps (0.312 um every 5.4 um a rail), which
are its supply pins. The top carries the current on M8 and M9 straps, 2 um wide
every 10.8 um a rail, with via stacks down to the views' M5 pins, to its
own M5 straps and rails, and to four M5 straps a rail over each SRAM. The
top's supply pins are its M9 straps. The package is assumed to feed them
through bumps with 16 um pads, 32.4 um apart on each rail, with the VSS
bumps half a pitch from the VDD bumps in both directions and the array
centred on the die as nearly as the straps allow, as ``flow/bumps.py``
writes them for the sign-off command.

Both SRAM models have only a typical view, so every timing figure that
involves an SRAM is an estimate and carries a 10% derate.

Speed grade 2.0
---------------

Release 2.0 runs ``clk`` at 1.000 ns at SS. ``hclk`` (2.5 ns), the scan
clock (10 ns) and the uncertainties stay as above, and so do the delays
outside the block, which are set by the GPU around it: 450 ps on the west
links, 550 ps on the east link and 1.1 ns on the AHB-Lite bus.

The links between the top and a view keep their shares of the period. Of
the 965 ps left after the setup uncertainty, the top keeps 63% of the
period (630 ps) for its centre register, the route of up to 40 um and its
skew against the view, and the view keeps 335 ps from its pins to its port
registers (376 ps at 1.111 ns). The scan ports take 30% of the period
(300 ps) in ``func``. The AHB crossings and the release of ``rst_n`` are
bounded to one core period (1.000 ns).

The RTL is release 1.2's, but for the start of the view queue's overflow
assertion, which waits for a first reset, so every latency at the ports and every cycle
count are unchanged: 8.74 cycles per triangle on the workload, which is
8.74 ns a triangle against 9.71 ns at 900 MHz, and 16 cycles for a triangle
kept by all views. A shared position still reaches the four views within 4
cycles of its buffer read, and the merge still picks the next surviving view
and issues its beat in one cycle. A fifth lane stage was weighed against the
paths that missed 1.000 ns and rejected, because the scheduler's cycle model
gives 9.18 cycles per triangle with one more cycle of lane latency
(:doc:`design_review`, row V0). Both levels are synthesized and laid out
for 1.000 ns instead, which closes those paths (``runs/speed_grade.rst``).

Sign-off
--------

Each level is signed off by the installed sign-off command with its own
configuration, ``signoff/ccp_view.toml`` and ``signoff/ccp_top.toml``, which
include the specification's limits for that level. The view is run first.
The top then reads its abstract, Liberty views and GDS. Flat timing of both
levels with extracted parasitics, tap arrivals, skew, insertion delay,
hold-buffer area, SLVT share, idle power and the floorplan rules are measured
by the project's own scripts in ``checks/``.

The throughput target is one triangle per 9 cycles, printed by the workload
run of the testbench as ``FIGURE cycles_per_triangle``. A second run, in
which every triangle survives in all four views, prints
``FIGURE all_views_cycles_per_triangle``, which must be 16.

RTL freeze
----------

The RTL is frozen at commit 6615250, the last change that a run called for
(the core reset's test bypass built from gates, after the top's
clock-domain crossing check failed in ``func`` mode). Any later change to
``rtl/`` must give in its commit message the report, review finding or
failing test that calls for it.

Size
----

The counts below are cells after synthesis at SS with every register kept
and every register enable that synthesis can time behind a clock gate,
macros included, with ``LANES`` at 2. The counts before the clock gates
are given for comparison. At three lanes the view was 41,304 cells without
gates, so two lanes give the view nearest to the specification's 26,000.

================  ==========  ==============  ========
unit              estimate    without gates   measured
================  ==========  ==============  ========
ccp_ahb_slave     600         339             260
ccp_cfg_regs      4,400       8,163           4,202
ccp_cfg_seq       1,000       45              40
ccp_batch_buf     1,800       971             818
ccp_assembler     2,200       4,821           4,418
ccp_merge         3,000       7,859           5,735
clock and reset   500         40              41
top, own logic    14,000      22,252          15,528
ccp_view_queue    1,500       3,149           1,537
ccp_view_cfg      1,500       1,656           1,209
ccp_fma (two)     13,000      9,287           8,529
ccp_view_sched    10,000      15,055          10,798
ccp_view_store    1,000       913             671
ccp_view_cull     1,500       754             671
ccp_view_result   1,500       1,909           1,560
view              30,000      33,038          25,294
design            118,000     154,404         116,704
================  ==========  ==============  ========

With the clock gates the design is 1% under its estimate, the top 11% above
it and the view 3% under the specification's 26,000. A gate replaces the
enable multiplexer of every bit behind it, so the staging registers now
cost about two cells a bit (a QN-only flip-flop and an inverter), and the
read-back adds a 72-word multiplexer. The scheduler's window of 9
triangles, which the rate needs, is 8% above its estimate. The sequencer is
smaller than planned because the staging registers' read-back serves it.
Synthesized for 1.000 ns (release 2.0), the top has 15,601 cells and a
view 25,542, 117,769 in all, 1% more than at 1.111 ns, with the same
registers and clock gates. No function was added or removed to move these counts. Both levels stay
inside the sign-off command's limits (28,000 and 52,000 cells, with
synthesis allowed 1.5 times that).
