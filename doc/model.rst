============================
Seedeater-JD reference model
============================

The reference model is the Python description of the detector that the RTL
is checked against. It has two parts:

- the arithmetic model (``model/detector.py``), which detects one timeslot
  bit for bit as the RTL does and gives its symbol words and status word;
- the schedule model (``model/schedule.py``), which counts the core cycles of
  one timeslot as the status registers ``FACTOR_CYCLES`` and ``SLOT_CYCLES``
  report them.

Around them, ``model/gen_cases.py`` makes the test vectors in
``tests/cases``, ``model/vectors.py`` reads and writes them, and
``model/dump.py`` writes the intermediates of one timeslot. The model needs
Python 3.11 and NumPy and runs from a checkout, without the RTL or a
simulator. The arithmetic itself is specified in the Seedeater-JD
specification, section Arithmetic, and the schedule in its section Column
schedule.


Running the model
=================

From the top of the checkout:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - command
     - result
   * - ``make model-check``
     - the two checks below, and fails when either does
   * - ``python3 -m model.gen_cases --check``
     - generates every case into a scratch folder and compares each file
       byte for byte with ``tests/cases``; exits 1 on a difference, a missing
       file or a vector that no case makes
   * - ``python3 -m model.schedule --check``
     - runs the schedule model for every line of
       ``tests/cases/cycle_counts.txt`` and prints model and RTL side by
       side; exits 1 on a difference or a line it cannot read
   * - ``python3 -m model.gen_cases [NAME ...]``
     - writes the cases again into ``tests/cases`` (``--out DIR`` elsewhere)
   * - ``python3 -m model.schedule [LANES ...] [--active HEX]``
     - counts of one timeslot, with the cycles in which no step was issued
       by cause
   * - ``python3 -m model.dump CASE SLOT DIR``
     - the intermediates of one timeslot as text tables, and whether its
       words match the case file
   * - ``make model-figures``
     - measures the RTL's counts of every case at 4, 8 and 12 lanes with the
       simulator and writes ``tests/cases/cycle_counts.txt`` again

The pytest files ``tests/test_model.py`` and ``tests/test_schedule.py`` run
the same comparisons, and each is also run on a doctored input that it must
reject.

A case is generated from its seed with NumPy's default random generator. The
committed files were generated with NumPy 2.4.6, and the byte comparison
assumes a NumPy that draws the same numbers.


Arithmetic model
================

``detector.run_slot(r0, r1, fields, config)`` takes one timeslot and returns
its symbol words, in the order of the output stream, and its status word.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - argument
     - contents
   * - ``r0``, ``r1``
     - the Gram blocks, 16 by 16 lists of (I, Q) integers
   * - ``fields``
     - the two fields' matched-filter outputs, two lists of 352 (I, Q)
       integers
   * - ``config``
     - ``detector.Config`` with the fields of ``CTRL``, ``ACTIVE``,
       ``QAM16`` and ``NOISE``

The symbol word has the layout of ``sym_data`` in the interface
specification. The status word holds the saturation count in [31:16],
saturation seen in [1] and a non-positive pivot in [0]. ``SAT_COUNT`` and
``STATUS[4]`` and ``STATUS[0]`` follow from it after the timeslot.


Case files
==========

A case file (``tests/cases/NAME.hex``) holds one configuration, the inputs
of one or more timeslots and the words that the model expects for each. It
is text with one 32-bit word in hexadecimal per line. Everything after
``//`` on a line is a comment. The generator writes its case name and seed
in the first comment lines.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - part
     - words
     - contents
   * - header
     - 8
     - ``5eed0100``, number of timeslots, ``CTRL``, ``ACTIVE``, ``QAM16``,
       ``NOISE``, symbol words per timeslot, 0
   * - Gram blocks
     - 512
     - R0[a][b] at 16a + b, then R1[a][b] at 256 + 16a + b, each
       {I[15:0], Q[15:0]}
   * - matched filter
     - 704
     - field 1 rows 0 to 351, then field 2, each {I[15:0], Q[15:0]}
   * - expected symbols
     - 44 per active code
     - the ``sym_data`` words in stream order
   * - expected status
     - 1
     - the status word above

The Gram, matched-filter, symbol and status parts repeat for each timeslot.
The testbench reads the same files.


Schedule model
==============

``schedule.run(lanes, active)`` runs one timeslot from its start to the
``sym_last`` handshake, one core cycle a step, and returns a ``Counts``
record. ``schedule.run_sets(lanes, actives)`` does the same for several
active sets, which share the factorization.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - input or result
     - meaning
   * - ``lanes``
     - ``LANES``, even, 4 to 12
   * - ``active``
     - ``ACTIVE``, 16 bits, default ``ffff``
   * - ``factor``
     - ``FACTOR_CYCLES``, from the timeslot's start to the end of the drain
       after the last column
   * - ``total``
     - ``SLOT_CYCLES``, from the start to the ``sym_last`` handshake, or to
       the end of the timeslot when no code is active
   * - ``held``
     - cycles of the factorization and the back substitution in which no
       step was issued, by cause
   * - ``reads``, ``early_reads``, ``writes``, ``max_queue``
     - factor-bank reads (of which early), writes and the deepest write queue

The model runs the sequencer, the lanes and their result bus, the write
queues, the reciprocal unit, the Gram expander and the slice unit at the
level of their valid, grant and count signals, with ``sym_ready`` held high.
It carries no data, because no count depends on it. The timeslot count does
depend on the active codes, because the output FIFO fills only with the
rows of active codes and the timeslot ends with the last word sent. It
raises ``ScheduleError`` where the RTL asserts: a queue overflow, a result,
a pending column or a z value overwritten, or a Gram FIFO out of range.

The first written form of the schedule, in which every lane of a group
reads at the group's first step and conflicting reads are serialized, is
kept in ``model/schedule_first.py`` for the bank-map proposal of the
specification (section Schedule model).


Figure files
============

``tests/cases/cycle_counts.txt`` holds the RTL's counts, one timeslot a
line, with five fields separated by spaces. A ``#`` starts a comment.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - field
     - contents
   * - lanes
     - ``LANES`` of the run, decimal
   * - case
     - case name in ``tests/cases``
   * - active
     - ``ACTIVE`` of the case, hexadecimal
   * - factor cycles
     - ``FACTOR_CYCLES`` after the timeslot, decimal
   * - slot cycles
     - ``SLOT_CYCLES`` after the timeslot, decimal

``make model-figures`` writes it from the testbench's ``workload`` test on
timeslot 0 of every case. The lane count is set on the block under the
testbench, and ``scripts/cycle_figures.py`` reads each run's log. The
``workload`` test compares its counts with the figures of a full active set,
so the cases with fewer active codes fail that comparison in their logs.
The script accepts that failure and, for a case with no active code, the
missing timed timeslot, and it refuses a log with any other failure.
``tests/cases/cycle_counts_doctored.txt`` has the same format and one wrong
figure, and the comparison must fail on it.
