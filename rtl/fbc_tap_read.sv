// Tap bank access, bank selection and the tap word broadcast.
module fbc_tap_read #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 adv_tap,
  input  logic                 adv_write,
  input  logic [2:0]           cfg_enable,

  // GROUP IN PROGRESS
  input  logic                 grp_begin,
  input  logic                 grp_taps,
  input  logic [1:0]           grp_tag,
  input  logic [23:0]          grp_first_output,

  // CONFIGURATION
  input  logic                 tap_wr_valid,
  input  logic [1:0]           tap_wr_tag,
  input  logic [5:0]           tap_wr_k,
  input  logic [31:0]          tap_wr_data,
  output logic                 tap_wr_blocked,
  input  logic                 swap_valid,
  input  logic [1:0]           swap_tag,
  input  logic                 tapread_valid,
  input  logic [1:0]           tapread_tag,
  input  logic [5:0]           tapread_k,
  input  logic                 tapread_shadow,
  output logic                 tapread_resp_valid,
  output logic [1:0]           tapread_resp_tag,
  output logic [31:0]          tapread_resp_data,

  // RECEIVE FRAME MARKS
  input  logic                 rx_mark_valid,
  input  logic [1:0]           rx_mark_tag,
  input  logic [23:0]          rx_mark_index,

  // REFRESH TAP PORT
  input  logic                 rf_tap_rd_req,
  input  logic [1:0]           rf_tap_rd_tag,
  input  logic [5:0]           rf_tap_rd_k,
  output logic                 rf_tap_rd_grant,
  output logic                 rf_tap_rd_valid,
  output logic [31:0]          rf_tap_rd_data,
  input  logic                 rf_tap_wr_req,
  input  logic [1:0]           rf_tap_wr_tag,
  input  logic [5:0]           rf_tap_wr_k,
  input  logic [31:0]          rf_tap_wr_data,
  output logic                 rf_tap_wr_grant,
  input  logic                 rf_taps_ready_valid,
  input  logic [1:0]           rf_taps_ready_tag,

  // TAP BANKS
  output logic                 tap_a_ren,
  output logic                 tap_a_wen,
  output logic [7:0]           tap_a_addr,
  output logic [31:0]          tap_a_wdata,
  input  logic [31:0]          tap_a_rdata,
  output logic                 tap_b_ren,
  output logic                 tap_b_wen,
  output logic [7:0]           tap_b_addr,
  output logic [31:0]          tap_b_wdata,
  input  logic [31:0]          tap_b_rdata,

  // BANK STATE
  output logic [2:0]           bank_sel,
  output logic [2:0]           flip_pending,
  output logic                 flip_valid,
  output logic [1:0]           flip_tag,
  output logic                 flip_bank,

  output logic [LANES*32-1:0]  lane_tap
);

  localparam int FLIP_AHEAD = 2 * LANES;

  // TAP WRITE REGISTER
  // A configuration tap word waits here for a cycle in which the FIR engine
  // does not read its bank. The configuration refuses the next tap word while
  // this one is blocked, so the register is free whenever tap_wr_valid is high.
  logic        write_valid;
  logic        write_bank;
  logic [7:0]  write_addr;
  logic [31:0] write_data;
  logic        write_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_bank <= 1'b0;
      write_addr <= '0;
      write_data <= '0;
    end else begin
      if (tap_wr_valid) begin
        write_valid <= 1'b1;
        write_bank <= !bank_sel[tap_wr_tag];
        write_addr <= {tap_wr_tag, tap_wr_k};
        write_data <= tap_wr_data;
      end else if (write_done) begin
        write_valid <= 1'b0;
      end
    end
  end

  assign tap_wr_blocked = write_valid & !write_done;

  // BANK FLIP
  logic [2:0]  flip_armed;
  logic [2:0]  point_valid;
  logic [23:0] flip_point [3];
  logic        group_bank;
  logic        flip_now;

  logic signed [23:0] flip_gap;

  assign flip_gap = grp_first_output - flip_point[grp_tag];
  assign flip_now = adv_tap & grp_begin & flip_armed[grp_tag] & point_valid[grp_tag] & (flip_gap >= 0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_sel <= '0;
      flip_armed <= '0;
      point_valid <= '0;
      for (int e = 0; e < 3; e++) begin
        flip_point[e] <= '0;
      end
    end else begin
      for (int e = 0; e < 3; e++) begin
        if (!cfg_enable[e] || (swap_valid && swap_tag == 2'(e))) begin
          flip_armed[e] <= 1'b0;
          point_valid[e] <= 1'b0;
        end else if (flip_now && grp_tag == 2'(e)) begin
          flip_armed[e] <= 1'b0;
          point_valid[e] <= 1'b0;
        end else if (rf_taps_ready_valid && rf_taps_ready_tag == 2'(e)) begin
          flip_armed[e] <= 1'b1;
        end else if (flip_armed[e] && !point_valid[e] && rx_mark_valid && rx_mark_tag == 2'(e)) begin
          point_valid[e] <= 1'b1;
          flip_point[e] <= rx_mark_index + 24'(FLIP_AHEAD);
        end

        if ((swap_valid && swap_tag == 2'(e)) || (flip_now && grp_tag == 2'(e))) begin
          bank_sel[e] <= !bank_sel[e];
        end
      end
    end
  end

  assign flip_pending = flip_armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_bank <= 1'b0;
      flip_valid <= 1'b0;
      flip_tag <= '0;
      flip_bank <= 1'b0;
    end else begin
      flip_valid <= flip_now;
      if (adv_tap & grp_begin) begin
        group_bank <= bank_sel[grp_tag] ^ flip_now;
        flip_tag <= grp_tag;
        flip_bank <= !bank_sel[grp_tag];
      end
    end
  end

  // FIR TAP ADDRESS
  logic [5:0] tap_k;
  logic       fir_read;

  assign fir_read = adv_tap & grp_taps;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_k <= '0;
    end else if (adv_tap & grp_begin) begin
      tap_k <= 6'd59;
    end else if (fir_read) begin
      tap_k <= tap_k - 6'd1;
    end
  end

  // TAP READ REQUEST
  // A request waits here until its bank is free. A second request that
  // arrives while one waits replaces it.
  logic       request_valid;
  logic [1:0] request_tag;
  logic [5:0] request_k;
  logic       request_shadow;
  logic       request_bank;

  assign request_bank = bank_sel[request_tag] ^ request_shadow;

  // ARBITRATION
  // Priority on each bank: FIR tap read, tap write, tap read request, refresh.
  // The FIR holds its bank from the first to the last tap read of a group,
  // stalls included, so no other read replaces the word a stall holds. A
  // write leaves the macro's read data unchanged, so it may take a stalled
  // cycle or one of the first steps of a group.
  logic [1:0] fir_reads;
  logic [1:0] use_write;
  logic [1:0] use_fir;
  logic [1:0] use_request;
  logic [1:0] use_refresh_read;
  logic [1:0] use_refresh_write;
  logic       refresh_read_bank;
  logic       refresh_write_bank;

  assign refresh_read_bank = bank_sel[rf_tap_rd_tag];
  assign refresh_write_bank = !bank_sel[rf_tap_wr_tag];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic taken;

      fir_reads[b] = adv_write & grp_taps & (group_bank == 1'(b));
      use_write[b] = write_valid & (write_bank == 1'(b)) & !fir_reads[b];
      use_fir[b] = !use_write[b] & grp_taps & (group_bank == 1'(b));
      taken = use_write[b] | use_fir[b];
      use_request[b] = !taken & request_valid & (request_bank == 1'(b));
      taken = taken | use_request[b];
      use_refresh_read[b] = !taken & rf_tap_rd_req & (refresh_read_bank == 1'(b));
      taken = taken | use_refresh_read[b];
      use_refresh_write[b] = !taken & rf_tap_wr_req & (refresh_write_bank == 1'(b));
    end
  end

  assign write_done = |use_write;

  assign rf_tap_rd_grant = |use_refresh_read;
  assign rf_tap_wr_grant = |use_refresh_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_tag <= '0;
      request_k <= '0;
      request_shadow <= 1'b0;
    end else if (tapread_valid) begin
      request_valid <= 1'b1;
      request_tag <= tapread_tag;
      request_k <= tapread_k;
      request_shadow <= tapread_shadow;
    end else if (|use_request) begin
      request_valid <= 1'b0;
    end
  end

  // BANK PORTS
  logic [7:0] fir_addr;

  assign fir_addr = {grp_tag, tap_k};

  always_comb begin
    logic [7:0] addr [2];

    for (int b = 0; b < 2; b++) begin
      if (use_write[b]) begin
        addr[b] = write_addr;
      end else if (use_fir[b]) begin
        addr[b] = fir_addr;
      end else if (use_request[b]) begin
        addr[b] = {request_tag, request_k};
      end else if (use_refresh_read[b]) begin
        addr[b] = {rf_tap_rd_tag, rf_tap_rd_k};
      end else begin
        addr[b] = {rf_tap_wr_tag, rf_tap_wr_k};
      end
    end

    tap_a_addr = addr[0];
    tap_b_addr = addr[1];
  end

  assign tap_a_ren = (use_fir[0] & adv_tap) | use_request[0] | use_refresh_read[0];
  assign tap_b_ren = (use_fir[1] & adv_tap) | use_request[1] | use_refresh_read[1];
  assign tap_a_wen = use_write[0] | use_refresh_write[0];
  assign tap_b_wen = use_write[1] | use_refresh_write[1];
  assign tap_a_wdata = use_write[0] ? write_data : rf_tap_wr_data;
  assign tap_b_wdata = use_write[1] ? write_data : rf_tap_wr_data;

  // BANK CAPTURE
  logic [31:0] capture_a;
  logic [31:0] capture_b;

  always_ff @(posedge clk) begin
    capture_a <= tap_a_rdata;
    capture_b <= tap_b_rdata;
  end

  // READ PIPELINE
  // Bank and owner of each read travel two cycles to the capture registers.
  logic [1:0] fir_bank_delay;
  logic [1:0] request_delay;
  logic [1:0] request_bank_delay;
  logic [3:0] request_tag_delay;
  logic [1:0] refresh_delay;
  logic [1:0] refresh_bank_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fir_bank_delay <= '0;
      request_delay <= '0;
      request_bank_delay <= '0;
      request_tag_delay <= '0;
      refresh_delay <= '0;
      refresh_bank_delay <= '0;
    end else begin
      fir_bank_delay <= {fir_bank_delay[0], group_bank};
      request_delay <= {request_delay[0], |use_request};
      request_bank_delay <= {request_bank_delay[0], use_request[1]};
      request_tag_delay <= {request_tag_delay[1:0], request_tag};
      refresh_delay <= {refresh_delay[0], rf_tap_rd_grant};
      refresh_bank_delay <= {refresh_bank_delay[0], use_refresh_read[1]};
    end
  end

  assign tapread_resp_valid = request_delay[1];
  assign tapread_resp_tag = request_tag_delay[3:2];
  assign tapread_resp_data = request_bank_delay[1] ? capture_b : capture_a;
  assign rf_tap_rd_valid = refresh_delay[1];
  assign rf_tap_rd_data = refresh_bank_delay[1] ? capture_b : capture_a;

  // TAP WORD BROADCAST
  // The selected word is copied once per lane, so the broadcast across the
  // lane area has a cycle of its own.
  logic [31:0] tap_word;

  always_ff @(posedge clk) begin
    tap_word <= fir_bank_delay[1] ? capture_b : capture_a;
  end

  for (genvar j = 0; j < LANES; j++) begin : g_lane_tap
    logic [31:0] tap_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      tap_copy <= tap_word;
    end

    assign lane_tap[j*32 +: 32] = tap_copy;
  end

endmodule
