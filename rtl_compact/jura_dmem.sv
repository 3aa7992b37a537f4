// Data memory: four interleaved banks of 512 words, picked by word address
// bits 1:0. The requests of the packet in R reach the banks as it leaves R.
// When both load/store units address one bank, LS0 goes first and LS1's
// request waits in the deferred-access register for the frozen cycle that
// the deferred flag itself causes. A granted bus access takes its bank in
// its own frozen cycle, never in the deferred one. Every read lands in a
// capture register at the macro pins owned by its requester, at the edge
// after the read, whatever the pipeline does at that edge. The bus owns one
// such register at each of the six macros, and the bus read word selects
// among them in the cycle after.
module jura_dmem
    import jura_pkg::*;
(
    input  logic clk,
    input  logic rst_n,
    input  logic scan_en,
    input  logic mem_enable,
    input  logic advance,

    // requests of the packet in R, LS0 then LS1
    input  logic [1:0] request,
    input  logic [1:0] write,
    input  logic [1:0][DMEM_WORD_BITS-1:0] address,
    input  logic [1:0][DATA_WIDTH-1:0] write_data,
    output logic conflict,
    output logic deferred_valid,
    output logic [1:0][DMEM_BANKS-1:0][DATA_WIDTH-1:0] load_word,

    // bus access
    input  logic ahb_grant,
    input  logic ahb_write,
    input  logic [11:0] ahb_word_address,
    input  logic [DATA_WIDTH-1:0] ahb_write_data,
    input  logic [CMEM_BANKS-1:0][DATA_WIDTH-1:0] coefficient_ahb_data,
    output logic ahb_read_valid,
    output logic [DATA_WIDTH-1:0] ahb_read_data
);

    // bank conflict of the packet in R
    assign conflict = request[0] && request[1] && address[0][1:0] == address[1][1:0];

    // deferred access of LS1
    logic deferred_write;
    logic [DMEM_WORD_BITS-1:0] deferred_address;
    logic [DATA_WIDTH-1:0] deferred_data;
    logic deferred_clk;

    jura_clock_gate u_deferred_gate (
        .clk         (clk),
        .enable      (advance && request[1]),
        .test_enable (scan_en),
        .gated_clk   (deferred_clk)
    );

    always_ff @(posedge deferred_clk or negedge rst_n) begin
        if (!rst_n) begin
            deferred_write <= 1'b0;
            deferred_address <= '0;
            deferred_data <= '0;
        end else begin
            deferred_write <= write[1];
            deferred_address <= address[1];
            deferred_data <= write_data[1];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            deferred_valid <= 1'b0;
        end else begin
            deferred_valid <= advance && conflict;
        end
    end

    // bank inputs
    logic ahb_data_page;
    logic [DMEM_BANKS-1:0] ls0_hit;
    logic [DMEM_BANKS-1:0] ls1_hit;
    logic [DMEM_BANKS-1:0] deferred_hit;
    logic [DMEM_BANKS-1:0] ahb_hit;
    logic [DMEM_BANKS-1:0] bank_enable;
    logic [DMEM_BANKS-1:0] bank_write;
    logic [DMEM_BANKS-1:0][DMEM_ROW_BITS-1:0] bank_row;
    logic [DMEM_BANKS-1:0][DATA_WIDTH-1:0] bank_write_data;
    logic [DMEM_BANKS-1:0][DATA_WIDTH-1:0] bank_read_data;

    assign ahb_data_page = !ahb_word_address[11];

    always_comb begin
        for (int k = 0; k < DMEM_BANKS; k++) begin
            ls0_hit[k] = request[0] && address[0][1:0] == 2'(k);
            ls1_hit[k] = request[1] && address[1][1:0] == 2'(k);
            deferred_hit[k] = deferred_valid && deferred_address[1:0] == 2'(k);
            ahb_hit[k] = ahb_grant && ahb_data_page && ahb_word_address[1:0] == 2'(k);
            bank_enable[k] = mem_enable && (ahb_hit[k] || deferred_hit[k] || (advance && (ls0_hit[k] || ls1_hit[k])));
        end
    end

    // LS0 wins the bank from LS1; bus and deferred accesses come in frozen cycles
    always_comb begin
        for (int k = 0; k < DMEM_BANKS; k++) begin
            if (ahb_hit[k]) begin
                bank_write[k] = ahb_write;
                bank_row[k] = ahb_word_address[10:2];
                bank_write_data[k] = ahb_write_data;
            end else if (deferred_hit[k]) begin
                bank_write[k] = deferred_write;
                bank_row[k] = deferred_address[10:2];
                bank_write_data[k] = deferred_data;
            end else if (ls0_hit[k]) begin
                bank_write[k] = write[0];
                bank_row[k] = address[0][10:2];
                bank_write_data[k] = write_data[0];
            end else begin
                bank_write[k] = write[1];
                bank_row[k] = address[1][10:2];
                bank_write_data[k] = write_data[1];
            end
        end
    end

    for (genvar k = 0; k < DMEM_BANKS; k++) begin : g_bank
        jura_sram_512x32 u_bank (
            .clk        (clk),
            .enable     (bank_enable[k]),
            .write      (bank_write[k]),
            .address    (bank_row[k]),
            .write_data (bank_write_data[k]),
            .read_data  (bank_read_data[k])
        );
    end

    // reads launched at this edge, one flag per requester and bank
    logic [1:0][DMEM_BANKS-1:0] read_launched;
    logic [DMEM_BANKS-1:0] ahb_bank_read_launched;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_launched <= '0;
            ahb_bank_read_launched <= '0;
        end else begin
            for (int k = 0; k < DMEM_BANKS; k++) begin
                read_launched[0][k] <= advance && ls0_hit[k] && !write[0];
                read_launched[1][k] <= (advance && ls1_hit[k] && !write[1] && !conflict) || (deferred_hit[k] && !deferred_write);
                ahb_bank_read_launched[k] <= ahb_hit[k] && !ahb_write;
            end
        end
    end

    // capture registers at the macro pins
    logic [DMEM_BANKS-1:0][DATA_WIDTH-1:0] ahb_bank_data;

    for (genvar k = 0; k < DMEM_BANKS; k++) begin : g_capture
        for (genvar u = 0; u < 2; u++) begin : g_unit
            logic capture_clk;
            logic [DATA_WIDTH-1:0] captured;

            jura_clock_gate u_capture_gate (
                .clk         (clk),
                .enable      (read_launched[u][k]),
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

            assign load_word[u][k] = captured;
        end

        logic ahb_capture_clk;
        logic [DATA_WIDTH-1:0] ahb_captured;

        jura_clock_gate u_ahb_capture_gate (
            .clk         (clk),
            .enable      (ahb_bank_read_launched[k]),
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

        assign ahb_bank_data[k] = ahb_captured;
    end

    // bus read word
    // The six bus capture registers sit at their macros, so the select that
    // follows them has a whole cycle to reach the crossing's read register.
    logic ahb_read_launched;
    logic ahb_source_coefficient;
    logic [1:0] ahb_source_bank;
    logic ahb_source_clk;

    jura_clock_gate u_ahb_source_gate (
        .clk         (clk),
        .enable      (ahb_grant),
        .test_enable (scan_en),
        .gated_clk   (ahb_source_clk)
    );

    always_ff @(posedge ahb_source_clk or negedge rst_n) begin
        if (!rst_n) begin
            ahb_source_coefficient <= 1'b0;
            ahb_source_bank <= '0;
        end else begin
            ahb_source_coefficient <= !ahb_data_page;
            ahb_source_bank <= ahb_data_page ? ahb_word_address[1:0] : {1'b0, ahb_word_address[8]};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ahb_read_launched <= 1'b0;
            ahb_read_valid <= 1'b0;
        end else begin
            ahb_read_launched <= ahb_grant && !ahb_write;
            ahb_read_valid <= ahb_read_launched;
        end
    end

    always_comb begin
        if (ahb_source_coefficient) begin
            ahb_read_data = coefficient_ahb_data[ahb_source_bank[0]];
        end else begin
            ahb_read_data = ahb_bank_data[ahb_source_bank];
        end
    end

endmodule
