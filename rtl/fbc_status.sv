// Status counters, register reads and the status word queue.
module fbc_status #(
  parameter int LANES = 4
) (
  input  logic            clk,
  input  logic            rst_n,

  // READ REQUEST
  input  logic            rd_valid,
  input  logic [1:0]      rd_tag,
  input  logic [7:0]      rd_addr,

  // REGISTERS
  input  logic [2:0]      cfg_enable,
  input  logic [3*7-1:0]  cfg_delay,
  input  logic [3*4-1:0]  cfg_exponent,
  input  logic [3*4-1:0]  cfg_step,
  input  logic [3*12-1:0] cfg_mon_length,
  input  logic [3*16-1:0] cfg_mon_threshold,
  input  logic            cfg_rotation,
  input  logic [15:0]     cfg_refresh_limit,
  input  logic [3*6-1:0]  cfg_tap_addr,
  input  logic [7:0]      cfg_mem_addr,

  // STATE OF THE ENGINES
  input  logic [2:0]      bank_sel,
  input  logic [2:0]      flip_pending,
  input  logic [2:0]      ref_aligned,
  input  logic            refresh_busy,
  input  logic [2:0]      refresh_armed,
  input  logic [3*9-1:0]  refresh_peak,
  input  logic [3*16-1:0] mon_power,

  // COUNTED EVENTS
  input  logic [2:0]      underrun,
  input  logic [2:0]      overrun,
  input  logic            eng_busy,
  input  logic            eng_group_done,
  input  logic            rejected,
  input  logic            clear,

  // STATUS WORD SOURCES
  input  logic            rf_done_valid,
  input  logic [1:0]      rf_done_tag,
  input  logic [8:0]      rf_done_peak,
  input  logic            rf_missed_valid,
  input  logic [1:0]      rf_missed_tag,
  input  logic [2:0]      rf_missed_reason,
  input  logic            realign_valid,
  input  logic [1:0]      realign_tag,
  input  logic [15:0]     realign_delta,
  input  logic            flip_valid,
  input  logic [1:0]      flip_tag,
  input  logic            flip_bank,
  input  logic            tapread_resp_valid,
  input  logic [1:0]      tapread_resp_tag,
  input  logic [31:0]     tapread_resp_data,

  // QUEUE HEAD
  output logic            st_valid,
  output logic [1:0]      st_tag,
  output logic [7:0]      st_addr,
  output logic [15:0]     st_data,
  input  logic            st_pop
);

  localparam int DEPTH   = 8;
  localparam int SOURCES = 7;

  // EVENT COUNTERS
  logic [15:0] underruns [3];
  logic [15:0] overruns  [3];
  logic [15:0] rejects;
  logic [15:0] lost;
  logic [31:0] busy_cycles;
  logic [31:0] outputs;
  logic [15:0] busy_high;                       // held by a BUSY_LO read
  logic [15:0] outputs_high;                    // held by an OUTPUTS_LO read
  logic [2:0]  lost_now;

  for (genvar e = 0; e < 3; e++) begin : g_counter
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        underruns[e] <= 16'd0;
        overruns[e]  <= 16'd0;
      end else if (clear) begin
        underruns[e] <= 16'd0;
        overruns[e]  <= 16'd0;
      end else begin
        if (underrun[e] && (underruns[e] != 16'hFFFF)) underruns[e] <= underruns[e] + 16'd1;
        if (overrun[e] && (overruns[e] != 16'hFFFF)) overruns[e] <= overruns[e] + 16'd1;
      end
    end
  end

  logic [16:0] lost_sum;

  assign lost_sum = {1'b0, lost} + {14'd0, lost_now};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rejects     <= 16'd0;
      lost        <= 16'd0;
      busy_cycles <= 32'd0;
      outputs     <= 32'd0;
    end else if (clear) begin
      rejects     <= 16'd0;
      lost        <= 16'd0;
      busy_cycles <= 32'd0;
      outputs     <= 32'd0;
    end else begin
      if (rejected && (rejects != 16'hFFFF)) rejects <= rejects + 16'd1;
      lost <= lost_sum[16] ? 16'hFFFF : lost_sum[15:0];
      if (eng_busy) busy_cycles <= busy_cycles + 32'd1;
      if (eng_group_done) outputs <= outputs + 32'(LANES);
    end
  end

  // REGISTER READ
  logic [15:0] ensemble_value;
  logic [15:0] global_value;
  logic [1:0]  armed_number;
  logic [1:0]  e;                               // ensemble of the read

  assign e = rd_tag;

  always_comb begin
    case (refresh_armed)
      3'b010:  armed_number = 2'd1;
      3'b100:  armed_number = 2'd2;
      default: armed_number = 2'd0;
    endcase
  end

  always_comb begin
    ensemble_value = 16'd0;
    if (e != 2'd3) begin
      case (rd_addr)
        8'h00: ensemble_value = {15'd0, cfg_enable[e]};
        8'h01: ensemble_value = {9'd0, cfg_delay[e*7 +: 7]};
        8'h02: ensemble_value = {12'd0, cfg_exponent[e*4 +: 4]};
        8'h03: ensemble_value = {12'd0, cfg_step[e*4 +: 4]};
        8'h04: ensemble_value = {4'd0, cfg_mon_length[e*12 +: 12]};
        8'h05: ensemble_value = cfg_mon_threshold[e*16 +: 16];
        8'h06: ensemble_value = {10'd0, cfg_tap_addr[e*6 +: 6]};
        8'h10: ensemble_value = {11'd0, refresh_armed[e], ref_aligned[e], flip_pending[e], bank_sel[e], cfg_enable[e]};
        8'h11: ensemble_value = underruns[e];
        8'h12: ensemble_value = overruns[e];
        8'h13: ensemble_value = mon_power[e*16 +: 16];
        8'h14: ensemble_value = {7'd0, refresh_peak[e*9 +: 9]};
        default: ;
      endcase
    end
  end

  always_comb begin
    case (rd_addr)
      8'h00:   global_value = {15'd0, cfg_rotation};
      8'h01:   global_value = {8'd0, cfg_mem_addr};
      8'h05:   global_value = cfg_refresh_limit;
      8'h10:   global_value = {12'd0, armed_number, refresh_busy, cfg_rotation};
      8'h11:   global_value = busy_cycles[15:0];
      8'h12:   global_value = busy_high;
      8'h13:   global_value = outputs[15:0];
      8'h14:   global_value = outputs_high;
      8'h15:   global_value = rejects;
      8'h16:   global_value = lost;
      default: global_value = 16'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_high    <= 16'd0;
      outputs_high <= 16'd0;
    end else if (clear) begin
      busy_high    <= 16'd0;
      outputs_high <= 16'd0;
    end else if (rd_valid && (rd_tag == 2'd3)) begin
      if (rd_addr == 8'h11) busy_high <= busy_cycles[31:16];
      if (rd_addr == 8'h13) outputs_high <= outputs[31:16];
    end
  end

  // READ RESPONSE
  logic        response_valid;
  logic [25:0] response_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    response_word <= {rd_tag, rd_addr, (rd_tag == 2'd3) ? global_value : ensemble_value};
  end

  // WORDS OF THIS CYCLE
  // Refresh words are ranked by ensemble, then by address, without sorting them.
  logic [SOURCES-1:0] word_valid;
  logic [25:0]        word      [SOURCES];
  logic [2:0]         offset    [SOURCES];
  logic [3:0]         key       [3];
  logic [1:0]         rank      [3];
  logic [1:0]         refresh_words;
  logic [2:0]         after_refresh;

  assign word_valid[0] = response_valid;
  assign word_valid[1] = rf_done_valid;
  assign word_valid[2] = rf_missed_valid;
  assign word_valid[3] = flip_valid;
  assign word_valid[4] = realign_valid;
  assign word_valid[5] = tapread_resp_valid;
  assign word_valid[6] = tapread_resp_valid;

  assign word[0] = response_word;
  assign word[1] = {rf_done_tag, 8'h80, 7'd0, rf_done_peak};
  assign word[2] = {rf_missed_tag, 8'h81, 13'd0, rf_missed_reason};
  assign word[3] = {flip_tag, 8'h83, 15'd0, flip_bank};
  assign word[4] = {realign_tag, 8'h82, realign_delta};
  assign word[5] = {tapread_resp_tag, 8'h90, tapread_resp_data[31:16]};
  assign word[6] = {tapread_resp_tag, 8'h91, tapread_resp_data[15:0]};

  assign key[0] = {rf_done_tag, 2'd0};
  assign key[1] = {rf_missed_tag, 2'd1};
  assign key[2] = {flip_tag, 2'd2};

  always_comb begin
    for (int x = 0; x < 3; x++) begin
      rank[x] = 2'd0;
      for (int y = 0; y < 3; y++) begin
        if ((y != x) && word_valid[y+1] && (key[y] < key[x])) rank[x] = rank[x] + 2'd1;
      end
    end
  end

  assign refresh_words = 2'(word_valid[1]) + 2'(word_valid[2]) + 2'(word_valid[3]);
  assign after_refresh = 3'(word_valid[0]) + 3'(refresh_words);

  assign offset[0] = 3'd0;
  assign offset[1] = 3'(word_valid[0]) + 3'(rank[0]);
  assign offset[2] = 3'(word_valid[0]) + 3'(rank[1]);
  assign offset[3] = 3'(word_valid[0]) + 3'(rank[2]);
  assign offset[4] = after_refresh;
  assign offset[5] = after_refresh + 3'(word_valid[4]);
  assign offset[6] = after_refresh + 3'(word_valid[4]) + 3'd1;

  // QUEUE
  logic [25:0] entry [DEPTH];
  logic [2:0]  head;
  logic [2:0]  tail;
  logic [3:0]  count;
  logic [3:0]  room;
  logic [SOURCES-1:0] kept;
  logic [2:0]  arrived;
  logic [2:0]  taken;

  assign room = 4'(DEPTH) - count;

  always_comb begin
    arrived = 3'd0;
    taken   = 3'd0;
    for (int i = 0; i < SOURCES; i++) begin
      kept[i] = word_valid[i] && ({1'b0, offset[i]} < room);
      arrived = arrived + 3'(word_valid[i]);
      taken   = taken + 3'(kept[i]);
    end
  end

  assign lost_now = arrived - taken;

  for (genvar s = 0; s < DEPTH; s++) begin : g_entry
    logic        write;
    logic [25:0] value;

    always_comb begin
      write = 1'b0;
      value = 26'd0;
      for (int i = 0; i < SOURCES; i++) begin
        if (kept[i] && ((tail + offset[i]) == 3'(s))) begin
          write = 1'b1;
          value = value | word[i];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (write) entry[s] <= value;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head  <= 3'd0;
      tail  <= 3'd0;
      count <= 4'd0;
    end else begin
      if (st_pop) head <= head + 3'd1;
      tail  <= tail + taken;
      count <= count + 4'(taken) - 4'(st_pop);
    end
  end

  assign st_valid = (count != 4'd0);
  assign {st_tag, st_addr, st_data} = entry[head];

endmodule
