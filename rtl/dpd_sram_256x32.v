// Single-port view of the 256x32 SRAM macro, read port tied off.
module dpd_sram_256x32 (
    input  wire        clk,
    input  wire        csb,
    input  wire        web,
    input  wire [3:0]  wmask,              // byte write enables
    input  wire [7:0]  addr,
    input  wire [31:0] din,
    output wire [31:0] dout
);

    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0   (clk),
        .csb0   (csb),
        .web0   (web),
        .wmask0 (wmask),
        .addr0  (addr),
        .din0   (din),
        .dout0  (dout),
        .clk1   (1'b0),
        .csb1   (1'b1),
        .addr1  (8'd0),
        .dout1  ()
    );

endmodule
