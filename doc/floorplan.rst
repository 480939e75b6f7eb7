Floorplan
=========

Both levels are floorplanned from one set of numbers in
``flow/dimensions.tcl``: the view's outline, core and pin positions, the
top's die, spine, channels and pins, the SRAM places at both levels and the
clock taps. The view's floorplan script, the top's floorplan script and the
floorplan check all read that file, as the SiliconCompiler ZeroSoC
floorplanning tutorial (sections 1.4 and 1.7) does for its core and pad
ring. Every size below is computed there and printed by the floorplan
scripts.

All sizes are snapped to the kit's grids:

==========  ========  ===============================================
grid        pitch     used for
==========  ========  ===============================================
row         0.27 um   heights of the view and the spine
site        0.054 um  core widths
M1 and M3   0.036 um  core origins (with the site: 0.108 um)
M4          0.048 um  SRAM bases, so that their M4 pins are on tracks
M5          0.048 um  view pins, view origins, view widths and FIFO pin
                      edges
M7          0.064 um  ``clk`` and the test pins of the top
==========  ========  ===============================================

Partition ``ccp_view``
----------------------

Outline
~~~~~~~

The outline is 3:2 (width to height) at 54% starting utilization, counted
as the standard cells after scan insertion and the two vertex-store SRAMs
over the core area.

====================================  ====================================
quantity                              value
====================================  ====================================
cells of the synthesis for 1.000 ns   25,542, of them 6,793 flops and
                                      1,091 clock gates
cell area after scan insertion        4,645.2 um2
SRAMs (2 x 16.72 x 42.0)              1,404.5 um2
core area at 54%                      11,203 um2
core margins                          1.08 um south, 0.54 um elsewhere
outline before snapping               131.390 x 87.593 um
outline                               131.400 x 87.480 um (324 rows)
core                                  130.302 x 85.860 um (318 rows)
utilization of the snapped core       54.1%
====================================  ====================================

The floorplan script prints the cell area of the netlist that it reads, with
every flop counted as a scan flop, next to the planned figure. The floorplan
check fails when the starting utilization is more than 4 points off 54%, so
a later synthesis that grows or shrinks the view cannot pass unnoticed. The
figure in ``flow/dimensions.tcl`` is then updated and both levels are
floorplanned again.

The outline height is the margins plus the core height for a 3:2 outline,
rounded to whole rows. The width is rounded to an odd number of half M5
pitches (0.024 um). The view's M5 tracks start 0.012 um from its west
edge, so this width makes the set of M5 tracks symmetric about the view's
centre line: a copy flipped east to west (``MY``, ``R180``) then has its
pins and supply straps on the top's M5 tracks as an unflipped copy does. The core's
east margin takes up the rounding to whole sites.

SRAMs
~~~~~

``u_store_zw`` (mirrored, ``MY``) and ``u_store_xy`` (``R0``) sit in the
north-west corner with their pin edges facing each other across a 12.96 um
channel, which holds the store's address, write-data and read registers and
leaves room for the hold buffers that the SRAM inputs need. Rows are cut
2.0 um around each SRAM.

=============  ===========  =================  ===========
instance       orientation  lower-left corner  pins face
=============  ===========  =================  ===========
u_store_zw     MY           2.592, 42.912      east
u_store_xy     R0           32.292, 42.912     west
=============  ===========  =================  ===========

Pins
~~~~

All 291 pins are on M5 on the south edge, on every second M5 track
(0.096 um), in one group that ends 3 um from the east edge. ``clk``, the
view's clock tap, is in the middle of the group with one free step on each
side. West of it lie the broadcast inputs, east of it the credit, the
result bus, ``busy``, the reset and the test pins:

=================  ======================================================
side of ``clk``    pins, from ``clk`` outward
=================  ======================================================
west (147)         ``bc_valid``, ``bc_kind``, ``bc_prim``, ``bc_index``,
                   ``bc_position``
east (143)         ``bc_credit``, ``res_valid``, ``res_data``,
                   ``res_stop``, ``busy``, ``rst_n``, ``scan_en``,
                   ``test_mode``, ``scan_in``, ``scan_out``
=================  ======================================================

The group spans 100.092 to 128.124 um, and ``clk`` is at 114.300 um,
0.19 um east of the group's middle because the halves differ by four pins.
The supply pins are the view's M5 straps.

Top ``ccp_top``
---------------

Die
~~~

The die is two columns of views around the north and south channels, and
two rows of views around the spine:

===============  =====================================================
dimension        value
===============  =====================================================
width            2 x 2.16 + 2 x 131.40 + 10.008 = 277.128 um, which
                 is whole sites
height           2 x 2.16 + 2 x 87.48 + 48.33 = 227.610 um
spine            48.33 um (179 rows), 89.640 to 137.970 um
channels         10.008 um wide (133.560 to 143.568 um), 87.48 um long
centre           138.564, 113.805
===============  =====================================================

The sums of the first estimate (2 x 82 + 48 um and 2 x 122 + 12 um, finding
R12 in :doc:`design_review`) give neither whole rows nor views on the M5
grid, so the die is computed from the snapped view outline instead.

The margins of 2.16 um are on the row, site and M5 grids, so the west views
start on an M5 track. The channel width is an odd number of half M5
pitches, which puts the east views on the grid too. The core is rounded up
to whole sites, which at release 2.0's width leaves it flush with the east
views (release 1.2's, 276.696 um, ended 0.048 um east of them). The
spine must hold the batch SRAMs with their halos (42.0 + 2 x 2.0 = 46.0 um)
and the top's logic. The synthesis of the top for 1.000 ns has 3,201.5 um2
of cells after scan insertion (15,601 cells, 5,975 of them flops, 892 clock
gates).
The layout adds about 60% to that area in hold and edge buffers and the
clock tree, so the logic is placed at 50% utilization. Beside the SRAMs and
FIFOs with their halos it then needs 48.09 um, so the logic sets the spine
at 48.33 um. At 60% the spine of the gated top was no taller than the SRAMs
need, and detailed routing left 796 violations around the FIFOs. With all
macros the spine starts at 52.0% utilization. The core of the top is the
spine alone: the rows beside the views are removed, so the channels carry
wires only.

Views and clock taps
~~~~~~~~~~~~~~~~~~~~

=========  ===========  =================  ==================
instance   orientation  lower-left corner  ``clk`` tap
=========  ===========  =================  ==================
u_view0    R0           2.160, 137.970     116.460, 137.970
u_view1    MY           143.328, 137.970   160.188, 137.970
u_view2    MX           2.160, 2.160       116.460, 89.640
u_view3    R180         143.328, 2.160     160.188, 89.640
=========  ===========  =================  ==================

Every view's pin edge lies on the spine, and the four taps are mirror images
about the die centre, 21.864 um to either side of it and on the spine's two
edges. The broadcast and result groups lie between 8.0 and 36.1 um of the
vertical centre line. A view's broadcast pins have the same x as those of
the view across the spine, so each broadcast bit can run straight down one
M5 track from the north view to the south one.

SRAMs
~~~~~

The batch SRAMs stand west of the centre, both mirrored so that their pins
face east toward the assembler. The result FIFOs stand east of the centre in
one pair per view, ``u_fifo<v>_lo`` mirrored and ``u_fifo<v>_hi`` not, so
that the pins of a pair face each other across a 10.824 um channel of that
view's address and data logic. Pairs stand back to back, 1.064 um apart.
The pin edge of every FIFO has an M5 track 0.012 um outside it and the next
0.036 um inside, because the router cannot close at the pins of a FIFO with
a track just inside its edge (:doc:`layout`, section Result FIFO
placement).

=============  ===========  =================
instance       orientation  lower-left corner
=============  ===========  =================
u_batch_xy     MY           69.984, 92.784
u_batch_zw     MY           97.524, 92.784
u_fifo0_lo     MY           146.344, 97.008
u_fifo0_hi     R0           165.528, 97.008
u_fifo1_lo     MY           174.952, 97.008
u_fifo1_hi     R0           194.136, 97.008
u_fifo2_lo     MY           203.560, 97.008
u_fifo2_hi     R0           222.744, 97.008
u_fifo3_lo     MY           232.168, 97.008
u_fifo3_hi     R0           251.352, 97.008
=============  ===========  =================

Pins
~~~~

=======  ======  =========================================================
edge     layer   pins
=======  ======  =========================================================
west     M4      ``rst_n``, ``pos_*``, ``idx_*``, every second track,
                 centred on the spine
east     M4      ``out_*``, every second track, centred on the spine
south    M5      AHB-Lite (95 pins), every second track, centred on the
                 south channel
south    M7      ``clk`` at the centre, ``test_mode``, ``scan_en`` and
                 ``scan_in`` west of it, ``scan_out`` east of it, every
                 second track
=======  ======  =========================================================

All south pins lie within the mouth of the south channel: the AHB pins from
134.076 to 143.100 um, the M7 pins from 135.632 to 141.264 um.

Power grid
----------

=========  ======  ================  ========  ===========================
level      layer   width             pitch     use
=========  ======  ================  ========  ===========================
ccp_view   M1, M2  rails             0.54 um   cell rows
ccp_view   M5      0.312 um          5.4 um    straps, the view's supply
                                               pins, over the SRAMs' M4
                                               supply bars
ccp_top    M1, M2  rails             0.54 um   spine rows
ccp_top    M5      0.12 um           5.4 um    spine straps
ccp_top    M5      0.216 um          1.62 um   four straps over each SRAM
                                               and FIFO
ccp_top    M8      2.0 um            10.8 um   straps over the whole die
ccp_top    M9      2.0 um            10.8 um   straps over the whole die,
                                               the top's supply pins
=========  ======  ================  ========  ===========================

Pitches are those of each rail. The top joins its M8 straps to the views'
M5 straps, to its own M5 straps and to the SRAMs' straps by via stacks of at
most 6 rows of cuts, because M6 may be at most 0.64 um wide. The via arrays
above M6 are given a cut pitch of 0.078 um (M5 to M8) and 0.114 um (M8 to
M9, at most 12 by 12 cuts), because pdngen's default arrays break the kit's
via spacing rules there. Both grids pass the connectivity check of every
supply net at the end of placement. The runs that set the top's grid are in
``runs/top_power.rst``.

Scan
----

The flops of the netlist are replaced by scan flops after the floorplan
(``SDFHx1`` to ``x3`` for ``DFFHQNx1`` to ``x3``, ``SDFHx4`` with an
inverter for a ``DFFHQx4``). The reset synchronizer's first stages, whose
asynchronous clear has no scan twin, stay out of the chains. After a first
global placement the scan flops of each clock are ordered in a serpentine
over bands of 20 rows and cut into chains of equal length:

=========  ========  =============  =======================================
level      chains    clock          ports
=========  ========  =============  =======================================
ccp_view   0 to 3    ``clk``        ``scan_in[3:0]``, ``scan_out[3:0]``
ccp_top    0 to 15   (views)        ``u_view<v>`` chain c on port 4v + c
ccp_top    16 to 18  ``clk``        ``scan_in[18:16]``, ``scan_out[18:16]``
ccp_top    19        ``hclk``       ``scan_in[19]``, ``scan_out[19]``
=========  ========  =============  =======================================

The kit's scan flops have QN only, so each chain inverts at every stage.
The repairs may also put buffers and inverters between a flop's output and
the next scan input, so the polarity of a chain is read from the placed
netlist, not counted from its length. A
flop whose D comes from a flop of the other clock is the first stage of a
synchronizer, and is moved away from the end of its chain. The scan outputs,
tied low in the netlist, are driven from the last flop of their chain
through a buffer. ``scan_en`` reaches the SE pins through a tree of
``BUFx4`` buffers with a fanout of at most 24, built by location and kept
from the later repairs.

Synthesis ties low the test enable of every clock gate that it infers. The
scan step joins each of them to ``scan_en`` (1,091 gates in the view, 879 at
the top), so that every register behind a gate takes the shift clock. The
six gates of the top's RTL already take ``scan_en``, and the H-tree gate
takes ``test_mode``.

Placement
---------

===============================  ==============  ==============
setting                          ccp_view        ccp_top
===============================  ==============  ==============
signal layers                    M2 to M5        M2 to M7
target density                   0.62            0.66
tap cell distance                25 um           25 um
macro halo                       2.0 um          2.0 um
===============================  ==============  ==============

Placement is timing driven at SS with the functional constraints. Before
it, every input that reaches logic ahead of a register gets a ``BUFx2``
behind its pin, because sign-off asks for a buffer at every port that
switches. In the view this is ``bc_valid`` alone, in the top 174 inputs of
the AHB, position, index and output links, with ``rst_n`` and
``test_mode``. Inputs that go straight into registers or into the
``scan_en`` tree keep their direct connection. The top places the views as
blocks, with the abstract and timing views of the finished view
(:doc:`layout`).

.. figure:: images/ccp_view_place.png

   ``ccp_view`` after placement, with the store SRAMs in the north-west
   corner and the pin group on the south edge.

.. figure:: images/ccp_top_place.png

   ``ccp_top`` after placement. The spine holds the batch SRAMs west of the
   centre and the result FIFO pairs east of it.

Spare cells
-----------

Both levels carry groups of spare cells, so that a late functional change
can be made in the metal layers alone. Each group is a fixed block of
cells in two abutting rows, with every input tied low through the group's
``TIELO`` and every output open. The group's ``TIEHI`` has its output open
too, so that a change has a constant of either value at hand. The groups
are made by ``flow/spares.tcl`` in the placement stage, after the scan
chains are stitched and before the timing-driven placement, which then
places the logic around them (:doc:`layout`, section Spare cells).

Mix
~~~

A group holds the small cells that the level's netlist uses most, in the
drive that it uses most, all in RVT like the bulk of the synthesized logic.
The counts below are those of release 2.0's synthesized and final netlists
(commit ba4b749). The kit has no two-input multiplexer, and the netlists
build multiplexers from AND-OR cells, of which ``AO22`` takes one select
and its complement from a group's inverter. The buffers are those that the hold repair inserts,
and the flop is the scan flop of most registers.

=============  ==========================  ================  ================  =====  ===
function       cell                        view, synthesis   top, synthesis    view   top
                                           and final         and final
=============  ==========================  ================  ================  =====  ===
NAND2          ``NAND2x1``                 425, 415          161, 160          2      2
NOR2           ``NOR2x1``                  380, 370          152, 154          2      2
inverter       ``INVx1``                   3,978, 4,077      3,275, 2,978      2      2
AOI            ``AOI21x1``                 125, 126          18, 18            1      1
OAI            ``OAI21x1``                 82, 82            79, 79            1      1
OAI            ``OAI22x1``                 163, 164          8, 8              1
XOR            ``XOR2x2``                  165, 118          46, 51            1      1
multiplexer    ``AO22x1``                  315, 318          0, 2              1      1
hold buffer    ``BUFx2``                   1,174 hold        3,578 hold        1      1
hold buffer    ``BUFx4``                   430 hold          2,248 hold        1      1
scan flop      ``SDFHx1``                  6,696 final       5,686 final       1      1
tie            ``TIELOx1``, ``TIEHIx1``                                        1, 1   1, 1
=============  ==========================  ================  ================  =====  ===

Every cell is the ``_R`` flavour. Synthesis used no other drive of
``NAND2``, ``NOR2``, ``AOI21`` and ``OAI21``, and ``XOR2x1`` 3 times in the
view against 165 ``XOR2x2``. ``INVx2`` is the one other common drive (288
and 132 times against 3,978 and 3,275 ``INVx1``). ``OAI22`` is left out of
the top, which uses it 8 times. A view group is 16 cells,
6.426 um of row or 1.735 um2, and a top group 15 cells, 5.886 um or
1.589 um2. The rows of a group are 3.348 um (view) and 3.402 um (top)
wide, which fits the 6.75 um channels between the top's SRAMs.

Grid
~~~~

Every point of a level's rows must lie within 25 um (Manhattan) of a group
centre. The groups stand on a staggered grid over the box of the level's
rows, symmetric about both its centre lines. Each half of the box is cut
into n\ :sub:`x` and n\ :sub:`y` whole steps s\ :sub:`x` and s\ :sub:`y`,
and every second crossing of the grid lines holds a group, so that the
lines include the centre lines and the edges of the box. A point of the
box is then no farther than (s\ :sub:`x` + s\ :sub:`y`) / 2 from a grid
point. That radius is held to 24 um, which leaves 1 um for moving a group
onto a free stretch of its rows, and of the step pairs that meet it the one
with the fewest groups is taken (the first of equals):

================================  ===================  ===================
quantity                          ``ccp_view``         ``ccp_top``
================================  ===================  ===================
box of the rows                   0.540 to 130.842,    2.160 to 274.968,
                                  1.080 to 86.940 um   89.640 to 137.970 um
half width, half height           65.151, 42.930 um    136.404, 24.165 um
steps n\ :sub:`y` = 1             42.930 and 5.012     24.165 and 22.734
                                  um, 40 groups        um, 19 groups
steps n\ :sub:`y` = 2             21.465 and 21.717    12.082 and 34.101
                                  um, 17 groups        um, 22 groups
steps n\ :sub:`y` = 3             14.310 and 32.575    8.055 and 34.101
                                  um, 17 groups        um, 31 groups
grid taken                        n\ :sub:`x` = 3,     n\ :sub:`x` = 6,
                                  n\ :sub:`y` = 2      n\ :sub:`y` = 1
radius of the grid                21.59 um             23.45 um
grid points                       17                   19
================================  ===================  ===================

The view's grid covers the whole partition in its own coordinates. The
Manhattan distance does not change under the mirrorings and the rotation
by 180 degrees of the four placements, so each view instance carries the
same groups with the same reach. The top's rows are the spine, with the
short rows in the mouth of the south channel between 89.64 and 91.80 um,
and its grid has a line on the spine's centre line and on each of its
edges, which puts groups in the rows west and east of the SRAMs and in the
thin rows north and south of them.

The script finds the rows and the fixed cells by query. A grid point that
falls on an SRAM, its halo, a tap or another group goes to the nearest free
stretch of two stacked rows that holds the group. The groups keep 2 um from
the west and east ends of the box, where the input buffers are taken to
their pins, and at the top 3 um from the points where the clock stage
places the H-tree's cells and the balance chain (the die centre, the bar
buffers 21.87 um to either side and the spine's south edge below
``clk``). That keeps the short rows in the mouth of the south channel,
which hold the clock's pin buffer and the buffers of the AHB inputs, free
of groups, and the groups of the spine reach them. The farthest point of the rows is then computed exactly along
the lower edge, the middle and the upper edge of every row, and where it
is farther than 25 um less a quarter row height a group is added at that
point. The view needs none. At the top the grid point at 229.5 um on the
centre line falls on ``u_fifo2_hi``, and its group moves 12 um west into
the channel of the third FIFO pair. The channel of the fourth pair and the
thin rows north and south of the FIFOs near 230 um are then out of reach,
and three groups are added there.

=================================  =============  =============
result (``6_final``)               ``ccp_view``   ``ccp_top``
=================================  =============  =============
groups                             17             22
spare cells                        272            330
spare area                         29.50 um2      34.96 um2
share of the standard-cell area    0.59%          0.71%
farthest point of the rows         24.81 um       24.60 um
=================================  =============  =============

The spare area must be at most 2% of the level's standard-cell area. The
spares take no site that the rows had at release 2.0's starting
utilization, because they are added after the floorplan, and the view's
outline, the die, the pins and the bump array are those of release 2.0.
``make check-spares`` checks each level's final database
(:doc:`verification`).

Floorplan check
---------------

``checks/floorplan_check.tcl`` reads a placed DEF, the DEF of the scan
stage, ``flow/settings.tcl``, ``flow/dimensions.tcl`` and the routing limits
of the level, and fails on any rule below. ``make floorplan-check`` runs it
on both placed levels, and CI on the placed view. On the view's final DEF it
also holds the routed wires to the layer limit.

======================  ===================================================
rule                    holds
======================  ===================================================
outline                 die and core as planned, and the view at 3:2
macro                   every SRAM and view fixed at its planned place and
                        orientation
macro_pins              SRAM pin edges facing their logic, view pin edges
                        on the spine
halo                    no cell within 2.0 um of a macro
channels                no logic cell in the channels between the views
start_utilization       cells after scan insertion and SRAMs over the core
                        within 4 points of the plan
placed_utilization      at most 70%, fill cells not counted
pins, pin_sides         every port at its planned place, on its edge
clock_pin               ``clk`` in the middle of the view's pin group, or at
                        the centre of the top's south edge
routing_layer           the flow's top layer equal to the level's limit
signal_layers           no signal pin or wire above the limit
supply_layers           supply pins on the limit's supply layer, no grid
                        above it
view_keepout            the view abstract blocks M1 to M5 over its outline
view_pin_tracks         every view pin on one of the top's M5 tracks
scan_flops              no plain flop left
chain_N                 each chain from its scan input through one clock's
                        flops to its scan output, not ending on a
                        synchronizer's first stage
chains_cover            every scan flop on a chain
scan_enable             every SE pin on the ``scan_en`` tree, no net of it
                        over the planned fanout
======================  ===================================================

The check was run once on altered copies of the placed DEFs, which are not
kept. On the view, with ``u_store_xy`` flipped and ``scan_out[0]`` moved off
the south edge, it failed ``macro``, ``macro_pins``, ``pins`` and
``pin_sides`` (19 passed, 4 failed). On the top, with ``u_view1`` moved by
24 nm, it failed ``macro`` and ``view_pin_tracks`` (64 passed, 2 failed).
