Resets from a random start
==========================

Each reset pin passes through ``reset_sync``, two flops without a reset of
their own that sample the pin as data, so the internal reset of a domain
asserts and releases on its own clock edge, two edges after the pin. Behind
it, every flop with a reset clears asynchronously. From power-up the two
synchronizer flops hold whatever value they come up with, so for up to two
edges the internal reset can read high, or low and then high, while the pin
is already low.

The sign-off bench started every run with both pins low from time zero and
every variable at zero, so it never saw that window. From a random start the
RTL assertions failed in it.

What failed
-----------

We ran the old bench (``+test=registers +seed=9``) on the old RTL in
Verilator with ``+verilator+rand+reset+2 +verilator+seed+N``, which gives
every variable, SRAM contents and outputs included, a random value at time
zero. In 17 of 30 seeds an assertion failed at the first or second core
edge (``bank_mode``, ``result_kept``, ``hold_single_write``,
``a_fifo_underflow``, ``term_fits``, ``diag_word_kept``,
``queue_overflow``). The simulator's own two-state random start of the
``seedeater`` instance gave the same at 4.630 ns in 6 of its first 12
seeds (``z_lanes_only``, ``z_pair``, ``z_buffer_free``, ``bank_mode``,
``result_kept``, ``a_fifo_underflow``, ``queue_overflow``). ``queued_address_read``, the one
named before, did not fail in these seeds, but it judges the same unset
state.

The waveform of seed 1 (first 2 us dumped to a VCD) shows the cause:

=========  ===========================================  ==========================
time       signal                                       value
=========  ===========================================  ==========================
0          ``core_rst_n`` (pin)                         0
0          ``u_core_reset_sync.u_sync.sync_meta``       0
0          ``u_core_reset_sync.u_sync.sync_out``        1, so the core reset reads high
0          ``u_core.u_lanes.op_mode``                   ``77`` (lane 3 in ``ModeZ``)
0          ``u_core.g_queue[0].u_queue.fill``           2
0          ``queue_addr0``, ``rd_addr``, ``rd_en``      ``220``, ``110``, 0
4.630 ns   first ``core_clk`` edge                      ``bank_mode`` samples reset high and lane 3 in ``ModeZ``: fails
4.630 ns   ``sync_out``, ``fill``                       0, 0 (the reset acts from here)
=========  ===========================================  ==========================

The assertions were disabled only while the reset read low or unknown
(``disable iff (rst_n !== 1'b1)``), which covers a four-state start but not
a random two-state one. ``op_mode`` comes from ``s3_mode`` in the sequencer,
a pipeline register without reset, so even after a single edge in reset it
still holds a start value. A seed whose ``sync_out`` started low and
``sync_meta`` high (seed 5) failed ``bank_mode`` at the second edge on that
account.

A second effect, in simulation only
-----------------------------------

With the pins low from time zero, a start with both synchronizer flops at 0
keeps the internal reset low from time zero. In simulation a flop written
as ``always_ff @(posedge clk or negedge rst_n)`` then clears only at an edge
of its own clock, and the gated clocks (slice unit, reciprocal unit, lanes)
stand still in reset. In Verilator seed 32 the slice unit's clock enable
stayed 0, ``u_fifo.fill`` kept its start value ``c`` and ``sym_valid`` stayed
1 through the whole reset. The bench reported "core in reset with
gram_ready 0 mf_ready 0 sym_valid 1" in every cycle from 32.4 ns. That
happened in 3 of 80 Verilator seeds (32, 55, 66) and in 9 of 60 of the
simulator's seeds. The cells behind these flops clear on the level of their
reset pin, so silicon does not behave this way, and the design was not
changed for it. The bench now releases both pins for the first four control
periods of every run, so each internal reset falls inside the block and the
clears act in simulation too.

Fix
---

The RTL change is in the CHECKS sections of the seven files with
assertions and touches no other line.

- The sequencer, the lane array and the bank queues run on the free core
  clock. Their checks start once the reset has been low at 16 edges in a
  row (``reset_edges``, ``reset_seen``), which also flushes the pipeline
  registers without a reset such as ``s3_mode``. A real reset is at least
  23 core edges long, and the synchronizer's start value gives at most one.
- The lanes, the reciprocal unit and the slice unit with its FIFO run on
  gated clocks that stand still in reset, so they cannot count edges. Their
  checks start once the reset has read high (``reset_high_seen``) and then
  low (``reset_seen``), with two latches.
- Every assertion is disabled until ``reset_seen`` is set, as well as while
  the reset reads low or unknown.
- Synthesis drops both flags with the assertions. The synthesis of the
  unchanged RTL and of the edited RTL (``make synth`` into our own build
  folder) both give 148,645 cells, 16,151 of them registers, and area
  4,050,094.9 um2, and the two netlists are equal byte for byte. Synthesis
  warns six times that a counter's start value is not held in a cell.
  Two earlier versions were dropped: one flag set on ``negedge rst_n``
  made synthesis treat the reset as a clock and changed the netlist
  (150,071 cells), and the latches alone in every unit (commit b381330)
  armed the ungated units on a one-edge reset. With the new bench that
  version failed ``bank_mode`` at 23 or 32 ns in 8 of 40 random starts, where the
  synchronizer's first stage came up low while the pin was already high.

The bench releases both pins at time zero for four control periods before
the first reset, in every run, so that each internal reset falls inside the
block. ``+start=core``, ``+start=ctl`` or ``+start=both`` replaces the
first reset by the first resets from a random start, each at its minimum
length (8 control periods):

- ``core``: the core reset alone while the control side is still in its
  start state, with Gram and matched-filter words offered from its first
  cycle in reset (the first word must transfer at the second edge after the
  release, and is dropped by the next reset), then the control reset alone
  with a register read held from its first cycle (acknowledged at the first
  or second edge after the release, then the reset values read), then both
  together with both accesses;
- ``ctl``: the control reset alone with the read, then the core reset alone
  with a whole timeslot offered through it;
- ``both``: both together with both accesses.

After them ``STATUS`` is cleared once (events of the unset core may reach
it), the set is committed, and the timeslot offered through the last core
reset must come out whole and with its snapshot before the test itself
runs. A copy of ``sym_fifo`` whose ``fill`` has lost its reset passes the
resets test from a zero start and fails all four new runs ("core in reset
with gram_ready 0 mf_ready 0 sym_valid 1", from 125 ns in three of them and
from 1,125 ns in the ``ctl`` run).

The assertion still fires
-------------------------

We made two copies in our build folder, never committed: the sequencer
without the two terms of ``req_ok`` that hold back a read of an address in
the write queue, and ``factor_bank_queue`` retiring a write only when a
second one waits, so that queued words stay long enough to be read.
Removing the compare alone was not enough: the workload's factorization
went from 50,925 to 50,921 cycles, but a probe bound into the queues counted
no read of a queued address. With both copies on the final RTL, every new
random-start run stops at the first read of a queued address, in the
checked timeslot after the first resets, which ended at about 0.33 us:

==========================================================================  ==================================================================
run on the copies                                                           result
==========================================================================  ==================================================================
``+test=resets +seed=11 +start=both``, random start, seed 11                ``g_queue[3].u_queue.queued_address_read`` at 469.209 us, exit 1
``+test=resets +seed=7 +start=core``, random start, seed 7                  the same at 470.468 us, exit 1
``+test=resets +seed=8 +start=ctl``, random start, seed 8                   the same at 470.200 us, exit 1
``+test=resets +seed=10 +test_mode +start=both``, random start, seed 10     the same at 469.200 us, exit 1
``+test=resets +seed=11 +start=both``, the simulator's two-state start      the same at 469.209 us, exit 1
``+test=workload +slots=1``, the simulator in four states                   the same at 470.283 us, exit 1
==========================================================================  ==================================================================

On the real RTL the same probe found each queue's checks armed for 57,118
cycles of the workload and no read of a queued address.

Random contents
---------------

``+verilator+rand+reset+2`` randomizes the SRAM models too: the kit's
behavioural model keeps its array and its output register ``dr_r`` (which
drives ``A_DOUT``) as plain variables without a start value. In the dump at
time zero the read data of factor bank 0 was ``e70b8b5476eb0b47`` and of
Gram bank 0 ``73ff7268`` with seed 7, other values with seed 1, and 0
without the plusarg. The sign-off command puts its own
``+verilator+seed+1`` ahead of a run's plusargs, and the run's own seed,
which comes later, is the one taken (the same values with the seed given
first or last).

New runs
--------

Three runs of the random-resets test now start from a random start, and a
fourth is added, which makes twelve:

===========================================================================================  =================  =========
plusargs                                                                                     first resets       wall time
===========================================================================================  =================  =========
``+test=resets +seed=7 +start=core +verilator+rand+reset+2 +verilator+seed+7``               core, ctl, both    1.24 s
``+test=resets +seed=8 +start=ctl +verilator+rand+reset+2 +verilator+seed+8``                ctl, core          1.10 s
``+test=resets +seed=10 +test_mode +start=both +verilator+rand+reset+2 +verilator+seed+10``  both, pins direct  1.27 s
``+test=resets +seed=11 +start=both +verilator+rand+reset+2 +verilator+seed+11``             both               0.88 s
===========================================================================================  =================  =========

The three older runs took 0.64 to 0.73 s each, and the timeslot after the
first resets adds about 0.5 s. No run was shortened. Both benches were
measured back to back with ``signoff run signoff/seedeater.toml --only
lock,design,bench -j 4`` on a machine shared with other jobs:

==========================  ===========================  ================================
                            before (commit f732238)      after (this change)
==========================  ===========================  ================================
runs                        11                           12
bench check                 47 s, 15 of 15 items         41 s, 16 of 16 items
sum of the runs' times      16.5 s                       17.9 s
==========================  ===========================  ================================

On the final RTL we also ran 100 random starts of the registers run in
normal and in test mode (0 failed), 40 of the simulator's two-state starts
of each (0 failed), and 12 more seeds of each start order with the resets
test. Two of those seeds (27 and 32) fail in every order, and fail in the
same way from a zero start on the unchanged RTL and bench, so they are not
caused by the random start. They are listed below.

Figures
-------

==================  ================================  ================================
Check               Before (commit f732238)           After
==================  ================================  ================================
bench               15 of 15                          16 of 16
coverage, lines     99.43% (1,907 of 1,918)           99.50% (1,973 of 1,983)
coverage, branches  98.15% (743 of 757)               98.74% (781 of 791)
mutants, all        29 of 30 (1 proved equivalent)    29 of 30 (1 proved equivalent)
mutants, control    16 of 20                          16 of 20
==================  ================================  ================================

The after column is run so_all2, ``signoff run signoff/seedeater.toml
--only lock,design,bench,coverage,mutants -j 4`` on the final RTL and
bench. The before coverage comes from the same command with ``--only
lock,design,coverage`` on an export of commit f732238; its mutants were
not rerun, and the figures from run S3 stand in. The checks added in the
CHECKS sections account for 65 of the new lines and 34 of the new
branches, and are all covered. The random starts also reach four points
that the zero start did not: a case item of ``back_order_table`` and three
saturating arms in ``recip_unit``. The same five mutants survive, with the
same places and changes. Two of them are now numbered 96 and 103 instead
of 95 and 102 (``runs/mutants.rst``) and sit one line higher in the
sequencer. Mutants were not rerun on commit f732238, so which change moved
the numbers is not known.

The project's own simulator targets that use this bench still pass on the
RTL: the SRAM trace's RTL run (``sram_trace_rtl.trace``) ends with BENCH
PASS after 113,191 sampled cycles, as in run S3, and ``make model-figures``
into our own folder gives cycle counts equal to the committed ones at 4, 8
and 12 lanes.

What was not run
----------------

- The SRAM trace's netlist run and comparison were not run.
- The gate-level runs of the sign-off command (``gatesim``) were not run
  with these runs. The command lines of a gate-level run on this machine
  put the command's own ``+verilator+rand+reset+N +verilator+seed+M``
  after a run's plusargs, so its random starts and its start from all ones
  take the place of the run's own.
- The full bench was not run in the simulator from its two-state random
  start, only the registers run, four of the start runs and the collision
  copies.
- The resets test fails at seeds 27 ("bench: pair 3 joins unlike slots
  (gram 0/0, mf 0/1)" at 75.4 us) and 32 ("STATUS[2] clear, expected set
  (STATUS 0a)" at 672.1 us) from a zero start on the unchanged RTL and
  bench. Whether the bench's model or the block is wrong was not found.
  Neither seed is in the bench's runs.
- The memory arrays of the SRAM models are not in the dump, since the
  models are not traced. They are plain variables without a start value,
  so the same randomization covers them, but no run showed a word read
  before it was written.

Reset runs over many seeds
--------------------------

The two seeds left open above were traced on the RTL at commit 9869880
with the bench built as the sign-off command builds it (Verilator,
``--binary --timing``, the design files and the bench, run from the
repository root with ``+verilator+seed+1 +test=resets +seed=N
+period_ns=9.259``, zero start). Both failed as reported, at the same
times. In both the block does what the interface specification asks, and
the bench's expectation was wrong.

Seed 27 is a fault of the bench's sources. The bench sends every word as
soon as ``ready`` allows, and a core reset frees all four banks, so after
each core reset the Gram stream could fill two banks while the
matched-filter stream was still finishing its cut timeslot. Over the three
core resets before 52 us the Gram stream got two timeslots ahead. After
the core resets at 52.5 and 53.2 us the block completed Gram banks with tags 0 and 1
before the matched-filter bank with tag 2, and discarded both at core edges
7122 and 7123 (65.94 us, ``u_slot_pairing.gram_discard``, ``slot_mismatch``),
exactly as specified. The Gram stream was then four timeslots ahead, and
with 2-bit tags the pairs matched again (timeslots numbered in the order
the test queued them):

=========  =====================================================  ===============================
time       block                                                  bench's source jobs
=========  =====================================================  ===============================
70.78 us   ``take``, Gram tag 2 with matched-filter tag 2         Gram timeslot 11, filter 7
72.74 us   matched-filter bank complete, tag 3                    filter timeslot 8
75.54 us   Gram bank complete, tag 3, offered with it             Gram timeslot 12: "pair 3 joins unlike slots"
=========  =====================================================  ===============================

The interface specification (Input streams, Banks and ready) pairs only by
tag and puts the burden on the sources: "The sources must keep the two
streams within one timeslot of each other." The bench broke that rule, and
the first pair at 70.78 us was already unlike (both jobs happened to carry
case slot 1, so the data matched and the check stayed silent).

Seed 32 is a fault of the bench's status model. A matched-filter ``last``
after 196 words at 99.753 us gave a framing error, and the snapshot set
``STATUS[2]`` at 99.844 us. The handshake was idle again at 99.939 us.
The control reset pin fell at 100.534 us, the internal reset cleared
``u_reg_port.status_sticky`` at 100.573 us, and the snapshot that the
control side asks for after its reset arrived at 100.834 us with no events.
``STATUS`` read ``0a`` at the end, which is what the interface
specification (Register port, Status) gives: "After a control reset every
status register reads 0 until the first snapshot arrives. A snapshot that
was in transfer during the control reset is delivered again, so STATUS can
show events from just before the reset." No snapshot was in transfer. The
bench kept every event of the last 200 core cycles before the release as a
bit that may be set, and later, 200 cycles after the event, turned it into
a bit that must be set, although the control reset had cleared it.

Changes to the bench
^^^^^^^^^^^^^^^^^^^^

- In the resets test a stream starts its next timeslot only after the other
  stream has sent the one before, as two sources one timeslot period apart
  would. The cut timeslot of a core reset still arrives short on both
  streams, and an orphan bank is still discarded with ``slot_mismatch``.
- An event that occurred before the control reset pin fell may read set or
  clear after the reset. An event after the pin fell must still show,
  because its snapshot cannot reach the registers within the two control
  edges that the synchronizer takes to assert the reset.

Results
^^^^^^^

Each test was run from a zero start with the bench before and after the
change, on the same RTL:

======================  ===============  ==============
runs                    before           after
======================  ===============  ==============
resets, seeds 1 to 60   14 fail          0 fail
core_reset, 1 to 30     0 fail           0 fail
ctl_reset, 1 to 30      0 fail           0 fail
======================  ===============  ==============

The 14 failures before the change had two messages:

- "bench: pair N joins unlike slots" at seeds 2, 19, 27, 36, 41, 47, 55 and
  59. Only seed 27 was traced. The others give the same message and pass
  once the sources are in step.
- "STATUS[b] clear, expected set" at seeds 1 and 42 (bit 3), 44 and 53
  (bit 1), 32 and 52 (bit 2). Their ``+verbose`` runs show the event 0.6
  to 1.5 us before a control reset in each, as in seed 32.

In run so_bench, ``signoff run signoff/seedeater.toml --only
lock,design,bench -j 4`` with the changed bench passed 16 of 16 items in
40 s, and the four random-start
resets runs took 1.15 to 1.24 s each.

The relaxed status check still catches a lost event. A copy of
``reg_port`` in our build folder that never sets ``STATUS[2]`` (never
committed) failed 42 of the same 120 runs with "STATUS[2] clear, expected
set": all 30 core_reset seeds and 12 of the 60 resets seeds.

What stays open
^^^^^^^^^^^^^^^

- Keeping the sources in step also removed most of the mismatches that the
  resets test used to make: over seeds 1 to 20 it raised ``slot_mismatch``
  2 times against 32 before. The tags test still drives mismatches on
  purpose. Coverage is unchanged (run so_cov, ``--only
  lock,design,coverage``: lines 99.50%, 1,973 of 1,983, branches 98.74%,
  781 of 791, as in so_all2). Mutants were not rerun with the changed
  bench.
- The failures were not rerun on the RTL and bench before today's changes,
  nor in the simulator.
- A core reset clears the core side's held events (``event_held`` in the
  crossing). An event held while a snapshot is in transfer can therefore
  be lost by a core reset. The specification does not say whether such an
  event must reach ``STATUS``, and no run here showed it.
