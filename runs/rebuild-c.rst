rebuild-c: make signoff of a7f0169 from an empty build folder
=============================================================

The run
-------

``make signoff`` ran on a clean clone of commit a7f0169, with an empty build folder (a link to an empty folder
outside the checkout), an empty HOME, the locked limits beside the checkout (``rsync -rl --exclude pending``)
and the Makefile's thread counts: 14 for placement, the clock tree, hold repair, the global-route stage, the
detailed route, the post-route stage and the B0 ECO, 4 for the rest. It started at 17:01:32 UTC. Other jobs
shared the machine at its start: from 17:01 to 17:24 the ``make signoff`` recipe of signoff-n on another clone
(two sign-off runs and B0's close, during synthesis and placement, which then took 14 min 55 s), and from
17:25 to 17:36 a run of ``.ci/run`` on a third clone (during hold repair and the global route); from 19:17 to
19:20, beside the ECO's repair, ``make views_a0`` on the same build folder, which built A0's GDS (10 s) and its
views. Nothing else ran beside it. The run names are route-l (synthesis to the detailed route), postroute-n and
close-n (A0), eco-b0-p (B0) and signoff-o (the sign-off runs).

A0 was built and routed, and B0's ECO routed clean, by 20:08:10, 3 h 6 min 38 s after the start. Then, in the
recipe's two branches, A0's branch made A0's GDS (already built) while B0's branch made B0's close, and both
makes checked the same stamps at once: B0's stopped with ``rm: cannot remove
'build/flow/synth.inputs.new': No such file or directory`` (``make[1]: *** [Makefile:43:
build/flow/synth.inputs] Error 1``), since the other make had moved that file, so B0's close, GDS, report and
sign-off run did not start. A0's branch went on: its sign-off run gave SIGNOFF PASS (12 min 7 s, 9.0 GB) and
its own scripts passed (2 min 13 s). The run was stopped at 20:21, since B0's verdict could only fail.

70bca8d mends the recipe (A0's GDS built before the branches, so only one make checks the flow's stamps at a
time, and each stamp's new hash written to a file of its own; two makes checking the same stamps at once
failed 26 times in 15 tries with the old stamp, never with the new). ``make signoff`` of 70bca8d then ran on
the same build folder from 20:22:46, with an empty HOME: every stamp matched, so it built nothing before the
recipe, which ran both sign-off runs, B0's close, GDS and report and both levels' own scripts. It ended at 20:46:11, after 23 min 25 s, with both verdicts PASS and every own script passing
(exit 0). Both sign-off runs of that make are signoff-o.

Each stage's wall time and peak memory, as GNU time wrote them to ``logs/stage_times.txt`` in each build folder
(kB read as 1,000 bytes), for the first make up to B0's route and for the second make after it:

===============================  ================  ============  =============================================
stage                            wall time         peak memory   beside it
===============================  ================  ============  =============================================
synthesis                        48 s              0.4 GB        signoff-n's recipe
floorplan, pdn, scan             1 min 16 s        1.1 GB        signoff-n's recipe
place                            14 min 55 s       1.5 GB        signoff-n's recipe
cts                              4 min 44 s        2.2 GB        --
stitch                           3 s               0.4 GB        --
hold, shift_hold                 3 min 3 s         1.8 GB        ``.ci/run``
grt, congestion bands            10 min 27 s       3.4 GB        ``.ci/run``
route (detailed)                 1 h 6 min 23 s    31.4 GB       --
postroute                        29 min 6 s        36.2 GB       --
A0 extraction, close             2 min 40 s        3.9 GB        --
A0 report_final                  2 min 3 s         3.2 GB        --
B0 ECO                           51 min 13 s       37.0 GB       ``make views_a0`` (A0 GDS 10 s, 0.8 GB)
first make, A0 sign-off run      12 min 7 s        9.0 GB        B0's branch, stopped at once
first make, A0 own scripts       2 min 13 s        2.0 GB        --
second make, B0 extraction,      3 min 23 s        3.9 GB        A0's sign-off run
close
second make, B0 gds              15 s              0.8 GB        A0's sign-off run
second make, B0 report_final     3 min 39 s        3.2 GB        both sign-off runs
second make, B0 sign-off run     17 min 14 s       12.0 GB       A0's sign-off run and own scripts, B0's
                                                                 report, ``.ci/run``
second make, A0 sign-off run     17 min 26 s       8.8 GB        B0's branch, ``.ci/run``
second make, A0 own scripts      2 min 9 s         2.0 GB        B0's sign-off run
second make, B0 own scripts      2 min 19 s        2.0 GB        --
===============================  ================  ============  =============================================

Up to the end of B0's ECO the stages ran one after another, and nothing ran beside the detailed route, the
post-route stage or the ECO but ``make views_a0`` for 3 min. The largest stage, the B0 ECO, peaked at 37.0 GB.
One make from an empty build folder of 70bca8d would take the first make's 3 h 6 min 38 s to the end of B0's
route and then the second make's recipe, about 3 h 30 min (3 h 6 min 38 s and 23 min 25 s) in all on this day's machine: within the 5 h. That single
make has not been run; release 1.1 is therefore not made by rebuild-c.

What the rebuild repeats
------------------------

route-l repeats route-k's and route-i's passes and markers (46,167 markers on the first of 9 passes, 0 on the
last), on a global route whose database and guides are the same at 14 threads as rebuild-b's at 4
(``runs/threads-a.rst``). postroute-n makes postroute-m's repair (205 cells added, 85 resized, 691 nets changed,
10 of them clock nets, 1,736 routed clock nets kept) and its 19 passes, two cut short by DRT-1231::

    11259, 2313, 2313 (cut short), 1313, 1026, 926, 728, 772, 772 (cut short), 763,
    77, 25, 22, 22, 7, 7, 7, 7, 7

ending with the 7 markers between obstruction ends and clock wires and none on a routed net. close-n makes
close-m's 14 setup and 11 hold swaps (setup +6.9 ps, hold +1.3 ps on the flow's extraction), and its
``final.def``, ``final.v`` and ``reports/final_summary.txt`` are close-m's byte for byte (``cmp``), so A0 is
the database that signoff-m and signoff-n judged.

eco-b0-p makes eco-b0-o's ECO again (1,043 instances touched, 1,929 nets routed, 1,746 routed clock nets kept)
with eco-b0-o's 30 passes and markers, ending with the 7 markers between obstruction ends and clock wires and
none on a routed net, in 51 min 13 s at 37.0 GB (eco-b0-o: 56 min 42 s, with other jobs beside its first half
hour). Its close stage makes eco-b0-o's 3 slew swaps, and B0's ``final.def``, ``final.v`` and
``reports/final_summary.txt`` are eco-b0-o's byte for byte (``cmp``; the GDS files differ in their header's
date).

Verdicts
--------

signoff-o's verdicts and figures, with the own scripts of the second make:

=================  =========================================================================================
level              outcome
=================  =========================================================================================
``veery_pf``       SIGNOFF PASS, 29 checks passed (first make: 12 min 7 s; second make: 17 min 26 s, with the same
                   verdict lines and items); every own script passes
``veery_pf_b0``    SIGNOFF PASS, 30 checks passed, frozen and record among them; every own script passes
make               second make exits 0: both verdicts PASS and every own script passes
=================  =========================================================================================

Since both levels' databases are those of signoff-n, signoff-o's verdict lines and the items of its slack,
electrical and clocks checks are signoff-n's, apart from the seconds and the order in which the checks ended
(compared after sorting, ``runs/signoff-o-a0-excerpts.txt`` and ``runs/signoff-o-b0-excerpts.txt``); the
figures of both levels are those of ``runs/eco-b0-o.rst``'s table. The hand-off views of A0 were built on this
build folder (``make views_a0``: every timing model read back against the 397 ports); B0's were not built.

The layout pictures are written by ``flow/layout_picture.py`` in each level's GDS stage: A0's is
``runs/close-k.png`` byte for byte (``cmp``), and B0's is committed as ``runs/eco-b0-p.png``.

Release bars
------------

``signoff run ... --release`` of each level, in the clone of 70bca8d where the lock is compared, on rebuild-c's
build folder, side by side with their own output folders, from 20:47 to 21:05 UTC:

=================  =========================================================================================
level              outcome
=================  =========================================================================================
``veery_pf``       SIGNOFF PASS under the release bars, 17 min 34 s, at most 8.8 GB: 29 checks passed; frozen,
                   antenna, rebuilt, levels and faults not applicable
``veery_pf_b0``    SIGNOFF PASS under the release bars, 17 min 50 s, at most 12.4 GB: 30 checks passed, frozen
                   and record among them; antenna, rebuilt, levels and faults not applicable
=================  =========================================================================================

They show that nothing is open on these databases under the release bars; they are not release runs, since
rebuild-c is not one make from an empty build folder.
