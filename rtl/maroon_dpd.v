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

endmodule
