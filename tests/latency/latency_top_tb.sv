`timescale 1ns/1ps

module latency_top_tb;

    localparam real CORE_PERIOD = 12.207;
    localparam real FB_PERIOD = 24.73;
    localparam      RUN_CYCLES = 2400;
    localparam      SAMPLE_CYCLE = 40;     // cycle after the release in which ensemble 0 offers its sample
    localparam      SEARCH_CYCLES = 40;
    localparam      MIN_NONZERO = 8;
    localparam      PLANNED_LATENCY = 12;

    // CLOCKS AND RESETS
    reg         core_clk;
    reg         ctrl_clk;
    reg         fb_clk;
    reg         rst_n;
    reg         fb_rst_n;
    integer     edge_index;

    initial begin
        core_clk = 1'b0;
        ctrl_clk = 1'b0;
        edge_index = 0;
        forever begin
            #(CORE_PERIOD / 2.0);
            edge_index = edge_index + 1;
            core_clk = 1'b1;
            ctrl_clk = (edge_index % 2 == 0);
            #(CORE_PERIOD / 2.0);
            core_clk = 1'b0;
        end
    end

    initial begin
        fb_clk = 1'b0;
        forever begin
            #(FB_PERIOD / 2.0);
            fb_clk = ~fb_clk;
        end
    end

    // PORTS
    reg         ens0_valid;
    reg  [11:0] ens0_i;
    reg  [11:0] ens0_q;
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
        .ens1_valid    (1'b0),
        .ens1_ready    (ens1_ready),
        .ens1_i        (12'd0),
        .ens1_q        (12'd0),
        .ens2_valid    (1'b0),
        .ens2_ready    (ens2_ready),
        .ens2_i        (12'd0),
        .ens2_q        (12'd0),
        .dac_valid     (dac_valid),
        .dac_i         (dac_i),
        .dac_q         (dac_q),
        .fb_i          (12'd0),
        .fb_q          (12'd0),
        .s_axi_awaddr  (16'd0),
        .s_axi_awvalid (1'b0),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (32'd0),
        .s_axi_wstrb   (4'd0),
        .s_axi_wvalid  (1'b0),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (1'b1),
        .s_axi_araddr  (16'd0),
        .s_axi_arvalid (1'b0),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (1'b1),
        .irq           (irq),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    // EXPECTED OUTPUT
    // With the initialization tables, and in bypass, tap 0 has the gain 0x4000 and the other taps 0.
    function [13:0] unity_output;
        input [15:0] sample;
        longint value;
        begin
            value = $signed(sample);
            value = (value * 16384 + 32768) >>> 16;
            if (value > 8191)
                value = 8191;
            else if (value < -8192)
                value = -8192;
            unity_output = value[13:0];
        end
    endfunction

    // RECORD
    // Each edge is recorded a quarter period after it. An edge that starts a phase-B cycle is an E0
    // edge, and the combined sample is taken from the nets between the interpolator and the predistorter.
    reg  [15:0] combined_i [0:RUN_CYCLES];
    reg  [15:0] combined_q [0:RUN_CYCLES];
    reg  [13:0] output_i [0:RUN_CYCLES];
    reg  [13:0] output_q [0:RUN_CYCLES];
    reg         load_edge [0:RUN_CYCLES];

    integer start_edge;
    integer e;
    integer lag;
    integer latency;
    integer first_load;
    integer last_load;
    integer nonzero;
    integer matched;
    integer fault;
    integer mismatches;

    initial begin
        rst_n = 1'b1;
        fb_rst_n = 1'b1;
        ens0_valid = 1'b0;
        ens0_i = 12'd0;
        ens0_q = 12'd0;
        @(posedge core_clk);
        #(CORE_PERIOD / 4.0);
        rst_n = 1'b0;
        fb_rst_n = 1'b0;
        repeat (10) @(posedge core_clk);
        #(CORE_PERIOD / 4.0);
        rst_n = 1'b1;
        fb_rst_n = 1'b1;
        start_edge = edge_index;
        $display("SIGNALS combined maroon_dpd.comb_i maroon_dpd.comb_q dac dac_i dac_q");

        for (e = 0; e <= RUN_CYCLES; e = e + 1) begin
            @(posedge core_clk);
            #(CORE_PERIOD / 4.0);
            load_edge[e] = (dut.phase_b === 1'b1);
            combined_i[e] = dut.comb_i;
            combined_q[e] = dut.comb_q;
            output_i[e] = dac_i;
            output_q[e] = dac_q;

            // One sample on ensemble 0, held until it is taken
            if (e == SAMPLE_CYCLE) begin
                ens0_valid = 1'b1;
                ens0_i = 12'd1800;
                ens0_q = -12'sd1200;
            end
            if (ens0_valid === 1'b1 && ens0_ready === 1'b1 && e > SAMPLE_CYCLE) begin
                ens0_valid = 1'b0;
                ens0_i = 12'd0;
                ens0_q = 12'd0;
            end
        end

        // Smallest lag at which every recorded combined sample reaches the DAC register
        first_load = -1;
        last_load = -1;
        nonzero = 0;
        for (e = 0; e <= RUN_CYCLES - SEARCH_CYCLES; e = e + 1)
            if (load_edge[e]) begin
                if (first_load < 0)
                    first_load = e;
                last_load = e;
                if (combined_i[e] !== 16'd0 || combined_q[e] !== 16'd0)
                    nonzero = nonzero + 1;
            end

        latency = -1;
        for (lag = 0; lag <= SEARCH_CYCLES && latency < 0; lag = lag + 1) begin
            fault = 0;
            for (e = first_load; e <= last_load; e = e + 1)
                if (load_edge[e])
                    if (output_i[e + lag] !== unity_output(combined_i[e]) ||
                        output_q[e + lag] !== unity_output(combined_q[e]))
                        fault = 1;
            if (!fault)
                latency = lag;
        end

        // Samples that disagree at the planned lag, to locate a fault when no lag fits
        mismatches = 0;
        matched = 0;
        for (e = first_load; e <= last_load; e = e + 1)
            if (load_edge[e]) begin
                if (output_i[e + PLANNED_LATENCY] === unity_output(combined_i[e]) &&
                    output_q[e + PLANNED_LATENCY] === unity_output(combined_q[e]))
                    matched = matched + 1;
                else
                    mismatches = mismatches + 1;
            end

        $display("RECORD first_load_edge %0d last_load_edge %0d nonzero_samples %0d", first_load, last_load, nonzero);
        $display("PLANNED_LAG %0d matched %0d mismatched %0d", PLANNED_LATENCY, matched, mismatches);
        if (latency < 0) begin
            $display("NO_LAG within %0d cycles", SEARCH_CYCLES);
            $display("RESULT FAIL");
        end else begin
            $display("LATENCY cycles %0d", latency);
            if (nonzero >= MIN_NONZERO)
                $display("RESULT PASS");
            else
                $display("RESULT FAIL");
        end
        $finish(0);
    end

endmodule
