// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_sim_tb;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic pix_valid = 1'b0;
  logic pix_ready;
  logic [59:0] pix_data = '0;
  logic pix_sof = 1'b0;
  logic pix_eol = 1'b0;
  logic qp_valid = 1'b0;
  logic qp_ready;
  logic [6:0] qp_value = '0;
  logic coef_valid;
  logic coef_ready = 1'b0;
  logic [103:0] coef_data;
  logic [271:0] pt_in = '0;
  logic [271:0] pt_out;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  vdcm_enc dut (.*);

  // Run both clocks in phase at 10 ns, as in shift mode
  always #5 clk = ~clk;
  always #5 pclk = ~pclk;

  int cycles;
  int samples;
  logic [31:0] state = 32'h1234_5678;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("scan_shift_sim: no +cycles given");
      $fatal(1);
    end
    samples = $fopen("scan_samples.txt", "w");
    $display("scan_shift_sim: shifting %0d cycles", cycles);

    // Sample scan_out and drive new scan_in between rising edges
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      scan_in = state[15:0];
      $fdisplay(samples, "%b %b", scan_in, scan_out);
      if (cycle % 200 == 0) begin
        $display("scan_shift_sim: cycle %0d", cycle);
        $fflush();
      end
    end

    $fclose(samples);
    $display("scan_shift_sim: shift done");
    $finish;
  end

endmodule
