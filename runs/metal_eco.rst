Metal-only ECO of release 2.2
=============================

Release 2.2 takes a determinant of +inf or -inf as degenerate
(``doc/arithmetic.rst``, "Determinant"). It was made on release 2.1's
routed view by rewiring spare cells, with no cell added, removed, moved or
resized (``doc/layout.rst``, "ECO of release 2.2"). The RTL change is
``eco/rtl.patch``; ``eco/model.patch``, ``eco/tb.patch``,
``eco/tests.patch`` and ``eco/unit.patch`` change the reference model, the
testbench, the cases and the view's unit testbench. The attempts below ran
on a trial 2.1 view (the spare groups of commit 716d3b5, which the release
keeps cell for cell in the cull unit), and the figures of the release on
the release run named in the README.

Patch
-----

``flow/eco_patch.py`` simulated release 2.1's routed view and the view
synthesized from the patched RTL from the same register states, 512
patterns a set, with the two lanes' determinant registers
(``g_lane[*].u_fma.s4_result``) drawn from zeros, infinities, NaNs,
subnormals and finite values. Of 8,023 points compared (6,793 next states,
the clock gates' enables, the SRAM inputs and the outputs), 27 differ: the
KEEP, BACK and DEGENERATE flags of the result unit's nine entries. Their
fan-in holds 581 input pins, and two pins held at 1 make every point equal,
on a second set of patterns as well::

    patch: 27 points differ before the patch, 27 of them next states
    patch: tie u_cull._0815_/A1 to 1, 16 differing bits left
    patch: tie u_cull._0760_/A1 to 1, 0 differing bits left
    patch: 2 tied pins, every point equal on 1024 patterns

Each pin is the A1 input of the lane's ``AO32`` gate that forms the
degenerate term as ``(E & M) | Z``, with ``E`` the exponent at all ones
(A2, A3), ``M`` a nonzero mantissa (A1) and ``Z`` a zero (B1, B2). With A1
at 1 it gives ``E | Z``, the patched rule, and KEEP, BACK and the FRONT
term are all formed from that gate's output. The mantissa term still
reaches B2 through its inverter, so it stays observable for scan.

Spares used
-----------

========  ========================  ===================  ========  ========
lane      gate and pin              spare                distance  result
========  ========================  ===================  ========  ========
0         ``u_cull._0815_/A1``      ``spare_g08_tiehi``  21.12 um  routed
1         ``u_cull._0760_/A1``      ``spare_g12_tiehi``  14.76 um  routed
========  ========================  ===================  ========  ========

Distances are Manhattan, from the pin to the TIEHI's output. Both are the
nearest TIEHI of their lane.

Attempts at holding M4 and M5
-----------------------------

The view's ``frozen`` table holds M4, M5, V3 and V4 as well as the base
layers. Release 2.1's view routes two-pin nets of 10 to 25 um on M4 and M5,
and the net that lane 1's pin leaves runs 17.6 um on M4.

1. One incremental session (commit c441bb4): the pins move to the tie
   nets, and global and detailed routing run incrementally up to M5. The
   route was clean and no cell changed, but the router laid the tie nets
   and 13 untouched neighbours anew, up to M5. ``frozen`` failed on the
   layers::

       fail layer/M4: 8 changes: _1068_ (VIA34 new at 49.077 40.572), ...
       fail layer/M5: 3 changes: net557 (VIA45 new at 48.876 40.044), ...

   Global-route layer adjustments of 1.0 on M4 and M5, or a signal layer
   range of M2 to M3 for the global route alone, gave the same wires.
2. The same session with the router's top layer at M3. The detailed router
   then took the existing wires on M4 and M5 as violations: 80,589 left.
3. Two sessions (commit 468cd69 and after). The first takes the pins off
   their nets and lets the incremental router trim those two nets, which
   it did on M1 to M3. The second reads that DEF, makes every other signal
   net special so that its wires stand, and routes the tie nets on M2 and
   M3. Lane 0 routed clean. Lane 1 left three end-of-line violations on M2
   at its AO32, against the held wire of its neighbour pin B1
   (``u_cull._0157_``), with every one of the three nearest TIEHIs, and a
   short with M1 allowed. Routed together with the other nets of the
   tied gate whose wires lie below M4 (A2, A3, B1, B2), it was clean, and
   ``frozen`` passed all 10 items on the trial view, M4, M5, V3 and V4
   among them.

The third is the ECO stage of the release.

Release
-------

On the release run of commit 4758cad the derivation, the spares and the
routes were those above. ``frozen`` of ``ccp_view_eco``::

    PASS  frozen       10 of 10 items passed
    base_layers, placement, ports, pins, pin_order, outline: 0 changes
    layer/M4, layer/M5, layer/V3, layer/V4: 0 changes
    cells_added 2, cells_removed 0, cells_resized 0, cells_moved 0,
    nets_rerouted 8

The two cells counted as added are the spare TIEHIs, which had no
connection in 2.1 and so no place in its netlist; no cell was placed,
moved or removed, as base_layers and placement show. The eight nets are the
two tie nets, the two nets that lost a pin (``u_cull._0152_`` and
``u_cull._0204_``, trimmed on M1 and M2, and M1 to M3) and four nets of the
tied gates (``u_cull._0154_``, ``_0157_``, ``_0158_`` and ``_0206_``); the
other four nets of those gates came back as they were. The masks that
changed are M1, M2, M3 and the vias between them (V1, V2).

==========================================  ==============  ==============
figure                                      2.1             2.2
==========================================  ==============  ==============
view sign-off, setup SS and hold FF         +31.1, +9.0 ps  +31.1, +9.0 ps
top sign-off with the view's timing views   +87.4, +7.2 ps  +87.4, +7.2 ps
view, worst through the tied gates (2.0)    setup +205 ps at SS, hold +126 ps at FF
view power (sign-off, TT)                   21.990 mW       21.990 mW
view signal wire                            196,044 um      196,084 um
equivalence with the RTL                    2.1's RTL       patched RTL,
                                                            EQUIVALENT
==========================================  ==============  ==============

Tying A1 only removes timing arcs, so no path through the gate became
shorter, and no hold buffer was needed. The tie nets are constants.

The top of 2.2 is 2.1's database, which ``flow/eco_top.tcl`` writes byte
for byte as it was, timed with the ECO view's timing views. Sign-off's
``frozen`` check of ``ccp_top_eco`` then stops with "frozen.start is the
final layout itself", so it stands in ``signoff/pending`` as a tool item,
and ``make check-eco-top-unchanged`` compares the top's DEF, netlist and
parasitics with 2.1's in its place (it fails on a copy with one cell
moved). Every other check of ``ccp_top_eco`` passed.

The ``.odb`` form of ``frozen.start`` does not avoid this. Release 2.1's
``build/ccp_top/6_final.odb`` fails in the sign-off command's own OpenROAD
with "incompatible database schema revision 0.139 > 0.129", because the
router writes a newer schema, so the DEF form is the only one that the
command reads.

Function
--------

The patched testbench passed on the patched RTL at both levels (bench 15 of
15 in the view's configuration, 16 of 16 at the top) and fails on 2.1's
RTL, first at primitive 25 of the errors case, whose determinant is -inf.
Sign-off's mutants of the patched design: view 30 of 30 and 19 of 20, top
28 of 30 and 19 of 20. The 17 hand mutants of the changed decision
(``make eco-mutants``) were all killed. ``make eco-cases-check`` found the
patched case files equal to the patched generator's output.

The ECO stages were last run for release 2.2, at commit 8f81666, which
keeps the patches of ``eco/``, the ECO's sign-off configurations and the
frozen tool item in ``signoff/pending``. The head's sources now carry the
rule, so the ECO is no longer part of ``make signoff`` or CI, and the hand
mutants run on ``rtl/`` as ``make cull-mutants``.
