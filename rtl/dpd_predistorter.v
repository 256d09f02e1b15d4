// Memory predistorter with an interpolated complex gain table per tap.
module dpd_predistorter #(
    parameter TAPS = 3
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 phase_b,
    input  wire [15:0]          comb_i,
    input  wire [15:0]          comb_q,
    input  wire                 init_done,
    input  wire                 mute,
    input  wire [2*TAPS-1:0]    tbl_csb,
    input  wire [2*TAPS-1:0]    tbl_web,
    input  wire [4*TAPS-1:0]    tbl_wmask,
    input  wire [16*TAPS-1:0]   tbl_addr,
    input  wire [64*TAPS-1:0]   tbl_din,
    output wire [64*TAPS-1:0]   tbl_dout,
    output reg                  dac_valid,
    output reg  [13:0]          dac_i,
    output reg  [13:0]          dac_q
);

    // Up to E5 every stage holds its value for a whole slot. Registers of the odd edges (E1, E3 ...)
    // load at the end of phase-B cycles and those of the even edges at the end of phase-A cycles,
    // except the E4 read data, which loads every cycle so that nothing stands in front of it, and the
    // E5 difference that feeds the fraction multipliers.
    // Side data (x, fraction, index parity, bypass) is therefore kept only at every second edge.
    // From E6 to E10 each multiplier serves two products a slot, the I part of d or G in the first
    // cycle and the Q part in the second, so those registers load in every cycle.
    wire phase_a = ~phase_b;

    // LOCAL PHASE
    // The wide E10 additions take their phase from a register of this unit, because the time-base
    // register reaches every unit late through its buffer tree. phase_b is low after reset and
    // alternates in every cycle, so a register that resets to 1 and takes phase_b equals phase_a.
    reg accumulate;    // phase_a, for the E10 additions

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            accumulate <= 1'b1;
        else
            accumulate <= phase_b;
    end

    genvar m;
    integer t;

    // E1 SQUARES
    wire signed [15:0] sample_i = comb_i;
    wire signed [15:0] sample_q = comb_q;
    wire signed [24:0] square_i_low = sample_i * $signed({1'b0, comb_i[7:0]});
    wire signed [23:0] square_i_high = sample_i * $signed(comb_i[15:8]);
    wire signed [24:0] square_q_low = sample_q * $signed({1'b0, comb_q[7:0]});
    wire signed [23:0] square_q_high = sample_q * $signed(comb_q[15:8]);

    reg signed [23:0] square_i_low_e1;    // |x| * 255 fits in 24 bits
    reg signed [23:0] square_i_high_e1;
    reg signed [23:0] square_q_low_e1;
    reg signed [23:0] square_q_high_e1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            square_i_low_e1 <= 24'd0;
            square_i_high_e1 <= 24'd0;
            square_q_low_e1 <= 24'd0;
            square_q_high_e1 <= 24'd0;
        end
        else if (phase_b) begin
            square_i_low_e1 <= square_i_low[23:0];
            square_i_high_e1 <= square_i_high;
            square_q_low_e1 <= square_q_low[23:0];
            square_q_high_e1 <= square_q_high;
        end
    end

    // E2 SQUARED MAGNITUDE
    wire signed [32:0] power_sum = square_i_low_e1 + (square_i_high_e1 <<< 8) + square_q_low_e1 + (square_q_high_e1 <<< 8);
    wire        power_overflow = power_sum[31];
    wire [16:0] p_next = power_overflow ? 17'h1FFFF : power_sum[30:14];

    // E3 BYPASS
    reg ready_e3;    // init_done taken with the sample, low in bypass
    reg ready_e5;
    reg ready_e6;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_e3 <= 1'b0;
            ready_e5 <= 1'b0;
        end
        else if (phase_b) begin
            ready_e3 <= init_done;
            ready_e5 <= ready_e3;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            ready_e6 <= 1'b0;
        else if (phase_a)
            ready_e6 <= ready_e5;
    end

    // TAP SLICES
    wire [17*TAPS-1:0] p_line;
    wire [16*TAPS-1:0] x_i_line;
    wire [16*TAPS-1:0] x_q_line;
    wire [33*TAPS-1:0] product_i_line;
    wire [33*TAPS-1:0] product_q_line;

    generate
        for (m = 0; m < TAPS; m = m + 1) begin : gen_tap
            localparam [15:0] BYPASS_GAIN = (m == 0) ? 16'h4000 : 16'h0000;

            // E2 DELAY LINE
            wire [16:0] p_in;
            wire [15:0] x_i_in;
            wire [15:0] x_q_in;

            if (m == 0) begin : gen_head
                assign p_in = p_next;
                assign x_i_in = comb_i;
                assign x_q_in = comb_q;
            end
            else begin : gen_link
                assign p_in = p_line[17*(m-1) +: 17];
                assign x_i_in = x_i_line[16*(m-1) +: 16];
                assign x_q_in = x_q_line[16*(m-1) +: 16];
            end

            reg [16:0] p_e2;    // p[30:14] of x(n-m)
            reg [15:0] x_i_e2;
            reg [15:0] x_q_e2;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    p_e2 <= 17'd0;
                    x_i_e2 <= 16'd0;
                    x_q_e2 <= 16'd0;
                end
                else if (phase_a) begin
                    p_e2 <= p_in;
                    x_i_e2 <= x_i_in;
                    x_q_e2 <= x_q_in;
                end
            end

            assign p_line[17*m +: 17] = p_e2;
            assign x_i_line[16*m +: 16] = x_i_e2;
            assign x_q_line[16*m +: 16] = x_q_e2;

            // E3 BANK ADDRESSES
            wire [8:0] index = p_e2[16:8];
            wire [7:0] fraction = p_e2[7:0];

            // The bank 0 address wraps to 0 at index 511, where its data is not used.
            wire [7:0] read_address_bank0 = index[8:1] + {7'd0, index[0]};
            wire [7:0] read_address_bank1 = index[8:1];

            reg [7:0] fraction_e3;
            reg       odd_e3;
            reg       last_e3;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    fraction_e3 <= 8'd0;
                    odd_e3 <= 1'b0;
                    last_e3 <= 1'b0;
                end
                else if (phase_b) begin
                    fraction_e3 <= fraction;
                    odd_e3 <= index[0];
                    last_e3 <= &index;
                end
            end

            // PHASE MUX
            wire       csb_bank0 = phase_b ? 1'b0 : tbl_csb[2*m];
            wire       csb_bank1 = phase_b ? 1'b0 : tbl_csb[2*m+1];
            wire       web_bank0 = phase_b ? 1'b1 : tbl_web[2*m];
            wire       web_bank1 = phase_b ? 1'b1 : tbl_web[2*m+1];
            wire [7:0] address_bank0 = phase_b ? read_address_bank0 : tbl_addr[16*m +: 8];
            wire [7:0] address_bank1 = phase_b ? read_address_bank1 : tbl_addr[16*m+8 +: 8];
            wire [31:0] data_bank0;
            wire [31:0] data_bank1;

            // TABLE MACROS
            dpd_sram_256x32 u_table_bank0 (
                .clk  (clk),
                .csb  (csb_bank0),
                .web  (web_bank0),
                .wmask (tbl_wmask[4*m +: 4]),
                .addr (address_bank0),
                .din  (tbl_din[64*m +: 32]),
                .dout (data_bank0)
            );

            dpd_sram_256x32 u_table_bank1 (
                .clk  (clk),
                .csb  (csb_bank1),
                .web  (web_bank1),
                .wmask (tbl_wmask[4*m +: 4]),
                .addr (address_bank1),
                .din  (tbl_din[64*m+32 +: 32]),
                .dout (data_bank1)
            );

            assign tbl_dout[64*m +: 32] = data_bank0;
            assign tbl_dout[64*m+32 +: 32] = data_bank1;

            // E4 READ DATA
            reg [31:0] data_bank0_e4;
            reg [31:0] data_bank1_e4;
            reg [15:0] x_i_e4;
            reg [15:0] x_q_e4;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    data_bank0_e4 <= 32'd0;
                    data_bank1_e4 <= 32'd0;
                end
                else begin
                    data_bank0_e4 <= data_bank0;
                    data_bank1_e4 <= data_bank1;
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    x_i_e4 <= 16'd0;
                    x_q_e4 <= 16'd0;
                end
                else if (phase_a) begin
                    x_i_e4 <= x_i_e2;
                    x_q_e4 <= x_q_e2;
                end
            end

            // E5 ENTRY ORDER AND DIFFERENCE
            wire [31:0] entry_low = odd_e3 ? data_bank1_e4 : data_bank0_e4;
            wire [31:0] entry_high = (odd_e3 & ~last_e3) ? data_bank0_e4 : data_bank1_e4;
            wire signed [15:0] entry_low_i = entry_low[31:16];
            wire signed [15:0] entry_low_q = entry_low[15:0];
            wire signed [15:0] entry_high_i = entry_high[31:16];
            wire signed [15:0] entry_high_q = entry_high[15:0];
            wire signed [16:0] difference_i = entry_high_i - entry_low_i;
            wire signed [16:0] difference_q = entry_high_q - entry_low_q;

            reg signed [15:0] low_i_e5;
            reg signed [15:0] low_q_e5;
            reg signed [16:0] difference_q_e5;
            reg        [7:0]  fraction_e5;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    low_i_e5 <= 16'd0;
                    low_q_e5 <= 16'd0;
                    difference_q_e5 <= 17'd0;
                    fraction_e5 <= 8'd0;
                end
                else if (phase_b) begin
                    low_i_e5 <= entry_low_i;
                    low_q_e5 <= entry_low_q;
                    difference_q_e5 <= difference_q;
                    fraction_e5 <= fraction_e3;
                end
            end

            // d_I and d_Q take turns in one register, so that no select stands in front of the
            // fraction multipliers.
            reg signed [16:0] difference_e5;    // d_I in phase-A cycles, d_Q in phase-B cycles

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    difference_e5 <= 17'd0;
                else
                    difference_e5 <= phase_b ? difference_i : difference_q_e5;
            end

            // E6 FRACTION PRODUCT
            wire signed [15:0] low = phase_b ? low_q_e5 : low_i_e5;
            wire signed [21:0] step_low = difference_e5 * $signed({1'b0, fraction_e5[3:0]});
            wire signed [21:0] step_high = difference_e5 * $signed({1'b0, fraction_e5[7:4]});

            reg signed [15:0] low_e6;
            reg signed [20:0] step_low_e6;    // |d| * 15 fits in 21 bits
            reg signed [20:0] step_high_e6;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    low_e6 <= 16'd0;
                    step_low_e6 <= 21'd0;
                    step_high_e6 <= 21'd0;
                end
                else begin
                    low_e6 <= low;
                    step_low_e6 <= step_low[20:0];
                    step_high_e6 <= step_high[20:0];
                end
            end

            reg signed [15:0] x_i_e6;
            reg signed [15:0] x_q_e6;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    x_i_e6 <= 16'd0;
                    x_q_e6 <= 16'd0;
                end
                else if (phase_a) begin
                    x_i_e6 <= x_i_e4;
                    x_q_e6 <= x_q_e4;
                end
            end

            // E7 INTERPOLATED GAIN
            wire signed [25:0] gain_sum = (low_e6 <<< 8) + step_low_e6 + (step_high_e6 <<< 4);
            wire        [15:0] bypass_gain = phase_b ? BYPASS_GAIN : 16'h0000;

            reg signed [15:0] gain_e7;    // G_I at E7, G_Q at E8

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    gain_e7 <= 16'd0;
                else
                    gain_e7 <= ready_e6 ? gain_sum[23:8] : bypass_gain;
            end

            // E7 PRODUCT OPERANDS
            // The real-part multiplier takes -x_Q with G_Q, so that both of its products are added.
            // The operand is 17 bits wide because -x_Q reaches 2^15.
            wire signed [16:0] x_i_wide = {x_i_e6[15], x_i_e6};
            wire signed [16:0] x_q_negated = -x_q_e6;

            reg signed [16:0] x_real_e7;    // x_I at E7, -x_Q at E8
            reg signed [15:0] x_imag_e7;    // x_Q at E7, x_I at E8

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    x_real_e7 <= 17'd0;
                    x_imag_e7 <= 16'd0;
                end
                else begin
                    x_real_e7 <= phase_b ? x_i_wide : x_q_negated;
                    x_imag_e7 <= phase_b ? x_q_e6 : x_i_e6;
                end
            end

            // E8 GAIN PRODUCTS
            wire signed [8:0]  gain_low = {1'b0, gain_e7[7:0]};
            wire signed [7:0]  gain_high = gain_e7[15:8];
            wire signed [25:0] real_low = x_real_e7 * gain_low;
            wire signed [24:0] real_high = x_real_e7 * gain_high;
            wire signed [24:0] imag_low = x_imag_e7 * gain_low;
            wire signed [23:0] imag_high = x_imag_e7 * gain_high;

            reg signed [23:0] real_low_e8;    // 2^15 * 255 fits in 24 bits
            reg signed [23:0] real_high_e8;
            reg signed [23:0] imag_low_e8;
            reg signed [23:0] imag_high_e8;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    real_low_e8 <= 24'd0;
                    real_high_e8 <= 24'd0;
                    imag_low_e8 <= 24'd0;
                    imag_high_e8 <= 24'd0;
                end
                else begin
                    real_low_e8 <= real_low[23:0];
                    real_high_e8 <= real_high[23:0];
                    imag_low_e8 <= imag_low[23:0];
                    imag_high_e8 <= imag_high;
                end
            end

            // E9 AND E10 COMPLEX PRODUCT
            reg signed [32:0] product_i_e10;    // x_I G_I at E9, real part at E10
            reg signed [32:0] product_q_e10;    // x_Q G_I at E9, imaginary part at E10

            wire signed [32:0] product_i_base = accumulate ? product_i_e10 : 33'sd0;
            wire signed [32:0] product_q_base = accumulate ? product_q_e10 : 33'sd0;
            wire signed [32:0] product_i = product_i_base + real_low_e8 + (real_high_e8 <<< 8);
            wire signed [32:0] product_q = product_q_base + imag_low_e8 + (imag_high_e8 <<< 8);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    product_i_e10 <= 33'd0;
                    product_q_e10 <= 33'd0;
                end
                else begin
                    product_i_e10 <= product_i;
                    product_q_e10 <= product_q;
                end
            end

            assign product_i_line[33*m +: 33] = product_i_e10;
            assign product_q_line[33*m +: 33] = product_q_e10;
        end
    endgenerate

    // E11 TAP SUM
    reg signed [34:0] tap_sum_i;
    reg signed [34:0] tap_sum_q;

    always @(*) begin
        tap_sum_i = 35'd0;
        tap_sum_q = 35'd0;
        for (t = 0; t < TAPS; t = t + 1) begin
            tap_sum_i = tap_sum_i + {{2{product_i_line[33*t+32]}}, product_i_line[33*t +: 33]};
            tap_sum_q = tap_sum_q + {{2{product_q_line[33*t+32]}}, product_q_line[33*t +: 33]};
        end
    end

    reg [34:0] sum_i_e11;
    reg [34:0] sum_q_e11;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_i_e11 <= 35'd0;
            sum_q_e11 <= 35'd0;
        end
        else if (phase_b) begin
            sum_i_e11 <= tap_sum_i;
            sum_q_e11 <= tap_sum_q;
        end
    end

    // E12 ROUNDING AND SATURATION
    wire [18:0] rounded_i = sum_i_e11[34:16] + {18'd0, sum_i_e11[15]};
    wire [18:0] rounded_q = sum_q_e11[34:16] + {18'd0, sum_q_e11[15]};
    wire        fits_i = (rounded_i[18:13] == 6'b000000) | (rounded_i[18:13] == 6'b111111);
    wire        fits_q = (rounded_q[18:13] == 6'b000000) | (rounded_q[18:13] == 6'b111111);
    wire [13:0] limit_i = rounded_i[18] ? 14'h2000 : 14'h1FFF;
    wire [13:0] limit_q = rounded_q[18] ? 14'h2000 : 14'h1FFF;

    // E12 DAC REGISTER
    reg dac_mute;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            dac_mute <= 1'b0;
        else
            dac_mute <= mute;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dac_valid <= 1'b0;
            dac_i <= 14'd0;
            dac_q <= 14'd0;
        end
        else begin
            dac_valid <= phase_a;
            if (phase_a) begin
                dac_i <= dac_mute ? 14'd0 : fits_i ? rounded_i[13:0] : limit_i;
                dac_q <= dac_mute ? 14'd0 : fits_q ? rounded_q[13:0] : limit_q;
            end
        end
    end

endmodule
