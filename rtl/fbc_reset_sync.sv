// Reset synchroniser with an SRAM access enable and a scan bypass.
module fbc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n,
  output logic access_enable
);

  logic first_stage;
  logic second_stage;
  logic third_stage;

  // The stages have no reset of their own, so the internal reset asserts and releases only
  // just after a rising edge and never moves a register while rst_n falls.
  always_ff @(posedge clk) begin
    first_stage  <= rst_n;
    second_stage <= first_stage;
    third_stage  <= second_stage;
  end

  // The enable falls one edge before the internal reset and rises with its release, so the
  // SRAMs take no access while the registers that drive them clear.
  assign access_enable = test_mode | (second_stage & third_stage);

  // In scan the pin drives the reset directly, so shift can control it.
  assign rst_sync_n = test_mode ? rst_n : third_stage;

endmodule
