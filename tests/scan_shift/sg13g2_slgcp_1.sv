// Zero-delay model of the kit's scan clock gate, which Yosys leaves out when it reads the Liberty file.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);
  logic enable;

  // Enable latch, open while CLK is low
  always_latch
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
