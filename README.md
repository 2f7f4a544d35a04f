# Veery-PF

Veery-PF is the spatial and stride L1D prefetcher of one server core. It learns which lines of a 4 KB
region are touched while the region is active, replays that footprint when the same trigger PC and offset
open a region again, and prefetches ahead of repeating strides. It takes one training event and issues up
to two requests a cycle to the L2 miss queue, and its tuning registers and counters sit behind an AHB-Lite
slave on the fabric clock. The block `veery_pf` is one flat level of about 68,000 cells and 16 SRAM macros,
implemented in ASAP7 for 850 MHz (1.176 ns at SS, 0.63 V, 100 C) on a 4:1 die of 371.520 x 92.880 um.

![routed layout of A0 (close-k)](runs/close-k.png)

**Release 1.0 is commit 2d16241**, and it signs both levels off: a whole `signoff run` gives **SIGNOFF PASS**
for A0 (`veery_pf`, close-h) and for B0 (`veery_pf_b0`, eco-b0-h), the project's own scripts pass on both
(signoff-i, `runs/signoff-i.rst`), and `signoff run --release` passes on both. Its `make signoff` ran on a
build cache whose stamps matched every stage: no single make has rebuilt both levels from synthesis on an
empty build folder, and release 1.0's B0 is routed again from the guides, clock nets included.

**No layout holds the RTL on main.** Since release 1.0 the stride table's repeat and range checks use the
exact difference of two 46-bit lines, so that a step across the top or bottom of the line space is neither a
repeat nor learnt as a short stride, and the throttle clamps a stepped degree to the maximum and then to the
minimum, so that the minimum wins when it is set above the maximum (3b1fb11; bench run `+test=wrap_clamp`,
which fails on the earlier RTL). Release 1.0's levels and every layout that `runs/` records were built from the
RTL before these mends and carry both defects: they prefetch a wrong line at the ends of the line space and a
wrong degree when a minimum is set above its maximum (no data is lost and nothing hangs). Both levels are to be
laid out again from synthesis, B0 by the same scripted ECO on the new A0. rebuild-d, `make signoff` of the
mended RTL from an empty build folder, has not ended (`runs/rebuild-d.rst`): of 374c286 it stopped in the global
route on 16 overflow in one gcell column on an M5 strap's via stack, and of 0263304, which holds back 0.10 of
M4's and M6's tracks in the global route instead of 0.15, the detailed route ended clean after 10 passes in
2 h 9 min, twice route-l's time, and then the post-route stage aborted inside the router (signal 6 in
`initDR_mergeBoundaryPin`) on the pass after one that DRT-1231 cut short, at two scan-enable pins.

Since release 1.0, the post-route stage and the B0 ECO route only the nets that
they create or change and keep every other wire, the clock wires among them, and while they route, new wires
are kept at the clock tree's double spacing by obstructions on the tracks beside the clock wires (see
Incremental route in the plan). B0's ECO also lays an obstruction one spacing wide along every macro edge
while it routes, so that no new via lands on the last track beside a macro, where its enclosure breaks the
spacing to the macro (fc53507; MACRO EDGES in `flow/reroute.tcl`). The layouts of the RTL before 3b1fb11
with these scripts:

- A0 (close-m, from synthesis in rebuild-b, the `make signoff` of 0cd2eda from an empty build folder):
  **SIGNOFF PASS** (signoff-m, and again signoff-n with a7f0169's `make signoff` recipe; 29 checks passed,
  record among them), and every own script passes. Setup +6.9 ps at SS, +143.3 ps at TT and +192.2 ps at FF;
  hold +3.5 ps at SS and +1.3 ps at FF; data slew 259.9 ps at worst (limit 300); register and port skew 58.8
  and 25.0 ps at SS; own clock slew 110.5 ps at worst (limit 120) (`runs/rebuild-b.rst`,
  `runs/signoff-n-a0-excerpts.txt`). close-m repeats close-k and close-l pass for pass and swap for swap.
- B0 (eco-b0-o on close-m, fc53507's ECO, closed and judged by a7f0169's recipe): **SIGNOFF PASS**
  (signoff-n, 30 checks passed, the frozen table among them), and every own script passes. The route ends
  with the 7 markers between obstruction ends and clock wires that A0's also leaves and none on a net that it
  routed, where eco-b0-k, -m and -n had stopped on `_005486_` beside an SRAM. Setup +11.3 ps at SS, +143.6 ps
  at TT and +193.0 ps at FF; hold +13.5 ps at SS and +6.9 ps at FF; data slew 228.6 ps at worst (limit 240);
  own clock slew 109.2 ps; 1,046 of 73,661 instances touched (1.42%); 2,222 hold buffers, 1.58% of cell
  area; 0 of 1,747 clock nets' wires changed, 4.44% of the signal nets rewired; `core_clk` arrives at most
  3.2 ps later at a register pin than in A0 (`runs/eco-b0-o.rst`, `runs/signoff-n-b0-excerpts.txt`).
- rebuild-c, one `make signoff` of a7f0169 from an empty build folder, rebuilt A0 from synthesis to close-n,
  whose DEF is close-m's byte for byte, and routed B0's ECO clean (eco-b0-p, whose DEF is eco-b0-o's byte for
  byte) 3 h 6 min 38 s after its start, with the new thread counts (`runs/threads-a.rst`). A0's sign-off run
  then gave SIGNOFF PASS and its own scripts passed, but B0's branch stopped before B0's close: the recipe's
  two branches each ran make on the flow's targets, and they checked the same stamp at once. 70bca8d builds
  A0's GDS before the branches and writes each stamp's new hash to a file of its own; its `make signoff` on
  the same build folder then built nothing before the recipe and gave SIGNOFF PASS at both levels with every own script passing, in 23 min 25 s (signoff-o) (`runs/rebuild-c.rst`).
  One make from empty of 70bca8d would take about 3 h 30 min on that day's machine, within the 5 h; it has not
  been run.

None of these layouts is a release: no single `make signoff` from an empty build folder has ended with SIGNOFF
PASS at both levels. That run, of the mended RTL once the flow finishes its layout, started early in a session,
is release 1.1. Earlier make runs from
empty: rebuild-a of 56849d7 and rebuild-b of 0cd2eda stopped in B0's ECO on `_005486_` (`runs/rebuild-a.rst`,
`runs/rebuild-b.rst`); two of d3cba17 and cbe4ec7 were stopped in the session before them
(`runs/postroute-j.rst`).

The RTL is frozen (commit 41f4f77) with two changes since: a register stage in the issue queue's duplicate
compare, and the stride and throttle mends of 3b1fb11, which no layout holds yet. Of the layouts, A0 is route-g's placement and tree, routed clean in 9 passes, repaired on its extraction with slew
held 20% under the limit and detoured nets repaired on their own wire ratio, with the repaired nets routed
again (postroute-i), and then closed by threshold swaps that keep every wire (close-i). B0 is the ECO on that
database (slew to 240 ps, hold at 10 ps uncertainty with an 8 ps margin), with its changed nets routed and
closed by the same stage with its clock tree and registers kept.

## Targets and results

The table gives release 1.0's figures. Those of close-i and eco-b0-i, built with the incremental route (scripts
of 0b89b5c), are in `runs/postroute-i.rst` and `runs/eco-b0.rst`, and their sign-off run signoff-j, not recorded
in `runs/signoff.csv`, in `runs/signoff-j.rst` with excerpts in `runs/signoff-j-excerpts.txt`. Those of close-k
and eco-b0-k (scripts of e714a5c) are in `runs/postroute-j.rst`, and their sign-off run signoff-k, not
recorded in `runs/signoff.csv` either, in `runs/signoff-k.rst`. Those of rebuild-a, the `make signoff` of 56849d7
from an empty build folder (route-j, postroute-l, close-l, A0's sign-off run signoff-l, and eco-b0-m, which
stopped), are in `runs/rebuild-a.rst` with excerpts in `runs/signoff-l-excerpts.txt`. Those of rebuild-c (close-n
and eco-b0-p, byte for byte close-m and eco-b0-o, judged by signoff-o and signoff-n with SIGNOFF PASS at both
levels) are in the table of `runs/eco-b0-o.rst`, with excerpts in `runs/signoff-o-a0-excerpts.txt` and
`runs/signoff-o-b0-excerpts.txt`; they are not recorded in `runs/signoff.csv`, since they are no release.

Figures are from the run named, built by make with the scripts of the commit named, in `build/flow_g` (A0)
and `build/flow_g_b0` (B0): route-g with 7ec4ffc, postroute-h, close-h and eco-b0-h with 5b068e9. signoff-i
judged close-h's `final.odb` (A0) and eco-b0-h's (B0); its figures are recorded in `runs/signoff.csv`
(2d16241). Sign-off report excerpts of both levels are in `runs/signoff-i-excerpts.txt`. Figures that rest on
the SRAMs' typical-only timing views (every timing figure, power) are estimates in that respect.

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
- A0 (close-h, signoff-i): SIGNOFF PASS, with setup and hold at every corner and mode, data slew, the
  clocks, routing, the DRC deck, LVS, IR drop, the outline goals, gate-level simulation, equivalence and the
  structural checks; its figures are recorded in `runs/signoff.csv`;
- B0 (eco-b0-h, signoff-i): SIGNOFF PASS, with the ECO stage and its close stage, setup, hold at the 10 ps
  uncertainty, data slew at 240 ps, the frozen table against A0 (0 changes), the clocks, routing, DRC, LVS
  and the rest; instances touched and hold-buffer share by own scripts; its figures are recorded in
  `runs/signoff.csv`;
- the hand-off views of both levels of release 1.0 (close-h and eco-b0-h);
- since release 1.0: the cause of the router's failure on a routed database (`runs/postroute-i.rst`), the
  incremental route of the post-route stage and the B0 ECO, with which B0 keeps every clock wire of A0
  (eco-b0-i: 0 of 1,747 clock nets differ, `scripts/compare_wires.py`), one slew repair procedure with each
  level's data slew limit read from its own SDC and the detoured-net repair stopping on a net over the
  limit, and the hold-buffer count explained (the plan, B0 ECO: the resizer's summary resets its count);
- since release 1.0, too: the obstructions that keep new wires at the clock rule's spacing while the rule is
  off (`runs/postroute-j.rst`; eco-b0-i's two corner-spacing markers and its coupling on the clock trunk),
  measured by `scripts/clock_neighbours.py` in both levels' own scripts, and the post-route stage's resize of
  a clock buffer whose net is over the clock slew target;
- since release 1.0, too: B0's ECO routes clean with obstructions along the macro edges (eco-b0-o and
  eco-b0-p, fc53507; `runs/eco-b0-o.rst`), both levels of rebuild-c's databases give SIGNOFF PASS with every
  own script passing (signoff-n, signoff-o) and pass under the release bars, and `make signoff` no longer runs
  two makes over the same stamps (70bca8d, `runs/rebuild-c.rst`).

Open, and weaknesses that are known:

- A0 passes with little room: hold at FF is +1.3 ps on close-m (+1.2 ps on release 1.0's close-h) and setup
  at SS +6.9 ps (signoff-n). The close stage's targets are +3 ps of setup and +1 ps of hold. B0 on eco-b0-o has
  +6.9 ps of hold at FF and +11.3 ps of setup at SS; release 1.0's B0 (eco-b0-h) had +0.6 ps of hold at FF, under
  that target, at an SRAM data input with no swap left that helped;
- one leaf buffer (`clkbuf_leaf_30_core_clk`) carries the heads of all six bank-1 SRAM clock chains and two
  read gates over 65 x 30 um. On route-i's wire the far gate's clock pin read 124.4 ps at SS (close-j), so
  the post-route stage now makes it a BUFx24 (110.5 ps on close-k, own check on the flow's extraction). The
  SRAM chains still need a branch of their own, not yet written;
- the post-route stage and the B0 ECO route only the nets that they create or change, keep every other wire
  and put every routed clock net's wire back as it was (see Incremental route in the plan,
  `runs/postroute-i.rst` and `runs/postroute-j.rst`). While they route, the clock nets' non-default rules
  are taken off, since the router misreads them on a routed database; obstructions on the neighbouring tracks
  keep new wires at the rule's spacing on M3 to M7, but M2, which carries the pin stubs, has none (7.6 um of
  new wire within the rule's spacing on close-k, 13.8 um on M2 and 6.3 um on M4 on eco-b0-j). The router leaves 7 markers between an
  obstruction's end and a clock wire, which no pass clears and which go with the obstructions, and a pass that
  it stops with DRT-1231 (a pin whose access points lie outside a tile) is logged and the route goes on (two
  passes of postroute-k);
- the register skew targets of the plan (60 ps at SS, 40 ps at FF, on the placement estimate) are missed once
  routed: 87.1 ps at SS on close-h (signoff-i). The tail is the pattern table's bank read registers behind the
  read gates' copies, up to 60 ps after the mean (route-i); the balance chains cannot pull a late gate in, and
  a shallower subtree there needs a new tree and route of A0 (Clock tree, Results in the plan). Hold and
  setup are met at every corner. close-k, whose post-route stage made that read gates' leaf buffer a BUFx24,
  reads 58.8 ps at SS (signoff-k, and close-m in signoff-n), under the 60 ps, and 45.9 ps at FF on the flow's
  extraction (close-l, equal to close-k), over the 40 ps; B0 on eco-b0-o reads 57.2 ps at SS (signoff-n), and
  its FF figure was not read;
- the close stage's setup swaps keep hold at or above the lower of its floor and the worst hold before the
  swap, so when hold is already under its floor, a setup swap may take another endpoint down to that worst
  figure; the hold swaps that follow then see it;
- B0 keeps A0's clock wires; its `core_clk` arrives at most 3.2 ps later at a register pin than A0's
  (eco-b0-o against close-m on signoff-n's extraction, as eco-b0-j against close-j);
- no layout holds the mended RTL (see above). The global route holds back 0.10 of M4 and M6, which rebuild-d's
  first route needs, and the detailed route then takes twice route-l's time (2 h 9 min against 66 min), so a
  make from empty that got past the post-route stage is estimated at about 4 h 40 min against the plan's 5 h.
  Relieving the congestion where the bank-0 zone meets the central zone, at placement or in the grid, would
  take that time back (`runs/rebuild-d.rst`);
- the post-route stage cannot finish rebuild-d's layout: after an incremental pass that DRT-1231 cuts short
  (scan-enable pins with no access point, of flops that the repair did not touch), the router's next pass
  aborts (postroute-o). Earlier layouts went on after such passes; the pins' loss of access is not explained;
- release 1.1 is not made (see above): no single `make signoff` from an empty build folder has yet ended with
  SIGNOFF PASS at both levels. rebuild-a and rebuild-b stopped in B0's ECO on the marker that the macro-edge
  obstructions now keep away (`runs/rebuild-a.rst`, `runs/rebuild-b.rst`); rebuild-c reached the end of B0's
  route in 3 h 6 min 38 s and then stopped on two makes checking one stamp at once, which 70bca8d mends, and
  a second make of 70bca8d on its build folder finished it (`runs/rebuild-c.rst`);
- `make signoff` starts A0's sign-off run only once B0's ECO has routed (it then runs beside B0's close and
  sign-off run), so when B0's ECO stops, make judges neither level;
- B0's ECO still stops on any marker that its route leaves on a net that it routed. Rounds that remove the
  marked nets' wires and route them again are not part of the flow: in the stage's own process the router
  keeps its first copy of the database (rebuild-b), and in a process of its own, on eco-b0-n's database read
  back, its first pass stopped on DRT-1231 at a flop that the ECO had not touched and did not reach the
  marked net (`runs/eco-b0-o.rst`). The macro-edge obstructions are laid in B0's ECO only; A0's post-route
  stage, whose route has never left such a marker, routes without them.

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
| `make cts`, `stitch`, `hold`, `grt`, `route`, `postroute`, `close`, `gds` | the stages after placement in that order: clock tree, scan chains in leaf clock order, hold repair in both modes, global route with its repairs, detailed route (after the congestion-band check), a route that meets every limit kept as it is or else repair on extracted parasitics (clock leaf buffers, slew, setup, hold) with a route of the changed nets, threshold swaps on the route's own extraction and fill, GDS; `BUILD=build/NAME` picks the build folder |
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
