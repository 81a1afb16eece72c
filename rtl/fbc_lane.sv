// One FIR lane: complex multiply-accumulate of reference samples by taps.
module fbc_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,
  input  logic         first,
  input  logic         last,
  input  logic [14:0]  bias,
  input  logic [23:0]  sample,
  input  logic [31:0]  tap,
  output logic [34:0]  acc_i,
  output logic [34:0]  acc_q,
  output logic         done
);

  // OPERANDS
  logic signed [11:0] x_i;
  logic signed [11:0] x_q;
  logic signed [7:0]  h_i_high;
  logic signed [7:0]  h_q_high;
  logic signed [8:0]  h_i_low;
  logic signed [8:0]  h_q_low;

  assign x_i = sample[23:12];
  assign x_q = sample[11:0];
  assign h_i_high = tap[31:24];
  assign h_q_high = tap[15:8];
  assign h_i_low = {1'b0, tap[23:16]};
  assign h_q_low = {1'b0, tap[7:0]};

  // MULTIPLY STAGE 1
  // Each 12x16 product is split at bit 8 of the tap, so this stage holds
  // eight 12x8 partial products and the next one adds them.
  logic signed [19:0] ii_high;                         // x_i * h_i
  logic signed [19:0] qq_high;                         // x_q * h_q
  logic signed [19:0] qi_high;                         // x_q * h_i
  logic signed [19:0] iq_high;                         // x_i * h_q
  logic signed [20:0] ii_low;
  logic signed [20:0] qq_low;
  logic signed [20:0] qi_low;
  logic signed [20:0] iq_low;
  logic               m1_valid;
  logic               m1_first;
  logic               m1_last;

  always_ff @(posedge clk) begin
    ii_high <= x_i * h_i_high;
    qq_high <= x_q * h_q_high;
    qi_high <= x_q * h_i_high;
    iq_high <= x_i * h_q_high;
    ii_low <= x_i * h_i_low;
    qq_low <= x_q * h_q_low;
    qi_low <= x_q * h_i_low;
    iq_low <= x_i * h_q_low;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m1_valid <= 1'b0;
      m1_first <= 1'b0;
      m1_last <= 1'b0;
    end else begin
      m1_valid <= enable;
      m1_first <= first;
      m1_last <= last;
    end
  end

  // MULTIPLY STAGE 2
  logic signed [28:0] term_i;
  logic signed [28:0] term_q;
  logic               m2_valid;
  logic               m2_first;
  logic               m2_last;

  always_ff @(posedge clk) begin
    term_i <= ((29'(ii_high) - 29'(qq_high)) <<< 8) + 29'(ii_low) - 29'(qq_low);
    term_q <= ((29'(qi_high) + 29'(iq_high)) <<< 8) + 29'(qi_low) + 29'(iq_low);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m2_valid <= 1'b0;
      m2_first <= 1'b0;
      m2_last <= 1'b0;
    end else begin
      m2_valid <= m1_valid;
      m2_first <= m1_first;
      m2_last <= m1_last;
    end
  end

  // ACCUMULATE
  // The first product of a group starts from the rounding bias instead of
  // zero, so the estimate buffer only has to shift.
  logic signed [34:0] base_i;
  logic signed [34:0] base_q;

  assign base_i = m2_first ? 35'(bias) : acc_i;
  assign base_q = m2_first ? 35'(bias) : acc_q;

  always_ff @(posedge clk) begin
    if (m2_valid) begin
      acc_i <= base_i + 35'(term_i);
      acc_q <= base_q + 35'(term_q);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= m2_valid & m2_last;
    end
  end

endmodule
