// Receive path: port register, subtract and saturate, output register with status insertion.
module fbc_rx_path #(
  parameter int LANES = 4
) (
  input  logic           clk,
  input  logic           rst_n,

  // RECEIVE LINK
  input  logic           rx_valid,
  input  logic [1:0]     rx_tag,
  input  logic [1:0]     rx_type,
  input  logic [11:0]    rx_i,
  input  logic [11:0]    rx_q,

  // OUTPUT LINK
  output logic           out_valid,
  output logic [1:0]     out_tag,
  output logic [1:0]     out_type,
  output logic [11:0]    out_i,
  output logic [11:0]    out_q,

  input  logic [2:0]     cfg_enable,
  input  logic [2:0]     ref_aligned,

  // CONTROL WORD
  output logic           cw_valid,
  output logic [1:0]     cw_tag,
  output logic [7:0]     cw_addr,
  output logic [15:0]    cw_data,

  // SAMPLE INDICES
  output logic [3*24-1:0] rx_count,
  output logic [3*22-1:0] rx_group,
  output logic [3*3-1:0]  rx_pos,
  output logic           rx_mark_valid,
  output logic [1:0]     rx_mark_tag,
  output logic [23:0]    rx_mark_index,

  // ESTIMATE LOOKUP
  output logic           est_rd_valid,
  output logic [1:0]     est_rd_tag,
  input  logic           est_rd_hit,
  input  logic [12:0]    est_rd_i,
  input  logic [12:0]    est_rd_q,

  // OUTPUT SAMPLE
  output logic           os_valid,
  output logic [1:0]     os_tag,
  output logic [1:0]     os_type,
  output logic [11:0]    os_i,
  output logic [11:0]    os_q,
  output logic [23:0]    os_index,
  output logic           os_enabled,

  output logic [2:0]     underrun,

  // STATUS QUEUE HEAD
  input  logic           st_valid,
  input  logic [1:0]     st_tag,
  input  logic [7:0]     st_addr,
  input  logic [15:0]    st_data,
  output logic           st_pop
);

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
      port_valid <= rx_valid;
      port_tag   <= rx_tag;
      port_type  <= rx_type;
    end
  end

  always_ff @(posedge clk) begin
    port_i <= rx_i;
    port_q <= rx_q;
  end

  // WORD DECODE
  logic port_sample;
  logic port_enabled;
  logic port_counted;

  assign port_sample  = port_valid && !port_type[1] && (port_tag != 2'd3);
  assign port_enabled = cfg_enable[port_tag];
  assign port_counted = port_sample && port_enabled;

  assign cw_valid = port_valid && (port_type == 2'd2);
  assign cw_tag   = port_tag;
  assign cw_addr  = port_i[11:4];
  assign cw_data  = {port_i[3:0], port_q};

  // INDEX COUNTERS
  logic [23:0] count [3];
  logic [21:0] group [3];
  logic [2:0]  pos   [3];

  for (genvar e = 0; e < 3; e++) begin : g_count
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count[e] <= 24'd0;
        group[e] <= 22'd0;
        pos[e]   <= 3'd0;
      end else if (!cfg_enable[e]) begin
        count[e] <= 24'd0;
        group[e] <= 22'd0;
        pos[e]   <= 3'd0;
      end else if (port_counted && (port_tag == 2'(e))) begin
        count[e] <= count[e] + 24'd1;
        if (pos[e] == 3'(LANES - 1)) begin
          pos[e]   <= 3'd0;
          group[e] <= group[e] + 22'd1;
        end else begin
          pos[e] <= pos[e] + 3'd1;
        end
      end
    end

    assign rx_count[e*24 +: 24] = count[e];
    assign rx_group[e*22 +: 22] = group[e];
    assign rx_pos[e*3 +: 3]     = pos[e];
  end

  assign rx_mark_valid = port_counted && (port_type == 2'd1);
  assign rx_mark_tag   = port_tag;
  assign rx_mark_index = count[port_tag];

  // ESTIMATE LOOKUP
  logic port_cancel;

  assign port_cancel  = port_counted && ref_aligned[port_tag];
  assign est_rd_valid = port_cancel;
  assign est_rd_tag   = port_tag;

  // ESTIMATE STAGE
  // The lookup takes most of stage P, so the sample and its estimate are
  // registered as they are and the subtraction runs ahead of the output register.
  logic        use_estimate;
  logic        sub_valid;
  logic [1:0]  sub_tag;
  logic        sub_mark;
  logic        sub_enabled;
  logic [11:0] sub_rx_i;
  logic [11:0] sub_rx_q;
  logic [12:0] sub_est_i;
  logic [12:0] sub_est_q;
  logic [23:0] sub_index;

  assign use_estimate = port_cancel && est_rd_hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sub_valid   <= 1'b0;
      sub_tag     <= 2'd0;
      sub_mark    <= 1'b0;
      sub_enabled <= 1'b0;
      underrun    <= 3'd0;
    end else begin
      sub_valid   <= port_sample;
      sub_tag     <= port_tag;
      sub_mark    <= port_type[0];
      sub_enabled <= port_enabled;
      for (int e = 0; e < 3; e++) begin
        underrun[e] <= port_cancel && !est_rd_hit && (port_tag == 2'(e));
      end
    end
  end

  always_ff @(posedge clk) begin
    sub_rx_i  <= port_i;
    sub_rx_q  <= port_q;
    sub_est_i <= use_estimate ? est_rd_i : 13'd0;
    sub_est_q <= use_estimate ? est_rd_q : 13'd0;
    sub_index <= count[port_tag];
  end

  // SUBTRACT AND SATURATE
  logic [13:0] diff_i;
  logic [13:0] diff_q;
  logic [11:0] sat_i;
  logic [11:0] sat_q;

  assign diff_i = {{2{sub_rx_i[11]}}, sub_rx_i} - {sub_est_i[12], sub_est_i};
  assign diff_q = {{2{sub_rx_q[11]}}, sub_rx_q} - {sub_est_q[12], sub_est_q};

  always_comb begin
    if (diff_i[13:11] == 3'b000 || diff_i[13:11] == 3'b111) sat_i = diff_i[11:0];
    else sat_i = diff_i[13] ? 12'h800 : 12'h7ff;
    if (diff_q[13:11] == 3'b000 || diff_q[13:11] == 3'b111) sat_q = diff_q[11:0];
    else sat_q = diff_q[13] ? 12'h800 : 12'h7ff;
  end

  // OUTPUT REGISTER
  assign st_pop = st_valid && !sub_valid;

  logic out_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      out_sample <= 1'b0;
      out_tag    <= 2'd0;
      out_type   <= 2'd0;
      out_i      <= 12'd0;
      out_q      <= 12'd0;
      os_enabled <= 1'b0;
    end else if (sub_valid) begin
      out_valid  <= 1'b1;
      out_sample <= 1'b1;
      out_tag    <= sub_tag;
      out_type   <= {1'b0, sub_mark};
      out_i      <= sat_i;
      out_q      <= sat_q;
      os_enabled <= sub_enabled;
    end else if (st_valid) begin
      out_valid  <= 1'b1;
      out_sample <= 1'b0;
      out_tag    <= st_tag;
      out_type   <= 2'd2;
      out_i      <= {st_addr, st_data[15:12]};
      out_q      <= st_data[11:0];
      os_enabled <= 1'b0;
    end else begin
      out_valid  <= 1'b0;
      out_sample <= 1'b0;
      out_tag    <= 2'd0;
      out_type   <= 2'd0;
      out_i      <= 12'd0;
      out_q      <= 12'd0;
      os_enabled <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    os_index <= sub_index;
  end

  assign os_valid = out_sample;
  assign os_tag   = out_tag;
  assign os_type  = out_type;
  assign os_i     = out_i;
  assign os_q     = out_q;

endmodule
