// Barnaul-FBC on-channel feedback canceller, top level.
module fbc #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  // RECEIVE LINK
  input  logic        rx_valid,
  input  logic [1:0]  rx_tag,
  input  logic [1:0]  rx_type,
  input  logic [11:0] rx_i,
  input  logic [11:0] rx_q,

  // OUTPUT LINK
  output logic        out_valid,
  output logic [1:0]  out_tag,
  output logic [1:0]  out_type,
  output logic [11:0] out_i,
  output logic [11:0] out_q,

  // TRANSMIT REFERENCE
  input  logic        ref_valid,
  input  logic [1:0]  ref_tag,
  input  logic [1:0]  ref_type,
  input  logic [11:0] ref_i,
  input  logic [11:0] ref_q,

  output logic [2:0]  alarm,

  // TEST
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,                  // stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // The flow stitches the chains and drives these outputs.
  assign scan_out = 8'h00;

  // RESET
  logic rst_sync_n;
  logic access_enable;

  fbc_reset_sync u_reset_sync (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .rst_sync_n    (rst_sync_n),
    .access_enable (access_enable)
  );

  // CONFIGURATION SIGNALS
  logic [2:0]       cfg_enable;
  logic [3*7-1:0]   cfg_delay;
  logic [3*4-1:0]   cfg_exponent;
  logic [3*4-1:0]   cfg_step;
  logic [3*12-1:0]  cfg_mon_length;
  logic [3*16-1:0]  cfg_mon_threshold;
  logic             cfg_rotation;
  logic [15:0]      cfg_refresh_limit;
  logic [3*6-1:0]   cfg_tap_addr;
  logic [7:0]       cfg_mem_addr;

  logic             cw_valid;
  logic [1:0]       cw_tag;
  logic [7:0]       cw_addr;
  logic [15:0]      cw_data;

  logic             tap_wr_valid;
  logic [1:0]       tap_wr_tag;
  logic [5:0]       tap_wr_k;
  logic [31:0]      tap_wr_data;
  logic             tap_wr_blocked;
  logic             swap_valid;
  logic [1:0]       swap_tag;
  logic             tapread_valid;
  logic [1:0]       tapread_tag;
  logic [5:0]       tapread_k;
  logic             tapread_shadow;
  logic             pat_wr_valid;
  logic [7:0]       pat_wr_addr;
  logic [31:0]      pat_wr_data;
  logic             rd_valid;
  logic [1:0]       rd_tag;
  logic [7:0]       rd_addr;
  logic             clear;
  logic             rejected;

  // RECEIVE PATH SIGNALS
  logic [3*24-1:0]  rx_count;
  logic [3*22-1:0]  rx_group;
  logic [3*3-1:0]   rx_pos;
  logic             rx_mark_valid;
  logic [1:0]       rx_mark_tag;
  logic [23:0]      rx_mark_index;

  logic             est_rd_valid;
  logic [1:0]       est_rd_tag;
  logic             est_rd_hit;
  logic [12:0]      est_rd_i;
  logic [12:0]      est_rd_q;

  logic             os_valid;
  logic [1:0]       os_tag;
  logic [1:0]       os_type;
  logic [11:0]      os_i;
  logic [11:0]      os_q;
  logic [23:0]      os_index;
  logic             os_enabled;
  logic [2:0]       underrun;

  logic             st_valid;
  logic [1:0]       st_tag;
  logic [7:0]       st_addr;
  logic [15:0]      st_data;
  logic             st_pop;

  // REFERENCE SIGNALS
  logic             hist_wen;
  logic [8:0]       hist_waddr;
  logic [31:0]      hist_wdata;
  logic             hist_ren;
  logic [8:0]       hist_raddr;
  logic [31:0]      hist_rdata;

  logic [2:0]       ref_aligned;
  logic [2:0]       ref_full;
  logic [3*24-1:0]  ref_first;
  logic [3*24-1:0]  ref_last;
  logic [3*8-1:0]   ref_last_mod;
  logic [2:0]       ref_any;
  logic             ref_pend_valid;
  logic [1:0]       ref_pend_tag;
  logic [23:0]      ref_pend_index;
  logic [2:0]       overrun;
  logic             realign_valid;
  logic [1:0]       realign_tag;
  logic [15:0]      realign_delta;

  // FIR ENGINE SIGNALS
  logic             adv_window;
  logic             adv_tap;
  logic             adv_write;
  logic [LANES-1:0] lane_enable;
  logic [LANES-1:0] lane_first;
  logic [LANES-1:0] lane_last;
  logic [14:0]      lane_bias;
  logic             grp_begin;
  logic             grp_read;
  logic             grp_taps;
  logic [1:0]       grp_tag;
  logic [23:0]      grp_first_sample;
  logic [23:0]      grp_first_output;
  logic             eng_busy;
  logic             eng_group_done;
  logic [1:0]       fin_tag;
  logic [21:0]      fin_group;

  logic [LANES*24-1:0] lane_sample;
  logic [LANES*32-1:0] lane_tap;
  logic [LANES*35-1:0] lane_acc_i;
  logic [LANES*35-1:0] lane_acc_q;
  logic [LANES-1:0]    lane_done;

  logic             tap_a_ren;
  logic             tap_a_wen;
  logic [7:0]       tap_a_addr;
  logic [31:0]      tap_a_wdata;
  logic [31:0]      tap_a_rdata;
  logic             tap_b_ren;
  logic             tap_b_wen;
  logic [7:0]       tap_b_addr;
  logic [31:0]      tap_b_wdata;
  logic [31:0]      tap_b_rdata;

  logic [2:0]       bank_sel;
  logic [2:0]       flip_pending;
  logic             flip_valid;
  logic [1:0]       flip_tag;
  logic             flip_bank;
  logic             tapread_resp_valid;
  logic [1:0]       tapread_resp_tag;
  logic [31:0]      tapread_resp_data;

  // REFRESH SIGNALS
  logic             gclk;
  logic             spa_ren;
  logic             spa_wen;
  logic [7:0]       spa_addr;
  logic [31:0]      spa_wdata;
  logic [31:0]      spa_rdata;
  logic             spb_ren;
  logic             spb_wen;
  logic [7:0]       spb_addr;
  logic [31:0]      spb_wdata;
  logic [31:0]      spb_rdata;
  logic             pat_ren;
  logic             pat_wen;
  logic [7:0]       pat_addr;
  logic [31:0]      pat_wdata;
  logic [31:0]      pat_rdata;

  logic             rf_tap_rd_req;
  logic [1:0]       rf_tap_rd_tag;
  logic [5:0]       rf_tap_rd_k;
  logic             rf_tap_rd_grant;
  logic             rf_tap_rd_valid;
  logic [31:0]      rf_tap_rd_data;
  logic             rf_tap_wr_req;
  logic [1:0]       rf_tap_wr_tag;
  logic [5:0]       rf_tap_wr_k;
  logic [31:0]      rf_tap_wr_data;
  logic             rf_tap_wr_grant;
  logic             rf_taps_ready_valid;
  logic [1:0]       rf_taps_ready_tag;

  logic             refresh_busy;
  logic [2:0]       refresh_armed;
  logic [3*9-1:0]   refresh_peak;
  logic             rf_done_valid;
  logic [1:0]       rf_done_tag;
  logic [8:0]       rf_done_peak;
  logic             rf_missed_valid;
  logic [1:0]       rf_missed_tag;
  logic [2:0]       rf_missed_reason;

  logic [3*16-1:0]  mon_power;

  // RECEIVE PATH
  fbc_rx_path #(.LANES(LANES)) u_rx_path (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .rx_valid      (rx_valid),
    .rx_tag        (rx_tag),
    .rx_type       (rx_type),
    .rx_i          (rx_i),
    .rx_q          (rx_q),
    .out_valid     (out_valid),
    .out_tag       (out_tag),
    .out_type      (out_type),
    .out_i         (out_i),
    .out_q         (out_q),
    .cfg_enable    (cfg_enable),
    .ref_aligned   (ref_aligned),
    .cw_valid      (cw_valid),
    .cw_tag        (cw_tag),
    .cw_addr       (cw_addr),
    .cw_data       (cw_data),
    .rx_count      (rx_count),
    .rx_group      (rx_group),
    .rx_pos        (rx_pos),
    .rx_mark_valid (rx_mark_valid),
    .rx_mark_tag   (rx_mark_tag),
    .rx_mark_index (rx_mark_index),
    .est_rd_valid  (est_rd_valid),
    .est_rd_tag    (est_rd_tag),
    .est_rd_hit    (est_rd_hit),
    .est_rd_i      (est_rd_i),
    .est_rd_q      (est_rd_q),
    .os_valid      (os_valid),
    .os_tag        (os_tag),
    .os_type       (os_type),
    .os_i          (os_i),
    .os_q          (os_q),
    .os_index      (os_index),
    .os_enabled    (os_enabled),
    .underrun      (underrun),
    .st_valid      (st_valid),
    .st_tag        (st_tag),
    .st_addr       (st_addr),
    .st_data       (st_data),
    .st_pop        (st_pop)
  );

  // REFERENCE INPUT
  fbc_ref_in #(.LANES(LANES)) u_ref_in (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .ref_valid      (ref_valid),
    .ref_tag        (ref_tag),
    .ref_type       (ref_type),
    .ref_i          (ref_i),
    .ref_q          (ref_q),
    .cfg_enable     (cfg_enable),
    .cfg_delay      (cfg_delay),
    .rx_group       (rx_group),
    .os_valid       (os_valid),
    .os_tag         (os_tag),
    .os_type        (os_type),
    .os_index       (os_index),
    .os_enabled     (os_enabled),
    .hist_wen       (hist_wen),
    .hist_waddr     (hist_waddr),
    .hist_wdata     (hist_wdata),
    .ref_aligned    (ref_aligned),
    .ref_full       (ref_full),
    .ref_first      (ref_first),
    .ref_last       (ref_last),
    .ref_last_mod   (ref_last_mod),
    .ref_any        (ref_any),
    .ref_pend_valid (ref_pend_valid),
    .ref_pend_tag   (ref_pend_tag),
    .ref_pend_index (ref_pend_index),
    .overrun        (overrun),
    .realign_valid  (realign_valid),
    .realign_tag    (realign_tag),
    .realign_delta  (realign_delta)
  );

  fbc_sram_2p512x32 u_history (
    .clk           (clk),
    .access_enable (access_enable),
    .wen           (hist_wen),
    .waddr         (hist_waddr),
    .wdata         (hist_wdata),
    .ren           (hist_ren),
    .raddr         (hist_raddr),
    .rdata         (hist_rdata)
  );

  // CONFIGURATION
  fbc_config u_config (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .cw_valid          (cw_valid),
    .cw_tag            (cw_tag),
    .cw_addr           (cw_addr),
    .cw_data           (cw_data),
    .refresh_busy      (refresh_busy),
    .tap_wr_blocked    (tap_wr_blocked),
    .cfg_enable        (cfg_enable),
    .cfg_delay         (cfg_delay),
    .cfg_exponent      (cfg_exponent),
    .cfg_step          (cfg_step),
    .cfg_mon_length    (cfg_mon_length),
    .cfg_mon_threshold (cfg_mon_threshold),
    .cfg_rotation      (cfg_rotation),
    .cfg_refresh_limit (cfg_refresh_limit),
    .cfg_tap_addr      (cfg_tap_addr),
    .cfg_mem_addr      (cfg_mem_addr),
    .tap_wr_valid      (tap_wr_valid),
    .tap_wr_tag        (tap_wr_tag),
    .tap_wr_k          (tap_wr_k),
    .tap_wr_data       (tap_wr_data),
    .swap_valid        (swap_valid),
    .swap_tag          (swap_tag),
    .tapread_valid     (tapread_valid),
    .tapread_tag       (tapread_tag),
    .tapread_k         (tapread_k),
    .tapread_shadow    (tapread_shadow),
    .pat_wr_valid      (pat_wr_valid),
    .pat_wr_addr       (pat_wr_addr),
    .pat_wr_data       (pat_wr_data),
    .rd_valid          (rd_valid),
    .rd_tag            (rd_tag),
    .rd_addr           (rd_addr),
    .clear             (clear),
    .rejected          (rejected)
  );

  // STATUS
  fbc_status #(.LANES(LANES)) u_status (
    .clk                (clk),
    .rst_n              (rst_sync_n),
    .rd_valid           (rd_valid),
    .rd_tag             (rd_tag),
    .rd_addr            (rd_addr),
    .cfg_enable         (cfg_enable),
    .cfg_delay          (cfg_delay),
    .cfg_exponent       (cfg_exponent),
    .cfg_step           (cfg_step),
    .cfg_mon_length     (cfg_mon_length),
    .cfg_mon_threshold  (cfg_mon_threshold),
    .cfg_rotation       (cfg_rotation),
    .cfg_refresh_limit  (cfg_refresh_limit),
    .cfg_tap_addr       (cfg_tap_addr),
    .cfg_mem_addr       (cfg_mem_addr),
    .bank_sel           (bank_sel),
    .flip_pending       (flip_pending),
    .ref_aligned        (ref_aligned),
    .refresh_busy       (refresh_busy),
    .refresh_armed      (refresh_armed),
    .refresh_peak       (refresh_peak),
    .mon_power          (mon_power),
    .underrun           (underrun),
    .overrun            (overrun),
    .eng_busy           (eng_busy),
    .eng_group_done     (eng_group_done),
    .rejected           (rejected),
    .clear              (clear),
    .rf_done_valid      (rf_done_valid),
    .rf_done_tag        (rf_done_tag),
    .rf_done_peak       (rf_done_peak),
    .rf_missed_valid    (rf_missed_valid),
    .rf_missed_tag      (rf_missed_tag),
    .rf_missed_reason   (rf_missed_reason),
    .realign_valid      (realign_valid),
    .realign_tag        (realign_tag),
    .realign_delta      (realign_delta),
    .flip_valid         (flip_valid),
    .flip_tag           (flip_tag),
    .flip_bank          (flip_bank),
    .tapread_resp_valid (tapread_resp_valid),
    .tapread_resp_tag   (tapread_resp_tag),
    .tapread_resp_data  (tapread_resp_data),
    .st_valid           (st_valid),
    .st_tag             (st_tag),
    .st_addr            (st_addr),
    .st_data            (st_data),
    .st_pop             (st_pop)
  );

  // MONITOR
  fbc_monitor u_monitor (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .cfg_enable        (cfg_enable),
    .cfg_mon_length    (cfg_mon_length),
    .cfg_mon_threshold (cfg_mon_threshold),
    .os_valid          (os_valid),
    .os_tag            (os_tag),
    .os_type           (os_type),
    .os_i              (os_i),
    .os_q              (os_q),
    .os_enabled        (os_enabled),
    .alarm             (alarm),
    .mon_power         (mon_power)
  );

  // SCHEDULER
  fbc_sched #(.LANES(LANES)) u_sched (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .cfg_enable       (cfg_enable),
    .cfg_delay        (cfg_delay),
    .cfg_exponent     (cfg_exponent),
    .rx_count         (rx_count),
    .rx_group         (rx_group),
    .rx_pos           (rx_pos),
    .ref_aligned      (ref_aligned),
    .ref_full         (ref_full),
    .ref_any          (ref_any),
    .ref_first        (ref_first),
    .ref_last         (ref_last),
    .ref_pend_valid   (ref_pend_valid),
    .ref_pend_tag     (ref_pend_tag),
    .ref_pend_index   (ref_pend_index),
    .adv_window       (adv_window),
    .adv_tap          (adv_tap),
    .adv_write        (adv_write),
    .lane_enable      (lane_enable),
    .lane_first       (lane_first),
    .lane_last        (lane_last),
    .lane_bias        (lane_bias),
    .grp_begin        (grp_begin),
    .grp_read         (grp_read),
    .grp_taps         (grp_taps),
    .grp_tag          (grp_tag),
    .grp_first_sample (grp_first_sample),
    .grp_first_output (grp_first_output),
    .eng_busy         (eng_busy),
    .eng_group_done   (eng_group_done),
    .fin_tag          (fin_tag),
    .fin_group        (fin_group)
  );

  // SAMPLE WINDOW
  fbc_window #(.LANES(LANES)) u_window (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .adv_window       (adv_window),
    .grp_begin        (grp_begin),
    .grp_read         (grp_read),
    .grp_tag          (grp_tag),
    .grp_first_sample (grp_first_sample),
    .ref_aligned      (ref_aligned),
    .ref_full         (ref_full),
    .ref_first        (ref_first),
    .ref_last         (ref_last),
    .ref_last_mod     (ref_last_mod),
    .hist_ren         (hist_ren),
    .hist_raddr       (hist_raddr),
    .hist_rdata       (hist_rdata),
    .lane_sample      (lane_sample)
  );

  // TAP READ PATH
  fbc_tap_read #(.LANES(LANES)) u_tap_read (
    .clk                 (clk),
    .rst_n               (rst_sync_n),
    .adv_tap             (adv_tap),
    .adv_write           (adv_write),
    .cfg_enable          (cfg_enable),
    .grp_begin           (grp_begin),
    .grp_taps            (grp_taps),
    .grp_tag             (grp_tag),
    .grp_first_output    (grp_first_output),
    .tap_wr_valid        (tap_wr_valid),
    .tap_wr_tag          (tap_wr_tag),
    .tap_wr_k            (tap_wr_k),
    .tap_wr_data         (tap_wr_data),
    .tap_wr_blocked      (tap_wr_blocked),
    .swap_valid          (swap_valid),
    .swap_tag            (swap_tag),
    .tapread_valid       (tapread_valid),
    .tapread_tag         (tapread_tag),
    .tapread_k           (tapread_k),
    .tapread_shadow      (tapread_shadow),
    .tapread_resp_valid  (tapread_resp_valid),
    .tapread_resp_tag    (tapread_resp_tag),
    .tapread_resp_data   (tapread_resp_data),
    .rx_mark_valid       (rx_mark_valid),
    .rx_mark_tag         (rx_mark_tag),
    .rx_mark_index       (rx_mark_index),
    .rf_tap_rd_req       (rf_tap_rd_req),
    .rf_tap_rd_tag       (rf_tap_rd_tag),
    .rf_tap_rd_k         (rf_tap_rd_k),
    .rf_tap_rd_grant     (rf_tap_rd_grant),
    .rf_tap_rd_valid     (rf_tap_rd_valid),
    .rf_tap_rd_data      (rf_tap_rd_data),
    .rf_tap_wr_req       (rf_tap_wr_req),
    .rf_tap_wr_tag       (rf_tap_wr_tag),
    .rf_tap_wr_k         (rf_tap_wr_k),
    .rf_tap_wr_data      (rf_tap_wr_data),
    .rf_tap_wr_grant     (rf_tap_wr_grant),
    .rf_taps_ready_valid (rf_taps_ready_valid),
    .rf_taps_ready_tag   (rf_taps_ready_tag),
    .tap_a_ren           (tap_a_ren),
    .tap_a_wen           (tap_a_wen),
    .tap_a_addr          (tap_a_addr),
    .tap_a_wdata         (tap_a_wdata),
    .tap_a_rdata         (tap_a_rdata),
    .tap_b_ren           (tap_b_ren),
    .tap_b_wen           (tap_b_wen),
    .tap_b_addr          (tap_b_addr),
    .tap_b_wdata         (tap_b_wdata),
    .tap_b_rdata         (tap_b_rdata),
    .bank_sel            (bank_sel),
    .flip_pending        (flip_pending),
    .flip_valid          (flip_valid),
    .flip_tag            (flip_tag),
    .flip_bank           (flip_bank),
    .lane_tap            (lane_tap)
  );

  fbc_sram_sp256x32 u_tap_a (
    .clk           (clk),
    .access_enable (access_enable),
    .ren           (tap_a_ren),
    .wen           (tap_a_wen),
    .addr          (tap_a_addr),
    .wdata         (tap_a_wdata),
    .rdata         (tap_a_rdata)
  );

  fbc_sram_sp256x32 u_tap_b (
    .clk           (clk),
    .access_enable (access_enable),
    .ren           (tap_b_ren),
    .wen           (tap_b_wen),
    .addr          (tap_b_addr),
    .wdata         (tap_b_wdata),
    .rdata         (tap_b_rdata)
  );

  // LANES
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    fbc_lane u_lane (
      .clk    (clk),
      .rst_n  (rst_sync_n),
      .enable (lane_enable[j]),
      .first  (lane_first[j]),
      .last   (lane_last[j]),
      .bias   (lane_bias),
      .sample (lane_sample[j*24 +: 24]),
      .tap    (lane_tap[j*32 +: 32]),
      .acc_i  (lane_acc_i[j*35 +: 35]),
      .acc_q  (lane_acc_q[j*35 +: 35]),
      .done   (lane_done[j])
    );
  end

  // ESTIMATE BUFFER
  // Every lane ends a group in the same cycle, so one done flag serves them all.
  fbc_est_buf #(.LANES(LANES)) u_est_buf (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .cfg_enable     (cfg_enable),
    .cfg_exponent   (cfg_exponent),
    .eng_group_done (eng_group_done),
    .fin_tag        (fin_tag),
    .fin_group      (fin_group),
    .lane_done      (lane_done[LANES-1]),
    .lane_acc_i     (lane_acc_i),
    .lane_acc_q     (lane_acc_q),
    .rx_group       (rx_group),
    .rx_pos         (rx_pos),
    .est_rd_valid   (est_rd_valid),
    .est_rd_tag     (est_rd_tag),
    .est_rd_hit     (est_rd_hit),
    .est_rd_i       (est_rd_i),
    .est_rd_q       (est_rd_q)
  );

  // REFRESH ENGINE
  fbc_refresh u_refresh (
    .clk                 (clk),
    .rst_n               (rst_sync_n),
    .scan_en             (scan_en),
    .cfg_rotation        (cfg_rotation),
    .cfg_enable          (cfg_enable),
    .cfg_delay           (cfg_delay),
    .cfg_step            (cfg_step),
    .cfg_refresh_limit   (cfg_refresh_limit),
    .os_valid            (os_valid),
    .os_tag              (os_tag),
    .os_type             (os_type),
    .os_i                (os_i),
    .os_q                (os_q),
    .os_enabled          (os_enabled),
    .pat_wr_valid        (pat_wr_valid),
    .pat_wr_addr         (pat_wr_addr),
    .pat_wr_data         (pat_wr_data),
    .flip_pending        (flip_pending),
    .gclk                (gclk),
    .spa_ren             (spa_ren),
    .spa_wen             (spa_wen),
    .spa_addr            (spa_addr),
    .spa_wdata           (spa_wdata),
    .spa_rdata           (spa_rdata),
    .spb_ren             (spb_ren),
    .spb_wen             (spb_wen),
    .spb_addr            (spb_addr),
    .spb_wdata           (spb_wdata),
    .spb_rdata           (spb_rdata),
    .pat_ren             (pat_ren),
    .pat_wen             (pat_wen),
    .pat_addr            (pat_addr),
    .pat_wdata           (pat_wdata),
    .pat_rdata           (pat_rdata),
    .rf_tap_rd_req       (rf_tap_rd_req),
    .rf_tap_rd_tag       (rf_tap_rd_tag),
    .rf_tap_rd_k         (rf_tap_rd_k),
    .rf_tap_rd_grant     (rf_tap_rd_grant),
    .rf_tap_rd_valid     (rf_tap_rd_valid),
    .rf_tap_rd_data      (rf_tap_rd_data),
    .rf_tap_wr_req       (rf_tap_wr_req),
    .rf_tap_wr_tag       (rf_tap_wr_tag),
    .rf_tap_wr_k         (rf_tap_wr_k),
    .rf_tap_wr_data      (rf_tap_wr_data),
    .rf_tap_wr_grant     (rf_tap_wr_grant),
    .rf_taps_ready_valid (rf_taps_ready_valid),
    .rf_taps_ready_tag   (rf_taps_ready_tag),
    .refresh_busy        (refresh_busy),
    .refresh_armed       (refresh_armed),
    .refresh_peak        (refresh_peak),
    .rf_done_valid       (rf_done_valid),
    .rf_done_tag         (rf_done_tag),
    .rf_done_peak        (rf_done_peak),
    .rf_missed_valid     (rf_missed_valid),
    .rf_missed_tag       (rf_missed_tag),
    .rf_missed_reason    (rf_missed_reason)
  );

  fbc_sram_sp256x32 u_spectrum_a (
    .clk           (gclk),
    .access_enable (access_enable),
    .ren           (spa_ren),
    .wen           (spa_wen),
    .addr          (spa_addr),
    .wdata         (spa_wdata),
    .rdata         (spa_rdata)
  );

  fbc_sram_sp256x32 u_spectrum_b (
    .clk           (gclk),
    .access_enable (access_enable),
    .ren           (spb_ren),
    .wen           (spb_wen),
    .addr          (spb_addr),
    .wdata         (spb_wdata),
    .rdata         (spb_rdata)
  );

  fbc_sram_sp256x32 u_pattern (
    .clk           (clk),
    .access_enable (access_enable),
    .ren           (pat_ren),
    .wen           (pat_wen),
    .addr          (pat_addr),
    .wdata         (pat_wdata),
    .rdata         (pat_rdata)
  );

endmodule
