// Sample FIFO: a four-entry ring that takes one word a cycle from the stream
// and hands the two oldest words to the load/store units. Each entry is
// written once, through its own clock gate, and up to two are taken a cycle.
module jura_stream_in
    import jura_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        s_axis_tvalid,
    output logic        s_axis_tready,
    input  logic [31:0] s_axis_tdata,
    input  logic        s_axis_tlast,

    output logic [2:0]  level,
    output logic [31:0] first_data,
    output logic        first_last,
    output logic [31:0] second_data,
    output logic        second_last,
    input  logic [1:0]  take
);

    localparam int POINTER_BITS = $clog2(FIFO_DEPTH);

    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [POINTER_BITS-1:0] second_pointer;
    logic [2:0]              level_next;
    logic                    push;

    logic [31:0] entry_data [FIFO_DEPTH];
    logic        entry_last [FIFO_DEPTH];

    assign push = s_axis_tvalid && s_axis_tready;
    assign level_next = level + 3'(push) - 3'(take);

    // pointers and level
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            level <= '0;
            s_axis_tready <= 1'b0;
        end else begin
            write_pointer <= write_pointer + POINTER_BITS'(push);
            read_pointer <= read_pointer + POINTER_BITS'(take);
            level <= level_next;
            s_axis_tready <= level_next < 3'(FIFO_DEPTH);
        end
    end

    // storage
    for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
        logic        entry_clk;
        logic [31:0] data;
        logic        last;

        jura_clock_gate u_gate (
            .clk         (clk),
            .enable      (push && write_pointer == POINTER_BITS'(i)),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            data <= s_axis_tdata;
            last <= s_axis_tlast;
        end

        assign entry_data[i] = data;
        assign entry_last[i] = last;
    end

    // two oldest words
    assign second_pointer = read_pointer + 1'b1;
    assign first_data = entry_data[read_pointer];
    assign first_last = entry_last[read_pointer];
    assign second_data = entry_data[second_pointer];
    assign second_last = entry_last[second_pointer];

endmodule
