// AHB-Lite slave with its crossing into the core clock domain. ID and STATUS
// answer from the fabric side, while a memory access is handed to the core
// over a four-phase request/acknowledge handshake and holds the bus with wait
// states until the acknowledge returns. After a fabric reset the crossing is
// flushed before a new request is raised, and a core reset ends memory
// accesses with ERROR. A read of SATURATION or RESERVED crosses like a memory
// read and takes its value, which it clears, from the core side.
module jura_ahb
    import jura_pkg::*;
(
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        hsel,
    input  logic [13:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic        hreadyout,
    output logic        hresp,
    output logic [31:0] hrdata,

    input  logic        clk,
    // verilator lint_off SYNCASYNCNET
    input  logic        core_rst_n,
    // verilator lint_on SYNCASYNCNET
    // verilator lint_off UNUSEDSIGNAL
    input  logic        test_mode,
    // verilator lint_on UNUSEDSIGNAL
    input  logic        scan_en,
    output logic        core_request,
    output logic        core_write,
    output logic [11:0] core_word_address,
    output logic [31:0] core_write_data,
    input  logic        core_grant,
    input  logic        core_read_valid,
    input  logic [31:0] core_read_data,
    input  logic [1:0]  saturation_set,
    input  logic [3:0]  reserved_set
);

    localparam logic [13:0] MEMORY_END = AHB_CMEM1_BASE + 14'h0400;
    localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
    localparam logic [1:0] HTRANS_SEQ = 2'b11;

    // fabric side
    logic        transfer;
    logic        size_error;
    logic        memory_hit;
    logic        id_hit;
    logic        status_hit;
    logic        saturation_hit;
    logic        reserved_hit;
    logic        crossing_hit;
    logic        unmapped;
    logic        address_error;
    logic        address_memory;
    logic        register_read;
    logic        memory_read_done;
    logic        launch;
    logic        core_running;
    logic        core_in_reset;
    logic        ack_sync;
    logic        flush_ack_sync;
    logic        flushing;
    logic        request;
    logic        flush_request;
    logic [31:0] register_value;

    logic [11:0] phase_address;
    logic        phase_write;
    logic [11:0] hold_address;
    logic        hold_write;
    logic [31:0] hold_data;

    logic        phase_clk;
    logic        hold_clk;
    logic        hrdata_clk;

    // core side
    logic        request_sync;
    logic        flush_request_sync;
    logic        idle;
    logic        copy;
    logic        waiting;
    logic        ack;
    logic        flush_ack;
    logic        saturation_word;
    logic        saturation_clear;
    logic [1:0]  saturation;
    logic        reserved_word;
    logic        reserved_clear;
    logic [3:0]  reserved;
    logic [31:0] read_word;
    logic [31:0] read_data;

    logic        copy_clk;
    logic        read_data_clk;

    // address phase decode
    assign transfer = hsel && hready && (htrans == HTRANS_NONSEQ || htrans == HTRANS_SEQ);
    assign size_error = hsize != 3'd2 || haddr[1:0] != 2'd0;
    assign memory_hit = haddr < MEMORY_END;
    assign id_hit = haddr == AHB_ID_ADDR;
    assign status_hit = haddr == AHB_STATUS_ADDR;
    assign saturation_hit = haddr == AHB_SATURATION_ADDR;
    assign reserved_hit = haddr == AHB_RESERVED_ADDR;

    // A SATURATION or RESERVED read crosses like a memory access. A write to
    // either is ignored with a zero-wait OKAY, as at ID and STATUS.
    assign crossing_hit = memory_hit || ((saturation_hit || reserved_hit) && !hwrite);
    assign unmapped = !(memory_hit || id_hit || status_hit || saturation_hit || reserved_hit);
    assign address_error = transfer && (size_error || unmapped || (crossing_hit && core_in_reset));
    assign address_memory = transfer && !size_error && crossing_hit && !core_in_reset;
    assign register_read = transfer && !size_error && !hwrite && (id_hit || status_hit);

    // The core is taken to be running after a fabric reset, so that a memory
    // access in the first cycle waits for the flush instead of ending in
    // ERROR. A core reset still shows two edges later.
    jura_sync #(.RESET_VALUE(1'b1)) u_core_reset_sync (
        .clk      (hclk),
        .rst_n    (hresetn),
        .async_in (core_rst_n),
        .sync_out (core_running)
    );

    jura_sync u_ack_sync (
        .clk      (hclk),
        .rst_n    (hresetn),
        .async_in (ack),
        .sync_out (ack_sync)
    );

    jura_sync u_flush_ack_sync (
        .clk      (hclk),
        .rst_n    (hresetn),
        .async_in (flush_ack),
        .sync_out (flush_ack_sync)
    );

    assign core_in_reset = !core_running;
    assign flushing = flush_request || flush_ack_sync;

    // A request is raised only once the core has dropped the previous
    // acknowledge, so an old acknowledge can never end a new access.
    assign launch = !hreadyout && !hresp && !request && !core_in_reset && !flushing && !ack_sync;
    assign memory_read_done = request && ack_sync && !hold_write;

    // response and handshake
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            hreadyout <= 1'b1;
            hresp <= 1'b0;
            request <= 1'b0;
        end else if (hreadyout) begin
            hreadyout <= !(address_error || address_memory);
            hresp <= address_error;
        end else if (hresp) begin
            hreadyout <= 1'b1;
        end else if (request) begin
            if (ack_sync) begin
                hreadyout <= 1'b1;
                request <= 1'b0;
            end else if (core_in_reset) begin
                hresp <= 1'b1;
                request <= 1'b0;
            end
        end else if (core_in_reset) begin
            hresp <= 1'b1;
        end else if (launch) begin
            request <= 1'b1;
        end
    end

    // The flush request is set by the fabric reset and cleared by the core's
    // acknowledge. No request is raised until that acknowledge has fallen.
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            flush_request <= 1'b1;
        end else if (flush_ack_sync) begin
            flush_request <= 1'b0;
        end
    end

    // address phase register
    jura_clock_gate u_phase_gate (
        .clk         (hclk),
        .enable      (hreadyout && address_memory),
        .test_enable (scan_en),
        .gated_clk   (phase_clk)
    );

    always_ff @(posedge phase_clk) begin
        phase_address <= haddr[13:2];
        phase_write <= hwrite;
    end

    // The holding registers have no reset and load only as a request rises,
    // so that neither a fabric reset nor the next address phase can change
    // them while the core may still be copying a request.
    jura_clock_gate u_hold_gate (
        .clk         (hclk),
        .enable      (launch),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        hold_address <= phase_address;
        hold_write <= phase_write;
        hold_data <= hwdata;
    end

    // read data
    // The ID word's version field is read from its constant cells.
    logic [7:0] version;

    jura_version_field #(
        .VALUE (ID_VERSION)
    ) u_version (
        .version (version)
    );

    assign register_value = status_hit ? {30'd0, flushing, core_in_reset}
                                       : {ID_VALUE[31:16], version, ID_VALUE[7:0]};

    jura_clock_gate u_hrdata_gate (
        .clk         (hclk),
        .enable      ((hreadyout && register_read) || memory_read_done),
        .test_enable (scan_en),
        .gated_clk   (hrdata_clk)
    );

    always_ff @(posedge hrdata_clk or negedge hresetn) begin
        if (!hresetn) begin
            hrdata <= '0;
        end else if (hreadyout) begin
            hrdata <= register_value;
        end else begin
            hrdata <= read_data;
        end
    end

    // core side synchronizers
    jura_sync u_request_sync (
        .clk      (clk),
        .rst_n    (core_rst_n),
        .async_in (request),
        .sync_out (request_sync)
    );

    jura_sync u_flush_request_sync (
        .clk      (clk),
        .rst_n    (core_rst_n),
        .async_in (flush_request),
        .sync_out (flush_request_sync)
    );

    assign idle = !core_request && !waiting && !ack;
    assign copy = idle && request_sync;

    // core handshake
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_request <= 1'b0;
            waiting <= 1'b0;
            ack <= 1'b0;
            flush_ack <= 1'b0;
        end else begin
            if (copy) begin
                core_request <= 1'b1;
            end

            if (core_grant) begin
                core_request <= 1'b0;
                waiting <= 1'b1;
            end

            // A write is acknowledged one edge after its grant: a grant in the
            // cycle in which the memory enables drop is then lost in the core
            // reset, instead of raising an acknowledge that the reset cuts short.
            if (waiting && (core_write || core_read_valid)) begin
                waiting <= 1'b0;
                ack <= 1'b1;
            end

            if (ack && !request_sync) begin
                ack <= 1'b0;
            end

            flush_ack <= flush_request_sync && (flush_ack || (idle && !request_sync));
        end
    end

    // copy of the request
    jura_clock_gate u_copy_gate (
        .clk         (clk),
        .enable      (copy),
        .test_enable (scan_en),
        .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_word_address <= '0;
            core_write <= 1'b0;
        end else begin
            core_word_address <= hold_address;
            core_write <= hold_write;
        end
    end

    always_ff @(posedge copy_clk) begin
        core_write_data <= hold_data;
    end

    // SATURATION and RESERVED are read through the crossing: their values join
    // the read word here, selected by the held word address, so the bank
    // read-data select is not lengthened and no hclk register samples the live
    // bits.
    assign saturation_word = core_word_address == CORE_SATURATION_WORD;
    assign saturation_clear = core_read_valid && saturation_word;
    assign reserved_word = core_word_address == CORE_RESERVED_WORD;
    assign reserved_clear = core_read_valid && reserved_word;

    always_comb begin
        if (saturation_word) begin
            read_word = {30'd0, saturation};
        end else if (reserved_word) begin
            read_word = {28'd0, reserved};
        end else begin
            read_word = core_read_data;
        end
    end

    // A read clears the bits at the edge that loads its word. A saturation or
    // reserved opcode at that same edge stays set for the next read.
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            saturation <= '0;
            reserved <= '0;
        end else begin
            saturation <= (saturation & {2{!saturation_clear}}) | saturation_set;
            reserved <= (reserved & {4{!reserved_clear}}) | reserved_set;
        end
    end

    // The read-data register has no reset: the fabric may be taking the word
    // when a core reset arrives.
    jura_clock_gate u_read_data_gate (
        .clk         (clk),
        .enable      (core_read_valid),
        .test_enable (scan_en),
        .gated_clk   (read_data_clk)
    );

    always_ff @(posedge read_data_clk) begin
        read_data <= read_word;
    end

endmodule
