// vdcm_enc macro access checks

`timescale 1ns/1ps

// Check each read of a coefficient FIFO macro against the words written
// Bind the check to the macro model, because the mutated design is flat and keeps only the macros as instances.
// A core reset discards the FIFO, so the record of stored words is cleared while the core is held in reset.
module fifo_macro_check (
  input logic       clk,
  input logic       ce_in,
  input logic       we_in,
  input logic [6:0] addr_in,
  input logic       armed
);

  bit stored [128];
  bit read_seen = 1'b0;

  always @(posedge clk) begin
    if (!armed) begin
      foreach (stored[i]) stored[i] = 1'b0;
    end else if (ce_in && we_in) begin
      stored[addr_in] = 1'b1;
    end else if (ce_in) begin
      if (!stored[addr_in])
        vdcm_enc_tb.fail($sformatf("%m enabled for a read of word %0d, which holds no unread beat", addr_in));
      stored[addr_in] = 1'b0;
      if (!read_seen) $display("%m: first read checked, word %0d", addr_in);
      read_seen = 1'b1;
    end
  end

endmodule

bind fakeram7_128x64 fifo_macro_check u_fifo_check (
  .clk     (clk),
  .ce_in   (ce_in),
  .we_in   (we_in),
  .addr_in (addr_in),
  .armed   (vdcm_enc_tb.fifo_check_armed)
);
