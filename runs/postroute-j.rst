postroute-j, eco-b0-j, postroute-k and eco-b0-k: clock wires kept at the rule's spacing, and the clock tree's slew
==================================================================================================================

These runs follow postroute-i and eco-b0-i (``runs/postroute-i.rst``, ``runs/eco-b0.rst``). Both stages there
kept every clock wire, but routed their new wires with the clock nets' non-default rules taken off. That left
three misses: B0 failed sign-off's routing check on two corner-spacing markers between kept clock wires and new
wires, ``core_clk`` arrived about 9 ps later in B0 at nearly every register (11.8 ps at most), and the own clock
slew check failed on both levels. All runs here start from route-i's ``route.odb`` in ``build/flow``, built
on an empty build folder in the session before, whose stamps hash equal, so no stage up to the detailed
route ran again.

What the new wires did
----------------------

``scripts/clock_neighbours.py`` measures, on a routed DEF, the parallel run of other nets' wire segments that
lie closer to a rule's wire segment (not a taper) than the rule's spacing:

=============  =======  =======  ========  =======  ======  =====  ==========
DEF            M2 (um)  M3 (um)  M4 (um)   M5 (um)  M6      M7     total (um)
=============  =======  =======  ========  =======  ======  =====  ==========
route-i        0.0      0.0      0.0       0.0      0.0     0.0    0.0
close-i        3.5      10.0     583.0     171.8    51.6    0.6    820.4
eco-b0-i       10.2     36.0     1,232.1   356.3    78.1    2.4    1,715.2
=============  =======  =======  ========  =======  ======  =====  ==========

route-i, routed with the rules on, has none away from the tapers. Every such wire in close-i and eco-b0-i is
a wire of the post-route stage or of the ECO. The rule's wires run 5.8 mm in all, 2.9 mm of it on M4 and
2.1 mm on M5.

Neighbour-track obstructions (postroute-j, eco-b0-j)
----------------------------------------------------

For the route, ``guard_clock_tracks`` (NEIGHBOUR TRACKS in ``flow/reroute.tcl``, commit d3cba17) puts a
routing obstruction of the wire's width on the track beside each segment of a rule's wire on M3 to M7, away
from its tapers, and beside every segment of the clock port nets there. New wires must then keep the default
spacing from the obstruction, which is at least the rule's spacing from the clock wire. Each obstruction
reaches past its segment's ends by twice the spacing and the width, and is cut wherever a wire or via of the
database, or a macro, comes within the spacing of it. On route-i this gives 8,149 obstructions over 12.8 mm
(M3 1.06 mm, M4 6.20 mm, M5 4.62 mm, M6 0.88 mm, M7 0.01 mm), in 35 s. They are removed after the route, and
the stage stops if their count does not return to its value before.

The first try of postroute-j stopped in the router's third pass::

    [ERROR DRT-1231] Pin u_region_table.entry_tag\[1763\]$_DFF_P_/D does not have access point

That error is the router's own check that a tile which routes a net holds one of the access points of each of
its pins (``FlexDRWorker::initNet_term_helper``); it had stopped attempt 1 of postroute-i in the same pass.
The pass (tile offset -5) is now logged as cut short and the route goes on with the next one (commit cbe4ec7).
In postroute-j two passes, both at offset -5, were cut short, and the passes after them went on.

postroute-j (scripts of cbe4ec7, 14 threads): the same repair as postroute-i (201 cells added, 84 resized,
681 nets changed, 8 of them clock nets), and 19 passes of the router::

    11258, 2344, 2344 (cut short), 1298, 910, 812, 731, 694, 694 (cut short), 703,
    125, 55, 25, 25, 7, 7, 7, 7, 7

The 7 markers left lie between an obstruction's end and a clock wire (``Lef58EolKeepOut`` and
``Lef58SpacingEndOfLine`` on M4 and M5, nets ``clknet_0_u_region_table.u_write_buffer.g_slot[0]...`` and
``clknet_0_u_pattern_table.g_entry_gate[2]...``); no pass can clear them, none touches a routed net, and they
go with the obstructions. The detailed route took 26 min 4 s, and the whole stage 29 min 46 s at a peak of
36.3 GB, against 25 min 12 s and 34.0 GB for postroute-i. close-j, its close stage, made 14 setup and 9 hold swaps.

eco-b0-j, B0 on close-j with the same scripts: 1,207 of 73,657 instances touched (1.64%: 1,190 added, 17
resized), 2,239 nets routed, none of them a clock net, and 27 passes (27,574 markers on the first, 7 left,
none on a routed net, no pass cut short); the detailed route took 45 min 52 s and the stage 50 min 38 s at a
peak of 37.0 GB (eco-b0-i: 49 min 40 s, 34.9 GB).

=====================================  ============================  ============================
figure                                 close-j (A0)                  eco-b0-j (B0)
=====================================  ============================  ============================
setup at SS, flow's extraction         +8.8 ps                       +7.9 ps
hold at SS and FF                      +3.5 ps, +1.2 ps              +15.2 ps, +1.6 ps (10 ps)
wires within the rule's spacing        5.8 um, all on M2             20.1 um (M2 13.8, M4 6.3)
clock nets changed against A0          --                            0 of 1,747
signal nets rewired against A0         --                            3,201 of 67,772 (4.72%)
clock latency, largest change          --                            +3.2 ps at ``bank_pattern_q[409]``
own clock slew check, flow's SPEF      FAIL: 124.4 ps at SS          FAIL: 123.5 ps at SS
=====================================  ============================  ============================

The clock latency change is from A0 to B0 at SS on the flow's extraction of each (``clock_latency_diff.tcl``
and ``compare_wires.py --latency``); eco-b0-i's was +11.8 ps. The clock root's input (``clkbuf_0_core_clk/A``,
121.2 ps on close-i and 128.0 ps on eco-b0-i) is now under 120 ps on both. The one pin left over the own
check's limit on both levels is ``u_pattern_table.g_read_gate[1].u_clock_gate.u_icg_5/CLK``, the far sink of
``clknet_leaf_30_core_clk``. That wire is route-i's own, which the post-route stage keeps; release 1.0's
close-h had 118.3 ps there because its post-route stage routed every net again, clock nets included.

Clock tree slew (postroute-k)
-----------------------------

``clknet_leaf_30_core_clk`` is driven by a BUFx12 and carries six SRAM clock chains, a delay chain and the two
read gates of bank 1 over 65 x 30 um; its pins read 124.4, 116.9 and 116.1 ps at SS on close-j. On the same
extracted wire an SLVT twin of the buffer gives 120.0 ps at the far gate, a BUFx16f 117.4 ps and a BUFx24
114.0 ps. ``resize_clock_drivers`` (CLOCK TREE SLEW in ``flow/reroute.tcl``, commit e714a5c) resizes the
buffer driver of each clock net with a pin over 115 ps at either corner through BUFx12f, BUFx16f, BUFx24 and
BUFx24 in SLVT, until its pins are under; on close-j's database it picks BUFx24 for this net alone and finds
nothing over on a second call. The resized cell's two nets are then routed again by the incremental route.

postroute-k (scripts of e714a5c, 14 threads): the repair added 205 cells and resized 85, the clock buffer
among them, and 691 nets changed, 10 of them clock nets (the 8 of postroute-j and the resized buffer's two).
The router took 19 passes again, two of them cut short by DRT-1231 at offset -5::

    11259, 2313, 2313 (cut short), 1313, 1026, 926, 728, 772, 772 (cut short), 763,
    77, 25, 22, 22, 7, 7, 7, 7, 7

with the same 7 markers between obstructions and clock wires left. The detailed route took 34 min 9 s and the
stage 38 min 54 s at a peak of 36.8 GB; the own clock slew and latency scripts shared the machine with its
first pass. close-k made 14 setup and 11 hold swaps.

=====================================  ============================  ============================
figure                                 postroute-k, extracted        close-k
=====================================  ============================  ============================
setup at SS, worst / TNS               -26.8 ps / -133.3 ps          +6.9 ps / 0
hold at SS                             +3.6 ps                       +3.5 ps
hold at FF, worst / TNS                -4.7 ps / -10.1 ps            +1.3 ps / 0
own clock slew check, flow's SPEF      --                            PASS: 110.5 ps at SS, 108.5 ps at FF
wires within the rule's spacing        --                            7.6 um, all on M2
=====================================  ============================  ============================

The far gate's pin now reads 110.5 ps at SS on the new route of ``clknet_leaf_30_core_clk`` (114.0 ps
estimated on route-i's wire). Against route-i's DEF, close-k's wires differ on 10 clock nets (the ten that the
stage routed) and on 1,609 of 67,571 signal nets (2.38%; postroute-i 832, 1.23%), 205 nets being new. The
repair passes rip up old nets that a marker touches; twice as many old nets moved as on postroute-i, and
whether the obstructions or the resized buffer's new wires caused the difference was not measured. close-k has 68,420 cells, four more than close-i, and 1,923 hold buffers.

signoff-k judged close-k: SIGNOFF PASS with 29 checks passed, setup +6.9 ps at SS and hold +1.3 ps at FF,
register skew 58.8 ps and port skew 25.0 ps at SS, and every own script of A0 passes (``runs/signoff-k.rst``).

eco-b0-k and eco-b0-l
---------------------

eco-b0-k, B0 on close-k with e714a5c, touched 1,043 of 73,661 instances (1.42%: 1,025 added, 18 resized) and
routed in 26 passes::

    26946, 5609, 4293, 3235, 2488, 2139, 2016, 1856, 1971, 1921,
    987, 496, 311, 141, 73, 68, 68, 46, 20, 20, 11, 8, 8, 8, 8, 8

The repair phase then stopped on the rule that ends a phase after four passes without a fall, at the 7 markers
between obstruction ends and clock wires and one more, M2 spacing between net ``_005486_`` and the SRAM
``u_pattern_table.u_bank0_way1_pattern.u_macro``, on a net that it routed, so the stage stopped. Those 7
markers never clear, so the rule cut the repair phase short after two of its seven passes at four times the
costs and before the seven at eight times. From 0154652 the repair phase runs its whole schedule unless clean; the incremental phase keeps the
rule. The stage took 57 min 32 s to that point, at a peak of 37.2 GB. A0's post-route stage also runs the
repair phase (postroute-k stopped it at pass 18 on the same rule, with only the 7 left), so close-k is a build
of e714a5c, and a build of 0154652 routes A0 again.

eco-b0-l is the same ECO with 0154652, run by hand outside make, since make would also route A0 again. Its
first run was stopped by the kernel for memory in its first route pass (31.0 GB resident), while A0's sign-off
run shared the machine; the second ran alone and had not ended its route when these records were written (first passes: 26,946
and 5,609 markers, as eco-b0-k's).
