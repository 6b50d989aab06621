// Bank, address and residue of a factor-band word from its row and word index.
module factor_word_map (
  input  logic [8:0] row,
  input  logic [3:0] word,
  output logic [2:0] bank,
  output logic [9:0] addr,
  output logic [2:0] residue
);

  logic [12:0] index;
  logic [29:0] scaled;
  logic [12:0] product;
  logic [12:0] remainder;
  logic [6:0]  block;
  logic [1:0]  block_mod3;
  logic [3:0]  bank_sum;

  // index / 6 by multiplication, exact below 8192
  assign index = {row, word};
  assign scaled = index * 30'd43691;
  assign addr = scaled[27:18];
  assign product = addr * 13'd6;
  assign remainder = index - product;
  assign residue = remainder[2:0];

  // rotation by two banks per 48 words
  assign block = addr[9:3];
  assign block_mod3 = 2'(block % 7'd3);
  assign bank_sum = {1'b0, residue} + {1'b0, block_mod3, 1'b0};
  assign bank = (bank_sum >= 4'd6) ? 3'(bank_sum - 4'd6) : bank_sum[2:0];

endmodule
