Static drop of the top
======================

The top's drop analysis in the sign-off command takes the top's cells and
SRAMs at their power on the workload, each view at its own run's full-load
power (23.97 mW) at its M5 pins, and ideal supplies at the bump points that
``flow/bumps.py`` writes from the final DEF. The limit is 2% a rail, 14 mV
at 0.7 V. Each run below rebuilt the top from its power grid stage and ran
``signoff run signoff/ccp_top.toml --only ir``.

First grid
----------

The first routed top (commit 7dfdf9b) had M8 and M9 straps 1.6 um wide
every 21.6 um a rail, with bumps on every second M9 strap of each rail every
43.2 um:

::

    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 5.53 % (at most 2)
            fail drop/VSS: 8.24 % (at most 2)

M8 and M9 are about 0.4 ohm a square in the analysis, so most of the drop
lay in the straps between the bumps. The straps were made 2 um wide, the
widest that the kit allows, every 10.8 um, with via arrays of at most 12 by
12 cuts between M8 and M9. A pitch of 5.4 um was tried as well, and its via
stacks from M5 to M8 left the spine's M6 and M7 too crowded for global
routing.

Bumps
-----

With the wider straps the worst drop lay at the result FIFOs and the views,
with the bumps still 43.2 um apart. The bumps were set 32.4 um apart on each
rail, the VSS bumps half a pitch from the VDD bumps in both directions, and
only where the whole 16 um pad lies on the die (63 VDD and 48 VSS bumps).

Feed points of the views and SRAMs
----------------------------------

The currents that the analysis writes show where the rest of the drop lies.
The analysis feeds each M5 pin of a view at one point in the middle of the
pin, and each M4 supply bar of an SRAM at the middle of the bar. In
``u_view3`` the M5 pieces next to that point carried 0.76 mA each, and the
median piece under 1 uA:

::

    M5 235.704 47.385 to 235.704 51.824   0.7644 mA
    M5 268.104 47.385 to 268.104 51.824   0.7638 mA

At 0.463 ohm a square, the 4.4 um of 0.12 um pin between the feed point and
the via stack of the nearest M8 strap is 17 ohm, which takes about 13 mV of
the 14.9 mV at ``u_view3``. That part of the pin lies inside the view, whose
own run judges it (0.21%). The FIFOs are 8.36 um wide, so the core's M5
straps crossed each FIFO once a rail, and 44 bars a rail fed 10.7 mA
through that one strap.

Two changes followed. Each SRAM has four M5 straps a rail of its own,
0.216 um wide and at least 1.3 um from its pin edge, joined to the M8
straps. The M8 straps are offset so that both rails pass within 4.1 um of
the views' feed points, where the VDD straps had missed the south row's by
5.1 um. The feed points of the two view rows lie 2.7 um apart in the
10.8 um pattern, so no offset brings every rail nearer.

The analysis also takes each SRAM at Liberty's power plus the
specification's figure (``power.macro_mw``): 7.48 mW for a 128x64 macro and
6.55 mW for a 256x64 macro, where the specification takes 2.5 and 4 mW.

Via stacks
----------

The top's whole sign-off run then failed ``drc`` on the via stacks from M5
to the 2 um M8 straps (``runs/top_signoff.rst``). At most 6 rows of cuts a
stack keep the M6 pads under the 0.64 um that M6 allows, where 25 rows had
been used. The fewer cuts raise the VDD drop at the views' feed points, all
of whose current runs through the two stacks nearest to each feed point.

View supply straps
------------------

The view's M5 straps are its supply pins, and the analysis runs each
pin's current along the pin from its feed point. The view's straps were
made 0.312 um wide, where they had been 0.12 um, which cuts the pin's
resistance by 2.6 and gives every stack from the top's M8 four columns of
cuts. The view was rebuilt and passed its whole run again (its own drop
0.30%), and the top's drop fell to 1.35% on VDD, the worst place now a
clock buffer of the top's spine.

Results
-------

=======================  ========  ========  =========  ==========  =========  =========  =========  =========
figure                   7dfdf9b   wide      bumps      SRAM        fe51ceb    291c852    20e61fb    5d18bd1
                                   straps    32.4 um    straps,     (whole     (6-row     (view      (whole
                                                        M8 offset   run)       stacks)    straps)    run)
=======================  ========  ========  =========  ==========  =========  =========  =========  =========
VDD drop                 5.53%     2.37%     2.135%     2.072%      2.072%     2.586%     1.349%     1.279%
VSS drop                 8.24%     2.59%     2.019%     pass        pass       pass       pass       pass
worst VDD place                    FIFOs     u_view3    u_view1     u_view1    u_view1    spine      spine
=======================  ========  ========  =========  ==========  =========  =========  =========  =========

The columns ``fe51ceb``, ``291c852`` and ``5d18bd1`` are whole sign-off
runs of the top (at commits 56f2719, 291c852 and 5d18bd1), and ``20e61fb``
is a run of ``--only ir`` on that commit's layout. The last layout differs
from the one before only in its clock tree (``runs/top_signoff.rst``). While the VDD drop was open, a
short check read the drop at the top's own cells from the same analysis:
1.07% at 56f2719 and 1.28% at 291c852. It was removed with the pending
row.

What was not done
-----------------

* Narrower M8 straps at a finer pitch (0.544 um every 2.7 um a rail) were
  tried on the power grid stage only. Where such straps partly overlap the
  ends of M5 straps, pdngen gave V7 one row more than V6 in 124 stacks,
  the fault that ``drc`` had found, so that grid was not taken further.
* The analysis takes each SRAM at Liberty's power plus the
  specification's figure, so the drop figures hold 2.55 mW more for each
  256x64 macro and 4.98 mW more for each 128x64 macro than the
  requirements state.
