// History read addresses and the reference sample chain of the FIR engine.
module fbc_window #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 adv_window,

  // GROUP IN PROGRESS
  input  logic                 grp_begin,
  input  logic                 grp_read,
  input  logic [1:0]           grp_tag,
  input  logic [23:0]          grp_first_sample,

  // REFERENCE STATE
  input  logic [2:0]           ref_aligned,
  input  logic [2:0]           ref_full,
  input  logic [3*24-1:0]      ref_first,
  input  logic [3*24-1:0]      ref_last,
  input  logic [3*8-1:0]       ref_last_mod,

  // HISTORY READ PORT
  output logic                 hist_ren,
  output logic [8:0]           hist_raddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]          hist_rdata,                // bits 31:24 are always zero
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [LANES*24-1:0]  lane_sample
);

  // REGION OF THE ENSEMBLE
  logic [8:0] region_base;
  logic [8:0] region_end;

  always_comb begin
    case (grp_tag)
      2'd1: region_base = 9'd170;
      2'd2: region_base = 9'd340;
      default: region_base = 9'd0;
    endcase
  end

  assign region_end = region_base + 9'd169;

  // FIRST ADDRESS
  // The group's oldest sample lies fewer than 170 samples behind the newest
  // written one, so its place in the region follows from ref_last_mod with
  // one 8-bit difference instead of a division.
  logic [7:0]        behind;
  logic signed [9:0] offset_raw;
  logic [8:0]        offset;

  assign behind = ref_last[grp_tag*24 +: 8] - grp_first_sample[7:0];
  assign offset_raw = $signed({2'b00, ref_last_mod[grp_tag*8 +: 8]}) - $signed({2'b00, behind});
  assign offset = (offset_raw < 0) ? 9'(offset_raw + 10'sd170) : 9'(offset_raw);

  // READ ADDRESS AND INDEX
  logic [23:0] read_index;

  assign hist_ren = adv_window & grp_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_raddr <= '0;
      read_index <= '0;
    end else if (adv_window & grp_begin) begin
      hist_raddr <= region_base + offset;
      read_index <= grp_first_sample;
    end else if (hist_ren) begin
      hist_raddr <= (hist_raddr == region_end) ? region_base : hist_raddr + 9'd1;
      read_index <= read_index + 24'd1;
    end
  end

  // ZERO FLAG
  logic signed [23:0] first_gap;
  logic               zero;

  assign first_gap = read_index - ref_first[grp_tag*24 +: 24];
  assign zero = !ref_aligned[grp_tag] | (!ref_full[grp_tag] & (first_gap < 0));

  // CAPTURE
  // No logic may sit in front of this register because the history's read
  // data arrive late in the cycle. A stall repeats the word, and the valid
  // bit marks the repeat.
  logic [23:0] capture;
  logic [1:0]  read_valid;
  logic [1:0]  read_zero;

  always_ff @(posedge clk) begin
    capture <= hist_rdata[23:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= '0;
      read_zero <= '0;
    end else begin
      read_valid <= {read_valid[0], hist_ren};
      read_zero <= {read_zero[0], zero};
    end
  end

  // CHAIN INPUT
  logic [23:0] chain_input;
  logic        chain_valid;

  always_ff @(posedge clk) begin
    chain_input <= read_zero[1] ? 24'd0 : capture;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_valid <= 1'b0;
    end else begin
      chain_valid <= read_valid[1];
    end
  end

  // SAMPLE CHAIN
  // A new sample enters at the top lane and moves one lane down per valid
  // word, so lane j holds the sample one index older than lane j+1.
  logic [23:0] chain [LANES];

  always_ff @(posedge clk) begin
    if (chain_valid) begin
      chain[LANES-1] <= chain_input;
      for (int j = 0; j < LANES - 1; j++) begin
        chain[j] <= chain[j+1];
      end
    end
  end

  for (genvar j = 0; j < LANES; j++) begin : g_lane_sample
    assign lane_sample[j*24 +: 24] = chain[j];
  end

endmodule
