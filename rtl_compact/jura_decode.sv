// Pipeline control: decides each cycle whether the packet in R leaves it,
// grants the bus its frozen cycles, and routes the stream words of the
// load/store slots. A packet is held in R while the sample or result FIFO
// is short of what it needs, counted when it was captured; the pipeline
// freezes in the cycle after a bank conflict and in a bus access cycle.
// Every term of the stall comes from a flop, so the global stall and the
// clock-gate enables behind it are shallow.
module jura_decode
    import jura_pkg::*;
(
    input  logic clk,
    input  logic rst_n,

    // stall terms
    input  logic port_valid,
    input  logic [1:0] in_need,
    input  logic [1:0] out_need,
    input  logic [2:0] in_level,
    input  logic [2:0] out_space,
    input  logic deferred_valid,
    input  logic conflict,
    output logic advance,

    // bus access
    input  logic core_request,
    output logic ahb_grant,

    // stream words of the load/store slots in R
    input  logic [4:0] ls0_opcode,
    input  logic [1:0] ls_out_last,
    input  logic [1:0][DATA_WIDTH-1:0] ls_out_data,
    input  logic [DATA_WIDTH-1:0] in_first_data,
    input  logic in_first_last,
    input  logic [DATA_WIDTH-1:0] in_second_data,
    input  logic in_second_last,
    output logic [1:0][DATA_WIDTH-1:0] ls_sample_data,
    output logic [1:0] ls_sample_last,
    output logic [1:0] take,
    output logic [1:0] put,
    output logic [DATA_WIDTH-1:0] out_first_data,
    output logic out_first_last,
    output logic [DATA_WIDTH-1:0] out_second_data,
    output logic out_second_last
);

    // global stall
    logic hold;

    assign hold = {1'b0, in_need} > in_level || {1'b0, out_need} > out_space;
    assign advance = port_valid && !hold && !deferred_valid && !ahb_grant;

    // The bus never takes the cycle that a deferred access needs.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ahb_grant <= 1'b0;
        end else begin
            ahb_grant <= core_request && !ahb_grant && !(advance && conflict);
        end
    end

    // sample stream, the older word to LS0
    logic ls0_in;
    logic ls0_out;

    assign ls0_in = ls0_opcode == LS_IN;
    assign ls0_out = ls0_opcode == LS_OUT;

    assign ls_sample_data[0] = in_first_data;
    assign ls_sample_last[0] = in_first_last;
    assign ls_sample_data[1] = ls0_in ? in_second_data : in_first_data;
    assign ls_sample_last[1] = ls0_in ? in_second_last : in_first_last;
    assign take = advance ? in_need : 2'd0;

    // result stream, LS0's word first
    assign out_first_data = ls0_out ? ls_out_data[0] : ls_out_data[1];
    assign out_first_last = ls0_out ? ls_out_last[0] : ls_out_last[1];
    assign out_second_data = ls_out_data[1];
    assign out_second_last = ls_out_last[1];
    assign put = advance ? out_need : 2'd0;

endmodule
