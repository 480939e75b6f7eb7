Integration notes
=================

Chiclayo-CCP is delivered as one hard block, ``ccp_top``, with the four
copies of ``ccp_view`` inside it. The GPU places two such blocks, one per
geometry front end. Ports and registers are specified in :doc:`interface`.

Views
-----

``make`` builds the hand-off views of each level under ``build/``:

==============  ======================================  ==========================
view            ``ccp_view``                            ``ccp_top``
==============  ======================================  ==========================
GDS             ``build/ccp_view/6_final.gds``          assembled with the views'
                                                        GDS
LEF abstract    ``build/ccp_view/ccp_view.lef``         written from the routed top
Liberty         ``build/ccp_view/ccp_view_SS.lib``,     one per corner, as for the
                ``_TT.lib``, ``_FF.lib``                view
netlist         ``build/ccp_view/6_final.v``            final netlist
parasitics      ``build/ccp_view/6_final.spef``         one per corner
constraints     ``constraints/ccp_view_func.sdc``,      ``constraints/ccp_top_*``
                ``constraints/ccp_view_shift.sdc``
==============  ======================================  ==========================

Each Liberty view of the partition is written in a session with that corner
alone, from constraints without a driving cell on the clock port, so that
its clock-to-output and hold figures are those of the corner. The top's
views follow the same rule. The top's routed views are not built yet.

Both SRAM types have only a typical timing view, so every figure on a path
through an SRAM is an estimate and carries a 10% derate.

Placement of the block
----------------------

The block is a rectangle with its pins on three edges:

======  ==========================================================
edge    ports
======  ==========================================================
west    position and index links, ``rst_n``
east    output link
south   ``clk`` at the middle, AHB-Lite, ``hclk``, ``hresetn``,
        ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
======  ==========================================================

Signals use M1 to M7. M8 and M9 carry the supply straps and are free of
signals, so the chip's grid joins the block on M9.

Clocks and budgets
------------------

``clk`` (1.111 ns) and ``hclk`` (2.5 ns) are asynchronous. The port budgets
count from the mean clock arrival at the block's port registers:

===============  ===============  ========================================
ports            clock            budget outside the block
===============  ===============  ========================================
pos_*, idx_*     clk              450 ps in and out
out_*            clk              550 ps in and out
h*               hclk             1.1 ns in and out
scan_*           scan clock       30% of the period
===============  ===============  ========================================

In scan shift mode both clock ports carry the 100 MHz scan clock under the
same names, ``test_mode`` is 1 and ``scan_en`` is driven by the tester.

Resets
------

``rst_n`` may be asserted at any time without regard to ``clk``. The block
synchronizes its release, and the core leaves reset four to five ``clk``
edges after ``rst_n`` rises. ``hresetn`` must be released on an ``hclk``
edge, as an AHB fabric does. Each reset may be used alone. What each one
clears is specified in :doc:`interface`, section "Resets".

Power
-----

The block has one supply pair. The drop inside the block is limited to 2%
of the supply in the top and 1% in each view, so the chip's grid must keep
its own share of the 3% per rail. The SRAMs are taken at 4 mW for each
256x64 macro and 2.5 mW for each 128x64 macro.

Test
----

The block has 20 scan chains. Chains 0 to 15 are the four views' chains,
chains 16 to 18 hold the top's ``clk`` registers and chain 19 its ``hclk``
registers, so no chain crosses a clock domain. The chains of ASAP7's scan
flip-flops invert at every stage, and the layout's repair can add inverters,
so the polarity of each chain is read from the final netlist.
