postroute-h and close-h: the post-route stage with a 20% slew margin and the detoured-net repair, and signoff-i
===============================================================================================================

``make close report_final gds BUILD=build/flow_g`` ran the post-route stage and the close stage again on
route-g's detailed route (``route.odb`` and ``route.spef``, unchanged since route-g: make's stamps of every
stage up to the detailed route hashed equal). The post-route stage's scripts changed in two ways (see
Post-route repair in the implementation plan):

- slew and capacitance are repaired to 20% under the limits, not 10%;
- each net that the extraction still shows over that target after ``repair_design`` is repaired once more on
  its own ratio of extracted to estimated wire capacitance (``repair_detoured_nets``, moved from the B0 ECO
  into ``flow/reroute.tcl``).

The post-route stage also no longer fills and writes the final views; the close stage does. The stage took
1 h 29 min at 14 threads, 83 min of it in the route from the guides (9 passes, 0 markers, peak 32.7 GB).
The close stage took 2 min 9 s.

The post-route stage
--------------------

All figures are the flow's own, at SS for setup and at the worse of SS and FF for hold. "Repaired" is the
repair's estimate before the new route (extracted wires where a net is unchanged, Steiner trees elsewhere);
"routed" is the extraction of the new route.

===================================  ======================  ======================  ======================
figure                               route-g, extracted      postroute-h, repaired   postroute-h, routed
===================================  ======================  ======================  ======================
setup at SS, worst / TNS             -115.0 ps               +10.7 ps / 0            -35.5 ps / -194.5 ps
hold, worst (FF)                     -6.9 ps                 +2.0 ps                 -3.2 ps (-4.2 ps TNS)
data slew over 300 ps                45 pins, 326.7 ps       0, worst 240.0 ps       0, worst 280.6 ps
===================================  ======================  ======================  ======================

- The first slew repair found 154 violations of the 240 ps target and added 132 buffers in 140 nets; then
  33 nets still over 240 ps on the extraction were repaired on their own wire ratio, and 24 were left as they
  were (buffers that the repair had just added, with short wires and up to 16 loads). After the setup and
  hold repairs, the second slew repair found no pin over 240 ps.
- 201 cells were added and 84 resized (69 of them VT swaps by the setup repair); 681 nets changed.
- Net ``_005401_`` (from ``stride_data[22]``), 291 ps on route-g's extraction and 306.9 ps in close-g, was
  one of the 33: 34.6 fF of wire extracted, repaired at 2.15 times the kit's wire RC. No pin is over 300 ps
  after the new route.

postroute-g, with the 10% margin and without the detoured-net repair, ended at -42.0 ps of setup, -0.5 ps of
hold at FF and 4 pins over 300 ps (worst 319.8 ps) after the same kind of route.

The close stage
---------------

On the route's own extraction (``postroute.spef``), before and after the 24 swaps, all LVT to SLVT:

===================================  =========================  =========================
figure (the flow's extraction)       before (postroute-h)       after (close-h)
===================================  =========================  =========================
setup at SS, worst / TNS             -35.5 ps / -194.5 ps       +5.4 ps / 0
hold at SS / FF, worst               +2.1 ps / -3.2 ps          +2.1 ps / +1.2 ps
data slew over 300 ps                0 pins, worst 280.6 ps     0 pins, worst 280.6 ps
swaps for setup / hold / slew        --                         18 / 6 / 0
===================================  =========================  =========================

- Setup: 18 data-path cells of the worst paths (AND2, OAI22, OR and AO cells and three buffers).
- Hold: the SLVT capture-side clock buffers of two gated subtrees of the replay unit
  (``g_entry_gate[1]`` and ``g_entry_gate[2]``, two ``BUFx24`` and one ``BUFx4`` each).

The generated list of swaps is ``runs/close-h-swaps.txt``; the layout picture of close-h is
``runs/close-h.png``.

signoff-i, A0
-------------

The whole sign-off run of close-h gives SIGNOFF PASS (29 checks passed; ``runs/signoff-i.rst``): setup +5.4,
+143.8 and +193.9 ps at SS, TT and FF, hold +1.9, +4.1 and +1.2 ps, data slew at most 280.6 ps at SS against
300 ps, register clock-pin slew at most 41.3 ps at TT, routing, the DRC deck and LVS clean. The figures of
setup and hold equal the close stage's own to the tenth of a ps at SS and FF, as on postroute-g and close-g.
