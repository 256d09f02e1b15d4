// Three-ensemble DAB exciter datapath with adaptive memory predistortion.
module maroon_dpd #(
    parameter TAPS = 3
) (
    // CLOCKS AND RESETS
    input  wire        core_clk,
    input  wire        rst_n,
    input  wire        ctrl_clk,
    input  wire        fb_clk,
    input  wire        fb_rst_n,

    // ENSEMBLES
    input  wire        ens0_valid,
    output wire        ens0_ready,
    input  wire [11:0] ens0_i,
    input  wire [11:0] ens0_q,
    input  wire        ens1_valid,
    output wire        ens1_ready,
    input  wire [11:0] ens1_i,
    input  wire [11:0] ens1_q,
    input  wire        ens2_valid,
    output wire        ens2_ready,
    input  wire [11:0] ens2_i,
    input  wire [11:0] ens2_q,

    // DAC
    output wire        dac_valid,
    output wire [13:0] dac_i,
    output wire [13:0] dac_q,

    // FEEDBACK
    input  wire [11:0] fb_i,
    input  wire [11:0] fb_q,

    // AXI4-LITE
    input  wire [15:0] s_axi_awaddr,
    input  wire        s_axi_awvalid,
    output wire        s_axi_awready,
    input  wire [31:0] s_axi_wdata,
    input  wire [3:0]  s_axi_wstrb,
    input  wire        s_axi_wvalid,
    output wire        s_axi_wready,
    output wire [1:0]  s_axi_bresp,
    output wire        s_axi_bvalid,
    input  wire        s_axi_bready,
    input  wire [15:0] s_axi_araddr,
    input  wire        s_axi_arvalid,
    output wire        s_axi_arready,
    output wire [31:0] s_axi_rdata,
    output wire [1:0]  s_axi_rresp,
    output wire        s_axi_rvalid,
    input  wire        s_axi_rready,
    output wire        irq,

    // TEST
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // RESETS AND TIME BASE
    wire        core_rst_n;
    wire        ctrl_rst_n;
    wire [5:0]  frame_cycle;
    wire        phase_b;

    dpd_reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    dpd_reset_sync u_ctrl_reset_sync (
        .clk       (ctrl_clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (ctrl_rst_n)
    );

    dpd_timebase u_timebase (
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .frame_cycle (frame_cycle),
        .phase_b     (phase_b)
    );

    // CONTROL TO CORE
    wire        cfg_auto;
    wire        cfg_mute;
    wire [15:0] cfg_loop_gain_i;
    wire [15:0] cfg_loop_gain_q;
    wire [4:0]  cfg_mu_shift;
    wire [8:0]  cfg_threshold;
    wire [8:0]  rot_inc0;
    wire [8:0]  rot_inc1;
    wire [8:0]  rot_inc2;
    wire        cmd_toggle;
    wire        cmd_capture;
    wire        cmd_adapt;
    wire        cmd_abort;
    wire        cmd_ack_toggle;
    wire        host_req_toggle;
    wire        host_write;
    wire [13:0] host_addr;
    wire [31:0] host_wdata;
    wire [3:0]  host_wstrb;
    wire        host_ack_toggle;
    wire [31:0] host_rdata;
    wire        host_error;
    wire        busy;
    wire        init_done;
    wire        snapshot_valid;
    wire [5:0]  corr_lag;
    wire [9:0]  corr_real;
    wire [9:0]  corr_imag;
    wire [6:0]  event_toggle;
    wire [7:0]  underflow_count0;
    wire [7:0]  underflow_count1;
    wire [7:0]  underflow_count2;
    wire        underflow_clear;

    // FRONT END
    wire [15:0] comb_i;
    wire [15:0] comb_q;

    wire        pop0;
    wire        pop1;
    wire        pop2;
    wire [11:0] sample0_i;
    wire [11:0] sample0_q;
    wire [11:0] sample1_i;
    wire [11:0] sample1_q;
    wire [11:0] sample2_i;
    wire [11:0] sample2_q;
    wire [15:0] stage2_i;
    wire [15:0] stage2_q;
    wire [15:0] rotated_i;
    wire [15:0] rotated_q;

    dpd_ensemble_input u_ensemble0 (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .in_valid        (ens0_valid),
        .in_ready        (ens0_ready),
        .in_i            (ens0_i),
        .in_q            (ens0_q),
        .pop             (pop0),
        .sample_i        (sample0_i),
        .sample_q        (sample0_q),
        .underflow_count (underflow_count0),
        .underflow_clear (underflow_clear)
    );

    dpd_ensemble_input u_ensemble1 (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .in_valid        (ens1_valid),
        .in_ready        (ens1_ready),
        .in_i            (ens1_i),
        .in_q            (ens1_q),
        .pop             (pop1),
        .sample_i        (sample1_i),
        .sample_q        (sample1_q),
        .underflow_count (underflow_count1),
        .underflow_clear (underflow_clear)
    );

    dpd_ensemble_input u_ensemble2 (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .in_valid        (ens2_valid),
        .in_ready        (ens2_ready),
        .in_i            (ens2_i),
        .in_q            (ens2_q),
        .pop             (pop2),
        .sample_i        (sample2_i),
        .sample_q        (sample2_q),
        .underflow_count (underflow_count2),
        .underflow_clear (underflow_clear)
    );

    dpd_halfband_engine u_halfband_engine (
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .frame_cycle (frame_cycle),
        .sample0_i   (sample0_i),
        .sample0_q   (sample0_q),
        .sample1_i   (sample1_i),
        .sample1_q   (sample1_q),
        .sample2_i   (sample2_i),
        .sample2_q   (sample2_q),
        .pop0        (pop0),
        .pop1        (pop1),
        .pop2        (pop2),
        .stage2_i    (stage2_i),
        .stage2_q    (stage2_q)
    );

    dpd_rotator u_rotator (
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .frame_cycle (frame_cycle),
        .stage2_i    (stage2_i),
        .stage2_q    (stage2_q),
        .rot_inc0    (rot_inc0),
        .rot_inc1    (rot_inc1),
        .rot_inc2    (rot_inc2),
        .rotated_i   (rotated_i),
        .rotated_q   (rotated_q)
    );

    dpd_interp5 u_interp5 (
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .frame_cycle (frame_cycle),
        .rotated_i   (rotated_i),
        .rotated_q   (rotated_q),
        .comb_i      (comb_i),
        .comb_q      (comb_q)
    );

    // PREDISTORTER
    wire [2*TAPS-1:0]  tbl_csb;
    wire [2*TAPS-1:0]  tbl_web;
    wire [4*TAPS-1:0]  tbl_wmask;
    wire [16*TAPS-1:0] tbl_addr;
    wire [64*TAPS-1:0] tbl_din;
    wire [64*TAPS-1:0] tbl_dout;

    dpd_predistorter #(
        .TAPS (TAPS)
    ) u_predistorter (
        .clk       (core_clk),
        .rst_n     (core_rst_n),
        .phase_b   (phase_b),
        .comb_i    (comb_i),
        .comb_q    (comb_q),
        .init_done (init_done),
        .mute      (cfg_mute),
        .tbl_csb   (tbl_csb),
        .tbl_web   (tbl_web),
        .tbl_wmask (tbl_wmask),
        .tbl_addr  (tbl_addr),
        .tbl_din   (tbl_din),
        .tbl_dout  (tbl_dout),
        .dac_valid (dac_valid),
        .dac_i     (dac_i),
        .dac_q     (dac_q)
    );

    // FEEDBACK
    wire        fb_pop_valid;
    wire [11:0] fb_pop_i;
    wire [11:0] fb_pop_q;
    wire        fb_reset_seen;

    dpd_fb_capture u_fb_capture (
        .fb_clk        (fb_clk),
        .fb_rst_n      (fb_rst_n),
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .fb_i          (fb_i),
        .fb_q          (fb_q),
        .fb_pop_valid  (fb_pop_valid),
        .fb_pop_i      (fb_pop_i),
        .fb_pop_q      (fb_pop_q),
        .fb_reset_seen (fb_reset_seen)
    );

    // ADAPTATION
    dpd_adapt_engine #(
        .TAPS (TAPS)
    ) u_adapt_engine (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .phase_b         (phase_b),
        .comb_i          (comb_i),
        .comb_q          (comb_q),
        .fb_pop_valid    (fb_pop_valid),
        .fb_pop_i        (fb_pop_i),
        .fb_pop_q        (fb_pop_q),
        .fb_reset_seen   (fb_reset_seen),
        .tbl_csb         (tbl_csb),
        .tbl_web         (tbl_web),
        .tbl_wmask       (tbl_wmask),
        .tbl_addr        (tbl_addr),
        .tbl_din         (tbl_din),
        .tbl_dout        (tbl_dout),
        .init_done       (init_done),
        .busy            (busy),
        .snapshot_valid  (snapshot_valid),
        .cfg_auto        (cfg_auto),
        .cfg_mute        (cfg_mute),
        .cfg_loop_gain_i (cfg_loop_gain_i),
        .cfg_loop_gain_q (cfg_loop_gain_q),
        .cfg_mu_shift    (cfg_mu_shift),
        .cfg_threshold   (cfg_threshold),
        .cmd_toggle      (cmd_toggle),
        .cmd_capture     (cmd_capture),
        .cmd_adapt       (cmd_adapt),
        .cmd_abort       (cmd_abort),
        .cmd_ack_toggle  (cmd_ack_toggle),
        .host_req_toggle (host_req_toggle),
        .host_write      (host_write),
        .host_addr       (host_addr),
        .host_wdata      (host_wdata),
        .host_wstrb      (host_wstrb),
        .host_ack_toggle (host_ack_toggle),
        .host_rdata      (host_rdata),
        .host_error      (host_error),
        .corr_lag        (corr_lag),
        .corr_real       (corr_real),
        .corr_imag       (corr_imag),
        .event_toggle    (event_toggle)
    );

    // CONTROL
    dpd_axi_regs #(
        .TAPS (TAPS)
    ) u_axi_regs (
        .clk              (ctrl_clk),
        .rst_n            (ctrl_rst_n),
        .scan_en          (scan_en),
        .s_axi_awaddr     (s_axi_awaddr),
        .s_axi_awvalid    (s_axi_awvalid),
        .s_axi_awready    (s_axi_awready),
        .s_axi_wdata      (s_axi_wdata),
        .s_axi_wstrb      (s_axi_wstrb),
        .s_axi_wvalid     (s_axi_wvalid),
        .s_axi_wready     (s_axi_wready),
        .s_axi_bresp      (s_axi_bresp),
        .s_axi_bvalid     (s_axi_bvalid),
        .s_axi_bready     (s_axi_bready),
        .s_axi_araddr     (s_axi_araddr),
        .s_axi_arvalid    (s_axi_arvalid),
        .s_axi_arready    (s_axi_arready),
        .s_axi_rdata      (s_axi_rdata),
        .s_axi_rresp      (s_axi_rresp),
        .s_axi_rvalid     (s_axi_rvalid),
        .s_axi_rready     (s_axi_rready),
        .irq              (irq),
        .cfg_auto         (cfg_auto),
        .cfg_mute         (cfg_mute),
        .cfg_loop_gain_i  (cfg_loop_gain_i),
        .cfg_loop_gain_q  (cfg_loop_gain_q),
        .cfg_mu_shift     (cfg_mu_shift),
        .cfg_threshold    (cfg_threshold),
        .rot_inc0         (rot_inc0),
        .rot_inc1         (rot_inc1),
        .rot_inc2         (rot_inc2),
        .cmd_toggle       (cmd_toggle),
        .cmd_capture      (cmd_capture),
        .cmd_adapt        (cmd_adapt),
        .cmd_abort        (cmd_abort),
        .cmd_ack_toggle   (cmd_ack_toggle),
        .host_req_toggle  (host_req_toggle),
        .host_write       (host_write),
        .host_addr        (host_addr),
        .host_wdata       (host_wdata),
        .host_wstrb       (host_wstrb),
        .host_ack_toggle  (host_ack_toggle),
        .host_rdata       (host_rdata),
        .host_error       (host_error),
        .busy             (busy),
        .init_done        (init_done),
        .snapshot_valid   (snapshot_valid),
        .corr_lag         (corr_lag),
        .corr_real        (corr_real),
        .corr_imag        (corr_imag),
        .event_toggle     (event_toggle),
        .underflow_count0 (underflow_count0),
        .underflow_count1 (underflow_count1),
        .underflow_count2 (underflow_count2),
        .underflow_clear  (underflow_clear)
    );

    // SCAN
    // Chains are stitched after placement; the outputs stay low until then.
    assign scan_out = 8'd0;

endmodule
