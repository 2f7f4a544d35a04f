route-i and postroute-i: why the router failed on a routed database, and the incremental route
==============================================================================================

route-i is the flow from synthesis to detailed route on an empty build folder (``make route
BUILD=build/flow``), with the scripts of 8baaad6, whose stages up to the detailed route are those of route-g.
It ended as route-g did: the detailed route reached 0 markers in 9 passes (46,167, 14,851, 13,536, 1,086,
189, 12, 7, 7, 0), in 72 min 47 s at 14 threads with a peak of 30.5 GB. Each stage's wall time, from the
dates of its files:

=====================================  ==========
stage                                  wall time
=====================================  ==========
synthesis                              1 min 5 s
floorplan, power grid, scan flops      1 min 8 s
placement                              9 min 13 s
clock tree and scan stitching          6 min 55 s
hold repair, both modes                4 min 33 s
global route with its repairs          18 min 2 s
detailed route and extraction          75 min 56 s
total to ``route.odb`` and its SPEF    1 h 56 min 53 s
=====================================  ==========

The router's markers on an unchanged database
---------------------------------------------

The post-route stage and the B0 ECO used to remove every signal wire and route the block again from the
guides, because the router had failed on route-f's repaired database (6,027 markers on its first pass, 1,329
of them M1 and M2 spacing that it also reported on the unchanged database, and DRT-1231 on cells that the repair
had not touched). The markers on the unchanged database were read first. A session read ``route.odb`` and
ran the router's first pass with nothing to route (``detailed_route -droute_end_iter 1``)::

    [INFO DRT-0199]   Number of violations = 1322.
    Viol/Layer          M1     M2     M3
    Metal Spacing      413    907      2

route-i's own route had ended with none. The same pass with the non-default rules taken off the 502 nets
that carry one (the upper clock nets, ``CTS_NDR_*``, double spacing at the default width) found none in the
first half of its tiles, where the pass with the rules had found 491::

    Completing 50% with 0 violations.

(That session was then stopped by the kernel for memory, since it ran beside the first one; the two together
passed 48 GB.) The markers therefore come from the rules. The router gives the pin stub of such a net a taper
when it routes it, so that the stub keeps the default spacing next to the pin, and writes the taper into the
wire, but on reading a routed database it applies the net's rule to every segment, and the stubs then break the
double spacing against the pins and wires around them. From its fourth pass on, the router's own schedule
rips up every routed net that a marker touches, and in its passes 17, 25 and so on every net of a marked
tile, so on route-f's repair these markers spread the repair over the whole block and rewired clock nets.
DRT-1231 is the router's check that a pin has an access point inside the tile being repaired. The access
points are computed again in each session, and a routed net whose via stands on a pin where the new
computation gives no point inside the tile stops the route. The more markers, the more tiles are repaired,
and the more often a pin meets a tile's edge.

Fill, filler cells and the router's settings were ruled out: ``route.odb`` holds no fill, and the route and
the later call use the same layers and options (``set_routing_layers -signal M2-M7`` and no via-in-pin
settings in both).

The incremental route
---------------------

The stages now route only the nets without wires (``route_incremental`` in ``flow/reroute.tcl``, see
Incremental route in the implementation plan). Three attempts on route-i's database, each with the post-route
stage's repair unchanged (201 cells added, 84 resized, 681 nets changed, 681 nets to route, 8 of them clock
nets on cells that the repair changed, and 1,738 routed clock nets kept):

=======  ==================================================  ===================================================
attempt  route                                               result
=======  ==================================================  ===================================================
1        the router's incremental mode on every pass, with    11,880 markers after pass 0 and 3,236 after pass 1;
         the clock rules in place                             stopped in pass 2 (offset -5) with
                                                              ``[ERROR DRT-1231] Pin cfg_spatial_init\[3\]$_SDFF_PP0_/D
                                                              does not have access point``
2        the same, with the clock rules taken off while it    10,518 after pass 0, 1,719 after pass 1, then 755,
         routes                                               467, 393, 296 and a floor of 182 to 256; stopped
                                                              after 19 passes with 194 markers, 184 of them on
                                                              nets that it routed (66 shorts, 79 end-of-line
                                                              keep-out, mostly M2 and M3)
3        ten incremental passes, then search-and-repair       10,617 after pass 0, 280 after the tenth; the
         passes that rip up old nets too but no clock net     repair passes then took it to 41, 16, 11, 11 and 0
         (their guides set aside), clock rules off            after 15 passes in all
=======  ==================================================  ===================================================

Attempt 1 took 16 min for its first pass while another router session shared the machine, and attempt 2 took
5 min; their later passes took about one minute each, since only marked tiles are repaired.

Attempt 3 is the stage as committed. Its detailed route took 21 min 20 s and the whole stage 25 min 12 s at 14
threads, with a peak of 34.0 GB (GNU time). Every routed clock net was put back with its own wire, as the
stage checks, and the nets that the stage routed are the only ones whose wires changed apart from those that
the repair passes moved. ``scripts/compare_wires.py`` on route-i's DEF against close-i's final DEF::

    compare_wires: clock nets in both: 1747, wires differ on 8
    compare_wires: signal nets in both: 67571, wires differ on 832 (1.23%)
    compare_wires: signal nets with the same pins in both: 67404, wires differ on 665 (0.99%)
    compare_wires: nets only in B0 (new): 201, only in A0 (removed): 0

The 8 clock nets are the 8 that the incremental global route had taken the wires off, since the repair
changed a cell on them (issue-queue entry leaves). On A0 the check's verdict (FAIL, since it judges B0 against
A0) does not apply; it was run here only for the figures.

close-i
-------

The close stage on postroute-i (``make close``, with the capture-clock lookup of ``flow/vt_swap.tcl`` mended:
a hold path into an SRAM, whose clock pin is ``clk``, stopped the first close run with ``invalid command name
"NULL"``) took 13 setup and 10 hold swaps, and no slew swap:

===================================  ======================  ======================
figure                               postroute-i, extracted  close-i
===================================  ======================  ======================
setup at SS, worst / TNS             -25.9 ps / -135.9 ps    +5.3 ps / 0
hold at SS                           +2.5 ps                 +2.3 ps
hold at FF, worst / TNS              -5.2 ps / -10.3 ps      +1.1 ps / 0
data slew, worst                     275.1 ps (limit 300)    275.1 ps
===================================  ======================  ======================

For comparison, postroute-h (route from the guides) ended at -35.5 ps of setup and -3.2 ps of hold at FF
before its close stage, and close-h at +5.4 ps and +1.2 ps. close-i has 68,416 cells, as close-h has, and
1,919 hold buffers.
