// Pin timing monitor for one SRAM macro port.
`timescale 1ns/1ps
module sram_pin_monitor #(
  parameter string NAME = "macro",
  parameter int ADDR_BITS = 8
) (
  input logic                 watch,
  input logic                 clk,
  input logic                 men,
  input logic                 wen,
  input logic                 ren,
  input logic [ADDR_BITS-1:0] addr,
  input logic [31:0]          din,
  input logic [31:0]          bm
);

  realtime last_edge = -1.0;
  int      violations = 0;

  always @(posedge clk) last_edge = $realtime;

  task automatic report(string pin);
    violations++;
    if (violations <= 4) begin
      $display("%t %s: %s changes %0.3f ns after the last rising edge of A_CLK", $realtime, NAME, pin,
               $realtime - last_edge);
    end
  endtask

  // A change in the time step of a rising edge lies on the edge. Any other change of the enable,
  // and any other change of a pin that the enable qualifies, falls inside a setup or hold window.
  always @(men) begin
    if (watch && $realtime != last_edge) report("A_MEN");
  end

  always @(wen or ren or addr or din or bm) begin
    if (watch && $realtime != last_edge && men !== 1'b0) report("a pin qualified by A_MEN");
  end

endmodule
