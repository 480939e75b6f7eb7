# Chiclayo-CCP

Chiclayo-CCP is the multiview clip-and-cull pipe of a headset GPU. It
transforms every triangle for four views (two eyes, each with a foveal
inset), computes outcodes against the clip planes and a guard band, culls by
facing, and sends each surviving triangle to triangle setup in primitive
order. It is built in the ASAP7 kit for 900 MHz at the SS corner, as four
placed instances of one hardened partition, `ccp_view`, around the shared
top logic, `ccp_top`, with 18 SRAMs.

![ccp_top after routing, the views shown by their abstracts](doc/images/ccp_top_route.png)

Chiclayo-CCP is **signed off**. One `make signoff` run from a clean
checkout of commit fd2a086, with an empty home folder and 8 threads, rebuilt
both levels to GDS, gave SIGNOFF PASS for `ccp_view` (27 checks) and for
`ccp_top` (29 checks), each with figures equal to those recorded in
`runs/signoff.csv`, and passed all seven of the project's own checks, in 35
minutes (`runs/top_signoff.rst`, "Release run"). The RTL is frozen at
commit 6615250.

## Targets and results

Each figure names the run that made it and the commit of the sources it ran
on. Runs are listed in `runs/runs.csv` and described in `runs/*.rst`; the
sign-off command's figures are in `runs/signoff.csv`. Figures on paths
through the SRAMs, and power and drop figures, rest on the SRAMs'
typical-only views and are estimates.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| core clock at SS, view | 1.111 ns | setup +65.7 ps at SS, hold +7.9 ps at FF, extracted | view sign-off (`runs/view_signoff.rst`) | 20e61fb |
| core clock at SS, top | 1.111 ns | setup +144.9 ps at SS, hold +11.7 ps at FF, extracted, views by their timing views | top sign-off (`runs/top_signoff.rst`) | 5d18bd1 |
| flat timing across both levels | closed at SS and FF, both modes | setup +59.0 ps (SS, `func`, inside a view), hold +11.3 ps (FF) | `make check-flat-timing` | 5d18bd1 |
| hold on top-to-view paths, 5% OCV | closed | into the views +36.9 ps, out of the views +37.9 ps at FF | `make check-flat-timing` | 5d18bd1 |
| tap arrivals at SS | within 20 ps | spread 0.4 ps | `make check-clocks` | 5d18bd1 |
| insertion delay, flat | at most 600 ps | 415.3 ps (late 444.0 ps) at SS | `make check-clocks` | 5d18bd1 |
| core skew, flat over both levels | at most 100 ps | 36.7 ps at SS | `make check-clocks` | 5d18bd1 |
| hold buffers | under 10% of cell area | 2.17% of the standard-cell area of both levels | `make check-cells` | 5d18bd1 |
| SLVT share | at most 35% of cells | 2.10% of the cells of both levels | `make check-cells` | 5d18bd1 |
| idle power | at most 15% of full load | 13.34% (9.54 of 71.55 mW at TT, standard cells, estimate) | `make check-idle-power` | 5d18bd1 |
| static IR drop, view | 1% | 0.30% (2.10 mV, estimate) | view sign-off | 20e61fb |
| static IR drop, top | 2% | 1.28% (8.95 mV), views at their own run's power (estimate) | top sign-off | 5d18bd1 |
| scan shift | every chain | view 4 of 4 chains, top 20 of 20 chains (the views' 16 through the top's ports) | `make check-scan` | 5d18bd1 |
| four-state reset | no unknown control output | 26 of 26 outputs known, RTL and final netlists | `make check-reset-x` | 5d18bd1 |
| DRC, LVS | no class of error beyond a stock block's | both levels pass (drc on windows drawn by the command: 36 of 140 in the view, 140 of 696 in the top) | sign-off `drc`, `lvs` | 20e61fb, 5d18bd1 |
| triangle rate, workload | at most 9 cycles | 8.74 cycles per triangle | bench `+test=workload` | f9ecf00 |
| rate, every triangle kept by all views | 16 cycles | 16.00 | bench `+test=all_views` | f9ecf00 |
| cells, top logic | about 14,000 (limit 28,000) | 22,252 after synthesis | `make synth-top` | 6615250 |
| cells, view (`LANES` = 2) | about 26,000 (limit 52,000) | 33,038 after synthesis (41,304 at 3 lanes, e16a9e0) | `make synth-view` | 6615250 |
| cells, whole design | about 118,000 | 154,404 after synthesis | `checks/cell_counts.tcl` | 6615250 |
| view outline, starting utilization | 3:2 at 54% | 136.584 x 90.99 um, 54.0% | `view_operand_place` | cc54961 |
| die, channels between views | at most 12 um | die 287.496 x 232.47 um, channels 10.008 um | `top_operand_place` | cc54961 |
| view clock tree | skew at most 100 ps | skew 22.8 ps, latency 193.9 ps at SS (view alone) | view sign-off | 20e61fb |
| coverage of lines and branches | 90% | top 99.87% and 99.83%, view 100% and 100% | sign-off `coverage` | 20e61fb, 5d18bd1 |
| mutants | 26 of 30, and 14 of 20 in control | top 26 of 30 and 19 of 20, view 30 of 30 and 17 of 20 | sign-off `mutants` | 20e61fb, 5d18bd1 |

The cell counts are above the specification's estimates, the top by 59%
(staging registers and their read-back) and the view by 27% (the
scheduler's window of 9 triangles that the rate needs). No function was
added or cut to move them (`doc/specification.rst`, "Size").

## Build and test

The test command is `make ci`, which `.ci/run` calls on a clean checkout.
It runs the sign-off command's `lock`, `design`, `bench`, `coverage` and
`mutants` checks at both levels, the four-state reset check on the RTL,
synthesizes the view and takes it through global placement, proves the
placed netlist equal to the RTL, runs the early sign-off of both levels in
both modes, and checks the floorplan and scan rules. On a clean checkout
with an empty home folder, `.ci/run` passed all ten steps in 13 minutes on
8 threads at commit fd2a086.

| command | what it does |
|---|---|
| `make` | synthesis and layout of both levels to GDS, with the view's abstract and timing views |
| `make signoff` | rebuilds every level from a clean checkout to GDS, runs the sign-off command on the view and then the top, and then `make checks` |
| `make checks` | the own checks of both levels together (`doc/verification.rst`, "Checks of the layout") |
| `make bench` | every run of the top-level testbench in the simulator |
| `make synth-view`, `make synth-top` | synthesis of one level, with cell counts per unit in `build/<level>/synth/counts.txt` |
| `make place-view`, `make cts-view`, `make route-view`, `make final-view`, `make abstract-view` | layout stages of the view |
| `make place-top`, `make cts-top`, `make route-top`, `make final-top` | layout stages of the top |
| `make floorplan-check` | floorplan and scan rules of both placed levels |
| `make bumps-check` | the committed bump list against the one written from the top's final DEF |
| `make doc-images` | the pictures in `doc/images` |
| `make unit-fma` | unit test of the FMA lane against the reference model |

`build/` holds every result. It can be a link to a folder elsewhere, and it
is rebuilt from the committed files. A stage is redone when the content of
its inputs changes. On 8 threads synthesis and layout of both levels take
about 3 minutes, a whole sign-off run about 16 minutes for the view and 24
for the top, and `make checks` about 30 minutes.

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
| `flow/` | layout scripts, one per stage, `dimensions.tcl`, `settings.tcl` and the bump writer |
| `checks/` | the project's own checks |
| `signoff/`, `designs/` | sign-off configurations, the specification's limits, bumps, pending items |
| `doc/` | specification, interface, arithmetic, floorplan, layout, design review, verification |
| `runs/` | run table and run records |
| `tools/` | tool command lines, synthesis script, versions |

## Open items

- `signoff/pending` holds one row of the project's own, for the owner of
  the limits: the sign-off command adds the limits' SRAM power
  (`power.macro_mw`) to each macro's Liberty power, so the power and drop
  figures take a 256x64 macro at 6.55 mW and a 128x64 macro at 7.48 mW,
  where the requirements take 4 and 2.5 mW. Both levels pass with the
  higher figures.
- The view's hold slack at FF is 7.9 ps alone; flat over both levels the
  worst hold is +11.3 ps.
- The equivalence of the view with its RTL rests in part on random cycles:
  173 of 20,657 compare points, all in the FMA lanes' product registers
  (run at 20e61fb). The equivalence checks compare the levels with
  `scan_en` at 0 and leave the scan outputs out.
- Four mutants survive at the top. One changes a configuration address that
  no beat carries, two hold the H-tree gate on, which changes only power,
  and one changes no output in any run (`doc/verification.rst`,
  "Mutants").
- Synthesis infers no clock gates, because the inferred gates would not
  take the test enable. The top's registers therefore run on the free clock
  at idle. The idle-power check counts them, and the top's clock trees are
  32% of the idle power.
- The SRAM models are typical only, so every SRAM path, the power and the
  drop are estimates.
