Surviving mutants
=================

The sign-off command draws 30 mutants over all modules and 20 in control
logic and runs every bench run on each. On the frozen RTL at four lanes the
bench catches 29 of the 30 (a 31st was proved equivalent by the command and
replaced) and 16 of 20 in control. The five survivors below were taken one by one, to
find a test that catches each or a proof that it changes no output at four
lanes. None was cleared, so the figures are unchanged.

In release 1.1 (S4) the same five survive. The sequencer change moved the
sequencer's three up by one line (``sequencer.sv:669``, ``:664`` and
``:654``), and the draw now numbers 95 and 102 as 96 and 103. The table
keeps the numbers and lines of the frozen RTL. In release 1.2 (S6) the
same five survive again at the same lines (19, 96, 103, 105, 106); the
entry clock gates moved none of them.

==========  ========  ==========================  ==============================================================
Mutant      Draw      Place                       Change
==========  ========  ==========================  ==============================================================
19          all       ``sram_1024x32.sv:14``      ``A_REN`` of matched-filter bank 0 stays high during writes
95          control   ``sequencer.sv:670``        a next-job early read also sets ``opt_step_grant`` of its lane
102         control   ``sequencer.sv:665``        the ``ep06_`` clash of an early read compares the bank inverted
105         control   ``slice_unit.sv:227``       ``sb_valid`` is no longer cleared by ``back_start``
106         control   ``sequencer.sv:655``        no next-job early read is ever requested
==========  ========  ==========================  ==============================================================

Why the bench cannot see them
-----------------------------

The factorization schedule at a given lane count does not depend on the
data or on the port timing, so every timeslot runs the same sequence of
bank reads, and the workload run already checks ``FACTOR_CYCLES`` and
``SLOT_CYCLES`` exactly (50,925 and 56,072 at four lanes). Mutants 95, 102
and 106 act only on the early reads of the factorization, so at four lanes
their effect is fixed. We counted their events in a separate build of the
bench with a counter module bound into the sequencer and the slice unit (a
probe outside the repository, since the bench itself must not reach inside
the design). It ran the workload, both stalls runs, commit, core_reset and
the test-mode resets run, all of which passed, and every factorization gave
the same counts:

- Mutant 106: the original grants 7,713 next-job early reads in each
  factorization, yet the four-lane schedule finishes no later without them.
  The words are then read when the job starts, with the same data and the
  same cycle count.
- Mutant 95: a next-job grant goes only to a lane that has finished its
  job or has none. The mutant moves that lane's word pointer and sets its
  early-word flag, which no request reads while the lane is idle, and the
  next group load sets both again.
- Mutant 102: no early read met ``ep06_`` on another bank at the same
  address, so the inverted compare blocked nothing. Two early reads in each
  factorization were blocked only by ``ep06_`` on their own bank. The
  mutant lets them read the word before ``ep06_``'s half of it is written,
  and since the bench passes on the mutant with every case, the lane does
  not use that half at four lanes (not checked inside the design).
- Mutant 105: ``back_start`` never came with a row in the slice pipeline,
  in test mode (clock gates open) either. Rows enter only in the back
  phase, and the flush phase ends only when every row is done, so the
  pipeline is empty at the next ``back_start``.
- Mutant 19: with ``A_REN`` high during a write the macro writes through to
  ``A_DOUT``. Every read of the bank is used at a fixed latency (the Gram
  expander's x1 to x3 stages and the back substitution's tag1 to tag3
  stages). The read register captures ``A_DOUT`` at the edge after the
  read, before a write in that cycle can change it, and its value is used
  only in the cycle after that capture. No stage uses ``A_DOUT`` after a
  write (reasoning from the RTL, not counted).

The bench runs at the design's four lanes, since it may not override
parameters, and the mutants are drawn from the four-lane RTL. We built the
bench by hand with ``LANES`` at 8 in a copy of the RTL, with each mutant put
in (not a run of the sign-off command). The unchanged RTL passed the
workload run with 27,713 and 30,491 cycles. Mutant 106 failed it with
``FACTOR_CYCLES 29395, specified 27713``, and mutant 102 tripped the
``queued_address_read`` assertion, and with assertions off it gave wrong
soft symbols from the first word. Mutants 95 and 105 passed at 8 lanes too.

Equivalence proofs
------------------

``make equiv-mutants`` synthesizes the RTL and each mutant alike and has the
equivalence checker compare the two netlists from reset, with both clocks.
``make equiv-mutants-broken`` runs the same job on mutant 11, which inverts
one bit of ``reg_rdata`` and which the bench catches, and passes only if a
difference is found. None of these runs cleared a survivor:

==========  =============  ======================================================================
Mutant      Budget         Result
==========  =============  ======================================================================
19          600 s          not equivalent after 35 s, at ``A_REN`` of bank 0's macro
95          1,200 s        no answer, difference under a guessed pairing at ``word_addr[3]``
102         600 s          no answer, difference under a guessed pairing at ``rd_en[0]``
105         1,200 s        no answer, difference under a guessed pairing at ``sb_valid``
106         600 s          no answer, difference under a guessed pairing at ``rd_en[0]``
11          600 s          not equivalent after 15 s, at ``reg_rdata[22]`` (caught by the bench)
97          600 s          no answer (caught by the bench)
==========  =============  ======================================================================

Every job ran on two threads, mutant 11's on four. The jobs of mutants 95
and 105 were written by hand before the script, with the same keys. A first
attempt against the RTL reference instead of the RTL's netlist gave no
answer for 95 and 105 within 900 s either. The checker finds no difference
in caught mutant 97 either, which needs a configuration transfer across the
crossing before any timeslot starts, so a run of this size does not reach
the depth at which these mutants act. Note
also that the checker compares the SRAM macros at their pins. Mutants 19,
102 and 106 change those pins (read enables and read addresses), so no
budget can prove them equal this way. Only a proof with a model of the
memories could. The sign-off command sets such a change aside when it can
show that no output uses the read, and it did not finish that analysis on
this design.

Figures
-------

==================  ================================  ================================
Check               Before                            After
==================  ================================  ================================
bench               15 of 15                          15 of 15
coverage, lines     99.43% (1,913 of 1,924)           99.43% (1,913 of 1,924)
coverage, branches  98.15% (744 of 758)               98.15% (744 of 758)
mutants, all        29 of 30 (1 proved equivalent)    29 of 30 (1 proved equivalent)
mutants, control    16 of 20                          16 of 20
==================  ================================  ================================

Both columns come from
``signoff run signoff/seedeater.toml --only lock,design,bench,coverage,mutants -j 4``,
at commit 3a0c9b6 before this work and at 95f2f2c after it. The RTL and the
testbench are the same at both. The mutants check passes its bars (85% and
70%) with the five survivors listed in its notes::

    PASS  mutants      2 of 2 items passed, 565 s
      note: survivor 19 (all): rtl/sram_1024x32.sv:14: u_stream_banks.u_mf_bank[0].u_sram.we
        stuck at 0 in '~we', in the logic of u_stream_banks.u_mf_bank[0].u_sram.read_en
      note: survivor 105 (control): rtl/slice_unit.sv:227: u_core.u_sequencer.back_start
        stuck at 0 in '!back_start', in the logic of u_core.u_slice.sb_valid

What is left open
-----------------

- The five mutants survive. Mutants 102 and 106 would be caught at eight
  lanes by the exact cycle counts and the soft symbols that the bench
  already checks, but not at four.
- Mutants 95 and 105 look equivalent at any lane count, by the reasoning
  above, which is not a proof.
- The equivalence job gives no answer for a mutant that acts deep in a
  timeslot, caught mutant 97 included. It finds a difference only where a
  pin or port changes soon after reset (mutants 11 and 19).

Release 1.3
-----------

The 1.3 sources (``make eco-src``, with the status crossing change and the
bench for it) were run through
``signoff run signoff/seedeater_eco.toml --only lock,design,bench,coverage,mutants -j 4``.
The mutants check passed with 29 of 30 over all modules (1 proved
equivalent) and 16 of 20 in control logic, as in 1.2. The same five
survive, with the numbers of the 1.1 and 1.2 draws and at the same lines,
since the change touches none of their files:

==========  ========  ==========================
Mutant      Draw      Place
==========  ========  ==========================
19          all       ``sram_1024x32.sv:14``
96          control   ``sequencer.sv:669``
103         control   ``sequencer.sv:664``
105         control   ``slice_unit.sv:227``
106         control   ``sequencer.sv:654``
==========  ========  ==========================

The mutants drawn in the changed files (``cdc.sv:215``, ``reg_port.sv:178``)
are caught. The record Bench for status across a core reset gives the
coverage figures.
