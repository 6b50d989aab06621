// One complex multiply-accumulate lane of the element pipeline.
module cmac_lane (
  input  logic              clk,
  input  logic              rst_n,

  // Gram elements and matched-filter values, in job order
  input  logic              a_push,
  input  logic [37:0]       a_data,
  output logic [1:0]        a_count,

  // step control at the operand stage
  input  logic              op_arrive,
  input  logic [2:0]        op_bank,
  input  logic              op_new,
  input  logic              op_to_hold,
  input  logic              op_direct,
  input  logic              op_half,
  input  logic              op_term,
  input  logic              op_first,
  input  logic              op_finish,
  input  logic [1:0]        op_mode,
  input  logic [5:0][63:0]  bank_data,
  input  logic [31:0]       row_operand,
  input  logic [35:0]       bc_wm,
  input  logic [35:0]       w_alt,

  // column values, each aligned with the stage that uses it
  input  logic [4:0]        bc_shift_el,
  input  logic [4:0]        bc_shift_z,
  input  logic [5:0]        bc_pre,

  output logic [31:0]       operand,
  output logic [63:0]       acc_re,
  output logic [63:0]       acc_im,

  output logic              z_valid,
  output logic [31:0]       z_value,
  output logic              z_sat,

  output logic              res_valid,
  output logic [19:0]       res_re,
  output logic [19:0]       res_im,
  input  logic              res_take
);

  localparam logic [1:0] ModeElement = 2'd0;
  localparam logic [1:0] ModeZ = 2'd1;
  localparam logic [1:0] ModeBack = 2'd2;

  // ROUNDING
  // The accumulator holds -val, so t = -rnd(-val, shift) = -(q + inc) with
  // q = -val >>> shift, computed as ~q + !inc. The result is clamped to 20
  // bits, or 16 for a z value; the top bit flags a clamp.
  function automatic logic [20:0] round_sat(input logic signed [63:0] value,
                                            input logic [5:0] shift,
                                            input logic narrow);
    logic signed [63:0] quotient;
    logic [63:0]        below;
    logic               round_bit;
    logic               sticky;
    logic               increment;
    logic signed [63:0] inverted;
    logic               big;
    logic signed [22:0] sum;
    logic signed [22:0] high;
    logic signed [22:0] low;
    logic signed [19:0] result;
    logic               clamped;
    quotient = value >>> shift;
    below = (64'd1 << (shift - 6'd1)) - 64'd1;
    round_bit = value[shift - 6'd1];
    sticky = |(value & below);
    increment = round_bit & (~value[63] | sticky);
    inverted = ~quotient;
    big = (inverted[63:21] != {43{inverted[21]}});
    sum = 23'(signed'(inverted[21:0])) + 23'(!increment);
    high = narrow ? 23'sd32767 : 23'sd524287;
    low = narrow ? -23'sd32768 : -23'sd524288;
    clamped = 1'b0;
    if (big) begin
      result = inverted[63] ? 20'(low) : 20'(high);
      clamped = 1'b1;
    end else if (sum > high) begin
      result = 20'(high);
      clamped = 1'b1;
    end else if (sum < low) begin
      result = 20'(low);
      clamped = 1'b1;
    end else begin
      result = sum[19:0];
    end
    return {clamped, result};
  endfunction

  // A FIFO
  logic [37:0] a_entry [2];
  logic [1:0]  a_fill;
  logic        a_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_fill <= 2'd0;
    end else begin
      a_fill <= a_fill + 2'(a_push) - 2'(a_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (a_pop) begin
      a_entry[0] <= a_entry[1];
    end
    if (a_push) begin
      if (a_fill == 2'd0 || (a_fill == 2'd1 && a_pop)) begin
        a_entry[0] <= a_data;
      end else begin
        a_entry[1] <= a_data;
      end
    end
  end

  assign a_count = a_fill;

  // STAGE 2: OPERAND SELECT AND PARTIAL PRODUCTS
  // A word serves two terms. It is used from the bank capture when it
  // arrives in the cycle of its step, or else from the word register; its
  // high half waits in the hold register for the next step.
  logic [63:0] arriving_word;
  logic [63:0] held_word;
  logic [63:0] new_word;
  logic [31:0] held_half;
  logic [31:0] half_word;
  logic [31:0] lm;
  logic [35:0] w;

  assign arriving_word = bank_data[op_bank];
  assign new_word = op_direct ? arriving_word : held_word;

  always_ff @(posedge clk) begin
    if (op_arrive && !op_to_hold) begin
      held_word <= arriving_word;
    end
    if (op_arrive && op_to_hold) begin
      held_half <= arriving_word[63:32];
    end else if (op_new && !op_half) begin
      held_half <= new_word[63:32];
    end
  end

  always_comb begin
    if (op_new) begin
      half_word = op_half ? new_word[63:32] : new_word[31:0];
    end else begin
      half_word = held_half;
    end
  end

  assign operand = half_word;
  assign lm = (op_mode == ModeZ) ? row_operand : half_word;
  assign w = (op_mode == ModeElement) ? bc_wm : w_alt;

  logic signed [7:0]  a_high;
  logic signed [8:0]  a_low;
  logic signed [7:0]  b_high;
  logic signed [8:0]  b_low;
  logic signed [17:0] c_value;
  logic signed [17:0] d_value;

  assign a_high = lm[31:24];
  assign a_low = {1'b0, lm[23:16]};
  assign b_high = lm[15:8];
  assign b_low = {1'b0, lm[7:0]};
  assign c_value = w[35:18];
  assign d_value = w[17:0];

  logic signed [26:0] ep02_re_high;
  logic signed [27:0] ep02_re_low;
  logic signed [26:0] ep02_im_high;
  logic signed [27:0] ep02_im_low;
  logic               ep02_term;
  logic               ep02_first;
  logic               ep02_finish;
  logic [1:0]         ep02_mode;

  always_ff @(posedge clk) begin
    ep02_re_high <= 27'(a_high * c_value) - 27'(b_high * d_value);
    ep02_re_low <= 28'(a_low * c_value) - 28'(b_low * d_value);
    ep02_im_high <= 27'(a_high * d_value) + 27'(b_high * c_value);
    ep02_im_low <= 28'(a_low * d_value) + 28'(b_low * c_value);
    ep02_mode <= op_mode;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ep02_term <= 1'b0;
      ep02_first <= 1'b0;
      ep02_finish <= 1'b0;
    end else begin
      ep02_term <= op_term;
      ep02_first <= op_first;
      ep02_finish <= op_finish;
    end
  end

  // STAGE 3: PRODUCT, ALIGNMENT, ACCUMULATION
  // The accumulator starts at minus the Gram element (or minus y for a z
  // job) and adds the aligned products, so it ends at -val.
  logic [4:0]         shift;
  logic signed [63:0] term_re;
  logic signed [63:0] term_im;
  logic signed [63:0] start_re;
  logic signed [63:0] start_im;
  logic signed [18:0] neg_base_re;
  logic signed [18:0] neg_base_im;
  logic signed [63:0] ep03_acc_re;
  logic signed [63:0] ep03_acc_im;
  logic               ep03_finish;
  logic [1:0]         ep03_mode;

  always_comb begin
    case (ep02_mode)
      ModeZ: shift = bc_shift_z;
      ModeBack: shift = 5'd0;
      default: shift = bc_shift_el;
    endcase
  end

  assign term_re = (64'(ep02_re_high) <<< (6'(shift) + 6'd8)) + (64'(ep02_re_low) <<< shift);
  assign term_im = (64'(ep02_im_high) <<< (6'(shift) + 6'd8)) + (64'(ep02_im_low) <<< shift);

  assign neg_base_re = a_entry[0][37:19];
  assign neg_base_im = a_entry[0][18:0];

  always_comb begin
    case (ep02_mode)
      ModeZ: begin
        start_re = 64'(neg_base_re) <<< 23;
        start_im = 64'(neg_base_im) <<< 23;
      end
      ModeBack: begin
        start_re = 64'sd0;
        start_im = 64'sd0;
      end
      default: begin
        start_re = 64'(neg_base_re) <<< 30;
        start_im = 64'(neg_base_im) <<< 30;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (ep02_first || ep02_term) begin
      ep03_acc_re <= (ep02_first ? start_re : ep03_acc_re) + (ep02_term ? term_re : 64'sd0);
      ep03_acc_im <= (ep02_first ? start_im : ep03_acc_im) + (ep02_term ? term_im : 64'sd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ep03_finish <= 1'b0;
      ep03_mode <= ModeElement;
    end else begin
      ep03_finish <= ep02_finish;
      ep03_mode <= ep02_mode;
    end
  end

  assign acc_re = ep03_acc_re;
  assign acc_im = ep03_acc_im;
  assign a_pop = ep02_first && (ep02_mode != ModeBack);

  // STAGE 4: ROUNDING AND 20-BIT SATURATION
  logic               job_done;
  logic               job_z;
  logic [5:0]         pre_shift;
  logic [20:0]        rounded_re;
  logic [20:0]        rounded_im;

  assign job_done = ep03_finish && (ep03_mode != ModeBack);
  assign job_z = (ep03_mode == ModeZ);
  assign pre_shift = job_z ? 6'd23 : bc_pre;
  assign rounded_re = round_sat(ep03_acc_re, pre_shift, job_z);
  assign rounded_im = round_sat(ep03_acc_im, pre_shift, job_z);

  // t waits in ep04 until the result bus takes it
  logic               ep04_valid;
  logic signed [19:0] ep04_t_re;
  logic signed [19:0] ep04_t_im;

  always_ff @(posedge clk) begin
    if (job_done && !job_z) begin
      ep04_t_re <= rounded_re[19:0];
      ep04_t_im <= rounded_im[19:0];
    end
    z_value <= {rounded_re[15:0], rounded_im[15:0]};
    z_sat <= rounded_re[20] | rounded_im[20];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ep04_valid <= 1'b0;
      z_valid <= 1'b0;
    end else begin
      z_valid <= job_done && job_z;
      if (job_done && !job_z) begin
        ep04_valid <= 1'b1;
      end else if (res_take) begin
        ep04_valid <= 1'b0;
      end
    end
  end

  assign res_valid = ep04_valid;
  assign res_re = ep04_t_re;
  assign res_im = ep04_t_im;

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

  // The aligned product must fit the 64-bit accumulator.
  logic signed [35:0] product_re;
  logic signed [35:0] product_im;
  logic signed [99:0] aligned_re;
  logic signed [99:0] aligned_im;

  assign product_re = (36'(ep02_re_high) <<< 8) + 36'(ep02_re_low);
  assign product_im = (36'(ep02_im_high) <<< 8) + 36'(ep02_im_low);
  assign aligned_re = 100'(product_re) <<< shift;
  assign aligned_im = 100'(product_im) <<< shift;

  term_fits: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !ep02_term || ((aligned_re[99:63] == {37{aligned_re[63]}}) && (aligned_im[99:63] == {37{aligned_im[63]}})));
  hold_single_write: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(op_arrive && op_to_hold && op_new));
  result_kept: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(job_done && !job_z && ep04_valid && !res_take));
  a_fifo_underflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(a_pop && a_fill == 2'd0));
  a_fifo_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(a_push && a_fill == 2'd2 && !a_pop));

endmodule
