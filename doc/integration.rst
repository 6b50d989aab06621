==============================
Seedeater-JD integration notes
==============================

Seedeater-JD is delivered as one flat hard macro, ``seedeater``, in IHP
SG13G2. It uses Metal1 to Metal5 for signals and Metal1, Metal5 and
TopMetal1 for its grid. TopMetal2 over the macro belongs to the chip.
Figures marked layout R7 were measured on the routed layout of that name
(release 1.2) with the views and reports built from it. Release 1.3 is
layout R7e, R7 with a functional ECO that moved no cell. Its pins, outline,
grid and timing views are R7's to within the figures given under Release
1.3 below. Release 1.4, the 115.2 MHz grade, is layout R8 in the same
outline and pins, with the differences given under Release 1.4.


Outline and keep-out
====================

The outline is fixed at RTL freeze: the die is 2,673.12 by 2,324.70 um
(6.214 mm2, 1.150:1), with the core 10.08 um inside it at the sides and
11.34 um at the top and bottom. The block is built at four lanes, and the
floorplan generator derives the die from the four-lane netlist at 62%
starting utilization (``doc/plan.rst``, Outline at RTL freeze).

A 300 um square at the north-east corner of the die (x from 2,373.12 um,
y from 2,024.70 um) is kept out for the chip's process monitor. The block
has no cells, rows or wires on Metal1 to Metal5 in it. Its TopMetal1 straps
cross the square at their usual pitch, and the monitor's connections come
down between them.


Pins
====

Positions are pin centres in die coordinates, on layout R7, which R7e and
the grade's R8 keep (``flow/grade_pins.tcl`` lists every pin). Every input is modelled as driven by ``sg13g2_buf_2`` and every clock by
``sg13g2_buf_8``. An external delay is the part of the period that the
neighbour takes, counted from the registers' mean clock arrival. Minimum
external delays are zero, so hold is checked at the port. Sign-off holds
every external delay to at least 40% of its period.

.. list-table::
   :header-rows: 1

   * - pins
     - edge, layer
     - position (um)
     - clock
     - external delay
     - output load
     - neighbour
   * - ``gram_*`` (37)
     - west, Metal3
     - y 1,528.80 to 1,627.68
     - ``core_clk``
     - 40%, 3.704 ns
     - 10 fF
     - channel estimator, abutting
   * - ``mf_*`` (37)
     - west, Metal3
     - y 842.40 to 941.28
     - ``core_clk``
     - 40%, 3.704 ns
     - 10 fF
     - despreader, abutting
   * - ``sym_*`` (35)
     - east, Metal3
     - y 1,027.68 to 1,060.32
     - ``core_clk``
     - 50%, 4.630 ns
     - 30 fF
     - demapper, across a channel
   * - ``reg_*`` (79)
     - south, Metal2 and Metal4
     - x 2,386.02 to 2,431.38
     - ``ctl_clk``
     - 45%, 11.719 ns
     - 20 fF
     - register master
   * - ``scan_in``, ``scan_out`` (16)
     - south, Metal2 and Metal4
     - x 2,412.90 to 2,424.66
     - chain clock, 40 ns in shift
     - 40%, 16 ns
     - 20 fF
     - test access
   * - ``core_clk``, ``ctl_clk``
     - south, Metal2
     - x 2,402.82 and 2,401.98
     -
     -
     -
     - clock generation
   * - ``core_rst_n``, ``ctl_rst_n``, ``scan_en``, ``test_mode``
     - south, Metal4, Metal4, Metal2, Metal4
     - x 2,428.86, 2,431.38, 2,400.30, 2,399.46
     - see Resets
     -
     -
     - reset generation, test access

The west pins sit beside their SRAM pairs in the west column. The south
pins lie at the mouth of the 50 um channel at the east end of the south
wall. In shift the west outputs see 20 fF, as no neighbour is assumed. The
handshakes are given in the interface specification.


Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - registers
     - arrival, slow (ns)
     - arrival, fast (ns)
   * - ``core_clk``
     - 108 MHz
     - 25 MHz
     - 15,936
     - 2.156, 2.252, 2.345
     - 0.937, 0.978, 1.019
   * - ``ctl_clk``
     - 38.4 MHz, asynchronous to ``core_clk``
     - 25 MHz
     - 293
     - 0.424, 0.428, 0.431
     - 0.185, 0.187, 0.189

The arrivals are the earliest, mean and latest at the registers' clock
pins, from ``make clock-report`` on layout R7 (``func`` mode, clock pins
driven by ``sg13g2_buf_8``, the flow's own extraction). The block's clock
trees start at the clock pins, and the port budgets count from the
registers' mean arrival, so the chip's tree should treat each clock pin as
a sink with the mean as its insertion delay. The timing models carry the
trees as ``max_clock_tree_path`` and ``min_clock_tree_path``: at zero
input slew the latest register is reached after 2.398 ns (``core_clk``) and
0.393 ns (``ctl_clk``) at the slow corner, and 0.930 and 0.168 ns at the
fast corner (layout R7). The tree of ``core_clk`` passes 166 clock gates,
160 of them in front of single register entries.

The SRAM clock pins are reached ahead of the registers on purpose, by
0.58 to 0.98 ns at the slow corner and 0.27 to 0.44 ns at the fast corner
(layout R7), to cover the SRAMs' hold time of about 1.0 ns on their data
and mask pins (``doc/plan.rst``, Clock tree). The models'
``min_clock_tree_path`` includes them.


Resets
======

Each reset pin is active low and must stay low for at least 208.3 ns (8
control periods) with both clocks running (``doc/plan.rst``, Resets,
Minimum length). Inside, each pin is sampled as data by a two-stage
synchronizer on its own clock, so the domain enters and leaves reset two
edges after the pin. Either reset may be applied alone, and the interface
specification states what each does at the ports. In ``test_mode`` the
pins drive the internal resets directly.

The block's constraints bound the reset pins by a raw delay of 9.259 ns
(``set_max_delay -ignore_clock_latency``), and in the ``flow`` mode the
crossing bound between the clocks does the same for ``scan_en`` and
``test_mode`` into ``ctl_clk`` registers. A timing model can't carry such a
bound, because its check arcs always have the block's clock latency taken
off. The chip must therefore time the resets and the test controls into the
block against the propagated clock at the block's clock pin, using the
recovery/removal and setup/hold arcs that the models give for them at both
clocks (Views).


Power
=====

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - position (um, die coordinates)
   * - Metal1
     - horizontal
     - 0.44
     - rails along every row
   * - Metal5
     - horizontal
     - 2.0
     - over the standard cells, mid-row: VSS at y = 28.35 + 75.6k, VDD at
       y = 66.15 + 75.6k
   * - Metal5
     - horizontal
     - 2.0
     - over each SRAM at a pitch of 25.2, across its Metal4 supply stripes
   * - TopMetal1
     - vertical
     - 4.0
     - 35 straps of each net from y = 10.7 to 2,314.0: VSS at
       x = 23.68 + 75.6k, VDD at x = 61.48 + 75.6k

The TopMetal1 straps are the block's supply pins. The Metal1 rails and both
sets of Metal5 straps are joined to them by via stacks at every crossing of
the same net.

The IR drop figure assumes that the chip feeds the grid from horizontal
TopMetal2 rails 10 um wide, each net every 150 um, with VDD first at
y = 37.5 um and VSS first at y = 112.5 um. There is one feed point, through
TopVia2, at each crossing of a rail with a TopMetal1 strap of the same net:
560 for VDD and 525 for VSS. ``scripts/feed_points.py`` writes them from
the routed DEF into ``signoff/feed_points.toml``. The static drop limit of
3% per rail is owned wholly by this block and measured from those points.
The chip's drop down to them comes out of its own budget. If the chip's
rails lie elsewhere, the figure no longer holds and must be run again with
the real feed points.

.. list-table:: Layout R7, sign-off command's power and IR checks
   :header-rows: 1

   * - figure
     - value
   * - power on the workload (typical corner, 1.20 V, 25 C, 108 MHz)
     - 83.7 mW, of which clock network 16.3 mW and SRAMs 6.5 mW (estimate)
   * - worst static drop, VDD
     - 0.88 mV, 0.074% of 1.20 V, against 3%
   * - worst static drop, VSS
     - 0.72 mV, 0.060%, against 3%

The workload is the testbench's sustained run, and its activity comes from
a simulation without cell delays, so glitch power is left out.


Fill and density
================

The block carries no metal fill. Its rows are closed with filler cells
only. The chip fills the block with the kit's filler script along with
the rest of the die and meets the density rules at chip level. The
keep-out is part of the monitor and must be filled by its own rules.


Scan
====

Full scan uses eight chains, stitched by location, from ``scan_in[n]`` to
``scan_out[n]``. Shift runs at 25 MHz on both clocks with ``scan_en`` and
``test_mode`` high. ``test_mode`` opens the unit clock gates and passes the
reset pins straight to the flops, and ``scan_en`` opens the 160 entry
gates of the reciprocal unit. In functional operation both are low.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops per chain
   * - 0, 2, 4
     - ``core_clk``
     - 2,276
   * - 1, 3, 5, 6
     - ``core_clk``
     - 2,277
   * - 7
     - ``ctl_clk``
     - 293

The lengths are from the stitching report of layout R7 (16,229 flops in
all), so a full load takes 2,277 shift cycles. Chain 7 holds every
``ctl_clk`` flop, so no chain mixes the clocks.


SRAM models
===========

The ten SRAMs are the kit's macros, and their Liberty, LEF and GDS views
are the kit's own. Their Liberty views are abstract models, not a
characterization of this layout, so every figure that passes through an
SRAM is an estimate from them: the slack of paths to and from the SRAMs,
the SRAM clock pins' lead in the clock report, the SRAM share of the power
figure and the SRAM currents in the IR drop figure. The fast SRAM view is
at -55 C, against -40 C for the standard cells.


Views
=====

``make views`` builds the hand-off views from the routed layout into
``build/spare/views``, after building the layout itself. Each corner is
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
     - ``write_timing_model`` with one corner loaded, from the copy of
       ``flow/seedeater_func.sdc`` that ``scripts/model_sdc.py`` writes, in
       the ``flow`` mode
   * - SPEF
     - ``seedeater_slow.spef``, ``seedeater_fast.spef``
     - ``extract_parasitics`` with the flow's rules spread to maximum RC
       (slow) and minimum RC (fast) by ``scripts/corner_rules.py``
   * - netlist
     - ``seedeater.v``
     - the routed netlist, scan stitched, without the antenna diodes
   * - SDC
     - ``seedeater_func.sdc``, ``seedeater_shift.sdc``
     - the block's constraints in each mode at the build's period, as the
       timer holds them after reading, written back by ``write_sdc``
       (``flow/write_constraints.tcl``)
   * - reference model
     - ``model/`` in the repository
     - bit-exact model of the arithmetic, with its vectors

The models are written in the ``flow`` mode, in which ``scan_en`` and
``test_mode`` are free, so they hold the shift paths as well as the
functional ones. The chip sets the mode by its own case analysis. The
constraints copy differs from the block's constraints in two ways:

- The driving cells are left out, because they name the slow library and
  would count into every arc.
- The raw-delay bounds and the hold false paths that go with them are
  replaced by clocked checks. The two clocks are false to each other, and
  the reset pins and test controls get input delays at both clocks, so the
  models carry recovery/removal and setup/hold arcs for them (Resets).

Each SDC file stands alone. It is written by ``write_sdc`` in a session
that reads the routed layout, the slow view's SPEF and then the block's
constraints in its mode at the build's period, so it sets its own clocks,
period and case analysis, and reads no variable or helper. The port budgets
count from the register that ``at_mean_arrival`` chose in that session,
named by ``-reference_pin`` from the block's top, so the chip reads the file
with the block as the current instance. The exceptions keep their reasons
as ``-comment``, and each case analysis has its reason above it. The other
comments of the block's constraints are not carried over. The port delays
are written without ``-add_delay``, so a file read after the other mode's
file replaces its budgets instead of keeping the larger ones.

``make check-handoff-sdc`` reads each file alone, and after the other
mode's file in one session, and compares clocks, case analysis and timing
with the block's constraints sourced in that mode, on the slow view's SPEF.
It also runs on the files in their earlier form, with the period and mode
set ahead of the block's constraints, and these must fail. The comparison
and the choice of reference pin use the slow corner only.

The kit's own corner rules extract about three times the capacitance of the
flow's rules on this layout (0.49 against 0.16 pF on ``sym_data[15]``), so
only their spread is used: the flow's rules are scaled by the median ratio
of corner to nominal, for coupling (x1.105 and x0.896), fringe (x1.155 and
x0.852) and resistance (x1.170 and x0.830).

The stock abstract obstructs Metal1 to TopMetal1 over the whole outline,
the keep-out included. ``scripts/lef_keepout.py`` cuts every obstruction
back to the outline less the 300 um square, so the square is open on
Metal1 to Metal5. On TopMetal1 only the VDD and VSS straps cross it, as pin
shapes.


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
  Both read the constraints copy from which the models were written.
- For every port, clock and side, the worst path gives the arc: setup or
  recovery and hold or removal time for an input, early and late
  clock-to-output time for an output. The model's arc must be within 5 ps
  or 1% of the layout's. Port budgets drop out of the comparison, because
  the model session counts them from the model's clock pin and the layout
  from the registers' mean arrival.
- With ``--selftest`` the check also runs on a copy of the LEF with one pin
  moved by 10 um and a Metal3 obstruction put into the keep-out, on the
  GDS with the square moved 600 um west into the logic, and on a copy of
  each corner's model with one output's clock-to-output table raised by
  50 ps. It fails unless all are caught.

The resets and test controls are compared as clocked checks in both
sessions. Under the block's own constraints the layout reports their raw
delay against the 9.259 ns bound, while the model's arc has the clock
latency taken off, so the two differ by that latency (1.81 ns at
``core_clk`` and 0.66 ns at ``ctl_clk``, slow corner, layout R1b) and
can't be compared.

On layout R7 the LEF matches the DEF's outline and all 212 pins, and the
keep-out is open on Metal1 to Metal5. In the GDS the square holds the
seven TopMetal1 straps and nothing else. Every timing arc but one is
within the limit:

.. list-table::
   :header-rows: 1

   * - arcs
     - slow
     - fast
   * - compared, within the limit
     - 384, 383
     - 384, 383
   * - largest difference within the limit
     - 5.3 ps of 47.3 allowed (``scan_out[3]``, clock to output)
     - 1.8 ps of 19.3 allowed (``scan_out[1]``, clock to output)
   * - ``sym_ready`` hold, waived
     - model 1,719.0 ps, layout 1,664.9 ps
     - model 680.8 ps, layout 654.5 ps
   * - resets and test controls (12 arcs)
     - at most 1.9 ps
     - at most 1.5 ps
   * - doctored model, ``reg_rdata[31]``
     - caught, 53.5 ps against 10.5 allowed
     - caught, 52.9 ps against 5.0 allowed

The ``sym_ready`` hold arc of the models asks for more hold than the layout
needs, because the model writer and the sign-off timer time one
``a221oi_1`` on the symbol FIFO's read-pointer path differently (0.137 and
0.195 ns from B1, output rising, slow corner). The difference lies on the
safe side, and the check waives it by name and bound
(``flow/view_waivers.tsv``).

The self-test also caught the moved pin and the obstruction in the
keep-out, and the logic in the moved square.


Release 1.3
===========

Release 1.3 changes two registers and nothing at the ports. Pins, outline,
keep-out and grid are those of layout R7, since the change went into R7 as
an ECO that moved no cell. The clock report of R7e (S7's build) gives the
same arrivals as R7 to within 1 ps, with two more ``core_clk`` sinks
(15,938) and one more ``ctl_clk`` sink (294). The hand-off views were
rebuilt from R7e and pass the views check with the same waived
``sym_ready`` arc.

.. list-table::
   :header-rows: 1

   * - register
     - 1.2
     - 1.3
   * - ``ID`` (0x000)
     - 0x5EED0100
     - 0x5EED0101 (revision 0x01)
   * - ``STATUS`` (0x01C)
     - [4:0]
     - [5:0]: bit 5 ``core_reset``, set by the first snapshot after a core
       reset (interface specification, Events across a core reset)

Software that clears ``STATUS`` by writing 0x1F should write 0x3F from 1.3
on. A 1.2 driver that masks ``STATUS`` to its five bits keeps working, but it
does not learn of events that a core reset cleared.


Release 1.4
===========

Release 1.4 is the 115.2 MHz grade of release 1.3: the same RTL, function
and ``ID`` (0x5EED0101), built afresh as layout R8 at 8.680 ns. It takes
1.3's place with no change to the chip's floorplan. The outline, every pin
with its layer and centre, the keep-out and the TopMetal1 straps are
1.3's, and the grade's abstract equals 1.3's in all of them (``make
check-drop-in``). What differs is timing and power.

.. list-table::
   :header-rows: 1

   * - item
     - 1.3
     - 1.4
   * - ``core_clk`` period in ``func``
     - 9.259 ns (108 MHz)
     - 8.680 ns (115.2 MHz)
   * - west external delay (40%)
     - 3.704 ns
     - 3.472 ns
   * - east external delay (50%)
     - 4.630 ns
     - 4.340 ns
   * - crossing and reset-pin bound, both modes
     - 9.259 ns
     - 8.680 ns
   * - latest register, ``max_clock_tree_path`` at zero slew, slow and fast
     - ``core_clk`` 2.398 and 0.930 ns, ``ctl_clk`` 0.393 and 0.168 ns
     - ``core_clk`` 2.374 and 0.953 ns, ``ctl_clk`` 0.504 and 0.211 ns
   * - power on the workload (typical corner)
     - 83.7 mW
     - 89.4 mW
   * - ``sym_ready`` hold arc
     - waived in the views check
     - within the check's limit

The register port, the control clock and the scan shift are unchanged.
The hand-off SDC of the grade sets ``CORE_PERIOD_NS`` to 8.680 in its first
line and then derives every period-dependent figure from it; the chip
reads it as it is. The minimum reset length stays 208.3 ns. Software
cannot tell the grade from 1.3 by ``ID``, since the two are the same
function.


Release 1.5
===========

Release 1.5 replaces release 1.4 in the same place: the same outline,
pins with their layers and centres, keep-out and TopMetal1 straps (``make
check-drop-in`` against 1.3's abstract), the same clocks, resets, external
delays and hand-off SDC at 8.680 ns. It is built as base layout R9, which
holds spare cells and a metal-programmable ``ID``, and a metal-only change
of R9 (layout R9m) that sets ``ID`` to 0x5EED1102. Software tells the
grade from release 1.3 by ``ID[15:12]`` (1 for 115.2 MHz) and release 1.5
by ``ID[7:0]`` = 0x02 (interface specification, Identity).

Spare cells
-----------

R9 holds 2,972 spare cells (34,038 um2) in 80 clusters: 72 on a 250 um grid
over the placed core, 4 more where placed cells lay beyond reach of the
grid's, two beside the register port and two beside the crossings. Every placed standard cell lies within 300 um of a cluster.
A grid cluster holds inverters and buffers in sizes 1, 2 and 4, NAND2,
NAND3, NOR2, NOR3, NAND2B, NOR2B, AND2, OR2, A21OI, A22OI, A221OI,
O21AI, MUX2, XOR2, a reset flop, a scan flop and a tie of each kind. The
clusters by the register port and the crossings each hold half of
release 1.3's change by type, so either unit has a change of 85 gates and
4 flops within reach. The cells are named ``spare_<cluster>_...``; their
inputs are tied low through ``sg13g2_tielo`` cells of the cluster, their
outputs are open, and the flops sit in reset with their clocks tied off
and in no scan chain. None of them switches, so they add leakage only.

A later fix in metal uses them as follows. The change is synthesized
against R9's recorded choices, compared with R9's netlist
(``scripts/netlist_diff.py``), and each new gate is mapped onto the
nearest free spare of its type (``scripts/metal_eco_map.py``). Its input
pins leave the tie nets and join the signals, its output joins the net it
drives, and only the changed nets are routed. Such a fix changes Metal1
to Metal3 and Via1 and Via2 at least, and higher layers if the nets run
far; no base layer changes. A flop used as a spare needs its clock pin on
a clock net, which the tree of R9 does not reach, so a flop fix also
changes the clock wiring near the cluster and must be timed by the chip.

Identity
--------

Each ``ID`` bit is read from one of a pair of tie cells,
``u_reg_port.u_id.g_bit[N].u_high`` and ``.u_low``, placed beside the
gate that reads it. Release 1.5 moved bits 0, 1 and 12 from R9's
0x5EED0101, which changed six nets in Metal1, Metal2, Metal3, Via1 and
Via2. A later revision of ``ID`` is made the same way.


Release 1.6
===========

Release 1.6 replaces release 1.5 in the same place. Its abstract equals
1.5's (outline, 212 pins with their layers and positions, 12 keep-out
rectangles), and the clocks, resets and external delays are the same at
8.680 ns. It is built as a new layout, R10, from the 1.6 RTL by the flow of
R9, with spare cells placed by the same plan (2,937 cells in 79 clusters,
every placed cell within 271 um of one) and the same identity pairs, and
``ID`` reads 0x5EED1103.

Software sees one change. The core copies a configuration set when it
arrives and keeps the newest copy for the next timeslot start, so a second
commit during a timeslot now takes effect at the next start, and a commit
with enable clear stops the detector after the running timeslot.
``commit_pending`` clears when the core has copied the set, a few cycles
after the commit even while a timeslot runs, so it no longer tells software
that a set has become active. The hand-off SDC files now stand alone, one
file a mode (Views).

Other requirements on the chip
==============================

- Input scaling with headroom. z has the 16-bit format of the
  matched-filter input and saturates (counted) when the whitened value
  outgrows it. The test cases keep the matched-filter values and the Gram
  diagonal below 30,000, and the estimator should scale to the same rule.
- Gram and matched-filter sources that keep their streams within one
  timeslot of each other and tag each timeslot with the same 2-bit number
  on both streams, a number that changes from one timeslot to the next
  (t mod 4 for timeslot t).
