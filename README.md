# Seedeater-JD

Seedeater-JD is the decision-feedback joint detector of a TD-SCDMA/HSDPA
handset modem, built as one flat hard macro (`seedeater`) in IHP SG13G2 at
108 MHz (release 1.3) and 115.2 MHz (releases 1.4 to 1.6). For each
timeslot it takes two 16-by-16 Gram blocks and the matched-filter outputs
of both data fields, factors the 352-row banded Hermitian matrix as
L D L^H, whitens both fields by forward substitution and slices every QPSK
or 16QAM symbol in a back substitution that feeds each decision into the
rows still to come. It holds ten SRAM macros and, at four lanes, 135,213
synthesized cells in release 1.6, beside 2,937 spare cells.

<img src="runs/placement_units_r10.png" width="480" alt="placed cells of layout R10 by unit">

The placement above is layout R10 of release 1.6, each cell coloured by
unit (lanes red, reciprocal unit orange, slice unit blue, sequencer purple,
Gram expander green, input and bank logic pink, register port cyan, SRAMs
dark grey); the short light grey rows on a grid are the spare clusters.

The design is **signed off** as release 1.6, which mends three faults of
release 1.5: a second commit during a timeslot now takes effect at the next
timeslot start, the hand-off SDC files stand alone, one file a mode, and
the balance report judges the path into the factor banks as the last
stage. Release 1.6 is a new layout, R10, from the 1.6 RTL with spare cells
placed by release 1.5's plan and its identity pairs, and reads `ID`
0x5EED1103. Its
abstract equals release 1.5's, so it drops into the same place. The full
sign-off run S10, one `make signoff SIGNOFF_ARGS=--record` from a clean
checkout of 26e0cd7 with an empty build folder, ended SIGNOFF PASS at
`seedeater_spare` with 30 checks passed (the two faults among them) and
nothing pending, and every project script passed, the balance report and the cloning report
among them. The figures below come from S10 (`runs/release_1_6.rst`,
`runs/signoff_runs.rst`, `runs/signoff.csv`).

`rtl/` and `tb/` hold release 1.6's sources, and `make` builds release 1.6
alone. Releases 1.3 to 1.5, with the 1.3 ECO, the 1.5 metal change and
the proofs against earlier RTL, are built at commit 2d8491e (`make
RELEASE=1.3`, `1.4` or `1.5` there); their scripts and patches stay in the
tree (`eco/`, `flow/functional_eco.tcl`, `flow/metal_eco*.tcl`,
`scripts/eco_cones.py`, `scripts/metal_eco_*.py`, `scripts/netlist_diff.py`,
`tools/metal.mk`) but are not part of the build or the landing test.

## Targets and results

Release 1.6 at 115.2 MHz, run S10 on layout R10 (commit 26e0cd7):

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock, both corners, both modes | 8.680 ns (115.2 MHz), at most the specification's 9.259 ns | setup +0.415 ns (func), +2.642 ns (shift), TNS 0; period goal met | S10 | met |
| hold, slow and fast corner | >= 0 | +0.086 ns | S10 | met |
| control clock | 26.042 ns, asynchronous | crossings and reset pins bounded by set_max_delay 8.680 ns in both modes, 7 of 7 crossing items | S10 | met |
| balance (`scripts/balance.py` on the sign-off timing) | every element-pipeline stage, the path into the factor banks as the last, between 75% and 100% of the period after uncertainty (6.302 to 8.402 ns) | ep01 92.7%, ep02 95.1%, ep03 94.3%, ep04 92.9%, ep05 95.1%, ep06 89.1%, banks 84.1% (write queue 81.3%, macro enables 84.1%, masks 76.7%, addresses 70.6%, data pins 39.1%) | S10 | met; the data-pin hop alone is below the floor (What is open) |
| cloning (`make cloning-report`) | the registers that steer all lanes cloned from placed timing, no clone above 32 loads, equivalence holding | 138 `bc_` registers, 217 copies of which 79 clones, largest load 32, 0 over; RTL to synthesis proved (2,919 points) and the sign-off equiv check 6 of 6 | S10 | met |
| port registers near the mean arrival | 3% of the period or 500 ps with macros | 111 ps (sign-off), 122 ps worst slow (own clock report) | S10 | met |
| clock insertion delay (own report) | | core_clk 2.220 to 2.447 ns slow, 0.974 to 1.061 ns fast, 166 gates and 2,826 buffers | S10 | measured |
| timeslot at 8 lanes (locked goal) | <= 36,000 cycles | 30,612.5 (56,075 at 4 lanes, normalized) | S10 | met |
| commits during a timeslot | the last set committed before a timeslot starts runs in it; with enable clear committed, no further timeslot starts | `commit_replace` and `commit_stop` pass on the RTL and both netlists; the old acknowledge, planted as a fault, fails the bench | S10 | met |
| hand-off constraints (own check) | each mode's SDC stands alone | read alone and in both orders in one session, clocks, case analysis and timing equal to the block's constraints; the 1.5 form fails | S10 | met |
| drop-in for release 1.5 (own check) | outline, pins and keep-out of 1.5 | abstract equal to R9m's: 212 pins with layer and position, 12 keep-out rectangles, outline 2,673.12 x 2,324.70 um | R10 | met |
| `ID` | 0x5EED1103 | read by the bench on the RTL and both netlists; a bench expecting 1.5's value fails (fault `previous_id`), and so does the four-state run | S10 | met |
| spare cells | a cluster within reach of every cell | 2,937 cells (33,634 um2) in 79 clusters; farthest placed cell 270.7 um from a cluster (limit 300 um); none in a scan chain | R10, own check | met |
| utilization of the frozen core | <= 62% | 58.85% synthesized and scan cells (floorplan check) | S10 | met |
| cells | about 100,000 (estimate) | 135,213 synthesized | S10 | 35% over the estimate |
| static IR drop, fed at the chip's TopMetal2 crossings | <= 3% per rail | VDD 0.045%, VSS 0.057% (0.55 and 0.68 mV) | S10 | met |
| power | | 89.3 mW on the workload at 115.2 MHz (typical corner), clock network 17.6 mW; 1.5: 89.7 mW | S10 | measured |
| routing, antennas, DRC, LVS | clean | 0 router violations; routing, antenna, main DRC decks, LVS pass; the kit's extra rules clean on R10 (`make drc-extra`) | S10 | met |
| equivalence | final netlist equal to the RTL | rtl check 7 of 7, equiv check 6 of 6 against the synthesis; RTL to synthesis and the identity wrapper links proved (`make equiv-synthesis`) | S10 | met |
| bench, gate-level runs | pass | 16 of 16 on RTL at 8.680 ns; 24 of 24 on the two netlists | S10 | met |
| coverage | 90% lines and branches | 99.50% lines, 98.73% branches | S10 | met |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 16 of 20; 5 survivors listed | S10 | met, survivors listed |
| scan | 8 chains, one clock each | 7 x 2,277 flops on core_clk, 294 on ctl_clk; a zero-delay shift through every chain with core_clk at 9.259 ns and ctl_clk at 26.042 ns passes; the 25 MHz shift mode is covered by static timing | S10 | met |
| four-state after reset | no control output unknown | passes on the routed netlist and the RTL | S10 | met |
| hand-off views (own check) | abstract and models equal to the block | 384 of 384 port arcs within 5 ps or 1% at each corner (largest difference 4.3 ps slow, 1.5 ps fast), no waiver | S10 | met |

## What is open

- No constraint holds the control reset's path through the configuration
  request to the core within the 7.5 ns by which the bus outlasts the
  core's copy at 108 MHz (the crossing bound is one core period), and the
  layout's delays on that path were not reported.
- The bank stage of the balance lies inside the window through its
  control paths (84.1%); the hop from the write queue to the macros' data
  pins has no logic and takes 39.1% of the usable period, so judged alone
  it would be below the floor. The macro-pin groups also depend on the
  SRAM clock lead of about 1.0 ns.
- The bench no longer checks that commits written while another is
  crossing collapse into one while a timeslot runs: that window is now 4 to
  8 control cycles long and was not reached. The sign-off bench runs the
  two new tests at one seed (a QAM16 change at a gap of 30 control
  cycles); the other changes and twelve lanes ran only in direct runs of
  the bench (`runs/release_1_6.rst`).
- The hand-off constraints check compares timing at the slow corner only,
  and its choice of each port budget's reference register is the slow
  corner's; generated clocks, clock groups, latency and multicycles are not
  in the block's constraints, so how they would be written back is not
  tested. The files were not read at chip level.
- The sign-off command runs at most 12 bench runs, so the bench adds no
  random-start seeds for the status crossing; the four random-start runs
  end with aimed core resets (`runs/status_reset_bench.rst`).
- The rtl check pairs every register by name, but 1,043 of 51,155 compare
  points (products in the lanes, the reciprocal unit and the slice unit, and bank
  and address sums) rest on its random cycles, because its prover stops at
  its conflict limit. The project's equivalence links prove RTL to
  synthesis and synthesis to layout.
- The link through the cloned `bc_` registers has no proof of its own. The
  cloning report relies on the two complete proofs around it.
- Five mutants survive at four lanes (`runs/mutants.rst`); two are caught
  at eight lanes, and no proof could clear any of them.
- The kit's extra DRC rules and the density rules are not part of the
  sign-off runs. The extra rules ran once on R10's GDS with `make
  drc-extra` (clean, 6 decks of the maximum rule set with 0 errors, 69
  min, `runs/drc_extra.rst`); density was not checked. The block carries
  no metal fill, and the chip fills it (`doc/integration.rst`).
- The units are not placed in the rows and spine of the plan's first
  floorplan; a trial of that arrangement failed global route
  (`runs/placement_plan.rst`).
- The design holds 35% more cells than the 100,000 estimate.
- Other enable groups that the gating estimate found worth gating (about
  7.4 mW) stay ungated (`runs/gating_estimate.rst`).
- The IR figure assumes TopMetal2 rails 10 um wide every 150 um per net; the
  chip must rerun it with its real rails.
- The spare flops sit on no clock: a metal fix that uses one must also
  bring a clock branch to its cluster, which changes clock wiring and needs
  the chip's timing. No fix has yet used a spare gate.
- The 62% limit is judged by the floorplan check (synthesized and scan
  cells over the placeable area): R10 is 58.85% there, and the spares add
  about 0.9 points that this figure does not count.
- `ID` is 0x5EED0101 in both 1.3 and 1.4, so software cannot tell those
  two apart.
- The unit tests of the older releases' ECO and metal-change scripts
  (`tests/test_eco_cones.py`, `tests/test_frozen_table.py`,
  `tests/test_metal_eco.py`) are left out of the landing test with the
  flows that use them; they run at 2d8491e.
- The earlier releases keep the open items listed at 2d8491e, among them
  release 1.3's proof gap between its ECO netlist and a fresh synthesis
  (`runs/eco_1_3.rst`) and the run of release 1.3's configuration after
  the 1.5 source change, which memory stopped twice
  (`runs/signoff_runs.rst`).

## Release 1.6

Release 1.6 is commit 08bcc32: the code of S10 (26e0cd7), in which only a
comment of the bench and the expected identity of a script test have
changed since, with S10's figures in `runs/signoff.csv` (recorded in
a922dc5) and the run records; later commits change documents and run
records only. The three faults and their fixes are recorded in
`runs/release_1_6.rst`:

- `rtl/cdc.sv` acknowledges a configuration transfer once the core has
  copied the set, so a later commit replaces the held copy and the next
  timeslot runs on the newest one, and a commit with enable clear stops the
  detector after the running timeslot. `commit_pending` now clears when the
  core has copied the set, also while a timeslot runs (interface
  specification, Configuration and Where requests meet). The bench's commit
  run adds `commit_replace` and `commit_stop`, which fail on the 1.5 RTL at
  four and twelve lanes, and the sign-off configuration plants the old
  acknowledge as a fault that the bench must catch.
- The views' `seedeater_func.sdc` and `seedeater_shift.sdc` are the block's
  constraints in each mode as the timer holds them, written back with
  `write_sdc`: each sets its own clocks, period and case analysis and reads
  no variable, environment or helper. `make check-handoff-sdc` reads them
  alone and in both orders in one session (`doc/integration.rst`, Views).
- `scripts/balance.py` judges the path into the factor banks as stage 7:
  the write-queue registers and the data, address, mask and enable pins of
  the six factor-bank macros, every group of every bank required.

`ID` moves to revision 0x03 (0x5EED1103), since software sees the change
of `commit_pending`. The sign-off configuration is
`signoff/seedeater_spare.toml` with `spare/design.json`.

| run | what | verdict |
|---|---|---|
| R10 | `make layout` at 509368d, 68b5c46 and in S10 at 26e0cd7 | DEF md5 6821d30d each time |
| drop-in | `scripts/compare_lef.py` on R10's abstract against release 1.5's (R9m, built at 2d8491e) | PASS, 0 differences in SIZE, ORIGIN, 212 pins and 12 OBS |
| S10 | `make signoff SIGNOFF_ARGS=--record` from a clean checkout of 26e0cd7 | SIGNOFF PASS, 30 checks, both faults caught; every project script passed, in 70 min |
| release | `signoff run signoff/seedeater_spare.toml --release` on S10's build, checked out at 08bcc32 | SIGNOFF PASS, 31 checks, record 21 of 21 |
| extra DRC | `make drc-extra` on R10's GDS, in S10's clone at 08bcc32 | clean, 6 decks with 0 errors, 69 min; a first attempt beside S10 was stopped for memory |
| CI, first | `.ci/run` with an empty HOME on a clean checkout of 99884f0 | failed in 35 min on two script tests that still expected R9's identity in `spare/design.json`; every other step passed |
| CI | `.ci/run` with an empty HOME on a clean checkout of 08bcc32 | passed in 35 min (2,083 s) |

## Earlier releases

Each release is the code of its full sign-off run with that run's figures
in `runs/signoff.csv`. The layouts of releases 1.2 to 1.5 (R7, R7e, R8, R9
and R9m) build at commit 2d8491e, where they rebuild to the checksums of
the signed-off ones (`eco/layouts.md5`, `eco/layout_r8.md5`) and
`signoff/seedeater.toml`, `seedeater_eco.toml`, `seedeater_grade.toml` and
`seedeater_metal.toml` judge them; release 1.1 builds at its own commit.

| release | commit | layout | what it added | sign-off |
|---|---|---|---|---|
| 1.5 | b5ca540 | R9, R9m | spare cells and a metal-programmable `ID`, set to 0x5EED1102 by a metal-only change of R9 (`runs/release_1_5.rst`, `runs/drc_extra.rst`) | S9m SIGNOFF PASS, 31 checks; release run 32 checks, record 21 of 21 |
| 1.4 | 9e3d1cb | R8 | the 115.2 MHz grade of 1.3, drop-in for its outline and pins (`runs/speed_grade.rst`) | S8c SIGNOFF PASS, 29 checks; release run 30 checks |
| 1.3 | f038651 | R7e | `STATUS[5]` and `ID` 0x5EED0101 by a functional ECO on R7 (`runs/eco_1_3.rst`) | S7 SIGNOFF PASS, 30 checks; release run 31 checks |
| 1.2 | 964eacf | R7 | clock gates on the reciprocal unit's windows, the frozen die, proved equal to 1.1 (`runs/clock_gating.rst`) | S6 SIGNOFF PASS, 29 checks; release run 30 checks |
| 1.1 | 43fd97a | R5 | a register for each walker and queue entry, the worst paths (`runs/worst_paths.rst`) | S4 SIGNOFF PASS, 29 checks; release run 30 checks |

## Building and testing

The test command is

    make test

It runs the steps that need no layout (the sign-off command's lock,
design, testbench, coverage and mutants, the scripts' tests, the model
check and the four-state run of the RTL) beside the layout steps: R10 from
synthesis to GDS with the early sign-off run on its placement and the
spare and pair check after every stage, the floorplan and scan check, the
netlist simulations with their broken copies and the run that expects
release 1.5's identity, the equivalence links and the cloning report, the
sign-off command's routed checks, the clock report, the views, the views
check and the hand-off constraints check. `.ci/run` installs what it
needs and calls it.

`make layout` builds R10 and `make views` its hand-off views into
`build/spare/views`: GDS, LEF with the keep-out open, Liberty at the slow
and fast corners, the routed netlist, SPEF for each corner and the SDC of
each mode. `make signoff` builds R10 and its views, runs the whole sign-off
command with `signoff/seedeater_spare.toml` and then the project's own
scripts (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`). `make
drc-extra` runs the kit's extra DRC rules on the release's GDS with a copy
of the block settings that turns them on. The integration notes are
`doc/integration.rst`; the reference model is in `model/`
(`doc/model.rst`).

The project needs the machine's `signoff` command, OpenROAD-flow-scripts
with the IHP SG13G2 platform in `$FLOW_HOME`, the kit in `$PDK_ROOT`,
KLayout, and the synthesis, layout, simulation and equivalence tools named
in `tools/README.rst`. The specification is `doc/plan.rst` with
`doc/interface.rst`, and the run records are in `runs/`.
