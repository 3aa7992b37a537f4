// AXI4-Stream rule at a master port: a word offered and not taken stays as it is
module jura_stream_check #(
    parameter string NAME = "stream"
) (
    input  logic        clk,
    input  logic        enable,
    input  logic        tvalid,
    input  logic        tready,
    input  logic [31:0] tdata,
    input  logic        tlast,
    output int          errors
);

    timeunit 1ns;
    timeprecision 1ps;

    logic        waiting = 1'b0;
    logic [32:0] waiting_word = '0;

    initial errors = 0;

    function automatic void complain(string message);
        errors = errors + 1;
        if (errors <= 10) $display("ERROR %0.3f ns: %s %s", $realtime, NAME, message);
    endfunction

    always @(posedge clk) begin
        if (enable && waiting) begin
            if (tvalid !== 1'b1) begin
                complain("tvalid fell before its word was taken");
            end else if ({tlast, tdata} !== waiting_word) begin
                complain($sformatf("word changed from %h to %h while tready was low", waiting_word, {tlast, tdata}));
            end
        end
        waiting = enable && tvalid === 1'b1 && tready === 1'b0;
        waiting_word = {tlast, tdata};
    end

endmodule
