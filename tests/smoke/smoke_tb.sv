// Directed smoke test of the core RTL: a short program whose results leave
// through the result stream, run with random packet gaps and back-pressure
`timescale 1ns / 1ps

module smoke_tb;
    import jura_pkg::*;

    localparam logic [4:0] RING = 5'h10;

    logic        clk = 1'b0;
    logic        hclk = 1'b0;
    logic        rst_n = 1'b0;
    logic        hresetn = 1'b0;
    logic        pkt_valid = 1'b0;
    logic        pkt_ready;
    logic [95:0] pkt_slot = '0;
    logic [1:0]  pkt_rot = '0;
    logic [7:0]  pkt_flags;
    logic        s_axis_tvalid = 1'b0;
    logic        s_axis_tready;
    logic [31:0] s_axis_tdata = '0;
    logic        s_axis_tlast = 1'b0;
    logic        m_axis_tvalid;
    logic        m_axis_tready = 1'b0;
    logic [31:0] m_axis_tdata;
    logic        m_axis_tlast;
    logic        hsel = 1'b0;
    logic [13:0] haddr = '0;
    logic [1:0]  htrans = '0;
    logic        hwrite = 1'b0;
    logic [2:0]  hsize = 3'd2;
    logic [31:0] hwdata = '0;
    logic        hready;
    logic        hreadyout;
    logic        hresp;
    logic [31:0] hrdata;
    logic [7:0]  scan_out;

    int errors = 0;
    int seed = 1;
    int gap_percent = 0;
    int stall_percent = 0;

    always #4.3475 clk = ~clk;
    always #10 hclk = ~hclk;
    assign hready = hreadyout;

    jura_dsp dut (
        .clk, .rst_n, .hclk, .hresetn,
        .pkt_valid, .pkt_ready, .pkt_slot, .pkt_rot, .pkt_flags,
        .s_axis_tvalid, .s_axis_tready, .s_axis_tdata, .s_axis_tlast,
        .m_axis_tvalid, .m_axis_tready, .m_axis_tdata, .m_axis_tlast,
        .hsel, .haddr, .htrans, .hwrite, .hsize, .hwdata, .hready, .hreadyout, .hresp, .hrdata,
        .scan_en (1'b0), .test_mode (1'b0), .scan_in (8'd0), .scan_out
    );

    // slot encodings
    function automatic logic [23:0] ls_ld(logic [4:0] d, logic [3:0] p, logic [1:0] mode, logic [7:0] step);
        return {LS_LD, d, p, mode, step};
    endfunction
    function automatic logic [23:0] ls_st(logic [4:0] s, logic [3:0] p, logic [1:0] mode, logic [7:0] step);
        return {LS_ST, s, p, mode, step};
    endfunction
    function automatic logic [23:0] ls_modp(logic [3:0] p, logic [1:0] mode, logic [7:0] step);
        return {LS_MODP, 5'd0, p, mode, step};
    endfunction
    function automatic logic [23:0] ls_ldi(logic [4:0] d, logic [13:0] imm);
        return {LS_LDI, d, imm};
    endfunction
    function automatic logic [23:0] ls_ldih(logic [4:0] d, logic [13:0] imm);
        return {LS_LDIH, d, imm};
    endfunction
    function automatic logic [23:0] ls_mov(logic [4:0] d, logic [4:0] s);
        return {LS_MOV, d, s, 9'd0};
    endfunction
    function automatic logic [23:0] ls_in(logic [4:0] d);
        return {LS_IN, d, 14'd0};
    endfunction
    function automatic logic [23:0] ls_out(logic [4:0] s, logic last);
        return {LS_OUT, s, last, 13'd0};
    endfunction
    function automatic logic [23:0] mac_dual(logic [3:0] flags, logic [3:0] a, logic [4:0] x, logic [1:0] cstep,
                                             logic ysel, logic [4:0] yr);
        return {1'b1, flags, a, x, cstep, ysel, yr, 2'd0};
    endfunction
    function automatic logic [23:0] mac_alu(logic [4:0] op, logic [4:0] d, logic [4:0] a, logic [4:0] b);
        return {op, d, a, b, 4'd0};
    endfunction
    function automatic logic [23:0] mac_tst(logic [1:0] f, logic [4:0] a, logic [1:0] cond);
        return {MAC_TST, f, 3'd0, a, cond, 7'd0};
    endfunction
    function automatic logic [23:0] mac_setcp(logic [7:0] base, logic [7:0] length);
        return {MAC_SETCP, base, length, 3'd0};
    endfunction
    function automatic logic [23:0] mac_ldi(logic [4:0] d, logic [13:0] imm);
        return {MAC_LDI, d, imm};
    endfunction

    // bit-reverse visits and coefficient words
    logic [10:0] bitrev_order[8] = '{11'h4, 11'h2, 11'h6, 11'h1, 11'h5, 11'h3, 11'h7, 11'h0};
    logic [31:0] coefficients[4] = '{32'h0001_0002, 32'hFFFF_0003, 32'h7FFF_8000, 32'h0100_0100};

    // x = 0x40001000 against each coefficient, twice round the window
    function automatic logic [31:0] coefficient_sum();
        longint total = 0;
        for (int round = 0; round < 2; round++) begin
            foreach (coefficients[i]) begin
                total += 2 * longint'(16'sh4000) * longint'($signed(coefficients[i][31:16]));
                total += 2 * longint'(16'sh1000) * longint'($signed(coefficients[i][15:0]));
            end
        end
        return total[31:0];
    endfunction

    // program and expected results
    typedef struct packed {
        logic [1:0] rot;
        logic [3:0][23:0] slot;
        logic checkpoint;
        logic [7:0] flags;
    } packet_t;

    packet_t packets[$];
    logic [32:0] expected[$];

    task automatic issue(input logic [23:0] s0, input logic [23:0] s1, input logic [23:0] s2,
                         input logic [23:0] s3, input logic [1:0] rot = 2'd0);
        packets.push_back('{rot: rot, slot: {s3, s2, s1, s0}, checkpoint: 1'b0, flags: 8'd0});
    endtask

    task automatic drain(input int count = 3);
        repeat (count) issue(24'd0, 24'd0, 24'd0, 24'd0);
    endtask

    task automatic checkpoint(input logic [7:0] flags);
        drain(4);
        packets.push_back('{rot: 2'd0, slot: '0, checkpoint: 1'b1, flags: flags});
    endtask

    task automatic expect_word(input logic [31:0] word, input logic last = 1'b0);
        expected.push_back({last, word});
    endtask

    task automatic build_program();
        // immediates, private and ring registers, LDIH
        issue(ls_ldi(RING | 1, 14'h1234), ls_ldi(5'd2, -14'sd5), mac_ldi(RING | 3, 14'd77), mac_ldi(5'd4, -14'sd1));
        issue(ls_ldi(5'd3, 14'h0ABC), 24'd0, 24'd0, 24'd0);
        drain();
        issue(ls_out(RING | 1, 1'b0), ls_out(5'd2, 1'b1), 24'd0, mac_alu(MAC_MOV, RING | 5, 5'd4, 5'd0));
        expect_word(32'h0000_1234);
        expect_word(32'hFFFF_FFFB, 1'b1);
        issue(ls_ldih(5'd3, 14'h2345), 24'd0, 24'd0, 24'd0);
        drain();
        issue(ls_out(RING | 3, 1'b0), ls_out(RING | 5, 1'b0), 24'd0, 24'd0, 2'd2);
        expect_word(32'd77);
        expect_word(32'hFFFF_FFFF);
        issue(ls_out(5'd3, 1'b0), 24'd0, 24'd0, 24'd0);
        expect_word(32'h8D14_0ABC);

        // an index at or above REG_ENTRIES reads zero, its write is dropped
        issue(ls_ldi(RING | 9, 14'd5), 24'd0, 24'd0, 24'd0);
        drain();
        issue(ls_out(RING | 9, 1'b0), ls_mov(5'd9, 5'd2), 24'd0, 24'd0);
        expect_word(REG_ENTRIES > 9 ? 32'd5 : 32'd0);

        // bank conflicts: 0x100 and 0x104 share bank 0
        issue(ls_ldi(5'd0, 14'h100), ls_ldi(5'd0, 14'h104), 24'd0, 24'd0);
        issue(ls_ldi(5'd1, 14'h111), ls_ldi(5'd1, 14'h222), 24'd0, 24'd0);
        drain();
        issue(ls_st(5'd1, 4'd0, MODE_LINEAR, 8'd1), ls_st(5'd1, 4'd0, MODE_LINEAR, 8'd1), 24'd0, 24'd0);
        issue(ls_modp(4'd0, MODE_LINEAR, -8'sd1), ls_modp(4'd0, MODE_LINEAR, -8'sd1), 24'd0, 24'd0);
        issue(ls_ld(5'd4, 4'd0, MODE_NONE, 8'd0), ls_ld(5'd4, 4'd0, MODE_NONE, 8'd0), 24'd0, 24'd0);
        drain();
        issue(ls_out(5'd4, 1'b0), ls_out(5'd4, 1'b0), 24'd0, 24'd0);
        expect_word(32'h111);
        expect_word(32'h222);

        // one word, every order of the two slots
        issue(ls_ldi(5'd5, 14'h200), ls_ldi(5'd5, 14'h200), 24'd0, 24'd0);
        drain();
        issue(ls_st(5'd1, 4'd5, MODE_NONE, 8'd0), ls_ld(5'd6, 4'd5, MODE_NONE, 8'd0), 24'd0, 24'd0);
        issue(ls_ld(5'd6, 4'd5, MODE_NONE, 8'd0), ls_st(5'd1, 4'd5, MODE_NONE, 8'd0), 24'd0, 24'd0);
        issue(ls_ld(5'd7, 4'd5, MODE_NONE, 8'd0), ls_ld(5'd7, 4'd5, MODE_NONE, 8'd0), 24'd0, 24'd0);
        issue(24'd0, ls_ldi(5'd1, 14'h333), 24'd0, 24'd0);
        drain();
        issue(ls_out(5'd6, 1'b0), ls_out(5'd6, 1'b0), 24'd0, 24'd0);
        expect_word(32'h111);
        expect_word(32'h111);
        issue(ls_out(5'd7, 1'b0), ls_out(5'd7, 1'b0), 24'd0, 24'd0);
        expect_word(32'h222);
        expect_word(32'h222);
        issue(ls_st(5'd1, 4'd5, MODE_NONE, 8'd0), ls_st(5'd1, 4'd5, MODE_NONE, 8'd0), 24'd0, 24'd0);
        issue(ls_ld(RING | 7, 4'd5, MODE_NONE, 8'd0), 24'd0, 24'd0, 24'd0);
        drain();
        issue(ls_out(RING | 7, 1'b0), 24'd0, 24'd0, 24'd0);
        expect_word(32'h333);

        // modulo: L = 20 at 0x100, then a step below zero
        issue(ls_ldi(5'd2, 14'h106), 24'd0, 24'd0, 24'd0);
        drain();
        issue(ls_ldih(5'd2, 14'h14), 24'd0, 24'd0, 24'd0);
        drain();
        issue(ls_ld(5'd3, 4'd2, MODE_MODULO, 8'd15), 24'd0, 24'd0, 24'd0);
        issue(ls_out(5'd2, 1'b0), 24'd0, 24'd0, 24'd0);
        expect_word(32'h0050_0101);
        issue(ls_modp(4'd2, MODE_MODULO, -8'sd5), 24'd0, 24'd0, 24'd0);
        issue(ls_out(5'd2, 1'b0), 24'd0, 24'd0, 24'd0);
        expect_word(32'h0050_0110);

        // bit-reverse: L = 8 at 0x40
        issue(ls_ldi(5'd3, 14'h40), 24'd0, 24'd0, 24'd0);
        drain();
        issue(ls_ldih(5'd3, 14'h8), 24'd0, 24'd0, 24'd0);
        drain();
        foreach (bitrev_order[i]) begin
            issue(ls_modp(4'd3, MODE_BITREV, 8'd1), 24'd0, 24'd0, 24'd0);
            issue(ls_out(5'd3, 1'b0), 24'd0, 24'd0, 24'd0);
            expect_word(32'h0020_0040 | bitrev_order[i]);
        end

        // dual multiply from ring registers, back to back into one accumulator
        issue(ls_ldi(RING | 1, 14'h1000), 24'd0, 24'd0, 24'd0);
        issue(ls_ldi(RING | 2, 14'h0800), 24'd0, 24'd0, 24'd0);
        drain();
        issue(ls_ldih(RING | 1, 14'h1000), 24'd0, 24'd0, 24'd0);
        issue(ls_ldih(RING | 2, 14'h0800), 24'd0, 24'd0, 24'd0);
        drain();
        issue(24'd0, 24'd0, mac_dual(4'b0000, 4'd1, RING | 1, 2'd0, 1'b1, RING | 2), 24'd0, 2'd2);
        issue(24'd0, 24'd0, mac_dual(4'b1000, 4'd1, RING | 1, 2'd0, 1'b1, RING | 2), 24'd0, 2'd2);
        issue(24'd0, 24'd0, mac_dual(4'b1001, 4'd1, RING | 1, 2'd0, 1'b1, RING | 2), 24'd0, 2'd2);
        issue(24'd0, 24'd0, mac_dual(4'b1100, 4'd1, RING | 1, 2'd0, 1'b1, RING | 2), 24'd0, 2'd2);
        drain();
        issue(24'd0, 24'd0, mac_alu(MAC_MOV, RING | 4, 5'd1, 5'd0), 24'd0);
        drain();
        issue(ls_out(RING | 4, 1'b0), 24'd0, 24'd0, 24'd0, 2'd2);
        expect_word(32'h3900_0000);

        // -1.0 x -1.0 twice gives 2.0, saturated toward a ring register
        issue(24'd0, 24'd0, mac_ldi(5'd2, 14'd1), 24'd0);
        drain();
        issue(24'd0, 24'd0, mac_alu(MAC_SHL, RING | 6, 5'd2, 5'd15), 24'd0);
        drain();
        issue(ls_ldih(RING | 6, 14'h2000), 24'd0, 24'd0, 24'd0, 2'd2);
        drain();
        issue(24'd0, 24'd0, mac_dual(4'b0000, 4'd3, RING | 6, 2'd0, 1'b1, RING | 6), 24'd0);
        drain();
        issue(24'd0, 24'd0, mac_alu(MAC_MOV, RING | 7, 5'd3, 5'd0), 24'd0);
        checkpoint(8'h10);
        issue(ls_out(RING | 7, 1'b0), 24'd0, 24'd0, 24'd0, 2'd2);
        expect_word(32'h7FFF_FFFF);
        issue(24'd0, 24'd0, mac_alu(MAC_PACK, RING | 0, 5'd3, 5'd2), 24'd0);
        drain();
        issue(ls_out(RING | 0, 1'b0), 24'd0, 24'd0, 24'd0, 2'd2);
        expect_word(32'h7FFF_0000);

        // ALU on MAC1, rounding shifts and a test flag
        issue(24'd0, 24'd0, 24'd0, mac_ldi(5'd1, 14'd1000));
        issue(24'd0, 24'd0, 24'd0, mac_ldi(5'd2, -14'sd3000));
        issue(24'd0, 24'd0, 24'd0, mac_ldi(5'd3, -14'sd5));
        issue(24'd0, 24'd0, 24'd0, mac_ldi(5'd4, 14'd7));
        drain();
        issue(24'd0, 24'd0, 24'd0, mac_alu(MAC_ADD, RING | 1, 5'd1, 5'd2));
        issue(24'd0, 24'd0, 24'd0, mac_alu(MAC_SUB, RING | 2, 5'd1, 5'd2));
        issue(24'd0, 24'd0, 24'd0, mac_alu(MAC_SHR, RING | 3, 5'd3, 5'd1));
        issue(24'd0, 24'd0, 24'd0, mac_alu(MAC_SHR, RING | 4, 5'd4, 5'd2));
        issue(24'd0, 24'd0, 24'd0, mac_tst(2'd2, 5'd2, 2'd1));
        checkpoint(8'h14);
        for (int r = 1; r <= 4; r++) begin
            issue(ls_out(RING | 5'(r), 1'b0), 24'd0, 24'd0, 24'd0, 2'd3);
        end
        expect_word(-32'sd2000);
        expect_word(32'd4000);
        expect_word(-32'sd2);
        expect_word(32'd2);

        // samples in, the older to LS0, tlast to the flags
        issue(ls_in(RING | 5), ls_in(5'd5), 24'd0, 24'd0);
        issue(24'd0, ls_in(RING | 6), 24'd0, 24'd0);
        checkpoint(8'hD4);
        issue(ls_out(RING | 5, 1'b0), ls_out(5'd5, 1'b0), 24'd0, 24'd0);
        issue(24'd0, ls_out(RING | 6, 1'b1), 24'd0, 24'd0);
        expect_word(32'hA000_0001);
        expect_word(32'hA000_0002);
        expect_word(32'hA000_0003, 1'b1);

        // coefficients loaded over the bus, a four-tap window stepped forward twice round
        issue(24'd0, 24'd0, mac_setcp(8'd0, 8'd4), 24'd0);
        issue(ls_ldi(RING | 1, 14'h1000), 24'd0, 24'd0, 24'd0);
        drain();
        issue(ls_ldih(RING | 1, 14'h1000), 24'd0, 24'd0, 24'd0);
        drain();
        issue(24'd0, 24'd0, mac_dual(4'b0000, 4'd5, RING | 1, 2'd1, 1'b0, 5'd0), 24'd0, 2'd2);
        repeat (7) issue(24'd0, 24'd0, mac_dual(4'b1000, 4'd5, RING | 1, 2'd1, 1'b0, 5'd0), 24'd0, 2'd2);
        drain();
        issue(24'd0, 24'd0, mac_alu(MAC_MOV, RING | 4, 5'd5, 5'd0), 24'd0);
        drain();
        issue(ls_out(RING | 4, 1'b1), 24'd0, 24'd0, 24'd0, 2'd2);
        expect_word(coefficient_sum(), 1'b1);

        // the stored words seen by the bus at the end
        checkpoint(8'hC4);
    endtask

    // bus transfers, one at a time
    task automatic ahb_transfer(input logic write, input logic [13:0] address, input logic [31:0] data,
                                output logic [31:0] read_data);
        @(posedge hclk);
        #1;
        hsel = 1'b1;
        htrans = 2'b10;
        hwrite = write;
        haddr = address;
        @(posedge hclk);
        while (!hreadyout) @(posedge hclk);
        #1;
        hsel = 1'b0;
        htrans = 2'b00;
        hwdata = data;
        @(posedge hclk);
        while (!hreadyout) @(posedge hclk);
        read_data = hrdata;
        if (hresp) begin
            $display("ERROR: bus transfer at %h answered ERROR", address);
            errors++;
        end
    endtask

    // bus reads that meet the packets, checked against words that no packet writes
    logic program_done = 1'b0;

    task automatic bus_traffic();
        logic [31:0] word;
        while (!program_done) begin
            ahb_transfer(1'b0, 14'h1FC0, 32'd0, word);
            if (word !== 32'hCAFE_F00D) begin
                $display("ERROR: bus read of word 0x7F0 gave %h", word);
                errors++;
            end
            ahb_transfer(1'b0, 14'h2004, 32'd0, word);
            if (word !== coefficients[1]) begin
                $display("ERROR: bus read of coefficient 1 gave %h", word);
                errors++;
            end
        end
    endtask

    // edges at which an X register takes its word from the capture register
    int hold_cycles[4] = '{0, 0, 0, 0};

    always @(posedge clk) begin
        hold_cycles[0] += int'(dut.g_ls[0].u_ls.x_use_capture && !dut.advance);
        hold_cycles[1] += int'(dut.g_ls[1].u_ls.x_use_capture && !dut.advance);
        hold_cycles[2] += int'(dut.g_mac[0].u_mac.x_use_capture && !dut.advance);
        hold_cycles[3] += int'(dut.g_mac[1].u_mac.x_use_capture && !dut.advance);
    end

    // packet driver with random gaps
    task automatic run_program();
        foreach (packets[i]) begin
            if (packets[i].checkpoint) begin
                repeat (12) @(posedge clk);
                if (pkt_flags !== packets[i].flags) begin
                    $display("ERROR: flags %h, expected %h at packet %0d", pkt_flags, packets[i].flags, i);
                    errors++;
                end
                continue;
            end
            while ($urandom_range(99) < gap_percent) begin
                @(posedge clk);
                #1;
            end
            pkt_valid = 1'b1;
            pkt_slot = packets[i].slot;
            pkt_rot = packets[i].rot;
            @(posedge clk);
            while (!pkt_ready) @(posedge clk);
            #1;
            pkt_valid = 1'b0;
            pkt_slot = {4{24'hDEAD}};
        end
    endtask

    // result monitor with random back-pressure
    always @(posedge clk) begin
        if (m_axis_tvalid && m_axis_tready) begin
            if (expected.size() == 0) begin
                $display("ERROR: unexpected result %h", m_axis_tdata);
                errors++;
            end else begin
                if ({m_axis_tlast, m_axis_tdata} !== expected[0]) begin
                    $display("ERROR: result %b %h, expected %b %h", m_axis_tlast, m_axis_tdata, expected[0][32],
                             expected[0][31:0]);
                    errors++;
                end
                void'(expected.pop_front());
            end
        end
        #1;
        m_axis_tready <= $urandom_range(99) >= stall_percent;
    end

    // samples
    task automatic send_samples();
        for (int i = 1; i <= 3; i++) begin
            @(posedge clk);
            #1;
            s_axis_tvalid = 1'b1;
            s_axis_tdata = 32'hA000_0000 | i;
            s_axis_tlast = i != 2;
            @(posedge clk);
            while (!s_axis_tready) @(posedge clk);
            #1;
            s_axis_tvalid = 1'b0;
        end
    endtask

    initial begin
        logic [31:0] word;

        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("gap=%d", gap_percent));
        void'($value$plusargs("stall=%d", stall_percent));
        void'($urandom(seed));
        build_program();

        repeat (20) @(posedge clk);
        #1;
        rst_n = 1'b1;
        hresetn = 1'b1;
        repeat (6) @(posedge clk);

        foreach (coefficients[i]) begin
            ahb_transfer(1'b1, 14'h2000 + 14'(4 * i), coefficients[i], word);
        end
        ahb_transfer(1'b0, 14'h2008, 32'd0, word);
        if (word !== coefficients[2]) begin
            $display("ERROR: coefficient read back %h", word);
            errors++;
        end

        ahb_transfer(1'b1, 14'h1FC0, 32'hCAFE_F00D, word);
        fork
            begin
                run_program();
                program_done = 1'b1;
            end
            send_samples();
            bus_traffic();
        join

        ahb_transfer(1'b0, 14'h0800, 32'd0, word);
        if (word !== 32'h333) begin
            $display("ERROR: bus read of word 0x200 gave %h", word);
            errors++;
        end
        ahb_transfer(1'b1, 14'h0804, 32'h5555_AAAA, word);
        ahb_transfer(1'b0, 14'h0804, 32'd0, word);
        if (word !== 32'h5555_AAAA) begin
            $display("ERROR: bus write and read of word 0x201 gave %h", word);
            errors++;
        end

        repeat (40) @(posedge clk);
        if (expected.size() != 0) begin
            $display("ERROR: %0d results missing", expected.size());
            errors++;
        end
        if (errors == 0) begin
            $display("SMOKE PASS seed=%0d gap=%0d stall=%0d, holds LS0 %0d LS1 %0d MAC0 %0d MAC1 %0d", seed,
                     gap_percent, stall_percent, hold_cycles[0], hold_cycles[1], hold_cycles[2], hold_cycles[3]);
        end else begin
            $display("SMOKE FAIL with %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #2ms;
        $display("SMOKE FAIL: watchdog");
        $finish;
    end

endmodule
