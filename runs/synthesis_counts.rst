Synthesis cell counts
=====================

The first synthesis of the full design ran on the detector core as first
committed (it compiles at eight lanes but had not yet been checked against
the model) with the shell of the same day. Synthesis ran at the slow corner
(1.08 V, 125 C) with the technology LEF for wires, register names and
polarity kept, and only plain flops mapped. Areas are the library's, in
square micrometres.

======================================  ==========  ============
LANES = 8                                    Cells   Area (um2)
======================================  ==========  ============
All cells                                  232,335     4,957,856
SRAM macros                                     10     2,023,482
Standard cells                             232,325     2,934,374
Buffers                                     12,916       124,660
Tie cells                                        2            15
Logic cells (no buffers, ties, macros)     219,407     2,809,700
Flip-flops (in the logic cells)             19,266       944,105
Clock gates (in the logic cells)                10           308
======================================  ==========  ============

Swapping every flop for its scan twin adds 281,000 um2, so the floorplan
sizes the core for 3,215,000 um2 of cells. At 62% of the placeable area this
gives a die of 2,941 by 2,559 um (7.53 mm2), against the 2,520 by 2,190 um
(5.5 mm2) that the plan derived for 1.8 mm2 of cells.

Findings
--------

- The design holds 2.3 times the 100,000 cells that the requirements
  estimate, and 1.6 times their 1.8 mm2 of cell area. The locked limits
  allow 300,000 logic cells (1.5 times the 200,000 planned), so the size
  check passes, but the sign-off run on this machine is known to fit about
  150,000 cells at 130 nm.
- Synthesis reports the clock met by 0.25 ns on its own layout estimate.
  Its ideal-wire timing, by fan-out alone, reads -2.15 ns, with the latest
  path from the sequencer's bank select into the lanes' element select
  (``u_core.u_sequencer.s3_bank`` to ``ep02_im_high``).
- 14 nets drive many register data or enable pins (up to 34), left to
  layout for buffering.

Not checked
-----------

- A synthesis at four lanes, to split the lanes' share from the rest, did
  not run, because the detector core was being edited at the time.
- No equivalence check of this netlist against the RTL was run.

Lane count
----------

A synthesis of the detector at four lanes (commit 93fc97c, same script and
corner) gave the counts below, next to eight lanes at commit 3e057d1.

======================================  ==========  ==========
Figure                                  LANES = 8   LANES = 4
======================================  ==========  ==========
All cells (10 SRAMs included)              213,513     148,324
Buffers                                     12,039       8,648
Flip-flops                                  18,857      16,109
Total area (um2, SRAMs included)         4,767,000   4,041,556
======================================  ==========  ==========

Each lane costs about 16,300 cells, so four lanes is the setting in the
accepted range of 4 to 12 that comes nearest the 100,000-cell estimate. The
estimate is still missed by about 48%, because the reciprocal unit's pivot
and window buffers, the slice unit and the sequencer do not scale with the
lane count. No function was removed. At four lanes the bench's workload run
gives 56,075 cycles a timeslot and 50,925 for the factorization, 30,612
cycles once normalized to eight lanes by the locked goal, against 36,000.
