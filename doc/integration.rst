==============================
Seedeater-JD integration notes
==============================

Seedeater-JD is delivered as one flat hard macro, ``seedeater``, in IHP
SG13G2. It uses Metal1 to Metal5 for signals and Metal5 and TopMetal1 for
its grid. TopMetal2 over the macro belongs to the chip.


Views
=====

``make views`` builds the hand-off views from the routed layout into
``build/flow/views``, after building the layout itself. Each corner is
written in a session of its own, because with both corners loaded the fast
model takes the slow clock-to-output times.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - how it is made
   * - GDS
     - ``seedeater.gds``
     - the flow's final GDS, SRAMs merged
   * - LEF
     - ``seedeater.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, then
       ``scripts/lef_keepout.py`` opens the keep-out
   * - Liberty
     - ``seedeater_slow.lib``, ``seedeater_fast.lib``
     - ``write_timing_model`` with one corner loaded, from
       ``flow/seedeater_func.sdc`` in the ``flow`` mode without its
       ``set_driving_cell`` lines
   * - SPEF
     - ``seedeater_slow.spef``, ``seedeater_fast.spef``
     - ``extract_parasitics`` with the flow's rules spread to maximum RC
       (slow) and minimum RC (fast) by ``scripts/corner_rules.py``
   * - netlist
     - ``seedeater.v``
     - the routed netlist, scan stitched, without the antenna diodes
   * - SDC
     - ``seedeater_func.sdc``, ``seedeater_shift.sdc``
     - the block's constraints of both modes, copied from ``flow/``
   * - reference model
     - ``model/`` in the repository
     - bit-exact model of the arithmetic, with its vectors

The models are written in the ``flow`` mode, in which ``scan_en`` and
``test_mode`` are free, so they hold the shift paths as well as the
functional ones. The chip sets the mode by its own case analysis. The
driving cells are left out because they name the slow library and would
count into every arc. The SDC files source the sign-off command's port
budget helper (``at_mean_arrival``), which the chip's timing run needs as
well.

The kit's own corner rules extract about three times the capacitance of the
flow's rules on this layout (0.49 against 0.16 pF on ``sym_data[15]``), so
only their spread is used: the flow's rules are scaled by the median ratio
of corner to nominal, for coupling (x1.105 and x0.896), fringe (x1.155 and
x0.852) and resistance (x1.170 and x0.830).

The stock abstract obstructs Metal1 to TopMetal1 over the whole outline,
the keep-out included. ``scripts/lef_keepout.py`` cuts every obstruction
back to the outline less the 300 um square, so the square is open on
Metal1 to Metal5. On TopMetal1 only the VDD and VSS straps cross it, as pin
shapes, and the monitor's connections can come down between them.


Views check
-----------

``make check-views`` runs ``scripts/check_views.py`` on the views folder.

- The LEF's SIZE and ORIGIN must match the routed DEF's die, and every pin
  its name, direction, layer, shapes and edge. No obstruction or pin shape
  below TopMetal1 may enter the keep-out.
- The GDS may hold nothing in the keep-out but TopMetal1, and that exactly
  the LEF's TopMetal1 pin shapes, so opening TopMetal1 there hides no
  metal.
- Each corner's model is read into sta under a top that holds it as its one
  instance. The routed DEF with that corner's SPEF is read into openroad.
  Both read ``flow/seedeater_func.sdc`` in the ``flow`` mode without the
  driving cells, as the models were written. A driving cell would give a
  different delay into the model's lumped pin than into the routed net.
- For every port, clock and side, the worst path gives the arc: setup and
  hold time for an input, early and late clock-to-output time for an
  output. The model's arc must be within 5 ps or 1% of the layout's.
  Port budgets drop out of the comparison, because the model session
  counts them from the model's clock pin and the layout from the
  registers' mean arrival.
- With ``--selftest`` the check also runs on a copy of the LEF with one pin
  moved by 10 um and a Metal3 obstruction put into the keep-out, on the
  GDS with the square moved 600 um west into the logic, and on a copy of
  the slow model with one output's clock-to-output table raised by 50 ps.
  It fails unless all three are caught.

On layout R1b (the routed layout in ``build/flow`` when the views were
added) the LEF matches the DEF's outline and all 212 pins, and the keep-out
is open on Metal1 to Metal5. In the GDS the square holds the seven
TopMetal1 straps and nothing else. The timing part fails on eight arcs:

.. list-table::
   :header-rows: 1

   * - arcs
     - slow
     - fast
   * - compared
     - 380
     - 380
   * - within the limit
     - 376, largest difference 6.2 ps (``sym_last``, clock to output)
     - 376, largest difference 1.5 ps (``sym_data[8]``, clock to output)
   * - over the limit
     - 4, by 657 to 1,809 ps
     - 4, by 264 to 707 ps

The self-test caught the moved pin and the obstruction in the keep-out, the
logic in the moved square, and the doctored slow model (``reg_rdata[31]`` 53.6 ps late against 26.5 ps
allowed). The fast model was not doctored.

Every miss is an arc that the constraints bound by ``set_max_delay
-ignore_clock_latency``: ``core_rst_n`` and ``ctl_rst_n``, and ``scan_en``
and ``test_mode`` into ``ctl_clk`` registers, which cross from their
``core_clk`` budget. The layout holds the raw delay to that bound. A
Liberty check arc always has the block's clock latency taken off, so the
model is optimistic there by that latency (1.81 ns at ``core_clk`` and
0.66 ns at ``ctl_clk``, slow corner). No timing model of this kind can
carry such a bound, so the chip can't take these bounds from the models. It
should time the resets and the test controls into the block by recovery and
setup checks against the propagated clock at the block's pin, or flat. The
check keeps failing on these arcs until that is settled.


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
