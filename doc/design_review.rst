Design review
=============

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across the
boundaries and corners, the clock and power plans, and the design's own
hazards. Every finding below showed a failing case, and the plan was fixed.
No requirement was eased. A second reading of the plan and the requirements
added cases S1 to S4.

The runs named in the last column are those of the top-level testbench
(:doc:`verification`), the scheduler's cycle model, the floorplan script and
the sign-off command. The results are those of the testbench's twelve runs
on the RTL, the cycle model, the placed floorplan and the sign-off runs of
both levels, as listed in the README's table with their runs and commits.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 26 18 14

   * - ID
     - failing case
     - severity
     - fix
     - test or run
     - result
   * - R1
     - Batch A ends with a triangle that uses its last new vertex, batch B
       is one triangle, batch C refills A's slot. C's new vertex 0 is
       written to the views' stores before A's last triangle reads it for
       its result beats, so that triangle leaves with C's vertex while tags
       and masks still agree.
     - serious
     - A slot is released only when all four views have written the last
       result beat of the batch's last broadcast primitive. Views retire in
       order.
     - bench run ``slot_reuse``: that sequence with 4-vertex batches, with
       ``out_ready`` high and held low for 200 cycles
     - passes
   * - R2
     - The H-tree gate closes while beats, credits or results are in flight:
       a commit at idle after reset loses its beats and COMMIT_PENDING stays
       1, the third beat of a one-triangle batch is lost, or a FIFO writes
       one beat many times.
     - serious
     - Registered enable held on in reset and 4 cycles after, while a batch
       is open, a beat is held, a credit is out, a FIFO receives or a view
       is busy. It closes after 4 idle cycles, and a beat is issued only
       with the enable already on.
     - bench runs ``commit`` (commit at idle after reset) and ``slot_reuse``
       (one-triangle batch after 20 idle cycles, batches separated by idle)
     - passes
   * - R3
     - A commit that changes CULL reaches a view while triangles of the
       previous batch are still being culled, so a back-facing triangle of
       that batch is emitted.
     - serious
     - A view applies a configuration beat only after every earlier
       triangle has written its header.
     - bench run ``commit``: CULL and GUARD flipped between two batches
       whose boundary triangles are back-facing and outside the guard band
     - passes
   * - R4
     - An AHB reset in the middle of a commit clears staging registers in
       the ``hclk`` domain that the core reads unsynchronized, so the views
       get torn or metastable matrices.
     - serious
     - Staging registers, CTRL and STATUS are in the ``clk`` domain. Every
       AHB access crosses by a four-phase handshake with held address and
       data, so a word lands whole or not at all.
     - bench run ``ahb_reset``: reset in a staging write and in a commit's
       beats, then the next batch checked
     - passes
   * - R5
     - A batch whose last triangle is discarded never broadcasts
       ``idx_last``, so its slot is never freed and a pending commit never
       finds a batch boundary.
     - serious
     - The batch ends when ``idx_last`` is taken, whether its triangle is
       broadcast or discarded. With no broadcast primitive the slot is
       released at once.
     - bench run ``errors``: batches ending in an incomplete triangle, in an
       index out of range and with no valid triangle, then normal batches
       and a commit
     - passes
   * - R6
     - A triangle with a new vertex finishes after the next triangle of
       reused vertices, so a view's FIFO receives headers out of order and
       the merge emits them under the wrong ID.
     - serious
     - Each view retires in broadcast order through an in-order decision
       table. The merge compares the echoed tags with its own counter.
     - bench run ``order``, and the merge's tag assertion in every run
     - passes, no assertion fired
   * - R7
     - A 4,000-cell scheduler window holds about two triangles and gives
       about 17 cycles per triangle. The rule "nearest 26,000 cells" could
       pick one lane, which needs 17.
     - serious
     - ``LANES`` is 2 or 3. The scheduler holds about five determinants and
       two transforms, re-estimated at 10,000 cells.
     - the scheduler's cycle model, then ``FIGURE cycles_per_triangle`` of
       the bench run ``workload`` against 9.0
     - model 8.77 cycles, workload 8.74
   * - R8
     - An AHB write in the first cycle after ``hresetn`` rises is lost
       behind a reset synchronizer while HREADYOUT is high.
     - minor
     - ``hresetn`` is a synchronous input.
     - bench run ``ahb_reset``: write and read-back in the first cycle
       after each reset
     - passes
   * - R9
     - A staging write during a pending commit could hold the bus for a
       whole batch, or for ever while ``out_ready`` is low.
     - minor
     - Such a write receives an ERROR response and changes nothing.
     - bench run ``commit``: write during a pending commit with
       ``out_ready`` low
     - passes
   * - R10
     - Which batch first uses a commit depends on synchronizer timing.
     - minor
     - The interface states the rule: a commit applies at the first batch
       boundary after it reaches the core. For an exact batch, software
       commits while STATUS.BUSY is 0 or before the batch's first index.
     - bench run ``commit``: commits at idle and in mid-traffic
     - passes
   * - R11
     - A core reset in the middle of a four-beat group drops ``out_valid``
       mid-group.
     - minor
     - The interface states that the first beat after a core reset is a
       header.
     - bench run ``core_reset``: reset in mid-group, then framing checked
     - passes
   * - R12
     - 2 x 82 + 48 = 212 um and 2 x 122 + 12 = 256 um, and 82 and 48 are
       not multiples of the 0.27 um row.
     - minor
     - Sizes are snapped to rows and tracks, and the die is computed from
       them.
     - the floorplan script's report (:doc:`floorplan`)
     - 335 rows of 0.27 um, die 285.39 x 231.39 um
   * - R13
     - ``scan_en`` held by case analysis in both modes breaks the sign-off
       rule for inserted enables and skips hold repair on shift paths.
     - minor
     - ``scan_en`` is 0 in ``func`` and free in ``shift``.
     - ``signoff run --early`` at both levels, both modes
     - every judged check passes at both levels
   * - S1
     - An AHB reset while the core is taking a held write clears the held
       address and data, so the core writes zeros or mixed bits, possibly
       to another register, and the old acknowledge then ends the first
       transfer after the reset.
     - serious
     - The held address and data are not reset. After ``hresetn`` the slave
       waits until the synchronized acknowledge of the old handshake is low
       before it raises a new request.
     - bench run ``ahb_reset``: reset at several phases of a write, then a
       transfer in the first cycle after it
     - passes
   * - S2
     - The top's IR analysis would cover only its own cells and SRAMs, not
       the views' current, which its M8 and M9 straps carry.
     - serious
     - The top's drop analysis takes each view at its own full-load power
       (cells and 8 mW of SRAM) at the view's M5 pins.
     - the top's sign-off ``ir`` check, with the views' power listed in
       its report
     - each view counts with its own run's 23.99 mW. The top's drop is
       1.28%, within its 2% (``runs/top_power.rst``)
   * - S3
     - With a discarded triangle, primitive IDs could count every triangle
       or only broadcast ones, and the assembler and the merge could
       disagree.
     - serious
     - Discarded triangles take no ID. Both counters advance only for
       broadcast triangles.
     - bench run ``errors``: valid, invalid and valid triangles, IDs checked
     - passes
   * - S4
     - ``rst_n`` falling just before a ``clk`` edge reaches the synchronous
       resets of all registers untimed, so some clear a cycle late or go
       metastable.
     - serious
     - Two plain flip-flops follow the asynchronously cleared stages, and
       every core register is reset from their output.
     - bench run ``core_reset`` (reset at several phases), and the timed
       reset paths in the sign-off timing check
     - bench passes. The top's slack and crossings checks pass, once the
       test bypass of the reset was built from gates

Review of the signed-off design
-------------------------------

Once both levels had passed their whole sign-off runs (commits 20e61fb and
5d18bd1), the landed files, pictures and run records were read again as a
block owner reads them, with no flow run. Each finding below was a reason
for a change after the RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 26 18 14

   * - ID
     - failing case
     - severity
     - fix
     - test or run
     - result
   * - G1
     - In every cycle, at idle and at full load, every register bank that
       holds its value by an enable still toggles its clock pins and leaf
       buffers. The view has no clock gate, and the top's clock trees are
       32% of the idle power.
     - serious
     - Synthesis gates every enable that it can time, and the merge's
       result words and the configuration command and read words are gated
       in the RTL. Every register gate's test enable is ``scan_en``, joined
       by the scan step. The trees are built through the gates.
     - sign-off of both levels, ``make checks`` (gated share, gate enable
       timing, taps, skew, insertion delay, scan shift, four-state reset,
       idle power), ``runs/clock_gating.rst``
     - 89.4% of the design's flops behind a gate of their own. Idle power
       10.91% of full load (was 13.34%). Both levels pass
   * - G2
     - Four mutants survive at the top and three in the view's control
       logic, and the view's survivors are not listed.
     - serious
     - Better tests for each survivor, or a stated reason that it is
       equivalent. The design and the draw stay as they are.
     - sign-off ``mutants`` at both levels, with the bench's new cycle
       compare, the isolated case and the probe run (:doc:`verification`,
       "Mutants")
     - top 28 of 30 and 20 of 20, view 30 of 30 and 19 of 20. The CULL
       address and the view's ``view_idle`` survivors are equivalent, with
       the reasons stated
   * - G3
     - In the view's sign-off, the FMA lanes' product registers rest on
       random cycles, not a proof.
     - moderate
     - The lane alone is proved equal to its RTL (``make prove-fma``), and
       the routed view is proved equal to its RTL at its outputs and SRAM
       pins with registers free (``make check-equivalence-final``).
     - ``make prove-fma``, ``make check-equivalence-final``, sign-off
       ``rtl`` and ``equiv``
     - both proofs pass. The 152 register-paired points of the product
       registers stay on random cycles in ``rtl`` and are listed
   * - G4
     - ``signoff/pending`` lists the SRAM power of the limits as a miss,
       although the sign-off analyses with it bound the specified case
       from above.
     - minor
     - The row is taken out, and the specification's power section states
       the analysis (Liberty power plus 4.0 or 2.5 mW a macro).
     - sign-off ``power`` and ``ir`` at both levels
     - ``signoff/pending`` is empty. Drop 0.21% (view) and 1.79% (top)
   * - G5
     - The limits now hold outline goals (12,470 um2 for the view, 67,020
       um2 for the top), which the copies in ``signoff/`` lack, so the
       lock check fails.
     - moderate
     - Both limits files are copied unchanged. The outlines are derived
       again from the gated cell areas at 54% and 3:2.
     - sign-off ``lock`` and ``goals``
     - view 11,474 um2, top 62,979 um2
   * - G6
     - The AHB slave's unit bench has no make target, and no unit bench
       runs in CI.
     - minor
     - Every unit bench has a target with a pass or fail last line, and
       CI runs them.
     - ``make units`` in ``make ci``
     - nine targets pass in both simulators in about 75 s (:doc:`verification`,
       "Unit testbenches")
   * - G7
     - The changes above must be judged by a new sign-off of both levels.
     - serious
     - Each break fixed at its cause (``runs/clock_gating.rst``), then one
       ``make signoff`` from a clean checkout.
     - ``make signoff``, ``runs/release.rst``
     - see ``runs/release.rst``

Review of the CULL.CW change
----------------------------

The change that release 1.1 makes by ECO (CULL bit 4, CW, at both levels)
was read against the RTL of release 1.0 and the patch before any layout was
changed. The cases follow a CW change through a commit, the view's facing
logic and the header.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 26 18 14

   * - ID
     - failing case
     - severity
     - fix
     - test or run
     - result
   * - W1
     - A commit flips CW while a triangle of the earlier batch still has its
       determinant in the FMA pipeline. If the view took the new CW at once,
       that triangle would be decided, and its BACK flag written, with the
       other winding.
     - none
     - No change. A configuration beat leaves the view's queue only when the
       view is idle (no table entry and no transform in flight), as 1.0
       already needs for BACK and FRONT, so CW takes effect exactly at the
       batch boundary.
     - bench run ``commit`` with CW flipped between batches in traffic
     - see the README, "Release 1.1"
   * - W2
     - The header flag BACK must show the facing that the triangle's own
       configuration gives, also when CW changes before its header leaves.
     - none
     - No change. BACK is stored with the keep decision in the result
       unit's flags when the determinant is decided, and the configuration
       cannot change before every earlier header has left (W1).
     - bench runs ``all_views`` and ``commit``, header flags compared
     - see the README, "Release 1.1"
   * - W3
     - A determinant of -0, or a NaN with its sign bit set, under CW = 1
       must stay degenerate and neither front- nor back-facing.
     - none
     - No change. The sign is XORed with CW only ahead of the two terms
       that are already gated by the zero and NaN tests.
     - view unit bench, degenerate cases with CW at 1
     - see the README, "Release 1.1"
   * - W4
     - Software written for 1.0 that sets the unused bits of CULL (for
       example by writing 0xFFFFFFF0 with its flags) now sets CW and culls
       and flags the other winding. The AHB unit bench of 1.0 does exactly
       this and fails on the patched RTL.
     - minor
     - None in the design, because bit 4 is the specified field. The
       integration notes tell drivers to write CW explicitly, and the unit
       bench expects bit 4 to read back.
     - AHB unit bench, patched
     - see the README, "Release 1.1"

Review of the branch gates
--------------------------

The branch gates of release 1.2 (:doc:`top`, "Branch gates") were read in
the RTL before any layout was built, following each signal that crosses
between a gated branch and the free clock through the cases below. The
cases are run by the gating testbench (``tests/unit/ccp_top_gating_tb.sv``,
``make unit-gating``), outside the locked sign-off testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 26 18 14

   * - ID
     - failing case
     - severity
     - fix
     - test or run
     - result
   * - G1
     - A position or index beat arrives while the branches sleep. The
       units' ready registers hold 1, so without a mask the source would
       see a transfer that no unit takes.
     - major
     - ``pos_ready`` and ``idx_ready`` are the units' ready ANDed with
       ``branch_on``. The valid wakes the branches at the next edge, and
       the beat is taken one cycle later (wake-up latency).
     - gating testbench, beat after idle, ready low for exactly one cycle
     - see the README, "Release 1.2"
   * - G2
     - A beat arrives in the cycle in which the gates close. If the enable
       fell on the same edge that sees the valid, the unit would miss the
       beat.
     - none
     - No change. The enable is a register set by any valid in the cycle
       before, and the port's ready is 0 in every cycle in which it is 0.
     - gating testbench, valid swept over the cycles around the closing
       edge
     - see the README, "Release 1.2"
   * - G3
     - An AHB write or read at idle. The staging bank and the read words
       sleep, while the command registers, ``execute``, ``respond`` and
       ``acknowledge`` run on the free clock.
     - none
     - No change. The synchronized request wakes the branches at least one
       edge before the access is performed, so the write, the read words
       and the command select take their edges. The access costs no extra
       wait state.
     - gating testbench, write and read back at idle, STATUS read
     - see the README, "Release 1.2"
   * - G4
     - A commit at idle. ``commit`` is a one-cycle pulse from the free
       configuration registers into the gated sequencer.
     - major
     - The access term wakes the branches before the perform cycle in which
       the pulse is raised, so the sequencer takes it, and ``execute``
       clears on the same edge, so it is taken once.
     - gating testbench, CTRL written at idle, next batch with the new
       configuration
     - see the README, "Release 1.2"
   * - G5
     - A core reset at idle. The gated registers have synchronous resets,
       and ``branch_on`` takes the reset one edge late.
     - major
     - The gate enable is ``branch_on`` OR the active core reset, so every
       cycle of the reset reaches every gated register.
     - gating testbench, ``rst_n`` pulsed at idle at several phases;
       four-state reset check
     - see the README, "Release 1.2"
   * - G6
     - Results wait on ``out_ready`` after the views, slots and batches are
       idle. With the H-tree's demand alone the merge's clock stops with
       results inside, and the output link stalls.
     - major
     - ``merge_busy`` is a wake term of ``branch_on``. Found when the
       sign-off bench's ``backpressure`` run failed at beat 3773 without it.
     - bench run ``backpressure``; gating testbench
     - see the README, "Release 1.2"
   * - G7
     - A view's ``bc_credit`` or ``res_valid`` pulse while the assembler's
       or the merge's clock is stopped would be lost.
     - none
     - No change. Every H-tree demand also wakes the branches, so they run
       whenever the views run, and a view drives these pulses only while
       ``busy``. The RTL asserts ``htree_on`` implies ``branch_on``.
     - assertion ``branch_covers_htree`` in every bench run
     - see the README, "Release 1.2"
   * - G8
     - Back-to-back batches with no idle cycle must not close the gates or
       lose a cycle of throughput.
     - none
     - No change. A batch in flight is a wake term, so the enable stays 1.
     - gating testbench, back-to-back batches; bench figures 8.74 and
       16.00 cycles per triangle
     - see the README, "Release 1.2"
   * - G9
     - Scan shift with every gate's enable low. A gate that stayed closed
       would break the chains through its branch.
     - major
     - Every branch gate's test enable is ``scan_en``.
     - gating testbench, ``scan_en`` with the branches asleep; scan shift
       check on the final netlists
     - see the README, "Release 1.2"
   * - G10
     - The staging gate narrowed to accesses, pending commits and
       configuration beats, after the first layout of the gates drew 54 to
       55 mW at full load against 52.34 mW. Its branch, 2,218 registers
       behind 392 fine gates, was clocked through every batch, though its
       registers change only by an access, a beat or the core reset. Closed
       too early, the last configuration beat would lose its word select:
       the sequencer leaves its pending state on the edge that takes the
       last beat, and the word select is loaded in the cycle after it.
     - major
     - The staging gate's enable is the branch enable ANDed with an
       access, a pending commit, ``beat_next`` or the core reset.
       ``beat_next`` keeps it open for the last beat's word select.
     - gating testbench, edge by edge against this enable, every
       configuration beat's word at the views; seven mutants of the enable
       (``make gating-mutants``)
     - see the README, "Release 1.2"

Review of speed grade 2.0
-------------------------

The 2.0 speed grade (:doc:`specification`, "Speed grade 2.0") was read
by a reviewer new to the design, with the requirements, the specification
and the change: the constraints at 1.000 ns, the decision to keep the RTL,
the balance of the clock on the routed top and the outlines derived from
the new netlists. Row V0 is the decision itself. The results are those of
the 2.0 builds in ``runs/speed_grade.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 26 18 14

   * - ID
     - failing case
     - severity
     - fix
     - test or run
     - result
   * - V0
     - A fifth lane stage to split the lane paths that missed 1.000 ns on
       release 1.2's layout (stage 1, -76.8 ps). Every dependent operation
       then waits a cycle more, and the workload takes 18,865 cycles,
       9.18 a triangle, above the goal of 8.91 and the limit of 9, and
       unequal to the locked cycle files that the testbench compares.
     - serious
     - No stage. The RTL stays release 1.2's, and both levels are
       synthesized and laid out for 1.000 ns.
     - cycle model with lane latency 4 and 5; view and top built for
       1.000 ns; testbench at 1.000 ns
     - 8.74 cycles a triangle, 17,960 cycles; view +31.8 ps, top +52.0 ps
       at SS (build 5)
   * - V1
     - The routed balance edits the chain before the router's incremental
       window opens, so the router would not see the new net, and an
       unrouted net shows no DRC violation.
     - serious
     - The window opens before each edit, and the stage fails when a net
       of the change has no wire after detailed routing.
     - balance stage on builds 3 and 4, flat skew check on the routed top
     - 2 nets routed, 0 violations; skew 70.5 ps (build 3), 74.4 ps
       (build 5)
   * - V2
     - The balance adds a buffer while the centres are 13 ps apart, but a
       buffer is a step of 24 to 29 ps, so it can swing between adding
       and removing one and stop without a database.
     - major
     - A change is made only while the centres are more than 15 ps apart,
       half the longest step, so each change brings them nearer.
     - balance stage on builds 3 to 5
     - one buffer each, centres -38.8 to -11.9 ps (build 3) and -25.5 to
       +1.3 ps (build 5)
   * - V3
     - The balance moves the top's registers after the tree stage's hold
       repair. View-to-top paths lose hold, and the setup of top-to-view
       paths falls by the same step.
     - major
     - The routed hold repair runs after the balance, and flat timing is
       read on the final layouts of both levels in both modes.
     - ``make check-flat-timing``, ``make check-cells`` on build 5
     - view-to-top hold +35.8 ps at FF, setup +31.8 ps; top hold buffers
       9.96% of the top's area
   * - V4
     - The balance judges the views' range from the view's abstract run,
       whose clock pin has an ideal edge, where the flat design has the
       slew of the H-tree leg.
     - minor
     - None. The views' range lies inside the top's either way, so the skew
       is the top's own spread.
     - flat skew check against the balance stage's log
     - views 409.1 to 448.4 ps flat, 403.7 to 441.8 ps in the stage
       (build 5)
   * - V5
     - The outlines derived from the new netlists differ from release
       1.2's, so the LEF frames that the hand-off check holds the block to
       (release 1.1's) fail, and every pin moves.
     - serious
     - The outlines are derived from the 2.0 netlists as specified. The
       check holds the hand-off to the frames of release 2.0, and
       :doc:`integration` lists the differences for the chip team.
     - ``make check-handoff``
     - see the README, "Release 2.0"
   * - V6
     - On the wider die the bump writer's centring rule starts the array
       at the strap at 9.56 um with a ninth VDD column, so the committed
       array and the drop figures no longer hold.
     - major
     - The array keeps release 1.2's first VDD column, 20.36 um.
     - ``make bumps-check``, sign-off ``ir`` of the top
     - the committed array is written again unchanged
   * - V7
     - The documents and run records still give 1.111 ns, the fixed
       balance correction and the 1.2 outline.
     - minor
     - Documents and records updated for 2.0.
     - reading
     - see the README, "Release 2.0"
   * - V8
     - At 1.000 ns the edges of ``clk`` and ``hclk`` (2.5 ns) repeat every
       5 ns, so the AHB crossings of the testbench meet few phases.
     - minor
     - ``make bench-offset-period`` runs the twelve runs at 0.997 ns, in
       CI.
     - ``make bench-offset-period``
     - 12 of 12 pass
   * - V9
     - Found at sign-off, not in the review. From a random start the view's
       reset register can read 1 before any reset, so the queue's overflow
       assertion runs on a random queue state and stops the gate-level run
       of the final netlist (third random start of build 5).
     - major
     - The check waits for a first reset, as the merge's and the H-tree's
       checks do. The assertion is not synthesized.
     - sign-off ``gatesim`` of the top
     - 24 of 24 runs pass; netlists unchanged
   * - V10
     - Found at the hand-off, not in the review. The buffer of
       ``pos_valid`` stood 29 um inside the top behind a repair buffer, and
       the top's SS model gave the pin's setup time 5.2 ps short of flat
       timing, beyond the read-back's 5 ps.
     - major
     - The buffers of the west and east inputs are taken back to the row
       beside their pins after placement and its repairs.
     - ``make check-handoff``
     - every compared port within 1.0 ps

Review of the spare cells and the metal-only ECO
------------------------------------------------

The spare cells of release 2.1 (:doc:`floorplan`, "Spare cells") and the
change of release 2.2 (:doc:`arithmetic`, "Determinant", and
:doc:`layout`, "ECO of release 2.2") were read by a reviewer new to the
design, with the requirements, the specification and the change, who
worked the spares in the four placements of the view, the tie cells and the
tree, hold on the changed paths, the frozen fill, the top's views of the
changed view and scan through the changed logic on a trial 2.1 build. The
results are those of the release run in ``runs/metal_eco.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 26 18 14

   * - ID
     - failing case
     - severity
     - fix
     - test or run
     - result
   * - E1
     - The ECO's incremental route may use M4 and M5, which the view's
       ``frozen`` table holds. On the trial view every two-pin net of 10 to
       25 um runs on M4 or M5, and lane 0's gate is 17.7 um from its spare
       TIEHI.
     - major
     - The tie connections are routed in a session of their own with every
       other net held as a special net, on M2 and M3, together with the
       nets of the tied gate that lie below M4 (``flow/eco_route.tcl``).
     - sign-off ``frozen`` of ``ccp_view_eco``, layers M4, M5, V3 and V4
     - see ``runs/metal_eco.rst``
   * - E2
     - The spare cells are dont_touch, so connecting a spare TIEHI's output
       stops with ODB-0369.
     - major
     - The stage clears dont_touch on the spare for the connection and
       sets it again, and the ECO database keeps the flags.
     - ``make eco-view``, ``make check-spares`` on the ECO view
     - see ``runs/metal_eco.rst``
   * - E3
     - The ECO is written for 2.1's view, which the flow did not yet build,
       and the view's timing views would count the spare flops' tied clock
       pins into the register arrivals.
     - major
     - The spare groups are placed by ``flow/spares.tcl`` in the placement
       stage, and the abstract leaves spare flops out of the arrivals.
     - ``make eco`` from a clean checkout
     - see ``runs/metal_eco.rst``
   * - E4
     - ``make check-spares`` fails an ECO that ties a pin to 0 (the group's
       TIELO net reaches logic) or uses a spare gate.
     - minor
     - None for release 2.2, whose pins are tied to 1 by a TIEHI, which
       the rules leave free. A change that uses a gate or a TIELO must
       teach the check which spares it takes.
     - ``make eco-checks`` (``check-spares`` on the ECO view)
     - see ``runs/metal_eco.rst``
   * - E5
     - The patch derivation compared next states alone and drew
       single-bit mantissas almost never, so a tie that changed a clock
       gate's enable, or broke one leaf of the 23-bit OR, could pass.
     - minor
     - Clock-gate enables, SRAM inputs and output ports are compared as
       well (8,023 points), and half of the NaN and subnormal values have
       one mantissa bit. The ECO view is proved equal to the patched RTL.
     - ``flow/eco_patch.py``, ``make check-equivalence-eco``, sign-off
       ``equiv``
     - see ``runs/metal_eco.rst``
   * - E6
     - The verification text said that CULL.DEGENERATE alone decides the
       cull of an infinite determinant, but CULL.REJECT culls a trivially
       rejected triangle too (primitive 25 of the errors case), and no case
       set REJECT with an infinite determinant.
     - minor
     - The text is corrected, and the infinite case sets REJECT in its
       rotation of CULL settings.
     - ``make eco-cases-check``, ECO bench runs
     - see ``runs/metal_eco.rst``

Review of release 3.0's outlines
--------------------------------

The outlines of release 3.0 (:doc:`floorplan`, "Outline of release 3.0")
were reviewed against the requirements and the floorplan document, with
every size, pin position, tap, bump and spare grid recomputed from
``flow/dimensions.tcl`` and ``flow/bumps.py``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 26 18 14

   * - ID
     - failing case
     - severity
     - fix
     - test or run
     - result
   * - A1
     - The requirements set the partition at 54% starting utilization. Kept
       at 54% with the spine at 55%, the view is 131.496 x 87.75 um and the
       die 277.344 x 225.99 um, 99.4% of release 2.1's, so the die goal of
       85% cannot be met at 54%.
     - major
     - None in the layout. Release 3.0 starts the view at 67%, its own
       figure derived from release 2.1's layouts, and the README's targets
       table states it beside the specification's 54%, which releases 1.0
       to 2.2 keep. The floorplan check holds 67%.
     - ``make floorplan-check``
     - 67.4% after scan insertion, listed as open in the README
   * - A2
     - The die's width was written as 2 x 2.16 + 2 x 118.20 + 10.008 =
       250.776 um, but that sum is 250.728 um; the core is rounded up to
       4,564 sites (246.456 um), and the centre given is the crossing of
       channel and spine, 0.024 um west of the die's centre.
     - minor
     - The document gives the rounding and names the centre.
     - ``make floorplan-check`` (outline)
     - document corrected
   * - A3
     - The figures of the derivation disagreed with their inputs: a view
       started at 67% ends near 70.7%, not 71.5%, the spine starts at 55.1%
       as planned (55.8% measured), and the routed top's wire was given as
       three different numbers.
     - minor
     - Each figure names its source: planned, measured on the placed
       netlist, the flow's final log or the sign-off's ``routing``.
     - ``runs/area_recovery.rst``
     - document corrected
   * - A4
     - The west views' broadcast pins (x 89.292 to 103.308 um) lie over
       ``u_batch_zw`` and its halo, and the spine's M5 straps, one every
       2.7 um counting both rails, take tracks of the group, so no
       broadcast bit but ``bc_valid`` is sure of one straight M5 track.
       Release 2.1 had the same overlap.
     - minor
     - None in the layout. The document says that the bits cross the spine
       on M5 with jogs at the straps. The router closed every such net.
     - sign-off ``routing``, flat timing
     - 0 violations, setup +35.8 ps
   * - A5
     - ``u_fifo3_hi``'s halo ends 0.136 um east of the core, and the 131
       east M4 pins face that FIFO's back across 1.864 um without rows, so
       the input buffer of ``out_ready`` cannot stand beside its pin.
     - minor
     - None. The halo's overhang cuts no row, and ``out_ready``'s budget
       is checked by the hand-off's read-back against flat timing.
     - ``make check-handoff``
     - see the README, release 3.0
   * - A6
     - The 10.008 um channel is not the narrowest that holds the AHB pins:
       9.192 um holds them and gives a die 183.6 um2 smaller.
     - minor
     - None. The channel keeps release 2.1's width, which the die goal
       does not need cut; the claim is taken out of the document.
     - ``make floorplan-check`` (channels)
     - document corrected
