# Veery-PF

Veery-PF is the spatial and stride L1D prefetcher of one server core. It learns which lines of a 4 KB
region are touched while the region is active, replays that footprint when the same trigger PC and offset
open a region again, and prefetches ahead of repeating strides. It takes one training event and issues up
to two requests a cycle to the L2 miss queue, and its tuning registers and counters sit behind an AHB-Lite
slave on the fabric clock. The block `veery_pf` is one flat level of about 68,000 cells and 16 SRAM macros,
implemented in ASAP7 for 850 MHz (1.176 ns at SS, 0.63 V, 100 C).

![routed layout of route-c](runs/route-c.png)

The design is **not signed off**. The specification, RTL, testbench, model, constraints and the flow through
placement are complete and pass their checks. The flow has run to a routed database and GDS (route-c) and one
whole sign-off run (signoff-a) has judged it, but setup misses by 404 ps at SS and detailed routing stopped
after its first pass, so routing, DRC and LVS fail; every open item is in `signoff/pending`.

## Targets and results

| target | specification | result | run |
|---|---|---|---|
| core clock, placed | 1.176 ns at SS, 35 ps setup uncertainty, 5% OCV | worst setup -3.5 ps with ideal clocks (frozen RTL) | `runs/place-f.rst` |
| core clock, after the tree | the same, propagated clocks | -92.7 ps, TNS -86.5 ns, before any setup repair | `runs/route-c.rst` |
| core clock, routed | the same, extracted | -404.3 ps, TNS -406 ns at SS; -66.7 ps at TT | `runs/signoff-a.rst` |
| hold | 5 ps uncertainty, SS and FF | -4.4 ps at FF on 3 endpoints, func and shift | `runs/signoff-a.rst` |
| training throughput | 1 event a cycle | 1.000 | bench `test=workload` |
| request throughput | 2 a cycle | 2.000 | bench `test=workload` |
| trigger-hit latency | at most 9 cycles | 8 | bench `test=latency` |
| cells | about 50,000 planned (ceiling 100,000) | 67,862 placed, 71,956 routed at `REGION_ENTRIES` = 48 | `runs/place-f.rst`, `runs/route-c.rst` |
| macros | 16, 7,906 um2 | 16, 7,906 um2 | `runs/place-f.rst` |
| outline | 4:1, 52% starting utilization | core 359.856 x 90.720 um, die 364.176 x 95.040 um; 53.9% placed, 55.9% routed | `runs/route-c.rst` |
| SLVT share | at most 35% | 1.3% routed | `runs/signoff-a.rst` |
| line and branch coverage | 90% each | 99.8% and 98.8% | `runs/signoff-a.rst` |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30 (one more proved equivalent), 20 of 20 in control | `runs/signoff-a.rst` |
| global route overflow | 0 | 0 | `runs/route-c.rst` |
| routing DRC | no marker | 48,506 after one detailed-route pass (64,223 in sign-off), 2,175 LVS shorts | `runs/route-c.rst`, `runs/signoff-a.rst` |
| hold buffers | under 10% of cell area (B0) | 2,755 buffers | `runs/route-c.rst` |
| clock skew and insertion | own figures | core_clk 440 to 546 ps at SS, skew 106 ps; fab_clk skew 27 ps | `runs/signoff-a.rst` |
| max transition | 300 ps data, 120 ps clock | 449.9 ps data at SS (121 pins over); 224.1 ps clock (26 pins over) | `runs/signoff-a.rst` |
| static IR drop | 3% per rail | not run: the netlist has split ports, so power did not run | `runs/signoff-a.rst` |

Each run record names the RTL and scripts it was built from. route-c was built by the flow at commit
"Flow: stitch the chains after the clock tree" through global route and by the route stage of "Route: save the
routed database before fill", with its macro clock nets renamed as `runs/signoff-a.rst` says. signoff-a ran
the configuration and pending list of "First whole sign-off run on a routed database and GDS". The bench,
coverage and mutant figures are from that same whole run.

## What is closed and what is open

Closed:

- the specification (`doc/plan.rst`, `doc/interface.rst`) and the review table (`doc/design_review.rst`),
  with findings R1 to R11 and S1 to S3 each covered by a run;
- the reference model and its six directed cases, regenerated and compared in CI;
- the RTL of every unit at full size, with `REGION_ENTRIES` = 48 chosen after the first synthesis, and the
  RTL freeze proposed in `doc/plan.rst` with its outline;
- the testbench's eleven runs, coverage and mutants: `signoff run --only lock,design,bench,coverage,mutants`
  passes;
- constraints for `func` and `shift`, the flow through placement with its failure checks, `signoff run
  --early` on the placed database and the floorplan check (all in `make ci`);
- the flow from synthesis to GDS, with the scan chains stitched after the clock tree in leaf clock order;
- in the whole sign-off run: equivalence, the RTL comparison, structure, crossings, placement, macros, grid,
  corners, parasitics, SDC, constraints, exceptions and goals pass on the routed database;
- the scan shift through all 20 chains and the four-state check both pass on the routed netlist.

Open (`signoff/pending` has each with its figure):

- setup misses by 404 ps at SS after routing, mostly in the issue queue's duplicate compare and filter,
  which need an RTL change, and setup repair after the tree is not yet bounded (`runs/route-c.rst`);
- detailed routing stopped after one pass, so routing, DRC, LVS and the clock and data slew fail on shorts
  and crowding below the macro row;
- gate-level simulation, power and IR drop did not run, since synthesis writes one port per bit;
- the B0 hold and transition ECO has not started.

The block is one flat level, so there is no hierarchy to time flat. The project's own scripts stand in where
the sign-off command does not measure: the scan shift simulation, the four-state simulation of the control
outputs after reset, clock slew at every clock-tree pin against 120 ps, the SLVT share, and the clock and
utilization figures (`make own_checks`, also run by `make signoff`).

## Using the repository

The tools come with the machine: Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus
Verilog, KLayout, Python 3 and the `signoff` command, which is the project's sign-off and which the
project needs installed. The ASAP7 platform files are read where they lie under
`$FLOW_HOME/platforms/asap7`. A `build` folder (or a link to one) holds every generated file.

| command | what it does |
|---|---|
| `make ci` | the landing test, run by `.ci/run`: the model check, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement with its own failure checks, `signoff run --early` on the placed database, and the floorplan check |
| `make model` | regenerates the directed cases in `tests/cases/` from the reference model and runs its unit tests |
| `make function` | the bench, coverage and mutants under `signoff` |
| `make place` | synthesis, floorplan, power grid, scan flops and placement in `build/flow/` |
| `make cts`, `stitch`, `hold`, `grt`, `route`, `gds` | the stages after placement in that order: clock tree, scan chains in leaf clock order, hold repair in both modes, global route, detailed route with fill, GDS; `BUILD=build/NAME` picks the build folder |
| `make signoff` | the whole flow to GDS, a whole `signoff run` and the project's own scripts |

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/lib/` holds the clock gate, synchronizer and macro wrappers |
| `tb/` | the top-level testbench, macro simulation models and the clock gate model for our own simulations |
| `model/` | the Python reference model, its case generator and unit tests |
| `tests/cases/` | directed cases generated by the model |
| `flow/` | constraints by mode and one Tcl script per flow stage |
| `scripts/` | the project's own checks (scan shift, four-state simulation, clock slew, SLVT share, clock figures, floorplan) |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | the implementation plan, interface specification, design review and verification plan |
| `runs/` | the run table, run records, layout pictures and report excerpts |
