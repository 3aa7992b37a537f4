// Synchronizer model for the periphery tests: a first stage that samples a
// changing input may resolve to the old value, so the change arrives one
// cycle late at random, as after metastability
module jura_sync #(
    parameter logic RESET_VALUE = 1'b0
) (
    input  logic clk,
    input  logic rst_n,
    input  logic async_in,
    output logic sync_out
);

    logic first_stage;
    logic second_stage;
    logic held;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_stage <= RESET_VALUE;
            second_stage <= RESET_VALUE;
            held <= 1'b0;
        end else begin
            if (async_in != first_stage && !held && $urandom_range(0, 1) == 1) begin
                held <= 1'b1;
            end else begin
                held <= 1'b0;
                first_stage <= async_in;
            end
            second_stage <= first_stage;
        end
    end

    assign sync_out = second_stage;

endmodule
