// Four-state reset testbench

`timescale 1ns/1ps

module xprop_reset_sim_tb;

  localparam int CORE_RESET_CYCLES = 12;
  localparam int APB_RESET_CYCLES = 4;
  localparam int SETTLE_CYCLES = 200;
  localparam logic [31:0] ID_VALUE = 32'h5644_0001;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // Controls are known, data is left unknown
  logic pix_valid = 1'b0;
  logic pix_ready;
  logic [59:0] pix_data = 'x;
  logic pix_sof = 1'b0;
  logic pix_eol = 1'b0;
  logic qp_valid = 1'b0;
  logic qp_ready;
  logic [6:0] qp_value = 'x;
  logic coef_valid;
  logic coef_ready = 1'b1;
  logic [103:0] coef_data;
  logic [271:0] pt_in = 'x;
  logic [271:0] pt_out;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = 'x;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  vdcm_enc dut (.*);

  always #0.4545 clk = ~clk;
  always #5 pclk = ~pclk;

  int errors = 0;
  bit checking = 0;
  int coef_data_unknown = 0;

  function automatic bit known(logic [103:0] value);
    return !$isunknown(value);
  endfunction

  // Check the clk-domain controls at every rising edge once reset is over
  always @(posedge clk) begin
    if (checking) begin
      if (!known(pix_ready) || !known(qp_ready) || !known(coef_valid) || !known(scan_out)) begin
        if (errors < 10)
          $display("xprop_reset_sim: at %t pix_ready=%b qp_ready=%b coef_valid=%b scan_out=%b",
                   $realtime, pix_ready, qp_ready, coef_valid, scan_out);
        errors++;
      end
      if (coef_valid === 1'b1 && !known(coef_data)) begin
        $display("xprop_reset_sim: at %t coef_data=%h while coef_valid=1", $realtime, coef_data);
        errors++;
      end
      if (coef_valid !== 1'b1 && !known(coef_data)) coef_data_unknown++;
    end
  end

  // Check the pclk-domain controls likewise
  always @(posedge pclk) begin
    if (checking && (!known(apb_pready) || !known(apb_pslverr) || !known(apb_prdata))) begin
      if (errors < 10)
        $display("xprop_reset_sim: at %t apb_pready=%b apb_pslverr=%b apb_prdata=%h", $realtime, apb_pready,
                 apb_pslverr, apb_prdata);
      errors++;
    end
  end

  task automatic apb_read(input logic [11:0] address, input string name);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_paddr = address;
    @(negedge pclk);
    apb_penable = 1'b1;
    #1;
    $display("xprop_reset_sim: read %s = %h (pready %b, pslverr %b)", name, apb_prdata, apb_pready, apb_pslverr);
    if (!known(apb_prdata) || apb_pready !== 1'b1 || apb_pslverr !== 1'b0) begin
      $display("xprop_reset_sim: read of %s returned an unknown or refused response", name);
      errors++;
    end
    if (address == 12'h018 && apb_prdata !== ID_VALUE) begin
      $display("xprop_reset_sim: ID reads %h, not %h", apb_prdata, ID_VALUE);
      errors++;
    end
    @(posedge pclk);
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = '0;
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    $display("xprop_reset_sim: both resets asserted");

    // Release the APB reset first and the core reset after it
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    fork
      begin
        repeat (APB_RESET_CYCLES) @(negedge pclk);
        presetn = 1'b1;
      end
    join_none
    wait (presetn);
    @(negedge clk);
    rst_n = 1'b1;
    $display("xprop_reset_sim: resets released at %t", $realtime);

    // Give both synchronisers their two edges, then check every cycle
    repeat (3) @(posedge pclk);
    checking = 1;
    $display("xprop_reset_sim: checking controls from %t", $realtime);
    repeat (SETTLE_CYCLES) @(posedge clk);

    // Read the registers
    apb_read(12'h000, "CTRL");
    apb_read(12'h004, "WIDTH");
    apb_read(12'h008, "HEIGHT");
    apb_read(12'h00C, "STATUS");
    apb_read(12'h018, "ID");
    repeat (SETTLE_CYCLES) @(posedge clk);

    if (coef_data_unknown) $display("xprop_reset_sim: coef_data unknown in %0d idle cycles", coef_data_unknown);
    if (errors == 0) $display("xprop_reset_sim: PASS");
    else $display("xprop_reset_sim: FAIL (%0d unknown controls)", errors);
    $finish;
  end

endmodule
