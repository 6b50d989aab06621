  // TEST HELPERS
  bit max_cycles_given = 1'b0;
  int start_cycles = 0;                         // core cycles spent before the test

  function automatic void set_watchdog(int cycles);
    if (!max_cycles_given)
      max_cycles = start_cycles + cycles;
  endfunction

  function automatic void default_cases(string list);
    if (run_cases.size() == 0)
      split_cases(list);
  endfunction

  function automatic int setting(string name, int fallback);
    int value;
    value = fallback;
    if ($value$plusargs({name, "=%d"}, value)) begin
    end
    return value;
  endfunction

  task automatic expect_reset_values(input string what);
    logic [31:0] unused;
    service(SERVICE_RESET_VALUES, what, unused);
  endtask

  task automatic do_expect_reset_values(input string what);
    logic [31:0] lanes;
    reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, what);
    reg_read(ADDR_LANES, lanes);
    if (lanes[31:4] != 0 || lanes[3:0] < 4 || lanes[3:0] > 12)
      fail($sformatf("%s: LANES reads %08h", what, lanes));
    reg_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, what);
    reg_expect(ADDR_ACTIVE, 32'hFFFF_FFFF, 32'h0000_FFFF, what);
    reg_expect(ADDR_QAM16, 32'hFFFF_FFFF, 32'h0, what);
    reg_expect(ADDR_NOISE, 32'hFFFF_FFFF, 32'h0, what);
  endtask

  // Hold sym_ready low for a long time once the given pair has sent a few words.
  task automatic hold_sink_in_pair(input int seq, input int cycles);
    while (!(expect_q.size() > 0 && int'(expect_q[0].seq) == seq && symbol_index >= 3))
      @(negedge core_clk);
    note($sformatf("sym_ready held low for %0d cycles in pair %0d", cycles, seq));
    sink_hold_low = 1'b1;
    wait_core(cycles);
    sink_hold_low = 1'b0;
  endtask

  // Wait until a core reset has begun inside the block and then ended.
  task automatic wait_core_reset_end();
    while (core_live == 1'b1)
      @(posedge core_clk);
    wait_core_out_of_reset();
  endtask

  // A word offered through the reset must transfer at the second edge after
  // the release: ready rises at the first.
  task automatic first_word_after_core_reset(input string what);
    int release_cycle;
    int sent [2];
    int taken [2];
    wait_core_reset_end();
    release_cycle = core_cycle;
    sent[GRAM] = src_words_sent[GRAM];
    sent[MF] = src_words_sent[MF];
    taken[GRAM] = -1;
    taken[MF] = -1;
    while ((taken[GRAM] < 0 || taken[MF] < 0) && core_cycle - release_cycle < 200) begin
      @(negedge core_clk);
      for (int s = 0; s < 2; s++)
        if (taken[s] < 0 && src_words_sent[s] != sent[s])
          taken[s] = core_cycle - 1 - release_cycle;
    end
    for (int s = 0; s < 2; s++) begin
      if (taken[s] < 0)
        fail($sformatf("%s: no %s word taken within 200 cycles of the release", what,
                       s == GRAM ? "gram" : "mf"));
      else if (taken[s] > 1)
        fail($sformatf("%s: first %s word taken %0d edges after the first edge out of reset",
                       what, s == GRAM ? "gram" : "mf", taken[s]));
    end
  endtask

  // A read offered from the cycle the control pin falls must be served at
  // the first edges after the release.
  task automatic control_reset_with_read(input string what);
    fork
      ctl_reset_pulse(RESET_CTL_CYCLES);
      begin
        wait (ctl_rst_n == 1'b0);
        reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, {"read in the first cycle after ", what});
      end
    join
    expect_reset_values({"after ", what});
  endtask

  // A core reset with one timeslot offered from its first cycle in reset.
  task automatic core_reset_with_slot(input int id, input string what);
    fork
      core_reset_pulse(RESET_CTL_CYCLES);
      begin
        wait (core_rst_n == 1'b0);
        while (core_live == 1'b1)
          @(posedge core_clk);
        queue_slot(id, 0);
      end
      first_word_after_core_reset(what);
    join
  endtask

  // RANDOM START
  // The first resets in the order that +start names: core, ctl (each alone,
  // the other domain still in its start state) or both, each with an access
  // in its first cycle, and then one checked timeslot.
  task automatic random_start(input string order);
    int id;
    logic [31:0] value;
    default_cases("zf_qpsk_all");
    id = load_case(run_cases[0]);
    if (id < 0)
      return;
    note($sformatf("first resets from a random start: %s", order));
    case (order)
      "core": begin
        // the words taken after this reset are dropped by the next one
        core_reset_with_slot(id, "core reset alone from a random start");
        job_q[GRAM].delete();
        job_q[MF].delete();
        src_abort[GRAM] = 1'b1;
        src_abort[MF] = 1'b1;
        wait_core(2);
        control_reset_with_read("control reset alone, core reset done");
        fork
          core_reset_with_slot(id, "both resets after the resets alone");
          control_reset_with_read("both resets after the resets alone");
        join
      end
      "ctl": begin
        control_reset_with_read("control reset alone from a random start");
        core_reset_with_slot(id, "core reset alone, control reset done");
      end
      "both": begin
        fork
          core_reset_with_slot(id, "both resets from a random start");
          control_reset_with_read("both resets from a random start");
        join
      end
      default: begin
        fail($sformatf("unknown start order %s", order));
        return;
      end
    endcase

    // Events of the unset core may still reach STATUS after the control
    // reset, so its bits are cleared once before the checked timeslot.
    wait_ctl(60);
    reg_read(ADDR_STATUS, value);
    if (value[5:0] != 0) begin
      note($sformatf("STATUS %02h after the first resets, cleared", value[5:0]));
      reg_write(ADDR_STATUS, {26'b0, value[5:0]});
    end
    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after the first resets");
    // the mark of a core reset that met an unset control side is free
    status_cleared(value[5:0], value[5:0]);
    sticky_must[ST_CORE_RESET] = 1'b0;
    sticky_may[ST_CORE_RESET] = 1'b0;
    sticky_cut[ST_CORE_RESET] = 1'b0;
    sticky_core_cut = '0;
    checks_armed = 1'b1;
    monitor_start(0);
    commit_case(id, 1'b0);
    mark_enable();
    wait_drain(70000, "timeslot after the first resets");
    if (slots_checked != 1 || monitor_checked != 1)
      fail($sformatf("%0d timeslots and %0d snapshots after the first resets, expected 1",
                     slots_checked, monitor_checked));
    monitor_stop();
    start_cycles = core_cycle;
  endtask

  // WORKLOAD
  // Inputs always valid and sym_ready high: the figures of the timeslot.
  task automatic test_workload();
    int id;
    int slots;
    logic [31:0] lanes;
    default_cases("sustained_mixed");
    slots = setting("slots", 3);
    set_watchdog(40000 + slots * 60000);
    id = load_case(run_cases[0]);
    if (id < 0)
      return;
    reg_read(ADDR_LANES, lanes);
    if (!specified_cycles(int'(lanes[3:0]), exact_factor, exact_slot)) begin
      fail($sformatf("no specified cycle counts at %0d lanes, so the timeslot figures cannot be checked",
                     lanes[3:0]));
      return;
    end
    exact_cycles = 1'b1;
    note($sformatf("%0d lanes: FACTOR_CYCLES must read %0d and SLOT_CYCLES %0d", lanes[3:0],
                   exact_factor, exact_slot));
    commit_case(id, 1'b1);
    monitor_start(0);
    for (int t = 0; t < slots; t++)
      queue_slot(id, t % case_slots[id]);
    wait_drain(slots * 60000, "workload");
    if (slots_checked != slots || monitor_checked != slots)
      fail($sformatf("%0d of %0d timeslots checked, %0d snapshots", slots_checked, slots,
                     monitor_checked));
    if (best_cycles < 0) begin
      fail("no timeslot was timed");
    end else begin
      $display("FIGURE timeslot_cycles %0d", best_cycles);
      $display("FIGURE factor_cycles %0d", best_factor);
      $display("FIGURE slot_cycles %0d", best_slot_register);
    end
    $display("FIGURE lanes %0d", lanes[3:0]);
  endtask

  // STALLS
  // Every listed case with random stalls on all three streams. The next
  // case's set is committed while the last slot of the previous one runs, so
  // it must apply from the next slot on. The core copies it at once, and
  // commit_pending clears while that slot still runs.
  task automatic test_stalls();
    int ids [$];
    int per_case;
    int hold_pair;
    int previous_last;
    default_cases("zf_qpsk_all,mmse_qam16_all");
    per_case = setting("slots", 1);
    set_watchdog(30000 + run_cases.size() * per_case * 80000);
    foreach (run_cases[i]) begin
      int id;
      id = load_case(run_cases[i]);
      if (id < 0)
        return;
      ids.push_back(id);
    end
    src_stall_pct[GRAM] = rand_range(RNG_TEST, 5, 40);
    src_stall_pct[MF] = rand_range(RNG_TEST, 5, 40);
    sink_stall_pct = setting("sym_stall", rand_range(RNG_TEST, 10, 50));
    note($sformatf("stall percentages: gram %0d mf %0d sym %0d", src_stall_pct[GRAM],
                   src_stall_pct[MF], sink_stall_pct));
    hold_pair = rand_range(RNG_TEST, 0, ids.size() * per_case - 1);
    if (case_symbols[ids[hold_pair / per_case]] == 0)
      hold_pair = 0;
    if (setting("sym_hold", 1) != 0) begin
      fork
        hold_sink_in_pair(hold_pair, rand_range(RNG_TEST, 3000, 8000));
      join_none
    end
    commit_case(ids[0], 1'b1);
    monitor_start(0);
    previous_last = -1;
    foreach (ids[i]) begin
      if (i > 0) begin
        wait_pair_running(previous_last, rand_range(RNG_TEST, 100, 5000));
        commit_case(ids[i], 1'b0);
        expect_copied(ctl_cycle, "commit while the previous case's last slot runs");
      end
      for (int t = 0; t < per_case; t++)
        queue_slot(ids[i], t % case_slots[ids[i]]);
      // pairs are numbered in the order queued
      previous_last = (i + 1) * per_case - 1;
    end
    wait_drain(ids.size() * per_case * 80000, "stalls");
    if (slots_checked + empty_slots_seen != ids.size() * per_case)
      fail($sformatf("%0d of %0d timeslots checked", slots_checked + empty_slots_seen,
                     ids.size() * per_case));
    clear_status("end of stalls");
  endtask

  // COMMIT
  // A set committed during a timeslot is copied at once and applies from the
  // next one; a shadow written after the copy waits for the next commit; a
  // set committed across a timeslot start applies to it whole or not at all.
  task automatic test_commit();
    int id;
    int base;
    int points;
    logic [31:0] value;
    default_cases("short_qpsk_zf");
    points = setting("points", 2);
    set_watchdog(60000 + (3 + points) * 60000);
    id = load_case(run_cases[0]);
    if (id < 0)
      return;
    commit_case(id, 1'b1);
    monitor_start(0);

    // during a timeslot
    base = pair_seq;
    pair_mode[base + 1] = MODE_EMPTY;
    for (int t = 0; t < 3; t++)
      queue_slot(id, 0);
    wait_pair_running(base, rand_range(RNG_TEST, 200, 8000));
    write_set(case_ctrl[id] | 32'h1, 32'h0, case_qam16[id], case_noise[id]);
    commit();
    expect_copied(ctl_cycle, "commit during a timeslot");
    // shadow written after the copy
    reg_write(ADDR_ACTIVE, 32'h0000_00FF);
    reg_expect(ADDR_ACTIVE, 32'hFFFF_FFFF, 32'h0000_00FF, "shadow after the copy");
    wait_pair_running(base + 1, 200);
    reg_write(ADDR_ACTIVE, case_active[id]);
    commit();
    expect_copied(ctl_cycle, "commit during a timeslot with no active code");
    wait_drain(4 * 60000, "commit during timeslots");

    // across a timeslot start
    for (int p = 0; p < points; p++) begin
      int offset;
      offset = rand_range(RNG_TEST, -3, 6);
      src_hold_last[GRAM] = 1'b1;
      src_hold_last[MF] = 1'b1;
      pair_mode[pair_seq] = MODE_EITHER;
      no_measure[pair_seq] = 1'b1;
      queue_slot(id, 0);
      while (!(src_active[GRAM] && src_index[GRAM] == GRAM_WORDS - 1 && src_active[MF] &&
               src_index[MF] == MF_WORDS - 1))
        @(negedge core_clk);
      write_set(case_ctrl[id] | 32'h1, 32'h0, case_qam16[id], case_noise[id]);
      note($sformatf("commit at %0d control cycles from the last input words", offset));
      if (offset < 0) begin
        src_hold_last[GRAM] = 1'b0;
        src_hold_last[MF] = 1'b0;
        wait_ctl(-offset);
        commit();
      end else begin
        commit();
        wait_ctl(offset);
        src_hold_last[GRAM] = 1'b0;
        src_hold_last[MF] = 1'b0;
      end
      wait_drain(70000, "commit across a timeslot start");
      wait_taken(200, "commit across a timeslot start");
      commit_case(id, 1'b1);
    end
    clear_status("end of commit");
  endtask

  // TWO SETS IN ONE TIMESLOT
  // Timeslot A runs and B waits with both banks complete. Two sets are
  // committed during A, the second 20 to 220 control cycles after the first.
  int commit_first_case = -1;
  int commit_second_case = -1;

  task automatic load_commit_cases();
    if (commit_first_case < 0)
      commit_first_case = load_case("zf_qpsk_all");
    if (commit_second_case < 0)
      commit_second_case = load_case("mmse_mixed");
  endtask

  // The set of this case with one field changed, so that a timeslot of the
  // case run on it gives other words: a mask with one active code more or
  // less, QPSK and 16QAM exchanged, or the other mode where NOISE is set.
  task automatic altered_set(input int id, input int kind, output logic [31:0] ctrl,
                             output logic [31:0] active, output logic [31:0] qam16,
                             output logic [31:0] noise, output string change);
    ctrl = case_ctrl[id] | 32'h1;
    active = case_active[id];
    qam16 = case_qam16[id];
    noise = case_noise[id];
    if (kind == 2 && case_noise[id][15:0] == 0)
      kind = 0;
    case (kind)
      1: begin
        qam16 = case_qam16[id] ^ 32'h0000_FFFF;
        change = "QAM16";
      end
      2: begin
        ctrl = ctrl ^ 32'h2;
        change = "mode";
      end
      default: begin
        active = case_active[id] ^ (32'h1 << rand_range(RNG_TEST, 0, 15));
        if (active == 0)
          active = 32'h1;
        change = "ACTIVE";
      end
    endcase
  endtask

  // Queue A of the first case and B of the second, and return once A has
  // run for a few thousand cycles with B paired behind it.
  task automatic two_slots_waiting(input int first, input int second, output int pair);
    pair = pair_seq;
    queue_slot(first, rand_range(RNG_TEST, 0, case_slots[first] - 1));
    queue_slot(second, rand_range(RNG_TEST, 0, case_slots[second] - 1));
    while (pair_seq < pair + 2)
      @(negedge core_clk);
    wait_pair_running(pair, rand_range(RNG_TEST, 1000, 6000));
    if (finished_seq >= pair)
      fail($sformatf("bench: pair %0d ended before the commits", pair));
  endtask

  // Second commit at `gap` control cycles after the first, which ended at
  // control cycle `since`; the set's shadows are written before the wait.
  task automatic second_commit(input int since, input int gap, input logic [31:0] ctrl,
                               input logic [31:0] active, input logic [31:0] qam16,
                               input logic [31:0] noise, output int taken_gap);
    write_set(ctrl, active, qam16, noise);
    expect_copied(since, "first of two commits during a timeslot");
    while (ctl_cycle - since < gap)
      @(negedge ctl_clk);
    taken_gap = ctl_cycle - since;
    commit();
    expect_copied(ctl_cycle, "second of two commits during a timeslot");
  endtask

  // B runs on the second set, which is its case's, and the first never runs.
  task automatic test_commit_replace();
    int pair;
    int kind;
    int gap;
    int taken_gap;
    int ended;
    int words_before;
    logic [31:0] ctrl;
    logic [31:0] active;
    logic [31:0] qam16;
    logic [31:0] noise;
    string change;
    set_watchdog(40000 + 2 * 70000);
    load_commit_cases();
    if (commit_first_case < 0 || commit_second_case < 0)
      return;
    commit_case(commit_first_case, 1'b1);
    if (!monitor_on)
      monitor_start(-1);
    ended = slots_checked;
    two_slots_waiting(commit_first_case, commit_second_case, pair);
    kind = rand_range(RNG_TEST, 0, 2);
    gap = rand_range(RNG_TEST, 20, 220);
    altered_set(commit_second_case, kind, ctrl, active, qam16, noise, change);
    write_set(ctrl, active, qam16, noise);
    commit();
    second_commit(ctl_cycle, gap, case_ctrl[commit_second_case] | 32'h1,
                  case_active[commit_second_case], case_qam16[commit_second_case],
                  case_noise[commit_second_case], taken_gap);
    if (finished_seq >= pair)
      fail($sformatf("bench: pair %0d ended before the second commit", pair));
    note($sformatf("pair %0d running: first set with another %s (ctrl %0h active %04h qam16 %04h), second set %0d ctl cycles later",
                   pair, change, ctrl, active[15:0], qam16[15:0], taken_gap));
    words_before = word_errors;
    wait_drain(3 * 70000, "two commits in one timeslot");
    if (slots_checked != ended + 2)
      fail($sformatf("%0d timeslots after two commits, expected 2", slots_checked - ended));
    if (word_errors != words_before)
      fail($sformatf("pairs %0d and %0d: %0d words unlike those of the second set committed during pair %0d",
                     pair, pair + 1, word_errors - words_before, pair));
  endtask

  // ENABLE CLEARED IN ONE TIMESLOT
  // An enabled set and then enable clear committed during A: no timeslot
  // starts within a specified timeslot and a margin after A has ended. B
  // then runs on its case's set once that is committed.
  task automatic test_commit_stop();
    int pair;
    int kind;
    int gap;
    int taken_gap;
    int ended;
    int factor;
    int slot;
    int stop_cycle;
    bit started;
    logic [31:0] lanes;
    logic [31:0] ctrl;
    logic [31:0] active;
    logic [31:0] qam16;
    logic [31:0] noise;
    string change;
    load_commit_cases();
    if (commit_first_case < 0 || commit_second_case < 0)
      return;
    reg_read(ADDR_LANES, lanes);
    if (!specified_cycles(int'(lanes[3:0]), factor, slot)) begin
      fail($sformatf("no specified timeslot at %0d lanes, so the wait for a start has no length",
                     lanes[3:0]));
      return;
    end
    set_watchdog(40000 + 3 * 70000);
    commit_case(commit_first_case, 1'b1);
    if (!monitor_on)
      monitor_start(-1);
    ended = slots_checked;
    two_slots_waiting(commit_first_case, commit_second_case, pair);
    kind = rand_range(RNG_TEST, 0, 2);
    gap = rand_range(RNG_TEST, 20, 220);
    altered_set(commit_second_case, kind, ctrl, active, qam16, noise, change);
    write_set(ctrl, active, qam16, noise);
    commit();
    second_commit(ctl_cycle, gap, ctrl & ~32'h1, active, qam16, noise, taken_gap);
    if (finished_seq >= pair)
      fail($sformatf("bench: pair %0d ended before the second commit", pair));
    note($sformatf("pair %0d running: enabled set with another %s, enable clear %0d ctl cycles later",
                   pair, change, taken_gap));

    while (finished_seq < pair)
      @(negedge core_clk);
    stop_cycle = core_cycle;
    started = 1'b0;
    while (!started && core_cycle - stop_cycle < slot + 1000) begin
      @(negedge core_clk);
      started = sym_valid === 1'b1 || finished_seq > pair;
    end
    if (started)
      fail($sformatf("a timeslot ran %0d cycles after pair %0d ended, though enable clear was committed during it",
                     core_cycle - stop_cycle, pair));
    else
      note($sformatf("no timeslot in %0d cycles after pair %0d ended", core_cycle - stop_cycle, pair));
    reg_expect(ADDR_SLOT_COUNT, 32'hFFFF_FFFF, 32'(core_count_model),
               "after the wait with enable clear");

    commit_case(commit_second_case, 1'b0);
    mark_enable();
    wait_drain(70000, "enable set again after enable clear");
    if (slots_checked != ended + 2)
      fail($sformatf("%0d timeslots around enable clear, expected 2", slots_checked - ended));
  endtask

  // TAGS
  // Lost, short and long timeslots on either stream: the block realigns and
  // never pairs banks of different tags.
  task automatic test_tags();
    int id;
    int checked;
    default_cases("zf_qpsk_all");
    set_watchdog(200000);
    id = load_case(run_cases[0]);
    if (id < 0)
      return;
    if (case_slots[id] < 3) begin
      fail("tags needs a case of three different slots");
      return;
    end
    commit_case(id, 1'b1);
    monitor_start(0);
    // tag 0: whole
    queue_stream(GRAM, id, 0, GRAM_WORDS, 0, 0);
    queue_stream(MF, id, 0, MF_WORDS, 0, 0);
    // tag 1: Gram short
    queue_stream(GRAM, id, 1, 300, 1, 0);
    queue_stream(MF, id, 1, MF_WORDS, 1, 0);
    // tag 2: matched filter too long
    queue_stream(GRAM, id, 2, GRAM_WORDS, 2, 0);
    queue_stream(MF, id, 2, 800, 2, 0);
    // tag 3: Gram too long, matched filter a single word
    queue_stream(GRAM, id, 0, 600, 3, 0);
    queue_stream(MF, id, 0, 1, 3, 0);
    // tag 0 again: matched filter lost
    queue_stream(GRAM, id, 0, GRAM_WORDS, 0, 0);
    // tag 1 again: whole
    queue_stream(GRAM, id, 1, GRAM_WORDS, 1, 0);
    queue_stream(MF, id, 1, MF_WORDS, 1, 0);
    wait_drain(3 * 60000, "tags");

    // both matched-filter banks complete before the Gram stream catches up
    queue_stream(MF, id, 0, MF_WORDS, 2, 0);
    queue_stream(MF, id, 2, MF_WORDS, 3, 0);
    while (bank_q[MF].size() < 2)
      @(negedge core_clk);
    wait_core(rand_range(RNG_TEST, 0, 50));
    queue_stream(GRAM, id, 2, GRAM_WORDS, 3, 0);
    slot_tag = 4;
    wait_drain(60000, "tags with both matched-filter banks waiting");
    checked = slots_checked;
    if (checked != pair_seq || checked < 3)
      fail($sformatf("%0d timeslots came out, %0d paired", checked, pair_seq));
    if (framing_errors[GRAM] != 2 || framing_errors[MF] != 2 || mismatches < 3)
      fail($sformatf("bench: %0d/%0d framing errors and %0d mismatches modelled",
                     framing_errors[GRAM], framing_errors[MF], mismatches));
    for (int b = ST_GRAM_FRAMING; b <= ST_MISMATCH; b++)
      if (!sticky_must[b])
        fail($sformatf("bench: STATUS[%0d] not yet expected", b));
    clear_status("end of tags");
  endtask

  // CORE RESET
  task automatic test_core_reset();
    int id;
    int pair;
    int points;
    int cut;
    default_cases("zf_qpsk_all");
    points = setting("points", 48);
    set_watchdog(260000 + points * 1200);
    id = load_case(run_cases[0]);
    if (id < 0)
      return;
    commit_case(id, 1'b1);
    monitor_start(0);

    // mid-stream after one commit: the rest of the cut slot is short, so it
    // is dropped with a framing error and the next slot realigns
    queue_slot(id, 0);
    queue_slot(id, 1);
    queue_slot(id, 2);
    while (!(src_active[GRAM] && src_job[GRAM].slot == 1 && src_index[GRAM] >= 300))
      @(negedge core_clk);
    src_pause[GRAM] = 1'b1;
    while (!(src_active[MF] && src_job[MF].slot == 1 && src_index[MF] >= 500))
      @(negedge core_clk);
    src_pause[MF] = 1'b1;
    note($sformatf("core reset after %0d gram and %0d mf words of slot 1", src_index[GRAM],
                   src_index[MF]));
    monitor_stop();
    fork
      core_reset_pulse(RESET_CTL_CYCLES);
      begin
        @(negedge core_clk);
        src_pause[GRAM] = 1'b0;
        src_pause[MF] = 1'b0;
      end
      first_word_after_core_reset("core reset mid-stream");
    join
    wait_ctl(60);
    status_after_reset("after a core reset mid-stream");
    monitor_start(0);
    wait_drain(70000, "after a core reset mid-stream");
    if (slots_checked != 1)
      fail($sformatf("%0d timeslots after the core reset, expected 1", slots_checked));
    check_status_bits("after the realigned slot");

    // in the output phase after two commits, with sym_ready stalls, and with
    // a stream word and a commit in the first cycle after the reset ends
    commit_case(id, 1'b1);
    pair = pair_seq;
    queue_slot(id, 0);
    cut = rand_range(RNG_TEST, 1, 690);
    sink_stall_pct = setting("sym_stall", 30);
    while (!(expect_q.size() > 0 && int'(expect_q[0].seq) == pair && symbol_index >= cut))
      @(negedge core_clk);
    note($sformatf("core reset after %0d words of pair %0d, sym_valid %0d sym_ready %0d", cut,
                   pair, sym_valid, sym_ready));
    monitor_stop();
    fork
      core_reset_pulse(RESET_CTL_CYCLES);
      begin
        // offered from the first cycle the core is in reset
        wait (core_rst_n == 1'b0);
        while (core_live == 1'b1)
          @(posedge core_clk);
        queue_slot(id, 1);
      end
      first_word_after_core_reset("mid-timeslot core reset");
      begin
        wait_core_reset_end();
        commit();
      end
    join
    sink_stall_pct = 0;
    wait_ctl(60);
    status_after_reset("after a core reset mid-timeslot");
    monitor_start(0);
    wait_drain(70000, "after a core reset mid-timeslot");
    wait_taken(100, "commit as the core reset ended");
    if (slots_checked != 2)
      fail($sformatf("%0d timeslots after two core resets, expected 2", slots_checked));

    // sweep the reset over a configuration transfer; sets alternate between
    // the case's and one with no active code, and the case's comes last
    monitor_stop();
    for (int p = 0; p < points; p++) begin
      int delay;
      delay = p - 4;
      if (p % 2 == 0)
        write_set(case_ctrl[id] | 32'h1, 32'h0, case_qam16[id], case_noise[id]);
      else
        write_set(case_ctrl[id] | 32'h1, case_active[id], case_qam16[id], case_noise[id]);
      if (delay < 0) begin
        fork
          commit();
          begin
            wait (reg_req && reg_addr == ADDR_COMMIT);
            repeat (-delay) @(negedge core_clk);
            core_reset_pulse(RESET_CTL_CYCLES);
          end
        join
      end else begin
        commit();
        wait_core(delay);
        core_reset_pulse(RESET_CTL_CYCLES);
      end
      wait_ctl(10);
      wait_taken(100, $sformatf("core reset %0d cycles into a commit", delay));
      status_after_reset($sformatf("core reset %0d cycles into a commit", delay));
    end
    if (points % 2 == 1) begin
      write_set(case_ctrl[id] | 32'h1, case_active[id], case_qam16[id], case_noise[id]);
      commit();
      wait_taken(100, "last commit of the sweep");
    end

    // sweep the reset over the status transfer that follows a core reset
    for (int p = 0; p < 40; p++) begin
      core_reset_pulse(RESET_CTL_CYCLES);
      wait_core_reset_end();
      wait_core(p);
      core_reset_pulse(RESET_CTL_CYCLES);
      wait_ctl(40);
      reg_expect(ADDR_SLOT_COUNT, 32'hFFFF_FFFF, 32'h0, "after two close core resets");
      status_after_reset($sformatf("core resets %0d cycles apart", p));
    end
    monitor_start(0);

    // the committed set and the status path still work
    pair = slots_checked;
    queue_slot(id, 2);
    wait_drain(70000, "after the reset sweeps");
    if (slots_checked != pair + 1)
      fail("no timeslot after the reset sweeps");
  endtask

  // CONTROL RESET
  task automatic test_ctl_reset();
    int id;
    int other;
    int pair;
    int points;
    int ended;
    logic [31:0] value;
    default_cases("zf_qpsk_all,mmse_qam16_all");
    points = setting("points", 12);
    set_watchdog(320000 + points * 400);
    id = load_case(run_cases[0]);
    other = load_case(run_cases[1]);
    if (id < 0 || other < 0)
      return;

    // the reset in every phase of a register transfer, from the cycle the
    // request rises
    for (int p = 0; p < 5; p++) begin
      fork
        reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "read across a control reset");
        begin
          wait (reg_req);
          repeat (p) @(negedge ctl_clk);
          ctl_reset_hold(RESET_CTL_CYCLES);
        end
      join
      status_after_reset($sformatf("control reset %0d cycles into a read", p));
    end

    // the reset over the status transfer that follows a core reset
    for (int p = 0; p < points; p++) begin
      core_reset_pulse(RESET_CTL_CYCLES);
      wait_core_reset_end();
      repeat (p) @(negedge ctl_clk);
      ctl_reset_pulse(RESET_CTL_CYCLES);
      wait_ctl(30);
      reg_expect(ADDR_SLOT_COUNT, 32'hFFFF_FFFF, 32'h0, "after a status transfer cut by a reset");
      status_after_reset($sformatf("control reset %0d cycles after a core reset", p));
    end
    expect_reset_values("after the status sweep");

    // mid-timeslot after one commit: the running slot ends with its set, the
    // next starts only after the set is committed again
    commit_case(id, 1'b1);
    monitor_start(0);
    pair = pair_seq;
    queue_slot(id, 0);
    queue_slot(id, 1);
    wait_pair_running(pair, rand_range(RNG_TEST, 200, 15000));
    monitor_stop();
    fork
      ctl_reset_pulse(RESET_CTL_CYCLES);
      begin
        wait (ctl_rst_n == 1'b0);
        reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "read in the first cycle after a control reset");
      end
    join
    expect_reset_values("after a control reset");
    status_after_reset("after a control reset mid-timeslot");
    monitor_resume_after_ctl_reset();
    while (!(expect_q.size() > 0 && int'(expect_q[0].seq) == pair + 1))
      @(negedge core_clk);
    wait_core(rand_range(RNG_TEST, 500, 3000));
    commit_case(id, 1'b0);
    mark_enable();

    // mid-timeslot after two commits
    // the second commit may still be offered when the reset comes, so the
    // next slot may start with it or after the next commit
    wait_pair_running(pair + 1, rand_range(RNG_TEST, 200, 15000));
    commit();
    no_measure[pair_seq] = 1'b1;
    queue_slot(id, 2);
    monitor_stop();
    ctl_reset_pulse(RESET_CTL_CYCLES);
    expect_reset_values("after a second control reset");
    status_after_reset("after a second control reset mid-timeslot");
    monitor_resume_after_ctl_reset();
    while (!(expect_q.size() > 0 && int'(expect_q[0].seq) == pair + 2))
      @(negedge core_clk);
    wait_core(rand_range(RNG_TEST, 500, 3000));
    commit_case(id, 1'b0);
    wait_drain(2 * 70000, "after control resets mid-timeslot");
    if (slots_checked != 3)
      fail($sformatf("%0d timeslots around the control resets, expected 3", slots_checked));

    // sweep the reset over a configuration transfer; a timeslot waits, and it
    // may start only with the whole committed set of the other case
    ended = slots_checked;
    monitor_stop();
    no_measure[pair_seq] = 1'b1;
    queue_slot(other, 0);
    for (int p = 0; p < points; p++) begin
      write_set(case_ctrl[other] | 32'h1, case_active[other], case_qam16[other], case_noise[other]);
      if (p < 3) begin
        fork
          commit();
          begin
            wait (reg_req && reg_addr == ADDR_COMMIT);
            repeat (p) @(negedge ctl_clk);
            ctl_reset_hold(RESET_CTL_CYCLES);
          end
        join
      end else begin
        // the commit ends on the falling edge after its third rising edge
        commit();
        wait_ctl(p - 3);
        ctl_reset_hold(RESET_CTL_CYCLES);
      end
      expect_reset_values($sformatf("control reset %0d cycles into a commit", p));
      status_after_reset($sformatf("control reset %0d cycles into a commit", p));
    end
    commit_case(other, 1'b0);
    monitor_resume_after_ctl_reset();
    wait_drain(70000, "after the control reset sweep");
    if (slots_checked != ended + 1)
      fail("no timeslot after the control reset sweep");
  endtask

  // RANDOM RESETS
  // Resets at their minimum length, alone and together, at seeded random
  // instants of random traffic.
  task automatic test_random_resets();
    int id;
    int events;
    int ended_before;
    int aimed;
    default_cases("zf_qpsk_all");
    events = setting("events", 8);
    aimed = setting("aimed", 6);
    set_watchdog(120000 + events * 6000 + aimed * 2000);
    id = load_case(run_cases[0]);
    if (id < 0)
      return;
    src_stall_pct[GRAM] = rand_range(RNG_TEST, 0, 30);
    src_stall_pct[MF] = rand_range(RNG_TEST, 0, 30);
    sink_stall_pct = setting("sym_stall", rand_range(RNG_TEST, 0, 30));
    src_started[GRAM] = 0;
    src_started[MF] = 0;
    src_in_step = 1'b1;
    commit_case(id, 1'b0);
    ended_before = slots_checked;
    for (int e = 0; e < events; e++) begin
      int kind;
      while (job_q[GRAM].size() < 2)
        queue_slot(id, rand_range(RNG_TEST, 0, case_slots[id] - 1));
      wait_core(rand_range(RNG_TEST, 20, 3000));
      // a timeslot that ended in the wait
      if (slots_checked != ended_before) begin
        ended_before = slots_checked;
        status_after_reset($sformatf("timeslot ended before random reset %0d", e));
      end
      kind = rand_range(RNG_TEST, 0, 2);
      if (kind == 0) begin
        note("core reset");
        core_reset_pulse(RESET_CTL_CYCLES);
      end else if (kind == 1) begin
        note("control reset");
        ctl_reset_pulse(RESET_CTL_CYCLES);
        commit_case(id, 1'b0);
      end else begin
        real skew;
        skew = rand_range(RNG_TEST, 0, 40) * 1.0;
        note($sformatf("both resets, control %0.1f ns later", skew));
        both_reset_pulse(skew);
        commit_case(id, 1'b0);
      end
      status_after_reset($sformatf("random reset %0d", e));
    end
    // drop the queued work, then one clean timeslot after a core reset alone
    job_q[GRAM].delete();
    job_q[MF].delete();
    src_abort[GRAM] = 1'b1;
    src_abort[MF] = 1'b1;
    src_in_step = 1'b0;
    // end any running slot before the aimed resets
    core_reset_pulse(RESET_CTL_CYCLES);
    wait_taken(200, "before the last core reset");
    status_after_reset("core reset after the random resets");
    aimed_resets(id, aimed);
    core_reset_pulse(RESET_CTL_CYCLES);
    src_stall_pct[GRAM] = 0;
    src_stall_pct[MF] = 0;
    wait_taken(200, "after the random resets");
    wait_ctl(40);
    status_after_reset("last core reset");
    monitor_start(0);
    ended_before = slots_checked;
    queue_slot(id, 0);
    wait_drain(80000, "after random resets");
    if (slots_checked != ended_before + 1)
      fail("no timeslot after the random resets");
  endtask

  // REGISTERS
  task automatic test_registers();
    logic [31:0] value;
    set_watchdog(20000);
    expect_reset_values("after reset");
    reg_expect(ADDR_COMMIT, 32'hFFFF_FFFF, 32'h0, "after reset");
    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "after reset");
    reg_expect(ADDR_SAT_COUNT, 32'hFFFF_FFFF, 32'h0, "after reset");
    reg_expect(ADDR_SLOT_COUNT, 32'hFFFF_FFFF, 32'h0, "after reset");
    reg_expect(ADDR_SLOT_CYCLES, 32'hFFFF_FFFF, 32'h0, "after reset");
    reg_expect(ADDR_FACTOR_CYCLES, 32'hFFFF_FFFF, 32'h0, "after reset");

    // fields
    write_set(32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    reg_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h3, "all ones");
    reg_expect(ADDR_ACTIVE, 32'hFFFF_FFFF, 32'hFFFF, "all ones");
    reg_expect(ADDR_QAM16, 32'hFFFF_FFFF, 32'hFFFF, "all ones");
    reg_expect(ADDR_NOISE, 32'hFFFF_FFFF, 32'hFFFF, "all ones");
    write_set(32'h2, 32'h1234, 32'hA5C3, 32'h0456);
    reg_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h2, "pattern");
    reg_expect(ADDR_ACTIVE, 32'hFFFF_FFFF, 32'h1234, "pattern");
    reg_expect(ADDR_QAM16, 32'hFFFF_FFFF, 32'hA5C3, "pattern");
    reg_expect(ADDR_NOISE, 32'hFFFF_FFFF, 32'h0456, "pattern");

    // byte address bits 1:0 are ignored
    reg_expect(ADDR_ACTIVE | 12'h3, 32'hFFFF_FFFF, 32'h1234, "address bits 1:0");
    reg_write(ADDR_NOISE | 12'h2, 32'h0789);
    reg_expect(ADDR_NOISE, 32'hFFFF_FFFF, 32'h0789, "address bits 1:0");

    // read-only registers and holes
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_LANES, 32'h0);
    reg_write(ADDR_SAT_COUNT, 32'hFFFF);
    reg_write(ADDR_SLOT_COUNT, 32'hFFFF);
    reg_write(ADDR_SLOT_CYCLES, 32'hFFFF);
    reg_write(ADDR_FACTOR_CYCLES, 32'hFFFF);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "write to ID");
    reg_read(ADDR_LANES, value);
    if (value < 4 || value > 12)
      fail($sformatf("LANES %0d after a write", value));
    reg_expect(ADDR_SAT_COUNT, 32'hFFFF_FFFF, 32'h0, "write to a read-only register");
    reg_expect(ADDR_SLOT_COUNT, 32'hFFFF_FFFF, 32'h0, "write to a read-only register");
    reg_expect(ADDR_SLOT_CYCLES, 32'hFFFF_FFFF, 32'h0, "write to a read-only register");
    reg_expect(ADDR_FACTOR_CYCLES, 32'hFFFF_FFFF, 32'h0, "write to a read-only register");
    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "write to STATUS");
    for (int a = 48; a < 4096; a += 468) begin
      reg_write(12'(a), 32'hFFFF_FFFF);
      reg_expect(12'(a), 32'hFFFF_FFFF, 32'h0, $sformatf("hole %03h", a));
    end
    reg_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h2, "after writes to holes");
    reg_expect(ADDR_ACTIVE, 32'hFFFF_FFFF, 32'h1234, "after writes to holes");

    // back-to-back transfers with reg_req held high
    reg_lock_take();
    @(negedge ctl_clk);
    for (int i = 0; i < 6; i++) begin
      logic [11:0] address;
      logic [31:0] expected;
      int edges;
      address = (i % 2 == 0) ? ADDR_ID : ADDR_ACTIVE;
      expected = (i % 2 == 0) ? ID_VALUE : 32'h1234;
      reg_req = 1'b1;
      reg_we = 1'b0;
      reg_addr = address;
      edges = 0;
      do begin
        @(posedge ctl_clk);
        edges++;
      end while (reg_ack !== 1'b1 && edges < 6);
      if (reg_ack !== 1'b1)
        fail($sformatf("back-to-back read %0d: no reg_ack", i));
      else if (reg_rdata !== expected)
        fail($sformatf("back-to-back read %0d of %03h: %08h, expected %08h", i, address, reg_rdata,
                       expected));
      @(negedge ctl_clk);
    end
    reg_req = 1'b0;
    reg_lock = 1'b0;

    // COMMIT[0] = 0 commits nothing; a commit while idle is taken at once
    reg_write(ADDR_COMMIT, 32'h0);
    reg_expect(ADDR_COMMIT, 32'hFFFF_FFFF, 32'h0, "COMMIT written with 0");
    write_set(32'h0, 32'hFFFF, 32'h0, 32'h0);
    commit();
    wait_taken(100, "commit while idle");
  endtask

  // STATUS ACROSS A CORE RESET
  // One-word timeslots with last give framing errors at known edges: word
  // A on the Gram stream, word B on the matched-filter stream `gap` edges
  // later (gap < 0: no B). The internal core reset asserts `lead` edges
  // after the last word's edge, with the pin low for the minimum length.
  // Actions are taken 1 ns after a rising edge: a word released there
  // transfers at the next edge, and a pin that falls there is synchronized
  // at the next two.
  int status_case = -1;
  int event_edge [2];                           // core edges of the last words A and B
  int state_reached = 0;                        // event held in transfer, then core reset

  task automatic load_status_case();
    if (status_case >= 0)
      return;
    status_case = load_case("zf_qpsk_all");
  endtask

  task automatic arm_word(input int s);
    src_pause[s] = 1'b1;
    queue_stream(s, status_case, 0, 1, 0, 0);
    while (!src_active[s])
      @(negedge core_clk);
  endtask

  task automatic hold_core_pin();
    realtime release_time;
    release_time = $realtime + RESET_CTL_CYCLES * CTL_PERIOD_NS;
    while ($realtime < release_time)
      @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // reset: 0 none, 1 core, 2 both (control pin `skew_ns` after the core pin)
  task automatic words_then_reset(input int gap, input int lead, input int reset, input real skew_ns);
    logic [31:0] unused;
    service_gap = gap;
    service_lead = lead;
    service_reset = reset;
    service_skew = skew_ns;
    service(SERVICE_WORDS, "", unused);
  endtask

  task automatic do_words_then_reset(input int gap, input int lead, input int reset, input real skew_ns);
    int last_word;
    int fall_at;
    int end_at;
    arm_word(GRAM);
    if (gap >= 0)
      arm_word(MF);
    last_word = 4 + ((gap > 0) ? gap : 0);
    // in test_mode the pin is the internal reset
    fall_at = last_word + lead - (test_mode ? 0 : 2);
    end_at = (reset != 0 && fall_at > last_word) ? fall_at : last_word;
    fork
      begin
        int count;
        count = 0;
        @(posedge core_clk);
        while (count <= end_at) begin
          #1;
          if (count == 3)
            src_pause[GRAM] = 1'b0;
          if (gap >= 0 && count == last_word - 1)
            src_pause[MF] = 1'b0;
          if (reset != 0 && count == fall_at)
            core_rst_n = 1'b0;
          @(posedge core_clk);
          count++;
        end
        if (reset != 0)
          hold_core_pin();
      end
      begin
        if (reset == 2) begin
          wait (core_rst_n == 1'b0);
          #(skew_ns);
          ctl_reset_pulse(RESET_CTL_CYCLES);
        end
      end
    join
    event_edge[GRAM] = sticky_event_cycle[ST_GRAM_FRAMING];
    event_edge[MF] = (gap >= 0) ? sticky_event_cycle[ST_MF_FRAMING] : event_edge[GRAM];
    if (reset != 0) begin
      wait_core_out_of_reset();
      if (core_assert_cycle - event_edge[MF] != lead)
        fail($sformatf("bench: internal core reset %0d edges after the last word, planned %0d",
                       core_assert_cycle - event_edge[MF], lead));
      if (gap >= 2 && gap + lead <= 12) begin
        state_reached++;
        if (verbose)
          note("event held while a snapshot is in transfer, then core reset");
      end
    end
  endtask

  // Clear STATUS and let any snapshot settle, so that a case starts idle.
  task automatic status_quiet(input string what);
    logic [31:0] unused;
    service(SERVICE_QUIET, what, unused);
  endtask

  task automatic do_status_quiet(input string what);
    wait_core(STATUS_SETTLE_CYCLES + 1);
    clear_status(what);
    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, {what, ", STATUS before the case"});
  endtask

  // STATUS once the snapshots after a reset have crossed; returned after the
  // model's check, then cleared.
  task automatic status_settled(input string what, output logic [31:0] value);
    service(SERVICE_SETTLED, what, value);
  endtask

  task automatic do_status_settled(input string what, output logic [31:0] value);
    wait_core(STATUS_SETTLE_CYCLES + 1);
    status_read(what, value);
    status_checks++;
  endtask

  task automatic expect_bit(input logic [31:0] value, input int b, input bit expected,
                            input string what);
    if (value[b] !== expected)
      fail($sformatf("%s: STATUS[%0d] %0d, expected %0d (STATUS %02h)", what, b, value[b], expected,
                     value[5:0]));
  endtask

  // Framing errors A and B, B while A's snapshot is in transfer, then a
  // core reset before B's snapshot can load. B is cleared with the core
  // reset, so STATUS[5] must be set.
  task automatic test_status_transfer();
    logic [31:0] value;
    set_watchdog(60000);
    load_status_case();
    for (int gap = 2; gap <= 4; gap++) begin
      for (int lead = 0; lead <= 8; lead += 2) begin
        string what;
        what = $sformatf("status_transfer gap %0d lead %0d", gap, lead);
        status_quiet(what);
        words_then_reset(gap, lead, 1, 0.0);
        status_settled(what, value);
        expect_bit(value, ST_CORE_RESET, 1'b1, what);
        if (!value[ST_MF_FRAMING] && !value[ST_CORE_RESET])
          fail($sformatf("%s: matched-filter framing error lost without STATUS[5] (STATUS %02h)",
                         what, value[5:0]));
        if (!value[ST_GRAM_FRAMING] && !value[ST_CORE_RESET])
          fail($sformatf("%s: Gram framing error lost without STATUS[5] (STATUS %02h)", what,
                         value[5:0]));
        expect_status_zeros({what, ", snapshot of zeros"});
        note($sformatf("%s: STATUS %02h", what, value[5:0]));
      end
    end
    status_quiet("end of status_transfer");
  endtask

  // A core reset that asserts 0 to 44 edges after one framing error: the
  // event in the assert cycle, held, in a snapshot whose request is raised,
  // taken with the acknowledge returning, and delivered with the crossing
  // idle again.
  task automatic test_status_sweep();
    logic [31:0] value;
    int first_seen;
    set_watchdog(80000);
    load_status_case();
    first_seen = -1;
    for (int lead = 0; lead <= 44; lead++) begin
      string what;
      what = $sformatf("status_sweep lead %0d", lead);
      status_quiet(what);
      words_then_reset(-1, lead, 1, 0.0);
      status_settled(what, value);
      expect_bit(value, ST_CORE_RESET, 1'b1, what);
      if (lead == 0)
        expect_bit(value, ST_GRAM_FRAMING, 1'b0, {what, ", word on the assert edge"});
      if (lead >= EVENT_IDLE_CYCLES)
        expect_bit(value, ST_GRAM_FRAMING, 1'b1, {what, ", event older than a crossing"});
      if (value[ST_GRAM_FRAMING] && first_seen < 0)
        first_seen = lead;
      if (verbose || lead < 24)
        note($sformatf("%s: STATUS %02h", what, value[5:0]));
    end
    note($sformatf("status_sweep: the framing error first reached STATUS with the reset %0d edges after it",
                   first_seen));
    status_quiet("end of status_sweep");
  endtask

  // Both resets together, with events in transfer: every register at its
  // reset value and STATUS 0. A core reset that starts as a control reset
  // ends counts as both together.
  task automatic test_status_both();
    logic [31:0] value;
    real skews [5] = '{0.0, 20.0, 40.0, -20.0, -40.0};  // below 0: control pin first
    set_watchdog(60000);
    load_status_case();
    foreach (skews[i]) begin
      string what;
      what = $sformatf("status_both skew %0.0f ns", skews[i]);
      status_quiet(what);
      if (skews[i] >= 0.0) begin
        words_then_reset(3, 2, 2, skews[i]);
      end else begin
        fork
          begin
            #(-skews[i]);
            words_then_reset(3, 2, 1, 0.0);
          end
          ctl_reset_pulse(RESET_CTL_CYCLES);
        join
      end
      status_settled(what, value);
      if (value != 0)
        fail($sformatf("%s: STATUS %08h, expected 0", what, value));
      expect_reset_values(what);
      reg_expect(ADDR_COMMIT, 32'hFFFF_FFFF, 32'h0, what);
      expect_status_zeros(what);
    end
    for (int delay = 0; delay <= 6; delay += 2) begin
      string what;
      what = $sformatf("status_both core reset %0d core cycles after the control reset ends", delay);
      status_quiet(what);
      ctl_reset_pulse(RESET_CTL_CYCLES);
      wait_core(delay);
      core_reset_pulse(RESET_CTL_CYCLES);
      status_settled(what, value);
      // STATUS[5] is free once the control side may have taken a snapshot
      if (value[4:0] != 0 || (ctl_reset_in_core_reset && value != 0))
        fail($sformatf("%s: STATUS %08h, expected 0", what, value));
      expect_reset_values(what);
      expect_status_zeros(what);
    end
  endtask

  // A control reset alone: quiet, in each state of a transfer, and while
  // the snapshot that a core reset sent is in transfer. STATUS[5] never
  // comes from the first snapshot after a control reset.
  task automatic test_status_ctl();
    logic [31:0] value;
    set_watchdog(60000);
    load_status_case();
    status_quiet("status_ctl quiet");
    ctl_reset_pulse(RESET_CTL_CYCLES);
    status_settled("status_ctl quiet", value);
    if (value != 0)
      fail($sformatf("status_ctl quiet: STATUS %08h, expected 0", value));
    expect_reset_values("status_ctl quiet");
    reg_expect(ADDR_COMMIT, 32'hFFFF_FFFF, 32'h0, "status_ctl quiet");
    reg_expect(ADDR_SLOT_COUNT, 32'hFFFF_FFFF, 32'(core_count_model), "status_ctl quiet");
    for (int delay = 0; delay <= 24; delay += 2) begin
      string what;
      what = $sformatf("status_ctl %0d core cycles after an event", delay);
      status_quiet(what);
      words_then_reset(-1, 0, 0, 0.0);
      wait_core(delay);
      ctl_reset_pulse(RESET_CTL_CYCLES);
      status_settled(what, value);
      expect_bit(value, ST_CORE_RESET, 1'b0, what);
      if (value[5:0] & ~(6'b1 << ST_GRAM_FRAMING))
        fail($sformatf("%s: STATUS %02h, expected at most the framing error", what, value[5:0]));
      expect_reset_values(what);
    end
    for (int delay = 0; delay <= 12; delay += 2) begin
      string what;
      what = $sformatf("status_ctl %0d core cycles after a core reset ends", delay);
      status_quiet(what);
      core_reset_pulse(RESET_CTL_CYCLES);
      wait_core_out_of_reset();
      wait_core(delay);
      ctl_reset_pulse(RESET_CTL_CYCLES);
      status_settled(what, value);
      if (value != 0)
        fail($sformatf("%s: STATUS %08h, expected 0", what, value));
      expect_reset_values(what);
    end
  endtask

  // W1C of STATUS[5] at each control edge around the marked snapshot's
  // arrival. reg_rdata of the write shows STATUS before its edge: clear
  // there, the bit must stay set after it, since the mark came at or after
  // the write's edge; set there, the write clears it.
  task automatic test_status_w1c();
    logic [31:0] prior;
    logic [31:0] value;
    bit ok;
    int kept;
    int cleared;
    set_watchdog(60000);
    load_status_case();
    kept = 0;
    cleared = 0;
    // two passes, which meet the control clock at other phases
    for (int step = 0; step < 20; step++) begin
      string what;
      what = $sformatf("status_w1c write %0d control cycles after the release", step % 10);
      status_quiet(what);
      core_reset_pulse(RESET_CTL_CYCLES);
      wait_core_out_of_reset();
      repeat (step % 10) @(negedge ctl_clk);
      reg_access(1'b1, ADDR_STATUS, 32'h1 << ST_CORE_RESET, prior, ok);
      wait_core(STATUS_SETTLE_CYCLES + 1);
      reg_read(ADDR_STATUS, value);
      status_checks++;
      if (verbose)
        note($sformatf("%s: STATUS %02h before the write, %02h after", what, prior[5:0], value[5:0]));
      if (!prior[ST_CORE_RESET]) begin
        kept++;
        expect_bit(value, ST_CORE_RESET, 1'b1, {what, ", mark after the write's edge"});
      end else begin
        cleared++;
        expect_bit(value, ST_CORE_RESET, 1'b0, {what, ", mark before the write's edge"});
      end
      if (value[4:0] != 0)
        fail($sformatf("%s: STATUS %02h, expected no event", what, value[5:0]));
      if (value[ST_CORE_RESET])
        reg_write(ADDR_STATUS, 32'h1 << ST_CORE_RESET);
      status_cleared(6'b1 << ST_CORE_RESET, value[5:0]);
      sticky_may[ST_CORE_RESET] = 1'b0;
    end
    note($sformatf("status_w1c: %0d writes before or at the mark's edge, %0d after it", kept, cleared));
    if (kept == 0 || cleared == 0)
      fail("status_w1c: the writes did not cross the mark's arrival");
  endtask

  // The event in the cycle that the internal core reset asserts: the word
  // on that edge is discarded with the partly received timeslot, and only
  // STATUS[5] is left.
  task automatic test_status_assert();
    logic [31:0] value;
    set_watchdog(30000);
    load_status_case();
    for (int gap = -1; gap <= 0; gap++) begin
      string what;
      what = (gap < 0) ? "status_assert Gram word" : "status_assert words on both streams";
      status_quiet(what);
      words_then_reset(gap, 0, 1, 0.0);
      status_settled(what, value);
      if (value[5:0] != (6'b1 << ST_CORE_RESET))
        fail($sformatf("%s: STATUS %02h, expected %02h", what, value[5:0], 6'b1 << ST_CORE_RESET));
    end
    status_quiet("end of status_assert");
  endtask

  // The earliest event after a core reset: framing errors on the first
  // words, offered through the reset. They go with the snapshot after the
  // marked one and reach STATUS with STATUS[5].
  task automatic test_status_first_word();
    logic [31:0] value;
    set_watchdog(30000);
    load_status_case();
    status_quiet("status_first_word");
    fork
      core_reset_pulse(RESET_CTL_CYCLES);
      begin
        wait (core_rst_n == 1'b0);
        while (core_live == 1'b1)
          @(posedge core_clk);
        queue_stream(GRAM, status_case, 0, 1, 0, 0);
        queue_stream(MF, status_case, 0, 1, 0, 0);
      end
      first_word_after_core_reset("status_first_word");
    join
    status_settled("status_first_word", value);
    if (value[5:0] != 6'h26)
      fail($sformatf("status_first_word: STATUS %02h, expected 26", value[5:0]));
    status_quiet("end of status_first_word");
  endtask

  // The directed cases, all of them for status_reset
  task automatic test_status_reset(input string name);
    string cases [7] = '{"status_transfer", "status_sweep", "status_both", "status_ctl", "status_w1c",
                         "status_assert", "status_first_word"};
    foreach (cases[i]) begin
      if (name != "status_reset" && name != cases[i])
        continue;
      start_cycles = core_cycle;
      case (i)
        0: test_status_transfer();
        1: test_status_sweep();
        2: test_status_both();
        3: test_status_ctl();
        4: test_status_w1c();
        5: test_status_assert();
        default: test_status_first_word();
      endcase
    end
    note($sformatf("%s: %0d core resets met an event held in transfer", name, state_reached));
  endtask

  // AIMED RESETS
  // After the random resets, resets aimed at the status crossing from
  // seeded offsets: framing errors A and B with B while A's snapshot is in
  // transfer, then a core reset, both resets or a control reset.
  task automatic aimed_resets(input int id, input int count);
    logic [31:0] value;
    int aimed_reached;
    load_status_case();
    aimed_reached = state_reached;
    for (int s = 0; s < 2; s++) begin
      src_stall_pct[s] = 0;
      src_burst[s] = 0;
    end
    for (int a = 0; a < count; a++) begin
      int kind;
      int gap;
      int lead;
      string what;
      kind = rand_range(RNG_AIM, 0, 3);
      gap = rand_range(RNG_AIM, 2, 5);
      lead = rand_range(RNG_AIM, 0, 10);
      what = $sformatf("aimed reset %0d (kind %0d gap %0d lead %0d)", a, kind, gap, lead);
      status_quiet(what);
      case (kind)
        0, 1: words_then_reset(gap, lead, 1, 0.0);
        2: words_then_reset(gap, lead, 2, rand_range(RNG_AIM, 0, 40) * 1.0);
        default: begin
          words_then_reset(gap, 0, 0, 0.0);
          wait_core(lead);
          ctl_reset_pulse(RESET_CTL_CYCLES);
        end
      endcase
      if (kind >= 2)
        commit_case(id, 1'b0);
      status_settled(what, value);
      if (kind <= 1)
        expect_bit(value, ST_CORE_RESET, 1'b1, what);
      if (kind >= 2)
        expect_bit(value, ST_CORE_RESET, 1'b0, what);
      note($sformatf("%s: STATUS %02h", what, value[5:0]));
    end
    note($sformatf("aimed resets: %0d core resets met an event held in transfer",
                   state_reached - aimed_reached));
    status_quiet("end of the aimed resets");
  endtask

  // DISPATCH
  // +test=a,b runs the tests in turn, each with its own watchdog.
  task automatic run_one(input string name);
    case (name)
      "workload": test_workload();
      "stalls": test_stalls();
      "commit": test_commit();
      "commit_replace": test_commit_replace();
      "commit_stop": test_commit_stop();
      "tags": test_tags();
      "core_reset": test_core_reset();
      "ctl_reset": test_ctl_reset();
      "resets": test_random_resets();
      "registers": test_registers();
      "status_reset", "status_transfer", "status_sweep", "status_both", "status_ctl", "status_w1c",
          "status_assert", "status_first_word": test_status_reset(name);
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  task automatic run_test();
    string list;
    string part;
    max_cycles_given = $test$plusargs("max_cycles=");
    list = test_name;
    part = "";
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (part.len() > 0) begin
          test_name = part;
          run_one(part);
          start_cycles = core_cycle;
        end
        part = "";
      end else begin
        part = {part, string'(list[i])};
      end
    end
    test_name = list;
  endtask
