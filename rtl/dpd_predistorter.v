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
    input  wire [2*TAPS-1:0]    tbl_csb,
    input  wire [2*TAPS-1:0]    tbl_web,
    input  wire [16*TAPS-1:0]   tbl_addr,
    input  wire [64*TAPS-1:0]   tbl_din,
    output wire [64*TAPS-1:0]   tbl_dout,
    output reg                  dac_valid,
    output reg  [13:0]          dac_i,
    output reg  [13:0]          dac_q
);

    // Every stage after E0 holds its value for a whole slot. Registers of the odd edges (E1, E3 ...)
    // load at the end of phase-B cycles and those of the even edges at the end of phase-A cycles,
    // except the E4 read data, which loads every cycle so that nothing stands in front of it.
    // Side data (x, fraction, index parity, bypass) is therefore kept only at every second edge.
    wire phase_a = ~phase_b;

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
                .addr (address_bank0),
                .din  (tbl_din[64*m +: 32]),
                .dout (data_bank0)
            );

            dpd_sram_256x32 u_table_bank1 (
                .clk  (clk),
                .csb  (csb_bank1),
                .web  (web_bank1),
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
            reg signed [16:0] difference_i_e5;
            reg signed [16:0] difference_q_e5;
            reg        [7:0]  fraction_e5;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    low_i_e5 <= 16'd0;
                    low_q_e5 <= 16'd0;
                    difference_i_e5 <= 17'd0;
                    difference_q_e5 <= 17'd0;
                    fraction_e5 <= 8'd0;
                end
                else if (phase_b) begin
                    low_i_e5 <= entry_low_i;
                    low_q_e5 <= entry_low_q;
                    difference_i_e5 <= difference_i;
                    difference_q_e5 <= difference_q;
                    fraction_e5 <= fraction_e3;
                end
            end

            // E6 FRACTION PRODUCTS
            wire signed [21:0] step_i_low = difference_i_e5 * $signed({1'b0, fraction_e5[3:0]});
            wire signed [21:0] step_i_high = difference_i_e5 * $signed({1'b0, fraction_e5[7:4]});
            wire signed [21:0] step_q_low = difference_q_e5 * $signed({1'b0, fraction_e5[3:0]});
            wire signed [21:0] step_q_high = difference_q_e5 * $signed({1'b0, fraction_e5[7:4]});

            reg signed [20:0] step_i_low_e6;    // |d| * 15 fits in 21 bits
            reg signed [20:0] step_i_high_e6;
            reg signed [20:0] step_q_low_e6;
            reg signed [20:0] step_q_high_e6;
            reg        [15:0] x_i_e6;
            reg        [15:0] x_q_e6;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    step_i_low_e6 <= 21'd0;
                    step_i_high_e6 <= 21'd0;
                    step_q_low_e6 <= 21'd0;
                    step_q_high_e6 <= 21'd0;
                    x_i_e6 <= 16'd0;
                    x_q_e6 <= 16'd0;
                end
                else if (phase_a) begin
                    step_i_low_e6 <= step_i_low[20:0];
                    step_i_high_e6 <= step_i_high[20:0];
                    step_q_low_e6 <= step_q_low[20:0];
                    step_q_high_e6 <= step_q_high[20:0];
                    x_i_e6 <= x_i_e4;
                    x_q_e6 <= x_q_e4;
                end
            end

            // E7 INTERPOLATED GAIN
            wire signed [25:0] gain_i_sum = (low_i_e5 <<< 8) + step_i_low_e6 + (step_i_high_e6 <<< 4);
            wire signed [25:0] gain_q_sum = (low_q_e5 <<< 8) + step_q_low_e6 + (step_q_high_e6 <<< 4);

            reg signed [15:0] gain_i_e7;
            reg signed [15:0] gain_q_e7;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    gain_i_e7 <= 16'd0;
                    gain_q_e7 <= 16'd0;
                end
                else if (phase_b) begin
                    gain_i_e7 <= ready_e5 ? gain_i_sum[23:8] : BYPASS_GAIN;
                    gain_q_e7 <= ready_e5 ? gain_q_sum[23:8] : 16'h0000;
                end
            end

            // E8 GAIN PRODUCTS
            wire signed [15:0] tap_x_i = x_i_e6;
            wire signed [15:0] tap_x_q = x_q_e6;
            wire signed [8:0]  gain_i_low = {1'b0, gain_i_e7[7:0]};
            wire signed [7:0]  gain_i_high = gain_i_e7[15:8];
            wire signed [8:0]  gain_q_low = {1'b0, gain_q_e7[7:0]};
            wire signed [7:0]  gain_q_high = gain_q_e7[15:8];
            wire signed [25:0] real_low = tap_x_i * gain_i_low - tap_x_q * gain_q_low;
            wire signed [25:0] real_high = tap_x_i * gain_i_high - tap_x_q * gain_q_high;
            wire signed [25:0] imag_low = tap_x_i * gain_q_low + tap_x_q * gain_i_low;
            wire signed [25:0] imag_high = tap_x_i * gain_q_high + tap_x_q * gain_i_high;

            reg signed [24:0] real_low_e8;    // two products of |x| * 255 fit in 25 bits
            reg signed [24:0] real_high_e8;
            reg signed [24:0] imag_low_e8;
            reg signed [24:0] imag_high_e8;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    real_low_e8 <= 25'd0;
                    real_high_e8 <= 25'd0;
                    imag_low_e8 <= 25'd0;
                    imag_high_e8 <= 25'd0;
                end
                else if (phase_a) begin
                    real_low_e8 <= real_low[24:0];
                    real_high_e8 <= real_high[24:0];
                    imag_low_e8 <= imag_low[24:0];
                    imag_high_e8 <= imag_high[24:0];
                end
            end

            // E9 COMPLEX PRODUCT
            wire signed [32:0] product_i = real_low_e8 + (real_high_e8 <<< 8);
            wire signed [32:0] product_q = imag_low_e8 + (imag_high_e8 <<< 8);

            reg [32:0] product_i_e9;
            reg [32:0] product_q_e9;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    product_i_e9 <= 33'd0;
                    product_q_e9 <= 33'd0;
                end
                else if (phase_b) begin
                    product_i_e9 <= product_i;
                    product_q_e9 <= product_q;
                end
            end

            assign product_i_line[33*m +: 33] = product_i_e9;
            assign product_q_line[33*m +: 33] = product_q_e9;
        end
    endgenerate

    // E10 TAP SUM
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

    reg [34:0] sum_i_e10;
    reg [34:0] sum_q_e10;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_i_e10 <= 35'd0;
            sum_q_e10 <= 35'd0;
        end
        else if (phase_a) begin
            sum_i_e10 <= tap_sum_i;
            sum_q_e10 <= tap_sum_q;
        end
    end

    // E11 ROUNDING AND SATURATION
    wire [18:0] rounded_i = sum_i_e10[34:16] + {18'd0, sum_i_e10[15]};
    wire [18:0] rounded_q = sum_q_e10[34:16] + {18'd0, sum_q_e10[15]};
    wire        fits_i = (rounded_i[18:13] == 6'b000000) | (rounded_i[18:13] == 6'b111111);
    wire        fits_q = (rounded_q[18:13] == 6'b000000) | (rounded_q[18:13] == 6'b111111);
    wire [13:0] limit_i = rounded_i[18] ? 14'h2000 : 14'h1FFF;
    wire [13:0] limit_q = rounded_q[18] ? 14'h2000 : 14'h1FFF;

    reg [13:0] output_i_e11;
    reg [13:0] output_q_e11;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            output_i_e11 <= 14'd0;
            output_q_e11 <= 14'd0;
        end
        else if (phase_b) begin
            output_i_e11 <= fits_i ? rounded_i[13:0] : limit_i;
            output_q_e11 <= fits_q ? rounded_q[13:0] : limit_q;
        end
    end

    // E12 DAC REGISTER
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dac_valid <= 1'b0;
            dac_i <= 14'd0;
            dac_q <= 14'd0;
        end
        else begin
            dac_valid <= phase_a;
            if (phase_a) begin
                dac_i <= output_i_e11;
                dac_q <= output_q_e11;
            end
        end
    end

endmodule
