// Jura-DSP execution partition: packet port, two load/store and two ALU/MAC
// units, the ring register file, data and coefficient memories, stream FIFOs
// and the AHB-Lite slave.
module jura_dsp
    import jura_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        hclk,
    input  logic        hresetn,

    // packet port
    input  logic        pkt_valid,
    output logic        pkt_ready,
    input  logic [95:0] pkt_slot,
    input  logic [1:0]  pkt_rot,
    output logic [7:0]  pkt_flags,

    // sample stream
    input  logic        s_axis_tvalid,
    output logic        s_axis_tready,
    input  logic [31:0] s_axis_tdata,
    input  logic        s_axis_tlast,

    // result stream
    output logic        m_axis_tvalid,
    input  logic        m_axis_tready,
    output logic [31:0] m_axis_tdata,
    output logic        m_axis_tlast,

    // AHB-Lite slave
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

    // test
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // scan chains are stitched in the layout flow
    assign scan_out = 8'd0;

    // resets
    logic mem_enable;
    logic core_rst_n;

    jura_reset_sync u_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .mem_enable (mem_enable),
        .core_rst_n (core_rst_n)
    );

    // packet port and pipeline control
    logic advance;
    logic port_valid;
    logic [4*SLOT_BITS-1:0] port_slot;
    logic [1:0] port_rot;
    logic [1:0] in_need;
    logic [1:0] out_need;
    logic [3:0][SLOT_BITS-1:0] r_slot;
    logic [1:0] test_flag_write;
    logic [1:0][1:0] test_flag_index;
    logic [1:0] test_flag_value;
    logic [1:0] saturation_flag_write;
    logic [1:0] saturation_flag_value;
    logic [1:0] in_flag_write;
    logic [1:0] in_flag_value;

    jura_port u_port (
        .clk                   (clk),
        .rst_n                 (core_rst_n),
        .scan_en               (scan_en),
        .pkt_valid             (pkt_valid),
        .pkt_ready             (pkt_ready),
        .pkt_slot              (pkt_slot),
        .pkt_rot               (pkt_rot),
        .pkt_flags             (pkt_flags),
        .advance               (advance),
        .port_valid            (port_valid),
        .port_slot             (port_slot),
        .port_rot              (port_rot),
        .in_need               (in_need),
        .out_need              (out_need),
        .test_flag_write       (test_flag_write),
        .test_flag_index       (test_flag_index),
        .test_flag_value       (test_flag_value),
        .saturation_flag_write (saturation_flag_write),
        .saturation_flag_value (saturation_flag_value),
        .in_flag_write         (in_flag_write),
        .in_flag_value         (in_flag_value)
    );

    assign r_slot = port_slot;

    logic [2:0] in_level;
    logic [2:0] out_space;
    logic deferred_valid;
    logic conflict;
    logic core_request;
    logic ahb_grant;
    logic [1:0][DATA_WIDTH-1:0] ls_out_data;
    logic [1:0][DATA_WIDTH-1:0] ls_sample_data;
    logic [1:0] ls_sample_last;
    logic [DATA_WIDTH-1:0] in_first_data;
    logic in_first_last;
    logic [DATA_WIDTH-1:0] in_second_data;
    logic in_second_last;
    logic [1:0] take;
    logic [1:0] put;
    logic [DATA_WIDTH-1:0] out_first_data;
    logic out_first_last;
    logic [DATA_WIDTH-1:0] out_second_data;
    logic out_second_last;

    jura_decode u_decode (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .port_valid      (port_valid),
        .in_need         (in_need),
        .out_need        (out_need),
        .in_level        (in_level),
        .out_space       (out_space),
        .deferred_valid  (deferred_valid),
        .conflict        (conflict),
        .advance         (advance),
        .core_request    (core_request),
        .ahb_grant       (ahb_grant),
        .ls0_opcode      (r_slot[0][23:19]),
        .ls_out_last     ({r_slot[1][13], r_slot[0][13]}),
        .ls_out_data     (ls_out_data),
        .in_first_data   (in_first_data),
        .in_first_last   (in_first_last),
        .in_second_data  (in_second_data),
        .in_second_last  (in_second_last),
        .ls_sample_data  (ls_sample_data),
        .ls_sample_last  (ls_sample_last),
        .take            (take),
        .put             (put),
        .out_first_data  (out_first_data),
        .out_first_last  (out_first_last),
        .out_second_data (out_second_data),
        .out_second_last (out_second_last)
    );

    // ring register file, slots 0 and 1 load/store, 2 and 3 ALU/MAC
    logic [3:0][1:0][INDEX_BITS-1:0] ring_read_index;
    logic [3:0][1:0][DATA_WIDTH-1:0] ring_read_data;
    logic [3:0] ring_write_enable;
    logic [3:0][INDEX_BITS-1:0] ring_write_index;
    logic [3:0][DATA_WIDTH-1:0] ring_write_data;

    jura_ring u_ring (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .advance       (advance),
        .read_rotation (port_rot),
        .read_index    (ring_read_index),
        .read_data     (ring_read_data),
        .write_enable  (ring_write_enable),
        .write_index   (ring_write_index),
        .write_data    (ring_write_data)
    );

    // load/store units
    logic [1:0] mem_request;
    logic [1:0] mem_write;
    logic [1:0][DMEM_WORD_BITS-1:0] mem_address;
    logic [1:0][DATA_WIDTH-1:0] mem_write_data;
    logic [1:0][DMEM_BANKS-1:0][DATA_WIDTH-1:0] load_word;

    for (genvar s = 0; s < 2; s++) begin : g_ls
        jura_ls_unit u_ls (
            .clk               (clk),
            .rst_n             (core_rst_n),
            .scan_en           (scan_en),
            .advance           (advance),
            .r_slot            (r_slot[s]),
            .ring_read_index   (ring_read_index[s][0]),
            .ring_read_data    (ring_read_data[s][0]),
            .ring_write_enable (ring_write_enable[s]),
            .ring_write_index  (ring_write_index[s]),
            .ring_write_data   (ring_write_data[s]),
            .mem_request       (mem_request[s]),
            .mem_write         (mem_write[s]),
            .mem_address       (mem_address[s]),
            .mem_write_data    (mem_write_data[s]),
            .load_word         (load_word[s]),
            .sample_data       (ls_sample_data[s]),
            .sample_last       (ls_sample_last[s]),
            .out_data          (ls_out_data[s]),
            .in_flag_write     (in_flag_write[s]),
            .in_flag_value     (in_flag_value[s])
        );

        assign ring_read_index[s][1] = '0;
    end

    // ALU/MAC units
    logic [CMEM_BANKS-1:0] coefficient_read;
    logic [CMEM_BANKS-1:0][CMEM_WORD_BITS-1:0] coefficient_address;
    logic [CMEM_BANKS-1:0][DATA_WIDTH-1:0] coefficient_word;

    for (genvar m = 0; m < 2; m++) begin : g_mac
        jura_mac_unit u_mac (
            .clk                   (clk),
            .rst_n                 (core_rst_n),
            .scan_en               (scan_en),
            .advance               (advance),
            .r_slot                (r_slot[2+m]),
            .ring_read_index       (ring_read_index[2+m]),
            .ring_read_data        (ring_read_data[2+m]),
            .ring_write_enable     (ring_write_enable[2+m]),
            .ring_write_index      (ring_write_index[2+m]),
            .ring_write_data       (ring_write_data[2+m]),
            .coefficient_read      (coefficient_read[m]),
            .coefficient_address   (coefficient_address[m]),
            .coefficient_word      (coefficient_word[m]),
            .test_flag_write       (test_flag_write[m]),
            .test_flag_index       (test_flag_index[m]),
            .test_flag_value       (test_flag_value[m]),
            .saturation_flag_write (saturation_flag_write[m]),
            .saturation_flag_value (saturation_flag_value[m])
        );
    end

    // memories
    logic core_write;
    logic [11:0] core_word_address;
    logic [DATA_WIDTH-1:0] core_write_data;
    logic core_read_valid;
    logic [DATA_WIDTH-1:0] core_read_data;
    logic [CMEM_BANKS-1:0][DATA_WIDTH-1:0] coefficient_ahb_data;

    jura_dmem u_dmem (
        .clk                   (clk),
        .rst_n                 (core_rst_n),
        .scan_en               (scan_en),
        .mem_enable            (mem_enable),
        .advance               (advance),
        .request               (mem_request),
        .write                 (mem_write),
        .address               (mem_address),
        .write_data            (mem_write_data),
        .conflict              (conflict),
        .deferred_valid        (deferred_valid),
        .load_word             (load_word),
        .ahb_grant             (ahb_grant),
        .ahb_write             (core_write),
        .ahb_word_address      (core_word_address),
        .ahb_write_data        (core_write_data),
        .coefficient_ahb_data  (coefficient_ahb_data),
        .ahb_read_valid        (core_read_valid),
        .ahb_read_data         (core_read_data)
    );

    jura_cmem u_cmem (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .mem_enable        (mem_enable),
        .advance           (advance),
        .read_request      (coefficient_read),
        .read_address      (coefficient_address),
        .coefficient_word  (coefficient_word),
        .ahb_grant         (ahb_grant),
        .ahb_write         (core_write),
        .ahb_word_address  (core_word_address),
        .ahb_write_data    (core_write_data),
        .ahb_captured_data (coefficient_ahb_data)
    );

    // stream FIFOs
    jura_stream_in u_stream_in (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tlast  (s_axis_tlast),
        .level         (in_level),
        .first_data    (in_first_data),
        .first_last    (in_first_last),
        .second_data   (in_second_data),
        .second_last   (in_second_last),
        .take          (take)
    );

    jura_stream_out u_stream_out (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tlast  (m_axis_tlast),
        .space         (out_space),
        .put           (put),
        .first_data    (out_first_data),
        .first_last    (out_first_last),
        .second_data   (out_second_data),
        .second_last   (out_second_last)
    );

    // A MAC unit's saturation is recorded for SATURATION as its packet leaves W.
    logic [1:0] saturation_set;

    assign saturation_set = {2{advance}} & saturation_flag_write & saturation_flag_value;

    // A packet is counted in RESERVED as it leaves R, by the opcode field of
    // each slot alone.
    logic [3:0] reserved_set;

    assign reserved_set[0] = advance && r_slot[0][23:19] > LS_OUT;
    assign reserved_set[1] = advance && r_slot[1][23:19] > LS_OUT;
    assign reserved_set[2] = advance && r_slot[2][23:19] > MAC_MOV && r_slot[2][23:19] < MAC_DUAL;
    assign reserved_set[3] = advance && r_slot[3][23:19] > MAC_MOV && r_slot[3][23:19] < MAC_DUAL;

    // bus slave
    jura_ahb u_ahb (
        .hclk              (hclk),
        .hresetn           (hresetn),
        .hsel              (hsel),
        .haddr             (haddr),
        .htrans            (htrans),
        .hwrite            (hwrite),
        .hsize             (hsize),
        .hwdata            (hwdata),
        .hready            (hready),
        .hreadyout         (hreadyout),
        .hresp             (hresp),
        .hrdata            (hrdata),
        .clk               (clk),
        .core_rst_n        (core_rst_n),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .core_request      (core_request),
        .core_write        (core_write),
        .core_word_address (core_word_address),
        .core_write_data   (core_write_data),
        .core_grant        (ahb_grant),
        .core_read_valid   (core_read_valid),
        .core_read_data    (core_read_data),
        .saturation_set    (saturation_set),
        .reserved_set      (reserved_set)
    );

endmodule
