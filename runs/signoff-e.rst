signoff-e: whole sign-off run on postroute-g
============================================

``signoff run signoff/veery_pf.toml -D flow=flow_g --out build/signoff/postroute_g``: every check, both
modes, SS, TT and FF, on the ``final.odb``, ``final.gds`` and ``synth.v`` that make built in
``build/flow_g`` (scripts of commit 7ec4ffc)::

    SIGNOFF OPEN veery_pf (not signed off): 26 passed; open: slack, electrical, record;
    not applicable: frozen, antenna, rebuilt, levels, faults

    fail setup/func/SS: -0.041953 ns (at least 0), stride_data[25]$_DFF_P_/QN to
        u_issue_queue.staged_duplicate[2]$_DFF_P_/D; 2 of 19233 endpoints miss, by 0.04358 ns in all
    fail hold/func/FF: -0.000477 ns (at least 0), hit_region[20]$_DFF_P_/QN to
        u_pattern_replay.entry_first_data[74]$_DFFE_PP_/D; 1 of 19225 endpoints miss
    fail slew/func/SS: 4 pins over; worst place12698/A 0.3198 ns (at most 0.3)

=============================  =====================================  =====================================
figure                         signoff-d (postroute-f)                signoff-e (postroute-g)
=============================  =====================================  =====================================
setup at SS                    -81.8 ps, 1 of 19,233                  -42.0 ps, 2 of 19,233, TNS -43.6 ps
setup at TT / FF               +150.4 / +211.9 ps                     +150.6 / +199.2 ps
hold at SS / TT / FF           -3.7 / -2.3 / -13.8 ps (40 at FF)      +6.3 / +7.5 / -0.5 ps (1 at FF)
clock slew at TT               0 pins over 60 ps, worst 53.2 ps       0 pins over, worst 39.5 ps
register skew, port skew       85.6 ps, 24.4 ps                       87.5 ps, 26.8 ps (limit 58.8)
data slew over 300 ps at SS    63 pins, worst 411.0 ps                4 pins, worst 319.8 ps
routing, DRC deck, LVS         pass                                   pass (0 shorts, 0 opens)
static IR drop VDD / VSS       2.17% / 1.95%                          2.17% / 1.96%
power at TT                    85.0 mW                                85.2 mW
cells, utilization             67,852, 55.5%                          68,285, 55.6%
wire                           832,936 um                             853,199 um
=============================  =====================================  =====================================

The causes are in ``runs/route-g.rst``. The setup miss is the compare stage's input from the stride unit,
whose launch and capture clocks stand 73 ps apart and whose wire crosses the bank-0 zone. The hold miss at FF
is one pattern-replay entry register, 0.5 ps short. The four slew pins sit on nets that the route detours
beyond the repair's Steiner estimate, the cause that the B0 ECO now repairs (``runs/eco-b0.rst``, third
trial); the post-route stage does not use that repair yet.
