View partition
==============

``ccp_view`` transforms the new vertices of the broadcast for one view,
keeps them in its vertex store, computes the determinant and the outcodes of
every triangle, decides whether the view keeps it, and returns a header and,
for a kept triangle, its three vertices in broadcast order. The ports and
beat formats are specified in :doc:`interface` (sections "Partition ports",
"Broadcast beats" and "Result beats"), the arithmetic in :doc:`arithmetic`.
All arithmetic runs on ``LANES`` FMA lanes (``ccp_fma``), 2 by default.

================  ================  =================================================
instance          module            function
================  ================  =================================================
``u_queue``       ccp_view_queue    input queue of 6 beats, credit return, framing
``u_cfg``         ccp_view_cfg      active matrix, CULL and GUARD
``u_sched``       ccp_view_sched    transform slots, determinant window, compute
                                    slots, issue, operand registers
``g_lane[i]``     ccp_fma           FMA lane ``i``
``u_store``       ccp_view_store    ``u_store_xy`` and ``u_store_zw``, port
                                    arbitration, read data register
``u_cull``        ccp_view_cull     outcodes, trivial reject, clip flag, decision
``u_result``      ccp_view_result   decision table, header and vertex beats
================  ================  =================================================

The scheduler has two parts of its own: ``ccp_view_sched_pick`` chooses the
operations of a cycle, and ``ccp_view_sched_operand`` reads their operands
into the operand registers, which drive the lanes directly. Between the two,
the select registers hold the picks as one-hot enables of the operand
multiplexers.

Every input is registered behind its pin, ``rst_n`` included, and the units
take the registered reset. Every output comes from a register.

Data flow
---------

A broadcast beat enters the input queue. A new vertex takes a transform
slot, which runs its four chains of four operations on the lanes and then
writes x', y', z' and w' into the store at the vertex's local index. The
third beat of a triangle opens a determinant task in the next entry of the
window. Once the transforms of its vertices are written, the task takes a
compute slot, reads its three vertices from the store (the cull reads) and
runs its nine operations. The outcodes are computed as each vertex arrives,
and the decision is made when the determinant leaves its lane. The result
unit retires the window in broadcast order. It sends the header of the
oldest entry once that entry is decided and, if the view keeps the triangle,
reads the three vertices from the store again and sends them.

Input queue and dispatch
------------------------

The queue holds 6 beats behind the input register, so the top's 6 credits
can never overflow it, and returns a ``bc_credit`` pulse in the cycle after
it frees an entry. A counter of vertex beats frames the triangles.

The queue head leaves in the cycle in which it can be taken:

=============================  ==================================================
head                           taken when
=============================  ==================================================
new vertex                     a transform slot is free, and, as the third beat
                               of a triangle, a window entry is free
reused vertex                  as the third beat of a triangle, a window entry
                               is free
configuration                  the window is empty and no transform slot is busy
=============================  ==================================================

A configuration beat therefore waits until every earlier triangle has sent
its header, and the 18 beats of a commit then follow at one per cycle. A
change of CULL, CW of release 1.1 included, thus takes effect exactly at the
batch boundary, and every header carries the facing of its own batch's
configuration.

Each vertex of a triangle that is still being transformed is recorded in the
task's wait bits, one per transform slot: a new vertex waits for its own
slot, and a reused vertex for the slot that holds a transform of the same
local index, if any. The grant of the slot's store write clears the bit in
every task. Within the window a reused index can only refer to the newest
earlier transform of that index, because a batch slot is refilled only after
the batch that used it has retired (:doc:`design_review`, R1).

Transform slots
---------------

The two transform slots hold the position, the four running sums and the
step of each chain. The first operation of every chain can issue in the
cycle after the slot is taken. Chain ``r`` at step ``k`` issues
``fma(M[r][k], position[k], sum[r])``, with ``-0`` for the sum at step 0.
When the last result of all four chains is in, the slot requests the store
write of ``{w', z', y', x'}`` and is free again in the cycle after the grant.

Determinant window and compute slots
------------------------------------

The window has 9 entries, in broadcast order, shared by the scheduler's
task state (pending, wait bits) and the result unit's decision table. A
pending task whose wait bits are clear starts in a free compute slot, the
oldest such task first. There are 5 compute slots. Each holds x, y and w of
the three vertices and three words for p, c and d, which the operations
overwrite in turn:

=========  =======  =======  =======  =========
operation  a        b        c        result in
=========  =======  =======  =======  =========
p0         w1       y2       -0       s0
p1         w2       y0       -0       s1
p2         w0       y1       -0       s2
c0         w2       y1       -s0      s0
c1         w0       y2       -s1      s1
c2         w1       y0       -s2      s2
d0         x0       s0       -0       s0
d1         x1       s1       s0       s0
d          x2       s2       s0       decision
=========  =======  =======  =======  =========

The lane gives the same bits with ``a`` and ``b`` swapped, so the table
keeps ``a`` on x and w and ``b`` on y and the partial results, which
narrows the operand multiplexers. A slot is free again two cycles after its
last operation issues.

Issue
-----

In every cycle the picker gives each lane at most one ready operation. The
operations are grouped by slot: transform slot 0, transform slot 1, then the
compute slots from the oldest. Lanes go to the groups in that order, lowest
operation first, and one group gives at most two operations in a cycle. An
age matrix of the compute slots sets their order, and the counts of ready
operations, within a group and ahead of it, are summed in trees as
thermometer codes, so the picker has no wide priority chain.

A transform taken into slot 0 therefore issues rows 0 and 1 in the cycle
after the slot is taken and rows 2 and 3 in the next, keeps this pairing for
all four steps, and its last results arrive for rows 0 and 1 and a cycle
later for rows 2 and 3 together. No row of slot 0 finishes after its three
other rows, so a row that slot 1 finishes first never decides when slot 0 is
written.

Readiness is registered a cycle ahead, and the picks reach the slot state a
cycle later through registers of their own, which keeps the state update out
of the issue loop. Whether a group's first and second operations are picked
follows from the count of operations ahead of the group alone, so the lane
conditions are not part of that loop.

The select registers load the pick of every lane one-hot, as enables of the
source words at five compute slots:

====================  ========  ==============================================
register              per lane  contents
====================  ========  ==============================================
``select_valid``      1         the lane has an operation
``select_transform``  2         transform slot, one-hot
``select_compute``    5         compute slot, one-hot
``select_w``          15        w0, w1, w2 of each compute slot, for ``a``
``select_x``          15        x0, x1, x2 for ``a`` and s0, s1, s2 for ``b``,
                                both read by d0, d1 and d
``select_y``          15        y0, y1, y2 for ``b``
``select_s``          15        s0, s1, s2 for ``c``
``select_sum``        8         running sum of each chain, for ``c``
``select_row``        4         row of the transform
``select_step``       4         step of the transform
====================  ========  ==============================================

The matrix word of ``a`` is enabled by ``select_row`` and ``select_step``,
the position word of ``b`` by ``select_transform`` and ``select_step``, and
every other source word by one register.

Each enable is formed from a lane condition of the picker and the early first
or second ready operation of the group, so it is no later than the pick
itself. The step count of a chain is read in the pick cycle, which is exact
because it moves only in the cycle after the chain's operation is picked. The
operand read is then an AND-OR of the source words, and the lane tag and the
form of ``c`` are derived from the same registers.

An operation picked 5 cycles after the one whose result it takes finds that
result at a lane output. The scheduler copies the lane tags through the first
three lane stages and registers, a cycle ahead, the destination word of each
lane output, so the bypass is an AND of these registers with the enables. The
copies rely on the lane latency of four cycles, as the wait of dependent
operations does. The step of a transform result is not compared, because a
chain has one operation in flight and a transform slot is taken again only
after its last result. The pipeline of one operation:

=========  =====================================================================
cycle      event
=========  =====================================================================
s          picked into the select registers
s + 1      operand read, lane results bypassed
s + 2      operand registers, first lane stage
s + 5      earliest pick of an operation that takes the result
s + 6      result at the lane output, written into its slot at the end of the cycle
s + 7      a finished transform requests its store write, or a decided
           triangle can send its header
=========  =====================================================================

The lane tag names the destination of the result:

========  ================================================
bits      contents
========  ================================================
7:6       1 transform, 2 partial result, 3 determinant
4:0       transform: slot, row, step
          partial result: compute slot, word
          determinant: window entry
========  ================================================

Vertex store
------------

``u_store_xy`` holds ``{y', x'}`` and ``u_store_zw`` holds ``{w', z'}`` at the
local index. Both macros are accessed together, one access per cycle. The
port is granted to the store write first, then to the cull read of the oldest
compute slot, then to the result read. A request is granted in cycle ``x``,
the access register drives the macros in ``x + 1``, and the read data
register holds the vertex in ``x + 3``. An operation that reads the vertex can
be picked in ``x + 3``. A read granted after a write sees the written word,
so a task can start in the cycle after the writes of its vertices are
granted.

Cull and decision
-----------------

The outcodes of a vertex are computed from the read data register and
collected per window entry: the AND of bits 0 to 5 and the OR of bits 4 to 9.
The guard value ``g * w'`` is formed by adding GUARD to the exponent of
``w'``. When a determinant leaves its lane, its entry is decided in the same
cycle from the sign of ``d``, the collected outcodes and CULL. Each lane can
decide one triangle in a cycle.

In release 1.1 the sign of ``d`` is XORed with CULL.CW (bit 4) before it
reaches the front and back terms. These terms are gated by the zero test and
by a test of the exponent field at all ones, which holds for NaNs and
infinities, so a degenerate triangle stays neither front- nor back-facing
under either winding. The back term drives both the BACK cull and the header
flag BACK, which the result unit stores with the keep decision. ``u_cfg``
holds five CULL bits in release 1.1 and four in release 1.0.

Retirement
----------

The result unit takes the oldest window entry once it is decided, launches
its header and, for a kept triangle, the store reads of its three vertices,
and then frees the entry. Headers follow the store read pipeline, so a beat
appears on ``res_valid`` 4 cycles after its launch. No beat is launched in a
cycle in which the registered ``res_stop`` is 1, so at most 4 beats follow
the cycle in which ``res_stop`` rises.

Reset and busy
--------------

The view registers ``rst_n`` once and all units reset synchronously from that
register, so the view leaves reset one cycle after its pin. ``bc_credit``,
``res_valid`` and ``busy`` are 0 after the second rising edge with ``rst_n``
low.

``busy`` is registered from the state of the view: the input register, the
queue, an open triangle, a busy slot or window entry, the select, operand and
store pipelines, the result pipeline, ``bc_credit`` and ``res_valid``. It
therefore rises one cycle after a beat is captured in the input register.
The top's credit counter for the view is below its full count over that
cycle, which holds the H-tree gate on.

Rate
----

``model/sched_model.py`` is a cycle model of the view with the same queue,
slots, window, issue rules, store port and retirement as the RTL. Its
workload is 8 batches of a closed 8 by 16 grid listed in strips: 128
vertices and 256 triangles a batch, 0.5 new vertices per triangle, each
vertex used by 6 triangles. The view keeps each triangle with a probability
of 0.5, and ``res_stop`` stays 0. It assumes that a beat reaches the queue
head 5 cycles after the top issues it, that a credit is used 3 cycles after
the queue entry is freed, and that a batch slot fills at one position a
cycle once the batch two back has sent its last beat.

=======  =====================  =================  ===============
lanes    cycles per triangle    lanes busy         store port busy
=======  =====================  =================  ===============
2        8.77                   97%                57%
3        7.74                   73%                64%
=======  =====================  =================  ===============

The lanes alone would allow 8.5 cycles per triangle at two lanes. From a new
vertex at the queue head to its triangle's header takes 62 cycles without
contention (transform 24, store write and reads 7, determinant 27, decision
and header 4), and 38 for a triangle of reused vertices. The window was sized
from the model:

=======  =============  ========  ========
window   compute slots  2 lanes   3 lanes
=======  =============  ========  ========
7        4              9.48      9.11
8        5              8.90      8.39
9        4              9.10      8.05
9        5              8.77      7.74
10       5              8.76      7.39
9        6              8.73      7.72
=======  =============  ========  ========

With 9 entries and 5 compute slots the view meets 9 cycles with about 2.5%
to spare. The compute slots hold most of the scheduler's registers, so a
sixth is not worth its cells.

``tests/unit/ccp_view_rate_tb.sv`` runs the same workload on the RTL and
writes the decisions it made. Given those decisions and the bench's own
latencies (``--keeps FILE --broadcast 2 --credit 2 --fill 0``), the model
gives the same cycle count as the RTL, 17,838 cycles for 2,048 triangles at
two lanes.

Size and timing
---------------

The view at two lanes, synthesized alone at SS with the project's synthesis
settings and registers kept as written, without clock gating or scan, is
given below. With its clock gates the view is 25,294 cells, per unit in
:doc:`specification`, "Size".

=================  =======  ================
unit               cells    worst slack (ps)
=================  =======  ================
ccp_view_sched     15,055   +60
ccp_fma (2)        9,287    -60
ccp_view_queue     3,149    +244
ccp_view_result    1,909    +27
ccp_view_cfg       1,656    +117
ccp_view_store     913      +55
ccp_view_cull      754      -3
ccp_view           315      +297
total              33,038
=================  =======  ================

The slacks are those of paths ending in the unit, timed with the extra 5%
late derate that synthesis adds for the layout. By the synthesis estimate of
the layout the view met 1.111 ns with 1 ps to spare, and synthesized for
the 1.000 ns clock of release 2.0 it misses that clock by 0 ps, which the
layout's repairs close. The lanes' figure is
a path between their own stages, which is the lane's own budget, and the
first lane stage behind the operand registers has -56 ps. The paths into the
operand registers have +235 ps or more, and those into the select registers
+71 ps. The two store macros are counted in ``ccp_view_store`` and have a
typical timing view only, so paths through them are estimates. At three
lanes the view is 41,304 cells, of which the scheduler has 18,490. The select
registers, the tag copies and the registered destinations of the bypass hold
268 flip-flops at two lanes. In this kit a data bit that loads with an enable
costs a flip-flop, its output inverter and an enable multiplexer, until clock
gating removes the multiplexer.

Verification
------------

``tests/unit/ccp_view_tb.sv`` sends four configurations and six batches with
new and reused vertices, degenerate, back-facing, rejected and clipped
triangles, negative and zero w', a NaN position, gaps in the broadcast and
``res_stop`` backpressure. It computes every header and vertex beat from the
arithmetic specification and checks them in order, together with the
credits, the number of beats after ``res_stop`` rises, ``busy`` and known
control outputs after reset. It runs in Verilator and in the project's
simulator (``tools/README.rst``) at two and three lanes.

In release 1.1 the bench takes CW into its decision and sends eight more
configurations, each followed at once by a batch without waiting for the
view to drain. Four batches of a 4 by 5 grid with some quads flipped, so
that each holds both windings, run with CULL at 0x19 (CW, BACK and REJECT),
0x12 (CW and FRONT), 0x10 (CW alone) and 0x01 (BACK alone). Four batches of
a 4 by 4 grid repeat these settings under a matrix that gives ``x'`` = -0 for
every position, so that every determinant is +0, -0 or NaN and every
triangle must stay degenerate. Every header, the BACK flag included, is
compared exactly.
