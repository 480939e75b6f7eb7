Whole sign-off of the view
==========================

The routed view of commit b90756e was run through every check of the
sign-off command in both modes (``signoff run signoff/ccp_view.toml
--record``, 4 jobs, 31 minutes). The layout is the one of
``runs/operand_select.rst``. The flow changes of the next commit, which
place the views' scan enables at the top, rebuild the view with the same
GDS, DEF, netlist and timing views, byte for byte.

First run
---------

The first whole run failed two checks. ``structure`` found the input
``test_mode`` unread. The view has no clock gate and no reset bypass of its
own, because its clock is gated ahead of the H-tree and its reset is
synchronized in the top, so the port has no load. It is listed under
``[[allow]]`` in ``signoff/ccp_view.toml`` with that reason. ``record``
found no row for the view in ``runs/signoff.csv``, which the second run
wrote.

::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for ccp_view: run once with --record, and commit it

Second run
----------

::

    PASS  placement    4 of 4 items passed
    PASS  structure    7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ccp_view: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

==================================  ============
figure                              value
==================================  ============
setup slack, SS (func)              +68.8 ps
hold slack, FF (func and shift)     +5.6 ps
clock latency, SS                   194.1 ps
clock skew                          21.0 ps
port skew                           16.3 ps
clock slew                          50.1 ps
power (workload, TT)                23.97 mW, 12.12 mW of it SRAMs
static IR drop                      1.45 mV, 0.21%
utilization                         57.0%
DRC violations                      0 (11,428 markers of rules that
                                    stock blocks break, not judged)
lines and branches covered          100%, 100%
mutants killed                      100%, 85% in control
==================================  ============

Run with the reset bypass built from gates
------------------------------------------

The reset bypass that the top's crossings check called for
(``rtl/ccp_reset_bypass.sv``) sits in the view's reset synchronizer too.
The view was rebuilt from synthesis at commit 4c3dd83 and came out with the
same figures at every stage, and the whole run was made again (4 jobs,
23 minutes), the run whose report the top reads:

::

    PASS  crossings    4 of 4 items passed, 360 s
    PASS  slack        36 of 36 items passed, 414 s
    PASS  ir           2 of 2 items passed, 1060 s
    PASS  drc          3 of 3 items passed, 1260 s
    PASS  mutants      2 of 2 items passed, 1378 s
    SIGNOFF PASS ccp_view: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its 22 recorded figures equal those of the run before, so
``runs/signoff.csv`` did not change.

Run with wider supply straps
----------------------------

The view's M5 supply straps were then made 0.312 um wide
(``runs/top_power.rst``), and the view was rebuilt from its power grid and
run whole again at commit 20e61fb (8 jobs, 16 minutes):

::

    PASS  slack        36 of 36 items passed, 213 s
    PASS  equiv        6 of 6 items passed, 312 s
            note: not a full proof: 173 of 20657 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 828 s
    PASS  ir           2 of 2 items passed, 931 s
            note: static, with ideal supplies: VDD over its 25 pin shapes on M5; VSS over its 26 pin shapes on M5
    SIGNOFF PASS ccp_view: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

==================================  ============  ============
figure                              4c3dd83       20e61fb
==================================  ============  ============
setup slack, SS (func)              +68.8 ps      +65.7 ps
hold slack, FF                      +5.6 ps       +7.9 ps
clock latency, SS                   194.1 ps      193.9 ps
clock skew                          21.0 ps       22.8 ps
port skew                           16.3 ps       18.3 ps
power (workload, TT)                23.97 mW      23.99 mW
static IR drop                      0.21%         0.30%
utilization                         57.0%         57.1%
==================================  ============  ============

What the run leaves open
------------------------

* The equivalence check is not a full proof: 174 of 20,657 compare points,
  all in the FMA lanes' product registers, rest on 20,000 random cycles.
* The kit has no LVS deck, so LVS traced metal and vias to the cells' pins
  and extracted no device. ``fakeram_256x64`` has no layout and is judged
  by its LEF pins.
* Paths through the store SRAMs, and their power, rest on the typical-only
  SRAM views and are estimates.
* The DRC deck ran on 36 of the die's 140 windows.
* IR drop is static, with the view's M5 pins as ideal supplies; the top
  adds its own share.
