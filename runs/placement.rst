Placement runs
==============

Every run goes from the synthesized netlist through the floorplan, the power
grid, the scan flop swap, global placement, the cloning stage for the ``bc_``
registers, chain stitching and detailed placement (``make place``). Timing is
read at the slow corner with ideal clocks.

P1 and P2, timing-driven placement
----------------------------------

P1 ran with wire-length-driven global placement and no setup repair. It
missed by 2.23 ns, TNS -2,605 ns, with 978 failing endpoints from the
sequencer's column registers (``u_core.u_sequencer.col[0]``) to the result
address and bank registers. The core was restructured there, and P2 turned on
timing-driven global placement, which took WNS to -0.942 ns.

P3, setup repair before legalization
------------------------------------

The worst path of P2 was the factor-bank read capture into the lanes::

    u_core.g_queue[0].u_queue.ep01_rdata -> g_lane[*].ep02_re_high   (260 endpoints)

About 2.6 ns of the 9.6 ns path was a weak capture flop and a ``buf_2``
driving 0.33 pF of wire across the lane band. A setup repair before
legalization sizes these drivers. WNS went from -0.942 to +0.081 ns.

P5, four lanes
--------------

With the lane count set to four (see ``synthesis_counts.rst``) the die is
2,669.3 by 2,324.7 um (aspect 1.148), sized by 62% utilization of the
placeable area (61.85% as built, 2.253 mm2 of cells with scan against
3.642 mm2 placeable).

========================  =========  =========
Figure                    P4 (8)     P5 (4)
========================  =========  =========
Worst setup slack         +0.132 ns  +0.412 ns
Setup TNS                 0          0
Hold (ideal, unrepaired)  -0.60 ns   -0.592 ns
ep01 worst path           8.85 ns    8.569 ns
ep02                      8.55 ns    8.351 ns
ep03                      8.52 ns    8.392 ns
ep04                      7.61 ns    7.744 ns
ep05                      8.49 ns    8.271 ns
ep06                      5.90 ns    6.496 ns
Largest clone load        32         21
========================  =========  =========

The balance window is 6.74 to 8.98 ns. ep06 lies below it in both runs, so
the balance result is not met yet. It is judged on sign-off timing after
routing, and ep06 is the stage that must take logic from ep05.

The cloning stage made 217 ``bc_`` registers and copies, none above 32 load
pins counted through buffers. The eight chains hold 2,270 or 2,271 flops each
on ``core_clk`` (chains 0 to 6) and 293 on ``ctl_clk`` (chain 7).

Early sign-off and floorplan check of P5
----------------------------------------

::

    PASS  lock         2 of 2 items passed
    N/A   placement    an early run judges only taps, and this kit needs none
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          23 of 23 items passed
    SIGNOFF PARTIAL seedeater (not signed off)

    floorplan check: utilization 61.8% (target 62%, sized by utilization), 189069 passed, 0 failed

The first early run failed ``sdc`` on a setup uncertainty of 0.27777 ns
against the locked 0.278 ns, on scan ports without a port budget and on a
10 fF shift-mode load on the west edge. The uncertainty is now rounded up to
the picosecond and the scan and shift-mode ports have budgets.

Not run
-------

Clock tree, hold repair, routing, GDS and the full sign-off run. The fast
corner is not loaded in the flow. The placed netlist's equivalence proof did
not finish within 30 minutes (235 points open) and is not in CI.

.. image:: placed_lanes4.png
