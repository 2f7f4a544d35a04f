eco-b0-o: B0's ECO with obstructions along the macro edges
==========================================================

The marker
----------

eco-b0-k, eco-b0-m and eco-b0-n (B0 on close-k, close-l and close-m, one database) each ended their route
with one marker on a net that they had routed::

    violation type: Metal Spacing
        srcs: net:_005486_ inst:u_pattern_table.u_bank0_way1_pattern.u_macro
        bbox = (100.9670, 59.7060) - (100.9800, 59.7240) on Layer M2

The net drops from M2 to M3 at x = 100.953 um, on the last M3 track before the bank-0 way-1 pattern SRAM,
whose outline starts at x = 100.980 um and whose obstruction covers M1 to M4 over the whole macro
(``fakeram_256x64``, LEF ``OBS``). An M3 wire on that track keeps 18 nm from the obstruction (27 nm from the
track to the edge, less half the 18 nm width), but a VIA23's M2 enclosure reaches 14 nm to each side of the
track, so it stands 13 nm from the obstruction, against the 18 nm that M2 asks. No VIA23 fits on that track
beside a macro.

What lay around it, read from eco-b0-n's database as the route left it (``eco_b0_unclean.odb`` of rebuild-b,
written out as DEF and read for every routed shape with x = 100.890 to 100.979 um and y = 47.0 to 60.1 um):
the net's M3 wire runs on x = 100.953 um from y = 47.439 to 59.715 um, with a VIA23 at each end, the upper
one the marked one. The track one pitch further from the macro, x = 100.917 um, carries only
``rd_out[11]`` of the bank-0 way-0 SRAM from y = 47.367 to 47.709 um and is free above that over the whole
run. A VIA23 there would keep 49 nm from the macro. So every repair pass of the schedule put the via back on
a track where none fits while a legal one was free beside it, and the eight passes at eight times the costs
(eco-b0-m) did the same.

Rounds in a router process of their own
---------------------------------------

rebuild-b had found that a round in the stage's own process cannot work, since the router keeps its first copy
of the database. Two trials ran such a round in a process of its own, on eco-b0-n's ``eco_b0_unclean.odb``
read back, at 14 threads, with the scripts of ec559bf (whose route_passes counts a first pass cut short by
DRT-1231 as run with no count):

- trial 3: the wire of ``_005486_`` removed and an M2 obstruction laid along the SRAM's edge, over
  x = 100.962 to 100.980 um and y = 59.2 to 60.2 um; one incremental pass, then the repair phase. The first
  pass stopped on ``[ERROR DRT-1231] Pin u_event_counters.counter_value\[32\]$_SDFF_PP0_/SE does not have
  access point`` after 20 to 30% of its tiles. The repair pass that followed counted 0 markers, and the
  route ended with ``_005486_`` still without a wire.
- trial 4: the same, with the guides of every other net (68,765 nets) set aside, so that only the marked net
  had guides. The first pass stopped on the same pin, and the rest went as in trial 3.

The flop ``u_event_counters.counter_value[32]`` was not touched by the ECO, but its scan-enable net
``net14129`` (driven by ``load_slew14129``, a BUFx24, 34 pins) was rewired by the ECO's repair passes beside
it: close-m's wire reaches the SE pin with an M2 segment from x = 35.748 to 35.937 um, eco-b0-n's with two
pieces (35.748 to 35.910 and 35.901 to 35.937 um) and a new M3 and VIA34 at x = 36.045 um. The router does
not route that database again from a process of its own. A repair pass counts markers only in the tiles that
hold them, so its count of 0 after a first pass cut short judged nothing: since fc53507 the repair phase
starts only after an incremental pass that ran to its end, a count from a pass cut short never ends the
route, and a route whose last pass was cut short stops the stage (``scripts/route_passes_check.tcl``, in
``make ci``).

Obstructions along the macro edges
----------------------------------

fc53507 keeps new vias off the last track instead (MACRO EDGES in ``flow/reroute.tcl``). For the ECO's
route, each of the 16 macros gets a routing obstruction one spacing (18 nm) wide, flush with its outline,
along its left and right edges on M2 (where a VIA23's M2 enclosure reaches across the edge) and along its
lower and upper edges on M3 (where a VIA23's or VIA34's M3 enclosure does the same along the track). A new
via on the last track then overlaps the obstruction, and a new wire keeps from it at least the spacing that
it must keep from the macro. Each obstruction is cut wherever a wire or via of the database comes within
the layer's spacing of it, as the clock wires' neighbour-track obstructions are, so no existing shape meets
one; they are removed after the route with the others. On close-m they are 80 pieces, 1,209.9 um on M2 and
412.7 um on M3. A0's post-route stage routes without them, since its route has never left a marker on a net
that it routed and they would change the signed-off A0 database with nothing to remove.

eco-b0-o
--------

``flow/eco_b0.tcl`` of fc53507's working tree, before route_passes' rule above was added (it changes
nothing in a route without a pass cut short, and this route had none), run outside make on rebuild-b's A0
build folder (close-m) into a build folder of its own, at 14 threads, from 16:01 to 16:58 UTC, with other
jobs beside it during its first half hour (threads-a's runs at 14 threads, and trial reads of the database).

- The repair is eco-b0-n's: 1,043 of 73,661 instances touched (1.42%: 1,025 added, 18 resized, 0 moved),
  1,885 nets changed, 1,929 nets to route, none of them a clock net; 1,746 routed clock nets kept; 8,149
  neighbour-track obstructions beside 504 clock nets' wires, as eco-b0-n.
- The route ran 30 passes, 10 incremental and 20 of repair::

      26954, 5638, 4308, 3262, 2583, 2165, 1969, 1856, 1951, 1903,
      1000, 676, 496, 368, 272, 166, 135, 115, 67, 41, 40, 40, 8, 8, 8, 7, 7, 7, 7, 7

  and ended with 7 markers, all between obstruction ends and the wires of two clock nets
  (``clknet_0_u_region_table.u_write_buffer.g_slot[0].u_slot_gate.gated_clk`` on M5 and
  ``clknet_0_u_pattern_table.g_entry_gate[2].u_clock_gate.gated_clk`` on M4: six EOL keep-out and one
  end-of-line spacing marker), the same 7 that A0's post-route stage leaves, and 0 on a net that it routed.
  ``_005486_`` routed without a marker. Every clock net's wire was put back unchanged (the stage checks each
  one's shapes), and no net was left without a wire.
- The stage took 56 min 42 s (51 min 47 s of them in the detailed route) at a peak of 37.1 GB (GNU time;
  the router's own peak 36.2 GB). eco-b0-n took 1 h 10 min 52 s to the end of its route on rebuild-b's
  slower day, with 26 passes.
- The stage's own timing after the route, on Steiner estimates for the nets that it changed and A0's
  extraction for the rest, before the close stage: setup +9.4 ps at SS and +192.8 ps at FF, hold +14.8 ps
  at SS and +8.0 ps at FF; 69,445 cells without taps and fill.

Close and sign-off: signoff-n
-----------------------------

B0's close, GDS, report and sign-off run, A0's sign-off run and both levels' own scripts then ran through
``make signoff`` of a7f0169 (the recipe that ``make signoff`` uses from an empty build folder), in a clone
whose build folder linked rebuild-b's A0 build folder and eco-b0-o's folder, with ``make -o`` on A0's
``final.odb`` and ``final_summary.txt`` and on B0's ``eco_b0.odb`` so that nothing before them was built
again; 17:00 to 17:24 UTC (23 min 44 s), at most 12.4 GB. The rehearsal of the next section's run was
started beside it at 17:01. Both sign-off runs are signoff-n; the excerpts are
``runs/signoff-n-a0-excerpts.txt`` and ``runs/signoff-n-b0-excerpts.txt``.

=========================  ======================================  ======================================
figure                     A0, close-m (signoff-n)                 B0, eco-b0-o and its close (signoff-n)
=========================  ======================================  ======================================
verdict                    SIGNOFF PASS, 29 passed                 SIGNOFF PASS, 30 passed (frozen among
                                                                   them)
setup at SS / TT / FF      +6.9 / +143.3 / +192.2 ps               +11.3 / +143.6 / +193.0 ps
hold at SS / FF            +3.5 / +1.3 ps                          +13.5 / +6.9 ps
data slew, worst           259.9 ps at SS (limit 300)              228.6 ps at SS (limit 240)
clock slew, sign-off       36.1 ps at TT (limit 60)                36.1 ps at TT (limit 60)
clock slew, own script     110.5 ps (limit 120)                    109.2 ps (limit 120)
register / port skew       58.8 / 25.0 ps at SS                    57.2 / 25.4 ps at SS
routing, DRC, LVS, IR      pass                                    pass
close stage                (close-m)                               0 setup, 0 hold and 3 slew swaps
instances touched          --                                      1,046 of 73,661 (1.42%): 1,025 added,
                                                                   21 resized, 0 moved
hold buffers               1,923, 1.39% of cell area               2,222, 1.58% of cell area (299 added
                                                                   by the ECO)
wires against A0           --                                      0 of 1,747 clock nets differ; 3,006 of
                                                                   67,776 signal nets (4.44%), 2,201 of the
                                                                   66,971 with unchanged pins (3.29%)
clock latency against A0   --                                      at most +3.2 ps at a register pin
                                                                   (``u_pattern_table.update_index[7]``),
                                                                   +0.8 ps at an SRAM clock pin, SS
=========================  ======================================  ======================================

Every own script passed on both levels (``make own_checks`` and ``make own_checks_b0``: four-state and scan
shift simulations, SLVT share 1.2%, hold-buffer share, clock slew, clock figures, clock neighbours, instances
touched, wire comparison). The skews are sign-off's figures (``clock_skew_ns`` and ``port_skew_ns`` of each
run's clocks check); the own clock figures script reads ``core_clk``'s spread over all 8,743 registers on the
same extraction as 66.1 ps on A0 and 64.6 ps on B0.
