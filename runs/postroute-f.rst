postroute-f: post-route repair of route-f and its route
=======================================================

``make postroute BUILD=build/flow_c`` on route-f's routed database (``route.odb`` and ``route.spef`` from
``make route``, scripts of f251315), with the post-route stage of the commit named in each attempt. The
stages before it were not rerun: their inputs' content is unchanged, and a clean clone of c9e9d6a rebuilt
them at four threads into a folder of its own with stamps equal to route-f's through the hold stage
(``synth.v``, ``cts.odb`` byte for byte) and the same global-route summary (+0.4 ps, hold +9.8 ps at FF).

Repair on the extracted parasitics
----------------------------------

The same in every attempt, at 14 threads (OpenROAD's estimate after the repair, on route-f's SPEF with the
changed nets estimated from Steiner trees):

=============================================  ======================  =====================
figure                                         before                  after the repair
=============================================  ======================  =====================
setup at SS, worst and TNS                     -53.8 ps, -76.6 ps      +17.1 ps, 0
hold at SS / FF                                -2.5 ps / +1.1 ps       +2.8 ps / +2.3 ps
data slew over 300 ps (both corners)           88 pins, worst 369.3    0, worst 268.7 ps
clock leaf buffers moved to their registers    --                      2 (20.9 and 21.4 um)
cells added / resized / moved                  --                      47 / 69 / 2
nets changed                                   --                      111
=============================================  ======================  =====================

The repair is: the two clock leaf buffers whose registers or clock gate were over 55 ps of clock slew and
which stood more than 5 um from their sinks' centre are moved there (the ten pattern-table registers over
60 ps at TT in signoff-c hang on one of them); design repair at a 10% slew margin (45 nets, 45 buffers;
at 5% two pins were left over 300 ps); bounded setup repair (65 threshold swaps); hold repair (2 buffers);
design repair again after hold. The moved buffers' nets keep their SPEF values in this session, so the clock
figures of the estimate do not show the move.

Routing after the repair
------------------------

========  =========  ============================================================================================
attempt   commit     outcome
========  =========  ============================================================================================
1         c109ce7    incremental: the 111 nets' wires removed by the incremental global route, router on the
                     rest. Passes 6,027 and 2,008 markers, then DRT-1231 (no access point) on
                     ``u_train_input.status_q[0]/SE``, a cell the repair had not touched, 40 minutes in.
2         701286d    incremental with a retry that removes the wires of the named cell's nets: DRT-1231 at
                     the same pin; restart at 8,040 markers; DRT-1231 again at ``cfg_spatial_init[3]/D``;
                     restart at 10,006. Stopped as diverging after 80 minutes.
3         3300445    every signal wire removed; the router works from the guides of the incremental global
                     route, as route-f did from its global route. Clean after 22 passes, 2 h 26 min.
========  =========  ============================================================================================

A probe on the unchanged ``route.odb`` (the router alone, one pass, nothing rerouted) found 1,329 markers,
394 M1 and 933 M2 metal spacing: the router does not read its own finished route back as clean, while
signoff-c's DRC deck and LVS passed on it. Those markers make it rip up untouched nets near them in its
second pass, where it met the pins without access points. The post-route stage (and the B0 ECO, which shares
the procedure) therefore routes again from the guides.

Route from the guides and its timing
------------------------------------

Attempt 3 ran make's whole stage at 14 threads: repair (the same as above), then the route from the guides,
whose markers fell 58,776, 22,637, 21,937, 3,335, 1,097, 429, 250, 177, 84, 66, 17, 15, 15, 3, 3, 3, 2, 2,
2, 1, 1, 0 (route-f: 59,177 to 0 in 22 passes), then fill. ``make report_final gds`` extracted the result:

=============================================  ======================  ======================
figure (the flow's own extraction)             route-f, before repair  postroute-f
=============================================  ======================  ======================
setup at SS, worst / TNS                       -53.8 ps / -76.6 ps     -81.8 ps / -81.8 ps
hold at SS / FF, worst                         -2.5 ps / +1.1 ps       -3.7 ps / -13.8 ps
hold at FF, TNS                                0                       -172.8 ps
register latency at SS, min / mean / max       374 / 399 / 443 ps      374 / 399 / 460 ps
register spread at SS / FF                     68.8 / 42.3 ps          85.6 / 61.1 ps
data slew over 300 ps                          88 pins, 369.3 ps       63 pins, 411.0 ps
router markers, wire                           0, 826,311 um           0, 832,935 um
=============================================  ======================  ======================

The stage made A0 worse, for two causes that the record shows:

- The route from the guides routes every net again, so every net's parasitics change. The repair was judged
  on route-f's extraction and does not carry over: the compare-stage path (``stride_data[2]`` into
  ``staged_duplicate[2]``) is again the worst, at -81.8 ps, with a 214 ps buffered wire between the stride
  unit's candidate register in the front end and the issue queue in the central zone, and 63 data pins are
  over 300 ps. A repair that is to hold must be followed by a route that keeps the other nets' wires.
- One of the two moved clock buffers, ``clkbuf_leaf_30_core_clk``, also drives the head of an SRAM clock
  chain (``macro_clock_41``, bank 1, way 0). Moving it 21.4 um towards its clock gates lengthened the wire to
  the chain by the same amount, and the SRAM's clock now arrives 46.5 ps later at the chain's first buffer.
  The worst hold paths (-13.8 ps at FF) all end at that bank's macros. The move criterion left out nets that
  reach a macro pin, but not nets that reach a macro's delay chain.

Both worst paths, as report_final wrote them, are in ``runs/postroute-f-paths.txt``.

signoff-d (``signoff run signoff/veery_pf.toml -D flow=flow_c``, every check, on make's ``final.odb`` and
``final.gds``) confirms the flow's figures: SIGNOFF FAIL with 25 checks passed. Setup -81.8 ps at SS (1 of
19,233 endpoints), +150.4 ps at TT, +211.9 ps at FF; hold -3.7 / -2.3 / -13.8 ps at SS / TT / FF (40
endpoints at FF); data slew over 300 ps on 63 pins at SS. The move did cure the clock slew that it was for:
clock slew at TT now passes, worst 53.2 ps (at a region-table register) against 64.9 ps in signoff-c, and the
clocks check passes whole (port skew 24.4 ps at SS, register skew 85.6 ps). Routing, the DRC deck, LVS (0
shorts, 0 opens), IR drop (2.17% VDD, 1.95% VSS), the outline goals and every function check pass. Power is
85.0 mW at TT, utilization 55.5%, 67,852 cells, wire 832,936 um.

