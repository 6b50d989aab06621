====================================
Seedeater-JD interface specification
====================================

The detector has three streams on ``core_clk`` and a register port on
``ctl_clk``. The Gram and matched-filter streams enter on the west edge,
where the channel estimator and the despreader abut. The soft symbols leave
on the east edge towards the demapper. The register port, the clocks, the
resets and scan are on the south edge.

Everything here is seen at the ports of ``seedeater``. The arithmetic that
produces the soft symbols is defined in the Seedeater-JD specification.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 10 6 50

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - S
     - detector clock, 108 MHz
   * - ``ctl_clk``
     - in
     - 1
     -
     - S
     - register clock, 38.4 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - core
     - S
     - core reset, active low, synchronized inside
   * - ``ctl_rst_n``
     - in
     - 1
     - ctl
     - S
     - control reset, active low, synchronized inside
   * - ``gram_valid``
     - in
     - 1
     - core
     - W
     - Gram word offered
   * - ``gram_ready``
     - out
     - 1
     - core
     - W
     - Gram word accepted
   * - ``gram_last``
     - in
     - 1
     - core
     - W
     - final word of a timeslot
   * - ``gram_slot``
     - in
     - 2
     - core
     - W
     - timeslot tag, sampled with the ``last`` word
   * - ``gram_data``
     - in
     - 32
     - core
     - W
     - [31:16] I, [15:0] Q, signed
   * - ``mf_valid``, ``mf_ready``, ``mf_last``
     - in, out, in
     - 1
     - core
     - W
     - as for the Gram stream
   * - ``mf_slot``
     - in
     - 2
     - core
     - W
     - timeslot tag, sampled with the ``last`` word
   * - ``mf_data``
     - in
     - 32
     - core
     - W
     - [31:16] I, [15:0] Q, signed
   * - ``sym_valid``
     - out
     - 1
     - core
     - E
     - soft-symbol word offered
   * - ``sym_ready``
     - in
     - 1
     - core
     - E
     - soft-symbol word accepted
   * - ``sym_last``
     - out
     - 1
     - core
     - E
     - final word of a timeslot
   * - ``sym_data``
     - out
     - 32
     - core
     - E
     - soft-symbol word
   * - ``reg_req``
     - in
     - 1
     - ctl
     - S
     - register request
   * - ``reg_we``
     - in
     - 1
     - ctl
     - S
     - 1 for a write
   * - ``reg_addr``
     - in
     - 12
     - ctl
     - S
     - byte address, bits [1:0] ignored
   * - ``reg_wdata``
     - in
     - 32
     - ctl
     - S
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ctl
     - S
     - one-cycle acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ctl
     - S
     - read data, valid with ``reg_ack``
   * - ``scan_en``
     - in
     - 1
     -
     - S
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - S
     - opens the clock gates and bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 8
     -
     - S
     - chain inputs (chains 0 to 6 on ``core_clk``, 7 on ``ctl_clk``)
   * - ``scan_out``
     - out
     - 8
     -
     - S
     - chain outputs, low in the RTL until the chains are stitched

The south edge has 101 pins: 4 for clocks and resets, 79 for the register
port and 18 for scan.

Timing budgets
--------------

An external delay is the part of the period that the neighbouring block
takes. The internal budget is what is left for the path from the port to
the first register, or from the last register to the port, after the
setup uncertainty of 3%. Minimum external delays are zero, so hold is
checked at the port itself.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - external delay
     - internal budget
     - modelled driver and load
   * - ``gram_*``, ``mf_*`` in and out
     - ``core_clk``
     - 40%, 3.704 ns
     - 5.277 ns
     - ``sg13g2_buf_2``, 10 fF
   * - ``sym_*`` in and out
     - ``core_clk``
     - 50%, 4.630 ns
     - 4.351 ns
     - ``sg13g2_buf_2``, 30 fF
   * - ``reg_*`` in and out
     - ``ctl_clk``
     - 45%, 11.719 ns
     - 13.541 ns
     - ``sg13g2_buf_2``, 20 fF
   * - ``scan_in``, ``scan_out`` (``shift`` mode)
     - chain clock at 40 ns
     - 40%, 16 ns
     - 22.8 ns
     - ``sg13g2_buf_2``, 20 fF
   * - ``core_rst_n``, ``ctl_rst_n``
     - asynchronous
     - 
     - 9.259 ns to the synchronizer
     - ``sg13g2_buf_2``
   * - ``core_clk``, ``ctl_clk``
     -
     -
     -
     - ``sg13g2_buf_8``

``scan_en`` and ``test_mode`` are constant in each mode.


Input streams
=============

A word transfers on a rising ``core_clk`` edge at which ``valid`` and
``ready`` are both high. The source may raise ``valid`` at any time and must
hold the word until it transfers. ``ready`` comes from a register and does
not depend on ``valid``.

A timeslot is 512 Gram words and 704 matched-filter words, in this order:

.. list-table::
   :header-rows: 1

   * - stream
     - words
     - order
   * - Gram
     - 0 to 255
     - R0[a][b], row-major (word 16a + b)
   * - Gram
     - 256 to 511
     - R1[a][b], row-major
   * - matched filter
     - 0 to 351
     - field 1, rows 0 to 351
   * - matched filter
     - 352 to 703
     - field 2, rows 0 to 351

``last`` is high on the final word of a timeslot, and ``*_slot`` carries
the timeslot's tag. Only the tag of the ``last`` word is used. Row i of a
field belongs to code i mod 16.

Banks and ready
---------------

Each stream has two banks, each free, filling, full (complete and tagged) or
owned by the detector. At most one bank fills at a time. After a core reset
bank 0 fills and bank 1 is free. When the filling bank completes, the other
bank starts filling at the same edge if it is free.

``ready`` is high while a bank is filling. Because ``ready`` is registered,
it is still high in the cycle after a ``last`` that closes the only free
bank, so the stream takes exactly one more word. That word waits in a skid
register and is written first when a bank frees, so nothing is lost.
``ready`` is then low until a bank frees, and rises at the edge after the
bank frees (one edge later if the skid register holds a word). A word held
in the skid register is counted when it is written into a bank, so a
framing error that it causes is raised then.

A Gram bank frees when the back substitution of its timeslot starts, and a
matched-filter bank when the timeslot ends.

The detector runs one timeslot at a time, from a Gram bank and a
matched-filter bank with equal tags. It compares the oldest complete bank of
each stream, once per cycle. When the tags differ, the bank that completed
first is discarded (the Gram bank if both completed in the same cycle), the
sticky ``slot_mismatch`` bit is set, and the comparison repeats in the next
cycle.

The sources must keep the two streams within one timeslot of each other.
If one stream loses a timeslot and the other runs a whole timeslot ahead,
the next good bank of the leading stream can complete before the orphan and
be discarded, and losses can continue until the streams are back in step.
With sources one timeslot period apart the orphan always completes first.

Framing
-------

- A ``last`` word that ends a count of exactly 512 (704) completes the
  bank, which records the tag.
- A ``last`` word at any other count, including the first word, sets the
  sticky framing-error bit of that stream, and the words since the previous
  ``last`` are dropped. The bank keeps filling and the next word starts a
  new timeslot at its first address.
- Words beyond 512 (704) without ``last`` are accepted and dropped, and the
  timeslot is dropped at its ``last`` with the framing error set.

A stream therefore realigns at the next ``last`` after any error.


Soft-symbol stream
==================

For each timeslot the words leave in this order:

- rows i = 351 down to 0;
- within a row, field 1 and then field 2;
- only rows whose code c = i mod 16 is active.

A timeslot therefore has 2 x 22 x (number of active codes) words, at most
704. With no active code it has none, and the timeslot still counts as
completed. ``sym_last`` is high on its final word.

.. list-table:: sym_data
   :header-rows: 1

   * - bits
     - field
   * - [31:20]
     - soft I, signed, 2^-8 of a symbol
   * - [19:8]
     - soft Q, signed, 2^-8 of a symbol
   * - [7:6]
     - hard I
   * - [5:4]
     - hard Q
   * - [3:0]
     - code c

The hard code of an axis is 0, 1, 2 or 3 for the decision -3, -1, 1 or 3.
A QPSK code uses only 1 and 2. ``sym_valid`` stays high until the word
transfers, and the word does not change while it waits. ``sym_last`` is low
whenever ``sym_valid`` is low. A ``sym_ready``
stall of any length loses no word, because the back substitution issues a
row only when the output FIFO has room for it and for every row in flight.


Register port
=============

The port is a request and acknowledge handshake on ``ctl_clk``. The master
raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds
them until ``reg_ack``. The port answers with ``reg_ack`` high for one cycle
and, for a read, ``reg_rdata`` valid in that cycle. The transfer completes on
the edge at which ``reg_req`` and ``reg_ack`` are both high. The master may
keep ``reg_req`` high, with new address and data, to start the next
transfer.

All port inputs go straight into registers, and ``reg_ack`` and
``reg_rdata`` come straight from registers. If ``reg_req`` is high at edge
n, the access is executed at edge n + 1. A write lands in its register at
that edge, and a read returns the register as it stood before it.
``reg_ack`` is high from edge n + 1 to edge n + 2, and the transfer
completes at edge n + 2.

The sample taken on the completing edge still shows the old transfer and is
ignored. With ``reg_req`` held high, the next transfer is sampled at n + 3
and completes at n + 5, so back-to-back transfers take three control cycles
each. The master must hold ``reg_we``, ``reg_addr`` and ``reg_wdata`` from
raising ``reg_req`` to the completing edge. Once a request has been sampled
the access executes, even if ``reg_req`` falls early.

``reg_rdata`` holds its value between acknowledges and is 0 after reset.
During a write it shows the addressed register before the write.
``reg_addr[1:0]`` and ``reg_wdata[31:16]`` are not used, since no writable
field lies above bit 15, so address 0x003 reads ``ID``.

Register map
------------

All registers are 32 bits wide. Unused bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 8 16 14 14 48

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5EED1103
     - identity (see Identity below)
   * - 0x004
     - ``LANES``
     - RO
     - ``LANES`` (4 by default)
     - [3:0] lane count
   * - 0x008
     - ``CTRL``
     - RW, shadow
     - 0
     - [0] enable, [1] mmse (0 selects ZF)
   * - 0x00C
     - ``ACTIVE``
     - RW, shadow
     - 0xFFFF
     - [15:0] active-code mask
   * - 0x010
     - ``QAM16``
     - RW, shadow
     - 0
     - [15:0] 1 selects 16QAM for the code, 0 QPSK
   * - 0x014
     - ``NOISE``
     - RW, shadow
     - 0
     - [15:0] value added to the Gram diagonal in MMSE mode, unsigned, in
       Gram LSBs (see Configuration)
   * - 0x018
     - ``COMMIT``
     - W; R
     - 0
     - write [0] = 1 commits the shadows; read [0] is ``commit_pending``
   * - 0x01C
     - ``STATUS``
     - RO, sticky, W1C
     - 0
     - [0] ``nonpos_pivot``, [1] ``gram_framing``, [2] ``mf_framing``,
       [3] ``slot_mismatch``, [4] saturation seen, [5] ``core_reset``: a
       core reset came after the last snapshot delivered before it (see
       Status)
   * - 0x020
     - ``SAT_COUNT``
     - RO
     - 0
     - [15:0] saturated stored values in the last timeslot
   * - 0x024
     - ``SLOT_COUNT``
     - RO
     - 0
     - timeslots completed since the core reset
   * - 0x028
     - ``SLOT_CYCLES``
     - RO
     - 0
     - core cycles of the last timeslot, from its start to the ``sym_last``
       handshake (see Status)
   * - 0x02C
     - ``FACTOR_CYCLES``
     - RO
     - 0
     - core cycles of the last timeslot's factorization
   * - other
     -
     - RO
     - 0
     - reads 0, writes are ignored

Identity
~~~~~~~~

``ID`` tells software which block it drives. Each of its 32 bits is driven
by one of a pair of tie cells, one high and one low, so a later release can
change any bit by a change to the metal layers alone (plan, Spare cells and
the metal-programmable ID).

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - release 1.6
   * - [31:16]
     - signature
     - 0x5EED
   * - [15:12]
     - clock grade: 0 for 108 MHz, 1 for 115.2 MHz
     - 0x1
   * - [11:8]
     - register map generation
     - 0x1
   * - [7:0]
     - revision: 0x00 to release 1.2, 0x01 in 1.3 and 1.4 (``STATUS[5]``), 0x02
       in 1.5, 0x03 from 1.6 (``commit_pending`` clears when the core has
       copied the set)
     - 0x03

Releases 1.3 and 1.4 both read 0x5EED0101, since the clock grade field was
defined with release 1.5. Release 1.5 reads 0x5EED1102 and release 1.6
reads 0x5EED1103.

Configuration
-------------

``CTRL``, ``ACTIVE``, ``QAM16`` and ``NOISE`` are shadows. They read back
what was written, not the set that the core runs, and writing them has no
effect on the detector until a commit. Writing 1 to ``COMMIT[0]`` queues a
commit and sets ``commit_pending``. When the crossing is idle at both ends,
the shadows as they stand then are loaded into the crossing and sent to the
core in one transfer. The core copies a set when it arrives and keeps the
newest copy for the next timeslot start, or makes it active at once while
no timeslot runs. ``commit_pending`` clears when the core has copied the
set, about one core cycle and two to three control cycles after the copy,
also while a timeslot runs. A timeslot always runs with one set from start
to end.

After a core reset the core has no set. It asks the control side, which
resends the last set it sent, or a queued commit instead if one waits. The
core starts no timeslot until it has a set.

After a control reset the control side sends its reset values once (enable
and mmse clear, ``ACTIVE`` 0xFFFF, ``QAM16`` and ``NOISE`` 0). This is not a
commit, so ``commit_pending`` reads 0. A commit written just after the
reset is queued behind the reset values and sent next.

In MMSE mode the core adds ``NOISE`` to every diagonal element of the Gram
matrix. Because the decisions lie at -3, -1, 1 and 3, software writes the
complex noise variance of the matched-filter outputs divided by the mean
symbol energy of the active codes (2 for a QPSK code, 10 for a 16QAM code),
in the units of the Gram stream. ``NOISE`` has no effect in ZF mode.

With enable clear the core finishes the running timeslot and starts no
further one. The input streams keep filling their banks, and ``ready``
falls when both banks are full.

Status
------

The core sends a status snapshot after every timeslot, after every stream
event (a framing error or a tag mismatch), after a core reset, and when the
control side asks for one, which it does once after a control reset. Events
that occur while a snapshot is in transfer go with the next one. An event
reaches the registers about 3 core cycles and 3 control cycles (about
110 ns) after it occurs when the crossing is idle, and up to one more round
trip (4 core and 4 control cycles) later when a snapshot is in transfer.

``STATUS``, ``SAT_COUNT``, ``SLOT_COUNT``, ``SLOT_CYCLES`` and
``FACTOR_CYCLES`` are loaded from one snapshot at one control edge.
``SLOT_COUNT`` counts completed timeslots since the core reset in 32 bits
and wraps. A timeslot is complete when its last row is sliced, which can be
a few rows after the ``sym_last`` handshake when code 0 is inactive, and
the next timeslot starts only then. ``SLOT_CYCLES`` counts from the
timeslot's start to its ``sym_last`` handshake, both cycles included, or to
its end when it has no words. ``SAT_COUNT``, ``SLOT_CYCLES`` and ``FACTOR_CYCLES`` belong to
the last completed timeslot. ``STATUS[4]`` is set by a timeslot with a
nonzero saturation count and ``STATUS[0]`` by a timeslot with a
non-positive pivot. The ``STATUS`` bits stay set until software writes 1 to
them.

After a core reset the snapshot holds zeros, so ``SLOT_COUNT``,
``SAT_COUNT`` and the cycle registers read 0 while ``STATUS`` keeps its
bits. After a control reset every status register reads 0 until the first
snapshot arrives. A snapshot that was in transfer during the control reset
is delivered again, so ``STATUS`` can show events from just before the
reset.

Events across a core reset
--------------------------

A core reset clears the events that the core holds for its next snapshot,
since every core register that holds state is cleared by the core reset.
The snapshot bus has no reset, but it loads only while the handshake is idle
at both ends, as described below. Such an event is not lost
without a trace: the first snapshot after a core reset carries a reset mark,
and where it reaches a control side that has already taken a snapshot since
its own reset, it sets ``STATUS[5]`` (``core_reset``). The bit is sticky and
cleared by writing 1, like the others. An event that occurred before a core
reset has therefore either reached ``STATUS`` or ``STATUS[5]`` is set (or
both). The mark is read only when a snapshot arrives, so it sets
``STATUS[5]`` about 2 core cycles and 3 control cycles after the internal
core reset is released.

The choice keeps each domain's registers under its own reset alone: the
mark is a core register that the core reset sets, and ``STATUS`` a control
register that only the control reset clears. Holding the events across the
core reset instead would need a core register that the core reset does not
clear, a reset-domain crossing that no timing check can make safe.

While the core reset is asserted no snapshot loads, so the snapshot bus keeps
its value for a transfer that was under way. By the state of the status
transfer when a core reset asserts (without a control reset just before it,
see below):

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - state
     - outcome
   * - idle
     - Events held for the next snapshot are cleared. The first snapshot
       after the reset carries the mark, so ``STATUS[5]`` is set.
   * - request raised, not yet taken
     - The request falls with the reset. If the control side had already
       synchronized it, it takes the snapshot whole (the bus does not
       change during the reset) and the events in it reach ``STATUS``;
       otherwise that snapshot is not delivered. Events held since it
       loaded are cleared. Either way the first snapshot after the reset
       carries the mark and ``STATUS[5]`` is set.
   * - acknowledge returning
     - The snapshot has been taken and its events are in ``STATUS``. The
       control side drops its acknowledge within 3 control cycles of the
       request falling, well inside the 8 control periods that a reset
       lasts, so the crossing is idle at both ends when the reset ends.
       Events held since the snapshot loaded are cleared, and
       ``STATUS[5]`` is set by the first snapshot after the reset.

A control reset alone clears ``STATUS`` with the other control registers,
and the control side then asks for a snapshot, in each of the three states;
the snapshot in transfer is delivered again, as above. The mark is not read
from the first snapshot after a control reset, so a control reset alone and
both resets together (power-up included) leave every register at its reset
value, ``STATUS`` = 0, until events arrive. ``STATUS[5]`` also stays clear
when the first snapshot after a core reset is the first one that the control
side takes after its own reset. This happens when the core reset asserts
before the control reset ends, or within about one control period after it.
Such a pair counts as both resets together, and events in that period count
as before both resets, since software has reset both sides.

Software tells the cases apart by ``STATUS[5]``. Clear, every event since
``STATUS`` was last cleared, or since the last control reset, is in
``STATUS``. Set, a core reset came after
the last snapshot delivered before it: the events in ``STATUS`` occurred,
but events of the timeslot that the reset cut, and others in the last few
cycles before the reset, may be missing. ``SLOT_COUNT`` restarts from 0 at
the reset. A write of 1 to ``STATUS[5]`` in the cycle that a snapshot sets
it leaves it set, as for the other bits.

The first event that the ports can cause after a core reset is a framing
error on the first word, since no port accepts a word in the first cycle
after the internal release. It is held and goes with the snapshot that
follows the marked one, so it reaches ``STATUS`` as well.


Resets at the ports
===================

Each reset pin must stay low for at least 208.3 ns (8 control periods) with
both clocks running. Inside, each pin passes through a two-stage
synchronizer on its own clock, so the internal reset asserts and releases
two edges after the pin. While the internal reset is asserted, no port of
that domain accepts a transfer:

.. list-table::
   :header-rows: 1

   * - reset
     - ports held
     - first transfer after release
   * - core
     - ``gram_ready``, ``mf_ready`` and ``sym_valid`` low
     - input words at the second edge after the internal release
   * - control
     - ``reg_ack`` low, requests not sampled
     - a held request is sampled at the first edge after the internal
       release and acknowledged at the next

In ``test_mode`` the pins drive the internal resets directly. What each
reset does inside the block is given in the Seedeater-JD specification.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - commit while ``commit_pending`` is set
     - The commit is queued. Several such commits collapse into one, which
       is sent when the previous transfer has finished at both ends and
       carries the shadows as they are then. ``commit_pending`` stays set
       until the core has copied that last set.
   * - shadow write while a commit is in transfer
     - The set in transfer does not change. The write changes only the
       shadow, which goes to the core with the next commit.
   * - commit during a timeslot
     - The set becomes active at the next timeslot start. A later commit
       during the same timeslot replaces it, and the next timeslot runs on
       the last set that the core copied before it started.
   * - status read while a snapshot arrives
     - The read returns the old or the new value of that register, and
       which one is free. Reads of two registers are two transfers and may
       see two snapshots (a timeslot can end between reading
       ``SLOT_COUNT`` and ``SLOT_CYCLES``).
   * - W1C write to ``STATUS`` in the cycle an event sets the same bit
     - The bit stays set.
   * - write to a read-only register
     - Acknowledged, no effect.
   * - write with ``COMMIT[0]`` = 0
     - Acknowledged, no effect.
   * - unmapped address
     - Acknowledged. A read returns 0, and a write has no effect.
   * - register request during a control reset
     - Not acknowledged while the reset lasts. A request still held when
       the reset ends is served normally.
   * - stream word during a core reset
     - Not taken, because ``ready`` is low.
   * - stream word in the cycle a core reset is released
     - Not taken. ``ready`` rises at the first edge after the internal reset
       releases, three core edges after the pin rises, so the source keeps
       the word and it transfers at the next edge.
   * - stream word on the edge at which the internal core reset asserts
     - It counts as transferred, since ``ready`` was still high, and is
       discarded with the partly received timeslot.
   * - stream word in the cycle after a ``last`` that closed the only free
       bank
     - Taken into the skid register and written first when a bank frees.
   * - ``last`` with a count other than 512 (704)
     - Framing error set, the timeslot is dropped, and the stream realigns
       at the next word.
   * - more than 512 (704) words without ``last``
     - The extra words are taken and dropped, and the timeslot is dropped at
       its ``last`` with the framing error set.
   * - oldest complete Gram and matched-filter banks with different tags
     - The bank that completed first is discarded, the Gram bank when both
       completed in the same cycle. ``slot_mismatch`` is set and the
       comparison repeats.
   * - ``last`` on both streams in the same cycle
     - Both banks complete. Order matters only when their tags differ, as
       above.
   * - ``sym_ready`` held low for long
     - Nothing is lost. The detector waits for room in the output FIFO, the
       input streams fill their free banks, and then their ``ready`` falls.
   * - core reset during a timeslot
     - The timeslot is abandoned without ``sym_last`` and all four stream
       banks become free. The rest of a timeslot cut by the reset arrives
       short and is dropped with a framing error. The core asks for the
       committed set before it starts a timeslot.
   * - control reset during a timeslot
     - The timeslot finishes with the active set. The core copies the
       reset values, with enable clear, and makes them active at the next
       timeslot start.
       ``commit_pending`` stays clear while the reset values are sent.
   * - core reset during a configuration transfer
     - The transfer completes after the reset. The core, having no set,
       copies the set and makes it active at once, and ``commit_pending``
       then clears.
   * - core reset after the core copied a set but before ``commit_pending``
       reads 0
     - The core loses the set and ``commit_pending`` still clears. The core
       fetches the same set again before it starts a timeslot.
   * - control reset during a configuration transfer
     - The bus is not cleared by the reset, but the reset clears the
       request and the synchronized acknowledge, so the bus takes the reset
       values at every control edge while the reset lasts. The core copies
       a set two core edges after it first samples the request. The control
       reset asserts on a control edge and clears the request there, and
       the bus first reloads one control period later, so a set that the
       core copies never changes (7.5 ns to spare at 108 MHz, less the
       control reset's own delay). A set the core has copied stays offered
       and may still become active. The reset values follow and replace it.
   * - core or control reset during a status transfer
     - A snapshot is sent after the reset, and the registers end with its
       values. After a control reset the snapshot that was in transfer is
       delivered again first. After a core reset ``STATUS[5]`` is set, as
       Events across a core reset gives for each state of the transfer.
   * - event in the cycle the internal core reset asserts
     - Cleared by the reset; ``STATUS[5]`` is set by the first snapshot
       after it.
   * - W1C write to ``STATUS[5]`` in the cycle a snapshot sets it
     - The bit stays set.
