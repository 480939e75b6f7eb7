# Chiclayo-CCP

Chiclayo-CCP is the multiview clip-and-cull pipe of a headset GPU. It
transforms every triangle for four views (two eyes, each with a foveal
inset), computes outcodes against the clip planes and a guard band, culls by
facing, and sends each surviving triangle to triangle setup in primitive
order. It is built in the ASAP7 kit for the SS corner, as four placed
instances of one hardened partition, `ccp_view`, around the shared top
logic, `ccp_top`, with 18 SRAMs. Releases 1.0 to 1.2 run at the
specification's 900 MHz, releases 2.0 to 3.2 at 1.0 GHz. Release 2.1 carries
groups of spare cells in both levels, release 2.2 is a functional
change made on it by the metal and via layers alone, release 3.0 lays
out release 2.2's function on a die of 84.5% of release 2.1's, release
3.1 holds the port handshakes at 0 from the edge that asserts the core
reset, and release 3.2 refuses the AHB transfer that is open at a core
reset by the slave's state, each with the top laid out again. Register
banks that hold their value by an enable are clock-gated at both levels.

![ccp_top after routing, the views shown by their abstracts](doc/images/ccp_top_route.png)

**Release 3.2** is release 3.1 with a new rule for the AHB transfer that
is open when the core reset is asserted (`doc/top.rst`, "Core reset"). In
release 3.1 a second core reset that came within about three `clk` and
three `hclk` cycles of the first could take the AHB slave's answer to the
first as its own, so a write in progress at the second reset was performed
after it (`runs/reset_pair.rst`). The reset handshake between the domains
is gone: the slave's `transfer_open` is sampled at every edge of the core
reset, and the core refuses the request of a transfer that was open at its
last edge. Transfers that start after the core has left reset are now
always performed, where release 3.1 could refuse them for 3 `hclk` cycles.
The unit testbench `tests/unit/ccp_top_reset_pair_tb.sv` (`make
unit-reset-pair`) fails on release 3.1's RTL and passes on 3.2's. Ports,
clocks, modes, cycle counts, outline, pins, bumps and the view's layout are
release 3.1's. The top was placed and routed again, and the placement stage
now buffers each output that a gate drives (the four ports masked with the
core reset), since the first layout failed sign-off's `port_buffers` item
on `out_valid`.

Release 3.2 is commit c780547. One `make signoff` from a clean checkout of
it, with `build/` empty, an empty home folder, the lock folder beside the
checkout and 8 threads, rebuilt both levels to GDS in 45 minutes and gave
SIGNOFF PASS for `ccp_view` (29 checks) and `ccp_top` (30), lock and goals
included, with every figure equal to `runs/signoff.csv`, and all ten own
checks passed with the figures below. Its final DEFs are byte for byte
those of the build that the records were written from (commit 5d241a2's
layouts), and the view's is release 3.1's. `make handoff` built the 3.2
views from it, which `make check-handoff` read back (54 of 54, both LEF
abstracts equal to the 3.0 frames, the top's SS model within 0.3 ps of
flat timing), and `make check-handoff-bad-inputs` failed each of its four
bad inputs. What is signed off is release 3.2, both levels, in modes
`func` and `shift`. What stays open is listed below.

| figure, release 3.2 | specification or goal | 3.1 | 3.2 | run |
|---|---|---|---|---|
| sign-off setup at SS, hold at FF, top | closed | +69.1, +10.4 ps | +68.6, +7.4 ps | top sign-off |
| flat setup at SS and hold at FF | closed | +35.8, +10.2 ps | +35.8, +9.8 ps | `make check-flat-timing` |
| static drop of the top, VDD and VSS | 2% | 1.62%, 1.11% | 1.62%, 1.10% | top sign-off `ir` |
| core skew at SS | 90 ps (goal) | 80.4 ps | 77.7 ps | `make check-clocks` |
| hold buffers of the top | at most 9% (goal) | 3.07% | 2.99% | `make check-cells` |
| idle and full load, TT (estimates) | 3.40 mW and 15%, 59.3 mW | 0.478 mW (0.83%), 57.530 mW | 0.515 mW (0.89%), 57.609 mW | `make check-idle-power` |
| AHB write in progress at a second, close core reset | ERROR, or OKAY with its effect before the reset | performed after it (71 of 1,105 cases) | never performed after it | `make unit-reset-pair` |

**Release 3.1** is release 3.0 with `pos_ready`, `idx_ready`, `out_valid`
and `out_last` ANDed with the core reset in `ccp_top`, so that they read 0
from the `clk` edge that asserts it. In release 3.0 the registers behind
them cleared one edge later, so a beat could be taken at the edge that
cleared the core (`runs/port_reset.rst`). The unit testbench
`tests/unit/ccp_top_port_reset_tb.sv` (`make unit-port-reset`) fails on
release 3.0's RTL and passes on 3.1's. Function otherwise, ports, clocks,
modes, cycle counts, outline, pins, bumps and the view's layout are release
3.0's. The top was placed and routed again with its M5 straps every 2.7 um
a rail, where its first layout with the fix dropped 2.11% on VDD in a
channel between the result FIFOs (`doc/floorplan.rst`, "Power grid"). The
specification was corrected on the position link's ready, the AHB reset's
drain and the supported clock periods (1.000 to 1.8 ns of `clk` with
`hclk` at 2.5 ns or slower), STATUS, AHB transfers after a core reset, a
stopped `hclk` and the rules that CULL.CW changes.

Release 3.1 is commit 10d75d0. One `make signoff` from a clean checkout of
it, with `build/` empty, an empty home folder, the lock folder beside the
checkout and 8 threads, rebuilt both levels to GDS in 39 minutes and gave
SIGNOFF PASS for `ccp_view` (29 checks) and `ccp_top` (30), lock and goals
included, with every figure equal to `runs/signoff.csv`, and all ten own
checks passed with the figures below. Its final DEFs are byte for byte
those of the build that the records were written from (commit 8695d85).
`make handoff` built the 3.1 views from it, which `make check-handoff` read
back (54 of 54, both LEF abstracts equal to the 3.0 frames, the top's SS
model within 0.3 ps of flat timing), and `make check-handoff-bad-inputs`
failed each of its four bad inputs. What is signed off is release 3.1, both levels, in modes
`func` and `shift`. What stays open is listed below.

| figure, release 3.1 | specification or goal | 3.0 | 3.1 | run |
|---|---|---|---|---|
| sign-off setup at SS, hold at FF, top | closed | +93.5, +8.6 ps | +69.1, +10.4 ps | top sign-off |
| flat setup at SS and hold at FF | closed | +35.8, +8.3 ps | +35.8, +10.2 ps | `make check-flat-timing` |
| static drop of the top, VDD and VSS | 2% | 1.91%, 1.54% | 1.62%, 1.11% | top sign-off `ir` |
| core skew at SS | 90 ps (goal) | 74.5 ps | 80.4 ps | `make check-clocks` |
| hold buffers of the top | at most 9% (goal) | 3.54% | 3.07% | `make check-cells` |
| idle and full load, TT (estimates) | 3.40 mW and 15%, 59.3 mW | 0.463 mW, 57.444 mW | 0.478 mW (0.83%), 57.530 mW | `make check-idle-power` |
| port handshakes at a core reset | 0 in the reset | 1 for one cycle | 0 from the asserting edge | `make unit-port-reset` |

**Release 3.0** is commit 6e5804f: release 2.2's function, ports,
clocks, modes, cycle counts and 1.000 ns clock at SS, with both levels laid
out again on smaller outlines. The view starts at 67% utilization, its own
figure derived from release 2.1's layouts, and is 118.20 x 78.84 um; the
top's spine logic starts at 55%, and the die is 250.776 x 212.49 um,
53,287 um2, 84.5% of release 2.1's 63,077 um2 (`doc/floorplan.rst`,
"Outline of release 3.0", and `runs/area_recovery.rst`, which records a
first outline whose top missed the skew goal). The rule of release 2.2,
a determinant of +inf or -inf taken as degenerate, is in the sources
(`rtl/`, `model/`, `tb/`, `tests/`), so `tb/` and `tests/cases/` equal the
locked testbench and the lock check passes. The pins keep their edges,
layers and order, the bump array is placed again for the new die, and the
spare groups are laid out again on the new rows. One `make signoff` from a
clean checkout of commit 6e5804f, with `build/` empty, an empty home folder,
the lock folder beside the checkout and 8 threads, rebuilt both levels to
GDS in 40 minutes and gave SIGNOFF PASS for `ccp_view` (29 checks) and
`ccp_top` (30), lock and goals (the die of at most 53,615 um2, the view's
outline of at most 9,318.9 um2 and the period of 1.0 ns among them)
included, with every figure equal to `runs/signoff.csv`, and all ten own
checks passed with the figures below. Its final DEFs are byte for byte
those of the build that the records were written from (commit 3eab75a).
`make handoff` built the 3.0 views from it, which `make check-handoff` read
back (54 of 54, both LEF abstracts equal to the 3.0 frames, the top's SS
model within 0.3 ps of flat timing), and `make check-handoff-bad-inputs`
failed each of its four bad inputs. What is signed off is release 3.0, both
levels, in modes `func` and `shift`. What stays open is listed below.

![the spare groups of ccp_view in release 3.0, framed in red](doc/images/ccp_view_spares.png)

| figure, release 3.0 | specification or goal | 2.1 | 3.0 | run |
|---|---|---|---|---|
| die | at most 53,615 um2 (goal), 85% of 2.1's | 277.128 x 227.610 um, 63,077 um2 | 250.776 x 212.490 um, 53,287 um2 | top sign-off `goals` |
| view outline, starting utilization | 3:2, goal 9,318.9 um2 | 131.40 x 87.48 um, 54.5% | 118.20 x 78.84 um (9,318.9 um2), 67.4% | view sign-off `goals`, `make floorplan-check` |
| final utilization, view and top | | 57.4%, 64.6% | 71.4%, 68.2% | final stage logs |
| signal wire, view and top | | 196,044 and 284,451 um | 188,601 and 283,265 um | sign-off `routing` |
| global route: tracks in use, edges over the 15% reserve | no edge short of tracks | view 28.7%, 20; top 11.4%, 13 | view 35.5%, 2; top 12.9%, 16; none short | routing stage, `runs/area_recovery.rst` |
| sign-off setup at SS, hold at FF, view | closed | +31.1, +9.0 ps | +42.9, +11.2 ps | view sign-off |
| sign-off setup at SS, hold at FF, top | closed | +87.4, +7.2 ps | +93.5, +8.6 ps | top sign-off |
| flat setup at SS and hold at FF | closed | +24.9, +3.2 ps | +35.8, +8.3 ps | `make check-flat-timing` |
| flat hold from the west inputs, FF | closed | +3.2 ps | +16.9 ps | `runs/area_recovery.rst` |
| hold, top-to-view and view-to-top, FF | closed, 5% OCV | +53.5, +31.5 ps | +53.2, +38.1 ps | `make check-flat-timing` |
| core skew, tap spread, insertion at SS | 90 ps (goal), 20 ps, 600 ps | 73.0, 0.2, 429.7 ps | 74.5, 0.9, 436.3 ps | `make check-clocks` |
| hold buffers: view, top, both levels | under 10%, top at most 9% (goal) | 2.15%, 4.51%, 2.60% | 2.13%, 3.54%, 2.40% | `make check-cells` |
| idle and full load, TT (estimates) | 3.40 mW and 15%, 59.3 mW | 0.462 mW (0.81%), 56.959 mW | 0.463 mW (0.81%), 57.444 mW | `make check-idle-power` |
| static drop, view and top (estimate) | 1% and 2% | 0.21%, 1.86% | 0.17%, 1.91% | sign-off `ir` |
| bumps of each rail | | 56 VDD, 48 VSS | 42 VDD, 48 VSS, 32.4 um apart | `flow/bumps.py` |
| spare groups, area, farthest row point | within 25 um, at most 2% | 17 and 22; 0.59%, 0.73%; 24.81, 24.60 um | 17 and 24; 0.59%, 0.80%; 24.87, 23.68 um | `make check-spares` |
| throughput, workload and all views | at most 8.91 (goal) and 16 cycles | 8.74, 16.00 | 8.74, 16.00 | bench |

**Release 1.0** is commit 7e711cf. One `make signoff` from a clean
checkout of it, with `build/` empty, an empty home folder and 8 threads,
rebuilt both levels to GDS and gave SIGNOFF PASS for `ccp_view` (28 checks)
and `ccp_top` (29 checks), with figures equal to those in
`runs/signoff.csv`, and all eight of the project's own checks passed.
`signoff run --release` passed at both levels, and `make handoff` built the
hand-off views, which `make check-handoff` read back (`runs/release.rst`).
What is signed off is the assembled design, both levels, in modes `func`
and `shift`. What stays open is listed below.

**Release 1.1** is commit 82ce9be: release 1.0 with CULL.CW, front-face
winding per view, made as an ECO on 1.0's routed databases of both levels: 5 cells added to
the view and 8 to the top, none removed, moved or resized, outlines, pins
and placement unchanged (`runs/eco_cw.rst`). One `make signoff` from a
clean checkout of commit 82ce9be, with `build/` empty, an empty home
folder, the lock folder beside the checkout and 8 threads, rebuilt 1.0 and
its ECO in 63 minutes and gave SIGNOFF PASS for 1.0's `ccp_view` (29
checks) and `ccp_top` (30), and for the ECO's `ccp_view_eco` (30) and
`ccp_top_eco` (31), lock, `frozen` and goals included, with every figure
equal to `runs/signoff.csv`. The own checks passed 8 of 8 on 1.0's
layouts and 8 of 8 on the ECO's. `make eco-handoff` built the 1.1 views,
which `make eco-check-handoff` read back (54 of 54, the LEF abstracts of
both levels equal to 1.0's). What is signed off is release 1.1, both
levels, in modes `func` and `shift`, and release 1.0 still rebuilds and
signs off as before. What stays open is listed below.

The 1.1 figures below are those of that run on commit 82ce9be, and the 1.0
figures those of the release run.

| figure, release 1.1 | specification or goal | 1.0 | 1.1 | run |
|---|---|---|---|---|
| cells added by the ECO | no more than the change needs: 5 (view), 8 (top) | | 5 and 8, none removed, moved or resized | sign-off `frozen`, `goals` |
| nets rerouted | recorded | | 15 (13 with changed pins), 38 (28) | sign-off `frozen` |
| setup at SS, view and top | 1.111 ns | +48.5 and +153.6 ps | +48.5 and +153.6 ps | ECO sign-off |
| hold at FF, view and top | closed | +10.2 and +9.7 ps | +10.2 and +9.7 ps | ECO sign-off |
| flat setup at SS and hold at FF | closed | +36.6 and +8.7 ps | +36.7 and +8.5 ps | `make eco-checks` |
| core skew over both levels | at most 100 ps | 96.1 ps | 96.2 ps | `make eco-checks` |
| idle power (estimate) | at most 15% of full load | 10.91% | 10.91% (5.709 of 52.337 mW) | `make eco-checks` |
| flops on the scan chains | every flop but the synchronizers' first stages | 33,133 | 33,141 | `make eco-checks` |
| equivalence of the routed view with the patched RTL | proved | | EQUIVALENT, registers free | `make check-equivalence-eco` |
| mutants on the patched RTL | 85% of 30, 70% of 20 in control | | top 28 of 30 and 20 of 20, view 30 of 30 and 19 of 20 | ECO sign-off `mutants` |

**Release 1.2** is commit b149960: power recovery at idle. The top's
own units sit behind five branch gates that close four cycles after the
design has gone idle (`doc/top.rst`, "Branch gates"), and both levels are
built again from synthesis with clock trees built from the leaves up
(`doc/layout.rst`). The sources are release 1.1's folded in (commit
2378fe7), so `tb/` and `tests/cases/` equal the locked testbench and
`signoff lock` passes. The bump array that the top's drop analysis
assumes is centred on the die (`doc/integration.rst`, "Power"). One `make
signoff` from a clean checkout of commit b149960, with `build/` empty, an
empty home folder, the lock folder beside the checkout and 8 threads,
rebuilt both levels to GDS in 37 minutes and gave SIGNOFF PASS for `ccp_view` (29
checks) and `ccp_top` (30), lock and goals included, with every figure
equal to `runs/signoff.csv`, and all eight own checks passed (idle power,
full-load and skew goals among them). `make handoff` built the 1.2 views
from it, which `make check-handoff` read back (54 of 54, the LEF abstracts
of both levels equal to 1.1's in outline and pins). What is signed off is release
1.2, both levels, in modes `func` and `shift`. Its goals and what stays
open are below; each attempt is in `runs/power_recovery.rst`. An earlier
clean run, on commit fcd1729, built the same layouts with the same figures
but analysed the top's drop with release 1.1's bump array, and gave 1.84%.

| figure, release 1.2 | specification or goal | 1.1 | 1.2 | run |
|---|---|---|---|---|
| idle power (estimate) | at most 3.40 mW (goal), 15% of full load | 5.709 mW, 10.91% | 0.397 mW, 0.78% | `make check-idle-power` |
| full-load power (estimate) | no higher than 1.1's 52.34 mW (goal) | 52.337 mW | 50.847 mW | `make check-idle-power` |
| top's clock buffers at idle | | 3.94 mW | 0.15 mW | `make check-idle-power` |
| core skew over both levels, SS | at most 90 ps (goal), 100 ps | 96.2 ps | 71.1 ps | `make check-clocks` |
| tap spread, insertion delay, SS | 20 ps, 600 ps | 0.3 ps, 462.7 ps | 0.6 ps, 438.3 ps | `make check-clocks` |
| wake-up latency at the links | in the specification | | one `clk` cycle, ready 0 | gating testbench |
| throughput, workload and all views | 9 and 16 cycles, within 1% of 1.1 | 8.74, 16.00 | 8.74, 16.00 | bench |
| flat setup at SS and hold at FF | closed | +36.7 and +8.5 ps | +34.2 and +10.4 ps | `make check-flat-timing` |
| static drop, view and top | no higher than 1.1's | 0.21%, 1.79% (top 1.38% with 1.2's bump array) | 0.17%, 1.36% | sign-off `ir` |
| outlines, view's LEF | 1.1's | 131.16 x 87.48 um | equal in outline and pins | `make check-handoff` |

The head no longer holds the ECO flow of release 1.1. Release 1.0 is
rebuilt by `make signoff` at commit 7e711cf and release 1.1 at commit
82ce9be. Their lock checks now fail on 5 of 27 locked files (the three
changed `tb/` files and the winding case files), because the lock holds
1.1's testbench, which neither commit has in `tb/`.

**Release 2.0** is commit ba4b749: the faster speed grade, with the core
clock at 1.000 ns (1.0 GHz) at SS. The RTL is release 1.2's but for the start of one
assertion, which waits for a first reset and is not synthesized, so every
latency at the ports and every cycle count is unchanged, and `tb/` and
`tests/cases/` equal the locked testbench. Both levels are synthesized and
laid out again for 1.000 ns, their outlines derived from the new netlists,
and the top's registers are balanced against the views' on the routed
wires by a stage of its own instead of a fixed correction
(`runs/speed_grade.rst`). One `make signoff` from a clean checkout of
commit ba4b749, with `build/` empty, an empty home folder, the lock folder
beside the checkout and 8 threads, rebuilt both levels to GDS in 39 minutes
and gave SIGNOFF PASS for `ccp_view` (29 checks) and `ccp_top` (30), lock
and goals (the period of 1.0 ns among them) included, with every figure
equal to `runs/signoff.csv`, and all eight own checks passed with the
figures below. `make handoff` built the 2.0 views from it, which `make
check-handoff` read back (54 of 54, both LEF abstracts equal to the 2.0
frames, the top's SS model within 1.0 ps of flat timing), and `make
check-handoff-bad-inputs` failed each of its four bad inputs. What is
signed off is release 2.0, both levels, in modes `func` and `shift`. An
earlier clean run, of commit c64d03a, signed off build 4, whose hand-off
missed at `pos_valid` by 0.2 ps beyond the read-back's 5 ps.

| figure, release 2.0 | specification or goal | 1.2 (1.111 ns) | 2.0 (1.000 ns) | run |
|---|---|---|---|---|
| core clock at SS | 1.000 ns (goal), 1.111 ns | 1.111 ns | 1.000 ns, both levels | sign-off `goals` |
| sign-off setup at SS, hold at FF, view | closed | +39.0, +10.2 ps | +38.9, +8.3 ps | view sign-off |
| sign-off setup at SS, hold at FF, top | closed | +150.2, +9.1 ps | +52.5, +6.0 ps | top sign-off |
| flat setup at SS and hold at FF | closed | +34.2, +10.4 ps | +31.8, +8.0 ps | `make check-flat-timing` |
| hold, top-to-view and view-to-top, FF | closed, 5% OCV | +47.5, +46.6 ps | +46.4, +35.8 ps | `make check-flat-timing` |
| core skew over both levels, SS | at most 90 ps (goal), 100 ps | 71.1 ps | 74.4 ps, the top's registers 386.9 to 461.3 ps, the views' 409.1 to 448.4 ps | `make check-clocks` |
| tap spread, insertion delay, SS | 20 ps, 600 ps | 0.6, 438.3 ps | 0.8, 461.3 ps | `make check-clocks` |
| hold buffers: both levels, view, top | under 10% for each | 3.97%, 2.61%, 9.45% | 4.08%, 2.61%, 9.96% | `make check-cells` |
| LVT and SLVT shares of the cells | SLVT at most 35% | 7.60%, 4.05% | 9.38%, 5.02% | `make check-cells` |
| idle power, TT (estimate) | at most 3.40 mW (goal), 15% | 0.397 mW, 0.78% | 0.490 mW, 0.86% | `make check-idle-power` |
| full-load power, TT (estimate) | at most 59.3 mW (goal) | 50.847 mW | 56.840 mW | `make check-idle-power` |
| static drop, view and top (estimate) | 1% and 2%, 1.2's bump array | 0.17%, 1.36% | 0.23%, 1.68% | sign-off `ir` |
| throughput, workload and all views | at most 8.91 (goal) and 16 cycles | 8.74, 16.00 | 8.74, 16.00 (8.74 ns a triangle) | bench |
| cells after synthesis, view and top | about 26,000 and 14,000 | 25,305, 15,598 | 25,542, 15,601 | `make synth-view`, `make synth-top` |
| view outline, start utilization | 3:2 at 54% | 131.16 x 87.48 um | 131.40 x 87.48 um, 54.1% | `make floorplan-check` |
| die | goal 67,020 um2 | 276.696 x 227.61 um | 277.128 x 227.61 um (63,077 um2) | top sign-off `goals` |

**Release 2.1** is release 2.0 with groups of spare cells in both
levels (`doc/floorplan.rst`, "Spare cells"), so that a late change can be
made by the metal and via masks alone, and with the top's hold buffers cut
from 9.96% to 4.51% of the top's own area, by ordering the top's scan
chains by clock arrival once its tree stands and by stopping the hold
repairs on placement and global routes at their margin
(`runs/spare_cells.rst`). Function, ports, cycle counts, outlines, pins and
bump array are release 2.0's. Release 2.1 is the base design of commit
4758cad: one `make signoff` from a clean checkout of it, with `build/`
empty, an empty home folder, the lock folder beside the checkout and 10
threads, rebuilt both levels and release 2.2's ECO to GDS in 62 minutes
and gave SIGNOFF PASS for `ccp_view` (29 checks) and `ccp_top` (30), lock
and goals included, with every figure equal to `runs/signoff.csv`, and all
ten own checks passed with the figures below. `make handoff` built the 2.1
views from it, which `make check-handoff` read back (54 of 54, both LEF
abstracts equal to the 2.0 frames, the top's SS model within 0.9 ps of
flat timing).


| figure, release 2.1 | specification or goal | 2.0 | 2.1 | run |
|---|---|---|---|---|
| spare groups, view and top | every row point within 25 um, at most 2% of the area | none | 17 groups of 16 cells (29.50 um2, 0.59%) and 22 of 15 (34.96 um2, 0.73%), farthest row point 24.81 and 24.60 um | `make check-spares` |
| hold buffers: top, view, both levels (spares out of the area) | top at most 9% (goal), under 10% | 9.96%, 2.61%, 4.08% | 4.51%, 2.15%, 2.60% (with spares in the area 4.47%, 2.13%, 2.59%) | `make check-cells`, `make check-hold-classes` |
| sign-off setup at SS, hold at FF, view | closed | +38.9, +8.3 ps | +31.1, +9.0 ps | view sign-off |
| sign-off setup at SS, hold at FF, top | closed | +52.5, +6.0 ps | +87.4, +7.2 ps | top sign-off |
| flat setup at SS and hold at FF | closed | +31.8, +8.0 ps | +24.9, +3.2 ps | `make check-flat-timing` |
| hold, top-to-view and view-to-top, FF | closed, 5% OCV | +46.4, +35.8 ps | +53.5, +31.5 ps | `make check-flat-timing` |
| clock-gate enables, setup SS and hold FF | closed | +76.4, +8.0 ps | +94.9, +10.9 ps | `make check-flat-timing` |
| core skew, SS, with the routed balance | at most 90 ps (goal) | 74.4 ps | 73.0 ps (top 356.7 to 429.7 ps, views 386.6 to 424.0 ps; routed balance: centres 6.3 ps apart) | `make check-clocks`, balance stage |
| tap spread, insertion delay, SS | 20 ps, 600 ps | 0.8, 461.3 ps | 0.2, 429.7 ps | `make check-clocks` |
| LVT and SLVT shares of the cells | SLVT at most 35% | 9.38%, 5.02% | 8.99%, 4.42% | `make check-cells` |
| idle and full-load power, TT (estimates), spares counted | 3.40 mW and 15%, 59.3 mW (goals) | 0.490 mW (0.86%), 56.840 mW | 0.462 mW (0.81%), 56.959 mW | `make check-idle-power` |
| static drop, view and top (estimate) | 1% and 2%, 2.0's bump array | 0.23%, 1.68% | 0.21%, 1.86% | sign-off `ir` |
| flops on the scan chains | every flop but the synchronizers' first stages and the spares | 33,145 | 33,145; 2 first stages and 90 spare flops off the chains | `make check-scan` |
| throughput, workload and all views | at most 8.91 (goal) and 16 cycles | 8.74, 16.00 | 8.74, 16.00 | bench |

**Release 2.2** is release 2.1 with a determinant of +inf or -inf taken as
degenerate (`doc/arithmetic.rst`, "Determinant"), made on 2.1's routed view
by the metal and via layers alone. `flow/eco_patch.py` finds, against the
synthesis of the patched RTL, that one input pin a lane held at 1 gives the
new function, and `flow/eco_view.tcl` and `flow/eco_route.tcl` tie each to
the nearest spare TIEHI and route it on M2 and M3 with every other wire held
(`runs/metal_eco.rst`). The RTL, model, testbench and case changes were
patches in `eco/` at commit 8f81666, which make applied to a copy, and are
in the sources from commit 9ed3bf3. The same `make signoff` of commit 4758cad built the ECO and
gave SIGNOFF PASS for `ccp_view_eco` (30 checks), `frozen` with M4, M5 and
their vias included, and SIGNOFF OPEN for `ccp_top_eco`: every check passed
but `frozen`, which stops because the top's DEF of 2.2 is byte for byte
2.1's, and stood as a tool item in `signoff/pending` at commit 8f81666,
with `make check-eco-top-unchanged` in its place. The own checks passed 12 of 12 on the ECO
design, the hand mutants of the changed logic among them (17 of 17
killed). `make eco-handoff`, run from commit ea8b8fe on the same build
(whose layouts and sign-off inputs are 4758cad's; the hand-off now takes
the top's OPEN verdict and says it is not signed off), built the 2.2 views
with the ECO view's GDS, netlist, parasitics and timing views, which `make
eco-check-handoff` read back (54 of 54, both LEF abstracts equal to the 2.0
frames), and `make check-handoff-bad-inputs` failed each of its four bad
inputs. So release 2.2's view is signed off, and its
top is signed off but for that tool item.

| figure, release 2.2 | specification or goal | 2.1 | 2.2 | run |
|---|---|---|---|---|
| cells added, removed, moved, resized | none | | 0 placed, removed, moved or resized; sign-off counts the 2 spare TIEHIs that had no connection as added | sign-off `frozen`, `goals` |
| base layers, placement, pins, outline | unchanged | | 0 changes | sign-off `frozen` |
| M4, M5, V3, V4 | unchanged (goal) | | 0 changes | sign-off `frozen` |
| masks changed | | | M1, M2, M3, V1, V2 | `runs/metal_eco.rst` |
| nets routed again | recorded | | 8: 2 tie nets, 2 nets that lost a pin, 4 nets of the tied gates | sign-off `frozen` |
| equivalence with the patched RTL | proved | | EQUIVALENT | sign-off `equiv`, `make check-equivalence-eco` |
| sign-off setup at SS, hold at FF, view | closed | +31.1, +9.0 ps | +31.1, +9.0 ps | ECO sign-off |
| sign-off setup at SS, hold at FF, top with the ECO view | closed | +87.4, +7.2 ps | +87.4, +7.2 ps | ECO sign-off |
| patched bench, mutants | pass, 85% of 30, 70% of 20 | | view 15 of 15, top 16 of 16; view 30 of 30 and 19 of 20, top 28 of 30 and 19 of 20; hand mutants 17 of 17 | ECO sign-off, `make eco-mutants` |
| throughput | unchanged | 8.74, 16.00 | 8.74, 16.00 | ECO bench |

Releases 1.0 to 2.2 are kept as records, each rebuilt by `make signoff` at
its commit: 1.0 at 7e711cf, 1.1 at 82ce9be, 1.2 at b149960, 2.0 at
ba4b749, and 2.1 with release 2.2's ECO at 8f81666. The lock now holds
release 2.2's testbench, so the lock checks of every earlier commit fail:
those of 1.2 to 2.2 on the five files that 2.2 changed (`tb/ccp_tb_model.sv`,
`tb/ccp_top_tb.sv` and the case files `errors.expected.hex`, `infinite.hex`
and `infinite.expected.hex`), and those of 1.0 and 1.1 on those files and
the files of 1.1's testbench. The ECO stages and the patch derivation
(`flow/eco*.tcl`, `flow/eco_patch.py`) stay in the flow for a later
metal-only change, and were last run for release 2.2. Each release's
figures in `runs/signoff.csv` are in that file at its commit.

## Targets and results

Each figure names the run that made it. The runs are those of release 3.2,
the clean `make signoff` of commit c780547 with its sign-off runs and own
checks, whose figures equal those of the build of commit 5d241a2's
layouts. Runs are listed in `runs/runs.csv` and described in `runs/*.rst`,
and the sign-off command's figures are in `runs/signoff.csv`. Figures on
paths through the SRAMs, and power and drop figures, rest on the SRAMs'
typical-only views and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, view | 1.111 ns, 1.000 ns from 2.0 | 1.000 ns: setup +42.9 ps at SS, hold +11.2 ps at FF, extracted | view sign-off |
| core clock at SS, top | 1.111 ns, 1.000 ns from 2.0 | 1.000 ns: setup +68.6 ps at SS, hold +7.4 ps at FF, extracted, views by their timing views | top sign-off |
| flat timing across both levels | closed at SS and FF, both modes | setup +35.8 ps (SS, `func`, inside a view), hold +9.8 ps (FF, a scan input in `u_cfg_regs`), west inputs +17.3 ps at FF | `make check-flat-timing` |
| hold on top-to-view paths, 5% OCV | closed | into the views +55.3 ps, out of the views +28.7 ps at FF | `make check-flat-timing` |
| clock-gate enables | closed at SS and FF, both modes | setup +87.9 ps at SS, hold +19.0 ps at FF, 5,464 gates | `make check-flat-timing` |
| tap arrivals at SS | within 20 ps | spread 0.3 ps | `make check-clocks` |
| insertion delay, flat | at most 600 ps | 430.6 ps (late 461.2 ps) at SS | `make check-clocks` |
| core skew, flat over both levels | at most 100 ps, goal 90 ps | 77.7 ps at SS: top 352.9 to 413.3 ps, views 392.8 to 430.6 ps | `make check-clocks` |
| hold buffers | under 10% of cell area, goal for each level too, top at most 9% | 2.29% of the standard-cell area of both levels, view 2.13%, top 2.99%, spares out of the area | `make check-cells` |
| SLVT share | at most 35% of cells | 5.77% of the cells of both levels (LVT 9.97%) | `make check-cells` |
| full scan and clock gating | every flop on a chain, banks gated | 33,145 of 33,239 flops on 20 chains; the two first stages of the reset synchronizers and the 92 spare flops stay off the chains by design (`doc/floorplan.rst`, "Scan" and "Spare cells"); 91.3% of the flops behind a clock gate of their own, every register gate's test enable on `scan_en` | `make check-scan`, `make check-cells` |
| idle power | at most 15% of full load, goal 3.40 mW | 0.515 mW, 0.89% of 57.609 mW at TT, standard cells and spares (estimate) | `make check-idle-power` |
| full-load power | goal 59.3 mW at 1.0 GHz | 57.609 mW (estimate) | `make check-idle-power` |
| static IR drop, view | 1% | 0.18% on VSS, 0.17% on VDD (estimate) | view sign-off |
| static IR drop, top | 2% | 1.62% on VDD (11.3 mV), 1.10% on VSS, views at their own run's power, release 3.0's bumps (`doc/integration.rst`) (estimate) | top sign-off |
| scan shift | every chain | view 4 of 4 chains, top 20 of 20 chains (the views' 16 through the top's ports) | `make check-scan` |
| four-state reset | no unknown control output | 26 of 26 outputs known, RTL and final netlists | `make check-reset-x` |
| equivalence of the routed view | proved | outputs and SRAM pins equal with registers free; 153 of 6,793 registers' next states on random cycles in the sign-off's `rtl` check (`doc/verification.rst`, "Equivalence") | `make check-equivalence-final`, view sign-off |
| DRC, LVS | no class of error beyond a stock block's | both levels pass (DRC on the windows the command draws) | sign-off `drc`, `lvs` |
| triangle rate, workload | at most 9 cycles, goal 8.91 | 8.74 cycles per triangle (8.74 ns), 17,960 cycles as the cycle model gives | bench `+test=workload` |
| rate, every triangle kept by all views | 16 cycles | 16.00 | bench `+test=all_views` |
| cells, top logic | about 14,000 (limit 28,000) | 15,600 after synthesis | `make synth-top` |
| cells, view (`LANES` = 2) | about 26,000 (limit 52,000) | 25,614 after synthesis | `make synth-view` |
| cells, whole design | about 118,000 | 118,056 after synthesis | `checks/cell_counts.tcl` |
| view outline, starting utilization | 3:2 at 54% (releases 1.0 to 2.2); release 3.0 at 67%, its own figure; goal 9,318.9 um2 | 118.20 x 78.84 um (9,318.9 um2), 67.4% | view sign-off `goals`, `make floorplan-check` |
| die, channels between views | at most 12 um, goal 53,615 um2 | 250.776 x 212.49 um (53,287 um2), channels 10.008 um | top sign-off `goals` |
| view clock tree | skew at most 100 ps | port skew 6.8 ps at SS, slew 30.0 ps at TT (view alone) | view sign-off `clocks` |
| top clock tree | slew 60 ps at TT | slew 35.3 ps at TT | top sign-off `clocks` |
| coverage of lines and branches | 90% | top 99.9% and 99.8%, view 100% and 100% | sign-off `coverage` |
| mutants | 85% of 30, and 70% of 20 in control | top 28 of 30 and 19 of 20, view 30 of 30 and 19 of 20 | sign-off `mutants` |

The sign-off command's power and drop analyses take each SRAM at its own
Liberty power plus the specification's figure (4.0 mW a 256x64 macro, 2.5 mW
a 128x64 macro), so 6.55 mW and 7.48 mW a macro (estimates). The drops above
therefore bound the specified case from above (`doc/specification.rst`,
"Power"), and `signoff/pending` is empty.

Synthesized for 1.000 ns, the design's cell count is 0.05% over the
specification's estimate, the top 11% above its share and the view 1.5%
under its 26,000 (`doc/specification.rst`, "Size"). No function was added or cut
to move them.

## Build and test

The test command is `make ci`, which `.ci/run` calls on a clean checkout.
It runs the sign-off command's `lock`, `design`, `bench`, `coverage` and
`mutants` checks at both levels, the testbench's runs again at a core
period of 0.997 ns, every unit testbench, the check that the committed case
files are what `model/gen_cases.py` writes, the four-state reset check on
the RTL, synthesizes the view and takes it through global placement, proves
the placed netlist equal to the RTL, runs the early sign-off of both levels
in both modes, and checks the floorplan and scan rules. `.ci/run` on a
clean checkout of commit c780547 with an empty home folder passed all 13
steps in 13 minutes.

| command | what it does |
|---|---|
| `make` | synthesis and layout of both levels to GDS, with the view's abstract and timing views |
| `make signoff` | rebuilds both levels from a clean checkout to GDS, runs the sign-off command on the view and then the top, and then `make checks` |
| `make eco` | a metal-only ECO from the patches in `eco/` (none now, so it stops with "eco/ holds no patch"): the patched sources, their synthesis, the patch, the ECO view with its abstract and timing views, the top timed with it, and both GDS files; release 2.2 was built so at commit 8f81666 |
| `make eco-checks`, `make eco-handoff`, `make eco-check-handoff` | the own checks, the hand-off and its read-back of such an ECO |
| `make cases-check` | the committed case files against the case generator's output |
| `make cull-mutants` | 17 hand mutants of the infinite-determinant decision, through the view's unit testbench and every bench run |
| `make check-hold-classes` | the top's hold buffers by the class of path that they repair |
| `make checks` | the own checks of both levels together (`doc/verification.rst`, "Checks of the layout") |
| `make bench` | every run of the top-level testbench in the simulator |
| `make bench-offset-period` | the same runs at a core period of 0.997 ns, so that the AHB crossings meet every phase of `hclk` |
| `make synth-view`, `make synth-top` | synthesis of one level, with cell counts per unit in `build/<level>/synth/counts.txt` |
| `make place-view`, `make cts-view`, `make route-view`, `make final-view`, `make abstract-view` | layout stages of the view |
| `make place-top`, `make cts-top`, `make route-top`, `make final-top` | layout stages of the top |
| `make floorplan-check` | floorplan and scan rules of both placed levels |
| `make check-spares` | the spare groups of both final layouts (`doc/floorplan.rst`, "Spare cells") |
| `make bumps-check` | the committed bump list against the one written from the top's final DEF |
| `make build/<level>/6_route.congestion.png` | the congestion map of a level's global route, from the routing stage's guides |
| `make doc-images` | the pictures in `doc/images` |
| `make units` | every unit testbench, in the simulator and in Verilator (`make unit-fma`, `make unit-gating` and the others one by one) |
| `make gating-mutants` | 29 mutants of the branch gates' logic through the gating testbench |
| `make prove-fma` | the FMA lane synthesized alone, proved equal to its RTL |
| `make handoff`, `make check-handoff` | the hand-off views in `build/handoff/`, and their read-back |

`build/` holds every result. It can be a link to a folder elsewhere, and it
is rebuilt from the committed files. A stage is redone when the content of
its inputs changes. On 8 threads synthesis and layout of both levels take
about 10 minutes, a whole sign-off run about 11 minutes for the view and
17 for the top, and `make checks` about 10 minutes.

## Tools

The project needs the installed sign-off command, `signoff`, which judges
every level: only its verdict SIGNOFF PASS counts as signed off. Synthesis,
the router, the simulator and the equivalence check are named, with their
versions and command lines, in [tools/README.rst](tools/README.rst). The
open tools used are OpenROAD (pictures and checks), KLayout (the GDS merge),
Verilator and Yosys, as the sign-off command runs them. The ASAP7 kit is
read where the installed flow keeps it (`$FLOW_HOME/platforms/asap7`), and
no file of it is copied here.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | simulation models of the kit's SRAM macros |
| `model/` | reference model, FP32 arithmetic, the scheduler's cycle model |
| `tb/`, `tests/` | top-level testbench, unit benches, case files |
| `constraints/` | SDC of both levels in modes `func` and `shift` |
| `flow/` | layout scripts, one per stage, `dimensions.tcl`, `settings.tcl`, the bump writer, and the LEF frames of releases 1.1, 2.0 and 3.0 in `flow/reference/` |
| `checks/` | the project's own checks |
| `signoff/`, `designs/` | sign-off configurations, the specification's limits, bumps, pending items |
| `doc/` | specification, interface, arithmetic, floorplan, layout, design review, verification |
| `runs/` | run table and run records |
| `tools/` | tool command lines, synthesis script, versions |

## Hand-off

`make handoff` builds the views that chip integration needs into
`build/handoff/`, with a manifest of sizes and SHA-256 sums and the commit
they come from: the assembled GDS of `ccp_top`, LEF abstracts of both levels
(the top's blocks M1 to M8 and has its supply pins on M9), Liberty timing
models at SS, TT and FF, each written in a session with that corner alone
from an SDC without the driving cell, the routed netlists, parasitics per
corner, the SDC of each mode, the reports of the own checks and both
sign-off verdicts. It stops when a verdict's inputs have changed since the
run. Nothing it writes is committed. `doc/integration.rst` describes the
block and these files for the chip team.

`make check-handoff` reads the hand-off back in fresh sessions. Every file
must have the size and SHA-256 that the manifest gives. For each level the
LEF abstract and the GDS must have the same outline and the same pin
rectangles and labels, and the top's GDS must hold the view's layout once
for each view instance. Each Liberty model must load, be the corner its
name gives, and have the routed netlist's ports with their directions. The
top's SS model, timed with the SDC's clocks, loads and 5% OCV, must give the
setup time of every west, east and AHB input and the clock-to-output time
of every east output within 5 ps of flat timing of the routed netlists with
the handed-off parasitics. It compares no hold arcs, no TT or FF arcs, none
of the view's arcs and no other paths, and runs no DRC or LVS on the GDS.
`make check-handoff-bad-inputs` shows it failing on a renamed pin in the
top's LEF, a renamed pin in its SS model and swapped SS and FF models.

`make check-handoff` also requires each level's LEF abstract to equal
release 3.0's, which releases 3.1 and 3.2 keep, in outline, pin names, directions, layers and shapes. Release
3.0's abstracts are kept as frames in `flow/reference/release-3.0/`,
written by `flow/lef_frame.py` from the LEFs of the build of commit
3eab75a; a frame holds the outline and the pins, without the obstructions
(generated files, written again by that script). The frames of release 2.0,
which releases 2.0 to 2.2 kept, and of release 1.1, which releases 1.0 to
1.2 kept, stay in `flow/reference/release-2.0/` and
`flow/reference/release-1.1/`.
`make check-handoff-bad-inputs` adds a view LEF with one pin shape moved to
the three bad inputs.

## Open items

- Release 2.2's top was not signed off by the command: its `frozen` check
  stops because the top's DEF of 2.2 is byte for byte 2.1's. The tool item
  and `make check-eco-top-unchanged`, which stood in for it, are kept at
  commit 8f81666 (`runs/metal_eco.rst`). Head's `make signoff` no longer
  builds that ECO, so `signoff/pending` is empty.
- The top's static drop (1.62% on VDD, against the 2% limit) is analysed
  with an assumed bump array (`doc/integration.rst`, "Power"); a chip with
  other bumps must analyse it again. The worst point is at the east end of
  the spine, as in every release since 1.2.
- The view of release 3.0 starts at 67% utilization, its own figure,
  against the specification's 54%, which releases 1.0 to 2.2 keep: at 54%
  the die would be 99.4% of release 2.1's, and the goal of 85% could not be
  met (`doc/design_review.rst`, A1).
- The repairs ahead of routing still put 656 hold buffers into the west
  inputs (605 in release 3.1), because the tree stage's estimate reads the
  top's registers late against the views, where the routed top, balanced
  ahead, has them early (`runs/area_recovery.rst`). The west inputs' flat
  hold at FF is +17.3 ps, and the worst flat hold, +9.8 ps, is on a scan
  input in `u_cfg_regs`.
- The view of release 3.0 is placed at 69.3% against the floorplan check's
  limit of 70%, and ends at 71.4%; a synthesis that grows the view by more
  than about 1% must widen its outline.
- An ECO that ties a pin low or uses a spare gate will fail `make
  check-spares` until the check is told which spares it takes
  (`doc/design_review.rst`, E4).
- The core skew (77.7 ps, goal 90 ps) runs from the top's earliest
  registers (the configuration sequencer's state, 352.9 ps at SS) to the
  views' latest. The top's first layout of release 3.1 read 90.4 ps with
  the same tree settings (`runs/port_reset.rst`), so the goal has about
  10 ps of margin from one layout to the next. The routed balance judges
  the views' range from the view's abstract run, whose clock pin has an
  ideal edge, about 6 ps earlier than flat timing reads it, and the
  tree stage's first balance still counts every clocked cell of the view,
  clock gates included (`doc/design_review.rst`, V4).
- In the view's `rtl` check, 153 of 6,793 registers' next states rest on
  random cycles (151 in release 2.1, all in the FMA lanes' product
  registers). The routed view is
  proved equal to its RTL at its outputs and SRAM pins with registers free,
  and the lane alone is proved equal to its RTL (`make prove-fma`), but no
  proof pairs these registers with the RTL's. The equivalence checks
  compare the levels with `scan_en` at 0 and leave the scan outputs out.
- Three mutants survive at the top: the CULL address compare in
  `u_view0.u_cfg`, equivalent because no commit sends word 20; the
  transform-done compare with `result_tag[4]` stuck at 0 in
  `u_view2.u_sched`, harmless because slot 0 writes its transform only when
  all four of its rows are done; and bit 0 of `branch_idle_count` stuck at
  1, which only keeps the branches awake (power). The gating testbench
  kills the last (`make gating-mutants`), but it reaches into the design's
  gates and cannot run as an extra bench of the sign-off's mutants check.
  One survives in the view's control logic (`view_idle`), equivalent
  (`doc/verification.rst`, "Mutants").
- The view's input registers and the scheduler's select registers load in
  every cycle and have no gate.
- DRC ran on the windows the command draws, LVS traced metal to the cells'
  pins with no device extraction, and the SRAMs are checked by their LEF
  pins only.
- The sign-off command counts 14 cells fewer in the top's synthesized
  netlist than synthesis's own count, which the table gives, because it
  leaves out the instances of configured macros.
- The SRAM models are typical only, so every SRAM path, the power and the
  drop are estimates.
- The close-reset testbench (`make unit-reset-pair`) runs one transfer at
  a time with no `hresetn` activity and no link traffic, runs `hclk` at
  2.5 ns only, and sees a write's effect only through the read after the
  last reset, so a write that ended ERROR but took effect before the second
  reset is hidden by that reset. No simulator here models a synchronizer
  that resolves late, so the refusal of a request cut by `hresetn` after a
  core reset (`cut_request` in `u_cfg_regs`) rests on reasoning
  (`doc/top.rst`, "Core reset"): holding it at 0 passes every bench.
- The port-reset testbench checks `out_last` only in the reset window, not
  the rule that it is 0 whenever `out_valid` is 0, exercises `out_last` in
  traffic only, and reads the ports half a cycle before each edge. The
  top-level bench still checks the ports from the fourth edge after the
  fall of `rst_n`.
- The supported `clk` range of 1.000 to 1.8 ns rests on the drain's
  derivation in `doc/top.rst` ("AHB reset") and on sweeps of one case; the
  layout is signed off at 1.000 ns only.
