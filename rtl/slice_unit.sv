// Slice-and-substitute unit: rz, the one-cycle decision loop, the decision window and the output FIFO.
module slice_unit #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  back_start,
  input  logic [15:0]           cfg_active,
  input  logic [15:0]           cfg_qam16,

  // diagonal words and matched-filter values of the rows in flight
  input  logic                  diag_arrive,
  input  logic [2:0]            diag_bank,
  input  logic [5:0][63:0]      bank_data,
  input  logic                  z_arrive,
  input  logic                  z_field,
  input  logic [31:0]           z_data,

  // lane sums per field, as sum of L conj(x)
  input  logic                  tree_valid,
  input  logic [31:0]           tree_re0,
  input  logic [31:0]           tree_im0,
  input  logic [31:0]           tree_re1,
  input  logic [31:0]           tree_im1,

  // decisions for the lanes
  input  logic [LANES-1:0][4:0] look_k,
  output logic [LANES-1:0][3:0] look_x,

  output logic [9:0]            slice_count,
  output logic                  row_done,
  output logic [4:0]            fifo_free,
  output logic [1:0]            sat_events,

  output logic                  sym_valid,
  output logic [31:0]           sym_data,
  output logic                  sym_last,
  input  logic                  sym_ready
);

  localparam int Half = LANES / 2;
  localparam logic signed [63:0] SymbolTwo = 64'sd33554432;

  // DIAGONAL AND MATCHED-FILTER QUEUES
  logic [63:0] diag_queue [4];
  logic [1:0]  diag_wr;
  logic [1:0]  diag_rd;
  logic [63:0] z_queue [4];
  logic [1:0]  z_wr;
  logic [1:0]  z_rd;
  logic [31:0] z_first;
  logic        take;

  assign take = tree_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diag_wr <= 2'd0;
      diag_rd <= 2'd0;
      z_wr <= 2'd0;
      z_rd <= 2'd0;
    end else if (back_start) begin
      diag_wr <= 2'd0;
      diag_rd <= 2'd0;
      z_wr <= 2'd0;
      z_rd <= 2'd0;
    end else begin
      diag_wr <= diag_wr + 2'(diag_arrive);
      z_wr <= z_wr + 2'(z_arrive && z_field);
      diag_rd <= diag_rd + 2'(take);
      z_rd <= z_rd + 2'(take);
    end
  end

  always_ff @(posedge clk) begin
    if (diag_arrive) begin
      diag_queue[diag_wr] <= bank_data[diag_bank];
    end
    if (z_arrive && !z_field) begin
      z_first <= z_data;
    end
    if (z_arrive && z_field) begin
      z_queue[z_wr] <= {z_first, z_data};
    end
  end

  // STAGE A: rm z PRODUCTS
  logic [63:0]        head_diag;
  logic [63:0]        head_z;
  logic [17:0]        head_rm;
  logic signed [18:0] rm_signed;
  logic signed [15:0] z_part [4];

  assign head_diag = diag_queue[diag_rd];
  assign head_z = z_queue[z_rd];
  assign head_rm = head_diag[17:0];
  assign rm_signed = {1'b0, head_rm};
  assign z_part[0] = head_z[63:48];
  assign z_part[1] = head_z[47:32];
  assign z_part[2] = head_z[31:16];
  assign z_part[3] = head_z[15:0];

  logic               sa_valid;
  logic signed [34:0] sa_prod [4];
  logic signed [31:0] sa_tree [4];
  logic signed [5:0]  sa_s;
  logic [4:0]         sa_e;
  logic [31:0]        sa_near;
  logic [31:0]        near_next;
  logic [8:0]         sa_row;
  logic [8:0]         row_next;

  always_ff @(posedge clk) begin
    if (take) begin
      for (int part = 0; part < 4; part++) begin
        sa_prod[part] <= 35'(z_part[part] * rm_signed);
      end
      sa_tree[0] <= tree_re0;
      sa_tree[1] <= tree_im0;
      sa_tree[2] <= tree_re1;
      sa_tree[3] <= tree_im1;
      sa_s <= head_diag[28:23];
      sa_e <= head_diag[22:18];
      sa_near <= near_next;
      sa_row <= row_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sa_valid <= 1'b0;
      near_next <= 32'd0;
      row_next <= 9'd351;
    end else if (back_start) begin
      sa_valid <= 1'b0;
      near_next <= 32'd0;
      row_next <= 9'd351;
    end else begin
      sa_valid <= take;
      if (take) begin
        near_next <= head_diag[63:32];
        row_next <= row_next - 9'd1;
      end
    end
  end

  // STAGE B: rz MINUS THE LANE SUM, NEIGHBOUR MULTIPLES
  function automatic logic signed [63:0] scale_rz(input logic signed [34:0] value,
                                                 input logic signed [5:0] s_exp);
    logic signed [63:0] wide;
    logic [3:0]         right;
    logic signed [63:0] quotient;
    logic               increment;
    logic [63:0]        below;
    wide = 64'(value);
    if (s_exp <= 6'sd6) begin
      return wide <<< (6'sd6 - s_exp);
    end
    right = 4'(s_exp - 6'sd6);
    quotient = wide >>> right;
    below = (64'd1 << (right - 4'd1)) - 64'd1;
    increment = wide[6'(right) - 6'd1] & (~wide[63] | ((wide & below) != 64'd0));
    return quotient + 64'(increment);
  endfunction

  logic [4:0]         feedback_shift;
  logic signed [15:0] near_re;
  logic signed [15:0] near_im;

  assign feedback_shift = sa_e - 5'd5;
  assign near_re = sa_near[31:16];
  assign near_im = sa_near[15:0];

  // rz, then rz minus the lane sum a cycle before the loop
  logic               rz_valid;
  logic signed [63:0] rz_value [4];
  logic signed [31:0] rz_tree [4];
  logic [4:0]         rz_shift;
  logic signed [15:0] rz_near_re;
  logic signed [15:0] rz_near_im;
  logic [8:0]         rz_row;

  always_ff @(posedge clk) begin
    for (int part = 0; part < 4; part++) begin
      rz_value[part] <= scale_rz(sa_prod[part], sa_s);
      rz_tree[part] <= sa_tree[part];
    end
    rz_shift <= feedback_shift;
    rz_near_re <= near_re;
    rz_near_im <= near_im;
    rz_row <= sa_row;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rz_valid <= 1'b0;
    end else begin
      rz_valid <= sa_valid && !back_start;
    end
  end

  logic               sb_valid;
  logic signed [63:0] sb_r [4];
  logic signed [63:0] sb_near_re1;
  logic signed [63:0] sb_near_re3;
  logic signed [63:0] sb_near_im1;
  logic signed [63:0] sb_near_im3;
  logic [8:0]         sb_row;

  always_ff @(posedge clk) begin
    sb_r[0] <= rz_value[0] - (64'(rz_tree[0]) <<< rz_shift);
    sb_r[1] <= rz_value[1] + (64'(rz_tree[1]) <<< rz_shift);
    sb_r[2] <= rz_value[2] - (64'(rz_tree[2]) <<< rz_shift);
    sb_r[3] <= rz_value[3] + (64'(rz_tree[3]) <<< rz_shift);
    sb_near_re1 <= 64'(rz_near_re) <<< rz_shift;
    sb_near_re3 <= (64'(rz_near_re) * 64'sd3) <<< rz_shift;
    sb_near_im1 <= 64'(rz_near_im) <<< rz_shift;
    sb_near_im3 <= (64'(rz_near_im) * 64'sd3) <<< rz_shift;
    sb_row <= rz_row;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sb_valid <= 1'b0;
    end else begin
      sb_valid <= rz_valid && !back_start;
    end
  end

  // STAGE C: ONE-CYCLE DECISION LOOP
  // hard codes: 0 = -3, 1 = -1, 2 = +1, 3 = +3
  function automatic logic signed [63:0] multiple(input logic signed [63:0] one,
                                                 input logic signed [63:0] three,
                                                 input logic [1:0] code);
    case (code)
      2'd0: return -three;
      2'd1: return -one;
      2'd2: return one;
      default: return three;
    endcase
  endfunction

  function automatic logic [1:0] decide(input logic signed [63:0] value, input logic qam);
    if (!qam) begin
      return value[63] ? 2'd1 : 2'd2;
    end
    if (value >= SymbolTwo) begin
      return 2'd3;
    end
    if (!value[63]) begin
      return 2'd2;
    end
    if (value >= -SymbolTwo) begin
      return 2'd1;
    end
    return 2'd0;
  endfunction

  logic [3:0]         decision_prev [2];
  logic signed [63:0] sf [4];
  logic [3:0]         decision [2];
  logic               row_qam;
  logic [3:0]         row_code;

  assign row_code = sb_row[3:0];
  assign row_qam = cfg_qam16[row_code];

  always_comb begin
    for (int field = 0; field < 2; field++) begin
      sf[2 * field] = sb_r[2 * field]
                    - multiple(sb_near_re1, sb_near_re3, decision_prev[field][3:2])
                    - multiple(sb_near_im1, sb_near_im3, decision_prev[field][1:0]);
      sf[2 * field + 1] = sb_r[2 * field + 1]
                        - multiple(sb_near_re1, sb_near_re3, decision_prev[field][1:0])
                        + multiple(sb_near_im1, sb_near_im3, decision_prev[field][3:2]);
      decision[field] = {decide(sf[2 * field], row_qam), decide(sf[2 * field + 1], row_qam)};
    end
  end

  logic [3:0]         window [2][32];
  logic               sc_valid;
  logic signed [63:0] sc_sf [4];
  logic [3:0]         sc_decision [2];
  logic [8:0]         sc_row;

  always_ff @(posedge clk) begin
    if (sb_valid) begin
      window[0][sb_row[4:0]] <= decision[0];
      window[1][sb_row[4:0]] <= decision[1];
    end
    for (int part = 0; part < 4; part++) begin
      sc_sf[part] <= sf[part];
    end
    sc_decision[0] <= decision[0];
    sc_decision[1] <= decision[1];
    sc_row <= sb_row;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sc_valid <= 1'b0;
      slice_count <= 10'd0;
      decision_prev[0] <= 4'b1010;
      decision_prev[1] <= 4'b1010;
    end else if (back_start) begin
      sc_valid <= 1'b0;
      slice_count <= 10'd0;
      decision_prev[0] <= 4'b1010;
      decision_prev[1] <= 4'b1010;
    end else begin
      sc_valid <= sb_valid;
      if (sb_valid) begin
        slice_count <= slice_count + 10'd1;
        decision_prev[0] <= decision[0];
        decision_prev[1] <= decision[1];
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_look
    if (lane < Half) begin : g_field0
      assign look_x[lane] = window[0][look_k[lane]];
    end else begin : g_field1
      assign look_x[lane] = window[1][look_k[lane]];
    end
  end

  // STAGE D: SOFT OUTPUT
  function automatic logic [12:0] soft_value(input logic signed [63:0] value);
    logic signed [63:0] quotient;
    logic               increment;
    logic signed [63:0] sum;
    quotient = value >>> 16;
    increment = value[15] & (~value[63] | (value[14:0] != 15'd0));
    sum = quotient + 64'(increment);
    if (sum > 64'sd2047) begin
      return {1'b1, 12'h7FF};
    end
    if (sum < -64'sd2048) begin
      return {1'b1, 12'h800};
    end
    return {1'b0, sum[11:0]};
  endfunction

  logic [12:0] soft_part [4];
  logic        row_active;
  logic        row_last;
  logic [3:0]  last_code;
  logic [3:0]  sc_code;

  always_comb begin
    last_code = 4'd0;
    for (int code = 15; code >= 0; code--) begin
      if (cfg_active[code]) begin
        last_code = 4'(code);
      end
    end
  end

  assign sc_code = sc_row[3:0];
  assign row_active = sc_valid && cfg_active[sc_code];
  assign row_last = (sc_row == {5'd0, last_code});

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      soft_part[part] = soft_value(sc_sf[part]);
    end
  end

  logic [32:0] word0;
  logic [32:0] word1;

  assign word0 = {1'b0, soft_part[0][11:0], soft_part[1][11:0], sc_decision[0], sc_code};
  assign word1 = {row_last, soft_part[2][11:0], soft_part[3][11:0], sc_decision[1], sc_code};
  assign sat_events = row_active ? (2'(soft_part[0][12] | soft_part[1][12]) + 2'(soft_part[2][12] | soft_part[3][12])) : 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_done <= 1'b0;
    end else begin
      row_done <= sc_valid;
    end
  end

  sym_fifo #(
    .DEPTH (8)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (back_start),
    .push0     (row_active),
    .data0     (word0),
    .push1     (row_active),
    .data1     (word1),
    .free      (fifo_free),
    .sym_valid (sym_valid),
    .sym_data  (sym_data),
    .sym_last  (sym_last),
    .sym_ready (sym_ready)
  );

  // CHECKS
  // From a random start the synchronized reset can read high over state that
  // no reset has set, so the checks start only once it has fallen from high.
  // The clock of this unit stands still in reset, so the fall itself is
  // taken. Both flags are latches, which synthesis drops with the checks.
  logic reset_high_seen = 1'b0;
  logic reset_seen = 1'b0;

  always_latch begin
    if (rst_n) begin
      reset_high_seen = 1'b1;
    end
  end

  always_latch begin
    if (!rst_n && reset_high_seen) begin
      reset_seen = 1'b1;
    end
  end

  queues_ready: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(take && (diag_wr == diag_rd || z_wr == z_rd)));

endmodule
