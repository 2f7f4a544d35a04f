rebuild-a: make signoff of 56849d7 from an empty build folder
=============================================================

The run
-------

``make signoff`` ran on a clean clone of commit 56849d7, with an empty build folder (a link to an empty folder
outside the checkout), an empty HOME, the locked limits beside the checkout and no other job on the machine
(15 cores, 48 GB). The thread counts are the Makefile's: 4 for every stage but the detailed route, the
post-route stage and the B0 ECO, which run on 14. It started at 03:18:56 UTC and stopped at 07:44:10, after
4 h 25 min, when the B0 ECO stopped on one router marker on a net that it had routed (below). The run names
are route-j (synthesis to the detailed route), postroute-l and close-l (A0), eco-b0-m (B0, stopped) and
signoff-l (A0's sign-off run, started by hand on the same build folder after make had stopped, since
``make signoff`` starts the sign-off runs only when both levels are built).

Each stage's wall time and peak memory, as GNU time wrote them to ``logs/stage_times.txt`` in each build folder
on this run (kB read as 1,000 bytes):

==========================  ================  ============
stage                       wall time         peak memory
==========================  ================  ============
synthesis                   46 s              0.4 GB
floorplan, pdn, scan        1 min 4 s         1.1 GB
place                       10 min 59 s       1.5 GB
cts                         7 min 16 s        2.2 GB
stitch                      4 s               0.4 GB
hold, shift_hold            4 min 53 s        1.8 GB
grt, congestion bands       21 min 4 s        3.4 GB
route (detailed)            1 h 33 min 13 s   31.1 GB
postroute                   46 min 21 s       36.2 GB
A0 extraction, close        4 min 30 s        3.9 GB
A0 gds, report_final        3 min 36 s        3.2 GB
eco_b0 (stopped)            1 h 11 min 16 s   37.0 GB
==========================  ================  ============

The stages ran one after another; the largest, the B0 ECO, peaked at 37.0 GB. The machine ran slower on this
day than in the session before for the same work, with the same pass counts and the same markers in every
pass: placement 10 min 59 s against 8 min 36 s, global route 20 min 51 s against 15 min 3 s, detailed route
1 h 33 min against 1 h 16 min (route-i). Nothing else ran beside it.

Had the ECO passed, B0's close, GDS and report (about 8 min), the two sign-off runs side by side (about
20 to 27 min) and both levels' own scripts (about 13 min) would have followed, so the whole run would have
taken about 5 h 10 min on this machine on this day: over the 5 h that the flow is asked to fit in.

What the rebuild repeats
------------------------

route-j repeats route-i pass for pass (46,167 markers on the first of 9 passes, 0 on the last) and the global
route's figures (setup -2.1 ps at SS, TNS -11.7 ps, worst band 0.64 of nominal). postroute-l makes the same
repair as postroute-k (205 cells added, 85 resized, 691 nets changed, 10 of them clock nets, 1,736 routed
clock nets kept) and the same 19 first passes, two of them cut short by DRT-1231 at offset -5::

    11259, 2313, 2313 (cut short), 1313, 1026, 926, 728, 772, 772 (cut short), 763,
    77, 25, 22, 22, 7, 7, 7, 7, 7

and then, since 0154652, the rest of the repair phase's schedule, 38 passes in all, with the same 7 markers
between obstruction ends and clock wires on every pass. Its detailed route took 40 min 46 s. close-l made the
same 14 setup and 11 hold swaps as close-k, and its ``final.def`` is byte for byte close-k's (``cmp``), so the
figures of close-k (``runs/postroute-j.rst``) hold for close-l.

A0: close-l
-----------

signoff-l, the whole sign-off run of A0 on close-l's database, was started by hand on the rebuild's build
folder after make had stopped (``signoff run signoff/veery_pf.toml -D flow=flow --out
build/signoff/veery_pf``, 18 min 15 s, at most 8.8 GB, beside a run of the ECO script up to its route for the
reading below), followed by ``make own_checks`` (5 min 35 s). It gives every figure of signoff-k again:

=====================  ===================================================
check                  A0, close-l (signoff-l)
=====================  ===================================================
verdict                SIGNOFF PASS, 29 passed, record among them
setup at SS / TT / FF  +6.9 / +143.3 / +192.2 ps
hold at SS / TT / FF   +3.5 / +5.1 / +1.3 ps
data slew              0 pins over 300 ps, worst 259.9 ps at SS
register / port skew   58.8 / 25.0 ps at SS
clock slew at TT       36.1 ps at worst (limit 60 ps)
routing, DRC, LVS      pass: 0 violations, 0 of 69,523 signal nets open
power, IR drop         85.19 mW at TT, 2.17% on VDD
cells                  68,420 placed, 55.7% utilization
=====================  ===================================================

Every own script of A0 passes (``own_checks: PASS``): the four-state simulations of the RTL and the netlist,
the scan shift, the SLVT share (1.2%), the hold-buffer share (1,923 hold buffers, 1.39% of cell area), the
clock slew check (worst 110.5 ps at SS and 108.5 ps at FF, at ``u_pattern_table.g_read_gate[1].u_clock_gate.u_icg_5/CLK``),
and the measure of wire within the clock rule's spacing (7.6 um, all on M2). The own clock scripts read the first
SPEF of the sign-off run by name, ``FF.spef``, at both corners; the sign-off run writes one extraction under
three names, and ``SS.spef``, ``TT.spef`` and ``FF.spef`` are equal byte for byte (``cmp``), so no figure
depends on which one is read. On the flow's extraction of close-l the register spread is 45.9 ps at FF, over
the plan's 40 ps target.

B0: eco-b0-m stops on one marker
--------------------------------

eco-b0-m makes eco-b0-k's ECO again: 1,043 of 73,661 instances touched (1.42%: 1,025 added, 18 resized), 13
resized cells given their A0 master back for want of room, 1,885 nets changed and 1,929 routed, none of them
a clock net, with 1,746 routed clock nets kept. Its route repeats eco-b0-k's 26 passes and then runs the repair
phase's whole schedule, as 0154652 asks, 38 passes in all::

    26946, 5609, 4293, 3235, 2488, 2139, 2016, 1856, 1971, 1921,
    987, 496, 311, 141, 73, 68, 68, 46, 20, 20, 11, 8, 8, 8, ... 8

It ends at 8 markers: the 7 between obstruction ends and clock wires, and one on a net that it routed, which
stops the stage::

    violation type: Metal Spacing
        srcs: net:_005486_ inst:u_pattern_table.u_bank0_way1_pattern.u_macro
        bbox = (100.9670, 59.6160) - (100.9800, 59.6340) on Layer M2

The eight repair passes at eight times the costs, which eco-b0-k's four-pass rule had cut, do not clear it, so
0154652 did not mend this marker; it is the same marker as eco-b0-k's (``runs/postroute-j.rst``), 0.09 um
lower. The ECO's database is not written when the stage stops.

What the net is, read on the ECO's database before its route (``flow/eco_b0.tcl`` run by hand up to the
route, on the same build): ``_005486_`` is driven by ``hit_region[19]$_DFF_P_/QN``, a flop whose east edge
lies 1.13 um west of the bank-0 way-1 pattern SRAM (x = 99.846 against the macro's 100.980), and goes to the
scan input of ``hit_region[16]``, to ``_102275_/A1``, to ``_100185_/A1`` and to A0's hold buffer
``hold16121`` below the macro's south edge. The ECO put a hold buffer, ``hold17432``, before ``_100185_/A1``,
also below the macro, so the net's pins changed and the whole net is routed again. The marker is 13 nm of M2 between that net's wire and the
macro, at the macro's west edge, in the channel between the flop rows and the SRAM. A0's route of the same net,
without the new load, is clean.

The strip where the marker lies is the SRAM's pin access. In the DEF written before the ECO's route, no wire
runs on M2 within x = 100.4 to 101.0 um and y = 59.2 to 60.2 um; the macro's read pins ``rd_out[41]`` to
``rd_out[43]`` lie on its west edge at y = 59.388, 59.676 and 59.964 um, reached by M4 and M5 at x = 100.860
um, and M3 at x = 100.593, 100.629 and 100.881 um carries three other nets down the channel. The marker lies
between the accesses of ``rd_out[41]`` and ``rd_out[42]``. A0's route of ``_005486_`` leaves the flop on M3 and
M4 to x = 100.140 um and crosses to the south on M5 and M6 over the macro, away from that strip.

What could mend it, none tried yet: obstructions on M2 and M3 along the macros' pin edges while the ECO
routes, cut where a kept wire passes, as the neighbour-track obstructions are beside the clock wires; after
the repair phase, the nets left with markers routed again alone on new guides; or a hold repair that leaves
alone the nets whose wire runs beside a macro's pin edge; any hold buffer on the path into ``_100185_/A1``
changes this net's pins and routes it again. Which
of them the router accepts, and whether the stage's time stays within the 5 h, is the next step.
