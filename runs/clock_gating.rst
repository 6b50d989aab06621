Release 1.2: entry clock gates in the reciprocal unit
=====================================================

Release 1.1 clocked every register of a running unit in every cycle and
held unchanged values through a multiplexer in front of D. The estimate
(``gating_estimate.rst``) put 23.7 mW of the 31.5 mW that gating could save
in the reciprocal unit's pivot, row, column and z window registers, which
are written one entry at a time. Release 1.2 gives each of their 160
entries a ``cg_cell`` of its own behind the unit's gate (RTL ae537bc), with
``scan_en`` as its test pin. The other groups of the estimate (the Gram
expander's diagonal, the bank queues and the lanes' enable groups, about
7.4 mW together) stay ungated in this release.

Synthesis
---------

=====================================  ===========  ===========
synthesis, four lanes                  1.1 (S4)     1.2
=====================================  ===========  ===========
cells, SRAMs included                  148,645      133,757
standard-cell area (um2)               2,026,613    1,905,864
flops                                  16,151       16,151
clock gates                            6            166
utilization in the frozen core         61.99%       58.67%
=====================================  ===========  ===========

The 6,272 entry registers lost their hold multiplexers (14,888 cells and
120,749 um2 less). The die stays at 2,673.12 by 2,324.70 um, now an input of
the floorplan.

Layout at global route
----------------------

Both builds use the same flow settings, apart from one change that the
gates made necessary. With them the tree builder picked inverters for the
tree, and the SRAM lead script, which walks up the tree through buffers,
stopped. The tree is now built from buffers alone (``-no_inverters``, commit
102c74b), as the specification says.

Timing is the flow's own at global route (``flow/report_grt.tcl``, one
corner a session, clock-gating checks included). The 1.1 figures are the
same script on S4's global-route database.

==========================================  ===========  ===========  ===========
global route                                1.1 (S4)     1.2 (R6)     1.2 (R7)
==========================================  ===========  ===========  ===========
wire length (um)                            10,358,896   10,130,181   10,138,264
overflow after the last pass                1 edge       3 edges      1 edge
worst setup, slow corner (ns)               +0.487       +0.470       +0.436
setup TNS (ns)                              0.00         0.00         0.00
worst hold, fast corner (ns)                +0.007       +0.081       +0.099
hold buffers (tree stage, global route)     336, 424     330, 335     324, 254
setup buffers (tree stage)                  339          0            0
core_clk tree buffers built                 2,469        2,720        2,766
core_clk tree wire (um)                     321,973      578,752      574,131
core_clk tree skew by the builder (ps)      152.3        224.6        226.5
==========================================  ===========  ===========  ===========

R6 is the first 1.2 layout. R7 is the same code with the broadcast load
limit held after the placement repair (446a05f, see below), which moved two
load pins and so changed every later step a little.

The clock wire nearly doubles. Each entry's registers lie in bit columns
across the whole array, because their data and read paths are shared per
bit, so each gate's leaves span the array. Those leaves toggle only on
writes, so the extra wire costs little power. The three overflowed edges
were cleared by the detailed router, which ended with no violation, as S4's
one edge was.

``make entry-timing`` reads the gated entries at global route, one corner a
session. On R6 the worst D pin held by 0.171 ns at the fast corner and the
enables met setup by 1.440 ns at the slow corner. On R7::

    fast g_pivot_half   2304 D pins, worst hold 0.243 ns
    fast g_row          1024 D pins, worst hold 0.454 ns
    fast g_column        896 D pins, worst hold 0.178 ns
    fast g_z            2048 D pins, worst hold 0.296 ns
    fast gates           160 GATE pins, worst setup 5.728 ns, worst hold 0.570 ns
    slow gates           160 GATE pins, worst setup 1.236 ns, worst hold 1.506 ns

The worst fast-corner hold at global route is on the input pins (``gram_*``
and ``mf_*`` into their capture registers, +0.081 ns), not on the entry
registers, whose D pins are now driven straight by the write buses. On R6
the ECO stage found the routed layout at -0.511 ns of hold and +0.824 ns of
setup, repaired it, rerouted 11,963 nets and ended at +0.058 ns and
+0.536 ns. On R7 it found -0.472 ns and +0.999 ns, rerouted 5,749 nets and
ended at +0.055 ns and +0.590 ns. Both ended with 0 router violations.

Routed layout R6
----------------

The routed checks and power of the sign-off command (``--only sdc,
constrained,exceptions,macros,grid,placement,routing,antenna,parasitics,
slack,clocks,electrical,equiv,power``) all passed on R6, at +0.304 ns of
setup, +0.061 ns of hold and 83.8 mW. Its worst setup path was
``u_lanes.bc_wm[9]`` to ``g_lane[0].u_lane.ep02_re_high[25]`` (ep02),
whose data path did not change but which lost 0.15 ns to skew: the launch
clock arrived at 2.270 ns through twelve buffers and the capture clock at
2.118 ns through the lane gate. R6 then failed the cloning report in S5a
(``signoff_runs.rst``), which led to R7.

Clock tree by clock
-------------------

The clock report (``flow/clock_report.tcl``) on the routed layout with the
flow's extraction, S4's layout R5 against R7:

============================  ====================  ====================
slow corner                   1.1 (R5)              1.2 (R7)
============================  ====================  ====================
core_clk sinks                15,937                15,936
core_clk clock gates          6                     166
core_clk tree buffers         2,520                 2,809
core_clk insertion (ns)       1.724 to 1.974        2.156 to 2.345
core_clk mean arrival (ns)    1.915                 2.252
core_clk skew (ns)            0.250                 0.189
port registers, worst (ns)    0.099 (393)           0.079 (393)
ctl_clk insertion (ns)        0.422 to 0.427        0.424 to 0.431
ctl_clk tree buffers          44                    44
SRAM lead (ns)                0.31 to 0.91          0.58 to 0.98
============================  ====================  ====================

At the fast corner ``core_clk`` reads 0.937 to 1.019 ns (skew 0.082 ns) on
R7 and its 393 port registers lie within 0.029 ns of the mean. The
insertion delay rose by about 0.34 ns, since the tree below each entry gate
adds levels and the builder balances the free branches against them. No
port register is behind an entry gate. The symbol FIFO stays behind the
slice unit's gate as in 1.1.

Flops by their nearest gate
---------------------------

``scripts/clock_groups.py`` walks each flop's clock up the routed netlist
to its nearest gate and sums the clock-pin toggles of the workload
(sign-off activity file):

=================  ==========  ==========  ===============  ==========  ===============
nearest gate       gates 1.2   flops 1.1   toggles 1.1      flops 1.2   toggles 1.2
=================  ==========  ==========  ===============  ==========  ===============
none (free clock)  0           4,380       8,382            4,379       8,380
lane               4           1,912       3,800            1,912       3,800
reciprocal unit    1           7,259       13,101           987         1,781
pivot entry        64          0           0                2,304       13.3
row entry          32          0           0                1,024       11.8
column entry       32          0           0                896         0.3
z entry            32          0           0                2,048       0.8
slice unit         1           2,679       489              2,679       489
all                166         16,230      25,772           16,229      14,476
=================  ==========  ==========  ===============  ==========  ===============

Toggles are clock-pin toggles per core cycle, summed over the group.
Clock-pin toggles fall by 44%.

Sign-off, S4 against S6
-----------------------

S6 is the full sign-off run of release 1.2 (``signoff_runs.rst``), on
layout R7. Power is the sign-off command's, on the workload at the typical
corner with the activity of its own gate-level run.

==========================================  ================  ================
figure                                      1.1 (S4, R5)      1.2 (S6, R7)
==========================================  ================  ================
power on the workload (mW)                  106.94            83.67
of which clock network                      24.72             16.29
of which sequential                         55.24             39.98
of which combinational                      20.53             20.95
of which SRAMs                              6.45              6.45
internal, switching, leakage (mW)           76.82, 30.09,     58.21, 25.43,
                                            0.035             0.035
cells from synthesis, SRAMs excluded        148,635           133,747
placed cells                                161,726           148,633
cell area at sign-off (um2)                 2,356,637         2,266,850
utilization of the frozen core (floorplan)  61.99%            58.67%
clock gates                                 6                 166
core_clk tree buffers (clock report)        2,520             2,809
clock-pin toggles a cycle (all flops)       25,772            14,476
worst setup, slow corner (ns)               +0.536            +0.472
worst hold, fast corner (ns)                +0.026            +0.028
port registers from the mean (sign-off)     0.094 ns          0.086 ns
static IR drop, worst rail                  0.056%            0.074%
wire length (um)                            7,932,839         7,801,309
timeslot at 4 lanes (cycles)                56,075            56,075
==========================================  ================  ================

Power fell by 23.3 mW (21.8%), against the 23.7 mW that the estimate gave
the reciprocal unit's arrays. The clock network gave 8.4 mW and the flops
15.3 mW. The combinational part rose by 0.4 mW with the decoders of the
enables and the longer gated clock wires that the buffers' switching does
not count.

The worst setup path is now ``g_queue[1].u_queue.ep01_rdata[44]`` to
``g_lane[3].u_lane.ep02_re_high[23]`` (ep02, +0.472 ns), and the
sequencer's word map follows. The worst hold path is ``mf_data[9]`` into
``u_mf_input.in_data[9]`` (+0.028 ns), the same input-pin kind as in 1.1.
Every other 1.1 target holds on S6 (README, targets table).

The views check failed S5 on one arc: the model writer and the sign-off
timer give the ``a221oi_1`` on the symbol FIFO's read-pointer path
different delays from B1 (0.137 and 0.195 ns, output rising, slow corner,
same slew and load), so the model's ``sym_ready`` hold arc asks for 54 ps
(slow) and 26 ps (fast) more hold than the sign-off timer finds. That is on
the safe side for the chip. The check now takes written waivers, each for
one arc, one side and a bound (``flow/view_waivers.tsv``), and the two arcs
are waived with that reason. Every other arc stays within 5 ps or 1%.

Not done in this release: the other enable groups of the estimate (the
Gram expander's diagonal, the bank queues' entries and the lanes' enable
groups, about 7.4 mW by the estimate) stay ungated.
