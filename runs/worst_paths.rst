Worst paths
===========

Release 1.2
-----------

S6 timed layout R7 in the ``func`` mode; ``make path-report`` wrote the
paths in the same way as for release 1.1 below. Times are in ns.

==  ============================================  =========================================  ======  ======  =======  =====  =====
#   From                                          To                                         Slack   Launch  Capture  Data   Cells
==  ============================================  =========================================  ======  ======  =======  =====  =====
1   ``g_queue[1].u_queue.ep01_rdata[44]``         ``g_lane[3].u_lane.ep02_re_high[23]``      +0.472  2.518   2.256    8.063  34
2   ``g_queue[1].u_queue.ep01_rdata[44]``         ``g_lane[3].u_lane.ep02_re_high[24]``      +0.491  2.518   2.291    8.072  35
3   ``u_lanes.bc_wm[30]``                         ``g_lane[1].u_lane.ep02_im_high[24]``      +0.497  2.537   2.295    7.998  33
4   ``g_queue[1].u_queue.ep01_rdata[44]``         ``g_lane[3].u_lane.ep02_re_high[26]``      +0.507  2.518   2.291    8.057  36
5   ``g_queue[1].u_queue.ep01_rdata[44]``         ``g_lane[3].u_lane.ep02_im_high[26]``      +0.510  2.518   2.300    8.087  39
==  ============================================  =========================================  ======  ======  =======  =====  =====

All five are ep02 multiplier paths into lanes behind their lane gates. The
launch registers (the bank queue's read register and the broadcast
``bc_wm``) are on free branches, which now reach 2.52 to 2.54 ns, while the
lane gates' registers arrive at 2.26 to 2.30 ns, so each path gives 0.22 to
0.26 ns to skew. The sequencer's word map of release 1.1 follows at about
+0.6 ns. The worst hold paths are the matched-filter input pins at the fast
corner: ``mf_data[9]``, ``[21]``, ``[18]`` and ``[4]`` into
``u_mf_input.in_data`` (+0.028 to +0.044 ns) and ``gram_slot[1]`` into
``u_gram_input.in_slot[1]`` (+0.046 ns), each through one input buffer.
The worst path of each ep stage is +0.471 (ep02), +0.646, +0.660, +0.727,
+0.842 and +0.977 ns, in the order that the balance script lists them.

Release 1.1
-----------

These are the worst paths of layout R5 in the ``func`` mode, as S4 timed
it. ``make path-report`` writes them after the sign-off run: the five worst
setup paths at the slow corner and the five worst hold paths at the fast
corner come from the sign-off command's own ``setup.rpt`` and ``hold.rpt``,
and the worst path of each ep stage (the endpoint that the balance script
names) comes from a timing session on the routed layout with the sign-off
run's slow-corner SPEF. Those sessions agree with the sign-off slack to
within 30 ps (on S3's build). Times are in ns. "Launch" and "capture" are
the clock arrivals at the two registers, and "data" is the time from the
launch clock pin to the endpoint.

Setup, slow corner
~~~~~~~~~~~~~~~~~~

==  ===============================  ===============================  ======  ======  =======  =====  =====
#   From                             To                               Slack   Launch  Capture  Data   Cells
==  ===============================  ===============================  ======  ======  =======  =====  =====
1   ``u_sequencer.next_col[1]``      ``u_sequencer.nxt_res_bank[3]``  +0.536  2.104   1.893    8.061  50
                                     bit 1
2   ``u_sequencer.next_col[1]``      ``nxt_res_bank[3]`` bit 2        +0.583  2.104   1.893    8.014  49
3   ``u_sequencer.next_col[2]``      ``nxt_res_bank[0]`` bit 1        +0.623  2.104   1.922    8.008  51
4   ``u_sequencer.next_col[2]``      ``nxt_res_bank[0]`` bit 2        +0.628  2.104   1.922    7.997  52
5   ``u_sequencer.next_col[8]``      ``nxt_res_bank[2]`` bit 1        +0.651  2.127   1.905    7.937  51
==  ===============================  ===============================  ======  ======  =======  =====  =====

All five are the sequencer's word map for the next column group: from the
next column's index to the bank of the residue word of each lane
(``map_res_bank``, registered as ``nxt_res_bank``). The path is plain logic
about 50 gates deep, with 2 to 4 repair buffers (0.35 to 0.58 ns) and no
cell above 0.43 ns; the launch and capture registers share the tree down to
its seventh level, so the reconvergence credit (0.164 ns) leaves almost no
skew. Logic depth limits it. From the report of path 1::

    2.1040 ^ u_core.u_sequencer.next_col[1]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_2)
    2.5302 v u_core.u_sequencer.next_col[1]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_2)
    ...
   10.1650 ^ u_core.u_sequencer.nxt_res_bank[3][1]$_DFF_P_/D (sg13g2_sdfrbpq_1)
   10.7014   data required time
    0.5364   slack (MET)

Only these two endpoints of 33,653 in the mode lie below +0.6 ns, and 34
below +0.8 ns.

Hold, fast corner
~~~~~~~~~~~~~~~~~

==  =================  ============================  ======  ==========  =======  =====
#   From               To                            Slack   Reference   Capture  Data
==  =================  ============================  ======  ==========  =======  =====
1   ``gram_data[11]``  ``u_gram_input.in_data[11]``  +0.026  0.860       0.963    0.086
2   ``gram_last``      ``u_gram_input.in_last``      +0.034  0.857       0.968    0.098
3   ``gram_data[8]``   ``u_gram_input.in_data[8]``   +0.039  0.872       0.968    0.092
4   ``gram_data[26]``  ``u_gram_input.in_data[26]``  +0.040  0.866       0.966    0.096
5   ``gram_data[19]``  ``u_gram_input.in_data[19]``  +0.046  0.869       0.965    0.097
==  =================  ============================  ======  ==========  =======  =====

All five enter at a Gram input pin with the minimum input delay of 0,
counted from the clock of the port registers' reference pin (0.86 ns), and
reach their capture register through the port's input buffer alone. The
capture register's leaf is 0.10 ns later than the reference, and hold
uncertainty adds 0.05 ns, so the margin is what the hold repair of the
flow left after extraction. The spread of the port registers' clock
arrivals limits these paths; they meet hold with 26 ps.

Worst path of each ep stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====  ===================================  =====================================  ======  =====  =====  =============================
Stage  From                                 To                                     Slack   Data   Cells  Largest delays
=====  ===================================  =====================================  ======  =====  =====  =============================
ep01   factor bank 0, ``A_DOUT[53]``        ``g_queue[0].ep01_rdata[53]``          +0.855  7.911  2      SRAM clock to data 7.715
ep02   ``g_queue[2].ep01_rdata[52]``        lane 0 ``ep02_re_low[27]``             +0.684  7.892  41     a22oi 0.763, buffer 0.550
ep03   ``u_lanes.bc_shift_el[4]``           lane 3 ``ep03_acc_re[63]``             +0.736  7.844  43     register 0.805, nand3 0.404
ep04   ``bc_pre_acc[0]`` clone 6            lane 0 ``ep04_t_re[9]``                +0.892  7.625  32     nand2 0.616, o21ai 0.546
ep05   ``u_lanes.grant_lane[0]``            ``u_lanes.ep05_re_low[27]``            +0.814  7.663  43     register 0.483, or4 0.348
ep06   ``u_lanes.ep05_re_high[1]``          ``u_lanes.ep06_data[26]``              +1.187  7.347  40     register 0.406, nor4 0.368
=====  ===================================  =====================================  ======  =====  =====  =============================

ep01 is the SRAM's read access (7.7 ns at the slow corner) with one buffer
after it. ep02 to ep05 are the lane multiplier, accumulator, term and
grant-select logic, each 32 to 43 cells deep, limited by logic depth and
the fanout of the broadcast and grant registers (the largest single delays
are the heavily loaded register outputs and the first gate after them).
ep06 holds the product's final addition and has the most room.

With a clock 5% faster
~~~~~~~~~~~~~~~~~~~~~~

At 9.259 ns / 1.05 = 8.818 ns, 0.441 ns shorter, with the setup
uncertainty at 3% of the new period (0.265 ns, 13 ps less), the worst
setup path would keep about +0.11 ns and every ep stage would stay inside
its window. This is an estimate from the slacks above, not a timing run.
We would then change, in this order:

- Split the word map of the next group over two cycles, or carry each
  lane's residue bank along with ``next_col`` as it counts, so that the
  bank is not derived from the column index in one cycle. That removes the
  five worst paths.
- Move the SRAM read capture (ep01) closer to the banks' pins or give the
  SRAM clock more lead: at 7.7 ns of access time, ep01 would keep about
  0.43 ns at the faster clock (estimate).
- A faster clock does not move hold, but the Gram inputs meet it by only
  26 ps. A larger hold margin on the input pins in the flow's repair would
  widen that before the next layout.
