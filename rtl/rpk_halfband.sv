// Half-band decimator of one rail, symmetric direct form with pre-adders and shift-and-add taps.
module rpk_halfband #(
  parameter int HB_COEFFS = 9
) (
  input  logic               clk,
  input  logic signed [11:0] sample0,      // centre-tap stream
  input  logic signed [11:0] sample1,      // outer-tap stream
  output logic signed [11:0] filtered
);

  import rpk_tables_pkg::*;

  localparam int TAPS = 2 * HB_COEFFS;
  localparam int GROUPS = (HB_COEFFS + 4) / 4;
  localparam int CENTRE_SHIFT = $clog2(HB_CENTRE);

  function automatic int signed_width(input int bound);
    return $clog2(bound + 1) + 1;
  endfunction

  function automatic int term_bound(input int term);
    int coeff;
    if (term == 0) begin
      return HB_CENTRE * 2048;
    end
    coeff = hb_coeff(HB_COEFFS, term);
    return (coeff < 0 ? -coeff : coeff) * 4096;
  endfunction

  function automatic int group_bound(input int group);
    int bound;
    bound = 0;
    for (int term = group; term <= HB_COEFFS; term += GROUPS) begin
      bound += term_bound(term);
    end
    return bound;
  endfunction

  function automatic int total_bound();
    int bound;
    bound = 0;
    for (int group = 0; group < GROUPS; group++) begin
      bound += group_bound(group);
    end
    return bound;
  endfunction

  // Canonic signed digits of a coefficient: one mask for the +1 digits, one for the -1 digits.
  function automatic logic [15:0] csd_mask(input int coeff, input logic negative);
    int rest;
    logic [15:0] mask;
    rest = coeff;
    mask = '0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      if (rest[0]) begin
        mask[bit_index] = rest[1] == negative;
        rest = rest[1] ? rest + 1 : rest - 1;
      end
      rest = rest >>> 1;
    end
    return mask;
  endfunction

  localparam int ACC_WIDTH = signed_width(total_bound());
  localparam logic signed [11:0] LARGEST = 12'sh7FF;
  localparam logic signed [11:0] SMALLEST = 12'sh800;

  logic signed [11:0]          outer [TAPS];
  logic signed [11:0]          outer_delay [1:TAPS-1];
  logic signed [11:0]          centre_delay [1:HB_COEFFS+1];
  logic signed [ACC_WIDTH-1:0] term [HB_COEFFS+1];
  logic signed [ACC_WIDTH-1:0] partial [GROUPS];
  logic signed [ACC_WIDTH-1:0] acc;
  logic signed [ACC_WIDTH-15:0] scaled;

  // DELAY LINES
  assign outer[0] = sample1;

  for (genvar i = 1; i < TAPS; i++) begin : g_outer
    assign outer[i] = outer_delay[i];
  end

  always_ff @(posedge clk) begin
    outer_delay[1] <= sample1;
    for (int i = 2; i < TAPS; i++) begin
      outer_delay[i] <= outer_delay[i-1];
    end
    centre_delay[1] <= sample0;
    for (int i = 2; i <= HB_COEFFS + 1; i++) begin
      centre_delay[i] <= centre_delay[i-1];
    end
  end

  // The centre tap waits two more stages so that it meets the tap products at the group sums.
  assign term[0] = ACC_WIDTH'(centre_delay[HB_COEFFS+1]) <<< CENTRE_SHIFT;

  // PRE-ADDERS AND TAP PRODUCTS
  for (genvar j = 1; j <= HB_COEFFS; j++) begin : g_tap
    localparam int COEFF = hb_coeff(HB_COEFFS, j);
    localparam int WIDTH = signed_width(term_bound(j));
    localparam logic [15:0] PLUS = csd_mask(COEFF, 1'b0);
    localparam logic [15:0] MINUS = csd_mask(COEFF, 1'b1);

    logic signed [12:0]      folded;
    logic signed [WIDTH-1:0] weighted_next;
    logic signed [WIDTH-1:0] weighted;

    always_comb begin
      weighted_next = '0;
      for (int b = 0; b < 16; b++) begin
        if (PLUS[b]) begin
          weighted_next = weighted_next + (WIDTH'(folded) <<< b);
        end
        if (MINUS[b]) begin
          weighted_next = weighted_next - (WIDTH'(folded) <<< b);
        end
      end
    end

    always_ff @(posedge clk) begin
      folded <= 13'(outer[HB_COEFFS-j]) + 13'(outer[HB_COEFFS-1+j]);
      weighted <= weighted_next;
    end

    assign term[j] = ACC_WIDTH'(weighted);
  end

  // GROUP SUMS
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int WIDTH = signed_width(group_bound(g));

    logic signed [WIDTH-1:0] sum_next;
    logic signed [WIDTH-1:0] sum;

    always_comb begin
      sum_next = '0;
      for (int t = g; t <= HB_COEFFS; t += GROUPS) begin
        sum_next = sum_next + WIDTH'(term[t]);
      end
    end

    always_ff @(posedge clk) begin
      sum <= sum_next;
    end

    assign partial[g] = ACC_WIDTH'(sum);
  end

  // FINAL SUM, SCALE AND SATURATE
  always_comb begin
    acc = '0;
    for (int g = 0; g < GROUPS; g++) begin
      acc = acc + partial[g];
    end
  end

  assign scaled = (ACC_WIDTH-14)'(acc >>> 14);

  always_ff @(posedge clk) begin
    if (scaled > 2047) begin
      filtered <= LARGEST;
    end else if (scaled < -2048) begin
      filtered <= SMALLEST;
    end else begin
      filtered <= 12'(scaled);
    end
  end

endmodule
