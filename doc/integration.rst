==============================
Seedeater-JD integration notes
==============================

Seedeater-JD is delivered as one flat hard macro, ``seedeater``, in IHP
SG13G2. It uses Metal1 to Metal5 for signals and Metal5 and TopMetal1 for
its grid. TopMetal2 over the macro belongs to the chip.


Hand-off views
==============

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - full layout, macros merged
   * - LEF
     - outline, pins, obstructions on Metal1 to TopMetal1
   * - Liberty
     - timing models at the slow (1.08 V, 125 C) and fast corners
   * - netlist
     - routed, with scan stitched
   * - SPEF
     - extracted parasitics of the routed design
   * - SDC
     - the block's constraints for the ``func`` and ``shift`` modes
   * - reference model
     - bit-exact model of the arithmetic, with its vectors

``make views`` builds them from the repository into ``build/flow/views``.
The Liberty models are written from the routed block, one corner to a
session, from a copy of the final SDC without its driving cells. The SDC of
the views is the flow's final one, in which the test controls are free; the
``func`` and ``shift`` modes are ``flow/seedeater_func.sdc`` and
``flow/seedeater_shift.sdc``. Figures that rest on the SRAMs' abstract
models are estimates.


Outline and keep-out
====================

The outline is fixed at RTL freeze: the die is 2,673.12 by 2,324.70 um
(6.214 mm2, 1.150:1), with the core 10.08 um inside it at the sides and
11.34 um at the top and bottom. The block is built at four lanes, and the
floorplan generator derives the die from the four-lane netlist at 62%
starting utilization (``doc/plan.rst``, Outline at RTL freeze).

A 300 um square at the north-east corner of the die is kept out for the
chip's process monitor. The block has no cells, rows or wires on Metal1 to
Metal5 in it. Its TopMetal1 straps do cross the square at their usual
pitch, so the monitor's connections come down between them.


Pins
====

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - neighbour
   * - west
     - Metal3
     - ``gram_*``, ``mf_*``
     - channel estimator and despreader, abutting
   * - east
     - Metal3
     - ``sym_*``
     - demapper, across a channel
   * - south
     - Metal2 and Metal4
     - ``reg_*``, clocks, resets, ``scan_*``, ``test_mode`` (101 pins)
     - modem control, clock and reset generation, test access

The west pins sit beside their SRAM pairs in the west column. The south
pins lie at the mouth of the 50 um channel at the east end of the south
wall. The port budgets assume that the estimator and despreader drive the
west inputs with 40% of the core period left, that the demapper takes 50%
of it at the east edge, and that the register master takes 45% of the
control period. Inputs are modelled as driven by ``sg13g2_buf_2``.
Outputs are modelled with 10 fF on the west edge, 30 fF on the east edge
and 20 fF on the south edge. The interface specification gives the
handshakes.


Power
=====

The block's power pins are its TopMetal1 straps, vertical, 4.0 um wide at a
pitch of 75.6 um for each of VDD and VSS. Below them the Metal1 followpins
connect straight up to the straps, and the SRAMs connect to them through
Metal5 straps across their Metal4 supply stripes.

We assume that the chip feeds the grid at the points where its TopMetal2
rails cross our TopMetal1 straps, through TopVia2 at every crossing. The
static IR drop limit of 3% per rail is owned wholly by this level and
measured from those feed points. The chip's drop down to the feed points
adds to it and must come out of the chip's own budget. If the chip's rails
do not cross every strap, the block's figure no longer holds and must be
rerun with the real feed points.


Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - port
     - ``func``
     - ``shift``
     - notes
   * - ``core_clk``
     - 108 MHz
     - 25 MHz
     - driven as by ``sg13g2_buf_8``
   * - ``ctl_clk``
     - 38.4 MHz, asynchronous to ``core_clk``
     - 25 MHz
     - driven as by ``sg13g2_buf_8``
   * - ``core_rst_n``
     - active low, asynchronous
     - direct in ``test_mode``
     - held low at least 208.3 ns
   * - ``ctl_rst_n``
     - active low, asynchronous
     - direct in ``test_mode``
     - held low at least 208.3 ns

The block's clock trees start at the ports. Their insertion delay on the
routed layout is 1.82 to 1.98 ns for ``core_clk`` and 0.74 to 0.79 ns for
``ctl_clk`` at the slow corner, and 0.79 to 0.87 ns and 0.33 to 0.34 ns at
the fast corner (run R1). The port budgets count from the registers' mean
arrival, so the chip's tree should balance to that mean: 1.90 ns for
``core_clk`` and 0.78 ns for ``ctl_clk`` at the slow corner.

Each reset pin is synchronized to its own clock inside the block. A reset
shorter than the minimum may leave a crossing out of step. The clocks must
run while a reset is held, because the synchronizers and the reset of every
flop need clock edges. Either reset may be applied alone, and the
specification states what each does.


Scan
====

Full scan uses eight chains, stitched by location. Chains 0 to 6 shift on
``core_clk`` and chain 7 on ``ctl_clk``, each from ``scan_in[n]`` to
``scan_out[n]``. Shift runs at 25 MHz with ``scan_en`` and ``test_mode``
high. ``test_mode`` opens every clock gate and passes the reset pins
straight to the flops. The chain lengths are in the stitching report of the
release.


What the chip provides
======================

- ``core_clk`` at 108 MHz and ``ctl_clk`` at 38.4 MHz, both at 25 MHz for
  scan shift, entering at the south edge.
- Resets held low for at least 208.3 ns with the clocks running.
- ``scan_en`` and ``test_mode`` low in functional operation.
- TopMetal2 rails crossing the block's TopMetal1 straps, with TopVia2 at
  each crossing, and an IR budget at chip level that excludes this block's
  3%.
- The process monitor in the north-east keep-out, with its connections
  from TopMetal1 or above.
- Neighbours that meet the port budgets: the estimator and the despreader
  abutting on the west edge, the demapper across a channel on the east edge,
  and the register master on ``ctl_clk`` at the south edge.
- Input scaling with headroom. z has the 16-bit format of the
  matched-filter input and saturates (counted) when the whitened value
  outgrows it. The test cases keep the matched-filter values and the Gram
  diagonal below 30,000, and the estimator should scale to the same rule.
- Gram and matched-filter sources that keep their streams within one
  timeslot of each other and tag each timeslot with the same 2-bit number
  on both streams, a number that changes from one timeslot to the next
  (t mod 4 for timeslot t).
