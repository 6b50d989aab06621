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
    if (value[4:0] != 0) begin
      note($sformatf("STATUS %02h after the first resets, cleared", value[4:0]));
      reg_write(ADDR_STATUS, {27'b0, value[4:0]});
    end
    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after the first resets");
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
  // it must apply from the next slot on.
  task automatic test_stalls();
    int ids [$];
    int per_case;
    int hold_pair;
    int previous_last;
    logic [31:0] value;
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
        wait_ctl(20);
        reg_read(ADDR_COMMIT, value);
        if (expect_q.size() > 0 && int'(expect_q[0].seq) == previous_last && !value[0])
          fail("commit_pending clear while the set waits for the next timeslot");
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
  // A set committed during a timeslot applies from the next one; a commit
  // held behind a pending one goes out with the shadows of its sending time;
  // a set committed across a timeslot start applies to it whole or not at all.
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
    wait_ctl(20);
    reg_expect(ADDR_COMMIT, 32'h1, 32'h1, "commit during a timeslot");
    // held commit, shadows corrected before it is sent
    reg_write(ADDR_ACTIVE, 32'h0000_00FF);
    commit();
    reg_write(ADDR_ACTIVE, case_active[id]);
    reg_expect(ADDR_ACTIVE, 32'hFFFF_FFFF, case_active[id], "shadow during a held commit");
    wait_pair_running(base + 1, 200);
    reg_expect(ADDR_COMMIT, 32'h1, 32'h1, "held commit after the first was taken");
    wait_drain(4 * 60000, "commit during timeslots");
    wait_taken(200, "held commit");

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
    end

    // the reset over the status transfer that follows a core reset
    for (int p = 0; p < points; p++) begin
      core_reset_pulse(RESET_CTL_CYCLES);
      wait_core_reset_end();
      repeat (p) @(negedge ctl_clk);
      ctl_reset_pulse(RESET_CTL_CYCLES);
      wait_ctl(30);
      reg_expect(ADDR_SLOT_COUNT, 32'hFFFF_FFFF, 32'h0, "after a status transfer cut by a reset");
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
    default_cases("zf_qpsk_all");
    events = setting("events", 8);
    set_watchdog(120000 + events * 6000);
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
    for (int e = 0; e < events; e++) begin
      int kind;
      while (job_q[GRAM].size() < 2)
        queue_slot(id, rand_range(RNG_TEST, 0, case_slots[id] - 1));
      wait_core(rand_range(RNG_TEST, 20, 3000));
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
    end
    // drop the queued work, then one clean timeslot after a core reset alone
    job_q[GRAM].delete();
    job_q[MF].delete();
    src_abort[GRAM] = 1'b1;
    src_abort[MF] = 1'b1;
    src_in_step = 1'b0;
    // a running slot would hold the commit back: stop it first
    core_reset_pulse(RESET_CTL_CYCLES);
    wait_taken(200, "before the last core reset");
    core_reset_pulse(RESET_CTL_CYCLES);
    src_stall_pct[GRAM] = 0;
    src_stall_pct[MF] = 0;
    wait_taken(200, "after the random resets");
    wait_ctl(40);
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

  // DISPATCH
  task automatic run_test();
    max_cycles_given = $test$plusargs("max_cycles=");
    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "commit": test_commit();
      "tags": test_tags();
      "core_reset": test_core_reset();
      "ctl_reset": test_ctl_reset();
      "resets": test_random_resets();
      "registers": test_registers();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask
