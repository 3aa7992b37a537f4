// Coefficient memory: one bank of 256 words for each ALU/MAC unit. A unit's
// read is made as its packet leaves R and lands at the next edge in the
// unit's capture register at the macro pins. A granted bus access takes its
// bank in a frozen cycle, and its read lands at the next edge in the bank's
// own bus capture register, also at the pins.
module jura_cmem
    import jura_pkg::*;
(
    input  logic clk,
    input  logic rst_n,
    input  logic scan_en,
    input  logic mem_enable,
    input  logic advance,

    // reads of the packet in R, MAC0 then MAC1
    input  logic [CMEM_BANKS-1:0] read_request,
    input  logic [CMEM_BANKS-1:0][CMEM_WORD_BITS-1:0] read_address,
    output logic [CMEM_BANKS-1:0][DATA_WIDTH-1:0] coefficient_word,

    // bus access
    input  logic ahb_grant,
    input  logic ahb_write,
    input  logic [11:0] ahb_word_address,
    input  logic [DATA_WIDTH-1:0] ahb_write_data,
    output logic [CMEM_BANKS-1:0][DATA_WIDTH-1:0] ahb_captured_data
);

    logic [CMEM_BANKS-1:0] read_launched;
    logic [CMEM_BANKS-1:0] ahb_hit;
    logic [CMEM_BANKS-1:0] ahb_read_launched;
    logic [CMEM_BANKS-1:0][DATA_WIDTH-1:0] bank_read_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_launched <= '0;
            ahb_read_launched <= '0;
        end else begin
            read_launched <= {CMEM_BANKS{advance}} & read_request;
            ahb_read_launched <= ahb_hit & {CMEM_BANKS{!ahb_write}};
        end
    end

    for (genvar k = 0; k < CMEM_BANKS; k++) begin : g_bank
        logic capture_clk;
        logic ahb_capture_clk;
        logic [DATA_WIDTH-1:0] captured;
        logic [DATA_WIDTH-1:0] ahb_captured;

        assign ahb_hit[k] = ahb_grant && ahb_word_address[11:8] == (k == 0 ? CORE_CMEM0_PAGE : CORE_CMEM1_PAGE);

        jura_sram_256x32 u_bank (
            .clk        (clk),
            .enable     (mem_enable && (ahb_hit[k] || (advance && read_request[k]))),
            .write      (ahb_hit[k] && ahb_write),
            .address    (ahb_hit[k] ? ahb_word_address[CMEM_WORD_BITS-1:0] : read_address[k]),
            .write_data (ahb_write_data),
            .read_data  (bank_read_data[k])
        );

        // capture registers at the macro pins
        jura_clock_gate u_capture_gate (
            .clk         (clk),
            .enable      (read_launched[k]),
            .test_enable (scan_en),
            .gated_clk   (capture_clk)
        );

        always_ff @(posedge capture_clk or negedge rst_n) begin
            if (!rst_n) begin
                captured <= '0;
            end else begin
                captured <= bank_read_data[k];
            end
        end

        jura_clock_gate u_ahb_capture_gate (
            .clk         (clk),
            .enable      (ahb_read_launched[k]),
            .test_enable (scan_en),
            .gated_clk   (ahb_capture_clk)
        );

        always_ff @(posedge ahb_capture_clk or negedge rst_n) begin
            if (!rst_n) begin
                ahb_captured <= '0;
            end else begin
                ahb_captured <= bank_read_data[k];
            end
        end

        assign coefficient_word[k] = captured;
        assign ahb_captured_data[k] = ahb_captured;
    end

endmodule
