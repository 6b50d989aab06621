==========================
Seedeater-JD design review
==========================

Before design work the plan was reviewed with nothing but the requirements
and the plan itself at hand. Each finding below was shown with a concrete
failing case, and the plan was fixed before the RTL. A second review
covered the plan with those fixes in.
The tables give each failing case, its severity, the fix or the reason for
none, and the test or run that covers it. Bench runs are named as in the
testbench.


First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With the factor words interleaved as bank n mod 6, lanes four rows
       apart read words whose indices differ by 66, so they always meet in
       one bank (column 200, group 1, cycle 9 reads words 3227 and 3293,
       both in bank 5). One wait per conflict takes a timeslot to about
       50,000 cycles against 36,000. At 12 lanes the back substitution also
       stays at 8 cycles per row, because a column falls on four banks.
     - serious
     - Rotated map, bank (n + 2 floor(n / 48)) mod 6 at address
       floor(n / 6), which removes the conflict between lanes four rows
       apart. The reads that still meet at the first step of a group are
       arbitrated, with early reads into idle banks, and cost cycles, never
       a wrong value. The back substitution reads in an order that keeps the
       lane pairs of a step on different banks.
     - RTL cycle counts at 4, 8 and 12 lanes; assertion
       ``one_read_per_bank``; ``workload`` timeslot figure. The schedule
       model follows these rules and gives the RTL's counts exactly
       (``make model-check``).
   * - R2
     - Every lane of a group ended on the same pivot entry, so with a fixed
       latency a group's eight results arrived together (column 200,
       group 2, rows 207 to 214 into banks 3, 2, 0, 5, 3, 2, 0, 5). Six
       single-port banks can take at most six.
     - serious
     - All lanes of a group start on the newest column and step to the
       oldest, so jobs of different length finish in different cycles. A
       write that meets a read waits in a two-entry queue per bank.
     - model check of queue depth and of reads of queued addresses; assertions
       ``queue_overflow`` and ``queued_address_read``; ``workload`` and
       ``stalls``
   * - R3
     - Both z jobs fell into the first group and read z_k of both fields
       from the single-port matched-filter bank, 62 reads in 31 cycles, and
       both z results were written in one cycle. The z lanes also need the
       raw L[j][k], not the broadcast pivot entry.
     - serious
     - The z operands come from registers, a copy of row j and a window of
       the last 31 z values per field, so both z jobs share the first group
       (see S2). The z lanes take row j from the row copy.
     - model cycle count; ``workload`` timeslot figure against the goal
   * - R4
     - Taking 62% over the core less macros and keep-out gave a
       2,399 by 2,087 um core for 1.8 mm2 of cells, but the south wall with
       an 80 um channel needs 2,433 um. That rule also counted the blocked
       pocket and the halos as placeable, so the true density was 65%.
     - serious
     - Utilization is taken over the placeable area (core less macros with
       halos, keep-out and pocket), which gives a core about 2,460 um wide.
       The south banks sit at minimum spacing with a 50 um pin channel at
       the wall's east end. If the measured cells give a narrower core, the
       wall sets the width and the lower utilization is listed.
     - floorplan check in CI (utilization, macro places, channel width);
       outline goal at RTL freeze
   * - R5
     - Hold was planned at the fast corner only, but the 1024x64 data and
       mask pins need about 1.0 ns of hold at the slow corner (0.39 ns at
       the fast one). A 300 ps SRAM clock lead leaves about -0.40 ns at the
       slow corner on about 1,150 macro inputs.
     - serious
     - Setup and hold are repaired and signed off at both corners. The
       SRAM clock lead is sized for slow-corner hold, delay cells pad where
       the lead is not enough, and the enables' setup (up to 0.97 ns) is
       rechecked.
     - sign-off hold slack in both modes at the slow and fast corners;
       the clock script's lead figure
   * - R6
     - Sixteen stages for about 40 ns of logic put several stages near 40%
       of the period, so the balance result (every stage 75% to 100%)
       cannot hold. Select plus a two-stage multiply hold about 11.7 ns
       where three stages need 20.2 ns.
     - serious
     - Six ranks, ``ep01_`` to ``ep06_``, each loaded to 6.74 to 8.98 ns at
       the slow corner.
     - balance script on sign-off timing
   * - R7
     - With toggle-based crossings, the meaning of the toggle depends on
       parity across a reset of one domain. After four configuration
       writes the toggle is 0, a core reset alone restores the disabled
       defaults with no edge to reload them, the register still reads
       enabled, and the streams stall.
     - serious
     - Four-phase request and acknowledge whose idle state both resets
       restore. After a core reset the core asks for the committed set
       before it starts a timeslot. After a control reset the control side
       sends its reset values once.
     - ``core_reset`` and ``ctl_reset`` (each reset alone in mid-traffic
       after one and after two commits, and an access in the first cycle
       after it)
   * - R8
     - The streams had no framing. A core reset after 300 of 512 Gram words
       and 500 of 704 matched-filter words built every later timeslot from
       two timeslots, with nothing to detect it.
     - serious
     - ``gram_last``, ``mf_last`` and ``sym_last`` mark a timeslot's final
       word. A count mismatch at ``last`` sets a sticky framing error and
       drops that timeslot, so the stream realigns at the next ``last``.
     - ``core_reset`` (the reset after 300 Gram and 500 matched-filter
       words); ``tags`` (short, long and lost timeslots)
   * - R9
     - Configuration took effect register by register. Writing the active
       mask and then the 16QAM mask across a timeslot start slices codes 4
       to 7 as QPSK for one timeslot, and the wrong decisions feed back into
       the other codes.
     - serious
     - Shadow registers and a commit that sends the whole set in one
       transfer, active at the next timeslot start, with a
       ``commit_pending`` bit.
     - ``commit`` (commits during a timeslot, behind a pending one and
       across a timeslot start); ``stalls``
   * - R10
     - With asynchronous assertion, the bank write enable and fill logic
       clear at once while ``gram_ready`` falls only after the reset tree
       and the output path, so the source sees a word taken that the
       detector never stored.
     - serious
     - Each reset is asserted and released on its own clock's edge through
       its synchronizer, so the ports and the logic behind them enter reset
       in the same cycle. The specification gives the minimum reset length
       (208.3 ns).
     - ``core_reset`` and ``ctl_reset`` (the reset swept over stream,
       register and crossing transfers); ``resets`` (both resets at their
       minimum length, alone and together, at random instants); the bench
       on the netlists
   * - R11
     - The slice cycle also held the r_i z_i multiply and the lanes' sum,
       about 10.5 ns against 8.98 ns.
     - minor
     - r_i z_i minus the lanes' sum is registered a cycle ahead. The loop
       keeps only the newest decision's multiple of L[i+1][i] (3L
       precomputed), the subtraction and the slicer.
     - sign-off setup slack on the loop path
   * - R12
     - The library's fanout limit of 8 means a clone with 32 loads needs a
       buffer level, which the plan had not budgeted.
     - minor
     - Loads are counted through the buffers, and the ``ep03_`` budget
       allows for that level.
     - cloning report


Second review
=============

Each case held for the plan, and each was fixed before the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A core reset or a framing error in one stream only leaves the two
       streams one timeslot apart. From then on every timeslot is built
       from one timeslot's Gram matrix and another's data, with no way back.
     - serious
     - Two-bit timeslot tags on both input streams (``gram_slot``,
       ``mf_slot``), recorded with each complete bank. A timeslot runs only
       on banks with equal tags. When the oldest banks differ, the one that
       completed first is discarded and ``slot_mismatch`` is set.
     - ``tags`` (a short, a long and a lost timeslot on one stream);
       ``core_reset``
   * - S2
     - Factorization did not scale with the lane count. Because the two z
       jobs had to run in different groups to share the single-port
       matched-filter bank, 12 lanes missed the locked cycle limit.
     - serious
     - A 31-entry z window per field in registers from the start, so both z
       jobs share the first group at every lane count.
     - RTL cycle count at 4, 8 and 12 lanes (30,610, 30,491 and 35,685
       normalized); ``workload`` timeslot figure against the goal
   * - S3
     - Nothing stopped the back substitution when the output FIFO was
       full, so a long ``sym_ready`` stall dropped soft symbols.
     - serious
     - A row is issued only when the FIFO has room for its words and for
       those of every row in flight. A stall of any length loses nothing.
     - ``stalls`` (random stalls on all three streams and ``sym_ready`` held
       low for 3,000 to 8,000 cycles); assertion ``fifo_overflow``
   * - S4
     - A reset of the sending domain changed the held bus of a crossing
       while the other domain was capturing it.
     - serious
     - The source reset clears only the request. The bus registers load
       only when the handshake is idle at both ends.
     - ``core_reset`` and ``ctl_reset`` (each reset swept cycle by cycle
       over a configuration and a status transfer)
   * - S5
     - In the first 31 columns, one write-back per cycle and a reciprocal
       ready on time do not both hold, so the fixed schedule breaks.
     - serious
     - Results wait in per-bank write queues. A column starts only when its
       pivot vector and reciprocal are ready. The model's cycle count
       includes these waits.
     - model schedule check and cycle count; assertions
       ``queue_overflow`` and ``queued_address_read``; ``workload``


Clock-gate review (release 1.2)
===============================

The entry clock gates of release 1.2 were reviewed in the same way, with
only the requirements and the specification's clocking, scan, reset and
routing sections at hand. Where the plan already held, the reason is given
in place of a fix.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - A closed gate holds back the edge that a synchronous reset needs, so
       a valid bit behind an idle unit or an entry gate could stay set
       after a core reset or from a random start.
     - serious
     - None needed. Control registers behind every gate have asynchronous
       clears, which act without an edge. The entry registers hold data
       without a reset, as in 1.1.
     - ``resets`` runs from a random start (four seeds, one in
       ``test_mode``); four-state run on the routed netlist;
       ``make equiv-release`` (1.2 against 1.1 from reset)
   * - G2
     - A unit gate that closes while a result is still in flight freezes
       it, so a write is lost or doubled.
     - serious
     - The unit gates and their enables are those of release 1.1, which
       keep the clock on through ``Drain`` and ``Flush``. The entry gates
       change no function.
     - ``workload`` and ``stalls``; ``make equiv-release``
   * - G3
     - The plan called the symbol FIFO ungated, but it sits in the slice
       unit behind ``u_cg_slice``. A port register behind a gate and one
       buffer level arrives 0.3 to 0.7 ns late at the slow corner, against
       the 500 ps bar.
     - serious
     - The plan now says so. The FIFO stays behind the unit gate as in
       1.1 (99 ps from the mean in S4), and no port register goes behind
       an entry gate.
     - clock report (port registers against the mean at both corners);
       sign-off ``clocks`` check
   * - G4
     - A gated subtree that lands late against a free one lengthens the
       ``ep04_`` to ``ep05_`` and ``bc_`` to ``ep03_`` paths past their
       stage ceiling.
     - serious
     - The tree builder balances gated against free branches to the
       0.2 ns bound. The stage budgets are judged on sign-off timing.
     - balance script on the sign-off run; clock report (skew per
       clock); sign-off ``slack``
   * - G5
     - Without the hold multiplexer, the shared write bus drives 6,272 D
       pins directly, and the capture clock is two gates deep, against a
       worst hold of +26 ps today.
     - serious
     - Hold is repaired at both corners with the 0.1 ns margin after the
       tree, at global route and in the ECO stage on extracted
       parasitics.
     - fast-corner hold at global route (runs record); sign-off ``slack``
       at the fast corner; path report (five worst hold paths)
   * - G6
     - With ``test_mode`` on the entry gates, the bench's ``test_mode`` run
       would load every entry in every cycle. The unit gates stay open in
       that run, so it cannot show a fault of their enables.
     - serious
     - The entry gates take ``scan_en``, which is low in that run, so they
       open only for writes there. The unit gates keep ``test_mode`` as in
       1.1, and the other runs exercise their enables.
     - ``resets`` run with ``test_mode``; scan shift simulation with every
       gate open
   * - G7
     - A proof that pairs registers through their hold multiplexers does
       not carry over once the multiplexers are gone.
     - minor
     - The release proof reads each kit clock gate as an enable, with
       ``scan_en`` held low, and a broken copy must fail it.
     - ``make equiv-release`` and ``make equiv-release-broken``
   * - G8
     - Chains stitched by location cross between gated subtrees, and the
       direct Q to SI hops may miss hold in shift.
     - minor
     - The flow repairs hold with ``scan_en`` free, and sign-off times the
       shift mode at both corners.
     - sign-off ``slack`` in the shift mode; scan shift simulation
   * - G9
     - A gated SRAM clock or synchronizer would stop a bank or a crossing.
     - note
     - No SRAM or synchronizer clock passes a gate. The SRAM lead is
       measured against the mean over every register.
     - clock report (SRAM lead); sign-off ``crossings``
   * - G10
     - "Open in at most one cycle in 32" is a rate, not the reason the
       multiplexer can go, and the power figures of the plan predate the
       gates.
     - note
     - Reworded: the gate opens only for its entry's write. Power is
       measured again on the workload at sign-off.
     - sign-off ``power`` on the workload; runs record of release 1.2
   * - G11
     - The plan did not say how a change after RTL freeze reaches the
       layout.
     - note
     - Release 1.2 goes through the whole flow again on the frozen
       outline, and the full sign-off run is repeated.
     - full sign-off run of release 1.2


Status reset review (release 1.3)
=================================

The status change of release 1.3 (``STATUS[5]``, the reset mark, ``status_dirty``
reset to 0, the mark taken only while ``status_fetch`` is low, ``ID`` 0x5EED0101)
was reviewed with only the requirements, the interface specification and the
plan at hand. Each case was worked cycle by cycle through the four-phase status
handshake. The internal core reset lasts at least 199 ns, the 208.3 ns pin less
one core period of synchronizer phase, and after a request falls the control
side drops its acknowledge within 87.4 ns (crossing delay, a metastable first
stage and two edges). Where the plan held, the reason is given in place of a
fix.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - Core reset with the crossing idle. An event at the edge before the
       reset asserts loads at that edge, and its request is cut within one
       core cycle.
     - holds
     - None needed. The bus does not load again until two edges after the
       release, so a short request that the control side catches takes it
       whole. The event is in ``STATUS`` or lost, and ``STATUS[5]`` is set
       either way. Checks accept both for that edge.
     - ``status_sweep``; ``resets``
   * - T2
     - Core reset with the request raised but not yet synchronized.
     - holds
     - None needed. A first stage that catches the falling request resolves
       to 0 (not delivered) or 1 (taken whole, since ``status_dirty`` and the
       synchronized fetch stay 0 in reset). The marked snapshot follows.
     - ``status_sweep``
   * - T3
     - Core reset with the request synchronized and the snapshot being taken.
     - holds
     - None needed. The take comes within 70 ns of the reset asserting, and
       the first load after the reset at least 217 ns after it. Events held
       since the load are covered by ``STATUS[5]``.
     - ``status_reset``; ``status_sweep``
   * - T4
     - Core reset with the acknowledge returning. The core's acknowledge
       synchronizer restarts at 0, so the load two edges after the release
       cannot see the control side.
     - holds
     - None needed. The acknowledge is low at the core within 97 ns of the
       reset asserting, about 110 ns before the synchronizer first samples.
     - ``status_sweep``
   * - T5
     - Both resets together, power-up included. The core releases first and
       its marked snapshot waits for the control side.
     - holds
     - None needed. The first take after the control reset ignores the mark,
       and the fetch has cleared before the core is idle again, so no second
       snapshot goes. ``STATUS`` reads 0.
     - ``resets`` (both resets); ``registers``
   * - T6
     - Control reset alone in each state of the transfer.
     - holds
     - None needed. The snapshot in transfer, or the answer to the fetch, is
       the first take and ignores the mark.
     - ``resets`` (control alone)
   * - T7
     - Control reset ends at control edge K0 with a snapshot pending. The
       internal core reset asserts 5 ns after K1, when the first stage
       already holds the request. The control side takes that snapshot at K3,
       during the core reset, and clears ``status_fetch``, so the marked
       snapshot sets ``STATUS[5]``. The specification says that a core reset
       before the first take leaves it clear. If the falling request reaches
       the first stage before K1 instead, the snapshot is lost, and an event
       registered after K0 but before the reset is missing while
       ``STATUS[5]`` stays clear.
     - minor
     - The specification states the rule by the take. ``STATUS[5]`` stays
       clear when the first snapshot after the core reset is also the first
       that the control side takes after its own reset. That is the case for
       a core reset that asserts before, or within about one control period
       after, the end of the control reset, and events in that period count
       as before both resets.
       The state table and the reading of a clear ``STATUS[5]`` say so too.
     - ``status_sweep`` with a control reset ending just before the
       swept transfer; ``resets`` (control then core)
   * - T8
     - Core reset followed by a control reset, before and after the marked
       snapshot is taken.
     - holds
     - None needed. The lost events precede the control reset, which clears
       ``STATUS``. A marked snapshot taken again after that reset meets
       ``status_fetch`` high and is ignored.
     - ``resets`` (core then control)
   * - T9
     - W1C write to ``STATUS[5]`` executed at the control edge at which the
       marked snapshot is taken.
     - holds
     - None needed. The set wins over the clear, as for the other bits.
     - ``status_w1c``
   * - T10
     - A ``last`` word at a wrong count transfers at the edge at which the
       internal core reset asserts.
     - holds
     - None needed. The framing event is cleared with the held events, and
       the marked snapshot sets ``STATUS[5]``.
     - ``status_assert``
   * - T11
     - Earliest event after a core reset, a framing error on the first word.
     - holds
     - None needed. ``ready`` is a register that rises only at the first edge
       after the release, and no bank, timeslot or set exists yet, so nothing
       can be registered at that edge. The word transfers at the second edge,
       where the marked snapshot loads, and its error stays held for the next
       snapshot.
     - ``status_first_word``
   * - T12
     - The snapshot bus has no reset and keeps its value across the core
       reset, and in T3 the control side takes it during that reset. The
       specification says that no core register outlives the core reset and
       rejects held events as a core register that the core reset does not
       clear.
     - note
     - Reword. No core register that collects events outlives the core
       reset. The bus has no reset and is safe because it loads only when the
       handshake is idle at both ends, never during the reset. Every other
       register stays under its own domain's reset.
     - ``status_reset``
   * - T13
     - Whether the bus can change while the control side takes it, after
       either reset.
     - holds
     - None needed. See T3 and T4 for the core reset. After a control reset
       a take needs two edges of a request that rose with the load.
     - ``status_sweep``; ``resets``
   * - T14
     - Whether ``STATUS[5]`` can be set without a core reset.
     - holds
     - None needed. Bit 117 is 1 only in the first snapshot loaded after a
       core reset, and a snapshot is taken twice only after a control reset,
       which ignores the mark. From a random start the mark is random until
       the first core reset, so every ``resets`` seed starts with both resets.
     - ``resets``
   * - T15
     - The plan's Core reset alone still says that the core sends a snapshot
       of zeros and that the register file keeps the sticky status, with no
       word of the mark or ``STATUS[5]``.
     - note
     - Add the mark and ``STATUS[5]`` there.
     - none (document)
   * - T16
     - ``ID`` after release 1.3.
     - holds
     - None needed. 0x5EED0101 differs from 0x5EED0100 in bit 0 only, and
       address 0x003 reads it.
     - ``registers``


Speed grade review (release 1.4)
================================

The speed grade of release 1.4 (the core at 8.680 ns, one period variable
for both releases, and release 1.3 rebuilt beside it) was reviewed in the
same way, with only the requirements and the plan at hand. Each case was
worked through the budgets at both periods and through the build of both
releases.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A grade change in a flow file that R7's stages read (the SDC,
       ``flow/config.mk`` or a stage script) reruns those stages. R7 then
       no longer gives its DEF (checksum 7cbdfedb), and the ECO patch and
       the ``[frozen]`` table no longer name R7's instances.
     - serious
     - The grade changes only new files, or variables whose defaults
       reproduce release 1.3, and builds in its own flow variant and build
       folder.
     - ``make rebuild-1.3`` in CI to release 1.5 (R7 and R7e checksums);
       sign-off ``frozen`` check of release 1.3
   * - P2
     - The specification's limits give the core period only as a ceiling
       of 9.259 ns. A grade whose design file keeps ``period_ns`` and
       ``target_ns`` at 9.259 passes every check at 108 MHz.
     - serious
     - ``grade/design.json`` gives ``period_ns`` = ``target_ns`` = 8.680,
       and ``signoff/seedeater_grade.toml`` adds a goal ``period_ns``
       <= 8.680.
     - sign-off ``sdc`` check and ``period_ns`` goal of the grade's run
   * - P3
     - The power check takes the workload's activity at the bench's clock.
       With the SDC at 8.680 ns and the workload at 9.259 ns, power is
       judged at the slower clock, and the check fails on the period.
     - serious
     - The design file's period drives both. The grade's design file and
       SDC are at 8.680 ns, and the bench runs at the design file's clock.
     - sign-off ``power`` check of the grade's run
   * - P4
     - A rule that no run goes to detailed routing with overflow would have
       stopped R4, R6 and R7, which left global route with 1 to 3
       overflowed edges and routed with no violation.
     - minor
     - A few overflowed edges without a hot spot may go on. Detailed
       routing must end with no overflow and no router violation.
     - run records of R8
   * - P5
     - A clock moved to help ``ep02_`` takes the slack from elsewhere. An
       earlier branch for the ``ep01_rdata`` registers shortens the SRAM
       read into them (``ep01_``), and a later lane subtree shortens the
       lanes' ``ep04_`` to ``ep05_`` paths.
     - serious
     - Slack on both sides is reported for every register whose clock
       moves. The read registers' branch is made earlier only with an equal
       increase of the SRAM clock lead.
     - the grade's estimate on R7e; path report of R8
   * - P6
     - A factor of 0.97 on the period in the balance window gives 8.420 ns
       at 8.680 ns and accepts up to 2.105 ns of stage slack, where the
       requirement gives 2.100 ns.
     - serious
     - ``scripts/balance.py`` takes the period and the uncertainty rule.
     - balance test case at 8.680 ns (``tests/cases/balance_grade``), in
       which a slack of 2.103 ns fails
   * - P7
     - The period variable reused for the shift mode bounds the crossings
       and reset pins by ``set_max_delay`` 40 ns, over the specification's
       one core period.
     - serious
     - The SDC bounds crossings and asynchronous inputs by the functional
       period in both modes. The shift mode keeps its 40 ns period and
       1.2 ns setup uncertainty.
     - sign-off ``constrained`` and ``sdc`` checks (``max_delay_ns``) in
       the shift mode; ``make check-sdc-period``


Metal-programmable release review (release 1.5)
===============================================

The plan of release 1.5 (spare cells and tie-driven ``ID`` bits in a new
base layout R9, and a metal-only change that gives the grade its own
``ID``) was worked through case by case against the flow's stage scripts
and the build of all three releases.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - Spare scan flops placed before stitching are stitched into chains 0
       to 6 by ``scan_stitch.tcl`` and, with their clocks tied off, never
       shift; or ``scan_replace.tcl`` stops the floorplan stage at a flop
       with no ``Q_N`` net.
     - serious
     - The spares are added in R9's own place hook after
       ``flow/place_stage.tcl`` has stitched the chains; the stitching and
       scan scripts stay as they are.
     - ``make spare-checks`` (no spare in a chain, after every stage);
       ``make check-floorplan``; ``make scan-shift``
   * - M2
     - The floorplan's tie repair replaces the identity ties with new ties
       at their loads and its dead-logic removal deletes the unused tie of
       each pair; synthesis folds the ties into the read logic, leaving no
       pin for a metal change to move.
     - serious
     - ``dont_touch`` on the 64 ties and their nets in R9's
       ``PRE_FLOORPLAN_TCL``, before both steps; synthesis reads the
       wrapper as a box and builds it alone with every cell kept.
     - ``make spare-checks`` (every pair whole and each read pin on a tie
       pin); the wrapper's 64-cell count in the synthesis recipe
   * - M3
     - A fresh synthesis of the 1.5 RTL differs from R9's in many places,
       so a comparison "only in the identity nets" fails, or a proof link
       is left open between R9's netlist and release 1.5's.
     - serious
     - The 1.5 netlist is built with R9's recorded choices, and with the
       wrapper as a box the block's synthesis text is the same for every
       value; the comparison is a gate on the metal change.
     - ``make metal-diff`` (exactly three moves within pairs);
       ``tests/test_metal_eco.py``; sign-off ``equiv`` against
       ``files.synth``
   * - M4
     - With ``rtl/`` at 1.5, the 1.3 and 1.4 builds synthesize 1.5,
       ``release_1_2.patch`` no longer applies, and the four-state bench's
       fixed ``ID`` fails on R9 or R9m.
     - serious
     - ``eco/release_1_4.patch`` gives a 1.4 copy that the older design
       files and R8's flow read, and the 1.2 copy is patched from it; the
       benches take the expected identity from the design file's define.
     - ``make rebuild-1.3`` and ``make rebuild-1.4`` in CI to release 1.5
       (R7, R7e and R8 checksums); ``make four-state`` and ``make
       four-state-wrong-id``;
       the sign-off fault ``tests/faults/expected_id.patch``
   * - M5
     - A copy of the configuration that adds ``extra_rules = true`` ends in
       a configuration error, since included files cannot override one
       another, and without more patience the three-hour deck times out.
     - minor
     - The extra-rules target writes a configuration with its own copy of
       the block settings without that line, ``extra_rules = true`` and
       ``patience = 6``, and runs ``--only drc`` with its own ``--out``.
     - ``make drc-extra`` (run record in ``runs/``)
