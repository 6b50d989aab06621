module seedeater_tb;

  // SIZES
  localparam int GRAM_WORDS = 512;
  localparam int MF_WORDS = 704;
  localparam int HEADER_WORDS = 8;
  localparam int STORE_WORDS = 1 << 18;
  localparam int MAX_CASES = 16;
  localparam int GRAM = 0;
  localparam int MF = 1;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_LANES = 12'h004;
  localparam logic [11:0] ADDR_CTRL = 12'h008;
  localparam logic [11:0] ADDR_ACTIVE = 12'h00C;
  localparam logic [11:0] ADDR_QAM16 = 12'h010;
  localparam logic [11:0] ADDR_NOISE = 12'h014;
  localparam logic [11:0] ADDR_COMMIT = 12'h018;
  localparam logic [11:0] ADDR_STATUS = 12'h01C;
  localparam logic [11:0] ADDR_SAT_COUNT = 12'h020;
  localparam logic [11:0] ADDR_SLOT_COUNT = 12'h024;
  localparam logic [11:0] ADDR_SLOT_CYCLES = 12'h028;
  localparam logic [11:0] ADDR_FACTOR_CYCLES = 12'h02C;
  localparam logic [31:0] ID_VALUE = `EXPECTED_ID;  // what the build under test must read
  localparam logic [31:0] CASE_HEADER = 32'h5EED_0100;  // first word of every case file

  // STATUS BITS
  localparam int ST_NONPOS = 0;
  localparam int ST_GRAM_FRAMING = 1;
  localparam int ST_MF_FRAMING = 2;
  localparam int ST_MISMATCH = 3;
  localparam int ST_SATURATION = 4;
  localparam int ST_CORE_RESET = 5;
  localparam int STATUS_BITS = 6;

  // TIMING
  localparam real CTL_PERIOD_NS = 26.042;
  localparam int RESET_CTL_CYCLES = 8;          // minimum length of either reset
  localparam int ACK_LATENCY_MIN = 1;           // ctl edges from the edge that samples req
  localparam int ACK_LATENCY_MAX = 2;
  localparam int STATUS_SETTLE_CYCLES = 200;    // core cycles for a snapshot to cross
  // An event reaches STATUS about 3 core and 3 control cycles after it
  // occurs, and up to 4 core and 4 control cycles later when a snapshot is
  // in transfer. Counted from the port edge, with one cycle of each spare.
  localparam int EVENT_IDLE_CYCLES = 16;        // crossing idle: 4 core and 4 control cycles
  localparam int EVENT_CROSS_CYCLES = 40;       // snapshot in transfer: 8 core and 8 control cycles
  localparam int SLOT_CYCLES_SLACK = 12;        // start-of-slot latency inside the block
  // With the configuration crossing idle, the core copies a committed set
  // within a few cycles, whether or not a timeslot runs, and commit_pending
  // then clears. Counted from the commit's completing edge, with spare.
  localparam int COPY_CTL_CYCLES = 16;
  // SLOT_CYCLES may also count one or two cycles more than the ports show,
  // by where the block puts the start and end edges

  // SPECIFIED CYCLE COUNTS
  // Factorization and timeslot cycles by lane count, with sym_ready held
  // high. The schedule does not depend on the data, so they are exact.
  function automatic bit specified_cycles(input int lanes, output int factor, output int slot);
    factor = 0;
    slot = 0;
    case (lanes)
      4: begin factor = 50925; slot = 56072; end
      8: begin factor = 27713; slot = 30491; end
      12: begin factor = 22381; slot = 24494; end
      default: return 1'b0;
    endcase
    return 1'b1;
  endfunction

  // EXPECTED-SLOT MODES
  localparam int MODE_NORMAL = 0;               // every word as the case gives it
  localparam int MODE_EMPTY = 1;                // no word at all (no active code)
  localparam int MODE_EITHER = 2;               // every word or none

  typedef struct packed {
    logic [7:0]  case_id;
    logic [15:0] slot;
    logic [15:0] words;                         // words sent, full length or not
    logic [1:0]  tag;
    logic [15:0] gap;                           // idle cycles before the first word
    logic [15:0] uid;
  } job_t;

  typedef struct packed {
    logic [7:0]  case_id;
    logic [15:0] slot;
    logic [1:0]  tag;
    logic [31:0] cycle;                         // core cycle of the last word
    logic        mixed;                         // words from more than one job
    logic [15:0] uid;
  } bank_t;

  typedef struct packed {
    logic [31:0] seq;
    logic [7:0]  case_id;
    logic [15:0] slot;
    logic [1:0]  mode;
    logic [31:0] ready_cycle;
  } expect_t;

  typedef struct packed {
    logic [31:0] seq;
    logic [7:0]  case_id;
    logic [15:0] slot;
    logic [1:0]  mode;
    logic        measured;
    logic [31:0] cycles;                        // own count, start to sym_last
    logic [31:0] end_cycle;
  } done_t;

  // PORTS
  logic        core_clk = 1'b0;
  logic        ctl_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        ctl_rst_n = 1'b1;
  logic        gram_valid;
  logic        gram_ready;
  logic        gram_last;
  logic [1:0]  gram_slot;
  logic [31:0] gram_data;
  logic        mf_valid;
  logic        mf_ready;
  logic        mf_last;
  logic [1:0]  mf_slot;
  logic [31:0] mf_data;
  logic        sym_valid;
  logic        sym_ready = 1'b0;
  logic        sym_last;
  logic [31:0] sym_data;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;                // +test_mode runs with the synchronizers bypassed
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  seedeater dut (
    .core_clk   (core_clk),
    .ctl_clk    (ctl_clk),
    .core_rst_n (core_rst_n),
    .ctl_rst_n  (ctl_rst_n),
    .gram_valid (gram_valid),
    .gram_ready (gram_ready),
    .gram_last  (gram_last),
    .gram_slot  (gram_slot),
    .gram_data  (gram_data),
    .mf_valid   (mf_valid),
    .mf_ready   (mf_ready),
    .mf_last    (mf_last),
    .mf_slot    (mf_slot),
    .mf_data    (mf_data),
    .sym_valid  (sym_valid),
    .sym_ready  (sym_ready),
    .sym_last   (sym_last),
    .sym_data   (sym_data),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // RUN SETTINGS
  string test_name = "workload";
  string case_dir = "tests/cases";
  string case_list = "";
  int    seed = 1;
  real   core_period_ns = 9.259;
  int    max_cycles = 400000;                   // watchdog, core cycles
  int    errors = 0;
  int    slots_checked = 0;
  int    status_checks = 0;                     // STATUS reads after resets and timeslots
  int    words_checked = 0;
  bit    checks_armed = 1'b0;
  bit    verbose = 1'b0;

  // CLOCKS
  int core_cycle = 0;
  int ctl_cycle = 0;

  initial begin : core_clock
    real half;
    if ($value$plusargs("period_ns=%f", core_period_ns)) begin
    end
    half = core_period_ns / 2.0;
    forever begin
      #(half);
      core_clk = ~core_clk;
    end
  end

  initial begin : ctl_clock
    int phase_seed;
    real phase;
    phase_seed = 1;
    if ($value$plusargs("seed=%d", phase_seed)) begin
    end
    // a seeded phase, so that runs meet the crossings at different offsets
    phase = 1.0 + (((phase_seed * 7919) % 97) / 97.0) * (CTL_PERIOD_NS - 2.0);
    #(phase);
    forever begin
      #(CTL_PERIOD_NS / 2.0);
      ctl_clk = ~ctl_clk;
    end
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge ctl_clk) ctl_cycle <= ctl_cycle + 1;

  // WATCHDOG
  always @(posedge core_clk) begin
    if (core_cycle > max_cycles) begin
      fail($sformatf("watchdog: %0d core cycles passed", core_cycle));
      finish_run();
    end
  end

  // REPORTING
  function automatic string now();
    return $sformatf("%0.1f ns", $realtime);
  endfunction

  function automatic void finish_run();
    $display("summary [%s]: %0d slots and %0d words checked, %0d errors",
             test_name, slots_checked, words_checked, errors);
    $display("summary [%s]: STATUS checked %0d times after resets and timeslots; core resets with STATUS[5] sure %0d, free %0d, none %0d",
             test_name, status_checks, marks_sure, marks_free, marks_none);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endfunction

  function automatic void fail(string message);
    errors = errors + 1;
    $display("BENCH FAIL %s [%s] %s", now(), test_name, message);
    if (errors >= 20)
      finish_run();
  endfunction

  function automatic void note(string message);
    $display("note %s [%s] %s", now(), test_name, message);
  endfunction

  // RANDOM NUMBERS
  // Own generators, one per process, so stimulus depends only on +seed.
  // Generators 0 and 1 serve the Gram and matched-filter sources.
  localparam int RNG_SYM = 2;
  localparam int RNG_TEST = 3;
  localparam int RNG_AIM = 4;
  logic [31:0] rng_state [5];

  function automatic logic [31:0] rand32(int stream);
    logic [31:0] x;
    x = rng_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    rng_state[stream] = x;
    return x;
  endfunction

  function automatic int rand_range(int stream, int low, int high);
    return low + int'(rand32(stream) % (high - low + 1));
  endfunction

  function automatic bit chance(int stream, int percent);
    return int'(rand32(stream) % 100) < percent;
  endfunction

  // CASE STORE
  logic [31:0] store [STORE_WORDS];
  int    case_count = 0;
  int    store_used = 0;
  string case_name [MAX_CASES];
  int    case_base [MAX_CASES];
  int    case_slots [MAX_CASES];
  int    case_symbols [MAX_CASES];
  logic [31:0] case_ctrl [MAX_CASES];
  logic [31:0] case_active [MAX_CASES];
  logic [31:0] case_qam16 [MAX_CASES];
  logic [31:0] case_noise [MAX_CASES];

  function automatic int slot_stride(int id);
    return GRAM_WORDS + MF_WORDS + case_symbols[id] + 1;
  endfunction

  function automatic int slot_base(int id, int slot);
    return case_base[id] + HEADER_WORDS + slot * slot_stride(id);
  endfunction

  function automatic logic [31:0] input_word(int id, int slot, int stream, int index);
    if (stream == GRAM)
      return store[slot_base(id, slot) + (index % GRAM_WORDS)];
    return store[slot_base(id, slot) + GRAM_WORDS + (index % MF_WORDS)];
  endfunction

  function automatic logic [31:0] symbol_word(int id, int slot, int index);
    return store[slot_base(id, slot) + GRAM_WORDS + MF_WORDS + index];
  endfunction

  function automatic logic [31:0] status_word(int id, int slot);
    return store[slot_base(id, slot) + GRAM_WORDS + MF_WORDS + case_symbols[id]];
  endfunction

  function automatic int popcount16(logic [31:0] value);
    int total;
    total = 0;
    for (int bit_index = 0; bit_index < 16; bit_index++)
      total += int'(value[bit_index]);
    return total;
  endfunction

  function automatic int load_case(string name);
    string path;
    int handle;
    int id;
    for (int i = 0; i < case_count; i++)
      if (case_name[i] == name)
        return i;
    path = {case_dir, "/", name, ".hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s cannot be read", path));
      return -1;
    end
    $fclose(handle);
    if (case_count >= MAX_CASES) begin
      fail("too many cases");
      return -1;
    end
    id = case_count;
    for (int i = store_used; i < store_used + HEADER_WORDS; i++)
      store[i] = '0;
    $readmemh(path, store, store_used);
    if (store[store_used] != CASE_HEADER) begin
      fail($sformatf("case file %s has no valid header", path));
      return -1;
    end
    case_name[id] = name;
    case_base[id] = store_used;
    case_slots[id] = int'(store[store_used + 1]);
    case_ctrl[id] = store[store_used + 2];
    case_active[id] = store[store_used + 3];
    case_qam16[id] = store[store_used + 4];
    case_noise[id] = store[store_used + 5];
    case_symbols[id] = int'(store[store_used + 6]);
    if (case_symbols[id] != 44 * popcount16(case_active[id]))
      fail($sformatf("case %s: %0d symbols per slot for mask %04h", name, case_symbols[id],
                     case_active[id]));
    store_used += HEADER_WORDS + case_slots[id] * slot_stride(id);
    if (store_used > STORE_WORDS)
      $fatal(1, "case store too small");
    case_count++;
    note($sformatf("case %s: %0d slots, ctrl %0h active %04h qam16 %04h noise %0d, %0d symbols",
                   name, case_slots[id], case_ctrl[id], case_active[id], case_qam16[id],
                   case_noise[id], case_symbols[id]));
    return id;
  endfunction

  // Cases named by +cases=a,b,c, else the test's own list.
  string run_cases [$];

  function automatic void split_cases(string text);
    string part;
    part = "";
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == ",") begin
        if (part.len() > 0)
          run_cases.push_back(part);
        part = "";
      end else begin
        part = {part, string'(text[i])};
      end
    end
    if (part.len() > 0)
      run_cases.push_back(part);
  endfunction

  // RESET MIRRORS
  // Both mirror the two-stage reset synchronizer: the logic is in reset at
  // every edge from the second one that samples the pin low up to the second
  // one that samples it high.
  bit core_sync1 = 1'b0;
  bit core_sync2 = 1'b0;
  bit ctl_sync1 = 1'b0;
  bit ctl_sync2 = 1'b0;
  bit core_in_reset = 1'b1;
  bit ctl_in_reset = 1'b1;
  logic core_live;                              // the core logic is out of reset at this edge
  logic ctl_live;

  // In test_mode the pins drive the resets directly.
  assign core_live = test_mode ? core_rst_n : core_sync2;
  assign ctl_live = test_mode ? ctl_rst_n : ctl_sync2;
  int core_resets = 0;                          // internal core resets seen
  int ctl_resets = 0;

  // INPUT STREAMS
  job_t  job_q [2][$];
  job_t  src_job [2];
  bit    src_active [2];
  bit    src_valid [2];
  bit    src_last [2];
  logic [1:0]  src_tag [2];
  logic [31:0] src_data [2];
  int    src_index [2];
  int    src_gap [2];
  bit    src_taken [2];
  bit    src_abort [2];
  bit    src_hold_last [2];                     // keep the last word back
  bit    src_pause [2];                         // present no word
  int    src_stall_pct [2];
  int    src_burst [2];
  int    src_words_sent [2];
  logic  src_ready_port [2];
  bit    src_in_step = 1'b0;                    // each stream starts a job only after the other sent the one before
  int    src_started [2];                       // jobs started since the sources were put in step
  int    job_uid = 1;
  int    slot_tag = 0;

  assign gram_valid = src_valid[GRAM];
  assign gram_last = src_last[GRAM];
  assign gram_slot = src_tag[GRAM];
  assign gram_data = src_data[GRAM];
  assign mf_valid = src_valid[MF];
  assign mf_last = src_last[MF];
  assign mf_slot = src_tag[MF];
  assign mf_data = src_data[MF];
  assign src_ready_port[GRAM] = gram_ready;
  assign src_ready_port[MF] = mf_ready;

  function automatic int full_words(int stream);
    return (stream == GRAM) ? GRAM_WORDS : MF_WORDS;
  endfunction

  // Queue one timeslot on one stream; words other than full length give a
  // framing error at its last word.
  function automatic void queue_stream(int stream, int id, int slot, int words, int tag, int gap);
    job_t job;
    job.case_id = 8'(id);
    job.slot = 16'(slot);
    job.words = 16'(words);
    job.tag = 2'(tag);
    job.gap = 16'(gap);
    job.uid = 16'(job_uid);
    job_uid++;
    job_q[stream].push_back(job);
  endfunction

  // Queue one whole timeslot on both streams with the next tag.
  function automatic void queue_slot(int id, int slot);
    queue_stream(GRAM, id, slot, GRAM_WORDS, slot_tag % 4, 0);
    queue_stream(MF, id, slot, MF_WORDS, slot_tag % 4, 0);
    slot_tag++;
  endfunction

  // In step, a stream starts job n only after the other has sent job n - 1.
  // Sent as fast as ready allows, the Gram stream ran up to four timeslots
  // ahead after core resets, and its 2-bit tags then paired it with the
  // wrong matched-filter bank.
  function automatic bit src_may_start(int s);
    int other;
    other = 1 - s;
    return !src_in_step || src_started[other] > src_started[s] ||
           (src_started[other] == src_started[s] && !src_active[other]);
  endfunction

  always @(negedge core_clk) begin : drive_sources
    for (int s = 0; s < 2; s++) begin
      if (src_taken[s]) begin
        src_taken[s] = 1'b0;
        src_valid[s] = 1'b0;
        src_last[s] = 1'b0;
        src_index[s]++;
        if (src_index[s] >= int'(src_job[s].words))
          src_active[s] = 1'b0;
      end
      if (src_abort[s]) begin
        src_abort[s] = 1'b0;
        src_valid[s] = 1'b0;
        src_last[s] = 1'b0;
        src_active[s] = 1'b0;
      end
      if (!src_valid[s]) begin
        if (!src_active[s] && job_q[s].size() > 0 && src_may_start(s)) begin
          src_job[s] = job_q[s].pop_front();
          src_started[s]++;
          src_index[s] = 0;
          src_gap[s] = int'(src_job[s].gap);
          src_active[s] = 1'b1;
        end
        if (src_active[s]) begin
          if (src_pause[s]) begin
          end else if (src_gap[s] > 0) begin
            src_gap[s]--;
          end else if (src_burst[s] > 0) begin
            src_burst[s]--;
          end else if (src_stall_pct[s] > 0 && chance(s, src_stall_pct[s])) begin
            // mostly single idle cycles, now and then a long gap
            if (chance(s, 3))
              src_burst[s] = rand_range(s, 20, 400);
          end else if (src_hold_last[s] && src_index[s] == int'(src_job[s].words) - 1) begin
          end else begin
            src_valid[s] = 1'b1;
            src_last[s] = (src_index[s] == int'(src_job[s].words) - 1);
            src_tag[s] = src_job[s].tag;
            src_data[s] = input_word(int'(src_job[s].case_id), int'(src_job[s].slot), s,
                                     src_index[s]);
          end
        end
      end
    end
  end

  function automatic bit sources_idle();
    return job_q[GRAM].size() == 0 && job_q[MF].size() == 0 && !src_active[GRAM] &&
           !src_active[MF];
  endfunction

  // BLOCK MODEL: STREAM FILL, FRAMING AND PAIRING
  int    fill_count [2];                        // words in the slot being filled
  bit    fill_mixed [2];
  logic [15:0] fill_uid [2];
  bank_t bank_q [2][$];
  int    framing_errors [2];
  int    mismatches = 0;
  int    pair_seq = 0;
  int    pair_mode [int];                       // mode by pair number, default normal
  expect_t expect_q [$];

  // sticky status: bits that must read set, and bits that may read set
  logic [5:0] sticky_must = '0;
  logic [5:0] sticky_may = '0;
  logic [5:0] sticky_cut = '0;                  // event before a control reset: may read set or clear
  logic [5:0] sticky_core_cut = '0;             // event just before a core reset: set, or STATUS[5] set
  int         sticky_event_cycle [STATUS_BITS];
  int         ctl_reset_cycle = 0;              // core cycle at which ctl_rst_n last fell

  // CORE RESET MARK
  // The first snapshot after a core reset sets STATUS[5] where the control
  // side has taken a snapshot since its own reset. The bench knows that for
  // sure once both sides have been out of reset for EVENT_CROSS_CYCLES, and
  // knows it has not happened while the control side is in reset during the
  // core reset (both resets together). In between, the bit is free.
  localparam int NEVER = 32'h7FFF_FFFF;
  int  ctl_snapshot_by = NEVER;                 // core cycle by which the control side has a snapshot
  bit  ctl_snapshot_waits = 1'b0;               // control side out of reset, core still in reset
  bit  ctl_reset_in_core_reset = 1'b0;          // a control reset overlapped the core reset
  int  core_assert_cycle = 0;                   // edge at which the internal core reset asserted
  int  core_release_cycle = 0;                  // first edge out of the last core reset
  int  marks_sure = 0;                          // core resets whose STATUS[5] must show
  int  marks_free = 0;
  int  marks_none = 0;

  function automatic void sticky_event(int bit_index);
    if (verbose)
      note($sformatf("STATUS[%0d] event", bit_index));
    sticky_may[bit_index] = 1'b1;
    sticky_cut[bit_index] = 1'b0;
    sticky_core_cut[bit_index] = 1'b0;
    sticky_event_cycle[bit_index] = core_cycle;
  endfunction

  // An event shortly before the internal core reset asserts may be cleared
  // with it, and then STATUS[5] must show. Older events have reached STATUS.
  function automatic void core_reset_asserted(int assert_cycle);
    core_assert_cycle = assert_cycle;
    ctl_reset_in_core_reset = !ctl_live || !ctl_rst_n;
    for (int b = 0; b < 5; b++)
      if (sticky_may[b] && !sticky_cut[b] && sticky_event_cycle[b] + EVENT_CROSS_CYCLES >= assert_cycle)
        sticky_core_cut[b] = 1'b1;
  endfunction

  function automatic void core_reset_released();
    core_release_cycle = core_cycle;
    if (ctl_reset_in_core_reset) begin
      marks_none++;
      if (verbose)
        note("core reset with the control side in reset: no STATUS[5]");
    end else if (ctl_snapshot_by < core_assert_cycle) begin
      marks_sure++;
      sticky_event(ST_CORE_RESET);
    end else begin
      marks_free++;
      sticky_event(ST_CORE_RESET);
      sticky_cut[ST_CORE_RESET] = 1'b1;
    end
    if (ctl_snapshot_waits && ctl_live) begin
      ctl_snapshot_by = core_cycle + EVENT_CROSS_CYCLES;
      ctl_snapshot_waits = 1'b0;
    end
  endfunction

  function automatic void take_word(int s);
    int position;
    position = fill_count[s];
    if (position == 0) begin
      fill_uid[s] = src_job[s].uid;
      fill_mixed[s] = (src_index[s] != 0);
    end else if (fill_uid[s] != src_job[s].uid || src_index[s] != position) begin
      fill_mixed[s] = 1'b1;
    end
    fill_count[s]++;
    src_words_sent[s]++;
    if (src_last[s]) begin
      if (fill_count[s] == full_words(s)) begin
        bank_t bank;
        bank.case_id = src_job[s].case_id;
        bank.slot = src_job[s].slot;
        bank.tag = src_tag[s];
        bank.cycle = 32'(core_cycle);
        bank.mixed = fill_mixed[s];
        bank.uid = src_job[s].uid;
        bank_q[s].push_back(bank);
      end else begin
        if (verbose)
          note($sformatf("%s last word after %0d words (job slot %0d, index %0d)",
                         s == GRAM ? "gram" : "mf", fill_count[s], src_job[s].slot, src_index[s]));
        framing_errors[s]++;
        sticky_event((s == GRAM) ? ST_GRAM_FRAMING : ST_MF_FRAMING);
      end
      fill_count[s] = 0;
    end
  endfunction

  function automatic void pair_banks();
    while (bank_q[GRAM].size() > 0 && bank_q[MF].size() > 0) begin
      bank_t gram_bank;
      bank_t mf_bank;
      gram_bank = bank_q[GRAM][0];
      mf_bank = bank_q[MF][0];
      if (gram_bank.tag == mf_bank.tag) begin
        expect_t entry;
        void'(bank_q[GRAM].pop_front());
        void'(bank_q[MF].pop_front());
        entry.seq = 32'(pair_seq);
        entry.case_id = gram_bank.case_id;
        entry.slot = gram_bank.slot;
        entry.ready_cycle = 32'(core_cycle);
        entry.mode = pair_mode.exists(pair_seq) ? 2'(pair_mode[pair_seq]) : 2'(MODE_NORMAL);
        if (case_symbols[gram_bank.case_id] == 0)
          entry.mode = MODE_EMPTY;
        if (gram_bank.mixed || mf_bank.mixed || gram_bank.case_id != mf_bank.case_id ||
            gram_bank.slot != mf_bank.slot)
          fail($sformatf("bench: pair %0d joins unlike slots (gram %0d/%0d, mf %0d/%0d)",
                         pair_seq, gram_bank.case_id, gram_bank.slot, mf_bank.case_id,
                         mf_bank.slot));
        expect_q.push_back(entry);
        pair_seq++;
      end else begin
        // the bank that completed first goes, Gram on a tie
        if (gram_bank.cycle <= mf_bank.cycle)
          void'(bank_q[GRAM].pop_front());
        else
          void'(bank_q[MF].pop_front());
        mismatches++;
        sticky_event(ST_MISMATCH);
      end
    end
  endfunction

  // OUTPUT STREAM
  int    enable_cycle = 0;                      // core cycle of the last enabling commit
  bit    no_measure [int];                      // pairs whose start is not known
  int    sink_stall_pct = 0;
  int    sink_burst = 0;
  bit    sink_hold_low = 1'b0;
  int    symbol_index = 0;
  int    slot_mismatch_reports = 0;
  int    word_errors = 0;                       // words unlike the expected, all pairs
  int    last_end_cycle = 0;
  bit    measure_valid = 1'b1;
  done_t done_q [$];
  int    core_count_model = 0;                  // slots ended since the core reset
  int    finished_seq = -1;                     // newest pair that has ended
  bit    prev_sym_stalled = 1'b0;
  logic [31:0] prev_sym_data;
  logic  prev_sym_last;

  always @(negedge core_clk) begin : drive_sink
    if (!checks_armed || sink_hold_low) begin
      sym_ready = 1'b0;
    end else if (sink_burst > 0) begin
      sink_burst--;
      sym_ready = 1'b0;
    end else if (sink_stall_pct > 0 && chance(RNG_SYM, sink_stall_pct)) begin
      sym_ready = 1'b0;
      if (chance(RNG_SYM, 2))
        sink_burst = rand_range(RNG_SYM, 20, 600);
    end else begin
      sym_ready = 1'b1;
    end
  end

  // The snapshot of a slot's end may set nonpos_pivot and saturation seen.
  function automatic void snapshot_events(int id, int slot, int mode);
    logic [31:0] word;
    if (mode == MODE_EMPTY && case_symbols[id] != 0)
      return;
    word = status_word(id, slot);
    if (word[0])
      sticky_event(ST_NONPOS);
    if (word[1])
      sticky_event(ST_SATURATION);
  endfunction

  // A timeslot starts at the last of: the cycle its last Gram and last
  // matched-filter words have both been taken, the sym_last handshake of the
  // timeslot before, and the commit that enabled a stopped core.
  function automatic void finish_slot(expect_t entry, bit measured_ok);
    done_t record;
    int start;
    start = (int'(entry.ready_cycle) > last_end_cycle) ? int'(entry.ready_cycle) : last_end_cycle;
    if (enable_cycle > start)
      start = enable_cycle;
    record.seq = entry.seq;
    record.case_id = entry.case_id;
    record.slot = entry.slot;
    record.mode = entry.mode;
    record.measured = measure_valid && measured_ok && !no_measure.exists(int'(entry.seq));
    record.cycles = 32'(core_cycle - start);
    record.end_cycle = 32'(core_cycle);
    done_q.push_back(record);
    snapshot_events(int'(entry.case_id), int'(entry.slot), int'(entry.mode));
    last_end_cycle = core_cycle;
    // rows below the last active one are still sliced after sym_last, so the
    // next start is known only when code 0 is active
    measure_valid = case_active[entry.case_id][0];
    finished_seq = int'(entry.seq);
    slots_checked++;
    core_count_model++;
  endfunction

  function automatic void check_symbol();
    expect_t entry;
    logic [31:0] expected;
    bit expected_last;
    int total;
    // slots without words have ended before this one
    while (expect_q.size() > 0 && expect_q[0].mode == MODE_EMPTY) begin
      void'(expect_q.pop_front());
      measure_valid = 1'b0;
    end
    if (expect_q.size() == 0) begin
      fail($sformatf("sym word %08h (last %0d) with no timeslot expected", sym_data, sym_last));
      return;
    end
    entry = expect_q[0];
    total = case_symbols[entry.case_id];
    expected = symbol_word(int'(entry.case_id), int'(entry.slot), symbol_index);
    expected_last = (symbol_index == total - 1);
    words_checked++;
    if (sym_data !== expected || sym_last !== expected_last) begin
      word_errors++;
      slot_mismatch_reports++;
      if (slot_mismatch_reports <= 6)
        fail($sformatf("pair %0d (%s slot %0d) word %0d of %0d: expected %08h last %0d, seen %08h last %0d",
                       entry.seq, case_name[entry.case_id], entry.slot, symbol_index, total,
                       expected, expected_last, sym_data, sym_last));
    end
    symbol_index++;
    if (sym_last || expected_last) begin
      void'(expect_q.pop_front());
      finish_slot(entry, 1'b1);
      symbol_index = 0;
      slot_mismatch_reports = 0;
    end
  endfunction

  function automatic void flush_block_model();
    for (int s = 0; s < 2; s++) begin
      fill_count[s] = 0;
      fill_mixed[s] = 1'b0;
      bank_q[s].delete();
    end
    expect_q.delete();
    done_q.delete();
    symbol_index = 0;
    measure_valid = 1'b1;
    last_end_cycle = core_cycle;
    core_count_model = 0;
  endfunction

  // CORE-CLOCK MONITOR
  always @(posedge core_clk) begin : core_edge
    bit in_reset;
    in_reset = !core_live;
    if (in_reset && !core_in_reset) begin
      core_resets++;
      core_reset_asserted(core_cycle - 1);
    end
    if (in_reset && (!ctl_live || !ctl_rst_n))
      ctl_reset_in_core_reset = 1'b1;
    if (!in_reset && core_in_reset)
      core_reset_released();

    // input streams
    for (int s = 0; s < 2; s++) begin
      if (src_valid[s] && src_ready_port[s] === 1'b1) begin
        if (in_reset) begin
          if (checks_armed)
            fail($sformatf("%s word accepted while the core is in reset", s == GRAM ? "gram" : "mf"));
        end else begin
          src_taken[s] = 1'b1;
          take_word(s);
        end
      end
    end

    if (in_reset)
      flush_block_model();
    else
      pair_banks();

    // every core port is idle in reset, from the third edge of the first one
    if (in_reset && core_cycle >= 3 && (gram_ready !== 1'b0 || mf_ready !== 1'b0 || sym_valid !== 1'b0))
      fail($sformatf("core in reset with gram_ready %b mf_ready %b sym_valid %b", gram_ready,
                     mf_ready, sym_valid));

    // output stream
    if (checks_armed && sym_valid === 1'b1 && sym_ready) begin
      if (in_reset)
        fail("sym word handed over while the core is in reset");
      else
        check_symbol();
    end
    if (checks_armed && !in_reset && prev_sym_stalled) begin
      if (sym_valid !== 1'b1)
        fail("sym_valid fell before its word was taken");
      else if (sym_data !== prev_sym_data || sym_last !== prev_sym_last)
        fail("sym word changed before it was taken");
    end
    prev_sym_stalled = !in_reset && sym_valid === 1'b1 && !sym_ready;
    prev_sym_data = sym_data;
    prev_sym_last = sym_last;

    core_in_reset <= in_reset;
    core_sync2 <= core_sync1;
    core_sync1 <= core_rst_n;
  end

  // CONTROL-CLOCK MONITOR
  logic [31:0] prev_rdata = '0;

  always @(posedge ctl_clk) begin : ctl_edge
    bit in_reset;
    in_reset = !ctl_live;
    if (in_reset && !ctl_in_reset) begin
      ctl_resets++;
      ctl_snapshot_by = NEVER;
      ctl_snapshot_waits = 1'b0;
    end
    if (!in_reset && ctl_in_reset) begin
      if (core_live) begin
        ctl_snapshot_by = core_cycle + EVENT_CROSS_CYCLES;
      end else begin
        ctl_snapshot_by = NEVER;
        ctl_snapshot_waits = 1'b1;
      end
    end
    if (in_reset && ctl_cycle >= 3 && reg_ack !== 1'b0)
      fail("reg_ack high while the control side is in reset");
    if (checks_armed && !in_reset && reg_ack === 1'b1 && !reg_req)
      fail("reg_ack without reg_req");
    // read data holds between acknowledges
    if (checks_armed && !in_reset && !ctl_in_reset && reg_ack !== 1'b1 && reg_rdata !== prev_rdata)
      fail($sformatf("reg_rdata changed from %08h to %08h without reg_ack", prev_rdata, reg_rdata));
    prev_rdata = reg_rdata;
    ctl_in_reset <= in_reset;
    ctl_sync2 <= ctl_sync1;
    ctl_sync1 <= ctl_rst_n;
  end

  // REGISTER PORT MASTER
  bit reg_lock = 1'b0;
  int reg_transfers = 0;
  int last_ack_cycle = 0;                       // core cycle at the last completing edge

  task automatic reg_lock_take();
    while (reg_lock)
      @(negedge ctl_clk);
    reg_lock = 1'b1;
  endtask

  // One transfer; returns 0 when no ack came within the latency limit.
  task automatic reg_access(input bit we, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit ok);
    int edges;
    reg_lock_take();
    @(negedge ctl_clk);
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    ok = 1'b0;
    edges = 0;
    rdata = '0;
    // edges at which the control side is in reset do not count
    while (!ok && edges <= ACK_LATENCY_MAX + 1) begin
      @(posedge ctl_clk);
      if (reg_ack === 1'b1 && ctl_live) begin
        ok = 1'b1;
        rdata = reg_rdata;
        last_ack_cycle = core_cycle;
      end else if (ctl_live) begin
        edges++;
      end else begin
        edges = 0;
      end
    end
    @(negedge ctl_clk);
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_lock = 1'b0;
    if (!ok) begin
      fail($sformatf("no reg_ack for %s of %03h", we ? "write" : "read", addr));
    end else begin
      reg_transfers++;
      if (edges < ACK_LATENCY_MIN || edges > ACK_LATENCY_MAX)
        fail($sformatf("reg_ack latency %0d for %03h, documented %0d to %0d", edges, addr,
                       ACK_LATENCY_MIN, ACK_LATENCY_MAX));
    end
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] value);
    bit ok;
    reg_access(1'b0, addr, '0, value, ok);
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] value);
    logic [31:0] unused;
    bit ok;
    reg_access(1'b1, addr, value, unused, ok);
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] mask,
                            input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(addr, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register %03h reads %08h, expected %08h (mask %08h)", what, addr,
                     value, expected, mask));
  endtask

  // CONFIGURATION
  int commits = 0;                              // commits since the last control reset

  task automatic write_set(input logic [31:0] ctrl, input logic [31:0] active,
                           input logic [31:0] qam16, input logic [31:0] noise);
    reg_write(ADDR_CTRL, ctrl);
    reg_write(ADDR_ACTIVE, active);
    reg_write(ADDR_QAM16, qam16);
    reg_write(ADDR_NOISE, noise);
  endtask

  task automatic commit();
    reg_write(ADDR_COMMIT, 32'h1);
    commits++;
  endtask

  // A stopped core may start a waiting slot after the last register write,
  // which takes effect at its ack edge.
  function automatic void mark_enable();
    enable_cycle = last_ack_cycle - 1;
  endfunction

  // Poll COMMIT[0] until the core has copied the set.
  task automatic wait_taken(input int max_ctl_cycles, input string what);
    logic [31:0] value;
    int waited;
    waited = 0;
    value = 32'h1;
    while (value[0] && waited < max_ctl_cycles) begin
      reg_read(ADDR_COMMIT, value);
      waited += 4;
    end
    if (value[0])
      fail($sformatf("%s: commit_pending still set after %0d ctl cycles", what, waited));
  endtask

  // commit_pending must clear within COPY_CTL_CYCLES of the commit that
  // ended at control cycle `since`, even while a timeslot runs.
  task automatic expect_copied(input int since, input string what);
    logic [31:0] value;
    do
      reg_read(ADDR_COMMIT, value);
    while (value[0] && ctl_cycle - since < COPY_CTL_CYCLES);
    if (value[0])
      fail($sformatf("%s: commit_pending still set %0d ctl cycles after the commit, expected clear once the core has copied the set",
                     what, ctl_cycle - since));
    else if (verbose)
      note($sformatf("%s: commit_pending clear %0d ctl cycles after the commit", what, ctl_cycle - since));
  endtask

  task automatic commit_case(input int id, input bit wait_for_core);
    write_set(case_ctrl[id] | 32'h1, case_active[id], case_qam16[id], case_noise[id]);
    commit();
    if (wait_for_core)
      wait_taken(400, $sformatf("commit of %s", case_name[id]));
  endtask

  // STATUS MONITOR
  // Polls SLOT_COUNT and checks the snapshot of every timeslot that ends.
  bit   monitor_on = 1'b0;
  bit   monitor_busy = 1'b0;
  int   monitor_count = 0;                      // SLOT_COUNT last seen
  int   monitor_checked = 0;
  int   best_cycles = -1;
  int   best_factor = 0;
  int   best_slot_register = 0;
  int   empty_slots_seen = 0;
  bit   exact_cycles = 1'b0;                    // every snapshot must give the specified counts
  int   exact_factor = 0;
  int   exact_slot = 0;
  bit   monitor_zero_ok = 1'b0;                 // control side reset, SLOT_COUNT may read 0

  task automatic check_status_bits(input string what);
    logic [31:0] value;
    status_read(what, value);
  endtask

  // Read STATUS and check it against the model; the value is returned.
  task automatic status_read(input string what, output logic [31:0] value);
    // stream events and the core reset mark set their bits directly, after
    // the crossing
    for (int b = ST_GRAM_FRAMING; b <= ST_MISMATCH; b++)
      if (sticky_may[b] && !sticky_cut[b] && !sticky_core_cut[b] &&
          sticky_event_cycle[b] + STATUS_SETTLE_CYCLES < core_cycle)
        sticky_must[b] = 1'b1;
    if (sticky_may[ST_CORE_RESET] && !sticky_cut[ST_CORE_RESET] &&
        sticky_event_cycle[ST_CORE_RESET] + STATUS_SETTLE_CYCLES < core_cycle)
      sticky_must[ST_CORE_RESET] = 1'b1;
    reg_read(ADDR_STATUS, value);
    if (value[31:STATUS_BITS] != 0)
      fail($sformatf("%s: STATUS %08h, bits above %0d set", what, value, STATUS_BITS - 1));
    for (int b = 0; b < STATUS_BITS; b++) begin
      if (sticky_must[b] && !value[b])
        fail($sformatf("%s: STATUS[%0d] clear, expected set (STATUS %02h)", what, b, value[5:0]));
      if (value[b] && !sticky_may[b])
        fail($sformatf("%s: STATUS[%0d] set, expected clear (STATUS %02h)", what, b, value[5:0]));
      // an event cleared by a core reset leaves STATUS[5] behind
      if (sticky_core_cut[b] && !sticky_cut[ST_CORE_RESET] && !ctl_reset_in_core_reset &&
          sticky_event_cycle[ST_CORE_RESET] + STATUS_SETTLE_CYCLES < core_cycle &&
          !value[b] && !value[ST_CORE_RESET])
        fail($sformatf("%s: STATUS[%0d] event lost across a core reset without STATUS[5] (STATUS %02h)",
                       what, b, value[5:0]));
    end
  endtask

  task automatic check_slot_snapshot(input done_t record);
    logic [31:0] sat_count;
    logic [31:0] slot_cycles;
    logic [31:0] factor_cycles;
    logic [31:0] expected_status;
    string timing;
    reg_read(ADDR_SAT_COUNT, sat_count);
    reg_read(ADDR_SLOT_CYCLES, slot_cycles);
    reg_read(ADDR_FACTOR_CYCLES, factor_cycles);
    if (record.mode == MODE_EMPTY && case_symbols[record.case_id] != 0)
      expected_status = '0;
    else
      expected_status = status_word(int'(record.case_id), int'(record.slot));
    if (sat_count[15:0] !== expected_status[31:16])
      fail($sformatf("pair %0d (%s slot %0d): SAT_COUNT %0d, expected %0d", record.seq,
                     case_name[record.case_id], record.slot, sat_count[15:0],
                     expected_status[31:16]));
    if (expected_status[0]) begin
      sticky_must[ST_NONPOS] = 1'b1;
      sticky_may[ST_NONPOS] = 1'b1;
    end
    if (expected_status[1]) begin
      sticky_must[ST_SATURATION] = 1'b1;
      sticky_may[ST_SATURATION] = 1'b1;
    end
    check_status_bits($sformatf("after pair %0d", record.seq));
    if (factor_cycles == 0 || factor_cycles > slot_cycles)
      fail($sformatf("pair %0d: FACTOR_CYCLES %0d with SLOT_CYCLES %0d", record.seq,
                     factor_cycles, slot_cycles));
    if (exact_cycles && factor_cycles != 32'(exact_factor))
      fail($sformatf("pair %0d: FACTOR_CYCLES %0d, specified %0d", record.seq, factor_cycles,
                     exact_factor));
    if (exact_cycles && slot_cycles != 32'(exact_slot))
      fail($sformatf("pair %0d: SLOT_CYCLES %0d, specified %0d", record.seq, slot_cycles,
                     exact_slot));
    if (record.measured) begin
      int own;
      own = int'(record.cycles);
      if (own < int'(slot_cycles) - 2 || own > int'(slot_cycles) + SLOT_CYCLES_SLACK)
        fail($sformatf("pair %0d: SLOT_CYCLES %0d against %0d counted at the ports", record.seq,
                       slot_cycles, own));
      if (own > best_cycles) begin
        best_cycles = own;
        best_factor = int'(factor_cycles);
        best_slot_register = int'(slot_cycles);
      end
    end
    timing = record.measured ? "" : " (not timed)";
    note($sformatf("pair %0d (%s slot %0d) ended: SAT_COUNT %0d SLOT_CYCLES %0d FACTOR_CYCLES %0d own %0d%s",
                   record.seq, case_name[record.case_id], record.slot, sat_count[15:0],
                   slot_cycles, factor_cycles, record.cycles, timing));
    monitor_checked++;
  endtask

  task automatic monitor_step();
    logic [31:0] count;
    monitor_busy = 1'b1;
    reg_read(ADDR_SLOT_COUNT, count);
    if (monitor_zero_ok && count == 0) begin
    end else if (monitor_on) begin
      monitor_zero_ok = 1'b0;
      if (int'(count) == monitor_count + 1) begin
        done_t record;
        if (done_q.size() > 0) begin
          record = done_q.pop_front();
        end else if (expect_q.size() > 0 && expect_q[0].mode != MODE_NORMAL) begin
          expect_t entry;
          if (symbol_index != 0)
            fail($sformatf("pair %0d ended after %0d of its words", expect_q[0].seq, symbol_index));
          symbol_index = 0;
          entry = expect_q.pop_front();
          finished_seq = int'(entry.seq);
          core_count_model++;
          record.seq = entry.seq;
          record.case_id = entry.case_id;
          record.slot = entry.slot;
          record.mode = MODE_EMPTY;
          record.measured = 1'b0;
          record.cycles = '0;
          record.end_cycle = 32'(core_cycle);
          measure_valid = 1'b0;
          empty_slots_seen++;
          snapshot_events(int'(record.case_id), int'(record.slot), MODE_EMPTY);
        end else begin
          fail($sformatf("SLOT_COUNT went to %0d with no timeslot ended", count));
          record.mode = MODE_EMPTY;
          record.case_id = '0;
          record.slot = '0;
          record.measured = 1'b0;
          record.end_cycle = 32'(core_cycle);
        end
        monitor_count = int'(count);
        check_slot_snapshot(record);
      end else if (int'(count) != monitor_count) begin
        fail($sformatf("SLOT_COUNT went from %0d to %0d", monitor_count, count));
        monitor_count = int'(count);
      end else if (done_q.size() > 0 && int'(done_q[0].end_cycle) + 4 * STATUS_SETTLE_CYCLES < core_cycle) begin
        fail($sformatf("SLOT_COUNT still %0d long after pair %0d ended", count, done_q[0].seq));
        void'(done_q.pop_front());
      end
    end
    monitor_busy = 1'b0;
  endtask

  initial begin : status_monitor
    forever begin
      repeat (24) @(negedge ctl_clk);
      if (monitor_on && !ctl_in_reset)
        monitor_step();
    end
  end

  // Stop the monitor at a point where no read is under way.
  task automatic monitor_stop();
    monitor_on = 1'b0;
    while (monitor_busy)
      @(negedge ctl_clk);
  endtask

  // Take SLOT_COUNT as it now stands and check from there on.
  task automatic monitor_start(input int expected_count);
    logic [31:0] count;
    reg_read(ADDR_SLOT_COUNT, count);
    if (expected_count >= 0 && int'(count) != expected_count)
      fail($sformatf("SLOT_COUNT %0d, expected %0d", count, expected_count));
    monitor_count = int'(count);
    monitor_zero_ok = 1'b0;
    monitor_on = 1'b1;
  endtask

  // After a control reset SLOT_COUNT reads 0 until the next snapshot, which
  // brings the core's own count.
  task automatic monitor_resume_after_ctl_reset();
    monitor_count = core_count_model;
    monitor_zero_ok = 1'b1;
    monitor_on = 1'b1;
  endtask

  // WAITING
  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_ctl(input int cycles);
    repeat (cycles) @(negedge ctl_clk);
  endtask

  // Wait until every queued word is sent, every expected slot has ended
  // and its snapshot is checked.
  task automatic wait_drain(input int max_wait, input string what);
    int start;
    start = core_cycle;
    while (!(sources_idle() && expect_q.size() == 0 && (done_q.size() == 0 || !monitor_on)) &&
           core_cycle - start < max_wait)
      @(negedge core_clk);
    if (core_cycle - start >= max_wait)
      fail($sformatf("%s: not drained after %0d cycles (%0d expected slots, %0d to check, %0d/%0d jobs)",
                     what, max_wait, expect_q.size(), done_q.size(), job_q[GRAM].size(),
                     job_q[MF].size()));
    // let the monitor see the last snapshot
    if (monitor_on) begin
      repeat (2) begin
        wait_ctl(30);
        while (monitor_busy)
          @(negedge ctl_clk);
      end
    end
  endtask

  // Wait until the pair with this number has run for the given cycles, or
  // has ended.
  task automatic wait_pair_running(input int seq, input int delay);
    forever begin
      if (finished_seq >= seq)
        break;
      if (expect_q.size() > 0 && int'(expect_q[0].seq) == seq &&
          core_cycle >= int'(expect_q[0].ready_cycle) + delay && core_cycle >= last_end_cycle + delay)
        break;
      @(negedge core_clk);
    end
    if (finished_seq >= seq)
      note($sformatf("pair %0d ended before %0d cycles of it had passed", seq, delay));
  endtask

  // RESETS
  // STATUS is cleared by the control reset. An event from before the pin
  // fell may have reached STATUS and been cleared, or may come again with a
  // snapshot that was in transfer, so its bit is free either way. Events
  // after the pin fell arrive after the release and must show.
  // The core reset mark is never read from the first snapshot after a
  // control reset, so STATUS[5] from before the pin fell is gone for good.
  function automatic void forget_ctl_state();
    sticky_must = '0;
    for (int b = 0; b < 5; b++) begin
      if (sticky_event_cycle[b] + STATUS_SETTLE_CYCLES < core_cycle)
        sticky_may[b] = 1'b0;
      else if (sticky_may[b] && sticky_event_cycle[b] < ctl_reset_cycle)
        sticky_cut[b] = 1'b1;
      if (sticky_core_cut[b] && sticky_may[b])
        sticky_cut[b] = 1'b1;
    end
    sticky_core_cut = '0;
    if (sticky_event_cycle[ST_CORE_RESET] <= ctl_reset_cycle) begin
      sticky_may[ST_CORE_RESET] = 1'b0;
      sticky_cut[ST_CORE_RESET] = 1'b0;
    end
  endfunction

  task automatic core_reset_pulse(input int ctl_periods);
    realtime release_time;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    release_time = $realtime + ctl_periods * CTL_PERIOD_NS;
    while ($realtime < release_time)
      @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic ctl_reset_pulse(input int ctl_periods);
    @(negedge ctl_clk);
    ctl_reset_hold(ctl_periods);
  endtask

  // Assert at once; the caller stands at a falling ctl_clk edge.
  task automatic ctl_reset_hold(input int ctl_periods);
    ctl_rst_n = 1'b0;
    ctl_reset_cycle = core_cycle;
    repeat (ctl_periods) @(negedge ctl_clk);
    ctl_rst_n = 1'b1;
    commits = 0;
    forget_ctl_state();
  endtask

  // Both pins low together, released at the minimum length of the later.
  task automatic both_reset_pulse(input real skew_ns);
    fork
      core_reset_pulse(RESET_CTL_CYCLES);
      begin
        #(skew_ns);
        ctl_reset_pulse(RESET_CTL_CYCLES);
      end
    join
  endtask

  // Wait for the first edge at which the core logic is out of reset.
  task automatic wait_core_out_of_reset();
    while (core_live == 1'b0)
      @(posedge core_clk);
  endtask

  // STATUS CLEAR
  task automatic clear_status(input string what);
    logic [31:0] value;
    check_status_bits(what);
    reg_read(ADDR_STATUS, value);
    reg_write(ADDR_STATUS, {26'b0, value[5:0]});
    status_cleared(value[5:0], value[5:0]);
    reg_expect(ADDR_STATUS, {26'b0, value[5:0]}, 32'h0, {what, ", STATUS after W1C"});
  endtask

  // The model after a W1C write of these bits, with STATUS as read before
  // it. Once STATUS[5] is cleared, each event that the core reset may have
  // cleared is settled by what STATUS showed.
  function automatic void status_cleared(logic [5:0] bits, logic [5:0] seen);
    for (int b = 0; b < STATUS_BITS; b++) begin
      if (bits[b]) begin
        sticky_must[b] = 1'b0;
        if (sticky_event_cycle[b] + STATUS_SETTLE_CYCLES < core_cycle)
          sticky_may[b] = 1'b0;
      end
    end
    for (int b = 0; b < 5; b++) begin
      if (sticky_core_cut[b] && (bits[b] || bits[ST_CORE_RESET])) begin
        sticky_core_cut[b] = 1'b0;
        if (seen[b] && !bits[b]) begin
          sticky_must[b] = 1'b1;
        end else if (!seen[b]) begin
          sticky_must[b] = 1'b0;
          sticky_may[b] = 1'b0;
        end
      end
    end
  endfunction

  // After a reset, once its snapshot has crossed: STATUS against the model,
  // and STATUS[5] cleared again so that the next core reset must set it.
  task automatic status_after_reset(input string what);
    logic [31:0] unused;
    service(SERVICE_AFTER_RESET, what, unused);
  endtask

  task automatic do_status_after_reset(input string what);
    logic [31:0] value;
    wait_core(STATUS_SETTLE_CYCLES + 1);
    status_read(what, value);
    if (value[ST_CORE_RESET]) begin
      reg_write(ADDR_STATUS, 32'h1 << ST_CORE_RESET);
      status_cleared(6'b1 << ST_CORE_RESET, value[5:0]);
    end
    status_checks++;
  endtask

  // The snapshot of zeros that follows a core reset
  task automatic expect_status_zeros(input string what);
    logic [31:0] unused;
    service(SERVICE_ZEROS, what, unused);
  endtask

  task automatic do_expect_status_zeros(input string what);
    reg_expect(ADDR_SLOT_COUNT, 32'hFFFF_FFFF, 32'h0, what);
    reg_expect(ADDR_SAT_COUNT, 32'hFFFF_FFFF, 32'h0, what);
    reg_expect(ADDR_SLOT_CYCLES, 32'hFFFF_FFFF, 32'h0, what);
    reg_expect(ADDR_FACTOR_CYCLES, 32'hFFFF_FFFF, 32'h0, what);
  endtask

  // STATUS SERVICE
  // The STATUS checks that many places of the tests ask for run in this one
  // process. The simulator copies a task's body into every place that calls
  // it, and with a copy at each place the bench took too long to compile.
  localparam int SERVICE_AFTER_RESET = 1;
  localparam int SERVICE_ZEROS = 2;
  localparam int SERVICE_QUIET = 3;
  localparam int SERVICE_SETTLED = 4;
  localparam int SERVICE_RESET_VALUES = 5;
  localparam int SERVICE_WORDS = 6;
  int    service_op = 0;
  string service_what;
  logic [31:0] service_value;
  int    service_gap;
  int    service_lead;
  int    service_reset;
  real   service_skew;

  task automatic service(input int op, input string what, output logic [31:0] value);
    service_what = what;
    service_op = op;
    wait (service_op == 0);
    value = service_value;
  endtask

  `include "seedeater_tb_tests.svh"

  initial begin : status_service
    forever begin
      wait (service_op != 0);
      service_value = '0;
      case (service_op)
        SERVICE_AFTER_RESET: do_status_after_reset(service_what);
        SERVICE_ZEROS: do_expect_status_zeros(service_what);
        SERVICE_QUIET: do_status_quiet(service_what);
        SERVICE_SETTLED: do_status_settled(service_what, service_value);
        SERVICE_RESET_VALUES: do_expect_reset_values(service_what);
        SERVICE_WORDS: do_words_then_reset(service_gap, service_lead, service_reset, service_skew);
        default: fail($sformatf("bench: service %0d", service_op));
      endcase
      service_op = 0;
    end
  end

  // MAIN
  initial begin : main
    string list;
    string start_order;
    for (int s = 0; s < 2; s++) begin
      src_active[s] = 1'b0;
      src_valid[s] = 1'b0;
      src_last[s] = 1'b0;
      src_tag[s] = '0;
      src_data[s] = '0;
      src_index[s] = 0;
      src_gap[s] = 0;
      src_taken[s] = 1'b0;
      src_abort[s] = 1'b0;
      src_hold_last[s] = 1'b0;
      src_pause[s] = 1'b0;
      src_stall_pct[s] = 0;
      src_burst[s] = 0;
      src_words_sent[s] = 0;
      src_started[s] = 0;
      fill_count[s] = 0;
      fill_mixed[s] = 1'b0;
      fill_uid[s] = '0;
      framing_errors[s] = 0;
    end
    for (int b = 0; b < STATUS_BITS; b++)
      sticky_event_cycle[b] = 0;
    prev_sym_data = '0;
    prev_sym_last = 1'b0;

    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("case_dir=%s", case_dir)) begin
    end
    if ($value$plusargs("max_cycles=%d", max_cycles)) begin
    end
    verbose = $test$plusargs("verbose");
    test_mode = $test$plusargs("test_mode");
    if ($value$plusargs("cases=%s", list))
      split_cases(list);
    for (int i = 0; i < 5; i++)
      rng_state[i] = 32'(seed) * 32'h9E37_79B9 + 32'(i) * 32'h85EB_CA6B + 32'h1234_5677;
    note($sformatf("seed %0d, core period %0.3f ns, control period %0.3f ns", seed,
                   core_period_ns, CTL_PERIOD_NS));

    // Both pins are released for the first cycles, so that each synchronized
    // reset falls inside the block whatever its start value. A reset that
    // reads low from time zero gives no edge, and in simulation the RTL's
    // asynchronous clears, and the checks, act only on one.
    core_rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    wait_ctl(4);

    // both resets at their minimum length, unless +start names the order of
    // the first resets
    if ($value$plusargs("start=%s", start_order)) begin
      random_start(start_order);
    end else begin
      core_rst_n = 1'b0;
      ctl_rst_n = 1'b0;
      wait_ctl(RESET_CTL_CYCLES + 1);
      fork
        begin
          @(negedge core_clk);
          core_rst_n = 1'b1;
        end
        begin
          @(negedge ctl_clk);
          ctl_rst_n = 1'b1;
        end
      join
    end
    wait_core(4);
    wait_ctl(3);
    // both resets together leave STATUS at 0
    if (start_order.len() == 0) begin
      sticky_may = '0;
      sticky_cut = '0;
      sticky_core_cut = '0;
    end
    checks_armed = 1'b1;

    run_test();
    finish_run();
  end

endmodule
