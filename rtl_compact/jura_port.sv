// Packet port: the port register holds the packet in R, and a one-entry skid
// register takes the packet accepted in the cycle in which R is held. The
// sample and result words that a packet needs are counted as it is captured,
// so the stall compares flops. pkt_ready and pkt_flags come from flops.
module jura_port
    import jura_pkg::*;
(
    input  logic clk,
    input  logic rst_n,
    input  logic scan_en,

    // packet interface
    input  logic pkt_valid,
    output logic pkt_ready,
    input  logic [4*SLOT_BITS-1:0] pkt_slot,
    input  logic [1:0] pkt_rot,
    output logic [7:0] pkt_flags,

    // packet in R
    input  logic advance,
    output logic port_valid,
    output logic [4*SLOT_BITS-1:0] port_slot,
    output logic [1:0] port_rot,
    output logic [1:0] in_need,
    output logic [1:0] out_need,

    // flags of the packet in W
    input  logic [1:0] test_flag_write,
    input  logic [1:0][1:0] test_flag_index,
    input  logic [1:0] test_flag_value,
    input  logic [1:0] saturation_flag_write,
    input  logic [1:0] saturation_flag_value,
    input  logic [1:0] in_flag_write,
    input  logic [1:0] in_flag_value
);

    localparam int PACKET_BITS = 4 * SLOT_BITS + 2 + 2 + 2;

    // handshake
    logic accept;
    logic port_free;
    logic load_port;
    logic load_skid;
    logic skid_valid;
    logic skid_valid_next;

    assign accept = pkt_valid && pkt_ready;
    assign port_free = advance || !port_valid;
    assign load_port = port_free && (skid_valid || accept);
    assign load_skid = accept && !port_free;
    assign skid_valid_next = skid_valid ? !advance : load_skid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
            skid_valid <= 1'b0;
            pkt_ready <= 1'b0;
        end else begin
            port_valid <= !port_free || skid_valid || accept;
            skid_valid <= skid_valid_next;
            pkt_ready <= !skid_valid_next;
        end
    end

    // packet with its stream counts
    localparam int HEADER_BITS = 2 + 2 + 2;

    logic [PACKET_BITS-1:0] incoming;
    logic [PACKET_BITS-1:0] skid_packet;
    logic [PACKET_BITS-1:0] port_next;
    logic [HEADER_BITS-1:0] port_header;
    logic header_clk;
    logic skid_clk;

    assign incoming = {
        in_count(pkt_slot[23:19], pkt_slot[47:43]),
        out_count(pkt_slot[23:19], pkt_slot[47:43]),
        pkt_rot,
        pkt_slot
    };

    assign port_next = skid_valid ? skid_packet : incoming;

    jura_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (load_skid),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_packet <= '0;
        end else begin
            skid_packet <= incoming;
        end
    end

    jura_clock_gate u_header_gate (
        .clk         (clk),
        .enable      (load_port),
        .test_enable (scan_en),
        .gated_clk   (header_clk)
    );

    always_ff @(posedge header_clk or negedge rst_n) begin
        if (!rst_n) begin
            port_header <= '0;
        end else begin
            port_header <= port_next[PACKET_BITS-1:4*SLOT_BITS];
        end
    end

    // Each slot is clocked only when it or its successor is not a NOP, so
    // that a stream of empty packets leaves the slots still.
    for (genvar s = 0; s < 4; s++) begin : g_slot
        logic [SLOT_BITS-1:0] next_slot;
        logic [SLOT_BITS-1:0] slot;
        logic slot_clk;

        assign next_slot = port_next[SLOT_BITS*s+:SLOT_BITS];

        jura_clock_gate u_slot_gate (
            .clk         (clk),
            .enable      (load_port && (|next_slot || |slot)),
            .test_enable (scan_en),
            .gated_clk   (slot_clk)
        );

        always_ff @(posedge slot_clk or negedge rst_n) begin
            if (!rst_n) begin
                slot <= '0;
            end else begin
                slot <= next_slot;
            end
        end

        assign port_slot[SLOT_BITS*s+:SLOT_BITS] = slot;
    end

    assign port_rot = port_header[1:0];
    assign out_need = port_header[3:2];
    assign in_need = port_header[5:4];

    // flags, written as the packet leaves W; MAC1 wins a shared test flag
    logic [7:0] flags_next;
    logic flags_clk;

    always_comb begin
        flags_next = pkt_flags;
        for (int f = 0; f < 4; f++) begin
            if (test_flag_write[1] && test_flag_index[1] == 2'(f)) begin
                flags_next[f] = test_flag_value[1];
            end else if (test_flag_write[0] && test_flag_index[0] == 2'(f)) begin
                flags_next[f] = test_flag_value[0];
            end
        end
        for (int u = 0; u < 2; u++) begin
            if (saturation_flag_write[u]) begin
                flags_next[4+u] = saturation_flag_value[u];
            end
            if (in_flag_write[u]) begin
                flags_next[6+u] = in_flag_value[u];
            end
        end
    end

    jura_clock_gate u_flags_gate (
        .clk         (clk),
        .enable      (advance && (|test_flag_write || |saturation_flag_write || |in_flag_write)),
        .test_enable (scan_en),
        .gated_clk   (flags_clk)
    );

    always_ff @(posedge flags_clk or negedge rst_n) begin
        if (!rst_n) begin
            pkt_flags <= '0;
        end else begin
            pkt_flags <= flags_next;
        end
    end

endmodule
