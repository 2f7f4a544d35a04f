signoff-j: close-i and eco-b0-i, the first build with the incremental route
============================================================================

``signoff run signoff/veery_pf.toml -D flow=flow`` and ``signoff run signoff/veery_pf_b0.toml -D flow=flow -D
b0=flow_b0`` judged close-i's and eco-b0-i's final databases (scripts of 0b89b5c), side by side, in 18 min 5 s
and 20 min 56 s, at most 8.9 and 12.3 GB each (GNU time). The B0 ECO's run had ended before they started.

=====================  ===================================================  ==========================================
check                  A0, close-i                                          B0, eco-b0-i
=====================  ===================================================  ==========================================
verdict                SIGNOFF PASS, 29 passed                              SIGNOFF FAIL, 29 passed, routing failed
setup at SS / TT / FF  +5.3 / +141.1 / +190.3 ps                            +5.6 / +139.9 / +190.2 ps
hold at SS / TT / FF   +3.2 / +4.7 / +1.1 ps                                +12.7 / +9.7 / +1.3 ps (10 ps uncertainty)
register / port skew   104.3 / 52.7 ps (close-h: 87.1 / 26.0 ps)            110.3 / 49.4 ps
clock slew at TT       36.1 ps at worst (limit 60 ps)                       36.1 ps
routing                5 of 5                                               4 of 5: 2 corner-spacing markers on M4
frozen                 --                                                   7 of 7
power                  85.20 mW                                             85.35 mW
=====================  ===================================================  ==========================================

The port skew passes its 58.8 ps limit with less room than close-h's 26.0 ps, and the register skew is wider.
close-h's clock nets were routed again from the guides in its post-route stage, while close-i keeps route-i's
clock wires, so the two trees differ in their wires only. This was not analysed further.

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

close-h's worst was 118.3 ps.

On B0 (``make own_checks_b0``, 6 min 4 s): the touched count passes (1,249 of 73,657, 1.70%: 1,227 added, 22
resized), the hold-buffer share passes (2,418 hold buffers, 1.72% of cell area, 499 of them added by the
ECO), the four-state simulation, the scan shift through all 20 chains and the SLVT share (1.2%) pass, and the
wire comparison passes, on signoff-j's SS extraction of each level::

    compare_wires: clock nets in both: 1747, wires differ on 0
    compare_wires: signal nets in both: 67772, wires differ on 2969 (4.38%)
    compare_wires: clock latency at 8947 register clock pins in both (0 only in A0, 0 only in B0): largest difference +11.8 ps at u_pattern_table.update_index[5]$_DFF_P_/CLK (core_clk, A0 461.3 ps, B0 473.0 ps)
    compare_wires: clock latency at 19 SRAM clock pins in both (0 only in A0, 0 only in B0): largest difference +9.6 ps at u_pattern_table.u_bank0_way1_pattern.u_macro/clk (core_clk, A0 457.3 ps, B0 467.0 ps)

The clock slew check fails in all four corner and mode sessions: 128.0 ps at ``clkbuf_0_core_clk/A`` and
123.7 ps at the same read gate at SS, 125.8 ps at ``clkbuf_0_core_clk/A`` at FF. The trunk's wires are A0's,
but the ECO's new wires beside them load them more (see the record of eco-b0-i).

Both clock slew misses and B0's routing markers are listed in ``signoff/pending``, so neither level of this
build is signed off, and release 1.0 stays the signed-off release.
