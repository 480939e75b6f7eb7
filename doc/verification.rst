Verification
============

The top-level testbench ``ccp_top_tb`` drives ``ccp_top`` at its ports and
checks every output beat, bit for bit, against a reference model of its own.
It is written from :doc:`interface` and :doc:`arithmetic` alone and never
looks inside the design, so the four views are tested where they stand, as
``dut.u_view0`` to ``dut.u_view3``. The same runs serve the RTL, the
synthesized netlist and the routed netlist.

Reference models
----------------

Two models implement the same specification and are checked against each
other.

========================  ======================================================
file                      contents
========================  ======================================================
``model/fp32.py``         FMA, product, negation, ordered comparisons and guard
                          scaling on 32-bit integer words, exact with Python
                          integers
``model/ccp_model.py``    the pipe at transaction level: registers and commits,
                          batches, index checks, discards, primitive IDs,
                          transform, outcodes, determinant, cull decision and
                          output beats
``model/gen_cases.py``    writes the case files of ``tests/cases/`` with the
                          output that ``ccp_model.py`` expects for each
``tb/ccp_tb_fp32.sv``     the FMA and comparisons in SystemVerilog, with 160-bit
                          integer arithmetic
``tb/ccp_tb_model.sv``    transform, determinant, outcodes, cull decision and
                          header of one triangle in one view
``tb/ccp_tb_env.sv``      the bench's state, batch table, register model, link
                          queues, stimulus generators and case file player
``tb/ccp_top_tb.sv``      clocks, resets, link drivers, AHB master, output
                          monitor and the runs
========================  ======================================================

Every run first evaluates the bench's FMA on the 4,096 vectors of
``tests/cases/fma_vectors.hex`` (special values, denormals, overflow, flush
to zero, exact and near cancellation, random words) and fails on the first
difference from ``fp32.py``. A run that plays a case file first computes the
whole case with the bench's model and compares every beat and the discard
count with the file's ``.expected.hex``. The design is then judged only
against the bench's model.

The bench's FMA aligns both terms in one 160-bit integer. A term more than
``2**100`` below the other is replaced by a single bit of its own sign at
that distance, which leaves the rounded result unchanged.

Link timing and protocol
------------------------

Every input of the design changes 100 ps after the rising edge of its clock,
and every output is sampled at the falling edge, so no register of the
design, behind a clock gate or not, can see an input change at the edge that
the bench drives it on. ``clk`` takes ``+period_ns`` (1.111 ns when it is
not given, 1.000 ns in the sign-off runs of release 2.0) and ``hclk`` runs
at 2.5 ns with an adjustable phase. Because the edges of the two clocks
repeat every 5 ns at 1.000 ns, ``make bench-offset-period`` runs the twelve
runs again at 0.997 ns, where the AHB crossings meet every phase.

The drivers keep a valid signal and its data unchanged until the transfer.
The monitor fails a run on any of these:

* a beat that differs from the model in data or ``out_last``, or that
  arrives when the model expects none,
* ``out_valid`` falling, or ``out_data`` changing, before the beat is taken,
* ``pos_ready``, ``idx_ready`` or ``out_valid`` not 0 from the fourth
  ``clk`` edge after ``rst_n`` falls to the third edge after it rises,
* an AHB ERROR response without its first cycle, ``hresp`` unknown on an
  OKAY, or an IDLE or BUSY transfer without a zero-wait OKAY,
* STATUS.TAG_ERROR set, or a reserved STATUS bit set, on any read,
* an expected beat still missing after the run's time limit.

The specification gives the release latency of the core reset but not its
assertion latency. The bench allows four edges, as for the release.

Configuration rule
------------------

The bench writes a commit only after the first index of every batch that it
has queued has been taken, and it offers the first index of the next batch
only after the commit's OKAY response. The interface then fixes the batch
that first uses the new values, so the model takes the configuration of a
batch from the last commit answered with OKAY before its first index is
offered. Staging writes update the model only on OKAY.

After an AHB reset that cut a commit write short, the bench keeps a batch
open, reads STATUS.COMMIT_PENDING and takes the commit as landed when it is
1. After one that cut a staging write short, it reads the register back and
accepts the old or the new value, never a third.

Case files
----------

``python3 model/gen_cases.py`` writes the case files. Each is a list of
32-bit hexadecimal words after a first line that names the generator, and
holds a sequence of operations:

=========  =====  ==============================================================
operation  code   words that follow
=========  =====  ==============================================================
END        0      none
CONFIG     1      72 words, 18 for each view in the order of the register map,
                  written to the staging registers and committed
BATCH      2      flags (bit 0: the 128th position closes the batch, no
                  ``pos_last``), position count, four words (x, y, z, w) for
                  each position, index count, the indices
IDLE       3      cycles to wait after every expected beat has left
HOLD       4      cycles of ``out_ready`` held low, starting at once
=========  =====  ==============================================================

``NAME.expected.hex`` holds the beat count, the discard count and then each
beat as ``out_last`` and four data words, bits 31:0 first. ``fma_vectors.hex``
holds the vector count and then ``a``, ``b``, ``c`` and the result.

==============  =========  ======  ========  ============  ==============
case            triangles  beats   discards  new vertices  views keeping
                                             per triangle  a triangle
==============  =========  ======  ========  ============  ==============
``workload``    2,048      15,864  0         0.50          1.94
``all_views``   420        6,720   0         0.61          4.00
``order``       537        6,364   0         0.24          2.96
``slot_reuse``  18         288     0         2.00          4.00
``errors``      52         624     11        1.81          3.00
``isolated``    18         144     0         2.00          2.00
``winding``     424        4,276   0         0.52          2.52
``infinite``    792        7,280   0         3.00          2.30
==============  =========  ======  ========  ============  ==============

The workload is eight tori of 16 by 8 vertices, one 128-position batch each,
seen by the headset's four views: two eyes 0.064 units apart at a zoom of 1.5 and
their foveal insets at a zoom of 4. Every view culls back faces, trivially
rejected and degenerate triangles. Each torus is closed, so about half of its
triangles face away from a view, and the insets reject those outside their
narrower frustum. Its triangles come ring by ring, so a triangle brings
exactly half a new vertex on average.

The winding case exists in release 1.1 only. Its first four batches are one
closed torus of 8 rings and 6 sides (96 triangles), so that every batch
holds both windings in every view. Before each batch a commit rotates four
CULL settings over the views: CW, CW with BACK, CW with FRONT and REJECT,
and BACK with DEGENERATE. Each view therefore meets each setting once,
rejected triangles under CW included. In the last four batches every view's
matrix gives ``x'`` = -0, so the determinants of their 10 triangles are +0,
-0 or NaN, and the settings CW with BACK, CW with FRONT, BACK and FRONT
rotate in the same way. These 40 triangles must be kept as degenerate in
every view, and none may carry the BACK flag.

The infinite case was added in release 2.2 and is described there.

Runs
----

A run is selected by ``+test=NAME``, and ``random`` also takes
``+seed=N``. Each run ends with its last line ``BENCH PASS`` or
``BENCH FAIL``, and a watchdog fails it after 3 ms of simulated time. At its
end every run waits for all expected beats, waits 64 cycles and reads STATUS,
which must show BUSY and COMMIT_PENDING at 0 and DISCARDS equal to the
model's count. A run that checked no beat fails.

.. list-table::
   :header-rows: 1
   :widths: 14 58 14 14

   * - run
     - what it checks
     - findings
     - figures
   * - ``workload``
     - The workload case with ``out_ready`` high and no gaps on the input
       links, then 3 us with no batch in flight. Fails when
       ``cycles_per_triangle`` is above its goal, or when the cycle count
       differs from ``workload.cycles.hex`` (Mutants).
     - R7
     - ``cycles_per_triangle``, ``busy_start_ns``, ``busy_end_ns``,
       ``idle_start_ns``, ``idle_end_ns``, ``cycles``
   * - ``all_views``
     - Flat grids, front-facing and inside every view's frustum, so that all
       four views keep every triangle. Fails when
       ``all_views_cycles_per_triangle`` is above its goal, or when the
       cycle count differs from ``all_views.cycles.hex``. In release 1.1
       the run then plays the winding case outside the rate figures and
       checks 10,996 beats in all.
     - R7, W2
     - ``all_views_cycles_per_triangle``, ``all_views_cycles``
   * - ``backpressure``
     - Six random batches with 30% valid gaps on both input links and
       ``out_ready`` low in random runs of up to 24 cycles and of 200 cycles,
       an extra 200-cycle stop in mid-traffic, then a batch of 120 triangles
       behind 400 cycles of ``out_ready`` low.
     -
     -
   * - ``commit``
     - A commit at idle right after reset, then a batch. A commit written
       with a batch held open and ``out_ready`` low for 300 cycles: STATUS
       shows BUSY and COMMIT_PENDING, staging and CTRL writes get ERROR and
       change nothing. A commit at idle while a closed batch waits for its
       first index. Four commits that flip CULL (back faces culled or kept)
       and GUARD between batches whose boundary triangles are back-facing,
       have a vertex at x = 3w and are written while the earlier batch is
       held open. In release 1.1 the refused CULL write sets CW, and four
       more commits in the same way flip CW alone, with back faces culled
       in views 0 and 2 and front faces in views 1 and 3, and with views 0
       and 1 on the other winding from views 2 and 3.
     - R2, R3, R9, R10, W1, W2
     -
   * - ``core_reset``
     - A core reset in the middle of a four-beat group, with reads and
       writes on the bus across it, every access started 30 ns or more into
       the reset answered with ERROR. After the release a position, an index,
       an output header and an AHB write are offered at once, and the write
       must be answered with OKAY within 40 ns. A reset at a random point
       under backpressure, then four resets asserted and released at
       different phases of ``clk``. Then 72 staging writes, each cut by a
       core reset of about two ``clk`` cycles that is asserted 0.2 ns to
       26.5 ns after the write starts, in steps of 0.37 ns. Whatever the
       response, the word must then read 0, because the write either took
       effect before the reset, which cleared it, or had no effect. Then a
       new configuration. After every reset the model starts from cleared
       registers and primitive ID 0. In release 1.1 the configuration ahead
       of the reset under backpressure sets CW, and after that reset CULL
       must read 0 in every view.
     - R11, S4
     - ``core_reset_position_cycles``, ``core_reset_index_cycles``
   * - ``ahb_reset``
     - An AHB reset alone in mid-traffic. AHB resets one to six ``hclk``
       cycles after a staging write starts, at six phases of ``hclk`` against ``clk``, each
       followed by a write and read-back in the first cycle after
       ``hresetn`` rises. AHB resets during a commit's configuration beats,
       checked by the next batch. AHB resets one to five cycles after a commit
       write starts while a batch is held open, resolved by STATUS.
     - R4, R8, S1
     -
   * - ``errors``
     - ERROR on byte, halfword and doubleword transfers, unused addresses
       reading 0, unused CULL and GUARD bits, IDLE, BUSY and SEQ transfers.
       In release 1.1 CULL is written with 0xFFFFFFFF, 0xFFFFFFE0 and 0x15
       in views 0 and 2 and with their complements in views 1 and 3, and
       all four views are read back after each write, so bit 4 must hold CW
       and bits 31:5 must read 0. Then the errors case: indices at or above
       the count and with bits above 6 set, incomplete last triangles, batches with no valid
       triangle followed by normal batches and a commit, a one-position
       batch, a 128-position batch closed by count followed by the batch
       its 129th position opens, NaN, infinite and denormal positions and
       matrix words, repeated and collinear vertices, and GUARD 15 on a
       w of ``2**120``. Last come signed zeros against a negative ``w'``,
       with CULL.REJECT on in every view and then off. In each of these
       triangles one coordinate alone decides the trivial reject or the CLIP
       flag. It is ``x'`` or ``y'`` at +0 or -0, or ``z'`` at +0, with
       ``w'`` = -1, or a vertex (+0, +0, +0, -0) whose guard value ``g*w'``
       is -0. From release 2.2 the run ends with the infinite case.
     - R5, S3
     -
   * - ``slot_reuse``
     - Batches A (4 positions, ending with a triangle that uses vertex 3),
       B (one triangle) and C (refilling A's slot), once with ``out_ready``
       high and once behind 200 cycles of ``out_ready`` low. Then a
       one-triangle batch after 20 idle cycles and two more batches, each
       after 20 idle cycles. Then the ``isolated`` case (Mutants).
     - R1, R2
     -
   * - ``order``
     - Batches of 16, 40 and 72 positions in which every triangle with a new
       vertex is followed by two to five triangles of reused vertices, with
       different cull settings in each view, so that the view masks vary.
     - R6
     -
   * - ``random``
     - Fourteen batches of 1 to 128 positions and 1 to 90 triangles (some of
       128 closed by count), random out-of-range indices and incomplete
       tails, random configurations committed between batches, random gaps
       and backpressure, STATUS reads and idle periods. Seeds 1, 2 and 3.
       In release 1.1 every random configuration, here and in ``commit``
       and ``ahb_reset``, also draws CW, and bits 3:0 take the values that
       release 1.0 draws.
     - R5, R10
     -

Figures
-------

``cycles_per_triangle`` is measured in steady state from the output headers.
With ``P`` primitives broadcast in the run, the bench takes the first header
of the first primitive whose ID is at least ``P/8``, and the first of the
first primitive whose ID is at least ``7P/8``. The figure is the number of
``clk`` cycles between the two headers divided by the difference of their
IDs, which leaves out the filling and draining of the pipe.
``all_views_cycles_per_triangle`` is measured the same way in the
``all_views`` run, where the output link carries 16 beats for every
primitive. A run whose rate is above the goal in the table below prints the
figure and then fails.

The busy window of the workload runs from the first index transfer
(``busy_start_ns``) to the last beat (``busy_end_ns``). The idle window
starts 200 cycles after the last beat, which lets the H-tree gate close, and
lasts 3 us with no batch in flight. ``cycles`` is the number of ``clk``
cycles from the first index to the last beat.

Measured on the RTL, with Verilator 5.046:

=====================================  ==========  ======
figure                                 measured    goal
=====================================  ==========  ======
``cycles_per_triangle``                8.74        9.0
``all_views_cycles_per_triangle``      16.00       16.0
``cycles`` (workload)                  17,960
``all_views_cycles``                   6,842
``core_reset_position_cycles``         6
``core_reset_index_cycles``            9
twelve runs, wall time                 about 5 s   40 s
=====================================  ==========  ======

Running
-------

The sign-off command builds the bench with Verilator and runs the plusargs
listed in ``designs/ccp_top.json``. ``make bench`` runs the same list in the
simulator in four states, ``make bench-random-start`` runs it from random
register states in ``ccp_top`` and ``make bench-run RUN='+test=commit'``
runs one (:file:`tools/README.rst` gives the commands). The case files are
written again by ``python3 model/gen_cases.py``, the cycle counts by
``python3 tests/cases/gen_cycles.py`` and the isolated case by
``python3 tests/cases/gen_isolated.py``. Each must be run again and its
output committed with any change to the cases or the models.

In release 1.1 the bench reads the case files, the cycle counts and the FMA
vectors from the folder given by ``+cases=DIR/`` (``tests/cases/`` when it is
not given). The bench of release 1.0 reads ``tests/cases/`` directly. ``make
eco-source`` appends ``+cases=`` with the patched copy's folder to every run
of its design descriptions, so the sign-off reports name the runs of the
ECO with it (``test=workload,cases=...``). A patched bench run from the
project root without ``+cases=`` reads the case files of release 1.0, which
lack the winding case, and ``all_views`` then fails.

Mutants
-------

The sign-off command's mutant check runs the twelve runs of the bench, and
the runs of every extra bench that the sign-off configuration lists, against
each drawn mutant, at both levels. Four parts of the bench answer survivors
of earlier draws.

The rate runs compare their cycle counts with a cycle model.
``tests/cases/gen_cycles.py`` runs the four views of ``model/sched_model.py``
on the triangles of a case file, with the decisions of ``model/ccp_model.py``,
behind one issue stage that sends a beat only when every view holds a
credit, and feeds their result beats to a register-level model of the merge,
whose ``res_stop`` stops a view. It writes ``NAME.cycles.hex`` for the
``workload`` and ``all_views`` cases, and the run fails unless its beat
count, its ``cycles``, and the cycles and primitive IDs between the two
headers of its rate equal the model's. The model takes these latencies:

======================================================  ======
step                                                    cycles
======================================================  ======
first index taken to the first beat issued              4
beat issued to the head of every view's queue           7
queue entry freed to a beat issued against its credit   2
``res_stop`` of the merge to a view that stops          2
======================================================  ======

With them the model gives every result beat of every view and every output
beat of both cases at the cycle of the RTL, 17,960 and 6,842 cycles from the
first index to the last beat. It has no batch slot release, which neither
case waits for.

The ``slot_reuse`` run also plays ``tests/cases/isolated.hex``, written by
``tests/cases/gen_isolated.py``. Each of its batches follows an idle pipe.
A triangle whose third vertex lies far behind the views is the last to read
the vertex store, and the next batch's triangle then starts in the compute
slot that it left, slot 0 for a batch of one triangle and slot 1 for the
second of two identical triangles. In every view the sign of the later
determinant changes if its products ``p0`` and ``p1`` take the earlier third
vertex, so a slot that counts a vertex as read before its own read arrives
changes a header.

The H-tree gate is not visible at the ports, and the sign-off's design check
does not let the bench reach inside the design, so its check runs in an
extra bench. ``tb/ccp_tb_probe.sv`` binds a probe into every
``fakeram_256x64`` and counts the rising edges at the clock pin of each
view's ``u_store_xy`` macro, whose path holds ``u_view<v>`` in the RTL, in
both netlists and in a flattened design. The extra bench is ``ccp_top_tb``
with this file, run as ``+test=workload +probes``. After the workload it
requires, from :doc:`top` ("H-tree gate"), that no view clock rises later
than 6 edges after the last beat: the last demand ends by that edge, the
enable register takes it an edge later and falls after 4 cycles without
demand, and the gate still passes the edge at which the enable falls. The
idle window must therefore hold no view clock edge. It then sends a batch
of 16 triangles and requires every view clock to rise at every edge from the
second after the batch's first position, when the position skid has held
the enable on for a cycle, to the batch's first beat. On the RTL every view
clock stops 86 cycles before the last beat, while the merge still empties
its FIFOs. The check fails on the mutant that holds ``htree_on`` at 1 (2,899
edges after the last beat) and on a copy of the RTL whose enable follows the
demand a cycle late (an edge missed 2 edges after the first position).

The same file binds ``ccp_tb_transform_order`` into every
``ccp_view_sched``. It fails a run in which a row of transform slot 0
finishes after its three other rows, or slot 0 is written before its own
four rows have finished, and it counts the slot 0 transforms during which
slot 1 finished a row first. It exists where the scheduler does, in the RTL,
and ``make unit-clocks`` requires it in all four views. In the workload it
saw 2,090 transforms of slot 0, 1,339 of them with a row finished first by
slot 1, and no failure. It fails on a copy of the RTL in which row 3 of
slot 0 waits one cycle longer between its operations.

Measured with ``signoff run CONFIG --only mutants``, for release 1.0 on the
RTL of d93c647 and for release 1.1 (``ccp_top_eco``, ``ccp_view_eco``) on the
patched RTL of commit 537fc4c, each with its own bench. The rows marked
extra bench also run the extra bench of the clock probes:

==========================  ====================  =====  =====================  =====
level                       over all modules      bar    in control logic       bar
==========================  ====================  =====  =====================  =====
ccp_top, bench              27 of 30              26     20 of 20               14
ccp_top, extra bench        28 of 30              26     20 of 20               14
ccp_view                    30 of 30              26     19 of 20               14
ccp_top_eco, bench          27 of 30              26     20 of 20               14
ccp_top_eco, extra bench    28 of 30              26     20 of 20               14
ccp_view_eco                30 of 30              26     19 of 20               14
ccp_top, 1.2, extra bench   28 of 30              26     19 of 20               14
ccp_view, 1.2               30 of 30              26     19 of 20               14
==========================  ====================  =====  =====================  =====

The rows marked 1.2 are those of the whole sign-off runs of release 1.2
(commit 43338a2). Release 1.2's draw at the top has a new control survivor,
bit 0 of ``branch_idle_count`` stuck at 1 in ``ccp_clock_reset``. It only
keeps the branch gates open, which changes power and no output, and the
locked bench does not watch the gates' clocks. The gating testbench kills
it (``count_bit0_stuck_1`` in ``make gating-mutants``), but that bench
probes the gates inside the design and cannot run in the sign-off's mutants
check, which builds the benches on the flattened RTL.

The survivors of release 1.1 are the three of release 1.0 that are answered
below as equivalent: the transform-done compare and the CULL address compare
in ``ccp_top``, and ``view_idle`` in ``ccp_view``. In release 1.1 the CULL
address compare selects the register that holds CW, and its answer is
unchanged.

The survivors of the earlier draws and their answers:

.. list-table::
   :header-rows: 1
   :widths: 28 24 48

   * - place
     - change
     - answer
   * - ``htree_on`` in ``rtl/ccp_clock_reset.sv`` (``ccp_top``)
     - stuck at 1
     - Caught by the extra bench's ``+test=workload +probes``: the view
       clocks still run in the idle window.
   * - step counter of a transform row in ``rtl/ccp_view_sched.sv``
       (``ccp_top`` and ``ccp_view``)
     - bit 2 stuck at 1 at the adder input, or inverted at the register
     - Caught by ``workload``: 18,178 and 18,182 cycles against the cycle
       model's 17,960, at 8.86 cycles per triangle, within the goal.
   * - present bits of compute slot 1 in ``rtl/ccp_view_sched.sv``
       (``ccp_view``)
     - ``next_cull`` stuck at 1, so that the tag of the last vertex read
       marks a vertex as read
     - Caught by ``slot_reuse`` through the isolated case.
   * - transform-done compare in ``rtl/ccp_view_sched.sv`` (``ccp_top``)
     - slot bit of the result tag stuck at 0 in a compare of slot 0
     - Equivalent in effect. Slot 0 then also counts a row as done when
       slot 1 finishes that row, which happens in most transforms of
       slot 0. Slot 0 writes its transform only once all four rows are
       counted, and its rows 2 and 3 always finish together and last
       (:doc:`view`, "Issue"), so every row has its own result by then.
       ``ccp_tb_transform_order`` shows this order in every run.
   * - CULL address compare in ``rtl/ccp_view_cfg.sv`` (``ccp_top``)
     - address bit 2 stuck at 0
     - Equivalent. Only word address 20 would differ. A commit sends words
       0 to 17 in order (:doc:`interface`, "Broadcast beats"), and the
       sequencer's address is loaded with 0 and counts only up to 17, so no
       configuration beat carries 20.
   * - ``view_idle`` in ``rtl/ccp_view_sched.sv`` (``ccp_view``)
     - ``transform_busy == '0`` stuck at 1
     - Equivalent. A configuration beat then waits for an empty window
       alone. It never arrives inside a triangle (:doc:`interface`,
       "Broadcast beats"), and a busy transform slot belongs to a triangle
       whose window entry stays until its header has left, after the
       slot's store write, so the window is never empty while a slot is
       busy and a configuration beat is at the queue head.

The view's score depends on the draw. With seed 2 in place of the configured
seed, the mutant check of ``ccp_view`` catches 24 of 30 mutants, below the
bar of 26, and 18 of 20 in the control logic. It does so at release 1.0
(``ccp_view.toml``) and at release 1.1 (``ccp_view_eco.toml``) alike, with
the same survivors, none of them in the CW logic, so this is a weakness of
the bench that release 1.0 already had. Seed 3 catches 29 of 30 at release
1.1, and the configured seed 30 of 30. The survivors of seed 2, which
remain unanswered, are these:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - place
     - change
   * - ``u_pick.own`` in ``rtl/ccp_view_sched_pick.sv``
     - in the tree of ``ready_count``, the term that pairs two single ready
       operations stuck at 0
   * - ``c_infinite`` of ``g_lane[0].u_fma`` in ``rtl/ccp_fma.sv``
     - ``in_c[13]`` stuck at 0 in the mantissa's zero test
   * - ``busy`` in ``rtl/ccp_view.sv``
     - stuck at 0
   * - ``transform_soon`` in ``rtl/ccp_view_sched.sv``
     - ``new_slot`` stuck at 1 in ``new_slot == slot[0]``
   * - ``partial_result`` in ``rtl/ccp_view_sched.sv``
     - bit 4 of a flight tag stuck at 0 in the partial-result tag compare
   * - ``compute_issued`` in ``rtl/ccp_view_sched.sv``
     - its reset term ``!rst_n`` stuck at 0
   * - ``read_valid`` in ``rtl/ccp_view_store.sv`` (control)
     - stuck at 0
   * - ``transform_next`` in ``rtl/ccp_view_sched.sv`` (control)
     - bit 2 of the register stuck at 1

Unit testbenches
----------------

The benches in ``tests/unit/`` test one unit or the view at its own ports.
Each ends with a line ``UNIT PASS`` or ``UNIT FAIL``, and its make target
fails unless the last line of the log, Verilator's closing report aside,
is the pass line. ``make unit-NAME`` runs a bench in the simulator and in
Verilator, and ``make units`` runs them all side by side, every one even
after a failure. ``make ci`` runs ``units`` as a step. The times are those
of each target alone on one thread, almost all of it Verilator's build, and
every run takes under a second in either simulator. ``make units`` with four
jobs took 94 s.

.. list-table::
   :header-rows: 1
   :widths: 24 16 46 14

   * - bench
     - make target
     - what it checks
     - time
   * - ``ccp_fma_tb.sv``
     - ``unit-fma``
     - The FMA lane on every vector of ``tests/cases/fma_vectors.txt``,
       with bubbles and two resets in the traffic.
     - 10 s
   * - ``ccp_top_ahb_tb.sv``
     - ``unit-ahb``
     - The AHB slave, the configuration registers and the sequencer: word
       and other sizes, commits with a batch open and closed, the 18 beats
       in order under stalls, AHB resets at many phases of both clocks and
       core resets in mid-transfer. In release 1.1 CULL keeps five bits. CW
       is written in views 1 and 3 with the unused bits set, a CULL write
       of CW refused while a commit is pending changes nothing, CW is
       flipped and read back in every view ahead of a commit whose beats are
       checked, and CULL reads 0 in every view after a core reset.
     - 20 s
   * - ``ccp_top_assembler_tb.sv``
     - ``unit-assembler``
     - The batch buffer, the assembler and the sequencer on 40 batches:
       every broadcast beat, discards, commits at random times, the H-tree
       enable closed now and then, and slot release only after every view
       has finished a batch.
     - 20 s
   * - ``ccp_top_merge_tb.sv``
     - ``unit-merge``
     - The merge on 600 primitives with every view mask, views at their own
       pace, ``res_stop``, random stalls of ``out_ready`` and a burst that
       must leave without a gap.
     - 10 s
   * - ``ccp_view_tb.sv``
     - ``unit-view``, ``unit-view3``
     - The view at two and three lanes against the arithmetic specification
       (:doc:`view`, "Verification"), in release 1.1 with CW in both
       windings and on zero and NaN determinants, and in release 2.2 on
       infinite and large finite ones.
     - 35 s each
   * - ``ccp_view_rate_tb.sv``
     - ``unit-rate``, ``unit-rate-model``
     - The view at two lanes on the cycle model's workload. The second
       target runs the cycle model with the decisions that the RTL made and
       requires the same count, 17,838 cycles.
     - 72 s
   * - ``tb/ccp_top_tb.sv`` with ``tb/ccp_tb_probe.sv``
     - ``unit-clocks``
     - The extra bench's run with ``+order``: the view clocks around the
       workload's idle window, and the transform order in all four views.
     - 52 s
   * - ``ccp_top_gating_tb.sv``
     - ``unit-gating``
     - The top's branch gates (release 1.2): every branch clock and the
       view clock edge by edge against the enables of :doc:`top`, "Branch
       gates"; a beat after idle with ready 0 for one cycle; a valid swept
       over the cycles around the closing edge; output held while the
       merge waits; AHB writes and reads and a STATUS read at idle; a
       commit at idle and the next batch with its configuration, every
       beat's word checked at the views; core resets at idle at several
       phases; back-to-back batches; ``scan_en`` with every enable low.
       13,292 output beats are checked against the reference model. It ends
       with ``UNIT PASS`` and then ``BENCH PASS``.
     - 29 s
   * - ``ccp_top_port_reset_tb.sv``
     - ``unit-port-reset``
     - ``pos_ready``, ``idx_ready``, ``out_valid`` and ``out_last`` read 0
       from the third ``clk`` edge after the fall of ``rst_n`` until one
       cycle after the core leaves reset. The core reset is asserted 33 times
       in traffic, at 11 phases of ``clk``, with both valids held and the
       output's first beat held, a last beat held or the output flowing. At
       least one of these edges must find a last beat held. It is asserted
       300 more times at idle, with the fall of ``rst_n`` swept in 100 ps
       steps after an AHB read, and 20 of these meet the read's wake of the
       branches.
     - 54 s
   * - ``ccp_top_reset_pair_tb.sv``
     - ``unit-reset-pair``
     - AHB writes around two close core resets: a first reset of 8 to 28
       ``clk`` cycles, a staging write or a CTRL.COMMIT write whose address
       phase comes 0 to 12 cycles after its release, and a second ``rst_n``
       pulse of 50 to 2,000 ps, falling 0 to 6 cycles after the address
       phase in 100 ps steps or later, up to 30 cycles after the first
       release. A quarter of the cases add a third pulse. Every write must
       end with OKAY or ERROR within 24 ``hclk`` cycles, ``hreadyout`` and
       ``hresp`` must never be unknown, and after the last reset the written
       register must read 0 and STATUS show no pending commit. A transfer
       whose address phase comes after the core has left reset must be
       performed, and a write read back after it must hold its value. The
       run fails if a class of case never occurs (write ended before the
       second fall with OKAY or with ERROR, in progress at it, started in
       the reset, a pulse with no ``clk`` edge, a third pulse, a commit in
       progress, a second fall soon after the first release and one well
       after it). 1,105 cases at 1.000 ns, 1,729 at 1.8 ns
       (``BENCH_PERIOD_NS=1.8``).
     - 70 s

The verdict of the targets was seen to fail on bad inputs: ``unit-fma`` in
both simulators on a vector file with one result changed, ``unit-clocks`` in
both on the copy of the RTL with the late enable and in the simulator on the
copy with the slow row, and ``unit-rate-model`` on a copy whose step counter
of slot 0 row 2 has bit 2 set at the adder input, which took 18,100 cycles.
The other targets were not run on a bad input in release 1.0.
``make gating-mutants`` runs 29 single mutants of the gating logic
(``tests/unit/gating_mutants.py``: wake terms, idle count and threshold,
reset of ``branch_on``, each gate's enable and test enable, the ready mask,
the staging gate's enable terms) through ``unit-gating`` in the simulator;
all 29 were killed at commit a90c952 in 6 s, among them bit 0 of
``branch_idle_count`` stuck at 1, which survives the sign-off's mutants
check (power only: the branches never sleep). The gating bench cannot run
in the sign-off's mutants check, which builds the benches on the RTL as
Yosys flattens it, where its probes of the gates' clocks do not exist. In release 1.1
``unit-view`` and ``unit-ahb`` were seen to fail on the broken variants of
the CW logic (Release 1.1). ``unit-port-reset`` was seen to fail in both
simulators on the RTL of release 3.0, whose ports were not masked with the
core reset (163 errors in 322 core resets: all 22 in traffic and 141 of the
300 at idle, every one of the 20 wakes among them). On commit e341858,
which masked ``out_valid`` but not ``out_last``, the ``out_last`` check
failed in both simulators with 14 errors, all in traffic.
``unit-reset-pair`` was seen to fail on the RTL of release 3.1, whose core
took an answer that the AHB slave had given to an earlier core reset as
the answer to a later one: at seed 1, 71 of 1,105 cases at 1.000 ns and
35 of 1,729 at 1.8 ns, each a write in progress at the second reset that
was performed after it, or a commit left pending. With the mark of the
open transfer ignored by the core (``command_stale`` from ``cut_request``
alone) it failed 206 of 1,105 cases, and with the mark cleared at the
first edge after the reset 110. Two mutants survive it. With
``transfer_open`` dropped when the slave raises its request, the request
carries the same information through a synchronizer of equal length. With
``cut_request`` held at 0, ``unit-ahb`` passes too: the request that it
refuses is taken before ``open_at_reset`` falls unless the two
synchronizers resolve a cycle apart, which no simulator here models.

Release 1.1
-----------

Release 1.1 adds CULL.CW (:doc:`interface`, "Configuration registers", and
:doc:`arithmetic`, "Determinant" and "Cull decision") to release 1.0 by an
ECO. The bench, the models and the case files of release 1.0 have no CW.
This section and every part of this document marked release 1.1 hold for
release 1.1 only. The sources of release 1.1 are those of release 1.0 with
four patches applied:

=====================  ==========================================================
patch                  changes
=====================  ==========================================================
``eco/rtl.patch``      CULL of five bits in ``ccp_cfg_regs``, ``ccp_view_cfg``
                       and ``ccp_view``, ``CULL_CW`` in ``ccp_pkg``, and in
                       ``ccp_view_cull`` the sign of the determinant XORed with
                       CW ahead of the front and back terms
``eco/model.patch``    CULL of five bits and the facing that CW selects in
                       ``model/ccp_model.py``, the winding case in
                       ``model/gen_cases.py``, CULL of five bits in
                       ``tests/cases/gen_cycles.py``
``eco/tb.patch``       ``+cases=DIR/``, one function for the bits that CULL and
                       GUARD keep, CULL of five bits in the configuration
                       helpers and the random configurations, CW in the bench's
                       cull decision, the new checks of ``all_views``,
                       ``commit``, ``core_reset`` and ``errors``
``eco/tests.patch``    ``winding.hex`` and ``winding.expected.hex``, CULL of
                       five bits in ``ccp_top_ahb_tb.sv``, the CW batches of
                       ``ccp_view_tb.sv``
=====================  ==========================================================

The patched generators write every case file, cycle count and isolated case
of release 1.0 byte for byte, so the two winding files are the only new
case files. The CW tests are placed inside the twelve runs of release 1.0,
because the sign-off allows no more than twelve, and the run lists of the
design descriptions are not patched.

``make eco-source`` copies ``rtl``, ``model``, ``tb``, ``tests``, ``models``
and ``designs`` to ``build/eco/src`` and applies the patches in name order
with ``patch -p1``, stopping at the first one that does not apply. It then
rewrites the copied design descriptions, so that their files, bench files,
bench data and model name the copy and every bench run carries
``+cases=build/eco/src/tests/cases/``. The copy is made again when a file of
these folders or a patch changes, and ``build/eco/src/applied`` holds the
checksum of every file in it. The other targets of the ECO start from it:

==========================  =====================================================
make target                 what it runs
==========================  =====================================================
``eco-units``               ``make units`` on the copy, built in
                            ``build/eco/unit``
``eco-cases-check``         the patched ``gen_cases.py`` into ``build/eco/cases``,
                            failing unless every file equals the copy's
                            ``tests/cases`` (13 files equal)
``eco-cases-patch``         ``eco/tests.patch`` written again from the patched
                            ``gen_cases.py``'s output against ``tests/cases``
``ci-eco-view``,            the sign-off checks ``lock``, ``design``, ``bench``
``ci-eco-top``              and ``mutants`` with ``signoff/ccp_view_eco.toml`` and
                            ``signoff/ccp_top_eco.toml``
``check-equivalence-eco``   the ECO's routed view against the patched RTL, as
                            ``check-equivalence-final`` does for release 1.0
``eco-checks``              the checks of the layout on the ECO's databases with
                            the patched RTL, bench and case files
==========================  =====================================================

In releases 1.1 and 2.2 ``make ci`` ran ``ci-eco-view``, ``ci-eco-top``,
``eco-units`` and ``eco-cases-check`` as steps. It runs none of them now,
and the ECO's targets stop at once while ``eco/`` holds no patch. The two
sign-off configurations of the ECO read
the copy's design descriptions and models and the ECO's netlists and
databases under ``build/eco``. They freeze the ports, pins, outline,
placement and clock tree of release 1.0's routed DEF at each level. The
top's extra bench runs the patched files with ``+cases=``.

Each case of the change is tested by the top-level bench and by a unit
bench:

.. list-table::
   :header-rows: 1
   :widths: 36 34 30

   * - case
     - top-level bench
     - unit bench
   * - both windings in one batch, in every view
     - ``all_views`` (winding case)
     - view
   * - CW with FRONT and with BACK culling, rejected triangles, determinants
       of +0, -0 and NaN (W3)
     - ``all_views`` (winding case)
     - view
   * - header flag BACK
     - every beat of every run compared
     - view
   * - CW changed by a commit between batches in traffic (W1, W2)
     - ``commit``, and the random configurations of ``commit``,
       ``ahb_reset`` and ``random``
     - view, AHB
   * - CW read back, bits 31:5 ignored, a write refused while a commit is
       pending (W4)
     - ``errors``, ``commit``
     - AHB
   * - CW cleared by a core reset
     - ``core_reset``
     - AHB

Measured on the patched RTL of commit 537fc4c, with release 1.0 on its
unchanged sources for comparison:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - check
     - release 1.0
     - release 1.1
   * - bench, ``signoff run CONFIG --only design,bench``
     - 12 of 12 pass, 35 s
     - 12 of 12 pass, 25 s
   * - bench in the simulator in four states
     -
     - 12 of 12 pass
   * - unit benches in both simulators, four jobs (``make units``,
       ``make eco-units``)
     - all pass, 95 s
     - all pass, 58 s
   * - line coverage, ``ccp_top``
     -
     - 99.871% (1,554 of 1,556)
   * - branch coverage, ``ccp_top``
     -
     - 99.831% (590 of 591)
   * - line coverage, ``ccp_view``
     -
     - 100% (856 of 856)
   * - branch coverage, ``ccp_view``
     -
     - 100% (276 of 276)
   * - mutant check time, ``ccp_top_eco``
     -
     - 8 min
   * - mutant check time, ``ccp_view_eco``
     -
     - 1 min 48 s

The coverage and the four-state runs of release 1.0 were not measured for
this comparison. The two lines that the top's bench does not reach are lines
324 and 325 of ``rtl/ccp_merge.sv``, and the branch is the one at line 324.
The figures of release 1.0 (Figures) are unchanged, with 17,960 cycles for
the workload at 8.74 cycles per triangle and 6,842 cycles for
``all_views``. With the winding case ``all_views`` takes 0.30 s instead of
0.15 s, and ``commit`` takes 0.31 s instead of 0.22 s. Every run of release
1.1 takes 0.07 s to 0.45 s. The mutant scores stand in the table of
Mutants.

No drawn mutant of either level changed the CW logic itself. The new tests
were therefore judged on copies of the patched RTL that were broken on
purpose, none of which was kept in ``eco/``. These runs failed on them:

.. list-table::
   :header-rows: 1
   :widths: 32 40 28

   * - broken variant
     - top-level runs that fail
     - unit benches
   * - the view ignores CW
     - ``all_views`` (at beat 6,720, the first of the winding case),
       ``commit``, ``ahb_reset``, ``random`` (seeds 1 to 3)
     - view fails (141 beats), AHB passes
   * - the staging CULL keeps four bits
     - ``errors`` (read of 0x040 expected 0x1F, got 0x0F), ``commit``,
       ``all_views``, ``ahb_reset``, ``random``
     - AHB fails
   * - the read-back drops bit 4, the beats carry it
     - ``errors``, ``commit``
     - AHB fails, view passes
   * - bit 5 of CULL reads as CW
     - ``errors`` (0x3F read), ``commit``
     - AHB fails
   * - the BACK flag ignores CW, the decision takes it
     - ``all_views``, ``commit``, ``ahb_reset``, ``random``
     - view fails (66 beats)
   * - a +0 determinant taken as back-facing under CW
     - ``all_views`` alone, in the zero part of the winding case
     - view fails (257 beats)
   * - the staging CW survives a core reset
     - ``core_reset`` alone (read of 0x040 gives 0x10)
     - AHB fails
   * - the view's CW lags one commit behind
     - ``all_views``, ``commit``, ``ahb_reset``, ``random``
     - view fails
   * - the lagging CW, with the bench's random configurations held at
       CW = 0
     - ``commit`` at batch 9, the first batch of its CW loop
     - not run

The last row shows that the CW loop of ``commit`` catches a lagging CW by
itself. The correct RTL passes with the same restriction.

Release 2.2
-----------

Release 2.2 takes a determinant of +inf or -inf as degenerate, neither
front- nor back-facing, for either value of CULL.CW (:doc:`arithmetic`,
"Determinant" and "Cull decision"). Such a triangle carries DEGENERATE at 1
and BACK at 0. CULL.BACK and CULL.FRONT no longer cull it, so a view culls
it only when CULL.DEGENERATE is 1, or when CULL.REJECT is 1 and the
triangle is trivially rejected. The release was made as a metal-only ECO on
release 2.1's layout (``runs/metal_eco.rst``). The rule is tested by the
top-level bench, the view's unit testbench and the case files, which carry
it in these files:

=================================  ==============================================
file                               changes
=================================  ==============================================
``model/fp32.py``,                 ``is_inf``, the infinite determinant as
``model/ccp_model.py``,            degenerate, and the infinite case
``model/gen_cases.py``
``rtl/ccp_view_cull.sv``           the exponent test of the determinant
``tb/ccp_tb_model.sv``,            the same rule in the bench's decision model,
``tb/ccp_top_tb.sv``               and the infinite case played in the
                                   ``errors`` run after the errors case
``tests/cases``                    ``infinite.hex``, ``infinite.expected.hex``
                                   and the new ``errors.expected.hex``, written
                                   by ``model/gen_cases.py``
``tests/unit/ccp_view_tb.sv``      the rule, eight batches of infinite
                                   determinants and four of large finite ones
=================================  ==============================================

The generators write every other case file, both cycle counts and the
isolated case byte for byte as release 2.1 has them, so the cycle counts
are unchanged (17,960 cycles for the workload and 6,842 for
``all_views``). Neither rate case holds an infinite determinant. The
errors case does: primitive 25, three copies of the vertex (2**120, 2**120,
-2**120, 2**120), has ``d`` = -inf because ``mul(w, y)`` overflows. In
release 2.1 it is back-facing, so view 0 (CULL.BACK) culls it and views 1
and 3 keep it with BACK. In release 2.2 view 0 and view 1 keep it with
DEGENERATE and view 3 (CULL.DEGENERATE) culls it, so its mask changes from
0xA to 0x3. The beat count stays at 624.

The infinite case
~~~~~~~~~~~~~~~~~

The case has three parts. Views 0 and 2 use the part's matrix, and views 1
and 3 the same matrix with the ``y'`` row negated, which negates every
``c`` and so every determinant. Before it writes the case, the generator
checks with ``model/fp32.py`` that every triangle gives its intended class
of ``d`` (+inf, -inf, NaN, +0, -0, positive or negative finite) in all four
views, and that it is trivially rejected either in all four views or in
none, as intended. No matrix of the case feeds ``z`` into ``x'``, ``y'`` or
``w'``, so a triangle moved to another depth keeps its ``d``.

===================  ==============================  ================================================
part                 matrix                          triangles (classes for views 0 and 2)
===================  ==============================  ================================================
overflow             identity                        42 with finite inputs: ``d`` = +-2**n for n =
                                                     0, 64, 96, 112, 120, 124, 126 and 127, whose
                                                     exponent fields differ from all ones in one bit;
                                                     +-1.5 and +-0.375; +-the largest number, also
                                                     with an addend below half an ulp; +-inf from the
                                                     tie above the largest number, which rounds to
                                                     even, and from an overflow in a product, in its
                                                     rounding, in the last sum and in ``c0``; a NaN
                                                     from infinities of opposite sign; +0, -0 and a
                                                     NaN position; five +inf or -inf from a product
                                                     overflow or the tie, trivially rejected by
                                                     ``x'``, ``y'``, ``z' < 0`` and ``z' > w'``
infinite word        M[0][0] = +inf                  13 with finite positions: six +inf or -inf, three
                                                     NaNs (mixed signs, ``x`` = 0, ``c2`` = 0), and
                                                     four +inf or -inf trivially rejected by ``y'``
                                                     and ``z'``
infinite position    identity with ``x`` added at    11: four +inf or -inf from ``x`` = +inf or -inf,
                     2**-8 into ``y'`` and ``z'``    two NaNs, two finite and one +0, and two +inf or
                     and subtracted from ``w'``      -inf trivially rejected by ``z'``, the infinite
                                                     vertex included
===================  ==============================  ================================================

Each part is played twelve times, under CULL settings that rotate over the
views in three groups of four, so that every view meets each setting once
in each part:

#. 0, CW, BACK with FRONT, and CW with BACK and FRONT
#. DEGENERATE, CW with DEGENERATE, BACK with DEGENERATE, and CW with FRONT
   and DEGENERATE
#. REJECT, CW with REJECT, BACK and FRONT with REJECT, and CW with REJECT
   and DEGENERATE

The three parts hold 66 triangles. 30 of them have an infinite ``d`` in
every view, and 11 of these are trivially rejected in every view. No other
triangle of the case is trivially rejected. The case covers the rule as
follows:

.. list-table::
   :header-rows: 1
   :widths: 48 52

   * - rule
     - triangles and settings that judge it
   * - DEGENERATE is 1 for +inf and -inf
     - every infinite ``d`` kept under the first group, and every one
       inside the frustum under the third
   * - BACK is 0 for +inf and -inf under either CW
     - -inf under 0 and +inf under CW, where release 2.1 sets BACK
   * - CULL.BACK and CULL.FRONT do not cull an infinite ``d``
     - BACK with FRONT, with and without CW, which cull every finite
       nonzero ``d``
   * - CULL.DEGENERATE culls an infinite ``d``
     - the second group, in which release 2.1 keeps every infinite ``d``
       under DEGENERATE alone and with CW
   * - CULL.REJECT culls a trivially rejected triangle whatever its ``d``
     - the 11 rejected infinite ``d`` under REJECT alone and with CW, and
       under BACK and FRONT with REJECT
   * - CULL.REJECT does not cull an infinite ``d`` that is not trivially
       rejected
     - the other 19 infinite ``d``, kept with DEGENERATE under the first
       three settings of the third group
   * - a finite ``d`` keeps its facing up to the largest number
     - the finite ``d`` of the overflow part, whose exponent fields lie one
       bit from all ones, under every setting
   * - zero and NaN determinants are unchanged
     - +0, -0 and the NaNs of all three parts

Only the third group sets REJECT. A decision model in which a degenerate
triangle escapes CULL.REJECT writes 7,808 beats for the case instead of
7,280, and the same beats as the correct model for the case without the
third group.

The view's unit testbench adds eight batches under a matrix that scales
``x`` by 2**64 and ``y`` by 2**61, with the eight settings of the first two
groups above. 88 of their 200 determinants are infinite, of both signs.
Four more batches, with nothing culled, scale ``y`` by 2**56, 2**48, 2**32
and 1, which gives finite determinants near 2**120, 2**112, 2**96 and
2**64.

Runs
~~~~

``make cases-check`` runs ``model/gen_cases.py`` into ``build/cases`` and
fails unless every file it writes equals the file of the same name in
``tests/cases``. It passes with 15 files equal, and it fails on a copy of
``tests/cases`` with one word of ``errors.expected.hex`` changed
(``errors.expected.hex differs from the generator's output``) or with
``infinite.hex`` removed. ``make ci`` runs it as a step. ``make
cull-mutants`` runs the hand mutants of ``checks/cull_mutants.py`` (below).

Measured on the sources of commit e63f397, with four threads:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - check
     - result
   * - ``make cases-check``
     - 15 case files equal the generator's output
   * - ``make units``, four jobs
     - every unit bench passed, 89 s
   * - ``make bench-offset-period``
     - 12 of 12 runs pass at 0.997 ns
   * - ``make ci-function-view``
     - lock, design, bench (15 of 15), coverage and mutants pass, 115 s
   * - ``make ci-function-top``
     - lock, design, bench (16 of 16), coverage and mutants pass, 8 min 27 s
   * - coverage, ``ccp_view``
     - lines 100% (859 of 859), branches 100% (278 of 278)
   * - coverage, ``ccp_top``
     - lines 99.873% (1,573 of 1,575), branches 99.833% (598 of 599)
   * - mutants, ``ccp_view``
     - 30 of 30 over all modules, 19 of 20 in control logic
   * - mutants, ``ccp_top``, bench and extra bench
     - 27 of 30 by the bench, 28 of 30 with the extra bench, 19 of 20 in
       control logic

The survivors are those of releases 1.1 and 1.2, answered in Mutants: the
transform-done compare, the CULL address compare and bit 0 of
``branch_idle_count`` at the top, and ``view_idle`` in the view. One drawn
mutant of the top lies in the changed line of the front term, which inverts
``!back_sign && !zero``, and ``order`` catches it. No other drawn mutant
lies in the changed logic, so the new tests were judged on hand mutants of
``ccp_view_cull`` and on release 2.1's decision, each through the view's
unit testbench and all twelve runs of the top-level bench in the simulator.
``make cull-mutants`` runs them, each on its own copy of ``rtl/``, and fails
when one survives:

.. list-table::
   :header-rows: 1
   :widths: 34 44 22

   * - mutant
     - top-level runs that fail
     - unit bench
   * - release 2.1's decision (the exponent test reduced to the NaN test)
     - ``errors`` (primitive 25 of the errors case), ``core_reset``,
       ``random`` seeds 2 and 3
     - fails
   * - one bit of the exponent test ignored, bits 0 and 1
     - ``errors`` (infinite case), ``random`` seed 3
     - fails
   * - one bit of the exponent test ignored, bits 2 to 6
     - ``errors`` (infinite case) alone
     - fails
   * - the exponent test reduced to bits 29:23, so that ``d`` in [1, 2)
       counts as infinite
     - all twelve
     - fails
   * - the exponent test limited to infinities, so that a NaN is no longer
       degenerate
     - nine runs, all but ``workload``, ``slot_reuse`` and ``order``
     - fails
   * - DEGENERATE and the keep term with release 2.1's zero or NaN
     - ``errors`` (errors case), ``core_reset``, ``random`` seeds 2 and 3
     - fails
   * - DEGENERATE and the keep term with zero alone
     - nine runs, all but ``workload``, ``slot_reuse`` and ``order``
     - fails
   * - the keep term alone with release 2.1's zero or NaN, the flag
       with the new term
     - ``errors`` (errors case), ``random`` seeds 2 and 3
     - fails
   * - BACK masked by release 2.1's NaN test
     - ``errors`` (errors case), ``core_reset``, ``random`` seed 3
     - fails
   * - BACK not masked by the exponent test
     - ``all_views``, ``commit``, ``core_reset``, ``errors``, ``random``
       seeds 1 to 3
     - fails
   * - the front term masked by release 2.1's NaN test
     - ``errors`` (infinite case) alone
     - fails
   * - the front term not masked by the exponent test
     - ``all_views``, ``errors``, ``random`` seeds 1 to 3
     - fails

All 17 were killed, 16 mutants and release 2.1's decision, in 1 min 53 s
at four jobs. Of the top-level runs only the infinite case kills the front
term masked by the NaN test, and the mutants that ignore one of bits 2 to 6
of the exponent test, whose finite neighbours of an infinity are 2**64 to
2**124. The random runs meet infinite determinants through their special
values. The script fails when the unchanged copy does not pass.

On release 2.1's decision the bench fails in the errors case at
primitive 25, before it reaches the infinite case::

    5703.500 ns ERROR test=errors: beat 316 (batch 25 prim 25 view 0 beat 0):
    expected 00000000000000000000008c00000019 last 0, got 00000000000000000000016900000019 last 0

With the errors case left out of a copy of the bench, the infinite case
fails by itself at its tie above the largest number, which release 2.1
takes as front-facing::

    4053.500 ns ERROR test=errors: beat 192 (batch 36 prim 24 view 0 beat 0):
    expected 0000000000000000000001bc00000018 last 0, got 00000000000000000000010c00000018 last 0

The unit testbench fails on release 2.1's view with 73 errors, the first
at result beat 1,279 (``98a`` for ``d8a``, DEGENERATE missing). Its driver
then holds back the next batch, whose slot waits for beats that never come,
and the bench ends at its cycle limit with 704 result beats missing.


Equivalence
-----------

Each netlist is compared with the RTL with ``scan_en`` held at 0 and the
scan outputs left out. Four checks cover the view, and the FMA lane is also
proved on its own:

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - check
     - netlist
     - compare points
   * - sign-off ``equiv``
     - routed view against the synthesized netlist
     - 131 outputs, 150 SRAM pins, and the next state, clock and reset of
       each of the 6,792 registers, register by register
   * - sign-off ``rtl``
     - routed view against the RTL
     - the same 20,657 points, register by register
   * - ``make ci-equivalence``
     - placed view against the RTL
     - 131 outputs and 150 SRAM pins, registers free
   * - ``make check-equivalence-final``
     - routed view against the RTL
     - 131 outputs and 150 SRAM pins, registers free
   * - ``make prove-fma``
     - ``ccp_fma`` synthesized alone by the view's synthesis script
     - 41 outputs, registers free

The three checks of the equivalence checker run with the synthesis hints,
which let it take each clock gate as the enable of its registers. Only its
exit code 0 passes.

==================================  ===================  ======  =========================
run                                 points proved        time    verdict
==================================  ===================  ======  =========================
sign-off ``equiv``, c7a128b         20,657 of 20,657     145 s   pass
sign-off ``rtl``, c7a128b           20,505 of 20,657     288 s   pass, 152 points on
                                                                 20,000 random cycles
``make check-equivalence-final``,   281 of 281           8 s     equivalent
2f21dd5
``make prove-fma``, 6bb5bce         41 of 41             2 s     equivalent
==================================  ===================  ======  =========================

The 152 points that the ``rtl`` check leaves to random cycles are the next
states of the product registers (``s1_product_low``, ``s1_product_middle``
and ``s1_product_high``) of ``g_lane[0].u_fma`` and ``g_lane[1].u_fma``,
paired with the RTL's. They remain unproven register by register. The lane
proof does not carry over to them, because synthesis builds each instance
of the kept ``ccp_fma`` against its own timing context, so the view holds
two variants that differ from each other and from the lane built alone,
and layout then swaps in the scan flip-flops and resizes cells. The routed
view's proof with registers free covers these registers wherever an output
or an SRAM pin observes them, and the ``equiv`` check pairs them with the
synthesized netlist. ``make prove-fma`` was seen to fail on a netlist with
one product register's D pin moved to another net.

Checks of the layout
--------------------

The sign-off command judges each level on its own. The checks below, in
``checks/``, cover what it does not measure across the levels. ``make
checks`` runs them all on the final databases of both levels and ends with
the number passed and failed. A check whose input is missing, whose report
lacks a section or whose run does not end fails. The results stand in the
README's table with their run and commit.

.. list-table::
   :header-rows: 1
   :widths: 18 22 36 24

   * - make target
     - script
     - what it measures
     - limit
   * - ``check-flat-timing``
     - ``flat_timing.tcl``
     - Setup and hold of the flat design (the top's netlist with the four
       views' netlists, each view's parasitics read by its instance path)
       at SS and FF in modes ``func`` and ``shift``, with 5% OCV, and hold
       on every path from the top into a view and from a view into the top.
       The worst slacks at the clock gates' enables are printed apart. In
       ``shift`` mode ``scan_en`` is left free, because the timer passes no
       clock edge through a gate whose test enable is held at 1, and every
       register clock pin must have a clock
     - no negative slack
   * - ``check-clocks``
     - ``clock_arrivals.tcl``
     - Arrival at the four taps at SS, insertion delay and core skew over
       the registers and SRAM clock pins of both levels, and that every
       register clock pin is reached by ``clk`` or ``hclk``
     - 20 ps, 600 ps, 100 ps
   * - ``check-cells``
     - ``cell_mix.tcl``
     - Hold-buffer area as a share of the standard-cell area, over both
       final DEFs with each view counted four times and for each level alone
       (release 2.0), and the shares of LVT and SLVT cells.
       The share of flops behind a clock gate of their own, per level and
       per unit, and that every register clock gate's test enable comes
       from ``scan_en`` through buffers and the H-tree gate's from
       ``test_mode``
     - under 10% for both and for each, SLVT at most 35%, every gate
   * - ``check-scan``
     - ``scan_shift.py``, ``scan_shift_tb.sv``
     - Traces every chain of the view and of the top (the views' 16 chains
       through the top's ports, the top's chains 16 to 19) in the final
       netlists, then shifts a random pattern through each in the
       simulator and compares what leaves the chain
     - every chain
   * - ``check-reset-x``
     - ``reset_x_tb.sv``
     - Four-state simulation of the RTL and of the final netlists from an
       unknown state: after both resets every control output must be 0 or
       1
     - no unknown output
   * - ``check-idle-power``
     - ``idle_power.tcl``
     - Power at TT of the final netlists with parasitics, from the
       workload's busy and idle windows recorded in a gate-level run,
       clock trees and the H-tree included
     - idle at most 15% of busy, idle at most 3.40 mW and busy at most
       59.3 mW (goals of release 2.0)
   * - ``check-equivalence-final``
     - ``tools/tools.mk``
     - The routed view's netlist against its RTL with the equivalence
       checker and the synthesis hints, ``scan_en`` at 0, at the 131
       outputs and 150 SRAM pins with registers free
     - equivalent
   * - ``floorplan-check``
     - ``floorplan_check.tcl``
     - Outline, macro places and pin sides, channels, layers, scan chains
       and the scan-enable tree of both placed levels
     - as planned
   * - ``check-spares``
     - ``spares.tcl``
     - The spare groups of each level in its final database: every group
       of the planned mix, fixed and compact, the spare area as a share of
       the standard-cell area, the farthest point of the rows from a group
       centre (exact along the lower edge, middle and upper edge of each
       row), every spare input on its group's tie cell and on no clock, the
       outputs open, and every spare gate, tie cell and tie net
       dont_touch, which only the database records
     - 2%, 25 um, every spare

The spare cells (``spare_g<n>_<kind>``, :doc:`floorplan`, section Spare
cells) are a class of their own in every check that counts flops, clock
pins or cells. ``check-scan`` and ``floorplan-check`` count the spare flops
beside the synchronizers' first stages, require each to be off the chains
with every input on a tie cell, and count the chains against the other scan
flops. ``check-clocks`` and ``check-flat-timing`` leave the spare flops' tied
clock pins out of the clocked registers and fail when a clock reaches one.
``check-cells`` counts the spares apart, gives each hold-buffer share without
them in the standard-cell area and with them, and fails when a spare is
named as a hold buffer. ``check-idle-power`` counts the spares' leakage in
every total and gives their share.

Each check was seen to fail on a bad input, and the runs that show it stay
in the Makefile:

=============================  ==================================================
make target                    bad inputs
=============================  ==================================================
``check-timing-bad-inputs``    a view SPEF with every tenth net left out, a top
                               netlist with one view's clock pin open, a DEF cut
                               after 1,000 components, a view DEF in which one
                               clock gate's enable and test enable are swapped
``check-scan-faults``          a scan enable tied low, a cut scan input, a
                               register with its reset removed in the netlist,
                               an RTL register forced to an unknown value
``check-idle-power-faults``    a missing window record, an idle record in which
                               a view's clock toggles
``check-cells``                ``HOLD_PREFIX='*'``, which counts every cell as a
                               hold buffer: the share over both levels and that
                               of each level fail (release 2.0)
``check-spares-bad-inputs``    copies of the view's database with a spare flop's
                               clock on a clock net, a spare input on VSS, a spare
                               gate without dont_touch, a spare cell moved 10 um
                               and a group removed
``check-spare-classes-``       a spare flop's clock on ``clk`` in the view's
``bad-inputs``                 netlist (``check-scan``, ``check-clocks``,
                               ``check-flat-timing``) and placed DEF
                               (``floorplan-check``), and a spare buffer named
                               as a hold buffer (``check-cells``)
``check-equivalence-final``    seen to fail on the first routed gated view, whose
                               SRAM clock pin had been hung behind a register
                               bank's gate (NOT-EQUIVALENT at
                               ``u_store.u_store_xy.u_macro.clk``)
=============================  ==================================================

Limits
------

* Credits and FIFO counts are not visible at the ports. The checks that R2
  asks for after each gate case are made through the traffic that follows,
  which stalls or loses beats if a credit or a beat was lost. The H-tree
  gate is checked by the extra bench run with probes (Mutants).
* The bench never offers a first index while a commit is on its way, so a
  commit that meets a first index in the core is not exercised. A design
  that takes the first index of a batch while a commit is pending at idle
  passes, because the configuration beats then leave first anyway.
* STATUS.TAG_ERROR is only checked to stay 0, and the DISCARDS counter is
  not driven to its saturation at 0xFFFF.
* The response to a write to STATUS is not judged, because the
  specification does not give it. STATUS must be unchanged by it.
* The reset of CW in a view (release 1.1) is not visible at the ports.
  After a core reset the view's matrix is zero, so every triangle is
  degenerate, neither front- nor back-facing, until the first commit, and
  CW changes nothing. The reset of the staging CW is checked by
  ``core_reset``.
* A guard value that overflows to an infinity cannot be told from one that
  becomes a NaN at the ports, because the CLIP flag is set by the depth
  planes whenever ``w'`` is negative.
* Random matrices are mostly projections with small random changes, and
  special values appear in about one random position in 60 and one random
  configuration in 10.
* The scan shift and four-state runs have no cell delays. They show that
  each chain shifts and that every control output is known after reset,
  not that shift meets timing, which the sign-off command's ``shift`` mode
  judges.
* The equivalence checks compare each level with ``scan_en`` at 0 and
  leave the scan outputs out. In the view's ``rtl`` check 152 of 20,657
  register-paired compare points, all in the FMA lanes' product registers,
  rest on 20,000 random cycles instead of a proof (Equivalence).
