Runs
====

One row for each run that decided something. Placement rows (P) are at the
slow corner (1.08 V, 125 C) with 5% OCV and 3% setup uncertainty, ideal
clocks, on placement parasitics, with hold before any repair. Routed rows
(R) are the sign-off command's timing of the routed layout: setup is the
worst of both modes at the slow corner, hold the worst at either corner, on
its own extraction. Area is the synthesized standard-cell area (SRAMs
excluded).

===  =======  =====  ==========  ======  ======  ==========  ===========  ==========  ================================
Run  RTL      LANES  Stage       WNS ns  TNS ns  Hold ns     Overflow     Router DRC  Cell area mm2
===  =======  =====  ==========  ======  ======  ==========  ===========  ==========  ================================
P1   16fee5d  8      placement   -2.23   -2,605  n/a         not routed   not routed  2.934
P2   3fb7da9  8      placement   -0.942  -88.7   n/a         not routed   not routed  2.96 (233,806 cells)
P3   3fb7da9  8      placement   +0.081  0.00    n/a         not routed   not routed  2.96
P4   3e057d1  8      placement   +0.132  0.00    -0.60       not routed   not routed  2.74 (213,513 cells)
P5   93fc97c  4      placement   +0.412  0.00    -0.592      not routed   not routed  2.018 (148,324 cells)
T1   93fc97c  4      global rt   n/a     n/a     n/a         0            not routed  2.018
T2   93fc97c  4      det. route  n/a     n/a     n/a         0            0           2.018
R0   870619c  4      GDS         +0.468  0.00    -0.013      0            0           2.018
R1   8eba272  4      GDS         +0.365  0.00    +0.052      0            0           2.027 (148,645 cells with SRAMs)
R2   a25c726  4      GDS         +0.278  0.00    +0.041      0            0           2.027
R3   trial    4      GDS         +0.439  0.00    +0.049      0            0           2.027
R4   2a4c4f1  4      GDS         +0.396  0.00    +0.066      1 edge (a)   0           2.027
U1   521f088  4      global rt   -2.480  -449.4  +0.034 (b)  18,996       not routed  2.027
R5   521f088  4      GDS         +0.536  0.00    +0.026      0            0           2.027
R6   ae537bc  4      GDS         +0.304  0.00    +0.061      3 edges (a)  0           1.906 (133,757 cells with SRAMs)
R7   ae537bc  4      GDS         +0.472  0.00    +0.028      1 edge (a)   0           1.906
R7e  684f35d  4      ECO on R7   +0.472  0.00    +0.028      0 (c)        0           1.907 (133,819 cells, patched)
R8a  3f3739f  4      GDS (d)     +0.557  0.00    +0.079      0 (a)        0           1.915 (135,357 cells with SRAMs)
R8b  a756cae  4      GDS (d)     +0.645  0.00    +0.071      0 (a)        0           1.915
R8c  a37923e  4      GDS (d)     +0.383  0.00    +0.061      0 (a)        0           1.915
R8   30ba46c  4      GDS         +0.483  0.00    +0.078      0 (a)        0           1.915 (135,347 cells with SRAMs)
R9   cfb5310  4      GDS         +0.187  0.00    +0.076      0 (a)        0           1.916 (135,063 cells with SRAMs)
R9m  cfb5310  4      GDS (e)     +0.187  0.00    +0.076      0 (a)        0           1.916 (135,063 cells with SRAMs)
R10  26e0cd7  4      GDS         +0.415  0.00    +0.086      0            0           1.912 (135,213 cells with SRAMs)
===  =======  =====  ==========  ======  ======  ==========  ===========  ==========  ================================

R0 is the first run of the project's own clock tree, SRAM lead, routing and
GDS, on the RTL before freeze; its two hold misses were on the scan-in port
paths. R1 is the frozen RTL with the ECO stage and the renamed scan port
buffers, and it is the layout of the full sign-off run S2.

R2 to R4 add the core Metal5 straps and feed the IR check at the chip's
TopMetal2 crossings. R2 put the straps over rails of their own net and
failed IR (4.4%) and two electrical items; R3 mended the clock root's fanout
with the R2 grid and a 5% ECO margin, from scripts that were not committed
as run; R4 has the straps mid-row and passed the command's layout and
timing groups with 0.052% drop. The RTL column gives the commit of the
flow as well. (a) At global route, cleared by detailed routing.

U1 places the units in the plan's rows and spine with placement guides;
its global route failed and the flow keeps unfenced placement (b: no hold
repair after the failed route). R5 is the sequencer with one register per
walker and queue field (521f088) on the R4 flow, and it is the layout of
release 1.1: the assertion edits that followed leave the netlist byte for
byte the same, and the layout rebuilt from them has the same DEF.

R6 is the first layout of release 1.2: the reciprocal unit's entry
registers behind gates of their own (ae537bc), on the frozen die, with the
tree built from buffers alone (flow of 6e999d9). It is the layout of S5a,
and the build that made it and S5a's clean build gave the same DEF. Two
broadcast copies had 33 loads there. R7 holds them to 32 after the
placement repair (flow of d5c70c0) and is the layout of S5 and S6.

R7e is R7 with the functional ECO of release 1.3 (the RTL patch of
684f35d, the ECO stage of 17b7cb0): 93 cells in and 19 out, no R7 cell
moved (c: the ECO's incremental global route of the changed nets). Its
area is that of the 1.2 synthesis netlist with the ECO's cones, which
sign-off compares the layout with (``eco_1_3.rst``).

R8a to R8 are the 115.2 MHz grade (release 1.4): the 1.3 RTL synthesized
afresh at 8.680 ns, with 1.3's floorplan and flow and the grade's
constraints. Its rows are at 8.680 ns and 0.278 ns of setup uncertainty.
R8b adds 80 ps of hold repair at the west inputs, R8c places 1.3's pins,
and R8 (built as R8d) fixes them; R8 is the layout of S8 and S8c. (d) The
flow's own figures after its routed ECO stage, at its extraction: the
sign-off run of R8a was stopped by the machine running out of memory
after its slack check had passed, and R8b and R8c were not signed off.

R9 is the grade with 2,972 spare cells (34,038 um2, not counted in the
area) and 32 pairs of identity ties, from the 1.5 RTL at 0x5EED0101
(release 1.5); R9m is the metal-only change of R9 that sets 0x5EED1102.
(e) Six nets rerouted in Metal1 to Metal3, no cell changed. R9 is the
layout of S9 and R9m of S9m (``release_1_5.rst``).

R10 is release 1.6: the 1.6 RTL at 0x5EED1103 through the flow of R9, with
2,937 spare cells in 79 clusters (33,634 um2, not counted in the area). It
is the layout of S10 (``release_1_6.rst``).

Records: ``grid_and_feed.rst`` (R2 to R4), ``synthesis_counts.rst`` (cell counts and the lane count),
``placement.rst`` (P1 to P5 and the early sign-off run), ``route_trial.rst``
(T1 and T2, the stock clock tree and routing on P5), ``signoff_runs.rst``
(R0, R1 and the full sign-off runs S1 to S4), ``placement_plan.rst`` (U1
against the flow at global route), ``rtl_equivalence.rst`` (the rtl check
without the retimed entry and the 1.0 to 1.1 and 1.1 to 1.2 proofs),
``gating_estimate.rst`` and ``clock_gating.rst`` (release 1.2),
``eco_1_3.rst`` and ``status_reset_bench.rst`` (release 1.3),
``speed_grade.rst`` (release 1.4), ``release_1_5.rst`` and ``drc_extra.rst`` (release 1.5),
``release_1_6.rst`` (release 1.6).
