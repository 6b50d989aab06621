module sram_trace_tb;

  // The pins are sampled shortly before each rising core_clk edge, when the
  // zero-delay netlist and the RTL have both settled, so that clock-tree
  // buffers and the bench's negedge stimulus cannot race the sample.
  localparam real SAMPLE_LEAD_NS = 1.0;

  seedeater_tb bench ();

  // TRACE FILE
  int trace_file = 0;
  int cycle = 0;
  event sample;

  initial begin
    string path;
    if (!$value$plusargs("trace=%s", path))
      $fatal(1, "sram trace: no +trace=FILE given");
    trace_file = $fopen(path, "w");
    if (trace_file == 0)
      $fatal(1, "sram trace: %s cannot be written", path);
    $fdisplay(trace_file, "sram trace, sampled %0.3f ns before each rising core_clk edge", SAMPLE_LEAD_NS);
  end

  // SAMPLING
  always @(negedge bench.core_clk) begin
    #(bench.core_period_ns / 2.0 - SAMPLE_LEAD_NS);
    cycle++;
    ->sample;
  end

  final begin
    if (trace_file != 0) begin
      $fdisplay(trace_file, "end %0d", cycle);
      $fclose(trace_file);
    end
    $display("sram trace: %0d cycles sampled", cycle);
  end

endmodule

// One probe on every macro instance. It writes a line when any input pin
// changes from the previous sample, and counts rising A_CLK edges between
// samples so that a lost or doubled macro clock also shows. A bus is written
// in hex (h...) while every bit is known, else bit by bit (b...).
module sram_pin_probe #(
  parameter int ADDR_BITS = 10,
  parameter int DATA_BITS = 64
) (
  input                 A_CLK,
  input                 A_MEN,
  input                 A_WEN,
  input                 A_REN,
  input [ADDR_BITS-1:0] A_ADDR,
  input [DATA_BITS-1:0] A_DIN,
  input                 A_DLY,
  input [DATA_BITS-1:0] A_BM,
  input                 A_BIST_CLK,
  input                 A_BIST_EN,
  input                 A_BIST_MEN,
  input                 A_BIST_WEN,
  input                 A_BIST_REN,
  input [ADDR_BITS-1:0] A_BIST_ADDR,
  input [DATA_BITS-1:0] A_BIST_DIN,
  input [DATA_BITS-1:0] A_BIST_BM
);

  int    clock_edges = 0;
  string previous = "";

  function automatic string address_text(input logic [ADDR_BITS-1:0] value);
    return $isunknown(value) ? $sformatf("b%b", value) : $sformatf("h%h", value);
  endfunction

  function automatic string data_text(input logic [DATA_BITS-1:0] value);
    return $isunknown(value) ? $sformatf("b%b", value) : $sformatf("h%h", value);
  endfunction

  always @(posedge A_CLK) clock_edges++;

  always @(sram_trace_tb.sample) begin
    string pins;
    pins = $sformatf("clk=%0d men=%b wen=%b ren=%b dly=%b addr=%s din=%s bm=%s bist=%b%b%b%b%b baddr=%s bdin=%s bbm=%s",
                     clock_edges, A_MEN, A_WEN, A_REN, A_DLY, address_text(A_ADDR), data_text(A_DIN),
                     data_text(A_BM), A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
                     address_text(A_BIST_ADDR), data_text(A_BIST_DIN), data_text(A_BIST_BM));
    clock_edges = 0;
    if (pins != previous)
      $fdisplay(sram_trace_tb.trace_file, "%0d %m %s", sram_trace_tb.cycle, pins);
    previous = pins;
  end

endmodule

// PROBES
bind RM_IHPSG13_1P_1024x64_c2_bm_bist sram_pin_probe #(.ADDR_BITS(10), .DATA_BITS(64)) u_pin_probe (.*);
bind RM_IHPSG13_1P_512x32_c2_bm_bist sram_pin_probe #(.ADDR_BITS(9), .DATA_BITS(32)) u_pin_probe (.*);
bind RM_IHPSG13_1P_1024x32_c2_bm_bist sram_pin_probe #(.ADDR_BITS(10), .DATA_BITS(32)) u_pin_probe (.*);
