// Sum of the rotated ensembles and polyphase interpolation by five into the E0 register.
module dpd_interp5 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [5:0]  frame_cycle,
    input  wire [15:0] rotated_i,
    input  wire [15:0] rotated_q,
    output reg  [15:0] comb_i,
    output reg  [15:0] comb_q
);

`include "dpd_filter_coefficients.vh"

    // CYCLE WITHIN THE 8.192 MSPS PERIOD
    reg  [3:0] sample_cycle;

    always @(*) begin
        if (frame_cycle >= 6'd30)
            sample_cycle = frame_cycle[3:0] - 4'd14;
        else if (frame_cycle >= 6'd20)
            sample_cycle = frame_cycle[3:0] - 4'd4;
        else if (frame_cycle >= 6'd10)
            sample_cycle = frame_cycle[3:0] - 4'd10;
        else
            sample_cycle = frame_cycle[3:0];
    end

    // The rotator delivers Q one cycle after I.
    wire first_i = (sample_cycle == 4'd5);
    wire second_i = (sample_cycle == 4'd8);
    wire third_i = (sample_cycle == 4'd1);
    wire first_q = (sample_cycle == 4'd6);
    wire second_q = (sample_cycle == 4'd9);
    wire third_q = (sample_cycle == 4'd2);

    // ENSEMBLE SUM
    reg  signed [16:0] partial_i;
    reg  signed [16:0] partial_q;

    wire signed [17:0] total_i = {partial_i[16], partial_i} + {{2{rotated_i[15]}}, rotated_i};
    wire signed [17:0] total_q = {partial_q[16], partial_q} + {{2{rotated_q[15]}}, rotated_q};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            partial_i <= 17'sd0;
        else if (first_i)
            partial_i <= {rotated_i[15], rotated_i};
        else if (second_i)
            partial_i <= total_i[16:0];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            partial_q <= 17'sd0;
        else if (first_q)
            partial_q <= {rotated_q[15], rotated_q};
        else if (second_q)
            partial_q <= total_q[16:0];
    end

    // HISTORY
    // Word k holds s(j-k). I shifts at the end of cycles 1, 11, 21 and 31 and Q one cycle later, so the
    // I read of a slot in its even cycle and the Q read in the odd cycle after it see the same s(j).
    reg  [159:0] history_i;
    reg  [159:0] history_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            history_i <= 160'd0;
        else if (third_i)
            history_i <= {history_i[143:0], saturate16_18(total_i)};
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            history_q <= 160'd0;
        else if (third_q)
            history_q <= {history_q[143:0], saturate16_18(total_q)};
    end

    // PHASE OF THE SLOT
    reg  [2:0] phase;

    always @(*) begin
        case (sample_cycle)
            4'd2, 4'd3: phase = 3'd0;
            4'd4, 4'd5: phase = 3'd1;
            4'd6, 4'd7: phase = 3'd2;
            4'd8, 4'd9: phase = 3'd3;
            default:    phase = 3'd4;
        endcase
    end

    // OPERANDS
    // I is read in the even cycle of a slot and Q in the odd one.
    wire signed [15:0] operand [0:9];
    wire signed [7:0]  coefficient_low [0:9];
    wire signed [6:0]  coefficient_high [0:9];

    genvar g;

    generate
        for (g = 0; g < 10; g = g + 1) begin : term
            reg  [13:0] coefficient;

            always @(*) begin
                case (phase)
                    3'd0:    coefficient = INTERP5_COEFFICIENTS[(5 * g) * 14 +: 14];
                    3'd1:    coefficient = INTERP5_COEFFICIENTS[(5 * g + 1) * 14 +: 14];
                    3'd2:    coefficient = INTERP5_COEFFICIENTS[(5 * g + 2) * 14 +: 14];
                    3'd3:    coefficient = INTERP5_COEFFICIENTS[(5 * g + 3) * 14 +: 14];
                    default: coefficient = INTERP5_COEFFICIENTS[(5 * g + 4) * 14 +: 14];
                endcase
            end

            assign operand[g] = frame_cycle[0] ? history_q[g * 16 +: 16] : history_i[g * 16 +: 16];
            assign coefficient_low[g] = {1'b0, coefficient[6:0]};
            assign coefficient_high[g] = coefficient[13:7];
        end
    endgenerate

    // MULTIPLY, FIRST STAGE
    reg  [239:0] low;
    reg  [229:0] high;

    integer k;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            low <= 240'd0;
            high <= 230'd0;
        end else begin
            for (k = 0; k < 10; k = k + 1) begin
                low[k * 24 +: 24] <= operand[k] * coefficient_low[k];
                high[k * 23 +: 23] <= operand[k] * coefficient_high[k];
            end
        end
    end

    // MULTIPLY, SECOND STAGE
    reg  [299:0] product;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product <= 300'd0;
        end else begin
            for (k = 0; k < 10; k = k + 1)
                product[k * 30 +: 30] <= {high[k * 23 +: 23], 7'd0} + {{6{low[k * 24 + 23]}}, low[k * 24 +: 24]};
        end
    end

    // SUMS OF FIVE
    wire signed [29:0] product_term [0:9];

    generate
        for (g = 0; g < 10; g = g + 1) begin : product_slice
            assign product_term[g] = product[g * 30 +: 30];
        end
    endgenerate

    reg  signed [31:0] sum_low;
    reg  signed [31:0] sum_high;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_low <= 32'sd0;
            sum_high <= 32'sd0;
        end else begin
            sum_low <= extend(product_term[0]) + extend(product_term[1]) + extend(product_term[2]) + extend(product_term[3])
                       + extend(product_term[4]);
            sum_high <= extend(product_term[5]) + extend(product_term[6]) + extend(product_term[7]) + extend(product_term[8])
                        + extend(product_term[9]);
        end
    end

    // ROUND, SATURATE AND LOAD E0
    wire signed [32:0] sum = {sum_low[31], sum_low} + {sum_high[31], sum_high} + 33'sd4096;
    wire signed [19:0] scaled = sum[32:13];

    reg  [15:0] held_i;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_i <= 16'd0;
            comb_i <= 16'd0;
            comb_q <= 16'd0;
        end else if (frame_cycle[0]) begin
            held_i <= saturate16_20(scaled);
        end else begin
            comb_i <= held_i;
            comb_q <= saturate16_20(scaled);
        end
    end

    function [31:0] extend;
        input [29:0] value;
        begin
            extend = {{2{value[29]}}, value};
        end
    endfunction

    function [15:0] saturate16_18;
        input signed [17:0] value;
        begin
            if (value > 18'sd32767)
                saturate16_18 = 16'h7FFF;
            else if (value < -18'sd32768)
                saturate16_18 = 16'h8000;
            else
                saturate16_18 = value[15:0];
        end
    endfunction

    function [15:0] saturate16_20;
        input signed [19:0] value;
        begin
            if (value > 20'sd32767)
                saturate16_20 = 16'h7FFF;
            else if (value < -20'sd32768)
                saturate16_20 = 16'h8000;
            else
                saturate16_20 = value[15:0];
        end
    endfunction

endmodule
