// Reset synchronizer that asserts and releases the reset at a clock edge of its own domain.
module rpk_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic first_stage;
  logic second_stage;

  // Both stages sample the pin without an asynchronous clear, so the assertion is synchronized as well as the
  // release and a transfer between the clocks never sees a reset in the middle of a cycle.
  always_ff @(posedge clk) begin
    first_stage <= reset_in_n;
    second_stage <= first_stage;
  end

  // TEST BYPASS
  assign reset_out_n = test_mode ? reset_in_n : second_stage;

endmodule
