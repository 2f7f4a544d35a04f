Veery-PF verification
=====================

The block is verified at its pins by one self-checking testbench, ``veery_pf_tb`` in
``tb/veery_pf_tb.sv``. The testbench drives both clocks, both resets, the training and feedback ports,
both request channels and an AHB-Lite bus, and never looks inside the design. Expected results come from
the Veery-PF interface specification, from the Veery-PF implementation plan where the interface leaves an
algorithm to it, and from vectors written by the reference model (Veery-PF reference model). The same
testbench runs on RTL, on gate-level netlists from random and all-ones start states, and under mutants, so
every run must fail on wrong behaviour and must judge nothing before a reset has acted.

Testbench
---------

``core_clk`` takes its period from ``+period_ns`` (1.176 ns at sign-off). ``fab_clk`` runs at 4.0 ns and
starts 1.713 ns late, so its edges walk across the core clock through every run. Scan is held off
(``scan_en`` and ``scan_in`` at 0). Every run starts with both resets low for 60 ns, releases the fabric
reset and then the core reset at odd phases, and waits 300 core cycles for the init sweep.

The testbench is built from a few parts:

- A training driver that plays a queue of events, one per core cycle, and drives random values on the
  other ``trn_`` and ``fb_`` pins whenever ``trn_valid`` or ``fb_valid`` is low. A background generator
  gives random traffic: visits of a pool of 96 regions, each with its own trigger and footprint, stride
  streams, single accesses to new pages, all access classes and statuses. New regions are taken from a
  count with random upper bits (region bits 35:20) on every call, so every line address bit toggles
  within a run.
- Ready drivers for both channels: always ready, 50% random, 80% and 70% random, or both stalled.
- A feedback driver that echoes issued request words with random used and late bits, or plays directed
  words.
- An AHB-Lite master that pipelines transfers, and a bus model with a second slave. ``ahb_hready`` follows
  the slave that owns the current data phase, and the second slave inserts 0 to 2 random wait states. The
  bus model is reset with the fabric, so ``ahb_hready`` is high after a fabric reset while this slave's
  ``ahb_hreadyout`` is still low. The master drives IDLE with ``ahb_hsel`` low while ``fab_rst_n`` is low.
- A spatial reference inside the testbench: the region table with its victim order and trained bits, the
  pattern table with its update and replacement rules, and the replay rule with trigger mask, degree and
  hint. It predicts the replayed request words and the counters ``train_events``, ``region_allocations``,
  ``region_trained``, ``pht_lookups`` and ``pht_hits`` for directed sequences spaced so that no lookup
  meets a queued update of its own key.
- A scoreboard that compares issued request words with the expected ones as a multiset, since the order
  on the channels is free. While it is on, every handshake is also checked at once against the words
  predicted so far.

Checks in every run
-------------------

These checks run on every clock edge once the first reset has acted.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - check
     - rule (Veery-PF interface specification)
   * - ``reqN_valid`` and ``reqN_data`` hold until the handshake on both channels
     - Request channels
   * - the two channels never hold the same line
     - Request channels
   * - while the scoreboard is on, every request word is one that the reference has predicted and not yet
       seen
     - Request channels, Pattern replay and Stride detector (plan)
   * - every request lies in a 4 KB page that a training event touched within the last 300 core cycles
       in which a channel was ready
     - Request channels
   * - no spatial request carries a line that is the only line its region was trained at since the last
       core reset, nor, in a region that only directed sequences open, the line of its first event that
       could train
     - Request channels
   * - no line is issued again while an earlier issue of it is still in the recent-issue window, which
       holds the last 32 handshakes less the slots cleared by evicted-unused feedback. When both channels
       complete in one cycle, channel 0's line enters first. Feedback sampled at one edge clears at the
       next, before that edge's handshakes enter, since the block registers feedback at its pins.
       Handshakes in the first cycles of a later core reset are checked too. Each run prints the number
       of issues checked and fails when it is zero
     - Request channels, Where requests meet; Issue queue (plan)
   * - ``reqN_valid`` low from the fifth core edge after ``core_rst_n`` falls, and for 255 edges after it
       rises
     - Resets seen at the ports
   * - ERROR takes two cycles (``ahb_hreadyout`` low with ``ahb_hresp`` high, then both high)
     - AHB-Lite slave
   * - IDLE and BUSY to this slave get a zero-wait OKAY; ``ahb_hreadyout`` is high when no data phase of
       this slave is open, from the sixth fabric edge after ``fab_rst_n`` rises
     - AHB-Lite slave, Resets seen at the ports
   * - every AHB transfer ends within 400 fabric cycles, and each run has a watchdog
     - testbench rule

Runs
----

Twelve runs make up the sign-off list. Each ends with ``BENCH PASS`` or prints ``BENCH FAIL``.

.. list-table::
   :header-rows: 1
   :widths: 22 53 25

   * - run
     - what it does and checks
     - rule or review finding
   * - ``+test=workload``
     - Trains 24 trigger keys with footprints of 20 to 36 lines, then runs 3,200 cycles of a trained
       trigger every fourth cycle between three stride streams (+1, +2 and -1 lines), with feedback.
       Every cycle carries an event that passes the filter. Prints ``FIGURE issue_per_cycle`` over
       2,800 steady cycles and ``FIGURE train_per_cycle`` as ``train_events`` over the events offered,
       and fails unless every offered event trained. Checks ``requests_issued`` and both feedback
       counters against the testbench. This run gives the activity for power.
     - one training event and two requests a cycle; R4
   * - ``+test=latency``
     - Trains eight keys, drains, and sends each trigger alone. Prints the largest cycle count from
       ``trn_valid`` on the pins to the first ``reqN_valid`` as ``FIGURE hit_latency_cycles`` and fails
       above 9. Replays and counters against the reference.
     - Pipeline (plan); 9-cycle requirement
   * - ``+test=region``
     - From an empty table: the entry allocated after a wrap of the used bits is not the next victim
       (``region_allocations`` rises by 2 for allocate, allocate, touch of the first). Pairs of
       allocations with a touch of the first. Dirty rows (24 to 44 lines) followed by small regions in
       the same entries, whose replays must hold their own lines only. Bursts of 2, 3 and 4
       allocations in consecutive cycles, each evicting a trained region, with ``region_trained``
       against the reference. Four triggers in consecutive cycles under random ready, with odd replay
       lengths. Next-entry picks: with both channels stalled behind a 29-line pattern, two pairs of hits
       queue in the replay buffer, and in each pair the second picker takes the lowest line of the second
       hit, which must then leave the buffer: a one-line pattern at the default degree of 16, and a three-
       to five-line pattern at a degree of 1. No pattern of the section touches offset 0, and
       ``candidates_dropped`` stays unchanged. Bursts of 5 and 6 trained victims overflow the write buffer:
       ``region_untrainable`` = 3, and the three discarded regions never train though they are hit later. Five more rounds of bursts
       of five, from entries 0 to 4, put a discard on every entry.
     - Active-region table (plan); R1, R2, R9
   * - ``+test=pht``
     - Confidence rises to 3 on equal patterns (hint set) and restarts on a new one. Five keys in one set
       and the replacement of the lowest-numbered way of least confidence. Ten cases of two updates to
       one set with a lookup of that set between them or in the same cycle (gaps 0 to 5 cycles), each
       from a core reset, after which both triggers replay their own patterns. Three updates on one bank
       under a lookup every cycle on that bank must be forced within the stream (triggers 40 cycles in
       hit). One trigger key at full rate (a region every two cycles) with ``pht_updates_dropped`` = 0.
       Six hits in consecutive cycles with both channels stalled: ``replay_dropped`` = 2, the first four
       replays complete, ``candidates_dropped`` stays 0.
     - Pattern history table (plan), Where requests meet; R3
   * - ``+test=reset_core``
     - A core reset of 20 ns during random traffic with both channels stalled, so the issue queue is
       full. A counter read is put on the bus at the release. Afterwards all 16 counters read 0, no
       request appears, and training and replay work. Then a 100 ns reset with an ERROR counter read,
       ``STATUS`` bit 2, and a tuning write inside it, a training event in the first cycle after it and
       one every cycle for 330 cycles: between 250 and 262 are counted in ``train_dropped``, all but 2
       to 4 are counted somewhere, and the write filters loads afterwards.
     - Resets seen at the ports (core reset); R6, R7
   * - ``+test=reset_fabric``
     - A non-default configuration in force (stores only, spatial degree 5, stride off), shown by
       replays and filtered loads. A fabric reset of about 180 ns during replays: requests continue. A write in
       the first cycle after release, accepted while ``ahb_hreadyout`` is low and ``ahb_hready`` is high,
       completes and reads back. The other registers read their reset values and the core follows
       them (filter, lookups, stride threshold, spatial degree 16). Then a fabric reset of 16 ns after
       another non-default configuration, with the same checks.
     - Resets seen at the ports (fabric reset), AHB-Lite slave; R6
   * - ``+test=reset_config``
     - 42 cases: a core reset of 20 ns, a fabric reset of 16 ns, or both at random relative phase,
       started 0 to 26 core cycles after a ``TRAIN_FILTER`` write, from random traffic and a random
       configuration. Afterwards counters read 0 where the core was reset, and the registers read back
       what the core then does: class and status filter by ``train_events``, the spatial enable by
       ``pht_lookups``, the stride enable, threshold and degree by ``stride_candidates``.
     - Configuration handshake (plan), Resets seen at the ports; R8
   * - ``+test=reset_read``
     - 39 cases of the same three resets started 0 to 24 core cycles into a counter read. The read ends
       with ERROR, the value before the reset, or (fabric reset) is abandoned by the bus. Afterwards two
       reads give the right value and ``STATUS`` reads 0.
     - Counter snapshot handshake (plan), AHB-Lite slave
   * - ``+test=protocol``
     - Register reset values, writable bits, read-only and unmapped offsets, ERROR for byte, halfword,
       doubleword and misaligned accesses, IDLE and BUSY with the slave selected, pipelined transfers with
       another slave's wait states, and a second tuning write during a transfer. 5,000 cycles of random
       traffic under random ready with feedback. The spatial degree stepping on interval ends (rise on
       used, fall on unused, the late rule, no step, the other source). Evicted-unused feedback clearing
       one filter entry, and a full ring of 32 lines filtering a whole second replay, twice with the ring
       shifted by one line. Stride threshold, page limit, negative strides, page crossings and crossings
       of a 4096-line boundary with long carries and borrows (two of them learn their stride on a crossing
       whose carry or borrow runs up to line bit 45), and the stride degree stepping to 8 and clamping at
       15. One line predicted by two stride streams, the second 1 to 8 cycles behind the first, with
       channels always ready and then at 80% and 70%, so that the second candidate meets the line in the
       queue, in a channel and in the filter right after its handshake.
     - Registers, AHB-Lite slave, Request channels, Where requests meet; Throttle and Stride detector
       (plan); R5
   * - ``+test=wrap_clamp``
     - Two sections. Stride side only, stride threshold 1. Four trains of four events, three cycles apart, by fresh PCs
       across the top and bottom of the 46-bit line space: a stride of 2 or -2 learnt near one end and
       followed by a step across it (lines 3ffffffffffa to 0, and 4 down to 3ffffffffffe or
       3fffffffffff) gives no candidate, and a step across an end is out of range, so a stride of 3 or -3
       is learnt on the third event and gives one candidate on the fourth (lines 13 and 3fffffffffec).
       ``stride_candidates`` rises by 2. Then each degree with its minimum above its maximum (spatial 13 and 7, initial 9; stride 6 and 2,
       initial 3) and an interval of 8: the initial degree stands until the first interval end, and the
       degree is the minimum after a rising, a steady (5 used, 2 of them late, 3 unused) and a falling
       interval, shown by the length of a 40-line replay and by the candidates of a stride run.
     - Stride detector and Throttle (plan)
   * - ``+test=model +case=spatial_basic,back_to_back_alloc,pht_set_conflict``
     - Plays each model case from the end of the init sweep, with channels always ready and the reset
       configuration, and compares the requests as a multiset and all 16 counters exactly. Cases after
       the first start from a core reset of 20 ns. A missing file fails the run.
     - reference model vectors
   * - ``+test=model +case=stride_basic,feedback_throttle,random_spaced``
     - As above.
     - reference model vectors

Results
-------

We built the testbench with Verilator 5.046 (``--binary --timing``) on the RTL, the macro models in
``tb/macros`` and a behavioural model of ``ICGx1_ASAP7_75t_L`` kept outside the repository.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - figure
     - value
     - run
   * - ``hit_latency_cycles``
     - 9 (8 before the duplicate compare got its own stage)
     - ``+test=latency``
   * - ``issue_per_cycle``
     - 2.000
     - ``+test=workload``
   * - ``train_per_cycle``
     - 1.000
     - ``+test=workload``

All twelve runs pass with the testbench and RTL of 3b1fb11 and later, and ``REGION_ENTRIES`` = 48 on the sign-off
seed. The eleven runs before ``+test=wrap_clamp`` also passed on ``+seed=2`` and ``+seed=3`` with the page
window at 600 ready cycles, before it was set to 300; the oldest page of any request on the sign-off seed was
69 ready cycles (workload run). An earlier state of the testbench passed on seeds 1 to 6, and with random and
all-ones initial state (``--x-initial unique`` with ``+verilator+rand+reset+2`` and ``+1``) on seeds 1 to 3
against the 64-entry RTL. The testbench has run from random and all-ones starts only on the gate-level
netlists, in the sign-off command's gate-level simulation, where every run passed.

``+test=wrap_clamp`` fails on the RTL of release 1.0: the stride section first, with unexpected requests
``400000000008``, ``7ffffffffff6`` and ``400000000010``, and, in a run of the degree section alone, the replay
after a steady interval holds 7 lines instead of 13. On a copy of the RTL with only the spatial clamp mended,
the stride-degree part fails (``stride degree 6 after interval 1``: the degree was 2). These runs were our own
Verilator builds outside the repository.

The figures below come from the function checks of 66bc7bb (``make function``, ``signoff run
signoff/veery_pf.toml --only lock,design,bench,coverage,mutants``, 2 min 37 s), whose RTL and testbench are
those of main (``runs/function-a.rst``). The gate-level simulation of the mended RTL comes from signoff-q, the
whole sign-off runs of A0 (close-o) and B0 (eco-b0-r) in ``make signoff`` of a71649c (``runs/eco-b0-r.rst``),
which also passed bench, coverage and mutants with the same figures. That run had the testbench before the
region run's next-entry section: the section has run on RTL only, and on neither level's netlists.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - check
     - result
     - run
   * - bench
     - 12 of 12 runs pass (16 of 16 items)
     - function checks of 66bc7bb
   * - line coverage
     - 99.77% (851 of 853)
     - function checks of 66bc7bb
   * - branch coverage
     - 98.8% (252 of 255)
     - function checks of 66bc7bb
   * - mutants, all modules
     - 29 of 30 caught (26 needed; 2 others proved equivalent)
     - function checks of 66bc7bb
   * - mutants, control logic
     - 20 of 20 caught (14 needed; 1 other proved equivalent)
     - function checks of 66bc7bb
   * - gate-level simulation
     - 12 of 12 runs pass on the synthesized and the routed netlist of each level, each from three
       random starts and an all-ones start (24 of 24 items at A0 and at B0)
     - signoff-q

Two equivalent mutants were replaced by the command's proofs. The previous mutant run, on the RTL before
the queue's clock-gate enables were taken from registers, left four survivors. Two of them got better
tests:

- A stuck carry into line bit 45 in the range check of a stride crossing (``stride_table``, the test that
  the upper half of the line is one above that of the last line). It only shows when a stride is learnt on
  a crossing of a 4096-line boundary whose carry runs through line bits 44 to 12. The protocol run now has
  such a crossing, with a borrow case beside it, and the current mutant run shows it caught there.
- A stuck bit 26 in the data that queue entry 13 takes from the first kept candidate (``issue_queue``).
  New regions used to come from one count, so line bit 26 held one value through a run, and it was 0 in
  every run. New regions now get random upper bits. The current draw no longer holds this mutant, so we
  ran the previous draw's mutated netlist under the final testbench ourselves: seven of the eleven runs
  fail on it, first by the page and predicted-word checks at the handshake.

A mutant run after the last RTL change (commit "Replay and write buffer: clock-gate enables from
registers") left two survivors without a test. The first is a stuck bit 5 in the line quota of replay
entry 1 (``pattern_replay``). It sets that bit when the entry gives its first line to the second picker, so
a quota under 32 grows by 32 and the entry replays lines past the degree. No run held a pattern longer than
the degree behind a head that ends on one line. The second is a lost hit term in the write buffer's
slot-gate enable (``row_due[2]``), which drops a bit merged into a row buffered in slot 2. No run hit a row
while it was buffered in slots 1 to 3. The region run now has two more sections:

- Twelve trained triggers at a spatial degree of 3, in four groups of three consecutive triggers with two
  idle cycles after each group. The first two patterns of a group have 5 to 11 lines besides the trigger
  and the third has 2. The first ends on one line, so the second gives its first line to the second picker,
  and each group finds that second pattern one buffer place further on. The scoreboard expects three
  lines from each long pattern.
- From a core reset and a table of 48 trained regions, two rounds of bursts of 1, 2, 3 and 4 allocations
  in consecutive cycles, each evicting a trained region. In the cycles right after a burst, the other 3 to
  5 lines of each new region's pattern are touched, last region first. The regions are then evicted by 68
  single-line regions, and each trigger is replayed with the spatial side on. The scoreboard expects the
  touched lines, and the counters are checked against the reference.

A scratch copy of the testbench that printed the design's picks and merges (not kept) showed that the first
section makes each of the four replay entries give a line to the second picker (sign-off seed, ``+seed=2``
and ``+seed=3``), and that the second merges hits into write-buffer slots 1, 2 and 3, which no earlier
section of the run did (sign-off seed). ``signoff run signoff/veery_pf.toml --only bench,coverage,mutants``
on the extended testbench catches both mutants in the region run. It reports 29 of 30 mutants caught over
all modules and 20 of 20 in control logic, where ``--only mutants`` on the testbench before the change
reported 27 of 30 and 20 of 20. The same run passes 11 of 11 runs, covers 842 of 844 lines (99.76%) and 250
of 253 branches (98.8%), and takes 2.0 s of simulation for all runs. Both mutants also fail the region run
with ``+seed=2`` to ``+seed=4`` in our own build of the same mutated netlist.

A one-line change outside the command's draw, the OR in ``entry_next_last`` of ``pattern_replay`` made an
AND (``~has_two & (quota_q == 6'd1)``), keeps an entry in the replay buffer after the second picker has
taken its only line, or its last line of the degree. The emptied entry then gives a request for offset 0 of
its region, and the entry at the end of its degree goes on to replay lines past it. The region run's
next-entry section catches it on the sign-off seed: its first pair gives the unexpected request
``10c93916cd00`` (offset 0), and its second pair gives four lines past a degree of 1 (``121fb516cf63``
first). With the degree term alone lost (``~has_two``), only the second pair fails; with the one-line term
alone lost (``quota_q == 6'd1``), only the first pair fails. With ``+seed=2`` to ``+seed=11`` the mutant fails
the region run on every seed, on seven of them first in the four triggers in consecutive cycles, whose
random pattern lengths reach the one-line case on those seeds and not on the sign-off seed. A scratch copy of
the mutated RTL that printed the replay buffer's next-entry picks (not kept), under the testbench before
the next-entry section, showed the end-of-degree case in no run, and the one-line case only in the random
traffic of the protocol run (four picks) and the reset-read run (two); both runs pass on the mutant, and we
did not trace which of their checks the resulting requests meet. These
runs were the sign-off command's bench check (``--only bench``) on scratch copies of the repository with
the one line changed, and the binary it built, run with ``+test=region +seed=N`` (``runs/function-a.rst``).

Survivors that we cannot reach from the ports, with the reason:

- ``count_option`` bit 3 stuck at 0 at the input of the ``<= 15`` space threshold in ``issue_queue``
  (current run). For a 5-bit count, ``count <= 15`` is the same as bit 4 being clear, so bit 3 never moves
  that comparison. The mutant is equivalent, and the command's proof did not decide it in its time.
- ``rst_q`` inverted in the enable of the clock gate of recent-issue filter slot 23 (current run). In
  operation the gate is then always open, and the slot still loads only on its write. In reset the gate
  follows the channel valids and the slot keeps its old line, but the slot's valid bit is reset in the
  unit's own clock, the filter match reads only valid slots, and a feedback clear leaves an invalid slot invalid.
- ``rst_q`` stuck at 0 in the enable of the clock gate of queue entry 14 (previous run). The entry's data
  has no reset and sits behind its valid bit, so it keeps its old data until its first write after the
  reset. That data reaches a port only as ``reqN_data`` while ``reqN_valid`` is low (a channel register
  reloads on a handshake with nothing to load), which the interface leaves undefined, and the duplicate
  check reads the entry only while it is valid. Our run of the previous draw's netlist confirms that every
  run passes with it.

The page-window and trigger-line checks were each run once on a deliberately broken copy of the RTL, in a
scratch checkout that was not kept. With bit 20 of ``req0_data`` inverted at the channel register's
output, every one of the eleven runs fails on the page window (for example ``request 1298050622c3 leaves
the pages of the training events`` in the workload run). With the trigger bit no longer cleared from a
replayed pattern, nine runs fail on the trigger-line check (for example ``spatial request 128449163706
carries the trigger line of its own replay`` in the workload run, and ``in a region trained only at that
line`` in the latency run).

The recent-issue window check was seen to fail on two broken copies of ``issue_queue`` in a scratch checkout,
with ``signoff run signoff/veery_pf.toml --only bench``. With the filter left out of the duplicate check, five
of the eleven runs fail on it first (for example ``line 00000004042c issued on req0 while its issue on req1 at
core cycle 940 is still in the recent-issue window (1 issues between them)`` in the first model run). With a
duplicate check that misses the filter slots written in the previous cycle, only the protocol run fails, once
in its random traffic and then in the section of two stride streams, where the line is issued again three
cycles after its first handshake. On the unbroken RTL, ``signoff run signoff/veery_pf.toml --only
bench,coverage,mutants`` with the check and that section passes 11 of 11 runs, covers 842 of 844 lines and 250
of 253 branches, and catches 29 of 30 mutants over all modules and 20 of 20 in control logic.

Two lines of ``region_write_buffer`` and one condition of ``region_table`` stay uncovered. They serve an
entry that is evicted again while its own allocation's writes are still buffered, which with the plan's
victim order seems to need more consecutive trained-victim allocations than the buffer takes without
discards. This is reasoned, not proved.

Readings and limits
-------------------

- A stride degree of 0 sends no stride candidate. The specification does not say, and the reference model
  reads it the same way.
- Outside the scoreboard (the workload, random traffic, the configuration checks) the page check accepts
  any page touched by an event within the window, not only the page of the event that caused the
  request. The window counts only cycles with a ready channel, because a stalled channel holds its
  request for as long as the stall lasts.
- The trigger-line check knows the trigger of a region only where the testbench opens it once. A region
  of random traffic or of the model vectors can be evicted and opened again at another line, so for those
  regions the check refuses only a line that is the only line the region has seen since the core reset.
- PHT update drops and the hit count of a key whose updates are still queued depend on timing. The
  testbench carries the measured count in those two places (bursts of six trained evictions, one key at
  full rate) and checks the rest exactly.
- The number of lookups dropped by forced updates is checked as 1 to 6 for three updates, and the
  forcing itself by the triggers that must hit inside the lookup stream.
- The spatial reference has 48 region entries and must follow ``REGION_ENTRIES`` if that changes.
- The cycle counts at reset edges allow one cycle of synchronizer uncertainty: ``reqN_valid`` is judged
  from the fifth edge after ``core_rst_n`` falls, ``ahb_hreadyout`` from the sixth edge after
  ``fab_rst_n`` rises.
- The four-state check of control outputs after reset (R7) is a separate Icarus simulation and is not
  part of this testbench.

Scan and own checks
-------------------

Every flop is an SDFH scan flop after the scan stage, with SE on ``scan_en``. The stitch stage
(``flow/scan_stitch.tcl``) runs after the clock tree. It reads a database and writes a new one with the
chains connected. It traces each flop's clock back through buffers and clock gates to its port, puts the
``core_clk`` flops on chains 0 to 18 and the ``fab_clk`` flops on chain 19, and cuts a placed design into
chains west to east. Inside a chain, the flops on one leaf clock net follow one another, so a shift path
between neighbours sees no skew from the tree, and both the groups and the flops inside each group snake
through four-row bands. Chains are balanced and hold at most 600 flops. No chain ends on a
synchronizer's first stage. Each chain end reaches its ``scan_out`` pin through an AND with ``scan_en``, so
``scan_out`` is low in the functional mode as in the RTL, and a chain end without a reset never shows an
unknown at the pins. The stage walks every chain again before it writes, and records each chain's clock and
ordered flops in ``scan_chains.json`` beside the database.

Every SDFH has only QN, so each stage inverts. A bit shifted into a chain of length L appears at
``scan_out`` L edges later, inverted when L is odd.

The project's own checks cover what the sign-off command does not. Each prints what it checked and its
figure, and exits non-zero on a miss or when it cannot run (missing file or tool, failed compile, unparsed
output, time-out).

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - script
     - check
   * - ``scripts/xstate_sim.py``
     - Four-state Icarus simulation of the RTL or of a netlist. Both resets are held low for their minimum
       length (20 ns and 16 ns) with the clocks running, then 300 idle core cycles and about 1,500 cycles of
       training, feedback, random ready and AHB traffic. ``req0_valid``, ``req1_valid``, ``ahb_hreadyout``,
       ``ahb_hresp`` and ``scan_out`` must never be unknown after the resets, nor request data while its
       valid is high, nor read data. A run that issues no request fails as void.
   * - ``scripts/scan_shift_sim.py``
     - Icarus simulation of the stitched netlist with ``scan_en`` high and both clocks at 10 ns. A separate
       LFSR stream goes into each of the 20 chains for twice the longest chain plus 100 edges, and every
       ``scan_out`` bit after its chain's length is compared with the bit shifted in.
   * - ``scripts/clock_slew.tcl``
     - Slew at every pin of both clock networks (ports, buffers and inverters, gate CLK and GCLK, register
       and macro clock pins) at the slow (SS) and fast (FF) corners in the func and shift modes, with the
       SRAMs' typical view derated by the SDC. The limit is 120 ps. A clock without a tree fails.
   * - ``scripts/vt_share.py``
     - SLVT cells over all standard cells of a netlist or database (macros, taps and fill left out), at
       most 35%.
   * - ``scripts/clock_figures.tcl``
     - Utilization (cells, taps and macros over the core) and, at the slow corner in the func mode, the
       minimum, mean and maximum clock latency to the register clock pins of each clock and their spread.
   * - ``scripts/eco_touched.py``
     - Instances of A0 that B0 adds, resizes or moves, read from both routed DEFs, as a share of A0's
       instances, at most 3% (terms in Veery-PF implementation plan, B0 ECO). A removed instance fails, and so
       does any difference from the ECO's own list of touched instances.
   * - ``scripts/compare_wires.py``
     - Wires of A0 that B0 keeps, read from both routed DEFs. Each net's routing becomes a multiset of shapes
       (wire segments with their end points and extensions, vias at their points, patches as rectangles), so
       the order of paths does not matter. Since the clock tree is frozen (Veery-PF implementation plan, B0
       ECO), every clock net of A0 must be in B0 with the same shapes. Every B0 net with two or more pins must
       have wires. Signal nets whose wires differ, new nets and removed nets are counted and not judged. With
       ``--latency`` it also reports the largest change in clock arrival from A0 to B0 at a register clock
       pin and, apart, at an SRAM clock pin, without a limit.
   * - ``scripts/clock_latency_diff.tcl``
     - Clock arrival (max rise, SS, func mode, propagated on the extracted SPEF) at every register and SRAM
       clock pin of one database, written to a file for ``compare_wires.py --latency``. Both levels are read
       with A0's func SDC, since B0's changes move no clock arrival.
   * - ``scripts/clock_neighbours.py``
     - Parallel run, layer by layer, of other nets' wire segments that lie closer to a clock net's wire
       segment with the tree's non-default rule (not a taper) than the rule's spacing, read from a routed DEF
       on A0 and on B0. It measures and does not judge: route-i gives 0 um, close-i 820.4 um and eco-b0-i
       1,715.2 um. It fails only when it cannot read its inputs. Patches and via pads are left out.
   * - ``scripts/hold_buffer_share.py``
     - Hold-buffer area over the standard-cell area of a routed DEF, under 10%, on A0 and on B0 (A0's and
       the ECO's buffers together, with the ECO's counted apart). An instance with a hold buffer's name whose
       master is not a buffer of the kit fails, since the name would then no longer mark a hold buffer.
   * - ``scripts/check_view_lib.tcl``
     - Reads each Liberty timing model of ``make views`` back in a fresh OpenSTA and compares its pins with
       the block's port list: every port must be a pin, and every pin a port or the bus of one.
   * - ``scripts/run_jobs.sh``
     - Runs a level's own scripts side by side for ``make own_checks`` and ``make own_checks_b0``, each into
       its own log under the level's ``logs/own/``, prints every log once all have ended, and fails naming
       each script that failed; it also fails, and starts nothing, when it reads no job, a job without a
       command or two jobs of one name. It judges nothing itself.
   * - ``scripts/pin_map.py``
     - Pin map of the final DEF by edge, layer and span for the integration notes. Every signal pin must lie
       on the die's edge, and the PINS section must hold its declared count.

Each of the two B0 scripts was seen to fail once on a bad input. ``eco_touched.py`` failed on a copy of
route-d's components with one cell (``_084600_``) deleted, as a removed instance. ``hold_buffer_share.py``
failed on a copy of route-d's components with the 9,456 ``place`` buffers renamed as hold buffers (10.85%). Both
read the DEF through ``scripts/def_components.py``, and after it was shared both gave the same figures on
route-d's trial and route-f as before, and failed again on the renamed buffers (10.85%), a removed
instance, a missing file, an unparsed component, a section without its end and a count one short of the
declared. With the master check added, ``hold_buffer_share.py`` passed on a small DEF written from the scan
database with three hold buffers (``BUFx2`` in LVT and SLVT, ``BUFx3``), and failed on the same DEF with a
fourth, ``hold9``, as ``INVx2_ASAP7_75t_L``, with and without ``--a0``::

    hold_buffer_share: FAIL: bad.def: hold9 has a hold buffer's name but its master INVx2_ASAP7_75t_L is not a buffer of the kit

``compare_wires.py`` was tried on small DEF pairs in the form that OpenROAD's ``write_def`` gives a routed net,
which was checked on a DEF that it wrote from wires encoded in a scratch database. A pair passed in which B0
writes each net's paths in another order, cuts one net with a hold buffer and moves one signal wire by a track.
It counted 2 of 6 signal nets as differing and one new net. It failed on a B0 in which one M2 segment of the
clock net ``clk_leaf`` lies one track (36 nm) higher::

    compare_wires: clock net clk_leaf: 4 shapes only in A0, 4 only in B0, first only in A0: M2 ( 1200 1500 ) ( 1200 2500 ), first only in B0: M2 ( 1200 1500 ) ( 1200 2536 )
    compare_wires: FAIL: wires of 1 of 2 clock nets differ (clk_leaf)

and on a B0 whose NETS section stops inside a net statement::

    compare_wires: FAIL: cases/b0_truncated.def: no END NETS after 5 nets, last statement unfinished: - sig ( u_a A ) ( PIN trn_valid ) + USE SIGNAL + SOURCE NETLIST + WEIGHT 2 + ROUTED M4 ( 0 9000 ) ( 1300 * ) VIA34

It also failed on a declared count one over the nets held, an option that it does not read
(``+ SHIELDNET``), a point with four values, a missing file, a DEF without NETS, a two-pin net without wires
and a clock net missing from B0. A generated pair of 110 MB DEFs with 70,000 nets each took 8.7 s, at most
116 MB resident. ``clock_latency_diff.tcl`` stopped with ``clock_latency_diff: ... is missing`` on a missing
database and on a missing SPEF. On a copy of the floorplan database (no clock tree yet) with a SPEF of one
net, it wrote 8,947 register and 19 SRAM clock pins. The latency comparison failed on a file cut short,
a line with one field too many and a file without pins. Both ran on close-i and eco-b0-i in signoff-j's
own checks (``runs/signoff-j.rst``).

``run_jobs.sh`` failed on a list with one job that exits non-zero (``run_jobs_check: FAIL: bad``, in ``make
ci`` as ``run-jobs-check``), on an empty list, on a job without a command and on two jobs of one name, starting none of them. ``make own_checks`` on a build folder
without a database failed on every script that reads one and on both clock scripts for want of the sign-off
run's SPEF, while the four-state simulation of the RTL passed beside them.

``clock_neighbours.py`` failed on route-i's DEF cut at 50 MB, before the end of its NETS section::

    clock_neighbours: FAIL: /tmp/cut.def: no NETS section or no END NETS

On the whole DEF of route-i it measured 0 um on every layer, and 820.4 um on close-i's and 1,715.2 um on
eco-b0-i's, mostly on M4 (583.0 and 1,232.1 um) and M5 (171.8 and 356.3 um).

The incremental route (``route_incremental`` in ``flow/reroute.tcl``) stops when its neighbour-track
obstructions do not all go after the route. On a small routed case of the kit with three clock nets under a
non-default rule (42 obstructions), a copy of the removal that leaves the first obstruction behind stopped it::

    inc14: 1 obstructions after the route, 0 before

``check_view_lib.tcl`` failed on a port list with one port renamed (one port missing and one pin that is
no port), on a model cut off in its middle (a Liberty syntax error) and on an empty port list.
``pin_map.py`` failed on a DEF whose PINS section declares one pin more than it holds, and on a file without
UNITS or DIEAREA.

On route-c's routed database (signoff-a), the four-state check, the scan shift through all 20 chains and the
SLVT share passed; clock slew failed with 26 pins over 120 ps at SS. ``clock_figures.tcl`` first stopped
with a segmentation fault, since it read pin arrivals before any timing update; it now runs one first. On
route-d (signoff-b) the same three passed again and clock slew failed with 31 pins over 120 ps at SS
(worst 208.8 ps).

The documents check (``scripts/check_docs.py``, run by ``make docs`` within ``make ci``) parses every
reStructuredText file under ``doc``, ``runs``, ``model`` and ``tests`` with docutils and fails on any warning
or error, and a scratch file with text in a table's column margin made it fail with ``Malformed table``.

The gate-level runs use run-time copies of the kit's RVT cell models renamed to the LVT and SLVT suffixes.
The copies give every flop and latch output 10 ps, because a zero-delay flop behind a clock gate or buffer
would otherwise take its driver's new value in the same step. Icarus 13 rejects ``rtl/pattern_table.sv``
(multi-dimensional packed arrays indexed by a loop variable), so the RTL run simulates that one module as
Yosys elaborates it (``proc`` only, no optimisation). The script finds such files from the compile errors and
says so in its output. ``tb/cells/ICGx1_ASAP7_75t_L.sv`` stands in for the kit's clock gate in the RTL run.
