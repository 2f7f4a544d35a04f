Veery-PF interface specification
================================

This document gives what is seen at the ports and registers of ``veery_pf``. It is the reference for the
testbench and for chip integration. Unit structure and algorithms are in the implementation plan
(Veery-PF implementation plan).

Ports
-----

Every input and output is registered inside the block, except ``ahb_hrdata``, ``ahb_hreadyout`` and
``ahb_hresp``, which are driven from registers through the read multiplexer, and ``req0_ready`` and
``req1_ready``, which complete the handshake in their own cycle and select the channels' and the queue's
next state, as valid/ready requires (their 530 ps budget is timed).

=====  =================  ===  =====  =========  ======================================================
edge   port               dir  width  clock      meaning
=====  =================  ===  =====  =========  ======================================================
north  ``trn_valid``      in   1      core_clk   one L1D access this cycle; no backpressure
north  ``trn_pc``         in   48     core_clk   PC of the access
north  ``trn_line``       in   46     core_clk   physical line address; region tag 45:6, offset 5:0
north  ``trn_type``       in   16     core_clk   access class, one bit set (bit 0 load, 1 store, 2 RFO,
                                                 3 software prefetch, 4 page walk, 5 to 15 others)
north  ``trn_status``     in   2      core_clk   0 hit, 1 primary miss, 2 secondary miss, 3 no lookup
south  ``req0_valid``     out  1      core_clk   request on channel 0
south  ``req0_ready``     in   1      core_clk   channel 0 accepts
south  ``req0_data``      out  48     core_clk   request word
south  ``req1_*``                     core_clk   channel 1, as channel 0
south  ``fb_valid``       in   1      core_clk   L2 feedback this cycle; no backpressure
south  ``fb_data``        in   50     core_clk   feedback word
west   ``core_clk``       in   1                 core clock, 850 MHz
west   ``fab_clk``        in   1                 fabric clock, 250 MHz, asynchronous to ``core_clk``
west   ``core_rst_n``     in   1      async      core reset, active low
west   ``fab_rst_n``      in   1      async      fabric reset, active low
west   ``ahb_hsel``       in   1      fab_clk    slave select
west   ``ahb_haddr``      in   12     fab_clk    byte address in the 4 KB window
west   ``ahb_htrans``     in   2      fab_clk    IDLE 0, BUSY 1, NONSEQ 2, SEQ 3
west   ``ahb_hwrite``     in   1      fab_clk    write
west   ``ahb_hsize``      in   3      fab_clk    transfer size; only 2 (word) is accepted
west   ``ahb_hwdata``     in   32     fab_clk    write data
west   ``ahb_hready``     in   1      fab_clk    bus ready (the selected slave's ready)
west   ``ahb_hrdata``     out  32     fab_clk    read data
west   ``ahb_hreadyout``  out  1      fab_clk    this slave's ready
west   ``ahb_hresp``      out  1      fab_clk    0 OKAY, 1 ERROR
west   ``scan_en``        in   1                 scan shift enable; 0 in functional mode
west   ``scan_in``        in   20                scan chain inputs (chains 0 to 18 core, 19 fabric)
west   ``scan_out``       out  20                scan chain outputs
=====  =================  ===  =====  =========  ======================================================

Three groups of input bits are not used by the logic: ``ahb_htrans[0]`` (BUSY is taken as IDLE and SEQ as
NONSEQ), the write-data bits that are reserved in every tuning register (31:26 and 23:22), and
``fb_data[47]``, the echoed hint, which the throttle does not need. Every other input bit is read.

Timing budgets at the ports, from the mean clock arrival at the registers: training input 470 ps,
feedback input 590 ps, request channels (outputs and ``reqN_ready``) 530 ps, AHB-Lite 1.6 ns. Minimum
delays are 0.

Words
-----

========  ======  ===================================================================================
word      bits    contents
========  ======  ===================================================================================
request   47:0    45:0 line address; 46 source (0 spatial, 1 stride); 47 high-confidence hint
feedback  49:0    47:0 the request word as issued; 48 used (set: a demand used the line, clear: the line
                  was evicted unused); 49 late (the use arrived while the prefetch was in flight)
========  ======  ===================================================================================

Request channels
----------------

Each channel follows valid/ready. Once ``reqN_valid`` is high, ``reqN_valid`` and ``reqN_data`` stay
unchanged until the cycle in which ``reqN_ready`` is also high (the handshake). The order between the two
channels is free, and the two channels never hold the same line at the same time. Every request stays in
the 4 KB page of the event that caused it. A spatial request never carries the trigger line of its own
replay. A line is not requested again while it is in the recent-issue filter (the last 32 issued lines),
unless evicted-unused feedback for it has cleared it there.

Registers
---------

All registers are 32 bits wide and are accessed as words. Reserved bits read 0 and ignore writes.
Tuning registers are written in the fabric domain and sent whole to the core. With no transfer running, a
tuning write is in force in the core at most one fabric cycle and four core cycles after the end of its data
phase.

======  ==================  ====  ===========  ===================================================
offset  register            type  reset        fields
======  ==================  ====  ===========  ===================================================
0x000   ``CONTROL``         RW    0x00000003   0 spatial enable (replay lookups); 1 stride enable
                                               (stride requests). Training goes on when disabled.
0x004   ``TRAIN_FILTER``    RW    0x00070007   15:0 class mask; 19:16 status mask, one bit for each
                                               ``trn_status`` value
0x008   ``SPATIAL_DEGREE``  RW    0x00102002   5:0 minimum; 13:8 maximum; 21:16 initial (lines per
                                               replay)
0x00C   ``STRIDE_DEGREE``   RW    0x00040801   3:0 minimum; 11:8 maximum; 19:16 initial (strides
                                               ahead)
0x010   ``THROTTLE``        RW    0x02010100   9:0 interval in feedback events (0 means 1024);
                                               17:16 replay confidence threshold; 25:24 stride
                                               confidence threshold (a threshold of 0 acts as 1)
0x014   ``STATUS``          RO    see text     0 configuration send pending or in progress; 1 core
                                               requests a configuration; 2 core in reset
0x100   ``COUNTER0`` to     RO    0            event counters 0 to 15 at offsets 0x100 + 4n, read
to      ``COUNTER15``                          as a snapshot from the core
0x13C
======  ==================  ====  ===========  ===================================================

Other offsets read 0. Writes to read-only or unmapped offsets are ignored. Both complete with OKAY.

The reset value of ``STATUS`` is 1 in bit 0; bits 1 and 2 follow the core within 6 fabric cycles at the rated
clocks.

Event counters
~~~~~~~~~~~~~~

Counters are 32 bits, wrap, and clear on a core reset.

===  =======================  ======================================================================
n    counter                  counts
===  =======================  ======================================================================
0    ``train_events``         events that passed the filter and trained
1    ``train_dropped``        events that passed the filter during an init sweep
2    ``region_allocations``   region table allocations
3    ``region_trained``       evictions that sent a PHT update
4    ``region_untrainable``   write buffer entries discarded when full
5    ``pht_lookups``          PHT lookups that read the macros (not those of counter 7)
6    ``pht_hits``             lookups that hit (including those then dropped by a full replay buffer)
7    ``pht_lookups_dropped``  lookups dropped because an update took the port
8    ``pht_updates_dropped``  updates dropped because the update queue was full
9    ``replay_dropped``       hits dropped because the replay buffer was full
10   ``stride_candidates``    stride candidates sent to the issue queue
11   ``candidates_filtered``  candidates dropped as duplicates
12   ``candidates_dropped``   candidates dropped because the queue was full
13   ``requests_issued``      completed handshakes on both channels
14   ``feedback_used``        feedback words with bit 48 set
15   ``feedback_unused``      feedback words with bit 48 clear
===  =======================  ======================================================================

AHB-Lite slave
--------------

An address phase is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high; BUSY is
treated as IDLE. Accesses with ``ahb_hsize`` other than 2 or with ``ahb_haddr[1:0]`` not zero get an ERROR
response. The ERROR response takes two cycles: ``ahb_hreadyout`` low with ``ahb_hresp`` high, then both
high.

- Write to a tuning register: zero wait states. The register takes ``ahb_hwdata`` at the end of the data
  phase, and a configuration transfer to the core follows.
- Read of a tuning register or ``STATUS``: zero wait states.
- Read of a counter: ``ahb_hreadyout`` is low until the snapshot returns from the core, so the data phase
  has at most 5 wait states at the rated clocks. If the core is seen in reset when the read starts or while it waits, the read ends with an
  ERROR response.

The slave's address phase register is not reset. It samples the address phase whenever ``ahb_hready``
is high, including during and just after ``fab_rst_n``, so an address phase accepted by the bus while the
slave's logic is still in reset is performed once the slave leaves reset, with ``ahb_hreadyout`` low until
then. The master is expected to drive IDLE while ``fab_rst_n`` is low, and ``ahb_hready`` is expected
high whenever no data phase is pending, as the bus's default slave drives it, including during reset.
Note that the slave holds ``ahb_hreadyout`` low during its reset, which is stricter than the usual AHB-Lite
practice of a high ready in reset; with the master idle the bus does not select this slave's ready then.

Resets seen at the ports
------------------------

Each reset is synchronized inside, so it takes effect a few cycles after the pin falls and ends a few cycles
after the pin rises.

Core reset (``core_rst_n`` low for at least 20 ns):

- ``req0_valid`` and ``req1_valid`` fall within 4 core cycles of ``core_rst_n`` falling and stay low until
  after the init sweep. Requests in flight are abandoned without a handshake.
- ``trn_`` and ``fb_`` events are ignored from 3 cycles after ``core_rst_n`` falls until 3 cycles after it
  rises. After that, events that pass the filter in the next 255 cycles are counted in ``train_dropped``
  and do not train, while the 256-cycle init sweep ends. Feedback is processed normally after the reset.
- Counters and the core configuration return to their reset values. The core then requests the
  configuration, and the fabric sends the current tuning registers.
- A counter read while the core is in reset ends with ERROR. Tuning register writes complete normally and
  reach the core after it leaves reset.

Fabric reset (``fab_rst_n`` low for at least 16 ns):

- ``ahb_hreadyout`` is low during the reset and from its release until the slave's logic leaves reset
  (at most 4 fabric cycles). An address phase accepted in that window is performed afterwards.
- The tuning registers return to their reset values and are sent to the core after the reset, so that both
  sides hold the same configuration. The core keeps prefetching throughout.

Both resets together behave as each alone. Their order of release is free.

Either clock may run below its rated frequency, and either may be the faster, since every crossing is a
four-phase handshake; the minimum reset lengths then also hold in cycles (``core_rst_n`` 17 core and 5
fabric cycles, ``fab_rst_n`` 4 fabric cycles).

Latency and throughput
----------------------

The block takes one training event and issues up to two requests every cycle. A trigger hit without
contention raises ``reqN_valid`` in cycle 9, where cycle 0 is the cycle in which the trigger's ``trn_valid``
is high on the pins, and no design may take longer. Without contention means that the replay buffer, the
issue queue and the channel are empty, the hit's PHT lookup is not dropped and no candidate of another
source is ahead of it.

Where requests meet
-------------------

Feedback takes part in these cases in the cycle after it is on the pins, where it is registered.

=====================================================  ===============================================
case                                                   outcome
=====================================================  ===============================================
two events to one region in consecutive cycles         the second sees the first's allocation and hits
                                                       it; the bitmap holds both offsets
two events to one line                                 the second is a hit; the bitmap is unchanged
a region table eviction during a PHT lookup of the     the lookup sees the set as it was at its macro
same set                                               read; the update writes after it and does not
                                                       use that read if a write to the set came after
two trained evictions with one key in the update       the later bitmap replaces the earlier one; one
queue                                                  update is written
an update waiting 16 cycles and a lookup to its bank   the update takes the port for its read and
                                                       its write; a lookup in either cycle is dropped
                                                       and counted
two candidates for one line in one cycle               the first in priority order (picker 0, picker 1,
                                                       stride) is kept; the other is filtered
a candidate for a line in a channel, the queue or the  filtered
recent-issue filter
two candidates for one line in consecutive cycles      the later is filtered if the earlier was
                                                       enqueued; if the earlier was dropped on a full
                                                       queue, the later is handled as a new line
a filter entry cleared or overwritten in the cycle     the candidate is filtered
that a candidate for its line arrives
evicted-unused feedback for a line in the filter       the filter entry is cleared; the line may be
                                                       requested again
used feedback for a line in the filter                 the filter entry stays
feedback for a line issued in the same cycle           the clear is applied first, so the new issue
                                                       stays in the filter
both channels ready in one cycle                       both handshakes complete; order between the
                                                       channels is free
an AHB access during a fabric reset                    not taken while ``fab_rst_n`` is low (master
                                                       IDLE); an access in the window after release is
                                                       stalled and then performed
an AHB access during a core reset                      writes complete OKAY and are sent later; counter
                                                       reads end with ERROR
a tuning write while a configuration transfer runs     the register changes at once; a second transfer
                                                       follows the first
=====================================================  ===============================================
