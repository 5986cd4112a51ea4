// Alignment register stage between the four channels and the packer.
module rpk_band_align (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0][3:0] channel_i4,
  input  logic [3:0][3:0] channel_q4,
  input  logic [3:0][1:0] channel_i2,
  input  logic [3:0][1:0] channel_q2,
  input  logic [3:0]      channel_valid,
  output logic [3:0][3:0] band_i4,
  output logic [3:0][3:0] band_q4,
  output logic [3:0][1:0] band_i2,
  output logic [3:0][1:0] band_q2,
  output logic [3:0]      band_valid
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_valid <= '0;
    end else begin
      band_valid <= channel_valid;
    end
  end

  always_ff @(posedge clk) begin
    band_i4 <= channel_i4;
    band_q4 <= channel_q4;
    band_i2 <= channel_i2;
    band_q2 <= channel_q2;
  end

endmodule
