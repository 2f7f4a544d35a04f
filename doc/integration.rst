Veery-PF integration notes
==========================

These notes are for chip integration of ``veery_pf``, revisions A0 and B0. The ports and their behaviour
are in the interface specification; the unit structure, floorplan and clock tree are in the implementation
plan. Each figure names the run that made it; the runs are listed in the run table. Timing figures rest on
the SRAMs' typical-only views, used at every corner with a 10% derate, and are estimates in that respect.

Views
-----

``make views`` builds, for A0 in ``build/flow/views`` and for B0 in ``build/flow_b0/views``
(``BUILD=build/NAME`` picks another folder), from the databases that ``make signoff`` builds:

==========================  ===================================================================================
file                        contents
==========================  ===================================================================================
``veery_pf.gds``            the layout, with fill, streamed by ``flow/gds.tcl``
``veery_pf.lef``            abstract LEF, ``write_abstract_lef -bloat_occupied_layers``: pins, and each used layer
                            as one obstruction
``veery_pf_SS.lib``,        Liberty timing model at each corner, ``write_timing_model``, functional mode
``veery_pf_TT.lib``,
``veery_pf_FF.lib``
``veery_pf.v``              the netlist without taps and fill
``veery_pf_SS.spef``,       the extracted parasitics of the routed block; the kit has one RC set, so the three
``veery_pf_TT.spef``,       files are one extraction (``flow/report_final.tcl``)
``veery_pf_FF.spef``
``sdc/``                    the SDC of each mode (``veery_pf_func.sdc``, ``veery_pf_shift.sdc``) with the files
                            that they source; B0's are A0's with the B0 patch applied
``ports.txt``               the port list that each model is checked against
==========================  ===================================================================================

How the timing models are written (``flow/views.tcl``):

- Each corner is written in an OpenROAD session that has loaded only that corner's libraries. With several
  corners loaded, a fast model takes the slow clock-to-output delays and hides hold misses at the top.
- The SDC is read with ``set_driving_cell`` turned off, since ``write_timing_model`` would count the port's
  driving cell into every arc from that port.
- Source latency is set to 0, so the models start at the clock ports, and the block's own insertion delay
  is inside the arcs.
- ``scripts/check_view_lib.tcl`` reads each model back in a fresh OpenSTA and fails unless it has one pin
  for every port and no other pin.

Outline, pins and layers
------------------------

The die is 371.520 x 92.880 um (4.000:1, 34,507 um2), the core 367.200 x 88.560 um, with the long axis
east-west. The block routes on M1 to M7; M8 and M9 are free over it. The supply pins ``VDD`` and ``VSS`` are
the M7 straps, which run north-south over the whole core height at 10.8 um pitch; the top connects to them
from M8.

The signal pins, from the A0 database of close-h, the database that make builds, are the same as postroute-f's (``scripts/pin_map.py``, which reads the final DEF; B0's pins
are A0's). Spans are measured along the edge from the die's south-west corner:

=====  =================  ======  ====  =====  ========================
edge   port               dir     pins  layer  span along the edge (um)
=====  =================  ======  ====  =====  ========================
west   ``core_clk``       input   1     M4     2.748 to 2.748
west   ``core_rst_n``     input   1     M4     3.420 to 3.420
west   ``scan_en``        input   1     M4     4.092 to 4.092
west   ``scan_in``        input   20    M4     4.764 to 17.532
west   ``scan_out``       output  20    M4     18.204 to 30.972
west   ``fab_clk``        input   1     M4     31.644 to 31.644
west   ``fab_rst_n``      input   1     M4     32.316 to 32.316
west   ``ahb_haddr``      input   12    M4     32.988 to 40.380
west   ``ahb_hrdata``     output  32    M4     41.052 to 61.884
west   ``ahb_hready``     input   1     M4     62.556 to 62.556
west   ``ahb_hreadyout``  output  1     M4     63.228 to 63.228
west   ``ahb_hresp``      output  1     M4     63.900 to 63.900
west   ``ahb_hsel``       input   1     M4     64.572 to 64.572
west   ``ahb_hsize``      input   3     M4     65.244 to 66.588
west   ``ahb_htrans``     input   2     M4     67.260 to 67.932
west   ``ahb_hwdata``     input   32    M4     68.604 to 89.436
west   ``ahb_hwrite``     input   1     M4     90.108 to 90.108
north  ``trn_valid``      input   1     M5     16.668 to 16.668
north  ``trn_type``       input   16    M5     17.196 to 25.116
north  ``trn_status``     input   2     M5     25.644 to 26.172
north  ``trn_pc``         input   48    M5     26.700 to 51.516
north  ``trn_line``       input   46    M5     52.044 to 75.804
south  ``req0_data``      output  48    M5     180.588 to 207.660
south  ``req0_ready``     input   1     M5     208.236 to 208.236
south  ``req0_valid``     output  1     M5     208.812 to 208.812
south  ``fb_valid``       input   1     M5     209.388 to 209.388
south  ``fb_data``        input   50    M5     209.964 to 238.188
south  ``req1_data``      output  48    M5     238.764 to 265.836
south  ``req1_ready``     input   1     M5     266.412 to 266.412
south  ``req1_valid``     output  1     M5     266.988 to 266.988
=====  =================  ======  ====  =====  ========================

395 signal pins; supply pins VDD, VSS; die 371.520 x 92.880 um.

Pin groups sit over the logic that uses them (implementation plan, Floorplan): ``trn_`` over the front end,
the request and feedback channels over the central zone, and AHB-Lite, clocks, resets and scan on the west
edge beside the fabric zone.

Clocks
------

============  ========  =========  =====================================================================
clock         period    frequency  relation
============  ========  =========  =====================================================================
``core_clk``  1.176 ns  850 MHz    asynchronous to ``fab_clk``; every crossing is a synchronizer or a
                                   four-phase handshake (implementation plan, Clocks, resets and test)
``fab_clk``   4.0 ns    250 MHz    asynchronous to ``core_clk``
============  ========  =========  =====================================================================

Both clocks enter on the west edge. Insertion delay and skew at the registers, extracted, at SS and FF:

==========  ======  =======================================  ================  ====================
clock       corner  register latency min / mean / max        spread            run
==========  ======  =======================================  ================  ====================
core_clk    SS      386.0 / 419.0 / 473.1 ps (8,743 pins)    87.1 ps           close-h
core_clk    FF      246.1 / 269.3 / 312.7 ps                 66.6 ps           close-h
fab_clk     SS      143.2 / 152.0 / 157.4 ps (204 pins)      14.2 ps           close-h
fab_clk     FF      87.0 / 91.4 / 95.1 ps                    8.1 ps            close-h
==========  ======  =======================================  ================  ====================

The mean arrivals that the port budgets count from are 419.0 ps (SS), 324.3 ps (TT) and 269.3 ps (FF) for
``core_clk``, and 152.0, 113.3 and 91.4 ps for ``fab_clk`` (signoff-i). The port
registers lie within 26.0 ps of the mean at SS (limit 58.8 ps), and clock slew at register pins is at most
41.3 ps at TT (signoff-i). The figures are from A0's make-built database (close-h), which is signed off. B0 keeps
A0's tree; its mean arrivals are 418.7, 324.0 and 269.1 ps for ``core_clk`` and 152.1, 113.3 and 91.5 ps for
``fab_clk``, and its port skew is 25.8 ps at SS (eco-b0-h, signoff-i).

In shift mode both clock ports run at 100 MHz.

Port budgets
------------

Budgets count from the mean clock arrival at the block's registers (``at_mean_arrival`` in the SDC), so
the top's clock latency at the block's clock pin plus the block's mean insertion delay gives the port's
reference. Minimum delays are 0 at every port.

==========================================  =========  ===================  ==============================
ports                                       clock      input delay (max)    output delay (max)
==========================================  =========  ===================  ==============================
``trn_*``                                   core_clk   470 ps               --
``fb_*``                                    core_clk   590 ps               --
``req0_ready``, ``req1_ready``              core_clk   530 ps               --
``req0_valid``, ``req0_data``, ``req1_*``   core_clk   --                   530 ps
``ahb_*`` inputs                            fab_clk    1.6 ns               --
``ahb_hrdata``, ``ahb_hreadyout``,          fab_clk    --                   1.6 ns
``ahb_hresp``
``scan_en``, ``scan_in[18:0]``,             core_clk   40% of the period    40% of the period
``scan_out[18:0]``
``scan_in[19]``, ``scan_out[19]``           fab_clk    40% of the period    40% of the period
``core_rst_n``                              core_clk   40% of the period    --
``fab_rst_n``                               fab_clk    40% of the period    --
==========================================  =========  ===================  ==============================

Inputs are modelled as driven by ``BUFx4_ASAP7_75t_L`` and outputs load 10 fF. Every input and output is
registered inside the block, except ``ahb_hrdata``, ``ahb_hreadyout`` and ``ahb_hresp``, which are driven
from registers through the read multiplexer, and ``req0_ready`` and ``req1_ready``, which complete the
handshake in their own cycle and select the channels' and the queue's next state.

Resets
------

Both resets are asynchronous at the pins, active low, and synchronized inside by two flops in their own
domain (interface specification, Resets seen at the ports). Their order of release is free.

==============  ===============  ===========================================================================
reset           minimum length   what it clears
==============  ===============  ===========================================================================
``core_rst_n``  20 ns            every core unit, the event counters, the core configuration (to the default
                                 values) and both core-side handshake signals; sets the configuration request
                                 flag; starts the 256-cycle init sweeps when released
``fab_rst_n``   16 ns            the tuning registers (to the default values) and the fabric side of both
                                 handshakes; sets the send-pending bit, so the configuration is sent again
==============  ===============  ===========================================================================

Scan
----

All 8,947 flops are scan flops (``SDFHx1``, whose output is QN, so each chain inverts between flops), in 20
chains stitched in leaf clock order after the clock tree. Shift mode is ``scan_en`` = 1, which also opens
every clock gate through its test enable; in functional mode ``scan_en`` is tied 0.

=======  ==========  ==========================  =====================================================
chains   clock       ports                       length
=======  ==========  ==========================  =====================================================
0 to 18  core_clk    ``scan_in[18:0]``,          461 flops (chains 0 to 2) and 460 (chains 3 to 18)
                     ``scan_out[18:0]``
19       fab_clk     ``scan_in[19]``,            204 flops
                     ``scan_out[19]``
=======  ==========  ==========================  =====================================================

No chain ends on a synchronizer's first stage, and no chain mixes clocks, so there are no lock-up latches.
The chain order is in ``build/flow/scan_chains.json``, and ``scripts/scan_shift_sim.py`` shifts a pattern
through every chain of the final netlist (own check, ``make own_checks``).

Power and static IR drop
------------------------

The grid uses M1 and M2 rails, M5 straps at 5.4 um and M6 straps at 10.8 um, and M7 straps as the supply
pins. Figures from the whole sign-off runs, at TT for power and with the supplies fed at the M7 straps for
IR drop:

======================================  ==========================  ==========
figure                                  value                       run
======================================  ==========================  ==========
total power at TT (workload activity)   85.19 mW                    signoff-i
of which the SRAM macros                70.4 mW                     signoff-i
internal / switching / leakage          51.9 / 6.3 / 2.2 mW         signoff-i
clock network                           5.3 mW                      signoff-i
static IR drop, VDD / VSS               2.17% (15.2 mV) / 1.96%     signoff-i
limit                                   3% of the supply per rail   specification
======================================  ==========================  ==========

The macros' power is what their typical Liberty views state, so power and IR drop are estimates. The worst
drop lies at the stride table's first macro (``u_stride_ram0``) in the front end.

Macros
------

Sixteen SRAM macros in one row against the north edge (implementation plan, Memories, Floorplan). Their pins
face shared vertical channels. They have typical timing views only.

==========================  =====  ==========================  =================================================
master                      count  instance wrapper            use
==========================  =====  ==========================  =================================================
``fakeregfile_64x64``       1      ``bitmap_ram``              accessed-line bitmap of each region entry
``fakeram7_64x28``          1      ``trigger_ram``             trigger word of each region entry
``fakeram_256x64``          8      ``pattern_ram``             PHT patterns, one macro per bank and way
``fakeram7_256x32``         4      ``tag_ram``                 PHT tags and confidence
``fakeregfile_128x64``      2      ``stride_ram``              stride entries
==========================  =====  ==========================  =================================================

Macro area is 7,906 um2 of the 32,519 um2 core.

B0 against A0
-------------

B0 is an ECO on A0's routed database (``flow/eco_b0.tcl``, implementation plan, B0 ECO), routed again and
ended by the close stage (implementation plan, Closing swaps). Its RTL, pins, macros, clock tree and scan
chains are A0's; ``signoff/veery_pf_b0.toml`` holds them frozen, and signoff-i found 0 changes.

=========================================  ========================  ===========================================
item                                       A0 (close-h, signoff-i)   B0 (eco-b0-h, signoff-i)
=========================================  ========================  ===========================================
hold uncertainty, both clocks              5 ps                      10 ps
max transition, data nets                  300 ps                    240 ps
max transition, clock nets                 120 ps                    120 ps
setup at SS with 5% OCV                    +5.4 ps                   +8.7 ps
hold at FF                                 +1.2 ps                   +0.6 ps
worst data slew                            280.6 ps, 0 pins over     232.0 ps, 0 pins over
instances touched by the ECO               --                        1,191 of 73,657 (1.62%), limit 3%
hold buffers, A0's and the ECO's           1,919 (1.39%)             2,357 (1.68% of cell area), limit 10%
=========================================  ========================  ===========================================

The B0 views replace A0's one for one: the top needs no change of pins, clocks or scan, and the B0 models'
hold figures are at the B0 uncertainty. ``make views_a0`` and ``make views_b0`` built both sets from close-h
and eco-b0-h; every model read back with one pin for each of the 397 ports.
