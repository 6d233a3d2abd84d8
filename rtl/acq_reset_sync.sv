// Reset synchronizer that asserts and releases on clock edges.
module acq_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic meta_q;
  logic sync_q;

  // The pin is sampled as data and clears no flop, so both edges of the internal reset are timed.
  always_ff @(posedge clk) begin
    meta_q <= rst_pin_n;
    sync_q <= meta_q;
  end

  assign rst_sync_n = sync_q | test_mode;

endmodule
