signoff-k: close-k
==================

``signoff run signoff/veery_pf.toml -D flow=flow --out build/signoff/veery_pf`` judged close-k's final database
(scripts of e714a5c, ``runs/postroute-j.rst``) in 17 min 30 s, at most 9.2 GB (GNU time). Its first minutes
shared the machine with the first run of eco-b0-l, which the kernel stopped for memory (31.0 GB resident
beside it); the sign-off run itself went on and was not affected. B0 has no sign-off run with these scripts
(see below). Excerpts of its report and of the own scripts are in ``runs/signoff-k-excerpts.txt``.

=====================  ===================================================
check                  A0, close-k
=====================  ===================================================
verdict                SIGNOFF PASS, 29 passed, record among them
setup at SS / TT / FF  +6.9 / +143.3 / +192.2 ps
hold at SS / TT / FF   +3.5 / +5.1 / +1.3 ps
register / port skew   58.8 / 25.0 ps at SS (close-i: 104.3 / 52.7 ps)
clock slew at TT       36.1 ps at worst (limit 60 ps)
routing                5 of 5, 0 violations
power                  85.19 mW
cells                  68,420 placed
=====================  ===================================================

The register skew fell from 104.3 ps on close-i to 58.8 ps. Its tail on close-i was the pattern table's bank
read registers behind the read gates on ``clknet_leaf_30_core_clk``, up to 60 ps after the mean (see the
plan, Clock tree); postroute-k resized that net's driver to BUFx24, which brings those gates earlier. That
the resize alone moved it was not checked by a run without it.

The project's own scripts on A0 (``make own_checks``, 6 min 3 s): the four-state simulations of the RTL and the
netlist, the scan shift, the SLVT share (1.2%), the hold-buffer share (1,923 hold buffers, 1.39% of cell
area) and the clock slew check pass, and the clock figures and the wire measure are written::

    clock_slew: slow func: 12458 clock pins, 0 over 120 ps, worst 110.5 ps at u_pattern_table.g_read_gate[1].u_clock_gate.u_icg_5/CLK
    clock_slew: fast func: 12458 clock pins, 0 over 120 ps, worst 108.5 ps at u_pattern_table.g_read_gate[1].u_clock_gate.u_icg_5/CLK
    clock_neighbours: build/flow/final.def: 7.6 um of other nets' wires closer than the rule's spacing to a rule wire, 19 net pairs
    own_checks: PASS

B0
--

eco-b0-k, the ECO on close-k with e714a5c, stopped at the end of its route: its repair phase ended on the
four-pass rule at 8 markers, 7 between obstruction ends and clock wires and one on a net that it routed::

    Metal Spacing, net _005486_ against u_pattern_table.u_bank0_way1_pattern.u_macro, M2, (100.967, 59.706)

From 0154652 the repair phase runs its whole schedule, up to eight times the costs, unless clean. The first
run of that ECO (eco-b0-l) was stopped by the kernel for memory in its first route pass, beside the sign-off
run above; the second ran alone and had not ended its route when this record was written, so B0 has no
sign-off run with these scripts.
