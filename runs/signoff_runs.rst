Routed layouts and full sign-off runs
=====================================

The flow now runs from synthesis to a merged GDS in 3.5 to 8 minutes on
eight threads. After placement the tree builder builds both clock trees
with a 0.2 ns skew bound, the SRAM clock lead is hung on the register tree,
the SDC is read again on the built tree and setup and hold are repaired at
both corners. Routing repairs once more and fixes antennas, fillers go in
before detailed routing, and the ECO stage mends what is left on the routed
database.

R0, the first routed layout
---------------------------

The first version of the SRAM lead drove each SRAM clock pin from an upper
tree node over one long wire. Its slow edge raised the SRAM's hold time on
an address pin to 1.85 ns at the slow corner, and hold repair needed 1,826
buffers, against 1,225 with no lead at all. With a buffer every 400 um and
the last one at the pin, repair needed 231. A check of the sign-off
command's timing, electrical, clock and constraint groups on this layout
passed all but hold at the fast corner::

    fail hold/func/fast_1p32V_m40C: -0.013446 ns (at least 0), scan_in[2] to
      u_core.u_slice.sb_near_im3[62]$_DFF_P_/SCD; 2 of 33392 endpoints miss
    figures: period_ns=9.259 setup_slack_ns=0.46824 hold_slack_ns=-0.013446

The stage balance of a routed trial on the same RTL put ``ep06_`` at
+2.42 ns of slack, outside the window of 0 to 2.245 ns, so the product's
final addition moved from ``ep05_`` into ``ep06_``. That and the assertion
fix were the last RTL changes; the RTL was frozen at bef10c7.

S1, the first full run
----------------------

S1 ran every check on the layout of the frozen RTL with the first ECO stage
(commit da936e1, ``[decks] extra_rules`` at its default). It found two
faults of the flow:

- The netlist written from the layout named each SRAM lead buffer and its
  output net alike, which the command's netlist reader refused, so rtl,
  structure, equiv, crossings, gatesim, power and IR could not run.
- 95 nets had partial parasitics: every net at a scan port buffer and the
  lead nets. The parasitics file named ``scan_in[2]_buffer`` as a bus bit
  and lost the pin. The hold miss of R0 was on such a net.

Both were fixed in the flow (the nets and buffers got plain names), and the
RTL check's 106 re-encoded walk-queue registers were listed as retimed,
since the equivalence check proves the synthesized netlist equal to the
RTL. S1 passed lock, design, size, bench, coverage, mutants, placement,
antenna, grid, electrical, corners, constrained, exceptions, clocks, sdc,
routing, macros and LVS. Seven of the nine DRC decks ended with no
violation; the kit's extra rules ``extra0`` and ``extra3`` had not ended
after 60 and 30 minutes on one core each when the run was stopped. The next
runs take the main decks alone (``[decks] extra_rules = false``), which the
command prints on every run; the extra rules are left for release.

R1 and S2
---------

R1 is the frozen RTL with both fixes (commit 8eba272). A check of
parasitics and slack on it passed both, with setup +0.365 ns and hold
+0.052 ns, and the balance script put every stage in its window::

    stage  endpoints  worst ns in window  endpoint <- startpoint
    ep01         384     0.758 yes        ...ep01_rdata[33] <- u_factor_bank[0] A_DOUT[33]
    ep02         460     0.404 yes        ...ep02_im_low[27] <- u_lanes.bc_wm[14]
    ep03         524     0.623 yes        ...ep03_acc_re[63] <- u_lanes.bc_shift_z[3]
    ep04         164     1.096 yes        ...ep04_t_im[18] <- bc_pre_acc[0] clone 15
    ep05         167     0.802 yes        ...ep05_re_high[28] <- u_lanes.grant_lane[3]
    ep06          49     0.906 yes        ...ep06_data[25] <- ep05_re_high[1]
    balance: PASS, 0 stages outside the window, without a path or unplanned

S2, the full run on R1 (``signoff run signoff/seedeater.toml -D flow=build/flow3
--record``, the folder of the R1 build) ended with 28 checks passed and one
failed::

    SIGNOFF FAIL seedeater (not signed off): 28 passed; failed: rtl;
      not applicable: frozen, rebuilt, levels, faults, record

==========================  ==================================================================
Check                       S2
==========================  ==================================================================
slack                       39 of 39; setup +0.365 ns (slow), hold +0.052 ns, both modes
SRAM pins                   hold +0.136 ns slow, +0.085 ns fast; setup +3.47 ns (1,024 pins)
clocks                      port registers at most 0.065 ns from the mean (393 on core_clk)
electrical, sdc, etc.       electrical 19, sdc 23, constrained 19, exceptions 3, corners 12
parasitics                  every loaded net annotated at all three corners
routing, antenna            6 of 6, 1 of 1
drc, lvs                    main decks clean (extra rules not run), LVS 12 of 12
grid, ir                    VDD 0.042%, VSS 0.058% drop, fed at all 35 TopMetal1 pin shapes
power                       106.5 mW on the workload at the typical corner (internal 76.8)
bench, gatesim              15 of 15; 22 of 22 on the synthesized and the final netlist
coverage                    lines 99.43% (1,913 of 1,924), branches 98.15% (744 of 758)
mutants                     29 of 30 (one proved equal), 16 of 20 in control
equiv, structure            6 of 6; 7 of 7 with 18 unread register-port inputs listed
rtl                         fail: 250 of 16,167 next states unproved
==========================  ==================================================================

The rtl check pairs registers by name. It could not pair 106 registers of
the sequencer's two-dimensional arrays (``walk_row``, ``walk_step``,
``walk_queue_fill``, ``bq_addr``, ``bq_bank``, ``bq_k`` and the walk-order
step), which the RTL reader flattens into one vector and the netlist names
by element, so 250 next states that depend on them stay unproved. The run
listed them under ``[[retimed]]``, which did not clear the check, and the
entry is taken out again. The function of these registers is covered by
two proofs in a chain: the equivalence checker proves the synthesized netlist equal to the
RTL (2,439 of 2,439 points), and the equiv check of S2 proves the final
netlist equal to the synthesized one. A trial with the arrays declared
packed (the same flow on that RTL, checked for rtl, equiv, structure,
parasitics and slack) passed all but rtl, which then left 5,196 of 15,986
next states unproved, with the clones and registers far from the sequencer
unpaired as well. The change was not kept, and the RTL stays as frozen;
``signoff/pending`` marks the row as a limit of the command.

The figures of S2 are in ``runs/signoff.csv``, written by the run itself
(``--record``), which later runs compare against.

What was not run or not judged:

- The kit's extra DRC rules and the density rules.
- IR drop is fed at every TopMetal1 pin shape; the chip's real feed points
  will give a higher figure (``doc/integration.rst``).
- The bank-conflict and queue assertions are in the RTL alone, so the
  gate-level runs of the bench do not carry them; they were not checked at
  gate level.
- The clone link of the equivalence chain gives no answer (see
  ``signoff/pending``, cloning).

RTL check, third attempt
------------------------

The rtl check's ``points.txt`` of a rerun on R1b (``--only rtl``, 837 s,
250 of 16,167 next states unproved) shows the cause. The check's RTL reader
flattens the sequencer's unpacked arrays with element 0 in the top bits
(``walk_row[0..17]``, ``bq_addr[p][0..19]``), while synthesis names each
flip-flop by element (``walk_row[p][b]``, ``bq_addr[p][i][b]``): 106
registers on each side find no partner, and the one-bit arrays
(``bq_half``, ``bq_term``, ``walk_run``) pair by name with the wrong
element. Synthesis already keeps every register. The two earlier attempts
had named single registers under ``[[retimed]]`` and declared the arrays
packed.

=============  ==================================================  ======================================
run            change                                              rtl check
=============  ==================================================  ======================================
rtl0           none (R1b)                                          open, 250 unproved
rtl1           ``[[retimed]]`` for ``u_core.u_sequencer.*``        pass 7 of 7; 1,050 of 51,364 points
                                                                   on 20,000 random cycles, no difference
rtl_bits       synthesis reading arrays bit by bit (trial)         pass 7 of 7; 148,228 cells, registers
                                                                   renamed across the design
rtl_patch2     each walker and queue entry its own register        pass 7 of 7, 16,151 of 16,151 paired
               in a generate block (RTL patch, trial)
=============  ==================================================  ======================================

The module-wide entry is kept (commit 626bead). The sequencer's points then
rest on the check's random cycles instead of proof, while the equivalence
checker proves the RTL equal to synthesis (2,439 of 2,439 points) and the
equiv check proves synthesis equal to the final netlist. The RTL patch
would let every register pair by name, but it changes the frozen RTL, and
the synthesis setting renames registers that the crossing list and the
scripts use, so neither was applied.

Cloning link
------------

Only ``bc_pre_acc[0..5]`` are cloned (79 clones). Each clone has its
source's D input, no enable and no reset. The link from the netlist with
the clones merged back to the layout netlist ended without an answer
(exit 2) in every setting tried: reset mode with clone hints (559 s),
registers without reset coupled (876 s), settled mode with and without
hints (about 420 s), settled mode with name pairs for six tied-low
registers, settled mode searching only moved registers (refused), replace
mode with and without the reset (109 and 648 s), and reset mode with a
start relation for every clone and its source (683 s). With the hints the
step holds for every goal (67,187 of 67,187); what is never shown is that
each clone equals its source after reset, since the reset leaves 13,725
registers unset. The cloning report therefore relies on the two complete
proofs, the equivalence checker's RTL to synthesis and the sign-off equiv
check from synthesis to the final netlist (16,263 of 16,263 registers'
next states), and fails unless both reports say pass for this DEF.

S3, the full run on R4 from a clean checkout
--------------------------------------------

S3 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
6139ff1 with an empty build folder. The flow rebuilt layout R4 byte for
byte (the routed DEF of R4, of S3, of the CI dry run and of the release
build have the same checksum). The first attempt was stopped by the
machine's out-of-memory killer during the DRC and LVS decks, while a CI
dry run shared the machine; ``make signoff`` was started again in the same
clone, reusing the layout that the first attempt had built, and the
sign-off command ran whole::

    SIGNOFF PASS seedeater: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: setup_slack_ns=0.396239 hold_slack_ns=0.065712 power_mw=108.09 ir_drop_pct=0.0518

==========================  ==================================================================
Check                       S3
==========================  ==================================================================
slack                       39 of 39; setup +0.396 ns (slow), hold +0.066 ns (fast), both modes
clocks                      16 of 16; port registers at most 0.085 ns from the mean
electrical, sdc, etc.       electrical 19, sdc 23, constrained 19, exceptions 3, corners 12
routing, antenna            6 of 6 (0 router violations), 1 of 1
drc, lvs                    main decks 3 of 3 with no violation (extra rules not run), LVS 12 of 12
grid, ir                    7 of 7; VDD 0.052%, VSS 0.046%, fed at 560 and 525 chip feed points
power                       108.1 mW on the workload at the typical corner (clock 26.1, SRAMs 6.5)
bench, gatesim              15 of 15; 22 of 22 on the synthesized and the final netlist
coverage                    lines 99.43%, branches 98.15%
mutants                     29 of 30 (96.7%), 16 of 20 in control (80%)
equiv, rtl                  6 of 6 (16,263 registers); 7 of 7 with the sequencer retimed, 1,049
                            of 51,364 points on random cycles
structure, crossings        7 of 7, 7 of 7
goals                       9 of 9, die 2,673.12 x 2,324.70 um (6,214,202 um2) inside the lock
==========================  ==================================================================

After the command, ``make signoff`` ran the project's scripts. The balance
script passed (ep01 to ep06 at 0.586, 0.396, 0.506, 0.908, 0.483 and
0.999 ns, all inside 0 to 2.245 ns), as did the IR map, the clock report,
the scan shift and the four-state simulation. It then stopped at the
floorplan check, because the signoff target did not build the placed DEF
that the check reads (fixed in d149bf5). The remaining steps were run by
hand in the same clone at 9148dc8, which differs from 6139ff1 only in that
Makefile line and in documents: ``make place``, then the floorplan check
(205,545 items passed, utilization 62.0%), the equivalence links, the
cloning report, the SRAM trace, the views check, the model check and the
placement picture. All passed::

    floorplan check: utilization 62.0% (target 62%, sized by utilization), 205545 passed, 0 failed
    rtl_to_synthesis: exit 0 after 53 s
    synthesis_to_merged: exit 0 after 6 s
    copies 217, of which clones 79
    largest load count per copy 32 (limit 32), over the limit 0
    proof signoff .../signoff/report.json: equiv check pass, 6 items
    cloning report passed
    sram trace: PASS
    views check: PASS, 0 failures
    30 figures, 30 equal to the model, 0 not

The placement picture equals ``runs/placement_units.png`` byte for byte.

The clock report (slow corner, extracted) gives ``core_clk`` 15,937 sinks
at 1.655 to 1.865 ns (0.210 ns spread) and ``ctl_clk`` 293 sinks at 0.756
to 0.770 ns. The SRAM clock lead spans 0.085 ns (factor bank 0, whose chain
starts at the root hub) to 1.003 ns; every SRAM pin still meets hold at
both corners, so the aim of 0.7 ns is not reached at the banks farthest
from the root and is not needed there.

``runs/signoff.csv`` holds S3's figures, written by the run itself.

Release run
-----------

The release run is ``signoff run signoff/seedeater.toml --release`` in a
fresh clone of commit 9148dc8, which adds S3's ``runs/signoff.csv`` to the
code of S3. Its layout was built by ``make layout`` in that clone from an
empty build folder (at 547dcb2, which differs from 9148dc8 only in
documents, the Makefile's signoff line and the figures file) and is the
same file as S3's::

    PASS  rtl          7 of 7 items passed, 3699 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS seedeater: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal S3's (setup +0.39624 ns, hold +0.065712 ns, 108.09 mW),
so the record check passed on all 21 figures.

S4, release 1.1 from a clean checkout
-------------------------------------

S4 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
89fd8d8 with an empty build folder, run through once without a restart
(3,961 s in all). The code differs from release 1.0 in the sequencer's
walker and queue registers (521f088), the assertions' start after the
first reset (b381330, f7306f2), the bench's random-start runs (c862d37,
4583aa3) and the sign-off configuration without the retimed entry
(f732238). The layout is R5: the DEF equals the one built in the working
tree from 521f088 byte for byte. The command ended::

    PASS  rtl          7 of 7 items passed, 2961 s
            note: not a full proof: 1051 of 51146 compare points rest on 20000 random cycles
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS seedeater: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==========================  ==================================================================
Check                       S4
==========================  ==================================================================
slack                       39 of 39; setup +0.536 ns (slow), hold +0.026 ns (fast), both modes
clocks                      16 of 16; port registers at most 0.099 ns from the mean (own report)
electrical, sdc, etc.       electrical 19, sdc 23, constrained 19, exceptions 3, corners 12
routing, antenna            6 of 6 (0 router violations), 1 of 1
drc, lvs                    main decks 3 of 3 with no violation (extra rules not run), LVS 12 of 12
grid, ir                    7 of 7; VDD 0.051%, VSS 0.056%, fed at 560 and 525 chip feed points
power                       106.9 mW on the workload at the typical corner (clock 24.7, SRAMs 6.5)
bench, gatesim              16 of 16; 24 of 24 on the synthesized and the final netlist
coverage                    lines 99.50%, branches 98.74%
mutants                     29 of 30, 16 of 20 in control; survivors 19, 96, 103, 105, 106
equiv, rtl                  6 of 6; 7 of 7 with no retimed entry, 1,051 of 51,146 points on
                            random cycles (products and address sums)
structure, crossings        7 of 7, 7 of 7
goals                       9 of 9, die 2,673.12 x 2,324.70 um (6,214,202 um2) inside the lock
==========================  ==================================================================

The surviving mutants are the five of release 1.0; 95 and 102 are now
numbered 96 and 103, one line lower, after the sequencer change.

Every project script that follows in ``make signoff`` passed on the same
build::

    balance: PASS, 0 stages outside the window, without a path or unplanned
    VDD        0.613   0.0511      3.0      630.2,   1867.3  pass
    VSS        0.676   0.0563      3.0     2395.7,    139.9  pass
    scan shift: PASS, 8 chains
    four-state: PASS
    floorplan check: utilization 62.0% (target 62%, sized by utilization), 205162 passed, 0 failed
    copies 217, of which clones 79
    largest load count per copy 32 (limit 32), over the limit 0
    cloning report passed
    sram trace: 113191 cycles of 10 instances compared
    sram trace: PASS
    slow: 384 arcs, worst scan_out[3] clock to output max at core_clk, +5.3 ps against 45.5 allowed
    fast: 384 arcs, worst scan_out[3] clock to output max at core_clk, +2.0 ps against 16.5 allowed
    views check: PASS, 0 failures
    30 figures, 30 equal to the model, 0 not

The equivalence links proved RTL to synthesis (58 s) and synthesis to the
merged netlist (4 s), and the two links of the 1.0 to 1.1 proof passed
(11 s and 18 s) while its broken copy ended with a difference (8 s), each
with the checker's exit code as the verdict.

The balance script put ep01 to ep06 at 0.866, 0.683, 0.737, 0.893, 0.852
and 1.188 ns, all inside 0 to 2.245 ns. The clock report (slow corner,
extracted) gives ``core_clk`` 15,937 sinks at 1.724 to 1.974 ns and
``ctl_clk`` 293 sinks at 0.422 to 0.427 ns; the SRAM clock lead spans 0.308
to 0.912 ns. The worst paths are in ``worst_paths.rst``; the pictures
``placement_units.png``, ``layout_routed.png`` and the IR maps come from
this build.

``runs/signoff.csv`` holds S4's figures, written by the run itself.

Release run of 1.1
------------------

The release run is ``signoff run signoff/seedeater.toml --release`` in a
clone of commit 43fd97a, which adds S4's ``runs/signoff.csv`` and records to
the code of S4. Its layout was built by ``make layout`` in that clone from
an empty build folder at 89fd8d8 (the clone was then brought to 43fd97a,
which changes only documents and run records) and is the same file as
S4's (DEF md5 78207b10)::

    PASS  rtl          7 of 7 items passed, 2237 s
            note: not a full proof: 1051 of 51146 compare points rest on 20000 random cycles
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS seedeater: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal S4's (setup +0.53637 ns, hold +0.025645 ns, 106.94 mW),
so the record check passed on all 21 figures. It took 2,283 s.

S5a, release 1.2, stopped at the cloning report
-----------------------------------------------

S5a was ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
6e999d9 with an empty build folder: the entry clock gates of the
reciprocal unit (ae537bc), the frozen die as an input of the floorplan, the
tree built from buffers alone and the release proof against 1.1. Its layout
is R6, the same DEF as the working-tree build. The sign-off command ended
SIGNOFF PASS at ``seedeater`` with 29 checks after about 50 minutes, and
the project's scripts that follow passed up to the cloning report: balance
(0 stages outside the window), the IR map (VDD 0.068%, VSS 0.049%), the
clock report, scan shift (8 chains), four-state, the floorplan check
(58.67% of the frozen core, 191,455 items), RTL to synthesis (67 s),
synthesis to the merged netlist (5 s), the two links of the 1.1 to 1.2
proof (12 s and 28 s) and its broken copy (a difference, 9 s). The cloning
report then failed::

    copies 216, of which clones 78
    largest load count per copy 33 (limit 32), over the limit 2
    FAIL: u_core.u_lanes.bc_pre_acc[0]$_DFF_P__clone7 drives 33 load pins, over the limit of 32
    FAIL: u_core.u_lanes.bc_pre_acc[2]$_DFF_P__clone8 drives 33 load pins, over the limit of 32

The SRAM trace, the views check, the model check, the placement picture and
the path report did not run. Both copies had 32 load pins after the split.
The setup repair at placement rebuilt 1,805 cones of logic, and one of
them (``remap46267``, a two-input NOR) reads both copies. The repair knows
nothing of the split, so any later rebuild can do the same. Commit 446a05f
holds each copy to 32 load pins again after the placement repair and in the
ECO stage: the extra loads farthest from the copy move to the copy of the
same bit with room, on the net of its tree with the right polarity and the
fewest sinks, and the ECO stage routes those nets again. On the rebuilt
layout (R7) two pins moved at placement and none in the ECO stage, and no
copy is above 32. S5 is the run on R7.

S5, release 1.2, stopped at the views check
-------------------------------------------

S5 was ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
d5c70c0 (the load limit) with an empty build folder, on layout R7. The
sign-off command ended SIGNOFF PASS with 29 checks, and the project's
scripts passed up to the views check, the cloning report included
(216 copies, largest 32 loads). The views check then failed on one arc at
each corner::

    slow: sym_ready        core_clk  hold min                  1664.9     1719.0    +54.0   16.6  MISS
    fast: sym_ready        core_clk  hold min                   654.5      680.8    +26.3    6.5  MISS

The model and the layout agree on the path, from ``sym_ready`` through
four cells to ``u_slice.u_fifo.read_ptr[0]``. They differ at the last cell,
an ``a221oi_1`` timed from B1: the model writer gives 0.137 ns (output
rising) and the sign-off timer, which also times the layout side of the
check, 0.195 ns at the same input slew and load. The model therefore asks
for more hold at ``sym_ready`` than the layout needs, which is on the safe
side for the chip. A model written by the sign-off timer itself missed 740
arcs, so the model writer stays. Commit 2e2a49d lets the check take written
waivers, each for one arc, one side and a bound, and fail on any waiver that
matches no arc; the two arcs are waived with the reason above
(``flow/view_waivers.tsv``). The model check, the placement picture and
the path report did not run in S5.

S6, release 1.2 from a clean checkout
-------------------------------------

S6 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
2e2a49d with an empty build folder, run through once without a restart
(17:18 to 18:21, about 63 minutes, beside a CI dry run of the same commit).
The layout is R7, the same DEF as S5's (md5 7cbdfedb). The command ended::

    PASS  rtl          7 of 7 items passed, 2872 s
            note: not a full proof: 1051 of 51143 compare points rest on 20000 random cycles
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS seedeater: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==========================  ==================================================================
Check                       S6
==========================  ==================================================================
slack                       39 of 39; setup +0.472 ns (slow), hold +0.028 ns (fast), both modes
clocks                      16 of 16; port registers at most 0.086 ns from the mean
electrical, sdc, etc.       electrical 19, sdc 23, constrained 19, exceptions 3, corners 12
routing, antenna            6 of 6 (0 router violations), 1 of 1
drc, lvs                    main decks 3 of 3 with no violation (extra rules not run), LVS 12 of 12
grid, ir                    7 of 7; VDD 0.074%, VSS 0.060%, fed at 560 and 525 chip feed points
power                       83.7 mW on the workload at the typical corner (clock 16.3, SRAMs 6.5)
bench, gatesim              16 of 16; 24 of 24 on the synthesized and the final netlist
coverage                    lines 99.50%, branches 98.72%
mutants                     29 of 30, 16 of 20 in control; survivors 19, 96, 103, 105, 106
equiv, rtl                  6 of 6; 7 of 7 with no retimed entry, 1,051 of 51,143 points on
                            random cycles (products and address sums)
structure, crossings        7 of 7, 7 of 7
goals                       9 of 9, die 2,673.12 x 2,324.70 um (6,214,202 um2) inside the lock
==========================  ==================================================================

Every project script that follows in ``make signoff`` passed on the same
build::

    balance: PASS, 0 stages outside the window, without a path or unplanned
    VDD        0.882   0.0735      3.0     1389.1,   1338.1  pass
    VSS        0.715   0.0596      3.0     1567.7,   1886.2  pass
    scan shift: PASS, 8 chains
    four-state: PASS
    floorplan check: utilization 58.67% (ceiling 62%, outline frozen), 191455 passed, 0 failed
    copies 216, of which clones 78
    largest load count per copy 32 (limit 32), over the limit 0
    cloning report passed
    sram trace: PASS
    views check: PASS, 0 failures, 2 arcs outside the limit under a waiver
    30 figures, 30 equal to the model, 0 not

The equivalence links proved RTL to synthesis (68 s) and synthesis to the
merged netlist (4 s), the two links of the 1.1 to 1.2 proof passed (9 s and
25 s), and its broken copy ended with a difference (9 s). The balance
script put ep01 to ep06 at 0.660, 0.472, 0.647, 0.843, 0.727 and
0.978 ns, all inside 0 to 2.245 ns. The clock report and the comparison
with S4 are in ``clock_gating.rst``, the worst paths in
``worst_paths.rst``; the pictures ``placement_units.png``,
``layout_routed.png`` and the IR maps come from this build.
``runs/signoff.csv`` holds S6's figures, written by the run itself
(commit 964eacf).

Release run of 1.2
------------------

The release run is ``signoff run signoff/seedeater.toml --release`` in a
clone of commit 964eacf, which adds S6's ``runs/signoff.csv`` to the code
of S6. Its layout was built by ``make layout`` in that clone from an empty
build folder and is the same file as S6's (DEF md5 7cbdfedb)::

    PASS  rtl          7 of 7 items passed, 2716 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS seedeater: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal S6's, so the record check passed on all 21 figures. It
took about 50 minutes with the layout.

S7a, release 1.3 stopped by a full disk
---------------------------------------

S7a was ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
17b7cb0 with an empty build folder. The 1.2 stages rebuilt R7 with the same
DEF as S6 (7cbdfedb), and the ECO stage gave the same result as in the
working tree. A CI dry run on the same machine then filled the disk while
S7a's sign-off run was under way, and three checks lost their files::

    FAIL  gatesim      21 of 24 items passed, 1515 s
            fail final/test=workload: fails from seed2: the bench printed no verdict
    ERROR mutants      0 of 1 items passed, 1769 s
            error run: signoff itself failed (OSError(28, 'No space left on device'))
    ERROR routing      5 of 6 items passed, 1808 s
            error run: signoff itself failed (OSError(28, 'No space left on device'))

The logs of the three gate-level runs that printed no verdict are empty.
Every other check that had ended by then passed, frozen and equiv among
them. The run was stopped, old build folders of earlier releases were
removed, and S7 ran the same commit again from the start.

S7, release 1.3 from a clean checkout
-------------------------------------

S7 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
17b7cb0 with an empty build folder, run through once without a restart
(about 73 minutes with the layout). The 1.2 stages rebuilt R7 with S6's
DEF (7cbdfedb), and the ECO stage made R7e from it: 93 cells in, 19 out,
no R7 cell moved (``eco_1_3.rst``). The command, with
``signoff/seedeater_eco.toml``, ended::

    PASS  frozen       4 of 4 items passed, 1066 s
            note: placement: frozen.except allows 19 changes
    PASS  gatesim      24 of 24 items passed, 1815 s
    PASS  equiv        6 of 6 items passed, 2207 s
    PASS  mutants      2 of 2 items passed, 2711 s
    PASS  rtl          7 of 7 items passed, 3151 s
            note: not a full proof: 1054 of 51152 compare points rest on 20000 random cycles
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS seedeater_eco: 30 passed; not applicable: rebuilt, levels, faults, record

==========================  ==================================================================
Check                       S7
==========================  ==================================================================
slack                       39 of 39; setup +0.472 ns (slow), hold +0.028 ns (fast), both modes
frozen                      4 of 4; 93 cells added, 19 removed (listed), 0 resized, 0 moved,
                            240 nets rerouted
power, ir                   83.69 mW (clock 16.30); VDD 0.0735%, VSS 0.0596%
bench, gatesim              16 of 16 on the 1.3 RTL and bench; 24 of 24 on the two netlists
coverage, mutants           3 of 3; 29 of 30 and 16 of 20, survivors 19, 96, 103, 105, 106
equiv, rtl                  6 of 6 against the 1.2 synthesis with the ECO's cones; 7 of 7
routing, drc, lvs           6 of 6, main decks 3 of 3, LVS 12 of 12
==========================  ==================================================================

Every project script passed on the same build::

    balance: PASS, 0 stages outside the window, without a path or unplanned
    VDD        0.882   0.0735      3.0     1389.1,   1338.1  pass
    VSS        0.715   0.0596      3.0     1567.7,   1886.2  pass
    scan shift: PASS, 8 chains
    four-state: PASS
    floorplan check: utilization 58.67% (ceiling 62%, outline frozen), 6270651 passed, 0 failed
    rtl_to_synthesis: equivalence checker exit 0 after 57 s
    synthesis_to_merged: equivalence checker exit 0 after 4 s
    eco_rest: equivalence checker exit 0 after 10 s
    eco_cdc: equivalence checker exit 0 after 0 s
    eco_reg_port: equivalence checker exit 0 after 1 s
    cloning report passed
    sram trace: PASS
    views check: PASS, 0 failures, 2 arcs outside the limit under a waiver
    30 figures, 30 equal to the model, 0 not

The 1.1 to 1.2 proof passed again (10 s and 27 s) with its broken copy
ending in a difference, and the 1.3 against 1.2 proof's broken copy ended
with a difference in both unit links. The stage balance is S6's to the
picosecond. The floorplan check now reads the routed ECO layout, so it
counts every wire point in its total. ``runs/signoff.csv`` holds S7's
figures under ``seedeater_eco``, written by the run itself, beside S6's
under ``seedeater``. The pictures ``placement_units.png``,
``layout_routed.png`` and ``ir_vdd.png`` come from this build.

Release run of 1.3
------------------

The release run is ``make eco`` and then ``signoff run
signoff/seedeater_eco.toml --release`` in a clone of commit f038651, which
adds S7's ``runs/signoff.csv`` to the code of S7. ``make eco`` rebuilt R7
and the ECO layout from an empty build folder, with S6's R7 DEF and S7's
ECO result::

    PASS  frozen       4 of 4 items passed, 972 s
    PASS  equiv        6 of 6 items passed, 1998 s
    PASS  rtl          7 of 7 items passed, 3219 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS seedeater_eco: 31 passed; not applicable: rebuilt, levels, faults

Its figures equal S7's, so the record check passed on all 21 figures. It
took about 60 minutes with the layout.

S7b: release 1.3 after the fold
-------------------------------

Release 1.4 folds the 1.3 patches into ``rtl/`` and ``tb/`` and makes the
1.2 sources from ``eco/release_1_2.patch``. S7b rebuilt release 1.3 from a
clean checkout of 3f3739f with an empty build folder (``make rebuild-1.3
RELEASE=1.3``), which checks both routed DEFs against the signed-off
ones::

    cd build/flow && md5sum -c eco/layouts.md5
    6_final.def: OK
    eco/6_final.def: OK

and then ran ``signoff run signoff/seedeater_eco.toml`` on that build,
whose modes now read the period-driven constraints with
``CORE_PERIOD_NS = 9.259``::

    PASS  frozen       4 of 4 items passed, 932 s
    PASS  slack        39 of 39 items passed, 1523 s
    PASS  rtl          7 of 7 items passed, 4722 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS seedeater_eco: 31 passed; not applicable: rebuilt, levels, faults

Its figures equal S7's (setup +0.472 ns, hold +0.028 ns, 83.69 mW, VDD
0.0735%), so release 1.3 stays signed off. A first attempt ran beside two
other sign-off runs and was stopped with them when the machine ran out of
memory (``runs/speed_grade.rst``); this one ran with four jobs.

S8a to S8: the 115.2 MHz grade
------------------------------

The grade's full runs are ``make signoff SIGNOFF_ARGS=--record`` from a
clean checkout with an empty build folder, judged by
``signoff/seedeater_grade.toml`` (``runs/speed_grade.rst``).

- S8a (7d201db) ran beside the sign-off runs of R8a and of S7b's first
  attempt; the kernel stopped all three sign-off processes when the
  machine ran out of memory, while their drawing checks ran.
- S8b (b5e791d) rebuilt R8b and its views. Its abstract failed the drop-in
  comparison with release 1.3's on 210 pins, which the pin placer had put
  in other slots of their regions, and we stopped it there.
- S8 (30ba46c), with 1.3's pins fixed, ended SIGNOFF PASS with 29 checks
  and nothing pending, and its scripts passed up to the views check,
  which failed on release 1.3's ``sym_ready`` waiver: R8's model and
  layout agree on that arc, so the waiver no longer matched. The
  remaining scripts, run on S8's build with the waiver left out, passed
  (views check 384 of 384 arcs, model check, picture, path report).
- S8c (ebf5a31) is the full run again with the views check fixed. It
  rebuilt R8 with the same DEF (md5 f4b579bd, as R8d, S8 and the CI dry
  run) and ended::

      PASS  slack        39 of 39 items passed, 755 s
      PASS  goals        10 of 10 items passed, 0 s
      N/A   record       19 figures were written to runs/signoff.csv, not compared
      SIGNOFF PASS seedeater_grade: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

  Every project script passed on the same build, release 1.3's views and
  the drop-in comparison last, in about 77 minutes in all::

      balance: PASS, 0 stages outside the window, without a path or unplanned
      VDD        0.549   0.0457      3.0     1389.7,   1383.8  pass
      VSS        0.782   0.0652      3.0     2662.1,   1485.5  pass
      scan shift: PASS, 8 chains
      four-state: PASS
      floorplan check: utilization 58.91% (ceiling 62%, outline frozen), 6395829 passed, 0 failed
      rtl_to_synthesis: equivalence checker exit 0 after 49 s
      synthesis_to_merged: equivalence checker exit 0 after 4 s
      eco_rest: equivalence checker exit 0 after 10 s
      cloning report passed
      sram trace: PASS
      views check: PASS, 0 failures, 0 arcs outside the limit under a waiver
      30 figures, 30 equal to the model, 0 not
      compare_lef: PASS, 0 differences in SIZE, ORIGIN, pins and OBS

  Its figures equal S8's. ``runs/signoff.csv`` holds them under
  ``seedeater_grade`` (commit 9e3d1cb); the pictures
  ``placement_units_r8.png``, ``layout_routed_r8.png`` and the IR maps
  ``ir_vdd_r8.png`` and ``ir_vss_r8.png`` come from this build.

A CI dry run of ebf5a31 (``.ci/run`` with an empty HOME, release 1.3's
rebuild, constraints check and views beside the grade's steps) passed in
47 minutes::

    release 1.3 steps exit 0, grade steps exit 0
    real	47m0.060s

Release run of 1.4
------------------

The release run is ``make layout`` and then ``signoff run
signoff/seedeater_grade.toml --release`` in a clone of commit 9e3d1cb,
which adds S8c's ``runs/signoff.csv`` to the code of S8c. ``make layout``
rebuilt R8 from an empty build folder with S8c's DEF (md5 f4b579bd)::

    PASS  slack        39 of 39 items passed
    PASS  rtl          7 of 7 items passed, 2519 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS seedeater_grade: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal S8c's, so the record check passed on all 21 figures. It
took about 45 minutes with the layout.

Release 1.5: R9 and R9m
-----------------------

Release 1.5 changed the sources of record, so the older releases were
built again from a clean checkout of 417d900, the commit that moved
``rtl/`` and ``tb/`` to 1.5 and made the 1.4 and 1.2 copies. R8 and R7,
R7e rebuilt with the DEFs of the signed-off layouts::

    f4b579bd14fee9fd1911d9fab590f115  build/grade/6_final.def
    7cbdfedbf02539d64aad69d220e0b7fd  build/flow/6_final.def
    f0b9c53c9674ee87738912da23a0ee47  build/flow/eco/6_final.def

and ``signoff run signoff/seedeater_grade.toml`` on that build ended
SIGNOFF PASS with 30 checks, record 21 of 21, every figure equal to S8c's
(setup +0.483 ns, hold +0.078 ns, 89.40 mW), with the bench, coverage
and mutants run on the 1.4 copy in ``build/rel14/src``.
``signoff run signoff/seedeater_eco.toml`` on the same build was stopped
twice by the machine running out of memory, beside other sign-off runs.
The second attempt passed 20 checks (lock, design, size, structure,
bench, crossings, placement, coverage, antenna, grid, parasitics,
electrical, slack, corners, frozen, exceptions, constrained, clocks, sdc,
power) before it was stopped; ir, equiv, gatesim, mutants, drc, lvs, rtl,
goals, faults and record did not run after the change.

S9 is ``signoff run signoff/seedeater_spare.toml --record`` on R9 (routed
DEF md5 e16dccd0), whose design file gives the bench and RTL R9's
identity, 0x5EED0101. Its first two attempts were stopped by the machine
running out of memory, with three sign-off runs and the extra DRC at
once; the third ran beside S9m alone.
Its third attempt ended::

    PASS  slack        39 of 39 items passed
    PASS  rtl          7 of 7 items passed
    SIGNOFF PASS seedeater_spare: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup +0.187 ns (func) and +2.461 ns (shift), hold +0.076 ns,
89.69 mW and IR drops of 0.044% and 0.055%, the same figures as S9m's.
``runs/signoff.csv`` holds them under ``seedeater_spare`` (a91cb90).

S9m is one ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout
of cfb5310 with an empty build folder, from 16:19 to 18:15 without a
restart. It built R9 and R9m (DEF md5 e16dccd0 and 6b896245, the same as
the development build), their views, and R7 and R7e for the drop-in
reference, and then ran every project script::

    PASS  frozen       12 of 12 items passed (base_layers, pins, outline, clock_tree and eight held layers, 0 changes each)
    PASS  faults       1 of 1 items passed, 150 s
    PASS  rtl          7 of 7 items passed, 3597 s
    SIGNOFF PASS seedeater_metal: 31 passed; not applicable: rebuilt, levels, record

and then every project script, among them::

    balance: PASS, 0 stages outside the window, without a path or unplanned
    scan shift: PASS, 8 chains
    four-state: PASS
    floorplan check: utilization 58.94% (ceiling 62%, outline frozen), 6419823 passed, 0 failed
    rtl_to_synthesis: equivalence checker exit 0 after 72 s
    identity_wrapper: equivalence checker exit 0 after 0 s
    identity_joined: equivalence checker exit 0 after 3 s
    release_rest: equivalence checker exit 0 after 23 s
    eco_rest: equivalence checker exit 0 after 24 s
    cloning report passed
    sram trace: PASS
    views check: PASS, 0 failures, 0 arcs outside the limit under a waiver
    30 figures, 30 equal to the model, 0 not
    compare_lef: PASS, 0 differences in SIZE, ORIGIN, pins and OBS
    spare check (final): 32 ID pairs, 2972 spare cells (34038.1 um2) in 80 clusters, ...; 11953 passed, 0 failed
    id_base: equivalence checker exit 0 after 15 s
    id_value: equivalence checker exit 0 after 14 s
    id_broken: equivalence checker exit 1 after 25 s (a difference was expected)
    four-state: ID reads 5eed1102, not 5eed0101 (the run that expects R9's identity, which must fail)

It took 1 h 56 min, beside the extra DRC run and S9. ``runs/signoff.csv``
holds its figures under ``seedeater_metal`` (b5ca540); the pictures
``placement_units_r9m.png``, ``ir_vdd_r9m.png`` and ``ir_vss_r9m.png`` come
from this build.

Release run of 1.5
------------------

The release run is ``signoff run signoff/seedeater_metal.toml --release``
on S9m's build, with the clone checked out at b5ca540, which adds S9m's
``runs/signoff.csv`` to the code of S9m (cfb5310); R9 and R9m are the
layouts of S9m (DEF md5 e16dccd0 and 6b896245)::

    PASS  frozen       12 of 12 items passed
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS seedeater_metal: 32 passed; not applicable: rebuilt, levels

A first attempt beside the 1.3 run and a CI dry run stopped when the
machine stalled; the second ran beside the 1.3 run alone and took 48
minutes.


Release 1.6: S10
----------------

S10 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of 26e0cd7
with an empty build folder: the whole of release 1.6, from synthesis of the
1.6 RTL through layout R10 (DEF md5 6821d30d) and its views to the sign-off
command and every project script, in 70 minutes::

    PASS  faults       2 of 2 items passed, 152 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS seedeater_spare: 30 passed; not applicable: frozen, rebuilt, levels, record
    balance: PASS, 0 stages outside the window, without a path, short of endpoints or unplanned
    cloning report passed
    hand-off constraints check: PASS, 0 failures
    spare check (final): 32 ID pairs, 2937 spare cells (33633.5 um2) in 79 clusters, farthest cell 270.7 um from a cluster; 11818 passed, 0 failed

Its figures stand in ``runs/signoff.csv`` under ``seedeater_spare``
(a922dc5), where they replace those of S9 on R9. The pictures
``placement_units_r10.png``, ``ir_vdd_r10.png`` and ``ir_vss_r10.png`` come
from this build; ``release_1_6.rst`` has the comparison with S9m.

Release run of 1.6
------------------

The release run is ``signoff run signoff/seedeater_spare.toml --release`` on
S10's build, with the clone checked out at 08bcc32, which adds S10's
``runs/signoff.csv``, the run records, a bench comment and a script test's
expected identity to the code of S10 (26e0cd7); R10 is S10's layout (DEF
md5 6821d30d)::

    PASS  faults       2 of 2 items passed, 125 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS seedeater_spare: 31 passed; not applicable: frozen, rebuilt, levels

A first attempt at a922dc5 was stopped when a landing-test dry run showed
two script tests still expecting R9's identity; they were fixed in 08bcc32
and the run started again there. It took 51 minutes, beside the second
dry run and, for its last 17 minutes, the extra DRC run.
