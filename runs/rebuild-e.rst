rebuild-e: the post-route stage after a pass cut short by DRT-1231, and make signoff of 6e01ac0
===============================================================================================

rebuild-d's post-route stage (postroute-o, ``runs/rebuild-d.rst``) aborted inside the router on the pass
after one that DRT-1231 cut short at two scan-enable pins. 6e01ac0 changes the incremental route's rule for
such a pass: the router's session is not used again. The pass's log is captured (the logger's tee), the pins
it names give the nets whose wires are removed, the database is written as ``STAGE_retry.odb`` and the stage's
process ends with status 3; make then routes that database in a process of its own (``flow/route_retry.tcl``),
at most four times, for the post-route stage and B0's ECO alike (PIN ACCESS STOPS in ``flow/reroute.tcl``).
2381812 brings ``scripts/route_passes_check.tcl`` to the new rule; against the ``flow/reroute.tcl`` before
6e01ac0 it fails on its three cut cases.

Trial: postroute-p, route-n's database with 6e01ac0
---------------------------------------------------

``make postroute`` of 6e01ac0 on a copy of rebuild-d's build folder (route-n's ``route.odb`` and
``route.spef``; ``flow/settings.tcl`` as of 0263304, so that make's stamps matched every stage before the
post-route stage, which alone ran), 14 threads, from 14:52 UTC beside the start of rebuild-e.

The first process repeated postroute-o up to its route: setup -62.4 ps and hold -5.8 ps at SS with 33 slew
violations before repair; after it setup +0.5 ps, hold +7.2 ps at SS and +3.7 ps at FF (estimated for the
changed nets); 162 cells added and 21 resized, 384 nets changed. Its first pass was cut short at the same two
pins, and the stage ended as the new rule says::

    postroute: pass 0 (incremental) cut short by DRT-1231 at 2 pins: u_pattern_table.bank_pattern_q\[6\]$_DFF_P_/SE, u_issue_queue.filter_line\[1247\]$_DFFE_PP_/SE
    postroute: wires of net net14985 removed for the next route
    postroute: wires of net net15036 removed for the next route
    postroute: 2 nets to route again with the changed nets; postroute_retry.odb written, the stage ends with status 3

(7 min 43 s, 33.2 GB at most). The second process read ``postroute_retry.odb`` and routed its 386 nets
without wires with no cut::

    pass 0 to 9 (incremental): 9,860, 1,970, 1,578, 1,083, 869, 710, 748, 699, 713, 717 markers
    pass 10 to 12 (repair): 87, 41, 41 markers

It was stopped at 15:30, 31 min 30 s in, when rebuild-e's detailed route started, since the two would not fit
in the machine's memory together; its route had not ended. The trial shows that the stop and the second
process work on the database that crashed postroute-o, and that the second process's first pass reaches every
tile; how its route ends is rebuild-e's post-route stage to show.

make signoff of 6e01ac0 from an empty build folder
--------------------------------------------------

``make signoff`` of 6e01ac0 started at 14:52:40 UTC on a clean clone with an empty build folder (a link to an
empty folder outside the checkout), an empty HOME and the locked limits beside it, with the Makefile's thread
counts (14 for placement, the clock tree, hold repair, the global-route stage, the detailed route, the
post-route stage and the B0 ECO, 4 for the rest). postroute-p ran beside its first 38 minutes.

Its stages, with wall time and peak memory from ``logs/stage_times.txt`` (GNU time, kB read as 1,000 bytes):

=================================  ================  ============  ===========================================
stage                              wall time         peak memory   beside it
=================================  ================  ============  ===========================================
synthesis                          41 s              0.4 GB        postroute-p
floorplan, pdn, scan               1 min 1 s         1.1 GB        postroute-p
place                              11 min 46 s       1.5 GB        postroute-p
cts                                7 min 21 s        2.2 GB        postroute-p
stitch                             4 s               0.4 GB        postroute-p
hold, shift_hold                   4 min 24 s        1.9 GB        postroute-p
grt, congestion bands              12 min 17 s       3.5 GB        postroute-p (to 15:30)
route (route-o)                    1 h 47 min 51 s   31.4 GB       --
postroute, first process           8 min 55 s        33.3 GB       --
postroute, second process          29 min 4 s        37.5 GB       --
A0 extraction, close (close-o)     3 min 3 s         3.8 GB        --
A0 GDS, report_final               2 min 58 s        3.1 GB        --
B0 ECO, first process              24 min 4 s        36.9 GB       --
=================================  ================  ============  ===========================================

Synthesis gave 64,540 cells (release 1.0: 64,629). The global-route stage repeated route-n's: no overflow
after its first route, setup +20.8 ps and hold +17.2 ps at SS, hold +6.7 ps at FF, densest band 0.62 of M2's
nominal tracks (limit 0.75). The detailed route (route-o) repeated route-n's passes and markers (45,503,
15,299, 15,070, 1,273, 206, 43, 27, 21, 21, 0) and ended clean after 10 passes, 21 min 34 s faster than route-n on the same passes.

The post-route stage (postroute-q) repeated postroute-p: the first pass of its first process was cut short at
the same two scan-enable pins, the stage ended with status 3, and its second process routed the 386 nets in
18 passes, the first 13 as postroute-p's, then 19, 19, 19, 19, 19 markers::

    postroute: 19 DRC markers after 18 passes, 0 of them on nets that this stage routed

The 19 markers are 15 ``Lef58EolKeepOut`` and 4 ``Lef58SpacingEndOfLine`` between neighbour-track
obstructions and clock wires, or between two kept clock wires, all on nets that the stage did not route; the
stage allows them, since the obstructions are removed after the route and the kept wires are the detailed
route's (NEIGHBOUR TRACKS in ``flow/reroute.tcl``). The close stage (close-o) then made 17 setup swaps and
ended with setup +3.8 ps and hold +7.2 ps at SS, hold +3.4 ps at FF and no slew violation on the flow's own
extraction; A0 has 68,041 cells (taps and fill aside), 1,623 hold buffers and 1.0% SLVT, at 55.7% utilization.

B0's ECO (eco-b0-q) on close-o touched 1,043 of 73,282 instances (1.42%: 1,010 added, 33 resized) and changed
1,969 nets. Its route's third pass was cut short::

    eco_b0: pass 2 (incremental) cut short by DRT-1231 at 1 pins: u_ahb_regs.cfg_word\[38\]$_DFF_P_/D
    eco_b0: wires of net u_ahb_regs.spatial_init\[4\] removed for the next route
    eco_b0: 1 nets to route again with the changed nets; eco_b0_retry.odb written, the stage ends with status 3

and its second process routed the 2,006 nets again from 18:26.

The second process started at 18:26:21 and reported its first pass between 18:37 and 18:46; the first process
had run its route for about 19 min 30 s (passes 0 and 1 and the pass cut short). The passes went::

    pass 0 to 9 (incremental): 26,384, then 3,828, 2,635, 2,028, 1,747 at pass 5, ...
    pass 10 to 21 (repair): 593, 264, 145, 109, 104, 92, ..., 41, 40, 37, 37

(the passes left out are in the make's log, not kept). At 19:51 UTC, 4 h 59 min after the make's start and
1 h 25 min into the second process, in its pass 22, the kernel's out-of-memory killer ended that process
(35.2 GB resident; GNU time: signal 9 after 5,222 s), two minutes after signoff-p (below) had started beside
it. make stopped with status 137, so it ended neither B0's ECO nor its recipe, and judged neither level. eco-b0-o, B0's ECO on the RTL before
3b1fb11, took 30 passes to its 7 markers.

A0's sign-off run outside make: signoff-p
-----------------------------------------

While B0's ECO routed, a whole ``signoff run signoff/veery_pf.toml -D flow=flow`` of close-o ran in a clean
clone of ccee454 (the scripts of 6e01ac0; later commits change no file that a build step reads) whose build
folder is a link to rebuild-e's, from 19:49 UTC, with the lock compared. Its 9 GB and the route's 35 GB did
not fit in the machine's 47 GB together (see above), and the run went on alone:

    SIGNOFF PASS veery_pf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

in 20 min 56 s at most 9.0 GB (GNU time), with bench, coverage, mutants, equivalence, gate-level simulation,
LVS, DRC, routing, slack, clocks, IR drop and record among the checks passed. Its figures: setup +3.8 ps and
hold +2.8 ps at worst, power 85.07 mW at TT, 64,524 synthesized cells (its own synthesis), cell area 10,048
um2, wire length 844,710 um; port skew at SS 36.4 ps on ``core_clk`` (at most 58.8). The record check passed
against release 1.0's figures in ``runs/signoff.csv``, which stay as they are. Excerpts are in
``runs/signoff-p-a0-excerpts.txt``.

A0's own scripts (``make own_checks``), which make runs after A0's sign-off run, were not run on close-o.

Reading
-------

The rule for DRT-1231 works: both stops of rebuild-e ended their stage's process cleanly, and the second
process routed on with no cut, where postroute-o had aborted. Its cost is a route of every changed net from
its first pass again: 29 min for A0's post-route stage, and for B0's ECO over 1 h 25 min (22 passes, 37
markers at the last) before it was killed. With route-o's 1 h 48 min (0.10 held back on M4 and M6,
``runs/rebuild-d.rst``), a make from empty of the mended RTL no longer fits the plan's 5 h. The next steps are
a placement or grid that clears the congested column at 0.15, and a make on this build folder (its stamps
match every stage before B0's ECO) to finish B0 and judge both levels by ``make signoff``.

B0's ECO was finished and both levels judged by a later ``make signoff`` on this build folder
(``runs/eco-b0-r.rst``).
