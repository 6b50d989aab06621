SRAM pin trace, RTL against the routed netlist
===============================================

The bank-conflict and write-queue assertions (``one_read_per_bank``,
``queue_overflow``, ``queued_address_read``) exist only in the RTL, so they
say nothing about the routed netlist. As a gate-level stand-in we record
every input pin of the ten SRAM macros in every core cycle of one workload,
once on the RTL and once on the routed netlist, and require the two traces
to be equal. Where they are equal, each macro sees exactly the accesses that
the RTL made under its assertions, and those assertions are evaluated in the
RTL run itself: a deliberately false copy of ``queue_overflow`` made that run
exit with an error, so a failing assertion stops the target.

What is compared
----------------

A probe is bound to each of the three macro types, so it lands in every
instance of the RTL and of the netlist without naming a path. It samples
1 ns before each rising ``core_clk`` edge of the testbench, when both
zero-delay models have settled, and writes a line whenever a pin differs
from the previous sample. The comparison expands the lines back to cycles.

==============================================  =====================================================
Pins                                            Recorded as
==============================================  =====================================================
``A_MEN``, ``A_WEN``, ``A_REN``, ``A_DLY``      bit each
``A_ADDR``, ``A_DIN``, ``A_BM``                 hex while every bit is known, else bit by bit
``A_BIST_*`` (tied off in the wrappers)         in the same forms
``A_CLK``                                       rising edges since the previous sample (one in every cycle)
==============================================  =====================================================

The comparison fails on any pin that differs in any cycle, including an
unknown bit where the RTL is known and a known bit where the RTL is unknown,
on a trace that is missing, empty, unreadable, without its end line or
shorter than two timeslots (112,144 cycles at four lanes), on traces of
different length, on an instance count other than ten, and on a macro that
the workload never enables.

Workload
--------

The testbench's workload test ran for two timeslots of the case
``sustained_mixed`` (``+test=workload +slots=2``), so that both Gram and
both matched-filter banks are written and read. The bench passed on both
models, and the traces hold 113,191 cycles each.

===============================================  ======  ======  ===========================
Instance                                         Reads   Writes  Cycles that differ
===============================================  ======  ======  ===========================
``u_core.u_factor_bank[0]``                      28,172  3,602   0
``u_core.u_factor_bank[1]``                      31,800  3,580   0
``u_core.u_factor_bank[2]``                      28,130  3,600   0
``u_core.u_factor_bank[3]``                      31,820  3,582   0
``u_core.u_factor_bank[4]``                      28,150  3,598   0
``u_core.u_factor_bank[5]``                      31,772  3,574   0
``u_stream_banks.u_gram_bank[0]``                8,032   512     0
``u_stream_banks.u_gram_bank[1]``                8,032   512     0
``u_stream_banks.u_mf_bank[0]``                  1,408   1,408   0
``u_stream_banks.u_mf_bank[1]``                  1,408   1,408   0
===============================================  ======  ======  ===========================

No enabled cycle had an unknown address in the RTL. Of the 12.45 million
sampled pin-cycles, 901,178 (7.2%) hold an unknown bit in the RTL, mostly
the address, data and mask of idle factor banks. The netlist matched them
exactly, unknown for unknown.

Results
-------

The netlist was the routed ``6_final.v`` of the layout build in
``build/flow`` (162,677 instances with the ten SRAMs, frozen RTL). The
broken copies were written from it by ``scripts/break_netlist.py
--swap-pins``.

==========================================  ============  ======================================================
Netlist                                     Bench         Trace comparison
==========================================  ============  ======================================================
routed                                      pass          pass, 0 cycles differ
factor bank 2, ``A_ADDR[3]``/``A_ADDR[4]``  pass          fail, 63,701 instance-cycles differ, first at cycle 898
matched-filter bank 1, ``A_WEN``/``A_MEN``  7 errors      fail, 112,452 instance-cycles differ, first at cycle 2
==========================================  ============  ======================================================

The exchanged address bits are invisible to the bench, because every read
and write of that bank goes through the same exchange. The trace caught it
at the bank's first access::

    cycle 898 u_core.u_factor_bank[2].u_macro addr: RTL h00b, netlist h013 (different value)

Run time
--------

Both targets ran with four simulator threads on a shared machine whose load
average was 16 to 23 on 15 cores. ``make sram-trace`` took 1 min 19 s
(about 5 s for the RTL run, 35 s for the netlist run and 15 to 25 s for the
comparison). ``make sram-trace-broken`` took 2 min 16 s, reusing the RTL
trace. An earlier pass at lower load took 47 s and 1 min 30 s. Each trace is
about 100 MB in the ``sim`` folder of the build.

Limits
------

- One workload only: no stalls on ``sym_ready``, no resets and no
  configuration change mid-slot, so write-backs that meet reads under those
  conditions are not traced at gate level.
- Unknown bits are compared as values. A later netlist that resolves an
  unknown idle pin to a known value fails the check, although the macro does
  not use that pin in that cycle.
- The simulation has no delays, so hold and setup at the macro pins are left
  to the timing sign-off.
- The shortest accepted trace assumes four lanes.
