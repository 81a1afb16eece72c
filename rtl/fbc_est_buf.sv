// Estimate buffer: two groups of rounded estimates for each ensemble.
module fbc_est_buf #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [2:0]           cfg_enable,
  input  logic [3*4-1:0]       cfg_exponent,

  // COMPLETED GROUP
  input  logic                 eng_group_done,
  input  logic [1:0]           fin_tag,
  input  logic [21:0]          fin_group,
  input  logic                 lane_done,
  input  logic [LANES*35-1:0]  lane_acc_i,
  input  logic [LANES*35-1:0]  lane_acc_q,

  // LOOKUP FROM STAGE P
  input  logic [3*22-1:0]      rx_group,
  input  logic [3*3-1:0]       rx_pos,
  input  logic                 est_rd_valid,
  input  logic [1:0]           est_rd_tag,
  output logic                 est_rd_hit,
  output logic [12:0]          est_rd_i,
  output logic [12:0]          est_rd_q
);

  // PENDING GROUP
  // The group's tag and index are held from its last tap read until the
  // lanes finish it. Disabling the ensemble in between drops the result.
  logic        pending;
  logic [1:0]  pending_tag;
  logic [21:0] pending_group;
  logic [3:0]  exponent;                               // of the pending group
  logic        write;

  assign write = lane_done & pending & cfg_enable[pending_tag];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_tag <= '0;
      pending_group <= '0;
      exponent <= '0;
    end else if (eng_group_done) begin
      pending <= 1'b1;
      pending_tag <= fin_tag;
      pending_group <= fin_group;
      exponent <= cfg_exponent[fin_tag*4 +: 4];
    end else if (lane_done | !cfg_enable[pending_tag]) begin
      pending <= 1'b0;
    end
  end

  // ROUNDING
  // The lanes started each sum from the rounding bias, so a floor shift by
  // the exponent completes r. The clamp to 13 bits changes no output.
  logic [12:0] rounded_i [LANES];
  logic [12:0] rounded_q [LANES];

  function automatic logic [12:0] clamp13(input logic signed [34:0] value);
    if (value > 35'sd4095) begin
      return 13'h0FFF;
    end else if (value < -35'sd4096) begin
      return 13'h1000;
    end else begin
      return value[12:0];
    end
  endfunction

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      rounded_i[j] = clamp13($signed(lane_acc_i[j*35 +: 35]) >>> exponent);
      rounded_q[j] = clamp13($signed(lane_acc_q[j*35 +: 35]) >>> exponent);
    end
  end

  // SLOTS
  // Group g of ensemble e lives in slot 2e + g[0]. The index is kept whole
  // so that a group written after its samples have passed never answers a
  // later lookup.
  logic [5:0]  slot_valid;
  logic [21:0] slot_group [6];
  logic [12:0] slot_i [6][LANES];
  logic [12:0] slot_q [6][LANES];

  logic [2:0] write_slot;

  assign write_slot = {pending_tag, pending_group[0]};

  // Every ensemble's current slot and entry are found from its own counters, which are
  // registers, so that the sample's tag in stage P only selects among three answers.
  logic [2:0]  current_match;
  logic [12:0] current_i [3];
  logic [12:0] current_q [3];

  for (genvar e = 0; e < 3; e++) begin : g_current
    logic [2:0]  slot;
    logic [21:0] group;
    logic [2:0]  pos;

    assign group = rx_group[e*22 +: 22];
    assign pos = rx_pos[e*3 +: 3];
    assign slot = {2'(e), group[0]};
    assign current_match[e] = slot_valid[slot] & (slot_group[slot] == group) & (pos < 3'(LANES));

    always_comb begin
      current_i[e] = 13'd0;
      current_q[e] = 13'd0;
      for (int j = 0; j < LANES; j++) begin
        if (pos == 3'(j)) begin
          current_i[e] = slot_i[slot][j];
          current_q[e] = slot_q[slot][j];
        end
      end
    end
  end

  logic [2:0] read_slot;
  logic       read_match;
  logic       read_free;

  assign read_slot = {est_rd_tag, rx_group[est_rd_tag*22]};
  assign read_match = est_rd_valid & (est_rd_tag != 2'd3) & current_match[est_rd_tag];
  assign read_free = read_match & (rx_pos[est_rd_tag*3 +: 3] == 3'(LANES - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      for (int k = 0; k < 6; k++) begin
        if (!cfg_enable[k/2]) begin
          slot_valid[k] <= 1'b0;
        end else if (write && write_slot == 3'(k)) begin
          slot_valid[k] <= 1'b1;
        end else if (read_free && read_slot == 3'(k)) begin
          slot_valid[k] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      slot_group[write_slot] <= pending_group;
      for (int j = 0; j < LANES; j++) begin
        slot_i[write_slot][j] <= rounded_i[j];
        slot_q[write_slot][j] <= rounded_q[j];
      end
    end
  end

  // LOOKUP
  assign est_rd_hit = read_match;
  assign est_rd_i = read_match ? current_i[est_rd_tag] : 13'd0;
  assign est_rd_q = read_match ? current_q[est_rd_tag] : 13'd0;

endmodule
