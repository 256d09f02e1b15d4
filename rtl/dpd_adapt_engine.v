// Snapshot capture, loop-delay correlation, LMS table update, table initialization and host access.
module dpd_adapt_engine #(
    parameter TAPS = 3
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,
    input  wire                 phase_b,

    // PREDISTORTER INPUT AND FEEDBACK
    input  wire [15:0]          comb_i,
    input  wire [15:0]          comb_q,
    input  wire                 fb_pop_valid,
    input  wire [11:0]          fb_pop_i,
    input  wire [11:0]          fb_pop_q,
    input  wire                 fb_reset_seen,

    // TABLE PORT
    output wire [2*TAPS-1:0]    tbl_csb,
    output wire [2*TAPS-1:0]    tbl_web,
    output wire [4*TAPS-1:0]    tbl_wmask,
    output wire [16*TAPS-1:0]   tbl_addr,
    output wire [64*TAPS-1:0]   tbl_din,
    input  wire [64*TAPS-1:0]   tbl_dout,

    // STATUS
    output reg                  init_done,
    output wire                 busy,
    output reg                  snapshot_valid,

    // CONFIGURATION
    input  wire                 cfg_auto,
    input  wire                 cfg_mute,
    input  wire [15:0]          cfg_loop_gain_i,
    input  wire [15:0]          cfg_loop_gain_q,
    input  wire [4:0]           cfg_mu_shift,
    input  wire [8:0]           cfg_threshold,

    // COMMANDS
    input  wire                 cmd_toggle,
    input  wire                 cmd_capture,
    input  wire                 cmd_adapt,
    input  wire                 cmd_abort,
    output reg                  cmd_ack_toggle,

    // HOST ACCESS
    input  wire                 host_req_toggle,
    input  wire                 host_write,
    input  wire [13:0]          host_addr,
    input  wire [31:0]          host_wdata,
    input  wire [3:0]           host_wstrb,
    output reg                  host_ack_toggle,
    output reg  [31:0]          host_rdata,
    output reg                  host_error,

    // RESULTS AND EVENTS
    output reg  [5:0]           corr_lag,
    output reg  [9:0]           corr_real,
    output reg  [9:0]           corr_imag,
    output reg  [6:0]           event_toggle
);

    localparam [1:0] MODE_IDLE    = 2'd0;
    localparam [1:0] MODE_CAPTURE = 2'd1;
    localparam [1:0] MODE_WAIT    = 2'd2;
    localparam [1:0] MODE_ADAPT   = 2'd3;

    // Cycle numbers inside a command, counted from the first cycle of its command slot
    localparam [14:0] CAPTURE_LAST   = 15'd2047;     // last cycle before slot c0 + 1024
    localparam [14:0] CORR_ISSUE_END = 15'd12288;    // 64 lags of 192 pairs
    localparam [14:0] CORR_END       = 15'd12296;
    localparam [14:0] LMS_OPERANDS   = 15'd16359;    // multiplier operands load one cycle ahead
    localparam [14:0] LMS_PROLOGUE   = 15'd16360;    // six step windows before the first table read
    localparam [14:0] LMS_DECISION   = 15'd16383;    // last cycle before slot a0 + 8192
    localparam [14:0] LMS_FIRST      = 15'd16384;
    localparam [14:0] LMS_AFTER_READ = 15'd16385;
    localparam [14:0] ADAPT_LAST     = 15'd17135;    // last cycle before slot a0 + 8568

    localparam EVENT_CAPTURE_DONE   = 0;
    localparam EVENT_ADAPT_DONE     = 1;
    localparam EVENT_NO_LOCK        = 2;
    localparam EVENT_TIMEOUT        = 3;
    localparam EVENT_FB_RESET       = 4;
    localparam EVENT_ABORTED        = 5;
    localparam EVENT_TABLES_CHANGED = 6;

    localparam [1:0] HOST_NONE  = 2'd0;
    localparam [1:0] HOST_TABLE = 2'd1;
    localparam [1:0] HOST_REF   = 2'd2;
    localparam [1:0] HOST_FB    = 2'd3;

    wire phase_a = ~phase_b;

    // CONTROL REGISTERS

    reg  [1:0]   mode;
    reg  [14:0]  cmd_count;
    reg          cmd_seen;
    reg          mute_seen;
    reg          host_seen;
    reg          write_pending;
    reg  [7:0]   init_count;
    reg          auto_mode;
    reg  [8:0]   ref_count;
    reg  [8:0]   fb_count;

    reg  signed [15:0] gain_i;
    reg  signed [15:0] gain_q;
    reg  [4:0]   mu_shift;
    reg  [8:0]   threshold;
    reg  [1:0]   quadrant;

    wire mode_capture = mode == MODE_CAPTURE;
    wire mode_wait    = mode == MODE_WAIT;
    wire mode_adapt   = mode == MODE_ADAPT;
    wire running      = mode != MODE_IDLE;

    assign busy = ~init_done | running | write_pending;

    // Correlator results, from the correlator clock domain
    reg  [5:0]         best_lag;
    reg  signed [9:0]  best_real;
    reg  signed [9:0]  best_imag;

    // COMMAND SLOT

    wire command_edge  = phase_b & (cmd_seen ^ cmd_ack_toggle);
    wire mute_abort    = phase_b & mute_seen & running;
    wire abort_now     = (command_edge & cmd_abort & running) | mute_abort;
    wire start_capture = command_edge & ~cmd_abort & cmd_capture & ~busy;
    wire start_command_adapt = command_edge & ~cmd_abort & ~cmd_capture & cmd_adapt & ~busy & snapshot_valid;

    // CAPTURE

    wire capture_armed = cmd_count != 15'd0;
    wire ref_write = mode_capture & phase_b & ~ref_count[8];
    wire fb_write  = mode_capture & fb_pop_valid & capture_armed & ~fb_count[8];
    wire ref_full  = ref_count[8] | (ref_write & (ref_count[7:0] == 8'd255));
    wire fb_full   = fb_count[8] | (fb_write & (fb_count[7:0] == 8'd255));
    wire capture_last_cycle = cmd_count == CAPTURE_LAST;

    wire capture_fb_reset = mode_capture & fb_reset_seen;
    wire capture_success  = mode_capture & ~fb_reset_seen & ref_full & fb_full;
    wire capture_timeout  = mode_capture & ~fb_reset_seen & ~(ref_full & fb_full) & capture_last_cycle;

    wire start_auto_adapt = ((mode_capture & capture_success & auto_mode) | mode_wait) & capture_last_cycle;
    wire start_adapt = start_command_adapt | (start_auto_adapt & ~abort_now);

    // ADAPTATION SEQUENCE

    wire corr_issue     = mode_adapt & (cmd_count < CORR_ISSUE_END);
    wire corr_running   = mode_adapt & (cmd_count < CORR_END);
    wire lms_operands   = mode_adapt & (cmd_count >= LMS_OPERANDS);
    wire lms_running    = mode_adapt & (cmd_count >= LMS_PROLOGUE);
    wire lms_table_time = mode_adapt & (cmd_count >= LMS_FIRST);
    wire [1:0] step_phase = cmd_count[1:0];
    wire lms_read  = lms_table_time & (step_phase == 2'd0);
    wire lms_write = (lms_table_time & (step_phase == 2'd2)) | write_pending;
    wire lms_snapshot_read = lms_running & (step_phase == 2'd2);
    wire decision_cycle = mode_adapt & (cmd_count == LMS_DECISION);
    wire locked = $signed(best_real) > $signed({2'b00, threshold});
    wire adapt_finished = mode_adapt & (cmd_count == ADAPT_LAST);

    // MODE AND COUNTERS

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mode <= MODE_IDLE;
            cmd_count <= 15'd0;
        end else if (abort_now) begin
            mode <= MODE_IDLE;
            cmd_count <= 15'd0;
        end else if (start_capture) begin
            mode <= MODE_CAPTURE;
            cmd_count <= 15'd0;
        end else if (start_adapt) begin
            mode <= MODE_ADAPT;
            cmd_count <= 15'd0;
        end else if (capture_success & auto_mode) begin
            mode <= MODE_WAIT;
            cmd_count <= cmd_count + 15'd1;
        end else if (capture_success | capture_fb_reset | capture_timeout) begin
            mode <= MODE_IDLE;
            cmd_count <= 15'd0;
        end else if ((decision_cycle & ~locked) | adapt_finished) begin
            mode <= MODE_IDLE;
            cmd_count <= 15'd0;
        end else if (running) begin
            cmd_count <= cmd_count + 15'd1;
        end
    end

    // An abort in the cycle before an LMS write slot still lets that step write, so the slot holds
    // the engine busy for its phase-A cycle.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            write_pending <= 1'b0;
        else
            write_pending <= abort_now & mode_adapt & (cmd_count >= LMS_AFTER_READ) & (step_phase == 2'd1);
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_seen <= 1'b0;
            mute_seen <= 1'b0;
            host_seen <= 1'b0;
            cmd_ack_toggle <= 1'b0;
        end else begin
            cmd_seen <= cmd_toggle;
            mute_seen <= cfg_mute;
            host_seen <= host_req_toggle;
            if (command_edge)
                cmd_ack_toggle <= ~cmd_ack_toggle;
        end
    end

    // TABLE INITIALIZATION

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            init_count <= 8'd0;
            init_done <= 1'b0;
        end else if (!init_done && phase_b) begin
            init_count <= init_count + 8'd1;
            if (init_count == 8'd255)
                init_done <= 1'b1;
        end
    end

    // COMMAND SETTINGS

    wire [16:0] magnitude_i = cfg_loop_gain_i[15] ? 17'd0 - {1'b1, cfg_loop_gain_i} : {1'b0, cfg_loop_gain_i};
    wire [16:0] magnitude_q = cfg_loop_gain_q[15] ? 17'd0 - {1'b1, cfg_loop_gain_q} : {1'b0, cfg_loop_gain_q};
    wire        real_axis = magnitude_i >= magnitude_q;
    wire [1:0]  quadrant_next = real_axis ? {cfg_loop_gain_i[15], 1'b0} : {cfg_loop_gain_q[15], 1'b1};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            auto_mode <= 1'b0;
            gain_i <= 16'sd0;
            gain_q <= 16'sd0;
            mu_shift <= 5'd0;
            threshold <= 9'd0;
            quadrant <= 2'd0;
        end else begin
            if (start_capture)
                auto_mode <= cfg_auto;
            if (start_adapt) begin
                gain_i <= cfg_loop_gain_i;
                gain_q <= cfg_loop_gain_q;
                mu_shift <= cfg_mu_shift;
                threshold <= cfg_threshold;
                quadrant <= quadrant_next;
            end
        end
    end

    // STATUS AND EVENTS

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            snapshot_valid <= 1'b0;
        else if (abort_now | start_capture)
            snapshot_valid <= 1'b0;
        else if (capture_success)
            snapshot_valid <= 1'b1;
    end

    wire [6:0] event_raised;

    assign event_raised[EVENT_CAPTURE_DONE]   = ~abort_now & capture_success & ~auto_mode;
    assign event_raised[EVENT_ADAPT_DONE]     = ~abort_now & adapt_finished;
    assign event_raised[EVENT_NO_LOCK]        = ~abort_now & decision_cycle & ~locked;
    assign event_raised[EVENT_TIMEOUT]        = ~abort_now & capture_timeout;
    assign event_raised[EVENT_FB_RESET]       = ~abort_now & capture_fb_reset;
    assign event_raised[EVENT_ABORTED]        = abort_now;
    assign event_raised[EVENT_TABLES_CHANGED] = abort_now & mode_adapt & (cmd_count >= LMS_AFTER_READ);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            event_toggle <= 7'd0;
        else
            event_toggle <= event_toggle ^ event_raised;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            corr_lag <= 6'd0;
            corr_real <= 10'd0;
            corr_imag <= 10'd0;
        end else if (decision_cycle & ~abort_now) begin
            corr_lag <= best_lag;
            corr_real <= best_real;
            corr_imag <= best_imag;
        end
    end

    // HOST REQUEST DECODE

    reg          host_wait;
    reg  [1:0]   host_source;
    reg  [1:0]   host_tap_selected;
    reg          host_error_next;

    wire [5:0] host_region = host_addr[13:8];
    wire [2:0] host_tap = host_addr[11:9] - 3'd2;
    wire       host_is_table = (host_region >= 6'h04) & (host_region <= 6'h0B) & (host_tap < TAPS);
    wire       host_is_ref = host_region == 6'h0C;
    wire       host_is_fb = host_region == 6'h0D;
    wire       host_go = phase_a & (host_seen ^ host_ack_toggle) & ~host_wait;
    wire       host_refuse = busy | ~(host_is_table | host_is_ref | host_is_fb) | (host_write & ~host_is_table);
    wire       host_table_access = host_go & ~host_refuse & host_is_table;
    wire       host_ref_read = host_go & ~host_refuse & host_is_ref;
    wire       host_fb_read = host_go & ~host_refuse & host_is_fb;
    wire [8:0] host_entry = host_addr[8:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_wait <= 1'b0;
            host_error_next <= 1'b0;
            host_ack_toggle <= 1'b0;
            host_error <= 1'b0;
        end else if (host_go) begin
            host_wait <= 1'b1;
            host_error_next <= host_refuse;
        end else if (host_wait) begin
            host_wait <= 1'b0;
            host_ack_toggle <= ~host_ack_toggle;
            host_error <= host_error_next;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_source <= HOST_NONE;
            host_tap_selected <= 2'd0;
        end else if (host_go) begin
            host_tap_selected <= host_tap[1:0];
            if (host_refuse | host_write)
                host_source <= HOST_NONE;
            else if (host_is_table)
                host_source <= HOST_TABLE;
            else if (host_is_ref)
                host_source <= HOST_REF;
            else
                host_source <= HOST_FB;
        end
    end

    // SNAPSHOT MACROS

    reg  [7:0]   corr_pair;
    reg  [5:0]   corr_lag_count;
    reg          ref_return;
    reg          fb_return;
    reg  [31:0]  ref_data;
    reg  [31:0]  fb_data;

    wire [7:0]  lms_sample = cmd_count[9:2] + 8'd7;
    wire        ref_read = corr_issue | lms_snapshot_read | host_ref_read;
    wire        fb_read = corr_issue | lms_snapshot_read | host_fb_read;
    wire [31:0] ref_dout;
    wire [31:0] fb_dout;
    wire [7:0]  ref_address;
    wire [7:0]  fb_address;

    assign ref_address = ref_write ? ref_count[7:0]
                       : corr_issue ? corr_pair
                       : lms_snapshot_read ? lms_sample
                       : host_entry[7:0];
    assign fb_address = fb_write ? fb_count[7:0]
                      : corr_issue ? corr_pair + {2'b00, corr_lag_count}
                      : lms_snapshot_read ? lms_sample + {2'b00, best_lag}
                      : host_entry[7:0];

    dpd_sram_256x32 u_ref_snapshot (
        .clk  (clk),
        .csb  (~(ref_write | ref_read)),
        .web  (~ref_write),
        .wmask (4'hF),
        .addr (ref_address),
        .din  ({comb_i, comb_q}),
        .dout (ref_dout)
    );

    dpd_sram_256x32 u_fb_snapshot (
        .clk  (clk),
        .csb  (~(fb_write | fb_read)),
        .web  (~fb_write),
        .wmask (4'hF),
        .addr (fb_address),
        .din  ({{4{fb_pop_i[11]}}, fb_pop_i, {4{fb_pop_q[11]}}, fb_pop_q}),
        .dout (fb_dout)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ref_count <= 9'd0;
            fb_count <= 9'd0;
        end else if (start_capture) begin
            ref_count <= 9'd0;
            fb_count <= 9'd0;
        end else begin
            if (ref_write)
                ref_count <= ref_count + 9'd1;
            if (fb_write)
                fb_count <= fb_count + 9'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ref_return <= 1'b0;
            fb_return <= 1'b0;
        end else begin
            ref_return <= ref_read;
            fb_return <= fb_read;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ref_data <= 32'd0;
            fb_data <= 32'd0;
        end else begin
            if (ref_return)
                ref_data <= ref_dout;
            if (fb_return)
                fb_data <= fb_dout;
        end
    end

    // CORRELATOR

    wire corr_clk;

    dpd_clock_gate u_corr_gate (
        .clk         (clk),
        .enable      (start_adapt | corr_running),
        .test_enable (scan_en),
        .gclk        (corr_clk)
    );

    reg                corr_valid_1;
    reg                corr_valid_2;
    reg                corr_first_1;
    reg                corr_first_2;
    reg                corr_last_1;
    reg                corr_last_2;
    reg  [5:0]         corr_lag_1;
    reg  [5:0]         corr_lag_2;
    reg  signed [9:0]  acc_real;
    reg  signed [9:0]  acc_imag;
    reg                total_valid;
    reg  [5:0]         total_lag;
    reg  signed [9:0]  total_real;
    reg  signed [9:0]  total_imag;
    reg                metric_valid;
    reg  [9:0]         metric;
    reg  [9:0]         best_metric;

    // Feedback sign bits turned by the quadrant of the loop-gain correction
    wire ref_sign_i = ref_data[31];
    wire ref_sign_q = ref_data[15];
    wire fb_sign_i = fb_data[31];
    wire fb_sign_q = fb_data[15];
    reg  turned_i;
    reg  turned_q;

    always @(*) begin
        case (quadrant)
            2'd1: begin
                turned_i = ~fb_sign_q;
                turned_q = fb_sign_i;
            end
            2'd2: begin
                turned_i = ~fb_sign_i;
                turned_q = ~fb_sign_q;
            end
            2'd3: begin
                turned_i = fb_sign_q;
                turned_q = ~fb_sign_i;
            end
            default: begin
                turned_i = fb_sign_i;
                turned_q = fb_sign_q;
            end
        endcase
    end

    wire agree_ii = ref_sign_i == turned_i;
    wire agree_qq = ref_sign_q == turned_q;
    wire agree_iq = ref_sign_i == turned_q;
    wire agree_qi = ref_sign_q == turned_i;

    // Each count moves by -2, 0 or +2 a pair
    wire signed [9:0] step_real = (agree_ii & agree_qq) ? 10'sd2 : (agree_ii | agree_qq) ? 10'sd0 : -10'sd2;
    wire signed [9:0] step_imag = (agree_iq & ~agree_qi) ? 10'sd2 : (agree_iq == agree_qi) ? 10'sd0 : -10'sd2;
    wire signed [9:0] acc_real_next = (corr_first_2 ? 10'sd0 : acc_real) + step_real;
    wire signed [9:0] acc_imag_next = (corr_first_2 ? 10'sd0 : acc_imag) + step_imag;

    wire [9:0] magnitude_real = total_real[9] ? -total_real : total_real;
    wire [9:0] magnitude_imag = total_imag[9] ? -total_imag : total_imag;

    always @(posedge corr_clk or negedge rst_n) begin
        if (!rst_n) begin
            corr_pair <= 8'd0;
            corr_lag_count <= 6'd0;
        end else if (start_adapt) begin
            corr_pair <= 8'd0;
            corr_lag_count <= 6'd0;
        end else if (corr_issue) begin
            if (corr_pair == 8'd191) begin
                corr_pair <= 8'd0;
                corr_lag_count <= corr_lag_count + 6'd1;
            end else begin
                corr_pair <= corr_pair + 8'd1;
            end
        end
    end

    always @(posedge corr_clk or negedge rst_n) begin
        if (!rst_n) begin
            corr_valid_1 <= 1'b0;
            corr_valid_2 <= 1'b0;
            corr_first_1 <= 1'b0;
            corr_first_2 <= 1'b0;
            corr_last_1 <= 1'b0;
            corr_last_2 <= 1'b0;
            corr_lag_1 <= 6'd0;
            corr_lag_2 <= 6'd0;
        end else begin
            corr_valid_1 <= corr_issue;
            corr_valid_2 <= corr_valid_1;
            corr_first_1 <= corr_pair == 8'd0;
            corr_first_2 <= corr_first_1;
            corr_last_1 <= corr_pair == 8'd191;
            corr_last_2 <= corr_last_1;
            corr_lag_1 <= corr_lag_count;
            corr_lag_2 <= corr_lag_1;
        end
    end

    always @(posedge corr_clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_real <= 10'sd0;
            acc_imag <= 10'sd0;
            total_valid <= 1'b0;
            total_lag <= 6'd0;
            total_real <= 10'sd0;
            total_imag <= 10'sd0;
        end else begin
            total_valid <= corr_valid_2 & corr_last_2;
            if (corr_valid_2) begin
                acc_real <= acc_real_next;
                acc_imag <= acc_imag_next;
            end
            if (corr_valid_2 & corr_last_2) begin
                total_lag <= corr_lag_2;
                total_real <= acc_real_next;
                total_imag <= acc_imag_next;
            end
        end
    end

    always @(posedge corr_clk or negedge rst_n) begin
        if (!rst_n) begin
            metric_valid <= 1'b0;
            metric <= 10'd0;
            best_metric <= 10'd0;
            best_lag <= 6'd0;
            best_real <= 10'sd0;
            best_imag <= 10'sd0;
        end else if (start_adapt) begin
            metric_valid <= 1'b0;
            best_metric <= 10'd0;
            best_lag <= 6'd0;
            best_real <= 10'sd0;
            best_imag <= 10'sd0;
        end else begin
            metric_valid <= total_valid;
            if (total_valid)
                metric <= magnitude_real + magnitude_imag;
            if (metric_valid && metric > best_metric) begin
                best_metric <= metric;
                best_lag <= total_lag;
                best_real <= total_real;
                best_imag <= total_imag;
            end
        end
    end

    // LMS DATAPATH

    // The step pipeline runs in windows of four cycles. In window w the snapshot words of sample
    // w + 7 are read, the error and products of sample w + 6 are formed, the update terms of
    // step w + 1 are multiplied and step w reads and writes the tables.
    wire lms_clk;
    reg  [TAPS-1:0] table_return;

    dpd_clock_gate u_lms_gate (
        .clk         (clk),
        .enable      (lms_operands | (|table_return)),
        .test_enable (scan_en),
        .gclk        (lms_clk)
    );

    // LOOP GAIN AND MAGNITUDE PRODUCTS

    // Every multiplier operand is selected in the cycle before its step phase and held in a
    // register, so no select logic stands in front of a multiplier. The clock gate therefore opens
    // one cycle before the first step window. While LMS runs, the snapshot words change only at
    // the end of step phase 3, so only the phase-0 operands take the feedback word as it is loaded.
    wire [1:0]  phase_next = step_phase + 2'd1;
    wire [31:0] fb_next = fb_return ? fb_dout : fb_data;

    // The product G_Q * -y_Q is formed as -G_Q * y_Q to keep the negation off the snapshot path.
    // It needs a 17-bit operand, because -G_Q reaches 2^15.
    wire signed [16:0] gain_q_wide = {gain_q[15], gain_q};
    wire signed [16:0] gain_q_negated = -gain_q_wide;

    reg  signed [15:0] dot_a1;
    reg  signed [15:0] dot_b1;
    reg  signed [16:0] dot_a2;
    reg  signed [15:0] dot_b2;

    always @(posedge lms_clk or negedge rst_n) begin
        if (!rst_n) begin
            dot_a1 <= 16'sd0;
            dot_b1 <= 16'sd0;
            dot_a2 <= 17'sd0;
            dot_b2 <= 16'sd0;
        end else begin
            case (phase_next)
                2'd0: begin
                    dot_a1 <= gain_i;
                    dot_b1 <= fb_next[31:16];
                    dot_a2 <= gain_q_negated;
                    dot_b2 <= fb_next[15:0];
                end
                2'd1: begin
                    dot_a1 <= gain_i;
                    dot_b1 <= fb_next[15:0];
                    dot_a2 <= gain_q_wide;
                    dot_b2 <= fb_next[31:16];
                end
                default: begin
                    dot_a1 <= ref_data[31:16];
                    dot_b1 <= ref_data[31:16];
                    dot_a2 <= {ref_data[15], ref_data[15:0]};
                    dot_b2 <= ref_data[15:0];
                end
            endcase
        end
    end

    reg  signed [23:0] dot_low_1;
    reg  signed [23:0] dot_high_1;
    reg  signed [23:0] dot_low_2;
    reg  signed [23:0] dot_high_2;
    reg  signed [32:0] dot_sum;

    wire signed [23:0] dot_low_1_next = dot_a1 * $signed({1'b0, dot_b1[7:0]});
    wire signed [23:0] dot_high_1_next = dot_a1 * $signed(dot_b1[15:8]);
    wire signed [23:0] dot_low_2_next = dot_a2 * $signed({1'b0, dot_b2[7:0]});
    wire signed [23:0] dot_high_2_next = dot_a2 * $signed(dot_b2[15:8]);
    wire signed [32:0] dot_sum_next = dot_low_1 + (dot_high_1 <<< 8) + dot_low_2 + (dot_high_2 <<< 8);

    always @(posedge lms_clk or negedge rst_n) begin
        if (!rst_n) begin
            dot_low_1 <= 24'sd0;
            dot_high_1 <= 24'sd0;
            dot_low_2 <= 24'sd0;
            dot_high_2 <= 24'sd0;
            dot_sum <= 33'sd0;
        end else if (lms_running) begin
            dot_low_1 <= dot_low_1_next;
            dot_high_1 <= dot_high_1_next;
            dot_low_2 <= dot_low_2_next;
            dot_high_2 <= dot_high_2_next;
            dot_sum <= dot_sum_next;
        end
    end

    // ERROR AND TABLE INDEX

    // The sample part of the error is also chosen a cycle ahead, x_I for phase 2 and x_Q for phase 3.
    reg  signed [15:0] error_sample;

    always @(posedge lms_clk or negedge rst_n) begin
        if (!rst_n)
            error_sample <= 16'sd0;
        else if (phase_next == 2'd2)
            error_sample <= ref_data[31:16];
        else
            error_sample <= ref_data[15:0];
    end

    // dot_sum holds C*y (real part in step phase 2, imaginary part in 3) and |x|^2 in phase 0
    wire signed [22:0] loop_term = dot_sum >>> 10;
    wire signed [23:0] error_wide = error_sample - loop_term;
    wire signed [15:0] error_next = (error_wide > 24'sd32767) ? 16'sd32767
                                  : (error_wide < -24'sd32768) ? -16'sd32768
                                  : error_wide[15:0];

    wire [30:0] power = (dot_sum[32:31] != 2'b00) ? 31'h7FFF_FFFF : dot_sum[30:0];
    wire [9:0]  nearest_sum = {1'b0, power[30:22]} + {9'd0, power[21]};
    wire [8:0]  nearest_next = nearest_sum[9] ? 9'd511 : nearest_sum[8:0];

    reg  signed [15:0] error_i_hold;
    reg  signed [15:0] error_i;
    reg  signed [15:0] error_q;
    reg  [8:0]         entry_next;
    reg  [32*TAPS-1:0] tap_sample;
    reg  [9*TAPS-1:0]  tap_entry;

    always @(posedge lms_clk or negedge rst_n) begin
        if (!rst_n) begin
            error_i_hold <= 16'sd0;
            error_i <= 16'sd0;
            error_q <= 16'sd0;
            entry_next <= 9'd0;
        end else if (lms_running) begin
            if (step_phase == 2'd2)
                error_i_hold <= error_next;
            if (step_phase == 2'd3) begin
                error_i <= error_i_hold;
                error_q <= error_next;
            end
            if (step_phase == 2'd0)
                entry_next <= nearest_next;
        end
    end

    genvar m;
    generate
        for (m = 0; m < TAPS; m = m + 1) begin : g_delay
            wire [31:0] sample_in = (m == 0) ? ref_data : tap_sample[32*m-32 +: 32];
            wire [8:0]  entry_in = (m == 0) ? entry_next : tap_entry[9*m-9 +: 9];

            always @(posedge lms_clk or negedge rst_n) begin
                if (!rst_n) begin
                    tap_sample[32*m +: 32] <= 32'd0;
                    tap_entry[9*m +: 9] <= 9'd0;
                end else if (lms_running && step_phase == 2'd3) begin
                    tap_sample[32*m +: 32] <= sample_in;
                    tap_entry[9*m +: 9] <= entry_in;
                end
            end
        end
    endgenerate

    // UPDATE TERMS, ONE TAP A CYCLE

    // The tap sample of the next step phase is loaded one cycle ahead, like the operands above.
    // Tap 0 takes the snapshot word in the cycle in which the delay line shifts.
    wire [1:0]  term_tap_next = (phase_next < TAPS) ? phase_next : 2'd0;
    wire        tap_shift = lms_running & (step_phase == 2'd3);
    wire [31:0] term_sample_next = tap_shift ? ref_data : tap_sample[32*term_tap_next +: 32];

    reg  [31:0] term_sample;

    always @(posedge lms_clk or negedge rst_n) begin
        if (!rst_n)
            term_sample <= 32'd0;
        else
            term_sample <= term_sample_next;
    end

    wire signed [15:0] term_u_i = term_sample[31:16];
    wire signed [15:0] term_u_q = term_sample[15:0];

    reg  signed [23:0] term_low_ii;
    reg  signed [23:0] term_high_ii;
    reg  signed [23:0] term_low_qq;
    reg  signed [23:0] term_high_qq;
    reg  signed [23:0] term_low_qi;
    reg  signed [23:0] term_high_qi;
    reg  signed [23:0] term_low_iq;
    reg  signed [23:0] term_high_iq;
    reg  signed [32:0] term_real;
    reg  signed [32:0] term_imag;

    wire signed [23:0] term_low_ii_next = error_i * $signed({1'b0, term_u_i[7:0]});
    wire signed [23:0] term_high_ii_next = error_i * $signed(term_u_i[15:8]);
    wire signed [23:0] term_low_qq_next = error_q * $signed({1'b0, term_u_q[7:0]});
    wire signed [23:0] term_high_qq_next = error_q * $signed(term_u_q[15:8]);
    wire signed [23:0] term_low_qi_next = error_q * $signed({1'b0, term_u_i[7:0]});
    wire signed [23:0] term_high_qi_next = error_q * $signed(term_u_i[15:8]);
    wire signed [23:0] term_low_iq_next = error_i * $signed({1'b0, term_u_q[7:0]});
    wire signed [23:0] term_high_iq_next = error_i * $signed(term_u_q[15:8]);

    wire signed [32:0] term_real_next = term_low_ii + (term_high_ii <<< 8) + term_low_qq + (term_high_qq <<< 8);
    wire signed [32:0] term_imag_next = term_low_qi + (term_high_qi <<< 8) - term_low_iq - (term_high_iq <<< 8);

    always @(posedge lms_clk or negedge rst_n) begin
        if (!rst_n) begin
            term_low_ii <= 24'sd0;
            term_high_ii <= 24'sd0;
            term_low_qq <= 24'sd0;
            term_high_qq <= 24'sd0;
            term_low_qi <= 24'sd0;
            term_high_qi <= 24'sd0;
            term_low_iq <= 24'sd0;
            term_high_iq <= 24'sd0;
            term_real <= 33'sd0;
            term_imag <= 33'sd0;
        end else if (lms_running) begin
            term_low_ii <= term_low_ii_next;
            term_high_ii <= term_high_ii_next;
            term_low_qq <= term_low_qq_next;
            term_high_qq <= term_high_qq_next;
            term_low_qi <= term_low_qi_next;
            term_high_qi <= term_high_qi_next;
            term_low_iq <= term_low_iq_next;
            term_high_iq <= term_high_iq_next;
            term_real <= term_real_next;
            term_imag <= term_imag_next;
        end
    end

    // STEP SIZE AND SATURATION

    wire signed [32:0] scaled_real = term_real >>> mu_shift;
    wire signed [32:0] scaled_imag = term_imag >>> mu_shift;
    wire real_over = scaled_real[32:15] != {18{scaled_real[32]}};
    wire imag_over = scaled_imag[32:15] != {18{scaled_imag[32]}};
    wire [15:0] update_real = real_over ? {scaled_real[32], {15{~scaled_real[32]}}} : scaled_real[15:0];
    wire [15:0] update_imag = imag_over ? {scaled_imag[32], {15{~scaled_imag[32]}}} : scaled_imag[15:0];

    // TABLE READ DATA AND NEW ENTRIES

    reg  [TAPS-1:0] return_bank;
    reg  [32*TAPS-1:0] update;
    reg  [32*TAPS-1:0] entry_data;

    generate
        for (m = 0; m < TAPS; m = m + 1) begin : g_tap
            // Tap m's update term leaves the pipeline m + 2 cycles after its multiplier input.
            always @(posedge lms_clk or negedge rst_n) begin
                if (!rst_n)
                    update[32*m +: 32] <= 32'd0;
                else if (lms_running && step_phase == ((m + 2) % 4))
                    update[32*m +: 32] <= {update_real, update_imag};
            end

            always @(posedge lms_clk or negedge rst_n) begin
                if (!rst_n)
                    entry_data[32*m +: 32] <= 32'd0;
                else if (table_return[m])
                    entry_data[32*m +: 32] <= return_bank[m] ? tbl_dout[64*m+32 +: 32] : tbl_dout[64*m +: 32];
            end

            wire signed [15:0] old_i = entry_data[32*m+16 +: 16];
            wire signed [15:0] old_q = entry_data[32*m +: 16];
            wire signed [15:0] step_i = update[32*m+16 +: 16];
            wire signed [15:0] step_q = update[32*m +: 16];
            wire signed [16:0] sum_i = old_i + step_i;
            wire signed [16:0] sum_q = old_q + step_q;
            wire [15:0] saturated_i = (sum_i[16] != sum_i[15]) ? {sum_i[16], {15{~sum_i[16]}}} : sum_i[15:0];
            wire [15:0] saturated_q = (sum_q[16] != sum_q[15]) ? {sum_q[16], {15{~sum_q[16]}}} : sum_q[15:0];

            wire [31:0] new_entry = {saturated_i, saturated_q};
            wire [8:0]  entry = tap_entry[9*m +: 9];

            // TABLE PORT OF TAP m

            wire init_write = ~init_done & phase_a;
            wire lms_access = lms_read | lms_write;
            wire host_here = host_table_access & (host_tap[1:0] == m);
            wire use_bank_0 = init_write | (lms_access & ~entry[0]) | (host_here & ~host_entry[0]);
            wire use_bank_1 = init_write | (lms_access & entry[0]) | (host_here & host_entry[0]);
            wire write_enable = init_write | lms_write | (host_here & host_write);
            wire [7:0] address = init_write ? init_count
                               : lms_access ? entry[8:1]
                               : host_entry[8:1];
            wire [31:0] data = init_write ? ((m == 0) ? 32'h4000_0000 : 32'd0)
                             : lms_access ? new_entry
                             : host_wdata;

            assign tbl_csb[2*m] = ~use_bank_0;
            assign tbl_csb[2*m+1] = ~use_bank_1;
            assign tbl_web[2*m] = ~write_enable;
            assign tbl_web[2*m+1] = ~write_enable;
            assign tbl_wmask[4*m +: 4] = (init_write | lms_access) ? 4'hF : host_wstrb;
            assign tbl_addr[16*m +: 8] = address;
            assign tbl_addr[16*m+8 +: 8] = address;
            assign tbl_din[64*m +: 32] = data;
            assign tbl_din[64*m+32 +: 32] = data;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    table_return[m] <= 1'b0;
                    return_bank[m] <= 1'b0;
                end else begin
                    table_return[m] <= lms_read | (host_here & ~host_write);
                    return_bank[m] <= lms_read ? entry[0] : host_entry[0];
                end
            end
        end
    endgenerate

    // HOST READ DATA

    wire [1:0]  read_tap = (host_tap_selected < TAPS) ? host_tap_selected : 2'd0;
    wire [31:0] table_word = entry_data[32*read_tap +: 32];

    always @(*) begin
        case (host_source)
            HOST_TABLE: host_rdata = table_word;
            HOST_REF:   host_rdata = ref_data;
            HOST_FB:    host_rdata = fb_data;
            default:    host_rdata = 32'd0;
        endcase
    end

endmodule
