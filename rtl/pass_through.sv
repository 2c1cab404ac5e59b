// Pass-through delay
module pass_through (
  input  logic         clk,
  input  logic [271:0] pt_in,
  output logic [271:0] pt_out
);

  logic [271:0] stage1;
  logic [271:0] stage2;

  // Clock the two stages on the free clock because the bus carries new data every cycle.
  always_ff @(posedge clk) begin
    stage1 <= pt_in;
    stage2 <= stage1;
  end

  assign pt_out = stage2;

endmodule
