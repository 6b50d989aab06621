# Seedeater-JD

Seedeater-JD is the decision-feedback joint detector of a TD-SCDMA/HSDPA
handset modem, built as one flat hard macro (`seedeater`) in IHP SG13G2 at
108 MHz. For each timeslot it takes two 16-by-16 Gram blocks and the
matched-filter outputs of both data fields, factors the 352-row banded
Hermitian matrix as L D L^H, whitens both fields by forward substitution and
slices every QPSK or 16QAM symbol in a back substitution that feeds each
decision into the rows still to come. It holds ten SRAM macros and, at four
lanes, 148,635 synthesized standard cells.

![routed layout at four lanes](runs/layout_routed.png)

The RTL is frozen (see below). The flow runs from synthesis to a merged GDS
with the project's own clock tree, SRAM clock lead, hold repair at both
corners and an ECO stage on the routed database. The design is **not
signed off**: the full sign-off run S2 passed 28 checks and failed one, the
RTL check, which cannot pair the registers of two-dimensional arrays in the
sequencer by name (see `signoff/pending`).

Figures come from the full sign-off run S2 on layout R1 (commit 8eba272,
which holds the frozen RTL; the layout is unchanged at the commit that
lands this README). Run names refer to `runs/runs.rst` and
`runs/signoff_runs.rst`.

## Targets and results

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock, both corners, both modes | 9.259 ns (108 MHz) | setup +0.365 ns, TNS 0 | S2 | met |
| hold, slow and fast corner | >= 0 | +0.052 ns; SRAM pins +0.136 ns slow, +0.085 ns fast | S2 | met |
| control clock | 26.042 ns, asynchronous | crossings bounded by set_max_delay 9.259 ns, 7 of 7 crossing items | S2 | met |
| port registers near the mean arrival | 500 ps with macros | 65 ps worst of 393 (core_clk), 32 ps of 62 (ctl_clk) | S2 | met |
| clock skew, insertion delay (own report) | | core_clk 0.168 ns skew, 1.82 to 1.98 ns; SRAM lead 0.27 to 0.78 ns (slow) | R1 | measured |
| stage balance (own script) | every ep stage at 0 to 2.245 ns slack | 0.404 to 1.096 ns, all six inside | R1 | met |
| broadcast cloning (own report) | no copy above 32 loads; equivalence | largest 32 of 217 copies; clone link of the equivalence check unproved | R1 | open |
| timeslot at 8 lanes (locked goal) | <= 36,000 cycles | 30,612.5 (56,075 at 4 lanes, normalized) | S2 | met |
| lane count | 4 to 12 | 4 | S2 | met |
| cells | about 100,000 (estimate) | 148,635 synthesized | S2 | 49% over the estimate |
| outline | 1.15:1 at 62% starting utilization | 2,673.12 x 2,324.70 um, 62.0% | R1 | met, frozen |
| static IR drop | <= 3% per rail | 0.058% (fed at every TopMetal1 pin) | S2 | met |
| power | | 106.5 mW on the workload (typical corner) | S2 | measured |
| routing, antennas, DRC, LVS | clean | 0 router violations; routing, antenna, main DRC decks, LVS pass | S2 | met (extra DRC rules not run) |
| equivalence | final netlist equal to the RTL | equivalence check RTL to synthesis proved; equiv (final to synthesized) pass; rtl check fails | S2 | open |
| bench, gate-level runs | pass | 15 of 15 on RTL; 22 of 22 on the two netlists | S2 | met |
| coverage | 90% lines and branches | 99.43% lines, 98.15% branches | S2 | met |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 16 of 20; 5 survivors show nothing at the ports at four lanes | S2 | met, survivors listed |
| scan | 8 chains, one clock each | 7 x 2,276 to 2,277 flops on core_clk, 293 on ctl_clk; shift simulation passes | R1 | met |
| four-state after reset | no control output unknown | passes on the routed netlist and the RTL | R1 | met |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the
review table (`doc/design_review.rst`), the bit-exact reference model, the
RTL at full size (frozen), the testbench, constraints for both modes,
synthesis, floorplan, power grid, scan swap and stitching, cloning,
placement, the clock trees with the SRAM clock lead, setup and hold repair
at both corners, routing, the ECO stage, the GDS merge, the hand-off views,
and the scripts for the clock report, stage balance, cloning report, scan
shift and four-state simulations, each seen to fail on a bad input.

Open, each with its reason in `signoff/pending` or `runs/signoff_runs.rst`:

- The RTL check of the sign-off command fails on 106 registers of the
  sequencer's two-dimensional arrays, which it cannot pair by name. Declaring
  the arrays packed made it worse (5,196 unproved), so the RTL stays as
  frozen and the row is marked as a limit of the command; the equivalence
  checker (RTL to synthesis) and the equiv check (synthesis to final)
  stand in.
- The equivalence chain proves the RTL equal to synthesis with the equivalence checker, and
  the sign-off command proves the final netlist equal to synthesis, but
  the equivalence checker gives no answer on the link through the cloned registers.
- The kit's extra DRC rules did not finish within an hour and were left
  for release; density was not checked. IR drop is fed at every TopMetal1
  pin shape, not at the chip's real feed points.
- The bank-conflict and queue assertions are not checked at gate level.
- The design holds 49% more cells than the 100,000 estimate.
- Five mutants survive; they change nothing at the ports at four lanes.
- The schedule model does not yet follow the RTL's read rules.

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
mutants, the model's and scripts' tests (`pytest`), the flow at full size
from synthesis to GDS, `signoff run --early` on the placed design, the
floorplan and scan-chain check, the scan shift and four-state simulations
on the routed netlist (each also on a broken copy, which must fail), the
RTL four-state simulation, the equivalence links that prove, with a broken
netlist that must fail, the cloning report, the clock report, and the
sign-off command's layout and timing checks on the routed design, which
fail on any miss that `signoff/pending` does not list. `.ci/run` installs
what it needs and calls it.

`make signoff` builds the layout and the hand-off views (`make views`:
GDS, LEF, Liberty at each corner, netlist, SPEF, SDC) and runs the whole
sign-off, then the balance script, the clock report, the scan shift and
four-state simulations, the floorplan check, the full equivalence chain and
the cloning report.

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
| `tb/` | the top-level testbench, the scan shift and four-state testbenches |
| `model/` | the reference model, the schedule model and the case generator |
| `tests/` | the model's and scripts' tests, with their cases (`tests/cases/`) |
| `flow/` | constraints, floorplan generator, grid, placement, clock tree, routing and ECO scripts, clock report |
| `tools/` | everything that names the tools |
| `scripts/` | the project's own checks (floorplan and chains, balance, cloning report) and generators |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the run table, run records and pictures |
