// Sequencer: timeslot control, column and group schedule, bank reads and the back-substitution rows.
module sequencer #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // configuration
  input  logic                   cfg_valid,
  input  logic                   cfg_enable,
  input  logic                   cfg_mmse,
  input  logic [15:0]            cfg_active,
  input  logic [15:0]            cfg_qam16,
  input  logic [15:0]            cfg_noise,
  output logic                   cfg_taken,
  output logic                   set_mmse,
  output logic [15:0]            set_active,
  output logic [15:0]            set_qam16,
  output logic [15:0]            set_noise,

  // timeslot
  input  logic                   slot_ready,
  output logic                   slot_start,
  output logic                   gram_release,
  output logic                   mf_release,
  output logic                   busy,
  output logic                   ts_done,
  output logic [31:0]            ts_cycles,
  output logic [31:0]            ts_factor_cycles,
  output logic [15:0]            ts_sat_count,
  output logic                   ts_nonpos,

  // unit control
  input  logic                   prepass_done,
  output logic                   pivot0_start,
  output logic                   back_start,
  output logic [LANES-1:0]       lane_clock_en,
  output logic                   recip_clock_en,
  output logic                   slice_clock_en,

  // matched-filter port
  input  logic                   exp_mf_req,
  input  logic [9:0]             exp_mf_addr,
  output logic                   exp_mf_grant,
  output logic                   mf_en,
  output logic                   mf_we,
  output logic [9:0]             mf_addr,
  output logic [31:0]            mf_wdata,
  output logic                   z_arrive,
  output logic                   z_field,

  // reciprocal unit
  input  logic                   col_ready,
  output logic                   col_start,
  output logic [8:0]             col_index,
  input  logic [8:0]             z_count,
  input  logic                   nonpos_event,
  input  logic                   diag_req,

  // lanes
  input  logic [LANES-1:0]       a_push,
  output logic [LANES-1:0]       op_arrive,
  output logic [LANES-1:0]       op_new,
  output logic [LANES-1:0]       op_to_hold,
  output logic [LANES-1:0][2:0]  op_bank,
  output logic [LANES-1:0]       op_direct,
  output logic [LANES-1:0]       op_half,
  output logic [LANES-1:0]       op_term,
  output logic [LANES-1:0]       op_first,
  output logic [LANES-1:0]       op_finish,
  output logic [LANES-1:0][1:0]  op_mode,
  output logic                   op_row_end,
  output logic [4:0]             look_k,
  output logic                   look_parity,
  output logic                   look_back,
  output logic [LANES-1:0][4:0]  look_x_k,
  output logic [4:0]             shift_k,
  output logic                   snoop_valid,
  output logic [8:0]             snoop_k,
  output logic                   diag_arrive,
  output logic [2:0]             diag_bank,

  // forward substitution results
  input  logic                   z_valid,
  input  logic [31:0]            z_value0,
  input  logic [31:0]            z_value1,
  input  logic [1:0]             z_sat,

  // factor banks and the result bus
  output logic [5:0]             rd_en,
  output logic [5:0][9:0]        rd_addr,
  input  logic [5:0][1:0]        queue_count,
  input  logic [5:0][1:0]        queue_valid,
  input  logic [5:0][1:0][9:0]   queue_addr,
  input  logic                   ep06_valid,
  input  logic [2:0]             ep06_bank,
  input  logic [9:0]             ep06_addr,
  input  logic                   ep06_sat,
  input  logic                   ep05_valid,
  input  logic [2:0]             ep05_bank,
  input  logic [9:0]             ep05_addr,
  input  logic                   bus_busy,
  input  logic [LANES-1:0]       res_take,
  output logic [LANES-1:0][2:0]  res_bank,
  output logic [LANES-1:0][9:0]  res_addr,
  output logic [LANES-1:0]       res_half,
  output logic [LANES-1:0]       res_pivot,
  output logic [LANES-1:0]       res_parity,
  output logic [LANES-1:0]       res_urgent,

  // slice unit and output stream
  input  logic [9:0]             slice_count,
  input  logic                   row_done,
  input  logic [4:0]             fifo_free,
  input  logic [1:0]             soft_sat,
  input  logic                   sym_handshake,
  input  logic                   sym_last_handshake
);

  localparam int LastRow = 351;
  localparam int Half = LANES / 2;
  localparam int BackSteps = (Half == 6) ? 6 : (30 + Half - 1) / Half;
  localparam logic [1:0] ModeElement = 2'd0;
  localparam logic [1:0] ModeZ = 2'd1;
  localparam logic [1:0] ModeBack = 2'd2;

  typedef enum logic [2:0] {
    Idle,
    Prepass,
    Factor,
    Drain,
    Back,
    Flush
  } phase_t;

  phase_t phase;

  // WORD ADDRESS HELPERS
  function automatic logic [2:0] bank_of(input logic [9:0] addr, input logic [2:0] residue);
    logic [1:0] block_mod3;
    logic [3:0] sum;
    block_mod3 = 2'(addr[9:3] % 7'd3);
    sum = {1'b0, residue} + {1'b0, block_mod3, 1'b0};
    return (sum >= 4'd6) ? 3'(sum - 4'd6) : sum[2:0];
  endfunction

  function automatic logic [9:0] next_addr(input logic [9:0] addr, input logic [2:0] residue);
    return (residue == 3'd5) ? addr + 10'd1 : addr;
  endfunction

  function automatic logic [2:0] next_residue(input logic [2:0] residue);
    return (residue == 3'd5) ? 3'd0 : residue + 3'd1;
  endfunction

  function automatic logic [5:0] column_jobs(input logic [8:0] col);
    return (col > 9'(LastRow - 31)) ? 6'(9'(LastRow + 2) - col) : 6'd33;
  endfunction

  function automatic logic [3:0] column_groups(input logic [8:0] col);
    return 4'((int'(column_jobs(col)) + LANES - 1) / LANES);
  endfunction

  // CONFIGURATION AND TIMESLOT START
  logic set_valid;
  logic set_enable;
  logic start_now;

  assign cfg_taken = (phase == Idle) && cfg_valid;
  assign start_now = (phase == Idle) && !cfg_valid && set_valid && set_enable && slot_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_valid <= 1'b0;
      set_enable <= 1'b0;
      set_mmse <= 1'b0;
      set_active <= 16'd0;
      set_qam16 <= 16'd0;
      set_noise <= 16'd0;
    end else if (cfg_taken) begin
      set_valid <= 1'b1;
      set_enable <= cfg_enable;
      set_mmse <= cfg_mmse;
      set_active <= cfg_active;
      set_qam16 <= cfg_qam16;
      set_noise <= cfg_noise;
    end
  end

  assign slot_start = start_now;
  assign pivot0_start = (phase == Prepass) && prepass_done;
  assign busy = (phase != Idle);

  // GROUP LOAD
  // The lanes of the group after the current one are worked out from
  // (next_col, next_grp) every cycle and loaded when the current group ends.
  logic [8:0] col;
  logic [3:0] grp;
  logic [5:0] step;
  logic [5:0] grp_len;
  logic       grp_valid;
  logic [8:0] next_col;
  logic [3:0] next_grp;
  logic       next_valid;

  logic [LANES-1:0]      load_act;
  logic [LANES-1:0]      load_z;
  logic [4:0]            load_o [LANES];
  logic [5:0]            load_len [LANES];
  logic [8:0]            load_row [LANES];
  logic [3:0]            load_word [LANES];
  logic [5:0]            load_grp_len;

  always_comb begin
    int jobs;
    int full;
    int remainder;
    int slot;
    int offset;
    int length;
    int longest;
    jobs = int'(column_jobs(next_col));
    full = jobs / LANES;
    remainder = jobs % LANES;
    longest = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (int'(next_grp) == full && full != 0) begin
        slot = full * LANES + lane - (LANES - remainder);
        load_act[lane] = (lane >= LANES - remainder);
      end else begin
        slot = int'(next_grp) * LANES + lane;
        load_act[lane] = (slot < jobs);
      end
      load_z[lane] = (slot < 2);
      offset = (slot < 2) ? 0 : slot - 1;
      if (slot < 2) begin
        length = (int'(next_col) < 31) ? int'(next_col) : 31;
      end else begin
        length = (int'(next_col) < 31 - offset) ? int'(next_col) : 31 - offset;
      end
      if (!load_act[lane]) begin
        length = 0;
      end
      if (length > longest) begin
        longest = length;
      end
      load_o[lane] = 5'(offset);
      load_len[lane] = 6'(length);
      load_row[lane] = next_col + 9'(offset);
      load_word[lane] = (offset == 31) ? 4'd15 : 4'((offset + 1) >> 1);
    end
    load_grp_len = (longest == 0) ? 6'd1 : 6'(longest);
  end

  // BACK-SUBSTITUTION WALKERS
  // Lane pair p reads element o of row i in step c by a fixed order that
  // keeps the pairs of a step on different banks and puts o = 2, the term
  // with x(i+2), in the last step. All walkers move together.
  function automatic logic [5:0] row_room(input logic [8:0] row);
    return (row < 9'(LastRow - 63)) ? 6'd63 : 6'(9'(LastRow) - row);
  endfunction

  logic [8:0]  walk_row [Half];
  logic [5:0]  walk_step [Half];
  logic        walk_term [Half];
  logic [8:0]  walk_k [Half];
  logic [4:0]  walk_o [Half];
  logic [3:0]  walk_first [Half];
  logic [3:0]  row_first;
  logic [8:0]  diag_next_row;

  for (genvar pair = 0; pair < Half; pair++) begin : g_walk
    back_order_table #(
      .PAIRS (Half)
    ) u_order (
      .step       (walk_step[pair][3:0]),
      .pair       (3'(pair)),
      .room       (row_room(walk_row[pair] - 9'd1)),
      .offset     (walk_o[pair]),
      .first_step (walk_first[pair])
    );

    assign walk_term[pair] = (walk_o[pair] >= 5'd2) && (10'(walk_row[pair]) + 10'(walk_o[pair]) <= 10'(LastRow));
    assign walk_k[pair] = walk_row[pair] + 9'(walk_o[pair]);
  end

  logic [4:0] row_order_unused;

  back_order_table #(
    .PAIRS (Half)
  ) u_row_order (
    .step       (4'd0),
    .pair       (3'd0),
    .room       (row_room(diag_next_row)),
    .offset     (row_order_unused),
    .first_step (row_first)
  );

  // WORD MAPS
  logic [2:0] map_bank [LANES];
  logic [9:0] map_addr [LANES];
  logic [2:0] map_residue [LANES];
  logic [2:0] map_res_bank [LANES];
  logic [9:0] map_res_addr [LANES];
  logic [2:0] map_res_residue [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_map
    logic [8:0] map_row;
    logic [3:0] map_word;

    if (lane < Half) begin : g_shared
      assign map_row = (phase == Back) ? walk_k[lane] : load_row[lane];
      assign map_word = (phase == Back) ? walk_o[lane][4:1] : load_word[lane];
    end else begin : g_factor
      assign map_row = load_row[lane];
      assign map_word = load_word[lane];
    end

    factor_word_map u_read_map (
      .row     (map_row),
      .word    (map_word),
      .bank    (map_bank[lane]),
      .addr    (map_addr[lane]),
      .residue (map_residue[lane])
    );

    // The result word is the first word read, or the one before it when the
    // job starts on a high half. Offset 31 (no terms) maps its result word
    // directly.
    logic res_before;

    assign res_before = load_o[lane][0] && (load_o[lane] != 5'd31);
    assign map_res_addr[lane] = (res_before && map_residue[lane] == 3'd0) ? map_addr[lane] - 10'd1 : map_addr[lane];
    assign map_res_residue[lane] = !res_before ? map_residue[lane]
                                 : (map_residue[lane] == 3'd0) ? 3'd5 : map_residue[lane] - 3'd1;
    assign map_res_bank[lane] = bank_of(map_res_addr[lane], map_res_residue[lane]);
  end

  // ARBITRATION RESULTS
  logic [LANES:0]   grant;
  logic [5:0]       bank_read;
  logic [9:0]       bank_read_addr [6];
  logic             all_granted;
  logic             step_go;
  logic             next_exists;
  logic [LANES-1:0] lane_idle;
  logic [LANES-1:0] opt_step_req;
  logic [LANES-1:0] opt_next_req;
  logic [LANES-1:0] opt_step_grant;
  logic [LANES-1:0] opt_next_grant;
  logic [5:0]       mandatory_found;
  logic [5:0]       mandatory_granted;
  logic [9:0]       mandatory_addr [6];

  // NEXT GROUP, REGISTERED
  // The word maps of the next group are registered, so a group that follows
  // a one-cycle group waits one cycle for them.
  logic [LANES-1:0]      nxt_act;
  logic [LANES-1:0]      nxt_z;
  logic [4:0]            nxt_o [LANES];
  logic [5:0]            nxt_len [LANES];
  logic [2:0]            nxt_bank [LANES];
  logic [9:0]            nxt_addr [LANES];
  logic [2:0]            nxt_residue [LANES];
  logic [2:0]            nxt_res_bank [LANES];
  logic [9:0]            nxt_res_addr [LANES];
  logic [5:0]            nxt_grp_len;
  logic                  nxt_ok;
  logic [LANES-1:0]      nxt_fetched;
  logic                  group_load;

  always_ff @(posedge clk) begin
    nxt_act <= load_act;
    nxt_z <= load_z;
    nxt_grp_len <= load_grp_len;
    for (int lane = 0; lane < LANES; lane++) begin
      nxt_o[lane] <= load_o[lane];
      nxt_len[lane] <= load_len[lane];
      nxt_bank[lane] <= map_bank[lane];
      nxt_addr[lane] <= map_addr[lane];
      nxt_residue[lane] <= map_residue[lane];
      nxt_res_bank[lane] <= map_res_bank[lane];
      nxt_res_addr[lane] <= map_res_addr[lane];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nxt_ok <= 1'b0;
      nxt_fetched <= '0;
    end else begin
      if (group_load || start_now) begin
        nxt_fetched <= '0;
      end else begin
        nxt_fetched <= nxt_fetched | opt_next_grant;
      end
      nxt_ok <= !group_load && !start_now && (phase == Prepass || phase == Factor);
    end
  end

  // LANE STATE
  logic [LANES-1:0]      job_act;
  logic [LANES-1:0]      job_z;
  logic [4:0]            job_o [LANES];
  logic [5:0]            job_len [LANES];
  logic [2:0]            word_bank [LANES];
  logic [9:0]            word_addr [LANES];
  logic [2:0]            word_residue [LANES];
  logic [LANES-1:0]      word_early;
  logic [LANES-1:0]      hold_ready;
  logic [2:0]            job_res_bank [LANES];
  logic [9:0]            job_res_addr [LANES];
  logic [LANES-1:0]      res_pending;
  logic [4:0]            res_offset [LANES];
  logic [1:0]            a_credit [LANES];

  // back-substitution request queues, one per lane pair
  logic [1:0]            walk_queue_fill [Half];
  logic                  bq_term [Half];                 // queue heads
  logic [2:0]            bq_bank [Half];
  logic [9:0]            bq_addr [Half];
  logic                  bq_half [Half];
  logic [4:0]            bq_k [Half];

  // SCOREBOARD OF THE LAST TWO COLUMNS
  logic [31:0]           done_mask [2];
  logic [5:0]            out_count [2];

  // z write buffer
  logic [1:0]            zbuf_valid;
  logic [31:0]           zbuf_data [2];
  logic [8:0]            zbuf_col;

  // back substitution row state
  logic [8:0]            back_row;
  logic                  back_active;
  logic                  back_more;
  logic [5:0]            back_step;
  logic [5:0]            back_first;
  logic [2:0]            back_inflight;
  logic                  back_diag_done;
  logic [2:0]            diag_cur_bank;
  logic [9:0]            diag_cur_addr;
  logic [2:0]            diag_next_bank;
  logic [9:0]            diag_next_addr;
  logic [2:0]            diag_next_residue;

  factor_word_map u_diag_map (
    .row     (diag_next_row),
    .word    (4'd0),
    .bank    (diag_next_bank),
    .addr    (diag_next_addr),
    .residue (diag_next_residue)
  );

  // REQUESTS OF THE PENDING STEP
  logic [LANES-1:0] lane_term;
  logic [LANES-1:0] lane_first;
  logic [LANES-1:0] lane_finish;
  logic [LANES-1:0] lane_half;
  logic [LANES-1:0] lane_needs_word;
  logic [LANES-1:0] lane_first_half;
  logic [LANES-1:0] lane_req;
  logic [LANES-1:0] lane_hazard;
  logic [LANES-1:0] lane_stall;
  logic [2:0]       req_bank [LANES + 1];
  logic [9:0]       req_addr [LANES + 1];
  logic [LANES:0]   req_valid;
  logic             col_first_step;
  logic             col_ok;
  logic             back_last_step;
  logic             back_ok;

  always_comb begin
    logic [5:0] offset_sum;
    offset_sum = 6'd0;
    lane_term = '0;
    lane_first = '0;
    lane_finish = '0;
    lane_half = '0;
    lane_needs_word = '0;
    lane_first_half = '0;
    lane_req = '0;
    lane_hazard = '0;
    lane_stall = '0;
    req_valid = '0;
    for (int lane = 0; lane <= LANES; lane++) begin
      req_bank[lane] = 3'd0;
      req_addr[lane] = 10'd0;
    end
    if (phase == Factor && grp_valid) begin
      for (int lane = 0; lane < LANES; lane++) begin
        offset_sum = 6'(job_o[lane]) + 6'd1 + step;
        lane_term[lane] = job_act[lane] && (step < job_len[lane]);
        lane_first[lane] = job_act[lane] && (step == 6'd0);
        lane_finish[lane] = job_act[lane] && ((job_len[lane] == 6'd0) ? (step == 6'd0) : (step == job_len[lane] - 6'd1));
        lane_half[lane] = offset_sum[0];
        lane_needs_word[lane] = lane_term[lane] && !job_z[lane] && ((step == 6'd0) || !offset_sum[0]);
        lane_first_half[lane] = (step == 6'd0) && !job_o[lane][0];
        lane_req[lane] = lane_needs_word[lane] && (lane_first_half[lane] ? !hold_ready[lane] : !word_early[lane]);
        lane_hazard[lane] = lane_req[lane] && lane_first[lane] && !done_mask[~col[0]][job_o[lane] + 5'd1];
        lane_stall[lane] = (lane_finish[lane] && !job_z[lane] && res_pending[lane])
                        || (lane_first[lane] && a_credit[lane] == 2'd0)
                        || (lane_finish[lane] && job_z[lane] && zbuf_valid != 2'd0);
        req_valid[lane] = lane_req[lane] && !lane_hazard[lane];
        req_bank[lane] = word_bank[lane];
        req_addr[lane] = word_addr[lane];
      end
    end else if (phase == Back && back_active) begin
      for (int pair = 0; pair < Half; pair++) begin
        lane_term[pair] = bq_term[pair];
        lane_first[pair] = (back_step == back_first);
        lane_half[pair] = bq_half[pair];
        lane_needs_word[pair] = bq_term[pair];
        lane_req[pair] = bq_term[pair] && !word_early[pair] && walk_queue_fill[pair] != 2'd0;
        req_valid[pair] = lane_req[pair];
        req_bank[pair] = bq_bank[pair];
        req_addr[pair] = bq_addr[pair];
      end
      req_valid[LANES] = !back_diag_done;
      req_bank[LANES] = diag_cur_bank;
      req_addr[LANES] = diag_cur_addr;
    end
  end

  // BANK ARBITRATION
  // One read per bank; the lowest lane wins. A bank whose queue is full, or
  // whose queue or ep06 holds the winner's address, serves the write instead.
  // Banks left free take early reads: the word of a lane's next step, or the
  // first word of its next job once its current job is done.

  // Each requester first checks its own address against its bank's queue
  // and ep06; among those left, the lowest index takes the bank.
  logic [LANES:0] req_ok;
  logic [LANES:0] req_blocked;

  always_comb begin
    for (int lane = 0; lane <= LANES; lane++) begin
      logic [1:0] count;
      logic [1:0] valid;
      logic [9:0] entry0;
      logic [9:0] entry1;
      count = 2'd0;
      valid = 2'd0;
      entry0 = 10'd0;
      entry1 = 10'd0;
      for (int bank = 0; bank < 6; bank++) begin
        if (req_bank[lane] == 3'(bank)) begin
          count = queue_count[bank];
          valid = queue_valid[bank];
          entry0 = queue_addr[bank][0];
          entry1 = queue_addr[bank][1];
        end
      end
      req_ok[lane] = req_valid[lane]
                  && (count != 2'd2)
                  && !(valid[0] && entry0 == req_addr[lane])
                  && !(valid[1] && entry1 == req_addr[lane])
                  && !(ep06_valid && ep06_bank == req_bank[lane] && ep06_addr == req_addr[lane])
                  && !(ep05_valid && ep05_bank == req_bank[lane] && ep05_addr == req_addr[lane]);
    end
  end

  always_comb begin
    for (int lane = 0; lane <= LANES; lane++) begin
      req_blocked[lane] = 1'b0;
      for (int other = 0; other < lane; other++) begin
        if (req_ok[other] && req_bank[other] == req_bank[lane]) begin
          req_blocked[lane] = 1'b1;
        end
      end
    end
    grant = req_ok & ~req_blocked;
  end

  always_comb begin
    for (int bank = 0; bank < 6; bank++) begin
      mandatory_found[bank] = 1'b0;
      mandatory_granted[bank] = 1'b0;
      mandatory_addr[bank] = 10'd0;
      for (int lane = 0; lane <= LANES; lane++) begin
        if (req_valid[lane] && req_bank[lane] == 3'(bank)) begin
          mandatory_found[bank] = 1'b1;
        end
        if (grant[lane] && req_bank[lane] == 3'(bank)) begin
          mandatory_granted[bank] = 1'b1;
          mandatory_addr[bank] = mandatory_addr[bank] | req_addr[lane];
        end
      end
    end
  end

  assign all_granted = ((lane_req & ~grant[LANES-1:0]) == '0);
  assign col_first_step = (grp == 4'd0) && (step == 6'd0);
  assign col_ok = !col_first_step
               || (col_ready && (z_count >= col) && out_count[col[0]] == 6'd0);
  assign next_exists = (next_col <= 9'(LastRow));

  assign back_last_step = (back_step == 6'(BackSteps - 1));
  assign back_ok = (!back_last_step || back_diag_done || grant[LANES])
                && (!back_last_step || (10'(back_row) + 10'd2 + slice_count >= 10'd352));

  always_comb begin
    step_go = 1'b0;
    if (phase == Factor && grp_valid) begin
      step_go = all_granted && (lane_hazard == '0) && (lane_stall == '0) && col_ok
             && (!(step + 6'd1 == grp_len) || !next_exists || nxt_ok);
    end else if (phase == Back && back_active) begin
      step_go = all_granted && back_ok;
      for (int pair = 0; pair < Half; pair++) begin
        if (walk_queue_fill[pair] == 2'd0) begin
          step_go = 1'b0;
        end
      end
    end
  end

  always_comb begin
    lane_idle = '0;
    opt_step_req = '0;
    opt_next_req = '0;
    if (phase == Factor && grp_valid) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_idle[lane] = !job_act[lane] || job_z[lane] || (step >= job_len[lane]);
        opt_step_req[lane] = lane_term[lane] && !job_z[lane] && !word_early[lane]
                          && (step + 6'd1 < job_len[lane])
                          && (!lane_needs_word[lane] || (lane_first_half[lane] && hold_ready[lane]));
        opt_next_req[lane] = nxt_ok && next_exists && lane_idle[lane]
                          && nxt_act[lane] && !nxt_z[lane] && (nxt_len[lane] != 6'd0) && !nxt_fetched[lane]
                          && done_mask[~next_col[0]][nxt_o[lane] + 5'd1]
                          && ((next_col == col) || out_count[~col[0]] == 6'd0);
      end
    end
  end

  always_comb begin
    logic       found;
    logic [3:0] winner;
    logic       use_next;
    logic [9:0] address;
    logic       clash;
    opt_step_grant = '0;
    opt_next_grant = '0;
    for (int bank = 0; bank < 6; bank++) begin
      found = 1'b0;
      winner = 4'd0;
      use_next = 1'b0;
      address = 10'd0;
      for (int lane = LANES - 1; lane >= 0; lane--) begin
        if (opt_step_req[lane] && word_bank[lane] == 3'(bank)) begin
          found = 1'b1;
          winner = 4'(lane);
          use_next = 1'b0;
          address = word_addr[lane];
        end else if (opt_next_req[lane] && nxt_bank[lane] == 3'(bank)) begin
          found = 1'b1;
          winner = 4'(lane);
          use_next = 1'b1;
          address = nxt_addr[lane];
        end
      end
      clash = (queue_count[bank] == 2'd2)
           || (queue_valid[bank][0] && queue_addr[bank][0] == address)
           || (queue_valid[bank][1] && queue_addr[bank][1] == address)
           || (ep06_valid && ep06_bank == 3'(bank) && ep06_addr == address)
           || (ep05_valid && ep05_bank == 3'(bank) && ep05_addr == address);
      bank_read[bank] = mandatory_found[bank] ? mandatory_granted[bank] : (found && !clash);
      bank_read_addr[bank] = mandatory_found[bank] ? mandatory_addr[bank] : address;
      for (int lane = 0; lane < LANES; lane++) begin
        if (!mandatory_found[bank] && found && !clash && winner == 4'(lane)) begin
          opt_step_grant[lane] = !use_next;
          opt_next_grant[lane] = use_next;
        end
      end
    end
  end

  assign col_start = (phase == Factor) && grp_valid && step_go && col_first_step;
  assign col_index = col;

  // BANK READ REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en <= 6'd0;
      rd_addr <= '0;
    end else begin
      rd_en <= bank_read;
      for (int bank = 0; bank < 6; bank++) begin
        rd_addr[bank] <= bank_read_addr[bank];
      end
    end
  end

  // STEP ISSUE PIPELINE
  logic [LANES-1:0]      s1_arrive;
  logic [LANES-1:0][2:0] s1_bank;
  logic [LANES-1:0]      s1_new;
  logic [LANES-1:0]      s1_to_hold;
  logic [LANES-1:0]      s1_direct;
  logic [LANES-1:0]      s1_half;
  logic [LANES-1:0]      s1_term;
  logic [LANES-1:0]      s1_first;
  logic [LANES-1:0]      s1_finish;
  logic [LANES-1:0][1:0] s1_mode;
  logic [LANES-1:0][4:0] s1_x_k;
  logic [8:0]            s1_k;
  logic                  s1_parity;
  logic                  s1_back;
  logic                  s1_row_end;
  logic                  s1_snoop;
  logic                  s1_diag;
  logic [2:0]            s1_diag_bank;

  logic [LANES-1:0]      s2_arrive;
  logic [LANES-1:0][2:0] s2_bank;
  logic [LANES-1:0]      s2_new;
  logic [LANES-1:0]      s2_to_hold;
  logic [LANES-1:0]      s2_direct;
  logic [LANES-1:0]      s2_half;
  logic [LANES-1:0]      s2_term;
  logic [LANES-1:0]      s2_first;
  logic [LANES-1:0]      s2_finish;
  logic [LANES-1:0][1:0] s2_mode;
  logic [LANES-1:0][4:0] s2_x_k;
  logic [8:0]            s2_k;
  logic                  s2_parity;
  logic                  s2_back;
  logic                  s2_row_end;
  logic                  s2_snoop;
  logic                  s2_diag;
  logic [2:0]            s2_diag_bank;

  logic [LANES-1:0]      s3_arrive;
  logic [LANES-1:0][2:0] s3_bank;
  logic [LANES-1:0]      s3_new;
  logic [LANES-1:0]      s3_to_hold;
  logic [LANES-1:0]      s3_direct;
  logic [LANES-1:0]      s3_half;
  logic [LANES-1:0]      s3_term;
  logic [LANES-1:0]      s3_first;
  logic [LANES-1:0]      s3_finish;
  logic [LANES-1:0][1:0] s3_mode;
  logic [8:0]            s3_k;
  logic                  s3_row_end;
  logic                  s3_snoop;
  logic                  s3_diag;
  logic [2:0]            s3_diag_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_arrive <= '0;
      s1_term <= '0;
      s1_first <= '0;
      s1_finish <= '0;
      s1_row_end <= 1'b0;
      s1_snoop <= 1'b0;
      s1_diag <= 1'b0;
      s2_arrive <= '0;
      s2_term <= '0;
      s2_first <= '0;
      s2_finish <= '0;
      s2_row_end <= 1'b0;
      s2_snoop <= 1'b0;
      s2_diag <= 1'b0;
      s3_arrive <= '0;
      s3_term <= '0;
      s3_first <= '0;
      s3_finish <= '0;
      s3_row_end <= 1'b0;
      s3_snoop <= 1'b0;
      s3_diag <= 1'b0;
    end else begin
      s2_arrive <= s1_arrive;
      s2_term <= s1_term;
      s2_first <= s1_first;
      s2_finish <= s1_finish;
      s2_row_end <= s1_row_end;
      s2_snoop <= s1_snoop;
      s2_diag <= s1_diag;
      s3_arrive <= s2_arrive;
      s3_term <= s2_term;
      s3_first <= s2_first;
      s3_finish <= s2_finish;
      s3_row_end <= s2_row_end;
      s3_snoop <= s2_snoop;
      s3_diag <= s2_diag;
      s1_arrive <= '0;
      s1_term <= '0;
      s1_first <= '0;
      s1_finish <= '0;
      s1_row_end <= 1'b0;
      s1_snoop <= 1'b0;
      s1_diag <= 1'b0;
      if (phase == Factor && grp_valid) begin
        s1_arrive <= grant[LANES-1:0] | opt_step_grant | opt_next_grant;
        if (step_go) begin
          s1_term <= lane_term;
          s1_first <= lane_first;
          s1_finish <= lane_finish;
          s1_snoop <= lane_term[2] && job_act[2] && (job_o[2] == 5'd1) && !job_z[2];
        end
      end else if (phase == Back && back_active) begin
        for (int pair = 0; pair < Half; pair++) begin
          s1_arrive[pair] <= grant[pair];
          s1_arrive[pair + Half] <= grant[pair];
          if (step_go) begin
            s1_term[pair] <= lane_term[pair];
            s1_term[pair + Half] <= lane_term[pair];
            s1_first[pair] <= lane_first[pair];
            s1_first[pair + Half] <= lane_first[pair];
          end
        end
        s1_row_end <= step_go && back_last_step;
        s1_diag <= grant[LANES];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == Back) begin
      for (int pair = 0; pair < Half; pair++) begin
        for (int copy = 0; copy < 2; copy++) begin
          s1_bank[pair + copy * Half] <= bq_bank[pair];
          s1_new[pair + copy * Half] <= step_go && lane_term[pair];
          s1_to_hold[pair + copy * Half] <= 1'b0;
          s1_direct[pair + copy * Half] <= step_go && grant[pair];
          s1_half[pair + copy * Half] <= bq_half[pair];
          s1_mode[pair + copy * Half] <= ModeBack;
          s1_x_k[pair + copy * Half] <= bq_k[pair];
        end
      end
      for (int lane = 2 * Half; lane < LANES; lane++) begin
        s1_bank[lane] <= 3'd0;
        s1_new[lane] <= 1'b0;
        s1_to_hold[lane] <= 1'b0;
        s1_direct[lane] <= 1'b0;
        s1_half[lane] <= 1'b0;
        s1_mode[lane] <= ModeBack;
        s1_x_k[lane] <= 5'd0;
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        s1_bank[lane] <= opt_next_grant[lane] ? nxt_bank[lane] : word_bank[lane];
        s1_new[lane] <= step_go && lane_needs_word[lane] && !(lane_first_half[lane] && hold_ready[lane]);
        s1_to_hold[lane] <= (grant[lane] && !step_go && lane_first_half[lane]) || (opt_next_grant[lane] && !nxt_o[lane][0]);
        s1_direct[lane] <= step_go && grant[lane];
        s1_half[lane] <= lane_half[lane];
        s1_mode[lane] <= job_z[lane] ? ModeZ : ModeElement;
        s1_x_k[lane] <= 5'd0;
      end
    end
    s1_k <= col - 9'd1 - 9'(step);
    s1_parity <= col[0];
    s1_back <= (phase == Back);
    s1_diag_bank <= diag_cur_bank;
    s2_bank <= s1_bank;
    s2_new <= s1_new;
    s2_to_hold <= s1_to_hold;
    s2_direct <= s1_direct;
    s2_half <= s1_half;
    s2_mode <= s1_mode;
    s2_x_k <= s1_x_k;
    s2_k <= s1_k;
    s2_parity <= s1_parity;
    s2_back <= s1_back;
    s2_diag_bank <= s1_diag_bank;
    s3_bank <= s2_bank;
    s3_new <= s2_new;
    s3_to_hold <= s2_to_hold;
    s3_direct <= s2_direct;
    s3_half <= s2_half;
    s3_mode <= s2_mode;
    s3_k <= s2_k;
    s3_diag_bank <= s2_diag_bank;
  end

  assign look_k = s2_k[4:0];
  assign look_parity = s2_parity;
  assign look_back = s2_back;
  assign look_x_k = s2_x_k;
  assign op_arrive = s3_arrive;
  assign op_bank = s3_bank;
  assign op_new = s3_new;
  assign op_to_hold = s3_to_hold;
  assign op_direct = s3_direct;
  assign op_half = s3_half;
  assign op_term = s3_term;
  assign op_first = s3_first;
  assign op_finish = s3_finish;
  assign op_mode = s3_mode;
  assign op_row_end = s3_row_end;
  assign shift_k = s3_k[4:0];
  assign snoop_valid = s3_snoop;
  assign snoop_k = s3_k;
  assign diag_arrive = s3_diag;
  assign diag_bank = s3_diag_bank;

  // FACTORIZATION SCHEDULE STATE
  logic grp_end;

  assign grp_end = step_go && (step + 6'd1 == grp_len);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      col <= 9'd0;
      grp <= 4'd0;
      step <= 6'd0;
      grp_len <= 6'd1;
      grp_valid <= 1'b0;
      next_col <= 9'd0;
      next_grp <= 4'd0;
      next_valid <= 1'b0;
      job_act <= '0;
      job_z <= '0;
    end else if (start_now) begin
      grp_valid <= 1'b0;
      next_col <= 9'd0;
      next_grp <= 4'd0;
      next_valid <= 1'b1;
      job_act <= '0;
    end else if (phase == Prepass) begin
      if (prepass_done) begin
        grp_valid <= 1'b1;
        col <= next_col;
        grp <= next_grp;
        step <= 6'd0;
        grp_len <= nxt_grp_len;
        job_act <= nxt_act;
        job_z <= nxt_z;
        next_grp <= (next_grp + 4'd1 == column_groups(next_col)) ? 4'd0 : next_grp + 4'd1;
        next_col <= (next_grp + 4'd1 == column_groups(next_col)) ? next_col + 9'd1 : next_col;
      end
    end else if (phase == Factor && grp_valid && step_go) begin
      if (grp_end) begin
        step <= 6'd0;
        if (next_col > 9'(LastRow)) begin
          grp_valid <= 1'b0;
          job_act <= '0;
        end else begin
          col <= next_col;
          grp <= next_grp;
          grp_len <= nxt_grp_len;
          job_act <= nxt_act;
          job_z <= nxt_z;
          next_grp <= (next_grp + 4'd1 == column_groups(next_col)) ? 4'd0 : next_grp + 4'd1;
          next_col <= (next_grp + 4'd1 == column_groups(next_col)) ? next_col + 9'd1 : next_col;
        end
      end else begin
        step <= step + 6'd1;
      end
    end
  end

  assign group_load = ((phase == Prepass) && prepass_done)
                   || ((phase == Factor) && grp_valid && grp_end && next_col <= 9'(LastRow));

  // per-lane job registers
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (group_load) begin
        job_o[lane] <= nxt_o[lane];
        job_len[lane] <= nxt_len[lane];
        job_res_bank[lane] <= nxt_res_bank[lane];
        job_res_addr[lane] <= nxt_res_addr[lane];
      end
    end
  end

  // read pointers of the lanes
  // A word fetched ahead of its step waits in the lane's word register
  // (word_early). The first word of a job that starts on a high half goes
  // to the hold register instead (hold_ready), which frees the word
  // register for the job's second word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_early <= '0;
      hold_ready <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        word_bank[lane] <= 3'd0;
        word_addr[lane] <= 10'd0;
        word_residue[lane] <= 3'd0;
      end
    end else if (phase == Factor || phase == Prepass) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (group_load) begin
          if (nxt_fetched[lane] || opt_next_grant[lane]) begin
            word_addr[lane] <= next_addr(nxt_addr[lane], nxt_residue[lane]);
            word_residue[lane] <= next_residue(nxt_residue[lane]);
            word_bank[lane] <= bank_of(next_addr(nxt_addr[lane], nxt_residue[lane]), next_residue(nxt_residue[lane]));
            word_early[lane] <= nxt_o[lane][0];
            hold_ready[lane] <= !nxt_o[lane][0];
          end else begin
            word_bank[lane] <= nxt_bank[lane];
            word_addr[lane] <= nxt_addr[lane];
            word_residue[lane] <= nxt_residue[lane];
            word_early[lane] <= 1'b0;
            hold_ready[lane] <= 1'b0;
          end
        end else begin
          if (grant[lane] || opt_step_grant[lane]) begin
            word_addr[lane] <= next_addr(word_addr[lane], word_residue[lane]);
            word_residue[lane] <= next_residue(word_residue[lane]);
            word_bank[lane] <= bank_of(next_addr(word_addr[lane], word_residue[lane]), next_residue(word_residue[lane]));
          end
          if (grant[lane] && !step_go) begin
            if (lane_first_half[lane]) begin
              hold_ready[lane] <= 1'b1;
            end else begin
              word_early[lane] <= 1'b1;
            end
          end else if (opt_step_grant[lane]) begin
            word_early[lane] <= 1'b1;
          end
          if (step_go && lane_needs_word[lane]) begin
            if (lane_first_half[lane]) begin
              hold_ready[lane] <= 1'b0;
            end else begin
              word_early[lane] <= 1'b0;
            end
          end
        end
      end
    end else if (phase == Back) begin
      hold_ready <= '0;
      for (int pair = 0; pair < Half; pair++) begin
        if (step_go) begin
          word_early[pair] <= 1'b0;
        end else if (grant[pair]) begin
          word_early[pair] <= 1'b1;
        end
      end
    end else begin
      word_early <= '0;
      hold_ready <= '0;
    end
  end

  // results, credits and the scoreboard
  logic [5:0] out_count_next [2];

  always_comb begin
    for (int par = 0; par < 2; par++) begin
      out_count_next[par] = out_count[par];
      for (int lane = 0; lane < LANES; lane++) begin
        if (res_take[lane] && res_parity[lane] == par[0]) begin
          out_count_next[par] = out_count_next[par] - 6'd1;
        end
        if (phase == Factor && step_go && lane_finish[lane] && !job_z[lane] && col[0] == par[0]) begin
          out_count_next[par] = out_count_next[par] + 6'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_pending <= '0;
      res_parity <= '0;
      done_mask[0] <= 32'd0;
      done_mask[1] <= 32'd0;
      out_count[0] <= 6'd0;
      out_count[1] <= 6'd0;
      for (int lane = 0; lane < LANES; lane++) begin
        a_credit[lane] <= 2'd0;
        res_offset[lane] <= 5'd0;
      end
    end else begin
      out_count[0] <= out_count_next[0];
      out_count[1] <= out_count_next[1];
      for (int lane = 0; lane < LANES; lane++) begin
        if (res_take[lane]) begin
          done_mask[res_parity[lane]][res_offset[lane]] <= 1'b1;
        end
      end
      if (col_start) begin
        done_mask[col[0]] <= 32'd0;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        a_credit[lane] <= a_credit[lane] + 2'(a_push[lane]) - 2'(phase == Factor && step_go && lane_first[lane]);
        if (phase == Factor && step_go && lane_finish[lane] && !job_z[lane]) begin
          res_pending[lane] <= 1'b1;
          res_parity[lane] <= col[0];
          res_offset[lane] <= job_o[lane];
        end else if (res_take[lane]) begin
          res_pending[lane] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (phase == Factor && step_go && lane_finish[lane] && !job_z[lane]) begin
        res_bank[lane] <= job_res_bank[lane];
        res_addr[lane] <= job_res_addr[lane];
        res_half[lane] <= job_o[lane][0];
        res_pivot[lane] <= (job_o[lane] == 5'd1);
      end
    end
  end

  // MATCHED-FILTER PORT
  // z results are written first; the expander reads y values in the gaps,
  // and the back substitution reads z values two per row.
  logic [1:0] back_mf_pending;
  logic [8:0] back_mf_row;
  logic       mf_tag1_valid;
  logic       mf_tag1_field;
  logic       mf_tag2_valid;
  logic       mf_tag2_field;
  logic       mf_tag3_valid;
  logic       mf_tag3_field;
  logic       back_mf_issue;

  assign exp_mf_grant = (phase == Factor || phase == Prepass) && zbuf_valid == 2'd0;
  assign back_mf_issue = (phase == Back) && back_mf_pending != 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mf_en <= 1'b0;
      mf_we <= 1'b0;
      zbuf_valid <= 2'd0;
      zbuf_col <= 9'd0;
      mf_tag1_valid <= 1'b0;
      mf_tag2_valid <= 1'b0;
      mf_tag3_valid <= 1'b0;
    end else begin
      mf_en <= 1'b0;
      mf_we <= 1'b0;
      mf_tag1_valid <= back_mf_issue;
      mf_tag2_valid <= mf_tag1_valid;
      mf_tag3_valid <= mf_tag2_valid;
      if (zbuf_valid[0]) begin
        mf_en <= 1'b1;
        mf_we <= 1'b1;
        zbuf_valid[0] <= 1'b0;
      end else if (zbuf_valid[1]) begin
        mf_en <= 1'b1;
        mf_we <= 1'b1;
        zbuf_valid[1] <= 1'b0;
      end else if (exp_mf_req && exp_mf_grant) begin
        mf_en <= 1'b1;
      end else if (back_mf_issue) begin
        mf_en <= 1'b1;
      end
      if (z_valid) begin
        zbuf_valid <= 2'b11;
        zbuf_col <= zbuf_col + 9'd1;
      end
      if (start_now) begin
        zbuf_col <= 9'h1FF;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mf_addr <= 10'd0;
      mf_wdata <= 32'd0;
    end else if (zbuf_valid[0]) begin
      mf_addr <= {1'b0, zbuf_col};
      mf_wdata <= zbuf_data[0];
    end else if (zbuf_valid[1]) begin
      mf_addr <= {1'b1, zbuf_col};
      mf_wdata <= zbuf_data[1];
    end else if (phase == Back) begin
      mf_addr <= {back_mf_pending == 2'd1, back_mf_row};
    end else begin
      mf_addr <= exp_mf_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (z_valid) begin
      zbuf_data[0] <= z_value0;
      zbuf_data[1] <= z_value1;
    end
    mf_tag1_field <= (back_mf_pending == 2'd1);
    mf_tag2_field <= mf_tag1_field;
    mf_tag3_field <= mf_tag2_field;
  end

  assign z_arrive = mf_tag3_valid;
  assign z_field = mf_tag3_field;

  // BACK SUBSTITUTION ROWS
  logic back_row_start;
  logic back_row_end;
  logic back_can_start;

  // The output FIFO must hold the new row, the row still issuing and every
  // row in flight, two words each.
  assign back_can_start = back_more
                       && (back_inflight < 3'd3)
                       && (fifo_free >= 5'(2 * (int'(back_inflight) + int'(back_active) + 1)))
                       && (back_mf_pending == 2'd0);
  assign back_row_end = (phase == Back) && back_active && step_go && back_last_step;
  assign back_row_start = (phase == Back) && back_can_start && (!back_active || back_row_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      back_row <= 9'd0;
      back_active <= 1'b0;
      back_more <= 1'b0;
      back_step <= 6'd0;
      back_first <= 6'd0;
      back_inflight <= 3'd0;
      back_diag_done <= 1'b0;
      back_mf_pending <= 2'd0;
      back_mf_row <= 9'd0;
      diag_next_row <= 9'd0;
      diag_cur_bank <= 3'd0;
      diag_cur_addr <= 10'd0;
    end else begin
      back_inflight <= back_inflight + 3'(back_row_end) - 3'(row_done);
      if (back_mf_issue) begin
        back_mf_pending <= back_mf_pending - 2'd1;
      end
      if (back_start) begin
        back_more <= 1'b1;
        back_active <= 1'b0;
        back_row <= 9'(LastRow);
        diag_next_row <= 9'(LastRow);
        back_inflight <= 3'd0;
        back_mf_pending <= 2'd0;
      end else if (phase == Back) begin
        if (grant[LANES] && back_active) begin
          back_diag_done <= 1'b1;
        end
        if (back_row_start) begin
          back_active <= 1'b1;
          back_step <= 6'(row_first);
          back_first <= 6'(row_first);
          back_row <= diag_next_row;
          back_diag_done <= 1'b0;
          diag_cur_bank <= diag_next_bank;
          diag_cur_addr <= diag_next_addr;
          back_mf_pending <= 2'd2;
          back_mf_row <= diag_next_row;
          if (diag_next_row == 9'd0) begin
            back_more <= 1'b0;
          end else begin
            diag_next_row <= diag_next_row - 9'd1;
          end
        end else if (back_row_end) begin
          back_active <= 1'b0;
        end else if (back_active && step_go) begin
          back_step <= back_step + 6'd1;
        end
      end
    end
  end

  // back-substitution request queues
  logic       walk_pop;
  logic [Half-1:0] walk_push;

  assign walk_pop = (phase == Back) && back_active && step_go;

  // Each walker and queue entry is a register of its own, because the RTL
  // check's reader and synthesis name the bits of unpacked arrays differently.
  for (genvar pair = 0; pair < Half; pair++) begin : g_back
    logic [8:0] row;
    logic [5:0] order_step;
    logic       run;
    logic [1:0] fill;
    logic       head_term, tail_term;
    logic [2:0] head_bank, tail_bank;
    logic [9:0] head_addr, tail_addr;
    logic       head_half, tail_half;
    logic [4:0] head_k, tail_k;

    assign walk_push[pair] = run && (fill != 2'd2 || walk_pop);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        row <= 9'd0;
        order_step <= 6'd0;
        run <= 1'b0;
        fill <= 2'd0;
      end else if (back_start) begin
        row <= 9'(LastRow);
        order_step <= 6'(BackSteps - 1);
        run <= 1'b1;
        fill <= 2'd0;
      end else begin
        fill <= fill + 2'(walk_push[pair]) - 2'(walk_pop);
        if (walk_push[pair]) begin
          if (order_step == 6'(BackSteps - 1)) begin
            if (row == 9'd0) begin
              run <= 1'b0;
            end else begin
              row <= row - 9'd1;
              order_step <= 6'(walk_first[pair]);
            end
          end else begin
            order_step <= order_step + 6'd1;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (walk_pop) begin
        head_term <= tail_term;
        head_bank <= tail_bank;
        head_addr <= tail_addr;
        head_half <= tail_half;
        head_k <= tail_k;
      end
      if (walk_push[pair]) begin
        if (fill - 2'(walk_pop) == 2'd0) begin
          head_term <= walk_term[pair];
          head_bank <= map_bank[pair];
          head_addr <= map_addr[pair];
          head_half <= walk_o[pair][0];
          head_k <= walk_k[pair][4:0];
        end else begin
          tail_term <= walk_term[pair];
          tail_bank <= map_bank[pair];
          tail_addr <= map_addr[pair];
          tail_half <= walk_o[pair][0];
          tail_k <= walk_k[pair][4:0];
        end
      end
    end

    assign walk_row[pair] = row;
    assign walk_step[pair] = order_step;
    assign walk_queue_fill[pair] = fill;
    assign bq_term[pair] = head_term;
    assign bq_bank[pair] = head_bank;
    assign bq_addr[pair] = head_addr;
    assign bq_half[pair] = head_half;
    assign bq_k[pair] = head_k;
  end

  // PHASES
  logic [31:0] cycle_count;
  logic [15:0] sat_count;
  logic [17:0] sat_sum;

  assign sat_sum = 18'(sat_count) + 18'(ep06_valid && ep06_sat) + 18'(z_sat[0]) + 18'(z_sat[1]) + 18'(soft_sat);

  logic        nonpos_seen;
  logic        last_seen;
  logic        drain_done;
  logic        flush_done;

  assign drain_done = (res_pending == '0)
                   && out_count[0] == 6'd0 && out_count[1] == 6'd0
                   && queue_count == '0
                   && !ep06_valid
                   && !ep05_valid
                   && !bus_busy
                   && zbuf_valid == 2'd0
                   && z_count == 9'(LastRow + 1)
                   && !diag_req;
  assign flush_done = (back_inflight == 3'd0) && (set_active == 16'd0 || last_seen);

  assign back_start = (phase == Drain) && drain_done;
  assign gram_release = back_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= Idle;
      cycle_count <= 32'd0;
      sat_count <= 16'd0;
      nonpos_seen <= 1'b0;
      last_seen <= 1'b0;
      ts_done <= 1'b0;
      mf_release <= 1'b0;
      ts_cycles <= 32'd0;
      ts_factor_cycles <= 32'd0;
      ts_sat_count <= 16'd0;
      ts_nonpos <= 1'b0;
    end else begin
      ts_done <= 1'b0;
      mf_release <= 1'b0;
      if (phase != Idle) begin
        cycle_count <= cycle_count + 32'd1;
      end
      sat_count <= (sat_sum > 18'hFFFF) ? 16'hFFFF : sat_sum[15:0];
      if (nonpos_event) begin
        nonpos_seen <= 1'b1;
      end
      if (sym_last_handshake) begin
        last_seen <= 1'b1;
        ts_cycles <= cycle_count + 32'd1;
      end
      case (phase)
        Idle: begin
          if (start_now) begin
            phase <= Prepass;
            cycle_count <= 32'd1;
            sat_count <= 16'd0;
            nonpos_seen <= 1'b0;
            last_seen <= 1'b0;
          end
        end
        Prepass: begin
          if (prepass_done) begin
            phase <= Factor;
          end
        end
        Factor: begin
          if (!grp_valid) begin
            phase <= Drain;
          end
        end
        Drain: begin
          if (drain_done) begin
            phase <= Back;
            ts_factor_cycles <= cycle_count;
          end
        end
        Back: begin
          if (!back_more && !back_active) begin
            phase <= Flush;
          end
        end
        default: begin
          if (flush_done) begin
            phase <= Idle;
            ts_done <= 1'b1;
            mf_release <= 1'b1;
            ts_sat_count <= sat_count;
            ts_nonpos <= nonpos_seen;
            if (set_active == 16'd0) begin
              ts_cycles <= cycle_count;
            end
          end
        end
      endcase
    end
  end

  // CLOCK ENABLES
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_clock_en[lane] = (phase == Prepass) || (phase == Factor) || (phase == Drain)
                         || ((phase == Back || phase == Flush) && lane < 2 * Half);
    end
  end

  assign recip_clock_en = start_now || (phase == Prepass) || (phase == Factor) || (phase == Drain);
  assign slice_clock_en = back_start || (phase == Back) || (phase == Flush);

  assign res_urgent = lane_finish & res_pending & ~job_z;

  // CHECKS
  // From a random start the synchronized reset can read high, or low for a
  // single edge, over state that no reset has set, so the checks start only
  // once it has been low at 16 edges in a row, which also flushes the
  // pipeline registers without a reset. Synthesis drops both counters with
  // the checks.
  logic [4:0] reset_edges = 5'd0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (reset_edges != 5'd16) begin
        reset_edges <= reset_edges + 5'd1;
      end
    end else begin
      reset_edges <= 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_edges == 5'd16) begin
      reset_seen <= 1'b1;
    end
  end

  logic grant_clash;

  always_comb begin
    grant_clash = 1'b0;
    for (int first = 0; first <= LANES; first++) begin
      for (int second = first + 1; second <= LANES; second++) begin
        if (grant[first] && grant[second] && req_bank[first] == req_bank[second]) begin
          grant_clash = 1'b1;
        end
      end
    end
  end

  one_read_per_bank: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !grant_clash);
  z_buffer_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(z_valid && zbuf_valid != 2'd0));

endmodule
