# Seedeater-JD

Seedeater-JD is the decision-feedback joint detector of a TD-SCDMA/HSDPA
handset modem, built as one flat hard macro (`seedeater`) in IHP SG13G2 at
108 MHz. For each timeslot it takes two 16-by-16 Gram blocks and the
matched-filter outputs of both data fields, factors the 352-row banded
Hermitian matrix as L D L^H, whitens both fields by forward substitution and
slices every QPSK or 16QAM symbol in a back substitution that feeds each
decision into the rows still to come. It holds ten SRAM macros and, at four
lanes, 148,635 synthesized standard cells.

<img src="runs/placement_units.png" width="480" alt="placed cells by unit">

The placement above colours each cell by unit (lanes red, reciprocal unit
orange, slice unit blue, sequencer purple, Gram expander green, input and
bank logic pink, register port cyan, SRAMs dark grey); the routed picture
is `runs/layout_routed.png`.

The design is **signed off**: the full sign-off run S3, one `make signoff`
from a clean checkout with an empty build folder, ended SIGNOFF PASS at
`seedeater` with 29 checks passed and nothing pending, and every script of
the project's own passed on the same build. Figures come from S3 on layout
R4 (commit 6139ff1, the code of release 1.0, and the release run at 9148dc8; `runs/signoff_runs.rst`,
`runs/signoff.csv`). Run names refer to `runs/runs.rst` and
`runs/signoff_runs.rst`.


## Targets and results

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock, both corners, both modes | 9.259 ns (108 MHz) | setup +0.396 ns, TNS 0 | S3 | met |
| hold, slow and fast corner | >= 0 | +0.066 ns, SRAM pins included | S3 | met |
| control clock | 26.042 ns, asynchronous | crossings bounded by set_max_delay 9.259 ns, 7 of 7 crossing items | S3 | met |
| port registers near the mean arrival | 500 ps with macros | 85 ps worst | S3 | met |
| clock skew, insertion delay (own report) | | core_clk 1.655 to 1.865 ns slow, 0.749 to 0.825 ns fast; ctl_clk 0.756 to 0.770 ns slow; SRAM lead by buffer chains | S3 | measured |
| stage balance (own script) | every ep stage at 0 to 2.245 ns slack | 0.396 to 0.999 ns, all six inside | S3 | met |
| broadcast cloning (own report) | no copy above 32 loads; equivalence | 217 copies (79 clones), largest 32 loads; both proofs that cover the copies pass | S3 | met |
| timeslot at 8 lanes (locked goal) | <= 36,000 cycles | 30,612.5 (56,075 at 4 lanes, normalized); schedule model equal to the RTL at 4, 8 and 12 lanes | S3 | met |
| lane count | 4 to 12 | 4 | S3 | met |
| die outline (locked goals) | 2,673.0 to 2,673.2 by 2,324.6 to 2,324.8 um | 2,673.12 x 2,324.70 um, 6,214,202 um2 | S3 | met |
| cells | about 100,000 (estimate) | 148,635 synthesized | S3 | 49% over the estimate |
| static IR drop, fed at the chip's TopMetal2 crossings | <= 3% per rail | VDD 0.052%, VSS 0.046% (0.62 and 0.56 mV) | S3 | met |
| power | | 108.1 mW on the workload (typical corner) | S3 | measured |
| routing, antennas, DRC, LVS | clean | 0 router violations; routing, antenna, main DRC decks, LVS pass; extra rules clean on the same layout | S3 | met |
| equivalence | final netlist equal to the RTL | rtl check passes (sequencer retimed); equiv check (synthesis to final) proves 16,263 registers; the equivalence checker proves RTL to synthesis | S3 | met |
| SRAM pin trace (own check) | gate-level stand-in for the bank and queue assertions | 113,191 cycles of all ten SRAMs' inputs equal to the RTL's | S3 | met |
| bench, gate-level runs | pass | 15 of 15 on RTL; 22 of 22 on the two netlists | S3 | met |
| coverage | 90% lines and branches | 99.43% lines, 98.15% branches | S3 | met |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 16 of 20; 5 survivors listed | S3 | met, survivors listed |
| scan | 8 chains, one clock each | 7 x 2,276 to 2,277 flops on core_clk, 293 on ctl_clk; shift simulation passes | S3 | met |
| four-state after reset | no control output unknown | passes on the routed netlist and the RTL | S3 | met |
| hand-off views (own check) | abstract and models equal to the block | 384 of 384 port arcs within 5 ps or 1% at each corner; keep-out open on Metal1 to Metal5 | S3 | met |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the
review table (`doc/design_review.rst`), the bit-exact reference model and
the schedule model (equal to the RTL's cycle counts at 4, 8 and 12 lanes),
the RTL at full size (frozen), the testbench, constraints for both modes,
synthesis, floorplan, the power grid with core Metal5 straps, scan swap and
stitching, cloning, placement, the clock trees with the SRAM clock lead,
setup and hold repair at both corners, routing, the ECO stage, the GDS
merge, the hand-off views with their own check, the integration notes, and
the project's own scripts (clock report, stage balance, cloning report,
scan shift and four-state simulations, SRAM pin trace, feed points, IR
map, views check, floorplan check), each seen to fail on a bad input.

Open or weak, with the reason in the run records:

- The kit's extra DRC rules are not part of the sign-off runs. Run once on
  layout R4 they finished with no violation after 3 h 6 min
  (`runs/drc_extra.rst`). The block carries no metal fill and density was
  not checked; the chip fills it (`doc/integration.rst`, Fill and density).
- The rtl check passes with the sequencer listed as retimed, because the
  check's RTL reader flattens its unpacked arrays while synthesis names their
  registers by element. Those points rest on the check's random cycles, not
  on proof; the equivalence checker proves RTL and synthesis equal and the
  equiv check proves synthesis and the final netlist equal. A patch that
  gives each array element its own register would let the entry go, but it
  changes the frozen RTL and was not applied.
- The equivalence checker gives no answer on the link through the cloned
  `bc_` registers (nine settings tried, `runs/signoff_runs.rst`). The
  cloning report relies on the two complete proofs instead and fails unless
  both pass.
- Five mutants survive at four lanes (`runs/mutants.rst`); 102 and 106 are
  caught at eight lanes, and no proof could clear any of them.
- The RTL bench fails from a random start: the `queued_address_read`
  assertion fires before reset has acted. The sign-off bench starts from
  reset and does not see it.
- The design holds 49% more cells than the 100,000 estimate.
- The IR figure assumes TopMetal2 rails 10 um wide every 150 um per net; the
  chip must rerun it with its real rails.

## Release 1.0

Release 1.0 is commit 9148dc8: the code of S3 (6139ff1, with the signoff
target also building the placed DEF) and S3's figures in
`runs/signoff.csv`.

| run | what | verdict |
|---|---|---|
| S3 | `make signoff SIGNOFF_ARGS=--record` from a clean checkout of 6139ff1 | SIGNOFF PASS, 29 checks; every project script passed |
| release | `signoff run signoff/seedeater.toml --release` from a clean checkout of 9148dc8 | SIGNOFF PASS, 30 checks, record included |
| extra DRC | the kit's extra rules on the same layout | 0 violations |

Signed off: the block at four lanes, every check of the sign-off command
and every project script, at the targets in the table above. Not signed
off or weak: the items listed above (rtl points of the sequencer on random
cycles, the clone link without a proof of its own, five surviving mutants,
density left to the chip, the assumed chip feed points).

The hand-off views come from `make views` on the routed layout, into
`build/flow/views`: GDS, LEF with the keep-out open, Liberty at the slow
and fast corners (one corner a session), the routed netlist, SPEF for each
corner and the SDC of both modes. `make check-views` holds them to the
block. The reference model and its vectors are in `model/` and
`tests/cases/` (`make model-check`, `doc/model.rst`). The integration notes
are `doc/integration.rst`.


## RTL freeze and outline

The RTL was frozen at commit bef10c7. The last changes came from the first
routed runs: the reciprocal product's final addition moved from `ep05_` into
`ep06_` (the stage balance), and the RTL assertions wait for a known reset
(the four-state simulation). Since then, an RTL change needs a reason from a
report, a review or a failing test, given in its commit message.

The outline follows from the measured cells at 62% starting utilization:
2.027 mm2 of synthesized cells plus 0.236 mm2 for the scan twins, 2.263 mm2
in all, over 3.650 mm2 of placeable area. The die is 2,673.12 by
2,324.70 um (`die_area_um2` = 6,214,202, aspect 1.150), the core 2,652.96 by
2,302.02 um. The south wall of three factor banks takes 2,373.44 um of the
core's width, which leaves a 279.5 um pin channel against the 50 um needed,
so utilization, not the wall, sets the outline. The derivation is in
`doc/plan.rst` (Floorplan).

`seedeater` is the only level. There is no hierarchy to join, so no flat
timing across levels is run; the sign-off timing is already flat.

## Building and testing

The test command is

    make test

It runs the sign-off command on the lock, design, testbench, coverage and
mutants, the model's and scripts' tests (`pytest`), the model check (the
vectors regenerated and the schedule model against the RTL's cycle
counts), the flow at full size from synthesis to GDS, `signoff run
--early` on the placed design, the floorplan and scan-chain check, the
feed-point check, the scan shift, four-state and SRAM pin-trace
simulations on the routed netlist (each also on a broken copy, which must
fail), the RTL four-state simulation, the equivalence links that prove with
a broken netlist that must fail, the sign-off command's layout and timing
checks with its equiv check on the routed design, the cloning report, the
clock report, and the hand-off views with their check. `.ci/run` installs
what it needs and calls it; it takes about 40 minutes.

`make signoff` builds the layout and the views and runs the whole sign-off
command (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`), then the
balance script, the IR map, the clock report, the scan shift, four-state
and SRAM trace simulations, the floorplan check, the equivalence links, the
cloning report, the views check, the model check and the placement
picture. The reference model runs on its own with `make model-check`
(`doc/model.rst`).

The project needs the machine's `signoff` command, OpenROAD-flow-scripts
with the IHP SG13G2 platform in `$FLOW_HOME`, the kit in `$PDK_ROOT`,
KLayout, and the synthesis, layout, simulation and equivalence tools named
in `tools/README.rst`, which also says which tool runs each step. Each
stage of the flow keeps a checksum of its scripts and generated settings
and runs again when their content changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `seedeater.sv` |
| `tb/` | the top-level testbench, the scan shift, four-state and SRAM trace testbenches |
| `model/` | the reference model, the schedule model and the case generator |
| `tests/` | the model's and scripts' tests, with their cases (`tests/cases/`) |
| `flow/` | constraints, floorplan generator, grid, placement, clock tree, routing and ECO scripts, view sessions, clock and global-route reports |
| `tools/` | everything that names the tools |
| `scripts/` | the project's own checks (floorplan and chains, balance, cloning report, views, SRAM trace, feed points, IR map) and generators, pictures included |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the run table, run records and pictures |
