Close core resets, release 3.2
==============================

Release 3.2 is release 3.1 with a new rule for the AHB transfer that is
open when the core reset is asserted. The view is unchanged, and the top
was laid out again on release 3.1's floorplan and settings, with one
addition to the placement stage.

Cause and fix
-------------

Up to release 3.1 the core raised ``reset_flag`` at a core reset and
refused requests until the slave's ``reset_seen`` arrived. The slave raised
``reset_seen`` between transfers and dropped it once it saw the flag low
again, so the handshake's return phase lasted about three ``clk`` and three
``hclk`` cycles after the release. A second core reset inside that phase
found ``reset_seen`` still high, took it as the answer to the second reset,
and cleared the flag at the second release. A write that had started after
the first release and was in progress at the second reset was then
performed after it, and a CTRL.COMMIT write left a commit pending.

A token that the core toggles at each reset and the slave echoes between
transfers was tried first. It mends the case, but the token's next value
depends on the slave's echo and the echo on the token, so an unknown value
that enters the loop never leaves it: ``unit-ahb`` hung in the four-state
simulator when ``hresetn`` was released before the token had crossed. An
AHB reset also returned the echo to its reset value, which could match the
token.

The handshake is gone (commit 789bd47). The slave's register
``transfer_open`` is 1 from a transfer's address phase until the slave is
in READY again, and the core copies its synchronized value into
``open_at_reset`` at every edge of the core reset, so the last edge
decides. The core refuses the request of a marked transfer, and the mark
falls once the slave is free. A request still seen high at that point was
cut by ``hresetn``, and ``cut_request`` refuses it until it falls. Every
register here has a known value after either reset. The slave no longer
ends a transfer with ERROR on its own at a core reset, and transfers that
start after the core has left reset are performed, so the specification's
window of 3 ``hclk`` cycles after the reset is gone (``doc/interface.rst``,
"Resets").

Testbench
---------

``tests/unit/ccp_top_reset_pair_tb.sv`` (``make unit-reset-pair``) drives
the ports of ``ccp_top``. A first core reset of 8 to 28 ``clk`` cycles is
followed by a staging write, or a CTRL.COMMIT write in one case of five,
whose address phase comes 0 to 12 cycles after the release, and by a second
``rst_n`` pulse of 50 to 2,000 ps that falls 0 to 6 cycles after the
address phase in 100 ps steps, or later, up to 30 cycles after the first
release. A quarter of the cases add a third pulse. After the last reset the
register must read 0 and no commit may be pending, and a transfer whose
address phase comes after the core has left reset must be performed.

=========================  ===============================  ===============================
RTL                        1.000 ns, seed 1                 1.8 ns, seed 1
=========================  ===============================  ===============================
release 3.1 (43c3800)      ``UNIT FAIL``, 71 of 1,105       ``UNIT FAIL``, 35 of 1,729
                           cases                            cases
789bd47                    ``UNIT PASS``, 1,105 cases       ``UNIT PASS``, 1,729 cases
``command_stale`` from     ``UNIT FAIL``, 206 of 1,105      not run
``cut_request`` alone
``open_at_reset`` cleared  ``UNIT FAIL``, 110 of 1,105      not run
after the reset
``cut_request`` held at 0  ``UNIT PASS`` (survives)         not run
=========================  ===============================  ===============================

Every failure on release 3.1 is a write performed after the second reset
(the register reads back the written value) or, at 1.8 ns, a commit left
pending, and every one had its second fall within the first reset's
settling window. Verilator gave the same counts, and 789bd47 passed at both
periods with seeds 1 to 3 in both simulators. The ``cut_request`` mutant
survives because the request that it refuses is taken before
``open_at_reset`` falls unless the two synchronizers resolve a cycle apart,
which no simulator here models.

Layout
------

Four layouts of the top were made. The first, of an uncommitted draft
whose ``cut_request`` fell after one cycle, was not signed off. The
second, of commit 789bd47, passed every sign-off figure that it reached
but one:

::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: out_valid

``out_valid`` is ``output_valid && core_rst_n``, a NOR2 at placement. No
stage of the flow buffered outputs, and in every earlier layout the
repairs had left a slew buffer at the masked ports by chance, where in
this one the tree stage's repair turned the NOR2 into an AND2x4 and no
buffer came. The placement stage now buffers every output that a gate
other than a buffer, an inverter or a register drives, as it does the
inputs (commit 5d241a2): at the top ``pos_ready``, ``idx_ready``,
``out_valid`` and ``out_last``, in the view none. A first version of that
change reused the list of buffered inputs for the outputs, so only 4 of
the 166 west and east input buffers were taken to their pins; that layout
was stopped during the view's sign-off. The view's final DEF is byte for
byte release 3.1's in every run.

Results
-------

Release 3.2's figures are those of the sign-off run and the own checks of
commit 5d241a2's layouts, which gave SIGNOFF PASS for ``ccp_view`` (29
checks) and ``ccp_top`` (30), and all ten own checks passed. Power and
drop rest on the SRAMs' typical-only models and are estimates.

=======================================  ===============  ===============  ===============
figure                                   release 3.1      789bd47          release 3.2
=======================================  ===============  ===============  ===============
top setup at SS, hold at FF (sign-off)   +69.1, +10.4 ps  not run          +68.6, +7.4 ps
top setup at SS, hold at FF (final       +65.3, +9.4 ps   +107.5, +6.6 ps  +58.4, +9.8 ps
stage)
static drop of the top, VDD and VSS      1.62%, 1.11%     not run          1.62%, 1.10%
core skew at SS                          80.4 ps          not measured     77.7 ps
top's clock arrivals at SS               346.5 to         not measured     352.9 to
                                         416.2 ps                          413.3 ps
flat setup at SS, hold at FF             +35.8, +10.2 ps  not measured     +35.8, +9.8 ps
flat hold from the west inputs, FF       +15.4 ps         not measured     +17.3 ps
port handshakes at SS, setup             +176.5 ps        not measured     +154.6 ps
                                         (``idx_ready``)                   (``out_valid``)
top cell area with SRAMs and taps,       8,485.5 um2,     8,481.0 um2,     8,476.3 um2,
final utilization                        68.2%            68.2%            68.1%
top hold buffers (own cell area)         3.07%            not measured     2.99%
global route of the top                  13.2%, 20        not recorded     13.1%, 12
(tracks, edges over the reserve)
idle and full load at TT                 0.478,           not measured     0.515,
                                         57.530 mW                         57.609 mW
top cells after synthesis                15,640           15,600           15,600
=======================================  ===============  ===============  ===============

The final-stage slacks and areas are those of the layouts' own final
reports; the sign-off slacks are extracted with 5% OCV and read lower.
Every detailed route ended with no violation. The global route's 12 edges
over the reserve are all on M6, none short of tracks. Sign-off's mutants
check at the top kept its three survivors of release 3.1.

Release run
-----------

One ``make signoff`` from a clean checkout of commit c780547 (empty
``build/`` and home folder, the lock folder beside it, 8 threads) took 45
minutes and gave SIGNOFF PASS for ``ccp_view`` (29 checks) and
``ccp_top`` (30), every figure equal to ``runs/signoff.csv``, and all ten
own checks passed. Its final DEFs are byte for byte those of the build
above. ``make check-handoff`` passed 54 of 54 on its hand-off, and ``make
check-handoff-bad-inputs`` failed all four bad inputs. ``.ci/run`` on a
clean checkout of c780547 with an empty home folder passed 13 of 13 steps
in 13 minutes, ``unit-reset-pair`` among them in both simulators.

.. figure:: ../doc/images/ccp_top_congestion_release32.png

   Release 3.2's top at global route, drawn by
   ``make build/ccp_top/6_route.congestion.png``.

Not run or not checked: the testbench has no ``hresetn`` activity, no link
traffic and one transfer at a time, models no synchronizer that resolves
late, runs ``hclk`` at 2.5 ns only, and sees a write's effect only through
the read after the last reset. The second and third layouts' own checks
were not run. No ECO was tried, since the change adds registers and a
synchronizer and removes others.
