// Register bank of REG_ENTRIES entries, used for every private and ring bank.
// Each entry sits behind its own clock gate, enabled by the write ports that
// hit it, and all entry gates sit behind one bank gate so that an idle bank
// costs one gate's clock pin. Write port 0 wins when two ports hit one entry.
// An index at or above REG_ENTRIES reads zero and its write is dropped.
// Every entry is also brought out, for a reader that decodes its own select.
module jura_regbank
    import jura_pkg::*;
#(
    parameter int WIDTH = 32,
    parameter int READ_PORTS = 2,
    parameter int WRITE_PORTS = 1
) (
    input  logic clk,
    input  logic rst_n,
    input  logic scan_en,

    input  logic [READ_PORTS-1:0][INDEX_BITS-1:0] read_index,
    output logic [READ_PORTS-1:0][WIDTH-1:0] read_data,
    output logic [REG_ENTRIES-1:0][WIDTH-1:0] entry_data,

    input  logic [WRITE_PORTS-1:0] write_enable,
    input  logic [WRITE_PORTS-1:0][INDEX_BITS-1:0] write_index,
    input  logic [WRITE_PORTS-1:0][WIDTH-1:0] write_data
);

    logic [WIDTH-1:0] entry [REG_ENTRIES];
    logic bank_clk;

    // bank clock
    jura_clock_gate u_bank_gate (
        .clk         (clk),
        .enable      (|write_enable),
        .test_enable (scan_en),
        .gated_clk   (bank_clk)
    );

    // entries
    for (genvar e = 0; e < REG_ENTRIES; e++) begin : g_entry
        logic [WRITE_PORTS-1:0] hit;
        logic [WIDTH-1:0] next_value;
        logic [WIDTH-1:0] value;
        logic entry_clk;

        always_comb begin
            for (int p = 0; p < WRITE_PORTS; p++) begin
                hit[p] = write_enable[p] && write_index[p] == INDEX_BITS'(e);
            end
        end

        always_comb begin
            next_value = write_data[WRITE_PORTS-1];
            for (int p = WRITE_PORTS - 2; p >= 0; p--) begin
                if (hit[p]) begin
                    next_value = write_data[p];
                end
            end
        end

        jura_clock_gate u_gate (
            .clk         (bank_clk),
            .enable      (|hit),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk or negedge rst_n) begin
            if (!rst_n) begin
                value <= '0;
            end else begin
                value <= next_value;
            end
        end

        assign entry[e] = value;
        assign entry_data[e] = value;
    end

    // read ports, an AND-OR tree per port
    always_comb begin
        for (int p = 0; p < READ_PORTS; p++) begin
            read_data[p] = '0;
            for (int e = 0; e < REG_ENTRIES; e++) begin
                read_data[p] = read_data[p] | (entry[e] & {WIDTH{read_index[p] == INDEX_BITS'(e)}});
            end
        end
    end

endmodule
