// Pivot scaler, reciprocal, column exponent and the pivot, row and window registers.
module recip_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        slot_start,
  input  logic        pivot0_start,
  input  logic [17:0] amax,
  output logic [3:0]  diag_code,
  input  logic [17:0] diag_value,

  // pivot row operands and the last element of the pivot row
  input  logic        snoop_valid,
  input  logic [8:0]  snoop_k,
  input  logic [31:0] snoop_lm,
  input  logic        last_valid,
  input  logic [31:0] last_lm,

  // column control
  input  logic        col_start,
  input  logic [8:0]  col_index,
  output logic        col_ready,
  output logic [17:0] col_rm,
  output logic [5:0]  col_pre,
  output logic        nonpos_event,

  // forward substitution results
  input  logic        z_valid,
  input  logic [31:0] z_value0,
  input  logic [31:0] z_value1,
  output logic [8:0]  z_count,

  // lookups for the broadcast registers
  input  logic [4:0]  look_k,
  input  logic        look_parity,
  output logic [35:0] look_wm,
  output logic [31:0] look_row,
  output logic [31:0] look_z0,
  output logic [31:0] look_z1,
  input  logic [4:0]  shift_k,
  output logic [4:0]  shift_el,
  output logic [4:0]  shift_z,

  // diagonal word of the pivot row
  output logic        diag_req,
  output logic [8:0]  diag_row,
  output logic [31:0] diag_word,
  input  logic        diag_take
);

  localparam int LastRow = 351;

  // PIVOT, ROW AND WINDOW REGISTERS
  // The row copy needs one buffer: row j+1 is snooped in the same steps,
  // and one cycle later, as the z jobs of column j read row j, and a step
  // never reads the slot that an earlier step wrote. Every entry has a clock
  // gate of its own, opened for the cycle that writes it and in scan shift,
  // so these registers have no hold multiplexer.
  logic [35:0] pivot_buffer [2][32];
  logic [31:0] row_buffer [32];
  logic [17:0] dm_window [32];
  logic [4:0]  shift_el_window [32];
  logic [4:0]  shift_z_window [32];
  logic [31:0] z_window0 [32];
  logic [31:0] z_window1 [32];

  assign look_wm = pivot_buffer[look_parity][look_k];
  assign look_row = row_buffer[look_k];
  assign look_z0 = z_window0[look_k];
  assign look_z1 = z_window1[look_k];
  assign shift_el = shift_el_window[shift_k];
  assign shift_z = shift_z_window[shift_k];

  // PIVOT COLUMN
  logic [8:0] pivot_col;
  logic       pivot_active;

  assign diag_code = pivot0_start ? 4'd0 : 4'(col_index + 9'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pivot_col <= 9'd0;
      pivot_active <= 1'b0;
    end else if (slot_start) begin
      pivot_col <= 9'd0;
      pivot_active <= 1'b0;
    end else if (pivot0_start) begin
      pivot_col <= 9'd0;
      pivot_active <= 1'b0;
    end else if (col_start) begin
      pivot_col <= col_index + 9'd1;
      pivot_active <= (col_index != 9'(LastRow));
    end
  end

  // PIVOT SCALER
  logic        ps0_valid;
  logic        ps0_final;
  logic [4:0]  ps0_k;
  logic [31:0] ps0_lm;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ps0_valid <= 1'b0;
      ps0_final <= 1'b0;
    end else begin
      ps0_valid <= (snoop_valid || last_valid) && pivot_active;
      ps0_final <= last_valid && pivot_active;
    end
  end

  logic        row_write;
  logic [4:0]  row_k;
  logic [31:0] row_lm;

  assign row_write = (snoop_valid || last_valid) && pivot_active;
  assign row_k = last_valid ? 5'(pivot_col - 9'd1) : snoop_k[4:0];
  assign row_lm = last_valid ? last_lm : snoop_lm;

  always_ff @(posedge clk) begin
    ps0_k <= row_k;
    ps0_lm <= row_lm;
  end

  for (genvar entry = 0; entry < 32; entry++) begin : g_row
    logic entry_clk;

    cg_cell u_cg (
      .clk     (clk),
      .enable  (row_write && (row_k == 5'(entry))),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [31:0] row_entry;

    always_ff @(posedge entry_clk) begin
      row_entry <= row_lm;
    end

    assign row_buffer[entry] = row_entry;
  end

  // products with the pivot
  logic signed [15:0] ps0_re;
  logic signed [15:0] ps0_im;
  logic signed [18:0] ps0_dm;

  assign ps0_re = ps0_lm[31:16];
  assign ps0_im = ps0_lm[15:0];
  assign ps0_dm = {1'b0, dm_window[ps0_k]};

  logic               ps1_valid;
  logic               ps1_final;
  logic [4:0]         ps1_k;
  logic [31:0]        ps1_lm;
  logic [4:0]         ps1_shift;
  logic signed [34:0] ps1_prod_re;
  logic signed [34:0] ps1_prod_im;

  always_ff @(posedge clk) begin
    ps1_k <= ps0_k;
    ps1_lm <= ps0_lm;
    ps1_shift <= shift_el_window[ps0_k];
    ps1_prod_re <= 35'(ps0_re * ps0_dm);
    ps1_prod_im <= -35'(ps0_im * ps0_dm);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ps1_valid <= 1'b0;
      ps1_final <= 1'b0;
    end else begin
      ps1_valid <= ps0_valid;
      ps1_final <= ps0_final;
    end
  end

  // pivot entry wm = sat(rnd(conj(L) dm, 17), 18)
  function automatic logic signed [17:0] pivot_entry(input logic signed [34:0] value);
    logic signed [34:0] quotient;
    logic               increment;
    logic signed [18:0] sum;
    quotient = value >>> 17;
    increment = value[16] & (~value[34] | (value[15:0] != 16'd0));
    sum = 19'(quotient) + 19'(increment);
    if (sum > 19'sd131071) begin
      return 18'sd131071;
    end else if (sum < -19'sd131072) begin
      return -18'sd131072;
    end
    return sum[17:0];
  endfunction

  logic signed [17:0] wm_re;
  logic signed [17:0] wm_im;

  assign wm_re = pivot_entry(ps1_prod_re);
  assign wm_im = pivot_entry(ps1_prod_im);

  logic               ps2_valid;
  logic               ps2_final;
  logic [31:0]        ps2_lm;
  logic [4:0]         ps2_shift;
  logic signed [17:0] ps2_wm_re;
  logic signed [17:0] ps2_wm_im;

  always_ff @(posedge clk) begin
    ps2_lm <= ps1_lm;
    ps2_shift <= ps1_shift;
    ps2_wm_re <= wm_re;
    ps2_wm_im <= wm_im;
  end

  for (genvar parity = 0; parity < 2; parity++) begin : g_pivot_half
    for (genvar entry = 0; entry < 32; entry++) begin : g_pivot
      logic entry_clk;

      cg_cell u_cg (
        .clk     (clk),
        .enable  (ps1_valid && (pivot_col[0] == 1'(parity)) && (ps1_k == 5'(entry))),
        .test_en (scan_en),
        .gclk    (entry_clk)
      );

      logic [35:0] wm_entry;

      always_ff @(posedge entry_clk) begin
        wm_entry <= {wm_re, wm_im};
      end

      assign pivot_buffer[parity][entry] = wm_entry;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ps2_valid <= 1'b0;
      ps2_final <= 1'b0;
    end else begin
      ps2_valid <= ps1_valid;
      ps2_final <= ps1_final;
    end
  end

  // Re(L wm)
  logic signed [15:0] ps2_re;
  logic signed [15:0] ps2_im;
  logic               ps3_valid;
  logic               ps3_final;
  logic [4:0]         ps3_shift;
  logic signed [35:0] ps3_energy;

  assign ps2_re = ps2_lm[31:16];
  assign ps2_im = ps2_lm[15:0];

  always_ff @(posedge clk) begin
    ps3_shift <= ps2_shift;
    ps3_energy <= 36'(ps2_re * ps2_wm_re) - 36'(ps2_im * ps2_wm_im);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ps3_valid <= 1'b0;
      ps3_final <= 1'b0;
    end else begin
      ps3_valid <= ps2_valid;
      ps3_final <= ps2_final;
    end
  end

  // pivot accumulation
  logic signed [63:0] pivot_d;
  logic               d_done;
  logic [8:0]         d_row;

  always_ff @(posedge clk) begin
    if (pivot0_start) begin
      pivot_d <= 64'(signed'(diag_value)) <<< 30;
    end else if (col_start) begin
      pivot_d <= 64'(signed'(diag_value)) <<< 30;
    end else if (ps3_valid) begin
      pivot_d <= pivot_d - (64'(ps3_energy) <<< ps3_shift);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_done <= 1'b0;
      d_row <= 9'd0;
    end else begin
      d_done <= pivot0_start || (ps3_valid && ps3_final);
      d_row <= pivot0_start ? 9'd0 : pivot_col;
    end
  end

  // NORMALIZATION
  function automatic logic [5:0] leading_zeros(input logic [63:0] value);
    logic [5:0] count;
    count = 6'd0;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      if (value[bit_index]) begin
        count = 6'(63 - bit_index);
      end
    end
    return count;
  endfunction

  logic               r1_valid;
  logic [8:0]         r1_row;
  logic [63:0]        r1_d;
  logic [5:0]         r1_lz;
  logic               r1_nonpos;

  always_ff @(posedge clk) begin
    r1_row <= d_row;
    r1_d <= pivot_d;
    r1_lz <= leading_zeros(pivot_d);
    r1_nonpos <= pivot_d[63] || (pivot_d == 64'sd0);
  end

  logic               r2_valid;
  logic [8:0]         r2_row;
  logic [18:0]        r2_top;
  logic signed [6:0]  r2_s;
  logic               r2_nonpos;
  logic               r2_small;
  logic [63:0]        normalized;

  assign normalized = r1_d << r1_lz;

  always_ff @(posedge clk) begin
    r2_row <= r1_row;
    r2_top <= normalized[63:45];
    r2_s <= 7'sd33 - signed'({1'b0, r1_lz});
    r2_nonpos <= r1_nonpos;
    r2_small <= (7'sd33 - signed'({1'b0, r1_lz})) < -7'sd16;
  end

  // SEED
  logic [18:0]        rounded_dm;
  logic [17:0]        dm_value;
  logic signed [6:0]  s_value;
  logic [17:0]        seed;

  assign rounded_dm = {1'b0, r2_top[18:1]} + 19'(r2_top[0]);

  always_comb begin
    dm_value = rounded_dm[17:0];
    s_value = r2_s;
    if (rounded_dm[18]) begin
      dm_value = 18'h20000;
      s_value = r2_s + 7'sd1;
    end
    if (r2_nonpos || r2_small) begin
      dm_value = 18'h20000;
      s_value = -7'sd16;
    end else if (s_value > 7'sd17) begin
      dm_value = 18'h3FFFF;
      s_value = 7'sd17;
    end
  end

  recip_seed_table u_seed_table (
    .index (dm_value[16:9]),
    .seed  (seed)
  );

  logic               r3_valid;
  logic [8:0]         r3_row;
  logic [17:0]        r3_dm;
  logic signed [6:0]  r3_s;
  logic [17:0]        r3_seed;
  logic               r3_nonpos;

  always_ff @(posedge clk) begin
    r3_row <= r2_row;
    r3_dm <= dm_value;
    r3_s <= s_value;
    r3_seed <= seed;
    r3_nonpos <= r2_nonpos;
  end

  // NEWTON STEP
  logic               r4_valid;
  logic [8:0]         r4_row;
  logic [17:0]        r4_dm;
  logic signed [6:0]  r4_s;
  logic [17:0]        r4_seed;
  logic               r4_nonpos;
  logic signed [28:0] r4_err;
  logic [35:0]        seed_product;

  assign seed_product = r3_dm * r3_seed;

  always_ff @(posedge clk) begin
    r4_row <= r3_row;
    r4_dm <= r3_dm;
    r4_s <= r3_s;
    r4_seed <= r3_seed;
    r4_nonpos <= r3_nonpos;
    r4_err <= 29'(37'(36'h800000000) - 37'(seed_product));
  end

  logic               r5_valid;
  logic [8:0]         r5_row;
  logic [17:0]        r5_dm;
  logic signed [6:0]  r5_s;
  logic [17:0]        r5_seed;
  logic               r5_nonpos;
  logic signed [47:0] r5_corr_product;

  always_ff @(posedge clk) begin
    r5_row <= r4_row;
    r5_dm <= r4_dm;
    r5_s <= r4_s;
    r5_seed <= r4_seed;
    r5_nonpos <= r4_nonpos;
    r5_corr_product <= 48'(signed'({1'b0, r4_seed}) * r4_err);
  end

  logic signed [47:0] corr_quotient;
  logic               corr_increment;
  logic signed [20:0] y1;
  logic [17:0]        rm_value;

  assign corr_quotient = r5_corr_product >>> 35;
  assign corr_increment = r5_corr_product[34] & (~r5_corr_product[47] | (r5_corr_product[33:0] != 34'd0));
  assign y1 = 21'(signed'({1'b0, r5_seed})) + 21'(corr_quotient) + 21'(corr_increment);

  always_comb begin
    if (y1 < 21'sd131072) begin
      rm_value = 18'h20000;
    end else if (y1 > 21'sd262143) begin
      rm_value = 18'h3FFFF;
    end else begin
      rm_value = y1[17:0];
    end
  end

  logic               r6_valid;
  logic [8:0]         r6_row;
  logic [17:0]        r6_dm;
  logic signed [6:0]  r6_s;
  logic [17:0]        r6_rm;
  logic               r6_nonpos;

  always_ff @(posedge clk) begin
    r6_row <= r5_row;
    r6_dm <= r5_dm;
    r6_s <= r5_s;
    r6_rm <= rm_value;
    r6_nonpos <= r5_nonpos;
  end

  // COLUMN EXPONENT
  logic               r7_valid;
  logic [8:0]         r7_row;
  logic [17:0]        r7_dm;
  logic signed [6:0]  r7_s;
  logic [17:0]        r7_rm;
  logic               r7_nonpos;
  logic [35:0]        r7_scale;

  always_ff @(posedge clk) begin
    r7_row <= r6_row;
    r7_dm <= r6_dm;
    r7_s <= r6_s;
    r7_rm <= r6_rm;
    r7_nonpos <= r6_nonpos;
    r7_scale <= amax * r6_rm;
  end

  function automatic logic [5:0] bit_length(input logic [35:0] value);
    logic [5:0] length;
    length = 6'd0;
    for (int bit_index = 0; bit_index < 36; bit_index++) begin
      if (value[bit_index]) begin
        length = 6'(bit_index + 1);
      end
    end
    return length;
  endfunction

  logic signed [7:0] exponent_sum;
  logic signed [7:0] exponent_half;
  logic [4:0]        e_value;
  logic signed [7:0] v_value;
  logic signed [7:0] pre_sum;
  logic [4:0]        shift_el_value;
  logic [4:0]        shift_z_value;
  logic [5:0]        pre_value;

  assign exponent_sum = 8'(signed'({2'b0, bit_length(r7_scale)})) + 8'sd11 - 8'(r7_s);
  assign exponent_half = exponent_sum >>> 1;
  assign e_value = (exponent_half < 8'sd0) ? 5'd0 : (exponent_half > 8'sd31) ? 5'd31 : exponent_half[4:0];
  assign v_value = 8'(signed'({3'b0, e_value})) * 8'sd2 + 8'(r7_s);
  assign shift_el_value = (v_value < 8'sd28) ? 5'd0 : (v_value > 8'sd59) ? 5'd31 : 5'(v_value - 8'sd28);
  assign shift_z_value = (e_value < 5'd6) ? 5'd0 : 5'(e_value - 5'd6);
  assign pre_sum = 8'(r7_s) + 8'(signed'({3'b0, e_value})) - 8'sd1;
  assign pre_value = (pre_sum < 8'sd1) ? 6'd1 : (pre_sum > 8'sd63) ? 6'd63 : pre_sum[5:0];

  // PENDING COLUMN
  logic        pend_valid;
  logic [17:0] pend_dm;
  logic [17:0] pend_rm;
  logic [4:0]  pend_shift_el;
  logic [4:0]  pend_shift_z;
  logic [5:0]  pend_pre;
  logic        pend_nonpos;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
      r3_valid <= 1'b0;
      r4_valid <= 1'b0;
      r5_valid <= 1'b0;
      r6_valid <= 1'b0;
      r7_valid <= 1'b0;
    end else begin
      r1_valid <= d_done;
      r2_valid <= r1_valid;
      r3_valid <= r2_valid;
      r4_valid <= r3_valid;
      r5_valid <= r4_valid;
      r6_valid <= r5_valid;
      r7_valid <= r6_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_valid <= 1'b0;
      diag_req <= 1'b0;
    end else if (slot_start) begin
      pend_valid <= 1'b0;
      diag_req <= 1'b0;
    end else begin
      if (r7_valid) begin
        pend_valid <= 1'b1;
      end else if (col_start) begin
        pend_valid <= 1'b0;
      end
      if (r7_valid) begin
        diag_req <= 1'b1;
      end else if (diag_take) begin
        diag_req <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (r7_valid) begin
      pend_dm <= r7_dm;
      pend_rm <= r7_rm;
      pend_shift_el <= shift_el_value;
      pend_shift_z <= shift_z_value;
      pend_pre <= pre_value;
      pend_nonpos <= r7_nonpos;
      diag_row <= r7_row;
      diag_word <= {3'b0, 6'(r7_s), e_value, r7_rm};
    end
  end

  assign col_ready = pend_valid;

  // COLUMN COMMIT
  always_ff @(posedge clk) begin
    if (col_start) begin
      col_rm <= pend_rm;
      col_pre <= pend_pre;
    end
  end

  for (genvar entry = 0; entry < 32; entry++) begin : g_column
    logic entry_clk;

    cg_cell u_cg (
      .clk     (clk),
      .enable  (col_start && (col_index[4:0] == 5'(entry))),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [17:0] dm_entry;
    logic [4:0]  shift_el_entry;
    logic [4:0]  shift_z_entry;

    always_ff @(posedge entry_clk) begin
      dm_entry <= pend_dm;
      shift_el_entry <= pend_shift_el;
      shift_z_entry <= pend_shift_z;
    end

    assign dm_window[entry] = dm_entry;
    assign shift_el_window[entry] = shift_el_entry;
    assign shift_z_window[entry] = shift_z_entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nonpos_event <= 1'b0;
    end else begin
      nonpos_event <= col_start && pend_nonpos;
    end
  end

  // FORWARD SUBSTITUTION WINDOW
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z_count <= 9'd0;
    end else if (slot_start) begin
      z_count <= 9'd0;
    end else if (z_valid) begin
      z_count <= z_count + 9'd1;
    end
  end

  for (genvar entry = 0; entry < 32; entry++) begin : g_z
    logic entry_clk;

    cg_cell u_cg (
      .clk     (clk),
      .enable  (z_valid && (z_count[4:0] == 5'(entry))),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [31:0] z_entry0;
    logic [31:0] z_entry1;

    always_ff @(posedge entry_clk) begin
      z_entry0 <= z_value0;
      z_entry1 <= z_value1;
    end

    assign z_window0[entry] = z_entry0;
    assign z_window1[entry] = z_entry1;
  end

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

  pending_kept: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(r7_valid && pend_valid && !col_start));
  diag_word_kept: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(r7_valid && diag_req && !diag_take));

endmodule
