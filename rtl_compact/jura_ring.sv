// Ring register file: four ring banks behind a 4x4 read and write switch.
// Slot s reaches ring bank (s + rotation) mod 4. Reads use the rotation of
// the packet in R; the rotation travels with the packet to W, where each
// bank takes its one write from the slot that the rotation maps onto it.
// Each switch is an index multiplexer in front of the bank and a data
// multiplexer behind it, both selected by the two rotation bits.
module jura_ring
    import jura_pkg::*;
(
    input  logic clk,
    input  logic rst_n,
    input  logic scan_en,
    input  logic advance,

    input  logic [1:0] read_rotation,
    input  logic [3:0][1:0][INDEX_BITS-1:0] read_index,
    output logic [3:0][1:0][DATA_WIDTH-1:0] read_data,

    input  logic [3:0] write_enable,
    input  logic [3:0][INDEX_BITS-1:0] write_index,
    input  logic [3:0][DATA_WIDTH-1:0] write_data
);

    logic [1:0] m_rotation;
    logic [1:0] x_rotation;
    logic [1:0] w_rotation;
    logic rotation_clk;

    logic [3:0][1:0][INDEX_BITS-1:0] bank_read_index;
    logic [3:0][1:0][DATA_WIDTH-1:0] bank_read_data;
    logic [3:0] bank_write_enable;
    logic [3:0][INDEX_BITS-1:0] bank_write_index;
    logic [3:0][DATA_WIDTH-1:0] bank_write_data;

    // rotation carried to W
    jura_clock_gate u_rotation_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (rotation_clk)
    );

    always_ff @(posedge rotation_clk or negedge rst_n) begin
        if (!rst_n) begin
            m_rotation <= '0;
            x_rotation <= '0;
            w_rotation <= '0;
        end else begin
            m_rotation <= read_rotation;
            x_rotation <= m_rotation;
            w_rotation <= x_rotation;
        end
    end

    // read switch
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            bank_read_index[b] = read_index[2'(b) - read_rotation];
        end
        for (int s = 0; s < 4; s++) begin
            read_data[s] = bank_read_data[2'(s) + read_rotation];
        end
    end

    // write switch
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            bank_write_enable[b] = write_enable[2'(b) - w_rotation];
            bank_write_index[b] = write_index[2'(b) - w_rotation];
            bank_write_data[b] = write_data[2'(b) - w_rotation];
        end
    end

    // banks
    for (genvar b = 0; b < 4; b++) begin : g_bank
        jura_regbank #(
            .WIDTH       (DATA_WIDTH),
            .READ_PORTS  (2),
            .WRITE_PORTS (1)
        ) u_bank (
            .clk          (clk),
            .rst_n        (rst_n),
            .scan_en      (scan_en),
            .read_index   (bank_read_index[b]),
            .read_data    (bank_read_data[b]),
            .entry_data   (),
            .write_enable (bank_write_enable[b]),
            .write_index  (bank_write_index[b]),
            .write_data   (bank_write_data[b])
        );
    end

endmodule
