// Multiply-accumulate lanes with their broadcast registers, adder tree and result bus.
module lane_array #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic [LANES-1:0]       lane_clock_en,

  // Gram and matched-filter values
  input  logic [LANES-1:0]       a_push,
  input  logic [37:0]            a_data,
  output logic [LANES-1:0][1:0]  a_count,

  // step control at the operand stage
  input  logic [LANES-1:0]       op_arrive,
  input  logic [LANES-1:0][2:0]  op_bank,
  input  logic [LANES-1:0]       op_new,
  input  logic [LANES-1:0]       op_to_hold,
  input  logic [LANES-1:0]       op_direct,
  input  logic [LANES-1:0]       op_half,
  input  logic [LANES-1:0]       op_term,
  input  logic [LANES-1:0]       op_first,
  input  logic [LANES-1:0]       op_finish,
  input  logic [LANES-1:0][1:0]  op_mode,
  input  logic                   op_row_end,
  input  logic [5:0][63:0]       bank_data,

  // operand lookups, one cycle before the operand stage
  input  logic                   look_back,
  input  logic [35:0]            look_wm,
  input  logic [31:0]            look_row,
  input  logic [31:0]            look_z0,
  input  logic [31:0]            look_z1,
  input  logic [LANES-1:0][3:0]  look_x,

  // shift lookups at the operand stage, column values one cycle after issue
  input  logic [4:0]             shift_el,
  input  logic [4:0]             shift_z,
  input  logic [17:0]            col_rm,
  input  logic [5:0]             col_pre,
  input  logic                   col_start,
  input  logic                   col_parity,

  output logic [31:0]            snoop_operand,

  // forward substitution results of lanes 0 and 1
  output logic                   z_valid,
  output logic [31:0]            z_value0,
  output logic [31:0]            z_value1,
  output logic [1:0]             z_sat,

  // result bus
  input  logic [LANES-1:0][2:0]  res_bank,
  input  logic [LANES-1:0][9:0]  res_addr,
  input  logic [LANES-1:0]       res_half,
  input  logic [LANES-1:0]       res_pivot,
  input  logic [LANES-1:0]       res_parity,
  output logic [LANES-1:0]       res_take,
  input  logic [LANES-1:0]       res_urgent,
  input  logic                   diag_req,
  input  logic [8:0]             diag_row,
  input  logic [31:0]            diag_word,
  output logic                   diag_take,
  input  logic [5:0][1:0]        queue_count,

  output logic                   ep06_valid,
  output logic [2:0]             ep06_bank,
  output logic [9:0]             ep06_addr,
  output logic                   ep06_half,
  output logic [31:0]            ep06_data,
  output logic                   ep06_sat,
  output logic                   ep06_pivot,
  output logic                   ep05_valid,
  output logic [2:0]             ep05_bank,
  output logic [9:0]             ep05_addr,
  output logic                   bus_busy,

  // adder tree
  output logic                   tree_valid,
  output logic [31:0]            tree_re0,
  output logic [31:0]            tree_im0,
  output logic [31:0]            tree_re1,
  output logic [31:0]            tree_im1
);

  localparam int Half = LANES / 2;
  localparam logic [1:0] ModeZ = 2'd1;

  // BROADCAST REGISTERS
  logic [35:0] bc_wm;
  logic [31:0] bc_row;
  logic [4:0]  bc_shift_el;
  logic [4:0]  bc_shift_z;
  logic [5:0]  bc_pre_issue;
  logic [5:0]  bc_pre_look;
  logic [5:0]  bc_pre_operand;
  logic [5:0]  bc_pre_acc;

  always_ff @(posedge clk) begin
    bc_wm <= look_wm;
    bc_row <= look_row;
    bc_shift_el <= shift_el;
    bc_shift_z <= shift_z;
    bc_pre_issue <= col_pre;
    bc_pre_look <= bc_pre_issue;
    bc_pre_operand <= bc_pre_look;
    bc_pre_acc <= bc_pre_operand;
  end

  // second operand of z and back-substitution lanes
  function automatic logic [17:0] symbol_value(input logic [1:0] code);
    case (code)
      2'd0: return -18'sd3;
      2'd1: return -18'sd1;
      2'd2: return 18'sd1;
      default: return 18'sd3;
    endcase
  endfunction

  logic [35:0] w_alt [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_operand
    logic [35:0] z_operand;
    logic [35:0] x_operand;

    if (lane == 0) begin : g_z0
      assign z_operand = {{2{look_z0[31]}}, look_z0[31:16], {2{look_z0[15]}}, look_z0[15:0]};
    end else if (lane == 1) begin : g_z1
      assign z_operand = {{2{look_z1[31]}}, look_z1[31:16], {2{look_z1[15]}}, look_z1[15:0]};
    end else begin : g_none
      assign z_operand = 36'd0;
    end

    // conj(x) for the sum of L conj(x)
    assign x_operand = {symbol_value(look_x[lane][3:2]), -symbol_value(look_x[lane][1:0])};

    always_ff @(posedge clk) begin
      w_alt[lane] <= look_back ? x_operand : z_operand;
    end
  end

  // LANES
  logic [LANES-1:0]        lane_z_valid;
  logic [LANES-1:0][31:0]  lane_z_value;
  logic [LANES-1:0]        lane_z_sat;
  logic [LANES-1:0]        lane_res_valid;
  logic [19:0]             lane_res_re [LANES];
  logic [19:0]             lane_res_im [LANES];
  logic [63:0]             lane_acc_re [LANES];
  logic [63:0]             lane_acc_im [LANES];
  logic [31:0]             lane_operand [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic lane_clk;

    cg_cell u_cg (
      .clk       (clk),
      .enable    (lane_clock_en[lane]),
      .test_en   (test_mode),
      .gclk      (lane_clk)
    );

    cmac_lane u_lane (
      .clk         (lane_clk),
      .rst_n       (rst_n),
      .a_push      (a_push[lane]),
      .a_data      (a_data),
      .a_count     (a_count[lane]),
      .op_arrive   (op_arrive[lane]),
      .op_bank     (op_bank[lane]),
      .op_new      (op_new[lane]),
      .op_to_hold  (op_to_hold[lane]),
      .op_direct   (op_direct[lane]),
      .op_half     (op_half[lane]),
      .op_term     (op_term[lane]),
      .op_first    (op_first[lane]),
      .op_finish   (op_finish[lane]),
      .op_mode     (op_mode[lane]),
      .bank_data   (bank_data),
      .row_operand (bc_row),
      .bc_wm       (bc_wm),
      .w_alt       (w_alt[lane]),
      .bc_shift_el (bc_shift_el),
      .bc_shift_z  (bc_shift_z),
      .bc_pre      (bc_pre_acc),
      .operand     (lane_operand[lane]),
      .acc_re      (lane_acc_re[lane]),
      .acc_im      (lane_acc_im[lane]),
      .z_valid     (lane_z_valid[lane]),
      .z_value     (lane_z_value[lane]),
      .z_sat       (lane_z_sat[lane]),
      .res_valid   (lane_res_valid[lane]),
      .res_re      (lane_res_re[lane]),
      .res_im      (lane_res_im[lane]),
      .res_take    (res_take[lane])
    );
  end

  assign snoop_operand = lane_operand[2];
  assign z_valid = lane_z_valid[0];
  assign z_value0 = lane_z_value[0];
  assign z_value1 = lane_z_value[1];
  assign z_sat = {lane_z_sat[1] & lane_z_valid[1], lane_z_sat[0] & lane_z_valid[0]};

  // RESULT BUS
  // One result a cycle leaves the lanes. The bus grant is decided a cycle
  // ahead from the valid bits alone, so ep05 only muxes t by a registered
  // one-hot select before the multiply by the reciprocal of t's column. The
  // diagonal word goes first, then a result that holds up its lane's next
  // finishing step, then the lowest lane. A result whose bank queue would
  // overflow, counting the ones granted, in ep05 and in ep06, waits.
  logic [2:0] diag_bank;
  logic [9:0] diag_addr;
  logic [2:0] diag_residue;

  factor_word_map u_diag_map (
    .row     (diag_row),
    .word    (4'd0),
    .bank    (diag_bank),
    .addr    (diag_addr),
    .residue (diag_residue)
  );

  // reciprocal of each column parity
  logic        rm_load;
  logic        rm_load_parity;
  logic [17:0] bc_rm [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rm_load <= 1'b0;
      rm_load_parity <= 1'b0;
    end else begin
      rm_load <= col_start;
      rm_load_parity <= col_parity;
    end
  end

  always_ff @(posedge clk) begin
    if (rm_load) begin
      bc_rm[rm_load_parity] <= col_rm;
    end
  end

  // grant
  logic             grant_valid;
  logic             grant_diag;
  logic [LANES-1:0] grant_lane;
  logic [2:0]       grant_bank;
  logic [9:0]       grant_addr;
  logic             grant_half;
  logic             grant_pivot;
  logic             grant_parity;
  logic [5:0]       bank_full;

  always_comb begin
    for (int bank = 0; bank < 6; bank++) begin
      bank_full[bank] = (3'(queue_count[bank])
                       + 3'(ep06_valid && ep06_bank == 3'(bank))
                       + 3'(ep05_valid && ep05_bank == 3'(bank))
                       + 3'(grant_valid && grant_bank == 3'(bank))) >= 3'd2;
    end
  end

  logic [LANES-1:0] lane_ready;
  logic [LANES-1:0] lane_ready_urgent;
  logic [LANES-1:0] pick;
  logic             diag_ready;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_ready[lane] = lane_res_valid[lane] && !grant_lane[lane] && !bank_full[res_bank[lane]];
    end
    lane_ready_urgent = lane_ready & res_urgent;
    diag_ready = diag_req && !grant_diag && !bank_full[diag_bank];
    pick = '0;
    if (!diag_ready) begin
      for (int lane = LANES - 1; lane >= 0; lane--) begin
        if ((lane_ready_urgent != '0) ? lane_ready_urgent[lane] : lane_ready[lane]) begin
          pick = '0;
          pick[lane] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      grant_diag <= 1'b0;
      grant_lane <= '0;
    end else begin
      grant_valid <= diag_ready || (pick != '0);
      grant_diag <= diag_ready;
      grant_lane <= pick;
    end
  end

  always_ff @(posedge clk) begin
    grant_bank <= diag_bank;
    grant_addr <= diag_addr;
    grant_half <= 1'b0;
    grant_pivot <= 1'b0;
    grant_parity <= 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (pick[lane]) begin
        grant_bank <= res_bank[lane];
        grant_addr <= res_addr[lane];
        grant_half <= res_half[lane];
        grant_pivot <= res_pivot[lane];
        grant_parity <= res_parity[lane];
      end
    end
  end

  assign res_take = grant_lane;
  assign diag_take = grant_diag;
  assign bus_busy = grant_valid;

  // STAGE 5: MULTIPLY BY THE RECIPROCAL
  // The 18-bit reciprocal is split in two 9-bit halves. Stage 5 forms the
  // two partial products and stage 6 adds them, so that the product's final
  // addition falls in the shorter stage.
  logic signed [19:0] picked_re;
  logic signed [19:0] picked_im;
  logic signed [9:0]  rm_low;
  logic signed [9:0]  rm_high;
  logic signed [29:0] ep05_re_low;
  logic signed [29:0] ep05_re_high;
  logic signed [29:0] ep05_im_low;
  logic signed [29:0] ep05_im_high;
  logic               ep05_diag;
  logic               ep05_half;
  logic               ep05_pivot;
  logic [31:0]        ep05_word;

  always_comb begin
    picked_re = 20'sd0;
    picked_im = 20'sd0;
    for (int lane = 0; lane < LANES; lane++) begin
      picked_re = picked_re | (grant_lane[lane] ? lane_res_re[lane] : 20'sd0);
      picked_im = picked_im | (grant_lane[lane] ? lane_res_im[lane] : 20'sd0);
    end
  end

  assign rm_low = {1'b0, bc_rm[grant_parity][8:0]};
  assign rm_high = {1'b0, bc_rm[grant_parity][17:9]};

  always_ff @(posedge clk) begin
    ep05_re_low <= picked_re * rm_low;
    ep05_re_high <= picked_re * rm_high;
    ep05_im_low <= picked_im * rm_low;
    ep05_im_high <= picked_im * rm_high;
    ep05_bank <= grant_bank;
    ep05_addr <= grant_addr;
    ep05_half <= grant_half;
    ep05_word <= diag_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ep05_valid <= 1'b0;
      ep05_diag <= 1'b0;
      ep05_pivot <= 1'b0;
    end else begin
      ep05_valid <= grant_valid;
      ep05_diag <= grant_diag;
      ep05_pivot <= grant_valid && grant_pivot && !grant_diag;
    end
  end

  // STAGE 6: PRODUCT, ROUNDING AND SATURATION TO 16 BITS
  function automatic logic [16:0] element_value(input logic signed [37:0] value);
    logic signed [37:0] quotient;
    logic               increment;
    logic signed [18:0] sum;
    quotient = value >>> 20;
    increment = value[19] & (~value[37] | (value[18:0] != 19'd0));
    sum = 19'(quotient) + 19'(increment);
    if (sum > 19'sd32767) begin
      return {1'b1, 16'h7FFF};
    end
    if (sum < -19'sd32768) begin
      return {1'b1, 16'h8000};
    end
    return {1'b0, sum[15:0]};
  endfunction

  logic signed [37:0] product_re;
  logic signed [37:0] product_im;
  logic [16:0]        element_re;
  logic [16:0]        element_im;

  assign product_re = 38'(ep05_re_low) + (38'(ep05_re_high) <<< 9);
  assign product_im = 38'(ep05_im_low) + (38'(ep05_im_high) <<< 9);
  assign element_re = element_value(product_re);
  assign element_im = element_value(product_im);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ep06_valid <= 1'b0;
      ep06_sat <= 1'b0;
      ep06_pivot <= 1'b0;
    end else begin
      ep06_valid <= ep05_valid;
      ep06_sat <= ep05_valid && !ep05_diag && (element_re[16] || element_im[16]);
      ep06_pivot <= ep05_pivot;
    end
  end

  always_ff @(posedge clk) begin
    ep06_bank <= ep05_bank;
    ep06_addr <= ep05_addr;
    ep06_half <= ep05_half;
    ep06_data <= ep05_diag ? ep05_word : {element_re[15:0], element_im[15:0]};
  end

  // ADDER TREE
  logic row_end_operand;
  logic row_end_acc;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_end_operand <= 1'b0;
      row_end_acc <= 1'b0;
      tree_valid <= 1'b0;
    end else begin
      row_end_operand <= op_row_end;
      row_end_acc <= row_end_operand;
      tree_valid <= row_end_acc;
    end
  end

  logic [31:0] sum_re [2];
  logic [31:0] sum_im [2];

  always_comb begin
    for (int field = 0; field < 2; field++) begin
      sum_re[field] = 32'd0;
      sum_im[field] = 32'd0;
      for (int lane = 0; lane < Half; lane++) begin
        sum_re[field] = sum_re[field] + lane_acc_re[field * Half + lane][31:0];
        sum_im[field] = sum_im[field] + lane_acc_im[field * Half + lane][31:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_end_acc) begin
      tree_re0 <= sum_re[0];
      tree_im0 <= sum_im[0];
      tree_re1 <= sum_re[1];
      tree_im1 <= sum_im[1];
    end
  end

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

  z_pair: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    lane_z_valid[0] == lane_z_valid[1]);
  z_lanes_only: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    (lane_z_valid >> 2) == '0);
  bank_mode: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(op_mode[LANES-1] == ModeZ));

endmodule
