Clock-gating estimate for release 1.2
=====================================

Release 1.1 clocks every register with an enable at the rate of its unit
clock and holds its value through a multiplexer in front of D. Only six
gates exist (one per lane, ``u_cg_recip`` and ``u_cg_slice``). We estimated
what gating each enable group on its own would save before deciding on the
change. Every figure below is an estimate from typical-corner data on the
S4 netlist with the workload activity of the S4 sign-off power run. The bar
for going on is 5% of the workload power of 106.94 mW, that is 5.35 mW.

Method
------

``scripts/gating_estimate.py`` reads the S4 routed netlist, the sign-off
activity file, the per-instance power table of the S4 power run and the
typical Liberty file.

- A group is one RTL entry: the flops whose names end in ``$_DFFE_*``, with
  the last bit index removed. ``pivot_buffer`` is flattened to
  ``[parity][entry x 36 + bit]`` by synthesis, so it is split at 36 bits
  (``--entry-width u_core.u_recip.pivot_buffer=36``).
- The hold multiplexer of a flop is the set of cells on the path from its
  own Q to its D, each loading only the next (mostly ``a22oi`` and ``inv``,
  16.4 um2 per flop). Its select is found by evaluating the Liberty
  functions of that cone: the net, traced back through buffers and
  inverters, at one value of which D follows Q for every data value. The
  probability of the enable is the static probability of that net in the
  activity file. A group counts as found only if every flop has exactly one
  select and all give the same probability within 1%. Synthesis duplicated
  some decoders, so a group can have several select nets of equal activity.
- Charged to each flop: its clock-related power, its share of its leaf
  buffer (internal plus switching, split by sink count) and the total power
  of its hold cells. The clock-related part is the flop power of the S4
  table minus that of a second OpenSTA session
  (``scripts/gating_clock_zero.tcl``) that repeats the sign-off power
  steps, sets every flop's CLK pin to zero toggles and reads the flops
  again. The script stops if that session's own workload figures differ from
  the sign-off table by more than 0.5%.
- Saving of a group: (clock part + leaf share) x (1 - gated rate / current
  rate) + hold cells - one ``sg13g2_slgcp_1``. The gated rate is 2 x
  P(enable), capped at the current rate. The gate's power is taken from
  ``u_core.u_cg_recip.u_gate`` in the S4 table (5.52 uW at 2.0 clock
  toggles per cycle, its GCLK net included) and scaled by the group's
  current clock rate. Area: hold cells removed less 30.84 um2 of gate.

The clock-zero session ran with openroad on 4 threads in 78 s and 2.2 GB.

Check against the RTL
---------------------

A ``row_buffer`` entry is written when ``(snoop_valid || last_valid) &&
pivot_active`` at its address. The register behind that condition
(``ps0_valid``) has a static probability of 0.1846 in the activity file,
which gives 0.00577 per entry. The script found 0.00574 to 0.00604 for the
entries that we checked (0, 9 and 17), each from its own decoder net. The
unit gate ``u_cg_recip`` is enabled 0.902 of the time, which matches the
reciprocal-unit flops' clock rate of 1.805 toggles per cycle.

Results
-------

Of 563 enable groups, 37 are port registers and 526 are candidates. An
enable was found for 353 of those, and 339 of them pay.

====================================  ======  =====  =====  ========  =========  =========  ========
Array (reciprocal unit)               Groups  Width  Found  P(en)     Clock now  Saving     Area
                                                            median    per cycle  mW         um2
====================================  ======  =====  =====  ========  =========  =========  ========
``pivot_buffer[2][32]``               64      36     58     0.0029    1.805      8.709      -32,343
``z_window0[32]``                     32      32     30     0.0002    1.805      3.921      -14,747
``row_buffer[32]``                    32      32     29     0.0058    1.805      3.828      -14,289
``z_window1[32]``                     32      32     28     0.0002    1.805      3.656      -13,744
``dm_window[32]``                     32      18     31     0.0002    1.805      2.355       -8,137
``shift_z_window[32]``                32      5      31     0.0002    1.805      0.655       -1,571
``shift_el_window[32]``               32      5      31     0.0002    1.805      0.603       -1,569
====================================  ======  =====  =====  ========  =========  =========  ========

The area column is the change in cell area. The arrays above give 23.73 mW. The other candidates give 7.35 mW, the
largest being the expander diagonal (16 groups of 18, 1.48 mW), the
write-back queues' ``queue_data1`` and ``queue_data0`` (1.07 and 0.50 mW),
the lanes' ``a_entry``, ``held_word`` and ``ep04_t`` registers (0.69, 0.65
and 0.72 mW) and the adder-tree outputs (0.64 mW). The slice unit's groups
give 0.42 mW. That unit is gated already and runs at 0.182 clock toggles per
cycle, so its groups count for little.

===========================================  =================
Figure (estimate)                            Value
===========================================  =================
Groups that pay                              339 (8,259 flops)
Clock-related flop power of those groups     25.57 mW
Leaf-buffer share                            8.22 mW
Hold cells                                   0.09 mW
New gates                                    1.65 mW
Expected saving                              31.50 mW (29.5%)
Cell area removed                            124,636 um2
Minimum width that pays, power               1.11 flops
Minimum width that pays, area                1.89 flops
Decision                                     go (bar 5.35 mW)
===========================================  =================

The minimum widths come from the average candidate flop (1.65 toggles per
cycle, 3.10 uW clock part, 1.00 uW leaf share, 16.4 um2 of hold cells) at
the median enable probability of 0.0002. Every group of two or more flops
with an enable found pays, and the 14 that do not are single flops. The
hold cells themselves draw almost nothing, because their output toggles only
when the flop changes. The saving is in the clock pins and the leaf buffers.

Port registers
--------------

These are left out of the candidates and listed for reference. Their
saving, where an enable was found, is 2.23 mW in all.

==========================================  ======  =====  =================  ==========
Registers                                   Groups  Flops  Clock + leaf, mW   Saving, mW
==========================================  ======  =====  =================  ==========
``u_slice.u_fifo.entry`` (drive sym_data)   8       264    0.121              0.058 (4 found)
``u_gram_input.skid_*``                     3       35     0.202              0.186
``u_mf_input.skid_*``                       3       35     0.206              0.189
``u_reg_port`` (control clock)              10      194    0.428              0.305 (8 found)
``u_cdc``                                   13      335    1.731              1.497 (8 found)
==========================================  ======  =====  =================  ==========

Not found and not counted
-------------------------

173 candidate groups (2,695 flops, 12.49 mW of clock part and leaf share)
have no enable that the script could establish, and count as nothing.

- 99 have no hold multiplexer on the Q-to-D path, mostly accumulators and
  counters whose enable is merged into the next-state logic (``ep03_acc``,
  ``pivot_d``, the sequencer counters), and three ``z_window`` entries.
- 68 have a flop whose select needs two nets or whose data path also loads
  the multiplexer elsewhere. Eighteen of them are entries of the arrays in
  the table (six ``pivot_buffer``, three ``row_buffer``, five ``z_window``,
  one each of ``dm_window`` and the shift windows), so those arrays would
  save somewhat more than listed.
- 6 have selects of different probability within one entry.

What was not checked
--------------------

- Only the typical corner and the one workload were used. No slow-corner or
  other-workload figures were made.
- The leaf buffers are assumed to move behind the new gates, so their power
  falls with the group's rate. A real tree will not map one leaf to one
  group, and the added gate-to-leaf wiring is not estimated.
- Side cells that form data AND enable in front of an ``a21o`` hold cell are
  used to find the select but are not charged as removable, so the hold-cell
  area is understated there.
- Timing of the new gates (enable setup, clock latency at the port
  registers, hold on D pins without their multiplexer) is not part of this
  estimate.
