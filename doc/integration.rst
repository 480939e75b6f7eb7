Integration
===========

``ccp_top`` is one hard block that holds the shared top logic along a
central spine and four placed instances of the partition ``ccp_view``. The
GPU places two blocks, one per geometry front end. Positions and indices
enter on the west edge, triangles leave on the east edge toward triangle
setup, and the clock, the AHB-Lite bus and the test ports enter at the
middle of the south edge. Ports and registers are specified in
:doc:`interface`. The outline, pins, clock arrivals, budgets, timing,
drop and power below are those of release 3.2 (``runs/reset_pair.rst``),
from its final DEF and the project's checks named with each.

Release 1.1
-----------

Release 1.1 adds CULL.CW, which lets the driver choose clockwise front
faces per view and per draw (:doc:`interface`, "Configuration registers",
and :doc:`arithmetic`, "Cull decision"). It was made as an ECO on the
layouts of release 1.0, so the outline, the pins, the floorplan, the power
grid and every placed cell of 1.0 stay, and the ports, clocks, constraints
and timing budgets are unchanged. Only the function of two fields changes:

* CULL bit 4 reads back what was written and resets to 0. In 1.0 it read 0
  and ignored writes. Software that writes ones to the unused CULL bits (for
  example 0xFFFFFFF0 with its flags) must now clear bit 4 unless it wants
  clockwise front faces.
* The header flag BACK follows the facing that CW selects, as the CULL.BACK
  and CULL.FRONT decisions do. With CW at 0 it is as in 1.0.

The hand-off of release 1.1 (``make eco-handoff``, into
``build/handoff-1.1/``) holds the same 54 files as 1.0's. The LEF
abstracts of both levels are 1.0's byte for byte, so the chip's floorplan
and routing to the block need no change, and ``make eco-check-handoff``
checks that their outlines and pins equal those of 1.0's hand-off. The
GDS, the routed netlists, the parasitics and the timing models differ. The
view holds 5 more cells and the top 8. Where the models' tables could be
compared value by value (the SS models of both levels and the view's TT
and FF models), their values moved by at most 0.43 ps, and some tables of
the top's TT and FF models have other index points. The block's power and
timing figures below are those of 1.0 within their last digit
(``runs/eco_cw.rst``). The read-back of 1.1 on commit 82ce9be passed all
54 of its checks, the worst difference between the SS model and flat
timing again 0.9 ps at ``out_valid``.

Release 1.2
-----------

Release 1.2 stops the top's own clocks at idle (:doc:`top`, "Branch
gates"). Function, ports, registers, outline and pins are those of release
1.1, and the constraints and timing budgets are unchanged. For the chip
team two things change:

* Wake-up at the links. While the block is idle, ``pos_ready`` and
  ``idx_ready`` are 0. A ``pos_valid`` or ``idx_valid`` that rises then is
  taken one ``clk`` cycle later than on a running block: ready stays 0 in
  the first cycle of valid and rises in the next. Sources that already wait
  for ready need no change; none may assume ready at 1 after idle. The
  block is idle 4 cycles after no batch is in flight, no beat is offered,
  no configuration access or commit is pending, the merge holds no result
  and the views are idle. AHB accesses take no extra wait state, and the
  output link is not affected. Throughput is unchanged (8.74 and 16.00
  cycles per triangle).
* Power. Idle power falls from 5.7 to 0.40 mW and full load from 52.3 to
  50.8 mW (TT, standard cells, estimates).
* Bumps. The bump array that the drop analysis assumes starts one strap
  pitch further east, at x = 20.36 um for VDD and 36.56 um for VSS, so
  that it is centred on the outline ("Power" below). The straps are those
  of release 1.1.

The hand-off of release 1.2 (``make handoff``) holds the same files as
1.1's. The LEF abstracts of both levels equal 1.1's in outline, pin names,
directions, layers and shapes, which ``make check-handoff`` checks against
the frames of 1.1's abstracts in ``flow/reference/release-1.1/``, so the
chip's floorplan and routing to the block need no change. Everything else
differs, because both levels were built again from synthesis: the GDS, the
routed netlists, the parasitics, the Liberty timing models of both levels
at SS, TT and FF, the reports of the checks and the verdicts. The SDC files
are 1.1's. The top's clock arrivals and drop below are those of 1.2.

Release 2.0
-----------

Release 2.0 is a faster speed grade: ``clk`` runs at 1.000 ns (1.0 GHz) at
SS, where releases 1.0 to 1.2 ran at 1.111 ns. Function, ports, registers,
cycle counts and every latency at the ports are release 1.2's, and so are
``hclk``, the scan clock and the budgets outside the block on the west,
east and AHB links. For the chip team these change:

* Clock. The chip must deliver ``clk`` at 1.000 ns with the block's setup
  uncertainty of 35 ps. The scan ports' budgets on ``clk`` in ``func`` are
  30% of the period, 300 ps instead of 334 ps. The crossings and the
  ``rst_n`` bound inside the block are one core period.
* Outline and pins. Both levels were synthesized again for 1.000 ns, and
  the outlines are derived from the new netlists at the same 54% and 3:2.
  The view is 0.24 um wider (131.40 x 87.48 um), so the die is 0.432 um
  wider (277.128 x 227.610 um) and its centre 0.24 um further east. The
  west and east pins keep their positions, the south pins move east with
  the centre (the M5 pins by 0.240 um, the M7 pins, ``clk`` among them, by
  0.256 um, the next track of their grid), and every pin keeps its edge,
  layer and order. The tables below give the new positions.
* Power. Full load rises from 50.8 to 56.8 mW at TT and idle from 0.40 to
  0.49 mW (estimates). The bump array is release 1.2's.

The hand-off of release 2.0 (``make handoff``) holds the same files as
1.2's, and every one differs, the SDC files included (the period). Its
read-back passed 54 of 54 checks on the release commit ba4b749. The
buffers of the west and east inputs stand in the row beside their pins,
and the top's SS model gives the setup time of every compared port within
1.0 ps of flat timing (``runs/speed_grade.rst``). Its LEF
abstracts are checked against the frames of release 2.0 in
``flow/reference/release-2.0/``; those of release 1.1 stay in
``flow/reference/release-1.1/`` as the record of 1.0 to 1.2.

Release 2.1
-----------

Release 2.1 is release 2.0 with groups of spare cells in both levels, so
that a later change can be made by the metal and via masks alone
(:doc:`floorplan`, "Spare cells"). Function, ports, registers, cycle
counts, clocks, constraints and budgets are release 2.0's. The view holds
17 groups of 16 cells and the top 22 groups of 15, placed and fixed, with
every input tied low by the group's own TIELO and every output open, and
each group has a TIEHI with an open output. Their flip-flops are on no scan
chain and no clock. The outline of the view, the die, the pins and the bump
array are release 2.0's, so the LEF abstracts equal the 2.0 frames and the
chip's floorplan and routing to the block need no change. The GDS, the
netlists, the parasitics and the timing models differ, because both levels
were placed and routed again with the spares, and the top's scan chains are
now ordered by clock arrival once the tree stands, so the order of the
registers on each top chain differs from 2.0's. The chains keep their
ports, lengths and first and last registers.

Release 2.2
-----------

Release 2.2 takes a determinant of +inf or -inf as degenerate
(:doc:`arithmetic`, "Determinant"). At the ports, the header beat of such a
triangle carries DEGENERATE at 1 and BACK at 0 in every view, for either
value of CULL.CW, and the view culls it when CULL.DEGENERATE is 1 (or
CULL.REJECT is 1 and it is trivially rejected). In release 2.1 it is front-
or back-facing by its sign. Nothing else changes at the ports, cycle counts
included.

The change was made on release 2.1's routed view by the metal and via
layers alone: one input pin of one gate in each lane takes the output of a
spare TIEHI (:doc:`layout`, "ECO of release 2.2"). No cell is added,
removed, moved or resized, and the view's M4 and M5 and their vias are
unchanged, so only the masks of M1 to M3 and their vias differ. The top's
database is release 2.1's. The hand-off of release 2.2 (``make
eco-handoff``, into ``build/handoff-2.2/``) holds the same files as 2.1's.
The LEF abstracts equal 2.1's, and the top's GDS holds the ECO view; the
view's GDS, netlist, parasitics and timing models are the ECO's.

Release 3.0
-----------

Release 3.0 lays out release 2.2's function again on a die of 84.5% of
release 2.1's area. Function, ports, registers, clocks, modes, cycle counts,
constraints and budgets are release 2.2's, and the rule of release 2.2
(a determinant of +inf or -inf is degenerate) is now in the sources of
both levels, not an ECO. For the chip team these change:

* Outline. The die is 250.776 x 212.490 um (53,287 um2), against 277.128 x
  227.610 um, and the view 118.20 x 78.84 um, against 131.40 x 87.48 um.
  The centre moves from (138.564, 113.805) to (125.364, 106.245) um.
* Pins. Every pin keeps its edge, layer, order and pitch. The west and east
  groups move with the spine's centre, 7.56 um lower, and the south pins
  with the die's centre, 13.2 um west. The tables below give the new
  positions, and ``flow/reference/release-3.0/`` holds the frames of both
  abstracts, which ``make check-handoff`` holds the hand-off to.
* Bumps. The array keeps the 32.4 um pitch and 16 um pads, but is placed
  for the new die: 42 VDD and 48 VSS bumps, ending near the east edge (see
  "Power"). The chip's bumps must follow it, or the drop must be analysed
  again.
* Clock. The top's register arrivals are set 20 ps ahead of the views' by
  the routed balance, so the clock arrivals below differ from release 2.1's
  by more than the smaller die alone would give.

Both levels were placed and routed again, so the GDS, netlists,
parasitics, timing models and scan chain orders differ from release 2.1's.

Release 3.1
-----------

Release 3.1 is release 3.0 with ``pos_ready``, ``idx_ready``, ``out_valid``
and ``out_last`` held at 0 from the ``clk`` edge that asserts the core reset
(:doc:`top`, "Reset synchronizer"). In release 3.0 they could still read 1
for one cycle after it, so a beat could be taken at the edge that cleared
the core. Outline, pins, bumps, clocks, modes, cycle counts and budgets are
release 3.0's, and the view's layout is release 3.0's. For the chip team
these change:

* Ports. The three handshakes and ``out_last`` are now ANDed with the core
  reset behind their registers, so their clock-to-output times differ from
  release 3.0's (see the figures below and the SS model).
* Grid. The top's M5 straps over the spine stand every 2.7 um a rail,
  against 5.4 um, so that every channel between the FIFOs of a pair holds
  at least two (:doc:`floorplan`, "Power grid"). M8, M9 and the supply
  pins are unchanged.

The top was placed and routed again, so its GDS, netlist, parasitics,
timing models and scan chain order differ from release 3.0's.

Release 3.2
-----------

Release 3.2 is release 3.1 with a new rule for the AHB transfer that is
open when the core reset is asserted (:doc:`top`, "Core reset"). In
release 3.1 a second core reset that came shortly after a first could let
a write that was in progress at the second be performed after it. The core
now refuses the request of any transfer that the slave held at the last
edge of the core reset. Outline, pins, bumps, clocks, modes, cycle counts
and budgets are release 3.1's, and the view's layout is release 3.0's. For
the chip team these change:

* AHB. A transfer that starts after the core has left reset is always
  performed. Release 3.1 could end one that started within 3 ``hclk``
  cycles after the reset with ERROR. A transfer that starts during the
  core reset can still end with ERROR, and one in progress when the reset
  is asserted ends with OKAY (it took effect before the reset) or ERROR
  (:doc:`interface`, "Resets").
* Ports. ``pos_ready``, ``idx_ready``, ``out_valid`` and ``out_last`` are
  driven through a buffer at their pins, so their clock-to-output times
  differ from release 3.1's (see the SS model).

The top was placed and routed again, so its GDS, netlist, parasitics,
timing models and scan chain order differ from release 3.1's.

Outline and pins
----------------

All sizes and pin positions are derived in ``flow/dimensions.tcl``, and the
final DEF holds exactly those numbers. The width is 2 x 2.16 um of margin,
two views of 118.20 um and a 10.008 um channel, which is whole sites of
the core. The height is 2 x 2.16 um of margin, two views of 78.84 um and
the 50.49 um spine.

====================  ==================================================
quantity              value
====================  ==================================================
outline               250.776 x 212.490 um, origin at the lower-left
spine                 y from 81.00 to 131.49 um (187 rows)
north, south channel  x from 120.36 to 130.368 um
centre                125.364, 106.245 um
====================  ==================================================

The 436 signal pins lie on three edges, each 0.288 um long from the edge
inward. Buses run from the most significant bit, and positions are those of
the pin centres.

======  =====  ========  ====================================================
edge    layer  pitch     pins, from the south or west end
======  =====  ========  ====================================================
west    M4     0.096 um  ``rst_n``, ``pos_valid``, ``pos_ready``,
                         ``pos_data[127:0]``, ``pos_last``, ``idx_valid``,
                         ``idx_ready``, ``idx_data[31:0]``, ``idx_last``
                         (167 pins, y 98.268 to 114.204 um)
east    M4     0.096 um  ``out_valid``, ``out_ready``, ``out_data[127:0]``,
                         ``out_last`` (131 pins, y 99.996 to 112.476 um)
south   M5     0.096 um  ``hresetn``, ``hsel``, ``haddr``, ``htrans``,
                         ``hwrite``, ``hsize``, ``hburst``, ``hprot``,
                         ``hwdata``, ``hready``, ``hclk``, ``hreadyout``,
                         ``hrdata``, ``hresp`` (95 pins, x 120.876 to
                         129.900 um)
south   M7     0.128 um  ``test_mode``, ``scan_en``, ``scan_in[19:0]``,
                         ``clk`` at x 125.392 um, ``scan_out[19:0]``
                         (43 pins, x 122.448 to 128.080 um)
======  =====  ========  ====================================================

Every pin sits on every second track of its layer (M4 and M5 tracks at
0.048 um from an offset of 0.012 um, M7 at 0.064 um from 0.016 um), and
``clk`` has one free step on each side. The west and east groups are
centred on the spine, and the south pins lie in the mouth of the south
channel. The north edge has no pin. Signals use M1 to M7, and M8 and M9
carry the supply straps.

Clocks and resets
-----------------

``clk`` (1.000 ns, 1.0 GHz) clocks the top logic and, through the H-tree
gate, the four views. ``hclk`` (2.5 ns, 400 MHz) clocks the AHB-Lite slave
and is asynchronous to ``clk``. In scan mode both pins carry the 10 ns
(100 MHz) scan clock. Each pin drives the block's own tree, with these
arrivals at the register clock pins
(``build/checks/timing/clock_arrivals_SS.log`` and ``_FF.log``):

=======================  ==================  ==================
register clock pins      SS                  FF
=======================  ==================  ==================
``clk``, top             352.9 to 413.3 ps   200.5 to 240.8 ps
``clk``, four views      392.8 to 430.6 ps   218.9 to 240.0 ps
``hclk``                 152.1 to 161.5 ps   78.2 to 84.0 ps
=======================  ==================  ==================

Register banks that hold their value by an enable are clock-gated at both
levels (:doc:`specification`, section "Clock tree"). From release 1.2 the top
has 891 gates, among them five branch gates at the start of its units'
branches (:doc:`top`, "Branch gates"), and each view 1,091; 99.5% of the
top's flops and 91.3% of all flops are behind a gate
(``build/checks/timing/cell_mix.log``). Every register clock gate takes
``scan_en`` as its test enable. The H-tree gate, which stops the views'
clock after 4 idle cycles, takes ``test_mode``, so the views' clocks run
throughout a test.

Each reset may be asserted alone at any time (:doc:`interface`, section
"Resets", and :doc:`top`, section "Clocks and resets").

===========  ================================================================
reset        effect alone
===========  ================================================================
``rst_n``    Core reset, active low, asserted asynchronously. The core enters
             reset two ``clk`` edges after the fall and leaves it four to five
             edges after the rise. It empties the batch buffer, the views and
             the FIFOs, drops every primitive in flight, and clears the
             configuration, STATUS, the primitive ID and any pending commit,
             which software must then load again. An AHB transfer that
             starts during the core reset can end with ERROR and no effect
             (:doc:`interface`, "Resets"), and none in progress hangs.
             ``pos_ready``,
             ``idx_ready``, ``out_valid`` and ``out_last`` are 0 from the
             second edge after the fall, and the readies stay 0 in the two
             cycles after the release.
``hresetn``  AHB reset, active low, synchronous to ``hclk``. It clears the
             slave and its side of the handshake, and the core keeps its
             configuration and traffic. A write already handed over lands
             whole or not at all. The next transfer is accepted at once and
             its data phase waits out a drain of 8 ``hclk`` cycles, which
             keeps an old acknowledge off it for ``clk`` periods up to
             1.8 ns (:doc:`interface`, "Clocks and resets").
===========  ================================================================

Port budgets
------------

The budgets of ``constraints/ccp_top_func.sdc`` give the time that the
chip may take outside the block, counted from the mean clock arrival at the
block's own registers, not from the clock pin. The SDC takes that reference
from a helper of the sign-off command (``at_mean_arrival``), which names the
register nearest the mean. The helper is not part of the hand-off, although
the handed-off SDC sources it, so the chip must write its own budgets for
these ports, taking the arrivals above as the reference.

=====================================  =====  ======  =====
ports                                  clock  max     min
=====================================  =====  ======  =====
``pos_*``, ``idx_*``, in and out       clk    450 ps  0 ps
``out_*``, in and out                  clk    550 ps  0 ps
AHB inputs, ``hresetn`` and outputs    hclk   1.1 ns  0 ps
``scan_in[18:0]``, ``scan_out[18:0]``  clk    300 ps  0 ps
``scan_en``, ``test_mode``             clk    300 ps  0 ps
``scan_in[19]``, ``scan_out[19]``      hclk   750 ps  0 ps
``scan_en``                            hclk   750 ps  0 ps
=====================================  =====  ======  =====

The scan figures are 30% of each clock's period, and ``scan_en`` has a
budget on each clock. In shift mode (``constraints/ccp_top_shift.sdc``)
both clocks are 10 ns, and the tester drives and samples every port at 30%
of that, 3 ns. Inputs are driven by a
``BUFx2_ASAP7_75t_R`` and outputs carry 5 fF. Setup uncertainty is 35 ps,
hold uncertainty 10 ps, and 5% on-chip variation is applied early and late,
with 10% on the SRAMs. ``rst_n`` has an input delay of 0 ps on ``clk`` and
is bounded to one core period at the reset synchronizer, without a hold
check. The ``clk`` and ``hclk`` crossings inside the block are bounded to
one core period, also without a hold check.

Flat timing of both levels on extracted parasitics passed all checks
(``build/checks/timing/flat_timing_SS.log`` and ``_FF.log``):

================================  ===========  ==========
worst slack                       SS           FF
================================  ===========  ==========
setup, functional                 +35.8 ps     +219.0 ps
hold, functional and shift        +21.7 ps     +9.8 ps
setup, shift                      +5,698.1 ps  +6,346.1 ps
================================  ===========  ==========

The worst setup path lies inside a view's FMA lane. The worst hold path at
FF is a scan connection between two staging registers of ``u_cfg_regs``,
and the worst from the west inputs has +17.3 ps. The AHB inputs have a
0 ps minimum as well, so the chip must hold them at least until the
block's mean ``hclk`` arrival. Paths through the SRAMs rest on their typical-only
timing views and are estimates.

Power
-----

The block has one supply pair, whose pins are its vertical M9 straps, 2.0 um
wide, 10.8 um apart on each rail and nearly as long as the outline is high:
23 VDD straps at x = 9.56 + 10.8 k um, 23 VSS straps at x = 4.16 + 10.8 k um.

The sign-off analysis feeds the straps through bumps with 16 um pads,
32.4 um apart on each rail, each VSS bump half a pitch from the VDD bumps
in both directions (:doc:`specification`, section "Power").
The pitch is the densest multiple of the 10.8 um strap pitch at which
the pads of the two rails stay apart, since a VSS pad stands 16.2 um from a
VDD pad in x and in y. ``flow/bumps.py`` writes them from the final DEF.
The columns of the two rails alternate every 16.2 um, and the array ends as
near the east edge as the straps allow with every pad inside the outline,
because the result FIFOs and the merge at the east end of the spine draw
the most current: VSS columns at x = 14.96 to 241.76 um (8), VDD columns at
31.16 to 225.56 um (7). The rows of each rail are 32.4 um apart and centred
on the die, VDD at y = 17.1 to 179.1 um and VSS at 33.3 to 195.3 um, 6 of
each. This gives 42 VDD and 48 VSS bumps. Releases 1.2 to 2.2 used 56 VDD
and 48 VSS bumps on the larger die, their first VDD column at 20.36 um.
The chip's bumps must follow this pattern, or the block's drop
must be analysed again with the chip's own.

The static IR drop limit is 3% per rail, counted from the bumps, and is
shared between the levels, whose drops add: 1% in a view and 2% in the top.
In release 3.2 the top's sign-off drop is 1.62% on VDD and 1.10% on VSS,
with each view at its own full-load power at its M5 pins, and the view's
own is 0.17% and 0.18% (estimates; release 3.1: 1.62% and 1.11%; release
3.0: 1.91% and 1.54%; release
2.1: 1.86% and 1.25%, 0.21% and 0.20%). The worst point is at the east end
of the spine (the feed of ``u_fifo3_hi``), as in every release since 1.2,
and the top's sign-off power is 164.7 mW (164.6 mW in release 3.1,
164.5 mW in release 3.0, estimates). The requirements take each 256x64 SRAM at 4 mW and each 128x64 SRAM at 2.5 mW.
The sign-off command adds these to each macro's own Liberty power, so its
power and drop analyses take 6.55 mW and 7.48 mW (estimates, from the
typical-only SRAM models).

Standard-cell power at TT over the workload run
(``build/checks/power/idle_power.log``) is, in release 3.2 at 1.0 GHz,
57.6 mW at full load and 0.52 mW at idle with the branch gates and the
H-tree gate closed, 0.89% of full load, the spares' leakage included
(release 3.1: 57.5 and 0.48 mW; release 3.0: 57.4 and 0.46 mW; release 2.1: 57.0 and 0.46 mW; release 2.0: 56.8 and 0.49 mW; release 1.2 at 900 MHz: 50.8 and
0.40 mW; release 1.1: 52.3 and 5.7 mW, 10.9%). The figures are
estimates, because they rest on the SRAMs' typical-only models.

Test
----

In functional operation ``test_mode`` and ``scan_en`` are 0. In scan mode
``test_mode`` is 1, which bypasses the reset synchronizer and holds the
H-tree gate open, ``scan_en`` is driven by the tester and opens every
register clock gate during shift, and both clock pins carry the 10 ns scan
clock. The block has 20 chains, each on one clock, as the layout stitched
them (``build/checks/scan/check_scan.log``, all 20 shifted without a
mismatch):

=========  ===========================  ======  ======  ===============
chains     flops                        clock   length  polarity
=========  ===========================  ======  ======  ===============
0 to 15    chain c of ``u_view<v>``     clk     1,698   non-inverting
           on port 4v + c, c = 0 to 2
           chain 3 of ``u_view<v>``     clk     1,699   inverting
           on port 4v + 3
16, 17     top                          clk     1,957   inverting
18         top                          clk     1,958   non-inverting
19         top, ``hclk`` registers      hclk    101     inverting
=========  ===========================  ======  ======  ===============

The views' chains pass through the top's ports unchanged. Polarity is read
from the final netlist, because repairs may add inverters on a chain, so
it must be taken again from any new layout.

Placing two blocks
------------------

Each block is a separate pipe, and no signal runs between the two. The
west edge faces the geometry front end's position and index links, the east
edge triangle setup, and the south edge the AHB fabric, the clock source and
the tester. The LEF abstract blocks M1 to M8 over the whole outline, so the
chip reaches the west, east and south pins from outside the outline, and
only the north edge, which has no pin, can abut another block. M9 holds
only the supply pins and is otherwise open in the abstract.

The block was built, timed and signed off in R0. On a chip whose tracks
have the offsets above, every pin lies on a track when the lower-left
corner is at a multiple of 0.192 um in x and of 0.048 um in y. In MX the y
must instead be 0.030 um past a multiple of 0.048 um, and in MY or R180 no
position puts the M5 and M7 pins on tracks together. On a uniform bump
array of the pitch above, a second block meets the bump pattern of the
sign-off only when it is moved from the first by whole bump pitches
(32.4 um) in x and y, in the same orientation.

Hand-off
--------

``make handoff`` collects the views below in ``build/handoff/``. It stops
unless the flat timing, clock and idle power checks have passed on the
current layouts, and unless each level's sign-off verdict is PASS and was
given on the files as they stand.

==================================  ==========================================
file in ``ccp_top/``                use
==================================  ==========================================
``ccp_top.gds``                     layout, with the views' layout merged in
``ccp_top.lef``                     abstract, M1 to M8 blocked over the
                                    outline, supply pins on M9
``ccp_top_SS.lib``, TT, FF          timing models, one corner per session,
                                    from the functional SDC without its
                                    driving cell
``ccp_top.v``                       routed netlist, the views as instances
``ccp_top_SS.spef``, TT, FF         the one extraction, copied for each
                                    corner, because the kit has one set of
                                    rules
``ccp_top_func.sdc``, ``_shift``    constraints of each mode
==================================  ==========================================

``ccp_view/`` holds the partition's GDS, LEF, netlist, models and
parasitics, to time the block flat. ``reports/`` holds the flat timing,
clock and idle power reports and both sign-off verdicts, ``sessions/`` the
logs of the model sessions, and ``manifest.tsv`` the size and SHA-256 of
every file, with the commit in ``source.txt``.

The timing models have three known limits. Their clock-to-output arcs
exclude the 5% on-chip variation, so the SDC's derates must be applied when
the model is timed. The model writer drops every exception with ``-to`` or
``-through``, so the models carry neither the ``clk`` and ``hclk`` crossing
bounds nor the ``rst_n`` bound, and the chip must bound ``rst_n`` itself.
The FF model carries a tight hold requirement on ``scan_in[19]``. Every arc
through an SRAM is an estimate.

``make check-handoff`` reads the folder back in fresh sessions and never
rebuilds it. It checks the manifest, that each level's LEF and GDS agree on
outline, pin shapes and labels, the top's blockages and supply layers, that
the top's GDS holds the view's layout once for each view instance, and that
every model loads at its corner's voltage and temperature with the pins of
the netlist and of the abstract. It then compares the SS model with flat SS
timing of the handed-off netlists and parasitics, within 5 ps, for the setup
time of the west inputs, ``out_ready`` and the AHB inputs and the
clock-to-output time of the east outputs. It does not compare the TT and FF
models, hold requirements, the other outputs or the scan ports, does not
time the shift mode, and runs no DRC or LVS, which remain the sign-off
command's. On the commit of release 3.2, c780547, the read-back passed 54
of 54 checks, both LEF abstracts equal to the frames
in ``flow/reference/release-3.0/``, and the SS model gave every compared
port within 0.3 ps of flat timing (``out_data[1]``), the west inputs
within 0.0 ps (``pos_data[20]``). On the commit of release 3.1, 10d75d0, the read-back passed 54
of 54 checks, both LEF abstracts equal to the frames in
``flow/reference/release-3.0/``, and the SS model gave every compared port
within 0.3 ps of flat timing (``out_data[109]``), the west inputs within
0.0 ps (``idx_data[22]``). On the commit of release 3.0, 6e5804f, the read-back passed 54
of 54 checks, both LEF abstracts equal to the frames in
``flow/reference/release-3.0/``, and the SS model gave every compared port
within 0.3 ps of flat timing (``out_data[105]``), the west inputs within
0.2 ps (``pos_valid``). On the release commit 7e711cf the hand-off held 54 files
(369 MB), and the read-back passed all 52 of its checks: the worst
difference between the SS model and flat timing was 0.9 ps, at the
clock-to-output time of ``out_valid`` (``runs/release.rst``).
