// Pairs complete Gram and matched-filter banks of the same timeslot for the detector.
module slot_pairing (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            gram_done,
  input  logic [1:0]      gram_full,
  input  logic [1:0]      gram_owned,
  input  logic [1:0][1:0] gram_tag,
  input  logic [1:0][2:0] gram_stamp,
  input  logic            mf_done,
  input  logic [1:0]      mf_full,
  input  logic [1:0]      mf_owned,
  input  logic [1:0][1:0] mf_tag,
  input  logic [1:0][2:0] mf_stamp,
  output logic [2:0]      done_stamp,

  output logic            slot_ready,
  output logic            slot_gram_sel,
  output logic            slot_mf_sel,
  input  logic            slot_start,
  output logic            take,
  output logic            gram_discard,
  output logic            gram_discard_bank,
  output logic            mf_discard,
  output logic            mf_discard_bank,
  output logic            slot_mismatch
);

  // COMPLETION ORDER
  // Every cycle in which a stream closes a bank advances the stamp. At most
  // three closes separate two waiting banks, so a 3-bit stamp compared
  // modulo 8 orders them.
  logic [2:0] stamp_reg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp_reg <= '0;
    end else if (gram_done || mf_done) begin
      stamp_reg <= stamp_reg + 3'd1;
    end
  end

  assign done_stamp = stamp_reg;

  // OLDEST COMPLETE BANK OF EACH STREAM
  logic       gram_any;
  logic       gram_oldest;
  logic [2:0] gram_stamp_gap;
  logic       mf_any;
  logic       mf_oldest;
  logic [2:0] mf_stamp_gap;

  assign gram_any = |gram_full;
  assign gram_stamp_gap = gram_stamp[1] - gram_stamp[0];
  assign gram_oldest = (&gram_full) ? gram_stamp_gap[2] : gram_full[1];

  assign mf_any = |mf_full;
  assign mf_stamp_gap = mf_stamp[1] - mf_stamp[0];
  assign mf_oldest = (&mf_full) ? mf_stamp_gap[2] : mf_full[1];

  // TAG COMPARE
  logic       both_waiting;
  logic       tags_equal;
  logic       tags_differ;
  logic [2:0] cross_gap;
  logic       gram_first;                      // Gram closed first or in the same cycle

  assign both_waiting = gram_any & mf_any;
  assign tags_equal = (gram_tag[gram_oldest] == mf_tag[mf_oldest]);
  assign tags_differ = both_waiting & ~tags_equal;
  assign cross_gap = mf_stamp[mf_oldest] - gram_stamp[gram_oldest];
  assign gram_first = ~cross_gap[2];

  assign gram_discard = tags_differ & gram_first;
  assign gram_discard_bank = gram_oldest;
  assign mf_discard = tags_differ & ~gram_first;
  assign mf_discard_bank = mf_oldest;
  assign slot_mismatch = tags_differ;

  // OFFER TO THE DETECTOR
  // A matched pair is never discarded and later closes don't change the
  // oldest banks, so the registered offer stays true until it is taken.
  // The detector runs one timeslot at a time: no offer while it owns a bank.
  logic pair_ready;
  logic ready_reg;
  logic gram_sel_reg;
  logic mf_sel_reg;

  assign pair_ready = both_waiting & tags_equal & ~(|gram_owned) & ~(|mf_owned);
  assign take = slot_start & ready_reg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_reg <= 1'b0;
      gram_sel_reg <= 1'b0;
      mf_sel_reg <= 1'b0;
    end else begin
      ready_reg <= pair_ready & ~take;
      gram_sel_reg <= gram_oldest;
      mf_sel_reg <= mf_oldest;
    end
  end

  assign slot_ready = ready_reg;
  assign slot_gram_sel = gram_sel_reg;
  assign slot_mf_sel = mf_sel_reg;

endmodule
