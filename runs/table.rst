Runs
====

Timing is setup and hold at SS in the func mode at the stage reached: ideal clocks and placement parasitics
for placed runs, propagated clocks after the tree, global-route parasitics for routed runs. Hold is the worse
of SS and FF once the tree is built. Overflow is global placement's for placed runs and global route's after
it. DRC is detailed route's marker count. Area is the core with its utilization.

===========  ===============  ========  ==========  ========  ========  ======  ======================
run          stage reached    WNS (ps)  TNS (ps)    hold      overflow  DRC     area
===========  ===============  ========  ==========  ========  ========  ======  ======================
place-a      global place     n/a       n/a         n/a       0.099     n/a     31,333 um2, 51.9% (fp)
place-b      placed           -89.5     -23,498     +14.4     0.099     n/a     31,333 um2, 54.1%
place-c      placed           -75.9     -33,944     +14.4     0.099     n/a     31,333 um2, 54.1%
place-d      placed           +3.7      0           +14.1     0.099     n/a     31,371 um2, 53.4%
route-a      global route     -200.3    -66,592     +13.7     not 0     n/a     31,371 um2, 56.3%
place-e      placed           +6.1      0           +14.7     0.099     n/a     32,568 um2, 53.7%
cts-a        clock tree       -141.6    -56,435     +13.1     n/a       n/a     32,568 um2, 56.6%
route-b      detailed route   -222.2    -165,424    +5.6      0         68,528  32,568 um2, 56.6%
place-f      placed           -3.5      -25         +14.4     0.099     n/a     32,646 um2, 53.9%
route-c      detailed route   -404.3    -406,200    -4.4      0         48,506  32,646 um2, 55.9%
route-d      detailed route   -302.5    -266,900    -3.1      0         26,857  32,646 um2, 55.9%
fp-mid       global route     -600.0    -421,344    n/a       0         n/a     32,519 um2, 55.9%
fp-north     global route     -57.5     -10,754     +5.4      0         n/a     32,519 um2, 55.4%
cts-b        clock tree       -73.2     -5,338      n/a       n/a       n/a     32,519 um2, 55.0%
route-e      global route     +7.0      0           +10.0     0         60,287  32,519 um2, 55.1%
route-f      detailed route   -53.8     -77         +1.1      0         0       32,519 um2, 55.4%
postroute-f  detailed route   -81.8     -82         -13.8     0         0       32,519 um2, 55.5%
route-g      detailed route   -115.0    -149        -6.9      0         0       32,519 um2, 55.6%
postroute-g  detailed route   -42.0     -44         -0.5      0         0       32,519 um2, 55.6%
close-g      detailed route   +5.2      0           +1.0      0         0       32,519 um2, 55.6%
eco-b0-g     detailed route   +9.5      0           -0.011    0         0       32,519 um2, 56.1%
postroute-h  detailed route   -35.5     -195        -3.2      0         0       32,519 um2, 55.7%
close-h      detailed route   +5.4      0           +1.2      0         0       32,519 um2, 55.7%
eco-b0-h     detailed route   +8.7      0           +0.6      0         0       32,519 um2, 56.3%
route-i      detailed route   -115.0    -149        -6.9      0         0       32,519 um2, 55.6%
postroute-i  detailed route   -25.9     -136        -5.2      0         0       32,519 um2, 55.7%
close-i      detailed route   +5.3      0           +1.1      0         0       32,519 um2, 55.7%
eco-b0-i     detailed route   +5.6      0           +1.3      0         0       32,519 um2, 56.3%
postroute-j  detailed route   -29.9     -140        -4.7      0         7       32,519 um2, 55.7%
close-j      detailed route   +8.8      0           +1.2      0         7       32,519 um2, 55.7%
eco-b0-j     detailed route   +7.9      0           +1.6      0         7       32,519 um2, 56.3%
postroute-k  detailed route   -26.8     -133        -4.7      0         7       32,519 um2, 55.7%
close-k      detailed route   +6.9      0           +1.3      0         7       32,519 um2, 55.7%
eco-b0-k     detailed route   n/a       n/a         n/a       0         8       32,519 um2, n/a
route-j      detailed route   -115.0    -149        -6.9      0         0       32,519 um2, 55.6%
postroute-l  detailed route   -26.8     -133        -4.7      0         7       32,519 um2, 55.7%
close-l      detailed route   +6.9      0           +1.3      0         7       32,519 um2, 55.7%
eco-b0-m     detailed route   n/a       n/a         n/a       0         8       32,519 um2, n/a
route-k      detailed route   -115.0    -149        -6.9      0         0       32,519 um2, 55.6%
postroute-m  detailed route   -26.8     -133        -4.7      0         7       32,519 um2, 55.7%
close-m      detailed route   +6.9      0           +1.3      0         7       32,519 um2, 55.7%
eco-b0-n     detailed route   n/a       n/a         n/a       0         8       32,519 um2, n/a
eco-b0-o     detailed route   +11.3     0           +6.9      0         7       32,519 um2, 56.3%
route-l      detailed route   -115.0    -149        -6.9      0         0       32,519 um2, 55.6%
postroute-n  detailed route   -26.8     -133        -4.7      0         7       32,519 um2, 55.7%
close-n      detailed route   +6.9      0           +1.3      0         7       32,519 um2, 55.7%
eco-b0-p     detailed route   +11.3     0           +6.9      0         7       32,519 um2, 56.3%
route-m      global route     n/a       n/a         n/a       16        n/a     32,519 um2, 53.2% (pl)
route-n      detailed route   +20.8     0           +6.7      0         0       32,519 um2, 55.5%
route-o      detailed route   +20.8     0           +6.7      0         0       32,519 um2, 55.5%
postroute-q  detailed route   -62.4     -65         -5.8      0         19      32,519 um2, 55.7%
close-o      detailed route   +3.8      0           +3.4      0         19      32,519 um2, 55.7%
eco-b0-r     detailed route   +4.7      0           +7.1      n/a       19      32,519 um2, 56.2%
===========  ===============  ========  ==========  ========  ========  ======  ======================

route-b's DRC figure is the first detailed-route pass; the run had not converged when it was stopped.
route-c's timing is signoff-a's, on parasitics extracted from the routed database after one detailed-route
pass, and its DRC figure is that pass's marker report. route-d's timing is signoff-b's, after three
detailed-route passes, and its DRC figure is the router's report after the third.

fp-mid and fp-north (floorplan-a) are the refit floorplan from the frozen RTL with the macro row in the middle
and against the north edge. fp-mid's figure is its first global route, before any repair, since its stage was
stopped; its utilization is from the hold stage. route-e and route-f add the issue queue's compare stage on
the north floorplan, built with make in build/flow and build/flow_c. route-e has the earlier clock tree; its
detailed route was stopped in the second pass to free the machine for route-f, and its DRC figure is the
first pass's violation count. route-f has the tree of cts-b; its timing is signoff-c's on the clean route before the post-route repair,
and its DRC figure is the router's after 22 passes.
cts-b's figure is its trial t6, the tree stage alone on route-e's placement (estimates after the tree); route-f's
tree stage, built by make with the same script, gave the same setup figure and 55.0%.
postroute-f is make's post-route stage on route-f (repair on route-f's extraction, then a route from the
guides); its timing is signoff-d's, its hold figure the worst at FF, and its DRC figure the router's after 22
passes.
route-g (make, 7ec4ffc, ``build/flow_g``) adds the calibrated global-route estimate, the setup and slew
margins before routing and the leaf buffers at their registers; its timing is the post-route stage's reading
of ``route.spef`` before its repair, its hold figure the worst at FF, and its DRC figure the router's after 9
passes. postroute-g is its post-route stage (repair, then a route from the guides); its timing is signoff-e's
and its DRC figure the router's after 10 passes.
close-g is the close stage (threshold swaps on the routed database, no new route) on postroute-g; its timing is
signoff-f's and its DRC figure postroute-g's route, whose wires it keeps.
eco-b0-g is B0, the B0 ECO and its close stage on close-g (make eco_b0); its timing is signoff-g's at B0's
10 ps hold uncertainty, and its DRC figure the router's after 13 passes of the route from the guides.
postroute-h is the post-route stage on route-g again, with slew repaired to 20% under the limit and the
detoured-net repair (5b068e9); its timing is the close stage's reading of its extraction, before any swap, and
its DRC figure the router's after 9 passes. close-h is the close stage on postroute-h; its timing is
signoff-i's. eco-b0-h is B0 on close-h; its timing is signoff-i's at B0's 10 ps hold uncertainty, and its DRC
figure the router's after 22 passes of the route from the guides.

route-i is the flow to detailed route on an empty build folder, with route-g's scripts; it repeats route-g's
figures and pass counts. postroute-i is the post-route stage on it with the incremental route (third attempt,
see its record); its timing is its extraction before the close stage's swaps, and its DRC figure the router's
after 15 passes. close-i is the close stage on postroute-i; its timing is signoff-j's, equal to the close
stage's own extraction. eco-b0-i is B0 on close-i with the incremental route (0b89b5c); its timing is
signoff-j's at B0's 10 ps hold uncertainty, and its DRC figure the router's after 18 passes; signoff-j's
routing check found 2 corner-spacing markers there (see its record).

postroute-j adds the neighbour-track obstructions and the handling of DRT-1231 (cbe4ec7) to postroute-i's
stage on route-i; its timing is its extraction before the close stage's swaps, and its DRC figure the
router's after 19 passes: 7 markers between an obstruction's end and a clock wire, on no routed net, which go
with the obstructions. close-j is its close stage and eco-b0-j B0 on close-j (27 passes, the same 7 markers);
their timing is the flow's extraction, not judged by a sign-off run. postroute-k adds the resize of a clock
buffer over the clock slew target (e714a5c); close-k is its close stage, with signoff-k's timing. eco-b0-k,
B0 on close-k with e714a5c, stopped at the end of its route with 8 markers, one of them (M2 spacing against an
SRAM) on a net that it routed; eco-b0-l is the same ECO with the repair phase run to its end (0154652), with
signoff-k's timing at B0's 10 ps hold uncertainty. Their records are in ``runs/postroute-j.rst``.

route-j, postroute-l, close-l and eco-b0-m are rebuild-a, one ``make signoff`` of 56849d7 from an empty build
folder (``runs/rebuild-a.rst``). route-j repeats route-i's passes and markers, so its row is route-i's;
close-l's ``final.def`` is close-k's byte for byte, so the rows of postroute-l and close-l are those of
postroute-k and close-k, and close-l's timing is signoff-l's. eco-b0-m, B0 on close-l, stopped at the end of
its route with the same 8 markers as eco-b0-k after the repair phase's whole schedule (38 passes), one of them
(M2 spacing against an SRAM) on a net that it routed.

route-k, postroute-m, close-m and eco-b0-n are rebuild-b, one ``make signoff`` of 0cd2eda from an empty build
folder (``runs/rebuild-b.rst``). route-k and postroute-m repeat route-j's and postroute-l's passes and markers;
close-m's timing is the flow's extraction, with close-l's figures. eco-b0-n, B0 on close-m, ended its route
with eco-b0-k's 8 markers, one of them (M2 spacing against an SRAM) on a net that it routed; its rounds of
keep-outs reported the same marker, since the router does not read the database again in the same process,
and the run was stopped in the third round.

eco-b0-o is B0 on close-m with the obstructions along the macro edges (fc53507), run outside make on
rebuild-b's A0 build folder, with its close stage and signoff-n run by a7f0169's ``make signoff`` recipe
(``runs/eco-b0-o.rst``). Its timing is signoff-n's at B0's 10 ps hold uncertainty, and its DRC figure the
router's after 30 passes: the 7 markers between obstruction ends and clock wires, none on a routed net.

route-l, postroute-n, close-n and eco-b0-p are rebuild-c, one ``make signoff`` of a7f0169 from an empty build
folder, finished by a second ``make signoff`` of 70bca8d on the same build folder after the first stopped in
its recipe (``runs/rebuild-c.rst``). route-l and postroute-n repeat route-k's and postroute-m's passes and
markers; close-n's and eco-b0-p's DEFs are close-m's and eco-b0-o's byte for byte, so their rows are those of
close-m and eco-b0-o, with signoff-o's timing, which equals signoff-n's.

function-a (``runs/function-a.rst``) is the function checks of 66bc7bb and the scratch runs of the next-entry
mutant; it judged the testbench, not a layout, so it has no row of its own.

threads-a (``runs/threads-a.rst``) decided the thread counts of placement, the clock tree, hold repair and the
global route: each stage's database at 14 threads is the same as at 4, so it has no row of its own.

route-m and route-n are rebuild-d (``runs/rebuild-d.rst``), the first layouts of the RTL of 3b1fb11, whose
placements are the same. route-m (374c286) stopped in the global-route stage on 16 overflow, before any repair,
so its timing is not given and its area is the placement's. route-n (0263304, 0.10 held back on M4 and M6)
gives the global-route stage's timing and its detailed route's markers after 10 passes; its post-route stage
(postroute-o) aborted inside the router in its second incremental pass, after a first pass cut short by
DRT-1231, so it has no row.

route-o, postroute-q and close-o are rebuild-e, one ``make signoff`` of 6e01ac0 from an empty build folder
(``runs/rebuild-e.rst``), the first layout of the RTL of 3b1fb11 past the detailed route. route-o repeats
route-n's passes and markers, with route-n's global-route timing. postroute-q's timing is its extraction before
repair (as for the other post-route rows) and its DRC figure the router's 19 markers after its second process's
18 passes, none on a routed net. close-o's timing is the flow's extraction after its swaps. B0's ECO on it
(eco-b0-q) stopped on one short between a new pin and a kept clock wire after its second route process, and
has no row; nor has postroute-p, the trial of 6e01ac0's post-route stage on route-n's database, which was
stopped in its route.

eco-b0-r is B0 on close-o with a71649c, which places new cells away from kept clock wires, built by
``make signoff`` of a71649c on rebuild-e's build folder, which also ran signoff-q on both levels
(``runs/eco-b0-r.rst``). Its timing is signoff-q's at B0's 10 ps hold uncertainty, and its DRC figure the
router's 19 markers after 30 passes, none on a routed net; the incremental global route gives no overflow
figure.
