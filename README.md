# Veery-PF

Veery-PF is the spatial and stride L1D prefetcher of one server core. It learns which lines of a 4 KB
region are touched while the region is active, replays that footprint when the same trigger PC and offset
open a region again, and prefetches ahead of repeating strides. It takes one training event and issues up
to two requests a cycle to the L2 miss queue, and its tuning registers and counters sit behind an AHB-Lite
slave on the fabric clock. The block `veery_pf` is one flat level of about 68,000 cells and 16 SRAM macros,
implemented in ASAP7 for 850 MHz (1.176 ns at SS, 0.63 V, 100 C) on a 4:1 die of 371.520 x 92.880 um.

![routed layout of route-f](runs/route-f.png)

The design is **not signed off**, neither A0 nor B0. The RTL is frozen (commit 41f4f77) with one change since,
a register stage in the issue queue's duplicate compare, whose reason was signoff-b's setup miss. On the refit
floorplan (4:1 die, pins over their zones, macro row north) and the redesigned clock tree, route-f's detailed
route, with no pass cap, finished with no marker after 22 passes. A whole sign-off run on that route with fill
but without the post-route repair (signoff-c) passes routing, the DRC deck, LVS, IR drop, the outline goals
and every function check, and misses setup by 53.8 ps on 6 endpoints, clock slew at TT on 10 pins (64.9 ps)
and data slew on 88 pins. The post-route stage that repairs these did not finish its incremental route in the
session. The B0 ECO stage is written and was tried on route-d only. Every open item is in `signoff/pending`.

## Targets and results

A0 figures are from the run named, built by the scripts of the commit named. route-f was built by make with
the scripts of f251315 (its post-route stage did not finish); signoff-c judged route-f's `route.odb` with fill
added by a short script, at f251315's RTL and bench, and the project's own scripts ran on that same database.
B0 has not been built on a routed A0 of this floorplan, so its column gives only what the ECO trial on
route-d showed (`runs/eco-b0.rst`, scripts of 9ba3ac8), which is not a result. Figures that rest on the
SRAMs' typical-only timing views (every timing figure, power) are estimates in that respect.

| target | specification | A0 result | B0 | run and commit |
|---|---|---|---|---|
| outline | 4:1 die, 34,400 to 34,900 um2 | die 371.520 x 92.880 um (4.000:1, 34,508 um2), core 367.200 x 88.560 um | same | route-f, f251315 |
| core clock, global route | 1.176 ns at SS, 35 ps uncertainty, 5% OCV | +0.4 ps, TNS 0 | not built | route-f, f251315 |
| core clock, routed and extracted | the same | -53.8 ps on 6 endpoints, TNS -76.6 ps at SS (before the post-route repair); +147.2 ps at TT | not built | signoff-c, f251315 |
| hold | 5 ps uncertainty (B0 10 ps), SS and FF | +1.1 ps at FF, +9.1 ps at SS extracted | trial on route-d: -9.2 to +2.0 ps at FF before its route | signoff-c, f251315; eco-b0, 9ba3ac8 |
| training and request throughput | 1 event and 2 requests a cycle | 1.000 and 2.000 | RTL unchanged | bench `test=workload`, d391d86; again in signoff-c |
| trigger-hit latency | at most 9 cycles | 9 (8 before the compare stage) | RTL unchanged | bench `test=latency`, d391d86 |
| cells | about 68,000 placed (first estimate 50,000; ceiling 100,000) | 64,357 synthesized, 67,805 at global route | -- | route-f, f251315 |
| macros | 16, 7,906 um2 | 16, 7,906 um2 | same | signoff-c, f251315 |
| utilization | 52% at the start | 51.7% at the floorplan (frozen netlist), 55.4% routed | -- | route-f, f251315 |
| register skew, port skew | 60 ps placed target; port 58.8 ps | 68.8 ps and 42.9 ps extracted (137.1 and 67.7 ps on route-d); own clock figures: latency 400 / 427 / 474 ps, skew 74.1 ps | frozen tree | signoff-c, f251315 |
| clock slew | 60 ps at TT at register pins (sign-off); 120 ps at every clock pin (own) | 10 pins over 60 ps at TT, worst 64.9 ps; own check passes, worst 90.9 ps at SS | frozen tree | signoff-c, f251315 |
| hold buffers | under 10% of cell area (B0) | 1,680, 1.23% of cell area (own script, routed) | trial: 2.09% on route-d | route-f, f251315; eco-b0, 9ba3ac8 |
| global-route overflow and bands | 0, bands under 0.75 of nominal | 0, worst band 0.71 | -- | route-f, f251315 |
| routing, DRC, LVS | clean | 0 router markers after 22 passes; routing, DRC deck (76 of 380 windows) and LVS pass | -- | route-f and signoff-c, f251315 |
| line and branch coverage | 90% each | 99.77% and 98.82% | RTL unchanged | function run, d391d86 |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30 (the survivor is equivalent), 20 of 20 | RTL unchanged | function run, d391d86 |
| SLVT share | at most 35% | 0.5% (own script, routed) | -- | signoff-c, f251315 |
| power, static IR drop | estimate; 3% per rail | 85.0 mW at TT; 2.17% (M6 at 10.8 um; 1.55% on route-d's grid) | -- | signoff-c, f251315 |
| instances touched (B0) | at most 3% | -- | trial: 1.55% on route-d | eco-b0, 9ba3ac8 |

## What is closed and what is open

Closed:

- the specification (`doc/plan.rst`, `doc/interface.rst`) and the review table (`doc/design_review.rst`),
  with findings R1 to R11, S1 to S3 and C1 to C5 (the compare-stage review) each covered by a run;
- the reference model and its six directed cases, regenerated and compared in CI;
- the RTL of every unit at full size, with `REGION_ENTRIES` = 48. The RTL is frozen at commit 41f4f77
  (`doc/plan.rst`, RTL freeze); each later change names its reason in its commit;
- the testbench's runs, coverage and mutants, with the recent-issue window assertion in every run:
  `signoff run --only lock,design,bench,coverage,mutants` passes;
- constraints for `func` and `shift`, the flow through placement with its failure checks, `signoff run
  --early` on the placed database, the floorplan check with pin zones, and the documents check (all in
  `make ci`, which runs the function checks beside the flow);
- the refit floorplan (floorplan-a), the designed clock tree (cts-b) and the global-route stage with its
  repeated setup repair, which together close setup and hold at global route (route-f);
- on route-f's clean detailed route (signoff-c): routing, the DRC deck, LVS, IR drop, the outline goals,
  hold at every corner, port-register skew, gate-level simulation, equivalence and the other structural
  checks pass, and so do the own clock slew, SLVT share and hold-buffer share.

Open (`signoff/pending` has each with its figure):

- the post-route stage of route-f (its incremental route restarts a full first pass), then a whole
  sign-off run with the own scripts through make: setup, clock slew at TT and data slew remain (signoff-c);
- the B0 ECO on a routed A0 of this floorplan, its sign-off run, the hand-off views and the release;
- a full `make signoff` from a clean checkout.

The block is one flat level, so there is no hierarchy to time flat. The project's own scripts stand in where
the sign-off command does not measure: the scan shift simulation, the four-state simulation of the control
outputs after reset, clock slew at every clock-tree pin against 120 ps, the SLVT share, the hold-buffer share of cell
area, and the clock and utilization figures (`make own_checks`), and for B0 the share of A0's instances that
the ECO touched (`make own_checks_b0`). `make signoff` runs both and fails at the end if any script failed.
Before detailed routing, `scripts/congestion_bands.tcl` stops the flow on a crowded band of the global route.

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
