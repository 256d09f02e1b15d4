// Frame and slot counter of the core domain.
module dpd_timebase (
    input  wire       clk,
    input  wire       rst_n,
    output reg  [5:0] frame_cycle,
    output wire       phase_b
);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            frame_cycle <= 6'd0;
        else if (frame_cycle == 6'd39)
            frame_cycle <= 6'd0;
        else
            frame_cycle <= frame_cycle + 6'd1;
    end

    assign phase_b = frame_cycle[0];

endmodule
