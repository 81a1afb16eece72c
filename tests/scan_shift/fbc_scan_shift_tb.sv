// Shift test of the eight scan chains of a gate-level netlist of the block.
`timescale 1ns/1ps
module fbc_scan_shift_tb;
  localparam int CHAINS = 8;
  localparam int MARGIN = 256;     // cycles shifted beyond twice the longest chain

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              test_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire               out_valid;
  wire  [1:0]        out_tag;
  wire  [1:0]        out_type;
  wire  [11:0]       out_i;
  wire  [11:0]       out_q;
  wire  [2:0]        alarm;

  int                expected [CHAINS];
  int                measured [CHAINS];
  int                flops;
  int                longest;
  int                cycles;
  int                seed = 32'h5ca9_0001;
  int                total;
  int                failures = 0;
  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] seen [];

  fbc dut (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
    .rx_valid(1'b0), .rx_tag(2'd0), .rx_type(2'd0), .rx_i(12'd0), .rx_q(12'd0),
    .ref_valid(1'b0), .ref_tag(2'd0), .ref_type(2'd0), .ref_i(12'd0), .ref_q(12'd0),
    .out_valid(out_valid), .out_tag(out_tag), .out_type(out_type), .out_i(out_i), .out_q(out_q), .alarm(alarm)
  );

  // 25 MHz shift clock
  always #20 clk = ~clk;

  // A chain of n flip-flops shows at cycle t the bit that entered at cycle t - n, and the reset value 0
  // before that.
  function automatic bit returns_pattern(int c, int length);
    for (int t = 0; t < cycles; t++) begin
      logic bit_in;
      bit_in = t >= length ? sent[t - length][c] : 1'b0;
      if (seen[t][c] !== bit_in)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin
    // EXPECTED LENGTHS
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), expected[c])) begin
        $display("SCAN_SHIFT FAIL: no expected length for chain %0d (+length%0d=)", c, c);
        $finish;
      end
      longest = expected[c] > longest ? expected[c] : longest;
    end
    if (!$value$plusargs("flops=%d", flops)) begin
      $display("SCAN_SHIFT FAIL: no flip-flop count (+flops=)");
      $finish;
    end
    cycles = 2 * longest + MARGIN;
    sent = new[cycles];
    seen = new[cycles];

    // RESET
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // SHIFT
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      seen[t] = scan_out;
      sent[t] = CHAINS'($random(seed));
      scan_in = sent[t];
    end

    // CHAINS
    total = 0;
    for (int c = 0; c < CHAINS; c++) begin
      measured[c] = -1;
      for (int n = 1; n <= cycles - MARGIN && measured[c] < 0; n++)
        if (returns_pattern(c, n))
          measured[c] = n;
      if (measured[c] < 0) begin
        $display("chain %0d: pattern not returned within %0d cycles, expected after %0d", c, cycles - MARGIN,
                 expected[c]);
        failures++;
      end else if (measured[c] != expected[c]) begin
        $display("chain %0d: pattern returned after %0d cycles, expected after %0d", c, measured[c], expected[c]);
        failures++;
      end else begin
        $display("chain %0d: pattern returned after %0d cycles, as expected", c, measured[c]);
      end
      total += measured[c] > 0 ? measured[c] : 0;
    end

    // FLIP-FLOP COUNT
    if (total != flops) begin
      $display("chains hold %0d flip-flops, the netlist has %0d", total, flops);
      failures++;
    end else begin
      $display("chains hold all %0d flip-flops of the netlist", flops);
    end

    if (failures == 0)
      $display("SCAN_SHIFT PASS");
    else
      $display("SCAN_SHIFT FAIL: %0d errors", failures);
    $finish;
  end
endmodule
