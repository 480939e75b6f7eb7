Scan enable tree kept from repairs
==================================

``scan_en`` drives the SE pin of every scan flop, 6,479 in the view. The
stitching step builds a tree of ``BUFx4`` buffers for it by location, with at
most 24 pins a net, right after the chains are stitched and before the
timing-driven placement.

Without more, the timing-driven placement and the repairs after it took the
tree apart and rebuilt it for their own limits. The floorplan check of the
placed view reported::

    FAIL scan_enable: 0 scan flops off the scan_en tree, widest net drives 43 pins

The stitching step now marks the tree's buffers and nets, and the
``scan_en`` port net, as not to be touched, so the later steps move the
buffers but keep the tree.

==================================  =================  =================
figure (ccp_view, seed 1)           tree rebuilt       tree kept
==================================  =================  =================
widest net of the tree              43 pins            24 pins
floorplan check                     22 passed,         23 passed,
                                    1 failed           0 failed
worst setup slack, routed globally  -28.1 ps           -7.9 ps
total negative slack                -54.8 ps           -7.9 ps
==================================  =================  =================

The slack differs by more than the tree explains: the rebuilt run also
placed and repaired the rest of the view differently. In mode ``func`` the
scan enable is held at 0, so the tree's own timing is judged in mode
``shift``, which this round did not run.
