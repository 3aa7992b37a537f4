// Result FIFO: four entries that shift towards entry 0, which drives the
// stream directly so that every stream output comes from a flop. Up to two
// words are put a cycle behind the last occupied entry, and one word leaves
// a cycle. Each entry is clocked only when it shifts or takes a new word.
module jura_stream_out
    import jura_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    output logic        m_axis_tvalid,
    input  logic        m_axis_tready,
    output logic [31:0] m_axis_tdata,
    output logic        m_axis_tlast,

    output logic [2:0]  space,
    input  logic [1:0]  put,
    input  logic [31:0] first_data,
    input  logic        first_last,
    input  logic [31:0] second_data,
    input  logic        second_last
);

    logic [2:0] count;
    logic [2:0] space_next;
    logic [2:0] put_base;
    logic       pop;

    logic [31:0] entry_data [FIFO_DEPTH];
    logic        entry_last [FIFO_DEPTH];

    assign count = 3'(FIFO_DEPTH) - space;
    assign pop = m_axis_tvalid && m_axis_tready;
    assign put_base = count - 3'(pop);
    assign space_next = space + 3'(pop) - 3'(put);

    // occupancy
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            space <= 3'(FIFO_DEPTH);
            m_axis_tvalid <= 1'b0;
        end else begin
            space <= space_next;
            m_axis_tvalid <= space_next != 3'(FIFO_DEPTH);
        end
    end

    // storage
    for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
        logic        shift;
        logic        put_first;
        logic        put_second;
        logic        entry_clk;
        logic [31:0] data;
        logic        last;
        logic [31:0] data_next;
        logic        last_next;

        if (i + 1 < FIFO_DEPTH) begin : g_shift
            assign shift = pop && 3'(i + 1) < count;
        end else begin : g_no_shift
            assign shift = 1'b0;
        end

        assign put_first = put != 2'd0 && put_base == 3'(i);
        assign put_second = put == 2'd2 && put_base + 3'd1 == 3'(i);

        // The last entry never shifts, and its index only stays in range.
        always_comb begin
            if (shift) begin
                data_next = entry_data[(i + 1) % FIFO_DEPTH];
                last_next = entry_last[(i + 1) % FIFO_DEPTH];
            end else if (put_first) begin
                data_next = first_data;
                last_next = first_last;
            end else begin
                data_next = second_data;
                last_next = second_last;
            end
        end

        jura_clock_gate u_gate (
            .clk         (clk),
            .enable      (shift || put_first || put_second),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            data <= data_next;
        end

        // tlast is a control output, so it is known from reset on
        always_ff @(posedge entry_clk or negedge rst_n) begin
            if (!rst_n) begin
                last <= 1'b0;
            end else begin
                last <= last_next;
            end
        end

        assign entry_data[i] = data;
        assign entry_last[i] = last;
    end

    assign m_axis_tdata = entry_data[0];
    assign m_axis_tlast = entry_last[0];

endmodule
