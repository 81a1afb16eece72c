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
  input  logic                 est_rd_valid,
  input  logic [1:0]           est_rd_tag,
  input  logic [21:0]          est_rd_group,
  input  logic [2:0]           est_rd_pos,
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
  logic [2:0] read_slot;
  logic       read_match;
  logic       read_free;

  assign write_slot = {pending_tag, pending_group[0]};
  assign read_slot = {est_rd_tag, est_rd_group[0]};
  assign read_match = est_rd_valid & (est_rd_tag != 2'd3) & slot_valid[read_slot]
                    & (slot_group[read_slot] == est_rd_group);
  assign read_free = read_match & (est_rd_pos == 3'(LANES - 1));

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
  assign est_rd_hit = read_match & (est_rd_pos < 3'(LANES));

  always_comb begin
    est_rd_i = 13'd0;
    est_rd_q = 13'd0;
    for (int j = 0; j < LANES; j++) begin
      if (read_match && est_rd_pos == 3'(j)) begin
        est_rd_i = slot_i[read_slot][j];
        est_rd_q = slot_q[read_slot][j];
      end
    end
  end

endmodule
