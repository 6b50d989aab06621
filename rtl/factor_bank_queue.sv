// Write queue and port control of one factor bank, with the read capture at its pins.
module factor_bank_queue (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rd_en,
  input  logic [9:0]  rd_addr,

  input  logic        push,
  input  logic [9:0]  push_addr,
  input  logic        push_half,
  input  logic [31:0] push_data,

  output logic [1:0]  count,
  output logic [1:0]  entry_valid,
  output logic [9:0]  entry_addr [2],

  output logic        sram_en,
  output logic        sram_we,
  output logic [9:0]  sram_addr,
  output logic [63:0] sram_wdata,
  output logic [63:0] sram_wmask,
  input  logic [63:0] sram_rdata,

  output logic [63:0] ep01_rdata
);

  // QUEUE
  logic [9:0]  queue_addr0;
  logic [9:0]  queue_addr1;
  logic        queue_half0;
  logic        queue_half1;
  logic [31:0] queue_data0;
  logic [31:0] queue_data1;
  logic [1:0]  fill;
  logic        pop;

  assign pop = ~rd_en & (fill != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= 2'd0;
    end else begin
      fill <= fill + 2'(push) - 2'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      queue_addr0 <= queue_addr1;
      queue_half0 <= queue_half1;
      queue_data0 <= queue_data1;
    end
    if (push) begin
      if (fill == 2'd0 || (fill == 2'd1 && pop)) begin
        queue_addr0 <= push_addr;
        queue_half0 <= push_half;
        queue_data0 <= push_data;
      end else begin
        queue_addr1 <= push_addr;
        queue_half1 <= push_half;
        queue_data1 <= push_data;
      end
    end
  end

  assign count = fill;
  assign entry_valid = {fill == 2'd2, fill != 2'd0};
  assign entry_addr[0] = queue_addr0;
  assign entry_addr[1] = queue_addr1;

  // BANK PORT
  assign sram_en = rd_en | (fill != 2'd0);
  assign sram_we = pop;
  assign sram_addr = rd_en ? rd_addr : queue_addr0;
  assign sram_wdata = {queue_data0, queue_data0};
  assign sram_wmask = queue_half0 ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  // READ CAPTURE
  always_ff @(posedge clk) begin
    ep01_rdata <= sram_rdata;
  end

  // CHECKS
  // From a random start the synchronized reset can read high, or low for a
  // single edge, over state that no reset has set, so the checks start only
  // once it has been low at 16 edges in a row, which also flushes the
  // pipeline registers without a reset. Synthesis drops both counters with
  // the checks.
  logic [4:0] reset_edges = 5'd0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (reset_edges != 5'd16) begin
        reset_edges <= reset_edges + 5'd1;
      end
    end else begin
      reset_edges <= 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_edges == 5'd16) begin
      reset_seen <= 1'b1;
    end
  end

  queue_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(push && fill == 2'd2 && !pop));
  queued_address_read: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(rd_en && ((fill != 2'd0 && queue_addr0 == rd_addr) || (fill == 2'd2 && queue_addr1 == rd_addr))));

endmodule
