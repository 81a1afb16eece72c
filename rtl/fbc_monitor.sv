// Null-start power monitor and alarm for each ensemble.
module fbc_monitor (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [2:0]      cfg_enable,
  input  logic [3*12-1:0] cfg_mon_length,
  input  logic [3*16-1:0] cfg_mon_threshold,

  // OUTPUT SAMPLE
  input  logic            os_valid,
  input  logic [1:0]      os_tag,
  input  logic [1:0]      os_type,
  input  logic [11:0]     os_i,
  input  logic [11:0]     os_q,
  input  logic            os_enabled,

  output logic [2:0]      alarm,
  output logic [3*16-1:0] mon_power
);

  // SQUARE
  logic        square_valid;
  logic [1:0]  square_tag;
  logic        square_mark;
  logic [22:0] square_i;
  logic [22:0] square_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      square_tag   <= 2'd0;
      square_mark  <= 1'b0;
    end else begin
      square_valid <= os_valid && os_enabled;
      square_tag   <= os_tag;
      square_mark  <= (os_type == 2'd1);
    end
  end

  always_ff @(posedge clk) begin
    square_i <= 23'($signed(os_i) * $signed(os_i));
    square_q <= 23'($signed(os_q) * $signed(os_q));
  end

  // INTEGRATE
  logic [23:0] power;

  assign power = {1'b0, square_i} + {1'b0, square_q};

  logic [2:0]  closed;                          // a window closed at the last edge
  logic [19:0] window_high [3];                 // sum of the last closed window, bits 35:16

  for (genvar e = 0; e < 3; e++) begin : g_window
    logic [11:0] length;
    logic        active;
    logic        here;
    logic        open;
    logic [11:0] count;
    logic [35:0] sum;
    logic [35:0] sum_next;
    logic        last;

    assign length   = cfg_mon_length[e*12 +: 12];
    assign active   = cfg_enable[e] && (length != 12'd0);
    assign here     = square_valid && (square_tag == 2'(e));
    assign sum_next = sum + {12'd0, power};
    assign last     = (count + 12'd1 >= length);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        open      <= 1'b0;
        count     <= 12'd0;
        closed[e] <= 1'b0;
      end else if (!active) begin
        open      <= 1'b0;
        closed[e] <= 1'b0;
      end else if (here && square_mark) begin
        open      <= (length != 12'd1);
        count     <= 12'd1;
        closed[e] <= open || (length == 12'd1);
      end else if (here && open) begin
        open      <= !last;
        count     <= count + 12'd1;
        closed[e] <= last;
      end else begin
        closed[e] <= 1'b0;
      end
    end

    // A mark inside an open window closes it with the partial sum and starts the next
    // one, and a one-sample window closes on its own mark.
    always_ff @(posedge clk) begin
      if (here && square_mark) begin
        sum <= {12'd0, power};
      end else if (here && open) begin
        sum <= sum_next;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        window_high[e] <= 20'd0;
      end else if (active && here && square_mark && (length == 12'd1)) begin
        window_high[e] <= {12'd0, power[23:16]};
      end else if (active && here && square_mark && open) begin
        window_high[e] <= sum[35:16];
      end else if (active && here && open && last) begin
        window_high[e] <= sum_next[35:16];
      end
    end

    // ALARM
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        alarm[e] <= 1'b0;
      end else if (!active) begin
        alarm[e] <= 1'b0;
      end else if (closed[e]) begin
        alarm[e] <= (window_high[e] > {4'd0, cfg_mon_threshold[e*16 +: 16]});
      end
    end

    assign mon_power[e*16 +: 16] = (window_high[e][19:16] != 4'd0) ? 16'hFFFF : window_high[e][15:0];
  end

endmodule
