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

The design is **signed off** as release 1.2. The full sign-off run S6, one
`make signoff` from a clean checkout with an empty build folder, ended
SIGNOFF PASS at `seedeater` with 29 checks passed and nothing pending, and
every script of the project's own passed on the same build, the views check
with two waived arcs. Release 1.2 gives every entry of the reciprocal
unit's pivot, row, column and z window registers a clock gate of its own
(160 gates), which takes the workload power from 106.9 to 83.7 mW. The
figures below come from S6 on layout R7 (commit 2e2a49d,
`runs/signoff_runs.rst`, `runs/clock_gating.rst`, `runs/signoff.csv`).


Main holds release 1.3 in progress: a functional ECO on layout R7 that
makes events cleared by a core reset visible in a new `STATUS[5]`
(`core_reset`) and raises `ID` to 0x5EED0101. The 1.2 sources in `rtl/` and
`tb/` stay as they are and make rebuilds R7 from them unchanged (DEF
checksum 7cbdfedb, as in S6). The 1.3 RTL and bench are the patches in
`eco/`, which `make eco-src` applies to a copy; `make eco` synthesizes the
patched RTL and runs the ECO stage (`flow/functional_eco.tcl`) on R7, and
`make signoff` judges the ECO layout with its own configuration,
`signoff/seedeater_eco.toml`, whose `[frozen]` table holds it to R7. Until
its full run passes, the figures below are those of release 1.2.

## Targets and results

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock, both corners, both modes | 9.259 ns (108 MHz) | setup +0.472 ns, TNS 0 | S6 | met |
| hold, slow and fast corner | >= 0 | +0.028 ns, SRAM pins included | S6 | met |
| control clock | 26.042 ns, asynchronous | crossings bounded by set_max_delay 9.259 ns, 7 of 7 crossing items | S6 | met |
| port registers near the mean arrival | 500 ps with macros | 79 ps worst (own clock report), 86 ps (sign-off) | S6 | met |
| clock insertion delay (own report) | | core_clk 2.156 to 2.345 ns slow, 0.937 to 1.019 ns fast, 166 gates and 2,809 buffers; ctl_clk 0.424 to 0.431 ns slow; SRAM lead 0.58 to 0.98 ns | S6 | measured |
| stage balance (own script) | every ep stage at 0 to 2.245 ns slack | 0.472 to 0.978 ns, all six inside | S6 | met |
| broadcast cloning (own report) | no copy above 32 loads; equivalence | 216 copies (78 clones), largest 32 loads; both proofs pass | S6 | met |
| timeslot at 8 lanes (locked goal) | <= 36,000 cycles | 30,612.5 (56,075 at 4 lanes, normalized) | S6 | met |
| lane count | 4 to 12 | 4 | S6 | met |
| die outline (locked goals) | 2,673.0 to 2,673.2 by 2,324.6 to 2,324.8 um | 2,673.12 x 2,324.70 um, 6,214,202 um2, frozen and given to the floorplan | S6 | met |
| utilization of the frozen core | <= 62% | 58.67% (floorplan check) | S6 | met |
| cells | about 100,000 (estimate) | 133,757 from synthesis | S6 | 34% over the estimate |
| static IR drop, fed at the chip's TopMetal2 crossings | <= 3% per rail | VDD 0.074%, VSS 0.060% (0.88 and 0.72 mV) | S6 | met |
| power | | 83.7 mW on the workload (typical corner), clock network 16.3 mW | S6 | measured |
| routing, antennas, DRC, LVS | clean | 0 router violations; routing, antenna, main DRC decks, LVS pass | S6 | met |
| equivalence | final netlist equal to the RTL | rtl check passes with no retimed entry (1,051 of 51,143 points on random cycles); equiv check 6 of 6; RTL to synthesis proved; 1.2 RTL proved equal to 1.1 | S6 | met |
| SRAM pin trace (own check) | gate-level stand-in for the bank and queue assertions | 113,191 cycles of all ten SRAMs' inputs equal to the RTL's | S6 | met |
| bench, gate-level runs | pass | 16 of 16 on RTL, four of them from a random start; 24 of 24 on the two netlists | S6 | met |
| coverage | 90% lines and branches | 99.50% lines, 98.72% branches | S6 | met |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 16 of 20; 5 survivors listed | S6 | met, survivors listed |
| scan | 8 chains, one clock each | 7 x 2,276 to 2,277 flops on core_clk, 293 on ctl_clk; shift simulation passes | S6 | met |
| four-state after reset | no control output unknown | passes on the routed netlist and the RTL | S6 | met |
| hand-off views (own check) | abstract and models equal to the block | 383 of 384 port arcs within 5 ps or 1% at each corner; `sym_ready` hold waived (model 54 ps slow, 26 ps fast on the safe side); keep-out open on Metal1 to Metal5 | S6 | met, one arc waived |

## What is open

- The rtl check pairs every register by name, but 1,051 of 51,143 compare points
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
- In release 1.2 a core reset clears the event held in the status
  crossing, so an event held while a snapshot is in transfer can be lost
  (`runs/reset_random_start.rst`). Release 1.3 sets `STATUS[5]` instead
  (interface specification, Events across a core reset).
- The 1.2 resets test checks `STATUS` only at its final timeslot; the 1.3
  bench checks it after every timeslot and reset.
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
- S6 is the third full run of release 1.2. S5a stopped at the cloning
  report and S5 at the views check; both causes are fixed
  (`runs/signoff_runs.rst`).
- The IR figure assumes TopMetal2 rails 10 um wide every 150 um per net; the
  chip must rerun it with its real rails.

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
mutants, the scripts' tests, the model check, the flow at full size from
synthesis to GDS with the early, routed and equivalence checks, the netlist
simulations with their broken copies, and the views with their check.
`.ci/run` installs what it needs and calls it. `make signoff` builds the
layout and the views, runs the whole sign-off command and then the
project's own scripts (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`).

The project needs the machine's `signoff` command, OpenROAD-flow-scripts
with the IHP SG13G2 platform in `$FLOW_HOME`, the kit in `$PDK_ROOT`,
KLayout, and the synthesis, layout, simulation and equivalence tools named
in `tools/README.rst`. The specification is `doc/plan.rst` with
`doc/interface.rst`, and the run records are in `runs/`.
