rebuild-d: make signoff of release 1.1 from an empty build folder
=================================================================

Release 1.1 changes the RTL of both levels: the stride table's repeat and range checks are exact at the ends
of the 46-bit line space, and the throttle clamps a stepped degree to the maximum and then to the minimum, so
that the minimum wins when it is set above the maximum (commit 3b1fb11, bench run ``+test=wrap_clamp`` since
374c286). Both levels are laid out again by the flow from synthesis: A0 by every stage, and B0 by the same
scripted hold and transition ECO on the new A0. No functional ECO was made on the routed databases of release
1.0, since the flow rebuilds both levels from committed files inside a session, and an RTL change through
synthesis keeps the flow's own checks (equivalence, structure, scan) on the netlist that is laid out.

The stride compare on the cycle-2 path behind the stride macros' read data gained two two-input gates on bit
45 only. On the first attempt's placed database (ideal clocks, placement parasitics, SS) the stride table's
write register endpoints kept their margin: ``write_entry`` +96.6 ps at worst and ``write_repeat`` +198.8 ps,
with the block's worst setup slack +28.6 ps (``make report_place`` on a copy of the build folder).

First attempt: 374c286, stopped in the global route
---------------------------------------------------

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

Second attempt: 0263304
-----------------------

``make signoff`` of 0263304 started at 06:24:36 UTC, on a new clean clone, an empty build folder, an empty
HOME and the locked limits beside it, with the Makefile's thread counts (14 for placement, the clock tree, hold
repair, the global-route stage, the detailed route, the post-route stage and the B0 ECO, 4 for the rest).
``.ci/run`` of the same commit ran beside it from 06:24:45 (during synthesis and placement).
