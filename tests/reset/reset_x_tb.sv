`timescale 1ns/1ps

module reset_x_tb;

    // TIMING
    localparam real CORE_PERIOD = 12.207;
    localparam real FB_PERIOD = 24.73;     // off the nominal 24.414 ns, so that fb_clk drifts against the core
    localparam real FB_START = 4.1;
    localparam real RESET_LENGTH = 100.0;  // minimum reset length of the specification
    localparam      RESET_CYCLE = 3;
    localparam      RELEASE_CTRL_EDGES = 3;
    localparam      WINDOW_CYCLES = 700;   // runs past the end of the table initialization
    localparam      MAX_REPORTED = 20;

    // Visit modes
    localparam LIST = 0;
    localparam IN_RESET = 1;
    localparam AFTER_RESET = 2;
    localparam BEFORE_RESET = 3;

    // CLOCKS AND RESETS
    reg         core_clk;
    reg         ctrl_clk;
    reg         fb_clk;
    reg         rst_n;
    reg         fb_rst_n;

    // INPUTS
    reg         ens0_valid;
    reg  [11:0] ens0_i;
    reg  [11:0] ens0_q;
    reg         ens1_valid;
    reg  [11:0] ens1_i;
    reg  [11:0] ens1_q;
    reg         ens2_valid;
    reg  [11:0] ens2_i;
    reg  [11:0] ens2_q;
    reg  [11:0] fb_i;
    reg  [11:0] fb_q;
    reg  [15:0] s_axi_awaddr;
    reg         s_axi_awvalid;
    reg  [31:0] s_axi_wdata;
    reg  [3:0]  s_axi_wstrb;
    reg         s_axi_wvalid;
    reg         s_axi_bready;
    reg  [15:0] s_axi_araddr;
    reg         s_axi_arvalid;
    reg         s_axi_rready;
    reg         scan_en;
    reg         test_mode;
    reg  [7:0]  scan_in;

    // OUTPUTS
    wire        ens0_ready;
    wire        ens1_ready;
    wire        ens2_ready;
    wire        dac_valid;
    wire [13:0] dac_i;
    wire [13:0] dac_q;
    wire        s_axi_awready;
    wire        s_axi_wready;
    wire [1:0]  s_axi_bresp;
    wire        s_axi_bvalid;
    wire        s_axi_arready;
    wire [31:0] s_axi_rdata;
    wire [1:0]  s_axi_rresp;
    wire        s_axi_rvalid;
    wire        irq;
    wire [7:0]  scan_out;

    maroon_dpd dut (
        .core_clk      (core_clk),
        .rst_n         (rst_n),
        .ctrl_clk      (ctrl_clk),
        .fb_clk        (fb_clk),
        .fb_rst_n      (fb_rst_n),
        .ens0_valid    (ens0_valid),
        .ens0_ready    (ens0_ready),
        .ens0_i        (ens0_i),
        .ens0_q        (ens0_q),
        .ens1_valid    (ens1_valid),
        .ens1_ready    (ens1_ready),
        .ens1_i        (ens1_i),
        .ens1_q        (ens1_q),
        .ens2_valid    (ens2_valid),
        .ens2_ready    (ens2_ready),
        .ens2_i        (ens2_i),
        .ens2_q        (ens2_q),
        .dac_valid     (dac_valid),
        .dac_i         (dac_i),
        .dac_q         (dac_q),
        .fb_i          (fb_i),
        .fb_q          (fb_q),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .irq           (irq),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // PORT CHECKS
    integer mode;
    integer cycle;
    integer samples_in_reset;
    integer samples_after_reset;
    integer unknown_bits;
    integer unknown_reports;
    integer reset_faults;
    integer unknown_before;

    function integer count_unknown;
        input [31:0] value;
        input integer width;
        integer b;
        begin
            count_unknown = 0;
            for (b = 0; b < width; b = b + 1)
                if (value[b] !== 1'b0 && value[b] !== 1'b1)
                    count_unknown = count_unknown + 1;
        end
    endfunction

    function string bits;
        input [31:0] value;
        input integer width;
        integer b;
        begin
            bits = "";
            for (b = width - 1; b >= 0; b = b - 1)
                case (value[b])
                    1'b0: bits = {bits, "0"};
                    1'b1: bits = {bits, "1"};
                    1'bz: bits = {bits, "z"};
                    default: bits = {bits, "x"};
                endcase
        end
    endfunction

    // held_low marks the outputs that the specification holds at 0 while rst_n is low.
    task visit;
        input string name;
        input integer width;
        input [31:0] value;
        input integer held_low;
        integer unknown;
        begin
            unknown = count_unknown(value, width);
            case (mode)
                LIST: $display("PORT %0s %0d", name, width);
                IN_RESET:
                    if (held_low && value !== 32'd0) begin
                        reset_faults = reset_faults + 1;
                        if (reset_faults <= MAX_REPORTED)
                            $display("NOT_LOW_IN_RESET cycle %0d port %0s value %0s", cycle, name, bits(value, width));
                    end
                BEFORE_RESET: unknown_before = unknown_before + unknown;
                AFTER_RESET:
                    if (unknown != 0) begin
                        unknown_bits = unknown_bits + unknown;
                        unknown_reports = unknown_reports + 1;
                        if (unknown_reports <= MAX_REPORTED)
                            $display("UNKNOWN cycle %0d port %0s value %0s", cycle, name, bits(value, width));
                    end
            endcase
        end
    endtask

    task visit_ports;
        begin
            visit("ens0_ready", 1, ens0_ready, 1);
            visit("ens1_ready", 1, ens1_ready, 1);
            visit("ens2_ready", 1, ens2_ready, 1);
            visit("dac_valid", 1, dac_valid, 1);
            visit("dac_i", 14, dac_i, 1);
            visit("dac_q", 14, dac_q, 1);
            visit("s_axi_awready", 1, s_axi_awready, 1);
            visit("s_axi_wready", 1, s_axi_wready, 1);
            visit("s_axi_bresp", 2, s_axi_bresp, 0);
            visit("s_axi_bvalid", 1, s_axi_bvalid, 1);
            visit("s_axi_arready", 1, s_axi_arready, 1);
            visit("s_axi_rdata", 32, s_axi_rdata, 0);
            visit("s_axi_rresp", 2, s_axi_rresp, 0);
            visit("s_axi_rvalid", 1, s_axi_rvalid, 1);
            visit("irq", 1, irq, 1);
            visit("scan_out", 8, scan_out, 0);
        end
    endtask

    // CLOCKS
    function real edge_time;
        input integer k;
        begin
            edge_time = k * CORE_PERIOD + CORE_PERIOD / 2.0;
        end
    endfunction

    task wait_until;
        input real target;
        begin
            if (target > $realtime)
                #(target - $realtime);
        end
    endtask

    integer core_edge;

    initial begin
        core_clk = 1'b0;
        ctrl_clk = 1'b0;
        core_edge = 0;
        forever begin
            wait_until(edge_time(core_edge));
            core_clk = 1'b1;
            ctrl_clk = (core_edge % 2 == 0);
            wait_until(edge_time(core_edge) + CORE_PERIOD / 2.0);
            core_clk = 1'b0;
            core_edge = core_edge + 1;
        end
    end

    initial begin
        fb_clk = 1'b0;
        #(FB_START);
        forever begin
            fb_clk = 1'b1;
            #(FB_PERIOD / 2.0);
            fb_clk = 1'b0;
            #(FB_PERIOD / 2.0);
        end
    end

    // IDLE INPUTS
    // With +idle=x every data bus whose valid is low is unknown and the response readies are high.
    // Otherwise every input apart from the clocks and resets is 0.
    reg [8*8-1:0] idle;

    initial begin
        if (!$value$plusargs("idle=%s", idle))
            idle = "low";

        ens0_valid = 1'b0;
        ens1_valid = 1'b0;
        ens2_valid = 1'b0;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
        scan_en = 1'b0;
        test_mode = 1'b0;
        fb_i = 12'd0;
        fb_q = 12'd0;

        if (idle == "x") begin
            s_axi_bready = 1'b1;
            s_axi_rready = 1'b1;
            ens0_i = 12'bx;
            ens0_q = 12'bx;
            ens1_i = 12'bx;
            ens1_q = 12'bx;
            ens2_i = 12'bx;
            ens2_q = 12'bx;
            s_axi_awaddr = 16'bx;
            s_axi_wdata = 32'bx;
            s_axi_wstrb = 4'bx;
            s_axi_araddr = 16'bx;
            scan_in = 8'bx;
        end else begin
            s_axi_bready = 1'b0;
            s_axi_rready = 1'b0;
            ens0_i = 12'd0;
            ens0_q = 12'd0;
            ens1_i = 12'd0;
            ens1_q = 12'd0;
            ens2_i = 12'd0;
            ens2_q = 12'd0;
            s_axi_awaddr = 16'd0;
            s_axi_wdata = 32'd0;
            s_axi_wstrb = 4'd0;
            s_axi_araddr = 16'd0;
            scan_in = 8'd0;
        end
    end

    // RESET AND CHECKS
    // Both resets start high so that their fall is a clean edge with every register still unknown.
    real reset_fall;
    real reset_rise;
    real window_start;
    integer first_cycle;
    integer last_cycle;
    integer ctrl_edges;
    integer k;

    initial begin
        rst_n = 1'b1;
        fb_rst_n = 1'b1;
        samples_in_reset = 0;
        samples_after_reset = 0;
        unknown_bits = 0;
        unknown_reports = 0;
        reset_faults = 0;

        mode = LIST;
        visit_ports();
        $display("EXEMPT none");
        $display("IDLE %0s", idle);

        reset_fall = edge_time(RESET_CYCLE) + CORE_PERIOD / 4.0;
        reset_rise = reset_fall + RESET_LENGTH;

        // Before reset, to show that the registers start unknown
        mode = BEFORE_RESET;
        unknown_before = 0;
        for (k = 0; edge_time(k) + 0.75 * CORE_PERIOD < reset_fall; k = k + 1) begin
            wait_until(edge_time(k) + 0.75 * CORE_PERIOD);
            cycle = k;
            visit_ports();
        end
        $display("BEFORE_RESET unknown_bits %0d", unknown_before);

        wait_until(reset_fall);
        rst_n = 1'b0;
        fb_rst_n = 1'b0;

        // In reset
        mode = IN_RESET;
        for (k = RESET_CYCLE + 1; edge_time(k) + 0.75 * CORE_PERIOD < reset_rise; k = k + 1) begin
            wait_until(edge_time(k) + 0.75 * CORE_PERIOD);
            cycle = k;
            visit_ports();
            samples_in_reset = samples_in_reset + 1;
        end

        wait_until(reset_rise);
        rst_n = 1'b1;
        fb_rst_n = 1'b1;

        // Both domains are released by the third ctrl_clk edge after rst_n rises.
        ctrl_edges = 0;
        k = 0;
        while (ctrl_edges < RELEASE_CTRL_EDGES) begin
            if (edge_time(k) > reset_rise && k % 2 == 0)
                ctrl_edges = ctrl_edges + 1;
            k = k + 1;
        end
        first_cycle = k - 1;
        last_cycle = first_cycle + WINDOW_CYCLES - 1;
        $display("RESET fall_ns %0.3f rise_ns %0.3f", reset_fall, reset_rise);
        $display("WINDOW first_cycle %0d last_cycle %0d", first_cycle, last_cycle);

        // After reset
        mode = AFTER_RESET;
        for (k = first_cycle; k <= last_cycle; k = k + 1) begin
            wait_until(edge_time(k) + 0.75 * CORE_PERIOD);
            cycle = k;
            visit_ports();
            samples_after_reset = samples_after_reset + 1;
        end

        $display("SAMPLES in_reset %0d after_reset %0d unknown_bits %0d not_low_in_reset %0d",
                 samples_in_reset, samples_after_reset, unknown_bits, reset_faults);
        if (unknown_bits == 0 && reset_faults == 0 && samples_in_reset > 0 && samples_after_reset == WINDOW_CYCLES)
            $display("RESULT PASS");
        else
            $display("RESULT FAIL");
        $finish(0);
    end

endmodule
