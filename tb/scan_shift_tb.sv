module scan_shift_tb;

  // CHAINS
  localparam int CHAINS = 8;
  localparam int CORE_CHAINS = 7;               // chains 0 to 6 on core_clk, chain 7 on ctl_clk
  localparam int MAX_LENGTH = 8192;
  localparam int EXTRA_BITS = 64;               // bits shifted beyond twice the length
  localparam int MAX_BITS = 2 * MAX_LENGTH + EXTRA_BITS;
  localparam int MATCH_WINDOW = 64;             // bits that must agree to place the pattern

  // CLOCKS
  localparam real CORE_PERIOD_NS = 9.259;
  localparam real CTL_PERIOD_NS = 26.042;

  logic core_clk = 1'b0;
  logic ctl_clk = 1'b0;

  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  always #(CTL_PERIOD_NS / 2.0) ctl_clk = ~ctl_clk;

  // DEVICE
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  wire         gram_ready;
  wire         mf_ready;
  wire         sym_valid;
  wire         sym_last;
  wire  [31:0] sym_data;
  wire         reg_ack;
  wire  [31:0] reg_rdata;

  // Shift mode: the clock gates are open and the resets come straight from
  // the pins, which stay inactive.
  seedeater dut (
    .core_clk   (core_clk),
    .ctl_clk    (ctl_clk),
    .core_rst_n (1'b1),
    .ctl_rst_n  (1'b1),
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
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (12'h0),
    .reg_wdata  (32'h0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // EXPECTED LENGTHS
  int expected_length [CHAINS];

  function automatic void read_chain_report(input string path);
    int handle;
    string line;
    int chain;
    int flops;
    int found = 0;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "scan shift: cannot open chain report %s", path);
    end
    foreach (expected_length[index]) begin
      expected_length[index] = -1;
    end
    while ($fgets(line, handle) > 0) begin
      if ($sscanf(line, "%d %d", chain, flops) == 2 && chain >= 0 && chain < CHAINS) begin
        expected_length[chain] = flops;
        found++;
      end
    end
    $fclose(handle);
    foreach (expected_length[index]) begin
      if (expected_length[index] < 1 || expected_length[index] > MAX_LENGTH) begin
        $fatal(1, "scan shift: chain %0d has no usable length in %s", index, path);
      end
    end
    if (found != CHAINS) begin
      $fatal(1, "scan shift: %s lists %0d chains, not %0d", path, found, CHAINS);
    end
  endfunction

  // PATTERNS
  // Every chain gets its own random bits, drawn from the run's seed, so that
  // a link crossing between chains shows as well as a missing one.
  logic sent [CHAINS][MAX_BITS];
  logic observed [CHAINS][MAX_BITS];
  int   shifted [CHAINS];

  task automatic shift_chain(input int chain);
    int bits = 2 * expected_length[chain] + EXTRA_BITS;
    for (int bit_index = 0; bit_index < bits; bit_index++) begin
      if (chain < CORE_CHAINS) begin
        @(negedge core_clk);
      end else begin
        @(negedge ctl_clk);
      end
      observed[chain][bit_index] = scan_out[chain];
      scan_in[chain] = sent[chain][bit_index];
    end
    shifted[chain] = bits;
  endtask

  // CHECKS
  // The delay at which the pattern first shows in a window, or -1.
  function automatic int find_delay(input int chain, input logic invert);
    for (int delay = 0; delay + MATCH_WINDOW <= shifted[chain]; delay++) begin
      int agree = 0;
      while (agree < MATCH_WINDOW && observed[chain][delay + agree] === (sent[chain][agree] ^ invert)) begin
        agree++;
      end
      if (agree == MATCH_WINDOW) begin
        return delay;
      end
    end
    return -1;
  endfunction

  function automatic int check_chain(input int chain);
    int length = expected_length[chain];
    int mismatches = 0;
    int first_mismatch = -1;
    int delay;
    for (int bit_index = 0; bit_index + length < shifted[chain]; bit_index++) begin
      if (observed[chain][bit_index + length] !== sent[chain][bit_index]) begin
        if (first_mismatch < 0) begin
          first_mismatch = bit_index;
        end
        mismatches++;
      end
    end
    if (mismatches == 0) begin
      $display("scan shift: chain %0d passes, %0d flops, %0d bits compared", chain, length,
               shifted[chain] - length);
      return 0;
    end
    delay = find_delay(chain, 1'b0);
    if (delay >= 0) begin
      $error("scan shift: chain %0d is %0d flops long, the chain report gives %0d", chain, delay, length);
    end else if (find_delay(chain, 1'b1) >= 0) begin
      $error("scan shift: chain %0d gives its pattern inverted after %0d flops", chain, find_delay(chain, 1'b1));
    end else begin
      $error("scan shift: chain %0d does not give its own pattern at any delay", chain);
    end
    $error("scan shift: chain %0d, %0d of %0d bits wrong, first at bit %0d (sent %b, seen %b)", chain,
           mismatches, shifted[chain] - length, first_mismatch, sent[chain][first_mismatch],
           observed[chain][first_mismatch + length]);
    return 1;
  endfunction

  // RUN
  initial begin
    string report;
    int failed;

    if (!$value$plusargs("chain_report=%s", report)) begin
      $fatal(1, "scan shift: no +chain_report=FILE given");
    end
    read_chain_report(report);
    foreach (sent[chain, bit_index]) begin
      sent[chain][bit_index] = 1'($urandom());
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      fork
        automatic int index = chain;
        shift_chain(index);
      join_none
    end
    wait fork;

    failed = 0;
    foreach (expected_length[chain]) begin
      failed += check_chain(chain);
    end
    if (failed == 0) begin
      $display("scan shift: PASS, %0d chains", CHAINS);
    end else begin
      $error("scan shift: FAIL, %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
