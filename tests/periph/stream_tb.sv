// Directed test of the stream FIFOs and the core reset synchronizer
`timescale 1ns/1ps

module stream_tb;
    import jura_pkg::*;

    typedef struct {
        logic [31:0] data;
        logic        last;
    } word_t;

    // clock and reset
    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic test_mode = 1'b0;
    int   seed;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
    end

    initial begin
        forever begin
            #4.347 clk = 1'b1;
            #4.348 clk = 1'b0;
        end
    end

    // design under test
    logic        mem_enable;
    logic        core_rst_n;

    logic        s_axis_tvalid = 1'b0;
    logic        s_axis_tready;
    logic [31:0] s_axis_tdata = '0;
    logic        s_axis_tlast = 1'b0;
    logic [2:0]  level;
    logic [31:0] in_first_data;
    logic        in_first_last;
    logic [31:0] in_second_data;
    logic        in_second_last;
    logic [1:0]  take = '0;

    logic        m_axis_tvalid;
    logic        m_axis_tready = 1'b0;
    logic [31:0] m_axis_tdata;
    logic        m_axis_tlast;
    logic [2:0]  space;
    logic [1:0]  put = '0;
    logic [31:0] out_first_data = '0;
    logic        out_first_last = 1'b0;
    logic [31:0] out_second_data = '0;
    logic        out_second_last = 1'b0;

    jura_reset_sync u_reset (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .mem_enable (mem_enable),
        .core_rst_n (core_rst_n)
    );

    jura_stream_in u_in (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (1'b0),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tlast  (s_axis_tlast),
        .level         (level),
        .first_data    (in_first_data),
        .first_last    (in_first_last),
        .second_data   (in_second_data),
        .second_last   (in_second_last),
        .take          (take)
    );

    jura_stream_out u_out (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (1'b0),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tlast  (m_axis_tlast),
        .space         (space),
        .put           (put),
        .first_data    (out_first_data),
        .first_last    (out_first_last),
        .second_data   (out_second_data),
        .second_last   (out_second_last)
    );

    // check counters
    int passed = 0;
    int failed = 0;

    function automatic void check(input bit condition, input string message);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL %0t: %s", $time, message);
        end
    endfunction

    // traffic settings
    int  source_percent = 70;
    int  take_percent = 70;
    int  put_percent = 70;
    int  sink_percent = 70;
    bit  steady = 1'b0;
    int  pushed = 0;
    int  taken = 0;
    int  out_put = 0;
    int  popped = 0;

    word_t in_queue [$];
    logic  ready_expected = 1'b0;
    word_t out_queue [$];

    function automatic int smaller(input int a, input int b);
        return a < b ? a : b;
    endfunction

    function automatic int chosen(input int percent, input int most);
        if (most == 0 || $urandom_range(0, 99) >= percent) begin
            return 0;
        end
        return steady ? 1 : $urandom_range(1, most);
    endfunction

    // The core reset is unknown until the synchronizer has seen three edges,
    // and two-state simulation applies it at the first edge.
    bit started = 1'b0;

    always @(posedge clk) begin
        started <= 1'b1;
    end

    // sample FIFO
    always @(posedge clk) begin
        if (core_rst_n !== 1'b1) begin
            if (started && core_rst_n === 1'b0) begin
                check(!s_axis_tready && level == 3'd0, "sample FIFO not held empty in reset");
            end
            in_queue.delete();
            ready_expected = 1'b0;
            take <= 2'd0;
        end else begin
            check(level == 3'(in_queue.size()), $sformatf("level %0d with %0d samples stored", level, in_queue.size()));
            check(s_axis_tready == ready_expected, "s_axis_tready does not follow the free entries");
            if (in_queue.size() > 0) begin
                check(in_first_data == in_queue[0].data && in_first_last == in_queue[0].last, "oldest sample wrong");
            end
            if (in_queue.size() > 1) begin
                check(in_second_data == in_queue[1].data && in_second_last == in_queue[1].last,
                      "next oldest sample wrong");
            end

            for (int i = 0; i < int'(take); i++) begin
                void'(in_queue.pop_front());
                taken++;
            end
            if (s_axis_tvalid && s_axis_tready) begin
                in_queue.push_back('{s_axis_tdata, s_axis_tlast});
                pushed++;
            end
            ready_expected = in_queue.size() < FIFO_DEPTH;
            take <= 2'(chosen(take_percent, smaller(2, in_queue.size())));
        end

        // AXI4-Stream source: a word stays until it is taken
        if (!s_axis_tvalid || s_axis_tready) begin
            s_axis_tvalid <= $urandom_range(0, 99) < source_percent;
            s_axis_tdata <= $urandom;
            s_axis_tlast <= 1'($urandom);
        end
    end

    // result FIFO
    always @(posedge clk) begin
        if (core_rst_n !== 1'b1) begin
            if (started && core_rst_n === 1'b0) begin
                check(!m_axis_tvalid && space == 3'(FIFO_DEPTH), "result FIFO not held empty in reset");
            end
            out_queue.delete();
            put <= 2'd0;
        end else begin
            check(space == 3'(FIFO_DEPTH - out_queue.size()),
                  $sformatf("space %0d with %0d results stored", space, out_queue.size()));
            check(m_axis_tvalid == (out_queue.size() > 0), "m_axis_tvalid does not follow the stored results");
            if (out_queue.size() > 0) begin
                check(m_axis_tdata == out_queue[0].data && m_axis_tlast == out_queue[0].last,
                      "result stream word wrong");
            end

            if (m_axis_tvalid && m_axis_tready) begin
                void'(out_queue.pop_front());
                popped++;
            end
            if (put != 2'd0) begin
                out_queue.push_back('{out_first_data, out_first_last});
                out_put++;
            end
            if (put == 2'd2) begin
                out_queue.push_back('{out_second_data, out_second_last});
                out_put++;
            end
            put <= 2'(chosen(put_percent, smaller(2, FIFO_DEPTH - out_queue.size())));
        end
        out_first_data <= $urandom;
        out_first_last <= 1'($urandom);
        out_second_data <= $urandom;
        out_second_last <= 1'($urandom);
        m_axis_tready <= $urandom_range(0, 99) < sink_percent;
    end

    // core reset synchronizer
    task automatic check_reset_sync();
        // assertion: memory enables off at the second edge, registers at the third
        @(negedge clk);
        #($urandom_range(0, 4000) * 0.001);
        rst_n = 1'b0;
        @(posedge clk);
        #0.1;
        check(mem_enable && core_rst_n, "reset acted at the first edge");
        @(posedge clk);
        #0.1;
        check(!mem_enable && core_rst_n, "memory enables not off alone at the second edge");
        @(posedge clk);
        #0.1;
        check(!mem_enable && !core_rst_n, "core not in reset at the third edge");
        repeat (16) @(posedge clk);

        // release at the third edge
        #($urandom_range(0, 8000) * 0.001);
        rst_n = 1'b1;
        @(posedge clk);
        #0.1;
        check(!mem_enable && !core_rst_n, "reset released at the first edge");
        @(posedge clk);
        #0.1;
        check(mem_enable && !core_rst_n, "memory enables not on alone at the second edge");
        @(posedge clk);
        #0.1;
        check(mem_enable && core_rst_n, "core not out of reset at the third edge");
    endtask

    task automatic check_bypass();
        test_mode = 1'b1;
        #1.3;
        rst_n = 1'b0;
        #0.1;
        check(!mem_enable && !core_rst_n, "test mode does not pass the reset straight through");
        #2.0;
        rst_n = 1'b1;
        #0.1;
        check(mem_enable && core_rst_n, "test mode does not pass the release straight through");
        repeat (3) @(posedge clk);
        test_mode = 1'b0;
    endtask

    task automatic measure(input string name, output int in_words, output int out_words);
        int in_start;
        int out_start;
        in_start = pushed;
        out_start = popped;
        repeat (200) @(posedge clk);
        in_words = pushed - in_start;
        out_words = popped - out_start;
        $display("%s: %0d samples in and %0d results out in 200 cycles", name, in_words, out_words);
    endtask

    // main sequence
    int in_words;
    int out_words;

    initial begin
        repeat (5) @(posedge clk);
        rst_n = 1'b1;
        repeat (5) @(posedge clk);
        check_reset_sync();
        check_bypass();
        check_reset_sync();

        // random traffic with a core reset now and then
        for (int round = 0; round < 12; round++) begin
            source_percent = $urandom_range(20, 100);
            take_percent = $urandom_range(20, 100);
            put_percent = $urandom_range(20, 100);
            sink_percent = $urandom_range(20, 100);
            repeat ($urandom_range(100, 400)) @(posedge clk);
            if (round % 3 == 2) begin
                #($urandom_range(0, 8000) * 0.001);
                rst_n = 1'b0;
                repeat ($urandom_range(16, 30)) @(posedge clk);
                #($urandom_range(0, 8000) * 0.001);
                rst_n = 1'b1;
            end
        end

        // one word a cycle in and out
        source_percent = 100;
        take_percent = 100;
        put_percent = 100;
        sink_percent = 100;
        steady = 1'b1;
        repeat (20) @(posedge clk);
        measure("steady stream", in_words, out_words);
        check(in_words == 200 && out_words == 200, "streams below one word a cycle");
        steady = 1'b0;

        // full FIFOs hold their words
        take_percent = 0;
        sink_percent = 0;
        repeat (20) @(posedge clk);
        check(level == 3'(FIFO_DEPTH) && !s_axis_tready, "sample FIFO not full");
        check(space == 3'd0 && m_axis_tvalid, "result FIFO not full");
        take_percent = 100;
        sink_percent = 100;
        repeat (50) @(posedge clk);

        $display("seed %0d: %0d samples in, %0d taken, %0d results put, %0d out", seed, pushed, taken, out_put,
                 popped);
        $display("stream: %0d passed, %0d failed", passed, failed);
        if (failed > 0) begin
            $fatal(1, "TEST FAIL");
        end
        $display("TEST PASS");
        $finish;
    end

    initial begin
        #1ms;
        $fatal(1, "TEST FAIL: watchdog");
    end

endmodule
