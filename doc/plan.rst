Veery-PF implementation plan
============================

Veery-PF is the spatial and stride L1D prefetcher of one server core. It watches the L1D access
stream, learns which lines of a 4 KB region are touched while the region is active, and replays that
footprint the next time the same trigger (PC and offset of the region's first access) opens a region.
A stride detector tracks the last line and stride of each PC. Up to two prefetch requests a cycle go to
the L2 miss queue, and L2 feedback sets how far ahead each side may go.

The block is one flat level, ``veery_pf``, closed in ASAP7 at 850 MHz (1.176 ns) at SS, 0.63 V, 100 C.
We keep it flat because the one-cycle region match, the pattern buses and the issue path cross any
partition we could draw. The ports, words, registers and counters are specified in the interface
document (Veery-PF interface specification).

Pipeline
--------

Cycle 0 is the cycle in which ``trn_valid`` is high on the pins. A trigger hit without contention
reaches the request pins in cycle 9, against a limit of 9.

=====  ========  ==================================================================================
cycle  stage     work
=====  ========  ==================================================================================
0      input     event captured in the input register at the pins
1      match     class and status filter, PC hash, 64-way region match, allocate or hit, victim pick,
                 entry write, bitmap and trigger macro requests, PHT key hash, stride read address
2      send      PHT lookup travels to its bank and is presented to the macros; stride entry read out
                 and compared
3      read      PHT macros read; tag words and the four patterns registered beside the bank
4      compare   tag compare, confidence threshold, way select; hit pattern into the replay buffer
5      pick      up to two lines picked from the replay buffer into the candidate registers
6      check     duplicate check against the recent-issue filter, queue, channels, the candidates
                 being enqueued and each other; result registered with the candidates
7      enqueue   kept candidates written into the queue entries
8      select    the two oldest entries loaded into the channel registers
9      out       ``reqN_valid`` high on the pins
=====  ========  ==================================================================================

Sustained throughput is one training event and two requests per cycle. No latency cycle is spare. The
issue queue's compare stage (see Issue queue) uses the one that was kept for a register at the macro row
crossing, so such a register would have to be paid for elsewhere in the pipeline.

Units
-----

=====================  ==============================================================================  ======
module                 contents                                                                        clock
=====================  ==============================================================================  ======
``train_input``        input register, class and status filter, 22-bit PC hash                         core
``region_table``       ``REGION_ENTRIES`` entries in flops (valid, 40-bit tag, used, trained), bitmap  core
                       and trigger macros, 4-entry allocation write buffer, victim register, PHT
                       key hash, eviction read-out
``pattern_table``      512 sets x 4 ways in 12 macros, lookup and update ports, 4-entry update         core
                       queue, init sweep
``pattern_replay``     4-entry replay buffer, two line pickers                                         core
``stride_table``       256 entries in two macros, update pipeline with forwarding, init sweep          core
``issue_queue``        candidate filter, 16-entry queue, 32-entry recent-issue filter, two channel     core
                       registers
``throttle``           feedback input register, used, unused and late counts per source, degrees       core
``event_counters``     sixteen 32-bit event counters                                                   core
``config_receiver``    core side of the configuration and snapshot handshakes, core configuration      core
``ahb_regs``           AHB-Lite slave, tuning registers, fabric side of both handshakes                fabric
=====================  ==============================================================================  ======

``REGION_ENTRIES`` is 48. The plan allowed 48 to 64 entries, to be chosen after the first synthesis so that
the placed block comes nearest 50,000 cells; at 64 entries it synthesized to 56,615 cells and placed at
60,373, so we took the lower end (the runs record gives the counts at 48). Later changes grew the block
at 48 entries to about 64,000 synthesized and 68,000 placed cells, the planned size now (Sizes and margins).

Shared blocks sit in ``rtl/lib``: ``clock_gate`` (ICG cell with the test enable on ``scan_en``),
``sync_cell`` (two-flop synchronizer) and one wrapper for each macro type, with the macro's own pin
names.

Memories
--------

=======================  =====  ============================  =============================================
macro                    count  wrapper and instance          use
=======================  =====  ============================  =============================================
``fakeregfile_64x64``    1      ``bitmap_ram``                accessed-line bitmap of each region entry;
                                ``u_bitmap_ram``              1R1W with bit mask
``fakeram7_64x28``       1      ``trigger_ram``               trigger word of each entry (22-bit PC hash,
                                ``u_trigger_ram``             6-bit offset); 1RW
``fakeram_256x64``       8      ``pattern_ram``               PHT patterns, one macro per bank and way
                                ``u_bank{b}_way{w}_pattern``
``fakeram7_256x32``      4      ``tag_ram``                   PHT tags and confidence, two ways per word,
                                ``u_bank{b}_tag{01,23}``      two macros per bank
``fakeregfile_128x64``   2      ``stride_ram``                stride entries, 1R1W with bit mask
                                ``u_stride_ram{0,1}``
=======================  =====  ============================  =============================================

Each wrapper instantiates its macro as ``u_macro``. The macros read synchronously: the address is
sampled at a clock edge and the data is valid 218 ps after it (typical view). The design never relies on
a read and a write to one address in the same cycle, and forwards instead.

Training input
~~~~~~~~~~~~~~

The input register captures all 112 training bits every cycle. In cycle 1 an event trains when
``trn_valid`` was set, ``trn_type`` shares a bit with the class mask, and the status mask bit selected by
``trn_status`` is set. The PC hash is

``H[21:0] = pc[21:0] ^ pc[43:22] ^ {18'b0, pc[47:44]}``

An event that passes the filter while an init sweep runs is dropped and counted, and trains neither the
region table nor the stride table.

Active-region table
~~~~~~~~~~~~~~~~~~~

The region tag is ``line[45:6]`` and the offset ``line[5:0]``. Each cycle the event's tag is compared with
every valid entry.

- Hit: the entry's used and trained bits are set, and the bitmap bit of the offset is set by a masked
  write. If the entry's row is still in the write buffer, the bit merges into the buffered row instead.
- Miss: the victim entry is allocated with the new tag, valid and used set, trained clear. The decision is
  made in cycle 1; the entry's tag flops are written a cycle later from the registered event, and the next
  event's match compares against that registered tag in their place, so back-to-back events to one region
  still see each other. The trigger word
  ``T = {H[21:0], offset}`` and a row holding only the trigger bit (full mask) go into the write buffer. A
  PHT lookup with the trigger's key is sent when the spatial side is enabled.

The victim for the next cycle is chosen in this cycle from the state after this cycle's updates: the
lowest-numbered invalid entry, else the lowest-numbered entry whose used bit is clear. When every used bit
would be set, the used bits of all entries except those hit or allocated in this cycle are cleared
first. An entry hit or allocated in a cycle is never the victim in the next one.

When an allocation evicts a valid entry whose trained bit is set, the victim's bitmap row and trigger word
are read in the allocation cycle, with forwarding from the write buffer and from the bitmap write of the
same cycle. The row and the key hash of the trigger word then form a PHT update. A victim that was never
hit is not read and does not train.

The write buffer holds four entries (entry number, trigger word, row, and which of the two writes are
still due). The trigger word drains on a cycle in which the trigger macro is not read, and the row on a
cycle in which the bitmap write port has no hit. An allocation to an entry number already in the buffer
replaces that buffer entry. When the buffer is still full after that cycle's drains at an allocation, its oldest entry is discarded, the
region it belongs to is marked untrainable so that it never trains with lost data, and the loss is counted.
The untrainable bit is cleared only by the entry's next allocation, so later hits do not make the region
trainable again. A hit sets the trained bit, also a hit on the trigger line alone (such a region trains a
pattern that replays nothing), unless the region is untrainable.

Every hit frees the trigger port, so the buffer does not fill in mixed traffic. A run of more than four
consecutive allocations with trained victims reads the trigger macro in every cycle and overflows the
buffer; this is accepted and counted.

PHT key
~~~~~~~

From the trigger word ``T[27:0]``: ``index[8:0] = T[8:0] ^ T[17:9] ^ T[26:18]`` and
``tag[13:0] = T[27:14] ^ T[13:0]``. Bank ``index[8]`` holds the set at macro address ``index[7:0]``.

Pattern history table
~~~~~~~~~~~~~~~~~~~~~

Each bank holds four pattern macros (one per way) and two tag macros. A tag word holds way 0 (or 2) in
bits 15:0 and way 1 (or 3) in bits 31:16, each as ``{confidence[1:0], tag[13:0]}``. A way with confidence 0
is free and never matches.

- Lookup: the set is read in cycle 2 and registered in cycle 3. In cycle 4 a way hits when its tag equals
  the lookup tag and its confidence is at least the replay threshold (a threshold of 0 acts as 1). The hit
  pattern goes to the replay buffer with the region tag, the trigger offset and a high-confidence hint
  (confidence 3).
- Update (a trained eviction): the set is read, then one pattern word and one tag word are written. On a
  tag hit with an equal pattern the confidence rises by one (saturating at 3); on a hit with a different
  pattern the pattern is replaced and the confidence set to 1. On a miss the lowest-numbered free way,
  else the lowest-numbered way with the lowest confidence, gets the tag, confidence 1 and the pattern.
  The tag word's other way is written back unchanged from the read.

Lookups have priority on each bank's port. An update waits in a 4-entry update queue; when the queue is
full a new update is dropped and counted. An update with the same key as a queued one replaces that
update's pattern. A queued update may take its read from a lookup of its set, but only when that lookup
read the macros after the last write to the set; otherwise it waits for another lookup or reads the set
itself. Updates to one set are serialized, and an update reads only while it is the oldest queued update
of its set. An update that has waited 16 cycles takes the port for its read and for its write, and a lookup
to that bank in either cycle is dropped and counted, even one of the same set.

An eviction's update reaches the update queue in cycle 4 of the evicting event, and is dropped, unless it
merges, when four updates are queued at the start of that cycle. A queued update takes the first read of its
set that reaches the bank registers while it is the oldest queued update of its set, a lookup's or its own,
unless a write to the set came after that read, and it writes three or more cycles after that read.

After a core reset an init sweep writes zero to every tag word (256 cycles, all four tag macros in
parallel). Lookups are not issued and training events are dropped until it ends. Pattern words need no
sweep, because a free way is never read as a hit.

Pattern replay
~~~~~~~~~~~~~~

A hit enters the 4-entry replay buffer with the trigger offset's bit cleared and with at most
``spatial degree`` lines kept, counted from offset 0 upwards. A hit with no line left after that (the
trigger line alone, or a degree of 0) does not enter the buffer and is not counted as dropped. When the
buffer holds four entries at the start of the cycle the hit is dropped and counted. Two pickers take the lowest remaining lines of the head entry each cycle; when the head has one
line left, the second picker takes the lowest line of the next entry, so that two lines a cycle leave the
buffer. Pickers pause while the issue queue reports less space than it can take in flight. A picked line
is ``{region tag, offset}`` with source 0 and the hint of its pattern.

Stride detector
~~~~~~~~~~~~~~~

The entry index is ``H[7:0]`` (macro ``H[7]``, row ``H[6:0]``) and the PC tag is ``H[11:8]``. An entry holds
``{pc tag[3:0], last line[45:0], stride[11:0], confidence[1:0]}`` in bits 63:0, the stride signed in lines.
With ``delta = line - last line``:

- tag miss: the entry is replaced with the new tag, the line, stride 0 and confidence 0.
- tag hit and delta 0: the entry is unchanged.
- tag hit and delta equal to a non-zero stride: the confidence rises by one (saturating at 3).
- tag hit otherwise: at confidence 0 the stride becomes delta (or 0 when delta is outside -2048 to 2047),
  else the confidence falls by one.

Every hit with a non-zero delta stores the line. When the stride repeats, the new confidence is at least
the stride threshold (0 acts as 1) and the stride side is enabled, the candidate
``line + degree x stride`` is sent if it lies in the same 4 KB page as the line, with source 1 and the hint
set at confidence 3. Delta is the exact difference of the two 46-bit lines. A stride degree of 0 sends no
stride candidates. The stride entries have no valid bit: after the sweep an entry holds tag 0 and line 0, so
the first event of a PC whose tag is 0 sees a tag hit with a delta that does not fit, which leaves stride 0
as a miss would. The entry is read in cycle 1, updated in cycle 2 and written at the end of cycle 3,
with forwarding from the two events ahead of it. After a core reset an init sweep writes zero to all 256
entries (128 cycles, both macros in parallel).

Issue queue
~~~~~~~~~~~

Each cycle up to three candidates arrive: two from the pickers and one from the stride detector, in that
priority order. A stride candidate is compared in cycle 4 of its event, and picked lines in cycle 6 or later.
They pass two stages.

- Compare, in the cycle of arrival: the candidate's line is compared with the recent-issue filter, the
  queue entries and the channel registers as they stand at the start of the cycle, with the candidates
  ahead of it in the same cycle, and with the candidates that the enqueue stage writes into the queue in
  the same cycle. Any match marks it as a duplicate, and the mark is registered with the candidate.
- Enqueue, in the next cycle: a duplicate is dropped and counted as filtered. The others are enqueued in
  priority order into the entries that were free at the start of this cycle, and the rest are dropped and
  counted.

Entries loaded into a channel in a cycle are free from the next cycle. A line that moves from the queue to
a channel, or from a channel to the filter, stays in view of the compare because all three are checked. A
candidate that matches a filter entry cleared by feedback or overwritten in its compare cycle is still
filtered. Duplicates are found by the 46-bit line alone. Candidates of one event that reach the queue in
different cycles are taken in arrival order. The ``stride_candidates`` counter counts candidates before
filtering, and the filtered and dropped counts are taken in the enqueue stage.

The queue reports space to the pickers as a registered flag, set when at least eight entries are free.
Pickers that see the flag in cycle t load candidates that are enqueued in cycle t+2, behind at most two
groups of three already on their way (those in the enqueue stage and in the compare stage in cycle t).
Eight free entries therefore leave room for both spatial candidates. Stride candidates are not held back,
and one that finds no free entry is dropped and counted.

We split the duplicate check across a register because of signoff-b. Its worst path ran from the candidate
registers through the 46-bit compare of each candidate with 16 queue entries, 32 filter lines, two
channels and the candidates ahead of it, then through the keep decision and the position select into the
queue entries. The data path alone was 1,332 ps extracted against a period of 1,176 ps. With the check in
a stage of its own, an estimate with OpenSTA on the synthesized netlist at SS (ideal clocks, no wires)
gives 535 ps from the candidate registers into the duplicate register and 493 ps from the enqueue stage
into the queue entries, against 968 ps for the single-cycle path on the frozen netlist. We kept the
candidate registers where they are and added the stage in the issue queue, because moving the compare a
cycle earlier would put it behind the pickers' own priority logic. The change costs one cycle of hit
latency, 150 flops (147 after synthesis, which drops the constant source bits) and 108.5 um2 of
synthesized area (8,262.0 to 8,370.5 um2 of standard cells, macros excluded). The filtered and dropped counts reach the counters
one cycle later than before. The testbench and the model compare counters only after the queue has
drained, so their comparison is unaffected.

Each channel register holds its request until its own handshake completes, and then reloads with the
oldest queue entry (channel 0 takes the oldest when both reload). A line enters the 32-entry recent-issue
filter, oldest entry replaced first, when its handshake completes; when both complete in one cycle,
channel 0's line enters first. The filter is a ring of 32 slots with one write pointer; a slot
cleared by feedback stays empty until the pointer reaches it. Evicted-unused feedback clears a
matching filter entry.

Throttle
~~~~~~~~

Feedback is registered at the pins. For each source the throttle counts used, unused and late feedback;
a word is late when bits 48 and 49 are both set.
When used plus unused reaches the interval (a setting of 0 acts as 1024), the interval ends for that
source: the degree rises by one when ``4 x used >= 3 x total``, or when ``2 x used >= total`` and
``2 x late >= used``; it falls by one when ``2 x used < total``; it stays within the source's minimum and
maximum (the minimum wins when it is set above the maximum), and a degree found outside them is clamped
at every interval end. The step is applied to the degree as it stands and the result is clamped. The counts
then clear. An interval whose last word is on the pins in cycle f ends in cycle f+2, and the new degree
applies to hits compared (cycle 4) and stride candidates formed (cycle 3) from cycle f+3. A spatial degree
of 0 replays no lines, and a stride degree of 0 sends no stride candidates. Degrees and counts restart at
their initial values whenever a configuration is loaded (Configuration handshake).

Clocks, resets and test
-----------------------

``core_clk`` runs at 1.176 ns and ``fab_clk`` at 4.0 ns, asynchronous to each other. Only the register
block and the fabric side of the two handshakes run on ``fab_clk``.

Each reset is synchronized in its own domain by a two-flop synchronizer, registered once more in each unit,
and applied synchronously, because ASAP7 scan flops have no asynchronous reset. The synchronized reset is
ORed into every clock gate's enable, so that it reaches flops behind closed gates.

============  ==========================================================  ===========================
reset         clears                                                      minimum length
============  ==========================================================  ===========================
core_rst_n    every core unit, the counters, the core configuration       20 ns: 17 core cycles and
              (to the default values), both core-side handshake signals;  5 fabric cycles
              sets the core's configuration request flag; starts the
              init sweeps when released
fab_rst_n     the tuning registers (to the default values), the fabric    16 ns: 4 fabric cycles
              side of both handshakes; sets the send-pending bit
============  ==========================================================  ===========================

The core length covers the synchronizer (2 cycles), the unit reset register (1), the gate latch (1) and
the fabric's synchronizer of the core's in-reset flag (3 fabric cycles). The fabric length covers its
synchronizer, unit register and gate latch.

Configuration handshake
~~~~~~~~~~~~~~~~~~~~~~~

A write to a tuning register, a release of ``fab_rst_n``, or a set core request flag seen by the fabric
sets a send-pending bit. When it is set, the fabric's request is low and its synchronized acknowledge is
low, the fabric copies the tuning registers into a held configuration word, raises the request and clears
the bit. The core synchronizes the request, loads the whole word on its rising edge, raises the
acknowledge and clears its request flag. The fabric drops the request once it sees the acknowledge, and
the core drops the acknowledge once it sees the request low. The held word never changes while the
request is high, so the core loads one consistent word. A fabric reset during a transfer may let the core
load a mixed word, and the send-pending bit set by that reset then sends the whole configuration again.

The new word is in force from the core cycle after the synchronized request rises (the load cycle). An event
uses the new filter and spatial enable when its cycle 1 is the load cycle or later, the new stride enable and
threshold when its cycle 3 is, and a hit the new replay threshold when its cycle 4 is. The degrees and the
throttle counts restart at the end of the load cycle, so the initial degrees are in force from the next
cycle, and feedback registered in the load cycle (on the pins in the cycle before) counts toward the new
interval.

Counter snapshot handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~

An AHB read of a counter raises a second four-phase request with the counter number held. The core
copies that counter into a held snapshot register and acknowledges; the fabric returns the snapshot and
completes the read. If the fabric sees the core's synchronized in-reset flag when the read starts or while
it waits, the read ends with an ERROR response.

Clock gating and scan
~~~~~~~~~~~~~~~~~~~~~

Every unit has its own clock gate, and the register arrays (region entries, queue, filter, buffers) gate
each entry. Gates are ``clock_gate`` instances with the test enable on ``scan_en``. All flops are scan
flops in chains of at most 600 flops: chains 0 to 18 on ``core_clk`` and chain 19 on ``fab_clk``. No chain
ends on a synchronizer's first stage.

Clock tree
~~~~~~~~~~

Nearly every ``core_clk`` register sits behind a unit or entry gate, so the tree has two parts: a top tree
from the west pin to the gates' clock pins, and a shallow subtree under each gate. Both are built from the
register placement in the tree stage.

- Gates. The placer leaves a gate beside its enable logic, and several gates clock registers spread along
  the die (the training input, issue queue, throttle input and pattern table gates reached over 130 to
  340 um). Each gate's registers are cut into groups no wider than 40 um, of at least 8 registers unless
  they spread over 80 um. Each group gets its own copy of the gate, with the same enable and test enable,
  and every gate is placed at the centre of its group before the tree is built. The copies share the
  enable nets, which are buffered again before the tree.
- Subtrees. Under each gate the builder hangs two levels of BUFx12, with at most 40 registers on a leaf.
- Leaf buffers. The builder puts a leaf buffer on its branch point, not among its registers: in route-f's tree
  15 leaf buffers stood 19 to 32 um from registers that span a few um, and after routing ten clock pins on one
  of them were over 60 ps at TT. A leaf buffer that drives only registers and clock gates, and stands more
  than 5 um from the centre of their bounding box, is placed at that centre right after the builder, before
  the balance chains are sized (100 buffers on route-g's tree). A buffer that also heads a subtree, a chain
  or a macro stays.
- Top tree. A BUFx24 root at the west pin, then BUFx12 at most 60 um apart along the long axis, since a
  BUFx12 drives 60 um of M5 well inside the 120 ps clock slew limit at SS.
- Balance. The builder balances the gates' clock pins only in whole steps of its own gate tree, which left
  gated registers up to 100 ps apart. After the tree, each gate whose registers are early gets a chain of
  BUFx4 delay stages (about 20 ps each at SS) in front of its clock pin, up to the arrival that 90% of the
  registers reach. The few registers without a gate are balanced the same way, leaf by leaf.
- Macros and far registers. The SRAM clock pins, and the gate-free registers that the builder leaves more
  than 40 um from their leaf buffer, are taken off the tree and hung on chains of BUFx4 from the nearest
  gate-free branch, sized to the registers' mean arrival at SS. Left to the builder, the SRAM clock pins
  arrived up to 58 ps before the registers' mean at SS, with 145 ps of slew at one pin, so the chains stay.

The targets hold on the placement estimate, with the clock wires taken as M5. Extraction widened route-d's
register skew from 81 to 137 ps, its port-register offset from 41 to 68 ps and its worst clock-pin slew at
TT from 159 to 202 ps. The skew targets therefore leave a factor of 1.7 and the slew targets a factor of 1.3.

=====================================  ======  ==============================================================
figure                                 target  reason
=====================================  ======  ==============================================================
port registers, offset from the mean   35 ps   the limit is 5% of the period (58.8 ps) at every corner
register skew at FF                    40 ps   a flop-to-flop path without logic stands about 13 ps of late
                                               capture at FF (30 ps clock to output, 12 ps hold time, 5 ps
                                               uncertainty; 8 ps in B0), so registers under one gate stay
                                               within that and skew between gates is paid in hold buffers
register skew at SS                    60 ps   the FF target scaled by the ratio of the corners' delays
mean insertion at SS                   450 ps  port budgets count from the mean arrival, so insertion costs
                                               them nothing directly, but the 5% derates act on every part of
                                               the tree that two registers do not share (about 40 ps on a
                                               path between far registers at 450 ps)
register clock-pin slew at TT          45 ps   the limit is 60 ps at TT
clock-pin slew at SS and FF            90 ps   the limit is 120 ps at every clock pin
SRAM clock pins, offset from the mean  20 ps   one delay stage, the step in which the chains are sized
=====================================  ======  ==============================================================

Results
"""""""

Placement estimates after the tree stage (cts-b, trials b_m, t5 and t6), on the placement of the refitted
floorplan (macro row north) with the separate duplicate-check stage in the issue queue. The earlier tree is the tree stage as it stood for
route-d, run on the same placement. Latencies and skew are the late arrival at the register clock pins,
with the clock wires as M5. The hold buffers were counted after the hold stage, func and shift together,
on a build of this tree that differed only in one far register (``lookup_valid``, left behind a repair
buffer 78 um away).

=======================================  ===================  ===================
figure                                   earlier tree         this tree
=======================================  ===================  ===================
latency at SS, min / mean / max          398 / 453 / 531 ps   424 / 446 / 474 ps
register skew at SS / TT / FF            133 / 104 / 88 ps    49 / 33 / 28 ps
port registers, worst offset at SS       27.4 ps              17.5 ps
SRAM clock pins at SS                    439 to 505 ps        428 to 506 ps
register pins over 60 ps at TT           165, worst 178 ps    0, worst 38 ps
clock pins over 120 ps at SS             22, worst 181 ps     0, worst 90 ps
worst setup slack at SS after the tree   -105.3 ps            -73.2 ps
hold buffers after the hold stage        2,104                1,283
clock buffers and delay stages           1,062                1,466
clock gates                              143                  234
=======================================  ===================  ===================

Every target is met on the estimate except at four SRAM clock pins of PHT bank 1, whose chains end 28 to
59 ps after the registers' mean (``u_bank1_tag23`` the latest). The cause is not yet known. With the platform's own clock wire figure (about two
and a half times M5's resistance) the register skew at SS reads 74 ps and the worst port-register offset
30 ps, so the margin rests on the clock nets being routed on M5 and above.

What only routing and extraction will show:

- the real resistance of the clock wires, which may use M4 to M7 and not M5 alone;
- skew added where the top tree detours around the macro row or through crowded rows;
- the clock-pin slew at TT on routed leaves;
- the port-register offset, and the hold-buffer count after hold repair on global-route parasitics;
- the gating checks of the gate copies, whose enable nets are longer than before.

Routed and extracted (signoff-c, on route-f before its post-route repair) the register skew was 68.8 ps and
the port-register offset 42.9 ps, and ten pattern-table registers were over 60 ps of clock slew at TT
(worst 64.9 ps). All ten hang on one BUFx24 leaf buffer that stood 20.9 um from them, so their slew was
set by the wire, and was nearly the same at SS (66.2 ps). The post-route stage was first given the cure: it moves
a clock leaf buffer to the centre of its registers when any of them is over 55 ps at the worst corner and the
buffer stands more than 5 um away, and only if every sink is a register or a clock gate. On postroute-f the
rule still let a buffer move that also headed an SRAM clock chain, and that bank's SRAMs then missed hold by
13.8 ps at FF, so such nets are now left alone. Since any change after routing costs a new route (see B0
ECO), the move now happens in the tree stage (Leaf buffers, above), and the post-route rule only stands in
for a leaf that routing still leaves over the limit.

On postroute-g (signoff-e), with the leaves moved in the tree stage, no register clock pin is over 39.5 ps at
TT, the port registers lie within 26.8 ps of the mean and the register skew is 87.5 ps at SS, over the 60 ps
target. One leaf misses the design's intent: ``clkbuf_leaf_30_core_clk`` carries the heads of all six bank-1
SRAM chains and two read gates over 65 x 30 um, because every chain hangs on the nearest gate-free branch.
Its far gate sees 118.1 ps at SS against the 120 ps limit, and bank 1's SRAMs were the worst hold endpoints
before the post-route repair (route-g). The SRAM chains need a branch of their own.

The register skew targets (60 ps at SS, 40 ps at FF) are the tree's targets on the placement estimate, where
cts-b met them (49 ps at SS). Routed and extracted they are missed, and we keep them as targets and list the
miss. At SS the spread is 87.1 ps on close-h (signoff-i), 99.2 ps on route-i's own extraction and 104.3 ps on
close-i (signoff-j), which keeps route-i's clock wires. On
route-i, 98% of the 8,743 ``core_clk`` registers lie within 75 ps and 90% within 40 ps. The tail is the
pattern table's 512 bank read registers (``bank_pattern_q``), which hang on the copies of the two read gates
with two or three buffer levels under each. They arrive 438 to 509 ps against a mean of 448 ps, and the 160 latest
registers of the block, all after 490 ps, are among them. Without them the spread is 79 ps, set at the early
end by the event counters' step registers (409 ps). The balance chains only delay gates that are early,
up to the arrival that 90% of the registers reach, so nothing pulls a late gate in. Mending it takes a
shallower subtree under the read gates, which is a new tree and so a new route of A0. The cost of the miss
is hold buffers on paths into the late registers and setup on paths out of them, and both are met at every
corner.

A0 as rebuilt with commit 56849d7 (close-l, whose ``final.def`` is close-k's byte for byte) reads 58.8 ps at
SS (signoff-l), under the 60 ps target, and 45.9 ps at FF on the flow's extraction
(``reports/final_summary.txt``), over the 40 ps target. Its
post-route stage made the read gates' leaf buffer a BUFx24 (Post-route repair, below), which brings those
gates earlier; that the resize alone moved the spread was not checked by a run without it. The SS target is
met and the FF target is still missed, and both stay targets.

Floorplan
---------

The outline is a 4:1 die with the long axis east-west, between the load-store unit (north) and the L2
controller (south); its size is derived under RTL freeze below. Training pins are on the north edge, request
and feedback pins on the south edge, and the AHB, clock, reset and scan pins on the west edge. The macros sit
in one row against the north edge, which left one logic strip of about 45 um under the row and routed with
less wire and demand than a row across the middle (floorplan-a). The macro-free zones are at full height.
West to east:

=====  ===============  ========  ==========  ========  =================================================================
zone   name             width     unit cells  density   contents
=====  ===============  ========  ==========  ========  =================================================================
1      fabric           12.2 um   527 um2     48.9%     AHB slave, tuning registers, configuration receiver, event
                                                        counters, reset synchronizers, clock entry
2      front end        63.9 um   1,888 um2   42.2%     input register under the ``trn_`` pins, region table, write
                                                        buffer, stride pipeline; bitmap, trigger and both stride macros
3      PHT bank 0       101.8 um  699 um2     14.5%     six macros and half of the pattern table's logic
4      central          87.5 um   4,700 um2   60.7%     replay, issue queue, filter, throttle, channel registers, under
                                                        the ``req`` and ``fb`` pins; spreads into the strips beside
                                                        the banks
5      PHT bank 1       101.8 um  699 um2     14.5%     six macros and half of the pattern table's logic
=====  ===============  ========  ==========  ========  =================================================================

The banks take the width of their macros and channels. The fabric, front-end and central zones share the rest
in proportion to the cell area of their units (hierarchical synthesis of the frozen RTL, before scan, in the
table under Sizes and margins), and the front end keeps at least a channel's width on each side of its macro
pairs, which takes it from 43 um to 64 um. Density is the units' cell area over the zone's area less the
macros and their halos. The central zone is the densest, and its logic is expected to use the strips beside
the banks, which are the emptiest.

Each pin group is centred over the zone it serves, at a pitch of whole tracks of its layer (M5 north and south,
M4 west), as wide as the zone allows:

=======  ======================  =====  ========================  ==================
edge     ports                   pins   span                      pitch
=======  ======================  =====  ========================  ==================
north    ``trn_*``               113    front end, 16.7 to 75.8   0.528 um (11 tracks)
south    ``req0_*``,             151    central, 180.6 to 267.0   0.576 um (12 tracks)
         ``fb_*``, ``req1_*``
west     clocks, resets,         131    core height, 2.8 to 90.1  0.672 um (14 tracks)
         scan, ``ahb_*``
=======  ======================  =====  ========================  ==================

The south group runs ``req0_*``, ``fb_*``, ``req1_*`` from west to east, the order of the channel registers
and the throttle between them.

Macros are paired so that their pin edges face a shared vertical channel of about 6 um, which carries the
north-south traffic across the row and holds each bank's read registers and the macros' hold buffers.
Halos are 1 um at most, and each channel gets standard-cell rows and an M5 strap pair. Signals stay on M1
to M7. The grid uses M1 and M2 rails, M5 straps at 5.4 um and M6 straps at 10.8 um, and the supply pins are
straps on M7. Horizontal tracks (M2, M4, M6) carried twice the vertical demand in route-d, so M6 gives up
half of the strap pairs that it had there. Static IR drop was 1.55% of the 3% budget on route-d's grid
(signoff-b); OpenROAD's own analysis reads 1.6 times as much drop on the new grid (route-f), about 2.4%, so
the vertical layers may need to take some of it back once a routed run measures it.

The ``core_clk`` tree enters on the west edge and runs along the long axis, with the SRAM clock pins on
the register tree. The ``fab_clk`` tree stays in the fabric zone.

Sizes and margins
-----------------

=============================  ==================================================================
item                           figure
=============================  ==================================================================
macro area                     8 x 702.2 + 4 x 351.1 + 2 x 280.9 + 234.1 + 87.8 = 7,906 um2
region flops                   48 x (1 + 40 + 1 + 1 + 1) = 2,112
issue queue registers          16 x 48 + 32 x 46 + 2 x 48 + 3 x 50 = 2,486 (entries, filter, channels,
                               enqueue stage)
other flops (estimate)         about 3,500 (pipelines, buffers, counters, registers)
flops in all (estimate)        about 8,600, all scanned, in 20 chains of at most 600
flops in all (synthesized)     8,800 beside 149 clock gates (place-f)
cells                          64,081 synthesized at 48 region entries (place-f), 67,695 placed
                               (route-d), 71,892 routed (signoff-b); first estimate about 50,000
cycle 1 region path            1,176 ps less 35 ps uncertainty and 5% OCV leaves about 1,080 ps
                               for the input flop, match, victim pick and entry gate enable
macro read                     218 ps clock to data at the typical corner, derated 10%
first outline                  core about 332 x 83 um at 52% utilization; refit after synthesis
=============================  ==================================================================

The block was first estimated at about 50,000 placed cells, before the RTL was written. The frozen RTL
synthesizes to 64,081 cells at 48 region entries, the 16 macros included (place-f). Placement adds 3,614
(67,695 in route-d), and the clock tree and 2,848 hold buffers (route-d) bring the routed block to 71,892
(signoff-b). That is 28% over the estimate as synthesized and 35% as placed, and under the 100,000
ceiling. The flops came in close to their estimate (8,800 against about 8,600), so the growth is in the
logic around them. We take about 64,000 synthesized and 68,000 placed cells as the planned size from here
on.

The split by unit comes from a hierarchical synthesis of the frozen RTL with the libraries, ``dfflibmap``,
``abc -D 1176`` and dont-use list of ``flow/synth.tcl``, read with ``read_slang --keep-hierarchy`` and
mapped without ``-flatten``, then counted with ``stat -top veery_pf``. Clock gates and macro wrappers count
with the unit that holds them, the write buffer is taken out of the region table, and the eight
``sync_cell`` instances stand on their own. The run gives 66,578 standard cells and 8,821 flops, 3.9% more
cells than the flat synthesis, because constants, unused outputs and fanout buffering stop at unit ports.
The figures of a unit are good to a few percent.

=========================  ======  =====  ===============  =====
unit                       cells   flops  cell area (um2)  share
=========================  ======  =====  ===============  =====
``issue_queue``            30,451  2,466  3,701.7          45.7%
``pattern_table``          10,965  1,557  1,398.7          16.5%
``region_table``           8,201   2,508  1,337.6          12.3%
``pattern_replay``         8,093   553    886.9            12.2%
``event_counters``         3,044   545    388.9            4.6%
``region_write_buffer``    1,972   412    293.1            3.0%
``stride_table``           1,798   223    213.9            2.7%
``throttle``               870     127    109.8            1.3%
``ahb_regs``               603     194    89.8             0.9%
``config_receiver``        294     104    42.6             0.4%
``train_input``            231     116    43.4             0.3%
synchronizers (8)          32      16     5.4              0.05%
top level                  24      0      1.7              0.04%
total                      66,578  8,821  8,513.5          100%
=========================  ======  =====  ===============  =====

Cell area is the Liberty area at SS with plain flops, before scan replacement, and leaves out the macros.
The growth over the estimate has these causes:

- The issue queue is nearly half the block, and about half of it is equality compares. Three 46-bit
  candidates are compared with 16 queue entries, 32 filter entries, both channel registers and each other,
  and the feedback line with every filter entry, which is about 8,500 compared bits. A bank of 50 such
  compares mapped alone with the same settings takes 4,263 cells (1.85 cells a bit), so we estimate that
  about 16,000 of the queue's cells are compares. By the same measure the region table's 48 x 40-bit tag
  match is about 3,600 cells. Both figures are estimates from that measurement, not counts in the netlist.
- ASAP7 has no flop with an enable or a synchronous reset. Before mapping, route-d's flat synthesis holds
  3,284 flops with an enable and 1,268 with a synchronous reset, and each gets a mux or a gate in front. The
  register arrays also feed their old value back through a mux, because their clock gates open on registered
  state. Moving the gate enables to registers took the synthesis from 58,507 cells (place-d) to 63,032
  (place-e) and 64,081 (place-f).
- Paths shortened for timing repeat logic ahead of a late select. The replay buffer finds the first and
  second line of each of its four entries as if that entry were the head (four 64-bit line scans, 8,093
  cells on 553 flops), and the queue forms its next state for each combination of the ready inputs. This
  rework took the block at 64 entries from 56,615 to 61,004 cells (place-a, place-d).
- ABC buffers fanout to meet the 1,176 ps target. The flat netlist (route-d) has 6,459 buffers, 10.1% of
  its cells, and 4,751 of the hierarchical run's 7,600 sit in the issue queue, where every candidate bit
  drives about 50 compares.
- The sixteen 32-bit event counters take 3,044 cells with their increment logic and gates.

RTL freeze
----------

The RTL is frozen at commit 41f4f77 ("README: name the two later commits that leave route-d's and signoff-b's
figures as they are"). The bench, coverage (99.8% of lines, 98.8% of branches) and mutant checks pass on it.
Later RTL changes need a reason from a report, a review or a failing test, and the commit that makes one names
that reason. The first such change is the issue queue's duplicate compare, whose reason is signoff-b. The
second (3b1fb11) makes the stride table's repeat and range checks exact at the ends of the 46-bit line
space and clamps a stepped degree to the maximum before the minimum; its reasons are the bench sections of
``+test=wrap_clamp``, which fail without it.

The outline was fixed with the freeze and is now a goal of the specification: a die of 34,400 to 34,900 um2,
4:1 (3.96 to 4.04) with the long axis east-west. floorplan.tcl measures the frozen netlist at 8,903.5 um2 of
cells, counting each flop at its scan twin, and 7,906.1 um2 of macros, so 52% needs a core of 32,326 um2.
With the 2.16 um margin on every side and the core height a whole number of 2.16 um (eight rows, and the
macros' M4 pins on tracks), that gives:

==============  =====================  =====================  ==========  ==========
                width                  height                 area        aspect
==============  =====================  =====================  ==========  ==========
die             371.520 um             92.880 um              34,508 um2  4.000:1
core            367.200 um             88.560 um              32,519 um2  4.146:1
==============  =====================  =====================  ==========  ==========

The frozen netlist fills 51.7% of this core. The earlier outline (route-d) applied the 4:1 to the core and gave
a 3.83:1 die of 364.176 x 95.040 um.

The timing is not closed on the frozen netlist. Routed and extracted (route-d, signoff-b) it misses setup by
302.5 ps at SS, and the worst path, from the replay unit's candidate registers through the issue queue's
duplicate compare into its entries, has a data path of 1,332 ps, longer than the period on its own. That path
is the reason for the first change after the freeze, which splits the compare across a register
(see Issue queue). The split adds 108.5 um2 of synthesized cells, so the fill of this core and the routed
figures are to be measured again on the new netlist.

B0 ECO
------

B0 is A0's routed database with a hold and transition ECO. The chip's sign-off rules for B0 raise the hold
uncertainty from 5 to 10 ps at both corners and lower the maximum transition on data nets from 300 to 240 ps.
Clock nets stay at 120 ps, and setup must stay met at SS with 5% OCV. The clock tree, the macros, the pins and
the RTL are frozen, so A0's RTL and scripts still rebuild A0, and B0 is made by a script on A0's final
database:

- B0's constraints are copies of A0's SDC files with the two new values, patched in B0's build folder.
- The ECO reads A0's final database and its extracted parasitics and removes the fill. It repairs data slew to
  240 ps, then hold at FF and SS. The resizer finds a slew violation on the extracted wire but places its
  buffers on a Steiner tree, and on nets that A0's route detours the tree already meets the limit, so it adds
  nothing (on postroute-f, five nets with 1.6 to 2.5 times the tree's wire capacitance stayed at up to
  377.7 ps). Each net still over the ECO's target (192 ps, 20% under 240 ps) is therefore repaired once more
  on a wire model scaled by its own ratio of extracted to estimated capacitance; the post-route stage does the
  same (see Post-route repair). Hold is repaired with 8 ps over the 10 ps uncertainty, since the route moves
  the hold of the paths whose nets it routes by a few ps (5.4 ps on one SRAM data input of eco-b0-g). Hold repair never takes a
  path below its setup margin, so setup is not traded for hold, and a bounded setup repair follows only if the
  worst setup slack ended below A0's.
- Every cell with a pin on a clock net keeps its master, and every cell of A0 keeps its place. A resized
  cell stays at its A0 origin, and a resize that does not fit there is undone. All cells of A0 are locked
  while the new cells are legalized. An added cell with a signal pin under a clock net's M2 wire or V1 via is
  placed again, away from that shape, since the router picks its access points from the cells alone and
  keeps every clock wire, so an access via on such a track stays a short (NEW PINS UNDER CLOCK WIRES in
  ``flow/eco_b0.tcl``). Only the nets that the ECO created or whose cells it changed are routed,
  and every other wire of A0 stays, the clock nets' among them (see Incremental route). The close stage then
  extracts the route, closes what it left by threshold swaps on data-path cells (see Closing swaps), and puts
  the fill back.

The ECO may touch at most 3% of A0's instances, and hold buffers must stay under 10% of the standard-cell
area. For both limits we count as follows:

==================  =========================================================================================
term                meaning
==================  =========================================================================================
touched             An instance of B0 that A0 lacks (added), that has another master than in A0 (resized), or
                    that has another origin or orientation (moved). Fillers are left out on both sides,
                    since the ECO removes them and places them again. An instance of A0 missing from B0
                    fails the count, because the ECO may not remove cells.
share touched       Touched instances over all of A0's instances other than fillers (macros and taps count).
hold buffer         An instance whose name is ``hold`` followed by digits and whose master is a buffer of
                    the kit, the name that ``repair_timing -hold`` gives each buffer it inserts and keeps
                    (A0's are ``BUFx2_ASAP7_75t_L``). No other step makes that name. The digits come from
                    one counter that every inserted cell shares, so they number nothing. A0's and the
                    ECO's count together.
standard-cell area  The area of the kit's core cells from their LEF sizes, taps and fillers aside.
==================  =========================================================================================

The resizer's own summary (RSZ-0032, ``Inserted N hold buffers``) is not this count. The installed build sets
its count back to zero each time it backs out a buffer that would hurt setup or slew, so the line gives only
the buffers inserted since the last back-out. On eco-b0-h it read 101, while the ECO added 438 hold buffers,
numbered from ``hold17244`` to ``hold17682`` with one gap (``hold17581``, the buffer backed out), and exactly
101 of them above the gap. The same count bounds ``-max_buffer_percent``, so that cap binds only loosely, and
the share is held by ``scripts/hold_buffer_share.py``.

B0 is signed off under its own configuration with A0's limits, the B0 clock uncertainty, B0's SDC files and a
frozen table that compares ports, pin shapes and order, the outline, the clock tree, the logic and the
placement of every A0 cell with A0's final database.

Post-route repair
-----------------

The post-route stage (``flow/postroute.tcl``, ``make postroute``) reads the detailed route and its extraction.
A route that meets every limit is kept as it is. Otherwise the stage moves clock leaf buffers whose register
pins are over 55 ps, resizes the buffer that drives any clock net with a pin over 115 ps at either corner
(the own clock slew check allows 120 ps; below), repairs slew and capacitance, then setup at SS and hold at FF and SS, then slew once more,
legalizes the new and resized cells with every other cell locked, and routes the nets that the repair
created or changed (see Incremental route). It saves its database before fill; the close stage fills it.

Since the stage keeps the route's clock wires, a clock pin that the route leaves over the own check's limit
stays so unless the stage changes the tree. On route-i's wires the far read gate of
``clknet_leaf_30_core_clk``, a BUFx12 with six SRAM clock chains, a delay chain and two read gates over
65 x 30 um, read 124.4 ps at SS (close-j). On that extracted wire a BUFx24 gives 114.0 ps, so the stage tries
BUFx12f, BUFx16f, BUFx24 and BUFx24 in SLVT in that order until every pin of the net is under 115 ps, and the
resized cell's nets are routed again. postroute-k made that net's driver a BUFx24, and close-k reads 110.5 ps
there (``runs/postroute-j.rst``). A net driven by a port or a gate is reported and left.

Slew and capacitance are repaired to 20% under the constraints' limits. At 10% (postroute-g) the new route
took two nets that the repair had left under 300 ps to 319.8 ps, because the route, then a route from the
guides, detours nets that the repair judged on Steiner trees. The resizer also leaves a net that the extraction shows over the
target and a Steiner tree does not: on postroute-g, net ``_005401_`` stood at 291 ps on the route's
extraction, over the 270 ps target, was left, and ended at 306.9 ps. Each such net is repaired once more on a
wire model scaled by its own ratio of extracted to estimated wire capacitance, raised in steps to three
times until the resizer changes the net (``repair_detoured_nets`` in ``flow/reroute.tcl``, which the B0 ECO
shares). A net that still does not change is named in the log. If the extraction shows it under the
constraint's own limit, it is left to the second slew repair and to the stage's slew report after it, and if
it is over the limit, the stage stops, since otherwise only sign-off would see it. On postroute-h the first pass repaired 33 nets and left 24, most of them nets of
buffers that the repair had just added, each with a short wire and up to 16 loads; after the setup, hold and
second slew repairs no pin stood over 240 ps on the estimates.

Incremental route
-----------------

The post-route stage and the B0 ECO change a few hundred to a few thousand nets of a routed database. Both
open the global router's incremental mode before any change and close it after legalization. It removes the
wires of every net on a moved, resized or reconnected cell, gives new nets their guides, and leaves the other
nets as they are. Both calls allow congestion, since without it an overflow at the end removes the wires of
every net through the crowded gcells, clock nets too.

The detailed router is then run pass by pass (``route_changed_nets`` in ``flow/reroute.tcl``), first in its
incremental rip-up mode, in which it routes and rips up only the nets that had no wires when it started, and
then in its search-and-repair mode (see below). The passes follow the router's own schedule for tile size,
offsets and costs. Each phase stops once no marker is left, or once the count has not fallen for four
passes, and each marker that is left must lie between nets that the stage did not route. For one build the
repair phase ran its whole schedule instead; on A0 the 19 passes after the rule's stop changed no wire
(close-l's DEF is close-k's byte for byte, ``runs/rebuild-a.rst``), and on B0 they left the marker below.

A marker left on a routed net stops the stage, which writes its database as the route left it
(``NAME_unclean.odb``) and names each such marker (LEFTOVER MARKERS in ``flow/reroute.tcl``). eco-b0-k,
eco-b0-m and eco-b0-n each ended with one, M2 spacing of 13 nm for 18 between net ``_005486_`` and the bank-0
way-1 pattern SRAM, where the net drops from M2 to M3 on the last M3 track before the SRAM's west edge: the M3
wire keeps its 18 nm, the via's M2 enclosure does not. The repair passes met it again at every cost level,
although the track one pitch further out was free over the net's whole run (``runs/eco-b0-o.rst``).

Rounds that remove a marked net's wire, lay an obstruction over the marker and route again do not serve. In
the stage's own process the router keeps its first copy of the database, so it sees neither change (rebuild-b,
``runs/rebuild-b.rst``). In a process of its own, on eco-b0-n's database read back, its first pass stopped on
DRT-1231 at a flop whose scan-enable net the ECO's repair passes had rewired, before it reached the marked
net, and it did so with the guides of every other net set aside too (eco-b0-o's trials).

The ECO's route therefore keeps new vias off the last track beside a macro (MACRO EDGES in
``flow/reroute.tcl``): while it routes, each macro has a routing obstruction one spacing wide, flush with its
outline, on M2 along its left and right edges and on M3 along its lower and upper edges, where a via's
enclosure on the last track reaches across the edge. A new via there overlaps the obstruction, and a new wire
keeps from it the spacing that it must keep from the macro. The obstructions are cut wherever a wire or via of
the database comes within the layer's spacing, as the neighbour-track obstructions are, and removed after the
route. With them eco-b0-o, B0 on close-m, ended its route with the 7 markers between obstruction ends and
clock wires that A0's route also leaves, and none on a net that it routed. A0's post-route stage routes
without them: its route has never left a marker on a net that it routed, and they would change the signed-off
A0 database with nothing to remove.

A pass that the router cuts short with DRT-1231 (a pin with no access point in a tile that routes its net)
ends the router's session: the router does not write back a pass cut short, and on postroute-o the pass that
followed one aborted the process inside the router (``runs/rebuild-d.rst``). The pass's log names the pins;
their nets' wires are removed, the database is written as ``STAGE_retry.odb``, and the stage's process ends
with status 3. make then routes that database in a process of its own (``flow/route_retry.tcl``) with the same
schedule, which gives the pins new access and routes their nets with the changed nets; it does so at most four
times. postroute-p, route-n's database with these rules, was cut short at the two scan-enable pins of
postroute-o and went on in its second process with no cut (``runs/rebuild-e.rst``). A repair pass counts
markers only in the tiles that hold them, so the repair phase starts only after an incremental pass that ran to
its end, a route in which no pass ended stops the stage, and ``scripts/route_passes_check.tcl`` (``make ci``)
runs these rules against a stand-in router.

The router's own schedule cannot be used on a routed database. Read back, the database gives it markers that
its own route did not have, and from its fourth pass on it rips up every routed net that a marker touches,
clock nets included, and in some passes every net of a marked tile. Most of these markers lie at the pins of
clock nets with a non-default rule. The router writes a taper at each such pin, so that the pin stub keeps
the default spacing, but it does not read the taper back, and so it applies the rule's double spacing at
the pins. Taking the rules off the nets clears those markers (see the run record of postroute-i), so the
stages take them off while they route and put them back afterwards. Without the rule a new wire may run beside
a clock wire at the default spacing: on eco-b0-i new wires ran within the rule's spacing of the rule's wires
over 1,715 um, mostly on M4 and M5, which moved ``core_clk``'s arrival by about 9 ps at nearly every
register, through coupling on the top nets of the tree, and sign-off found two corner-spacing markers between
kept clock wires and new wires, which the route had not reported.

For the route, each segment of a rule's wire on M3 and above, away from its tapers, and every segment of the
clock port nets there, therefore gets a routing obstruction of the wire's width on the track beside it on
each side, as if a wire lay there (NEIGHBOUR TRACKS in ``flow/reroute.tcl``). New wires then keep at least
the rule's double spacing from it. An obstruction reaches past the segment's end by twice the spacing and
the width, so that no new wire or patch ends just past a clock wire's end on the next track, which is where
eco-b0-i's corner-spacing markers lay. It is cut wherever a wire or via of the database, or a macro, comes
within the layer's spacing of it, so it crowds no existing shape. M1 and M2, which carry the pin stubs, keep
none. On route-i the obstructions cover 12.8 mm of track on M3 to M7; they are removed after the route, and
the stage stops if any is left. ``scripts/clock_neighbours.py`` measures the result: on postroute-j no other
net comes within the rule's spacing on M3 to M7 (5.8 um on M2, against 820.4 um over all layers on
postroute-i). The route reports a few markers between an obstruction's end and a clock wire (seven on
postroute-j), which no pass can clear and which go with the obstructions.

The incremental passes cannot move an old net, and on postroute-i they left markers between new and old nets
that no new net could route around. The passes after them therefore rip up the nets that a marker touches,
old ones too, but never a clock net, whose guides are set aside for the route: the router rips up no net
without guides.

The router also rewrites the wire of every net that is not fixed, and drops the taper on the way, so a clock
net's wire would lose it although no shape moved. Each routed clock net's wire is therefore copied into the
block before the route, unattached, and put back afterwards, once the net's shapes are found unchanged. A
clock net that did move stops the stage. B0 thus keeps A0's clock wires exactly, which
``scripts/compare_wires.py`` checks on the final DEFs of both levels.

Closing swaps
-------------

A repair that adds or resizes cells on a routed database needs a new route, and the nets that it routes get
new parasitics, which the repair had only estimated. When that route was still a route from the guides, it
moved every net: on postroute-g the worst path moved by 52.7 ps between the repair's estimate and the
extraction of the new route, so the stage ended at -42.0 ps after repairing to +10.7 ps. The last misses are
therefore closed by changes that leave every wire in place. The kit's LVT and
SLVT cells of one function and drive have the same outline and pins, so a cell can change flavour on the
routed database without a new route, and the timing seen on the route's own extraction is then the timing
that sign-off extracts (the flow's extraction gave sign-off's -42.0 ps and -0.5 ps on postroute-g).

The close stage (``flow/close.tcl`` with the procedures of ``flow/vt_swap.tcl``, ``make close`` for A0 and
part of ``make eco_b0`` for B0) reads the routed database and its extraction and then:

- setup: the worst path at SS gets its data path's LVT cells in SLVT, one at a time from the endpoint back,
  each kept only if the endpoint gains and hold stays at or above 1 ps at SS and FF. It stops at +3 ps.
- hold: the worst hold path gets its data path's SLVT cells back in LVT and, on A0, the clock buffers that only
  its capture side passes in SLVT, each kept only if the endpoint gains and setup stays at or above +3 ps.
  Then the other loads of the path's nets, and the path's own cells, go to SLVT, whose input pins load those
  nets a little more; such a swap makes its own paths faster, so it is kept only if the worst hold slack of the
  whole block gains. It stops at +1 ps. The kit's RVT cells are not in the flow, so on B0, where the clock
  tree is frozen, a hold path of LVT cells gains only those fractions of a ps.
- slew: the driver of each data pin over 98% of the limit (300 ps on A0, 240 ps on B0) goes to SLVT, kept if
  the pin's slew falls and setup and hold stay at their floors. A pin whose driver is already the strongest
  flavour stays over; only a buffer, and so a route, mends it.

On B0 the clock tree and the registers are frozen, so only combinational data-path cells change flavour there,
and every swap counts as a resized instance. The swaps are listed in ``reports/close_swaps.txt`` of the build
folder. They raise the SLVT share, which the own check holds at 35%.

Flow time
---------

``make signoff`` from an empty build folder must finish within 5 h on this machine (15 cores, 48 GB), and no two
stages that together pass the memory may run side by side. The stages run one after another up to B0's ECO,
and the detailed route, the post-route stage and the ECO each take 31 to 37 GB, so nothing runs beside them.
Those three run on 14 threads, and so do placement, the clock tree, hold repair and the global-route stage,
whose databases are the same at 14 threads as at 4 (``runs/threads-a.rst``); the other stages take a few
minutes at 4. A0's GDS is built before B0's ECO. Once the ECO has routed, A0's sign-off run (about 9 GB) and
own scripts go beside B0's close, GDS, sign-off run (about 12 GB) and report (about 3 GB), and B0's own scripts
follow. Each run record of
a make from empty gives every stage's wall time and peak memory from ``logs/stage_times.txt`` (GNU time).
The detailed route is the largest stage, and its time moves with the machine: route-i took 1 h 16 min,
route-k, with the same passes, 1 h 42 min on a slower day, and route-l 1 h 6 min. Only one make at a time checks
the flow's stamps: in rebuild-c, a make of A0's GDS in one branch and of B0's close in the other checked the
same stamp at once, and one removed the other's new hash file and stopped. A0's GDS is therefore built before
the branches, and each stamp writes its new hash to a file named for its shell. rebuild-c reached the end of
B0's route in 3 h 7 min, and the recipe after it took 23 min in a second make (``runs/rebuild-c.rst``).
The netlist of 3b1fb11 needs 0.10 held back on M4 and M6 in the global route (``runs/rebuild-d.rst``), and
its detailed route then takes 1 h 48 min (route-o). rebuild-e, one ``make signoff`` of 6e01ac0 from an empty
build folder, reached A0's report in 3 h 9 min 37 s, its post-route stage cut short once by DRT-1231 and
routed again in a process of its own (``runs/rebuild-e.rst``), and a ``make signoff`` of a71649c on its build
folder ran B0's ECO, whose route needed no second process, and the recipe in 1 h 41 min 16 s
(``runs/eco-b0-r.rst``). A make from empty of the current scripts is therefore estimated at about 4 h 51 min,
inside the 5 h only while B0's route needs no second process; it has not been measured in one piece.
