Layout of the view
==================

``ccp_view`` is taken from its placed database to GDS in three stages, each
with its own script and database. The timing views that the top is placed
and timed with are written from the final database.

=============  =======================  ========================  =================
stage          script                   database or views         make target
=============  =======================  ========================  =================
clock tree     ``flow/cts.tcl``         ``5_cts.odb``             ``cts-view``
routing        ``flow/route.tcl``       ``6_route.odb``           ``route-view``
finishing      ``flow/final.tcl``       ``6_final.odb``           ``final-view``
GDS            ``flow/merge_gds.py``    ``6_final.gds``           ``final-view``
timing views   ``flow/abstract.tcl``    ``ccp_view.lef``,         ``abstract-view``
                                        ``ccp_view_*.lib``
=============  =======================  ========================  =================

The stages after placement load the SS and FF libraries into one session,
so that every repair sees setup at SS and hold at FF together.

Clock tree
----------

The tree is built from the ``clk`` pin, which is the view's tap of the top's
H-tree. It uses LVT buffers (``BUFx4``, ``BUFx8`` and ``BUFx12``, with a
``BUFx12`` at the root) and is routed on M4 and M5. Its wires are estimated
as M5 wire, because the platform's clock value (51 ohm/um) is far above that
of M4 and M5 (20 and 19 ohm/um). The skew of the tree is bounded at 30 ps.
Without a bound the builder trades skew for setup slack, which the top
cannot see in the view's timing model.

The two store SRAMs are taken off the clock net while the tree is built, and
each is then connected to the nearest leaf net of the register tree. Left
on the net, they would get a branch of their own that is clocked well ahead
of the flops around them. Each SRAM gets its own leaf, because its clock pin
is a 25 fF load. The SRAMs are then clocked at the late end of the flops.
This eases setup into the SRAMs and costs hold buffers on their inputs,
which need 50 ps of hold at every corner.

=========================================  ====================
figure (SS)                                value
=========================================  ====================
clock buffers                              188, 5 levels
tree latency at the flops, as built        211.7 to 217.0 ps
largest slew at a flop, as built           37.1 ps
earliest flop clock arrival, extracted     176.8 ps
latest clock arrival, extracted            242.9 ps (``u_store_zw``)
=========================================  ====================

Repairs after the tree
----------------------

The port budgets of the constraints count from the mean clock arrival at
the view's registers. The constraints are therefore read again once the tree
stands (``::clock_tree_built`` set to 1) and the wires are estimated, and
once more on the global routes. Setup and hold are then repaired at both
corners.

==================  =======  ==================================================
margin              value    reason
==================  =======  ==================================================
setup               10 ps    global routes read setup up to 28 ps worse than
                             the estimates after the tree, so the repairs
                             there stay small
hold                12 ps    extraction reads hold about 4 ps worse than
                             global routes on the scan input paths, and flat
                             timing across both levels reads 4 to 6 ps worse
                             than the view alone
==================  =======  ==================================================

The block ends with 6.7 ps of hold slack at FF on extracted wires, on the
scan input of chain 2 (``scan_in[2]``).
Hold buffers are ``BUFx2``, the smallest buffer that the flow allows, and
their area is capped at 10% of the cell area.

Routing
-------

Signals are routed on M2 to M5 and the clock on M4 and M5. M1 carries the
cells' pins only, and nothing is routed above M5. Global routing has 15% of
the capacity of M2 to M5 held back for the detailed router. The stage stops
before detailed routing when the global route overflows or when setup slack
on global routes is below -20 ps. Detailed routing runs for at most 64
iterations, and the stage stops when violations remain. The kit's LEF has no
antenna rules, so the antenna check is run and is expected to find nothing.
A repair and a second detailed route follow only when it does.
``make final-check`` runs the floorplan check on the final DEF, which also
holds every routed wire to M5.

Finishing
---------

Every gap in the rows is filled with ``FILLER`` and ``FILLERxp5`` cells of
all three threshold flavors, because a filler must match the implant of the
cells beside it. The final database, DEF, netlist (without taps and fill),
SPEF and SDC are written from ``6_final``, the database and DEF before
extraction. Timing is reported on extracted wires with one set of RC rules
for both corners, which is all the kit has.

The GDS is merged by KLayout from the final DEF and the kit's cell layouts in
RVT, LVT and SLVT. The LEF paths are given in full, because the technology
file's paths count from the DEF's folder and a LEF that is missed there costs
the GDS its vias with only a warning. The kit has no layout of
``fakeram_256x64``, so its cell stays empty and sign-off treats it as a black
box.

Timing views
------------

The abstract and the SS, TT and FF Liberty views are written from the final
database with its extracted parasitics, one corner in each session. With
several corners loaded, every view would get the slow clock-to-output. The
constraints are copied without ``set_driving_cell``, because a driving cell
on ``clk`` would be counted into every arc of the view. The clock is
propagated, so the view's own tree delay is part of its model (about 200 to
290 ps at SS, by input slew). The abstract blocks M1 to M5 over the whole
view but for its pins.

Results
-------

=======================================  ======================
figure                                   ``6_final``
=======================================  ======================
cells (no taps or fill)                  36,351
cell area with SRAMs and taps            6,904.7 um2
placed utilization                       57.0%
hold buffer area                         99.0 um2 (1.4%)
SLVT share of the cells                  1.8%
setup slack, SS                          +60.8 ps
setup slack, FF                          +272.8 ps
hold slack, SS                           +27.5 ps
hold slack, FF                           +6.7 ps
global route overflow                    0
detailed route violations                0
antenna violations                       0
signal wire                              217,251 um
=======================================  ======================

Sign-off's own timing run, recorded in ``runs/view_route.rst``, was made on
the layout before the operand selects were registered
(``runs/operand_select.rst``) and has not been repeated on this one. The
SRAM paths rest on the SRAMs' typical timing view and are estimates.

.. figure:: images/ccp_view_route.png

   ``ccp_view`` after routing and fill.
