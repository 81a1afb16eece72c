// Four-state check that no control output of the block is unknown once reset has acted.
`timescale 1ns/1ps
module fbc_reset_x_tb;
  logic        clk = 1'b0;
  logic        rst_n = 1'bx;
  logic        rx_valid = 1'bx;
  logic [1:0]  rx_tag = 'x;
  logic [1:0]  rx_type = 'x;
  logic [11:0] rx_i = 'x;
  logic [11:0] rx_q = 'x;
  logic        ref_valid = 1'bx;
  logic [1:0]  ref_tag = 'x;
  logic [1:0]  ref_type = 'x;
  logic [11:0] ref_i = 'x;
  logic [11:0] ref_q = 'x;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  logic        out_valid;
  logic [1:0]  out_tag;
  logic [1:0]  out_type;
  logic [11:0] out_i;
  logic [11:0] out_q;
  logic [2:0]  alarm;
  logic [7:0]  scan_out;
  int          unknown = 0;

  fbc dut (.*);

  always #4.1665 clk = ~clk;

  // RESET FROM AN UNKNOWN START
  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b0;
    rx_valid = 1'b0;
    ref_valid = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;

    // CONTROL OUTPUTS AFTER RESET
    repeat (400) begin
      @(negedge clk);
      if ((^{out_valid, alarm, scan_out}) === 1'bx) begin
        unknown++;
        if (unknown <= 5) $display("unknown control output at %0t: out_valid %b alarm %b scan_out %b", $time, out_valid, alarm, scan_out);
      end
      if (out_valid === 1'b1 && (^{out_tag, out_type}) === 1'bx) begin
        unknown++;
        if (unknown <= 5) $display("unknown tag or type with out_valid at %0t", $time);
      end
    end
    if (unknown == 0) $display("RESET_X PASS");
    else $display("RESET_X FAIL: %0d unknown cycles", unknown);
    $finish;
  end
endmodule
