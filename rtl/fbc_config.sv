// Configuration registers written by control words on the receive link.
module fbc_config (
  input  logic            clk,
  input  logic            rst_n,

  // CONTROL WORD
  input  logic            cw_valid,
  input  logic [1:0]      cw_tag,
  input  logic [7:0]      cw_addr,
  input  logic [15:0]     cw_data,

  input  logic            refresh_busy,
  input  logic            tap_wr_blocked,

  // REGISTERS
  output logic [2:0]      cfg_enable,
  output logic [3*7-1:0]  cfg_delay,
  output logic [3*4-1:0]  cfg_exponent,
  output logic [3*4-1:0]  cfg_step,
  output logic [3*12-1:0] cfg_mon_length,
  output logic [3*16-1:0] cfg_mon_threshold,
  output logic            cfg_rotation,
  output logic [15:0]     cfg_refresh_limit,
  output logic [3*6-1:0]  cfg_tap_addr,
  output logic [7:0]      cfg_mem_addr,

  // TAP BANK COMMANDS
  output logic            tap_wr_valid,
  output logic [1:0]      tap_wr_tag,
  output logic [5:0]      tap_wr_k,
  output logic [31:0]     tap_wr_data,
  output logic            swap_valid,
  output logic [1:0]      swap_tag,
  output logic            tapread_valid,
  output logic [1:0]      tapread_tag,
  output logic [5:0]      tapread_k,
  output logic            tapread_shadow,

  // PATTERN MEMORY WRITE
  output logic            pat_wr_valid,
  output logic [7:0]      pat_wr_addr,
  output logic [31:0]     pat_wr_data,

  // STATUS COMMANDS
  output logic            rd_valid,
  output logic [1:0]      rd_tag,
  output logic [7:0]      rd_addr,
  output logic            clear,
  output logic            rejected
);

  // ENSEMBLE REGISTER ADDRESSES
  localparam logic [7:0] CTRL          = 8'h00;
  localparam logic [7:0] DELAY         = 8'h01;
  localparam logic [7:0] EXPONENT      = 8'h02;
  localparam logic [7:0] STEP          = 8'h03;
  localparam logic [7:0] MON_LENGTH    = 8'h04;
  localparam logic [7:0] MON_THRESHOLD = 8'h05;
  localparam logic [7:0] TAP_ADDR      = 8'h06;
  localparam logic [7:0] TAP_DATA_LO   = 8'h07;
  localparam logic [7:0] TAP_DATA_HI   = 8'h08;
  localparam logic [7:0] SWAP          = 8'h09;
  localparam logic [7:0] TAP_READ      = 8'h0A;

  // GLOBAL REGISTER ADDRESSES
  localparam logic [7:0] ROTATION      = 8'h00;
  localparam logic [7:0] MEM_ADDR      = 8'h01;
  localparam logic [7:0] MEM_DATA_LO   = 8'h02;
  localparam logic [7:0] MEM_DATA_HI   = 8'h03;
  localparam logic [7:0] READ          = 8'h04;
  localparam logic [7:0] REFRESH_LIMIT = 8'h05;
  localparam logic [7:0] CLEAR         = 8'h06;

  // DECODE
  logic global_word;
  logic ensemble_enabled;
  logic delay_in_range;
  logic disabled_only;
  logic refused;
  logic tap_busy;
  logic tap_data_hi;
  logic mem_data_hi;

  assign global_word      = (cw_tag == 2'd3);
  assign ensemble_enabled = !global_word && cfg_enable[cw_tag];
  assign delay_in_range   = (cw_data >= 16'd8) && (cw_data <= 16'd96);

  always_comb begin
    case (cw_addr)
      DELAY, EXPONENT, STEP, TAP_ADDR, TAP_DATA_LO, TAP_DATA_HI, SWAP: disabled_only = !global_word;
      default: disabled_only = 1'b0;
    endcase
  end

  // A tap word is refused while the write register may still be full at the
  // edge that would load it: the last word was taken a cycle ago, or the one
  // it holds waits behind a FIR read.
  assign tap_busy = tap_wr_valid || tap_wr_blocked;

  assign refused = cw_valid && (
                     (disabled_only && ensemble_enabled) ||
                     (!global_word && (cw_addr == TAP_DATA_HI) && tap_busy) ||
                     (!global_word && (cw_addr == DELAY) && !delay_in_range) ||
                     (global_word && (cw_addr == MEM_DATA_HI) && (cfg_rotation || refresh_busy)));

  assign tap_data_hi = cw_valid && !refused && !global_word && (cw_addr == TAP_DATA_HI);
  assign mem_data_hi = cw_valid && !refused && global_word && (cw_addr == MEM_DATA_HI);

  // ENSEMBLE REGISTERS
  logic [15:0] tap_data_lo [3];

  for (genvar e = 0; e < 3; e++) begin : g_ensemble
    logic write;

    assign write = cw_valid && !refused && (cw_tag == 2'(e));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cfg_enable[e]               <= 1'b0;
        cfg_delay[e*7 +: 7]         <= 7'd8;
        cfg_exponent[e*4 +: 4]      <= 4'd0;
        cfg_step[e*4 +: 4]          <= 4'd0;
        cfg_mon_length[e*12 +: 12]  <= 12'd0;
        cfg_mon_threshold[e*16 +: 16] <= 16'hFFFF;
        cfg_tap_addr[e*6 +: 6]      <= 6'd0;
      end else if (write) begin
        case (cw_addr)
          CTRL:          cfg_enable[e]                 <= cw_data[0];
          DELAY:         cfg_delay[e*7 +: 7]           <= cw_data[6:0];
          EXPONENT:      cfg_exponent[e*4 +: 4]        <= cw_data[3:0];
          STEP:          cfg_step[e*4 +: 4]            <= cw_data[3:0];
          MON_LENGTH:    cfg_mon_length[e*12 +: 12]    <= cw_data[11:0];
          MON_THRESHOLD: cfg_mon_threshold[e*16 +: 16] <= cw_data;
          TAP_ADDR:      cfg_tap_addr[e*6 +: 6]        <= cw_data[5:0];
          TAP_DATA_HI:   cfg_tap_addr[e*6 +: 6]        <= cfg_tap_addr[e*6 +: 6] + 6'd1;
          default: ;
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (write && (cw_addr == TAP_DATA_LO)) begin
        tap_data_lo[e] <= cw_data;
      end
    end
  end

  // GLOBAL REGISTERS
  logic        global_write;
  logic [15:0] mem_data_lo;

  assign global_write = cw_valid && !refused && global_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rotation      <= 1'b0;
      cfg_mem_addr      <= 8'd0;
      cfg_refresh_limit <= 16'd5625;
    end else if (global_write) begin
      case (cw_addr)
        ROTATION:      cfg_rotation      <= cw_data[0];
        MEM_ADDR:      cfg_mem_addr      <= cw_data[7:0];
        MEM_DATA_HI:   cfg_mem_addr      <= cfg_mem_addr + 8'd1;
        REFRESH_LIMIT: cfg_refresh_limit <= cw_data;
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (global_write && (cw_addr == MEM_DATA_LO)) begin
      mem_data_lo <= cw_data;
    end
  end

  // COMMAND PULSES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_wr_valid  <= 1'b0;
      swap_valid    <= 1'b0;
      tapread_valid <= 1'b0;
      pat_wr_valid  <= 1'b0;
      rd_valid      <= 1'b0;
      clear         <= 1'b0;
      rejected      <= 1'b0;
    end else begin
      tap_wr_valid  <= tap_data_hi;
      swap_valid    <= cw_valid && !refused && !global_word && (cw_addr == SWAP);
      tapread_valid <= cw_valid && !global_word && (cw_addr == TAP_READ);
      pat_wr_valid  <= mem_data_hi;
      rd_valid      <= global_write && (cw_addr == READ);
      clear         <= global_write && (cw_addr == CLEAR);
      rejected      <= refused;
    end
  end

  // COMMAND ARGUMENTS
  always_ff @(posedge clk) begin
    tap_wr_tag     <= cw_tag;
    tap_wr_k       <= cfg_tap_addr[cw_tag[1:0]*6 +: 6];
    tap_wr_data    <= {cw_data, tap_data_lo[cw_tag]};
    swap_tag       <= cw_tag;
    tapread_tag    <= cw_tag;
    tapread_k      <= cw_data[5:0];
    tapread_shadow <= cw_data[8];
    pat_wr_addr    <= cfg_mem_addr;
    pat_wr_data    <= {cw_data, mem_data_lo};
    rd_tag         <= cw_data[9:8];
    rd_addr        <= cw_data[7:0];
  end

endmodule
