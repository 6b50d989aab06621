// Gram stream receiver: counts and frames each timeslot into a ping-pong bank pair.
module gram_input (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            gram_valid,
  output logic            gram_ready,
  input  logic            gram_last,
  input  logic [1:0]      gram_slot,
  input  logic [31:0]     gram_data,

  output logic            wr_en,
  output logic            wr_bank,
  output logic [8:0]      wr_addr,
  output logic [31:0]     wr_data,

  input  logic [2:0]      done_stamp,
  output logic            slot_done,
  output logic            framing_error,
  output logic [1:0]      bank_full,
  output logic [1:0]      bank_owned,
  output logic [1:0][1:0] bank_tag,
  output logic [1:0][2:0] bank_stamp,
  output logic            core_bank,

  input  logic            take,
  input  logic            take_bank,
  input  logic            discard,
  input  logic            discard_bank,
  input  logic            release_bank
);

  localparam logic [8:0] LAST_INDEX = 9'd511;

  typedef enum logic [1:0] {
    BANK_FREE,
    BANK_FILL,
    BANK_FULL,
    BANK_OWNED
  } bank_state_t;

  // PORT REGISTERS
  logic        in_valid;
  logic        in_last;
  logic [1:0]  in_slot;
  logic [31:0] in_data;
  logic        in_ready_seen;                  // ready as the source saw it
  logic        ready_reg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_ready_seen <= 1'b0;
    end else begin
      in_valid <= gram_valid;
      in_ready_seen <= ready_reg;
    end
  end

  always_ff @(posedge clk) begin
    in_last <= gram_last;
    in_slot <= gram_slot;
    in_data <= gram_data;
  end

  assign gram_ready = ready_reg;

  // WORD SELECT
  // A word taken in the cycle after a bank closes with no free bank left
  // waits in the skid register, because ready is one cycle late.
  logic        in_accept;
  logic        skid_valid;
  logic        skid_last;
  logic [1:0]  skid_slot;
  logic [31:0] skid_data;
  logic        word_valid;
  logic        word_last;
  logic [1:0]  word_slot;
  logic [31:0] word_data;

  assign in_accept = in_valid & in_ready_seen;
  assign word_valid = skid_valid | in_accept;
  assign word_last = skid_valid ? skid_last : in_last;
  assign word_slot = skid_valid ? skid_slot : in_slot;
  assign word_data = skid_valid ? skid_data : in_data;

  // FILL COUNT AND FRAMING
  bank_state_t bank_state [2];
  logic        fill_active;
  logic        fill_bank;
  logic        word_take;
  logic        word_store;
  logic        slot_complete;
  logic [8:0]  fill_count;
  logic        fill_overrun;                   // more than 512 words so far

  assign fill_active = (bank_state[0] == BANK_FILL) | (bank_state[1] == BANK_FILL);
  assign fill_bank = (bank_state[1] == BANK_FILL);
  assign word_take = word_valid & fill_active;
  assign word_store = word_take & ~fill_overrun;
  assign slot_complete = word_take & word_last & ~fill_overrun & (fill_count == LAST_INDEX);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_count <= '0;
      fill_overrun <= 1'b0;
    end else if (word_take) begin
      if (word_last) begin
        fill_count <= '0;
        fill_overrun <= 1'b0;
      end else begin
        fill_count <= fill_count + 9'd1;
        if (fill_count == LAST_INDEX) begin
          fill_overrun <= 1'b1;
        end
      end
    end
  end

  assign slot_done = slot_complete;
  assign framing_error = word_take & word_last & ~slot_complete;

  // SKID REGISTER
  logic skid_load;
  logic skid_valid_next;

  assign skid_load = in_accept & ~fill_active;
  assign skid_valid_next = skid_load | (skid_valid & ~fill_active);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_last <= in_last;
      skid_slot <= in_slot;
      skid_data <= in_data;
    end
  end

  // BANK WRITE PORT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
    end else begin
      wr_en <= word_store;
    end
  end

  always_ff @(posedge clk) begin
    if (word_store) begin
      wr_bank <= fill_bank;
      wr_addr <= fill_count;
      wr_data <= word_data;
    end
  end

  // BANK STATES
  bank_state_t bank_step [2];                  // after close, take, discard and release
  bank_state_t bank_next [2];
  logic        core_bank_reg;
  logic        fill_after_step;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_step[b] = bank_state[b];
      case (bank_state[b])
        BANK_FILL: begin
          if (slot_complete) begin
            bank_step[b] = BANK_FULL;
          end
        end
        BANK_FULL: begin
          if (take && take_bank == b[0]) begin
            bank_step[b] = BANK_OWNED;
          end else if (discard && discard_bank == b[0]) begin
            bank_step[b] = BANK_FREE;
          end
        end
        BANK_OWNED: begin
          if (release_bank && core_bank_reg == b[0]) begin
            bank_step[b] = BANK_FREE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // a closed bank hands the fill over to a free one in the same cycle
  assign fill_after_step = (bank_step[0] == BANK_FILL) | (bank_step[1] == BANK_FILL);

  always_comb begin
    bank_next[0] = bank_step[0];
    bank_next[1] = bank_step[1];
    if (!fill_after_step) begin
      if (bank_step[0] == BANK_FREE) begin
        bank_next[0] = BANK_FILL;
      end else if (bank_step[1] == BANK_FREE) begin
        bank_next[1] = BANK_FILL;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_state[0] <= BANK_FILL;
      bank_state[1] <= BANK_FREE;
      core_bank_reg <= 1'b0;
    end else begin
      bank_state[0] <= bank_next[0];
      bank_state[1] <= bank_next[1];
      if (take) begin
        core_bank_reg <= take_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (bank_state[b] == BANK_FILL && slot_complete) begin
        bank_tag[b] <= word_slot;
        bank_stamp[b] <= done_stamp;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_full[b] = (bank_state[b] == BANK_FULL);
      bank_owned[b] = (bank_state[b] == BANK_OWNED);
    end
  end

  assign core_bank = core_bank_reg;

  // READY
  logic fill_active_next;

  assign fill_active_next = (bank_next[0] == BANK_FILL) | (bank_next[1] == BANK_FILL);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_reg <= 1'b0;
    end else begin
      ready_reg <= fill_active_next & ~skid_valid_next;
    end
  end

endmodule
