// Behavioural model of the 256x32 SRAM macro for Icarus.
module sky130_sram_1kbyte_1rw1r_32x256_8 (
    input  wire        clk0,
    input  wire        csb0,
    input  wire        web0,
    input  wire [3:0]  wmask0,
    input  wire [7:0]  addr0,
    input  wire [31:0] din0,
    output reg  [31:0] dout0,
    input  wire        clk1,
    input  wire        csb1,
    input  wire [7:0]  addr1,
    output reg  [31:0] dout1
);

    reg [31:0] memory [0:255];

    reg        csb0_held;
    reg        web0_held;
    reg [3:0]  wmask0_held;
    reg [7:0]  addr0_held;
    reg [31:0] din0_held;
    reg        csb1_held;
    reg [7:0]  addr1_held;

    reg [31:0] word;
    integer    a;
    integer    b;

    // PORT 0
    // Inputs are captured at the rising edge and the access completes at the falling edge, as in the
    // macro's half-cycle read. Like the kit's model, the output turns unknown after every rising edge,
    // so a cycle without a read leaves nothing valid on dout0.
    always @(posedge clk0) begin
        csb0_held <= csb0;
        web0_held <= web0;
        wmask0_held <= wmask0;
        addr0_held <= addr0;
        din0_held <= din0;
        dout0 <= 32'bx;
    end

    always @(negedge clk0) begin
        if (csb0_held === 1'b0 && web0_held === 1'b1) begin
            dout0 <= memory[addr0_held];
        end else if (csb0_held === 1'b0 && web0_held === 1'b0) begin
            word = memory[addr0_held];
            for (b = 0; b < 4; b = b + 1) begin
                if (wmask0_held[b] === 1'b1)
                    word[8*b +: 8] = din0_held[8*b +: 8];
                else if (wmask0_held[b] !== 1'b0)
                    word[8*b +: 8] = 8'bx;
            end
            store(word);
        end else if (csb0_held !== 1'b1) begin
            // Unknown controls may have written the word, and the read data is unknown.
            store(32'bx);
        end
    end

    // A write to an unknown address may have changed any word.
    task store;
        input [31:0] value;
        begin
            if (^addr0_held === 1'bx) begin
                for (a = 0; a < 256; a = a + 1)
                    memory[a] = 32'bx;
            end else begin
                memory[addr0_held] = value;
            end
        end
    endtask

    // PORT 1
    always @(posedge clk1) begin
        csb1_held <= csb1;
        addr1_held <= addr1;
        dout1 <= 32'bx;
    end

    always @(negedge clk1) begin
        if (csb1_held === 1'b0)
            dout1 <= memory[addr1_held];
    end

endmodule
