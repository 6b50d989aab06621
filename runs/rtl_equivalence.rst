RTL check and the 1.0 to 1.1 proof
===================================

Release 1.0 was signed off with the sequencer listed under ``[[retimed]]``
in ``signoff/seedeater.toml``. The sign-off command's rtl check pairs the
netlist's registers with the RTL's by name, and its RTL reader flattens an
unpacked array into one vector with entry 0 in the top bits, while
synthesis names each flip-flop by entry. The back-substitution walkers and
queues (``walk_row``, ``walk_step``, ``walk_run``, ``walk_queue_fill`` and
``bq_term``, ``bq_bank``, ``bq_addr``, ``bq_half``, ``bq_k``) were such
arrays, so 106 registers found no partner and ten one-bit ones paired with
the wrong entry.

Commit 521f088 puts each lane pair's walker and two-entry queue in a
generate block ``g_back[pair]`` with one register per field: ``row``,
``order_step``, ``run``, ``fill``, and ``head_*`` and ``tail_*`` for term,
bank, address, half and k. The 116 flip-flops are the same in number and
function. We took the retimed entry out (f732238), proved the new RTL equal
to that of 1.0, and followed the renamed registers through the scripts.

RTL check without the retimed entry
-----------------------------------

The current RTL was synthesized into our own folder (``make synth``, four
threads; 148,645 cells) and the netlist written as DEF, then checked with
``--only rtl`` on that DEF (folder ``eq/rtl_check``, 1,142 s)::

    PASS  rtl          7 of 7 items passed, 1142 s
        note: not a full proof: 1117 of 50866 compare points rest on 20000 random cycles

This run is on the synthesized netlist, without scan flops or clones. The
figure for release comes from the full run on the routed layout. The DEF is
byte for byte the one of the earlier patch trial, and the list of points
left to the random cycles is the same.

===============================  ===========================  ===========================
Figure                           1.0, retimed entry           1.1, no entry
===============================  ===========================  ===========================
netlist                          routed (S3 on R4; rtl1)      synthesized (rtl_check)
registers paired by name         all but the sequencer        16,151 of 16,151
next states proved               15,305 of 16,355 (rtl1)      15,034 of 16,151
clocks, resets proved            16,298 of 16,298 (rtl1)      16,151 of 16,151
outputs, macro inputs proved     69 of 69, 2,344 of 2,344     69 of 69, 2,344 of 2,344
points on random cycles          1,049 of 51,364 (S3)         1,117 of 50,866
                                 1,050 of 51,364 (rtl1)
differences in 64 random runs    0                            0
===============================  ===========================  ===========================

The points that rest on the random cycles, by unit and kind, from
``points.txt``:

=================  ============================================  ======  ======
Unit               Kind (registers)                              rtl1    1.1
=================  ============================================  ======  ======
lanes              products (``ep02_*``, ``ep04_t_*``,           529     603
                   ``ep05_*``)
lanes              grant bank and address (``grant_*``)          22      22
reciprocal unit    products (``ps1_prod_*``, ``ps3_energy``,     197     197
                   ``r4_err``, ``r5_corr_product``,
                   ``r7_scale``)
sequencer          bank and address arithmetic (``nxt_*``,       168     171
                   ``word_bank``, ``diag_cur_*``, queue
                   ``bq_addr`` / ``head_addr``, ``tail_addr``)
slice unit         products (``sa_prod``)                        124     124
other              ``ep05_word``, ``diag_word``, FIFO entries    10      0
=================  ============================================  ======  ======

All registers pair by name now, so none of these points is undecided for
want of a partner, and we found no naming fix to try. Each is a product or
an address sum whose form synthesis chose, which the check's prover leaves
at its conflict limit. The 76 ``ep04_t_*`` points of lanes 2 and 3 were
proved in rtl1 and rest on the random cycles here, while the ten in the
last row went the other way; the netlists differ, and the limit falls
differently on them.

Note that the RTL files were edited in the working tree (assertion code,
later committed as b381330 and f7306f2) while the check ran. The check had
read the RTL before that, at 04:43, but the input checksums in its
``report.json`` are those of the edited files. Synthesis of f7306f2 gives
the checked netlist byte for byte, and its RTL differs from 521f088 only in
assertion code, which the proof below covers; the check was not run again.

1.1 RTL against 1.0 RTL
-----------------------

``make equiv-release`` takes the 1.0 RTL from git (9148dc8) into the build
folder and compares it with the current RTL (f7306f2) from reset. Both are
flattened to generic gates, with the SRAMs and the clock gate as boxes. A
single job for the whole block ended without an answer twice (684 s, and
1,138 s with hints for the sequencer's registers). The proof is therefore
made in two links:

- rest: the current RTL with the 1.0 ``sequencer.sv`` put back, against the
  1.0 RTL, on both clocks with both resets low (``core_rst_n``,
  ``ctl_rst_n``). This covers every change outside the sequencer,
  including the assertion edits.
- sequencer: the current sequencer against the 1.0 sequencer at its own
  level, from four clock edges with ``rst_n`` low. Hints pair the 1.0 array
  registers with the ``g_back`` registers; the checker does not take them
  on trust.

Since the two designs of the rest link differ from the current RTL only in
the sequencer, and the sequencer is proved equal from its reset for every
input sequence, the current RTL equals the 1.0 RTL from a reset that holds
the core domain for at least four edges. ``scan_en`` and ``test_mode`` were
left free. An x of the 1.0 RTL may take any value, and the current RTL's x
bits (out-of-range reads) are tied low, because the checker reads x only
in the first design.

=========  ================================  ==========  ====  =====
Link       Compare points, registers         Verdict     Exit  Time
=========  ================================  ==========  ====  =====
rest       36,092 of 36,092; 16,162 each     equivalent  0     11 s
sequencer  3,864 of 3,864; 1,365 each        equivalent  0     17 s
=========  ================================  ==========  ====  =====

The target took 176 s with the netlists (commit 6525f5f).
``make equiv-release-broken`` puts a copy of the RTL with one fault in the
sequencer (``cfg_taken`` taken outside Idle) through the sequencer link,
which must end with a difference::

    Verdict: NOT-EQUIVALENT (exit 1)
    Found difference for PO: cfg_taken (index 0)

The trace is 12 frames long, found in 8 s. Two other bad inputs were run
by hand. The rest link with one bit of ``reg_rdata`` inverted ended with a
difference at ``reg_rdata[22]`` (exit 1, 11 s). The sequencer link with the
queue's head address read from the tail entry ended without an answer after
939 s (exit 2). That difference is reached only after a whole factorization
and a back-substitution step, and an undecided run is not a pass, so the
target would fail on it, but not with a named difference.

Names found by query
--------------------

No file in ``flow/``, ``scripts/``, ``tests/``, ``tb/``, ``signoff/`` or
``doc/`` names the changed registers. Two places followed them:

- the retimed entry in ``signoff/seedeater.toml``, removed (f732238);
- the mutant edits in ``tools/``, which address sequencer lines by number:
  mutants 95, 102 and 106 stood one line too far after the change and could
  no longer be made (10a67e7).

The model (``model/schedule.py``) keeps ``walk_row``, ``walk_step`` and
``walk_run`` as its own variables, and ``runs/signoff_runs.rst`` records
the 1.0 names as they were; neither reads the netlist.

We compared the routed layout of the current RTL in ``build/flow``
(6_final.def of 05:40, the same content as at 04:43) with layout R4 of
release 1.0:

=====================================  ============  ============
Figure                                 R4            1.1
=====================================  ============  ============
components                             315,264       315,349
cells without fill, tap, decap, diode  161,330       161,687
flip-flops                             16,230        16,230
clones (79 copies of ``bc_pre_acc``)   79            79
scan chains 0 to 6, flops each         2,276-2,277   2,276-2,277
scan chain 7, flops                    293           293
clone report: registers, copies        142, 217      142, 217
=====================================  ============  ============

The chains hold the same number of flops each, with other first and last
flops, because the stitching follows placement. The clone report lists the
same registers with the same copy counts. Each of the 31 modules holds as
many registers as in R4 (sequencer 1,353). The only register names that
differ are the sequencer's 116 bits: nine arrays in R4, 14 fields in each
of ``g_back[0]`` and ``g_back[1]`` now.

The placement picture script and the unit-position script ran on both
layouts (exit 0), and every cell was given a unit in both. The registers
per unit are the same. The cells per unit are not, because a cell without
a register name takes the unit of its nearest named cell, and this layout
comes from another placement run:

==========================  ========  ========
Unit (placement picture)    R4        1.1
==========================  ========  ========
lanes                       54,475    55,041
reciprocal unit             43,919    41,916
slice unit                  24,706    26,144
input and bank logic        18,008    16,965
sequencer                   12,182    13,448
Gram expander               2,825     3,022
register port               2,640     2,577
clock tree                  2,565     2,564
==========================  ========  ========

What stays open
---------------

- 1,117 compare points of the rtl check rest on the random cycles, all
  products and address sums. A proof of them needs more effort than the
  check's prover spends. The project's equivalence links (RTL to
  synthesis, synthesis to layout) cover them, but were not run for 1.1
  here.
- The rtl check ran on the synthesized netlist only. The full run on the
  routed layout of 1.1 has not been made here.
- The sequencer link cannot show a fault that needs a full factorization
  to appear within its budget; it ends without an answer and fails.
- The whole-block proof is split in two links; a single job has not been
  made to finish.
