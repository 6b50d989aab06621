Release 1.6: the newest committed set, stand-alone hand-off constraints and the bank stage
==========================================================================================

Release 1.6 mends three faults of release 1.5 and is laid out once, as a new
layout R10 from the 1.6 RTL. This record gives each fault with its cause and
fix, the layout and the sign-off run S10.

A second commit during a timeslot
---------------------------------

With a timeslot A running and the banks of timeslot B complete, a commit of
set S1 and then, 20 to 220 control cycles later, a commit of S2 left B
running on S1, and S2 became active only at the timeslot after B. With enable
clear as the second commit, B still started. The core side copied the set
into ``cfg_hold`` when the request arrived, but acknowledged it only after
the sequencer had taken it in ``Idle``, which was after A. The control side
loads a queued commit only when the crossing is idle at both ends, so S2
could leave only after A had ended, and B started on S1 long before S2
crossed.

The fix is one line in ``rtl/cdc.sv``: the acknowledge follows the copy
(``cfg_ack <= cfg_req_sync & cfg_captured``), so a later transfer replaces
the held copy and the sequencer takes the newest one at the next timeslot
start. ``commit_pending`` now clears a few cycles after a commit, also while
a timeslot runs. The interface specification says so in Configuration and
in the rows of Where requests meet that speak of a taken set.

The bench has two new tests in the commit run (``+test=commit,commit_replace,commit_stop
+seed=3``). ``commit_replace`` runs timeslot A for a seeded 1,000 to 6,000
cycles with B waiting, commits S1 (B's set with one active code more or
less, QPSK and 16QAM swapped, or the other mode) and, a seeded 20 to 220
control cycles later, S2 (B's own set), and checks every word of B against
the case's expected output for S2. ``commit_stop`` commits S1 and then S1
with enable clear, and after A no symbol, timeslot end or ``SLOT_COUNT``
change may come within one timeslot's length plus 1,000 cycles (57,072
cycles at four lanes). Every commit must now see ``commit_pending`` clear
within 16 control cycles; the stall test and the commit test, which had
asserted the old behaviour, follow that rule. Direct runs of the bench
(the sign-off command's build of it) at four and twelve lanes::

    run                                old RTL (2d8491e's cdc.sv)   1.6 RTL
    commit_replace, seeds 1 to 5       FAIL, 9 errors each         PASS
    commit_stop, seeds 1 to 5          FAIL, 10 errors each        PASS
    stalls, seeds 1 and 2              FAIL, 2 and 4 errors        PASS

    pairs 0 and 1: 704 words unlike those of the second set committed during pair 0
    a timeslot ran 50941 cycles after pair 0 ended, though enable clear was committed during it
    commit_pending still set 16 ctl cycles after the commit, expected clear once the core has copied the set

Seeds 6 to 17 pass at both lane counts, with gaps of 30 to 213 control
cycles. The sign-off configuration plants the old acknowledge as a fault
(``tests/faults/commit_ack.patch``), which the bench must catch.

The bench no longer checks that commits written while another is crossing
collapse into one with the shadows as they then stand while a timeslot
runs: that window is now 4 to 8 control cycles long, and no reliable way
was found to reach it.

Hand-off constraints
--------------------

The views' ``seedeater_func.sdc`` was ``set CORE_PERIOD_NS 8.680`` ahead of a
copy of ``flow/seedeater_func_period.sdc``, and ``seedeater_shift.sdc`` was
``set SDC_MODE shift`` ahead of that. The functional file takes its mode
from a Tcl variable, then from the environment, so a session that read the
shift file first kept the shift mode for the functional one (both clocks at
40 ns, ``test_mode`` and ``scan_en`` cased to 1), and an environment with
``SDC_MODE`` set gave that mode. Both files also sourced the sign-off
command's port-budget helper from its installation.

Each file is now the block's constraints in its mode as the timer holds them
after reading, written back by ``write_sdc`` in a session with the routed
layout and the slow view's SPEF. Exceptions keep their reasons as
``-comment``, and port delays are written without ``-add_delay``: with it,
a functional file read after the shift file kept the larger shift budgets
(``sym_data[24]`` at -14.67 ns of slack against a 20 ns input delay).
``make check-handoff-sdc`` reads the files alone and in both orders in one
session and compares clocks, case analysis and a timing report with the
block's constraints sourced in that mode. On R10::

    func alone: core_clk 8.680 ns, ctl_clk 26.042 ns; scan_en=0, test_mode=0; timing against the func source in 2125 report lines alike
    shift, then func: core_clk 8.680 ns, ctl_clk 26.042 ns; scan_en=0, test_mode=0; ... 2125 report lines alike
    func, then shift: core_clk 40.000 ns, ctl_clk 40.000 ns; scan_en=1, test_mode=1; ... 2019 report lines alike
    hand-off constraints check: PASS, 0 failures

The same check on the files in their 1.5 form, with ``SDC_MODE=flow`` in the
environment as the flow sets it, fails with 49 failures, among them
``core_clk at 40.000 ns, not 8.680 ns`` after the shift file, and the self-test
rebuilds that form on every run and must see it fail.

The stage into the factor banks
-------------------------------

``scripts/balance.py`` counted the setup endpoints of ``ep01_`` to ``ep06_``
alone, so the path into the factor banks, which the specification counts as
the last stage, was never judged. It is now stage 7: the data pins of the
write-queue registers (``queue_data``, ``queue_addr``, ``queue_half``) and the
data, address, mask and enable pins of the six factor-bank macros, with
every group of every bank required. The placed timing report and the path
report carry the same stage. From the sign-off timing of R10 at 8.680 ns,
slow corner (window 0 to 2.100 ns of slack)::

    stage    endpoints  worst ns    path in window
    ep01           384     0.614  92.69% yes
    ep02           460     0.416  95.05% yes
    ep03           524     0.477  94.32% yes
    ep04           164     0.597  92.90% yes
    ep05           167     0.415  95.06% yes
    ep06            49     0.918  89.08% yes
    banks         1362     1.338  84.07% yes        u_factor_bank[3].u_macro/A_MEN <- g_queue[3].u_queue.fill[1]
     queue         516     1.569  81.33%            g_queue[2].u_queue.queue_addr0[9] <- ep06_bank[1]
     data          384     5.113  39.14%            u_factor_bank[3].u_macro/A_DIN[11] <- g_queue[3].u_queue.queue_data0[11]
     address        60     2.471  70.59%            u_factor_bank[4].u_macro/A_ADDR[4] <- u_sequencer.rd_en[4]
     mask          384     1.958  76.70%            u_factor_bank[0].u_macro/A_BM[0] <- g_queue[0].u_queue.queue_half0
     enable         18     1.338  84.07%            u_factor_bank[3].u_macro/A_MEN <- g_queue[3].u_queue.fill[1]
    balance: PASS, 0 stages outside the window, without a path, short of endpoints or unplanned

The bank stage lies inside the window through its control paths (enable,
queue address, mask). The hop from the queue to the macro's data pins has no
logic and takes 39%; judged alone it would be below the floor. Bank 3's
macro clock arrives at 1.407 ns against 2.602 ns at the launching register,
about 1.0 ns ahead of the registers' mean, and the paths into the macro pins
carry that lead. Without it the enable group would fall below the floor; the
stage would still pass on its queue registers (81%), which the lead does not
touch. Against the old script the tests fail in 14 of 29 cases, among them a
report with the bank stage at 74.4%, which the old script passed.

Layout R10
----------

R10 is the flow variant ``spare`` (``flow/config_spare.mk``) at 8.680 ns, with
the 1.4 floorplan, frozen outline, R7's pins, the spare clusters and the
identity pairs of R9, synthesized from the 1.6 RTL at 0x5EED1103. Its routed
DEF has md5 6821d30d in each of three builds (the first from 509368d, one
from 68b5c46 and S10's from a clean checkout of 26e0cd7). Its abstract,
built with ``make views``, equals release 1.5's R9m abstract
(``scripts/compare_lef.py``: 212 pins and 12 keep-out rectangles, 0
differences in SIZE, ORIGIN, pins and OBS).

The flow's own report of R10 (``make layout``, eight threads): 0 router
violations, 306,479 instances with 152,812 fillers, 2,820 clock buffers and
166 clock gates. The synthesis estimate put the block at 135,160 cells
with the clock met by 0.05 ns. The spare and pair check after each stage::

    spare check (floorplan): 32 ID pairs; 226 passed, 0 failed
    spare check (place): 32 ID pairs, 2937 spare cells (33633.5 um2) in 79 clusters, farthest cell 270.7 um from a cluster; 11818 passed, 0 failed
    spare check (final): 32 ID pairs, 2937 spare cells (33633.5 um2) in 79 clusters, farthest cell 270.7 um from a cluster; 11818 passed, 0 failed

The spare plan follows the placement, so R10 holds 2,937 spares in 79
clusters against R9's 2,972 in 80 (one coverage cluster fewer). Chains: 7 x
2,277 on ``core_clk`` and 294 on ``ctl_clk``, no spare in any.

Sign-off S10
------------

S10 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of 26e0cd7
with an empty build folder. It built R10 and its views, ran the sign-off
command and then every project script, and took 70 minutes::

    PASS  bench        16 of 16 items passed, 240 s
    PASS  slack        39 of 39 items passed, 568 s
    PASS  gatesim      24 of 24 items passed, 1875 s
    PASS  rtl          7 of 7 items passed, 3143 s
    PASS  faults       2 of 2 items passed, 152 s
    SIGNOFF PASS seedeater_spare: 30 passed; not applicable: frozen, rebuilt, levels, record
    balance: PASS, 0 stages outside the window, without a path, short of endpoints or unplanned
    scan shift: PASS, 8 chains
    four-state: PASS
    floorplan check: utilization 58.85% (ceiling 62%, outline frozen), 6224303 passed, 0 failed
    cloning report passed
    sram trace: PASS
    views check: PASS, 0 failures, 0 arcs outside the limit under a waiver
    hand-off constraints check: PASS, 0 failures
    30 figures, 30 equal to the model, 0 not
    four-state: ID reads 5eed1103, not 5eed1102 (the run that expects release 1.5's identity, which must fail)

===========================  ===============  ===============
figure                       S9m (R9m, 1.5)   S10 (R10, 1.6)
===========================  ===============  ===============
setup, func / shift (ns)     +0.187 / +2.461  +0.415 / +2.642
hold (ns)                    +0.076           +0.086
power (mW), clock network    89.69, 18.03     89.31, 17.60
IR drop VDD / VSS            0.044% / 0.055%  0.045% / 0.057%
synthesized cells            135,063          135,213
port register skew (ps)      105              111
coverage lines / branches    99.50% / 98.73%  99.50% / 98.73%
mutants all / control        29/30, 16/20     29/30, 16/20
rtl points on random cycles  1,046 of 51,158  1,043 of 51,155
===========================  ===============  ===============

The better setup slack is the spread of a fresh synthesis and placement,
not a change of the design; the worst path is again in the lanes
(``ep05_``). The mutants' survivors are the same five as in 1.5, at the
draw's numbers 19, 96, 103, 105 and 106. The fault that plants the old
acknowledge failed the bench, and so did the one that makes the bench
expect release 1.5's identity.

The kit's extra DRC rules ran on R10's GDS after S10 with ``make
drc-extra`` and found 0 errors in all six decks (``drc_extra.rst``); a
first attempt beside S10 was stopped after 50 minutes, when the two runs
left under 3 GB of memory free. The density rules were not checked.
