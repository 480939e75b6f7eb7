Top channels without rows
=========================

The channels between the views are meant to carry wires only. The first
floorplan of ``ccp_top`` kept the rows in both channels and covered them with
soft placement blockages. The run used the first synthesis of the top
(3,592 um2 of cells after scan insertion) and an abstract of a placed view.

Global placement does not honour a soft blockage, and the placer pulled
logic that talks to the south pins into the mouth of the south channel. The
floorplan check reported it::

    FAIL channels: 3 logic cells in the channels u_ahb_slave._342_ u_ahb_slave._346_ u_assembler._06278_

A hard blockage over the same rows kept the cells out, but the tap cells
that ``tapcell`` had already put into those rows then lay under the
blockage, and the placement check at the end of the stage failed.

The floorplan script now removes every row outside the spine before the taps
are inserted. The channels have no rows, and the core of the top is the
spine alone, which the check and the utilization figures take as the core.

=============================  ===================  ===================
figure                         soft blockage        rows removed
=============================  ===================  ===================
logic cells in the channels    3                    0
floorplan check                63 passed, 2 failed  65 passed, 0 failed
global route overflow          0                    0
spine utilization, placed      not comparable       60.7%
=============================  ===================  ===================

The second failure of the first run was the outline rule, since the check
already expected the spine as the core. Timing is not compared here: the
view abstract came from a view netlist that was not yet the view's RTL, so
the top's paths into and out of the views are not representative.
