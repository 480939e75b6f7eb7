Whole sign-off of the top
=========================

The routed top was run through every check of the sign-off command in both
modes (``signoff run signoff/ccp_top.toml --record``, 8 jobs, about 20
minutes), after the view's whole run had passed on the same view GDS and
RTL (``runs/view_signoff.rst``). The top reads the view's abstract, its
timing views and its GDS, and the view's report for its power and its
verdict (``levels``).

First run
---------

The first run, on the layout of commit 7dfdf9b, was stopped before its
last checks. It failed five:

=============  ====================================================  =====================================
check          what failed                                           fix
=============  ====================================================  =====================================
structure      ``haddr[1:0]``, ``htrans[0]``, ``hburst``,             listed under ``[[allow]]``, with the
               ``hprot`` unread                                       interface document (f9c8990)
lvs            cells of the mirrored views a block's width off        the GDS merge takes every macro's
                                                                      outline from its LEF (97075a1)
crossings      ``rst_n`` reached every core register through a        the bypass built from kept gates
               consensus term of the reset bypass in ``func``         (6615250)
ir             VDD 5.53%, VSS 8.24%                                   ``runs/top_power.rst``
coverage       an RTL file changed during the run                     none needed
=============  ====================================================  =====================================

Second run
----------

At commit 56f2719 every check passed but two:

::

    FAIL  drc          3 of 5 items passed, 1116 s
            fail rule/M6.W.2: 551 of 'Max. vertical width of M6 : 640nm' at (223.86, 100.03) in ccp_top, ...
            fail rule/V7.M7.EN.1: 95 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (224.05, 115.25) in ccp_top, ...
    OPEN  ir           1 of 2 items passed
            fail drop/VDD: 2.0721 % (at most 2), 14.5 mV at u_view1 (219.504, 185.089)

A via stack from an M5 strap to a 2 um M8 strap had M6 pads 2 um tall,
and where a stack's V7 array had a row more than its V6 array, the outer
V7 cuts stood outside the M7 pad. The stacks now have at most 6 rows of
cuts on every level (``flow/pdn_top.tcl``), which passed ``drc`` in a run
of its own and raised the VDD drop to 2.59%.

Third run
---------

At commit 291c852 every check passed but the drop:

::

    PASS  slack        42 of 42 items passed
    PASS  crossings    10 of 10 items passed
    PASS  lvs          7 of 7 items passed
            note: traced to their pins, and not checked inside: ccp_view
    PASS  drc          3 of 3 items passed
            note: the deck ran on 140 of the die's 696 windows; --seed draws others
            note: 67368 markers lie in 14 rules that stock blocks break too, and are not judged
    OPEN  ir           1 of 2 items passed
            fail drop/VDD: 2.5856 % (at most 2), 18.1 mV at u_view1 (219.504, 185.089) [open: tool: ...]
    PASS  mutants      2 of 2 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF OPEN ccp_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

=================================  ==============================
figure                             value
=================================  ==============================
setup slack, SS (``func``)         +163.6 ps
hold slack, FF (both modes)        +10.8 ps
clock latency, SS                  387.0 ps (top's registers)
clock skew                         35.0 ps
port skew                          27.0 ps
clock slew                         57.3 ps
power (workload, TT)               179.7 mW, 168.9 mW of it in
                                   the views and SRAMs
static IR drop                     VDD 2.59% (open), VSS within 2%
DRC violations                     0
lines and branches covered         99.87%, 99.83%
mutants killed                     26 of 30, 19 of 20 in control
cells, both levels                 154,356 after synthesis
=================================  ==============================

The four surviving mutants are those of ``doc/verification.rst``,
"Mutants". The static drop then stood in ``signoff/pending`` with its
cause (``runs/top_power.rst``), and a short own check read the drop at the
top's own cells and SRAMs from the same analysis: 1.28% on VDD at
``u_merge.u_fifo1_lo.u_macro`` and 1.22% on VSS.

Fourth run
----------

The view's supply straps were then widened (``runs/top_power.rst``), which
closed the drop, and the view and the top were rebuilt. At commit 20e61fb
the run passed ``ir`` and failed ``clocks``, and was stopped before ``drc``
and ``mutants`` ended:

::

    FAIL  clocks       14 of 16 items passed, 465 s
            fail slew/func/TT: 79.333 ps (at most 60), u_assembler.bc_position[218]$_DFFE_PP_/CLK; 214 of 5967 pins over
    PASS  ir           2 of 2 items passed, 599 s

The leaf of that register was a ``BUFx4`` that drove 17 flops and the read
clock of a result FIFO (25 fF). Every leaf that takes an SRAM clock pin is
now a ``BUFx12`` (``flow/cts_top.tcl``).

Fifth run
---------

At commit 5d18bd1 every check passed:

::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  crossings    10 of 10 items passed
    PASS  lvs          7 of 7 items passed
            note: traced to their pins, and not checked inside: ccp_view
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 140 of the die's 696 windows; --seed draws others
            note: 93810 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS ccp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=================================  ==============================
figure                             value
=================================  ==============================
setup slack, SS (``func``)         +144.9 ps
hold slack, FF (both modes)        +11.7 ps
clock latency, SS                  389.3 ps (top's registers)
clock skew                         28.0 ps
port skew                          20.0 ps
clock slew                         42.8 ps
power (workload, TT)               179.8 mW, 168.9 mW of it in
                                   the views and SRAMs
static IR drop                     1.28% (8.95 mV)
DRC violations                     0
lines and branches covered         99.87%, 99.83%
mutants killed                     26 of 30, 19 of 20 in control
cells, both levels                 154,356 after synthesis
=================================  ==============================

The four surviving mutants are those of ``doc/verification.rst``,
"Mutants". The run took 24 minutes on 8 jobs, beside ``make checks``.

Release run
-----------

``make signoff THREADS=8`` was run on a clean checkout of commit fd2a086
with an empty home folder. It rebuilt both levels from synthesis to GDS in
3 minutes, ran the sign-off command on the view and then the top, and then
``make checks``, in 35 minutes in all:

::

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS ccp_view: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS ccp_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    7 passed, 0 failed

The recorded figures of both levels matched ``runs/signoff.csv``, and the
own checks gave the figures below, equal to those of the build at 5d18bd1.
``lock`` is not applicable there, because no locked files stand beside a
checkout outside the project's folder; it passed in the runs made in place.

Own checks of both levels
-------------------------

``make checks`` on the final layout (commit 5d18bd1), 4 threads:

::

    PASS SS_func.setup: worst setup slack 59.0 ps
    PASS FF_func.hold: worst hold slack 11.3 ps
    PASS FF_func.top_to_view: worst hold slack 36.9 ps
    PASS FF_func.view_to_top: worst hold slack 37.9 ps
    PASS SS.tap_spread: tap arrivals spread over 0.4 ps, at most 20 ps
    PASS SS.clk.insertion: insertion delay 415.3 ps (late 444.0 ps), at most 600 ps
    PASS SS.clk.skew: core skew over both levels 36.7 ps, at most 100 ps
    PASS hold_area: 6830 hold buffers, 578.3 um2, 2.17% of the standard-cell area, under 10%
    PASS slvt_share: 3799 SLVT cells, 2.10% of the cells, at most 35%
    PASS idle_ratio: idle 9.541 mW is 13.34% of busy 71.547 mW, at most 15.0%
    7 passed, 0 failed

The scan shift moved a random pattern through the view's 4 chains and the
top's 20 chains (33,133 flops), and the four-state run found all 26
control outputs known after reset, on the RTL and on the final netlists.
The worst flat setup path lies inside a view (an FMA product register),
and equals the view's own figure. The worst hold path into a view starts at
a scan input port of the top. The idle power counts the top's clock trees,
which run at idle because the top's registers have no clock gates, at 32%
of the idle figure.

On the layout of commit 291c852 the same checks read +60.8 ps, +11.2 ps,
+43.4 ps and +35.9 ps, 0.7 ps, 417.7 ps, 39.9 ps, 2.25%, 2.03% and
13.25%. The checks were seen to fail on bad inputs on the layout of commit
56f2719 (``doc/verification.rst``, "Checks of the layout").

What the runs leave open
------------------------

* The static drop on VDD (above).
* The DRC deck ran on a fifth of the die's windows, drawn by the command.
* LVS traced metal and vias to the cells' pins and extracted no device.
  The views are checked in their own run, the SRAMs only by their LEF pins.
* Every SRAM path, the power and the drop rest on the SRAMs' typical-only
  views and are estimates.
