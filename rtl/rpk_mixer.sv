// Complex mixer that moves both real samples of a cycle to baseband.
module rpk_mixer (
  input  logic               clk,
  input  logic [19:0]        adc_data,
  input  logic signed [8:0]  cosine0,
  input  logic signed [8:0]  minus_sine0,
  input  logic signed [8:0]  cosine1,
  input  logic signed [8:0]  minus_sine1,
  output logic signed [11:0] mixed0_i,
  output logic signed [11:0] mixed0_q,
  output logic signed [11:0] mixed1_i,
  output logic signed [11:0] mixed1_q
);

  logic [19:0]        sample_in;
  logic [19:0]        sample;              // aligned with the table output
  logic signed [9:0]  sample0;
  logic signed [9:0]  sample1;
  logic signed [18:0] product0_i;
  logic signed [18:0] product0_q;
  logic signed [18:0] product1_i;
  logic signed [18:0] product1_q;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    sample_in <= adc_data;
    sample <= sample_in;
  end

  assign sample0 = $signed(sample[9:0]);
  assign sample1 = $signed(sample[19:10]);

  // MULTIPLIERS
  assign product0_i = sample0 * cosine0;
  assign product0_q = sample0 * minus_sine0;
  assign product1_i = sample1 * cosine1;
  assign product1_q = sample1 * minus_sine1;

  always_ff @(posedge clk) begin
    mixed0_i <= 12'(product0_i >>> 6);
    mixed0_q <= 12'(product0_q >>> 6);
    mixed1_i <= 12'(product1_i >>> 6);
    mixed1_q <= 12'(product1_q >>> 6);
  end

endmodule
