// Carrier oscillator giving cosine and negated sine for both samples of a cycle.
module rpk_nco (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [31:0]       frequency,
  output logic signed [8:0] cosine0,
  output logic signed [8:0] minus_sine0,
  output logic signed [8:0] cosine1,
  output logic signed [8:0] minus_sine1
);

  import rpk_tables_pkg::*;

  logic [31:0] phase;
  logic [9:0]  index0_next;
  logic [9:0]  index1_next;
  logic [9:0]  index0;
  logic [9:0]  index1;
  logic [7:0]  sine_magnitude0;
  logic [7:0]  cosine_magnitude0;
  logic [7:0]  sine_magnitude1;
  logic [7:0]  cosine_magnitude1;

  function automatic logic signed [8:0] signed_entry(input logic [7:0] magnitude, input logic negative);
    logic signed [8:0] value;
    value = $signed({1'b0, magnitude});
    return negative ? -value : value;
  endfunction

  // PHASE ACCUMULATOR
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + {frequency[30:0], 1'b0};
    end
  end

  // TABLE INDEX
  assign index0_next = phase[31:22];
  assign index1_next = 10'((phase + frequency) >> 22);

  always_ff @(posedge clk) begin
    index0 <= index0_next;
    index1 <= index1_next;
  end

  // QUARTER-WAVE LOOKUP
  // Odd quadrants read the table backwards for the sine and forwards for the cosine. The sine is negative in
  // quadrants 2 and 3, the cosine in quadrants 1 and 2.
  always_comb begin
    sine_magnitude0 = quarter_sine(index0[8] ? ~index0[7:0] : index0[7:0]);
    cosine_magnitude0 = quarter_sine(index0[8] ? index0[7:0] : ~index0[7:0]);
    sine_magnitude1 = quarter_sine(index1[8] ? ~index1[7:0] : index1[7:0]);
    cosine_magnitude1 = quarter_sine(index1[8] ? index1[7:0] : ~index1[7:0]);
  end

  always_ff @(posedge clk) begin
    cosine0 <= signed_entry(cosine_magnitude0, index0[9] ^ index0[8]);
    minus_sine0 <= signed_entry(sine_magnitude0, !index0[9]);
    cosine1 <= signed_entry(cosine_magnitude1, index1[9] ^ index1[8]);
    minus_sine1 <= signed_entry(sine_magnitude1, !index1[9]);
  end

endmodule
