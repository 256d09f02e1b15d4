// Feedback input registers and the eight-word asynchronous FIFO into the core domain.
module dpd_fb_capture (
    input  wire        fb_clk,
    input  wire        fb_rst_n,
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire [11:0] fb_i,
    input  wire [11:0] fb_q,
    output reg         fb_pop_valid,
    output reg  [11:0] fb_pop_i,
    output reg  [11:0] fb_pop_q,
    output wire        fb_reset_seen
);

    // FEEDBACK DOMAIN RESET

    // Either reset clears the write side at once, so both pointers sit at zero together.
    wire fb_reset_in_n = fb_rst_n & rst_n;
    wire fb_side_rst_n;

    dpd_reset_sync u_fb_reset_sync (
        .clk       (fb_clk),
        .rst_n_in  (fb_reset_in_n),
        .test_mode (test_mode),
        .rst_n_out (fb_side_rst_n)
    );

    // INPUT REGISTERS

    reg  [11:0] input_i;
    reg  [11:0] input_q;
    reg         input_loaded;

    always @(posedge fb_clk or negedge fb_side_rst_n) begin
        if (!fb_side_rst_n) begin
            input_i <= 12'd0;
            input_q <= 12'd0;
            input_loaded <= 1'b0;
        end else begin
            input_i <= fb_i;
            input_q <= fb_q;
            input_loaded <= 1'b1;
        end
    end

    // WRITE SIDE

    reg  [23:0] fifo_word [0:7];
    reg  [2:0]  write_pointer;
    reg  [2:0]  write_gray;

    wire [2:0]  write_pointer_next = write_pointer + 3'd1;

    always @(posedge fb_clk or negedge fb_side_rst_n) begin
        if (!fb_side_rst_n) begin
            write_pointer <= 3'd0;
            write_gray <= 3'd0;
        end else if (input_loaded) begin
            write_pointer <= write_pointer_next;
            write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
        end
    end

    // The words have no reset. The read side sees a feedback reset two core edges late and may pop
    // in between, so a cleared word would reach the snapshot as data.
    genvar w;
    generate
        for (w = 0; w < 8; w = w + 1) begin : g_word
            always @(posedge fb_clk) begin
                if (input_loaded && write_pointer == w)
                    fifo_word[w] <= {input_i, input_q};
            end
        end
    endgenerate

    // CROSSINGS INTO THE CORE DOMAIN

    wire [2:0] write_gray_sync;
    wire       fb_side_active;

    dpd_sync_2ff #(
        .WIDTH       (3),
        .RESET_VALUE (0)
    ) u_pointer_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (write_gray),
        .q     (write_gray_sync)
    );

    dpd_sync_2ff #(
        .WIDTH       (1),
        .RESET_VALUE (0)
    ) u_fb_reset_core_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (fb_rst_n),
        .q     (fb_side_active)
    );

    assign fb_reset_seen = ~fb_side_active;

    // READ SIDE

    // The pointer gets one stage more than the reset, so the synchronous clear is in place before a
    // write pointer returned to zero by the feedback reset can reach the comparison.
    reg  [2:0] write_gray_core;
    reg  [2:0] read_pointer;

    wire [2:0] read_gray = read_pointer ^ (read_pointer >> 1);
    wire       fifo_empty = write_gray_core == read_gray;
    wire [23:0] head_word = fifo_word[read_pointer];

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            write_gray_core <= 3'd0;
            read_pointer <= 3'd0;
            fb_pop_valid <= 1'b0;
            fb_pop_i <= 12'd0;
            fb_pop_q <= 12'd0;
        end else if (!fb_side_active) begin
            write_gray_core <= 3'd0;
            read_pointer <= 3'd0;
            fb_pop_valid <= 1'b0;
        end else begin
            write_gray_core <= write_gray_sync;
            fb_pop_valid <= ~fifo_empty;
            if (!fifo_empty) begin
                read_pointer <= read_pointer + 3'd1;
                fb_pop_i <= head_word[23:12];
                fb_pop_q <= head_word[11:0];
            end
        end
    end

endmodule
