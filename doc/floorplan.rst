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

The outline is 3:2 (width to height). Releases 1.0 to 2.2 started it at
the specification's 54% utilization, counted as the standard cells after
scan insertion and the two vertex-store SRAMs over the core area. Release
3.0 is laid out on a die of at most 85% of release 2.1's, and starts the
view at 67%, its own figure, derived below from release 2.1's layouts.

====================================  ====================================
quantity                              value
====================================  ====================================
cells of the synthesis for 1.000 ns   25,614, of them 6,793 flops
cell area after scan insertion        4,651.2 um2
SRAMs (2 x 16.72 x 42.0)              1,404.5 um2
core area at 67%                      9,038 um2
core margins                          1.08 um south, 0.54 um elsewhere
outline before snapping               118.194 x 78.796 um
outline                               118.200 x 78.840 um (292 rows)
core                                  117.072 x 77.220 um (286 rows)
utilization of the snapped core       67.0%
====================================  ====================================

The floorplan script prints the cell area of the netlist that it reads, with
every flop counted as a scan flop, next to the planned figure. The floorplan
check fails when the starting utilization is more than 4 points off the
planned one (``view_util`` in ``flow/dimensions.tcl``), so a later
synthesis that grows or shrinks the view cannot pass unnoticed. The figure
in ``flow/dimensions.tcl`` is then updated and both levels are floorplanned
again.

The outline height is the margins plus the core height for a 3:2 outline,
rounded to whole rows. The width is rounded to an odd number of half M5
pitches (0.024 um). The view's M5 tracks start 0.012 um from its west
edge, so this width makes the set of M5 tracks symmetric about the view's
centre line: a copy flipped east to west (``MY``, ``R180``) then has its
pins and supply straps on the top's M5 tracks as an unflipped copy does. The core's
east margin takes up the rounding to whole sites.

Outline of release 3.0
~~~~~~~~~~~~~~~~~~~~~~

The die is two views wide and two views high, with 2.16 um margins, the
10.008 um channel and the spine:

* width = 2 x 2.16 um + (2 w + 10.008 um, rounded up to whole sites)
* height = 2 x 2.16 + 2 h + s um

for a view of w x h (w about 1.5 h, snapped to the M5 grid) and a spine
height s. Release 2.1 (h = 87.48 um, s =
48.33 um) gives 277.128 x 227.61 um, 63,077 um2, and 85% of that is
53,615 um2. The spine must hold the batch SRAMs with their halos (46.0 um),
and its rows must hold the top's logic, so s grows as the die narrows at a
fixed spine utilization. Every point of the die area therefore falls to the
view's starting utilization and the spine's.

Release 2.1's view, rebuilt from commit 8f81666, had these cell areas by
unit after scan insertion and on its final layout:

============================  ============  ============
unit                          scan, um2     final, um2
============================  ============  ============
scheduler (``u_sched``)       2,206.0       2,223.2
FMA lanes (two)               1,181.2       1,186.8
queues (``u_queue``)          428.8         433.4
result (``u_result``)         293.7         294.5
configuration (``u_cfg``)     244.3         246.9
store logic (``u_store``)     137.4         141.4
cull (``u_cull``)             91.6          91.7
other                         62.2          159.3
hold buffers                                106.2
clock and scan-enable trees                 62.5
spares                                      29.5
total                         4,645.2       4,975.5
============================  ============  ============

The layout added 7.1% to the cells after scan insertion, most of it in
repairs and hold buffers, while the SRAMs stay at 1,404.5 um2, so a view
started at 67% ends near 70.7% (71.4% in release 3.0, from a measured
start of 67.4%). The floorplan check allows at most 70% on the placed view
(69.3% in release 3.0), which leaves no room for a fuller start.

Wire sets the other bound. On release 2.1's global route the view's nets
took 338,523 gcell tracks of the 1,179,082 that M2 to M5 offer after the
15% reserve, 28.7%, with M4 the fullest at 38.9%, and 259,899 um of wire.
The same wire on a core 19% smaller takes about 36% of the tracks and M4
about 48%. The tightest points of both routes are the SRAMs' corners, where
the wires of the channel between the SRAMs turn east. The spine at 55% of its rows holds the top's
3,201.5 um2 of logic beside the SRAMs and FIFOs in 50.49 um, against 46.0
um for the SRAMs alone; the FIFOs (33.6 um with halos 37.6 um) fit within
that height.

==================================  =============  =============  ==========
outline                             view           die            share of
                                                                  2.1's die
==================================  =============  =============  ==========
release 2.1, 54% and 50%            131.40 x       277.128 x      100%
                                    87.48 um       227.610 um
first attempt, 66% and 60%          119.112 x      252.558 x      84.6%
                                    79.38 um       211.410 um
release 3.0, 67% and 55%            118.200 x      250.776 x      84.5%
                                    78.84 um       212.490 um
==================================  =============  =============  ==========

The first attempt held the spine's logic at 60%, and its routed top took
499,930 um of signal wire and spread its register clock arrivals over
91 ps, so the core skew missed its goal of 90 ps. At 55% the spine is
2.16 um taller and the view one point fuller, for the same die share
(``runs/area_recovery.rst``). The die and the view's outline are goals of
the sign-off configurations (53,615 um2 and 9,318.9 um2).

SRAMs
~~~~~

``u_store_zw`` (mirrored, ``MY``) and ``u_store_xy`` (``R0``) sit in the
north-west corner with their pin edges facing each other across a 12.98 um
channel, which holds the store's address, write-data and read registers and
leaves room for the hold buffers that the SRAM inputs need. Rows are cut
2.0 um around each SRAM.

=============  ===========  =================  ===========
instance       orientation  lower-left corner  pins face
=============  ===========  =================  ===========
u_store_zw     MY           2.592, 34.272      east
u_store_xy     R0           32.292, 34.272     west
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

The group spans 87.132 to 115.164 um, and ``clk`` is at 101.340 um,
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
width            2 x 2.16 + (2 x 118.20 + 10.008, rounded up to
                 4,564 sites, 246.456 um) = 250.776 um
height           2 x 2.16 + 2 x 78.84 + 50.49 = 212.490 um
spine            50.49 um (187 rows), 81.000 to 131.490 um
channels         10.008 um wide (120.360 to 130.368 um), 78.84 um long
centre           125.364, 106.245, the crossing of the channel and
                 the spine (the die's own centre is 0.024 um east)
===============  =====================================================

The sums of the first estimate (2 x 82 + 48 um and 2 x 122 + 12 um, finding
R12 in :doc:`design_review`) give neither whole rows nor views on the M5
grid, so the die is computed from the snapped view outline instead.

The margins of 2.16 um are on the row, site and M5 grids, so the west views
start on an M5 track. The channel width is an odd number of half M5
pitches, which puts the east views on the grid too, and it holds the 95
AHB pins on every second M5 track (9.02 um) in the mouth of the south
channel. The core is rounded up to whole sites, so the east margin is
2.208 um. The spine must
hold the batch SRAMs with their halos (42.0 + 2 x 2.0 = 46.0 um) and the
top's logic. The synthesis of the top for 1.000 ns has 3,201.5 um2 of
cells after scan insertion (15,601 cells, 5,975 of them flops, 892 clock
gates). The layout adds about 60% to that area in hold and edge buffers and
the clock tree. Releases 1.0 to 2.2 placed the logic at 50%; release 3.0
places it at 55%, which beside the SRAMs and FIFOs with their halos needs
50.44 um, so the logic sets the spine at 50.49 um. At 60% the routed top
took 499,930 um of signal wire against 283,681 um and its clock arrivals
spread over 91 ps (``runs/area_recovery.rst``). With all macros the spine
starts at 55.1% utilization as planned, 55.8% as the floorplan check
measures it on the placed netlist. The core of the top is the spine alone: the
rows beside the views are removed, so the channels carry wires only.

Views and clock taps
~~~~~~~~~~~~~~~~~~~~

=========  ===========  =================  ==================
instance   orientation  lower-left corner  ``clk`` tap
=========  ===========  =================  ==================
u_view0    R0           2.160, 131.490     103.500, 131.490
u_view1    MY           130.368, 131.490   147.228, 131.490
u_view2    MX           2.160, 2.160       103.500, 81.000
u_view3    R180         130.368, 2.160     147.228, 81.000
=========  ===========  =================  ==================

Every view's pin edge lies on the spine, and the four taps are mirror images
about the die centre, 21.864 um to either side of it and on the spine's two
edges. The broadcast and result groups lie between 8.0 and 36.1 um of the
vertical centre line. A view's broadcast pins have the same x as those of
the view across the spine, so each broadcast bit crosses the spine from the
north view to the south one without running along it. In release 3.0 the
west views' broadcast groups lie over ``u_batch_zw`` and its halo, which
block M1 to M4, and the spine's M5 straps take some of the group's tracks,
so the router takes such a bit across on M5 with jogs where a strap stands.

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
u_batch_xy     MY           57.024, 85.248
u_batch_zw     MY           84.564, 85.248
u_fifo0_lo     MY           133.384, 89.424
u_fifo0_hi     R0           152.568, 89.424
u_fifo1_lo     MY           161.992, 89.424
u_fifo1_hi     R0           181.176, 89.424
u_fifo2_lo     MY           190.600, 89.424
u_fifo2_hi     R0           209.784, 89.424
u_fifo3_lo     MY           219.208, 89.424
u_fifo3_hi     R0           238.392, 89.424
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
120.876 to 129.900 um, the M7 pins from 122.448 to 128.080 um.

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
ccp_top    M5      0.12 um           2.7 um    spine straps
ccp_top    M5      0.216 um          1.62 um   four straps over each SRAM
                                               and FIFO
ccp_top    M8      2.0 um            10.8 um   straps over the whole die
ccp_top    M9      2.0 um            10.8 um   straps over the whole die,
                                               the top's supply pins
=========  ======  ================  ========  ===========================

Pitches are those of each rail. The rows in the channel between the FIFOs
of a pair are 6.8 um wide and are fed only by the spine straps over them, so
the spine straps are every 2.7 um, which puts at least two of each rail in
every channel. The top joins its M8 straps to the views'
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
``BUFx4`` buffers with a fanout of at most 24, built by location with each
leaf ending at any gap of more than 8 um between its pins. The tree's
buffers are kept from the later repairs, which may add repeaters on its
nets.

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
target density                   0.72            0.66
tap cell distance                25 um           25 um
macro halo                       2.0 um          2.0 um
===============================  ==============  ==============

Placement is timing driven at SS with the functional constraints. Before
it, every input whose net reaches a cell other than a buffer gets a
``BUFx2`` behind its pin, because sign-off asks for a buffer at every port
that switches: 153 inputs in the view and 237 in the top in release 3.2.
Every output that a gate other than a buffer, an inverter or a register
drives gets one ahead of its pin. These are the four ports that the core
reset masks in the top, and none in the view. The top places the views as
blocks, with the abstract and timing views of the finished view
(:doc:`layout`).

At the view's starting utilization of 67% the timing-driven placement moves
flops far from where the first placement had them. Once it is done, the
``scan_en`` tree is built again on the final places, and a register that
stands more than 20 um from its clock gate gets a copy of the gate at the
centre of its group (``clock_gate_copy_<n>``, 44 gates copied for 117
registers in the view of release 3.0), because the placer does not see the
clock nets behind the gates and had left one lane register east of a store
SRAM with its gate west of it.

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
box of the rows                   0.540 to 117.612,    2.160 to 248.616,
                                  1.080 to 78.300 um   81.000 to 131.490 um
half width, half height           58.536, 38.610 um    123.228, 25.245 um
grid taken                        n\ :sub:`x` = 3,     n\ :sub:`x` = 6,
                                  n\ :sub:`y` = 2      n\ :sub:`y` = 1
steps                             19.512 and 19.305    20.538 and 25.245
                                  um                   um
radius of the grid                19.41 um             22.89 um
grid points                       17                   19
================================  ===================  ===================

The view's grid covers the whole partition in its own coordinates. The
Manhattan distance does not change under the mirrorings and the rotation
by 180 degrees of the four placements, so each view instance carries the
same groups with the same reach. The top's rows are the spine, with the
short rows in the mouth of the south channel between 81.00 and 83.16 um,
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
point. The view needs none. At the top the grid points on the spine's
centre line and edges fall on SRAMs, FIFOs and their halos, and their
groups move to the nearest free rows, which leaves five points out of
reach: the thin rows north and south of the batch SRAMs near 76 um, the
east ends of the rows north and south of the FIFOs, and the channel of the
first FIFO pair. A group is added at each of them.

=================================  =============  =============
result (``6_final``)               ``ccp_view``   ``ccp_top``
=================================  =============  =============
groups                             17             24
spare cells                        272            360
spare area                         29.50 um2      38.14 um2
share of the standard-cell area    0.59%          0.80%
farthest point of the rows         24.87 um       23.68 um
=================================  =============  =============

The spare area must be at most 2% of the level's standard-cell area. The
spares are added after the floorplan, so the starting utilization counts
no spare. In release 2.1 the view held 17 groups and the top 22, with
their farthest row points at 24.81 and 24.60 um.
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
