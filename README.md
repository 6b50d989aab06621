# Seedeater-JD

Seedeater-JD is the decision-feedback joint detector of a TD-SCDMA/HSDPA
handset modem, built as one flat hard macro (`seedeater`) in IHP SG13G2 at
108 MHz (release 1.3) and 115.2 MHz (release 1.4). For each timeslot it takes two 16-by-16 Gram blocks and the
matched-filter outputs of both data fields, factors the 352-row banded
Hermitian matrix as L D L^H, whitens both fields by forward substitution and
slices every QPSK or 16QAM symbol in a back substitution that feeds each
decision into the rows still to come. It holds ten SRAM macros and, at four
lanes, 135,347 synthesized cells in the 115.2 MHz grade.

<img src="runs/placement_units_r8.png" width="480" alt="placed cells of layout R8 by unit">

The placement above is layout R8 of release 1.4, each cell coloured by unit
(lanes red, reciprocal unit orange, slice unit blue, sequencer purple, Gram
expander green, input and bank logic pink, register port cyan, SRAMs dark
grey). The routed picture is `runs/layout_routed_r8.png`; release 1.3's
are `runs/placement_units.png` and `runs/layout_routed.png`.

The design is **signed off** as release 1.3 at 108 MHz and as release 1.4,
the same function at 115.2 MHz (8.680 ns), drop-in for 1.3's outline and
pins. Release 1.3 adds `STATUS[5]` (`core_reset`), so that an event cleared
by a core reset is never lost without a trace, and raises `ID` to 0x5EED0101
(interface specification, Events across a core reset); it went into
release 1.2's routed layout R7 as a functional ECO (layout R7e). Release
1.4 synthesizes the 1.3 RTL afresh at 8.680 ns and places and routes it as
layout R8, with 1.3's floorplan, pins, keep-out and grid. The full sign-off
run S8c, one `make signoff` from a clean checkout of ebf5a31 with an empty
build folder, ended SIGNOFF PASS at `seedeater_grade` with 29 checks passed
and nothing pending, and every project script passed. The figures below
come from S8c on layout R8 (`runs/speed_grade.rst`,
`runs/signoff_runs.rst`, `runs/signoff.csv`); release 1.3's, from S7 and
again S7b, stand in its section.

`rtl/` and `tb/` hold release 1.3's sources. The 1.2 sources, from which
make rebuilds R7, are a copy with `eco/release_1_2.patch` applied (`make
eco-src`), and every script that R7's stages read stays as it was, so `make
rebuild-1.3` rebuilds R7 and R7e from a clean checkout with the DEFs of the
signed-off layouts (md5 7cbdfedb and f0b9c53c, `eco/layouts.md5`). `make
eco` synthesizes the 1.3 RTL and runs the ECO stage
(`flow/functional_eco.tcl`) on R7's database, and
`signoff/seedeater_eco.toml` is release 1.3's sign-off configuration, with
the same locked limits and a `[frozen]` table that holds it to R7.

## Targets and results

Release 1.4 at 115.2 MHz, run S8c on layout R8:

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock, both corners, both modes | 8.680 ns (115.2 MHz), at most the specification's 9.259 ns | setup +0.483 ns (func), +2.929 ns (shift), TNS 0; period goal met | S8c | met |
| hold, slow and fast corner | >= 0 | +0.078 ns (SRAM data pin); Gram and matched-filter inputs +0.150 ns (28 ps in 1.3, own report) | S8c | met |
| control clock | 26.042 ns, asynchronous | crossings and reset pins bounded by set_max_delay 8.680 ns in both modes, 7 of 7 crossing items | S8c | met |
| port registers near the mean arrival | 3% of the period or 500 ps with macros | 88 ps worst slow, 32 ps fast (own clock report), 62 ps (sign-off) | S8c | met |
| clock insertion delay (own report) | | core_clk 2.102 to 2.376 ns slow, 0.956 to 1.042 ns fast, 166 gates and 2,817 buffers; ctl_clk 0.568 to 0.580 ns slow; SRAM lead 0.68 to 1.07 ns | S8c | measured |
| stage balance (own script) | every ep stage at 0 to 2.100 ns slack | 0.483 to 1.067 ns, all six inside | S8c | met |
| broadcast cloning (own report) | no copy above 32 loads; equivalence | 6 registers cloned into 79 copies, largest 32 loads; both proofs pass | S8c | met |
| timeslot at 8 lanes (locked goal) | <= 36,000 cycles | 30,612.5 (56,075 at 4 lanes, normalized), as in 1.3 | S8c | met |
| drop-in for release 1.3 (own check) | outline, pins and keep-out of 1.3 | abstract equal to 1.3's: 212 pins with layer and position, 12 keep-out rectangles, outline 2,673.12 x 2,324.70 um | S8c | met |
| utilization of the frozen core | <= 62% | 58.91% (floorplan check) | S8c | met |
| cells | about 100,000 (estimate) | 135,347 synthesized (133,279 for 1.3's RTL at 9.259 ns) | S8c | 35% over the estimate |
| static IR drop, fed at the chip's TopMetal2 crossings | <= 3% per rail | VDD 0.046%, VSS 0.065% (0.55 and 0.78 mV) | S8c | met |
| power | | 89.4 mW on the workload at 115.2 MHz (typical corner), clock network 17.6 mW; 1.3: 83.7 mW at 108 MHz | S8c | measured |
| routing, antennas, DRC, LVS | clean | 0 router violations; routing, antenna, main DRC decks, LVS pass | S8c | met |
| equivalence | final netlist equal to the RTL | rtl check 7 of 7, equiv check 6 of 6 against the grade's own synthesis; RTL proved equal to its synthesis; 1.3 against 1.2 with the new behaviour off, and 1.2 against 1.1 | S8c | met |
| SRAM pin trace (own check) | gate-level stand-in for the bank and queue assertions | 113,191 cycles of all ten SRAMs' inputs equal to the RTL's | S8c | met |
| bench, gate-level runs | pass | 16 of 16 on RTL at 8.680 ns, four of them from a random start; 24 of 24 on the two netlists | S8c | met |
| coverage | 90% lines and branches | 99.50% lines, 98.72% branches | S8c | met |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 16 of 20; 5 survivors listed | S8c | met, survivors listed |
| scan | 8 chains, one clock each | 7 x 2,277 flops on core_clk, 294 on ctl_clk; shift simulation at 25 MHz passes | S8c | met |
| four-state after reset | no control output unknown | passes on the routed netlist and the RTL | S8c | met |
| hand-off views (own check) | abstract and models equal to the block | 384 of 384 port arcs within 5 ps or 1% at each corner, no waiver; keep-out open on Metal1 to Metal5 | S8c | met |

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
  sign-off runs. The extra rules were clean on layout R4 after 3 h 6 min
  (`runs/drc_extra.rst`); neither R7e nor R8 was run through them. The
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
- `ID` is 0x5EED0101 in both 1.3 and the grade, so software cannot tell
  them apart.

## Release 1.4

Release 1.4 is commit 9e3d1cb: the code of S8c and S8c's figures in
`runs/signoff.csv`. It is the 115.2 MHz grade of release 1.3, drop-in for
its outline and pins. The sources of record are 1.3's (`rtl/`, `tb/`); the grade has its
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

It builds both releases side by side. Release 1.3 is rebuilt from the 1.2
sources and held to the checksums of its signed-off layouts, its
constraints are compared with the period-driven ones (`make
check-sdc-period`), and its views are built. The grade gets the sign-off
command's lock, design, testbench, coverage and mutants, the scripts'
tests, the model check, the flow at full size from synthesis to R8's GDS
with the early run on its placement, the floorplan and scan check, the
netlist simulations with their broken copies, the equivalence links and
the 1.3 against 1.2 proof with broken copies, the routed checks, the views
with their check, and the drop-in check of its abstract against 1.3's.
`.ci/run` installs what it needs and calls it.

`make` builds the grade (release 1.4) and `make ... RELEASE=1.3` release
1.3. `make signoff` builds R8 and its views, runs the whole sign-off
command with `signoff/seedeater_grade.toml` and then the project's own
scripts (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`); `make
signoff-1.3` does the same for release 1.3 with
`signoff/seedeater_eco.toml`. Release 1.2's configuration,
`signoff/seedeater.toml`, still judges R7.

The project needs the machine's `signoff` command, OpenROAD-flow-scripts
with the IHP SG13G2 platform in `$FLOW_HOME`, the kit in `$PDK_ROOT`,
KLayout, and the synthesis, layout, simulation and equivalence tools named
in `tools/README.rst`. The specification is `doc/plan.rst` with
`doc/interface.rst`, and the run records are in `runs/`.
