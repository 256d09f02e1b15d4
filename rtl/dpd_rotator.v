// Complex rotator shared by the three ensembles, with a phase accumulator for each.
module dpd_rotator (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [5:0]  frame_cycle,
    input  wire [15:0] stage2_i,
    input  wire [15:0] stage2_q,
    input  wire [8:0]  rot_inc0,
    input  wire [8:0]  rot_inc1,
    input  wire [8:0]  rot_inc2,
    output reg  [15:0] rotated_i,
    output reg  [15:0] rotated_q
);

`include "dpd_filter_coefficients.vh"

    // ROTATION CYCLES
    // Every strobe and select is decoded from frame_cycle one cycle before it is used. A rotation reads its
    // phase two cycles ahead and the table one cycle ahead, so next_ensemble looks three cycles ahead.
    reg  [2:0] advance;          // accumulator that moves at the end of the rotation
    reg  [1:0] next_ensemble;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            advance <= 3'b000;
        end else begin
            case (frame_cycle)
                6'd0, 6'd10, 6'd20, 6'd30: advance <= 3'b001;
                6'd3, 6'd13, 6'd23, 6'd33: advance <= 3'b010;
                6'd6, 6'd16, 6'd26, 6'd36: advance <= 3'b100;
                default:                   advance <= 3'b000;
            endcase
        end
    end

    wire       rotate = |advance;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_ensemble <= 2'd1;
        end else begin
            case (frame_cycle)
                6'd5, 6'd6, 6'd7, 6'd8, 6'd15, 6'd16, 6'd17, 6'd18,
                6'd25, 6'd26, 6'd27, 6'd28, 6'd35, 6'd36, 6'd37, 6'd38: next_ensemble <= 2'd0;
                6'd2, 6'd3, 6'd4, 6'd12, 6'd13, 6'd14,
                6'd22, 6'd23, 6'd24, 6'd32, 6'd33, 6'd34:                 next_ensemble <= 2'd2;
                default:                                                   next_ensemble <= 2'd1;
            endcase
        end
    end

    // INCREMENTS AND PHASES
    // The increments are taken once a frame, in a cycle with no rotation, so that every rotation of
    // one frame uses the same value.
    reg  [8:0] increment0;
    reg  [8:0] increment1;
    reg  [8:0] increment2;
    reg  [8:0] phase0;
    reg  [8:0] phase1;
    reg  [8:0] phase2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            increment0 <= 9'd0;
            increment1 <= 9'd0;
            increment2 <= 9'd0;
        end else if (frame_cycle == 6'd38) begin
            increment0 <= rot_inc0;
            increment1 <= rot_inc1;
            increment2 <= rot_inc2;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase0 <= 9'd0;
            phase1 <= 9'd0;
            phase2 <= 9'd0;
        end else begin
            if (advance[0])
                phase0 <= phase0 + increment0;
            if (advance[1])
                phase1 <= phase1 + increment1;
            if (advance[2])
                phase2 <= phase2 + increment2;
        end
    end

    // PHASE SELECT
    // The accumulator of an ensemble last moved ten cycles before its rotation, so its phase can be
    // taken two cycles early. The reset value is the phase of ensemble 0 for the rotation in cycle 1.
    reg  [8:0] phase;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 9'd0;
        end else begin
            case (next_ensemble)
                2'd0:    phase <= phase0;
                2'd1:    phase <= phase1;
                default: phase <= phase2;
            endcase
        end
    end

    // QUARTER-WAVE TABLE
    wire [14:0] direct_words [0:127];
    wire [14:0] mirror_words [0:127];

    genvar g;

    generate
        for (g = 0; g < 128; g = g + 1) begin : table_word
            assign direct_words[g] = SINE_TABLE[g * 15 +: 15];
            assign mirror_words[g] = SINE_TABLE[(128 - g) * 15 +: 15];
        end
    endgenerate

    reg  [14:0] table_direct;
    reg  [14:0] table_mirror;
    reg  [1:0]  quadrant;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_direct <= 15'd0;
            table_mirror <= 15'd0;
            quadrant <= 2'd0;
        end else begin
            table_direct <= direct_words[phase[6:0]];
            table_mirror <= mirror_words[phase[6:0]];
            quadrant <= phase[8:7];
        end
    end

    wire [15:0] direct = {1'b0, table_direct};
    wire [15:0] mirror = {1'b0, table_mirror};

    reg  [15:0] sine;
    reg  [15:0] cosine;

    always @(*) begin
        case (quadrant)
            2'd0: begin
                sine = direct;
                cosine = mirror;
            end
            2'd1: begin
                sine = mirror;
                cosine = 16'd0 - direct;
            end
            2'd2: begin
                sine = 16'd0 - direct;
                cosine = 16'd0 - mirror;
            end
            default: begin
                sine = 16'd0 - mirror;
                cosine = direct;
            end
        endcase
    end

    // INPUT STAGE
    // The two coefficients swap after the first multiply cycle, so the multipliers take their
    // coefficients straight from registers.
    reg  signed [15:0] input_i;
    reg  signed [15:0] input_q;
    reg  signed [15:0] coefficient_a;
    reg  signed [15:0] coefficient_b;
    reg                multiply_i;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_i <= 16'sd0;
            input_q <= 16'sd0;
            coefficient_a <= 16'sd0;
            coefficient_b <= 16'sd0;
        end else if (rotate) begin
            input_i <= stage2_i;
            input_q <= stage2_q;
            coefficient_a <= cosine;
            coefficient_b <= sine;
        end else if (multiply_i) begin
            coefficient_a <= coefficient_b;
            coefficient_b <= coefficient_a;
        end
    end

    // MULTIPLY, FIRST STAGE
    // Two multipliers serve the four products over two cycles, the I terms first.
    reg         multiply_q;
    reg         round_i;
    reg         round_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            multiply_i <= 1'b0;
            multiply_q <= 1'b0;
            round_i <= 1'b0;
            round_q <= 1'b0;
        end else begin
            multiply_i <= rotate;
            multiply_q <= multiply_i;
            round_i <= multiply_q;
            round_q <= round_i;
        end
    end

    wire signed [8:0]  low_coefficient_a = {1'b0, coefficient_a[7:0]};
    wire signed [7:0]  high_coefficient_a = coefficient_a[15:8];
    wire signed [8:0]  low_coefficient_b = {1'b0, coefficient_b[7:0]};
    wire signed [7:0]  high_coefficient_b = coefficient_b[15:8];

    reg  signed [24:0] low_a;
    reg  signed [24:0] low_b;
    reg  signed [23:0] high_a;
    reg  signed [23:0] high_b;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            low_a <= 25'sd0;
            low_b <= 25'sd0;
            high_a <= 24'sd0;
            high_b <= 24'sd0;
        end else begin
            low_a <= input_i * low_coefficient_a;
            low_b <= input_q * low_coefficient_b;
            high_a <= input_i * high_coefficient_a;
            high_b <= input_q * high_coefficient_b;
        end
    end

    // MULTIPLY, SECOND STAGE
    reg  signed [31:0] product_a;
    reg  signed [31:0] product_b;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_a <= 32'sd0;
            product_b <= 32'sd0;
        end else begin
            product_a <= {high_a, 8'd0} + {{7{low_a[24]}}, low_a};
            product_b <= {high_b, 8'd0} + {{7{low_b[24]}}, low_b};
        end
    end

    // ROUND AND SATURATE
    // I = x_I C - x_Q S leaves a cycle before Q = x_I S + x_Q C.
    wire signed [32:0] product_b_signed = round_i ? -{product_b[31], product_b} : {product_b[31], product_b};
    wire signed [32:0] sum = {product_a[31], product_a} + product_b_signed + 33'sd16384;
    wire signed [17:0] scaled = sum[32:15];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rotated_i <= 16'd0;
            rotated_q <= 16'd0;
        end else begin
            if (round_i)
                rotated_i <= saturate16(scaled);
            if (round_q)
                rotated_q <= saturate16(scaled);
        end
    end

    function [15:0] saturate16;
        input signed [17:0] value;
        begin
            if (value > 18'sd32767)
                saturate16 = 16'h7FFF;
            else if (value < -18'sd32768)
                saturate16 = 16'h8000;
            else
                saturate16 = value[15:0];
        end
    endfunction

endmodule
