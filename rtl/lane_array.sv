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
  logic [17:0] bc_rm_issue;
  logic [5:0]  bc_pre_issue;
  logic [17:0] bc_rm_look;
  logic [5:0]  bc_pre_look;
  logic [17:0] bc_rm_operand;
  logic [5:0]  bc_pre_operand;
  logic [17:0] bc_rm_acc;
  logic [5:0]  bc_pre_acc;
  logic [17:0] bc_rm_round;

  always_ff @(posedge clk) begin
    bc_wm <= look_wm;
    bc_row <= look_row;
    bc_shift_el <= shift_el;
    bc_shift_z <= shift_z;
    bc_rm_issue <= col_rm;
    bc_pre_issue <= col_pre;
    bc_rm_look <= bc_rm_issue;
    bc_pre_look <= bc_pre_issue;
    bc_rm_operand <= bc_rm_look;
    bc_pre_operand <= bc_pre_look;
    bc_rm_acc <= bc_rm_operand;
    bc_pre_acc <= bc_pre_operand;
    bc_rm_round <= bc_rm_acc;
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
  logic [37:0]             lane_res_re [LANES];
  logic [37:0]             lane_res_im [LANES];
  logic [63:0]             lane_acc_re [LANES];
  logic [63:0]             lane_acc_im [LANES];
  logic [31:0]             lane_operand [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic lane_clk;

    cg_cell u_cg (
      .clk       (clk),
      .enable    (lane_clock_en[lane]),
      .test_mode (test_mode),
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
      .bc_rm       (bc_rm_round),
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
  // One result a cycle leaves the lanes. The diagonal word goes first; the
  // bus waits while any bank queue, counting the result in ep06, is full.
  logic       bus_blocked;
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

  logic [5:0] bank_full;

  always_comb begin
    for (int bank = 0; bank < 6; bank++) begin
      bank_full[bank] = (3'(queue_count[bank]) + 3'(ep06_valid && ep06_bank == 3'(bank)) >= 3'd2);
    end
  end

  logic       lane_pick_valid;
  logic [3:0] lane_pick;

  // a result that holds up its lane's next finishing step goes first
  logic [LANES-1:0] lane_ready;
  logic [LANES-1:0] lane_ready_urgent;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_ready[lane] = lane_res_valid[lane] && !bank_full[res_bank[lane]];
    end
    lane_ready_urgent = lane_ready & res_urgent;
    lane_pick_valid = 1'b0;
    lane_pick = 4'd0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (lane_ready[lane] && lane_ready_urgent == '0) begin
        lane_pick_valid = 1'b1;
        lane_pick = 4'(lane);
      end
    end
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (lane_ready_urgent[lane]) begin
        lane_pick_valid = 1'b1;
        lane_pick = 4'(lane);
      end
    end
  end

  assign bus_blocked = bank_full[diag_bank];
  assign diag_take = diag_req && !bus_blocked;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      res_take[lane] = !diag_req && lane_pick_valid && lane_pick == 4'(lane);
    end
  end

  // rnd(t rm, 20) saturated to 16 bits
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

  logic [37:0] pick_re;
  logic [37:0] pick_im;
  logic [2:0]  pick_bank;
  logic [9:0]  pick_addr;
  logic        pick_half;
  logic        pick_pivot;
  logic [16:0] element_re;
  logic [16:0] element_im;

  always_comb begin
    pick_re = lane_res_re[0];
    pick_im = lane_res_im[0];
    pick_bank = res_bank[0];
    pick_addr = res_addr[0];
    pick_half = res_half[0];
    pick_pivot = res_pivot[0];
    for (int lane = 1; lane < LANES; lane++) begin
      if (lane_pick == 4'(lane)) begin
        pick_re = lane_res_re[lane];
        pick_im = lane_res_im[lane];
        pick_bank = res_bank[lane];
        pick_addr = res_addr[lane];
        pick_half = res_half[lane];
        pick_pivot = res_pivot[lane];
      end
    end
  end

  assign element_re = element_value(pick_re);
  assign element_im = element_value(pick_im);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ep06_valid <= 1'b0;
      ep06_sat <= 1'b0;
      ep06_pivot <= 1'b0;
    end else begin
      ep06_valid <= diag_take || (|res_take);
      ep06_sat <= !diag_req && (|res_take) && (element_re[16] || element_im[16]);
      ep06_pivot <= !diag_req && (|res_take) && pick_pivot;
    end
  end

  always_ff @(posedge clk) begin
    if (diag_req) begin
      ep06_bank <= diag_bank;
      ep06_addr <= diag_addr;
      ep06_half <= 1'b0;
      ep06_data <= diag_word;
    end else begin
      ep06_bank <= pick_bank;
      ep06_addr <= pick_addr;
      ep06_half <= pick_half;
      ep06_data <= {element_re[15:0], element_im[15:0]};
    end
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
  z_pair: assert property (@(posedge clk) disable iff (!rst_n)
    lane_z_valid[0] == lane_z_valid[1]);
  z_lanes_only: assert property (@(posedge clk) disable iff (!rst_n)
    (lane_z_valid >> 2) == '0);
  bank_mode: assert property (@(posedge clk) disable iff (!rst_n)
    !(op_mode[LANES-1] == ModeZ));

endmodule
