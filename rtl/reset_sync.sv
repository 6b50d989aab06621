// Reset synchronizer that asserts and releases on the clock edge.
module reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic rst_pin_synced_n;

  // The pin is sampled as data, not as an asynchronous clear, so the
  // logic behind it enters and leaves reset on the same edge.
  sync_2ff #(
    .WIDTH (1)
  ) u_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_pin_n),
    .q     (rst_pin_synced_n)
  );

  // scan controls the reset straight from the pin
  assign rst_n = test_mode ? rst_pin_n : rst_pin_synced_n;

endmodule
