# Veery-PF

Veery-PF is the spatial and stride L1D prefetcher of one server core. It learns which lines of a 4 KB
region are touched while the region is active, replays that footprint when the same trigger PC and offset
open a region again, and prefetches ahead of repeating strides. It takes one training event and issues up
to two requests a cycle to the L2 miss queue, and its tuning registers and counters sit behind an AHB-Lite
slave on the fabric clock. The block `veery_pf` is one flat level of about 68,000 cells and 16 SRAM macros,
implemented in ASAP7 for 850 MHz (1.176 ns at SS, 0.63 V, 100 C) on a 4:1 die of 371.520 x 92.880 um.

![routed layout of A0 (close-o)](runs/close-o.png)

![routed layout of B0 (eco-b0-r)](runs/eco-b0-r.png)

**Release 1.0 is commit 2d16241**, and it is the only release. It signed both levels off (close-h and
eco-b0-h, signoff-i), on a build cache whose stamps matched every stage rather than one make from empty. Its
levels carry two RTL defects that main has mended: they prefetch a wrong line at the ends of the 46-bit line
space and a wrong degree when a minimum is set above its maximum (no data is lost and nothing hangs). It
stays buildable from its commit.

**Both levels of the mended RTL are signed off by `make signoff` (signoff-q: SIGNOFF PASS at A0 and B0,
own scripts pass), and are not yet a release.** The RTL of 3b1fb11 mends the two defects: the stride table's
repeat and range checks use the exact difference of two 46-bit lines, so that a step across the top or
bottom of the line space is neither a repeat nor learnt as a short stride, and the throttle clamps a stepped
degree to the maximum and then to the minimum, so that the minimum wins when it is set above the maximum
(bench run `+test=wrap_clamp`, which fails on the earlier RTL). The change is carried into both levels by a
new run, not a functional ECO (the reasons are in `runs/rebuild-d.rst`), so no ECO script or patch became
unneeded: `eco/b0_sdc.patch` and `flow/eco_b0.tcl` build B0. A0 (close-o) was laid out by rebuild-e, one
`make signoff` of 6e01ac0 from an empty build folder that stopped in B0's ECO (`runs/rebuild-e.rst`); B0
(eco-b0-r) and both sign-off runs come from a `make signoff` of a71649c on that build folder, whose stamps
matched every A0 stage (`runs/eco-b0-r.rst`). No make from an empty build folder has yet run through both
levels of this RTL.

The flow routes a repaired database incrementally: the post-route stage and the B0 ECO route only the nets
that they create or change and keep every other wire, the clock wires among them; while they route, new wires
are kept at the clock tree's double spacing by obstructions on the tracks beside the clock wires, and B0's ECO
also lays an obstruction one spacing wide along every macro edge and first places each new cell away from
any kept clock wire on M2 that would cross its pins (see Incremental route and B0 ECO in the plan). A pass
that the router cuts short with DRT-1231 (a pin with no access point) ends the router's session: the named
pins' nets lose their wires and a process of its own routes again (`flow/route_retry.tcl`), which A0's
post-route stage of rebuild-e needed once. The global route holds back 0.10 of M4's and M6's tracks (0.15 on M5 and M7),
which the current placement needs to clear one congested gcell column (`runs/rebuild-d.rst`).

The layouts since release 1.0, none of them a release, are in `runs/table.rst` and their records.

The RTL is frozen (commit 41f4f77) with two changes since: a register stage in the issue queue's duplicate
compare, and the stride and throttle mends of 3b1fb11. A0 is placed, given its designed clock tree, routed
clean, repaired on its extraction and its changed nets routed again, and then closed by threshold swaps that
keep every wire. B0 is the ECO on A0's final database (slew to 240 ps, hold at 10 ps uncertainty with an 8 ps
margin), with its changed nets routed and closed by the same stage with its clock tree and registers kept.

## Targets and results

The table gives the figures of the mended RTL's levels on main, A0 (close-o) and B0 (eco-b0-r). Figures are
from the run named, built by make with the scripts of the commit named, in `build/flow` (A0) and
`build/flow_b0` (B0): route-o, postroute-q and close-o with 6e01ac0 (rebuild-e, `runs/rebuild-e.rst`),
eco-b0-r with a71649c, whose build inputs for A0 equal 6e01ac0's (`runs/eco-b0-r.rst`). signoff-q, the two
whole sign-off runs of that `make signoff` of a71649c, judged close-o's `final.odb` (A0) and eco-b0-r's (B0),
with report excerpts in `runs/signoff-q-a0-excerpts.txt` and `runs/signoff-q-b0-excerpts.txt` and its figures
recorded in `runs/signoff.csv` (by `signoff run --record` of each level on the same databases); the own
scripts ran in the same make. Figures that rest on the SRAMs' typical-only timing views (every timing figure,
power) are estimates in that respect. Release 1.0's figures are in `runs/signoff.csv` at 2d16241 and in
`runs/signoff-i-excerpts.txt`; the other layouts since then are in `runs/table.rst`.

| target | specification | A0 result | B0 result | run and commit |
|---|---|---|---|---|
| outline | 4:1 die, 34,400 to 34,900 um2 | die 371.520 x 92.880 um (4.000:1, 34,507 um2), core 367.200 x 88.560 um | same | signoff-q, a71649c |
| core clock, global route | 1.176 ns at SS, 35 ps uncertainty, 5% OCV | +20.8 ps at SS, with a 20 ps margin asked; hold +17.2 ps at SS, +6.7 ps at FF | -- | rebuild-e's global-route stage, 6e01ac0 |
| core clock, routed and extracted | the same | +3.8 ps at SS, +180.0 ps at TT, +236.0 ps at FF (close-o); -62.4 ps before the post-route repair (postroute-q) | +4.7 ps at SS, +176.4 ps at TT, +247.6 ps at FF | signoff-q, a71649c |
| hold | 5 ps uncertainty (B0 10 ps), SS and FF | +5.4 ps at SS, +5.9 ps at TT, +2.8 ps at FF | +8.8 ps at SS, +9.2 ps at TT, +7.1 ps at FF | signoff-q, a71649c |
| data slew | 300 ps (B0 240 ps) | 0 pins over, worst 249.5 ps at SS | 0 pins over 240 ps, worst 231.7 ps at SS | signoff-q, a71649c |
| training and request throughput | 1 event and 2 requests a cycle | 1.000 and 2.000 | same RTL | bench `test=workload` in signoff-q, a71649c |
| trigger-hit latency | at most 9 cycles | 9 (8 before the compare stage) | same RTL | bench `test=latency` in signoff-q, a71649c |
| cells | about 68,000 placed (first estimate 50,000; ceiling 100,000) | 64,540 synthesized (64,524 in sign-off's own synthesis), 68,041 routed | 69,051 | rebuild-e's synthesis and close-o, 6e01ac0; eco-b0-r, a71649c |
| macros | 16, 7,906 um2 | 16, 7,906 um2 | same | signoff-q, a71649c |
| utilization | 52% at the start | 55.7% routed | 56.2% | close-o, 6e01ac0; eco-b0-r, a71649c |
| register skew, port skew | 60 ps placed target; port 58.8 ps | 87.3 ps (own script) and 36.4 ps at SS | 87.7 ps and 36.9 ps (frozen tree) | signoff-q and own scripts, a71649c |
| clock slew | 60 ps at TT at register pins (sign-off); 120 ps at every clock pin (own) | worst 49.1 ps at TT, 0 pins over; own check passes, worst 85.4 ps at SS (`macro_clock_0/Y`) | worst 49.1 ps at TT; own check passes, worst 85.4 ps at SS | signoff-q and own scripts, a71649c |
| hold buffers | under 10% of cell area (B0) | 1,623, 1.18% of cell area (own script) | 2,002 (379 from the ECO), 1.43% (own script) | own scripts, a71649c |
| instances touched (B0) | at most 3% | -- | 1,049 of 73,282 (1.43%): 1,010 added, 39 resized (own script) | eco-b0-r, a71649c, own script |
| global-route overflow and bands | 0, bands under 0.75 of nominal | 0, worst band 0.62 | -- | rebuild-e's global-route stage, 6e01ac0 |
| routing, DRC, LVS | clean | 0 router markers after 10 passes (route-o), 19 after the post-route stage's, none on a routed net (postroute-q); routing, DRC deck and LVS pass (0 shorts, 0 opens) | 19 router markers after 30 passes, none on a routed net; routing, DRC deck and LVS pass | route-o and postroute-q, 6e01ac0; eco-b0-r and signoff-q, a71649c |
| line and branch coverage | 90% each | 99.77% and 98.82% | same RTL | signoff-q, a71649c |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30 (the survivor is equivalent), 20 of 20 | same RTL | signoff-q, a71649c |
| SLVT share | at most 35% | 1.0% (own script) | 1.0% (own script) | own scripts, a71649c |
| power, static IR drop | estimate; 3% per rail | 85.07 mW at TT; 2.17% VDD, 1.96% VSS | 85.19 mW; 2.17% VDD, 1.96% VSS | signoff-q, a71649c |
| hand-off views | GDS, LEF, Liberty at SS/TT/FF, netlist, SPEF, SDC | built (`make views_a0`), every model read back | built (`make views_b0`), every model read back | close-o and eco-b0-r, a71649c |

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
  the global-route stage with calibrated estimates and margins (route-g, routed clean in 9 passes), and the
  close stage, which ends A0 and B0 with threshold swaps on the route's own extraction (its figures equal
  sign-off's to the tenth of a ps);
- release 1.0 (close-h and eco-b0-h, signoff-i: SIGNOFF PASS at both levels, figures in `runs/signoff.csv` at 2d16241)
  and its hand-off views;
- both levels of the mended RTL (close-o and eco-b0-r), signed off by `make signoff` of a71649c (signoff-q:
  SIGNOFF PASS at A0 with 29 checks passed and at B0 with 30, own scripts passing at both), and their
  hand-off views;
- the incremental route of the post-route stage and the B0 ECO, with which B0 keeps every clock wire of A0
  (`scripts/compare_wires.py`), the obstructions that keep new wires at the clock rule's spacing while the
  rule is off and those along the macro edges in B0's ECO, one slew repair procedure with each level's data
  slew limit read from its own SDC, the router's DRT-1231 stops, after which a process of its own routes
  again, and B0's new cells placed away from kept clock wires that would cross their pins
  (`runs/postroute-i.rst`, `runs/postroute-j.rst`, `runs/eco-b0-o.rst`, `runs/rebuild-e.rst`,
  `runs/eco-b0-r.rst`).

Open, and weaknesses that are known:

- the mended RTL's levels are not a release: no `make signoff` from an empty build folder has run through
  both. rebuild-e's stages to A0's report took 3 h 9 min 37 s and the make that finished B0 1 h 41 min 16 s,
  about 4 h 51 min together, just inside the plan's 5 h only if B0's route runs without a DRT-1231 stop.
  `flow/eco_b0.tcl` has changed since a71649c in form only (885eaf6: the same placement on a compared
  database, `runs/eco-b0-r.rst`), so B0 on main is built by a71649c's ECO step and has not been rebuilt;
- the testbench has changed since signoff-q: the region run's next-entry section (66bc7bb) has passed on the
  RTL (function checks of 66bc7bb, `runs/function-a.rst`, with the same coverage and mutant figures) but has
  not run on either level's netlists, which only a whole sign-off run simulates;
- A0 passes with little room: on close-o setup at SS is +3.8 ps and hold +2.8 ps at worst (signoff-q). The close stage's targets are +3 ps of setup and +1 ps of hold;
- one leaf buffer (`clkbuf_leaf_30_core_clk`) carries the heads of all six bank-1 SRAM clock chains and two
  read gates over 65 x 30 um; the post-route stage makes it a BUFx24 for the far gate's clock slew. The SRAM
  chains still need a branch of their own, not yet written;
- while the post-route stage and the B0 ECO route, the clock nets' non-default rules are taken off, since the
  router misreads them on a routed database; obstructions on the neighbouring tracks keep new wires at the
  rule's spacing on M3 to M7, but M2, which carries the pin stubs, has none (`scripts/clock_neighbours.py`
  measures the wire within the rule's spacing, and does not judge it). The router leaves markers between an
  obstruction's end and a clock wire, or between two kept clock wires, which no pass clears (19 on
  postroute-q and 19 on eco-b0-r, none on a net that it routed);
- the cause of the DRT-1231 stops is not found: on rebuild-e the router found no access point at two
  scan-enable pins of flops that A0's repair did not touch, and at one register's data pin in B0's ECO
  (eco-b0-q); eco-b0-r, with new cells moved away from clock wires, had no stop, but the pin of eco-b0-q's
  stop is on a flop of A0 that the move does not look at, so it is not known whether the move removed it.
  Each stop costs a second process that routes every changed net again from its first pass (postroute-q:
  29 min; eco-b0-q: 1 h 24 min);
- B0's ECO moves an added cell whose signal pin's bounding box a clock net's M2 wire or V1 via crosses
  (115 cells on eco-b0-r, in three rounds); a resized cell of A0 with such a pin stays (one on eco-b0-r),
  and wires of other kept nets, which the router may rip up, are not looked at. The step has been run on
  eco-b0-q's database and in eco-b0-r only;
- the register skew targets of the plan (60 ps at SS, 40 ps at FF, on the placement estimate) are missed
  once routed (87.3 ps at SS on close-o and 87.7 ps on eco-b0-r, own script on signoff-q's extraction). The
  tail is the pattern table's bank read registers behind the read gates' copies; a shallower subtree there
  needs a new tree and route of A0 (Clock tree, Results in the plan). Hold and setup are met at every corner;
- the close stage's setup swaps keep hold at or above the lower of its floor and the worst hold before the
  swap, so when hold is already under its floor, a setup swap may take another endpoint down to that worst
  figure; the hold swaps that follow then see it;
- B0 keeps A0's clock wires, but its `core_clk` arrives up to 3.2 ps earlier at a register pin than A0's
  (eco-b0-r against close-o, own script), from the loads that the ECO changes;
- the global route holds back 0.10 of M4 and M6 (0.15 would leave 16 overflow in one gcell column on an M5
  strap's via stack where the bank-0 zone meets the central zone), and the detailed route then takes
  1 h 48 min (route-o) against route-l's 66 min, which leaves a make from empty at about 4 h 51 min (see
  above). Relieving that congestion at placement or in the grid would take the route's time back
  (`runs/rebuild-d.rst`);
- `make -n signoff` runs the recipe's sign-off runs for real, since the recipe calls `$(MAKE)`;
- `make signoff` starts A0's sign-off run only once B0's ECO has routed (it then runs beside B0's close and
  sign-off run), so when B0's ECO stops, make judges neither level;
- B0's ECO stops on any marker that its route leaves on a net that it routed; rounds for such a marker are
  not part of the flow (in the stage's own process the router keeps its first copy of the database,
  `runs/rebuild-b.rst`), and eco-b0-q stopped so on one short, whose cause the move above now removes. The macro-edge obstructions are laid in B0's ECO only; A0's post-route stage, whose
  route has never left such a marker, routes without them.

The block is one flat level, so there is no hierarchy to time flat. The project's own scripts stand in where
the sign-off command does not measure: the scan shift simulation, the four-state simulation of the control
outputs after reset, clock slew at every clock-tree pin against 120 ps, the SLVT share, the hold-buffer share of cell
area, and the clock and utilization figures (`make own_checks`), and for B0 the share of A0's instances that
the ECO touched and the comparison of A0's and B0's routed wires, in which every clock net must be unchanged,
with the clock latency difference at every register pin (`make own_checks_b0`), and on both levels the
length of other nets' wire within the clock rule's spacing (`scripts/clock_neighbours.py`, measured, not judged). `make signoff` runs both and fails at the end if any script failed.
Before detailed routing, `scripts/congestion_bands.tcl` stops the flow on a crowded band of the global route.
`make views` reads each timing model back against the ports (`scripts/check_view_lib.tcl`).

## Using the repository

The tools come with the machine: Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus
Verilog, KLayout, Python 3 and the `signoff` command, which is the project's sign-off and which the
project needs installed. The ASAP7 platform files are read where they lie under
`$FLOW_HOME/platforms/asap7`. A `build` folder (or a link to one) holds every generated file.

| command | what it does |
|---|---|
| `make ci` | the landing test, run by `.ci/run` as `make -j3 ci`, with the function checks beside the flow: the model check, the documents check, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement with its own failure checks, `signoff run --early` on the placed database, the floorplan check, and the checks of the own-script runner and of the incremental route's pass schedule against a stand-in router (`make run-jobs-check`, `make route-passes-check`) |
| `make model` | regenerates the directed cases in `tests/cases/` from the reference model and runs its unit tests |
| `make function` | the bench, coverage and mutants under `signoff` |
| `make place` | synthesis, floorplan, power grid, scan flops and placement in `build/flow/` |
| `make cts`, `stitch`, `hold`, `grt`, `route`, `postroute`, `close`, `gds` | the stages after placement in that order: clock tree, scan chains in leaf clock order, hold repair in both modes, global route with its repairs, detailed route (after the congestion-band check), a route that meets every limit kept as it is or else repair on extracted parasitics (clock leaf buffers, slew, setup, hold) with a route of the changed nets (after a pass cut short by DRT-1231, in a process of its own, `flow/route_retry.tcl`), threshold swaps on the route's own extraction and fill, GDS; `BUILD=build/NAME` picks the build folder |
| `make eco_b0` | the B0 ECO on A0's final database into `build/NAME_b0`, with its route, close stage and touched list |
| `make views` (`views_a0`, `views_b0`) | the hand-off views of A0 and B0 in `build/NAME/views`: GDS, abstract LEF, a Liberty model at SS, TT and FF (each read back against the ports), netlist, SPEF for each corner and the SDC of each mode (`doc/integration.rst`) |
| `make signoff` | the whole flow to GDS for A0 and B0, a whole `signoff run` of each level and the project's own scripts; A0's GDS comes first; once B0's ECO has routed, A0's sign-off run and own scripts go beside B0's close, GDS, sign-off run and report, and B0's own scripts follow (see Flow time in the plan) |
| `make own_checks`, `own_checks_b0` | each level's own scripts, side by side (`scripts/run_jobs.sh`), each with its log under the level's `logs/own/` |

Each flow step appends its wall time and peak memory (GNU time) to `logs/stage_times.txt` in its build folder.
Placement, the clock tree, hold repair, the global-route stage, the detailed route, the post-route stage and
B0's ECO run on 14 threads (`STAGE_THREADS`, `ROUTE_THREADS`; 8 for the stages in `make ci`), the others on 4.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/lib/` holds the clock gate, synchronizer and macro wrappers |
| `tb/` | the top-level testbench, macro simulation models and the clock gate model for our own simulations |
| `model/` | the Python reference model, its case generator and unit tests |
| `tests/cases/` | directed cases generated by the model |
| `flow/` | constraints by mode and one Tcl script per flow stage |
| `scripts/` | the project's own checks (scan shift, four-state simulation, clock slew, SLVT share, clock figures, floorplan, congestion bands, hold-buffer share, ECO touch count, A0 and B0 wire comparison, wire within the clock rule's spacing, timing-model read-back, pin map, documents, the own-script runner, the route's pass-schedule check, sign-off report excerpts) |
| `eco/` | the B0 constraint patch applied to a copy of A0's SDC files |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | the implementation plan, interface specification, design review, verification plan and integration notes |
| `runs/` | the run table, run records, layout pictures and report excerpts |
