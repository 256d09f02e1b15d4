`timescale 1ns/1ps

module latency_unit_tb;

    localparam      TAPS = 3;
    localparam real CORE_PERIOD = 12.207;
    localparam      PULSES = 2;
    localparam      PULSE_GAP = 40;       // cycles between pulses, far more than the taps span
    localparam      FIRST_PULSE = 600;    // cycle of the first pulse, after the table initialization
    localparam      SEARCH_CYCLES = 40;
    localparam      SAMPLES_CHECKED = TAPS + 1;

    // CLOCK AND RESET
    reg     clk;
    reg     rst_n;
    integer edge_index;    // number of the latest rising edge

    initial begin
        clk = 1'b0;
        edge_index = 0;
        forever begin
            #(CORE_PERIOD / 2.0);
            edge_index = edge_index + 1;
            clk = 1'b1;
            #(CORE_PERIOD / 2.0);
            clk = 1'b0;
        end
    end

    // TIME BASE AND PREDISTORTER
    wire [5:0] frame_cycle;
    wire       phase_b;

    dpd_timebase u_timebase (
        .clk         (clk),
        .rst_n       (rst_n),
        .frame_cycle (frame_cycle),
        .phase_b     (phase_b)
    );

    reg  [15:0]        comb_i;    // E0 register, as in the interpolator
    reg  [15:0]        comb_q;
    reg                init_done;
    reg  [2*TAPS-1:0]  tbl_csb;
    reg  [2*TAPS-1:0]  tbl_web;
    reg  [16*TAPS-1:0] tbl_addr;
    reg  [64*TAPS-1:0] tbl_din;
    wire [64*TAPS-1:0] tbl_dout;
    wire               dac_valid;
    wire [13:0]        dac_i;
    wire [13:0]        dac_q;

    dpd_predistorter #(
        .TAPS (TAPS)
    ) u_predistorter (
        .clk       (clk),
        .rst_n     (rst_n),
        .phase_b   (phase_b),
        .comb_i    (comb_i),
        .comb_q    (comb_q),
        .init_done (init_done),
        .mute      (1'b0),
        .tbl_csb   (tbl_csb),
        .tbl_web   (tbl_web),
        .tbl_wmask ({4*TAPS{1'b1}}),
        .tbl_addr  (tbl_addr),
        .tbl_din   (tbl_din),
        .tbl_dout  (tbl_dout),
        .dac_valid (dac_valid),
        .dac_i     (dac_i),
        .dac_q     (dac_q)
    );

    // TABLE CONTENT
    // A different ramp in each tap, so that a gain read for the wrong sample or tap shows in the output.
    function integer gain_i;
        input integer tap;
        input integer k;
        begin
            case (tap)
                0:       gain_i = 16384 - 20 * k;
                1:       gain_i = 900 + 5 * k;
                default: gain_i = -1500 + 4 * k;
            endcase
        end
    endfunction

    function integer gain_q;
        input integer tap;
        input integer k;
        begin
            case (tap)
                0:       gain_q = 3 * k - 700;
                1:       gain_q = 2 * k - 400;
                default: gain_q = 600 - 3 * k;
            endcase
        end
    endfunction

    function [31:0] entry;
        input integer tap;
        input integer k;
        reg [15:0] part_i;
        reg [15:0] part_q;
        begin
            part_i = gain_i(tap, k);
            part_q = gain_q(tap, k);
            entry = {part_i, part_q};
        end
    endfunction

    // EXPECTED OUTPUT
    // One tap's contribution for sample x, by the formulas of the specification.
    function longint interpolate;
        input longint low;
        input longint high;
        input longint fraction;
        begin
            interpolate = low + ((fraction * (high - low)) >>> 8);
        end
    endfunction

    function integer saturate14;
        input longint value;
        begin
            if (value > 8191)
                saturate14 = 8191;
            else if (value < -8192)
                saturate14 = -8192;
            else
                saturate14 = value;
        end
    endfunction

    task expected;
        input integer x_i;
        input integer x_q;
        input integer tap;
        output integer dac_real;
        output integer dac_imag;
        longint sample_i;
        longint sample_q;
        longint power;
        longint gain_real;
        longint gain_imag;
        longint sum_real;
        longint sum_imag;
        integer k;
        integer next_k;
        integer fraction;
        begin
            sample_i = x_i;
            sample_q = x_q;
            power = sample_i * sample_i + sample_q * sample_q;
            if (power > 64'd2147483647)
                power = 64'd2147483647;
            k = power >>> 22;
            fraction = (power >>> 14) & 255;
            next_k = (k == 511) ? 511 : k + 1;
            gain_real = interpolate(gain_i(tap, k), gain_i(tap, next_k), fraction);
            gain_imag = interpolate(gain_q(tap, k), gain_q(tap, next_k), fraction);
            sum_real = sample_i * gain_real - sample_q * gain_imag;
            sum_imag = sample_i * gain_imag + sample_q * gain_real;
            dac_real = saturate14((sum_real + 32768) >>> 16);
            dac_imag = saturate14((sum_imag + 32768) >>> 16);
        end
    endtask

    // TABLE INITIALIZATION
    // The table port carries the request of slot j during its phase-A cycle, so each edge that ends a
    // phase-B cycle sets up the next write. init_done rises at the end of cycle 511, as in the engine.
    integer next_address;
    integer m;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_address <= 1;
            init_done <= 1'b0;
            tbl_csb <= {2*TAPS{1'b0}};
            tbl_web <= {2*TAPS{1'b0}};
            for (m = 0; m < TAPS; m = m + 1) begin
                tbl_addr[16*m +: 16] <= 16'd0;
                tbl_din[64*m +: 64] <= {entry(m, 1), entry(m, 0)};
            end
        end else if (phase_b) begin
            if (next_address < 256) begin
                for (m = 0; m < TAPS; m = m + 1) begin
                    tbl_addr[16*m +: 16] <= {next_address[7:0], next_address[7:0]};
                    tbl_din[64*m +: 64] <= {entry(m, 2 * next_address + 1), entry(m, 2 * next_address)};
                end
                next_address <= next_address + 1;
            end else begin
                tbl_csb <= {2*TAPS{1'b1}};
                tbl_web <= {2*TAPS{1'b1}};
                init_done <= 1'b1;
            end
        end
    end

    // STIMULUS AND MEASUREMENT
    integer pulse_i [0:PULSES-1];
    integer pulse_q [0:PULSES-1];
    integer load_edge;
    integer dac_edge;
    integer sample;
    integer want_i;
    integer want_q;
    integer got_i;
    integer got_q;
    integer mismatches;
    integer p;
    integer start_edge;

    initial begin
        pulse_i[0] = 12345;
        pulse_q[0] = -6789;
        pulse_i[1] = -19500;
        pulse_q[1] = 15800;
        mismatches = 0;

        rst_n = 1'b0;
        comb_i = 16'd0;
        comb_q = 16'd0;
        repeat (3) @(posedge clk);

        // Cycle 0 is the one in which the reset is released, and it ends at edge start_edge + 1.
        #(CORE_PERIOD / 4.0);
        rst_n = 1'b1;
        start_edge = edge_index;
        $display("SIGNALS combined comb_i comb_q dac dac_i dac_q");

        for (p = 0; p < PULSES; p = p + 1) begin
            // E0 loads at the end of the phase-A cycle of a slot and holds for the slot.
            while (edge_index - start_edge < FIRST_PULSE + p * PULSE_GAP || phase_b !== 1'b0)
                @(negedge clk);
            @(posedge clk);
            comb_i <= pulse_i[p];
            comb_q <= pulse_q[p];
            load_edge = edge_index;

            fork
                begin
                    repeat (2) @(posedge clk);
                    comb_i <= 16'd0;
                    comb_q <= 16'd0;
                end
                begin
                    // First DAC register value that differs from the output for a zero input
                    dac_edge = -1;
                    while (dac_edge < 0 && edge_index - load_edge < SEARCH_CYCLES) begin
                        #(CORE_PERIOD / 4.0);
                        if (dac_i !== 14'd0 || dac_q !== 14'd0)
                            dac_edge = edge_index;
                        else
                            @(posedge clk);
                    end
                end
            join

            if (dac_edge < 0) begin
                $display("NO_OUTPUT pulse %0d within %0d cycles", p, SEARCH_CYCLES);
                mismatches = mismatches + 1;
            end else begin
                $display("LATENCY pulse %0d x %0d %0d combined_end_of_cycle %0d dac_end_of_cycle %0d cycles %0d dac_valid %b",
                         p, pulse_i[p], pulse_q[p], load_edge - start_edge - 1, dac_edge - start_edge - 1,
                         dac_edge - load_edge, dac_valid);
                if (dac_valid !== 1'b1)
                    mismatches = mismatches + 1;

                // Tap m gives the sample m slots later, and the slot after the last tap is 0 again.
                for (sample = 0; sample < SAMPLES_CHECKED; sample = sample + 1) begin
                    if (sample < TAPS) begin
                        expected(pulse_i[p], pulse_q[p], sample, want_i, want_q);
                    end else begin
                        want_i = 0;
                        want_q = 0;
                    end
                    got_i = $signed(dac_i);
                    got_q = $signed(dac_q);
                    $display("SAMPLE pulse %0d slot %0d expected %0d %0d actual %0d %0d", p, sample, want_i,
                             want_q, got_i, got_q);
                    if (dac_i !== want_i[13:0] || dac_q !== want_q[13:0])
                        mismatches = mismatches + 1;
                    repeat (2) @(posedge clk);
                    #(CORE_PERIOD / 4.0);
                end
            end
        end

        $display("MISMATCHES %0d", mismatches);
        if (mismatches == 0)
            $display("RESULT PASS");
        else
            $display("RESULT FAIL");
        $finish(0);
    end

endmodule
