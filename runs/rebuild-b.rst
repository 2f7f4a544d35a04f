rebuild-b: make signoff of 0cd2eda from an empty build folder
=============================================================

The run
-------

``make signoff`` ran on a clean clone of commit 0cd2eda, with an empty build folder (a link to an empty folder
outside the checkout), an empty HOME, the locked limits beside the checkout and the Makefile's thread counts
(4 for every stage but the detailed route, the post-route stage and the B0 ECO, which run on 14). It started
at 09:34:44 UTC. A run of ``.ci/run`` on another clone shared the machine from 10:00 to 10:17, during the
global route; nothing else ran beside it. The run names are route-k (synthesis to the detailed route),
postroute-m and close-m (A0), eco-b0-n (B0) and signoff-m (A0's sign-off run).

0cd2eda sends a marker that is left on a routed net at the end of the schedule to rounds of keep-outs and a
router session of their own (LEFTOVER MARKERS in ``flow/reroute.tcl``), ends the repair phase on the
four-pass rule again, and runs A0's sign-off beside B0's close and sign-off.

eco-b0-n ended its route with the same marker as eco-b0-k, and its rounds could not move it (below). The run
was stopped at 14:33, during the third round, since the cause was then clear and the round could not
change the result; A0's sign-off run and own scripts were then started outside make on the same build folder
(signoff-m), as ``make signoff`` runs them only once B0's ECO has ended.

Each stage's wall time and peak memory, as GNU time wrote them to ``logs/stage_times.txt`` (kB read as 1,000
bytes); the ECO's own times are from its log:

==========================  ================  ============
stage                       wall time         peak memory
==========================  ================  ============
synthesis                   47 s              0.4 GB
floorplan, pdn, scan        1 min 3 s         1.1 GB
place                       10 min 37 s       1.5 GB
cts                         7 min 58 s        2.2 GB
stitch                      6 s               0.4 GB
hold, shift_hold            5 min 18 s        1.8 GB
grt, congestion bands       22 min 57 s       3.4 GB
route (detailed)            1 h 42 min 19 s   31.3 GB
postroute                   48 min 36 s       36.4 GB
A0 extraction, close        4 min 36 s        3.9 GB
A0 gds, report_final        3 min 31 s        3.2 GB
eco_b0 to its route's end   1 h 10 min 52 s   36.2 GB (router's peak, from its log)
eco_b0, rounds 1 and 2      18 min 17 s       same
==========================  ================  ============

A0's stages took 3 h 27 min 49 s; B0's ECO started at 13:02:48. The machine ran slower than on rebuild-a's
day: the detailed route took 1 h 42 min against 1 h 33 min with the same passes (20 min 30 s, 29 min 10 s and
24 min 24 s for its first three).

What the rebuild repeats
------------------------

route-k repeats route-j pass for pass (46,167 markers on the first pass, 0 on the ninth) and route-j's
timing on the route's extraction (setup -115.0 ps at SS, hold -6.9 ps at FF). postroute-m
makes postroute-l's 19 passes with the same marker counts, two of them cut short by DRT-1231, and ends on the
four-pass rule with the 7 markers between obstruction ends and clock wires::

    11259, 2313, 2313 (cut short), 1313, 1026, 926, 728, 772, 772 (cut short), 763,
    77, 25, 22, 22, 7, 7, 7, 7, 7

Its detailed route took 42 min 45 s. close-m made close-l's 14 setup and 11 hold swaps and ends at close-l's
figures: setup +6.9 ps at SS and +192.8 ps at FF, hold +3.5 ps at SS and +1.3 ps at FF on the flow's
extraction, 68,420 cells, 1,923 hold buffers, register spread 58.8 ps at SS and 45.9 ps at FF. close-l's DEF
was not kept, so the two DEFs were not compared byte for byte; close-m's layout picture is close-k's
(``runs/close-k.png``) byte for byte (``cmp``).

B0: eco-b0-n and the rounds
---------------------------

eco-b0-n makes eco-b0-k's ECO again: 1,043 of 73,661 instances touched (1.42%: 1,025 added, 18 resized), 13
resized cells given their A0 master back, 1,885 nets changed and 1,929 routed, none of them a clock net, with
1,746 routed clock nets kept. Its route repeats eco-b0-k's 26 passes and stops on the four-pass rule::

    26946, 5609, 4293, 3235, 2488, 2139, 2016, 1856, 1971, 1921,
    987, 496, 311, 141, 73, 68, 68, 46, 20, 20, 11, 8, 8, 8, 8, 8

with eco-b0-k's marker on a routed net::

    violation type: Metal Spacing
        srcs: net:_005486_ inst:u_pattern_table.u_bank0_way1_pattern.u_macro
        bbox = (100.9670, 59.7060) - (100.9800, 59.7240) on Layer M2

Read on the database written at that point (``eco_b0_unclean.odb``), the net leaves its driver on M2 east to
x = 100.962 um at y = 59.715 um, drops through a VIA23 at x = 100.953 um to M3 and runs down the M3 track at
x = 100.944 to 100.962 um, 18 nm from the SRAM's edge at 100.980 um, to y = 47.430 um below the macro. The M3
wire keeps its spacing; the via's M2 enclosure (x = 100.939 to 100.967 um) does not.

The rounds then ran::

    eco_b0: round 1, keep-out on M2 over 100.949 59.688 100.998 59.742 for _005486_ (Metal Spacing)
    eco_b0 round 1: passes 0 to 5, 15 markers at the end
    eco_b0: round 1, 15 DRC markers after 6 passes, 1 of them on nets that this stage routed
    eco_b0: round 2, keep-out on M2 over 100.931 59.670 101.016 59.760 for _005486_ (Metal Spacing)
    eco_b0: round 2, keep-out on M3 over 100.931 59.670 101.016 59.760 for _005486_ (Metal Spacing)
    eco_b0 round 2: pass 0 (incremental), 22 markers, then 5 repair passes at 22

and after round 2 the report holds the same marker at the same box, with no marker between the net and
either keep-out, although the keep-outs cover the via. Each round's incremental pass took 6 min 20 s and
5 min 47 s, and a round about 10 minutes in all.

Why the rounds cannot work in one process
-----------------------------------------

The router reads the database once in a process. The ECO's log has one ``[INFO DRT-0150] Reading design.``
(line 585, before the first session); the round sessions run pin access again but read no design. The
router's public source (``TritonRoute::initDesign``) returns at once when its design already holds a block,
and follows later instance changes through database callbacks; the installed build's source was not read,
but its log agrees. A wire destroyed and an obstruction created in the database after the first session are
therefore not in the router's copy: the second session still holds the old wire of ``_005486_``, does not see
the keep-outs, and reports its own markers again (the pseudo-markers at the obstruction ends appear once
more in each session's report, 8, 15 and 22).

The rounds had passed a smoke test on a small routed block (``flow/reroute.tcl`` on the routed gcd example of
OpenROAD-flow-scripts on this machine, a trap obstruction over one net's M2 wire): the net was routed around the trap
in round 1. That test passed for a reason other than the rounds. Its trap was laid before the router's first
session in that process (a DRC check), so the router's copy held the trap, and the round's repair pass moved
the net off it as a marker of the session; the keep-out that the round added was never in the router's copy.
A test of the rounds must lay the trap after the router's first session.

The rounds therefore need a process of their own: the stage writes its database with the marked nets'
wires removed and the keep-outs in place, and a new process reads it and routes those nets. That is the next
step; it is not written yet. The rounds in the stage's own process were taken out after this run, so the
stage stops on such a marker at once, after writing ``NAME_unclean.odb`` and naming the marker in its log.

One trial of a round in a process of its own was run outside make after signoff-m, on ``eco_b0_unclean.odb`` (the
database at the end of eco-b0-n's schedule, with the neighbour-track obstructions and the lifted clock rules
still in it): a keep-out on M2 over the marker's box grown by the spacing, the wire of ``_005486_`` removed,
then ``detailed_route -single_step_dr`` and the round's schedule from ``flow/reroute.tcl`` on 14 threads. The
router read the design this time (``DRT-0150``), but its first pass stopped at once with::

    [ERROR DRT-1231] Pin u_event_counters.counter_value\[32\]$_SDFF_PP0_/SE does not have access point
    [ERROR DRT-0002] Detailed routing has not been run yet.

after 3 min 18 s at 28.2 GB. The flop is not one that the ECO touched. ``route_passes`` catches DRT-1231 and
goes on to the next pass, but it then asks the router for its marker count, and when the cut pass is the
session's first, no pass has ended and the router stops with DRT-0002. That was a fault of ``route_passes``
that the stages had not met before (their DRT-1231 came in later passes): a session whose first pass was cut
short stopped the stage. Since then such a pass counts as run with no count and the route goes on, and a
route in which no pass ended stops the stage, as does a count above 0 with no report; a stand-in router in
``tclsh`` whose first pass stops with DRT-1231 gave DRT-0002 with the earlier ``route_passes`` and ran its
schedule with the new one. A second trial, whose first pass used tile offset -2 (the schedule's sixth), got past
that point but had not ended its first pass after 7 minutes, when it was stopped at the end of the session's
working time, so whether a round in a process of its own clears the marker is not known.

A0: signoff-m
-------------

signoff-m, the whole sign-off run of A0 on close-m, was started outside make on the rebuild's build folder once
make had been stopped (``signoff run signoff/veery_pf.toml -D flow=flow --out build/signoff/veery_pf``, 15 min
14 s, at most 8.9 GB, alone on the machine), followed by ``make own_checks`` (2 min 22 s, the scripts side by
side through ``scripts/run_jobs.sh``, at most 2.0 GB in one process). Excerpts are in
``runs/signoff-m-excerpts.txt``. It gives signoff-l's figures:

=====================  ===================================================
check                  A0, close-m (signoff-m)
=====================  ===================================================
verdict                SIGNOFF PASS, 29 passed, record among them
setup at SS / TT / FF  +6.9 / +143.3 / +192.2 ps
hold at SS / TT / FF   +3.5 / +5.1 / +1.3 ps
data slew              0 pins over 300 ps, worst 259.9 ps at SS (``place13380/A``)
register / port skew   58.8 / 25.0 ps at SS
clock slew at TT       36.1 ps at worst (limit 60 ps)
routing, DRC, LVS      pass: 0 router markers, DRC deck and LVS pass
power, IR drop         85.19 mW at TT, 2.17% on VDD
cells, wire            68,420 placed, 55.7% utilization, 852,766 um of wire
=====================  ===================================================

Every own script of A0 passes (``own_checks: PASS``): the four-state simulations of the RTL and the netlist,
the scan shift, the SLVT share (844 of 68,420 cells, 1.2%), the hold-buffer share (1,923 hold buffers, 1.39% of
cell area), the clock slew check (worst 110.5 ps at SS and 108.5 ps at FF, at
``u_pattern_table.g_read_gate[1].u_clock_gate.u_icg_5/CLK``, on the sign-off run's extraction), the clock
figures, and the wire within the clock rule's spacing (7.6 um, 19 net pairs). Run one after another on
rebuild-a, the same scripts took 5 min 35 s.
