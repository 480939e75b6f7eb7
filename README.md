# Chiclayo-CCP

Chiclayo-CCP is the multiview clip-and-cull pipe of a headset GPU. It
transforms every triangle for four views (two eyes, each with a foveal
inset), computes outcodes against the clip planes and a guard band, culls by
facing, and sends each surviving triangle to triangle setup in primitive
order. It is built in the ASAP7 kit for 900 MHz at the SS corner, as four
placed instances of one hardened partition, `ccp_view`, around the shared
top logic, `ccp_top`, with 18 SRAMs.

![ccp_top after placement](doc/images/ccp_top_place.png)

The design is **not signed off**. Both levels are placed on the designed
floorplan, and the view is routed to GDS with its sign-off timing checks
passing. The top's clock tree and routing, the assembled GDS and a whole
sign-off run at either level are not done yet (see "Open items").

## Targets and results

Each figure names the run that made it and the commit of the sources it ran
on. Runs are listed in `runs/runs.csv` and described in `runs/*.rst`.
Figures on paths through the SRAMs rest on their typical-only timing views
and are estimates.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| core clock at SS, view | 1.111 ns | placed +66.7 ps at global route; routed and extracted: setup +68.8 ps at SS, hold +5.6 ps at FF (estimate) | `view_operand_place`, sign-off timing group (runs/operand_select.rst) | cc54961 |
| core clock at SS, top | 1.111 ns | placed +113.8 ps at global route, ideal clocks | `top_operand_place` | cc54961 |
| triangle rate, workload | at most 9 cycles | 8.74 cycles per triangle | bench `+test=workload` | f9ecf00 |
| rate, every triangle kept by all views | 16 cycles | 16.00 | bench `+test=all_views` | f9ecf00 |
| scheduler model rate, 2 lanes | at most 9 cycles | 8.77 (3 lanes 7.74) | `model/sched_model.py` | de7376e |
| cells, top logic | about 14,000 (limit 28,000) | 22,098 | `make synth-top` | e16a9e0 |
| cells, view (`LANES` = 2) | about 26,000 (limit 52,000) | 33,038 (41,304 at 3 lanes) | `make synth-view` | e16a9e0 |
| cells, whole design | about 118,000 | 154,250 | `checks/cell_counts.tcl` | e16a9e0 |
| view outline, starting utilization | 3:2 at 54% | 136.584 x 90.99 um, 54.0% | `view_operand_place` | cc54961 |
| die, channels between views | at most 12 um | die 287.496 x 232.47 um, channels 10.008 um | `top_operand_place` | cc54961 |
| SLVT share | at most 35% | view 1.8% (final), top 0.0% (placed) | `view_operand_final`, `top_operand_place` | cc54961 |
| view clock tree | skew at most 100 ps | skew 21 ps, latency 194 ps at SS (view alone) | sign-off timing group | cc54961 |
| hold buffers, view | under 10% of cell area | 1.4% | `view_operand_final` | cc54961 |
| floorplan and scan rules | `checks/floorplan_check.tcl` | view 23 of 23, top 66 of 66 | `make floorplan-check` | cc54961 |
| coverage of lines and branches | 90% | top 99.9% and 99.7%, view 100% and 100% | `signoff run --only coverage` | 3af5df2 |
| mutants | 26 of 30, and 14 of 20 in control | top 26 of 30 and 19 of 20; view 30 of 30 and 17 of 20 | `signoff run --only mutants` | f9ecf00 |
| sign-off lock, design, bench, mutants; equivalence of the placed view; early sign-off of both levels in both modes | pass | every step passes (below) | `make ci` | 938a940 |
| tap arrivals, insertion delay and skew, flat | 20 ps, 600 ps, 100 ps | not measured: the top has no clock tree yet | | |
| hold on top-to-view paths with 5% OCV | closed at SS and FF | not measured | | |
| idle power | at most 15% of full load | not measured | | |
| static IR drop | 1% view, 2% top | not measured | | |
| flat timing across both levels | closed | not measured | | |

## Build and test

The test command is `make ci`, which `.ci/run` calls on a clean checkout.
It runs the sign-off command's `lock`, `design`, `bench`, `coverage` and
`mutants` checks at both levels, synthesizes the view and takes it through global
placement, proves the placed netlist equal to the RTL, runs the early
sign-off of both levels in both modes, and checks the floorplan and scan
rules. On a clean checkout with an empty home folder it took 15 minutes on
8 threads at commit 938a940, and the coverage check added at 3af5df2 takes
about a minute a level.

| command | what it does |
|---|---|
| `make` | synthesis and layout of both levels, as far as the flow goes |
| `make bench` | every run of the top-level testbench in the simulator |
| `make synth-view`, `make synth-top` | synthesis of one level, with cell counts per unit in `build/<level>/synth/counts.txt` |
| `make place-view`, `make abstract-view`, `make place-top` | layout stages up to placement |
| `make floorplan-check` | floorplan and scan rules of both placed levels |
| `make signoff` | rebuilds every level and runs the sign-off command and the own checks |
| `make unit-fma` | unit test of the FMA lane against the reference model |

`build/` holds every result. It can be a link to a folder elsewhere, and it
is rebuilt from the committed files. A stage is redone when the content of
its inputs changes.

### Continuous integration

The run of `.ci/run` on a clean checkout at commit 938a940 passed all nine
steps:

| step | result |
|---|---|
| `ccp_view`: lock, design, bench, mutants | design 14 of 14, bench 15 of 15, mutants 2 of 2 items; lock not applicable without the locked files beside the checkout |
| `ccp_top`: lock, design, bench, mutants | design 14 of 14, bench 16 of 16, mutants 2 of 2 items |
| synthesis and placement of `ccp_view` | +66.7 ps at global route, 2 macros and no supply faults |
| equivalence of the placed view with its RTL | equivalent |
| early sign-off of `ccp_view` (placed DEF) | placement, exceptions, constrained and sdc pass |
| synthesis and early sign-off of `ccp_top` (netlist) | constrained, exceptions and sdc pass |
| floorplan and scan rules of the placed view | 23 of 23 |

The sign-off steps of both levels were run again on a clean checkout at
commit 3af5df2, with coverage: every item passed, in 9.5 minutes.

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
| `flow/` | layout scripts, one per stage, and `dimensions.tcl` |
| `checks/` | the project's own checks |
| `signoff/`, `designs/` | sign-off configurations, the specification's limits, pending items |
| `doc/` | specification, interface, arithmetic, floorplan, design review, verification |
| `runs/` | run table and run records |
| `tools/` | tool command lines, synthesis script, versions |

## Open items

- The top's H-tree, clock tree and routing, the assembled GDS, the own
  checks for flat timing, tap arrivals, skew, insertion delay, hold-buffer
  area, idle power, scan shift and four-state reset, and a whole sign-off
  run at each level.
- The view's hold slack at FF is 5.6 ps alone, against 4 to 6 ps that flat
  timing is expected to lose.
- Cell counts are above the specification's estimates: the top by 58%
  (staging registers and their read-back, 8,146 cells) and the view by 27%
  (the scheduler's window of 9 triangles that the rate needs, 15,055 cells).
- Four mutants survive at the top. One changes a configuration address that
  no beat carries, two hold the H-tree gate on, which changes only power, and
  one changes no output in any run (doc/verification.rst, section
  "Mutants").
- Synthesis infers no clock gates, because the inferred gates would not take
  the test enable. The top's registers therefore run on the free clock at
  idle, which the idle-power check has yet to measure.
