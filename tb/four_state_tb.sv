module four_state_tb;

  // TIMING
  localparam real CORE_PERIOD_NS = 9.259;
  localparam real CTL_PERIOD_NS = 26.042;
  localparam int RESET_CTL_CYCLES = 16;         // twice the specified minimum of 8
  localparam int RUN_CORE_CYCLES = 400;
  localparam int ACK_TIMEOUT = 16;
  localparam int REPORT_LIMIT = 10;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h008;
  localparam logic [11:0] ADDR_COMMIT = 12'h018;
  localparam logic [31:0] ID_VALUE = `EXPECTED_ID;  // what the build under test must read

  // CLOCKS
  logic core_clk = 1'b0;
  logic ctl_clk = 1'b0;

  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  always #(CTL_PERIOD_NS / 2.0) ctl_clk = ~ctl_clk;

  // DEVICE
  logic        core_rst_n = 1'b0;
  logic        ctl_rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire         gram_ready;
  wire         mf_ready;
  wire         sym_valid;
  wire         sym_last;
  wire  [31:0] sym_data;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire  [7:0]  scan_out;

  // Functional mode with idle streams. scan_out is not checked, because it
  // carries the last flop of each chain, which is data in this mode.
  seedeater dut (
    .core_clk   (core_clk),
    .ctl_clk    (ctl_clk),
    .core_rst_n (core_rst_n),
    .ctl_rst_n  (ctl_rst_n),
    .gram_valid (1'b0),
    .gram_ready (gram_ready),
    .gram_last  (1'b0),
    .gram_slot  (2'b00),
    .gram_data  (32'h0),
    .mf_valid   (1'b0),
    .mf_ready   (mf_ready),
    .mf_last    (1'b0),
    .mf_slot    (2'b00),
    .mf_data    (32'h0),
    .sym_valid  (sym_valid),
    .sym_ready  (1'b1),
    .sym_last   (sym_last),
    .sym_data   (sym_data),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  // OUTPUT CHECKS
  bit checking = 1'b0;
  int unknown_count = 0;
  int core_checks = 0;
  int ctl_checks = 0;

  function automatic void check_known(input string name, input logic value);
    if ($isunknown(value)) begin
      unknown_count++;
      if (unknown_count <= REPORT_LIMIT) begin
        $error("four-state: %s is %b at %0.1f ns", name, value, $realtime);
      end
    end
  endfunction

  always @(negedge core_clk) begin
    if (checking) begin
      check_known("gram_ready", gram_ready);
      check_known("mf_ready", mf_ready);
      check_known("sym_valid", sym_valid);
      check_known("sym_last", sym_last);
      core_checks++;
    end
  end

  always @(negedge ctl_clk) begin
    if (checking) begin
      check_known("reg_ack", reg_ack);
      ctl_checks++;
    end
  end

  // REGISTER ACCESS
  int access_errors = 0;

  task automatic register_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    int waited = 0;
    @(negedge ctl_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    do begin
      @(negedge ctl_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT);
    if (reg_ack !== 1'b1) begin
      access_errors++;
      $error("four-state: no reg_ack for address 0x%03h within %0d cycles", address, ACK_TIMEOUT);
    end
    read_data = reg_rdata;
    @(negedge ctl_clk);
    reg_req = 1'b0;
    reg_we = 1'b0;
  endtask

  // RUN
  initial begin
    logic [31:0] read_data;

    // Both resets from the start, while every flop is still unknown.
    repeat (RESET_CTL_CYCLES) @(negedge ctl_clk);

    // The outputs must be known by the end of reset.
    checking = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge ctl_clk);
    ctl_rst_n = 1'b1;

    register_access(1'b0, ADDR_ID, '0, read_data);
    if (read_data !== ID_VALUE) begin
      access_errors++;
      $error("four-state: ID reads %h, not %h", read_data, ID_VALUE);
    end
    register_access(1'b1, ADDR_CTRL, 32'h1, read_data);
    register_access(1'b1, ADDR_COMMIT, 32'h1, read_data);
    register_access(1'b0, ADDR_COMMIT, '0, read_data);
    if ($isunknown(read_data)) begin
      access_errors++;
      $error("four-state: COMMIT reads %b", read_data);
    end

    while (core_checks < RUN_CORE_CYCLES) begin
      @(negedge core_clk);
    end
    checking = 1'b0;

    $display("four-state: %0d core and %0d control cycles checked after reset", core_checks, ctl_checks);
    if (unknown_count == 0 && access_errors == 0) begin
      $display("four-state: PASS");
    end else begin
      $error("four-state: FAIL, %0d unknown output values, %0d access errors", unknown_count, access_errors);
    end
    $finish;
  end

endmodule
