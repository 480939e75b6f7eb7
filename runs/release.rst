Release 1.0
===========

Release 1.0 is commit 7e711cf. It was cloned into an empty folder, with no
``build/`` and an empty home folder, and run with 8 threads:

::

    make signoff THREADS=8             # both levels to GDS, sign-off of view and top, make checks
    make handoff THREADS=8
    make check-handoff THREADS=8
    make check-handoff-bad-inputs THREADS=8
    signoff run -j 8 signoff/ccp_view.toml --release --out build/signoff/release/ccp_view
    signoff run -j 8 signoff/ccp_top.toml --release --out build/signoff/release/ccp_top

Verdicts
--------

======================================  =========================================  ==========
step                                    result                                     time
======================================  =========================================  ==========
``make signoff``, ``ccp_view``          SIGNOFF PASS, 28 checks                    1,938 s
``make signoff``, ``ccp_top``           SIGNOFF PASS, 29 checks                    in total
``make checks``                         8 of 8 passed
``make handoff``                        54 files, 369 MB, tree clean               13 s
``make check-handoff``                  52 passed, 0 failed                        15 s
``make check-handoff-bad-inputs``       each of 3 bad copies fails as it must      39 s
``signoff run --release``, view         SIGNOFF PASS, 28 checks                    715 s
``signoff run --release``, top          SIGNOFF PASS, 29 checks                    937 s
======================================  =========================================  ==========

At ``--release`` the sign-off command does not count the extra bench run
with probes, so the top's ``htree_on`` mutant survives there and the top
catches 27 of 30 mutants, above its bar of 85%. The whole run took 3,657 s.

The sign-off runs read ``lock`` as not applicable, because no lock folder
sits beside a fresh clone. The lock check passed in the runs on the
working checkout (``runs/clock_gating.rst``).

::

    SIGNOFF PASS ccp_view: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ccp_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Comparison with the records
---------------------------

The ``record`` check of each level compared every figure of
``runs/signoff.csv`` with the run and found all equal: 23 figures of the
view and 24 of the top, among them setup +48.5 ps and hold +10.2 ps for
the view, setup +153.6 ps and hold +9.7 ps for the top, 20.82 mW and
164 mW, and die areas of 11,474 and 62,979 um2. Every figure of the README's
table was then read from this run's logs and reports and compared line by
line:

======================================  ==================================  =======
README line                             release run                         equal
======================================  ==================================  =======
view setup, hold                        +48.5 ps, +10.2 ps                  yes
top setup, hold                         +153.6 ps, +9.7 ps                  yes
flat setup, hold                        +36.6 ps, +8.7 ps                   yes
top-to-view, view-to-top hold at FF     +44.6 ps, +19.6 ps                  yes
clock-gate enables                      +203.0 ps, +32.1 ps, 5,250 gates    yes
tap spread, insertion, core skew        0.3 ps, 462.7 ps, 96.1 ps           yes
hold buffers, SLVT                      3.37%, 4.00%                        yes
flops behind a gate                     89.4% of 33,135                     yes
idle power                              10.91% (5.709 of 52.330 mW)         yes
drop, view and top                      0.21%, 1.79%                        yes
scan chains, four-state reset           4 and 20 chains, 26 of 26           yes
equivalence of the routed view          EQUIVALENT (exit 0)                 yes
coverage                                99.87% and 99.83%, 100% and 100%    yes
mutants                                 top 28 of 30 and 20 of 20 (27 of    yes
                                        30 at ``--release``), view 30 of 30
                                        and 19 of 20
rate                                    8.74 cycles, 17,960 cycles, 16.00   yes
cells after synthesis                   25,292 and 15,514 in the sign-off   see below
                                        count, 25,294 and 15,528 in
                                        synthesis's own count
======================================  ==================================  =======

The sign-off command's count of the synthesized netlist (``synth_cells``)
is 2 cells lower for the view and 14 lower for the top than synthesis's own
count in ``counts.txt``, which the README gives. The cause of the
difference was not traced. No other difference was found.

Hand-off read-back
------------------

::

    PASS model.west_setup: 164 ports, worst difference -0.0 ps at idx_data[29], model -71.9 ps, flat -71.9 ps, 0 beyond 5.0 ps or unmatched
    PASS model.ahb_setup: 60 ports, worst difference 0.1 ps at hsize[0], model 159.3 ps, flat 159.2 ps, 0 beyond 5.0 ps or unmatched
    PASS model.east_clock_to_output: 130 ports, worst difference 0.9 ps at out_valid, model 574.9 ps, flat 574.0 ps, 0 beyond 5.0 ps or unmatched
    52 passed, 0 failed

The bad copies (``out_valid`` renamed in the top's LEF, renamed in its SS
model, SS and FF models swapped) failed with 3, 4 and 7 checks.

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit 6380713, which adds only records
and documents to the release commit, with an empty home folder, passed all
eleven steps of ``make ci`` (the unit testbenches among them) in 582 s on 8
threads.

What was not run
----------------

* The DRC deck ran on the windows that the command draws (36 of 126 in the
  view, 129 of 644 in the top).
* No hand-off file was compared with the chip's own views, which do not
  exist here.
