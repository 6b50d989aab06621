Bench for status across a core reset (release 1.3)
===================================================

Release 1.3 keeps an event that a core reset clears from being lost
without a trace: the first snapshot after the core reset sets
``STATUS[5]`` (``core_reset``), and ``ID`` reads 0x5EED0101 (interface
specification, Events across a core reset). The bench was written from the
interface specification (Status, Events across a core reset, the register
map, Resets at the ports, Where requests meet) and from the Seedeater-JD
specification (Resets, Status across a core reset). Its changes are the
patch ``eco/bench.patch``, which ``make eco-src`` applies after the RTL
patches, so ``tb/`` stays as release 1.2 left it.

The bench model of STATUS
-------------------------

The bench keeps, for each of the six bits, whether it must read set and
whether it may read set. New in 1.3:

- At the edge where the internal core reset asserts, an event of bits 0 to
  4 from the last 40 core cycles (8 core and 8 control cycles, one round
  trip of a snapshot in transfer with a cycle of each spare) may be
  cleared. From then on STATUS must show that bit or ``STATUS[5]``.
- When the core reset ends, ``STATUS[5]`` must be set once the snapshot
  has had 200 core cycles to cross, if the control side had been out of
  reset with a live core for 40 core cycles before the core reset
  asserted. It must stay clear if the control pin or the control side's
  reset was low at any edge of the core reset (both resets together). In
  between it may read either way.
- A control reset clears ``STATUS[5]`` for good, since the mark is never
  read from the first snapshot after a control reset.
- A W1C write of ``STATUS[5]`` settles the events that the core reset may
  have cleared by what STATUS showed before it.

``status_after_reset`` waits 200 core cycles, reads STATUS against the
model and clears ``STATUS[5]``, so that the next core reset must set it
again. The runs print how many core resets had a mark that must show, that
may show and that must not.

Resets tests: STATUS after every reset and timeslot
---------------------------------------------------

- ``core_reset`` (90 reads): after both mid-traffic resets, after each of
  the 48 resets of the configuration sweep and each of the 40 of the status
  sweep. Every timeslot is checked by the monitor, as before.
- ``ctl_reset`` (31 reads): after each of the 5 resets across a read, the
  12 after a core reset, both mid-timeslot resets and the 12 of the
  configuration sweep. Every timeslot is checked by the monitor.
- ``resets`` (16 reads): after each of the 8 random resets, after any
  timeslot that ended in a random wait, after each aimed reset below and
  after the last two resets. The final timeslot is checked by the monitor.

The random start itself now clears all six bits before its checked
timeslot, so that a mark from the unset control side cannot remain.

Directed tests
--------------

Every case can be run alone with ``+test=NAME``; ``+test=status_reset``
runs them all in this order. In the sign-off list they follow the
``registers`` test in one run, ``+test=registers,status_reset +seed=9``
(the bench runs a comma list in turn).

======================  ===================================================================
test                    what it does and checks
======================  ===================================================================
``status_transfer``     A framing error on the Gram stream, one on the matched-filter
                        stream 2, 3 or 4 edges later while the first snapshot is in
                        transfer, and the internal core reset 0, 2, 4, 6 or 8 edges after
                        the second. ``STATUS[5]`` must be set and each framing error must
                        show or leave ``STATUS[5]``. The count and cycle registers read 0.
``status_sweep``        One framing error and the internal core reset 0 to 44 edges after
                        it, which sweeps the reset over the event's own cycle, the held
                        event, the raised request, the returning acknowledge and the
                        crossing idle again. ``STATUS[5]`` must be set every time. At 0
                        edges the word is on the assert edge and the error must not show;
                        from 16 edges (4 core and 4 control cycles) it must.
``status_both``         Both pins low together with two events in transfer, the control
                        pin 0, 20 or 40 ns after the core pin or first. Then a core reset
                        0 to 6 core cycles after a control reset ends. STATUS must read 0
                        (bit 5 free where the control side may already have taken a
                        snapshot), every register its reset value, ``COMMIT`` 0 and the
                        count and cycle registers 0.
``status_ctl``          A control reset alone: quiet (STATUS 0, reset values, counts of
                        the core), 0 to 24 core cycles after an event (``STATUS[5]`` clear,
                        only that event may show) and 0 to 12 core cycles after a core
                        reset ends, with its marked snapshot in transfer (STATUS 0).
``status_w1c``          A W1C write of ``STATUS[5]`` at each control edge from 0 to 9
                        control cycles after a core reset ends, twice. ``reg_rdata`` of
                        the write shows STATUS before its edge. Clear there, the bit must
                        stay set after the write (the mark came in the write's cycle or
                        later); set there, the write clears it. The sweep must see both.
``status_assert``       The Gram word, then words on both streams, on the edge at which
                        the internal core reset asserts. STATUS must read exactly 0x20.
``status_first_word``   One-word timeslots offered on both streams through a core reset.
                        They must transfer at the second edge after the release, and
                        STATUS must read 0x26: both framing errors with ``STATUS[5]``.
======================  ===================================================================

The bench places each framing error and the pin to the core edge and checks
that the internal reset asserted as planned (``bench: internal core reset
... edges after the last word`` otherwise).

Failing on 1.2
--------------

We built the patched bench on the 1.2 RTL (``rtl/`` as it stands) in
Verilator and ran ``+test=status_reset +seed=9``. It fails in the first
case, on the lost events, before any read of ``ID``::

    BENCH FAIL 5123.3 ns [status_reset] status_transfer gap 2 lead 0: STATUS[1] event lost across a core reset without STATUS[5] (STATUS 00)
    BENCH FAIL 5123.3 ns [status_reset] status_transfer gap 2 lead 0: STATUS[2] event lost across a core reset without STATUS[5] (STATUS 00)
    BENCH FAIL 5123.3 ns [status_reset] status_transfer gap 2 lead 0: STATUS[5] clear, expected set (STATUS 00)
    BENCH FAIL 5123.3 ns [status_reset] status_transfer gap 2 lead 0: matched-filter framing error lost without STATUS[5] (STATUS 00)
    ...
    BENCH FAIL: 20 errors

On 1.2 the first error is lost as well, since the bus loads zeros at the
first edge of the core reset while the control side may still be taking
it.

A copy of the 1.3 RTL in which a W1C write wins over a mark that arrives
in its cycle (``reg_port``: set, then clear) fails ``status_w1c`` at the
write one control cycle after the release, in both passes::

    BENCH FAIL 9941.1 ns [status_w1c] status_w1c write 1 control cycles after the release, mark after the write's edge: STATUS[5] 0, expected 1 (STATUS 00)

Passing on 1.3
--------------

``+test=status_reset +seed=9`` on the 1.3 RTL passes with 113 STATUS
reads. In ``status_transfer`` STATUS reads 0x22 in 14 of 15 cases and 0x20
in one (gap 2, lead 0): the matched-filter error is always cleared and the
Gram error reaches STATUS unless the reset meets it too. ``status_sweep``
reads 0x20 with the reset 0 to 4 edges after the error and 0x22 from 5
edges on. ``status_w1c`` saw 4 writes at or before the mark's edge and 16
after it.

Random starts
-------------

The four random-start runs of ``resets`` (seeds 7, 8, 10 in test mode and
11) now end with six aimed resets, drawn from their own generator so that
the random resets before them are the same as in 1.2. Each makes two
framing errors 2 to 5 edges apart and then a core reset 0 to 10 edges after
the second, both resets (control pin 0 to 40 ns later) or a control reset
alone, and checks STATUS. A core reset with the second error at most 12
edges after the first is counted as meeting an event held while a snapshot
is in transfer. The counts of such resets per run were:

- ``+test=resets +seed=7 +start=core +verilator+rand+reset+2 +verilator+seed+7``: 3
- ``+test=resets +seed=8 +start=ctl +verilator+rand+reset+2 +verilator+seed+8``: 5
- ``+test=resets +seed=10 +test_mode +start=both +verilator+rand+reset+2 +verilator+seed+10``: 3
- ``+test=resets +seed=11 +start=both +verilator+rand+reset+2 +verilator+seed+11``: 4

No run was added for new seeds. The sign-off command takes at most twelve
bench runs and the list already had twelve, so the directed tests went into
the ``registers`` run and the aimed resets into the existing random starts.
Every other entry of the list is unchanged.

Sign-off figures
----------------

We ran the sign-off command's function checks on the patched sources,
after ``make eco-src``, on the sources of the commit that adds this record::

    signoff run signoff/seedeater_eco.toml --only lock,design,bench,coverage,mutants -j 4

::

    PASS  coverage     3 of 3 items passed, 160 s
    PASS  bench        16 of 16 items passed, 161 s
            note: the runs took 46 s in all; over 40 s makes gatesim and mutants slow
    PASS  mutants      2 of 2 items passed, 688 s
    SIGNOFF PARTIAL seedeater_eco (not signed off): 5 passed; not run: gatesim, ...

==================  ================================
check               1.3, this bench
==================  ================================
bench runs          12 of 12
coverage, lines     99.50% (1,977 of 1,987)
coverage, branches  98.72% (773 of 783)
mutants, all        29 of 30 (1 proved equivalent)
mutants, control    16 of 20
==================  ================================

A run of the same checks on the 1.2 sources gave 1,975 of 1,985 lines and
773 of 783 branches, with the same ten lines and ten branches unreached
(saturation arms in the Gram expander, reciprocal unit and sequencer).
Every line and branch of the changed status crossing and register port is
reached. The mutant figures and the five survivors are those of 1.2, at the
same lines (see Surviving mutants). gatesim was not run here.

Bench diff
----------

``eco/bench.patch`` against ``tb/`` of release 1.2::

    tb/seedeater_tb.sv        |  241 ++++++++++++++++++++--
    tb/seedeater_tb_tests.svh |  504 ++++++++++++++++++++++++++++++++++++++++++++-
    2 files changed, 717 insertions(+), 28 deletions(-)

Each of the 28 removed lines is replaced by its 1.3 form:

- ``ID_VALUE`` is 0x5EED0101. The case files still begin with 0x5EED0100,
  which is now ``CASE_HEADER``, so the locked vectors stay as they are.
- The sticky model, its checks, the W1C in ``clear_status`` and the clear
  in the random start take six bits instead of five.
- The reset mirrors call the model at each internal reset's edges.
- The dispatcher runs a comma list of tests.
- The random generators have a fifth stream, and the watchdog of
  ``resets`` allows for the aimed resets.

No check was removed. One expectation changed as the 1.3 specification
requires: a stream event in the 40 core cycles before a core reset
asserts, which the bench used to expect in STATUS after 200 cycles, must
now show in STATUS or leave ``STATUS[5]`` set. The STATUS checks after resets, the count and cycle registers after
a core reset, the reset values after control resets and the directed tests
are new.

The STATUS checks of many places run in one bench process
(``status_service``). The simulator copies a task's body into every place
that calls it, and with a copy at each new place the bench's largest C++
file grew to 21 MB and did not compile within 25 minutes. With the service
it is 7.4 MB and builds in about 2.5 minutes, as before.

What is open
------------

- The bench cannot see inside the block, so the states of the transfer in
  ``status_sweep`` are placed by the specification's latencies, not
  observed. The step at which the first error starts to reach STATUS (5
  edges at seed 9) shows where the control side took the snapshot.
- ``status_w1c`` cannot show that a write met the mark's own edge, only
  that the writes swept over it. The broken copy above shows that the sweep
  meets that edge at this seed.
- The twelve runs take 46 s together in the sign-off run (31 s in 1.2),
  over the 40 s that the sign-off command aims at. It passes with a note.
