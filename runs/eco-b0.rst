eco-b0: the B0 ECO on close-i, close-h and close-g, and its trials
==================================================================

B0 on close-i with the incremental route (eco-b0-i)
----------------------------------------------------

``make build/flow_b0/final.gds build/flow_b0/reports/final_summary.txt BUILD=build/flow`` built B0 on close-i
(A0, see the run record of postroute-i) with the scripts of 0b89b5c: the ECO's repairs as before, then the
incremental route of the nets that the ECO created or changed, with every other wire of A0 kept (Incremental
route in the implementation plan). The ECO stage took 49 min 40 s at 14 threads, 44 min 34 s of it in the
detailed route, with a peak of 34.9 GB; the close stage took 2 min.

B0's SDC on close-i, in the ECO's session, before any change::

    slow hold  worst slack     -2.7 ps, tns       -2.7 ps
    fast hold  worst slack     -3.9 ps, tns      -69.6 ps
    slew violations 7, worst 275.1 ps against 240.0 ps

- Slew repair at a 20% margin inserted 579 buffers in 523 nets; 2 nets still over 192 ps on the extraction
  were repaired on their own wire ratio after the second slew repair. Hold repair found 495 endpoints under
  the margin. 13 resized cells did not fit at their A0 origin and got their A0 master back.
- 1,244 of A0's 73,657 instances touched (1.69%): 1,227 added (499 hold buffers, 509 ``wire`` and 219
  ``load_slew`` buffers), 17 resized; 2,266 nets changed.
- The incremental global route left 2,310 nets without wires, none of them a clock net, and the stage kept
  the wires of 1,746 routed clock nets. The router's passes: 26,670 markers after the first, 5,244, 3,838,
  then down to 1,736 after the eighth incremental pass; the repair passes took them from 660 to 0 after 18
  passes in all.
- The close stage took 1 setup swap and 4 slew swaps (``_072280_``, ``_072317_``, ``_106786_``,
  ``_116364_`` to SLVT), and B0's touched list then holds 1,249 instances.

=================================  ======================  ======================  ======================
figure (flow's extraction)         eco-b0-i before close   eco-b0-i, final         eco-b0-h, final
=================================  ======================  ======================  ======================
setup at SS                        +2.8 ps                 +5.6 ps                 +8.7 ps
hold at SS / FF (10 ps)            +13.2 / +1.3 ps         +13.2 / +1.3 ps         +8.7 / +0.6 ps
data slew over 240 ps              8 pins, 247.8 ps        0, worst 229.3 ps       0, worst 232.0 ps
cells / hold buffers               --                      69,643 / 2,418          69,582 / 2,357
=================================  ======================  ======================  ======================

``scripts/compare_wires.py`` on the final DEFs of close-i and eco-b0-i::

    compare_wires: clock nets in both: 1747, wires differ on 0
    compare_wires: signal nets in both: 67772, wires differ on 2969 (4.38%)
    compare_wires: signal nets with the same pins in both: 66784, wires differ on 1981 (2.97%)
    compare_wires: nets only in B0 (new): 1227, only in A0 (removed): 0
    compare_wires: PASS

B0 keeps every clock wire of A0. The clock arrival still moved. With each level's own extraction from
``report_final`` (``final.spef``, the same rules) and A0's SDC, ``core_clk`` arrives more than 1 ps later at 8,725
of its 8,762 register and SRAM clock pins, by 9.1 ps at the median over all clock pins and 11.8 ps at most
(``u_pattern_table.update_index[5]``), and at the SRAM clock pins by up to 9.6 ps; ``fab_clk``'s 204 registers moved by less than 0.1 ps. The shift
comes from the top of the tree: the load of ``clkbuf_0_core_clk``'s net rose from 25.8 to 30.7 fF and that
of ``clkbuf_1_0_0_core_clk``'s by a little, with unchanged wires, so the new ECO wires beside and across the
trunk add coupling. The trunk nets carry the tree's double-spacing rule, which the incremental route takes
off while it routes, so a new wire may run beside them at the default spacing. The shift is nearly the same
at every register, so the skew hardly moves, but it spends the frozen tree's latency and is listed open.

B0 on close-h (eco-b0-h)
------------------------

``make eco_b0 build/flow_g_b0/reports/final_summary.txt eco_b0_gds BUILD=build/flow_g`` built B0 on close-h's
final database (A0, signoff-i) into ``build/flow_g_b0`` with the scripts of 5b068e9: the ECO stage with a hold
margin of 8 ps and the detoured-net repair at the ECO's target (192 ps, 20% under 240 ps), then the close
stage. The ECO stage ran at 14 threads.

B0's SDC files on close-h, in the ECO's session, before any change::

    slow setup worst slack      5.4 ps, tns        0.0 ps
    slow hold  worst slack     -2.9 ps, tns       -2.9 ps
    fast hold  worst slack     -3.8 ps, tns      -17.8 ps
    slew violations 92, worst 280.6 ps against 240.0 ps

close-h repairs A0's slew to 240 ps (20% under 300 ps) before its route, so 92 pins stand over 240 ps here,
against 473 on close-g. What the ECO did, on A0's extraction with the changed nets estimated:

- Slew repair at a 20% margin found 556 violations of the 192 ps target, inserted 585 buffers in 528 nets
  and resized 31 cells; then 129 nets still over 192 ps on the extraction were repaired on their own wire
  ratio, and 78 were left as they were.
- Hold repair at FF and SS found 429 endpoints under the 8 ps margin; the ECO added 438 hold buffers (by
  name; the resizer's summary line reports 101 insertions).
- Setup did not fall below A0's (+5.4 ps), so no setup repair ran. 13 resized cells did not fit at their A0
  origin and got their A0 master back; after the second slew repair, 2 more nets were repaired on their own
  wire ratio.
- 1,184 of A0's 73,657 instances touched (1.61%): 1,166 added, 18 resized, none moved. Every signal wire was
  then removed and B0 was routed from the incremental global route's guides: 50,053, 16,712, 15,848, 2,095,
  734, 402, 222, 195, 123, 118, 91, 77, 40, 34, 34, 34, 3, 3, 3, 1, 1, 0 markers in 22 passes, 2 h 17 min,
  peak 33.6 GB. From the tenth pass on, every marker lay in one spot of the central zone (x 140 to 190 um,
  y 29 to 37 um, M2 to M5 against the supply rails), which the router cleared one thread at a time.

The close stage then read the route's own extraction: setup +8.7 ps at SS, hold +9.4 ps at SS and +0.1 ps at
FF, 3 data pins over 240 ps (worst 251.0 ps). Five hold swaps (data-path side loads and cells in SLVT) took
FF hold to +0.6 ps; the worst endpoint, a data input of the bank-1 way-0 pattern macro (``wd_in[4]``), had
no further swap that helped. Two slew swaps (the drivers ``_072280_`` and ``_098354_`` in SLVT) took the last
pins under 240 ps (worst 232.0 ps).

=====================================  ======================  ======================  ======================
figure                                 close-h with B0's SDC   after the ECO           after the route and
                                                               (estimate)              the close stage
=====================================  ======================  ======================  ======================
setup at SS                            +5.4 ps                 +5.4 ps                 +8.7 ps
hold at SS / FF                        -2.9 ps / -3.8 ps       +15.3 ps / +8.0 ps      +9.4 ps / +0.6 ps
data slew over 240 ps                  92 pins, 280.6 ps       0, worst 225.4 ps       0, worst 232.0 ps
instances touched                      --                      1,184 (1.61%)           1,191 (1.62%)
hold buffers                           1,919                   2,357                   2,357
=====================================  ======================  ======================  ======================

The touched list with each instance's change is ``runs/eco-b0-touched.txt`` (generated by
``flow/b0_touched.py``), and the close stage's swaps are ``runs/eco-b0-close-swaps.txt`` (generated by
``flow/close.tcl``); both come from ``make eco_b0``. The layout picture is ``runs/eco-b0-h.png``.

The whole sign-off run of B0 (signoff-i, with ``--record``; ``runs/signoff-i.rst``) gives SIGNOFF PASS:
29 checks passed, the frozen table with 0 changes against close-h among them. Setup +8.7, +150.0 and
+199.3 ps at SS, TT and FF; hold +8.7, +5.7 and +0.6 ps at the 10 ps uncertainty, the worst at FF on the
bank-1 way-0 pattern macro's ``wd_in[4]`` as in the close stage; data slew at most 232.0 ps at SS against
240 ps; register clock-pin slew at most 35.6 ps at TT; routing, the DRC deck and LVS clean; 85.32 mW at TT.
``make own_checks_b0`` passes: 1,191 of 73,657 instances touched (1.62%, limit 3%), 1,166 added and 25
resized, equal to the touched list; hold buffers 2,357 (1,919 from A0, 438 from the ECO), 1.68% of
standard-cell area (limit 10%).

B0 on close-g (eco-b0-g)
------------------------

This B0 was built on close-g, the A0 before the post-route stage's 20% slew margin, and is kept for
comparison; its databases were replaced by eco-b0-h.

``make eco_b0 BUILD=build/flow_g`` built B0 on close-g's final database (A0, signoff-f) into
``build/flow_g_b0``: the ECO stage of 91712c0 (``flow/eco_b0.tcl``, hold margin 5 ps), then the close stage
(extraction, threshold swaps, fill) of 19d57a5 with the merge of the touched list of b3f88de. The ECO stage
ran at 14 threads. ``make eco_b0_gds`` and the B0 final report followed.

B0's SDC files (hold uncertainty 10 ps, data slew 240 ps) on close-g, in the ECO's session, before any change::

    slow setup worst slack      5.2 ps, tns        0.0 ps
    slow hold  worst slack      1.2 ps, tns        0.0 ps
    fast hold  worst slack     -4.0 ps, tns      -31.9 ps
    slew violations 473, worst 306.9 ps against 240.0 ps

What the ECO did, on A0's extraction with the changed nets estimated:

- Slew repair at a 20% margin found 642 violations, inserted 673 buffers in 611 nets and resized 55 cells;
  three detoured nets (among them ``_005401_``, A0's last slew miss, at 2.30 times its wire RC) were
  repaired again on their own wire ratio.
- Hold repair at FF and SS found 179 endpoints under the 5 ps margin and inserted 163 hold buffers.
- Setup ended better than A0's (+9.8 against +5.2 ps), so no setup repair ran. 13 resized cells did not fit at
  their A0 origin and got their A0 master back; the second slew repair found 16 violations and mended them.
- 882 of A0's 73,526 instances touched (1.20%): 840 added, 42 resized, none moved. Then every signal wire was
  removed and B0 was routed from the incremental global route's guides: 49,517, 16,588, 16,018, 1,900, 571,
  196, 84, 30, 9, 9, 3, 3, 0 markers in 13 passes, 1 h 40 min, peak 33.1 GB.

The close stage then read the route's own extraction. The route had moved one endpoint's hold at FF from
the ECO's +5.0 ps to -0.35 ps: ``u_pattern_table.entry_pattern[216]`` into the bank-1 way-0 pattern macro's
``wd_in[24]``, whose capture clock is the frozen SRAM chain on ``clkbuf_leaf_30_core_clk`` and whose data path
(a scan flop, ``OA222x2``, ``OAI21x1``, a hold buffer and a repair buffer) is LVT throughout. With the clock
tree and the registers frozen, the only swaps left were the other loads of the path's nets: three of them in
SLVT took the endpoint to -0.011 ps, and the fourth load is the scan flop ``entry_pattern[218]``, whose master
B0 keeps. One more swap took a slew pin from 235.7 to 205.7 ps.

=====================================  ======================  ======================  ======================
figure                                 close-g with B0's SDC   after the ECO           B0 (signoff-g)
                                                               (estimate)
=====================================  ======================  ======================  ======================
setup at SS / TT / FF                  +5.2 ps / -- / --       +9.8 ps / -- / --       +9.5 / +144.7 /
                                                                                       +193.9 ps
hold at SS / TT / FF                   +1.2 ps / -- / -4.0 ps  +11.3 ps / -- / +5.0    +8.8 / +5.5 / -0.011
                                                                                       ps (1 endpoint)
data slew over 240 ps                  473 pins, 306.9 ps      0, worst 231.3 ps       0, worst 234.3 ps (FF)
instances touched                      --                      882 (1.20%)             886 (1.21%), own check
hold buffers, share of cell area       1,913, 1.39%            2,076                   2,076, 1.49%, own check
=====================================  ======================  ======================  ======================

The hold figures at TT and SS in the last column are sign-off's worst of both modes (a scan input into a
queue entry's SI pin). The touched list with each instance's change is ``runs/eco-b0-touched.txt``, written by
``flow/b0_touched.py`` from the ECO stage's list and the close stage's swaps (``runs/eco-b0-close-swaps.txt``);
both are generated files of ``make eco_b0``.

signoff-g: whole sign-off run of B0
-----------------------------------

``signoff run signoff/veery_pf_b0.toml -D flow=flow_g -D b0=flow_g_b0 --record --out build/signoff/b0_g``,
20 min 26 s. Verdict SIGNOFF FAIL: 28 checks passed, record not applicable (its 18 figures were written to
``runs/signoff.csv``), and slack failed on hold at FF in both modes, -0.011 ps on 1 of 19,225 endpoints. The
frozen table (ports, pins, pin order, outline, clock tree, logic, placement against close-g) passed with 0
changes. Electrical passed at 240 ps: 0 pins over, worst data slew 232.9 ps at SS and 234.3 ps at FF. Clocks passed: register
clock pins at most 35.9 ps at TT, core_clk port skew 26.5 ps at SS. Routing, the DRC deck and LVS passed
(0 markers, 0 shorts, 0 opens); IR drop 2.17% VDD and 1.96% VSS; 85.25 mW at TT.

``make own_checks_b0`` on it (with signoff-g's SPEF): instances touched 886 of 73,526 (1.21%, limit 3%): 840
added, 46 resized, none moved or removed, equal to the touched list; hold buffers 2,076 (1,913 from A0, 163
from the ECO), 151.3 of 10,176.3 um2 of standard cells (1.49%, limit 10%); the other checks as listed in the
README.

First trial: on route-d
-----------------------

This is a trial on an A0 that is not clean. It runs the B0 ECO script on route-d's final database, which
holds 26,857 router markers and misses setup by 302.5 ps at SS, with the parasitics that signoff-b extracted
from it. It shows what the ECO changes and how it counts, not B0's sign-off figures. The command was the
recipe of ``make eco_b0 BUILD=build/flow4`` at four threads, with detailed route left out::

    BUILD=build/flow4_b0 A0_BUILD=build/flow4 SDC_DIR=build/flow4_b0/sdc NUM_THREADS=4 SKIP_DETAILED_ROUTE=1 \
        openroad -no_init -no_splash -exit flow/eco_b0.tcl

Detailed route was left out of this run, because on route-d it would start from the old markers and
because it does not fit the 16 GB that a trial may take. A separate session routed the ECO's saved database
(2,208 nets without wires) with ``ROUTE_END_ITER=0`` at four threads. Track assignment took every net's
guides (411,344 vertical and 306,900 horizontal pieces), not only the changed ones, and the first pass
reached 12.7 GB after 10% of its tiles in 6 min 17 s and was stopped at 15 GB. The changed nets therefore
have guides and no wires, so nothing was extracted after the ECO. The figures after it are the ECO's own timing: route-d's SPEF on every unchanged net
and Steiner estimates on the nets that the repairs changed, taken after legalization moved the new cells by up
to 14 um.

Before the ECO
~~~~~~~~~~~~~~

B0's SDC files (hold uncertainty 10 ps, data slew 240 ps) on route-d, in the ECO's own session::

    slow setup worst slack   -302.5 ps, tns  -240513.6 ps
    slow hold  worst slack     -1.1 ps, tns       -2.2 ps
    fast hold  worst slack     -9.2 ps, tns     -248.6 ps
    slew violations 1336, worst 496.3 ps against 240.0 ps

The worst hold path runs from ``fb_data[13]`` into ``fb_clear_line[13]``. Scan inputs are among the hold
endpoints in the functional mode (``u_stride_table.read_index[4]`` at SI, -8.1 ps), because the scan flops'
SI arcs carry no SE condition. A separate session with B0's shift SDC gave the same -9.2 ps at FF.

What the ECO did
~~~~~~~~~~~~~~~~

- Slew repair at a 20% margin (192 ps) buffered 908 nets with 1,012 buffers and resized 67 cells. At a 5%
  margin, an earlier run of the same trial left 77 pins over 240 ps (worst 358.1 ps at ``_073528_/C2``)
  with their slew unchanged, because the resizer judged those nets on Steiner estimates, which are shorter
  than route-d's wires.
- Hold repair at FF and SS found 131 endpoints under the 2 ps margin (worst -16.2 ps) and inserted 132
  buffers. Hold repair refuses a buffer that would break setup.
- The worst setup slack at SS improved, so no setup repair ran.
- 17 resized cells did not fit at their A0 origin and got their A0 master back. A second slew repair found
  51 violations and changed nothing.
- Legalization placed the 1,144 new cells with every A0 cell locked.

=================================  ======================  ======================
figure                             route-d with B0's SDC   after the ECO
=================================  ======================  ======================
setup at SS, worst / TNS           -302.5 ps / -240.5 ns   -252.3 ps / -190.3 ns
hold at FF, worst / TNS            -9.2 ps / -248.6 ps     +2.0 ps / 0
hold at SS, worst / TNS            -1.1 ps / -2.2 ps       +11.7 ps / 0
data slew over 240 ps              1,336 pins, 496.3 ps    36 pins, 270.9 ps
hold buffers (A0's and ECO's)      2,848                   2,980
standard-cell area with taps       10,355.1 um2            10,567.2 um2
=================================  ======================  ======================

The ECO's count and the project's own checks on the trial databases:

- touched: 1,194 of 77,204 instances (1.55%, limit 3%), 1,144 added, 50 resized, none moved or removed.
  ``scripts/eco_touched.py`` read the same from the two DEFs, and the list agreed with the ECO's own.
- hold buffers: 217.2 of 10,412.7 um2 of standard cells (2.09%, limit under 10%), 2,848 of them from A0
  (2.04% on A0 alone) and 132 from the ECO (9.6 um2).
- ``signoff run signoff/veery_pf_b0.toml -D flow=flow4 -D b0=flow4_b0 --only frozen``: PASS, 7 of 7 items
  (ports, pins, pin order, outline, clock tree, logic, placement), cells_added 1,144, cells_resized 50,
  cells_moved 0, cells_removed 0.
- ``scripts/scan_shift_sim.py build/flow4_b0/final.v --chains build/flow4/scan_chains.json``: PASS, every
  bit of all 20 chains, so the hold buffers in scan paths shift as A0 does.
- ``signoff run signoff/veery_pf_b0.toml -D flow=flow4 -D b0=flow4_b0 --early build/flow4_b0/final.odb``:
  sdc (23 of 23, the B0 uncertainty entry included), constrained and exceptions pass in both modes with
  B0's SDC files.

This trial's list of touched instances, as the ECO wrote it, is ``runs/eco-b0-trial-touched.txt``. The whole
run took 6 min 47 s and at most 4.9 GB.

Steps at four threads
~~~~~~~~~~~~~~~~~~~~~

==========================================  ========
step                                        time
==========================================  ========
reading A0's database and both SPEFs        107 s
timing before the ECO                       72 s
slew repair                                 44 s
hold repair                                 38 s
undoing resizes, second slew repair         39 s
legalization and incremental global route   12 s
timing after the ECO                        68 s
fill and writing                            21 s
==========================================  ========

Not done or not met
~~~~~~~~~~~~~~~~~~~

- No detailed route, so no extraction, and the sign-off checks of slack, electrical, routing, DRC, LVS,
  power and clock slew were not run on B0. The after-ECO figures are estimates. Whether the router keeps
  the unchanged wires through a whole pass, and how long the pass takes, is not known on this block.
- 36 pins stay over 240 ps (worst 270.9 ps). The undone resizes and the Steiner view of the resizer leave
  them. A repair on B0's own extracted parasitics, after its route, is the next step.
- Setup is not met at SS. The miss is route-d's own (-302.5 ps before, -252.3 ps after).
- The shift mode was checked only through the functional session's SI endpoints and the one shift session
  before the ECO, not by sign-off's shift run after it.

Second trial: on route-f after its post-route repair, before its route
----------------------------------------------------------------------

The ECO script (commit "B0 ECO routes from the guides as the post-route stage does") ran on a scratch
database that holds route-f with the post-route stage's repair but without its route
(``SKIP_DETAILED_ROUTE=1``; postroute-f), with route-f's SPEF, one thread, and detailed route left out
again. The changed nets' parasitics are estimates, and the 111 nets that the post-route repair changed carry
route-f's SPEF values for their old shape, so the figures show the ECO's mechanics, not B0's::

    BUILD=build/pr_test_b0 A0_BUILD=build/pr_test SDC_DIR=build/pr_test_b0/sdc SKIP_DETAILED_ROUTE=1 \
        NUM_THREADS=1 openroad -no_init -no_splash -exit flow/eco_b0.tcl

=================================  ======================  ======================
figure, ECO's own estimate         before the ECO          after the ECO
=================================  ======================  ======================
setup at SS, worst / TNS           -17.4 ps / -17.4 ps     +26.6 ps / 0
hold at SS / FF, worst             -3.1 ps / -5.5 ps       +8.3 ps / +2.1 ps
data slew over 240 ps              539 pins, 320.0 ps      43 pins, 320.0 ps
instances touched                  --                      796 of 73,093 (1.09%): 749 added, 47 resized
=================================  ======================  ======================

Slew repair found 647 violations at its 20% margin and inserted 701 buffers in 613 nets; hold repair found
52 endpoints and inserted 48 buffers; 12 resizes did not fit in place and were undone. The worst slew pin,
``_105234_/A1`` at 320.0 ps, is on the net of ``cand0_data[35]`` (an ``SDFHx4`` with a fan-out of 8), and it
kept its slew through both slew repairs; why the resizer leaves that net is not yet known. B0 was not built
on a routed A0 in this session: the post-route stage's route from the guides took the machine.

Third trial: on postroute-f, with the repair of detoured nets
-------------------------------------------------------------

The ECO script of commit 7ec4ffc ran on make's final database of postroute-f and its extracted SPEF, at four
threads, with detailed route left out (``SKIP_DETAILED_ROUTE=1``), into a scratch build folder. The trial before
it, with the script of 226867c plus the constraint read after the SPEF, ended with 43 pins over 240 ps on
five nets (worst 377.7 ps at ``_115028_/A2``). On each of them the resizer saw the violation on the SPEF but
judged its buffering on a Steiner tree that carried 1.6 to 2.5 times less wire capacitance than the route,
so it inserted nothing (``rsz::repair_net_cmd`` debug output: tree load slew 55.0 ps against 377.7 ps
extracted at ``load_slew15922/Y``). The script now repairs each net left over the limit once more on a wire
model scaled by its own extracted-to-estimated ratio (``repair_detoured_nets``).

=================================  ======================  ======================  ======================
figure, ECO's own estimate         before the ECO          after, 226867c          after, 7ec4ffc
=================================  ======================  ======================  ======================
setup at SS, worst                 -81.8 ps                +8.8 ps                 +8.8 ps
hold at SS / FF, worst             -8.7 / -18.8 ps         +10.1 / +2.1 ps         +10.1 / +2.1 ps
data slew over 240 ps              545 pins, 411.0 ps      43 pins, 377.7 ps       0 pins, worst 237.3 ps
instances touched                  --                      881 (1.21%)             887 of 73,093 (1.21%)
hold buffers (A0 and ECO)          1,682                   1,827                   1,827
=================================  ======================  ======================  ======================

The five nets took six buffers at 1.94 to 2.49 times the kit's wire RC. The repair uses two resizer commands
that OpenROAD does not document (``rsz::repair_net_cmd``, ``est::estimate_parasitic_net``). Nineteen nets
between the 192 ps target and 240 ps keep the same cause and are left. No route was run, so whether the new
buffers hold after the route from the guides is not known.

Fourth trial: on postroute-g
----------------------------

The same script (7ec4ffc) on make's final database of postroute-g and its extracted SPEF, four threads,
detailed route left out, into ``build/b0_g_trial``. Figures on the ECO's own estimate; the hold-buffer share
is ``scripts/hold_buffer_share.py`` on the trial's DEF against postroute-g's:

=================================  ======================  ======================
figure, ECO's own estimate         before the ECO          after the ECO
=================================  ======================  ======================
setup at SS, worst / TNS           -42.0 / -43.6 ps        +0.8 ps / 0
hold at SS / FF, worst             +1.2 / -5.5 ps          +11.3 / +2.1 ps
data slew over 240 ps              478 pins, 319.8 ps      0 pins, worst 231.3 ps
instances touched                  --                      797 of 73,526 (1.08%): 755 added, 42 resized
hold buffers (A0 and ECO)          1,913                   1,991, 1.43% of 10,170.0 um2
=================================  ======================  ======================

Two nets were repaired on their own wire ratio (1.96 and 1.54 times the kit's RC), and 13 resizes that did
not fit in place were undone. The trial was not routed: B0's route from the guides takes as long as A0's
(1 h 20 min here), and it did not fit in the session after postroute-g and signoff-e.
