`timescale 1ns / 1ps

module fbc_tb;

  // SIZES AND TIMES
  localparam int STIMULUS_DEPTH = 1 << 20;
  localparam int EXPECTED_DEPTH = 1 << 20;
  localparam int ALARM_DEPTH = 1 << 16;
  localparam int INFLIGHT_DEPTH = 256;
  localparam int REPORT_LIMIT = 8;
  localparam int RESET_EDGES = 4;
  localparam int FIRST_EDGE = RESET_EDGES + 2;  // edge of cycle 0
  localparam int RESET_ACTED = 3 - FIRST_EDGE;   // first cycle after the power-up reset has cleared
  localparam int TAIL_CYCLES = 200;
  localparam int WATCHDOG_CYCLES = 200000;
  localparam int ALARM_DELAY = 4;
  localparam int REFRESH_CYCLES = 8000;         // taps ready after the last captured sample
  localparam int STATUS_PATH = 4;               // taps ready to the done word on out_*

  localparam logic [63:0] EMPTY64 = '1;
  localparam logic [31:0] EMPTY32 = '1;

  // FAILURE CLASSES
  localparam int SAMPLES = 0;
  localparam int STATUS = 1;
  localparam int ALARMS = 2;
  localparam int LINK = 3;
  localparam int CASE = 4;

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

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

  logic        out_valid;
  logic [1:0]  out_tag;
  logic [1:0]  out_type;
  logic [11:0] out_i;
  logic [11:0] out_q;
  logic [2:0]  alarm;

  fbc dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .rx_valid  (rx_valid),
    .rx_tag    (rx_tag),
    .rx_type   (rx_type),
    .rx_i      (rx_i),
    .rx_q      (rx_q),
    .ref_valid (ref_valid),
    .ref_tag   (ref_tag),
    .ref_type  (ref_type),
    .ref_i     (ref_i),
    .ref_q     (ref_q),
    .out_valid (out_valid),
    .out_tag   (out_tag),
    .out_type  (out_type),
    .out_i     (out_i),
    .out_q     (out_q),
    .alarm     (alarm),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // CLOCK
  real period_ns = 8.333;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.333;
    end
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // CASE FILES
  string test_name = "";
  logic [63:0] stimulus [STIMULUS_DEPTH];
  logic [31:0] expected [EXPECTED_DEPTH];
  logic [63:0] alarms [ALARM_DEPTH];
  int stimulus_count = 0;
  int expected_count = 0;
  int alarm_count = 0;
  int expected_samples = 0;
  int expected_status = 0;
  int last_cycle = 0;

  // RUN STATE
  int failures [5] = '{default: 0};
  bit loaded = 1'b0;
  bit finished = 1'b0;
  int stimulus_index = 0;
  int previous_cycle = 0;
  int end_cycle = -1;

  int reset_release = RESET_EDGES - FIRST_EDGE;
  int accept_cycle = RESET_EDGES - FIRST_EDGE + 3;
  int quiet_from = 1;  // empty window until the first reset word
  int quiet_word_until = 0;
  int quiet_sample_until = 0;
  int withheld_samples = 0;

  bit suspend_open = 1'b0;
  int suspend_from = 1;  // likewise until the first code 2 marker
  int suspend_until = 0;
  int ignored_words = 0;

  int inflight_cycle [INFLIGHT_DEPTH];
  bit inflight_mark [INFLIGHT_DEPTH];
  int inflight_latency [INFLIGHT_DEPTH];
  bit inflight_exact [INFLIGHT_DEPTH];
  int inflight_head = 0;
  int inflight_count = 0;
  int latency_first = -1;
  int latency_max = 0;
  int latency_samples = 0;

  int sample_pointer = 0;
  int status_pointer = 0;
  int sample_ordinal = 0;
  int status_ordinal = 0;

  int alarm_line = 0;
  logic [2:0] alarm_value = 3'd0;
  int alarm_from = -FIRST_EDGE;

  bit refresh_waiting = 1'b0;
  bit refresh_late = 1'b0;
  int refresh_start = 0;
  int refresh_latency = 0;    // cycles from the last captured sample to the done word
  bit refresh_exact = 1'b0;   // else the earliest latency
  int refresh_marks = 0;
  int refresh_figures = 0;

  logic [15:0] counter_word [4] = '{default: 16'd0};
  bit [3:0] counter_seen = 4'd0;

  // CHECK TASKS
  function automatic int word_cycle(logic [63:0] word);
    return int'(word[63:32]);
  endfunction

  function automatic bit is_status_kind(logic [31:0] word);
    return word[30];
  endfunction

  function automatic bit is_sample(logic [1:0] tag, logic [1:0] word_type);
    return tag != 2'd3 && word_type <= 2'd1;
  endfunction

  task automatic flag(int check, string text);
    failures[check] = failures[check] + 1;
    if (failures[check] <= REPORT_LIMIT) begin
      $display("%s", text);
    end
  endtask

  task automatic stop_now(string text);
    finished = 1'b1;
    $display("%s", text);
    $display("BENCH FAIL");
    $finish;
  endtask

  function automatic int next_of_stream(int from, bit status);
    int index = from;
    while (index < expected_count && is_status_kind(expected[index]) != status) begin
      index++;
    end
    return index;
  endfunction

  // LOADING
  task automatic require_file(string path);
    int handle;
    if (finished) return;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      stop_now($sformatf("case file %s cannot be opened", path));
      return;
    end
    $fclose(handle);
  endtask

  task automatic load_case();
    string folder;
    if (!$value$plusargs("test=%s", test_name)) begin
      stop_now("no +test= given");
      return;
    end
    folder = {"tests/cases/", test_name};
    require_file({folder, "/stimulus.hex"});
    require_file({folder, "/expected.hex"});
    require_file({folder, "/alarms.hex"});
    if (finished) return;

    foreach (stimulus[index]) stimulus[index] = EMPTY64;
    foreach (expected[index]) expected[index] = EMPTY32;
    foreach (alarms[index]) alarms[index] = EMPTY64;
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/expected.hex"}, expected);
    $readmemh({folder, "/alarms.hex"}, alarms);

    while (stimulus_count < STIMULUS_DEPTH && stimulus[stimulus_count] !== EMPTY64) stimulus_count++;
    while (expected_count < EXPECTED_DEPTH && expected[expected_count] !== EMPTY32) expected_count++;
    while (alarm_count < ALARM_DEPTH && alarms[alarm_count] !== EMPTY64) alarm_count++;

    if (stimulus_count == 0) begin
      stop_now($sformatf("%s/stimulus.hex is empty", folder));
      return;
    end
    if (stimulus_count == STIMULUS_DEPTH || expected_count == EXPECTED_DEPTH || alarm_count == ALARM_DEPTH) begin
      stop_now($sformatf("case %s is larger than the bench arrays", test_name));
      return;
    end
    if (stimulus[stimulus_count - 1][31:30] != 2'd3 || stimulus[stimulus_count - 1][23:0] != 24'd0) begin
      stop_now($sformatf("%s/stimulus.hex does not end with an end-of-test word", folder));
      return;
    end
    if ($isunknown(stimulus[stimulus_count - 1])) begin
      stop_now($sformatf("%s/stimulus.hex has an unreadable word", folder));
      return;
    end

    for (int index = 0; index < expected_count; index++) begin
      if (is_status_kind(expected[index])) expected_status++;
      else expected_samples++;
    end
    for (int index = 1; index < alarm_count; index++) begin
      if (alarms[index][63:32] < alarms[index - 1][63:32]) begin
        stop_now($sformatf("%s/alarms.hex is not sorted at line %0d", folder, index + 1));
        return;
      end
    end

    last_cycle = word_cycle(stimulus[stimulus_count - 1]);
    sample_pointer = next_of_stream(0, 1'b0);
    status_pointer = next_of_stream(0, 1'b1);
    $display("test %s: %0d stimulus words to cycle %0d, %0d samples and %0d status words to check, %0d alarm lines",
             test_name, stimulus_count, last_cycle, expected_samples, expected_status, alarm_count);
  endtask

  // RECEIVE SAMPLES IN FLIGHT
  task automatic push_inflight(int cycle, bit mark, int latency, bit exact);
    int slot;
    if (inflight_count == INFLIGHT_DEPTH) begin
      flag(LINK, $sformatf("cycle %0d: more than %0d receive samples in flight", cycle, INFLIGHT_DEPTH));
      return;
    end
    slot = (inflight_head + inflight_count) % INFLIGHT_DEPTH;
    inflight_cycle[slot] = cycle;
    inflight_mark[slot] = mark;
    inflight_latency[slot] = latency;
    inflight_exact[slot] = exact;
    inflight_count++;
  endtask

  task automatic pop_inflight(int launch);
    int latency;
    if (inflight_count == 0) begin
      flag(LINK, $sformatf("cycle %0d: sample left with no receive sample behind it", launch));
      return;
    end
    latency = launch - inflight_cycle[inflight_head];
    if (inflight_mark[inflight_head]) begin
      refresh_waiting = 1'b1;
      refresh_late = 1'b0;
      refresh_start = launch;
      refresh_latency = inflight_latency[inflight_head];
      refresh_exact = inflight_exact[inflight_head];
    end
    inflight_head = (inflight_head + 1) % INFLIGHT_DEPTH;
    inflight_count--;

    if (latency_first < 0) begin
      latency_first = latency;
    end else if (latency != latency_first) begin
      flag(LINK, $sformatf("cycle %0d: rx latency %0d cycles, earlier samples took %0d", launch, latency, latency_first));
    end
    if (latency > latency_max) latency_max = latency;
    latency_samples++;
  endtask

  // STIMULUS
  task automatic apply_cycle(int next);
    logic [63:0] word;
    logic [63:0] rx_word;
    logic [63:0] marker_word;
    bit has_rx;
    bit has_ref;
    bit has_reset;
    bit has_marker;
    bit accepted;
    bit refresh_mark;
    int marker_code;
    int marker_value;

    rx_word = '0;
    marker_word = '0;
    has_rx = 1'b0;
    has_ref = 1'b0;
    has_reset = 1'b0;
    has_marker = 1'b0;

    rx_valid = 1'b0;
    rx_tag = '0;
    rx_type = '0;
    rx_i = '0;
    rx_q = '0;
    ref_valid = 1'b0;
    ref_tag = '0;
    ref_type = '0;
    ref_i = '0;
    ref_q = '0;

    if (next == reset_release) begin
      rst_n = 1'b1;
    end

    while (stimulus_index < stimulus_count && word_cycle(stimulus[stimulus_index]) <= next) begin
      word = stimulus[stimulus_index];
      stimulus_index++;
      if ($isunknown(word) || word_cycle(word) < previous_cycle || word_cycle(word) < next) begin
        flag(CASE, $sformatf("stimulus line %0d: unreadable or out of order (%016h)", stimulus_index, word));
        continue;
      end
      previous_cycle = word_cycle(word);
      if (end_cycle >= 0) begin
        flag(CASE, $sformatf("stimulus line %0d: word after the end-of-test marker", stimulus_index));
        continue;
      end

      case (word[31:30])
        2'd0: begin
          if (has_rx) flag(CASE, $sformatf("stimulus line %0d: second rx word in cycle %0d", stimulus_index, next));
          has_rx = 1'b1;
          rx_word = word;
          rx_valid = 1'b1;
          rx_tag = word[29:28];
          rx_type = word[27:26];
          rx_i = word[23:12];
          rx_q = word[11:0];
        end
        2'd1: begin
          if (has_ref) flag(CASE, $sformatf("stimulus line %0d: second ref word in cycle %0d", stimulus_index, next));
          has_ref = 1'b1;
          ref_valid = 1'b1;
          ref_tag = word[29:28];
          ref_type = word[27:26];
          ref_i = word[23:12];
          ref_q = word[11:0];
        end
        2'd2: begin
          if (has_reset || word[23:0] < 24'd2) begin
            flag(CASE, $sformatf("stimulus line %0d: bad reset word %016h", stimulus_index, word));
          end
          has_reset = 1'b1;
          rst_n = 1'b0;
          reset_release = next + int'(word[23:0]);
          accept_cycle = reset_release + 3;
          quiet_from = next + 3;
          quiet_word_until = reset_release + 2;
          quiet_sample_until = reset_release + 4;
          inflight_count = 0;
        end
        default: begin
          if (has_marker) flag(CASE, $sformatf("stimulus line %0d: second marker in cycle %0d", stimulus_index, next));
          has_marker = 1'b1;
          marker_word = word;
        end
      endcase
    end

    // Samples presented from the internal reset to the third edge after the release must never leave.
    accepted = has_rx && is_sample(rx_word[29:28], rx_word[27:26]) && next >= accept_cycle;
    if (has_rx && is_sample(rx_word[29:28], rx_word[27:26]) && !accepted) begin
      withheld_samples++;
    end

    refresh_mark = 1'b0;
    marker_code = int'(marker_word[7:0]);
    marker_value = int'(marker_word[23:8]);
    if (has_marker) begin
      case (marker_code)
        0: begin
          end_cycle = next;
        end
        1, 5: begin
          if (!accepted) begin
            flag(CASE, $sformatf("cycle %0d: refresh marker without an accepted rx sample", next));
          end
          if (marker_value == 0 || marker_value > REFRESH_CYCLES + STATUS_PATH) begin
            flag(CASE, $sformatf("cycle %0d: refresh marker with a latency of %0d cycles", next, marker_value));
          end
          refresh_mark = 1'b1;
          refresh_marks++;
        end
        2: begin
          suspend_open = 1'b1;
          suspend_from = next;
        end
        3: begin
          suspend_open = 1'b0;
          suspend_until = next + 2;
        end
        4: begin
          print_cycles_per_output(next);
        end
        default: begin
          flag(CASE, $sformatf("cycle %0d: unknown marker code %0d", next, marker_code));
        end
      endcase
    end

    if (accepted) begin
      push_inflight(next, refresh_mark, marker_value, marker_code == 1);
    end
  endtask

  // FIGURES
  task automatic print_cycles_per_output(int cycle);
    longint busy;
    longint outputs;
    if (counter_seen != 4'hF) begin
      flag(STATUS, $sformatf("cycle %0d: BUSY and OUTPUTS words missing (seen %b) for cycles_per_output", cycle, counter_seen));
      return;
    end
    busy = longint'({counter_word[1], counter_word[0]});
    outputs = longint'({counter_word[3], counter_word[2]});
    if (outputs == 0) begin
      flag(STATUS, $sformatf("cycle %0d: OUTPUTS reads 0, no cycles_per_output", cycle));
      return;
    end
    $display("busy %0d cycles, %0d outputs", busy, outputs);
    $display("FIGURE cycles_per_output %0.2f", real'(busy) / real'(outputs));
  endtask

  // OUTPUT STREAMS
  function automatic bit in_suspension(int launch);
    return launch >= suspend_from && (suspend_open || launch <= suspend_until);
  endfunction

  task automatic take_sample(int launch, logic [31:0] seen);
    logic [31:0] want;
    bit match;

    if (launch >= quiet_from && launch <= quiet_sample_until) begin
      flag(LINK, $sformatf("cycle %0d: sample %08h left during a reset or right after it", launch, seen));
    end
    pop_inflight(launch);

    if (sample_pointer >= expected_count) begin
      if (in_suspension(launch)) ignored_words++;
      else flag(SAMPLES, $sformatf("cycle %0d: extra sample %08h after the last expected one", launch, seen));
      return;
    end
    want = expected[sample_pointer];
    match = want[31] ? seen[29:26] == want[29:26] : seen[29:0] == want[29:0];

    // Words in flight at a reset are not defined, so only an exact hit advances the stream there.
    if (in_suspension(launch) && !(match && !want[31])) begin
      ignored_words++;
      return;
    end
    if (!match) begin
      flag(SAMPLES, $sformatf("cycle %0d: sample %0d expected %08h seen %08h", launch, sample_ordinal, want, seen));
    end

    while (alarm_line < alarm_count && int'(alarms[alarm_line][63:32]) == sample_ordinal) begin
      alarm_value = alarms[alarm_line][2:0];
      alarm_from = launch + ALARM_DELAY;
      alarm_line++;
    end
    sample_ordinal++;
    sample_pointer = next_of_stream(sample_pointer + 1, 1'b0);
  endtask

  task automatic take_status(int launch, logic [31:0] seen);
    logic [31:0] want;
    logic [7:0] address;
    logic [15:0] data;
    bit match;

    address = seen[23:16];
    data = seen[15:0];
    if (seen[29:28] == 2'd3 && address >= 8'h11 && address <= 8'h14) begin
      counter_word[address[1:0] - 2'd1] = data;
      counter_seen[address[1:0] - 2'd1] = 1'b1;
    end
    if (address == 8'h80 && refresh_waiting) begin
      refresh_waiting = 1'b0;
      refresh_figures++;
      $display("FIGURE refresh_cycles %0d", launch - refresh_start);
      if (launch - refresh_start < refresh_latency && refresh_exact) begin
        flag(STATUS, $sformatf("cycle %0d: refresh-done word %0d cycles after the last captured sample left at %0d, expected %0d",
                               launch, launch - refresh_start, refresh_start, refresh_latency));
      end else if (launch - refresh_start < refresh_latency) begin
        flag(STATUS, $sformatf("cycle %0d: refresh-done word %0d cycles after the last captured sample left at %0d, expected at least %0d",
                               launch, launch - refresh_start, refresh_start, refresh_latency));
      end
    end

    if (status_pointer >= expected_count) begin
      if (in_suspension(launch)) ignored_words++;
      else flag(STATUS, $sformatf("cycle %0d: extra status word %08h after the last expected one", launch, seen));
      return;
    end
    want = expected[status_pointer];
    match = want[31] ? seen[29:28] == want[29:28] && seen[23:16] == want[23:16] : seen[29:0] == want[29:0];

    if (in_suspension(launch) && !match) begin
      ignored_words++;
      return;
    end
    if (!match) begin
      flag(STATUS, $sformatf("cycle %0d: status word %0d expected %08h seen %08h", launch, status_ordinal, want, seen));
    end
    status_ordinal++;
    status_pointer = next_of_stream(status_pointer + 1, 1'b1);
  endtask

  task automatic observe_edge(int launch);
    logic [31:0] seen;
    seen = {2'b00, out_tag, out_type, 2'b00, out_i, out_q};

    // The internal reset clears the block only at the third edge with rst_n low, so the outputs
    // before it come from the power-up state and are not judged.
    if (launch < RESET_ACTED) begin
      return;
    end

    if ($isunknown(out_valid)) begin
      flag(LINK, $sformatf("cycle %0d: out_valid is unknown", launch));
    end else if (out_valid) begin
      if ($isunknown(seen)) begin
        flag(LINK, $sformatf("cycle %0d: out word %08h has unknown bits", launch, seen));
      end else if (launch < 0) begin
        flag(LINK, $sformatf("cycle %0d: out word %08h before cycle 0", launch, seen));
      end else if (launch >= quiet_from && launch <= quiet_word_until) begin
        flag(LINK, $sformatf("cycle %0d: out word %08h during a reset", launch, seen));
      end else if (out_type == 2'd3) begin
        flag(LINK, $sformatf("cycle %0d: out word %08h of the reserved type", launch, seen));
      end else if (out_type == 2'd2) begin
        take_status(launch, seen);
      end else begin
        take_sample(launch, seen);
      end
    end

    // The model gives the cycle of the refresh-done word when nothing else can delay it.
    if (refresh_waiting && !refresh_late && refresh_exact && launch > refresh_start + refresh_latency) begin
      refresh_late = 1'b1;
      flag(STATUS, $sformatf("cycle %0d: no refresh-done word %0d cycles after the last captured sample left at %0d",
                             launch, refresh_latency, refresh_start));
    end

    // Status words leave in every cycle without a sample, so an idle output after the
    // deadline means that the refresh-done word was not yet queued.
    if (refresh_waiting && !refresh_late && out_valid !== 1'b1
        && launch > refresh_start + REFRESH_CYCLES + STATUS_PATH) begin
      refresh_late = 1'b1;
      flag(STATUS, $sformatf("cycle %0d: no refresh-done word %0d cycles after the last captured sample left at %0d",
                             launch, REFRESH_CYCLES + STATUS_PATH, refresh_start));
    end

    if (launch >= alarm_from && alarm !== alarm_value) begin
      flag(ALARMS, $sformatf("cycle %0d: alarm %b, expected %b after sample %0d", launch, alarm, alarm_value, sample_ordinal - 1));
    end
  endtask

  // END OF TEST
  task automatic finish_run();
    int total;

    if (sample_ordinal < expected_samples) begin
      flag(SAMPLES, $sformatf("%0d expected samples never left, the first is %0d (%08h)",
                              expected_samples - sample_ordinal, sample_ordinal, expected[sample_pointer]));
    end
    if (status_ordinal < expected_status) begin
      flag(STATUS, $sformatf("%0d expected status words never left, the first is %0d (%08h)",
                             expected_status - status_ordinal, status_ordinal, expected[status_pointer]));
    end
    if (refresh_figures != refresh_marks) begin
      flag(STATUS, $sformatf("%0d refresh markers but %0d refresh-done words after them", refresh_marks, refresh_figures));
    end
    if (latency_samples == 0) begin
      flag(LINK, "no receive sample left on out_*");
    end else begin
      $display("FIGURE rx_latency_cycles %0d", latency_max);
    end

    total = failures[SAMPLES] + failures[STATUS] + failures[ALARMS] + failures[LINK] + failures[CASE];
    $display("test %s: %0d samples, %0d status words, %0d words ignored around resets, %0d samples withheld in reset",
             test_name, sample_ordinal, status_ordinal, ignored_words, withheld_samples);
    $display("failures: %0d sample, %0d status, %0d alarm, %0d link, %0d case",
             failures[SAMPLES], failures[STATUS], failures[ALARMS], failures[LINK], failures[CASE]);
    finished = 1'b1;
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // MAIN LOOP
  initial begin
    int edge_index;
    int cycle;

    load_case();
    loaded = !finished;

    // Inputs change at the falling edge and outputs are sampled there, clear of any race at the rising edge.
    edge_index = -1;
    while (!finished) begin
      @(negedge clk);
      edge_index++;
      cycle = edge_index - FIRST_EDGE;
      observe_edge(cycle);
      if (end_cycle >= 0 && cycle >= end_cycle + TAIL_CYCLES) begin
        finish_run();
      end else begin
        apply_cycle(cycle + 1);
      end
    end
  end

  // WATCHDOG
  initial begin
    wait (loaded);
    #((real'(last_cycle) + FIRST_EDGE + WATCHDOG_CYCLES) * period_ns);
    if (!finished) begin
      stop_now($sformatf("watchdog: end of test not reached by cycle %0d", last_cycle + WATCHDOG_CYCLES));
    end
  end

endmodule
