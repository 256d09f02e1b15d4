`timescale 1ns/1ps

module scan_sim_tb;

    // SHIFT TIMING
    // One 40 ns waveform drives all three clocks. Inputs change 12 ns after a rising edge and scan_out is
    // strobed 12 ns before the next one, which are the port budgets of the shift constraints.
    localparam PERIOD = 40.0;
    localparam INPUT_DELAY = 12.0;
    localparam STROBE_DELAY = 28.0;
    localparam MAX_CYCLES = 65536;

    // Eight cycles of every clock cover the longest minimum reset, that of core_clk.
    localparam RESET_CYCLES = 8;

    reg        shift_clk;
    reg        rst_n;
    reg        fb_rst_n;
    reg        scan_en;
    reg        test_mode;
    reg  [7:0] scan_in;
    wire [7:0] scan_out;

    reg  [7:0]    pattern [0:MAX_CYCLES-1];
    reg  [2047:0] pattern_file;
    integer       cycles;
    integer       cycle;

    // DESIGN
    // Functional inputs stay low, and every output except scan_out is left open.
    maroon_dpd dut (
        .core_clk      (shift_clk),
        .rst_n         (rst_n),
        .ctrl_clk      (shift_clk),
        .fb_clk        (shift_clk),
        .fb_rst_n      (fb_rst_n),
        .ens0_valid    (1'b0),
        .ens0_ready    (),
        .ens0_i        (12'd0),
        .ens0_q        (12'd0),
        .ens1_valid    (1'b0),
        .ens1_ready    (),
        .ens1_i        (12'd0),
        .ens1_q        (12'd0),
        .ens2_valid    (1'b0),
        .ens2_ready    (),
        .ens2_i        (12'd0),
        .ens2_q        (12'd0),
        .dac_valid     (),
        .dac_i         (),
        .dac_q         (),
        .fb_i          (12'd0),
        .fb_q          (12'd0),
        .s_axi_awaddr  (16'd0),
        .s_axi_awvalid (1'b0),
        .s_axi_awready (),
        .s_axi_wdata   (32'd0),
        .s_axi_wstrb   (4'd0),
        .s_axi_wvalid  (1'b0),
        .s_axi_wready  (),
        .s_axi_bresp   (),
        .s_axi_bvalid  (),
        .s_axi_bready  (1'b0),
        .s_axi_araddr  (16'd0),
        .s_axi_arvalid (1'b0),
        .s_axi_arready (),
        .s_axi_rdata   (),
        .s_axi_rresp   (),
        .s_axi_rvalid  (),
        .s_axi_rready  (1'b0),
        .irq           (),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // CLOCK
    initial begin
        shift_clk = 1'b0;
        forever #(PERIOD / 2.0) shift_clk = ~shift_clk;
    end

    // PATTERN
    initial begin
        if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)) begin
            $display("error +pattern=FILE and +cycles=N are required");
            $finish;
        end
        if (cycles < 1 || cycles > MAX_CYCLES) begin
            $display("error +cycles=%0d is outside 1 to %0d", cycles, MAX_CYCLES);
            $finish;
        end
        $readmemb(pattern_file, pattern, 0, cycles - 1);
    end

    // RESET AND SHIFT
    // Reset is released in the same cycle as the first scan_in bit is applied, so the first strobe shows the
    // reset state of each chain's last flop.
    initial begin
        test_mode = 1'b1;
        scan_en = 1'b1;
        rst_n = 1'b0;
        fb_rst_n = 1'b0;
        scan_in = 8'd0;

        repeat (RESET_CYCLES) @(posedge shift_clk);
        #(INPUT_DELAY);
        rst_n = 1'b1;
        fb_rst_n = 1'b1;

        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            scan_in = pattern[cycle];
            #(STROBE_DELAY - INPUT_DELAY);
            $display("strobe %0d %b", cycle, scan_out);
            @(posedge shift_clk);
            #(INPUT_DELAY);
        end

        $display("shift done");
        $finish;
    end

endmodule
