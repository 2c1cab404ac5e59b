// Reset synchroniser
module rst_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic rst_stage1;
  logic rst_stage2;

  // Pass both edges of the raw reset through plain flops so that assertion is synchronous as well as release.
  always_ff @(posedge clk) begin
    rst_stage1 <= rst_n_in;
    rst_stage2 <= rst_stage1;
  end

  assign rst_n_out = rst_stage2;

endmodule
