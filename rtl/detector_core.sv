// Detector core: factorization, forward and back substitution over the six factor banks.
module detector_core #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        cfg_valid,
  input  logic        cfg_enable,
  input  logic        cfg_mmse,
  input  logic [15:0] cfg_active,
  input  logic [15:0] cfg_qam16,
  input  logic [15:0] cfg_noise,
  output logic        cfg_taken,

  input  logic        slot_ready,
  input  logic        slot_gram_sel,
  input  logic        slot_mf_sel,
  output logic        slot_start,
  output logic        gram_release,
  output logic        mf_release,

  output logic        gram_rd_en,
  output logic [8:0]  gram_rd_addr,
  input  logic [31:0] gram_rd_data,

  output logic        mf_en,
  output logic        mf_we,
  output logic [9:0]  mf_addr,
  output logic [31:0] mf_wdata,
  input  logic [31:0] mf_rd_data,

  output logic        sym_valid,
  output logic        sym_last,
  output logic [31:0] sym_data,
  input  logic        sym_ready,

  output logic        ts_done,
  output logic [31:0] ts_cycles,
  output logic [31:0] ts_factor_cycles,
  output logic [15:0] ts_sat_count,
  output logic        ts_nonpos,
  output logic        busy
);

  // ACTIVE SET AND CONTROL
  logic                   set_mmse;
  logic [15:0]            set_active;
  logic [15:0]            set_qam16;
  logic [15:0]            set_noise;
  logic                   prepass_done;
  logic                   pivot0_start;
  logic                   back_start;
  logic [LANES-1:0]       lane_clock_en;
  logic                   recip_clock_en;
  logic                   slice_clock_en;

  // matched-filter port sharing
  logic                   exp_mf_req;
  logic [9:0]             exp_mf_addr;
  logic                   exp_mf_grant;
  logic                   z_arrive;
  logic                   z_field;

  // reciprocal unit
  logic                   col_ready;
  logic                   col_start;
  logic [8:0]             col_index;
  logic [17:0]            col_rm;
  logic [5:0]             col_pre;
  logic [8:0]             z_count;
  logic                   nonpos_event;
  logic                   diag_req;
  logic [8:0]             diag_row;
  logic [31:0]            diag_word;
  logic                   diag_take;
  logic [17:0]            amax;
  logic [3:0]             diag_code;
  logic [17:0]            diag_value;

  // lanes
  logic [LANES-1:0]       a_push;
  logic [37:0]            a_data;
  logic [LANES-1:0][1:0]  a_count;
  logic [LANES-1:0]       op_arrive;
  logic [LANES-1:0][2:0]  op_bank;
  logic [LANES-1:0]       op_new;
  logic [LANES-1:0]       op_to_hold;
  logic [LANES-1:0]       op_direct;
  logic [LANES-1:0]       op_half;
  logic [LANES-1:0]       op_term;
  logic [LANES-1:0]       op_first;
  logic [LANES-1:0]       op_finish;
  logic [LANES-1:0][1:0]  op_mode;
  logic                   op_row_end;
  logic [4:0]             look_k;
  logic                   look_parity;
  logic                   look_back;
  logic [LANES-1:0][4:0]  look_x_k;
  logic [LANES-1:0][3:0]  look_x;
  logic [35:0]            look_wm;
  logic [31:0]            look_row;
  logic [31:0]            look_z0;
  logic [31:0]            look_z1;
  logic [4:0]             shift_k;
  logic [4:0]             shift_el;
  logic [4:0]             shift_z;
  logic                   snoop_valid;
  logic [8:0]             snoop_k;
  logic [31:0]            snoop_operand;
  logic                   diag_arrive;
  logic [2:0]             diag_bank;
  logic                   z_valid;
  logic [31:0]            z_value0;
  logic [31:0]            z_value1;
  logic [1:0]             z_sat;
  logic [LANES-1:0]       res_take;
  logic [LANES-1:0][2:0]  res_bank;
  logic [LANES-1:0][9:0]  res_addr;
  logic [LANES-1:0]       res_half;
  logic [LANES-1:0]       res_pivot;
  logic [LANES-1:0]       res_urgent;
  logic [LANES-1:0]       res_parity;
  logic                   ep05_valid;
  logic [2:0]             ep05_bank;
  logic [9:0]             ep05_addr;
  logic                   bus_busy;
  logic                   ep06_valid;
  logic [2:0]             ep06_bank;
  logic [9:0]             ep06_addr;
  logic                   ep06_half;
  logic [31:0]            ep06_data;
  logic                   ep06_sat;
  logic                   ep06_pivot;
  logic                   tree_valid;
  logic [31:0]            tree_re0;
  logic [31:0]            tree_im0;
  logic [31:0]            tree_re1;
  logic [31:0]            tree_im1;

  // factor banks
  logic [5:0]             rd_en;
  logic [5:0][9:0]        rd_addr;
  logic [5:0][1:0]        queue_count;
  logic [5:0][1:0]        queue_valid;
  logic [5:0][1:0][9:0]   queue_addr;
  logic [5:0][63:0]       bank_data;

  // slice unit
  logic [9:0]             slice_count;
  logic                   row_done;
  logic [4:0]             fifo_free;
  logic [1:0]             soft_sat;

  // SEQUENCER
  sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                (clk),
    .rst_n              (rst_n),
    .cfg_valid          (cfg_valid),
    .cfg_enable         (cfg_enable),
    .cfg_mmse           (cfg_mmse),
    .cfg_active         (cfg_active),
    .cfg_qam16          (cfg_qam16),
    .cfg_noise          (cfg_noise),
    .cfg_taken          (cfg_taken),
    .set_mmse           (set_mmse),
    .set_active         (set_active),
    .set_qam16          (set_qam16),
    .set_noise          (set_noise),
    .slot_ready         (slot_ready),
    .slot_start         (slot_start),
    .gram_release       (gram_release),
    .mf_release         (mf_release),
    .busy               (busy),
    .ts_done            (ts_done),
    .ts_cycles          (ts_cycles),
    .ts_factor_cycles   (ts_factor_cycles),
    .ts_sat_count       (ts_sat_count),
    .ts_nonpos          (ts_nonpos),
    .prepass_done       (prepass_done),
    .pivot0_start       (pivot0_start),
    .back_start         (back_start),
    .lane_clock_en      (lane_clock_en),
    .recip_clock_en     (recip_clock_en),
    .slice_clock_en     (slice_clock_en),
    .exp_mf_req         (exp_mf_req),
    .exp_mf_addr        (exp_mf_addr),
    .exp_mf_grant       (exp_mf_grant),
    .mf_en              (mf_en),
    .mf_we              (mf_we),
    .mf_addr            (mf_addr),
    .mf_wdata           (mf_wdata),
    .z_arrive           (z_arrive),
    .z_field            (z_field),
    .col_ready          (col_ready),
    .col_start          (col_start),
    .col_index          (col_index),
    .z_count            (z_count),
    .nonpos_event       (nonpos_event),
    .diag_req           (diag_req),
    .a_push             (a_push),
    .op_arrive          (op_arrive),
    .op_bank            (op_bank),
    .op_new             (op_new),
    .op_to_hold         (op_to_hold),
    .op_direct          (op_direct),
    .op_half            (op_half),
    .op_term            (op_term),
    .op_first           (op_first),
    .op_finish          (op_finish),
    .op_mode            (op_mode),
    .op_row_end         (op_row_end),
    .look_k             (look_k),
    .look_parity        (look_parity),
    .look_back          (look_back),
    .look_x_k           (look_x_k),
    .shift_k            (shift_k),
    .snoop_valid        (snoop_valid),
    .snoop_k            (snoop_k),
    .diag_arrive        (diag_arrive),
    .diag_bank          (diag_bank),
    .z_valid            (z_valid),
    .z_value0           (z_value0),
    .z_value1           (z_value1),
    .z_sat              (z_sat),
    .rd_en              (rd_en),
    .rd_addr            (rd_addr),
    .queue_count        (queue_count),
    .queue_valid        (queue_valid),
    .queue_addr         (queue_addr),
    .ep06_valid         (ep06_valid),
    .ep06_bank          (ep06_bank),
    .ep06_addr          (ep06_addr),
    .ep06_sat           (ep06_sat),
    .res_take           (res_take),
    .res_bank           (res_bank),
    .res_addr           (res_addr),
    .res_half           (res_half),
    .res_pivot          (res_pivot),
    .res_urgent         (res_urgent),
    .res_parity         (res_parity),
    .ep05_valid         (ep05_valid),
    .ep05_bank          (ep05_bank),
    .ep05_addr          (ep05_addr),
    .bus_busy           (bus_busy),
    .slice_count        (slice_count),
    .row_done           (row_done),
    .fifo_free          (fifo_free),
    .soft_sat           (soft_sat),
    .sym_handshake      (sym_valid & sym_ready),
    .sym_last_handshake (sym_valid & sym_ready & sym_last)
  );

  // GRAM EXPANDER
  gram_expander #(
    .LANES (LANES)
  ) u_expander (
    .clk          (clk),
    .rst_n        (rst_n),
    .slot_start   (slot_start),
    .cfg_mmse     (set_mmse),
    .cfg_active   (set_active),
    .cfg_noise    (set_noise),
    .prepass_done (prepass_done),
    .amax         (amax),
    .diag_code    (diag_code),
    .diag_value   (diag_value),
    .gram_rd_en   (gram_rd_en),
    .gram_rd_addr (gram_rd_addr),
    .gram_rd_data (gram_rd_data),
    .mf_rd_req    (exp_mf_req),
    .mf_rd_addr   (exp_mf_addr),
    .mf_rd_grant  (exp_mf_grant),
    .mf_rd_data   (mf_rd_data),
    .lane_a_count (a_count),
    .a_push       (a_push),
    .a_data       (a_data)
  );

  // LANES
  lane_array #(
    .LANES (LANES)
  ) u_lanes (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .lane_clock_en (lane_clock_en),
    .a_push        (a_push),
    .a_data        (a_data),
    .a_count       (a_count),
    .op_arrive     (op_arrive),
    .op_bank       (op_bank),
    .op_new        (op_new),
    .op_to_hold    (op_to_hold),
    .op_direct     (op_direct),
    .op_half       (op_half),
    .op_term       (op_term),
    .op_first      (op_first),
    .op_finish     (op_finish),
    .op_mode       (op_mode),
    .op_row_end    (op_row_end),
    .bank_data     (bank_data),
    .look_back     (look_back),
    .look_wm       (look_wm),
    .look_row      (look_row),
    .look_z0       (look_z0),
    .look_z1       (look_z1),
    .look_x        (look_x),
    .shift_el      (shift_el),
    .shift_z       (shift_z),
    .col_rm        (col_rm),
    .col_pre       (col_pre),
    .col_start     (col_start),
    .col_parity    (col_index[0]),
    .snoop_operand (snoop_operand),
    .z_valid       (z_valid),
    .z_value0      (z_value0),
    .z_value1      (z_value1),
    .z_sat         (z_sat),
    .res_bank      (res_bank),
    .res_addr      (res_addr),
    .res_half      (res_half),
    .res_pivot     (res_pivot),
    .res_take      (res_take),
    .res_urgent    (res_urgent),
    .res_parity    (res_parity),
    .diag_req      (diag_req),
    .diag_row      (diag_row),
    .diag_word     (diag_word),
    .diag_take     (diag_take),
    .queue_count   (queue_count),
    .ep06_valid    (ep06_valid),
    .ep06_bank     (ep06_bank),
    .ep06_addr     (ep06_addr),
    .ep06_half     (ep06_half),
    .ep06_data     (ep06_data),
    .ep06_sat      (ep06_sat),
    .ep06_pivot    (ep06_pivot),
    .ep05_valid    (ep05_valid),
    .ep05_bank     (ep05_bank),
    .ep05_addr     (ep05_addr),
    .bus_busy      (bus_busy),
    .tree_valid    (tree_valid),
    .tree_re0      (tree_re0),
    .tree_im0      (tree_im0),
    .tree_re1      (tree_re1),
    .tree_im1      (tree_im1)
  );

  // RECIPROCAL UNIT
  logic recip_clk;

  cg_cell u_cg_recip (
    .clk       (clk),
    .enable    (recip_clock_en),
    .test_en   (test_mode),
    .gclk      (recip_clk)
  );

  recip_unit u_recip (
    .clk          (recip_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .slot_start   (slot_start),
    .pivot0_start (pivot0_start),
    .amax         (amax),
    .diag_code    (diag_code),
    .diag_value   (diag_value),
    .snoop_valid  (snoop_valid),
    .snoop_k      (snoop_k),
    .snoop_lm     (snoop_operand),
    .last_valid   (ep06_valid && ep06_pivot),
    .last_lm      (ep06_data),
    .col_start    (col_start),
    .col_index    (col_index),
    .col_ready    (col_ready),
    .col_rm       (col_rm),
    .col_pre      (col_pre),
    .nonpos_event (nonpos_event),
    .z_valid      (z_valid),
    .z_value0     (z_value0),
    .z_value1     (z_value1),
    .z_count      (z_count),
    .look_k       (look_k),
    .look_parity  (look_parity),
    .look_wm      (look_wm),
    .look_row     (look_row),
    .look_z0      (look_z0),
    .look_z1      (look_z1),
    .shift_k      (shift_k),
    .shift_el     (shift_el),
    .shift_z      (shift_z),
    .diag_req     (diag_req),
    .diag_row     (diag_row),
    .diag_word    (diag_word),
    .diag_take    (diag_take)
  );

  // SLICE UNIT
  logic slice_clk;

  cg_cell u_cg_slice (
    .clk       (clk),
    .enable    (slice_clock_en),
    .test_en   (test_mode),
    .gclk      (slice_clk)
  );

  slice_unit #(
    .LANES (LANES)
  ) u_slice (
    .clk         (slice_clk),
    .rst_n       (rst_n),
    .back_start  (back_start),
    .cfg_active  (set_active),
    .cfg_qam16   (set_qam16),
    .diag_arrive (diag_arrive),
    .diag_bank   (diag_bank),
    .bank_data   (bank_data),
    .z_arrive    (z_arrive),
    .z_field     (z_field),
    .z_data      (mf_rd_data),
    .tree_valid  (tree_valid),
    .tree_re0    (tree_re0),
    .tree_im0    (tree_im0),
    .tree_re1    (tree_re1),
    .tree_im1    (tree_im1),
    .look_k      (look_x_k),
    .look_x      (look_x),
    .slice_count (slice_count),
    .row_done    (row_done),
    .fifo_free   (fifo_free),
    .sat_events  (soft_sat),
    .sym_valid   (sym_valid),
    .sym_data    (sym_data),
    .sym_last    (sym_last),
    .sym_ready   (sym_ready)
  );

  // FACTOR BANKS
  logic [5:0]       sram_en;
  logic [5:0]       sram_we;
  logic [5:0][9:0]  sram_addr;
  logic [5:0][63:0] sram_wdata;
  logic [5:0][63:0] sram_wmask;
  logic [5:0][63:0] sram_rdata;

  for (genvar bank = 0; bank < 6; bank++) begin : g_queue
    logic [9:0] entry_addr [2];

    factor_bank_queue u_queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .rd_en       (rd_en[bank]),
      .rd_addr     (rd_addr[bank]),
      .push        (ep06_valid && ep06_bank == 3'(bank)),
      .push_addr   (ep06_addr),
      .push_half   (ep06_half),
      .push_data   (ep06_data),
      .count       (queue_count[bank]),
      .entry_valid (queue_valid[bank]),
      .entry_addr  (entry_addr),
      .sram_en     (sram_en[bank]),
      .sram_we     (sram_we[bank]),
      .sram_addr   (sram_addr[bank]),
      .sram_wdata  (sram_wdata[bank]),
      .sram_wmask  (sram_wmask[bank]),
      .sram_rdata  (sram_rdata[bank]),
      .ep01_rdata  (bank_data[bank])
    );

    assign queue_addr[bank][0] = entry_addr[0];
    assign queue_addr[bank][1] = entry_addr[1];
  end

  sram_1024x64 u_factor_bank [5:0] (
    .clk   (clk),
    .en    (sram_en),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .wmask (sram_wmask),
    .rdata (sram_rdata)
  );

endmodule
