// Soft-symbol output FIFO, two words in and one word out per cycle.
module sym_fifo #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  input  logic        push0,
  input  logic [32:0] data0,
  input  logic        push1,
  input  logic [32:0] data1,
  output logic [4:0]  free,

  output logic        sym_valid,
  output logic [31:0] sym_data,
  output logic        sym_last,
  input  logic        sym_ready
);

  localparam int PointerWidth = $clog2(DEPTH);

  logic [32:0]             entry [DEPTH];
  logic [PointerWidth-1:0] write_ptr;
  logic [PointerWidth-1:0] read_ptr;
  logic [4:0]              fill;
  logic                    pop;
  logic [PointerWidth-1:0] second_ptr;

  assign pop = sym_valid & sym_ready;
  assign second_ptr = write_ptr + PointerWidth'(push0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      fill <= 5'd0;
    end else if (clear) begin
      write_ptr <= '0;
      read_ptr <= '0;
      fill <= 5'd0;
    end else begin
      write_ptr <= write_ptr + PointerWidth'(push0) + PointerWidth'(push1);
      read_ptr <= read_ptr + PointerWidth'(pop);
      fill <= fill + 5'(push0) + 5'(push1) - 5'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push0) begin
      entry[write_ptr] <= data0;
    end
    if (push1) begin
      entry[second_ptr] <= data1;
    end
  end

  assign sym_valid = (fill != 5'd0);
  assign sym_data = entry[read_ptr][31:0];
  assign sym_last = sym_valid && entry[read_ptr][32];
  assign free = 5'(DEPTH) - fill;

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

  fifo_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    (5'(push0) + 5'(push1) <= free + 5'(pop)));

endmodule
