signoff-d: whole sign-off run on postroute-f
============================================

``signoff run signoff/veery_pf.toml -D flow=flow_c --out build/signoff/postroute_f``: every check, both
modes, SS, TT and FF, on the ``final.odb``, ``final.gds`` and ``synth.v`` that make built in
``build/flow_c`` (post-route stage of commit 3300445 on route-f)::

    SIGNOFF FAIL veery_pf (not signed off): 25 passed; failed: clocks; open: slack, electrical, record;
    not applicable: frozen, antenna, rebuilt, levels, faults

clocks failed only because its pending row, written for signoff-c's ten pins, now covers nothing; its items
all pass, and the row is removed.

=============================  =====================================  =====================================
figure                         signoff-c (route-f, no repair)         signoff-d (postroute-f, make)
=============================  =====================================  =====================================
setup at SS                    -53.8 ps, 6 of 19,233, TNS -76.6 ps    -81.8 ps, 1 of 19,233
setup at TT / FF               +147.2 / +209.0 ps                     +150.4 / +211.9 ps
hold at SS / TT / FF           +9.1 / +7.0 / +1.1 ps                  -3.7 / -2.3 / -13.8 ps (40 at FF)
clock slew at TT               10 pins over 60 ps, worst 64.9 ps      0 pins over, worst 53.2 ps
register skew, port skew       68.8 ps, 42.9 ps                       85.6 ps, 24.4 ps (limit 58.8)
data slew over 300 ps at SS    88 pins, worst 369.3 ps                63 pins, worst 411.0 ps
routing, DRC deck, LVS         pass                                   pass (0 shorts, 0 opens)
static IR drop VDD / VSS       2.17% / --                             2.17% / 1.95%
power at TT                    85.0 mW                                85.0 mW
cells, utilization             67,805, 55.4%                          67,852, 55.5%
wire                           829,242 um                             832,936 um
=============================  =====================================  =====================================

The causes are in ``runs/postroute-f.rst``: the route from the guides changed every net's parasitics after
a repair judged on the old ones, and one moved clock buffer also fed the head of an SRAM clock chain, which
made bank 1's macros miss hold at FF. The worst setup path is again the compare stage's input from the
stride unit (``stride_data[2]`` into ``u_issue_queue.staged_duplicate[2]``), now with a 214 ps buffered wire.

The project's own scripts ran on the same database through ``make own_checks BUILD=build/flow_c
SIGNOFF_SPEF=build/signoff/postroute_f/parasitics/SS.spef``: PASS. The four-state check passes on the RTL and
the routed netlist (3,225 samples, 0 unknown), the scan shift passes all 20 chains (8,947 flops, longest
461), the SLVT share is 0.6% (393 of 67,852 cells), the hold-buffer share 1.23% (1,682 buffers, 122.6 of
9,975.5 um2), and clock slew passes at every one of 12,462 clock pins (worst 99.5 ps at SS and 82.0 ps at
FF, at ``gate_delay_20/A``). The clock figures give a core_clk latency of 400.9 / 427.8 / 491.7 ps and 90.8 ps
of skew over 8,743 registers at SS, and the 19 SRAM clock pins 408.4 to 511.4 ps.
