H-tree, clock trees and routing of the top
==========================================

The top was taken from placement to GDS for the first time, with the H-tree
built by script, the core tree balanced to the views, and the view's routed
abstract, timing views and GDS. Each run rebuilt the top from its floorplan
on 8 threads in about three minutes; the view was rebuilt alongside and came
out the same, byte for byte.

First route
-----------

Global routing met timing (+112.5 ps at SS, hold +12.0 ps at FF), but
detailed routing stopped after 5 rounds with 674 violations that no longer
fell, all at the pin edges of the three unmirrored result FIFOs
``u_fifo0_hi`` to ``u_fifo2_hi``:

::

    [INFO DRT-0199]   Number of violations = 674.
    [WARNING DRT-9910] 674 violations are left after 5 rounds; this layout does not close.

    360 Metal Spacing M4, 156 Short M4 (signal against VDD and VSS),
    120 Lef58EolKeepOut M4 and M5, 17 Short M6, 11 Cut Spacing V4 to V6

A FIFO's signal pins are 0.024 um squares on its M4 edge, and its M4 supply
bars begin 0.048 um inside that edge. Where an M5 track ran 0.012 um inside
the pin edge (``u_fifo0_hi`` and ``u_fifo1_hi`` at a multiple of 0.048 um),
the router dropped vias onto the pins, and their M4 enclosure reached the
bars. The FIFO whose pin edge stood midway between two tracks
(``u_fifo3_hi``) had no violation, and the mirrored ones none either. Every
unmirrored FIFO now stands with its pin edge midway between two M5 tracks
(``flow/dimensions.tcl``), and the route ends with none.

Sign-off timing group
---------------------

The first routed top (commit b90756e) passed slack, corners, clocks,
exceptions, constrained and sdc, and failed two checks:

::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 46 pins over; worst u_view2/scan_en 0.5418 ns (at most 0.2244)
    FAIL  parasitics   0 of 3 items passed
            fail SS: 5 of 35871 loaded nets have no or partial parasitics (unrouted or open?):
            clk_balance_0, clk_balance_1, clk_balance_2, htree_east, htree_west

The five nets had the names of the cells that drive them, which the
extracted parasitics did not tell apart. They were renamed
(``htree_leg_west``, ``htree_leg_east``, ``clk_delay_N``). The scan-enable
tree had placed each view's ``scan_en`` by the view's origin, which for the
south views lies at the die's south edge, and its nets were kept from the
repairs. Three steps closed it: the views' pins placed by their own position
(23 pins over, 0.273 ns at ``u_view0/scan_en``), the top's enable nets left
to repair (1 pin, 0.255 ns), and a buffer of its own at each view's
``scan_en`` pin (none).

=================================  ==========  ==========  ==========  ==========
figure                             b90756e     pin place   net repair  7dfdf9b
=================================  ==========  ==========  ==========  ==========
setup, SS, extracted (flow)        +48.0 ps    +62.9 ps    +133.4 ps   +78.8 ps
hold, FF, extracted (flow)         +9.1 ps     +11.2 ps    +10.7 ps    +11.9 ps
pins over their slew limit, SS     46          23          1           0
nets without parasitics            5           0           0           0
cells of the top                   34,359      34,242      34,562      35,045
=================================  ==========  ==========  ==========  ==========

Layout at 7dfdf9b
-----------------

=======================================  ==============================
figure (7dfdf9b)                         value
=======================================  ==============================
setup at global route, placement         +84.8 ps
tap arrivals after the tree, SS          233.7 to 233.9 ps (estimates)
top's registers, mean, SS                369.2 ps before, 446.2 ps after
                                         3 delay buffers (target 432.3)
setup at global route, SS                +38.6 ps
detailed route violations                0
setup, SS, extracted                     +78.8 ps
hold, FF, extracted                      +11.9 ps
utilization of the spine                 65.2%
=======================================  ==============================

The balance stops at the first buffer that reaches the target, so the
top's registers ended 13.9 ps late.

Layout with the final power grid
--------------------------------

The power grid was then changed (``runs/top_power.rst``). With four M5
straps a rail over each SRAM, the repairs on global routes left the merge's
32-bit primitive counter, whose carry runs through 25 gates, at +7.6 ps,
because setup repair stops at its margin of 10 ps:

::

    Startpoint: u_merge.prim_id[3]$_SDFFE_PP0P_
    Endpoint: u_merge.prim_id[31]$_SDFFE_PP0P_
                                  10.0   slack (MET)

The top's repairs now keep 40 ps of setup margin (the view's stay at 10 ps),
and the view came out the same.

=======================================  ==============  ==============
figure                                   SRAM straps     fe51ceb
                                         (10 ps margin)  (40 ps margin)
=======================================  ==============  ==============
setup at global route, placement         +157.3 ps       +159.4 ps
setup at global route after the tree     +7.6 ps         +92.3 ps
setup, SS, extracted                     +10.0 ps        +83.5 ps
hold, FF, extracted                      +11.1 ps        +10.8 ps
hold buffers, share of the top's area    1.7%            1.5%
SLVT share of the top's cells            2.8%            4.3%
cells of the top                         35,354          35,594
=======================================  ==============  ==============

The via stacks of the power grid were then cut to 6 rows of cuts, and the
view's supply straps widened (``runs/top_power.rst``). The layout at commit
291c852 (``top_stack_rows``) read +153.4 ps of setup at SS and +11.2 ps of
hold at FF after extraction, and the one at commit 20e61fb
(``top_view_straps``) +150.7 ps and +11.9 ps. Its clock slew at TT failed
sign-off at a leaf that drove an SRAM clock pin, and with such leaves made
``BUFx12`` the final layout at commit 5d18bd1 (``top_final``) reads
+143.1 ps and +12.0 ps. The last whole sign-off run judged the final layout
(``runs/top_signoff.rst``), and flat timing and the own checks of it are
in the README's table.

What was not done
-----------------

* The balance does not choose between the last two buffer counts; two
  buffers would have left the top's registers 10.3 ps early.
* The repair on global routes adds about 5,700 buffers on nets that run
  into or over the views, for sharper edges, which no limit asks for.
