// Seed table of the reciprocal, round(2^27 / (513 + 2x)) for x = 0..255.
module recip_seed_table (
  input  logic [7:0]  index,
  output logic [17:0] seed
);

  logic [17:0] table_entry [256];

  for (genvar x = 0; x < 256; x++) begin : g_entry
    localparam int unsigned Divisor = 513 + 2 * x;
    localparam int unsigned Value = ((1 << 28) + Divisor) / (2 * Divisor);
    assign table_entry[x] = 18'(Value);
  end

  assign seed = table_entry[index];

endmodule
