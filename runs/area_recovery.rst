Area recovery, release 3.0
==========================

Release 3.0 lays out release 2.2's function on a die of at most 85% of
release 2.1's 277.128 x 227.61 um, 53,615 um2, with the same ports,
clocks, modes, cycle counts and 1.000 ns clock at SS. The outlines are
derived in :doc:`../doc/floorplan` ("Outline of release 3.0") from
release 2.1's layouts, rebuilt at commit 8f81666: the view's cells after
scan insertion (4,645.2 um2, of them 2,206.0 um2 in the scheduler,
1,181.2 um2 in the two FMA lanes and 428.8 um2 in the queues), its two
SRAMs (1,404.5 um2), the 7.1% that the layout added, and the global
route's 338,523 of 1,179,082 gcell tracks on M2 to M5 (28.7%, M4 38.9%).
The die falls only with the view's starting utilization and the spine's,
so each attempt below sets those two.

Each attempt was judged on the view's and the top's global routes and on
the routed top's clock arrivals before sign-off ran. The congestion maps
are drawn by ``make build/<level>/6_route.congestion.png`` from the guides
of the routing stage's first global route.

First attempt: view at 66%, spine at 60%
-----------------------------------------

The view of 119.112 x 79.38 um and a spine of 48.33 um gave a die of
252.558 x 211.41 um (53,393 um2, 84.6%). The view's global route used
34.8% of its tracks, M4 47.7%, and 8 gcell edges went over the 15% reserve
with none short of tracks. Its tightest area was the south-east corner of
``u_store_xy`` (116% of what detailed routing can fill), where the wires of
the channel between the SRAMs turn east.

.. figure:: ../doc/images/ccp_view_congestion_first.png

   The view's global route in the first attempt. The load is over M2 to M5,
   with the 15% reserve taken off each layer's tracks.

The first view failed two sign-off checks, which the flow then fixed for
every later run:

* ``electrical``: 10 SE pins at 0.35 ns of slew at SS (limit 0.32 ns). The
  scan-enable tree, grouped on the first placement, had leaves that
  reached across ``u_store_xy`` once the timing-driven placement had moved
  the flops. The placement stage now builds the tree again on the final
  places, ends a leaf at any gap of 8 um, and lets the repairs buffer its
  nets. Kept whole, its root net had reached its 15 buffers over the whole
  view with 0.40 ns of slew.
* ``clocks``: 3 register clock pins at 100 ps of slew at TT (limit 60 ps).
  The placer had put ``g_lane[0].u_fma.s2_product[29]`` east of
  ``u_store_xy`` and its clock gate west of it, and the routed clock net
  took 145 um around the SRAM. Registers more than 20 um from their gate
  now get a copy of the gate among them, ahead of the clock tree (39
  gates, 94 registers in that view).

With both fixes the view routed with no violation, +37.8 ps at SS and
+11.8 ps at FF, and passed ``electrical``, ``clocks``, ``slack`` and
``routing``. The top did not close:

::

    route: SS global route, setup wns -4.8 ps, tns -4.8 ps, hold wns 25.8 ps
    balance: routed, taps at 204.9 ps, view registers 397.3 to 437.3 ps,
      top's registers 374.2 to 465.0 ps (mean 414.2 against 409.0),
      centres +2.3 ps apart, skew 90.8 ps
    final: 33320 cells, 8963.3 um2 with SRAMs and taps, utilization 74.7%
    final: 499930 um of signal wire

The top's global route had 13.6% of its tracks in use and 16 edges over
the reserve, no more than release 2.1's, but the repairs on it left setup
at -4.8 ps and detailed routing laid 499,930 um of signal wire, 1.5 times
the global route's 334,939 um. The registers' clock arrivals on the routed
top spread over 91 ps, against 63 ps on the tree stage's estimate, the
latest of them in the configuration matrix two gates down, and the core
skew missed its goal of 90 ps. A tree of tighter skew behind each gate
(30 ps in place of 60 ps) made it worse, 113.3 ps, and moving late gates
up their trees on the routed top loaded the upper nets and took the
latest registers to 647 ps. Both were taken out.

Second attempt: view at 67%, spine at 55% (release 3.0)
--------------------------------------------------------

The spine's logic at 55% makes the spine 50.49 um tall, and the view at
67% is 118.2 x 78.84 um, for a die of 250.776 x 212.49 um (53,287 um2,
84.5%). The view's global route used 35.5% of its tracks, M4 48.3%, with
2 edges over the reserve and none short, its tightest area again the
south-east corner of ``u_store_xy`` (115%). The top's used 12.9%, with 16
edges over the reserve, on M6, and none short.

.. figure:: ../doc/images/ccp_view_congestion.png

   The view's global route in release 3.0.

.. figure:: ../doc/images/ccp_top_congestion.png

   The top's global route in release 3.0, over M2 to M7, with the views
   blocked to M5.

::

    route: SS global route, setup wns 92.8 ps, tns 0.0 ps, hold wns 35.6 ps
    route: FF global route, setup wns 248.0 ps, tns 0.0 ps, hold wns 11.7 ps
    balance: routed, taps at 200.8 ps, view registers 392.0 to 429.5 ps,
      top's registers 361.8 to 418.9 ps (mean 397.7 against 403.9),
      centres -20.4 ps apart, skew 67.6 ps
    final: 28388 cells, 8489.8 um2 with SRAMs and taps, utilization 68.2%
    final: 283681 um of signal wire

The top then needed no repair beyond hold on its global route, and its
routed registers spread over 57 ps.

Two more changes followed from the sign-off runs of this outline:

* Bumps. ``flow/bumps.py`` had centred release 1.2's array by its first VDD
  column. On the new die that left 36 um of the spine's east end, where the
  result FIFOs and the merge draw most, beyond the last VDD column, and the
  top dropped 2.60% on VDD (limit 2%). With the VDD columns moved east,
  VSS dropped 2.07%. The array now alternates the rails' columns every
  16.2 um and ends as near the east edge as the straps allow, and the top
  drops 1.91% on VDD and 1.54% on VSS.
* West inputs. Flat hold at FF was +8.2 ps on ``pos_data[117]`` into
  ``u_batch_buf.head_data[117]``, behind 605 hold buffers in the west
  inputs. The inputs' budgets count from the register at the mean clock
  arrival, a view's, and the batch buffer's input registers, two gates and
  three branch levels down, were clocked 10 ps (FF) to 14 ps (SS) after the
  views' mean once the routed balance had centred the top's range on the
  views'. The routed balance now aims the top's range 20 ps ahead of the
  views', and takes out its delay buffer: the west inputs' flat hold at FF
  is +16.9 ps, and the worst flat hold is now +8.3 ps on ``haddr[9]``, an
  ``hclk`` input. The hold buffers that the repairs ahead of routing put in
  the west inputs stay (605), because the tree stage's estimate reads the
  top's registers 33 ps late against the views, where the routed top has
  them 20 ps early.

Release 2.1 against release 3.0
-------------------------------

Release 3.0's figures are those of commit 3eab75a's layouts, from the
sign-off runs and the own checks, and equal those of the clean release run
of commit 6e5804f, whose final DEFs are byte for byte the same; release 2.1's are those of the clean run
of commit 4758cad and, for the global routes, of its rebuild at commit
8f81666. Power and drop rest on the SRAMs' typical-only models and are
estimates.

=======================================  ==================  ==================
figure                                   release 2.1         release 3.0
=======================================  ==================  ==================
die                                      277.128 x 227.610   250.776 x 212.490
                                         um, 63,077 um2      um, 53,287 um2
view outline                             131.40 x 87.48 um   118.20 x 78.84 um
starting utilization, view and spine     54.5%, 52.0%        67.4%, 55.8%
final utilization, view and top          57.4%, 64.6%        71.4%, 68.2%
signal wire (sign-off), view and top     196,044 um,         188,601 um,
                                         284,451 um          283,265 um
global route, tracks in use              28.7%, 11.4%        35.5%, 12.9%
edges over the reserve, short            20 and 13, none     2 and 16, none
router violations, sign-off DRC          0, pass             0, pass
setup at SS, view and top                +31.1, +87.4 ps     +42.9, +93.5 ps
hold at FF, view and top                 +9.0, +7.2 ps       +11.2, +8.6 ps
flat setup at SS, hold at FF             +24.9, +3.2 ps      +35.8, +8.3 ps
flat hold from the west inputs, FF       +3.2 ps             +16.9 ps
hold buffers: view, top, both levels     2.15%, 4.51%,       2.13%, 3.54%,
                                         2.60%               2.40%
core skew, tap spread, insertion at SS   73.0, 0.2,          74.5, 0.9,
                                         429.7 ps            436.3 ps
idle and full load at TT                 0.462, 56.959 mW    0.463, 57.444 mW
static drop, view and top (VDD)          0.21%, 1.86%        0.17%, 1.91%
spare groups, view and top               17 and 22           17 and 24
spare area share, view and top           0.59%, 0.73%        0.59%, 0.80%
farthest row point from a group          24.81, 24.60 um     24.87, 23.68 um
=======================================  ==================  ==================

Not run or not checked: release 2.1's global routes were judged from the
router's reports alone, since its flow wrote no guides, and no third
outline was tried, because the second met the die goal with every target
that release 2.1 meets.
