# Veery-PF

Veery-PF is the spatial and stride L1D prefetcher of one server core. It learns which lines of a 4 KB
region are touched while the region is active, replays that footprint when the same trigger PC and offset
open a region again, and prefetches ahead of repeating strides. It takes one training event and issues up
to two requests a cycle to the L2 miss queue, and its tuning registers and counters sit behind an AHB-Lite
slave on the fabric clock. The block `veery_pf` is one flat level of about 68,000 cells and 16 SRAM macros,
implemented in ASAP7 for 850 MHz (1.176 ns at SS, 0.63 V, 100 C) on a 4:1 die of 371.520 x 92.880 um.

![routed layout of A0 (close-o)](runs/close-o.png)

**Release 1.0 is commit 2d16241**, and it is the only release. It signed both levels off (close-h and
eco-b0-h, signoff-i), on a build cache whose stamps matched every stage rather than one make from empty. Its
levels carry two RTL defects that main has mended: they prefetch a wrong line at the ends of the 46-bit line
space and a wrong degree when a minimum is set above its maximum (no data is lost and nothing hangs). It
stays buildable from its commit.

**Neither level of the mended RTL is signed off by `make signoff` yet.** The RTL of 3b1fb11 mends the two
defects: the stride table's repeat and range checks use the exact difference of two 46-bit lines, so that a
step across the top or bottom of the line space is neither a repeat nor learnt as a short stride, and the
throttle clamps a stepped degree to the maximum and then to the minimum, so that the minimum wins when it is
set above the maximum (bench run `+test=wrap_clamp`, which fails on the earlier RTL). The change is carried
into both levels by a new run, not a functional ECO (the reasons are in `runs/rebuild-d.rst`), so no ECO
script or patch became unneeded: `eco/b0_sdc.patch` and `flow/eco_b0.tcl` build B0. rebuild-e, one
`make signoff` of 6e01ac0 from an empty build folder (`runs/rebuild-e.rst`), laid A0 out from synthesis to
its closed database (route-o, postroute-q, close-o), which a whole `signoff run` outside make judged
(signoff-p: SIGNOFF PASS, 29 checks passed, record and lock among them), and was still routing B0's ECO (eco-b0-q) in a process of its own after 5 h 18 min
when the session's landing window closed, so the make did not end and judged neither level.

The flow routes a repaired database incrementally: the post-route stage and the B0 ECO route only the nets
that they create or change and keep every other wire, the clock wires among them; while they route, new wires
are kept at the clock tree's double spacing by obstructions on the tracks beside the clock wires, and B0's ECO
also lays an obstruction one spacing wide along every macro edge (see Incremental route in the plan). A pass
that the router cuts short with DRT-1231 (a pin with no access point) ends the router's session: the named
pins' nets lose their wires and a process of its own routes again (`flow/route_retry.tcl`), which both
stages of rebuild-e needed once. The global route holds back 0.10 of M4's and M6's tracks (0.15 on M5 and M7),
which the current placement needs to clear one congested gcell column (`runs/rebuild-d.rst`).

The layouts since release 1.0, none of them a release, are in `runs/table.rst` and their records.

The RTL is frozen (commit 41f4f77) with two changes since: a register stage in the issue queue's duplicate
compare, and the stride and throttle mends of 3b1fb11. A0 is placed, given its designed clock tree, routed
clean, repaired on its extraction and its changed nets routed again, and then closed by threshold swaps that
keep every wire. B0 is the ECO on A0's final database (slew to 240 ps, hold at 10 ps uncertainty with an 8 ps
margin), with its changed nets routed and closed by the same stage with its clock tree and registers kept.

## Targets and results

The table gives release 1.0's figures (close-h and eco-b0-h, RTL before 3b1fb11). Figures are from the run
named, built by make with the scripts of the commit named, in `build/flow_g` (A0) and `build/flow_g_b0` (B0):
route-g with 7ec4ffc, postroute-h, close-h and eco-b0-h with 5b068e9. signoff-i judged close-h's `final.odb`
(A0) and eco-b0-h's (B0); its figures are recorded in `runs/signoff.csv` (2d16241), with report excerpts in
`runs/signoff-i-excerpts.txt`. Figures that rest on the SRAMs' typical-only timing views (every timing figure,
power) are estimates in that respect. The layouts since then are in `runs/table.rst`, with the figures of
each in its record; those of the mended RTL (route-o, postroute-q, close-o and signoff-p's A0) are in
`runs/rebuild-e.rst`.

| target | specification | A0 result | B0 result | run and commit |
|---|---|---|---|---|
| outline | 4:1 die, 34,400 to 34,900 um2 | die 371.520 x 92.880 um (4.000:1, 34,507 um2), core 367.200 x 88.560 um | same | signoff-i, 5b068e9 |
| core clock, global route | 1.176 ns at SS, 35 ps uncertainty, 5% OCV | -2.1 ps, TNS -11.7 ps, with a 20 ps margin asked | -- | route-g, 7ec4ffc |
| core clock, routed and extracted | the same | +5.4 ps at SS, +143.8 ps at TT, +193.9 ps at FF (close-h); -35.5 ps before the close stage (postroute-h) | +8.7 ps at SS, +150.0 ps at TT, +199.3 ps at FF | signoff-i, 5b068e9 |
| hold | 5 ps uncertainty (B0 10 ps), SS and FF | +1.9 ps at SS, +4.1 ps at TT, +1.2 ps at FF | +8.7 ps at SS, +5.7 ps at TT, +0.6 ps at FF | signoff-i, 5b068e9 |
| data slew | 300 ps (B0 240 ps) | 0 pins over, worst 280.6 ps at SS | 0 pins over 240 ps, worst 232.0 ps at SS | signoff-i, 5b068e9 |
| training and request throughput | 1 event and 2 requests a cycle | 1.000 and 2.000 | RTL unchanged | bench `test=workload`, d391d86; again in signoff-i |
| trigger-hit latency | at most 9 cycles | 9 (8 before the compare stage) | RTL unchanged | bench `test=latency`, d391d86 |
| cells | about 68,000 placed (first estimate 50,000; ceiling 100,000) | 64,629 synthesized, 68,416 routed | 69,582 | final reports of close-h and eco-b0-h, 5b068e9 |
| macros | 16, 7,906 um2 | 16, 7,906 um2 | same | signoff-i, 5b068e9 |
| utilization | 52% at the start | 51.7% at the floorplan (frozen netlist), 55.7% routed | 56.3% | route-g, 7ec4ffc; close-h and eco-b0-h, 5b068e9 |
| register skew, port skew | 60 ps placed target; port 58.8 ps | 87.1 ps and 26.0 ps at SS | 87.4 ps and 25.8 ps (frozen tree) | signoff-i, 5b068e9 |
| clock slew | 60 ps at TT at register pins (sign-off); 120 ps at every clock pin (own) | worst 41.3 ps at TT, 0 pins over; own check passes, worst 118.3 ps at SS (a read gate on `clkbuf_leaf_30_core_clk`) | worst 35.6 ps at TT; own check passes, worst 117.1 ps at SS | signoff-i and own checks, 5b068e9 |
| hold buffers | under 10% of cell area (B0) | 1,919, 1.39% of cell area (own script) | 2,357 (438 from the ECO), 1.68% (own script) | close-h and eco-b0-h, 5b068e9, own scripts |
| instances touched (B0) | at most 3% | -- | 1,191 of 73,657 (1.62%): 1,166 added, 25 resized (own script) | eco-b0-h, 5b068e9, own script |
| global-route overflow and bands | 0, bands under 0.75 of nominal | 0, worst band 0.64 | -- | route-g, 7ec4ffc |
| routing, DRC, LVS | clean | 0 router markers after 9 passes; routing, DRC deck and LVS pass (0 shorts, 0 opens) | 0 markers after 22 passes; routing, DRC deck and LVS pass | signoff-i, 5b068e9 |
| line and branch coverage | 90% each | 99.77% and 98.82% | RTL unchanged | function run, d391d86; again in signoff-i |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30 (the survivor is equivalent), 20 of 20 | RTL unchanged | function run, d391d86 |
| SLVT share | at most 35% | 1.2% (own script) | 1.2% (own script) | close-h and eco-b0-h, 5b068e9, own script |
| power, static IR drop | estimate; 3% per rail | 85.19 mW at TT; 2.17% VDD, 1.96% VSS | 85.32 mW; 2.17% VDD, 1.96% VSS | signoff-i, 5b068e9 |
| hand-off views | GDS, LEF, Liberty at SS/TT/FF, netlist, SPEF, SDC | built (`make views_a0`), every model read back | built (`make views_b0`), every model read back | close-h and eco-b0-h, 5b068e9 |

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
- release 1.0 (close-h and eco-b0-h, signoff-i: SIGNOFF PASS at both levels, figures in `runs/signoff.csv`)
  and its hand-off views;
- the mended RTL's A0 layout to its closed database (close-o, rebuild-e), judged by a whole sign-off run
  outside make (signoff-p: SIGNOFF PASS, 29 checks passed, record and lock among them);
- the incremental route of the post-route stage and the B0 ECO, with which B0 keeps every clock wire of A0
  (`scripts/compare_wires.py`), the obstructions that keep new wires at the clock rule's spacing while the
  rule is off and those along the macro edges in B0's ECO, one slew repair procedure with each level's data
  slew limit read from its own SDC, and the router's DRT-1231 stops, after which a process of its own routes
  again (`runs/postroute-i.rst`, `runs/postroute-j.rst`, `runs/eco-b0-o.rst`, `runs/rebuild-e.rst`).

Open, and weaknesses that are known:

- both levels of the mended RTL are to be signed off by `make signoff` (rebuild-e did not end; see above).
  rebuild-e's build folder holds every stage up to B0's ECO, so a `make signoff` of the same scripts on it
  would start at B0's ECO;
- A0 passes with little room: on close-o setup at SS is +3.8 ps and hold +2.8 ps at worst (signoff-p). The close stage's targets are +3 ps of setup and +1 ps of hold;
- one leaf buffer (`clkbuf_leaf_30_core_clk`) carries the heads of all six bank-1 SRAM clock chains and two
  read gates over 65 x 30 um; the post-route stage makes it a BUFx24 for the far gate's clock slew. The SRAM
  chains still need a branch of their own, not yet written;
- while the post-route stage and the B0 ECO route, the clock nets' non-default rules are taken off, since the
  router misreads them on a routed database; obstructions on the neighbouring tracks keep new wires at the
  rule's spacing on M3 to M7, but M2, which carries the pin stubs, has none (`scripts/clock_neighbours.py`
  measures the wire within the rule's spacing, and does not judge it). The router leaves markers between an
  obstruction's end and a clock wire, or between two kept clock wires, which no pass clears (19 on
  postroute-q, none on a net that it routed);
- the cause of the DRT-1231 stops is not found: on rebuild-e the router found no access point at two
  scan-enable pins of flops that A0's repair did not touch, and at one register's data pin in B0's ECO.
  Each stop costs a second process that routes every changed net again from its first pass (postroute-q:
  29 min; B0's ECO, whose third pass was cut short: over 1 h 23 min and not ended);
- the register skew targets of the plan (60 ps at SS, 40 ps at FF, on the placement estimate) are missed
  once routed (87.1 ps at SS on release 1.0's close-h, signoff-i); close-o's were not read. The
  tail is the pattern table's bank read registers behind the read gates' copies; a shallower subtree there
  needs a new tree and route of A0 (Clock tree, Results in the plan). Hold and setup are met at every corner;
- the close stage's setup swaps keep hold at or above the lower of its floor and the worst hold before the
  swap, so when hold is already under its floor, a setup swap may take another endpoint down to that worst
  figure; the hold swaps that follow then see it;
- B0 keeps A0's clock wires; on the RTL before 3b1fb11 its `core_clk` arrived at most 3.2 ps later at a
  register pin than A0's (eco-b0-o against close-m, `runs/eco-b0-o.rst`); not yet measured on the mended RTL;
- the global route holds back 0.10 of M4 and M6 (0.15 would leave 16 overflow in one gcell column on an M5
  strap's via stack where the bank-0 zone meets the central zone), and the detailed route then takes
  1 h 48 min (route-o) against route-l's 66 min. With that route and the two DRT-1231 stops, rebuild-e's
  `make signoff` from empty was still in B0's ECO after 5 h 18 min, so a make from empty does not fit the
  plan's 5 h now. Relieving that congestion at placement or in the grid would take the route's time back
  (`runs/rebuild-d.rst`);
- `make signoff` starts A0's sign-off run only once B0's ECO has routed (it then runs beside B0's close and
  sign-off run), so when B0's ECO stops, make judges neither level;
- B0's ECO stops on any marker that its route leaves on a net that it routed; rounds for such a marker are
  not part of the flow (in the stage's own process the router keeps its first copy of the database,
  `runs/rebuild-b.rst`). The macro-edge obstructions are laid in B0's ECO only; A0's post-route stage, whose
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
