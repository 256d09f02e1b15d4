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

    // STROBES
    // Every strobe and coefficient is decoded from the cycle before, so the selects of the history and
    // of the multipliers come from registers of this unit. The rotator delivers Q one cycle after I.
    reg        first_i;
    reg        second_i;
    reg        third_i;
    reg        first_q;
    reg        second_q;
    reg        third_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_i <= 1'b0;
            second_i <= 1'b0;
            third_i <= 1'b0;
            first_q <= 1'b0;
            second_q <= 1'b0;
            third_q <= 1'b0;
        end else begin
            first_i <= (sample_cycle == 4'd4);
            second_i <= (sample_cycle == 4'd7);
            third_i <= (sample_cycle == 4'd0);
            first_q <= (sample_cycle == 4'd5);
            second_q <= (sample_cycle == 4'd8);
            third_q <= (sample_cycle == 4'd1);
        end
    end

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
    // Word k holds s(j-k). The I and Q histories trade places every cycle, so that history_read holds I
    // in even cycles and Q in odd cycles and the multipliers need no select in front of them. A history
    // shifts as it moves into history_read, I at the end of cycles 1, 11, 21 and 31 and Q one cycle later,
    // so the I read of a slot in its even cycle and the Q read in the odd cycle after it see the same s(j).
    wire [15:0] saturated_i = saturate16_18(total_i);
    wire [15:0] saturated_q = saturate16_18(total_q);

    reg  [159:0] history_read;
    reg  [159:0] history_held;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            history_read <= 160'd0;
            history_held <= 160'd0;
        end else begin
            history_held <= history_read;
            if (third_i)
                history_read <= {history_held[143:0], saturated_i};
            else if (third_q)
                history_read <= {history_held[143:0], saturated_q};
            else
                history_read <= history_held;
        end
    end

    // PHASE OF THE NEXT CYCLE
    reg  [2:0] next_phase;

    always @(*) begin
        case (sample_cycle)
            4'd1, 4'd2: next_phase = 3'd0;
            4'd3, 4'd4: next_phase = 3'd1;
            4'd5, 4'd6: next_phase = 3'd2;
            4'd7, 4'd8: next_phase = 3'd3;
            default:    next_phase = 3'd4;
        endcase
    end

    // TERMS
    // I is read in the even cycle of a slot and Q in the odd one. The coefficients reset to 0, which
    // is harmless because the history is still 0 when the first slot is read.
    wire signed [29:0] product_term [0:9];

    genvar g;

    generate
        for (g = 0; g < 10; g = g + 1) begin : term
            reg  [13:0] next_coefficient;

            always @(*) begin
                case (next_phase)
                    3'd0:    next_coefficient = INTERP5_COEFFICIENTS[(5 * g) * 14 +: 14];
                    3'd1:    next_coefficient = INTERP5_COEFFICIENTS[(5 * g + 1) * 14 +: 14];
                    3'd2:    next_coefficient = INTERP5_COEFFICIENTS[(5 * g + 2) * 14 +: 14];
                    3'd3:    next_coefficient = INTERP5_COEFFICIENTS[(5 * g + 3) * 14 +: 14];
                    default: next_coefficient = INTERP5_COEFFICIENTS[(5 * g + 4) * 14 +: 14];
                endcase
            end

            reg  [13:0]        coefficient;
            reg  signed [23:0] low;
            reg  signed [22:0] high;
            reg  signed [29:0] product;

            wire signed [15:0] operand = history_read[g * 16 +: 16];
            wire signed [7:0]  coefficient_low = {1'b0, coefficient[6:0]};
            wire signed [6:0]  coefficient_high = coefficient[13:7];

            // Coefficient and two multiply stages
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    coefficient <= 14'd0;
                    low <= 24'sd0;
                    high <= 23'sd0;
                    product <= 30'sd0;
                end else begin
                    coefficient <= next_coefficient;
                    low <= operand * coefficient_low;
                    high <= operand * coefficient_high;
                    product <= {high, 7'd0} + {{6{low[23]}}, low};
                end
            end

            assign product_term[g] = product;
        end
    endgenerate

    // SUMS OF FIVE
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
