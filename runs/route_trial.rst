Trial clock tree and global route
=================================

Run T1 took the placed database of P5 (commit 93fc97c, LANES = 4) through the
stock flow's clock-tree and global-route steps with the committed
``flow/config.mk``, six threads and ``SKIP_CTS_REPAIR_TIMING = 1``. The
project has no clock-tree or routing scripts yet, so this run shows only how
far the stock settings are from the plan. It loads the slow corner alone.

==========================================  ====================================================================
Figure                                      T1
==========================================  ====================================================================
core_clk insertion delay                    1,473 to 2,265 ps
core_clk skew                               793 ps
ctl_clk insertion delay, skew               495 to 502 ps, 7 ps
clock wire                                  324 mm (core_clk)
setup endpoints repaired at global route    32 of 32
hold buffers inserted (slow corner)         2,412 for 6,819 endpoints
global-route overflow                       0
usage Metal2 / 3 / 4 / 5                    16.6 / 23.2 / 28.6 / 20.9%
tightest area                               116% of what detailed routing can fill, 0.3% of the die above 100%
==========================================  ====================================================================

The same trial then ran the stock detailed route (run T2), which ended with
no violations::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 7909348 um.
    Total wire length on LAYER Metal2 = 1702247 um.
    Total wire length on LAYER Metal3 = 2273214 um.
    Total wire length on LAYER Metal4 = 2245650 um.
    Total wire length on LAYER Metal5 = 1688235 um.
    Total wire length on LAYER TopMetal1 = 0 um.

The router's antenna check found no violation after its repair. Timing on
the routed trial was not extracted or read.
The stock tree's skew of 793 ps on ``core_clk`` is the first problem: it is
8.6% of the period, and it drives most of the 6,819 hold endpoints. The next
step is a tree script of the project's own with the planned SRAM clock lead,
a skew bound, and hold repair at both corners. The fast corner, extraction,
GDS and sign-off were not run on the trial.
