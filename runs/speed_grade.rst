Speed grade at 115.2 MHz
========================

The grade closes the 1.3 block at 8.680 ns, 0.579 ns under the 9.259 ns
that release 1.3 signed off with +0.472 ns of setup slack. We first timed
the released layout under the grade's constraints to see which paths the
shorter period reaches, then built layout R8 from the sources of record.

Estimate on R7e
---------------

R7e, rebuilt from a clean checkout of f038651 (routed DEF md5 f0b9c53c),
was timed at the slow corner in the func mode with the grade's
constraints (``CORE_PERIOD_NS=8.680``, 0.278 ns setup uncertainty, 5% OCV)
on the slow-corner SPEF of the sign-off run S7::

    make slack-classes RELEASE=1.3 FUNC_SDC=$PWD/flow/seedeater_func_period.sdc \
        CORE_PERIOD_NS=8.680 SIGNOFF_OUT=<S7 sign-off folder>

    worst slack max -0.1083
    tns max -1.5053
    core_clk at 8.680 ns, 277 endpoints listed

===========================  =========  =======  ========  ================================================
Class                        Endpoints  Failing  Worst ns  Worst path
===========================  =========  =======  ========  ================================================
ep01 SRAM read               33         0        +0.081    factor_bank[2] A_DOUT[56] to ep01_rdata[56]
ep02 bank queue to lanes     56         9        -0.108    queue[1] ep01_rdata[44] to lane 3 ep02_re_high[23]
broadcast registers          77         16       -0.085    bc_wm[30] to lane 1 ep02_im_high[24]
sequencer to lanes           28         5        -0.042    s3_bank[4] to lane 1 ep02_re_low[18]
sequencer word map           25         4        -0.026    next_col[4] to nxt_res_bank[0][2]
back-substitution loop       28         1        -0.022    diag_rd[1] to sa_prod[3][29]
reciprocal                   14         1        -0.023    ps2_lm[17] to ps3_energy[33]
lane stages                  16         0        +0.103    lane 1 ep02_mode[1] to ep03_acc_re[62]
===========================  =========  =======  ========  ================================================

Endpoints are those below +0.3 ns. The worst ep02 path launches from a read
register whose clock arrives at 2.517 ns and is captured by a lane register
behind the lane's clock gate at 2.255 ns, so the launch is 0.26 ns late.
Its 8.06 ns of logic starts with a max-capacitance buffer (0.49 ns) and an
``a22oi_1`` driving a long wire (0.81 ns). The read register's own capture
of the SRAM read (ep01) has +0.081 ns: the SRAM is clocked 0.68 ns before
the register, the access takes 7.67 ns and two inverters on the way to the
register 0.88 ns.

Plan before the first R8
------------------------

- ep02 and the broadcast, sequencer and reciprocal classes fail by at most
  0.11 ns on paths that R7's repair left alone, since they met 9.259 ns
  with margin. Their cause is drive strength on long wires, not logic
  depth: a fresh layout whose placement, tree and routed repair all aim at
  8.680 ns sizes and buffers them. No RTL change is called for.
- The broadcast registers are cloned from placed timing, so at the grade's
  period the cloning step itself sees their loads as failing.
- No clock is moved by hand. An earlier branch for the ``ep01_rdata``
  registers would give ep02 up to 0.26 ns, but on R7e it takes it from the
  SRAM read, which has +0.081 ns; it would need the same increase of the
  SRAM clock lead, which shortens the SRAM inputs' setup. A later lane
  subtree would take it from the lanes' ep04 to ep05 paths, which had about
  +0.15 ns at the grade by the same estimate. Both are kept in reserve for a
  layout whose report shows ep02 left failing.
- The SRAM read itself keeps the 0.7 ns lead of release 1.3.
- Hold at the Gram and matched-filter inputs was the block's least at
  release 1.3 (28 ps at the fast corner). The grade's flow constraints make
  the flow repair those inputs as if data could change 80 ps before the
  clock, while sign-off keeps 0 ns.

Layouts R8a and R8b
-------------------

R8a is commit 3f3739f built from an empty folder: fresh synthesis at
8.680 ns (135,357 cells, 16,154 registers), release 1.3's floorplan, tree,
routing and ECO stage with the grade's constraints. The floorplan
generator wrote the same pin, macro and grid settings as for R7
(``io.tcl``, ``macros.tcl`` and ``floorplan.mk`` byte for byte), so the
outline, pins and feed points are 1.3's; utilization of the core is 58.91%.
R8b is commit a756cae, which adds only the flow's 80 ps of extra hold at the
west inputs. Figures are the flow's own, at its extraction and both
corners:

=======================================  ==========  ==========
Step                                     R8a         R8b
=======================================  ==========  ==========
setup after the tree and its repair      +0.43 ns    +0.43 ns
global route overflow, final             0           0
setup after routing, before the ECO      +0.598 ns   +0.580 ns
hold after routing, before the ECO       -0.330 ns   -0.330 ns
nets routed again by the ECO stage       13,230      13,631
setup after the ECO stage                +0.557 ns   +0.645 ns
hold after the ECO stage                 +0.079 ns   +0.071 ns
router violations                        0           0
worst hold at a Gram or matched-filter   +0.08 ns    +0.18 ns
input, fast corner, flow extraction
=======================================  ==========  ==========

Global routing reached 2 overflowed edges in its passes and ended with
none; the tightest area (2,368.8, 315.0 um, east of the south SRAM row)
was at 119% of what detailed routing can fill, 0.3% of the die above
100%, and detailed routing ended with no violation. The routed hold miss
before the ECO stage is the flow's global-route estimate against the
routed wires, as in R7; the ECO stage repairs it with hold buffers.

Pins of release 1.3: R8c and R8d
--------------------------------

The second attempt at S8 (S8b, commit b5e791d) built R8b again from a
clean checkout (the same DEF, md5 e7fddbac) and its views. Its abstract against release 1.3's failed the
drop-in comparison on 210 pins::

    DIFF pin core_clk: Metal2 2387.600 0.000 2387.800 0.720, reference 2402.720 0.000 2402.920 0.720, moved by -15.120 +0.000 um
    DIFF pin ctl_rst_n: Metal2 2397.680 0.000 2397.880 0.720, reference Metal4 2431.280 0.000 2431.480 0.720
    DIFF pin mf_data[0]: Metal3 0.000 941.180 0.720 941.380, reference 0.000 842.300 0.720 842.500, moved by +0.000 +98.880 um
    compare_lef: FAIL, 210 differences in SIZE, ORIGIN, pins and OBS

The floorplan gives each group of pins its region on its edge, and the pin
placer chooses the slots within it from the placement, so a new netlist
gets new slots. We stopped S8b and made the pins part of the grade's
floorplan: ``flow/grade_pins.tcl``, written by ``scripts/pin_placement.py``
from R7's routed DEF, places every signal pin with its layer, centre and
size before placement. In R8c the pins were marked placed, and the pin
placer of the placement stage moved them again within their regions; in
R8d they are fixed, and the pins written back from R8d's DEF equal the
file. The outline, the keep-out and the grid were already 1.3's.

=======================================  ==========  ==========
Step (flow figures)                      R8c         R8d
=======================================  ==========  ==========
setup after the tree and its repair      +0.24 ns    +0.42 ns
setup after routing, before the ECO      +0.406 ns   +0.524 ns
hold after routing, before the ECO       -0.502 ns   -0.221 ns
nets routed again by the ECO stage       13,051      17,473
setup after the ECO stage                +0.383 ns   +0.606 ns
hold after the ECO stage                 +0.061 ns   +0.078 ns
router violations                        0           0
worst hold at a west input (fast, flow)  n/a         +0.17 ns
=======================================  ==========  ==========

R8d's global routing passed through 3 overflowed edges in its last pass
and ended with none (tightest area at 1,045.8, 1,083.6 um, 114%, 0.3% of
the die above 100%). R8d is commit 30ba46c, the layout of S8.

The sign-off runs of R8a and of R7e after the fold (S7b, first attempt)
were started side by side, and a third run, the first attempt at S8
(S8a, commit 7d201db), joined them.
The three together ran the machine out of memory: the kernel stopped the
three sign-off processes while their drawing checks ran. Before that, R8a
had passed 19 checks, among them slack (39 of 39 items at 8.680 ns),
electrical, clocks, sdc, constrained and power. From then on one full
sign-off run at a time, with any other run marked first to be stopped.

Sign-off of R8
--------------

S8 ran ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
30ba46c with an empty build folder. It rebuilt R8 with R8d's DEF and ended::

    PASS  slack        39 of 39 items passed, 711 s
    PASS  rtl          7 of 7 items passed, 3266 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS seedeater_grade: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's scripts then stopped at the views check::

    fast: 384 arcs, worst sym_last clock to output max at core_clk, +2.4 ps against 19.5 allowed; largest difference 2.4 ps
    FAIL fast: sym_ready hold min at core_clk: model 614.0 ps, layout 614.1 ps, -0.1 ps, outside the waiver's 0 to +30.0 ps

Release 1.3's views carry a waiver for the ``sym_ready`` hold arc, where
the model asked for 26 to 54 ps more hold than the layout. In R8 the model
and the layout agree on that arc to 0.2 ps, so the waiver no longer
matches and the check fails on it, as it should. The grade's views check
now runs without the waiver (ebf5a31), and passed on S8's build with all
384 arcs inside their limits. S8c is the full run again on ebf5a31.

Release 1.3 against the grade
-----------------------------

S8c, the full run again on ebf5a31, rebuilt the same DEF and gave the
same figures, and every project script passed (``signoff_runs.rst``).

=====================================  ====================  ====================
Figure                                 1.3, R7e (S7)         1.4, R8 (S8)
=====================================  ====================  ====================
core period                            9.259 ns              8.680 ns
setup, func, slow                      +0.472 ns             +0.483 ns
setup, shift, slow                     +2.232 ns             +2.929 ns
hold, fast                             +0.028 ns             +0.078 ns
hold from the west inputs, fast        +0.028 ns             +0.150 ns
stage slack, ep01 to ep06              0.472 to 0.978 ns     0.483 to 1.067 ns
core_clk arrival, slow (min to max)    2.156 to 2.345 ns     2.102 to 2.376 ns
port registers from the mean, slow     79 ps                 88 ps
SRAM clock lead                        0.58 to 0.98 ns       0.68 to 1.07 ns
synthesized cells                      133,819 (patched)     135,347
utilization of the frozen core         58.67%                58.91%
power on the workload                  83.69 mW at 108 MHz   89.40 mW at 115.2 MHz
clock network power                    16.30 mW              17.58 mW
workload length                        1,567,745 ns          1,470,035 ns
IR drop, VDD and VSS                   0.074%, 0.060%        0.046%, 0.065%
views check                            383 of 384, 1 waived  384 of 384
=====================================  ====================  ====================

The workload spans about 169,300 core cycles in both runs, and its energy
is nearly the same (131.2 uJ in 1.3, 131.4 uJ in the grade), so power rises
with the clock, 6.8% for 6.7% more frequency. The hold at the west inputs comes from the flow's extra 80 ps
(``make input-hold`` on S8's build)::

    input hold: worst from the west inputs 0.1499 ns at u_mf_input.in_data[5]$_DFF_P_/D
    input hold: worst of the block 0.0787 ns

No register's clock was moved by hand. The read registers that sit
between the SRAM read and the lanes have +0.698 ns on the read side
(ep01) and +0.483 ns on the lane side (ep02), both inside the window, so
neither the SRAM lead nor a branch needed to change. The worst setup path
now runs from the sequencer's ``s3_bank`` into a lane's ``ep02_`` register
(launch 2.535 ns, capture 2.367 ns, 7.50 ns of data in 40 cells).

The classes of the estimate on R8, at the same period on S8's slow-corner
SPEF (``make slack-classes SLACK_LIMIT=1.0``)::

    worst slack max 0.4817
    tns max 0.0000

===========================  ==========  ========  ==========  ========
Class                        R7e failing R7e worst R8 failing  R8 worst
===========================  ==========  ========  ==========  ========
ep01 SRAM read               0           +0.081    0           +0.687
ep02 bank queue to lanes     9           -0.108    0           +0.568
broadcast registers          16          -0.085    0           +0.554
sequencer to lanes           5           -0.042    0           +0.482
sequencer word map           4           -0.026    0           +0.497
back-substitution loop       1           -0.022    0           +0.566
reciprocal                   1           -0.023    0           +0.520
lane stages                  0           +0.103    0           +0.651
===========================  ==========  ========  ==========  ========

Every class that failed on R7e gained 0.5 to 0.7 ns in a layout repaired
at the grade's period, as the plan expected, and the SRAM read gained
with them, since the tree and the read registers were built for
8.680 ns as well.
