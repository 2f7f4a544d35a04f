# Veery-PF

Veery-PF is the spatial and stride L1D prefetcher of one server core. It learns which lines of a 4 KB
region are touched while the region is active, replays that footprint when the same trigger PC and offset
open a region again, and prefetches ahead of repeating strides. It takes one training event and issues up
to two requests a cycle to the L2 miss queue, and its tuning registers and counters sit behind an AHB-Lite
slave on the fabric clock. The block `veery_pf` is one flat level of about 68,000 cells and 16 SRAM macros,
implemented in ASAP7 for 850 MHz (1.176 ns at SS, 0.63 V, 100 C) on a 4:1 die of 371.520 x 92.880 um.

![routed layout of B0 (eco-b0-i)](runs/eco-b0-i.png)

**Release 1.0 is commit 2d16241**, and it signs both levels off: a whole `signoff run` gives **SIGNOFF PASS**
for A0 (`veery_pf`, close-h) and for B0 (`veery_pf_b0`, eco-b0-h), the project's own scripts pass on both
(signoff-i, `runs/signoff-i.rst`), and `signoff run --release` passes on both. Its `make signoff` ran on a
build cache whose stamps matched every stage: no single make has rebuilt both levels from synthesis on an
empty build folder, and release 1.0's B0 is routed again from the guides, clock nets included.

Release 1.1 is not made yet. Since release 1.0, the post-route stage and the B0 ECO route only the nets that
they create or change and keep every other wire, the clock wires among them (see Incremental route in the
plan). On an empty build folder (`build/flow` and `build/flow_b0`), with the scripts of 0b89b5c, the flow
gave (stage by stage, by make, not yet in one `make signoff`; runs route-i, postroute-i, close-i and eco-b0-i,
judged by signoff-j):

- A0 (route-i, postroute-i, close-i): route-i repeats route-g; the post-route stage took 25 min (was 1 h
  29 min); setup +5.3 ps at SS and hold +1.1 ps at FF on the flow's extraction, data slew at most 275.1 ps.
- B0 (eco-b0-i): every clock wire of A0 kept (own comparison: 0 of 1,747 clock nets differ), 4.38% of the
  signal nets rewired; setup +5.6 ps at SS, hold +1.3 ps at FF at the 10 ps uncertainty, data slew at most
  229.3 ps against 240 ps; the ECO touched 1.70% of A0's instances, hold buffers are 1.72% of cell area. The
  ECO stage took 50 min (was 2 h 20 min).

signoff-j (`runs/signoff-j.rst`) gives SIGNOFF PASS for close-i, but the own clock slew check fails there (2
pins over 120 ps at SS, worst 124.5 ps), and SIGNOFF FAIL for eco-b0-i on routing (2 corner-spacing markers on
M4 between a kept clock wire and a new ECO wire), where the own clock slew check fails too (128.0 ps at the
clock root's input at SS). These stand in `signoff/pending`; neither level of this build is signed off. close-i also keeps route-i's clock
wires, where close-h's were routed again, and its register and port skew at SS read 104.3 and 52.7 ps
(close-h 87.1 and 26.0 ps, limit on port skew 58.8 ps).

The RTL is frozen (commit 41f4f77) with one change since, a register stage in the issue queue's duplicate
compare. A0 is route-g's placement and tree, routed clean in 9 passes, repaired on its extraction with slew
held 20% under the limit and detoured nets repaired on their own wire ratio, with the repaired nets routed
again (postroute-i), and then closed by threshold swaps that keep every wire (close-i). B0 is the ECO on that
database (slew to 240 ps, hold at 10 ps uncertainty with an 8 ps margin), with its changed nets routed and
closed by the same stage with its clock tree and registers kept.

## Targets and results

The table gives release 1.0's figures. Those of close-i and eco-b0-i, built with the incremental route (scripts
of 0b89b5c), are in `runs/postroute-i.rst` and `runs/eco-b0.rst`, and their sign-off run signoff-j, not recorded
in `runs/signoff.csv`, in `runs/signoff-j.rst` with excerpts in `runs/signoff-j-excerpts.txt`.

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
  limit, and the hold-buffer count explained (the plan, B0 ECO: the resizer's summary resets its count).

Open, and weaknesses that are known:

- both levels pass with little room: hold at FF is +1.2 ps on A0 (`hit_region[20]` into the replay unit's
  `entry_first_data[122]`) and +0.6 ps on B0 (into an SRAM data input), and setup at SS is +5.4 and +8.7 ps. The close stage's targets are +3 ps of
  setup and +1 ps of hold, and B0's worst hold endpoint (the bank-1 way-0 pattern macro's `wd_in[4]`) had no
  swap left that helped, so B0's +0.6 ps is under that target;
- one leaf buffer (`clkbuf_leaf_30_core_clk`) carries the heads of all six bank-1 SRAM clock chains and two
  read gates over 65 x 30 um (118.3 ps at the far gate's clock pin at SS, own check, against 120 ps); the
  SRAM chains need a branch of their own, not yet written, and B0's worst hold endpoint is captured through
  that chain;
- the post-route stage and the B0 ECO now route only the nets that they create or change, keep every other
  wire and put every routed clock net's wire back as it was (see Incremental route in the plan and
  `runs/postroute-i.rst`). While they route, the clock nets' non-default rules (double spacing) are taken off,
  since the router misreads them on a routed database, so a new wire may pass a clock wire at the default
  spacing;
- the register skew targets of the plan (60 ps at SS, 40 ps at FF, on the placement estimate) are missed once
  routed: 87.1 ps at SS on close-h (signoff-i). The tail is the pattern table's bank read registers behind the
  read gates' copies, up to 60 ps after the mean (route-i); the balance chains cannot pull a late gate in, and
  a shallower subtree there needs a new tree and route of A0 (Clock tree, Results in the plan). Hold and
  setup are met at every corner;
- the close stage's setup swaps keep hold at or above the lower of its floor and the worst hold before the
  swap, so when hold is already under its floor, a setup swap may take another endpoint down to that worst
  figure; the hold swaps that follow then see it;
- B0 keeps A0's clock wires, but its ``core_clk`` arrives about 9 ps later at nearly every register (11.8 ps at
  most, eco-b0-i on the flow's extraction): the ECO's new wires add about 5 fF to the top nets of the tree,
  which lose their double-spacing rule while the incremental route runs. The skew hardly moves. Keeping the
  rule on those nets needs a route that reads it back correctly, or blockages beside the trunk;
- release 1.1 is not made: no single `make signoff` has yet rebuilt both levels from synthesis on an empty
  build folder. The stages of this session's build add up to about 3 h 23 min from synthesis to B0's GDS
  (route-i 1 h 57 min, post-route 25 min, close and views 5 min, B0's ECO 50 min, its close and views
  5 min), before the two sign-off runs and the own scripts (`runs/postroute-i.rst`, `runs/eco-b0.rst`).

The block is one flat level, so there is no hierarchy to time flat. The project's own scripts stand in where
the sign-off command does not measure: the scan shift simulation, the four-state simulation of the control
outputs after reset, clock slew at every clock-tree pin against 120 ps, the SLVT share, the hold-buffer share of cell
area, and the clock and utilization figures (`make own_checks`), and for B0 the share of A0's instances that
the ECO touched and the comparison of A0's and B0's routed wires, in which every clock net must be unchanged,
with the clock latency difference at every register pin (`make own_checks_b0`). `make signoff` runs both and fails at the end if any script failed.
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
| `make cts`, `stitch`, `hold`, `grt`, `route`, `postroute`, `close`, `gds` | the stages after placement in that order: clock tree, scan chains in leaf clock order, hold repair in both modes, global route with its repairs, detailed route (after the congestion-band check), a route that meets every limit kept as it is or else repair on extracted parasitics (clock leaf buffers, slew, setup, hold) with a route of the changed nets, threshold swaps on the route's own extraction and fill, GDS; `BUILD=build/NAME` picks the build folder |
| `make eco_b0` | the B0 ECO on A0's final database into `build/NAME_b0`, with its route, close stage and touched list |
| `make views` (`views_a0`, `views_b0`) | the hand-off views of A0 and B0 in `build/NAME/views`: GDS, abstract LEF, a Liberty model at SS, TT and FF (each read back against the ports), netlist, SPEF for each corner and the SDC of each mode (`doc/integration.rst`) |
| `make signoff` | the whole flow to GDS for A0 and B0, a whole `signoff run` of each level and the project's own scripts |

Each flow step appends its wall time and peak memory (GNU time) to `logs/stage_times.txt` in its build folder.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/lib/` holds the clock gate, synchronizer and macro wrappers |
| `tb/` | the top-level testbench, macro simulation models and the clock gate model for our own simulations |
| `model/` | the Python reference model, its case generator and unit tests |
| `tests/cases/` | directed cases generated by the model |
| `flow/` | constraints by mode and one Tcl script per flow stage |
| `scripts/` | the project's own checks (scan shift, four-state simulation, clock slew, SLVT share, clock figures, floorplan, congestion bands, hold-buffer share, ECO touch count, A0 and B0 wire comparison, timing-model read-back, pin map, documents) |
| `eco/` | the B0 constraint patch applied to a copy of A0's SDC files |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | the implementation plan, interface specification, design review, verification plan and integration notes |
| `runs/` | the run table, run records, layout pictures and report excerpts |
