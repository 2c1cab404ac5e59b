// ICGx1_ASAP7_75t_R clock gate model

// Models the kit cell for simulation only: the enable latch is open while CLK is low.
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input ENA,
  input SE,
  input CLK
);

  logic enable_latch;

  always_latch
    if (!CLK) enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
