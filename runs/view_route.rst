Clock tree, routing and GDS of the view
=======================================

The view was taken from its placement to GDS with the final netlist (32,733
cells), with repairs at SS and FF in one session. Two full runs decided the
flow. The first one, with a hold margin of 8 ps, met timing in the flow but
failed two checks of sign-off's timing run and left too little hold slack.
The second one, after the three fixes below, passed every timing check.

================================  ==============  ==============
figure                            first run       second run
================================  ==============  ==============
hold margin of the repairs        8 ps            12 ps
setup, SS, after the tree         +38.5 ps        +43.1 ps
hold, FF, after the tree          +8.0 ps         +12.0 ps
hold buffers after the tree       789             898
setup, SS, global route           +24.2 ps        +23.7 ps
hold, FF, global route            +8.2 ps         +12.2 ps
global route overflow             0               0
detailed route violations         0               0
setup, SS, extracted              +30.5 ps        +30.9 ps
hold, FF, extracted               +5.8 ps         +8.6 ps
cell area with SRAMs and taps     6,792.1 um2     6,798.1 um2
placed utilization                56.9%           56.9%
hold buffer area                  1.4%            1.5%
sign-off setup slack              +43.7 ps        +42.8 ps
sign-off hold slack               +4.7 ps         +8.8 ps
sign-off timing checks            6 passed,       8 passed
                                  2 failed
================================  ==============  ==============

Sign-off's timing run of the first layout reported::

    FAIL  parasitics   0 of 3 items passed, 192 s
            fail SS: 8 of 36666 loaded nets have no or partial parasitics (unrouted or open?): scan_out[0]_scan, scan_out[1]_scan, scan_out[2]_scan, scan_out[3]_scan, net1686 and 3 more
    FAIL  electrical   12 of 13 items passed, 192 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: bc_valid

Neither global route overflowed. In the second, 13 gcell edges use part of
the 15% of capacity that is held back for the detailed router, all with free
tracks, and the tightest gcells are again at the lower end of the channel
between the store SRAMs (113%). Detailed routing converged to no violation
in 34 s.

Scan output names
-----------------

The eight nets were the four scan output nets and the four nets into their
buffers. They were routed and extracted, but the timer did not match them to
the SPEF, because the stitching step had named the nets and buffers after
their port (``scan_out[0]_scan``, ``scan_out[0]_scan_buffer``), which starts
like a bus bit of that port. The step now names them without brackets
(``scan_out_0_scan``, ``scan_out_0_scan_buffer``).

Port buffer
-----------

``bc_valid`` is the only input of the view that reaches logic before a
register. The placement step now puts a ``BUFx2`` behind every such input.
With the buffer the placement reads -29.3 ps after global routing, against
-48.5 ps without it. The difference is the placement itself, which the new
cell moves.

Hold margin
-----------

The worst hold path at FF is the scan input of chain 2 into its first flop
(``scan_in[2]`` to ``u_sched.u_operand.lane_a[60]/SI``). Its budget counts
from the mean clock arrival, which the constraints had read from placement
estimates, so extraction read it 2.4 ps worse than the global routes did,
and sign-off 1.1 ps worse again. The routing step now reads the constraints
again on the global routes, and the margin is 12 ps. The block then keeps
8.8 ps at sign-off, within the 5 to 10 ps that flat timing across both
levels may take.

Clock tree
----------

In an earlier trial both SRAMs were hung on the same leaf net, which then
carried 50 fF more than its neighbours and clocked the SRAMs about 40 ps
after the latest flops. Each SRAM now has a leaf of its own, and the SRAMs
are clocked at 257 and 261 ps against 227 to 256 ps for the flops (SS, late,
extracted). Sign-off reads a mean clock arrival of 216 ps at SS, 28 ps of
skew, a port skew of 3.8 ps in mode ``func`` against a bound of 55.6 ps, and
a clock slew of 49.8 ps at TT against the limit of 60 ps.

The kit holds two issues of the RVT FF library of simple gates (211120 and
250407), and the first trial read both, so that delays came from the later
one. Each library group now names its issue.

Not checked
-----------

Only the timing group of sign-off was run. DRC, LVS, the routing trace,
power and IR drop, and the equivalence of the routed netlist with the RTL
were not run on this layout. The SRAM paths rest on a typical-only timing
view and are estimates.
