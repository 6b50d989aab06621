// Gram and matched-filter bank pairs with their input and detector port muxes.
module stream_banks (
  input  logic        clk,

  input  logic        gram_wr_en,
  input  logic        gram_wr_bank,
  input  logic [8:0]  gram_wr_addr,
  input  logic [31:0] gram_wr_data,
  input  logic [1:0]  gram_owned,
  input  logic        gram_core_bank,
  input  logic        gram_rd_en,
  input  logic [8:0]  gram_rd_addr,
  output logic [31:0] gram_rd_data,

  input  logic        mf_wr_en,
  input  logic        mf_wr_bank,
  input  logic [9:0]  mf_wr_addr,
  input  logic [31:0] mf_wr_data,
  input  logic [1:0]  mf_owned,
  input  logic        mf_core_bank,
  input  logic        mf_en,
  input  logic        mf_we,
  input  logic [9:0]  mf_addr,
  input  logic [31:0] mf_wdata,
  output logic [31:0] mf_rd_data
);

  logic [31:0] gram_capture [2];
  logic [31:0] mf_capture [2];

  // GRAM BANKS
  // The detector reaches a bank only while it owns it; otherwise the
  // stream writes it. Read data is registered at the macro pins.
  for (genvar b = 0; b < 2; b++) begin : u_gram_bank
    logic        bank_en;
    logic        bank_we;
    logic [8:0]  bank_addr;
    logic [31:0] bank_rdata;

    assign bank_en = gram_owned[b] ? gram_rd_en : gram_wr_en & (gram_wr_bank == b[0]);
    assign bank_we = ~gram_owned[b];
    assign bank_addr = gram_owned[b] ? gram_rd_addr : gram_wr_addr;

    sram_512x32 u_sram (
      .clk   (clk),
      .en    (bank_en),
      .we    (bank_we),
      .addr  (bank_addr),
      .wdata (gram_wr_data),
      .wmask ('1),
      .rdata (bank_rdata)
    );

    logic [31:0] rdata_reg;

    always_ff @(posedge clk) begin
      rdata_reg <= bank_rdata;
    end

    assign gram_capture[b] = rdata_reg;
  end

  assign gram_rd_data = gram_capture[gram_core_bank];

  // MATCHED-FILTER BANKS
  for (genvar b = 0; b < 2; b++) begin : u_mf_bank
    logic        bank_en;
    logic        bank_we;
    logic [9:0]  bank_addr;
    logic [31:0] bank_wdata;
    logic [31:0] bank_rdata;

    assign bank_en = mf_owned[b] ? mf_en : mf_wr_en & (mf_wr_bank == b[0]);
    assign bank_we = mf_owned[b] ? mf_we : 1'b1;
    assign bank_addr = mf_owned[b] ? mf_addr : mf_wr_addr;
    assign bank_wdata = mf_owned[b] ? mf_wdata : mf_wr_data;

    sram_1024x32 u_sram (
      .clk   (clk),
      .en    (bank_en),
      .we    (bank_we),
      .addr  (bank_addr),
      .wdata (bank_wdata),
      .wmask ('1),
      .rdata (bank_rdata)
    );

    logic [31:0] rdata_reg;

    always_ff @(posedge clk) begin
      rdata_reg <= bank_rdata;
    end

    assign mf_capture[b] = rdata_reg;
  end

  assign mf_rd_data = mf_capture[mf_core_bank];

endmodule
