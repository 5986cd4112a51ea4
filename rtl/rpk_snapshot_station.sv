// Pipeline station of the snapshot bus that crosses the block.
module rpk_snapshot_station (
  input  logic        clk,
  input  logic [80:0] data_in,
  output logic [80:0] data_out
);

  always_ff @(posedge clk) begin
    data_out <= data_in;
  end

endmodule
