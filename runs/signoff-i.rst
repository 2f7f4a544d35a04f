signoff-i: whole sign-off runs of close-h and eco-b0-h, make signoff on a clean clone, and the release runs
===========================================================================================================

Whole runs in the working copy
------------------------------

All runs judged ``build/flow_g`` (close-h, A0) and ``build/flow_g_b0`` (eco-b0-h, B0), built with the scripts
of 5b068e9, with ``signoff/pending`` empty.

A0, first run: ``signoff run signoff/veery_pf.toml -D flow=flow_g --record -j 6``
    SIGNOFF FAIL, 24 min 2 s: 27 checks passed, and record wrote its 18 figures to ``runs/signoff.csv``.
    Routing's rules item did not run: its OpenROAD session was killed by the kernel for memory (exit -9),
    because the run was started beside B0's route (33 GB) with a lower OOM priority than the route. This is
    not a finding on the design; the run was repeated alone.

A0, second run: ``signoff run signoff/veery_pf.toml -D flow=flow_g -j 8``, the same database
    SIGNOFF PASS, 18 min 4 s: 29 checks passed, record and lock among them; frozen, antenna, rebuilt,
    levels and faults not applicable.

B0: ``signoff run signoff/veery_pf_b0.toml -D flow=flow_g -D b0=flow_g_b0 --record -j 7``
    SIGNOFF PASS, 21 min 3 s: 29 checks passed, frozen (0 changes) and lock among them; record wrote its 18
    figures; antenna, rebuilt, levels and faults not applicable.

``make own_checks BUILD=build/flow_g``
    PASS: four-state RTL and netlist, scan shift on 20 chains (8,947 flops), SLVT 1.2%, hold buffers 1,919
    (1.39%), clock slew worst 118.3 ps at SS (120 ps), clock figures.

``make own_checks_b0 BUILD=build/flow_g``
    PASS: 1,191 of 73,657 instances touched (1.62%): 1,166 added, 25 resized, none moved or removed, equal
    to the touched list; hold buffers 2,357 (438 from the ECO), 171.8 of 10,252.8 um2 (1.68%); four-state
    netlist, scan shift, SLVT 1.2%, clock slew worst 117.1 ps at SS.

=====================================  ===========================================  ===========================================
figure                                 A0 (close-h)                                 B0 (eco-b0-h)
=====================================  ===========================================  ===========================================
setup, func, SS / TT / FF              +5.4 / +143.8 / +193.9 ps                    +8.7 / +150.0 / +199.3 ps
worst setup path at SS                 ``cfg_replay_threshold[0]`` into             ``cfg_replay_threshold[1]`` into
                                       ``g_entry_gate[1]``'s clock gate enable      ``g_entry_gate[1]``'s clock gate enable
hold, func, SS / TT / FF               +1.9 / +4.1 / +1.2 ps                        +8.7 / +5.7 / +0.6 ps
worst hold path at FF                  ``hit_region[20]`` into                      ``entry_pattern[196]`` into the bank-1
                                       ``entry_first_data[122]``                    way-0 pattern macro's ``wd_in[4]``
setup and hold, shift, SS              +453.1 ps and +1.9 ps                        +467.1 ps and +8.7 ps
data slew (limit)                      0 over 300 ps, worst 280.6 ps at SS          0 over 240 ps, worst 232.0 ps at SS
register clock-pin slew at TT          41.3 ps (60 ps)                              35.6 ps (60 ps)
core_clk port skew at SS               26.0 ps (58.8 ps)                            25.8 ps (58.8 ps)
routing, DRC deck, LVS                 pass: 0 markers, 0 shorts, 0 opens           pass: 0 markers, 0 shorts, 0 opens
IR drop VDD / VSS                      2.17% / 1.96%                                2.17% / 1.96%
power at TT (workload)                 85.19 mW                                     85.32 mW
=====================================  ===========================================  ===========================================

The A0 figures of the table are those of the first A0 run, whose other checks ran in full; the second run
judged the same database and passed the record check against them. B0's hold figures are at its 10 ps
uncertainty. Excerpts of both reports are in ``runs/signoff-i-excerpts.txt``.

make signoff on a clean clone
-----------------------------

A clean clone of 2d16241 (scripts of 5b068e9 with the records and the empty pending list), with its
``build`` a link to the build cache that holds close-h and eco-b0-h, ran ``make signoff BUILD=build/flow_g``
with an empty HOME. Every stamp from synthesis to both close stages hashed equal, so no flow stage ran again;
only B0's SDC copies, B0's GDS and its layout picture were rebuilt, because their rules follow file dates,
which a clone renews. Then make ran the two whole sign-off runs and the project's own scripts on each level.
Nothing here rebuilt the stages from synthesis.

=================  =========================================================================================
level              outcome
=================  =========================================================================================
``veery_pf``       SIGNOFF PASS: 28 checks passed, record among them; lock not applicable, since the
                   clone's folder has no locked copy beside it
``veery_pf_b0``    SIGNOFF PASS: 29 checks passed, frozen and record among them; lock not applicable as above
own checks, A0     PASS, with the figures listed above
own checks, B0     PASS, with the figures listed above
make               exits 0 after 47 min 49 s: both verdicts are PASS and every own script passes
=================  =========================================================================================

Release runs
------------

``signoff run ... --release`` in the working copy of 2d16241, where the lock is compared, on the same
databases:

=================  =========================================================================================
level              outcome
=================  =========================================================================================
``veery_pf``       SIGNOFF PASS under the release bars, 24 min 21 s: 29 checks passed, lock and record among
                   them; frozen, antenna, rebuilt, levels and faults not applicable
``veery_pf_b0``    SIGNOFF PASS under the release bars, 22 min 10 s: 30 checks passed, lock, frozen and record
                   among them; antenna, rebuilt, levels and faults not applicable
=================  =========================================================================================

Release 1.0 is commit 2d16241: the scripts of 5b068e9 build its A0 (close-h) and B0 (eco-b0-h), and the
commit holds their recorded figures and the empty pending list that these runs read.
