// 256x128 SRAM wrapper
module sram_256x128 (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // Hold the macro disabled in test mode so that scan shift and capture never touch it.
  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (ce & ~test_mode),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
