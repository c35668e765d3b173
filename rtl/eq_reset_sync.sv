module eq_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic meta;
  logic held;

  always_ff @(posedge clk) begin
    meta <= !reset_n;
    held <= meta;
  end

  // scan drives the resets straight from the pin, so the synchronizer is bypassed in test mode
  assign reset = test_mode ? !reset_n : held;

endmodule
