// AHB-Lite slave response rules: ERROR takes two cycles, HREADYOUT high in reset, no unknown response
module jura_ahb_check (
    input  logic hclk,
    input  logic hresetn,
    input  logic hreadyout,
    input  logic hresp,
    output int   errors
);

    timeunit 1ns;
    timeprecision 1ps;

    logic reset_seen = 1'b0;
    logic reset_before = 1'b0;
    logic error_first_cycle = 1'b0;

    initial errors = 0;

    function automatic void complain(string message);
        errors = errors + 1;
        if (errors <= 10) $display("ERROR %0.3f ns: AHB %s (hreadyout %b, hresp %b)", $realtime, message, hreadyout, hresp);
    endfunction

    always @(posedge hclk) begin
        if (hresetn !== 1'b1) begin
            if (reset_before && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
                complain("response not OKAY and ready during the fabric reset");
            end
            reset_seen = 1'b1;
            reset_before = 1'b1;
            error_first_cycle = 1'b0;
        end else if (reset_seen) begin
            if ($isunknown({hreadyout, hresp})) begin
                complain("response unknown");
            end else if (error_first_cycle && hreadyout !== 1'b1) begin
                complain("ERROR response without its second cycle");
            end else if (error_first_cycle && hresp !== 1'b1) begin
                complain("ERROR response dropped in its second cycle");
            end else if (!error_first_cycle && hreadyout && hresp) begin
                complain("ERROR response without its first cycle");
            end
            error_first_cycle = hresp === 1'b1 && hreadyout === 1'b0;
            reset_before = 1'b0;
        end
    end

endmodule
