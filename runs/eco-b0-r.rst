eco-b0-r and signoff-q: B0 of the mended RTL, and make signoff on rebuild-e's build folder
==========================================================================================

rebuild-e (``runs/rebuild-e.rst``) laid A0 of the RTL of 3b1fb11 out to its closed database (close-o), and
its make stopped in B0's ECO (eco-b0-q) when the ECO's second route process was killed out of memory. This
record finishes B0 on that build folder and judges both levels with ``make signoff``.

eco-b0-q's second process again
-------------------------------

The make's own loop, run by hand in a clean clone of 3191dde (whose build inputs are 6e01ac0's) with its build
folder a link to rebuild-e's: ``flow/route_retry.tcl`` with ``RETRY_STAGE=eco_b0``, 14 threads, on the
``eco_b0_retry.odb`` that eco-b0-q's first process had written, from 20:59 UTC, alone on the machine. It
repeated the killed process's passes and went on to the end of the repair phase (5,044 s, 38.2 GB at most)::

    pass 0 to 9 (incremental): 26,384, 4,902, 3,828, 2,635, 2,028, 1,747, 1,656, 1,616, 1,651, 1,492
    pass 10 to 29 (repair): 593, 264, 145, 109, 104, 92, 86, 52, 41, 40, 37, 37, 21, 21, 21, 20, 20, 20, 20, 20
    eco_b0: 20 DRC markers after 30 passes, 1 of them on nets that this stage routed
    eco_b0: Short on M2 at (255.4150, 64.2960) - (255.4790, 64.3140): net17846

so the stage stopped on the rule for a marker on a routed net and wrote ``eco_b0_unclean.odb``. The other 19
markers were of the kind that the rule allows (15 ``Lef58EolKeepOut``, 4 ``Lef58SpacingEndOfLine``).

Cause, read from ``eco_b0_unclean.odb``: net17846 joins the output of hold buffer ``hold17846`` (added by the
ECO, BUFx2 at (255.312, 64.260)) to ``hold15732/A``. The kept clock wire of
``clknet_3_6__leaf_u_pattern_table.g_read_gate[1].u_clock_gate.gated_clk_1`` runs on M2 from x = 254.772 to
256.122 at y = 64.296 to 64.314, straight across the buffer, and the router's access via to the output pin
sits on that track. The router chooses access points from the cells alone, and rips up no clock net in the
route (its guides are set aside), so no pass could move either wire. On that placement 163 signal pins of
115 of the 1,010 added cells lay under a clock net's M2 wire or V1 via; the router had found other access for
all the rest.

The mend (a71649c, ``flow/eco_b0.tcl`` only, NEW PINS UNDER CLOCK WIRES): after the new cells are legalized,
each added cell with a signal pin under such a shape is placed again, with placement blockages over its
row's stretch under each shape, for at most six rounds; cells of A0 stay. On eco-b0-q's database it took
3 rounds and 4 s (115, 18, 2, then 0 cells), with at most 2.4 um of displacement. Since only
``flow/eco_b0.tcl`` changed, A0's stages kept their stamps.

make signoff of a71649c on rebuild-e's build folder: eco-b0-r and signoff-q
---------------------------------------------------------------------------

``make signoff`` of a71649c started at 22:57 UTC in the same clone, pulled to a71649c, with rebuild-e's build
folder (``eco_b0_retry.odb``, ``eco_b0_unclean.odb`` and B0's logs set aside first) and the locked limits
beside it. Every A0 stage's stamp matched, so make began at B0's patched SDC files and ECO. This is not a
make from an empty build folder: A0's stages are rebuild-e's, of 6e01ac0, whose build inputs a71649c leaves
unchanged.

B0's ECO (eco-b0-r) repeated eco-b0-q's repairs: 1,043 of 73,282 instances touched (1.42%: 1,010 added,
33 resized, 0 moved), 1,969 nets changed; 10 resizes that did not fit were undone. The new step found 1
resized cell of A0 with a pin under a clock wire (it stays) and moved the added cells in 3 rounds (115, 18, 2,
0). The route of the 2,005 changed nets ran in the stage's first process with no DRT-1231 stop::

    pass 0 to 9 (incremental): 26,263, 5,061, 3,783, 2,442, 1,931, 1,706, 1,640, 1,517, 1,596, 1,441
    pass 10 to 29 (repair): 519, 210, 145, 105, 94, 67, 60, 41, 40, 40, 22, 22, 20, 20, 20, 19, 19, 19, 19, 19
    eco_b0: 19 DRC markers after 30 passes, 0 of them on nets that this stage routed

The 19 are 15 ``Lef58EolKeepOut`` and 4 ``Lef58SpacingEndOfLine``, between neighbour-track obstructions and
clock wires or between kept clock wires. The stage took 1 h 13 min 34 s (route 1 h 8 min 45 s) at 37.5 GB.
Before the route its estimate read setup +3.8 ps and hold +11.0 ps at SS, +8.0 ps at FF (B0's 10 ps
uncertainty). B0's close stage then read setup +2.2 ps and hold +8.8 ps at SS, +7.2 ps at FF on its
extraction, made 2 setup and 4 slew swaps, and ended at setup +4.7 ps with no slew violation (worst 192.0 ps
against 240); B0 has 69,051 cells (taps and fill aside), 2,002 hold buffers and 1.0% SLVT, at 56.2%
utilization.

The recipe then ran A0's sign-off run and own scripts beside B0's close, GDS, sign-off run and report, and
B0's own scripts after them. make ended with status 0 at 00:38:45 UTC, 1 h 41 min after its start::

    SIGNOFF PASS veery_pf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS veery_pf_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    own_checks: PASS
    own_checks_b0: PASS
    veery_pf signoff verdict: PASS
    veery_pf_b0 signoff verdict: PASS

These two sign-off runs are signoff-q. Their figures (``report.json`` of each level):

==========================================  =====================================  =====================================
figure                                      A0 (close-o)                           B0 (eco-b0-r)
==========================================  =====================================  =====================================
setup at SS, TT, FF (func)                  +3.8, +180.0, +236.0 ps                +4.7, +176.4, +247.6 ps
hold at SS, TT, FF (func and shift)         +5.4, +5.9, +2.8 ps                    +8.8, +9.2, +7.1 ps (10 ps uncertainty)
data slew, worst at SS                      249.5 ps (limit 300), 0 over           231.7 ps (limit 240), 0 over
clock slew at TT, register pins             49.1 ps (limit 60)                     49.1 ps
port skew, core_clk at SS                   36.4 ps (limit 58.8)                   36.9 ps
power at TT (test=workload)                 85.07 mW                               85.19 mW
static IR drop, VDD and VSS                 2.17%, 1.96%                           2.17%, 1.96%
routing, DRC deck, LVS                      pass (0 shorts, 0 opens)               pass (0 shorts, 0 opens)
synthesized cells, cell area, wire          64,524, 10,048 um2, 844,709 um         64,524, 10,202 um2, 845,992 um
line and branch coverage                    99.77%, 98.82%                         same RTL, same bench
mutants caught                              29 of 30; 20 of 20 in control          same
==========================================  =====================================  =====================================

The own scripts: A0 holds 1,623 hold buffers (1.18% of cell area), 1.0% SLVT, clock slew at most 85.4 ps at SS
at every clock pin (limit 120), scan shift and four-state simulation pass, and the register skew at SS reads
87.3 ps (latency 349.9 to 437.2 ps over 8,743 registers). B0: 1,049 of 73,282 A0 instances touched (1.43%:
1,010 added, 39 resized, the close stage's swaps among them), 2,002 hold buffers (1.43%, 379 from the ECO),
1.0% SLVT, clock slew at most 85.4 ps, register skew 87.7 ps; every clock net keeps A0's wires, and its
clock arrives at most 3.2 ps earlier than A0's at a register pin (``u_pattern_table.bank_pattern_q[274]``)
and 3.1 ps at an SRAM clock pin. Excerpts of both runs are in ``runs/signoff-q-a0-excerpts.txt`` and
``runs/signoff-q-b0-excerpts.txt``; B0's layout is ``runs/eco-b0-r.png``.

A ``make -n signoff`` in the clone at the start ran the recipe's two sign-off runs for real, since a recipe
that calls ``$(MAKE)`` runs under ``-n`` too: A0's passed (as signoff-p's), and B0's failed, with no B0
database yet. They wrote only into the build folder's ``signoff`` folder and logs, which signoff-q replaced.

``make views_a0`` and ``make views_b0`` then wrote both levels' hand-off views in the same clone, each
timing model read back against the 397 ports (``check_view_lib: PASS`` at SS, TT and FF for each).

Afterwards, ``signoff run --record`` of each level (whole runs, outside make, in clean clones of the same
commit with the same build folder) wrote both levels' figures into ``runs/signoff.csv``, each level's rows from its own run (A0 in 23 min 16 s,
9.0 GB; B0 in 23 min 3 s, 12.3 GB, side by side)::

    SIGNOFF PASS veery_pf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS veery_pf_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Their figures equal signoff-q's. The record check, which a recording run does not judge, passed in
signoff-q against release 1.0's figures.

Reading
-------

Both levels of the RTL of 3b1fb11 are signed off at their own targets by ``make signoff``: A0's layout is
rebuild-e's, B0's is this make's, and this make judged both. The marker that stopped eco-b0-q came from a
new pin under a kept clock wire, which the router's access points do not weigh, and the ECO now places such
cells away from those wires; eco-b0-r's route then ran in one process, with no DRT-1231 stop, in 1 h 9 min,
against eco-b0-q's 19 min 30 s and 1 h 24 min.
Whether the moved cells also removed that DRT-1231 stop is not known: the stop's pin,
``u_ahb_regs.cfg_word[38]$_DFF_P_/D``, is a flop of A0 that the step does not look at.
No make from an empty build folder has run through both levels of this RTL. rebuild-e took 3 h 9 min 37 s
from its start to A0's report (with postroute-q's second process), and this make 1 h 41 min 16 s; together
about 4 h 51 min, just inside the plan's 5 h, if B0's route again runs without a stop.

After signoff-q, the commit that follows it changes ``flow/eco_b0.tcl`` without changing what it does: the
step locks the other cells with ``lock_unchanged`` of ``flow/reroute.tcl`` instead of a loop of its own, and
its comment names this record. On A0's final database with A0's 1,623 hold buffers taken as added cells, the
step of a71649c and the new one moved the same 187 cells in the same 3 rounds to the same places (location
and orientation of every hold buffer compared). The stage's stamp changes with the file, so a make on this
build folder would run B0's ECO again.
