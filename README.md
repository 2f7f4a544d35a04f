# Veery-PF

Veery-PF is the spatial and stride L1D prefetcher of one server core. It learns which lines of a 4 KB
region are touched while the region is active, replays that footprint when the same trigger PC and offset
open a region again, and prefetches ahead of repeating strides. It takes one training event and issues up
to two requests a cycle to the L2 miss queue, and its tuning registers and counters sit behind an AHB-Lite
slave on the fabric clock. The block `veery_pf` is one flat level of about 68,000 cells and 16 SRAM macros,
implemented in ASAP7 for 850 MHz (1.176 ns at SS, 0.63 V, 100 C) on a 4:1 die of 371.520 x 92.880 um.

![routed layout of postroute-f](runs/postroute-f.png)

The design is **not signed off**, neither A0 nor B0, and release 1.0 has not been made. The RTL is frozen
(commit 41f4f77) with one change since, a register stage in the issue queue's duplicate compare. On the
refit floorplan (4:1 die, pins over their zones, macro row north) and the redesigned clock tree, route-f
routed clean. Its post-route stage (postroute-f, make-built) repairs on the extracted parasitics and then, since
the router could not route the finished database incrementally, routes every net again from the guides; the
route came out clean after 22 passes, but the new wires undid the repair. Its whole sign-off run (signoff-d)
passes 25 checks: routing, the DRC deck, LVS, IR drop, the clocks (clock slew at TT now in its limit), the
outline goals and every function check. It misses setup by 81.8 ps on one endpoint, hold at FF by 13.8 ps on
40 endpoints at one SRAM bank, and data slew on 63 pins. The B0 ECO stage is written and its repair was tried
twice, but B0 has not been built on a routed A0. A0's hand-off views build (`make views_a0`). Every open item
is in `signoff/pending`.

## Targets and results

A0 figures are from the run named, built by make with the scripts of the commit named: route-f with
f251315, postroute-f with 3300445 on route-f's routed database. signoff-c judged route-f's `route.odb` with
fill added by a short script (no post-route repair); signoff-d judged make's `final.odb` of postroute-f.
B0 has not been built on a routed A0, so its column gives only the ECO's repair trials (`runs/eco-b0.rst`),
which are not results. Figures that rest on the SRAMs' typical-only timing views (every timing figure, power)
are estimates in that respect.

| target | specification | A0 result | B0 | run and commit |
|---|---|---|---|---|
| outline | 4:1 die, 34,400 to 34,900 um2 | die 371.520 x 92.880 um (4.000:1, 34,507 um2), core 367.200 x 88.560 um | same | signoff-d, 3300445 |
| core clock, global route | 1.176 ns at SS, 35 ps uncertainty, 5% OCV | +0.4 ps, TNS 0 | not built | route-f, f251315 |
| core clock, routed and extracted | the same | -81.8 ps on 1 endpoint at SS (postroute-f); -53.8 ps on 6 before the post-route stage (route-f); +150.4 ps at TT | not built | signoff-d, 3300445; signoff-c, f251315 |
| hold | 5 ps uncertainty (B0 10 ps), SS and FF | -13.8 ps at FF on 40 endpoints, -3.7 ps at SS (postroute-f); +1.1 and +9.1 ps on route-f | trials: -5.5 to +2.1 ps at FF on the ECO's estimate | signoff-d, 3300445; signoff-c; eco-b0 |
| training and request throughput | 1 event and 2 requests a cycle | 1.000 and 2.000 | RTL unchanged | bench `test=workload`, d391d86; again in signoff-d |
| trigger-hit latency | at most 9 cycles | 9 (8 before the compare stage) | RTL unchanged | bench `test=latency`, d391d86 |
| cells | about 68,000 placed (first estimate 50,000; ceiling 100,000) | 64,629 synthesized, 67,852 routed | -- | signoff-d, 3300445 |
| macros | 16, 7,906 um2 | 16, 7,906 um2 | same | signoff-d |
| utilization | 52% at the start | 51.7% at the floorplan (frozen netlist), 55.5% routed | -- | route-f; signoff-d |
| register skew, port skew | 60 ps placed target; port 58.8 ps | 85.6 ps and 24.4 ps at SS (68.8 and 42.9 ps on route-f) | frozen tree | signoff-d, 3300445 |
| clock slew | 60 ps at TT at register pins (sign-off); 120 ps at every clock pin (own) | worst 53.2 ps at TT, 0 pins over (10 pins over on route-f, worst 64.9 ps); own check passes, worst 99.5 ps at SS | frozen tree | signoff-d, 3300445 |
| hold buffers | under 10% of cell area (B0) | 1,682, 1.23% of cell area (own script, routed) | trial: 2.09% on route-d | postroute-f, own script |
| global-route overflow and bands | 0, bands under 0.75 of nominal | 0, worst band 0.71 | -- | route-f, f251315 |
| routing, DRC, LVS | clean | 0 router markers after 22 passes; routing, DRC deck and LVS pass (0 shorts, 0 opens) | -- | postroute-f and signoff-d, 3300445 |
| line and branch coverage | 90% each | 99.77% and 98.82% | RTL unchanged | function run, d391d86; again in signoff-d |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30 (the survivor is equivalent), 20 of 20 | RTL unchanged | function run, d391d86 |
| SLVT share | at most 35% | 0.6% (own script, routed) | -- | postroute-f, own script |
| power, static IR drop | estimate; 3% per rail | 85.0 mW at TT; 2.17% VDD, 1.95% VSS | -- | signoff-d, 3300445 |
| data slew | 300 ps (B0 240 ps) | 63 pins over at SS, worst 411.0 ps | trial: 43 pins over 240 ps on the ECO's estimate | signoff-d; eco-b0 |
| instances touched (B0) | at most 3% | -- | trials: 1.55% (route-d), 1.09% (route-f repaired) | eco-b0 |
| hand-off views | GDS, LEF, Liberty at SS/TT/FF, netlist, SPEF, SDC | built from postroute-f (`make views_a0`), every model read back | not built | postroute-f |

## What is closed and what is open

Closed:

- the specification (`doc/plan.rst`, `doc/interface.rst`), the review table (`doc/design_review.rst`),
  with findings R1 to R11, S1 to S3 and C1 to C5 each covered by a run, and the integration notes
  (`doc/integration.rst`);
- the reference model and its six directed cases, regenerated and compared in CI;
- the RTL of every unit at full size, with `REGION_ENTRIES` = 48, frozen at commit 41f4f77
  (`doc/plan.rst`, RTL freeze); each later change names its reason in its commit;
- the testbench's runs, coverage and mutants, with the recent-issue window assertion in every run;
- constraints for `func` and `shift`, the flow through placement with its failure checks, `signoff run
  --early` on the placed database, the floorplan check with pin zones, and the documents check (all in
  `make ci`, which runs the function checks beside the flow);
- the refit floorplan (floorplan-a), the designed clock tree (cts-b) and the global-route stage with its
  repeated setup repair, which together close setup and hold at global route (route-f);
- a clean checkout rebuilds route-f's stages byte for byte through the hold stage and to the same
  global-route figures (postroute-f);
- on make's final database (signoff-d): routing, the DRC deck, LVS, IR drop, the clocks, the outline goals,
  gate-level simulation, equivalence and the other structural checks pass; A0's hand-off views build.

Open (`signoff/pending` has each with its figure):

- setup (-81.8 ps, the compare stage's input from the stride unit across 100 um), hold at FF (-13.8 ps at
  one SRAM bank, whose clock chain head moved with a post-route clock buffer move) and data slew (63 pins)
  on postroute-f. The repair must be followed by a route that keeps the other nets' wires, or be judged
  again after the route; the clock leaf move now leaves nets that feed an SRAM clock chain alone (commit
  fa3b02d, not yet routed);
- the B0 ECO on a routed A0, its sign-off run, B0's views and release 1.0;
- a whole `make signoff` from a clean checkout (the stages through global route were rebuilt from a clean
  clone; detailed route and later were not).

The block is one flat level, so there is no hierarchy to time flat. The project's own scripts stand in where
the sign-off command does not measure: the scan shift simulation, the four-state simulation of the control
outputs after reset, clock slew at every clock-tree pin against 120 ps, the SLVT share, the hold-buffer share of cell
area, and the clock and utilization figures (`make own_checks`), and for B0 the share of A0's instances that
the ECO touched (`make own_checks_b0`). `make signoff` runs both and fails at the end if any script failed.
Before detailed routing, `scripts/congestion_bands.tcl` stops the flow on a crowded band of the global route.
`make views` reads each timing model back against the ports (`scripts/check_view_lib.tcl`).

## Using the repository

The tools come with the machine: Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus
Verilog, KLayout, Python 3 and the `signoff` command, which is the project's sign-off and which the
project needs installed. The ASAP7 platform files are read where they lie under
`$FLOW_HOME/platforms/asap7`. A `build` folder (or a link to one) holds every generated file.

| command | what it does |
|---|---|
| `make ci` | the landing test, run by `.ci/run` as `make -j3 ci`, with the function checks beside the flow: the model check, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement with its own failure checks, `signoff run --early` on the placed database, and the floorplan check |
| `make model` | regenerates the directed cases in `tests/cases/` from the reference model and runs its unit tests |
| `make function` | the bench, coverage and mutants under `signoff` |
| `make place` | synthesis, floorplan, power grid, scan flops and placement in `build/flow/` |
| `make cts`, `stitch`, `hold`, `grt`, `route`, `postroute`, `gds` | the stages after placement in that order: clock tree, scan chains in leaf clock order, hold repair in both modes, global route with its repairs, detailed route (after the congestion-band check), repair on extracted parasitics (clock leaf buffers, slew, setup, hold) with a route from the guides and fill, GDS; `BUILD=build/NAME` picks the build folder |
| `make eco_b0` | the B0 ECO on A0's routed database into `build/NAME_b0` |
| `make views` (`views_a0`, `views_b0`) | the hand-off views of A0 and B0 in `build/NAME/views`: GDS, abstract LEF, a Liberty model at SS, TT and FF (each read back against the ports), netlist, SPEF for each corner and the SDC of each mode (`doc/integration.rst`) |
| `make signoff` | the whole flow to GDS for A0 and B0, a whole `signoff run` of each level and the project's own scripts |

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/lib/` holds the clock gate, synchronizer and macro wrappers |
| `tb/` | the top-level testbench, macro simulation models and the clock gate model for our own simulations |
| `model/` | the Python reference model, its case generator and unit tests |
| `tests/cases/` | directed cases generated by the model |
| `flow/` | constraints by mode and one Tcl script per flow stage |
| `scripts/` | the project's own checks (scan shift, four-state simulation, clock slew, SLVT share, clock figures, floorplan, congestion bands, hold-buffer share, ECO touch count, timing-model read-back, pin map, documents) |
| `eco/` | the B0 constraint patch applied to a copy of A0's SDC files |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | the implementation plan, interface specification, design review, verification plan and integration notes |
| `runs/` | the run table, run records, layout pictures and report excerpts |
