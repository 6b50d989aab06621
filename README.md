# Seedeater-JD

Seedeater-JD is the decision-feedback joint detector of a TD-SCDMA/HSDPA
handset modem, built as one flat hard macro (`seedeater`) in IHP SG13G2 at
108 MHz. For each timeslot it takes two 16-by-16 Gram blocks and the
matched-filter outputs of both data fields, factors the 352-row banded
Hermitian matrix as L D L^H, whitens both fields by forward substitution and
slices every QPSK or 16QAM symbol in a back substitution that feeds each
decision into the rows still to come. It holds ten SRAM macros and, at four
lanes, 133,757 synthesized cells.

<img src="runs/placement_units.png" width="480" alt="placed cells by unit">

The placement above colours each cell by unit (lanes red, reciprocal unit
orange, slice unit blue, sequencer purple, Gram expander green, input and
bank logic pink, register port cyan, SRAMs dark grey). The routed picture
is `runs/layout_routed.png`.

The design is **signed off** as release 1.3. Release 1.3 adds `STATUS[5]`
(`core_reset`), so that an event cleared by a core reset is never lost
without a trace, and raises `ID` to 0x5EED0101 (interface specification,
Events across a core reset). The change went into release 1.2's routed
layout R7 as a functional ECO that moved no cell: 93 cells in, 19 out, 240
nets rerouted. The full sign-off run S7, one `make signoff` from a clean
checkout with an empty build folder, ended SIGNOFF PASS at `seedeater_eco`
with 30 checks passed and nothing pending, the frozen check against R7
among them. The figures below come from S7 on layout R7e (commit 17b7cb0,
`runs/eco_1_3.rst`, `runs/signoff_runs.rst`, `runs/signoff.csv`).

The 1.2 sources in `rtl/` and `tb/` and every script that the 1.2 stages
read stay as they are, so make rebuilds R7 from a clean checkout with the
same DEF as S6 (checksum 7cbdfedb). The 1.3 RTL and bench are the patches
in `eco/`, which `make eco-src` applies to a copy in `build/eco/src`. `make
eco` synthesizes that copy and runs the ECO stage (`flow/functional_eco.tcl`)
on R7's database; the checks, simulations, proofs and views read the ECO
layout, and `signoff/seedeater_eco.toml` is its sign-off configuration,
with the same locked limits and a `[frozen]` table that holds it to R7.

## Targets and results

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock, both corners, both modes | 9.259 ns (108 MHz) | setup +0.472 ns, TNS 0 | S7 | met |
| hold, slow and fast corner | >= 0 | +0.028 ns, SRAM pins included | S7 | met |
| control clock | 26.042 ns, asynchronous | crossings bounded by set_max_delay 9.259 ns, 7 of 7 crossing items | S7 | met |
| port registers near the mean arrival | 500 ps with macros | 79 ps worst (own clock report), 86 ps (sign-off) | S7 | met |
| clock insertion delay (own report) | | core_clk 2.157 to 2.345 ns slow, 0.937 to 1.019 ns fast, 166 gates and 2,809 buffers; ctl_clk 0.425 to 0.432 ns slow; SRAM lead 0.58 to 0.98 ns | S7 | measured |
| stage balance (own script) | every ep stage at 0 to 2.245 ns slack | 0.472 to 0.978 ns, all six inside | S7 | met |
| broadcast cloning (own report) | no copy above 32 loads; equivalence | 216 copies (78 clones), largest 32 loads; both proofs pass | S7 | met |
| timeslot at 8 lanes (locked goal) | <= 36,000 cycles | 30,612.5 (56,075 at 4 lanes, normalized) | S7 | met |
| lane count | 4 to 12 | 4 | S7 | met |
| die outline (locked goals) | 2,673.0 to 2,673.2 by 2,324.6 to 2,324.8 um | 2,673.12 x 2,324.70 um, 6,214,202 um2, frozen and given to the floorplan | S7 | met |
| utilization of the frozen core | <= 62% | 58.67% (floorplan check) | S7 | met |
| cells | about 100,000 (estimate) | 133,819 (the 1.2 synthesis with the ECO's cones; 133,279 in a fresh synthesis of the 1.3 RTL) | S7 | 34% over the estimate |
| static IR drop, fed at the chip's TopMetal2 crossings | <= 3% per rail | VDD 0.074%, VSS 0.060% (0.88 and 0.72 mV) | S7 | met |
| power | | 83.7 mW on the workload (typical corner), clock network 16.3 mW | S7 | measured |
| routing, antennas, DRC, LVS | clean | 0 router violations; routing, antenna, main DRC decks, LVS pass | S7 | met |
| equivalence | final netlist equal to the RTL | rtl check passes with no retimed entry (1,054 of 51,152 points on random cycles); equiv check 6 of 6 against the 1.2 synthesis with the ECO's cones; 1.3 RTL proved equal to its own synthesis; 1.3 RTL with its change switched off proved equal to 1.2 | S7 | met |
| SRAM pin trace (own check) | gate-level stand-in for the bank and queue assertions | 113,191 cycles of all ten SRAMs' inputs equal to the RTL's | S7 | met |
| bench, gate-level runs | pass | 16 of 16 on RTL, four of them from a random start; 24 of 24 on the two netlists | S7 | met |
| coverage | 90% lines and branches | 99.50% lines, 98.72% branches | S7 | met |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 16 of 20; 5 survivors listed | S7 | met, survivors listed |
| scan | 8 chains, one clock each | 7 x 2,276 to 2,279 flops on core_clk, 294 on ctl_clk; shift simulation passes | S7 | met |
| four-state after reset | no control output unknown | passes on the routed netlist and the RTL | S7 | met |
| functional ECO on R7 (frozen check) | placement, pins and outline of R7 kept | 0 cells moved or resized; 93 in, 19 out (listed); 137 fillers under new cells; 240 nets rerouted | S7 | met |
| status across a core reset (bench) | every event reaches STATUS or STATUS[5] is set | directed `status_reset` (seven cases) passes on 1.3 and fails on the 1.2 RTL; STATUS checked after every reset and timeslot | S7 | met |
| hand-off views (own check) | abstract and models equal to the block | 383 of 384 port arcs within 5 ps or 1% at each corner; `sym_ready` hold waived (model 54 ps slow, 26 ps fast on the safe side); keep-out open on Metal1 to Metal5 | S7 | met, one arc waived |

## What is open

- Release 1.3's proofs leave one link open: the layout is proved equal to
  the 1.2 synthesis netlist with the ECO's cones (sign-off equiv), and the
  1.3 RTL equal to its own fresh synthesis (equivalence link), but those
  two netlists are not proved equal to each other; against the fresh
  synthesis the sign-off equiv check left 136 product registers undecided.
  The rtl check compares the 1.3 RTL with the layout directly, with its
  random cycles where its prover stops (`runs/eco_1_3.rst`). The equivalence
  link of the 1.3 RTL against the patched 1.2 netlist gave no answer.
- The ECO's cone finder takes a layout net in place of a new gate where the
  two agree on random values. That is only a guess, which the proofs above
  check; two earlier versions guessed wrong and were caught there.
- The sign-off command runs at most 12 bench runs, so the 1.3 bench adds no
  new random-start seeds: the four random-start runs end with aimed core
  resets, which reached an event held across a snapshot in transfer 3 to 5
  times each, and the directed tests run after `registers`
  (`runs/status_reset_bench.rst`). The bench places the transfer states by
  the specification's latencies and cannot see them inside the block.
- The equivalence proof of 1.3 against 1.2 (new behaviour switched off)
  covers the functional mode only, and the whole block as one job gave no
  answer; it is proved as a rest link and one link for each changed unit
  (`runs/rtl_equivalence.rst`).
- The rtl check pairs every register by name, but 1,054 of 51,152 compare points
  (products in the lanes, the reciprocal unit and the slice unit, and bank
  and address sums in the sequencer and the lane grant) rest on the check's
  random cycles, because its prover stops at its conflict limit. The
  project's equivalence links prove RTL to synthesis and synthesis to
  layout (`runs/rtl_equivalence.rst`).
- The link through the cloned `bc_` registers has no proof of its own
  (nine settings, no answer). The cloning report relies on the two
  complete proofs around it.
- Five mutants survive at four lanes (`runs/mutants.rst`); two are caught
  at eight lanes, and no proof could clear any of them.
- The kit's extra DRC rules and the density rules are not part of the
  sign-off runs. The extra rules were clean on layout R4 after 3 h 6 min
  (`runs/drc_extra.rst`); the block carries no metal fill, and the chip
  fills it (`doc/integration.rst`).
- The units are not placed in the rows and spine of the plan's first
  floorplan; a trial of that arrangement failed global route, and the plan
  now describes the unfenced placement that is built
  (`runs/placement_plan.rst`).
- Release 1.2 loses an event held in the status crossing when a core reset
  comes (`runs/reset_random_start.rst`); release 1.3 sets `STATUS[5]`
  instead.
- Hold is met by 28 ps on the matched-filter input pins, the thinnest
  margin of the layout (`runs/worst_paths.rst`).
- The design holds 34% more cells than the 100,000 estimate.
- The views check waives the `sym_ready` hold arc: the model writer and the
  sign-off timer time one `a221oi_1` on the symbol FIFO's read-pointer path
  differently, and the model asks for 54 ps (slow) and 26 ps (fast) more
  hold than the sign-off timer finds (`flow/view_waivers.tsv`).
- The proof of the 1.2 RTL against 1.1 holds for the functional mode
  (`scan_en` low), and its reciprocal-unit link assumes four unit clock
  edges under reset, which the gated unit clock need not give
  (`runs/rtl_equivalence.rst`).
- Other enable groups that the estimate found worth gating (the Gram
  expander's diagonal, the bank queues' entries and the lanes' enable
  groups, about 7.4 mW) stay ungated (`runs/gating_estimate.rst`).
- S7 is the second full run of release 1.3. S7a lost three checks' files
  when a CI dry run filled the disk beside it (`runs/signoff_runs.rst`).
- The IR figure assumes TopMetal2 rails 10 um wide every 150 um per net; the
  chip must rerun it with its real rails.

## Release 1.3

Release 1.3 is the code of S7 with S7's figures in `runs/signoff.csv`
(commit f038651). Since release 1.2 it adds `STATUS[5]` and `ID`
0x5EED0101, specified in the interface specification and reviewed in
`doc/design_review.rst` (T1 to T16, one fault in the specification's
wording, fixed); the plan is the specification's section Status across a
core reset. The RTL and bench changes are patches in `eco/`, the ECO stage
is `flow/functional_eco.tcl` with the cone finder `scripts/eco_cones.py`,
and the ports and pins are unchanged (`doc/integration.rst`, Release 1.3).

| run | what | verdict |
|---|---|---|
| S7 | `make signoff SIGNOFF_ARGS=--record` from a clean checkout of 17b7cb0 | SIGNOFF PASS, 30 checks; every project script passed |
| release | `make eco`, then `signoff run signoff/seedeater_eco.toml --release`, from a clean checkout of f038651 | SIGNOFF PASS, 31 checks, record 21 of 21 |

## Release 1.2

Release 1.2 is commit 964eacf: the code of S6 and S6's figures in
`runs/signoff.csv`. Since release 1.1 it clock-gates every
entry of the reciprocal unit's pivot, row, column and z window registers
through `cg_cell`, opened by the entry's write or by `scan_en` (6,272
registers without their hold multiplexers); takes the frozen die as an
input of the floorplan and holds utilization to 62%; builds the clock
tree from buffers alone; holds each broadcast copy to 32 loads after every
repair that can rebuild logic; and proves the RTL equal to that of release
1.1 (`make equiv-release`). The estimate that decided the change is
`runs/gating_estimate.rst`, the plan is the specification's section
Clock gates, and its review is in `doc/design_review.rst`.

| run | what | verdict |
|---|---|---|
| S6 | `make signoff SIGNOFF_ARGS=--record` from a clean checkout of 2e2a49d | SIGNOFF PASS, 29 checks; every project script passed |
| release | `signoff run signoff/seedeater.toml --release` from a clean checkout of 964eacf | SIGNOFF PASS, 30 checks, record included |

## Release 1.1

Release 1.1 is commit 43fd97a: the code of S4 and S4's figures in
`runs/signoff.csv`. Since release 1.0 it gives each back-substitution walker
and queue entry of the sequencer a register of its own, so that the rtl
check needs no retimed entry (proved equal to the 1.0 RTL by that
release's `make equiv-release`); starts the RTL assertions only after the domain's first
reset; tests both resets from a random start in the sign-off bench; and
records the worst paths (`runs/worst_paths.rst`).

| run | what | verdict |
|---|---|---|
| S4 | `make signoff SIGNOFF_ARGS=--record` from a clean checkout of 89fd8d8 | SIGNOFF PASS, 29 checks; every project script passed |
| release | `signoff run signoff/seedeater.toml --release` from a clean checkout of 43fd97a | SIGNOFF PASS, 30 checks, record included |

The hand-off views come from `make views` into `build/flow/views`: GDS,
LEF with the keep-out open, Liberty at the slow and fast corners, the
routed netlist, SPEF for each corner and the SDC of both modes. `make
check-views` holds them to the block. The integration notes are
`doc/integration.rst`; the reference model is in `model/`
(`doc/model.rst`).

## Building and testing

The test command is

    make test

It runs the sign-off command on the lock, design, testbench, coverage and
mutants of release 1.3, the scripts' tests, the model check, the flow at
full size from synthesis to R7's GDS with the early run on its placement,
the ECO stage, the routed, frozen and equivalence checks on the ECO layout,
the netlist simulations with their broken copies, the 1.3 against 1.2 proof
with its broken copy, and the views with their check. `.ci/run` installs
what it needs and calls it. `make signoff` builds R7, the ECO layout and
the views, runs the whole sign-off command with
`signoff/seedeater_eco.toml` and then the project's own scripts
(`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`). Release 1.2's
configuration, `signoff/seedeater.toml`, still judges R7 with
`signoff run signoff/seedeater.toml`.

The project needs the machine's `signoff` command, OpenROAD-flow-scripts
with the IHP SG13G2 platform in `$FLOW_HOME`, the kit in `$PDK_ROOT`,
KLayout, and the synthesis, layout, simulation and equivalence tools named
in `tools/README.rst`. The specification is `doc/plan.rst` with
`doc/interface.rst`, and the run records are in `runs/`.
