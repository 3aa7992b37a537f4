// Four-state reset check: no control output of jura_dsp is unknown once reset has acted
`timescale 1ns / 1ps

module reset_xcheck_tb;

    localparam real CLK_HALF_NS = 4.3475;
    localparam real HCLK_HALF_NS = 10.0;

    // rst_n is held for the specified minimum of 16 clk cycles. The core
    // clears its registers at the third clk edge after rst_n falls, and the
    // fabric flops take hresetn directly.
    localparam int RESET_CYCLES = 16;
    localparam int CORE_SETTLE_EDGES = 3;
    localparam int CHECK_CYCLES = 64;

    logic        clk = 1'b0;
    logic        hclk = 1'b0;
    logic        rst_n = 1'b0;
    logic        hresetn = 1'b0;

    logic        pkt_valid = 1'b0;
    logic        pkt_ready;
    logic [7:0]  pkt_flags;
    logic        s_axis_tready;
    logic        m_axis_tvalid;
    logic [31:0] m_axis_tdata;
    logic        m_axis_tlast;
    logic        m_axis_tready = 1'b0;
    logic        hreadyout;
    logic        hresp;
    logic [31:0] hrdata;
    logic [7:0]  scan_out;

    always #(CLK_HALF_NS) clk = ~clk;
    always #(HCLK_HALF_NS) hclk = ~hclk;

    jura_dsp dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .hclk          (hclk),
        .hresetn       (hresetn),
        .pkt_valid     (pkt_valid),
        .pkt_ready     (pkt_ready),
        .pkt_slot      (96'd0),
        .pkt_rot       (2'd0),
        .pkt_flags     (pkt_flags),
        .s_axis_tvalid (1'b0),
        .s_axis_tready (s_axis_tready),
        .s_axis_tdata  (32'd0),
        .s_axis_tlast  (1'b0),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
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
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    // unknown samples of each control output
    int core_samples = 0;
    int fabric_samples = 0;
    int pkt_ready_unknown = 0;
    int pkt_flags_unknown = 0;
    int s_axis_tready_unknown = 0;
    int m_axis_tvalid_unknown = 0;
    int m_axis_tlast_unknown = 0;
    int hreadyout_unknown = 0;
    int hresp_unknown = 0;
    logic core_checking = 1'b0;
    logic fabric_checking = 1'b0;

    // Outputs are sampled at the falling edge, half a cycle after they change.
    always @(negedge clk) begin
        if (core_checking) begin
            core_samples++;
            if ($isunknown(pkt_ready)) pkt_ready_unknown++;
            if ($isunknown(pkt_flags)) pkt_flags_unknown++;
            if ($isunknown(s_axis_tready)) s_axis_tready_unknown++;
            if ($isunknown(m_axis_tvalid)) m_axis_tvalid_unknown++;
            if ($isunknown(m_axis_tlast)) m_axis_tlast_unknown++;
        end
    end

    always @(negedge hclk) begin
        if (fabric_checking) begin
            fabric_samples++;
            if ($isunknown(hreadyout)) hreadyout_unknown++;
            if ($isunknown(hresp)) hresp_unknown++;
        end
    end

    function automatic int report(string name, int unknown, int samples);
        $display("%s unknown in %0d of %0d samples", name, unknown, samples);
        return unknown > 0 ? 1 : 0;
    endfunction

    initial begin : run
        int failures;

        // reset with both clocks running
        fabric_checking = 1'b1;
        repeat (CORE_SETTLE_EDGES) @(posedge clk);
        core_checking = 1'b1;
        repeat (RESET_CYCLES - CORE_SETTLE_EDGES) @(posedge clk);

        // release, fabric in step with hclk, then empty packets and a ready result stream
        @(posedge hclk);
        #1 hresetn = 1'b1;
        @(posedge clk);
        #(CLK_HALF_NS / 2.0) rst_n = 1'b1;
        pkt_valid = 1'b1;
        m_axis_tready = 1'b1;
        repeat (CHECK_CYCLES) @(posedge clk);
        @(negedge clk);
        core_checking = 1'b0;
        fabric_checking = 1'b0;

        failures = 0;
        failures += report("pkt_ready", pkt_ready_unknown, core_samples);
        failures += report("pkt_flags", pkt_flags_unknown, core_samples);
        failures += report("s_axis_tready", s_axis_tready_unknown, core_samples);
        failures += report("m_axis_tvalid", m_axis_tvalid_unknown, core_samples);
        failures += report("m_axis_tlast", m_axis_tlast_unknown, core_samples);
        failures += report("hreadyout", hreadyout_unknown, fabric_samples);
        failures += report("hresp", hresp_unknown, fabric_samples);
        if (failures == 0 && core_samples > 0 && fabric_samples > 0) begin
            $display("XCHECK PASS");
        end else begin
            $display("XCHECK FAIL: %0d control outputs unknown after reset", failures);
            $error("control output unknown after reset");
        end
        $finish;
    end

endmodule
