Release 1.3: functional ECO on layout R7
========================================

Release 1.3 adds ``STATUS[5]`` (``core_reset``) and raises ``ID`` to
0x5EED0101 (interface specification, Events across a core reset). The
change went into the routed layout R7 of release 1.2 as a functional ECO.
We call the result layout R7e.

How R7 is rebuilt
-----------------

The 1.2 sources in ``rtl/`` and ``tb/`` and every script that the 1.2
stages read stay as they are. ``make layout`` therefore rebuilds R7 from a
clean checkout exactly: the routed DEF has the checksum 7cbdfedb, as in S6.
The 1.3 RTL and bench are the patches ``eco/status_reset.patch``,
``eco/four_state.patch`` and ``eco/bench.patch``, which ``make eco-src``
applies to a copy in ``build/eco/src``. ``make eco`` synthesizes that copy
and runs the ECO stage on R7's database, so CI and ``make signoff`` build
1.3 through the ECO and never through a new placement.

The patch
---------

``scripts/eco_cones.py`` compares the two synthesis netlists by function
(see the plan, Status across a core reset). Synthesis mapped the block
differently in thousands of places between the two RTLs, so a structural
comparison would have found nearly everything changed.

=============================  =========================================
found                          registers
=============================  =========================================
changed inputs                 ``rdata_reg[0]`` (``ID`` bit 0), ``rdata_reg[5]`` (``STATUS[5]``)
added                          ``reset_mark``, ``status_bus[117]``, ``status_sticky[5]``
replaced (reset value 1 to 0)  ``status_dirty``
=============================  =========================================

The cones of the two changed registers are copied whole. In the cones of the added and replaced registers, 12 nets are
taken from R7 where R7's own netlist gives the same values. Earlier
versions of the finder took more nets from R7 by value and were caught by
the equivalence link: a net of the read multiplexer that differs only at
address 0 or 7 had matched an R7 net on all random values, and the link
found ``rdata_reg[0]`` and ``rdata_reg[5]`` different. The finder now
copies changed cones whole and adds sparse and dense random values; the
link and the sign-off equiv check prove the result.

The stage
---------

``flow/functional_eco.tcl`` runs on R7's database (``6_final.odb``) in one
router session, about 40 seconds on eight threads, and the stock final
report and GDS merge follow.

- 93 cells in: the 85 cone cells, the four flops, the inverter that keeps
  the replaced flop's old output net, a buffer that makes room on a full
  net, and two buffers of slew repair on the new nets. 19 cells out: the
  replaced flop and 18 gates that drove nothing afterwards.
- Each new flop joined the nearest clock leaf with room under the fanout
  limit (four leaves, each from 7 to 8 loads) and was stitched after the
  nearest flop of a chain of its clock: ``reset_mark`` and
  ``status_bus[117]`` on chain 6, ``status_sticky[5]`` on chain 7. The
  replaced flop took its predecessor's place.
- Placement held every R7 cell fixed. 137 of R7's 155,387 fillers gave way
  under new cells, the others went back under their own names, and new
  fillers closed the gaps.
- Hold at every input that the change drives was at least 0.18 ns at the
  fast corner, so no hold buffer was needed.

R7 against R7e
--------------

R7's figures are S6's. R7e's are S7's and the ECO stage's report.

===========================  ======================================  ======================================
figure                       R7 (release 1.2)                        R7e (release 1.3)
===========================  ======================================  ======================================
cells, without fillers       148,643                                 148,717 (93 in, 19 out)
fillers                      155,387                                 155,370 (137 out, 120 new in the gaps)
cells moved, resized         n/a                                     0, 0 (frozen check)
flops                        16,229                                  16,232
scan chains                  7 x 2,276 to 2,277, 1 x 293             2,276 to 2,279 (chain 6 at 2,279), 1 x 294
clock sinks                  core_clk 15,936, ctl_clk 293            core_clk 15,938, ctl_clk 294
clock leaves                 n/a                                     4 leaves from 7 to 8 loads, none over 8
clock arrival, slow          core_clk 2.156 to 2.345 ns              2.157 to 2.345 ns
setup, slow                  +0.472 ns                               +0.472 ns
hold, fast                   +0.028 ns                               +0.028 ns
power, workload              83.67 mW                                83.69 mW
IR drop, VDD                 0.074%                                  0.0735% (0.88 mV)
nets rerouted                n/a                                     240 (frozen check)
===========================  ======================================  ======================================

The router reroutes more nets than the change touches, since
its repair of the changed nets moves neighbouring wires; no cell moves.

The netlist that sign-off compares
----------------------------------

Sign-off's equiv check compares the layout with ``files.synth``. Against
the fresh synthesis of the 1.3 RTL, it left 136 product registers of the
reciprocal unit undecided, because synthesis mapped the multipliers of the
two RTLs differently and the layout carries R7's. ``files.synth`` is
therefore the 1.2 synthesis netlist with the same cones applied, which the
cone finder writes (``build/flow/eco/patched``). The proofs then run:

=====================================  ===============================  ==========================
link                                   by                               result
=====================================  ===============================  ==========================
1.3 RTL to its own synthesis           equivalence link rtl_to_synthesis  equivalent
patched 1.2 synthesis to the layout    sign-off equiv, link synthesis_to_merged  equivalent, 6 of 6 items
1.3 RTL to the layout                  sign-off rtl                      pass, 7 of 7 items
1.3 RTL to 1.2 RTL, new behaviour off  ``make equiv-eco``                equivalent in three links
=====================================  ===============================  ==========================

The fresh synthesis and the patched 1.2 synthesis are not proved equal to
each other; the rtl check covers the RTL against the layout directly, with
its random cycles where its prover stops, as in release 1.2.
