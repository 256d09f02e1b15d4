// Two halfband interpolators by two for the three ensembles, on two shared complex MAC lanes.
module dpd_halfband_engine (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [5:0]  frame_cycle,
    input  wire [11:0] sample0_i,
    input  wire [11:0] sample0_q,
    input  wire [11:0] sample1_i,
    input  wire [11:0] sample1_q,
    input  wire [11:0] sample2_i,
    input  wire [11:0] sample2_q,
    output reg         pop0,
    output reg         pop1,
    output reg         pop2,
    output reg  [15:0] stage2_i,
    output reg  [15:0] stage2_q
);

`include "dpd_filter_coefficients.vh"

    // POPS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pop0 <= 1'b0;
            pop1 <= 1'b0;
            pop2 <= 1'b0;
        end else begin
            pop0 <= (frame_cycle == 6'd10);
            pop1 <= (frame_cycle == 6'd18);
            pop2 <= (frame_cycle == 6'd26);
        end
    end

    // STAGE 1 HISTORY
    // Word k holds x(m-1-k) as {I, Q}. x(m) stays in the sample register of the ensemble input.
    reg  [359:0] history1_0;
    reg  [359:0] history1_1;
    reg  [359:0] history1_2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            history1_0 <= 360'd0;
            history1_1 <= 360'd0;
            history1_2 <= 360'd0;
        end else begin
            if (pop0)
                history1_0 <= {history1_0[335:0], sample0_i, sample0_q};
            if (pop1)
                history1_1 <= {history1_1[335:0], sample1_i, sample1_q};
            if (pop2)
                history1_2 <= {history1_2[335:0], sample2_i, sample2_q};
        end
    end

    // STAGE 1 LANE CONTROL
    wire [4:0] lane1_offset = frame_cycle[4:0] - 5'd13;
    wire       lane1_active = (frame_cycle >= 6'd13) && (frame_cycle <= 6'd36);
    wire [1:0] lane1_ensemble = lane1_offset[4:3];
    wire [2:0] lane1_pair = lane1_offset[2:0];

    // STAGE 1 READ AND PRE-ADD
    // Word k of each ensemble is x(m-k).
    wire [23:0] words0 [0:15];
    wire [23:0] words1 [0:15];
    wire [23:0] words2 [0:15];

    assign words0[0] = {sample0_i, sample0_q};
    assign words1[0] = {sample1_i, sample1_q};
    assign words2[0] = {sample2_i, sample2_q};

    genvar g;

    generate
        for (g = 1; g < 16; g = g + 1) begin : stage1_word
            assign words0[g] = history1_0[(g - 1) * 24 +: 24];
            assign words1[g] = history1_1[(g - 1) * 24 +: 24];
            assign words2[g] = history1_2[(g - 1) * 24 +: 24];
        end
    endgenerate

    wire [3:0] newer_index = {1'b0, lane1_pair};
    wire [3:0] older_index = 4'd15 - {1'b0, lane1_pair};

    reg  [23:0] lane1_newer;
    reg  [23:0] lane1_older;

    always @(*) begin
        case (lane1_ensemble)
            2'd0: begin
                lane1_newer = words0[newer_index];
                lane1_older = words0[older_index];
            end
            2'd1: begin
                lane1_newer = words1[newer_index];
                lane1_older = words1[older_index];
            end
            default: begin
                lane1_newer = words2[newer_index];
                lane1_older = words2[older_index];
            end
        endcase
    end

    reg  signed [12:0] pre1_i;
    reg  signed [12:0] pre1_q;
    reg         [2:0]  pre1_pair;
    reg                pre1_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pre1_i <= 13'sd0;
            pre1_q <= 13'sd0;
            pre1_pair <= 3'd0;
            pre1_valid <= 1'b0;
        end else begin
            pre1_i <= $signed({lane1_newer[23], lane1_newer[23:12]}) + $signed({lane1_older[23], lane1_older[23:12]});
            pre1_q <= $signed({lane1_newer[11], lane1_newer[11:0]}) + $signed({lane1_older[11], lane1_older[11:0]});
            pre1_pair <= lane1_pair;
            pre1_valid <= lane1_active;
        end
    end

    // STAGE 1 MULTIPLY
    wire [15:0] coefficients1 [0:7];

    generate
        for (g = 0; g < 8; g = g + 1) begin : stage1_coefficient
            assign coefficients1[g] = STAGE1_COEFFICIENTS[g * 16 +: 16];
        end
    endgenerate

    wire signed [15:0] coefficient1 = coefficients1[pre1_pair];
    wire signed [8:0]  coefficient1_low = {1'b0, coefficient1[7:0]};
    wire signed [7:0]  coefficient1_high = coefficient1[15:8];

    reg  signed [21:0] low1_i;
    reg  signed [21:0] low1_q;
    reg  signed [20:0] high1_i;
    reg  signed [20:0] high1_q;
    reg                multiply1_valid;
    reg                multiply1_first;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            low1_i <= 22'sd0;
            low1_q <= 22'sd0;
            high1_i <= 21'sd0;
            high1_q <= 21'sd0;
            multiply1_valid <= 1'b0;
            multiply1_first <= 1'b0;
        end else begin
            low1_i <= pre1_i * coefficient1_low;
            low1_q <= pre1_q * coefficient1_low;
            high1_i <= pre1_i * coefficient1_high;
            high1_q <= pre1_q * coefficient1_high;
            multiply1_valid <= pre1_valid;
            multiply1_first <= (pre1_pair == 3'd0);
        end
    end

    reg  signed [28:0] product1_i;
    reg  signed [28:0] product1_q;
    reg                product1_valid;
    reg                product1_first;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product1_i <= 29'sd0;
            product1_q <= 29'sd0;
            product1_valid <= 1'b0;
            product1_first <= 1'b0;
        end else begin
            product1_i <= {high1_i, 8'd0} + {{7{low1_i[21]}}, low1_i};
            product1_q <= {high1_q, 8'd0} + {{7{low1_q[21]}}, low1_q};
            product1_valid <= multiply1_valid;
            product1_first <= multiply1_first;
        end
    end

    // STAGE 1 ACCUMULATE
    reg  signed [29:0] sum1_i;
    reg  signed [29:0] sum1_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum1_i <= 30'sd0;
            sum1_q <= 30'sd0;
        end else if (product1_valid) begin
            if (product1_first) begin
                sum1_i <= {product1_i[28], product1_i} + 30'sd1024;
                sum1_q <= {product1_q[28], product1_q} + 30'sd1024;
            end else begin
                sum1_i <= sum1_i + {product1_i[28], product1_i};
                sum1_q <= sum1_q + {product1_q[28], product1_q};
            end
        end
    end

    wire signed [18:0] scaled1_i = sum1_i[29:11];
    wire signed [18:0] scaled1_q = sum1_q[29:11];
    wire [15:0] filtered1_i = saturate16(scaled1_i);
    wire [15:0] filtered1_q = saturate16(scaled1_q);

    // STAGE 2 HISTORY
    // Word k holds u(n-k) as {I, Q}. The filtered sample u(2m) enters when its sum is complete, and
    // the delayed sample u(2m+1) = 16 x(m-7) after the last read of y(4m).
    reg  [191:0] history2_0;
    reg  [191:0] history2_1;
    reg  [191:0] history2_2;

    wire [31:0] filtered1 = {filtered1_i, filtered1_q};
    wire [31:0] delayed1_0 = {history1_0[167:156], 4'd0, history1_0[155:144], 4'd0};
    wire [31:0] delayed1_1 = {history1_1[167:156], 4'd0, history1_1[155:144], 4'd0};
    wire [31:0] delayed1_2 = {history1_2[167:156], 4'd0, history1_2[155:144], 4'd0};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            history2_0 <= 192'd0;
            history2_1 <= 192'd0;
            history2_2 <= 192'd0;
        end else begin
            case (frame_cycle)
                6'd24: history2_0 <= {history2_0[159:0], filtered1};
                6'd37: history2_0 <= {history2_0[159:0], delayed1_0};
                6'd32: history2_1 <= {history2_1[159:0], filtered1};
                6'd3:  history2_2 <= {history2_2[159:0], delayed1_2};
                6'd0: begin
                    history2_1 <= {history2_1[159:0], delayed1_1};
                    history2_2 <= {history2_2[159:0], filtered1};
                end
                default: ;
            endcase
        end
    end

    // STAGE 2 LANE CONTROL
    reg        lane2_active;
    reg  [1:0] lane2_ensemble;
    reg  [1:0] lane2_pair;

    always @(*) begin
        lane2_active = 1'b1;
        case (frame_cycle)
            6'd35, 6'd15: begin lane2_ensemble = 2'd0; lane2_pair = 2'd0; end
            6'd36, 6'd16: begin lane2_ensemble = 2'd0; lane2_pair = 2'd1; end
            6'd37, 6'd17: begin lane2_ensemble = 2'd0; lane2_pair = 2'd2; end
            6'd38, 6'd18: begin lane2_ensemble = 2'd1; lane2_pair = 2'd0; end
            6'd39, 6'd19: begin lane2_ensemble = 2'd1; lane2_pair = 2'd1; end
            6'd0,  6'd20: begin lane2_ensemble = 2'd1; lane2_pair = 2'd2; end
            6'd1,  6'd21: begin lane2_ensemble = 2'd2; lane2_pair = 2'd0; end
            6'd2,  6'd22: begin lane2_ensemble = 2'd2; lane2_pair = 2'd1; end
            6'd3,  6'd23: begin lane2_ensemble = 2'd2; lane2_pair = 2'd2; end
            default: begin
                lane2_active = 1'b0;
                lane2_ensemble = 2'd0;
                lane2_pair = 2'd0;
            end
        endcase
    end

    // STAGE 2 READ AND PRE-ADD
    reg  [191:0] lane2_history;
    reg  [31:0]  lane2_newer;
    reg  [31:0]  lane2_older;

    always @(*) begin
        case (lane2_ensemble)
            2'd0:    lane2_history = history2_0;
            2'd1:    lane2_history = history2_1;
            default: lane2_history = history2_2;
        endcase
        case (lane2_pair)
            2'd0: begin
                lane2_newer = lane2_history[31:0];
                lane2_older = lane2_history[191:160];
            end
            2'd1: begin
                lane2_newer = lane2_history[63:32];
                lane2_older = lane2_history[159:128];
            end
            default: begin
                lane2_newer = lane2_history[95:64];
                lane2_older = lane2_history[127:96];
            end
        endcase
    end

    reg  signed [16:0] pre2_i;
    reg  signed [16:0] pre2_q;
    reg         [1:0]  pre2_pair;
    reg                pre2_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pre2_i <= 17'sd0;
            pre2_q <= 17'sd0;
            pre2_pair <= 2'd0;
            pre2_valid <= 1'b0;
        end else begin
            pre2_i <= $signed({lane2_newer[31], lane2_newer[31:16]}) + $signed({lane2_older[31], lane2_older[31:16]});
            pre2_q <= $signed({lane2_newer[15], lane2_newer[15:0]}) + $signed({lane2_older[15], lane2_older[15:0]});
            pre2_pair <= lane2_pair;
            pre2_valid <= lane2_active;
        end
    end

    // STAGE 2 MULTIPLY
    reg  signed [13:0] coefficient2;

    always @(*) begin
        case (pre2_pair)
            2'd0:    coefficient2 = STAGE2_COEFFICIENTS[13:0];
            2'd1:    coefficient2 = STAGE2_COEFFICIENTS[27:14];
            default: coefficient2 = STAGE2_COEFFICIENTS[41:28];
        endcase
    end
    wire signed [7:0]  coefficient2_low = {1'b0, coefficient2[6:0]};
    wire signed [6:0]  coefficient2_high = coefficient2[13:7];

    reg  signed [24:0] low2_i;
    reg  signed [24:0] low2_q;
    reg  signed [23:0] high2_i;
    reg  signed [23:0] high2_q;
    reg                multiply2_valid;
    reg                multiply2_first;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            low2_i <= 25'sd0;
            low2_q <= 25'sd0;
            high2_i <= 24'sd0;
            high2_q <= 24'sd0;
            multiply2_valid <= 1'b0;
            multiply2_first <= 1'b0;
        end else begin
            low2_i <= pre2_i * coefficient2_low;
            low2_q <= pre2_q * coefficient2_low;
            high2_i <= pre2_i * coefficient2_high;
            high2_q <= pre2_q * coefficient2_high;
            multiply2_valid <= pre2_valid;
            multiply2_first <= (pre2_pair == 2'd0);
        end
    end

    reg  signed [30:0] product2_i;
    reg  signed [30:0] product2_q;
    reg                product2_valid;
    reg                product2_first;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product2_i <= 31'sd0;
            product2_q <= 31'sd0;
            product2_valid <= 1'b0;
            product2_first <= 1'b0;
        end else begin
            product2_i <= {high2_i, 7'd0} + {{6{low2_i[24]}}, low2_i};
            product2_q <= {high2_q, 7'd0} + {{6{low2_q[24]}}, low2_q};
            product2_valid <= multiply2_valid;
            product2_first <= multiply2_first;
        end
    end

    // STAGE 2 ACCUMULATE
    reg  signed [31:0] sum2_i;
    reg  signed [31:0] sum2_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum2_i <= 32'sd0;
            sum2_q <= 32'sd0;
        end else if (product2_valid) begin
            if (product2_first) begin
                sum2_i <= {product2_i[30], product2_i} + 32'sd4096;
                sum2_q <= {product2_q[30], product2_q} + 32'sd4096;
            end else begin
                sum2_i <= sum2_i + {product2_i[30], product2_i};
                sum2_q <= sum2_q + {product2_q[30], product2_q};
            end
        end
    end

    wire signed [18:0] scaled2_i = sum2_i[31:13];
    wire signed [18:0] scaled2_q = sum2_q[31:13];

    // ROTATOR FEED
    // In each rotation cycle the rotator takes y(4m) or y(4m+2) from the lane, or y(4m+1) or y(4m+3)
    // straight from the stage 2 history. Ensemble 2 reads y(4m+3) before its next filtered sample
    // enters, so its word sits one place nearer the front.
    always @(*) begin
        case (frame_cycle)
            6'd11, 6'd31: begin
                stage2_i = history2_0[127:112];
                stage2_q = history2_0[111:96];
            end
            6'd14, 6'd34: begin
                stage2_i = history2_1[127:112];
                stage2_q = history2_1[111:96];
            end
            6'd17: begin
                stage2_i = history2_2[127:112];
                stage2_q = history2_2[111:96];
            end
            6'd37: begin
                stage2_i = history2_2[95:80];
                stage2_q = history2_2[79:64];
            end
            default: begin
                stage2_i = saturate16(scaled2_i);
                stage2_q = saturate16(scaled2_q);
            end
        endcase
    end

    function [15:0] saturate16;
        input signed [18:0] value;
        begin
            if (value > 19'sd32767)
                saturate16 = 16'h7FFF;
            else if (value < -19'sd32768)
                saturate16 = 16'h8000;
            else
                saturate16 = value[15:0];
        end
    endfunction

endmodule
