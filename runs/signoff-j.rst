signoff-j: close-i and eco-b0-i, the first build with the incremental route
============================================================================

``signoff run signoff/veery_pf.toml -D flow=flow`` and ``signoff run signoff/veery_pf_b0.toml -D flow=flow -D
b0=flow_b0`` judged close-i's and eco-b0-i's final databases (scripts of 0b89b5c), side by side, in 18 min 5 s
and 20 min 56 s, at most 8.9 and 12.3 GB each (GNU time). The B0 ECO's run had ended before they started.

=====================  ===================================================  ==========================================
check                  A0, close-i                                          B0, eco-b0-i
=====================  ===================================================  ==========================================
verdict                SIGNOFF PASS, 29 passed                              SIGNOFF FAIL, 29 passed, routing failed
setup at SS            +5.3 ps                                              +5.6 ps
hold (worst)           +1.1 ps                                              +1.3 ps (10 ps uncertainty)
routing                5 of 5                                               4 of 5: 2 corner-spacing markers on M4
frozen                 --                                                   7 of 7
power                  85.20 mW                                             85.35 mW
=====================  ===================================================  ==========================================

B0's routing check found, in ``routing/violations.txt``::

    Corner Spacing/M4: clknet_0_u_pattern_replay.u_clock_gate.gated_clk_2 and net16405 at 184.049 32.436 um
    Corner Spacing/M4: clknet_1_1__leaf_u_pattern_replay.g_entry_gate[2].u_clock_gate.gated_clk_1 and net16833 at 151.642 45.588 um

Both pairs are a held clock wire and a wire that the ECO routed. The ECO's route had ended with no marker, so
its checker did not report the corner rule against the held wires, whose guides were set aside and whose
double-spacing rule was off during the route. The cause is not yet found. It is listed in
``signoff/pending``.

The project's own scripts on A0 (``make own_checks``): the four-state simulations, the scan shift, the SLVT
share and the hold-buffer share pass, and the clock figures are written. The clock slew check fails at SS in
both modes, with 2 of 12,458 clock pins over 120 ps::

    clock_slew: slow func: 12458 clock pins, 2 over 120 ps, worst 124.5 ps at u_pattern_table.g_read_gate[1].u_clock_gate.u_icg_5/CLK
    clock_slew: slow func: 121.2 ps at clkbuf_0_core_clk/A

close-h's worst was 118.3 ps. This is listed in ``signoff/pending`` too, so neither level of this build is
signed off, and release 1.0 stays the signed-off release.
