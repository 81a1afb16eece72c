// Refresh engine of the Barnaul-FBC tap banks.
module fbc_refresh (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          scan_en,

    // CONFIGURATION
    input  logic          cfg_rotation,
    input  logic [2:0]    cfg_enable,
    input  logic [3*7-1:0] cfg_delay,
    input  logic [3*4-1:0] cfg_step,
    input  logic [15:0]   cfg_refresh_limit,

    // OUTPUT STREAM
    input  logic          os_valid,
    input  logic [1:0]    os_tag,
    input  logic [1:0]    os_type,
    input  logic [11:0]   os_i,
    input  logic [11:0]   os_q,
    input  logic          os_enabled,

    // PATTERN WRITES
    input  logic          pat_wr_valid,
    input  logic [7:0]    pat_wr_addr,
    input  logic [31:0]   pat_wr_data,

    input  logic [2:0]    flip_pending,

    output logic          gclk,

    // SPECTRUM AND PATTERN MEMORIES
    output logic          spa_ren,
    output logic          spa_wen,
    output logic [7:0]    spa_addr,
    output logic [31:0]   spa_wdata,
    input  logic [31:0]   spa_rdata,
    output logic          spb_ren,
    output logic          spb_wen,
    output logic [7:0]    spb_addr,
    output logic [31:0]   spb_wdata,
    input  logic [31:0]   spb_rdata,
    output logic          pat_ren,
    output logic          pat_wen,
    output logic [7:0]    pat_addr,
    output logic [31:0]   pat_wdata,
    input  logic [31:0]   pat_rdata,

    // REFRESH TAP PORT
    output logic          rf_tap_rd_req,
    output logic [1:0]    rf_tap_rd_tag,
    output logic [5:0]    rf_tap_rd_k,
    input  logic          rf_tap_rd_grant,
    input  logic          rf_tap_rd_valid,
    input  logic [31:0]   rf_tap_rd_data,
    output logic          rf_tap_wr_req,
    output logic [1:0]    rf_tap_wr_tag,
    output logic [5:0]    rf_tap_wr_k,
    output logic [31:0]   rf_tap_wr_data,
    input  logic          rf_tap_wr_grant,
    output logic          rf_taps_ready_valid,
    output logic [1:0]    rf_taps_ready_tag,

    // STATUS
    output logic          refresh_busy,
    output logic [2:0]    refresh_armed,
    output logic [3*9-1:0] refresh_peak,
    output logic          rf_done_valid,
    output logic [1:0]    rf_done_tag,
    output logic [8:0]    rf_done_peak,
    output logic          rf_missed_valid,
    output logic [1:0]    rf_missed_tag,
    output logic [2:0]    rf_missed_reason
);


    localparam logic [2:0] IDLE = 3'd0;
    localparam logic [2:0] ARMED = 3'd1;
    localparam logic [2:0] SKIP = 3'd2;
    localparam logic [2:0] CAPTURE = 3'd3;
    localparam logic [2:0] COMPUTE = 3'd4;

    localparam logic [1:0] ENGINE_IDLE = 2'd0;
    localparam logic [1:0] ENGINE_TRANSFORM = 2'd1;
    localparam logic [1:0] ENGINE_UPDATE = 2'd2;
    localparam logic [1:0] ENGINE_FINISH = 2'd3;

    localparam logic [11:0] SKIP_LAST = 12'd3159;
    localparam logic [11:0] FOLD_LAST = 12'd2047;
    localparam logic [5:0]  TAP_LAST = 6'd59;

    // ARM STATE AND CAPTURE COUNT
    logic [2:0]  state;
    logic [1:0]  tag;
    logic [1:0]  candidate;
    logic        settle;          // first idle cycle, lets flip_pending catch up
    logic [11:0] sample_count;
    logic [11:0] prescale;
    logic [15:0] limit_count;
    logic [1:0]  engine_state;    // gated clock

    logic [1:0]  next_one;
    logic [1:0]  next_two;
    logic        arm_valid;
    logic [1:0]  arm_tag;
    logic        os_sample;
    logic        os_mark;
    logic        waiting;
    logic        missed;
    logic [2:0]  missed_reason;
    logic        engine_finish;
    logic        fold_push;

    assign next_one = (candidate == 2'd2) ? 2'd0 : candidate + 2'd1;
    assign next_two = (next_one == 2'd2) ? 2'd0 : next_one + 2'd1;

    always_comb begin
        arm_valid = 1'b1;
        arm_tag = candidate;
        if (cfg_enable[candidate] && !flip_pending[candidate]) begin
            arm_tag = candidate;
        end else if (cfg_enable[next_one] && !flip_pending[next_one]) begin
            arm_tag = next_one;
        end else if (cfg_enable[next_two] && !flip_pending[next_two]) begin
            arm_tag = next_two;
        end else begin
            arm_valid = 1'b0;
        end
    end

    assign os_sample = os_valid && os_enabled && !os_type[1] && (os_tag == tag);
    assign os_mark = os_sample && os_type[0];
    assign waiting = (state == ARMED) || (state == SKIP) || (state == CAPTURE);
    assign engine_finish = (engine_state == ENGINE_FINISH);

    // MISSED REFRESH
    always_comb begin
        missed_reason = 3'd0;
        if (waiting && (limit_count == cfg_refresh_limit)) begin
            missed_reason = 3'd1;
        end else if ((state != IDLE) && !cfg_enable[tag]) begin
            missed_reason = 3'd2;
        end else if (((state == SKIP) || (state == CAPTURE)) && os_mark) begin
            missed_reason = 3'd3;
        end else if ((state != IDLE) && !cfg_rotation) begin
            missed_reason = 3'd4;
        end
    end

    assign missed = (missed_reason != 3'd0) && !engine_finish;
    assign fold_push = !missed && os_sample
                       && (((state == SKIP) && (sample_count == SKIP_LAST)) || (state == CAPTURE));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            tag <= 2'd0;
            candidate <= 2'd0;
            settle <= 1'b0;
            sample_count <= 12'd0;
            prescale <= 12'd0;
            limit_count <= 16'd0;
        end else if (missed) begin
            state <= IDLE;
            settle <= 1'b1;
        end else begin
            case (state)
                IDLE: begin
                    settle <= 1'b0;
                    if (cfg_rotation && arm_valid && !settle) begin
                        state <= ARMED;
                        tag <= arm_tag;
                        candidate <= (arm_tag == 2'd2) ? 2'd0 : arm_tag + 2'd1;
                    end
                    prescale <= 12'd0;
                    limit_count <= 16'd0;
                end
                ARMED: begin
                    if (os_mark) begin
                        state <= SKIP;
                        sample_count <= 12'd0;
                    end
                end
                SKIP: begin
                    if (os_sample) begin
                        if (sample_count == SKIP_LAST) begin
                            state <= CAPTURE;
                            sample_count <= 12'd1;
                        end else begin
                            sample_count <= sample_count + 12'd1;
                        end
                    end
                end
                CAPTURE: begin
                    if (os_sample) begin
                        if (sample_count == FOLD_LAST) begin
                            state <= COMPUTE;
                        end
                        sample_count <= sample_count + 12'd1;
                    end
                end
                default: begin
                    if (engine_finish) begin
                        state <= IDLE;
                        settle <= 1'b1;
                    end
                end
            endcase
            if (waiting) begin
                prescale <= prescale + 12'd1;
                if (prescale == 12'hfff) begin
                    limit_count <= limit_count + 16'd1;
                end
            end
        end
    end

    // FOLD QUEUE
    // Four entries absorb a burst of samples of one ensemble, since an accumulation
    // takes four cycles of the spectrum bank.
    logic [33:0] queue [4];
    logic [1:0]  queue_write;
    logic [1:0]  queue_read;
    logic [2:0]  queue_count;
    logic        queue_pop;
    logic [33:0] queue_head;
    logic [1:0]  fold_phase;       // gated clock

    assign queue_head = queue[queue_read];
    assign queue_pop = (queue_count != 3'd0) && (fold_phase == 2'd0) && (engine_state == ENGINE_IDLE);

    always_ff @(posedge clk) begin
        if (fold_push) begin
            queue[queue_write] <= {(state == SKIP) || (sample_count[10:9] == 2'd0),
                                   (state == SKIP) ? 9'd0 : sample_count[8:0], os_i, os_q};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_write <= 2'd0;
            queue_read <= 2'd0;
            queue_count <= 3'd0;
        end else if (missed) begin
            queue_write <= 2'd0;
            queue_read <= 2'd0;
            queue_count <= 3'd0;
        end else begin
            if (fold_push) begin
                queue_write <= queue_write + 2'd1;
            end
            if (queue_pop) begin
                queue_read <= queue_read + 2'd1;
            end
            queue_count <= queue_count + {2'd0, fold_push} - {2'd0, queue_pop};
        end
    end

    // CLOCK GATE
    logic gate_enable;

    // The port enables keep the gate open for the edge that performs the last access.
    assign gate_enable = (queue_count != 3'd0) || (fold_phase != 2'd0) || (engine_state != ENGINE_IDLE)
                         || (state == COMPUTE) || spa_ren || spa_wen || spb_ren || spb_wen;

    fbc_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gclk        (gclk)
    );

    // TRANSFORM FUNCTIONS
    function automatic logic [8:0] first_point(input logic [6:0] frame, input logic [2:0] zero_bit);
        case (zero_bit)
            3'd0: first_point = {frame, 2'b00};
            3'd1: first_point = {frame[6:1], 2'b00, frame[0]};
            3'd3: first_point = {frame[6:3], 2'b00, frame[2:0]};
            3'd5: first_point = {frame[6:5], 2'b00, frame[4:0]};
            default: first_point = {2'b00, frame};
        endcase
    endfunction

    function automatic logic [6:0] twiddle_step(input logic [6:0] frame, input logic [2:0] zero_bit);
        case (zero_bit)
            3'd1: twiddle_step = {frame[0], 6'd0};
            3'd3: twiddle_step = {frame[2:0], 4'd0};
            3'd5: twiddle_step = {frame[4:0], 2'd0};
            3'd7: twiddle_step = frame;
            default: twiddle_step = 7'd0;
        endcase
    endfunction

    function automatic logic [8:0] partner(input logic [8:0] point, input logic [2:0] zero_bit,
                                           input logic [1:0] offset);
        partner = point | (9'(offset) << zero_bit);
    endfunction

    // Carrier c of bin f: bins 1 to 192 hold c = f - 1, bins 320 to 511 hold c = f - 128.
    function automatic logic [9:0] carrier(input logic [8:0] bin);
        if ((bin >= 9'd1) && (bin <= 9'd192)) begin
            carrier = {1'b1, bin - 9'd1};
        end else if (bin >= 9'd320) begin
            carrier = {1'b1, bin - 9'd128};
        end else begin
            carrier = 10'd0;
        end
    endfunction

    function automatic logic [15:0] half_sum(input logic signed [17:0] value);
        logic signed [16:0] shifted;
        shifted = 17'(value >>> 1);
        if (shifted > 17'sd32767) begin
            half_sum = 16'h7fff;
        end else begin
            half_sum = shifted[15:0];
        end
    endfunction

    function automatic logic [31:0] pattern_product(input logic [31:0] point, input logic [2:0] bits);
        logic signed [17:0] real_value;
        logic signed [17:0] imag_value;
        logic signed [17:0] real_sum;
        logic signed [17:0] imag_sum;
        real_value = 18'($signed(point[31:16]));
        imag_value = 18'($signed(point[15:0]));
        real_sum = (bits[0] ? -real_value : real_value) + (bits[1] ? -imag_value : imag_value) + 18'sd1;
        imag_sum = (bits[0] ? -imag_value : imag_value) + (bits[1] ? real_value : -real_value) + 18'sd1;
        pattern_product = bits[2] ? {half_sum(real_sum), half_sum(imag_sum)} : 32'd0;
    endfunction

    // ENGINE CONTROL
    logic [3:0]  pass;
    logic [9:0]  step;             // coming edge within the pass
    logic [7:0]  frame;
    logic [1:0]  phase;
    logic [2:0]  zero_bit;
    logic        inverse;
    logic        single;
    logic        crossed;
    logic        pattern_pass;
    logic        peak_pass;
    logic [9:0]  step_last;
    logic        transform;
    logic        update;
    logic        engine_start;
    logic        update_done;
    logic        update_enter;
    logic [8:0]  best_index;

    assign frame = step[9:2];
    assign phase = step[1:0];
    assign inverse = (pass >= 4'd5);
    assign single = (pass == 4'd4) || (pass == 4'd5);
    assign crossed = (pass >= 4'd6);
    assign pattern_pass = (pass == 4'd4);
    assign peak_pass = (pass == 4'd9);
    assign step_last = peak_pass ? 10'd531 : 10'd523;
    assign transform = (engine_state == ENGINE_TRANSFORM) && !missed;
    assign update = (engine_state == ENGINE_UPDATE) && !missed;
    assign engine_start = (engine_state == ENGINE_IDLE) && (state == COMPUTE) && !missed && (queue_count == 3'd0)
                          && (fold_phase == 2'd0);

    always_comb begin
        case (pass)
            4'd0, 4'd9: zero_bit = 3'd7;
            4'd1, 4'd8: zero_bit = 3'd5;
            4'd2, 4'd7: zero_bit = 3'd3;
            4'd3, 4'd6: zero_bit = 3'd1;
            default: zero_bit = 3'd0;
        endcase
    end

    // UPDATE COUNTERS
    logic [8:0]  window_base;
    logic [5:0]  spectrum_count;   // window points read
    logic [5:0]  window_count;     // window points rounded into the ring
    logic [5:0]  read_count;       // tap reads granted
    logic [5:0]  sum_count;        // new taps computed
    logic [5:0]  write_count;      // tap writes granted
    logic        window_issue;
    logic [8:0]  window_point;
    logic [7:0]  window_pipe;
    logic [1:0]  window_bank;
    logic        updating;
    logic [5:0]  ring_used;

    assign updating = (engine_state == ENGINE_UPDATE);
    assign window_point = window_base + 9'(spectrum_count);
    assign ring_used = spectrum_count - write_count;
    assign window_issue = update && (spectrum_count != 6'd60) && (ring_used < 6'd4);
    assign update_done = update && rf_tap_wr_req && rf_tap_wr_grant && (write_count == TAP_LAST);

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            engine_state <= ENGINE_IDLE;
            pass <= 4'd0;
            step <= 10'd0;
        end else begin
            case (engine_state)
                ENGINE_IDLE: begin
                    if (engine_start) begin
                        engine_state <= ENGINE_TRANSFORM;
                        pass <= 4'd0;
                        step <= 10'd0;
                    end
                end
                ENGINE_TRANSFORM: begin
                    if (missed) begin
                        engine_state <= ENGINE_IDLE;
                    end else if (step == step_last) begin
                        step <= 10'd0;
                        if (peak_pass) begin
                            engine_state <= ENGINE_UPDATE;
                        end else begin
                            pass <= pass + 4'd1;
                        end
                    end else begin
                        step <= step + 10'd1;
                    end
                end
                ENGINE_UPDATE: begin
                    if (missed) begin
                        engine_state <= ENGINE_IDLE;
                    end else if (update_done) begin
                        engine_state <= ENGINE_FINISH;
                    end
                end
                default: begin
                    engine_state <= ENGINE_IDLE;
                end
            endcase
        end
    end

    // SPECTRUM AND PATTERN PORTS
    logic [31:0] capture_a;
    logic [31:0] capture_b;
    logic [31:0] capture_pattern;
    logic [7:0]  fold_word;
    logic [23:0] fold_sample;
    logic        fold_bank;
    logic [31:0] fold_sum;
    logic [31:0] fold_capture;

    logic [7:0] pat_addr_engine;
    logic       pat_ren_engine;
    logic        next_a_ren;
    logic        next_a_wen;
    logic [7:0]  next_a_addr;
    logic [31:0] next_a_wdata;
    logic        next_b_ren;
    logic        next_b_wen;
    logic [7:0]  next_b_addr;
    logic [31:0] next_b_wdata;
    logic        next_pattern_ren;
    logic [7:0]  next_pattern_addr;

    logic [6:0]  read_frame;
    logic        read_parity;
    logic [8:0]  read_point;
    logic [7:0]  read_x;
    logic [7:0]  read_y;
    logic [7:0]  write_frame;
    logic        write_parity;
    logic [8:0]  write_point;
    logic [7:0]  write_x;
    logic [7:0]  write_y;
    logic [31:0] top;
    logic [31:0] bottom;
    logic [2:0]  pattern_bits [4];
    logic [31:0] top_word;
    logic [31:0] bottom_word;
    logic [31:0] write_data_x;
    logic [31:0] write_data_y;
    logic [7:0]  beta_frame;
    logic [7:0]  pattern_frame;
    logic [9:0]  pattern_carrier;
    logic [6:0]  alpha_step;
    logic [6:0]  beta_step;

    assign fold_capture = fold_bank ? capture_b : capture_a;
    assign fold_sum = {fold_capture[31:16] + {{4{fold_sample[23]}}, fold_sample[23:12]},
                       fold_capture[15:0] + {{4{fold_sample[11]}}, fold_sample[11:0]}};

    assign read_frame = frame[6:0];
    assign read_parity = ^read_frame;
    assign read_point = first_point(read_frame, zero_bit);
    assign read_x = 8'((phase[0] ? partner(read_point, zero_bit, 2'd3) : read_point) >> 1);
    assign read_y = 8'(partner(read_point, zero_bit, phase[0] ? 2'd2 : 2'd1) >> 1);

    assign write_frame = frame - 8'd3;
    assign write_parity = ^write_frame[6:0];
    assign write_point = first_point(write_frame[6:0], zero_bit);
    assign write_x = 8'((phase[0] ? partner(write_point, zero_bit, 2'd3) : write_point) >> 1);
    assign write_y = 8'(partner(write_point, zero_bit, (phase[0] ^ crossed) ? 2'd2 : 2'd1) >> 1);

    assign top_word = pattern_pass ? pattern_product(top, phase[0] ? pattern_bits[2] : pattern_bits[0]) : top;
    assign bottom_word = pattern_pass ? pattern_product(bottom, phase[0] ? pattern_bits[3] : pattern_bits[1])
                                      : bottom;
    assign write_data_x = phase[0] ? bottom_word : top_word;
    assign write_data_y = phase[0] ? top_word : bottom_word;

    assign beta_frame = frame - 8'd1;
    assign pattern_frame = frame - 8'd2;
    assign pattern_carrier = carrier({phase[0], phase[1], pattern_frame[0], pattern_frame[1], pattern_frame[2],
                                      pattern_frame[3], pattern_frame[4], pattern_frame[5], pattern_frame[6]});
    assign alpha_step = twiddle_step(read_frame, zero_bit);
    assign beta_step = twiddle_step(beta_frame[6:0], zero_bit);

    always_comb begin
        next_a_ren = 1'b0;
        next_a_wen = 1'b0;
        next_a_addr = spa_addr;
        next_a_wdata = spa_wdata;
        next_b_ren = 1'b0;
        next_b_wen = 1'b0;
        next_b_addr = spb_addr;
        next_b_wdata = spb_wdata;
        next_pattern_ren = 1'b0;
        next_pattern_addr = pat_addr_engine;

        // fold accumulation
        if (queue_pop) begin
            if (queue_head[33]) begin
                next_a_wen = ~^queue_head[32:24];
                next_b_wen = ^queue_head[32:24];
            end else begin
                next_a_ren = ~^queue_head[32:24];
                next_b_ren = ^queue_head[32:24];
            end
            next_a_addr = queue_head[32:25];
            next_b_addr = queue_head[32:25];
            next_a_wdata = {{4{queue_head[23]}}, queue_head[23:12], {4{queue_head[11]}}, queue_head[11:0]};
            next_b_wdata = next_a_wdata;
        end else if (fold_phase == 2'd3) begin
            next_a_wen = ~fold_bank;
            next_b_wen = fold_bank;
            next_a_addr = fold_word;
            next_b_addr = fold_word;
            next_a_wdata = fold_sum;
            next_b_wdata = fold_sum;
        end

        // transform passes
        if (transform) begin
            if (!phase[1] && !frame[7]) begin
                next_a_ren = 1'b1;
                next_b_ren = 1'b1;
                next_a_addr = read_parity ? read_y : read_x;
                next_b_addr = read_parity ? read_x : read_y;
            end
            if (phase[1] && (frame >= 8'd3) && !write_frame[7]) begin
                next_a_wen = 1'b1;
                next_b_wen = 1'b1;
                next_a_addr = write_parity ? write_y : write_x;
                next_b_addr = write_parity ? write_x : write_y;
                next_a_wdata = write_parity ? write_data_y : write_data_x;
                next_b_wdata = write_parity ? write_data_x : write_data_y;
            end
            if (single) begin
                if (step == 10'd0) begin
                    next_pattern_ren = 1'b1;
                    next_pattern_addr = 8'd0;
                end
                if (pattern_pass && (frame >= 8'd2) && !pattern_frame[7] && pattern_carrier[9]) begin
                    next_pattern_ren = 1'b1;
                    next_pattern_addr = 8'd128 + 8'(pattern_carrier[8:4]);
                end
            end else begin
                if ((phase == 2'd0) && !frame[7]) begin
                    next_pattern_ren = 1'b1;
                    next_pattern_addr = {1'b0, inverse ? {alpha_step[5:0], 1'b0} : alpha_step};
                end
                if ((phase == 2'd2) && (frame >= 8'd1) && !beta_frame[7]) begin
                    next_pattern_ren = 1'b1;
                    next_pattern_addr = {1'b0, inverse ? beta_step : {beta_step[5:0], 1'b0}};
                end
            end
        end

        // peak and window reads
        if (update_enter) begin
            next_a_ren = ~^best_index;
            next_b_ren = ^best_index;
            next_a_addr = best_index[8:1];
            next_b_addr = best_index[8:1];
        end
        if (window_issue) begin
            next_a_ren = ~^window_point;
            next_b_ren = ^window_point;
            next_a_addr = window_point[8:1];
            next_b_addr = window_point[8:1];
        end
    end

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            spa_ren <= 1'b0;
            spa_wen <= 1'b0;
            spb_ren <= 1'b0;
            spb_wen <= 1'b0;
            pat_ren_engine <= 1'b0;
        end else begin
            spa_ren <= next_a_ren;
            spa_wen <= next_a_wen;
            spb_ren <= next_b_ren;
            spb_wen <= next_b_wen;
            pat_ren_engine <= next_pattern_ren;
        end
    end

    always_ff @(posedge gclk) begin
        spa_addr <= next_a_addr;
        spa_wdata <= next_a_wdata;
        spb_addr <= next_b_addr;
        spb_wdata <= next_b_wdata;
        pat_addr_engine <= next_pattern_addr;
        capture_a <= spa_rdata;
        capture_b <= spb_rdata;
        capture_pattern <= pat_rdata;
    end

    // Configuration writes are accepted only while the engine is idle, so they take the port outright.
    assign pat_wen = pat_wr_valid;
    assign pat_ren = pat_ren_engine && !pat_wr_valid;
    assign pat_addr = pat_wr_valid ? pat_wr_addr : pat_addr_engine;
    assign pat_wdata = pat_wr_data;

    // FOLD ACCUMULATION
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            fold_phase <= 2'd0;
        end else if (queue_pop) begin
            fold_phase <= queue_head[33] ? 2'd0 : 2'd1;
        end else if (fold_phase != 2'd0) begin
            fold_phase <= fold_phase + 2'd1;
        end
    end

    always_ff @(posedge gclk) begin
        if (queue_pop) begin
            fold_word <= queue_head[32:25];
            fold_bank <= ^queue_head[32:24];
            fold_sample <= queue_head[23:0];
        end
    end

    // TWIDDLES AND PATTERN BITS
    logic [31:0] twiddle_a;
    logic [31:0] twiddle_b;
    logic        rotate_a;
    logic        rotate_b;
    logic        rotate_b_pending;
    logic        capture_parity;
    logic [4:0]  carrier_pending [4];
    logic [3:0]  peak_pipe;
    logic [31:0] peak_capture;
    logic [3:0]  peak_shift;

    // Shift that brings both parts of the peak to the top of the 16-bit twiddle input.
    // The ones' complement of a negative part keeps -2^b at b bits, so -32768 still fits.
    function automatic logic [3:0] normal_shift(input logic [31:0] point);
        logic [14:0] magnitude_bits;
        magnitude_bits = (point[30:16] ^ {15{point[31]}}) | (point[14:0] ^ {15{point[15]}});
        normal_shift = 4'd15;
        for (int index = 0; index < 15; index++) begin
            if (magnitude_bits[index]) begin
                normal_shift = 4'(14 - index);
            end
        end
    endfunction

    always_ff @(posedge gclk) begin
        if (updating) begin
            capture_parity <= window_bank[1];
        end else if (phase == 2'd2) begin
            capture_parity <= read_parity;
        end
        if (peak_pipe[2]) begin
            twiddle_a <= peak_capture;
            rotate_a <= 1'b0;
            peak_shift <= normal_shift(peak_capture);
        end else if (peak_pipe[3]) begin
            twiddle_a <= {twiddle_a[31:16] << peak_shift, twiddle_a[15:0] << peak_shift};
        end
        if (single) begin
            if (step == 10'd3) begin
                twiddle_b <= capture_pattern;
                rotate_b <= 1'b0;
            end
        end else begin
            if (phase == 2'd3) begin
                twiddle_a <= capture_pattern;
                rotate_a <= inverse & alpha_step[6];
            end
            if (phase == 2'd2) begin
                rotate_b_pending <= ~inverse & beta_step[6];
            end
            if (phase == 2'd1) begin
                twiddle_b <= capture_pattern;
                rotate_b <= rotate_b_pending;
            end
        end
        carrier_pending[phase] <= {pattern_carrier[9], pattern_carrier[3:0]};
        pattern_bits[phase + 2'd1] <= {carrier_pending[phase + 2'd1][4],
                                       capture_pattern[{carrier_pending[phase + 2'd1][3:0], 1'b1}],
                                       capture_pattern[{carrier_pending[phase + 2'd1][3:0], 1'b0}]};
    end

    // BUTTERFLY
    fbc_fft_butterfly u_butterfly (
        .clk       (gclk),
        .scale     (updating),
        .phase     (phase),
        .inverse   (inverse),
        .single    (single),
        .point_x   (capture_parity ? capture_b : capture_a),
        .point_y   (capture_parity ? capture_a : capture_b),
        .twiddle_a (twiddle_a),
        .rotate_a  (rotate_a),
        .twiddle_b (twiddle_b),
        .rotate_b  (rotate_b),
        .top       (top),
        .bottom    (bottom)
    );

    // PEAK SEARCH
    logic [31:0]        square_point;
    logic [8:0]         square_index;
    logic               square_valid;
    logic [31:0]        peak_third;
    logic [31:0]        peak_fourth;
    logic [6:0]         peak_frame;
    logic signed [15:0] square_re;
    logic signed [15:0] square_im;
    logic signed [24:0] square_re_low;
    logic signed [24:0] square_re_high;
    logic signed [24:0] square_im_low;
    logic signed [24:0] square_im_high;
    logic [8:0]         square_index_1;
    logic               square_valid_1;
    logic signed [33:0] magnitude;
    logic [8:0]         magnitude_index;
    logic               magnitude_valid;
    logic [33:0]        best_magnitude;
    logic               best_valid;
    logic               square_load;

    assign square_load = transform && peak_pass
                         && (phase[1] ? ((frame >= 8'd3) && !write_frame[7]) : ((frame >= 8'd4) && (frame <= 8'd131)));
    assign square_re = square_point[31:16];
    assign square_im = square_point[15:0];

    always_ff @(posedge gclk) begin
        case (phase)
            2'd2: begin
                square_point <= top;
                square_index <= {2'd0, write_frame[6:0]};
                peak_third <= bottom;
                peak_frame <= write_frame[6:0];
            end
            2'd3: begin
                square_point <= top;
                square_index <= {2'd1, peak_frame};
                peak_fourth <= bottom;
            end
            2'd0: begin
                square_point <= peak_third;
                square_index <= {2'd2, peak_frame};
            end
            default: begin
                square_point <= peak_fourth;
                square_index <= {2'd3, peak_frame};
            end
        endcase

        square_re_low <= square_re * $signed({1'b0, square_re[7:0]});
        square_re_high <= square_re * $signed(square_re[15:8]);
        square_im_low <= square_im * $signed({1'b0, square_im[7:0]});
        square_im_high <= square_im * $signed(square_im[15:8]);
        square_index_1 <= square_index;

        magnitude <= (34'(square_re_high) <<< 8) + 34'(square_re_low) + (34'(square_im_high) <<< 8)
                     + 34'(square_im_low);
        magnitude_index <= square_index_1;
    end

    // Points leave the last pass out of index order, so a tie is decided by the index itself.
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            square_valid <= 1'b0;
            square_valid_1 <= 1'b0;
            magnitude_valid <= 1'b0;
            best_valid <= 1'b0;
            best_magnitude <= 34'd0;
            best_index <= 9'd0;
        end else begin
            square_valid <= square_load;
            square_valid_1 <= square_valid;
            magnitude_valid <= square_valid_1;
            if (engine_start) begin
                best_valid <= 1'b0;
            end else if (magnitude_valid) begin
                if (!best_valid || (magnitude > best_magnitude)
                    || ((magnitude == best_magnitude) && (magnitude_index < best_index))) begin
                    best_valid <= 1'b1;
                    best_magnitude <= magnitude;
                    best_index <= magnitude_index;
                end
            end
        end
    end

    // PEAK VALUE
    // The peak word is read in the last cycle of the transform, so that its scaled value is in
    // twiddle_a when the first window point reaches the butterfly's multiplier.
    assign peak_capture = (^best_index) ? capture_b : capture_a;

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            peak_pipe <= 4'd0;
        end else begin
            peak_pipe <= {peak_pipe[2:0], update_enter};
        end
    end

    // WINDOW AND TAP UPDATE
    logic [31:0] ring [4];
    logic [31:0] tap_value;
    logic        tap_valid;
    logic [3:0]  step_shift;

    function automatic logic [15:0] round_step(input logic [15:0] value, input logic [3:0] shift);
        logic signed [17:0] biased;
        biased = {value[15], value, 1'b0} + (18'sd1 <<< shift);
        round_step = 16'(biased >>> ({1'b0, shift} + 5'd1));
    endfunction

    function automatic logic [15:0] add_saturate(input logic [15:0] left, input logic [15:0] right);
        logic signed [16:0] total;
        total = 17'($signed(left)) + 17'($signed(right));
        if (total > 17'sd32767) begin
            add_saturate = 16'h7fff;
        end else if (total < -17'sd32768) begin
            add_saturate = 16'h8000;
        end else begin
            add_saturate = total[15:0];
        end
    endfunction

    assign update_enter = transform && peak_pass && (step == step_last);

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            spectrum_count <= 6'd0;
            window_count <= 6'd0;
            read_count <= 6'd0;
            sum_count <= 6'd0;
            write_count <= 6'd0;
            window_pipe <= 8'd0;
            tap_valid <= 1'b0;
        end else begin
            if (update_enter) begin
                spectrum_count <= 6'd0;
                window_count <= 6'd0;
                read_count <= 6'd0;
                sum_count <= 6'd0;
                write_count <= 6'd0;
            end else begin
                if (window_issue) begin
                    spectrum_count <= spectrum_count + 6'd1;
                end
                if (window_pipe[7]) begin
                    window_count <= window_count + 6'd1;
                end
                if (rf_tap_rd_req && rf_tap_rd_grant) begin
                    read_count <= read_count + 6'd1;
                end
                if (tap_valid) begin
                    sum_count <= sum_count + 6'd1;
                end
                if (rf_tap_wr_req && rf_tap_wr_grant) begin
                    write_count <= write_count + 6'd1;
                end
            end
            window_pipe <= {window_pipe[6:0], window_issue};
            tap_valid <= rf_tap_rd_valid && (engine_state == ENGINE_UPDATE);
        end
    end

    always_ff @(posedge gclk) begin
        if (update_enter) begin
            window_base <= best_index + 9'(cfg_delay[tag * 7 +: 7]);
            step_shift <= cfg_step[tag * 4 +: 4];
        end
        window_bank <= {window_bank[0], ^window_point};
        if (window_pipe[7]) begin
            ring[window_count[1:0]] <= {round_step(top[31:16], step_shift), round_step(top[15:0], step_shift)};
        end
        if (tap_valid) begin
            ring[sum_count[1:0]] <= {add_saturate(tap_value[31:16], ring[sum_count[1:0]][31:16]),
                                     add_saturate(tap_value[15:0], ring[sum_count[1:0]][15:0])};
        end
        if (rf_tap_rd_valid) begin
            tap_value <= rf_tap_rd_data;
        end
    end

    // REFRESH TAP PORT
    assign rf_tap_rd_req = (engine_state == ENGINE_UPDATE) && (read_count != window_count);
    assign rf_tap_rd_tag = tag;
    assign rf_tap_rd_k = read_count;
    assign rf_tap_wr_req = (engine_state == ENGINE_UPDATE) && (write_count != sum_count);
    assign rf_tap_wr_tag = tag;
    assign rf_tap_wr_k = write_count;
    assign rf_tap_wr_data = ring[write_count[1:0]];
    assign rf_taps_ready_valid = engine_finish;
    assign rf_taps_ready_tag = tag;

    // STATUS
    assign refresh_busy = (state != IDLE);
    assign refresh_armed = refresh_busy ? (3'd1 << tag) : 3'd0;
    assign rf_done_valid = engine_finish;
    assign rf_done_tag = tag;
    assign rf_done_peak = best_index;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            refresh_peak <= '0;
            rf_missed_valid <= 1'b0;
            rf_missed_tag <= 2'd0;
            rf_missed_reason <= 3'd0;
        end else begin
            for (int e = 0; e < 3; e++) begin
                if (engine_finish && (tag == 2'(e))) begin
                    refresh_peak[e * 9 +: 9] <= best_index;
                end
            end
            rf_missed_valid <= missed;
            if (missed) begin
                rf_missed_tag <= tag;
                rf_missed_reason <= missed_reason;
            end
        end
    end

endmodule
