// Reference input: port register, frame-mark alignment and history writes.
module fbc_ref_in #(
  parameter int LANES = 4
) (
  input  logic            clk,
  input  logic            rst_n,

  // REFERENCE LINK
  input  logic            ref_valid,
  input  logic [1:0]      ref_tag,
  input  logic [1:0]      ref_type,
  input  logic [11:0]     ref_i,
  input  logic [11:0]     ref_q,

  input  logic [2:0]      cfg_enable,
  input  logic [3*7-1:0]  cfg_delay,
  input  logic [3*22-1:0] rx_group,

  // OUTPUT SAMPLE
  input  logic            os_valid,
  input  logic [1:0]      os_tag,
  input  logic [1:0]      os_type,
  input  logic [23:0]     os_index,
  input  logic            os_enabled,

  // HISTORY WRITE PORT
  output logic            hist_wen,
  output logic [8:0]      hist_waddr,
  output logic [31:0]     hist_wdata,

  // REFERENCE STATE
  output logic [2:0]      ref_aligned,
  output logic [2:0]      ref_full,
  output logic [3*24-1:0] ref_first,
  output logic [3*24-1:0] ref_last,
  output logic [3*8-1:0]  ref_last_mod,
  output logic [2:0]      ref_any,
  output logic            ref_pend_valid,
  output logic [1:0]      ref_pend_tag,
  output logic [23:0]     ref_pend_index,

  // EVENTS
  output logic [2:0]      overrun,
  output logic            realign_valid,
  output logic [1:0]      realign_tag,
  output logic [15:0]     realign_delta
);

  localparam logic [7:0] REGION = 8'd170;

  // PORT REGISTER
  logic        port_valid;
  logic [1:0]  port_tag;
  logic [1:0]  port_type;
  logic [11:0] port_i;
  logic [11:0] port_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_tag   <= 2'd0;
      port_type  <= 2'd0;
    end else begin
      port_valid <= ref_valid;
      port_tag   <= ref_tag;
      port_type  <= ref_type;
    end
  end

  always_ff @(posedge clk) begin
    port_i <= ref_i;
    port_q <= ref_q;
  end

  // PER-ENSEMBLE STATE
  logic        out_seen       [3];            // an output mark has left since the enable
  logic [23:0] out_mark_index [3];
  logic [7:0]  out_mark_mod   [3];
  logic [7:0]  out_mod        [3];            // index of the next output sample, mod 170
  logic        aligned        [3];
  logic [23:0] next_index     [3];
  logic [7:0]  next_mod       [3];
  logic [23:0] first_index    [3];
  logic [23:0] last_index     [3];
  logic [7:0]  last_mod       [3];
  logic [7:0]  written        [3];            // samples since the alignment, saturating at 170
  logic        full           [3];

  // WRITE DECISION
  logic        port_sample;
  logic        port_mark;
  logic        mark_taken;
  logic        write;
  logic        realign;
  logic [23:0] write_index;
  logic [7:0]  write_mod;
  logic [8:0]  region_base;

  assign port_sample = port_valid && !port_type[1] && (port_tag != 2'd3);
  assign port_mark   = port_sample && port_type[0];
  assign mark_taken  = port_mark && cfg_enable[port_tag] && out_seen[port_tag];
  assign write       = mark_taken || (port_sample && cfg_enable[port_tag] && aligned[port_tag]);
  assign realign     = mark_taken && aligned[port_tag] && (next_index[port_tag] != out_mark_index[port_tag]);
  assign write_index = mark_taken ? out_mark_index[port_tag] : next_index[port_tag];
  assign write_mod   = mark_taken ? out_mark_mod[port_tag] : next_mod[port_tag];

  always_comb begin
    case (port_tag)
      2'd1:    region_base = 9'd170;
      2'd2:    region_base = 9'd340;
      default: region_base = 9'd0;
    endcase
  end

  assign hist_wen   = write;
  assign hist_waddr = region_base + {1'b0, write_mod};
  assign hist_wdata = {8'h00, port_i, port_q};

  assign ref_pend_valid = write;
  assign ref_pend_tag   = port_tag;
  assign ref_pend_index = write_index;

  // STATE UPDATE
  for (genvar e = 0; e < 3; e++) begin : g_state
    logic os_here;
    logic write_here;
    logic align_here;

    assign os_here    = os_valid && os_enabled && (os_tag == 2'(e));
    assign write_here = write && (port_tag == 2'(e));
    assign align_here = mark_taken && (port_tag == 2'(e)) && (!aligned[e] || realign);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        out_seen[e]       <= 1'b0;
        out_mark_index[e] <= 24'd0;
        out_mark_mod[e]   <= 8'd0;
        out_mod[e]        <= 8'd0;
      end else if (!cfg_enable[e]) begin
        out_seen[e]       <= 1'b0;
        out_mod[e]        <= 8'd0;
      end else if (os_here) begin
        out_mod[e] <= (out_mod[e] == REGION - 8'd1) ? 8'd0 : out_mod[e] + 8'd1;
        if (os_type == 2'd1) begin
          out_seen[e]       <= 1'b1;
          out_mark_index[e] <= os_index;
          out_mark_mod[e]   <= out_mod[e];
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        aligned[e]     <= 1'b0;
        next_index[e]  <= 24'd0;
        next_mod[e]    <= 8'd0;
        first_index[e] <= 24'd0;
        last_index[e]  <= 24'd0;
        last_mod[e]    <= 8'd0;
        written[e]     <= 8'd0;
        full[e]        <= 1'b0;
      end else if (!cfg_enable[e]) begin
        aligned[e] <= 1'b0;
        written[e] <= 8'd0;
        full[e]    <= 1'b0;
      end else if (write_here) begin
        aligned[e]    <= 1'b1;
        next_index[e] <= write_index + 24'd1;
        next_mod[e]   <= (write_mod == REGION - 8'd1) ? 8'd0 : write_mod + 8'd1;
        last_index[e] <= write_index;
        last_mod[e]   <= write_mod;
        if (align_here) begin
          first_index[e] <= write_index;
          written[e]     <= 8'd1;
          full[e]        <= 1'b0;
        end else if (!full[e]) begin
          written[e] <= written[e] + 8'd1;
          full[e]    <= (written[e] == REGION - 8'd1);
        end
      end
    end

    assign ref_aligned[e]          = aligned[e];
    assign ref_any[e]              = aligned[e];
    assign ref_full[e]             = full[e];
    assign ref_first[e*24 +: 24]   = first_index[e];
    assign ref_last[e*24 +: 24]    = last_index[e];
    assign ref_last_mod[e*8 +: 8]  = last_mod[e];
  end

  // REALIGNMENT EVENT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      realign_valid <= 1'b0;
      realign_tag   <= 2'd0;
      realign_delta <= 16'd0;
    end else begin
      realign_valid <= realign;
      realign_tag   <= port_tag;
      realign_delta <= out_mark_index[port_tag][15:0] - next_index[port_tag][15:0];
    end
  end

  // OVERRUN CHECK
  // A write of index m overwrites m - 170, which the current receive group still needs
  // when m - 170 >= gL - D - 59. The test runs two cycles behind the write because only
  // the counter uses it.
  logic        wrote_valid;
  logic [1:0]  wrote_tag;
  logic [23:0] wrote_index;
  logic        check_valid;
  logic [1:0]  check_tag;
  logic [23:0] check_reach;
  logic [23:0] check_base;
  logic        check_ahead;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wrote_valid <= 1'b0;
      wrote_tag   <= 2'd0;
      check_valid <= 1'b0;
      check_tag   <= 2'd0;
      overrun     <= 3'd0;
    end else begin
      wrote_valid <= write && full[port_tag] && !(mark_taken && (!aligned[port_tag] || realign));
      wrote_tag   <= port_tag;
      check_valid <= wrote_valid && cfg_enable[wrote_tag];
      check_tag   <= wrote_tag;
      for (int e = 0; e < 3; e++) begin
        overrun[e] <= check_valid && check_ahead && (check_tag == 2'(e));
      end
    end
  end

  always_ff @(posedge clk) begin
    wrote_index <= write_index;
    check_reach <= wrote_index + {17'd0, cfg_delay[wrote_tag*7 +: 7]} - 24'd111;
    check_base  <= 24'(rx_group[wrote_tag*22 +: 22] * LANES);
  end

  assign check_ahead = $signed(check_reach - check_base) >= 0;

endmodule
