// Core reset synchronizer with the scan bypass
module jura_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic mem_enable,
    output logic core_rst_n
);

    logic enable_stage;
    logic reset_stage;

    // The assertion is synchronized as well as the release, so the memory
    // enables drop one edge before any core register is cleared.
    jura_sync u_sync (
        .clk      (clk),
        .rst_n    (1'b1),
        .async_in (rst_n),
        .sync_out (enable_stage)
    );

    always_ff @(posedge clk) begin
        reset_stage <= enable_stage;
    end

    // scan bypass
    assign mem_enable = test_mode ? rst_n : enable_stage;
    assign core_rst_n = test_mode ? rst_n : reset_stage;

endmodule
