// The band_valid that the packer sees, as a function of its own band_enable history.
module channel_validity #(
  parameter int HB_COEFFS = 7
) (
  input  logic       clk,
  input  logic [3:0] band_enable,
  output logic [3:0] window_full
);

  // The channel's validity logic (rpk_channel, VALIDITY) counts FILL cycles of band_enable and registers the
  // result in band_valid, and the band-align register (rpk_band_align) adds a cycle. So outside reset the
  // packer's band_valid is 1 in cycle t exactly when band_enable was high in every cycle from t - 2 - FILL to t - 2.
  localparam int FILL = 2 * HB_COEFFS + 10;
  localparam int WINDOW = FILL + 1;

  logic [3:0][5:0] enable_run = '0;       // cycles of band_enable high up to the last one, at most WINDOW
  logic [3:0]      full = '0;

  always @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (!band_enable[b]) begin
        enable_run[b] <= 6'd0;
      end else if (enable_run[b] != 6'(WINDOW)) begin
        enable_run[b] <= enable_run[b] + 6'd1;
      end
      full[b] <= enable_run[b] == 6'(WINDOW);
    end
  end

  assign window_full = full;

endmodule
