module dtu_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n,
  output logic rst_sync_n
);

  logic sync_meta;
  logic sync_out;

  // The kit has no flop with an asynchronous reset, so the pin is sampled on both
  // edges of reset and must be held low for several cycles.
  always_ff @(posedge clk) begin
    sync_meta <= rst_in_n;
    sync_out <= sync_meta;
  end

  // pin in shift mode
  assign rst_out_n = test_mode ? rst_in_n : sync_out;
  assign rst_sync_n = sync_out;

endmodule
