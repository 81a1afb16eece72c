// Resets that fall just before the clock edge of an SRAM write, driven through the ports.
`timescale 1ns/1ps
module fbc_sram_reset_tb;
  localparam real PERIOD = 8.334;              // whole picoseconds in each half period
  localparam real LEAD = 0.5;                  // rst_n falls this long before the edge
  localparam logic [1:0] GLOBAL = 2'd3;
  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] ROTATION = 8'h00;
  localparam logic [7:0] SWAP = 8'h09;
  localparam logic [7:0] TAP_ADDR = 8'h06;
  localparam logic [7:0] TAP_DATA_LO = 8'h07;
  localparam logic [7:0] TAP_DATA_HI = 8'h08;
  localparam logic [7:0] MEM_ADDR = 8'h01;
  localparam logic [7:0] MEM_DATA_LO = 8'h02;
  localparam logic [7:0] MEM_DATA_HI = 8'h03;
  localparam int TAP_A = 0;
  localparam int TAP_B = 1;
  localparam int PATTERN = 2;
  localparam int FRAME_SAMPLES = 5300;         // the frame mark, 3,160 skipped and 2,048 captured, and a margin
  localparam int SAMPLE_SPACING = 6;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        rx_valid = 1'b0;
  logic [1:0]  rx_tag = '0;
  logic [1:0]  rx_type = '0;
  logic [11:0] rx_i = '0;
  logic [11:0] rx_q = '0;
  logic        ref_valid = 1'b0;
  logic [1:0]  ref_tag = '0;
  logic [1:0]  ref_type = '0;
  logic [11:0] ref_i = '0;
  logic [11:0] ref_q = '0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic        out_valid;
  logic [1:0]  out_tag;
  logic [1:0]  out_type;
  logic [11:0] out_i;
  logic [11:0] out_q;
  logic [2:0]  alarm;
  logic [7:0]  scan_out;

  fbc dut (.*);

  always #(PERIOD / 2.0) clk = ~clk;

  // Rising edge n lies at (n - 0.5) periods, so edge numbers follow from the time alone.
  function automatic int edge_count();
    return $rtoi($realtime / PERIOD + 0.5 + 1.0e-6);
  endfunction

  // PIN MONITORS
  bit watch = 1'b0;                            // off until the power-up reset has acted
  sram_pin_monitor #(.NAME("tap bank A")) u_monitor_tap_a (.watch (watch),
    .clk (dut.u_tap_a.u_macro.A_CLK), .men (dut.u_tap_a.u_macro.A_MEN), .wen (dut.u_tap_a.u_macro.A_WEN),
    .ren (dut.u_tap_a.u_macro.A_REN), .addr (dut.u_tap_a.u_macro.A_ADDR), .din (dut.u_tap_a.u_macro.A_DIN),
    .bm (dut.u_tap_a.u_macro.A_BM));
  sram_pin_monitor #(.NAME("tap bank B")) u_monitor_tap_b (
    .watch (watch), .clk (dut.u_tap_b.u_macro.A_CLK), .men (dut.u_tap_b.u_macro.A_MEN), .wen (dut.u_tap_b.u_macro.A_WEN),
    .ren (dut.u_tap_b.u_macro.A_REN), .addr (dut.u_tap_b.u_macro.A_ADDR), .din (dut.u_tap_b.u_macro.A_DIN),
    .bm (dut.u_tap_b.u_macro.A_BM));
  sram_pin_monitor #(.NAME("pattern memory")) u_monitor_pattern (
    .watch (watch), .clk (dut.u_pattern.u_macro.A_CLK), .men (dut.u_pattern.u_macro.A_MEN), .wen (dut.u_pattern.u_macro.A_WEN),
    .ren (dut.u_pattern.u_macro.A_REN), .addr (dut.u_pattern.u_macro.A_ADDR), .din (dut.u_pattern.u_macro.A_DIN),
    .bm (dut.u_pattern.u_macro.A_BM));
  sram_pin_monitor #(.NAME("spectrum bank A")) u_monitor_spectrum_a (
    .watch (watch), .clk (dut.u_spectrum_a.u_macro.A_CLK), .men (dut.u_spectrum_a.u_macro.A_MEN),
    .wen (dut.u_spectrum_a.u_macro.A_WEN), .ren (dut.u_spectrum_a.u_macro.A_REN),
    .addr (dut.u_spectrum_a.u_macro.A_ADDR), .din (dut.u_spectrum_a.u_macro.A_DIN),
    .bm (dut.u_spectrum_a.u_macro.A_BM));
  sram_pin_monitor #(.NAME("spectrum bank B")) u_monitor_spectrum_b (
    .watch (watch), .clk (dut.u_spectrum_b.u_macro.A_CLK), .men (dut.u_spectrum_b.u_macro.A_MEN),
    .wen (dut.u_spectrum_b.u_macro.A_WEN), .ren (dut.u_spectrum_b.u_macro.A_REN),
    .addr (dut.u_spectrum_b.u_macro.A_ADDR), .din (dut.u_spectrum_b.u_macro.A_DIN),
    .bm (dut.u_spectrum_b.u_macro.A_BM));
  sram_pin_monitor #(.NAME("history port A"), .ADDR_BITS(9)) u_monitor_history_a (
    .watch (watch), .clk (dut.u_history.u_macro.A_CLK), .men (dut.u_history.u_macro.A_MEN), .wen (dut.u_history.u_macro.A_WEN),
    .ren (dut.u_history.u_macro.A_REN), .addr (dut.u_history.u_macro.A_ADDR), .din (dut.u_history.u_macro.A_DIN),
    .bm (dut.u_history.u_macro.A_BM));
  sram_pin_monitor #(.NAME("history port B"), .ADDR_BITS(9)) u_monitor_history_b (
    .watch (watch), .clk (dut.u_history.u_macro.B_CLK), .men (dut.u_history.u_macro.B_MEN), .wen (dut.u_history.u_macro.B_WEN),
    .ren (dut.u_history.u_macro.B_REN), .addr (dut.u_history.u_macro.B_ADDR), .din (dut.u_history.u_macro.B_DIN),
    .bm (dut.u_history.u_macro.B_BM));

  function automatic int pin_violations();
    return u_monitor_tap_a.violations + u_monitor_tap_b.violations + u_monitor_pattern.violations
         + u_monitor_spectrum_a.violations + u_monitor_spectrum_b.violations
         + u_monitor_history_a.violations + u_monitor_history_b.violations;
  endfunction

  // MEMORY CONTENTS
  logic [31:0] saved [3][256];

  function automatic logic [31:0] word_of(int memory, int address);
    case (memory)
      TAP_A:   return dut.u_tap_a.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      TAP_B:   return dut.u_tap_b.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      default: return dut.u_pattern.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
    endcase
  endfunction

  function automatic string memory_name(int memory);
    return memory == TAP_A ? "tap bank A" : memory == TAP_B ? "tap bank B" : "the pattern memory";
  endfunction

  function automatic void save_contents();
    for (int memory = 0; memory < 3; memory++) begin
      for (int address = 0; address < 256; address++) saved[memory][address] = word_of(memory, address);
    end
  endfunction

  // WRITE CAPTURE
  // The first write of a kept macro after arming, as the macro samples it.
  bit          capture_armed = 1'b0;
  bit          captured = 1'b0;
  int          captured_memory;
  int          captured_address;
  logic [31:0] captured_data;
  int          captured_edge;

  task automatic capture(int memory, logic men, logic wen, logic [7:0] address, logic [31:0] data);
    if (capture_armed && !captured && men === 1'b1 && wen === 1'b1) begin
      captured = 1'b1;
      captured_memory = memory;
      captured_address = int'(address);
      captured_data = data;
      captured_edge = edge_count();
    end
  endtask

  always @(posedge dut.u_tap_a.u_macro.A_CLK)
    capture(TAP_A, dut.u_tap_a.u_macro.A_MEN, dut.u_tap_a.u_macro.A_WEN, dut.u_tap_a.u_macro.A_ADDR,
            dut.u_tap_a.u_macro.A_DIN);
  always @(posedge dut.u_tap_b.u_macro.A_CLK)
    capture(TAP_B, dut.u_tap_b.u_macro.A_MEN, dut.u_tap_b.u_macro.A_WEN, dut.u_tap_b.u_macro.A_ADDR,
            dut.u_tap_b.u_macro.A_DIN);
  always @(posedge dut.u_pattern.u_macro.A_CLK)
    capture(PATTERN, dut.u_pattern.u_macro.A_MEN, dut.u_pattern.u_macro.A_WEN, dut.u_pattern.u_macro.A_ADDR,
            dut.u_pattern.u_macro.A_DIN);

  // WRITE RECORD
  // Every write of a kept macro while recording, as the macro samples it.
  bit          recording = 1'b0;
  int          write_count = 0;
  int          write_memory [$];
  int          write_address [$];
  logic [31:0] write_data [$];
  int          write_at [$];

  task automatic record(int memory, logic men, logic wen, logic [7:0] address, logic [31:0] data);
    if (recording && men === 1'b1 && wen === 1'b1) begin
      write_memory.push_back(memory);
      write_address.push_back(int'(address));
      write_data.push_back(data);
      write_at.push_back(edge_count());
    end
  endtask

  always @(posedge dut.u_tap_a.u_macro.A_CLK)
    record(TAP_A, dut.u_tap_a.u_macro.A_MEN, dut.u_tap_a.u_macro.A_WEN, dut.u_tap_a.u_macro.A_ADDR,
           dut.u_tap_a.u_macro.A_DIN);
  always @(posedge dut.u_tap_b.u_macro.A_CLK)
    record(TAP_B, dut.u_tap_b.u_macro.A_MEN, dut.u_tap_b.u_macro.A_WEN, dut.u_tap_b.u_macro.A_ADDR,
           dut.u_tap_b.u_macro.A_DIN);
  always @(posedge dut.u_pattern.u_macro.A_CLK)
    record(PATTERN, dut.u_pattern.u_macro.A_MEN, dut.u_pattern.u_macro.A_WEN, dut.u_pattern.u_macro.A_ADDR,
           dut.u_pattern.u_macro.A_DIN);

  // CONTROL WORDS
  int words_sent = 0;

  // A word set up at a falling edge is taken at the next rising edge, whose number is returned.
  task automatic send(input logic [1:0] tag, input logic [7:0] address, input logic [15:0] data,
                      output int taken);
    @(negedge clk);
    rx_valid = 1'b1;
    rx_tag = tag;
    rx_type = 2'd2;
    rx_i = {address, data[15:12]};
    rx_q = data[11:0];
    taken = edge_count() + 1;
    words_sent++;
    @(negedge clk);
    rx_valid = 1'b0;
    rx_type = 2'd0;
  endtask

  task automatic idle(int edges);
    repeat (edges) @(negedge clk);
  endtask

  task automatic write_tap(logic [1:0] ensemble, logic [5:0] tap, logic [31:0] value, output int taken);
    int ignored;
    send(ensemble, TAP_ADDR, {10'd0, tap}, ignored);
    send(ensemble, TAP_DATA_LO, value[15:0], ignored);
    send(ensemble, TAP_DATA_HI, value[31:16], taken);
  endtask

  task automatic write_pattern(logic [7:0] address, logic [31:0] value, output int taken);
    int ignored;
    send(GLOBAL, MEM_ADDR, {8'd0, address}, ignored);
    send(GLOBAL, MEM_DATA_LO, value[15:0], ignored);
    send(GLOBAL, MEM_DATA_HI, value[31:16], taken);
  endtask

  // RESET
  // rst_n falls LEAD before rising edge fall_edge and rises at the falling edge after `length` edges low.
  task automatic reset_at(int fall_edge, int length);
    realtime fall;
    fall = (real'(fall_edge) - 0.5) * PERIOD - LEAD;
    if (fall <= $realtime) begin
      fail($sformatf("reset at edge %0d scheduled too late", fall_edge));
      return;
    end
    #(fall - $realtime);
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // TEST STATE
  int failures = 0;
  int episodes = 0;

  function automatic void report_pins(string what, int pins_before);
    if (pin_violations() > pins_before)
      $display("%s: %0d pin changes away from a clock edge", what, pin_violations() - pins_before);
  endfunction

  task automatic fail(string text);
    failures++;
    if (failures <= 20) $display("%t FAIL %s", $realtime, text);
  endtask

  // Every word keeps its saved value except the target, which holds the new value when its write
  // edge came before the fall of rst_n, the old one when it came two or more edges after it, and
  // either at the two edges in between.
  task automatic check_contents(int memory, int address, logic [31:0] old_value, logic [31:0] new_value,
                                int write_edge, int fall_edge, string what);
    logic [31:0] seen;
    for (int m = 0; m < 3; m++) begin
      for (int a = 0; a < 256; a++) begin
        seen = word_of(m, a);
        if (m == memory && a == address) begin
          if (write_edge < fall_edge && seen !== new_value)
            fail($sformatf("%s: word %0d:%0d is %h, the write before the reset gave %h", what, m, a, seen, new_value));
          else if (write_edge >= fall_edge + 2 && seen !== old_value)
            fail($sformatf("%s: word %0d:%0d is %h, the write after the reset was to keep %h", what, m, a, seen, old_value));
          else if (seen !== old_value && seen !== new_value)
            fail($sformatf("%s: word %0d:%0d is %h, neither %h nor %h", what, m, a, seen, old_value, new_value));
        end else if (seen !== saved[m][a]) begin
          fail($sformatf("%s: word %0d:%0d changed from %h to %h", what, m, a, saved[m][a], seen));
        end
      end
    end
  endtask

  // One write is made without a reset to find its macro, address and write edge, then again
  // with new data and rst_n falling `offset` edges after that write edge.
  task automatic episode(bit pattern, logic [1:0] ensemble, bit swap, logic [7:0] index, int offset, int length);
    int taken;
    int latency;
    int memory;
    int address;
    int write_edge;
    int fall_edge;
    int first_word;
    int pins_before;
    logic [31:0] old_value;
    logic [31:0] new_value;
    string what;

    if (swap) send(ensemble, SWAP, 16'd0, taken);
    old_value = $urandom;
    new_value = $urandom;
    captured = 1'b0;
    capture_armed = 1'b1;
    if (pattern) write_pattern(index, old_value, taken);
    else write_tap(ensemble, index[5:0], old_value, taken);
    idle(12);
    capture_armed = 1'b0;
    if (pattern) what = $sformatf("pattern word %0d, offset %0d", index, offset);
    else what = $sformatf("tap %0d of ensemble %0d (swap %0d), offset %0d", index, ensemble, swap, offset);
    if (!captured || captured_data !== old_value) begin
      fail($sformatf("%s: no write of %h seen without a reset", what, old_value));
      return;
    end
    latency = captured_edge - taken;
    if (episodes == 0) $display("write edge %0d after the last data word, in %s", latency, memory_name(captured_memory));
    memory = captured_memory;
    address = captured_address;

    save_contents();
    pins_before = pin_violations();
    first_word = words_sent;
    fork
      if (pattern) write_pattern(index, new_value, taken);
      else write_tap(ensemble, index[5:0], new_value, taken);
      begin
        // The data words follow each other two edges apart.
        wait (words_sent == first_word + 2);
        write_edge = edge_count() + 1 + 2 + latency;
        fall_edge = write_edge + offset;
        reset_at(fall_edge, length);
      end
    join
    if (write_edge != taken + latency) fail($sformatf("%s: bench schedule off by %0d", what, taken + latency - write_edge));
    idle(8);
    check_contents(memory, address, old_value, new_value, write_edge, fall_edge, what);
    report_pins(what, pins_before);
    episodes++;
  endtask

  // REFRESH UPDATE
  // Ensemble 0 is enabled with rotation on and gets a frame mark and a frame of samples, closer
  // together than the link carries them so that the update comes sooner. Its samples leave
  // uncancelled, which the refresh takes as they are.
  task automatic refresh_frame(output int mark_edge);
    int taken;
    send(2'd0, CTRL, 16'd1, taken);
    send(GLOBAL, ROTATION, 16'd1, taken);
    idle(20);
    for (int n = 0; n < FRAME_SAMPLES; n++) begin
      @(negedge clk);
      rx_valid = 1'b1;
      rx_tag = 2'd0;
      rx_type = n == 0 ? 2'd1 : 2'd0;
      rx_i = 12'($urandom_range(1023)) - 12'd512;
      rx_q = 12'($urandom_range(1023)) - 12'd512;
      if (n == 0) mark_edge = edge_count() + 1;
      @(negedge clk);
      rx_valid = 1'b0;
      rx_type = 2'd0;
      idle(SAMPLE_SPACING - 2);
    end
  endtask

  function automatic void clear_record();
    write_memory.delete();
    write_address.delete();
    write_data.delete();
    write_at.delete();
  endfunction

  // A kept word holds its saved value or the data of a recorded write made before the internal
  // reset. No write may reach a kept macro from the second edge after the fall of rst_n on.
  task automatic check_record(int fall_edge, string what);
    logic [31:0] seen;
    bit          found;
    foreach (write_at[i]) begin
      if (write_at[i] >= fall_edge + 2)
        fail($sformatf("%s: write of word %0d:%0d at edge %0d, %0d edges after the fall of rst_n", what,
                       write_memory[i], write_address[i], write_at[i], write_at[i] - fall_edge));
    end
    for (int m = 0; m < 3; m++) begin
      for (int a = 0; a < 256; a++) begin
        seen = word_of(m, a);
        found = seen === saved[m][a];
        for (int i = 0; i < write_at.size(); i++) begin
          found |= write_memory[i] == m && write_address[i] == a && write_at[i] < fall_edge + 2
                   && seen === write_data[i];
        end
        if (!found) fail($sformatf("%s: word %0d:%0d is %h, written by no access", what, m, a, seen));
      end
    end
  endtask

  // The first run finds the update's writes, the others drop rst_n around one of them.
  task automatic refresh_episodes();
    int mark_edge;
    int first_write;
    int last_write;
    int target;
    int fall_edge;
    int writes;
    int pins_before;
    string what;

    save_contents();
    clear_record();
    recording = 1'b1;
    refresh_frame(mark_edge);
    idle(6000);
    recording = 1'b0;
    writes = write_at.size();
    if (writes < 60) begin
      fail($sformatf("refresh: %0d tap writes without a reset, not the 60 of an update", writes));
      return;
    end
    first_write = write_at[0] - mark_edge;
    last_write = write_at[writes - 1] - mark_edge;
    target = write_at[writes / 2] - mark_edge;
    $display("refresh: %0d tap writes from edge %0d to %0d after the frame mark", writes, first_write, last_write);
    reset_at(edge_count() + 2, 2);
    idle(8);
    mark_edge = 0;

    for (int offset = -1; offset <= 1; offset++) begin
      $sformat(what, "refresh update, offset %0d from write %0d", offset, writes / 2);
      save_contents();
      pins_before = pin_violations();
      clear_record();
      recording = 1'b1;
      fork
        refresh_frame(mark_edge);
        begin
          wait (mark_edge > 0);
          fall_edge = mark_edge + target + offset;
          reset_at(fall_edge, 2);
        end
      join_any
      wait fork;
      idle(8);
      recording = 1'b0;
      check_record(fall_edge, what);
      report_pins(what, pins_before);
      mark_edge = 0;
      episodes++;
    end
  endtask

  // LOAD, THEN RESET AROUND WRITES
  initial begin
    int taken;
    int filled;
    idle(4);
    rst_n = 1'b1;
    idle(6);

    // every tap word of both banks and every pattern word
    send(GLOBAL, MEM_ADDR, 16'd0, taken);
    for (int a = 0; a < 256; a++) begin
      logic [31:0] value;
      value = $urandom;
      send(GLOBAL, MEM_DATA_LO, value[15:0], taken);
      send(GLOBAL, MEM_DATA_HI, value[31:16], taken);
    end
    for (int e = 0; e < 3; e++) begin
      for (int bank = 0; bank < 2; bank++) begin
        send(e[1:0], TAP_ADDR, 16'd0, taken);
        for (int k = 0; k < 64; k++) begin
          logic [31:0] value;
          value = $urandom;
          send(e[1:0], TAP_DATA_LO, value[15:0], taken);
          send(e[1:0], TAP_DATA_HI, value[31:16], taken);
        end
        send(e[1:0], SWAP, 16'd0, taken);
      end
    end
    idle(10);
    watch = 1'b1;
    filled = 0;
    for (int m = 0; m < 3; m++) begin
      for (int a = 0; a < 256; a++) filled += !$isunknown(word_of(m, a));
    end
    $display("%0d of 768 words loaded", filled);

    for (int offset = -2; offset <= 2; offset++) begin
      for (int e = 0; e < 3; e++) begin
        episode(1'b0, e[1:0], 1'b0, 8'($urandom_range(63)), offset, 2 + (e % 2));
        episode(1'b0, e[1:0], 1'b1, 8'($urandom_range(63)), offset, 2);
      end
      episode(1'b1, GLOBAL, 1'b0, 8'($urandom_range(255)), offset, 2);
      episode(1'b1, GLOBAL, 1'b0, 8'($urandom_range(255)), offset, 3);
    end

    refresh_episodes();

    $display("%0d resets, %0d pin changes away from a clock edge, %0d other failures", episodes, pin_violations(),
             failures);
    if (failures == 0 && pin_violations() == 0 && episodes == 43) $display("SRAM_RESET PASS");
    else $display("SRAM_RESET FAIL");
    $finish;
  end

endmodule
