# Veery-PF

Veery-PF is the spatial and stride L1D prefetcher of one server core. It learns which lines of a 4 KB
region are touched while the region is active, replays that footprint when the same trigger PC and offset
open a region again, and prefetches ahead of repeating strides. It takes one training event and issues up
to two requests a cycle to the L2 miss queue, and its tuning registers and counters sit behind an AHB-Lite
slave on the fabric clock. The block `veery_pf` is one flat level of about 68,000 cells and 16 SRAM macros,
implemented in ASAP7 for 850 MHz (1.176 ns at SS, 0.63 V, 100 C) on a 4:1 die of 371.520 x 92.880 um.

![routed layout of postroute-g](runs/postroute-g.png)

The design is **not signed off**, neither A0 nor B0, and release 1.0 has not been made. The RTL is frozen
(commit 41f4f77) with one change since, a register stage in the issue queue's duplicate compare. The best A0
is postroute-g: route-g (global-route estimates calibrated to an extraction, margins before routing, leaf
clock buffers at their registers, port budgets measured on the parasitics at hand) routed clean in 9 passes,
and its post-route stage repaired and routed again from the guides. Its whole sign-off run (signoff-e) passes
26 checks, the clocks among them, and leaves three open: setup misses by 42.0 ps on two endpoints (the stride
candidate into the issue queue's duplicate compare, again), hold at FF by 0.5 ps on one endpoint, and data
slew on four pins (worst 319.8 ps); the record needs a passing run. The B0 ECO stage is written and its repair
was tried on postroute-g without a route (1.08% touched, setup +0.8 ps, hold +2.1 ps at FF, no data pin over
240 ps on its estimate), but B0 has not been built on a routed A0. Every open item is in `signoff/pending`.

## Targets and results

A0 figures are from the run named, built by make with the scripts of the commit named: route-g and
postroute-g with 7ec4ffc in `build/flow_g`, and for comparison route-f with f251315 and postroute-f with
3300445. signoff-e judged make's `final.odb` of postroute-g. B0 has not been built on a routed A0, so its
column gives only the ECO's repair trials (`runs/eco-b0.rst`), which are not results. Figures that rest on the
SRAMs' typical-only timing views (every timing figure, power) are estimates in that respect.

| target | specification | A0 result | B0 | run and commit |
|---|---|---|---|---|
| outline | 4:1 die, 34,400 to 34,900 um2 | die 371.520 x 92.880 um (4.000:1, 34,507 um2), core 367.200 x 88.560 um | same | signoff-e, 7ec4ffc |
| core clock, global route | 1.176 ns at SS, 35 ps uncertainty, 5% OCV | -2.1 ps, TNS -11.7 ps, with a 20 ps margin asked | not built | route-g, 7ec4ffc |
| core clock, routed and extracted | the same | -42.0 ps on 2 endpoints at SS (postroute-g); -115.0 ps before the post-route stage (route-g); +150.6 ps at TT, +199.2 ps at FF | not built | signoff-e, 7ec4ffc |
| hold | 5 ps uncertainty (B0 10 ps), SS and FF | -0.5 ps at FF on 1 endpoint, +6.3 ps at SS, +7.5 ps at TT | trial on postroute-g: +2.1 ps at FF, +11.3 ps at SS on the ECO's estimate | signoff-e, 7ec4ffc; eco-b0 (trial, 7ec4ffc) |
| training and request throughput | 1 event and 2 requests a cycle | 1.000 and 2.000 | RTL unchanged | bench `test=workload`, d391d86; again in signoff-e |
| trigger-hit latency | at most 9 cycles | 9 (8 before the compare stage) | RTL unchanged | bench `test=latency`, d391d86 |
| cells | about 68,000 placed (first estimate 50,000; ceiling 100,000) | 64,629 synthesized, 68,285 routed | -- | signoff-e, 7ec4ffc |
| macros | 16, 7,906 um2 | 16, 7,906 um2 | same | signoff-e, 7ec4ffc |
| utilization | 52% at the start | 51.7% at the floorplan (frozen netlist), 55.6% routed | -- | route-g, 7ec4ffc |
| register skew, port skew | 60 ps placed target; port 58.8 ps | 87.5 ps and 26.8 ps at SS | frozen tree | signoff-e, 7ec4ffc |
| clock slew | 60 ps at TT at register pins (sign-off); 120 ps at every clock pin (own) | worst 39.5 ps at TT, 0 pins over; own check passes, worst 118.1 ps at SS (a read gate on `clkbuf_leaf_30_core_clk`) | frozen tree | signoff-e, 7ec4ffc |
| hold buffers | under 10% of cell area (B0) | 1,913, 1.39% of cell area (own script, routed) | trial on postroute-g: 1,991, 1.43% | postroute-g, 7ec4ffc, own script; eco-b0 (trial, 7ec4ffc) |
| global-route overflow and bands | 0, bands under 0.75 of nominal | 0, worst band 0.64 | -- | route-g, 7ec4ffc |
| routing, DRC, LVS | clean | 0 router markers after 10 passes; routing, DRC deck and LVS pass (0 shorts, 0 opens) | -- | postroute-g and signoff-e, 7ec4ffc |
| line and branch coverage | 90% each | 99.77% and 98.82% | RTL unchanged | function run, d391d86; again in signoff-e |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30 (the survivor is equivalent), 20 of 20 | RTL unchanged | function run, d391d86 |
| SLVT share | at most 35% | 1.2% (own script, routed) | -- | postroute-g, 7ec4ffc, own script |
| power, static IR drop | estimate; 3% per rail | 85.2 mW at TT; 2.17% VDD, 1.96% VSS | -- | signoff-e, 7ec4ffc |
| data slew | 300 ps (B0 240 ps) | 4 pins over at SS, worst 319.8 ps | trial on postroute-g: 0 pins over 240 ps (worst 231.3 ps) on the ECO's estimate | signoff-e, 7ec4ffc; eco-b0 (trial, 7ec4ffc) |
| instances touched (B0) | at most 3% | -- | trials: 1.55% (route-d), 1.09% (route-f repaired), 1.21% (postroute-f), 1.08% (postroute-g) | eco-b0 (last trial with 7ec4ffc) |
| hand-off views | GDS, LEF, Liberty at SS/TT/FF, netlist, SPEF, SDC | built from postroute-g (`make views_a0`), every model read back | not built | postroute-g, 7ec4ffc |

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
- the refit floorplan (floorplan-a), the designed clock tree (cts-b) with leaf buffers at their registers,
  and the global-route stage with estimates calibrated to route-f's extraction and margins on setup and
  slew (route-g, routed clean in 9 passes);
- a clean checkout rebuilds route-f's stages byte for byte through the hold stage and to the same
  global-route figures (postroute-f), and CI's placement of 7ec4ffc equals route-g's;
- on make's final database of postroute-g (signoff-e): routing, the DRC deck, LVS, IR drop, the clocks
  (clock slew at TT, port skew), the outline goals, gate-level simulation, equivalence and the other
  structural checks pass; A0's hand-off views build.

Open (`signoff/pending` has each with its figure):

- setup (-42.0 ps on two endpoints), hold at FF (-0.5 ps on one) and data slew (4 pins, worst 319.8 ps) on
  postroute-g. The worst path is the compare stage's input from the stride unit, as on every routed run since
  the compare stage: 73 ps of it is skew between the stride unit's gate subtree (late) and the issue queue's
  stage gate (early), the rest a buffered wire across the bank-0 zone. Moving that register stage next to the
  issue queue, or skewing the two gates' clocks, was not tried;
- one leaf buffer (`clkbuf_leaf_30_core_clk`) carries the heads of all six bank-1 SRAM clock chains and two
  read gates over 65 x 30 um: 124.4 ps at the far gate's clock pin at SS and the bank-1 SRAM hold misses
  before the post-route stage (route-g). The tree stage hangs every SRAM chain on the nearest gate-free
  branch; a branch of their own is the fix, not yet written;
- every repair after routing is followed by a route from the guides, since the router could not route this
  block's finished database incrementally, and that route moves the parasitics (52.7 ps on the worst path in
  postroute-g);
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
| `make cts`, `stitch`, `hold`, `grt`, `route`, `postroute`, `gds` | the stages after placement in that order: clock tree, scan chains in leaf clock order, hold repair in both modes, global route with its repairs, detailed route (after the congestion-band check), fill of a route that meets every limit or else repair on extracted parasitics (clock leaf buffers, slew, setup, hold) with a route from the guides and fill, GDS; `BUILD=build/NAME` picks the build folder |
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
