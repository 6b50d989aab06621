// Gram expander: diagonal pre-pass and the Gram and matched-filter values of every lane job.
module gram_expander #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   slot_start,
  input  logic                   cfg_mmse,
  input  logic [15:0]            cfg_active,
  input  logic [15:0]            cfg_noise,
  output logic                   prepass_done,
  output logic [17:0]            amax,
  input  logic [3:0]             diag_code,
  output logic [17:0]            diag_value,

  output logic                   gram_rd_en,
  output logic [8:0]             gram_rd_addr,
  input  logic [31:0]            gram_rd_data,

  output logic                   mf_rd_req,
  output logic [9:0]             mf_rd_addr,
  input  logic                   mf_rd_grant,
  input  logic [31:0]            mf_rd_data,

  input  logic [LANES-1:0][1:0]  lane_a_count,
  output logic [LANES-1:0]       a_push,
  output logic [37:0]            a_data
);

  localparam int LastRow = 351;
  localparam logic [1:0] KindZero = 2'd0;
  localparam logic [1:0] KindGram = 2'd1;
  localparam logic [1:0] KindMf = 2'd2;
  localparam logic [1:0] KindDiag = 2'd3;

  // LANE OF A JOB SLOT
  function automatic logic [3:0] slot_lane(input logic [5:0] slot, input logic [5:0] jobs);
    int full;
    int remainder;
    int group;
    full = int'(jobs) / LANES;
    remainder = int'(jobs) % LANES;
    group = int'(slot) / LANES;
    if (group == full && group != 0) begin
      return 4'(LANES - remainder + int'(slot) - full * LANES);
    end
    return 4'(int'(slot) % LANES);
  endfunction

  // PRE-PASS AND JOB WALK
  logic        prepass_run;
  logic [4:0]  prepass_code;
  logic        walk_run;
  logic [8:0]  walk_col;
  logic [5:0]  walk_slot;
  logic [5:0]  walk_jobs;

  assign walk_jobs = (walk_col > 9'(LastRow - 31)) ? 6'(9'(LastRow + 2) - walk_col) : 6'd33;

  // item at the head of the walk
  logic [3:0]  item_lane;
  logic [1:0]  item_kind;
  logic [8:0]  item_gram_addr;
  logic [9:0]  item_mf_addr;
  logic [8:0]  item_row;
  logic [3:0]  row_code;
  logic [3:0]  col_code;
  logic [4:0]  row_block;
  logic [4:0]  col_block;

  assign item_lane = slot_lane(walk_slot, walk_jobs);
  assign item_row = walk_col + 9'(walk_slot) - 9'd1;
  assign row_code = item_row[3:0];
  assign col_code = walk_col[3:0];
  assign row_block = item_row[8:4];
  assign col_block = walk_col[8:4];
  assign item_mf_addr = {walk_slot[0], walk_col};

  always_comb begin
    item_gram_addr = {1'b0, row_code, col_code};
    if (walk_slot < 6'd2) begin
      item_kind = KindMf;
    end else if (!cfg_active[row_code] || !cfg_active[col_code]) begin
      item_kind = KindZero;
    end else if (row_block == col_block) begin
      item_kind = KindGram;
    end else if (row_block == col_block + 5'd1) begin
      item_kind = KindGram;
      item_gram_addr = {1'b1, row_code, col_code};
    end else begin
      item_kind = KindZero;
    end
  end

  // pipeline of issued items: stage 1 has the bank enable, stage 3 the data
  logic        x1_valid;
  logic [1:0]  x1_kind;
  logic [3:0]  x1_lane;
  logic        x2_valid;
  logic [1:0]  x2_kind;
  logic [3:0]  x2_lane;
  logic        x3_valid;
  logic [1:0]  x3_kind;
  logic [3:0]  x3_lane;
  logic [3:0]  x1_code;
  logic [3:0]  x2_code;
  logic [3:0]  x3_code;

  // lane credit: FIFO fill plus items in flight stays below two
  logic [2:0] lane_load;
  logic       lane_free;

  always_comb begin
    lane_load = 3'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (4'(lane) == item_lane) begin
        lane_load = 3'(lane_a_count[lane]);
      end
    end
    if (x1_valid && x1_kind != KindDiag && x1_lane == item_lane) begin
      lane_load = lane_load + 3'd1;
    end
    if (x2_valid && x2_kind != KindDiag && x2_lane == item_lane) begin
      lane_load = lane_load + 3'd1;
    end
    if (x3_valid && x3_kind != KindDiag && x3_lane == item_lane) begin
      lane_load = lane_load + 3'd1;
    end
  end

  assign lane_free = (lane_load < 3'd2);
  assign mf_rd_req = walk_run && item_kind == KindMf && lane_free;
  assign mf_rd_addr = item_mf_addr;

  logic walk_issue;
  logic walk_last_slot;

  assign walk_issue = walk_run && lane_free && (item_kind != KindMf || mf_rd_grant);
  assign walk_last_slot = (walk_slot == walk_jobs - 6'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prepass_run <= 1'b0;
      prepass_code <= 5'd0;
      walk_run <= 1'b0;
      walk_col <= 9'd0;
      walk_slot <= 6'd0;
      x1_valid <= 1'b0;
      x2_valid <= 1'b0;
      x3_valid <= 1'b0;
      gram_rd_en <= 1'b0;
    end else begin
      gram_rd_en <= 1'b0;
      x1_valid <= 1'b0;
      x2_valid <= x1_valid;
      x3_valid <= x2_valid;
      if (slot_start) begin
        prepass_run <= 1'b1;
        prepass_code <= 5'd0;
        walk_run <= 1'b0;
        walk_col <= 9'd0;
        walk_slot <= 6'd0;
      end else if (prepass_run) begin
        gram_rd_en <= 1'b1;
        x1_valid <= 1'b1;
        prepass_code <= prepass_code + 5'd1;
        if (prepass_code == 5'd15) begin
          prepass_run <= 1'b0;
        end
      end else if (walk_issue) begin
        gram_rd_en <= (item_kind == KindGram);
        x1_valid <= 1'b1;
        if (walk_last_slot) begin
          walk_slot <= 6'd0;
          walk_col <= walk_col + 9'd1;
          if (walk_col == 9'(LastRow)) begin
            walk_run <= 1'b0;
          end
        end else begin
          walk_slot <= walk_slot + 6'd1;
        end
      end
      if (prepass_done) begin
        walk_run <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gram_rd_addr <= 9'd0;
    end else if (prepass_run) begin
      gram_rd_addr <= {1'b0, prepass_code[3:0], prepass_code[3:0]};
    end else begin
      gram_rd_addr <= item_gram_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (prepass_run) begin
      x1_kind <= KindDiag;
      x1_lane <= 4'd0;
      x1_code <= prepass_code[3:0];
    end else begin
      x1_kind <= item_kind;
      x1_lane <= item_lane;
      x1_code <= 4'd0;
    end
    x2_kind <= x1_kind;
    x2_lane <= x1_lane;
    x2_code <= x1_code;
    x3_kind <= x2_kind;
    x3_lane <= x2_lane;
    x3_code <= x2_code;
  end

  // EXPANSION
  // Lanes take the values negated, as the start of their accumulators.
  logic signed [15:0] gram_re;
  logic signed [15:0] gram_im;
  logic signed [15:0] mf_re;
  logic signed [15:0] mf_im;

  assign gram_re = gram_rd_data[31:16];
  assign gram_im = gram_rd_data[15:0];
  assign mf_re = mf_rd_data[31:16];
  assign mf_im = mf_rd_data[15:0];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      a_push[lane] = x3_valid && x3_kind != KindDiag && x3_lane == 4'(lane);
    end
    case (x3_kind)
      KindGram: a_data = {-19'(gram_re), -19'(gram_im)};
      KindMf: a_data = {-19'(mf_re), -19'(mf_im)};
      default: a_data = 38'd0;
    endcase
  end

  // DIAGONAL AND ITS MAXIMUM
  logic [17:0]        diag [16];
  logic signed [18:0] diag_sum;
  logic [17:0]        diag_entry;

  assign diag_sum = 19'(gram_re) + (cfg_mmse ? 19'(signed'({1'b0, cfg_noise})) : 19'sd0);

  always_comb begin
    if (!cfg_active[x3_code]) begin
      diag_entry = 18'd16384;
    end else if (diag_sum > 19'sd131071) begin
      diag_entry = 18'h1FFFF;
    end else if (diag_sum < -19'sd131072) begin
      diag_entry = 18'h20000;
    end else begin
      diag_entry = diag_sum[17:0];
    end
  end

  logic signed [17:0] running_max;

  always_ff @(posedge clk) begin
    if (x3_valid && x3_kind == KindDiag) begin
      diag[x3_code] <= diag_entry;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_max <= 18'sd1;
      prepass_done <= 1'b0;
    end else begin
      prepass_done <= x3_valid && x3_kind == KindDiag && x3_code == 4'd15;
      if (slot_start) begin
        running_max <= 18'sd1;
      end else if (x3_valid && x3_kind == KindDiag && signed'(diag_entry) > running_max) begin
        running_max <= diag_entry;
      end
    end
  end

  assign amax = running_max;
  assign diag_value = diag[diag_code];

endmodule
