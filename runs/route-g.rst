route-g: calibrated estimates and margins before the route
==========================================================

route-g is built by make in ``build/flow_g`` with the scripts of commit 7ec4ffc, from route-f's synthesized
netlist (the same ``synth.v``), at four threads up to global route and fourteen in detailed route. It
answers the two findings of postroute-f: a repair after routing is undone by the route that follows it, and
the extracted parasitics were worse than the global-route estimate that the repairs before routing judged on.
Its placement is route-f's (the same legalized HPWL, 606,437 um).

Changes
-------

- Tree stage. A leaf buffer that drives only registers and clock gates and stands more than 5 um from the
  centre of their bounding box is placed there right after the builder (100 buffers, moved 5.0 to 30.4 um).
- Wire model. Over route-f's signal nets the extracted wire capacitance was 1.13 times the global-route
  estimate in sum (``estimate_parasitics -global_routing -spef_file`` against ``route.spef``), 1.14 to 1.22 on
  nets over 5 fF, with resistance within 3%. Clock nets extracted at 0.91 of their estimate. The capacitance
  of M2 and M3, which only signal nets use, is raised by 1.15 in the estimate.
- Constraints. The SDC picks the port budgets' reference register when it is read. The global-route and hold
  stages read it before any parasitics, so the reference was a register that the global-route estimate put
  75 ps after the mean, and every input path lost that much. Both stages now estimate first and read the SDC
  after (as do the post-route stage, the B0 ECO and the views).
- Global route. M2 and M3 hold back 0.35 and 0.25 of their tracks and the layers above 0.15 (0.20 and 0.10
  before). Setup repair asks for 20 ps of margin and design repair for 20%, and design repair runs again
  after the second setup repair.
- Post-route stage. It now keeps a route that meets every limit and only fills it; otherwise it repairs and
  routes again from the guides, as before.

A first trial with the capacitance raised on every layer and the SDC read before the estimate was stopped at
global route: the clock tree's spread on the estimate doubled (60.6 to 114.4 ps at SS) and setup before repair
read -179.0 ps. Two short runs of the global route alone on its hold database separated the causes: without
the factor the spread was 88.0 ps and setup -165.6 ps (worst paths from ``req1_ready``, whose input delay
counted from a register 75 ps after the mean), and with the factor on M2 and M3 only the spread stayed at
87.6 ps.

Global route
------------

=======================================  ===================  ===================
figure (SS unless noted)                 route-f              route-g
=======================================  ===================  ===================
setup after the tree                     -73.2 ps             -76.3 ps
setup before repair at global route      -90.5 ps             -146.4 ps
setup after the hold repair              +0.4 ps              -40.1 ps
setup after the second repair            +0.4 ps, TNS 0       -2.1 ps, TNS -11.7 ps
hold at SS / FF                          -- / +9.8 ps         +15.8 / +10.0 ps
register latency min / mean / max        420 / 443 / 481 ps   436 / 472 / 529 ps
register spread at SS / FF               60.6 / 39.8 ps       92.7 / 67.3 ps
hold buffers                             1,680                1,889
cells (taps and fill aside)              67,805               68,215
utilization with macros                  55.4%                55.6%
global-route wire                        961,082 um           1,003,221 um
usage M2 / M4 / M6                       47.2 / 36.7 / 31.7%  51.6 / 42.2 / 34.9%
usage M5 / M7                            11.7 / 0.9%          18.9 / 3.2%
worst band (scripts/congestion_bands)    0.71                 0.64 (limit 0.75)
overflow                                 0                    0
=======================================  ===================  ===================

Usage is of the tracks left after the adjustment, so route-g's M2 figure is over a smaller resource. The
register spread is wider on the estimate than route-f's. Its cause was not traced (the tree stage's own
placement estimate reads 43.9 ps, against 46.0 ps for route-f).

Detailed route
--------------

==========  ============  ============
pass        route-f       route-g
==========  ============  ============
0           59,177        46,167
1           22,919        14,851
2           23,156        13,536
3           4,194         1,086
4           1,457         189
5           696           12
6 and 7     362, 213      7, 7
8           147           0
later       13 passes     --
time        2 h 16 min    1 h 19 min
==========  ============  ============

The first pass's M2 end-of-line keep-out markers fell from 19,281 to 16,197 and its M2 shorts from 6,409 to
3,599. The route is clean after 9 passes, peak 30.4 GB at 14 threads, 853,580 um of wire.

Extracted, before the post-route stage
--------------------------------------

The post-route stage reads ``route.spef`` into both corners (``postroute_before`` reports):

==================================  ======================================================================
figure                              route-g
==================================  ======================================================================
setup at SS                         -115.0 ps, TNS -148.6 ps; then -7.7 and -5.9 ps
hold at SS / FF                     +2.9 ps / -6.9 ps (TNS -70.6 ps)
data slew over 300 ps               45 pins, worst 326.7 ps (``place13201/A``)
register clock pins over 55 ps      2, worst 124.4 ps at ``u_pattern_table.g_read_gate[1].u_clock_gate.u_icg_5/CLK``
register latency at SS              386 / 419 / 476 ps, spread 89.8 ps
==================================  ======================================================================

The worst setup path is again the stride candidate into the issue queue's duplicate compare
(``stride_data[25]`` into ``u_issue_queue.staged_duplicate[2]``). 72 ps of it is clock: the stride unit's
gate subtree launches at 458.6 ps and the issue queue's stage gate captures at 386.1 ps, against a mean of
418.6 ps. The rest is wire: a BUFx2 (``place10199``) drives 21 fF across the bank-0 zone in 187.6 ps, and the
compare's last inverter drives 19.4 fF to the stage register with 245.9 ps of slew. The estimate had read
this path inside the 20 ps margin.

The 124.4 ps clock pin and the worst hold path share one cause. ``clkbuf_leaf_30_core_clk`` (a BUFx12 at
288.9, 59.8 um) drives the heads of six SRAM clock chains along the north edge of bank 1 (x 285 to 351 um,
y 89 um), two pattern-table read gates, a gate delay stage and a delay buffer: a net 65 x 30 um. The far read
gate sees 124.4 ps, and bank 1 way 0's SRAM, whose chain hangs on the same net, misses hold by 6.9 ps at FF.
The tree stage hangs every macro chain on the nearest gate-free branch, so all of bank 1's chains load one
leaf. The post-route stage cannot move that buffer (it heads chains), and design repair does not touch
clock nets.

Post-route stage
----------------

On its estimate the post-route repair took setup to +10.7 ps and hold at FF to +2.0 ps, and left 5 slew pins
(worst 321.5 ps) and the 2 clock pins, with 70 cells added and 67 resized. It then removed every signal wire
and routed again from the guides (postroute-g): 45,968 markers in the first pass, then 14,746, 13,895,
1,135, 157, 58, 28, 16, 16 and 0, in 1 h 23 min at 14 threads. ``report_final`` on the extracted result:

==================================  ===================  ===================  ===================
figure (extracted)                  postroute-f          route-g              postroute-g
==================================  ===================  ===================  ===================
setup at SS                         -81.8 ps             -115.0 ps            -42.0 ps, TNS -43.6 ps
hold at SS / FF                     -3.7 / -13.8 ps      +2.9 / -6.9 ps       +6.2 / -0.5 ps
data slew over 300 ps               63 pins, 411.0 ps    45 pins, 326.7 ps    4 pins, 319.8 ps
cells, hold buffers                 67,852, 1,682        68,215, 1,889        68,285, 1,913
==================================  ===================  ===================  ===================

The worst setup and hold paths are in ``runs/postroute-g-paths.txt``. The route from the guides cost the repair 52.7 ps on the stride compare path (+10.7 ps estimated, -42.0 ps
extracted), half of what it cost on postroute-f (+17.1 to -81.8 ps). The whole sign-off run on this database
is signoff-e.
