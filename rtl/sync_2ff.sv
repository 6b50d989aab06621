// Two-stage synchronizer for signals from another clock domain.
module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_meta;                 // first stage, may go metastable
  logic [WIDTH-1:0] sync_out;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_meta <= '0;
      sync_out <= '0;
    end else begin
      sync_meta <= d;
      sync_out <= sync_meta;
    end
  end

  assign q = sync_out;

endmodule
