Placement against the plan
==========================

The plan's floorplan puts two rows of ``LANES / 2`` lanes against the north
and south walls, with a spine between them that carries the broadcast
registers, the reciprocal unit at its centre, the Gram expander at its west
end and the slice unit at its east end. The flow fences no unit, so the
placer decides where each unit goes. We measured where the units sit in the
released layout R4, built the planned arrangement once with placement
guides (run U1), and compared it at global route with the current flow on
the current RTL (commit 521f088). The planned arrangement lost on every
figure, and the flow stays as it is.

Where the units sit in R4
-------------------------

``scripts/unit_positions.py`` reads a placed DEF, its netlist and the
Liberty and LEF views. It gives each cell the unit of
``scripts/placement_picture.py`` (lanes split by lane) and prints the cell
count, area, centroid, spread (RMS distance from the centroid) and the
bulk box, that is the 10th to 90th percentile in x and in y. It then splits
the reciprocal unit's registers into two clusters and traces each register
group's cone forward to the next registers, SRAM pins and ports, and back
to the registers and ports that feed it, with clock, reset and scan pins
left out. The register port gets the same cone tables. It was run on R4's
``6_final.def`` and ``6_final.v`` with the typical views::

    P=$FLOW_HOME/platforms/ihp-sg13g2; S=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
    python3 scripts/unit_positions.py --def 6_final.def --netlist 6_final.v \
        --liberty $P/lib/sg13g2_stdcell_typ_1p20V_25C.lib $S/lib/RM_IHPSG13_1P_{1024x64,512x32,1024x32}_c2_bm_bist_typ_1p20V_25C.lib \
        --lef $P/lef/sg13g2_stdcell.lef $S/lef/RM_IHPSG13_1P_{1024x64,512x32,1024x32}_c2_bm_bist.lef

All figures are in um, on the die of 2,673.12 x 2,324.70 um:

===================  ======  =====  =============  ======  ==========================
Unit                 Cells   mm2    Centroid       Spread  Bulk box, x and y
===================  ======  =====  =============  ======  ==========================
lane 0               9,066   0.109  1,033 / 1,119  263     855 to 1,206, 815 to 1,366
lane 1               9,018   0.110  687 / 1,199    266     503 to 810, 981 to 1,397
lane 2               6,939   0.089  1,697 / 1,274  280     1,393 to 1,966, 1,022 to 1,457
lane 3               6,414   0.084  1,545 / 1,188  205     1,380 to 1,742, 1,015 to 1,382
lane array, shared   23,038  0.252  1,259 / 1,046  512     706 to 1,911, 735 to 1,374
reciprocal unit      43,919  0.774  2,052 / 923    848     781 to 2,604, 406 to 1,756
slice unit           24,706  0.370  1,128 / 1,710  429     633 to 1,680, 1,533 to 1,899
sequencer            12,182  0.184  1,731 / 668    421     1,389 to 2,029, 444 to 871
Gram expander        2,825   0.045  1,766 / 1,507  713     683 to 2,322, 1,431 to 1,612
input and bank       18,008  0.232  1,241 / 1,074  703     474 to 1,856, 403 to 1,756
register port        2,640   0.056  2,222 / 1,175  273     2,104 to 2,325, 1,022 to 1,366
===================  ======  =====  =============  ======  ==========================

The four lanes and the shared lane logic (broadcast registers, bank grant,
adder tree) form one block in the middle of the band. The reciprocal unit
is a third of the cell area and lies in two parts whose centroids are
1,569 um apart:

- Part A, 2,138 registers at (841, 581), bulk 526 to 1,201 by 423 to 745,
  above banks 3 and 4. It holds the two z windows (``z_window0`` and
  ``z_window1``, 1,024 registers each) and a few column registers
  (``diag_word``, ``col_rm``, ``pend_rm``, ``r7_rm``, ``z_count``).
- Part B, 5,121 registers at (2,384, 866), bulk 2,087 to 2,614 by 287 to
  1,565, in the east channel and beside it. It holds the pivot buffer
  (2,304 registers, at the channel's south end beside the south pins), the
  row buffer (1,024), the diagonal and shift windows (896) and the pivot
  scaler and reciprocal pipelines (``ps0`` to ``ps3``, ``r1`` to ``r7``),
  which sit at the north end next to the Gram expander.

No register of the unit reads or drives an SRAM pin or a port. The cones
show what holds each part:

==========================  =================================================  ===================================================
Register group (part)       Reads                                              Drives
==========================  =================================================  ===================================================
``z_window0`` (A)           itself; 33 ends in lane 0                          itself; 36 broadcast registers at (1,059, 678)
``z_window1`` (A)           itself; 32 ends in lane 1                          itself; 36 broadcast registers at (805, 752)
``pivot_buffer`` (B)        2,381 ends of part B (products, column select)     itself; 36 broadcast registers at (2,101, 610)
``row_buffer`` (B)          384 bank read registers, 96 ends in lane 2         itself; 32 broadcast registers
``pivot_d`` (B)             289 Gram expander ends at (2,265, 1,534)           135 ends of part B
``r7_scale`` (B)            18 Gram expander ends                              21 ends of parts A and B
==========================  =================================================  ===================================================

The large arrays have a few dozen nets to the rest of the block against
thousands among their own registers, so the placer puts them wherever room
is left once the lanes, the bank logic and the sequencer have settled. The
z windows follow lanes 0 and 1 and their broadcast registers into the free
room south of the lane block. The pivot scaler and reciprocal pipelines
follow the Gram expander, which the placer put at the east end, and the
pivot buffer fills the east channel.

The register port sits at (2,219, 1,173), 1,173 um north and 193 um west of
the centroid of its ``reg_*`` and ``ctl_*`` pins in the south channel.
Leaving out clock, reset and scan pins, it shares 346 nets with the
sequencer, 126 with the reciprocal unit and 76 with the Gram expander,
against about 60 port nets (16 used bits of ``reg_wdata``, 10 of
``reg_addr``, 32 of ``reg_rdata``, request and acknowledge). The crossing
registers pull it north: ``u_cdc.cfg_hold`` (50 registers) drives 50
sequencer registers at (2,124, 1,405), ``u_cdc.cfg_offer`` drives 136
sequencer and 42 Gram expander ends, and the status snapshot
(``u_cdc.last_factor_cycles`` and the other counters) reads the sequencer's
counters at (2,205, 1,186).

The same script on the current flow's global-route database (521f088)
shows that these places are not stable from run to run. The lanes again
form one block, but the reciprocal unit's arrays (5,547 registers) now lie
at the west end and its pipelines (1,712) at the north-east, 1,525 um
apart, the slice unit and the sequencer moved to the south-east and east,
and the register port sits in the south channel, 221 um north of its pins.

The planned arrangement (U1)
----------------------------

``flow/unit_guides.tcl`` builds one region and group per unit before global
placement, and ``flow/unit_guides_release.tcl`` removes them after it, so
that the later repair, clock and hold buffers are legalized freely. The
boxes come from the database. The band runs from the south wall's top to the
north wall's bottom, both less the macro halo, and from the west column's
east halo to the core's east edge, lower under bank 2. Each box holds its
unit's cell area at the placement density (0.68). Other cells join the unit
of the nearest named register through nets of at most 64 pins, as in the
unit picture.

- Lanes 0 and 1 lie against the north wall and lanes 2 and 3 against the
  south wall, each row along the factor banks' pin faces (1,957 um) and as
  deep as its lanes need (171 and 143 um).
- The spine fills the 992 um between the rows. The Gram expander takes its
  west end (65 um), the slice unit its east end (587 um), and the reciprocal
  unit with the shared lane logic the centre of what is left (1,518 um).
- The register port fills the south channel from its pins up (277 um).
- The sequencer and the input and bank logic have no box.

The trial ran from synthesis to global route in ``build/place/trial`` with
eight threads::

    make pnr-grt FLOW_BUILD=$PWD/build/place/trial PNR_THREADS=8 \
        PRE_GLOBAL_PLACE_TCL=$PWD/flow/unit_guides.tcl \
        POST_GLOBAL_PLACE_TCL=$PWD/flow/unit_guides_release.tcl

Its synthesized netlist and floorplan database are identical to the
current flow's. Global routing failed with GRT-0116 after its extra
iterations::

    [WARNING GRT-9012] 15% of the die asks for more than detailed routing can fill, up to 292% near (403.2, 1474.2) um.
    [INFO GRT-0018] Total wirelength: 16233557 um

The U1 figures below are read from the database that the failed step wrote,
so no timing repair ran after global routing.

Comparison at global route
--------------------------

Both columns are the same RTL and flow, built at eight threads. The current
flow's column is read from its ``5_1_grt.odb``. Timing is the slow corner on
global-route parasitics. The per-unit table of ``flow/report_grt.tcl``
lists the 400 worst ends of each path group, so the unit and stage rows
below were taken over every ``core_clk`` end in a session of the same
setup. A stage endpoint is the data pin of a register under ``u_core``
whose name starts with ``epNN_``, as the balance script counts it.

========================================  ===================  =====================================
Figure                                    current flow         U1, planned band
========================================  ===================  =====================================
cells at global route (fillers excluded)  162,864 (2.361 mm2)  167,163 (2.411 mm2)
wire length                               10,342,353 um        16,233,557 um (+57%)
overflow of the first routes              3,061 tracks         63,779 tracks
overflow after the extra iterations       0                    18,996, route failed
die above 100% of what routing can fill   0.5%                 15.3%
worst setup, TNS                          +0.487 ns, 0         -2.480 ns, -449.4 ns
setup at the end of the clock-tree stage  +0.37 ns             -1.07 ns
worst setup: lanes                        +0.570               -2.480
worst setup: sequencer                    +0.487               -1.757
worst setup: Gram expander                +1.398               -0.594
worst setup: reciprocal unit              +0.769               -0.339
worst setup: bank queues (``g_queue``)    +0.593               -0.072
worst setup: slice unit                   +0.589               +0.443
worst setup: register port (``ctl_clk``)  +8.166               +8.167
worst setup: stage ep01                   +0.593               -0.072
worst setup: stage ep02                   +0.607               -2.341
worst setup: stage ep03                   +0.588               -2.231
worst setup: stage ep04                   +0.585               -1.844
worst setup: stage ep05                   +0.635               -1.409
worst setup: stage ep06                   +1.103               +0.997
worst hold                                +0.166 ns            +0.034 ns (no repair at global route)
hold buffers after the clock-tree stage   343                  290
hold buffers at global route              767                  not run
power estimate on the workload            204 mW               250 mW (+23%)
========================================  ===================  =====================================

The power figures are estimates. They use the typical-corner Liberty and
global-route parasitics, with the workload activity that the sign-off
command's power check recorded on R4 set on the pins of every register,
clock gate, SRAM and port (the names that both netlists share) and the rest
propagated. The same method gives 206 mW on R4's own global route, where
the sign-off run on the routed and extracted R4 gave 108.1 mW, so the
method reads about 1.9 times high, mostly in the propagated combinational
activity. It serves only to compare the two columns. The difference is
switching power (124 against 83 mW), which follows the wire length.

Why the planned band lost
-------------------------

- The worst path runs from ``u_core.u_lanes.grant_bank[2]`` to
  ``u_core.u_lanes.grant_addr[1]``. The bank grant decides every lane's
  bank access in one cycle, so with the lanes in two rows its logic crosses
  the spine twice. The path climbs from y = 1,436 to the north row at
  1,795, runs down to the south row at 495, back up to 1,795 and ends at
  1,266, about 3.5 mm of wire in one cycle.
  Stages ep02 to ep05, which all run through the lanes, lose 2 to 3 ns in
  the same way.
- The sequencer, with no box, was pushed into the pockets left between the
  north lane row and the spine and into the east channel at both ends. Its
  worst internal path (``next_col`` to ``nxt_res_bank``) set the clock-tree
  stage's -1.07 ns.
- Congestion lies in a strip from y = 1,375 to 1,750 across the whole band,
  where the north lane row, the squeezed sequencer and bank logic and the
  top of the spine meet. Of the nets at the overflowing gcell edges between
  y = 1,250 and 1,750, counted at each edge, 45% have every pin in the
  reciprocal unit, which the spine box packed at the placement density.
- The spine has no room at the plan's own starting utilization. With every
  box at 62% instead of 68%, the guide script stops: the spine centre needs
  1,717 um of the 1,489 um left between the Gram expander and the slice
  unit.

We made no second trial. The two largest losses come from the arrangement
itself: the rows of lanes separate the lanes that the grant logic serves
together, and the spine must hold 64% of the cell area. A correction of either
gives up the planned band, and the result would be the block of lanes that
the flow already builds.

Decision
--------

The current flow stays. The guide scripts are not hooked into the flow;
they are kept as the record of U1 and run only from make's command line as
shown above. The plan's floorplan section now describes the band as built.

Not run or not checked: U1 was not detailed-routed, and its timing is that
of a failed global route without the flow's repair. Each column is one
placement seed. The current flow's column comes from a build that another
run made and went on routing; its global-route database was copied at
04:42 UTC. The reciprocal unit's two parts are found by a two-cluster
split of its register positions, which assumes two parts.

.. image:: placement_units_r4.png
   :width: 480
   :alt: R4 placed cells by unit

.. image:: placement_units_trial.png
   :width: 480
   :alt: U1 placed cells by unit after the clock-tree stage

The first picture is R4 (``runs/placement_units.png``). The second is U1's
placement as global routing read it, drawn by ``scripts/placement_picture.py``
from a DEF written from that database. The colours are those of the unit
picture: lanes red, reciprocal unit orange, slice unit blue, sequencer
purple, Gram expander green, input and bank logic pink, register port cyan.
