RTL check and the release proofs
================================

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

S4 ran the same targets on its clone (the code of 43fd97a) with the same
result: rest 36,092 points in 11 s, sequencer 3,864 points in 17 s, and the
broken copy ended with the difference at ``cfg_taken`` in 8 s. These are
the figures of the 1.1 link. The targets of commit 43fd97a run it, while
``make equiv-release`` now proves the next link.

1.2 RTL against 1.1 RTL
-----------------------

Release 1.2 gates the clock of the reciprocal unit's register arrays. Each
entry of the row buffer, of both pivot halves, of the column window
(``dm``, ``shift_el``, ``shift_z``) and of the z window has its own clock
gate, opened in the cycle that writes the entry. That is 160 gates in front
of 6,272 flip-flops, which lost their hold multiplexers. The test pin of the
new gates is ``scan_en``, while the six unit gates keep ``test_mode`` on
the same pin, renamed ``test_en``.

``make equiv-release`` now takes the 1.1 RTL (43fd97a) from git and
compares it with the RTL of ae537bc. Both are read by Yosys as before,
with the SRAMs and the clock gate cell as boxes. The checker is told to take a library clock gate for the enable of
the flip-flops behind it. A gated flip-flop therefore loads when its
gate's ``GATE`` or ``SCE`` pin is high at the clock edge and holds
otherwise, which is what the 1.1 multiplexer did. ``scan_en`` is held at 0
in every link, so the proof covers the functional mode only. ``test_mode``
is left free, as in the 1.1 link.

A single job for the whole block ended without an answer after 622 s
(budget 900 s, no relation found between the registers, open at the slice
unit's window registers). The proof is split the way the sequencer was:

- rest: the current RTL with the 1.1 reciprocal unit put back, against the
  1.1 RTL, on both clocks with both resets low. The 1.1 unit is given the
  new ``scan_en`` input, unread, so that it fits the current design. This
  covers the port rename and the new ``scan_en`` wiring.
- reciprocal unit: the current unit against the 1.1 unit at its own level,
  from four clock edges with ``rst_n`` low. Hints pair the 1.1 array
  registers with the entry registers (``row_buffer[k]`` with
  ``g_row[k].row_entry`` and so on, 6,272 pairs). The checker proved 43,877
  of its 43,947 goals under them and left the 70 product bits of
  ``ps1_prod_*`` open, so the pass does not rest on them.

The units in the second kind of link are found by query: every RTL file
with more ``cg_cell`` instances than in 1.1 gets a link of its own, and the
hints are taken from its generate blocks. Today that is the reciprocal
unit alone.

=================  ================================  ==========  ====  =====
Link               Compare points, registers         Verdict     Exit  Time
=================  ================================  ==========  ====  =====
rest               36,092 of 36,092; 16,162 each     equivalent  0     8 s
reciprocal unit    14,798 of 14,798; 7,264 / 7,419   equivalent  0     19 s
=================  ================================  ==========  ====  =====

The candidate of the unit link counts the 160 gates as storage, and the
1.1 netlist holds a five-bit copy of ``ps0_k`` under a multiplexer name
that the 1.2 netlist lacks. The target took 106 s with the netlists (four
threads, budget 600 s a job). Together with the 1.1 link, the chain
1.2 = 1.1 = 1.0 is complete for the functional mode, under the reset
assumption noted below.

``make equiv-release-broken`` builds a copy in which the gate of row entry
3 opens for row 4, and puts it through the unit link::

    Verdict: NOT-EQUIVALENT (exit 1)
    Found difference for PO: look_row[0] (index 0)

The trace is 12 frames long, found in 8 s (target 12 s). Two more runs were
made by hand, and neither gave an answer (exit 2), so neither would pass
a target. The rest link with the lane gates' test pin tied low in place of
``test_mode`` ended after 456 s with the lane 0 gate named as differing
under a pairing that the checker guessed, but no difference proved. The
unit link from a single reset edge in place of four ended after 467 s.

Note that the unit link starts from four edges of the unit clock with
``rst_n`` low. In the block this clock is gated by the sequencer, which
need not open it during a reset, so the unit may leave reset without those
edges. The run from one edge shows that the shorter start is not proved;
the link holds for a reset during which the unit clock ticks four times.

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
- The whole-block proofs are split into links; a single job has not been
  made to finish for 1.1 or for 1.2.
- The 1.2 unit link assumes four unit clock edges under reset, which the
  gated clock of the block does not guarantee.
- With ``scan_en`` held low, nothing is proved of the new gates in scan
  shift.

Release 1.3
-----------

Release 1.3 changes the status crossing (``cdc.sv``), the register port
(``reg_port.sv``) and one wire at the top. It adds the core reset mark,
which sets ``STATUS[5]``, moves the ID to ``0x5EED0101`` and lets
``status_dirty`` leave reset at 0 and rise one cycle later through the
mark. We proved that the 1.3 RTL differs from the 1.2 RTL in nothing else.
``eco/proof/switch_off.patch`` turns the new behaviour off on a copy of
the 1.3 RTL:

- ``status_core_reset`` tied to 0, so ``STATUS[5]`` never sets;
- ``ID_VALUE`` back to ``32'h5EED_0100``;
- ``status_dirty`` reset to 1 again, without the ``reset_mark`` term.

``make equiv-eco`` applies the patches of ``eco/`` to a copy in its own
build folder (the ``eco-src`` target), applies the switch-off patch on a
second copy and compares that copy with ``rtl/`` (964eacf) from reset.
Both are read by Yosys and flattened to generic gates as for 1.2, with
the SRAMs and the clock gate cell as boxes. The block job has the setting
of the 1.2 rest link: both clocks, both resets low, ``scan_en`` held at 0,
library clock gates taken as enables, and no check for pulses on clocks
and resets.

The whole block as one job ended without an answer three times (exit 2),
after 468 s and 462 s of a 600 s budget and after 1,018 s of 1,500 s.
Each time the checker found no relation between the registers and named
the new ``status_sticky[5]`` of the 1.3 copy as a register without a
partner. The bit never sets once the mark is tied low,
but the search over the whole block did not show it. The proof is
therefore made in three links, as for 1.2:

- rest: the switched-off copy with the 1.2 ``cdc.sv`` and ``reg_port.sv``
  put back, against ``rtl/``. The 1.2 cdc is given the new output, tied to
  0, and the 1.2 register port the new input, unread. This covers the new
  wire in ``seedeater.sv`` and shows that every other file is unchanged.
- cdc: the copy's cdc against the padded 1.2 cdc, on both clocks from both
  resets.
- register port: the copy's register port against the padded 1.2 one, from
  four clock edges with ``rst_n`` low, with ``status_core_reset`` held at
  0. The switched-off cdc drives that input with a constant 0, and the cdc
  link shows that it equals the padded 1.2 cdc, whose output is 0.

==============  ==============================  ==========  ====  =====
Link            Compare points, registers       Verdict     Exit  Time
==============  ==============================  ==========  ====  =====
whole block     0 of 0; 16,317 / 16,318         no answer   2     468 s
rest            36,562 of 36,562; 16,317 each   equivalent  0     10 s
cdc             1,028 of 1,028; 358 each        equivalent  0     0 s
register port   744 of 744; 229 / 230           equivalent  0     0 s
==============  ==============================  ==========  ====  =====

Each pass comes with a certificate that the checker replayed. The
copy's register port has ``status_sticky[5]`` as its one extra register,
which the link proved to stay at 0. In the copy's cdc nothing reads the
mark once its output is tied, so Yosys removes ``reset_mark`` and
``status_bus[117]`` and the two netlists hold the same registers. The
target took 103 to 108 s with the netlists (four threads, budget 600 s a
job). ``make equiv-eco-block`` runs the whole-block job alone and fails
on its missing answer.

``make equiv-eco-broken`` makes a copy of the switched-off RTL with two
faults and puts each unit through its link. The cdc keeps the 1.3 rule for
``status_dirty``, so the first snapshot after a core reset is taken one
cycle late. The register port keeps the 1.3 ID. Both must end with a
difference at a named output::

    cdc            Verdict: NOT-EQUIVALENT (exit 1)
                   Found difference for PO: status_events[1] (index 0)
    register port  Verdict: NOT-EQUIVALENT (exit 1)
                   Found difference for PO: reg_rdata[0] (index 0)

The cdc link lists 144 differing points (``status_events``,
``status_factor_cycles`` and the other snapshot fields). Each job took
1 s or less, the target 91 to 94 s. Both targets ran twice with the same
results, once in the working tree and once in a clean clone with only
these files added.

What the 1.3 proof does not cover:

- The new behaviour itself. The links show only that the 1.3 RTL equals
  the 1.2 RTL once the four lines of the switch-off patch undo it. The
  behaviour of the mark is left to the testbench, which was not run here.
- Scan. ``scan_en`` is held at 0 in the rest link, so the proof covers the
  functional mode only. ``test_mode`` is left free. Neither unit has a scan
  pin.
- Reset length. In the two-clock jobs (rest, cdc) the checker applies both
  resets at once and counts no clock edge under them, so the registers
  without a reset (``status_bus`` and the configuration bus) start from any
  value in both designs. Only the register port link counts its four
  edges.
- The register port link assumes ``status_core_reset`` at 0, which holds
  in the switched-off copy alone.
- An x of the 1.2 RTL may take any value, and the copy's x bits are tied
  low, as in the earlier links.
- The 1.3 netlist and layout. These links compare RTL with RTL. The proof
  of the ECO layout against the 1.3 RTL is a separate chain.
