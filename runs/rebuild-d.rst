rebuild-d: make signoff of release 1.1 from an empty build folder
=================================================================

The RTL of 3b1fb11 changes both levels: the stride table's repeat and range checks are exact at the ends of
the 46-bit line space, and the throttle clamps a stepped degree to the maximum and then to the minimum, so that
the minimum wins when it is set above the maximum (bench run ``+test=wrap_clamp`` since 374c286). The change is
carried into both levels by a new run rather than a functional ECO: an ECO on release 1.0's routed databases
would change logic behind the stride macros' read data on a database with a few ps of setup margin, outside
the synthesis, equivalence and scan steps that the flow runs, and B0 would then need its own ECO of the same
logic on top of its hold and transition ECO. A new run lays out A0 by every stage and B0 by the same scripted
hold and transition ECO on the new A0.

The stride compare on the cycle-2 path behind the stride macros' read data gained two two-input gates on bit
45 only. On the first attempt's placed database (ideal clocks, placement parasitics, SS) the stride table's
write register endpoints kept their margin: ``write_entry`` +96.6 ps at worst and ``write_repeat`` +198.8 ps,
with the block's worst setup slack +28.6 ps (``make report_place`` on a copy of the build folder).

First attempt: route-m, 374c286, stopped in the global route
------------------------------------------------------------

``make signoff`` of 374c286 started at 05:04:19 UTC on a clean clone with an empty build folder (a link to an
empty folder outside the checkout), an empty HOME and the locked limits beside it. Synthesis to hold repair
ran (synthesis 55 s and floorplan, grid and scan 1 min 21 s, with ``make function`` beside them; place 10 min
11 s; clock tree 5 min 45 s, hold repair 3 min 52 s). The global-route stage then stopped at 05:55:17 with::

    grt: overflow 16
    Error: grt.tcl, 27 global route left 16 overflow; see grt_congestion.rpt and grt_congested.odb

Its first route took 27 min 4 s: after each round of 15 congestion iterations the router took the non-default
rule off one more clock net (six rounds, ``GRT-0273``) and started its iterations again, and it ended at 16
overflow (M2 3, M4 9, M6 4). Every overflowed edge of ``grt_congestion.rpt`` lies in one gcell column,
x = 164.16 to 164.73 um, from y = 17 to 44 um, with one track over on each. That column holds the M5 VSS strap
at x = 164.4 um, whose via stack down to the M2 rails takes M4 tracks at every row (M3 and M4 pads every
0.54 um), in the strip under the macro row where the horizontal wires from the bank-0 zone into the central
zone cross. Routes of the same hold database in a process of their own, with the router's per-iteration
overflow printed (``set_debug_level GRT congestionIterations 1``):

======================================  ========================================================================
layer adjustments                       overflow
======================================  ========================================================================
M2 0.35, M3 0.25, M4 to M7 0.15 (flow)  4,962 before the iterations; 760, 335, 187, 125, 123, 108, 73, 136, 60,
                                        32, 27, 18, 17 after iterations 2 to 14; with 50 iterations a round it
                                        stayed between 13 and 17 from iteration 14 to 22
M4 and M6 at 0.10                       129 after iteration 2, 11 after 8, 1 after 11, 0 after 13
M2 at 0.30, M4 and M6 at 0.10           118 after iteration 2, 2 after 8, 0 after 12
======================================  ========================================================================

More iterations did not help, since the overflow sits on a capacity dip that the layer adjustment counts again
on top of the strap's own blockage. 0263304 sets M4 and M6 to 0.10 and keeps M2 at 0.35 for pin access.

Second attempt: route-n, 0263304
--------------------------------

``make signoff`` of 0263304 started at 06:24:36 UTC, on a new clean clone, an empty build folder, an empty
HOME and the locked limits beside it, with the Makefile's thread counts (14 for placement, the clock tree, hold
repair, the global-route stage, the detailed route, the post-route stage and the B0 ECO, 4 for the rest).
``.ci/run`` of the same commit ran beside it from 06:24:45 (during synthesis and placement).

Its stages, with wall time and peak memory from ``logs/stage_times.txt`` (GNU time, kB read as 1,000 bytes):

=================================  ==============  ============  ===========================================
stage                              wall time       peak memory   beside it
=================================  ==============  ============  ===========================================
synthesis                          57 s            0.4 GB        ``.ci/run``
floorplan, pdn, scan               1 min 6 s       1.1 GB        ``.ci/run``
place                              11 min 36 s     1.5 GB        ``.ci/run``
cts                                6 min 16 s      2.2 GB        ``.ci/run`` (to 06:39)
stitch                             4 s             0.4 GB        --
hold, shift_hold                   4 min 18 s      1.9 GB        --
grt, congestion bands              13 min 8 s      3.5 GB        --
=================================  ==============  ============  ===========================================

Every database up to ``hold.odb`` is the first attempt's byte for byte (``md5sum``), since the change is read
only by the global-route stage. The first global route left no overflow after 13 iterations, as the trial had,
with no clock net's rule taken off; the stage ended with setup +20.8 ps and hold +17.2 ps at SS, hold +6.7 ps
at FF on the global-route parasitics, and the densest band at 0.62 of M2's nominal tracks (limit 0.75).
``.ci/run`` of 0263304 passed beside it, in 14 min 42 s.

The detailed route started at 07:02 with 14 threads and at most 30.5 GB. Its passes were far slower than
route-l's on the earlier netlist (all 9 passes in 66 min, 46,167 markers after the first):

======  ===========  ========================================================================
pass    wall time    markers after it
======  ===========  ========================================================================
0       22 min 0 s   45,503
1       36 min 45 s  15,299
2       30 min 58 s  15,070 (M2 end-of-line keep-out 4,408, M3 metal spacing 1,271, M2 shorts 982)
3       16 min 26 s  1,273
4       4 min 32 s   206
5       1 min 55 s   43
6 to 9  13 min 1 s   27, 21, 21, 0
======  ===========  ========================================================================

The route ended clean after 10 passes (route-l: 9) at 09:16, in 2 h 9 min 25 s (GNU time) and at most
31.3 GB: about twice route-l's 66 minutes.

The post-route stage (postroute-o) then stopped the make at 09:22:20 with signal 6, after 10 min 54 s at
33.1 GB at most. On the route's extraction it found setup -62.4 ps and hold -5.8 ps at SS and 33 slew
violations (route-l's database: -26.8 ps before its repair), repaired them (18 cells resized, 137 buffers for
slew, then the detoured nets one by one), and began its incremental route. The first pass was cut short by
the router, as the stage allows::

    [ERROR DRT-1231] Pin u_pattern_table.bank_pattern_q\[6\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_issue_queue.filter_line\[1247\]$_DFFE_PP_/SE does not have access point
    postroute: pass 0 (incremental, cut short by DRT-1231), no count yet

and the next pass aborted inside the router, on a bounds assertion of ``std::vector::operator[]`` in
``drt::FlexDR::initDR_mergeBoundaryPin`` (called from ``createWorker``, ``optimizationFlow``,
``searchRepair``)::

    make: *** [Makefile:120: build/flow/postroute.odb] Error 134

Both pins are scan-enable pins of flops that the repair did not touch, like the flop of the DRT-1231 stops
in ``runs/eco-b0-o.rst``. So the flow of main cannot finish this layout as it stands: the router's failure
after a pass cut short by DRT-1231, which earlier layouts survived, is now a crash, and its cause (the scan
enable pins' access after the repair) is not found. The build folder holds every stage up to the detailed
route (its ``route.odb`` can be read by the post-route script directly; the comment of ``flow/settings.tcl`` was
reworded after this run, so make's stamps no longer match it); A0's close and B0's ECO did not run.

Reading
-------

The placement is the same at either setting, so the slower first passes come from the global route: with
0.10 held back on M4 and M6 everywhere, the guides put more wire on those layers across the whole block (the
calibration of 0.15 came from route-f, whose route at 0.10 above M2 took 22 passes and 2 h 20 min;
``flow/settings.tcl``). Here the route still ended clean, in 10 passes and twice route-l's time. With the other
stages at rebuild-c's times, a make from empty of 0263304 that got past the post-route stage would take
about 4 h 40 min (25 min to hold repair, 13 min global route, 2 h 9 min detailed route, about 30 min
post-route, 6 min A0's close, report and GDS, about 50 min B0's ECO and 25 min of sign-off), against the
plan's 5 h. The flow keeps 0.10.

A trial route of the hold database at 0.15 with the 258 vias of the M5 VSS strap at x = 164.4 um below the
macro row taken out (a probe, not a grid to build) left 5 overflow after 13 iterations, against 18 with them,
and 9 after the next round: the strap's via stack is part of the dip, not all of it. Relieving the
congestion where the bank-0 zone meets the central zone, at placement or in the grid, would let the global
route clear it at 0.15 and take back route-l's detailed-route time; not tried in this record.
