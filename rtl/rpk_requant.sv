// Requantizer that gives the 4-bit and the 2-bit codes of both rails.
module rpk_requant (
  input  logic              clk,
  input  logic signed [9:0] gained_i,
  input  logic signed [9:0] gained_q,
  input  logic [3:0]        k2,
  output logic [3:0]        bin_i,
  output logic [3:0]        bin_q,
  output logic [3:0]        band_i4,
  output logic [3:0]        band_q4,
  output logic [1:0]        band_i2,
  output logic [1:0]        band_q2
);

  logic [3:0] code_i;
  logic [3:0] code_q;
  logic       negative_i;
  logic       negative_q;

  function automatic logic [3:0] code4(input logic signed [9:0] value);
    logic signed [4:0] coarse;
    coarse = 5'(value >>> 5);
    if (coarse > 7) begin
      return 4'd7;
    end
    if (coarse < -8) begin
      return 4'b1000;
    end
    return 4'(coarse);
  endfunction

  function automatic logic [3:0] magnitude_bin(input logic signed [9:0] value);
    logic [8:0] magnitude;
    magnitude = value < 0 ? 9'(-value) : 9'(value);
    return 4'(magnitude >> 5);
  endfunction

  // CODES AND BINS
  always_ff @(posedge clk) begin
    code_i <= code4(gained_i);
    code_q <= code4(gained_q);
    negative_i <= gained_i < 0;
    negative_q <= gained_q < 0;
    bin_i <= magnitude_bin(gained_i);
    bin_q <= magnitude_bin(gained_q);
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    band_i4 <= code_i;
    band_q4 <= code_q;
    band_i2 <= {negative_i, bin_i >= k2};
    band_q2 <= {negative_q, bin_q >= k2};
  end

endmodule
