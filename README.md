# Seedeater-JD

Seedeater-JD is the decision-feedback joint detector of a TD-SCDMA/HSDPA
handset modem, built as one flat hard macro (`seedeater`) in IHP SG13G2 at
108 MHz. For each timeslot it takes two 16-by-16 Gram blocks and the
matched-filter outputs of both data fields, factors the 352-row banded
Hermitian matrix as L D L^H, whitens both fields by forward substitution and
slices every QPSK or 16QAM symbol in a back substitution that feeds each
decision into the rows still to come. It holds ten SRAM macros and, at four
lanes, about 148,000 synthesized cells.

![placed design at four lanes](runs/placed_lanes4.png)

The design is **not signed off**. The flow reaches detailed placement; a
trial with the stock clock tree and router routed it with no violations
(`runs/route_trial.rst`). The project's own clock tree, hold repair, GDS and
the full sign-off run are the next work; every open
check stands in `signoff/pending`.

## Targets and results

Figures come from commit 93fc97c (LANES = 4) unless the run says otherwise.
Run names refer to `runs/runs.rst`.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock, slow corner | 9.259 ns (108 MHz) | placed WNS +0.412 ns, TNS 0 (ideal clocks) | P5 | open until routed |
| hold, slow and fast corner | >= 0 | -0.592 ns placed, unrepaired, slow only | P5 | open |
| control clock | 26.042 ns, asynchronous | crossings bounded by set_max_delay 9.259 ns; early sign-off passes | P5 early | open until routed |
| timeslot at 8 lanes (locked goal) | <= 36,000 cycles | 30,612 (56,075 at 4 lanes, normalized) | bench workload | met |
| lane count | 4 to 12 | 4 | synthesis | met |
| cells (estimate) | about 100,000 | 148,324 with SRAMs | synthesis at 93fc97c | 48% over the estimate |
| outline | about 1.15:1, 62% start utilization | 2,669.3 x 2,324.7 um (1.148:1), 61.85% | P5 | met at placement |
| keep-out, pins, macro orientation, layers | architecture floorplan | floorplan check: 189,069 passed, 0 failed | P5 | met at placement |
| bench on RTL | pass | 15 of 15 items (11 runs, 11.4 s) | bench at 5999162 | met |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30 (one proved equal), 16 of 20; 5 survivors show nothing at the ports at four lanes | mutants at 5999162 | met, survivors open |
| stage balance | every ep stage 75% to 100% | ep06 6.50 ns below the 6.74 ns floor | P5 (placement) | open |
| broadcast cloning | no clone above 32 loads, equivalence | largest 21 loads; eqcheck not finished | P5 | open |
| static IR drop | <= 3% per rail | not run | | open |
| router DRC | none | 0 violations with the stock tree and router (trial, not yet in the flow) | T2 | open until in the flow |
| DRC, LVS, antennas | clean | not run (no GDS) | | open |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the
review table (`doc/design_review.rst`), the bit-exact reference model and its
vectors, the full RTL at full size with every unit and all ten SRAMs, the
self-checking testbench, constraints for both modes, synthesis, the
floorplan generator, the power grid, scan swap and stitching, the cloning
stage and placement, and the lane count.

Open: clock tree and hold repair at both corners, routing, ECO, GDS, the
full sign-off run, the balance and cloning reports on sign-off timing, the
equivalence proof of the placed netlist, static IR drop, coverage in CI,
better tests for the five surviving mutants, the scan shift and four-state simulation scripts, and RTL
freeze. The area estimate of 100,000 cells is missed (see
`runs/synthesis_counts.rst`). The schedule model does not yet follow the
RTL's read rules (`doc/plan.rst`, open items).

## Building and testing

The test command is

    make test

It runs the sign-off command on the lock, design and testbench
(`signoff run signoff/seedeater.toml --only lock,design,bench,mutants`), the model's
tests (`pytest`), synthesis and the layout flow at full size through
detailed placement, `signoff run --early` on the placed design, and the
project's floorplan check. `.ci/run` installs what it needs and calls it.

The project needs the machine's `signoff` command, OpenROAD-flow-scripts
with the IHP SG13G2 platform in `$FLOW_HOME`, the kit in `$PDK_ROOT`, and the
synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, which also says which tool runs each step.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `seedeater.sv` |
| `tb/` | the top-level testbench |
| `model/` | the reference model, the schedule model and the case generator |
| `tests/` | the model's tests and the generated cases (`tests/cases/`) |
| `flow/` | constraints, floorplan generator, power grid and placement scripts |
| `tools/` | everything that names the tools |
| `scripts/` | the project's own checks and generators |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the run table, run records and pictures |
