ECO of CULL.CW on release 1.0
=============================

Release 1.1 adds CULL bit 4, CW, which selects clockwise front faces
(``doc/interface.rst``, "Configuration registers"). It was made as an ECO on the final databases of
release 1.0 (commit 7e711cf), with 1.0's RTL, bench, constraints and flow
unchanged. The patches in ``eco/`` change a copy of the sources, and
``flow/eco_view.tcl`` and ``flow/eco_top.tcl`` edit copies of the
databases (``doc/layout.rst``, "ECO of release 1.1"). The figures below
come from the layouts of commit 03393e1 and the sign-off runs of commit
d5fdb24 unless another run is named.

Steps
-----

1. ``make eco-source`` copies ``rtl``, ``model``, ``tb``, ``tests``,
   ``models`` and ``designs`` to ``build/eco/src`` and applies the four
   patches. ``make eco-synth`` synthesizes the patched RTL of both levels,
   which serves only as the reference of the equivalence checks.
2. The view's ECO reads 1.0's ``6_final.odb``, removes the fill, locks
   every cell, adds and connects five cells, legalizes them, routes the
   touched nets incrementally, fills again and writes the database, DEF,
   netlist, SPEF and timing reports.
3. The view's abstract and its SS, TT and FF timing views are written again
   from the ECO's database, one corner a session.
4. The top's ECO does the same on 1.0's top with eight cells, timed with
   the views' new timing views.
5. Both GDS files are merged as for 1.0.

The ECO stages of both levels take about a minute on 8 threads, and a
second run gives the same DEF and SPEF byte for byte.

Cells and nets
--------------

The change needs one register for each CW bit and the gates that bring CW
into the logic that 1.0 already has. Every new register takes a data net of
1.0 that already carries bit 4 of the configuration data behind the CULL
bank's reset (the matrix registers' bit 4 take it), so no data gate is
added.

=================================  =============  ============  ==========
figure                             ``ccp_view``   ``ccp_top``   goal
=================================  =============  ============  ==========
registers added                    1              4             ``SDFHx1``
gates added                        4 ``XNOR2x1``  4 ``OA21x2``
cells added                        5              8             5 and 8
cells removed, moved, resized      0              0             0
nets with changed pins             13             28
nets rerouted                      15             38            recorded
=================================  =============  ============  ==========

In the view, each lane's determinant sign reaches the cull unit at two pins,
one in each polarity (the BACK term and the FRONT term), so each pin gets
an XNOR of its own net with the inverted CW, which is its net XOR CW. At
the top, one ``OA21`` for each view joins the CW term (CULL word selected,
CW set) to bit 4 of the view's configuration word at the root of its AND
tree, which the beats and the read-back share. The select is the net that
bit 3's CULL term uses.

Each new cell is set at its target and moved by the legalizer to the
nearest free sites. The stages' logs (``build/eco/<level>/6_final.log``)
give the reason with each place, shortened here:

::

  view  u_cfg.cull[4]               (81.000, 14.310)   next to u_cfg.cull[3], on their gate u_cfg.clockgate$_97
        u_cull.back_sign_0_gate     (82.458, 41.310)   beside its load u_cull._0751_/A
        u_cull.back_sign_0_n_gate   (81.864, 40.230)   beside its load u_cull._0753_/B1
        u_cull.back_sign_1_gate     (82.188, 42.390)   beside its load u_cull._0698_/B
        u_cull.back_sign_1_n_gate   (82.674, 40.770)   beside its load u_cull._0700_/B1
  top   u_cfg_regs.cull_cw[0]       (59.616, 105.030)  next to u_cfg_regs.cull[3], on u_cfg_regs.clockgate$_388
        u_cfg_regs.beat_cw_0_gate   (64.206, 99.090)   beside u_cfg_regs._4268_/B, root of bit 4 of view 0's word
        u_cfg_regs.cull_cw[1]       (55.782, 95.580)   next to u_cfg_regs.cull[7], on u_cfg_regs.clockgate$_389
        u_cfg_regs.beat_cw_1_gate   (53.838, 102.870)  beside u_cfg_regs._4565_/B, root of bit 4 of view 1's word
        u_cfg_regs.cull_cw[2]       (50.490, 91.800)   next to u_cfg_regs.cull[11], on u_cfg_regs.clockgate$_387
        u_cfg_regs.beat_cw_2_gate   (49.950, 93.690)   beside u_cfg_regs._4857_/A, root of bit 4 of view 2's word
        u_cfg_regs.cull_cw[3]       (65.880, 113.400)  next to u_cfg_regs.cull[15], on u_cfg_regs.clockgate$_115
        u_cfg_regs.beat_cw_3_gate   (64.692, 109.080)  beside u_cfg_regs._5153_/B, root of bit 4 of view 3's word

The XNOR gates stand at their loads, so each sign net keeps its route to
the cull unit, and the CW net, one net from ``u_cfg.cull[4]`` to all four
gates, is the only long new wire. The new cells take 1.06 um2 in the view and
1.87 um2 at the top, which leaves the placed utilization at 57.1% and
64.0%.

Each new register stands beside bit 3 of its bank on that bank's clock
gate, and is spliced into the scan chain right after it. The routed
figures of sign-off ``frozen`` (7 of 7 items at both levels, the new
registers listed as the clock trees' only exceptions):

==================  =========  =========
figure              view       top
==================  =========  =========
cells_added         5          8
cells_removed       0          0
cells_moved         0          0
cells_resized       0          0
nets_rerouted       15         38
==================  =========  =========

The router changed 2 nets in the view and 10 at the top beyond those whose
pins changed. At the top these include three clock leaf nets
(``clknet_leaf_64``, ``_120`` and ``_123`` of ``clk_core``), which were
routed again beside new cells. The new registers' clock arrivals lie within
0.4 ps of the other sinks of their gates.

Timing, clocks and power
------------------------

==============================================  ==============  ==============
figure                                          1.0             1.1
==============================================  ==============  ==============
view setup at SS, sign-off                      +48.5 ps        +48.5 ps
view hold at FF, sign-off                       +10.2 ps        +10.2 ps
top setup at SS, sign-off                       +153.6 ps       +153.6 ps
top hold at FF, sign-off                        +9.7 ps         +9.7 ps
flat setup at SS, ``func``                      +36.6 ps        +36.7 ps
flat hold at FF                                 +8.7 ps         +8.5 ps
clock-gate enables, setup at SS / hold at FF    +203.0 / +32.1  +202.4 / +31.9
top to view and view to top hold at FF          +44.6 / +19.6   +44.6 / +19.6
clk insertion delay at SS                       462.7 ps        462.7 ps
core skew over both levels at SS                96.1 ps         96.2 ps
idle power at TT (estimate)                     5.709 of        5.709 of
                                                52.330 mW,      52.337 mW,
                                                10.91%          10.91%
view power at TT, sign-off (estimate)           20.82 mW        20.82 mW
hold buffers, SLVT share                        3.37%, 4.00%    3.37%, 4.00%
flops on the scan chains                        33,133          33,141
==============================================  ==============  ==============

The 1.0 figures are those of the release (``runs/release.rst``). The 1.1
flat, clock, cell and power figures come from ``make eco-checks`` on the
layouts of commit 03393e1. Every new cell has at least 270 ps of setup and
23 ps of hold slack at its pins, so no hold buffer was needed. The skew rose
by 0.1 ps at ``u_view3/u_store.access_data[74]``, away from every edit.

The view's chain 0 is 1,699 flops long, its others 1,698, and the top's
own chains on ``clk`` 1,956, 1,957 and 1,955 (1.0: 1,954, 1,955, 1,955),
with 101 on ``hclk``.

What failed
-----------

The first ECO of the top named its new registers as synthesis names the
patched RTL, ``cull[5 * view + 4]``, because synthesis flattens a
``[3:0][4:0]`` array. With 1.0's names kept, sign-off ``equiv`` paired the
CULL registers of views 1 to 3 with the wrong bits, and 45 next states
differed. Renaming those 12 registers made ``equiv`` pass, but ``frozen``
then counted them as changed cells. The patch now keeps CW in a register of
its own (``cull_cw``), so the CULL bits of 1.0 keep their names, and both
checks pass.

``make check-equivalence-eco`` was undecided after 492 s with the hints of
1.0's synthesis, which describe another reference: the checker left 1,091
registers unpartnered. With the patched synthesis's hints it proves the
routed view EQUIVALENT to the patched RTL in 11 s, and it finds 1.0's view
NOT-EQUIVALENT to it at ``res_data[9]``, the header flag BACK, as it must.

The floorplan check of the final DEFs failed ``scan_enable`` at both
levels, because each new register had taken its neighbour's scan-enable
net, which already drove the tree's limit of 24 pins. Each now takes the
nearest scan-enable net with room (8 to 11 loads).

Destroying the wires of the touched nets before the detailed route made
the router lay the long nets anew, and it changed 80 untouched nets of the
view. Routing from the remaining wires changed 2.

Synthesized cell count
----------------------

The sign-off command's ``synth_cells`` was 2 lower than synthesis's count
for the view (25,292 against 25,294) and 14 lower for the top (15,514
against 15,528). It counts standard cells only and leaves out every
instance of a cell that the configuration lists as a macro: the view's two
``fakeram_256x64``, and at the top the four ``ccp_view`` instances, two
``fakeram_256x64`` and eight ``fakeregfile_128x64``. A count of the
netlists' instances by cell type gives synthesis's totals, and without
those instances the command's. Tie cells, buffers, clock gates and
unconnected outputs take no part. The patched RTL synthesizes to 25,305
cells for the view, which the command counts as 25,303.

Not checked
-----------

No gate-level simulation of the ECO'd netlists with CW set was run beyond
the sign-off command's own. The kit's LEF has no antenna rules, so the
antenna check of the ECO's routes finds nothing by construction.

Release run
-----------

One ``make signoff`` from a clean checkout of commit 82ce9be, with
``build/`` empty, an empty home folder, the lock folder beside the
checkout and 8 threads, rebuilt release 1.0 and its ECO and ran the
sign-off command on all four configurations and the own checks on both
designs, in 63 minutes:

::

  SIGNOFF PASS ccp_view: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ccp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS ccp_view_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS ccp_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
  == check-equivalence-final ... 8 passed, 0 failed    (1.0)
  == check-equivalence-eco ... 8 passed, 0 failed      (1.1)

Every figure equalled ``runs/signoff.csv`` (``record`` passed at all four).
In the same checkout, ``make handoff`` and ``make check-handoff`` gave 54
files and 52 of 52 checks for 1.0, and ``make eco-handoff`` and
``make eco-check-handoff`` 54 files and 54 of 54 checks for 1.1, with both
LEF abstracts equal to 1.0's and the worst difference between the top's SS
model and flat timing 0.9 ps at ``out_valid``.
``make eco-check-handoff-bad-inputs`` failed, as it must, on a renamed pin
in the top's LEF (4 checks), a renamed pin in its SS model (4), swapped SS
and FF models (7) and a moved pin shape in the view's LEF (4).

``.ci/run`` on a clean checkout of commit d5fdb24 with an empty home
folder passed all 15 steps in 19 minutes on 8 threads, almost all of it beside a
whole sign-off run of ``ccp_top_eco`` on the same machine.
