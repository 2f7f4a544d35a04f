signoff-a: first whole sign-off run
===================================

The run is ``signoff run signoff/veery_pf.toml -D flow=flow3`` on route-c's final database, netlist and GDS,
with every check and both modes (``func``, ``shift``) at SS, TT and FF. It took about 16 minutes. The
project's own scripts ran on the same database afterwards, reading the FF parasitics that the run extracted.

Before the run, the first netlist written from route-c would not read: the macro clock chains of the tree
stage named each buffer and its output net alike (``macro_clock_0``), which Verilog cannot hold. The 78 chain
nets of route-c's final database were renamed with a ``_net`` suffix by a one-off OpenROAD script, and the
database was written again with its DEF, netlist and GDS; nothing else changed. The tree stage now names
those nets ``macro_clock_net_N`` itself, so a rebuild needs no rename.

Verdict::

    SIGNOFF FAIL veery_pf (not signed off): 5 passed; failed: size, equiv, rtl, structure, crossings,
    placement, macros, grid, antenna, corners, parasitics, sdc, constrained, exceptions, goals; open: gatesim,
    routing, power, ir, drc, lvs, slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels,
    faults

Every check under "failed" passed all its own items and failed only on a pending row that no longer had a
miss under it; those rows are now removed. The open checks stay in ``signoff/pending`` with these figures.

===========  =====================================================================================
check        result
===========  =====================================================================================
slack        setup -404.3 ps at SS (2,829 of 18,847 endpoints, TNS -406.2 ns), -66.7 ps at TT;
             hold -4.4 ps at FF on 3 endpoints, func and shift
routing      64,223 rule violations, 0 of 73,059 signal nets open
drc          judged rules fail in 74 of 370 windows (M4.AUX.3 893, M4.S.2 813, M4.S.1 728)
lvs          2,175 shorts, no open, no pin off its net
clocks       clock slew at TT over 60 ps on 188 of 8,800 pins, worst 217.2 ps
electrical   slew over 300 ps on 121 pins at SS, worst 449.9 ps at place15525/A
gatesim      not run: the netlists have one escaped port per bit (synthesis runs splitnets -ports)
power, ir    not run for the same reason
record       no row in runs/signoff.csv until a whole run passes
===========  =====================================================================================

Passed: lock, design, bench (15 items), coverage, mutants (survivors 1, 8 and 22, see the test plan), size
(64,065 synthesized cells), equiv (compared with ``scan_en`` = 0), rtl (8 of 27,431 compare points rest on
20,000 random cycles, not on a proof), structure, crossings, placement (taps at most 12.42 um apart),
macros, grid, antenna (the kit has no antenna rules), corners, parasitics, sdc, constrained, exceptions
(10 exceptions, 552 endpoints) and goals (macro area 7,906.1 um2, one event and two requests a cycle, hit
latency 8 cycles).

Figures of the run: die 364.176 x 95.040 um (34,611 um2), core 359.856 x 90.720 um (32,646 um2), cell area
10,200 um2, 71,956 placed cells, wire length 995,970 um.

The project's own scripts
-------------------------

=====================  =======  ================================================================
script                 result   figure
=====================  =======  ================================================================
xstate_sim (RTL)       pass     3,225 samples of the control outputs after reset, none unknown
xstate_sim (netlist)   pass     the same on route-c's netlist
scan_shift_sim         pass     all 20 chains shifted through the routed netlist, no wrong bit
vt_share               pass     SLVT 1.3% of cells against 35%
clock_slew             fail     SS: 26 of 11,293 clock pins over 120 ps, worst 224.1 ps; FF: 18,
                                worst 214.0 ps; both at ``cnt_region_trained``'s clock pin
clock_figures          fail,    first run: segmentation fault in OpenSTA's pin arrival property,
                       then     since the script read arrivals before any timing update; with
                       figures  one added: core_clk latency 439.7 / 498.0 / 546.1 ps (min, mean,
                                max), skew 106.4 ps over 8,596 registers; 19 macro clock pins
                                466.4 to 515.7 ps; fab_clk 161.9 / 176.6 / 189.0 ps, skew 27.0
                                ps; utilization 55.9% (SS, func, signoff-a's SS parasitics)
=====================  =======  ================================================================

``clock_slew.tcl`` read the run's FF SPEF at both corners and ``clock_figures.tcl`` its SS SPEF; the run's
note says that one set of RC rules serves the slow and the fast corner, so the two files hold the same
parasitics.

Next
----

- Synthesis keeps bus ports, so that gatesim, power and IR drop can run.
- The issue queue's duplicate compare and recent-issue filter set the setup miss (route-c), so they need an
  RTL change with this report as its reason, and setup repair after the tree needs a bounded form.
- Detailed route needs to converge: spread the logic below the macro row (route-c's marker study) before
  routing again.
