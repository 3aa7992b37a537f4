// Scan shift through every chain of a jura_dsp netlist, with the latency of each chain measured
`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam real SHIFT_HALF_NS = 20.0;

    logic             clk = 1'b0;
    logic             hclk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    // outputs of the functional ports, unused in shift
    wire        pkt_ready;
    wire [7:0]  pkt_flags;
    wire        s_axis_tready;
    wire        m_axis_tvalid;
    wire [31:0] m_axis_tdata;
    wire        m_axis_tlast;
    wire        hreadyout;
    wire        hresp;
    wire [31:0] hrdata;

    // Both clocks come from the tester at the shift period, in phase.
    always #(SHIFT_HALF_NS) clk = ~clk;
    always #(SHIFT_HALF_NS) hclk = ~hclk;

    // shift mode, resets held inactive, functional inputs quiet
    jura_dsp dut (
        .clk           (clk),
        .rst_n         (1'b1),
        .hclk          (hclk),
        .hresetn       (1'b1),
        .pkt_valid     (1'b0),
        .pkt_ready     (pkt_ready),
        .pkt_slot      (96'd0),
        .pkt_rot       (2'd0),
        .pkt_flags     (pkt_flags),
        .s_axis_tvalid (1'b0),
        .s_axis_tready (s_axis_tready),
        .s_axis_tdata  (32'd0),
        .s_axis_tlast  (1'b0),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (1'b0),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tlast  (m_axis_tlast),
        .hsel          (1'b0),
        .haddr         (14'd0),
        .htrans        (2'b00),
        .hwrite        (1'b0),
        .hsize         (3'd2),
        .hwdata        (32'd0),
        .hready        (1'b1),
        .hreadyout     (hreadyout),
        .hresp         (hresp),
        .hrdata        (hrdata),
        .scan_en       (1'b1),
        .test_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // run length
    // The flush fills every chain of up to max_length flops with a 0/1 pattern, and the
    // pseudo-random pattern that follows gives at least two lengths' worth of bits to compare.
    int max_length;
    int flush_cycles;
    int pattern_cycles;
    int seed;
    int cycles;

    // bit streams, one entry for each clock edge
    logic sent[CHAINS][];
    logic seen[CHAINS][];

    // xorshift, one state for each chain
    function automatic logic [31:0] next_state(logic [31:0] state);
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state;
    endfunction

    // Scan in changes and scan out is sampled at the falling edge, half a period from
    // every rising one: the sample before edge e shows the chain after edge e - 1.
    task automatic shift();
        logic [31:0] state[CHAINS];
        for (int chain = 0; chain < CHAINS; chain++) begin
            state[chain] = 32'h9E37_79B9 ^ (seed * 32'h0100_0193 + chain * 32'h85EB_CA6B);
            if (state[chain] == 0) state[chain] = 32'h1;
        end
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                seen[chain][cycle] = scan_out[chain];
                if (cycle < flush_cycles) begin
                    sent[chain][cycle] = cycle[0];
                end else begin
                    state[chain] = next_state(state[chain]);
                    sent[chain][cycle] = state[chain][31];
                end
                scan_in[chain] = sent[chain][cycle];
            end
        end
    endtask

    // Latency L fits when every sample from cycle L on equals scan_in of L cycles before.
    // Trial latencies stop at their first difference, so only the fitting one runs long.
    function automatic int agreement(int chain, int latency);
        int count = 0;
        for (int cycle = latency; cycle < cycles; cycle++) begin
            if (seen[chain][cycle] !== sent[chain][cycle - latency]) break;
            count++;
        end
        return count;
    endfunction

    function automatic int unknown_after_flush(int chain);
        int count = 0;
        for (int cycle = flush_cycles; cycle < cycles; cycle++) begin
            if ($isunknown(seen[chain][cycle])) count++;
        end
        return count;
    endfunction

    initial begin : run
        int failures;

        if (!$value$plusargs("max_length=%d", max_length)
                || !$value$plusargs("seed=%d", seed)) begin
            $fatal(1, "scan shift: +max_length and +seed must be given");
        end
        flush_cycles = max_length + 1;
        pattern_cycles = 3 * max_length;
        cycles = flush_cycles + pattern_cycles;
        foreach (sent[chain]) begin
            sent[chain] = new[cycles];
            seen[chain] = new[cycles];
        end
        $display("SCAN shift of %0d cycles: %0d of flush, %0d of pattern, latencies searched up to %0d",
                 cycles, flush_cycles, pattern_cycles, max_length);

        shift();
        failures = 0;

        // measure and judge each chain
        for (int chain = 0; chain < CHAINS; chain++) begin
            automatic int best_latency = 0;
            automatic int best_count = -1;
            automatic int unknown = unknown_after_flush(chain);
            for (int latency = 1; latency <= max_length; latency++) begin
                automatic int count = agreement(chain, latency);
                if (count > best_count) begin
                    best_count = count;
                    best_latency = latency;
                end
                if (count == cycles - latency) break;
            end
            if (best_count == cycles - best_latency) begin
                $display("SCAN chain %0d length %0d, %0d bits compared, %0d of them pseudo-random",
                         chain, best_latency, best_count, cycles - flush_cycles - best_latency);
            end else begin
                $display("SCAN chain %0d length none: at best %0d of %0d bits agree, at latency %0d of up to %0d",
                         chain, best_count, cycles - best_latency, best_latency, max_length);
                failures++;
            end
            if (unknown > 0) begin
                $display("SCAN chain %0d scan_out unknown in %0d cycles after the flush", chain, unknown);
                failures++;
            end
        end

        if (failures == 0) begin
            $display("SCAN SHIFT PASS");
        end else begin
            $display("SCAN SHIFT FAIL: %0d faults", failures);
            $error("scan shift failed");
        end
        $finish;
    end

endmodule
