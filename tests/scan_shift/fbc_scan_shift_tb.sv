// Shift check of the eight scan chains of a netlist of the block.
`timescale 1ns/1ps
module fbc_scan_shift_tb;
  localparam int CYCLES = 2200;
  localparam int LONGEST = 1500;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = 8'h00;
  logic [7:0]  scan_out;
  logic        out_valid;
  logic [1:0]  out_tag;
  logic [1:0]  out_type;
  logic [11:0] out_i;
  logic [11:0] out_q;
  logic [2:0]  alarm;
  logic [7:0]  sent [CYCLES];
  logic [7:0]  seen [CYCLES];
  int          failures = 0;

  fbc dut (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
    .rx_valid(1'b0), .rx_tag(2'd0), .rx_type(2'd0), .rx_i(12'd0), .rx_q(12'd0),
    .ref_valid(1'b0), .ref_tag(2'd0), .ref_type(2'd0), .ref_i(12'd0), .ref_q(12'd0),
    .out_valid(out_valid), .out_tag(out_tag), .out_type(out_type), .out_i(out_i), .out_q(out_q), .alarm(alarm)
  );

  // Shift clock at 25 MHz.
  always #20 clk = ~clk;

  // SHIFT A RANDOM PATTERN
  initial begin
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);
      sent[t] = 8'($urandom);
      scan_in = sent[t];
      @(posedge clk);
      #15;
      seen[t] = scan_out;
    end

    // LENGTH OF EACH CHAIN
    // A chain of n flip-flops returns the bit that entered n edges earlier.
    for (int c = 0; c < 8; c++) begin
      int length = -1;
      for (int n = 1; n <= LONGEST && length < 0; n++) begin
        bit same = 1'b1;
        for (int t = n; t < CYCLES; t++) begin
          if (seen[t - 1][c] !== sent[t - n][c]) begin
            same = 1'b0;
            break;
          end
        end
        if (same) length = n;
      end
      if (length < 0) begin
        $display("chain %0d: scan_out does not return the pattern of scan_in (last bits seen %b%b%b%b)", c,
                 seen[CYCLES - 4][c], seen[CYCLES - 3][c], seen[CYCLES - 2][c], seen[CYCLES - 1][c]);
        failures++;
      end else begin
        $display("chain %0d: %0d flip-flops", c, length);
      end
    end
    if (failures == 0) $display("SCAN_SHIFT PASS");
    else $display("SCAN_SHIFT FAIL: %0d chains", failures);
    $finish;
  end
endmodule
