# Seedeater-JD

Seedeater-JD is the decision-feedback joint detector of a TD-SCDMA/HSDPA
handset modem, built as one flat hard macro (`seedeater`) in IHP SG13G2 at
108 MHz (release 1.3) and 115.2 MHz (releases 1.4 and 1.5). For each
timeslot it takes two 16-by-16 Gram blocks and the matched-filter outputs
of both data fields, factors the 352-row banded Hermitian matrix as
L D L^H, whitens both fields by forward substitution and slices every QPSK
or 16QAM symbol in a back substitution that feeds each decision into the
rows still to come. It holds ten SRAM macros and, at four lanes, 135,063
synthesized cells in release 1.5, beside 2,972 spare cells.

<img src="runs/placement_units_r9m.png" width="480" alt="placed cells of layout R9m by unit">

The placement above is layout R9m of release 1.5, each cell coloured by
unit (lanes red, reciprocal unit orange, slice unit blue, sequencer purple,
Gram expander green, input and bank logic pink, register port cyan, SRAMs
dark grey); the short light grey rows on a grid are the spare clusters.
Release 1.4's pictures are `runs/placement_units_r8.png` and
`runs/layout_routed_r8.png`, release 1.3's `runs/placement_units.png` and
`runs/layout_routed.png`.

The design is **signed off** as release 1.5, the 115.2 MHz grade made ready
for production: base layout R9 holds 2,972 spare cells in 80 clusters and
an `ID` whose every bit is driven by one of a pair of tie cells, and layout
R9m is a metal-only change of R9 that sets `ID` to 0x5EED1102 (R9 reads
1.4's 0x5EED0101). R9m changes six nets in Metal1 to Metal3 and Via1 and
Via2, and every cell, filler, pin and the clock tree stay as in R9, which
the sign-off command's `[frozen]` check holds. Release 1.5 drops into the
place of releases 1.3 and 1.4. The full sign-off run S9m, one `make signoff
SIGNOFF_ARGS=--record` from a clean checkout of cfb5310 with an empty
build folder, ended SIGNOFF PASS at `seedeater_metal` with 31 checks passed
(`frozen` and the fault that makes the bench expect R9's identity among
them) and nothing pending, and every project script passed; S9 signed off
R9 with its own configuration (29 checks). The figures below come from S9m
(`runs/release_1_5.rst`, `runs/signoff_runs.rst`, `runs/signoff.csv`). Releases 1.4 and 1.3 stay
buildable and signed off: after the source change, their layouts rebuild
to the checksums of their signed-off layouts, and a run of 1.4's
configuration ended SIGNOFF PASS; the run of 1.3's was stopped by memory
twice and is open (`runs/signoff_runs.rst`).

`rtl/` and `tb/` hold release 1.5's sources. `eco/release_1_4.patch` turns a
copy of them into the 1.4 sources in `build/rel14/src` (`make rel14-src`),
which the 1.4 and 1.3 design files and R8's flow read, and
`eco/release_1_2.patch` turns that copy into the 1.2 sources from which R7
is rebuilt (`make eco-src`). Every file that the stages of R7, R7e and R8
read stays as it was, so `make rebuild-1.3` and `make rebuild-1.4`
rebuild them with the DEFs of the signed-off layouts (md5 7cbdfedb,
f0b9c53c and f4b579bd; `eco/layouts.md5`, `eco/layout_r8.md5`).

## Targets and results

Release 1.5 at 115.2 MHz, run S9m on layout R9m (commit cfb5310; the
base layout R9 was signed off in S9):

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock, both corners, both modes | 8.680 ns (115.2 MHz), at most the specification's 9.259 ns | setup +0.187 ns (func), +2.461 ns (shift), TNS 0; period goal met | S9m | met |
| hold, slow and fast corner | >= 0 | +0.076 ns | S9m | met |
| control clock | 26.042 ns, asynchronous | crossings and reset pins bounded by set_max_delay 8.680 ns in both modes, 7 of 7 crossing items | S9m | met |
| port registers near the mean arrival | 3% of the period or 500 ps with macros | 105 ps (sign-off), 150 ps worst slow (own clock report) | S9m | met |
| clock insertion delay (own report) | | core_clk 1.840 to 2.130 ns slow, 0.829 to 0.920 ns fast, 166 gates and 2,869 buffers | S9m | measured |
| timeslot at 8 lanes (locked goal) | <= 36,000 cycles | 30,612.5 (56,075 at 4 lanes, normalized) | S9m | met |
| drop-in for releases 1.3 and 1.4 (own check) | outline, pins and keep-out of 1.3 | abstract equal to 1.3's: 212 pins with layer and position, 12 keep-out rectangles, outline 2,673.12 x 2,324.70 um | S9m | met |
| metal-only change | no base layer changes; the ID in metal alone | frozen: base layers, pins, outline, clock tree and Metal4 to TopMetal2 with their vias unchanged; 0 cells added, removed, moved or resized; 6 nets rerouted in Metal1 to Metal3, Via1 and Via2 | S9m | met |
| `ID` | 0x5EED1102, R9 0x5EED0101 | read by the bench on the RTL and both netlists; a bench expecting R9's value fails (fault `expected_id`) | S9m, S9 | met |
| spare cells | 1.3's change (85 gates, 4 flops) by the register port and the crossings; a cluster within reach of every cell | 2,972 cells (34,038 um2) in 80 clusters: 2,292 spare gates and flops, 680 tie-offs; farthest placed cell 285.5 um from a cluster (limit 300 um); none in a scan chain; 0 used by the ID change | R9, own check | met |
| utilization of the frozen core | <= 62% | 58.94% synthesized and scan cells (floorplan check), 59.87% with the spares | R9 | met |
| cells | about 100,000 (estimate) | 135,063 synthesized (135,347 in 1.4) | S9m | 35% over the estimate |
| static IR drop, fed at the chip's TopMetal2 crossings | <= 3% per rail | VDD 0.044%, VSS 0.055% (0.53 and 0.66 mV) | S9m | met |
| power | | 89.7 mW on the workload at 115.2 MHz (typical corner), clock network 18.0 mW; 1.4: 89.4 mW | S9m | measured |
| routing, antennas, DRC, LVS | clean | 0 router violations; routing, antenna, main DRC decks, LVS pass; the kit's extra rules clean on R9m (`make drc-extra`) | S9m | met |
| equivalence | final netlist equal to the RTL | rtl check 7 of 7, equiv check 6 of 6 against the 1.5 synthesis; 1.5 RTL against 1.4's and its synthesis proved (`make equiv-id`, `make equiv-synthesis`) | S9m | met |
| bench, gate-level runs | pass | 16 of 16 on RTL at 8.680 ns; 24 of 24 on the two netlists | S9m | met |
| coverage | 90% lines and branches | 99.50% lines, 98.73% branches | S9m | met |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 16 of 20; 5 survivors listed | S9m | met, survivors listed |
| scan | 8 chains, one clock each | 6 x 2,277 and 1 x 2,278 flops on core_clk, 294 on ctl_clk; shift simulation at 25 MHz passes | S9m | met |
| four-state after reset | no control output unknown | passes on the routed netlist and the RTL | S9m | met |
| hand-off views (own check) | abstract and models equal to the block | 384 of 384 port arcs within 5 ps or 1% at each corner (worst 4.6 ps slow, 1.8 ps fast), no waiver | S9m | met |

## What is open

- Release 1.3's proofs leave one link open: the layout R7e is proved equal
  to the 1.2 synthesis netlist with the ECO's cones (sign-off equiv), and
  the 1.3 RTL equal to its own fresh synthesis, but those two netlists are
  not proved equal to each other; against the fresh synthesis the sign-off
  equiv check left 136 product registers undecided. The rtl check compares
  the 1.3 RTL with R7e directly, with random cycles where its prover stops
  (`runs/eco_1_3.rst`). The grade has no such gap: R8 is proved equal to
  its own synthesis.
- The ECO's cone finder takes a layout net in place of a new gate where the
  two agree on random values. That is only a guess, which the proofs above
  check; two earlier versions guessed wrong and were caught there.
- The sign-off command runs at most 12 bench runs, so the bench adds no
  random-start seeds for the status crossing: the four random-start runs
  end with aimed core resets, and the directed tests run after `registers`
  (`runs/status_reset_bench.rst`).
- The equivalence proof of 1.3 against 1.2 (new behaviour switched off)
  covers the functional mode only, and the whole block as one job gave no
  answer; it is proved as a rest link and one link for each changed unit
  (`runs/rtl_equivalence.rst`). The proof of the 1.2 RTL against 1.1 holds
  for the functional mode, and its reciprocal-unit link assumes four unit
  clock edges under reset.
- The rtl check pairs every register by name, but about 1,050 of 51,000
  compare points (products in the lanes, the reciprocal unit and the slice
  unit, and bank and address sums) rest on its random cycles, because its
  prover stops at its conflict limit. The project's equivalence links prove
  RTL to synthesis and synthesis to layout (`runs/rtl_equivalence.rst`).
- The link through the cloned `bc_` registers has no proof of its own
  (nine settings, no answer). The cloning report relies on the two
  complete proofs around it.
- Five mutants survive at four lanes (`runs/mutants.rst`); two are caught
  at eight lanes, and no proof could clear any of them.
- The kit's extra DRC rules and the density rules are not part of the
  sign-off runs. The extra rules ran once on R9m's GDS with `make
  drc-extra` (clean, 6 decks of the maximum rule set with 0 errors, 1 h 41 min with four decks at once, `runs/drc_extra.rst`); before that only on layout R4
  (clean after 3 h 6 min). R7e and R8 were not run through them. The
  block carries no metal fill, and the chip fills it
  (`doc/integration.rst`).
- The units are not placed in the rows and spine of the plan's first
  floorplan; a trial of that arrangement failed global route
  (`runs/placement_plan.rst`).
- The design holds 35% more cells than the 100,000 estimate (135,347 in
  the grade).
- Release 1.3 waives the `sym_ready` hold arc in its views check (the model
  asks for 26 to 54 ps more hold than the layout); the grade needs no
  waiver. Release 1.3's thinnest hold is 28 ps at the matched-filter
  inputs; the grade has 150 ps there.
- Other enable groups that the gating estimate found worth gating (about
  7.4 mW) stay ungated (`runs/gating_estimate.rst`).
- The IR figure assumes TopMetal2 rails 10 um wide every 150 um per net; the
  chip must rerun it with its real rails.
- `ID` is 0x5EED0101 in both 1.3 and 1.4, so software cannot tell those
  two apart; release 1.5 reads 0x5EED1102 with the clock grade in
  `ID[15:12]`.
- The spare flops sit on no clock: a metal fix that uses one must also
  bring a clock branch to its cluster, which changes clock wiring and needs
  the chip's timing. No fix has yet used a spare gate; the identity change
  used only the pairs' own ties.
- The metal-only change is checked by its own start-to-end comparison and
  the router's DRC in windows around the edits, and by the sign-off run;
  no GDS XOR against R9 was run.
- Release 1.3's configuration was not run in full after the source change:
  both runs were stopped when the machine ran out of memory beside other
  sign-off runs, the second after 20 checks had passed. R7 and R7e
  rebuild to their checksums, and the 1.4 configuration, which reads the
  same 1.4 copy of the sources, passed in full.
- The CI dry run of cfb5310 (`.ci/run`, empty HOME) was not completed.
  It passed every step of releases 1.3 and 1.4 and of release 1.5 up to
  the sign-off command's routed checks of R9m in 39 minutes, and then the
  machine stalled with three sign-off runs at once and every run was
  stopped. The clock report, views, views check and drop-in check then
  ran on that build and passed; the routed checks and the cloning report
  were not rerun there, and ran on the same code in S9m. A whole CI run is
  estimated at about 80 minutes (an estimate from those parts), within
  its 180.
- The 62% limit is judged by the floorplan check (synthesized and scan
  cells over the placeable area): R9 is 58.94% there, and the spares add
  about 0.9 points that this figure does not count.

## Release 1.5

Release 1.5 is commit b5ca540: the code of S9m (cfb5310) and S9m's figures
in `runs/signoff.csv`; S9's figures follow in a91cb90. It is the grade of
release 1.4 with spare cells and a metal-programmable `ID`, set to
0x5EED1102 by a metal-only change, and it is drop-in for 1.3 and 1.4. The
plan is the specification's section Spare cells and the metal-programmable
ID, with the `ID` fields in the interface specification (Identity),
reviewed in `doc/design_review.rst` (M1 to M5). Only the identity wrapper
(`rtl/id_straps.sv`) and the register port changed in the RTL; the value
comes from the design file's define `SEEDEATER_ID`, and the benches expect
the value of the define `EXPECTED_ID` (`spare/design.json` for R9,
`metal/design.json` for release 1.5). R9 is the flow variant `spare`
(`flow/config_spare.mk`, build folder `build/spare`, spares by
`flow/spare_cells.tcl` and `scripts/spare_plan.py`, checks by
`scripts/check_spares.py`); the metal change is `flow/metal_eco.tcl` with
`scripts/netlist_diff.py`, `scripts/metal_eco_map.py` and
`scripts/metal_eco_def.py` (`make metal`). The synthesis, the layouts and
the change are recorded in `runs/release_1_5.rst`, the extra DRC run in
`runs/drc_extra.rst`.

| run | what | verdict |
|---|---|---|
| 1.4 after the change | `make layout RELEASE=1.4`, `make rebuild-1.3 RELEASE=1.3` and `signoff run signoff/seedeater_grade.toml` from a clean checkout of 417d900 | R8, R7 and R7e checksums equal; SIGNOFF PASS, 30 checks, record 21 of 21 |
| 1.3 after the change | `signoff run signoff/seedeater_eco.toml` on the same build | not completed: stopped twice when the machine ran out of memory; the second time 20 checks had passed (frozen, slack, bench and coverage among them) and ir, equiv, gatesim, mutants, drc, lvs, rtl and record had not run |
| S9 | `signoff run signoff/seedeater_spare.toml --record` on R9 (development build, DEF md5 e16dccd0, the same as S9m's) | SIGNOFF PASS, 29 checks |
| S9m | `make signoff SIGNOFF_ARGS=--record` from a clean checkout of cfb5310 | SIGNOFF PASS, 31 checks; every project script passed, the drop-in check among them |
| release | `signoff run signoff/seedeater_metal.toml --release` on S9m's build, checked out at b5ca540 | SIGNOFF PASS, 32 checks, record 21 of 21 |
| extra DRC | `make drc-extra` on R9m's GDS | clean, 1 h 41 min |
| CI | `.ci/run` with an empty HOME on a clean checkout of cfb5310 | not completed: every step up to the routed checks passed in 39 min, then the machine stalled (see What is open) |

## Release 1.4

Release 1.4 is commit 9e3d1cb: the code of S8c and S8c's figures in
`runs/signoff.csv`. It is the 115.2 MHz grade of release 1.3, drop-in for
its outline and pins. Its sources were 1.3's (`rtl/`, `tb/` at 9e3d1cb), and
since release 1.5 they are the 1.4 copy in `build/rel14/src`; the grade has its
own design file (`grade/design.json`, 8.680 ns), flow settings
(`flow/config_grade.mk`, flow variant `grade`, build folder `build/grade`),
pin file (`flow/grade_pins.tcl`, written from R7) and sign-off configuration
(`signoff/seedeater_grade.toml`, with a goal of `period_ns` at most 8.680).
One variable, `CORE_PERIOD_NS`, sets the period in the constraints
(`flow/seedeater_func_period.sdc`), which release 1.3's sign-off reads too
at 9.259 ns (`make check-sdc-period` shows them equal to 1.3's own). The
plan is the specification's section Speed grade, reviewed in
`doc/design_review.rst` (P1 to P7); the estimate, the layouts R8a to R8 and
the comparison with 1.3 are in `runs/speed_grade.rst`. No RTL change was
needed, so the grade's RTL is 1.3's.

| run | what | verdict |
|---|---|---|
| S7b | `make rebuild-1.3 RELEASE=1.3` and `signoff run signoff/seedeater_eco.toml` from a clean checkout of 3f3739f, after the fold | R7 and R7e checksums equal; SIGNOFF PASS, 31 checks, record 21 of 21 |
| S8 | `make signoff SIGNOFF_ARGS=--record` from a clean checkout of 30ba46c | SIGNOFF PASS, 29 checks; views check failed on 1.3's stale waiver |
| S8c | `make signoff SIGNOFF_ARGS=--record` from a clean checkout of ebf5a31 | SIGNOFF PASS, 29 checks; every project script passed, the drop-in check among them |
| release | `make layout`, then `signoff run signoff/seedeater_grade.toml --release`, from a clean checkout of 9e3d1cb | SIGNOFF PASS, 30 checks, record 21 of 21 |
| CI | `.ci/run` with an empty HOME on a clean checkout of ebf5a31, both releases side by side | passed in 47 min |

## Release 1.3

Release 1.3 is the code of S7 with S7's figures in `runs/signoff.csv`
(commit f038651). Since release 1.2 it adds `STATUS[5]` and `ID`
0x5EED0101, specified in the interface specification and reviewed in
`doc/design_review.rst` (T1 to T16, one fault in the specification's
wording, fixed); the plan is the specification's section Status across a
core reset. The RTL and bench changes were patches in `eco/` at f038651
and are now in `rtl/` and `tb/`; the ECO stage is
`flow/functional_eco.tcl` with the cone finder `scripts/eco_cones.py`, and
the ports and pins are unchanged (`doc/integration.rst`, Release 1.3). Its
key figures, from S7 and again S7b on R7e at 9.259 ns: setup +0.472 ns, hold
+0.028 ns, 83.7 mW, IR drop 0.074% (VDD) and 0.060% (VSS), 133,819 cells.
`make signoff-1.3` runs its sign-off.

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

Releases 1.3 and 1.4 are rebuilt first, side by side, and held to the
checksums of their signed-off layouts (R7, R7e, R8); release 1.3's
constraints are compared with the period-driven ones (`make
check-sdc-period`) and its views are built for the drop-in reference.
Beside them run release 1.5's steps that need no layout: the sign-off
command's lock, design, testbench, coverage and mutants, the scripts'
tests, the model check, the proofs of the 1.5 RTL against 1.4's
(`make equiv-id`, with a copy that must differ) and of 1.3's against 1.2's,
and the four-state run of the RTL. Release 1.5's layouts are built after
the older ones: R9 from synthesis to GDS with the early run on its
placement and the spare and pair check after every stage, the metal change
R9m with its netlist gate and checks, the floorplan and scan check, the
netlist simulations with their broken copies and the run that expects
R9's identity, the equivalence links and the cloning report, the clock
report, the feed points, the views with their check, the drop-in check of
its abstract against 1.3's, and R9m's routed checks with `frozen` and
`equiv`. `.ci/run` installs what it needs and calls it.

`make` builds release 1.5 and `make ... RELEASE=1.4` or `RELEASE=1.3` the
older releases. `make layout` builds R9 and `make metal` R9m. `make signoff`
builds R9, R9m and their views, runs the whole sign-off command with
`signoff/seedeater_metal.toml` and then the project's own scripts
(`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`); `make signoff-r9` runs
the sign-off command on R9 with `signoff/seedeater_spare.toml`, and `make
signoff-1.4` and `make signoff-1.3` judge the older releases with
`signoff/seedeater_grade.toml` and `signoff/seedeater_eco.toml`. `make
drc-extra` runs the kit's extra DRC rules on the release's GDS with a copy
of the block settings that turns them on. Release 1.2's configuration,
`signoff/seedeater.toml`, still judges R7.

The project needs the machine's `signoff` command, OpenROAD-flow-scripts
with the IHP SG13G2 platform in `$FLOW_HOME`, the kit in `$PDK_ROOT`,
KLayout, and the synthesis, layout, simulation and equivalence tools named
in `tools/README.rst`. The specification is `doc/plan.rst` with
`doc/interface.rst`, and the run records are in `runs/`.
