// Group scheduler and advance enable of the FIR engine.
module fbc_sched #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // CONFIGURATION
  input  logic [2:0]           cfg_enable,
  input  logic [3*7-1:0]       cfg_delay,
  input  logic [3*4-1:0]       cfg_exponent,

  // RECEIVE COUNTS
  input  logic [3*24-1:0]      rx_count,
  input  logic [3*22-1:0]      rx_group,
  input  logic [3*3-1:0]       rx_pos,

  // REFERENCE STATE
  input  logic [2:0]           ref_aligned,
  input  logic [2:0]           ref_full,
  input  logic [2:0]           ref_any,
  input  logic [3*24-1:0]      ref_first,
  input  logic [3*24-1:0]      ref_last,
  input  logic                 ref_pend_valid,
  input  logic [1:0]           ref_pend_tag,
  input  logic [23:0]          ref_pend_index,

  // ADVANCE ENABLE COPIES
  output logic                 adv_window,
  output logic                 adv_tap,
  output logic                 adv_write,
  output logic [LANES-1:0]     lane_enable,
  output logic [LANES-1:0]     lane_first,
  output logic [LANES-1:0]     lane_last,
  output logic [14:0]          lane_bias,

  // GROUP IN PROGRESS
  output logic                 grp_begin,
  output logic                 grp_read,
  output logic                 grp_taps,
  output logic [1:0]           grp_tag,
  output logic [23:0]          grp_first_sample,
  output logic [23:0]          grp_first_output,

  // COMPLETED GROUP
  output logic                 eng_busy,
  output logic                 eng_group_done,
  output logic [1:0]           fin_tag,
  output logic [21:0]          fin_group
);

  localparam int LAST_STEP = 59 + LANES;
  localparam int STALL_LIMIT = 59;

  // CANDIDATE GROUP PER ENSEMBLE
  // The candidate is the only group g with (g-1)L < rx_count <= gL, so its
  // slot is free and its first sample is still to come. The registers lag
  // the counts by a cycle, which can only delay a start.
  logic [21:0] cand_group [3];
  logic [23:0] cand_output [3];
  logic [23:0] cand_sample [3];
  logic [2:0]  cand_slack [3];
  logic [2:0]  cand_ready;

  logic [21:0] group_next [3];
  logic [23:0] output_next [3];
  logic [23:0] sample_next [3];
  logic [2:0]  slack_next [3];
  logic [2:0]  ready_next;

  always_comb begin
    for (int e = 0; e < 3; e++) begin
      logic [2:0]         pos;
      logic               partial;
      logic [23:0]        need;
      logic signed [23:0] after_last;
      logic signed [23:0] after_first;

      pos = rx_pos[e*3 +: 3];
      partial = pos != 3'd0;
      output_next[e] = rx_count[e*24 +: 24] - 24'(pos) + (partial ? 24'(LANES) : 24'd0);
      need = output_next[e] + 24'(LANES - 2) - 24'(cfg_delay[e*7 +: 7]);
      after_last = ref_last[e*24 +: 24] - need;
      after_first = need - ref_first[e*24 +: 24];

      group_next[e] = rx_group[e*22 +: 22] + 22'(partial);
      sample_next[e] = output_next[e] - 24'(cfg_delay[e*7 +: 7]) - 24'd59;
      slack_next[e] = partial ? 3'(LANES) - pos : 3'd0;
      ready_next[e] = (ref_any[e] & (after_last >= 0)) | (!ref_full[e] & (after_first < 0));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < 3; e++) begin
        cand_group[e] <= '0;
        cand_output[e] <= '0;
        cand_sample[e] <= '0;
        cand_slack[e] <= '0;
      end
      cand_ready <= '0;
    end else begin
      for (int e = 0; e < 3; e++) begin
        cand_group[e] <= group_next[e];
        cand_output[e] <= output_next[e];
        cand_sample[e] <= sample_next[e];
        cand_slack[e] <= slack_next[e];
      end
      cand_ready <= ready_next;
    end
  end

  // SKIP AFTER ALIGNMENT
  // The candidate at the alignment is already late, and running it would let
  // the next group of the ensemble follow at once with an early deadline. So
  // a group may start only once the candidate has moved on at an edge with
  // the reference aligned. The candidate moves by one group at a time, so its
  // low bit tells that it moved.
  logic [2:0] skip_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skip_hold <= '1;
    end else begin
      for (int e = 0; e < 3; e++) begin
        skip_hold[e] <= !ref_aligned[e] | (skip_hold[e] & (group_next[e][0] == cand_group[e][0]));
      end
    end
  end

  // ELIGIBILITY
  logic [21:0] started_group [3];
  logic [2:0]  started_valid;
  logic [2:0]  eligible;

  always_comb begin
    for (int e = 0; e < 3; e++) begin
      eligible[e] = cfg_enable[e] & ref_aligned[e] & !skip_hold[e] & cand_ready[e]
                  & !(started_valid[e] & (started_group[e] == cand_group[e]));
    end
  end

  // EARLIEST DEADLINE
  logic       pick_valid;
  logic [1:0] pick;

  always_comb begin
    pick_valid = 1'b0;
    pick = 2'd0;
    for (int e = 2; e >= 0; e--) begin
      if (eligible[e] && (!pick_valid || cand_slack[e] <= cand_slack[pick])) begin
        pick_valid = 1'b1;
        pick = 2'(e);
      end
    end
  end

  // GROUP STATE
  logic        active;
  logic [6:0]  step;
  logic [21:0] grp_index;
  logic [23:0] read_index;
  logic [5:0]  stall_count;
  logic        advance;
  logic        wait_ref;

  logic fire;
  logic finish;
  logic abandon;
  logic start;

  assign fire = active & advance;
  assign finish = fire & (step == 7'(LAST_STEP));
  assign abandon = active & (!cfg_enable[grp_tag]
                 | (!advance & wait_ref & (stall_count == 6'(STALL_LIMIT - 1))));
  assign start = (!active | finish | abandon) & pick_valid;

  logic [3:0]  exponent;
  logic [14:0] bias_next;

  assign exponent = cfg_exponent[pick*4 +: 4];
  assign bias_next = (exponent == 4'd0) ? 15'd0 : 15'((16'd1 << (exponent - 4'd1)) - 16'd1);

  logic        active_next;
  logic [6:0]  step_next;
  logic [23:0] read_index_next;

  always_comb begin
    active_next = active;
    step_next = step;
    read_index_next = read_index;
    if (start) begin
      active_next = 1'b1;
      step_next = 7'd0;
      read_index_next = cand_sample[pick];
    end else if (finish | abandon) begin
      active_next = 1'b0;
    end else if (fire) begin
      step_next = step + 7'd1;
      if (step != 7'd0) begin
        read_index_next = read_index + 24'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      step <= '0;
      read_index <= '0;
      grp_tag <= '0;
      grp_index <= '0;
      grp_first_sample <= '0;
      grp_first_output <= '0;
      lane_bias <= '0;
      grp_begin <= 1'b0;
      grp_read <= 1'b0;
      grp_taps <= 1'b0;
    end else begin
      active <= active_next;
      step <= step_next;
      read_index <= read_index_next;
      grp_begin <= active_next & (step_next == 7'd0);
      grp_read <= active_next & (step_next != 7'd0);
      grp_taps <= active_next & (step_next >= 7'(LANES));
      if (start) begin
        grp_tag <= pick;
        grp_index <= cand_group[pick];
        grp_first_sample <= cand_sample[pick];
        grp_first_output <= cand_output[pick];
        lane_bias <= bias_next;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started_valid <= '0;
      for (int e = 0; e < 3; e++) begin
        started_group[e] <= '0;
      end
    end else begin
      for (int e = 0; e < 3; e++) begin
        if (!cfg_enable[e]) begin
          started_valid[e] <= 1'b0;
        end else if (start && pick == 2'(e)) begin
          started_valid[e] <= 1'b1;
          started_group[e] <= cand_group[e];
        end
      end
    end
  end

  // REFERENCE PRESENCE
  // The enable for the next cycle asks whether the sample that the window
  // will read in it is written by the coming edge. Both the current read
  // index and its successor are tested, so no incrementer sits in front of
  // the compares.
  logic [23:0] last_gap;
  logic [23:0] pend_gap;
  logic [23:0] first_gap;
  logic        pend_mine;
  logic        present_here;
  logic        present_after;
  logic        present;
  logic        read_moves;

  assign last_gap = ref_last[grp_tag*24 +: 24] - read_index;
  assign pend_gap = ref_pend_index - read_index;
  assign first_gap = read_index - ref_first[grp_tag*24 +: 24];
  assign pend_mine = ref_pend_valid & (ref_pend_tag == grp_tag);

  assign present_here = (ref_any[grp_tag] & !last_gap[23])
                      | (pend_mine & !pend_gap[23])
                      | (!ref_full[grp_tag] & first_gap[23]);
  assign present_after = (ref_any[grp_tag] & !last_gap[23] & (last_gap != 24'd0))
                       | (pend_mine & !pend_gap[23] & (pend_gap != 24'd0))
                       | (!ref_full[grp_tag] & first_gap[23] & (first_gap != 24'hFFFFFF));

  assign read_moves = fire & (step != 7'd0);
  assign present = ref_aligned[grp_tag] & (read_moves ? present_after : present_here);

  logic missing_next;
  logic advance_next;

  assign missing_next = !start & active_next & (step_next != 7'd0) & !present;
  assign advance_next = !missing_next;

  // ENABLE COPIES
  // Each copy is its own register, kept through synthesis, so that every
  // unit sees the enable one cycle after it is decided.
  logic advance_window_copy;
  logic advance_tap_copy;
  logic advance_write_copy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance <= 1'b0;
      wait_ref <= 1'b0;
    end else begin
      advance <= advance_next;
      wait_ref <= missing_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance_window_copy <= 1'b0;
    end else begin
      advance_window_copy <= advance_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance_tap_copy <= 1'b0;
    end else begin
      advance_tap_copy <= advance_next;
    end
  end

  // The tap write arbitration has its own copy, so the address and data
  // multiplexers at the tap banks add no load to the tap read path's copy.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance_write_copy <= 1'b0;
    end else begin
      advance_write_copy <= advance_next;
    end
  end

  assign adv_window = advance_window_copy;
  assign adv_tap = advance_tap_copy;
  assign adv_write = advance_write_copy;

  // STALL COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall_count <= '0;
    end else if (start) begin
      stall_count <= '0;
    end else if (active & !advance & wait_ref) begin
      stall_count <= stall_count + 6'd1;
    end
  end

  // LANE FLAGS
  // A tap read at step s reaches the lane inputs four cycles later, and the
  // per-lane copies line up with it there.
  logic [2:0] tap_valid_delay;
  logic [2:0] tap_first_delay;
  logic [2:0] tap_last_delay;
  logic       tap_read;

  assign tap_read = advance & grp_taps;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid_delay <= '0;
      tap_first_delay <= '0;
      tap_last_delay <= '0;
    end else begin
      tap_valid_delay <= {tap_valid_delay[1:0], tap_read};
      tap_first_delay <= {tap_first_delay[1:0], tap_read & (step == 7'(LANES))};
      tap_last_delay <= {tap_last_delay[1:0], tap_read & (step == 7'(LAST_STEP))};
    end
  end

  for (genvar j = 0; j < LANES; j++) begin : g_lane_copy
    logic enable_copy;
    logic first_copy;
    logic last_copy;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        enable_copy <= 1'b0;
        first_copy <= 1'b0;
        last_copy <= 1'b0;
      end else begin
        enable_copy <= tap_valid_delay[2];
        first_copy <= tap_first_delay[2];
        last_copy <= tap_last_delay[2];
      end
    end

    assign lane_enable[j] = enable_copy;
    assign lane_first[j] = first_copy;
    assign lane_last[j] = last_copy;
  end

  // BUSY AND DONE
  assign eng_busy = fire;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eng_group_done <= 1'b0;
      fin_tag <= '0;
      fin_group <= '0;
    end else begin
      eng_group_done <= finish;
      if (finish) begin
        fin_tag <= grp_tag;
        fin_group <= grp_index;
      end
    end
  end

endmodule
