Core Metal5 straps and chip feed points (R2 to R4)
==================================================

The specification puts the grid on Metal5 and TopMetal1, but R1 had Metal5
straps only over the SRAMs, and its IR figure was fed at every TopMetal1
pin shape. These runs add core Metal5 straps and move the IR check's feed
to the points where the chip's TopMetal2 rails cross the TopMetal1 straps.

Feed points
-----------

``scripts/feed_points.py`` writes ``signoff/feed_points.toml`` from the
routed DEF. It assumes TopMetal2 rails 10 um wide, alternating VDD and VSS,
each net every 150 um (VDD centred at y = 37.5 um, VSS at 112.5 um), with
one feed point at the centre of each crossing with a TopMetal1 strap of the
same net: 560 points on VDD and 525 on VSS. ``make feed-points`` fails when
the committed list no longer matches the layout. On R1 the drop with these
points was 0.044% on VDD and 0.083% on VSS (IR check alone, run ``ir_r1``),
against 0.058% fed at every pin in S2.

R2, straps over rails of their own net
--------------------------------------

Metal5 runs parallel to the Metal1 rails, so a strap of the other net over
a rail would sit in that rail's via stack to TopMetal1. The first grid put
each 2.0 um strap over a rail of its own net, VSS at y = 26.46 + 75.6k um
and VDD 9 rows higher, joined to the TopMetal1 straps by TopVia1 arrays.
The grid builder stopped with PDN-0179 (unrepaired channels on every strap
row) until each strap segment also got one four-cut stack down to its rail.

Global route judged the change sound (R1b is R1 rebuilt at the start of
this work, the same layout):

======  ===============  ===========  ===============  ==============  ===============
run     first-pass       final        Metal5 capacity  wire length um  setup after GR
        overflow tracks  overflow     (tracks)                         repair (ns)
======  ===============  ===========  ===============  ==============  ===============
R1b     4,646            1 edge       1,652,949        10,392,305      +0.548
R2      4,307            0            1,567,853        10,511,451      +0.482
R4      4,724            1 edge       1,565,729        10,458,154      +0.466
======  ===============  ===========  ===============  ==============  ===============

The routed R2 then failed two checks of the sign-off command::

    fail drop/VDD: 4.4167 % (at most 3), 53 mV at rebuffer33219 (2649.57, 892.247)
    fail drop/VSS: 3.9821 % (at most 3), 47.8 mV at _154500_ (2645.39, 480.307)
    fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_core_clk/X 9 (at most 8)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer36667/X 308.1 fF (at most 300)

The drop map showed the drop on single rows, one under every strap. The
grid builder had left out the stacks from those rails to TopMetal1 (12,240
rail stacks against 13,609 in R1), because the strap of the same net
occupies their Metal5 level, so each of those rails was fed only through
its one four-cut stack and along 0.44 um of Metal1.

The new placement also gave the ``core_clk`` root buffer two tree children,
and with seven SRAM clock chains tapped at the root it drove nine loads. The
capacitance miss is on a repair buffer whose routed load the flow's nominal
extraction puts under the limit, while the sign-off slow corner, at maximum
RC, puts it over.

R3 and R4, the fixes
--------------------

- Grid (R4). Each Metal5 strap now lies mid-row between a VDD and a VSS
  rail (VSS at y = 28.35 + 75.6k um, VDD at 66.15 + 75.6k um, 2.0 um wide),
  so no rail is under a strap. The rail stacks pass 0.58 um beside the
  straps, all 13,609 are built, and the grid builder needs no extra stack.
- Clock root (R3). An SRAM chain whose tree node is at the fanout limit of
  8 starts at a hub buffer beside that node's driver, fed from the same net,
  so it keeps the node's arrival.
- Capacitance (R3, R4). The routed ECO runs ``repair_design`` with a 20%
  capacitance and 10% slew margin, to allow for the corner extraction.

R3 cleared the fanout miss but kept one capacitance miss (322.2 fF at
``rebuffer45480``, ECO margin still 5%). R4 has all three fixes. The sign-off
command's layout and timing groups (sdc, constrained, exceptions, macros,
grid, placement, routing, antenna, parasitics, slack, clocks, electrical,
power and IR) passed all 14 checks on R4:

=======  ==========  =========  ===========  ==========  ==========  ==========
run      setup ns    hold ns    electrical   IR VDD %    IR VSS %    power mW
=======  ==========  =========  ===========  ==========  ==========  ==========
R1 (S2)  +0.365      +0.052     pass         0.058 (a)   0.058 (a)   106.5
R1b      n/a         n/a        n/a          0.044       0.083       106.5
R2       +0.278      +0.041     8 misses     4.417       3.982       107.3
R3       +0.439      +0.049     2 misses     not run     not run     not run
R4       +0.396      +0.066     pass         0.052       0.046       108.1
=======  ==========  =========  ===========  ==========  ==========  ==========

(a) fed at every TopMetal1 pin shape; S2 gives one figure for both rails.

The worst VDD drop on R4 is 0.62 mV at (1,315, 733) um and the worst VSS
drop 0.56 mV at (2,645, 1,266) um, against 36 mV (3% of 1.2 V at the
typical corner of the power check). ``make ir-map`` draws each rail from
the check's voltage files: ``ir_vdd.png`` (whole die, bins of about 10 um)
and ``ir_vdd_worst.png`` and ``ir_vss_worst.png`` (400 um around the worst
point, bins of 4 um), with white for no drop and red for the rail's worst.

At global route on R4 the worst setup endpoints per unit were the
sequencer (+0.331 ns), the bank queues (+0.465), the lanes (+0.468), the
slice unit (+0.479) and the reciprocal unit (+0.519), against +0.397,
+0.550, +0.636, +0.608 and +0.620 on R1b (``make pnr-grt-report``). The
straps cost the lane band and the spine about 0.1 to 0.17 ns there, and
routing with the ECO gave +0.396 ns at sign-off.

The placement picture ``placement_units.png`` (R4, ``make
placement-picture``) colours each cell by unit: lanes red, reciprocal unit
orange, slice unit blue, sequencer purple, Gram expander green, input and
bank logic pink, register port cyan, clock tree grey and SRAMs dark grey.
Gates that synthesis named without hierarchy take the unit of the nearest
named register through nets of up to 64 pins, so the borders between units
are approximate.
