// Behavioural model of the kit's latch-based clock gate, for Verilator runs of the RTL.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic open_latch;

  always_latch begin
    if (!CLK) open_latch = GATE | SCE;
  end

  assign GCLK = CLK & open_latch;

endmodule
