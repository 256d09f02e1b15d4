// Reset synchronizer with asynchronous assertion and a test bypass.
module dpd_reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire test_mode,
    output wire rst_n_out
);

    reg sync_stage1;
    reg sync_stage2;

    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            sync_stage1 <= 1'b0;
            sync_stage2 <= 1'b0;
        end else begin
            sync_stage1 <= 1'b1;
            sync_stage2 <= sync_stage1;
        end
    end

    // Hand reset to the tester in test mode so that scan controls every flop.
    assign rst_n_out = test_mode ? rst_n_in : sync_stage2;

endmodule
