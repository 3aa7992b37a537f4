// Self-checking top-level testbench of jura_dsp
module jura_tb;

    // The kit's cell models set `timescale 1ns/10ps, which would round the
    // clock edges when they are read before this file.
    timeunit 1ns;
    timeprecision 1ps;

    import jura_pkg::REG_ENTRIES;

    localparam int PACKET_ENTRIES = 8192;
    localparam int WORD_ENTRIES = 4096;
    localparam int MEMORY_WORDS = 'hA00;
    localparam int SCRATCH_FIRST = 'h700;
    localparam int SCRATCH_LAST = 'h7FF;
    localparam int WINDOW_SHORTEST = 400;

    localparam logic [13:0] ID_ADDRESS = 14'h3000;
    localparam logic [13:0] STATUS_ADDRESS = 14'h3004;
    localparam logic [31:0] ID_VALUE = {16'h4A44, 8'h01, 8'(REG_ENTRIES)};

    localparam int WATCHDOG_CYCLES = 4000;
    localparam int BUS_CYCLE_LIMIT = 400;
    localparam int ERROR_PRINT_LIMIT = 30;

    // random streams, one for each process so that each repeats on its own
    localparam int RANDOM_PACKETS = 0;
    localparam int RANDOM_SAMPLES = 1;
    localparam int RANDOM_RESULTS = 2;
    localparam int RANDOM_BUS = 3;
    localparam int RANDOM_RESET = 4;
    localparam int RANDOM_PACKET_JUNK = 5;
    localparam int RANDOM_SAMPLE_JUNK = 6;
    localparam int RANDOM_BUS_JUNK = 7;
    localparam int RANDOM_CLOCKS = 8;
    localparam int RANDOM_STREAMS = 9;

    // expected bus responses
    localparam int EXPECT_OKAY = 0;
    localparam int EXPECT_ERROR = 1;
    localparam int EXPECT_EITHER = 2;

    // background bus traffic
    localparam int BACKGROUND_STABLE = 0;
    localparam int BACKGROUND_ANY = 1;
    localparam int BACKGROUND_RESET = 2;

    localparam logic [1:0] HTRANS_IDLE = 2'b00;
    localparam logic [1:0] HTRANS_BUSY = 2'b01;
    localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
    localparam logic [1:0] HTRANS_SEQ = 2'b11;

    // run settings
    string test_name = "workload";
    string case_dir = "tests/cases";
    string case_name = "";
    int seed = 1;
    real clk_period_ns = 8.695;
    real clk_half_ns = 4.3475;
    longint clk_period_ps = 8695;
    real hclk_half_ns = 10.0;
    real hclk_start_ns = 0.0;
    real time_limit_ns = 4.0e6;
    logic settings_ready = 1'b0;

    // ports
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
    logic [1:0]  htrans = HTRANS_IDLE;
    logic        hwrite = 1'b0;
    logic [2:0]  hsize = 3'd2;
    logic [31:0] hwdata = '0;
    logic        hready;
    logic        hreadyout;
    logic        hresp;
    logic [31:0] hrdata;

    logic [7:0]  scan_out;

    // another slave on the bus, which owns the data phase of transfers with hsel low
    logic other_phase = 1'b0;
    logic other_ready = 1'b1;
    int   other_waits_left = 0;

    assign hready = other_phase ? other_ready : hreadyout;

    jura_dsp dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .hclk          (hclk),
        .hresetn       (hresetn),
        .pkt_valid     (pkt_valid),
        .pkt_ready     (pkt_ready),
        .pkt_slot      (pkt_slot),
        .pkt_rot       (pkt_rot),
        .pkt_flags     (pkt_flags),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tlast  (s_axis_tlast),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tlast  (m_axis_tlast),
        .hsel          (hsel),
        .haddr         (haddr),
        .htrans        (htrans),
        .hwrite        (hwrite),
        .hsize         (hsize),
        .hwdata        (hwdata),
        .hready        (hready),
        .hreadyout     (hreadyout),
        .hresp         (hresp),
        .hrdata        (hrdata),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    // protocol checkers
    int result_stream_errors;
    int bus_response_errors;

    jura_stream_check #(
        .NAME ("m_axis")
    ) u_result_check (
        .clk    (clk),
        .enable (rst_n),
        .tvalid (m_axis_tvalid),
        .tready (m_axis_tready),
        .tdata  (m_axis_tdata),
        .tlast  (m_axis_tlast),
        .errors (result_stream_errors)
    );

    jura_ahb_check u_bus_check (
        .hclk      (hclk),
        .hresetn   (hresetn),
        .hreadyout (hreadyout),
        .hresp     (hresp),
        .errors    (bus_response_errors)
    );

    // error count
    int error_count = 0;

    function automatic void fail(string message);
        error_count++;
        if (error_count <= ERROR_PRINT_LIMIT) begin
            $display("ERROR %0.3f ns, test %s, case %s: %s", $realtime, test_name, case_name, message);
        end
    endfunction

    function automatic void finish_run();
        int total = error_count + result_stream_errors + bus_response_errors;
        if (total == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors in test %s", total, test_name);
            $display("BENCH FAIL");
            $error("test %s failed", test_name);
        end
        $finish;
    endfunction

    // random numbers (xorshift32), seeded from +seed and the test name
    logic [31:0] random_state [RANDOM_STREAMS];

    function automatic logic [31:0] random_word(int stream);
        logic [31:0] x = random_state[stream];
        x ^= x << 13;
        x ^= x >> 17;
        x ^= x << 5;
        random_state[stream] = x;
        return x;
    endfunction

    function automatic int random_below(int stream, int limit);
        return int'(random_word(stream) % limit);
    endfunction

    function automatic void seed_random();
        logic [31:0] mix = 32'h811C9DC5 ^ (32'(seed) * 32'h9E3779B1);
        for (int i = 0; i < test_name.len(); i++) begin
            mix = (mix ^ 32'(test_name[i])) * 32'h01000193;
        end
        for (int stream = 0; stream < RANDOM_STREAMS; stream++) begin
            random_state[stream] = (mix ^ (32'(stream + 1) * 32'h27D4EB2F)) | 32'h1;
            repeat (4) void'(random_word(stream));
        end
    endfunction

    // A gap is a run of idle cycles, started with the given chance and up to the given length
    int gap_left [RANDOM_STREAMS];

    function automatic logic gap_now(int stream, int percent, int longest);
        if (gap_left[stream] > 0) begin
            gap_left[stream]--;
            return 1'b1;
        end
        if (percent > 0 && random_below(stream, 100) < percent) begin
            gap_left[stream] = random_below(stream, longest);
            return 1'b1;
        end
        return 1'b0;
    endfunction

    // clocks
    longint clk_edges = 0;
    longint hclk_edges = 0;

    // Each edge falls on a whole picosecond, so that every period is the same
    initial begin : core_clock
        wait (settings_ready);
        forever begin
            clk_edges++;
            #(real'((clk_edges * clk_period_ps + 1) / 2) / 1000.0 - $realtime);
            clk = ~clk;
        end
    end

    initial begin : fabric_clock
        wait (settings_ready);
        forever begin
            hclk_edges++;
            #(hclk_start_ns + hclk_edges * hclk_half_ns - $realtime);
            hclk = ~hclk;
        end
    end

    // clock period as simulated, which a coarser time precision would round
    real clk_last_rise_ns = -1.0;
    real clk_shortest_ns = 1.0e9;
    real clk_longest_ns = 0.0;

    always @(posedge clk) begin : period_measure
        real period;
        if (clk_last_rise_ns >= 0.0) begin
            period = $realtime - clk_last_rise_ns;
            if (period < clk_shortest_ns) clk_shortest_ns = period;
            if (period > clk_longest_ns) clk_longest_ns = period;
        end
        clk_last_rise_ns = $realtime;
    end

    function automatic void check_clock_period();
        real wanted = real'(clk_period_ps) / 1000.0;
        $display("clk period as simulated: %0.4f to %0.4f ns", clk_shortest_ns, clk_longest_ns);
        if (clk_shortest_ns < wanted - 0.0005 || clk_longest_ns > wanted + 0.0005) begin
            fail($sformatf("clk period %0.4f to %0.4f ns, not the %0.3f ns asked for", clk_shortest_ns, clk_longest_ns, wanted));
        end
    endfunction

    // core reset tracking
    longint clk_cycle = 0;
    int reset_low_edges = 0;
    int reset_high_edges = 0;
    logic core_reset_seen = 1'b0;
    logic core_held = 1'b0;
    int core_reset_falls = 0;

    always @(posedge clk) begin : reset_tracking
        clk_cycle++;
        if (rst_n !== 1'b1) begin
            reset_high_edges = 0;
            if (reset_low_edges < 100000) reset_low_edges++;
            if (reset_low_edges >= 3) begin
                core_reset_seen = 1'b1;
                core_held = 1'b1;
            end
        end else begin
            reset_low_edges = 0;
            if (reset_high_edges < 100000) reset_high_edges++;
            if (reset_high_edges >= 3) core_held = 1'b0;
        end
    end

    always @(negedge rst_n) core_reset_falls++;

    // case files
    logic [99:0] packet_file [PACKET_ENTRIES];
    logic [11:0] flags_file [PACKET_ENTRIES];
    logic [7:0]  bank_file [PACKET_ENTRIES];
    logic [35:0] sample_file [WORD_ENTRIES];
    logic [35:0] result_file [WORD_ENTRIES];
    logic [47:0] memory_file [WORD_ENTRIES];
    logic [47:0] check_file [WORD_ENTRIES];
    logic [31:0] window_file [2];

    int packet_count = 0;
    int flags_count = 0;
    int bank_count = 0;
    int sample_count = 0;
    int result_count = 0;
    int memory_count = 0;
    int check_count = 0;
    int window_first = -1;
    int window_last = -1;

    // memory words that the case gives, and those that keep their value through the program
    logic [31:0] memory_value [MEMORY_WORDS];
    logic        memory_listed [MEMORY_WORDS];
    logic        memory_checked [MEMORY_WORDS];
    int          stable_words [MEMORY_WORDS];
    int          stable_count = 0;

    function automatic logic file_exists(string path);
        int handle = $fopen(path, "r");
        if (handle == 0) return 1'b0;
        $fclose(handle);
        return 1'b1;
    endfunction

    task automatic load_case(string name);
        string base = {case_dir, "/", name};
        string missing = "";
        case_name = name;

        foreach (packet_file[i]) packet_file[i] = '0;
        foreach (flags_file[i]) flags_file[i] = '0;
        foreach (bank_file[i]) bank_file[i] = '0;
        foreach (sample_file[i]) sample_file[i] = '0;
        foreach (result_file[i]) result_file[i] = '0;
        foreach (memory_file[i]) memory_file[i] = '0;
        foreach (check_file[i]) check_file[i] = '0;
        window_file[0] = '1;
        window_file[1] = '1;

        foreach (memory_value[i]) memory_value[i] = '0;
        foreach (memory_listed[i]) memory_listed[i] = 1'b0;
        foreach (memory_checked[i]) memory_checked[i] = 1'b0;

        if (!file_exists({base, ".pkt"})) missing = {missing, " .pkt"};
        if (!file_exists({base, ".flg"})) missing = {missing, " .flg"};
        if (!file_exists({base, ".bnk"})) missing = {missing, " .bnk"};
        if (!file_exists({base, ".smp"})) missing = {missing, " .smp"};
        if (!file_exists({base, ".res"})) missing = {missing, " .res"};
        if (!file_exists({base, ".mem"})) missing = {missing, " .mem"};
        if (!file_exists({base, ".chk"})) missing = {missing, " .chk"};
        if (!file_exists({base, ".win"})) missing = {missing, " .win"};
        if (missing != "") begin
            fail({"case files missing:", missing, " (looked for ", base, ".*)"});
            finish_run();
        end

        $readmemh({base, ".pkt"}, packet_file);
        $readmemh({base, ".flg"}, flags_file);
        $readmemh({base, ".bnk"}, bank_file);
        $readmemh({base, ".smp"}, sample_file);
        $readmemh({base, ".res"}, result_file);
        $readmemh({base, ".mem"}, memory_file);
        $readmemh({base, ".chk"}, check_file);
        $readmemh({base, ".win"}, window_file);

        // each list ends at its first entry without the present bit
        packet_count = 0;
        while (packet_count < PACKET_ENTRIES && packet_file[packet_count][99] === 1'b1) packet_count++;
        flags_count = 0;
        while (flags_count < PACKET_ENTRIES && flags_file[flags_count][11] === 1'b1) flags_count++;
        bank_count = 0;
        while (bank_count < PACKET_ENTRIES && bank_file[bank_count][7] === 1'b1) bank_count++;
        sample_count = 0;
        while (sample_count < WORD_ENTRIES && sample_file[sample_count][35] === 1'b1) sample_count++;
        result_count = 0;
        while (result_count < WORD_ENTRIES && result_file[result_count][35] === 1'b1) result_count++;
        memory_count = 0;
        while (memory_count < WORD_ENTRIES && memory_file[memory_count][47] === 1'b1) memory_count++;
        check_count = 0;
        while (check_count < WORD_ENTRIES && check_file[check_count][47] === 1'b1) check_count++;
        window_first = int'(window_file[0]);
        window_last = int'(window_file[1]);

        if (packet_count == 0) fail("case has no packets");
        if (flags_count != packet_count) begin
            fail($sformatf("case has flags for %0d packets but %0d packets", flags_count, packet_count));
        end
        if (bank_count != packet_count) begin
            fail($sformatf("case has data banks for %0d packets but %0d packets", bank_count, packet_count));
        end
        if ($isunknown(window_file[0]) || $isunknown(window_file[1])
                || window_first < 0 || window_last < window_first || window_last >= packet_count) begin
            fail($sformatf("case window %0d to %0d does not fit its %0d packets", window_first, window_last, packet_count));
            window_first = -1;
            window_last = -1;
        end

        for (int i = 0; i < memory_count; i++) begin
            int word = int'(memory_file[i][43:32]);
            if (word >= MEMORY_WORDS) begin
                fail($sformatf("memory file names word %03h, outside the memories", word));
            end else begin
                memory_value[word] = memory_file[i][31:0];
                memory_listed[word] = 1'b1;
            end
        end
        for (int i = 0; i < check_count; i++) begin
            int word = int'(check_file[i][43:32]);
            if (word >= MEMORY_WORDS) begin
                fail($sformatf("check file names word %03h, outside the memories", word));
            end else if (memory_listed[word] && check_file[i][31:0] === memory_value[word]) begin
                memory_checked[word] = 1'b1;
            end
        end

        $display("case %s: %0d packets, %0d samples, %0d results, %0d memory words, %0d checked words, window %0d to %0d",
                 name, packet_count, sample_count, result_count, memory_count, check_count, window_first, window_last);
    endtask

    function automatic void collect_stable_words(logic skip_scratch);
        stable_count = 0;
        for (int word = 0; word < MEMORY_WORDS; word++) begin
            if (memory_listed[word] && !(skip_scratch && word >= SCRATCH_FIRST && word <= SCRATCH_LAST)) begin
                stable_words[stable_count] = word;
                stable_count++;
            end
        end
        if (stable_count == 0) fail("case lists no memory word for the bus to read");
    endfunction

    function automatic int random_stable_word();
        if (stable_count == 0) return 0;
        return stable_words[random_below(RANDOM_BUS, stable_count)];
    endfunction

    function automatic logic [13:0] word_address(int word);
        return {12'(word), 2'b00};
    endfunction

    function automatic logic [7:0] flags_after(int packet);
        if (packet < 0) return 8'h00;
        return flags_file[packet][7:0];
    endfunction

    function automatic int packet_macs(int packet);
        int macs = 0;
        for (int slot = 2; slot < 4; slot++) begin
            if (packet_file[packet][24 * slot + 23]) macs += 2;
        end
        return macs;
    endfunction

    // Memory accesses as the ports see them, for each bank. With the memory
    // monitor bound to the macros (RTL runs only), each checkpoint compares
    // them with the enabled cycles at the macro pins since the last one,
    // unless a reset of either domain came between, which may cut accesses
    // in flight.
    localparam int DATA_BANKS = 4;
    localparam int COEFFICIENT_BANKS = 2;

    logic memory_monitor_bound = 1'b0;
    logic accesses_exact = 1'b0;
    int   data_accesses [DATA_BANKS];
    int   coefficient_accesses [COEFFICIENT_BANKS];
    int   data_enables [DATA_BANKS];
    int   coefficient_enables [COEFFICIENT_BANKS];
    int   checkpoints_compared = 0;

    always @(rst_n or hresetn) accesses_exact = 1'b0;

    // The model gives the data bank of each LD and ST, since it follows the pointers
    function automatic void count_packet_accesses(int packet);
        for (int slot = 0; slot < 2; slot++) begin
            if (bank_file[packet][4 + slot]) data_accesses[bank_file[packet][2 * slot +: 2]]++;
        end
        for (int slot = 2; slot < 4; slot++) begin
            if (packet_file[packet][24 * slot + 23] && !packet_file[packet][24 * slot + 7]) coefficient_accesses[slot - 2]++;
        end
    endfunction

    function automatic void memory_checkpoint(string step);
        if (memory_monitor_bound && accesses_exact) begin
            for (int bank = 0; bank < DATA_BANKS; bank++) begin
                if (data_enables[bank] != data_accesses[bank]) begin
                    fail($sformatf("%s: data bank %0d enabled in %0d cycles for %0d accesses",
                                   step, bank, data_enables[bank], data_accesses[bank]));
                end
            end
            for (int bank = 0; bank < COEFFICIENT_BANKS; bank++) begin
                if (coefficient_enables[bank] != coefficient_accesses[bank]) begin
                    fail($sformatf("%s: coefficient bank %0d enabled in %0d cycles for %0d accesses",
                                   step, bank, coefficient_enables[bank], coefficient_accesses[bank]));
                end
            end
            checkpoints_compared++;
        end
        foreach (data_accesses[bank]) data_accesses[bank] = 0;
        foreach (coefficient_accesses[bank]) coefficient_accesses[bank] = 0;
        foreach (data_enables[bank]) data_enables[bank] = 0;
        foreach (coefficient_enables[bank]) coefficient_enables[bank] = 0;
        accesses_exact = 1'b1;
    endfunction

    // traffic settings
    int   traffic_generation = 0;
    logic traffic_enabled = 1'b0;
    logic junk_enabled = 1'b0;
    int   packet_gap_percent = 0;
    int   packet_gap_longest = 1;
    int   sample_gap_percent = 0;
    int   sample_gap_longest = 1;
    int   result_stall_percent = 0;
    int   result_stall_longest = 1;

    // packet source and flags check
    int     packet_generation = 0;
    int     packet_next = 0;
    int     packets_accepted = 0;
    int     packet_events = 0;
    logic   packet_taken = 1'b0;
    longint window_first_cycle = -1;
    longint window_last_cycle = -1;
    real    window_first_ns = 0.0;
    real    window_last_ns = 0.0;
    int     window_macs = 0;
    int     flags_newer_seen = 0;
    int     flags_older_seen = 0;
    int     packet_held_cycles = 0;
    int     skid_events = 0;

    function automatic void accept_packet(int packet);
        logic [7:0] older = flags_after(packet - 5);
        logic [7:0] newer = flags_after(packet - 4);
        if (older !== newer && pkt_flags === newer) flags_newer_seen++;
        if (older !== newer && pkt_flags === older) flags_older_seen++;
        if (pkt_flags !== older && pkt_flags !== newer) begin
            fail($sformatf("packet %0d accepted with pkt_flags %h, expected %h (after packet %0d) or %h (after packet %0d)",
                           packet, pkt_flags, older, packet - 5, newer, packet - 4));
        end
        if (packet == window_first) begin
            window_first_cycle = clk_cycle + 1;
            window_first_ns = $realtime + clk_half_ns;
            window_macs = 0;
        end
        if (packet >= window_first && packet <= window_last) window_macs += packet_macs(packet);
        if (packet == window_last) begin
            window_last_cycle = clk_cycle + 1;
            window_last_ns = $realtime + clk_half_ns;
        end
        count_packet_accesses(packet);
        packets_accepted++;
        packet_events++;
    endfunction

    always @(negedge clk) begin : packet_source
        if (packet_generation != traffic_generation) begin
            packet_generation = traffic_generation;
            packet_next = 0;
            packets_accepted = 0;
            packet_taken = 1'b0;
            pkt_valid = 1'b0;
        end
        if (packet_taken) begin
            // pkt_ready low right after an acceptance: that packet waits in the skid register
            if (pkt_ready === 1'b0 && !core_held && rst_n === 1'b1) skid_events++;
            packet_taken = 1'b0;
            packet_next++;
            pkt_valid = 1'b0;
        end
        if (!pkt_valid) begin
            if (traffic_enabled && packet_next < packet_count
                    && !gap_now(RANDOM_PACKETS, packet_gap_percent, packet_gap_longest)) begin
                pkt_valid = 1'b1;
                {pkt_rot, pkt_slot} = packet_file[packet_next][97:0];
            end else if (junk_enabled) begin
                pkt_slot = {random_word(RANDOM_PACKET_JUNK), random_word(RANDOM_PACKET_JUNK), random_word(RANDOM_PACKET_JUNK)};
                pkt_rot = 2'(random_word(RANDOM_PACKET_JUNK));
            end
        end
        if (pkt_valid && pkt_ready === 1'b1) begin
            packet_taken = 1'b1;
            accept_packet(packet_next);
        end else if (pkt_valid && !core_held) begin
            packet_held_cycles++;
        end
    end

    // sample source
    int   sample_generation = 0;
    int   sample_next = 0;
    int   sample_events = 0;
    int   sample_held_cycles = 0;
    logic sample_taken = 1'b0;

    always @(negedge clk) begin : sample_source
        if (sample_generation != traffic_generation) begin
            sample_generation = traffic_generation;
            sample_next = 0;
            sample_taken = 1'b0;
            s_axis_tvalid = 1'b0;
        end
        if (sample_taken) begin
            sample_taken = 1'b0;
            sample_next++;
            s_axis_tvalid = 1'b0;
        end
        if (!s_axis_tvalid) begin
            if (traffic_enabled && sample_next < sample_count
                    && !gap_now(RANDOM_SAMPLES, sample_gap_percent, sample_gap_longest)) begin
                s_axis_tvalid = 1'b1;
                s_axis_tlast = sample_file[sample_next][32];
                s_axis_tdata = sample_file[sample_next][31:0];
            end else if (junk_enabled) begin
                s_axis_tdata = random_word(RANDOM_SAMPLE_JUNK);
                s_axis_tlast = 1'(random_word(RANDOM_SAMPLE_JUNK));
            end
        end
        if (s_axis_tvalid && s_axis_tready === 1'b1) begin
            sample_taken = 1'b1;
            sample_events++;
        end else if (s_axis_tvalid && !core_held) begin
            sample_held_cycles++;
        end
    end

    // result sink
    int result_generation = 0;
    int result_next = 0;
    int result_events = 0;
    int result_held_cycles = 0;
    logic results_frozen = 1'b0;

    function automatic void take_result();
        if ($isunknown({m_axis_tlast, m_axis_tdata})) begin
            fail($sformatf("result %0d unknown: %h, tlast %b", result_next, m_axis_tdata, m_axis_tlast));
        end else if (result_next >= result_count) begin
            fail($sformatf("result %0d unexpected: %h, tlast %b, after all %0d results",
                           result_next, m_axis_tdata, m_axis_tlast, result_count));
        end else if ({m_axis_tlast, m_axis_tdata} !== result_file[result_next][32:0]) begin
            fail($sformatf("result %0d: got %h tlast %b, expected %h tlast %b", result_next,
                           m_axis_tdata, m_axis_tlast, result_file[result_next][31:0], result_file[result_next][32]));
        end
        result_next++;
        result_events++;
    endfunction

    always @(negedge clk) begin : result_sink
        if (result_generation != traffic_generation) begin
            result_generation = traffic_generation;
            result_next = 0;
        end
        m_axis_tready = traffic_enabled && !results_frozen
                        && !gap_now(RANDOM_RESULTS, result_stall_percent, result_stall_longest);
        if (m_axis_tvalid === 1'b1 && m_axis_tready) take_result();
        if (m_axis_tvalid === 1'b1 && !m_axis_tready) result_held_cycles++;
    end

    // core outputs: known after reset, and held low while the core is in reset
    int bus_events = 0;
    int watched_events = 0;
    int quiet_cycles = 0;

    always @(negedge clk) begin : core_monitor
        int events;
        events = packet_events + sample_events + result_events + bus_events;
        if (core_reset_seen && $isunknown({pkt_ready, pkt_flags, s_axis_tready, m_axis_tvalid})) begin
            fail($sformatf("core output unknown: pkt_ready %b, pkt_flags %b, s_axis_tready %b, m_axis_tvalid %b",
                           pkt_ready, pkt_flags, s_axis_tready, m_axis_tvalid));
        end
        if (core_held && (pkt_ready !== 1'b0 || s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)) begin
            fail($sformatf("core in reset, yet pkt_ready %b, s_axis_tready %b, m_axis_tvalid %b",
                           pkt_ready, s_axis_tready, m_axis_tvalid));
        end
        // The core leaves reset at the third edge after rst_n rises, so its registered ready
        // outputs are high after the fourth, with the skid register and sample FIFO empty
        if (core_reset_seen && rst_n === 1'b1 && reset_high_edges == 4 && (pkt_ready !== 1'b1 || s_axis_tready !== 1'b1)) begin
            fail($sformatf("core out of reset after the fourth edge, yet pkt_ready %b, s_axis_tready %b",
                           pkt_ready, s_axis_tready));
        end
        if (events != watched_events) begin
            watched_events = events;
            quiet_cycles = 0;
        end else begin
            quiet_cycles++;
        end
        if (quiet_cycles > WATCHDOG_CYCLES) begin
            fail($sformatf("watchdog: no transfer on any port for %0d cycles (packet %0d of %0d, result %0d of %0d)",
                           WATCHDOG_CYCLES, packet_next, packet_count, result_next, result_count));
            finish_run();
        end
        if ($realtime > time_limit_ns) begin
            fail($sformatf("watchdog: run longer than %0.0f ns", time_limit_ns));
            finish_run();
        end
    end

    // AHB transfer list, run as one pipelined sequence
    localparam int LIST_ENTRIES = 32;

    logic        list_select [LIST_ENTRIES];
    logic [1:0]  list_trans [LIST_ENTRIES];
    logic        list_write [LIST_ENTRIES];
    logic [13:0] list_address [LIST_ENTRIES];
    logic [2:0]  list_size [LIST_ENTRIES];
    logic [31:0] list_wdata [LIST_ENTRIES];
    int          list_other_waits [LIST_ENTRIES];
    int          list_expect [LIST_ENTRIES];
    logic        list_zero_wait [LIST_ENTRIES];
    logic [31:0] list_mask [LIST_ENTRIES];
    logic [31:0] list_value [LIST_ENTRIES];
    logic        list_done [LIST_ENTRIES];
    logic        list_error [LIST_ENTRIES];
    logic [31:0] list_rdata [LIST_ENTRIES];
    int          list_waits [LIST_ENTRIES];
    int          list_length = 0;
    logic        list_aborted = 1'b0;
    int          bus_taken = 0;

    function automatic void list_add(logic select, logic [1:0] trans, logic write, logic [13:0] address,
                                     logic [2:0] size, logic [31:0] wdata, int expect_kind,
                                     logic [31:0] mask, logic [31:0] value, logic zero_wait, int other_waits);
        if (list_length >= LIST_ENTRIES) begin
            fail("bench transfer list overflow");
            return;
        end
        list_select[list_length] = select;
        list_trans[list_length] = trans;
        list_write[list_length] = write;
        list_address[list_length] = address;
        list_size[list_length] = size;
        list_wdata[list_length] = wdata;
        list_expect[list_length] = expect_kind;
        list_mask[list_length] = mask;
        list_value[list_length] = value;
        list_zero_wait[list_length] = zero_wait;
        list_other_waits[list_length] = other_waits;
        list_length++;
    endfunction

    function automatic void add_read(logic [13:0] address, logic [31:0] mask, logic [31:0] value, int expect_kind);
        list_add(1'b1, HTRANS_NONSEQ, 1'b0, address, 3'd2, '0, expect_kind, mask, value, 1'b0, 0);
    endfunction

    function automatic void add_write(logic [13:0] address, logic [31:0] data, int expect_kind);
        list_add(1'b1, HTRANS_NONSEQ, 1'b1, address, 3'd2, data, expect_kind, '0, '0, 1'b0, 0);
    endfunction

    function automatic void add_register_read(logic [13:0] address, logic [31:0] mask, logic [31:0] value);
        list_add(1'b1, HTRANS_NONSEQ, 1'b0, address, 3'd2, '0, EXPECT_OKAY, mask, value, 1'b1, 0);
    endfunction

    function automatic void add_other_slave(int waits);
        list_add(1'b0, HTRANS_NONSEQ, 1'(random_word(RANDOM_BUS)), 14'(random_word(RANDOM_BUS)), 3'd2,
                 random_word(RANDOM_BUS), EXPECT_OKAY, '0, '0, 1'b0, waits);
    endfunction

    function automatic void bus_idle();
        hsel = 1'b0;
        htrans = HTRANS_IDLE;
        if (junk_enabled) begin
            haddr = 14'(random_word(RANDOM_BUS_JUNK));
            hwrite = 1'(random_word(RANDOM_BUS_JUNK));
            hsize = 3'(random_word(RANDOM_BUS_JUNK));
            htrans = 2'(random_word(RANDOM_BUS_JUNK));
        end
    endfunction

    // a memory access that ends with OKAY was made in the core
    function automatic void count_bus_access(int i);
        logic [13:0] address = list_address[i];
        if (!list_select[i] || !list_trans[i][1] || list_size[i] != 3'd2 || address[1:0] != 2'd0 || hresp !== 1'b0) return;
        if (address < 14'h2000) begin
            data_accesses[address[3:2]]++;
        end else if (address < 14'h2800) begin
            coefficient_accesses[address[10]]++;
        end
    endfunction

    // With start_now the first address phase is driven at once, which must be at a falling
    // edge of hclk; otherwise at the next one. A fabric reset ends the list at once.
    task automatic run_list(logic start_now);
        int   next_entry = 0;
        int   address_entry = -1;
        int   data_entry = -1;
        logic address_taken = 1'b0;
        logic data_ends = 1'b0;
        logic ready;
        int   cycles = 0;

        list_aborted = 1'b0;
        for (int i = 0; i < list_length; i++) begin
            list_done[i] = 1'b0;
            list_error[i] = 1'b0;
            list_rdata[i] = '0;
            list_waits[i] = 0;
        end
        if (!start_now) @(negedge hclk);

        forever begin
            if (hresetn !== 1'b1) begin
                bus_idle();
                other_phase = 1'b0;
                list_aborted = 1'b1;
                break;
            end

            // the last rising edge ended a data phase or took an address
            if (data_ends) begin
                data_entry = -1;
                data_ends = 1'b0;
                other_phase = 1'b0;
            end
            if (address_taken) begin
                data_entry = address_entry;
                address_entry = -1;
                address_taken = 1'b0;
                if (list_write[data_entry]) begin
                    hwdata = list_wdata[data_entry];
                end else if (junk_enabled) begin
                    hwdata = random_word(RANDOM_BUS_JUNK);
                end
                other_phase = !list_select[data_entry];
                other_waits_left = list_other_waits[data_entry];
            end
            if (data_entry < 0 && address_entry < 0 && next_entry >= list_length) break;

            // the coming rising edge
            if (other_phase) begin
                other_ready = other_waits_left == 0;
                if (other_waits_left > 0) other_waits_left--;
            end
            ready = other_phase ? other_ready : hreadyout === 1'b1;
            if (data_entry >= 0) begin
                if (ready) begin
                    if (!other_phase) count_bus_access(data_entry);
                    list_done[data_entry] = 1'b1;
                    list_error[data_entry] = other_phase ? 1'b0 : hresp;
                    list_rdata[data_entry] = hrdata;
                    data_ends = 1'b1;
                    bus_events++;
                end else begin
                    list_waits[data_entry]++;
                end
            end
            if (address_entry < 0) begin
                if (next_entry < list_length) begin
                    address_entry = next_entry;
                    next_entry++;
                    hsel = list_select[address_entry];
                    htrans = list_trans[address_entry];
                    hwrite = list_write[address_entry];
                    haddr = list_address[address_entry];
                    hsize = list_size[address_entry];
                end else begin
                    bus_idle();
                end
            end
            address_taken = address_entry >= 0 && ready;
            if (address_taken && list_select[address_entry] && list_trans[address_entry][1]) bus_taken++;

            cycles++;
            if (cycles > BUS_CYCLE_LIMIT) begin
                fail($sformatf("bus transfers not finished after %0d hclk cycles (haddr %h, hreadyout %b)",
                               BUS_CYCLE_LIMIT, haddr, hreadyout));
                bus_idle();
                other_phase = 1'b0;
                list_aborted = 1'b1;
                break;
            end
            @(negedge hclk);
        end
    endtask

    function automatic string transfer_text(int i);
        return $sformatf("%s %s at %h, hsize %0d, hsel %b",
                         list_trans[i] == HTRANS_IDLE ? "IDLE" : list_trans[i] == HTRANS_BUSY ? "BUSY"
                             : list_trans[i] == HTRANS_NONSEQ ? "NONSEQ" : "SEQ",
                         list_write[i] ? "write" : "read", list_address[i], list_size[i], list_select[i]);
    endfunction

    // With may_refuse, a transfer that should end with OKAY may also end with ERROR
    function automatic void check_list(string step, logic may_refuse);
        for (int i = 0; i < list_length; i++) begin
            int expect_kind = list_expect[i];
            if (!list_done[i]) begin
                if (!list_aborted) fail($sformatf("%s: %s never completed", step, transfer_text(i)));
                continue;
            end
            if (!list_select[i]) continue;
            if (!list_trans[i][1]) begin
                if (list_error[i] !== 1'b0 || list_waits[i] != 0) begin
                    fail($sformatf("%s: %s answered with hresp %b after %0d wait states, expected a zero-wait OKAY",
                                   step, transfer_text(i), list_error[i], list_waits[i]));
                end
                continue;
            end
            if (may_refuse && expect_kind == EXPECT_OKAY) expect_kind = EXPECT_EITHER;
            if (list_error[i] === 1'b1) begin
                if (expect_kind == EXPECT_OKAY) fail($sformatf("%s: %s ended with ERROR, expected OKAY", step, transfer_text(i)));
                continue;
            end
            if (list_error[i] !== 1'b0) begin
                fail($sformatf("%s: %s ended with hresp %b", step, transfer_text(i), list_error[i]));
                continue;
            end
            if (expect_kind == EXPECT_ERROR) begin
                fail($sformatf("%s: %s ended with OKAY, expected ERROR", step, transfer_text(i)));
                continue;
            end
            if (list_zero_wait[i] && list_waits[i] != 0) begin
                fail($sformatf("%s: %s took %0d wait states, expected none", step, transfer_text(i), list_waits[i]));
            end
            if (!list_write[i] && ((list_rdata[i] & list_mask[i]) !== (list_value[i] & list_mask[i]))) begin
                fail($sformatf("%s: %s returned %h, expected %h (mask %h)", step, transfer_text(i),
                               list_rdata[i], list_value[i], list_mask[i]));
            end
        end
    endfunction

    task automatic bus_read(logic [13:0] address, output logic [31:0] data, output logic error);
        list_length = 0;
        add_read(address, '0, '0, EXPECT_EITHER);
        run_list(1'b0);
        data = list_rdata[0];
        error = list_done[0] ? list_error[0] : 1'b1;
    endtask

    task automatic bus_status(output logic [31:0] status);
        list_length = 0;
        add_register_read(STATUS_ADDRESS, '0, '0);
        run_list(1'b0);
        check_list("STATUS read", 1'b0);
        status = list_rdata[0];
    endtask

    // polls STATUS until the bit has the level, and fails after the limit
    task automatic wait_status(int index, logic level, int limit, string step, output int polls);
        logic [31:0] status = '1;
        polls = 0;
        while (polls < limit) begin
            bus_status(status);
            polls++;
            if (status[index] === level) break;
        end
        if (status[index] !== level) begin
            fail($sformatf("%s: STATUS bit %0d still %b after %0d reads", step, index, status[index], polls));
        end
    endtask

    // memory through the bus
    task automatic load_memory();
        int i = 0;
        while (i < memory_count) begin
            list_length = 0;
            while (list_length < 16 && i < memory_count) begin
                add_write(word_address(int'(memory_file[i][43:32])), memory_file[i][31:0], EXPECT_OKAY);
                i++;
            end
            run_list(1'b0);
            check_list("memory load", 1'b0);
        end
    endtask

    task automatic check_memory_file(string step);
        int i = 0;
        while (i < check_count) begin
            list_length = 0;
            while (list_length < 16 && i < check_count) begin
                add_read(word_address(int'(check_file[i][43:32])), '1, check_file[i][31:0], EXPECT_OKAY);
                i++;
            end
            run_list(1'b0);
            check_list(step, 1'b0);
        end
    endtask

    // words that the check file holds at their loaded value are read there
    task automatic check_stable_words(string step);
        int i = 0;
        while (i < stable_count) begin
            list_length = 0;
            while (list_length < 16 && i < stable_count) begin
                if (!memory_checked[stable_words[i]]) begin
                    add_read(word_address(stable_words[i]), '1, memory_value[stable_words[i]], EXPECT_OKAY);
                end
                i++;
            end
            run_list(1'b0);
            check_list(step, 1'b0);
        end
    endtask

    // resets and traffic
    task automatic power_on();
        int core_polls;
        int flush_polls;
        rst_n = 1'b0;
        hresetn = 1'b0;
        repeat (20) @(posedge clk);
        @(negedge hclk);
        hresetn = 1'b1;
        @(posedge clk);
        #(clk_half_ns / 2.0);
        rst_n = 1'b1;
        wait_status(0, 1'b0, 40, "leaving power-on reset", core_polls);
        wait_status(1, 1'b0, 40, "crossing flush after power-on", flush_polls);
        $display("after power-on, STATUS bit 0 cleared at read %0d and bit 1 at read %0d", core_polls, flush_polls);
        list_length = 0;
        add_register_read(ID_ADDRESS, '1, ID_VALUE);
        add_register_read(STATUS_ADDRESS, 32'h3, 32'h0);
        run_list(1'b0);
        check_list("ID after power-on", 1'b0);
    endtask

    // Traffic restarts from the first packet, sample and result at the next falling edge of clk
    task automatic start_traffic();
        @(posedge clk);
        #(clk_half_ns / 2.0);
        traffic_generation++;
        traffic_enabled = 1'b1;
    endtask

    task automatic finish_program();
        wait (packet_generation == traffic_generation && packets_accepted == packet_count);
        wait (result_generation == traffic_generation && result_next >= result_count);
        repeat (16) @(posedge clk);
        #(clk_half_ns / 2.0);
        if (sample_next != sample_count) begin
            fail($sformatf("program took %0d of its %0d samples", sample_next, sample_count));
        end
        if (m_axis_tvalid !== 1'b0) fail("result offered after the last expected one");
        if (pkt_flags !== flags_after(packet_count - 5)) begin
            fail($sformatf("pkt_flags %h after the drain, expected %h (after packet %0d)",
                           pkt_flags, flags_after(packet_count - 5), packet_count - 5));
        end
        $display("program done at %0.3f ns: packets held back %0d cycles, samples %0d, results %0d; flags of packet n-4 seen %0d times, of n-5 %0d times",
                 $realtime, packet_held_cycles, sample_held_cycles, result_held_cycles, flags_newer_seen, flags_older_seen);
    endtask

    task automatic prepare(string name);
        load_case(name);
        power_on();
        memory_checkpoint("power-on");
        load_memory();
        memory_checkpoint("memory load");
    endtask

    // runs with a steady-state window
    task automatic run_window(string name, string figure_prefix);
        prepare(name);
        if (window_first < 0 || window_last - window_first + 1 < WINDOW_SHORTEST) begin
            fail($sformatf("window of %0d packets, shorter than %0d", window_last - window_first + 1, WINDOW_SHORTEST));
        end
        start_traffic();
        finish_program();
        check_memory_file("memory after the program");
        memory_checkpoint("program");
        report_window(figure_prefix);
    endtask

    function automatic void report_window(string figure_prefix);
        longint cycles = window_last_cycle - window_first_cycle + 1;
        int packets = window_last - window_first + 1;
        real macs_per_cycle;
        if (window_first_cycle < 0 || window_last_cycle < 0) begin
            fail("window packets never accepted");
            return;
        end
        $display("FIGURE %s_from_ns %0.3f", figure_prefix, window_first_ns);
        $display("FIGURE %s_to_ns %0.3f", figure_prefix, window_last_ns);
        if (figure_prefix == "workload") begin
            macs_per_cycle = real'(window_macs) / real'(cycles);
            $display("FIGURE macs_per_cycle %0.3f", macs_per_cycle);
            if (macs_per_cycle < 4.0) begin
                fail($sformatf("%0d MACs in %0d cycles: %0.3f per cycle, below 4.0", window_macs, cycles, macs_per_cycle));
            end
        end
        if (cycles != longint'(packets)) begin
            fail($sformatf("window of %0d packets took %0d cycles, expected one packet per cycle", packets, cycles));
        end
    endfunction

    // runs of a program with gaps and back-pressure
    task automatic run_program(string name);
        prepare(name);
        start_traffic();
        finish_program();
        check_memory_file("memory after the program");
        memory_checkpoint("program");
    endtask

    // background bus traffic during a program
    logic background_stop = 1'b0;
    logic background_running = 1'b0;
    int   background_lists = 0;

    function automatic void add_error_transfer(int word);
        logic [13:0] address = word_address(word);
        logic        write = 1'(random_word(RANDOM_BUS));
        logic [31:0] data = ~memory_value[word];
        case (random_below(RANDOM_BUS, 3))
            0: list_add(1'b1, HTRANS_NONSEQ, write, address, 3'(random_below(RANDOM_BUS, 2) == 0 ? 0 : 1 + 2 * random_below(RANDOM_BUS, 2)),
                        data, EXPECT_ERROR, '0, '0, 1'b0, 0);
            1: list_add(1'b1, HTRANS_NONSEQ, write, address | 14'(1 + random_below(RANDOM_BUS, 3)), 3'd2,
                        data, EXPECT_ERROR, '0, '0, 1'b0, 0);
            default: list_add(1'b1, HTRANS_NONSEQ, write, 14'h2800 | (address & 14'h07FF), 3'd2,
                              data, EXPECT_ERROR, '0, '0, 1'b0, 0);
        endcase
    endfunction

    function automatic void add_stable_read(int word, logic [1:0] trans);
        list_add(1'b1, trans, 1'b0, word_address(word), 3'd2, '0, EXPECT_OKAY, '1, memory_value[word], 1'b0, 0);
    endfunction

    function automatic void build_background_list(int mode);
        int choice = random_below(RANDOM_BUS, 100);
        int word = random_stable_word();
        list_length = 0;
        if (mode == BACKGROUND_ANY) begin
            word = random_below(RANDOM_BUS, MEMORY_WORDS);
            if (choice < 60) begin
                repeat (1 + random_below(RANDOM_BUS, 3)) add_read(word_address(random_below(RANDOM_BUS, MEMORY_WORDS)), '0, '0, EXPECT_OKAY);
            end else if (choice < 75) begin
                add_register_read(ID_ADDRESS, '1, ID_VALUE);
            end else if (choice < 90) begin
                list_add(1'b1, HTRANS_NONSEQ, 1'b0, 14'h2800 | 14'(random_below(RANDOM_BUS, 512) * 4), 3'd2, '0,
                         EXPECT_ERROR, '0, '0, 1'b0, 0);
                add_read(word_address(word), '0, '0, EXPECT_OKAY);
            end else begin
                add_other_slave(random_below(RANDOM_BUS, 4));
                add_read(word_address(word), '0, '0, EXPECT_OKAY);
            end
            return;
        end
        if (mode == BACKGROUND_RESET) begin
            if (choice < 50) begin
                add_stable_read(word, HTRANS_NONSEQ);
            end else if (choice < 85) begin
                add_write(word_address(word), memory_value[word], EXPECT_OKAY);
            end else if (choice < 95) begin
                add_write(word_address(word), memory_value[word], EXPECT_OKAY);
                add_stable_read(random_stable_word(), HTRANS_NONSEQ);
            end else begin
                add_register_read(ID_ADDRESS, '1, ID_VALUE);
                add_register_read(STATUS_ADDRESS, '0, '0);
            end
            return;
        end
        if (choice < 30) begin
            add_stable_read(word, HTRANS_NONSEQ);
        end else if (choice < 45) begin
            add_write(word_address(word), memory_value[word], EXPECT_OKAY);
        end else if (choice < 60) begin
            add_stable_read(word, HTRANS_NONSEQ);
            repeat (1 + random_below(RANDOM_BUS, 3)) begin
                if (random_below(RANDOM_BUS, 3) == 0) list_add(1'b1, HTRANS_BUSY, 1'b0, word_address(word), 3'd2, '0,
                                                               EXPECT_OKAY, '0, '0, 1'b1, 0);
                add_stable_read(random_stable_word(), HTRANS_SEQ);
            end
        end else if (choice < 65) begin
            add_register_read(ID_ADDRESS, '1, ID_VALUE);
            add_register_read(STATUS_ADDRESS, 32'h3, 32'h0);
        end else if (choice < 77) begin
            add_error_transfer(word);
            add_stable_read(word, HTRANS_NONSEQ);
        end else if (choice < 87) begin
            add_other_slave(random_below(RANDOM_BUS, 4));
            add_stable_read(word, HTRANS_NONSEQ);
        end else if (choice < 91) begin
            list_add(1'b1, HTRANS_IDLE, 1'b0, word_address(word), 3'd2, '0, EXPECT_OKAY, '0, '0, 1'b1, 0);
            add_stable_read(word, HTRANS_NONSEQ);
        end else if (choice < 95) begin
            list_add(1'b1, HTRANS_NONSEQ, 1'b1, 1'(random_word(RANDOM_BUS)) ? ID_ADDRESS : STATUS_ADDRESS, 3'd2,
                     random_word(RANDOM_BUS), EXPECT_OKAY, '0, '0, 1'b1, 0);
            add_register_read(ID_ADDRESS, '1, ID_VALUE);
        end else begin
            add_write(word_address(word), memory_value[word], EXPECT_OKAY);
            add_stable_read(word, HTRANS_NONSEQ);
        end
    endfunction

    task automatic background_traffic(int mode);
        while (!background_stop) begin
            int falls = core_reset_falls;
            repeat (random_below(RANDOM_BUS, mode == BACKGROUND_RESET ? 3 : 6)) @(negedge hclk);
            if (background_stop) break;
            build_background_list(mode);
            run_list(1'b0);
            check_list("bus traffic during the program", core_reset_falls != falls || rst_n !== 1'b1);
            background_lists++;
        end
        background_running = 1'b0;
    endtask

    task automatic start_background(int mode);
        background_stop = 1'b0;
        background_running = 1'b1;
        fork
            background_traffic(mode);
        join_none
    endtask

    task automatic stop_background();
        background_stop = 1'b1;
        wait (!background_running);
    endtask

    // every bus response kind once, on an idle core
    task automatic bus_protocol_checks();
        int data_word = -1;
        int coefficient_word = -1;
        for (int i = 0; i < stable_count; i++) begin
            if (stable_words[i] < 'h800 && data_word < 0) data_word = stable_words[i];
            if (stable_words[i] >= 'h800 && coefficient_word < 0) coefficient_word = stable_words[i];
        end
        if (data_word < 0 || coefficient_word < 0) begin
            fail("case lists no data word or no coefficient word for the bus checks");
            return;
        end

        list_length = 0;
        add_register_read(ID_ADDRESS, '1, ID_VALUE);
        add_register_read(STATUS_ADDRESS, 32'h3, 32'h0);
        list_add(1'b1, HTRANS_NONSEQ, 1'b1, ID_ADDRESS, 3'd2, 32'h1234_5678, EXPECT_OKAY, '0, '0, 1'b1, 0);
        list_add(1'b1, HTRANS_NONSEQ, 1'b1, STATUS_ADDRESS, 3'd2, 32'hFFFF_FFFF, EXPECT_OKAY, '0, '0, 1'b1, 0);
        add_register_read(ID_ADDRESS, '1, ID_VALUE);
        add_register_read(STATUS_ADDRESS, 32'h3, 32'h0);
        list_add(1'b1, HTRANS_NONSEQ, 1'b0, word_address(data_word), 3'd0, '0, EXPECT_ERROR, '0, '0, 1'b0, 0);
        list_add(1'b1, HTRANS_NONSEQ, 1'b0, word_address(data_word), 3'd1, '0, EXPECT_ERROR, '0, '0, 1'b0, 0);
        list_add(1'b1, HTRANS_NONSEQ, 1'b1, word_address(data_word), 3'd3, ~memory_value[data_word], EXPECT_ERROR, '0, '0, 1'b0, 0);
        list_add(1'b1, HTRANS_NONSEQ, 1'b1, word_address(coefficient_word), 3'd0, ~memory_value[coefficient_word],
                 EXPECT_ERROR, '0, '0, 1'b0, 0);
        list_add(1'b1, HTRANS_NONSEQ, 1'b0, word_address(data_word) | 14'd1, 3'd2, '0, EXPECT_ERROR, '0, '0, 1'b0, 0);
        list_add(1'b1, HTRANS_NONSEQ, 1'b1, word_address(data_word) | 14'd2, 3'd2, ~memory_value[data_word], EXPECT_ERROR, '0, '0, 1'b0, 0);
        list_add(1'b1, HTRANS_NONSEQ, 1'b1, word_address(coefficient_word) | 14'd3, 3'd2, ~memory_value[coefficient_word],
                 EXPECT_ERROR, '0, '0, 1'b0, 0);
        list_add(1'b1, HTRANS_NONSEQ, 1'b0, 14'h2800, 3'd2, '0, EXPECT_ERROR, '0, '0, 1'b0, 0);
        list_add(1'b1, HTRANS_NONSEQ, 1'b1, 14'h2FFC, 3'd2, 32'h0BAD_0BAD, EXPECT_ERROR, '0, '0, 1'b0, 0);
        list_add(1'b1, HTRANS_NONSEQ, 1'b0, 14'h3008, 3'd2, '0, EXPECT_ERROR, '0, '0, 1'b0, 0);
        list_add(1'b1, HTRANS_NONSEQ, 1'b1, 14'h3FFC, 3'd2, 32'h0BAD_0BAD, EXPECT_ERROR, '0, '0, 1'b0, 0);
        list_add(1'b1, HTRANS_IDLE, 1'b1, word_address(data_word), 3'd2, ~memory_value[data_word], EXPECT_OKAY, '0, '0, 1'b1, 0);
        add_stable_read(data_word, HTRANS_NONSEQ);
        list_add(1'b1, HTRANS_BUSY, 1'b0, word_address(data_word), 3'd2, '0, EXPECT_OKAY, '0, '0, 1'b1, 0);
        add_stable_read(coefficient_word, HTRANS_SEQ);
        add_other_slave(3);
        add_stable_read(coefficient_word, HTRANS_NONSEQ);
        list_add(1'b0, HTRANS_NONSEQ, 1'b1, word_address(data_word), 3'd2, ~memory_value[data_word], EXPECT_OKAY, '0, '0, 1'b0, 2);
        add_stable_read(data_word, HTRANS_NONSEQ);
        add_stable_read(coefficient_word, HTRANS_SEQ);
        run_list(1'b0);
        check_list("bus responses", 1'b0);
    endtask

    // back-to-back word accesses on an idle core, each word with its own value
    localparam int TIMING_WORDS = 16;

    task automatic measure_bus_timing();
        for (int pass = 0; pass < 2; pass++) begin
            logic  write = pass == 0;
            string kind = write ? "writes" : "reads";
            real   start_ns;
            int    fewest = 1000;
            int    most = 0;
            list_length = 0;
            for (int i = 0; i < TIMING_WORDS; i++) begin
                int word = stable_words[i % stable_count];
                if (write) begin
                    add_write(word_address(word), memory_value[word], EXPECT_OKAY);
                end else begin
                    add_stable_read(word, HTRANS_NONSEQ);
                end
            end
            @(negedge hclk);
            start_ns = $realtime;
            run_list(1'b1);
            check_list("bus timing", 1'b0);
            for (int i = 0; i < list_length; i++) begin
                if (list_waits[i] < fewest) fewest = list_waits[i];
                if (list_waits[i] > most) most = list_waits[i];
            end
            $display("bus timing: %0d %s in %0.0f hclk cycles, %0d to %0d wait states each",
                     TIMING_WORDS, kind, ($realtime - start_ns) / (2.0 * hclk_half_ns), fewest, most);
        end
    endtask

    task automatic run_ahb();
        prepare("ahb");
        collect_stable_words(1'b0);
        measure_bus_timing();
        bus_protocol_checks();
        packet_gap_percent = 5;
        packet_gap_longest = 2;
        start_traffic();
        start_background(BACKGROUND_STABLE);
        finish_program();
        stop_background();
        $display("%0d bus sequences during the program", background_lists);
        bus_protocol_checks();
        check_stable_words("memory words of the case after the program");
        check_memory_file("memory after the program");
        memory_checkpoint("program with bus traffic");
    endtask

    // register sweep: every ring entry through the OUT field, the MOV source field and both
    // ALU operands at once, with a pattern and then its complement, while MAC0 flips one flag
    // in each packet that writes the patterns; expected values follow from the slot encoding
    function automatic logic [4:0] ring_register(int entry);
        return {1'b1, 4'(entry)};
    endfunction

    function automatic logic [4:0] private_register(int entry);
        return {1'b0, 4'(entry)};
    endfunction

    // bits 31 and 30 are equal, so twice the pattern fits in 32 bits
    function automatic logic [31:0] sweep_pattern(int bank, int entry, int pass);
        logic [13:0] low = 14'h2009 | 14'(bank << 9) | 14'(entry << 4);
        logic [13:0] high = 14'h0A5A ^ 14'(bank << 8) ^ 14'(entry << 2);
        logic [31:0] value = {high, {4{low[13]}}, low};
        return pass == 0 ? value : ~value;
    endfunction

    logic [7:0] sweep_flags;

    function automatic void sweep_packet(logic [1:0] rotation, logic [23:0] slot0, logic [23:0] slot1,
                                         logic [23:0] slot2, logic [23:0] slot3);
        packet_file[packet_count] = {1'b1, 1'b0, rotation, slot3, slot2, slot1, slot0};
        flags_file[packet_count] = {4'h8, sweep_flags};
        bank_file[packet_count] = 8'h80;
        packet_count++;
    endfunction

    // TST of a reserved register, which reads zero: condition 0 sets the flag, condition 2 clears it
    function automatic logic [23:0] flag_toggle(int flag);
        logic set = !sweep_flags[flag];
        sweep_flags[flag] = set;
        return {5'h06, 2'(flag), 3'd0, 5'h0F, set ? 2'd0 : 2'd2, 7'd0};
    endfunction

    function automatic void sweep_result(logic last, logic [31:0] data);
        result_file[result_count] = {1'b1, 2'b00, last, data};
        result_count++;
    endfunction

    // coefficient words 0 and 1 of each bank, written before the sweep
    localparam logic [31:0] SWEEP_COEFFICIENTS [4] = '{32'h5A5A_1234, 32'hA5A5_8001, 32'h3C3C_0F0F, 32'hC3C3_7FFF};

    // x = 1 (x.lo = 1, x.hi = 0) times y gives 2 * y.lo, which MOV takes to the ring unsaturated
    function automatic logic [31:0] coefficient_product(int bank, int word);
        logic [15:0] low = SWEEP_COEFFICIENTS[2 * bank + word][15:0];
        return {{15{low[15]}}, low, 1'b0};
    endfunction

    function automatic logic [23:0] dual_multiply(int accumulator, int step);
        return {5'h10, 4'(accumulator), ring_register(0), 2'(step), 1'b0, 5'd0, 2'b00};
    endfunction

    // Reset values: every ring entry, private entry and accumulator reads zero, and the
    // coefficient pointer of each unit stands at 0 and steps forward to 1
    function automatic void add_reset_readback();
        for (int rotation = 0; rotation < 4; rotation += 2) begin
            for (int entry = 0; entry < REG_ENTRIES; entry++) begin
                sweep_packet(2'(rotation), {5'h08, ring_register(entry), 1'b0, 13'd0},
                             {5'h08, ring_register(entry), 1'b0, 13'd0}, '0, '0);
                sweep_result(1'b0, '0);
                sweep_result(1'b0, '0);
            end
        end
        for (int entry = 0; entry < REG_ENTRIES; entry++) begin
            sweep_packet(2'd0, {5'h08, private_register(entry), 1'b0, 13'd0},
                         {5'h08, private_register(entry), 1'b0, 13'd0}, '0, '0);
            sweep_result(1'b0, '0);
            sweep_result(1'b0, '0);
        end

        // accumulators through ring banks 2 and 3, which hold other values first
        for (int entry = 0; entry < REG_ENTRIES; entry++) begin
            sweep_packet(2'd2, {5'h04, ring_register(entry), 14'h02A5 + 14'(entry)},
                         {5'h04, ring_register(entry), 14'h0C30 + 14'(entry)}, '0, '0);
        end
        for (int entry = 0; entry < REG_ENTRIES; entry++) begin
            logic [23:0] move = {5'h09, ring_register(entry), private_register(entry), 9'd0};
            sweep_packet(2'd0, '0, '0, move, move);
        end
        for (int entry = 0; entry < REG_ENTRIES; entry++) begin
            sweep_packet(2'd2, {5'h08, ring_register(entry), 1'b0, 13'd0},
                         {5'h08, ring_register(entry), 1'b0, 13'd0}, '0, '0);
            sweep_result(1'b0, '0);
            sweep_result(1'b0, '0);
        end

        // coefficient pointers: words 0 and 1 into accumulators 1 and 2
        sweep_packet(2'd2, {5'h04, ring_register(0), 14'd1}, {5'h04, ring_register(0), 14'd1}, '0, '0);
        repeat (4) sweep_packet(2'd0, '0, '0, '0, '0);
        sweep_packet(2'd0, '0, '0, dual_multiply(1, 1), dual_multiply(1, 1));
        sweep_packet(2'd0, '0, '0, dual_multiply(2, 0), dual_multiply(2, 0));
        repeat (4) sweep_packet(2'd0, '0, '0, '0, '0);
        for (int word = 0; word < 2; word++) begin
            logic [23:0] move = {5'h09, ring_register(1 + word), private_register(1 + word), 9'd0};
            sweep_packet(2'd0, '0, '0, move, move);
        end
        repeat (4) sweep_packet(2'd0, '0, '0, '0, '0);
        for (int word = 0; word < 2; word++) begin
            sweep_packet(2'd2, {5'h08, ring_register(1 + word), 1'b0, 13'd0},
                         {5'h08, ring_register(1 + word), 1'b0, 13'd0}, '0, '0);
            sweep_result(1'b0, coefficient_product(0, word));
            sweep_result(1'b0, coefficient_product(1, word));
        end
    endfunction

    task automatic write_sweep_coefficients();
        int polls;
        wait_status(0, 1'b0, 40, "before the register sweep", polls);
        list_length = 0;
        for (int bank = 0; bank < 2; bank++) begin
            for (int word = 0; word < 2; word++) begin
                add_write(14'h2000 + 14'(bank * 'h400 + word * 4), SWEEP_COEFFICIENTS[2 * bank + word], EXPECT_OKAY);
            end
        end
        run_list(1'b0);
        check_list("coefficient words for the register sweep", 1'b0);
    endtask

    function automatic void build_register_sweep();
        foreach (packet_file[i]) packet_file[i] = '0;
        foreach (flags_file[i]) flags_file[i] = '0;
        foreach (bank_file[i]) bank_file[i] = '0;
        foreach (result_file[i]) result_file[i] = '0;
        case_name = "register sweep";
        packet_count = 0;
        result_count = 0;
        sample_count = 0;
        memory_count = 0;
        check_count = 0;
        window_first = -1;
        window_last = -1;
        sweep_flags = 8'h00;
        if (REG_ENTRIES > 15) fail("register sweep needs index 15 to be reserved");
        add_reset_readback();

        for (int pass = 0; pass < 2; pass++) begin
            // LDI, then LDIH, into every ring entry; slot 0 reaches bank rotation, slot 1 the next
            for (int high = 0; high < 2; high++) begin
                for (int rotation = 0; rotation < 4; rotation += 2) begin
                    for (int entry = 0; entry < REG_ENTRIES; entry++) begin
                        logic [31:0] first = sweep_pattern(rotation, entry, pass);
                        logic [31:0] second = sweep_pattern(rotation + 1, entry, pass);
                        logic [23:0] toggle = flag_toggle(entry % 4);
                        if (high == 0) begin
                            sweep_packet(2'(rotation), {5'h04, ring_register(entry), first[13:0]},
                                         {5'h04, ring_register(entry), second[13:0]}, toggle, '0);
                        end else begin
                            sweep_packet(2'(rotation), {5'h05, ring_register(entry), first[31:18]},
                                         {5'h05, ring_register(entry), second[31:18]}, toggle, '0);
                        end
                    end
                end
            end

            // OUT field
            for (int rotation = 0; rotation < 4; rotation += 2) begin
                for (int entry = 0; entry < REG_ENTRIES; entry++) begin
                    logic last = entry == REG_ENTRIES - 1;
                    sweep_packet(2'(rotation), {5'h08, ring_register(entry), last, 13'd0},
                                 {5'h08, ring_register(entry), 1'b0, 13'd0}, '0, '0);
                    sweep_result(last, sweep_pattern(rotation, entry, pass));
                    sweep_result(1'b0, sweep_pattern(rotation + 1, entry, pass));
                end
            end

            // MOV source field into the private banks, then OUT
            for (int rotation = 0; rotation < 4; rotation += 2) begin
                for (int entry = 0; entry < REG_ENTRIES; entry++) begin
                    sweep_packet(2'(rotation), {5'h06, private_register(entry), ring_register(entry), 9'd0},
                                 {5'h06, private_register(entry), ring_register(entry), 9'd0}, '0, '0);
                end
                for (int entry = 0; entry < REG_ENTRIES; entry++) begin
                    sweep_packet(2'(rotation), {5'h08, private_register(entry), 1'b0, 13'd0},
                                 {5'h08, private_register(entry), 1'b0, 13'd0}, '0, '0);
                    sweep_result(1'b0, sweep_pattern(rotation, entry, pass));
                    sweep_result(1'b0, sweep_pattern(rotation + 1, entry, pass));
                end
            end

            // ADD with a and b on the same ring entry into an accumulator, MOV back to the ring, OUT
            for (int rotation = 0; rotation < 4; rotation += 2) begin
                int bank = (2 + rotation) % 4;
                for (int entry = 0; entry < REG_ENTRIES; entry++) begin
                    logic [23:0] add = {5'h01, private_register(entry), ring_register(entry), ring_register(entry), 4'd0};
                    sweep_packet(2'(rotation), '0, '0, add, add);
                end
                for (int entry = 0; entry < REG_ENTRIES; entry++) begin
                    logic [23:0] move = {5'h09, ring_register(entry), private_register(entry), 9'd0};
                    sweep_packet(2'(rotation), '0, '0, move, move);
                end
                for (int entry = 0; entry < REG_ENTRIES; entry++) begin
                    sweep_packet(2'(bank), {5'h08, ring_register(entry), 1'b0, 13'd0},
                                 {5'h08, ring_register(entry), 1'b0, 13'd0}, '0, '0);
                    sweep_result(1'b0, sweep_pattern(bank, entry, pass) << 1);
                    sweep_result(1'b0, sweep_pattern(bank + 1, entry, pass) << 1);
                end
            end
        end
        repeat (4) sweep_packet(2'd0, '0, '0, '0, '0);
        flags_count = packet_count;
        $display("register sweep: %0d packets, %0d results", packet_count, result_count);
    endfunction

    task automatic run_stress();
        prepare("random");
        collect_stable_words(1'b0);
        packet_gap_percent = 30;
        packet_gap_longest = 6;
        sample_gap_percent = 50;
        sample_gap_longest = 20;
        result_stall_percent = 60;
        result_stall_longest = 40;
        start_traffic();
        start_background(BACKGROUND_ANY);
        finish_program();
        stop_background();
        $display("%0d bus sequences during the program", background_lists);
        check_memory_file("memory after the program");
        memory_checkpoint("program with bus traffic");

        // a core reset clears registers and flags for the sweep, and one more cuts the sweep
        // in a lasting stall, after which it runs again from its first packet
        traffic_enabled = 1'b0;
        @(posedge clk);
        #(clk_half_ns / 3.0);
        core_reset_and_restart();
        wait (!core_held);
        write_sweep_coefficients();
        build_register_sweep();
        start_traffic();
        wait (packet_generation == traffic_generation && packets_accepted >= 4 * REG_ENTRIES + 8);
        wait_lasting_stall();
        $display("core reset at %0.3f ns, sweep packet %0d, in a stall with a packet in the skid register",
                 $realtime, packets_accepted);
        core_reset_and_restart();
        finish_program();
    endtask

    // core reset in mid-traffic
    localparam int CORE_RESET_REPEATS = 20;

    // Results are held back until pkt_ready stays low, which out of reset means that a packet
    // waits in the skid register behind a stall that lasts through the core reset
    task automatic wait_lasting_stall();
        int low_cycles = 0;
        results_frozen = 1'b1;
        while (low_cycles < 4) begin
            @(posedge clk);
            #(clk_half_ns / 2.0);
            low_cycles = pkt_ready === 1'b0 ? low_cycles + 1 : 0;
            if (packets_accepted >= packet_count) begin
                fail("no lasting stall before the program ended");
                break;
            end
        end
    endtask

    // Traffic restarts from the first packet in the first cycle after the release
    task automatic core_reset_and_restart();
        rst_n = 1'b0;
        wait (reset_low_edges >= 16);
        @(posedge clk);
        #(clk_half_ns / 2.0);
        rst_n = 1'b1;
        results_frozen = 1'b0;
        traffic_generation++;
    endtask

    task automatic interrupt_core(int repeat_index);
        int hold = 16 + random_below(RANDOM_RESET, 6);
        int word = random_stable_word();
        int polls;

        // bus traffic goes on for a few cycles, so that accesses also start while the reset crosses
        rst_n = 1'b0;
        repeat (random_below(RANDOM_RESET, 5)) @(posedge hclk);
        stop_background();

        wait_status(0, 1'b1, 20, "core reset", polls);
        list_length = 0;
        add_read(word_address(word), '0, '0, EXPECT_ERROR);
        add_write(word_address(word), memory_value[word], EXPECT_ERROR);
        add_register_read(ID_ADDRESS, '1, ID_VALUE);
        add_register_read(STATUS_ADDRESS, 32'h1, 32'h1);
        run_list(1'b0);
        check_list("bus during the core reset", 1'b0);

        wait (reset_low_edges >= hold);
        @(posedge clk);
        #(clk_half_ns / 2.0);
        rst_n = 1'b1;
        results_frozen = 1'b0;
        traffic_generation++;

        list_length = 0;
        word = random_stable_word();
        if (repeat_index % 2 == 0) begin
            add_stable_read(word, HTRANS_NONSEQ);
        end else begin
            add_write(word_address(word), memory_value[word], EXPECT_OKAY);
        end
        @(negedge hclk);
        run_list(1'b1);
        check_list("bus in the first cycle after the core reset", 1'b1);
        wait_status(0, 1'b0, 40, "after the core reset", polls);
        $display("after core reset %0d, STATUS bit 0 cleared at read %0d", repeat_index, polls);
        list_length = 0;
        add_stable_read(random_stable_word(), HTRANS_NONSEQ);
        run_list(1'b0);
        check_list("bus after the core reset", 1'b0);
        start_background(BACKGROUND_RESET);
    endtask

    task automatic run_reset_core();
        prepare("reset");
        collect_stable_words(1'b1);
        junk_enabled = 1'b1;
        packet_gap_percent = 10;
        packet_gap_longest = 3;
        sample_gap_percent = 10;
        sample_gap_longest = 3;
        result_stall_percent = 15;
        result_stall_longest = 4;
        start_traffic();
        start_background(BACKGROUND_RESET);
        for (int repeat_index = 0; repeat_index < CORE_RESET_REPEATS; repeat_index++) begin
            int target = packet_count * (repeat_index + 1) / (CORE_RESET_REPEATS + 5) + random_below(RANDOM_RESET, 8);
            int taken;
            int probe_delay;
            if (target > packet_count - 1) target = packet_count - 1;
            wait (packet_generation == traffic_generation && packets_accepted >= target);
            // of each five: two in 15 ns steps across a bus access, two with an access that starts
            // 0 to 7 hclk cycles after rst_n falls, and one in a lasting stall
            if (repeat_index % 5 < 2) begin
                taken = bus_taken;
                wait (bus_taken != taken);
                #(hclk_half_ns + 15.0 * (repeat_index / 5 * 2 + repeat_index % 5) + 0.001 * random_below(RANDOM_RESET, 14900));
                $display("core reset %0d at %0.3f ns, packet %0d, during a bus access", repeat_index, $realtime, packets_accepted);
            end else if (repeat_index % 5 < 4) begin
                probe_delay = repeat_index / 5 * 2 + repeat_index % 5 - 2;
                stop_background();
                @(negedge hclk);
                rst_n = 1'b0;
                repeat (probe_delay) @(negedge hclk);
                list_length = 0;
                add_stable_read(random_stable_word(), HTRANS_NONSEQ);
                run_list(1'b1);
                check_list("bus access starting as the core reset crosses", 1'b1);
                $display("core reset %0d at %0.3f ns, packet %0d, bus access %0d hclk cycles later",
                         repeat_index, $realtime, packets_accepted, probe_delay);
            end else begin
                wait_lasting_stall();
                $display("core reset %0d at %0.3f ns, packet %0d, in a stall with a packet in the skid register",
                         repeat_index, $realtime, packets_accepted);
            end
            interrupt_core(repeat_index);
        end
        finish_program();
        stop_background();
        check_memory_file("memory after the program");
        check_stable_words("memory words outside the scratch region");
    endtask

    // fabric reset in mid-traffic
    localparam int FREE_WORDS = 8;

    int          free_words [FREE_WORDS];
    logic [31:0] free_value [FREE_WORDS];
    int          program_passes = 0;
    logic        program_loop_stop = 1'b0;
    logic        program_loop_running = 1'b0;

    function automatic void choose_free_words();
        int wanted [FREE_WORDS] = '{'h000, 'h001, 'h002, 'h003, 'h6FF, 'h800, 'h900, 'h9FF};
        for (int i = 0; i < FREE_WORDS; i++) begin
            int word = wanted[i];
            logic taken = 1'b1;
            while (taken) begin
                taken = memory_listed[word] || (word >= SCRATCH_FIRST && word <= SCRATCH_LAST);
                for (int j = 0; j < i; j++) begin
                    if (free_words[j] == word) taken = 1'b1;
                end
                if (taken) word = (word + 1) % MEMORY_WORDS;
            end
            free_words[i] = word;
            free_value[i] = {8'hF0, 8'(i), 4'h0, 12'(word)};
        end
    endfunction

    task automatic check_free_words(string step);
        list_length = 0;
        for (int i = 0; i < FREE_WORDS; i++) add_read(word_address(free_words[i]), '1, free_value[i], EXPECT_OKAY);
        run_list(1'b0);
        check_list(step, 1'b0);
    endtask

    task automatic program_loop();
        while (!program_loop_stop) begin
            start_traffic();
            finish_program();
            program_passes++;
        end
        program_loop_running = 1'b0;
    endtask

    task automatic interrupt_fabric(int phase, real offset_ns);
        int          victim = phase % FREE_WORDS;
        int          second = (phase + 3) % FREE_WORDS;
        logic        interrupt_write = phase % 2 == 0;
        logic [31:0] new_value = {8'h5A, 8'(phase), 4'h1, 12'(free_words[victim])};
        int          word = random_stable_word();
        int          taken;

        list_length = 0;
        if (interrupt_write) begin
            add_write(word_address(free_words[victim]), new_value, EXPECT_OKAY);
        end else begin
            add_stable_read(word, HTRANS_NONSEQ);
        end
        taken = bus_taken;
        fork
            run_list(1'b0);
            begin
                wait (bus_taken != taken);
                #(hclk_half_ns + offset_ns);
                hresetn = 1'b0;
            end
        join
        if (!list_aborted) check_list("bus access completed before the fabric reset", 1'b0);

        repeat (1 + random_below(RANDOM_RESET, 3)) @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b1;
        list_length = 0;
        if (phase % 4 < 2) begin
            free_value[second] = {8'hA5, 8'(phase), 4'h2, 12'(free_words[second])};
            add_write(word_address(free_words[second]), free_value[second], EXPECT_OKAY);
        end else begin
            add_stable_read(random_stable_word(), HTRANS_NONSEQ);
        end
        run_list(1'b1);
        check_list("bus in the first cycle after the fabric reset", 1'b0);

        list_length = 0;
        add_read(word_address(free_words[victim]), '0, '0, EXPECT_OKAY);
        add_read(word_address(free_words[second]), '1, free_value[second], EXPECT_OKAY);
        add_register_read(STATUS_ADDRESS, 32'h1, 32'h0);
        run_list(1'b0);
        check_list("bus after the fabric reset", 1'b0);
        if (interrupt_write && list_done[0] && list_error[0] === 1'b0) begin
            if (list_rdata[0] === new_value) begin
                free_value[victim] = new_value;
            end else if (list_rdata[0] !== free_value[victim]) begin
                fail($sformatf("write interrupted by the fabric reset left word %03h at %h, neither old %h nor new %h",
                               free_words[victim], list_rdata[0], free_value[victim], new_value));
                free_value[victim] = list_rdata[0];
            end
        end else if (list_done[0] && list_error[0] === 1'b0 && list_rdata[0] !== free_value[victim]) begin
            fail($sformatf("word %03h changed to %h by a fabric reset during a read, expected %h",
                           free_words[victim], list_rdata[0], free_value[victim]));
            free_value[victim] = list_rdata[0];
        end
    endtask

    task automatic run_reset_fabric();
        int latency;
        int phases;
        prepare("reset");
        collect_stable_words(1'b1);
        choose_free_words();
        junk_enabled = 1'b1;

        list_length = 0;
        for (int i = 0; i < FREE_WORDS; i++) add_write(word_address(free_words[i]), free_value[i], EXPECT_OKAY);
        run_list(1'b0);
        check_list("free words", 1'b0);
        check_free_words("free words");

        list_length = 0;
        add_write(word_address(free_words[0]), free_value[0], EXPECT_OKAY);
        run_list(1'b0);
        latency = list_waits[0];
        memory_checkpoint("free words");
        phases = 2 * (latency + 3);
        $display("bus write takes %0d wait states; fabric reset at %0d points of each access", latency, phases);

        packet_gap_percent = 20;
        packet_gap_longest = 3;
        program_loop_stop = 1'b0;
        program_loop_running = 1'b1;
        fork
            program_loop();
        join_none
        for (int phase = 0; phase < 2 * phases; phase++) begin
            interrupt_fabric(phase, hclk_half_ns * (phase / 2) + 0.5 + 0.001 * random_below(RANDOM_RESET, 3000));
        end
        program_loop_stop = 1'b1;
        wait (!program_loop_running);
        $display("program ran %0d times during the fabric resets", program_passes);
        check_memory_file("memory after the program");
        check_stable_words("memory words outside the scratch region");
        check_free_words("words written by the bus");
    endtask

    // run selection
    task automatic run_test();
        case (test_name)
            "workload": run_window("fir", "workload");
            "idle": run_window("idle", "idle");
            "partial": run_window("partial", "partial");
            "random": begin
                junk_enabled = 1'b1;
                packet_gap_percent = 25;
                packet_gap_longest = 4;
                sample_gap_percent = 30;
                sample_gap_longest = 8;
                result_stall_percent = 30;
                result_stall_longest = 12;
                run_program("random");
            end
            "conflicts": begin
                junk_enabled = 1'b1;
                packet_gap_percent = 10;
                packet_gap_longest = 3;
                run_program("conflicts");
            end
            "addressing": run_program("addressing");
            "arith": run_program("arith");
            "ahb": begin
                junk_enabled = 1'b1;
                run_ahb();
            end
            "reset_core": run_reset_core();
            "reset_fabric": run_reset_fabric();
            "stress": begin
                junk_enabled = 1'b1;
                run_stress();
            end
            default: fail({"unknown test ", test_name});
        endcase
    endtask

    initial begin : main
        string text;
        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
        if ($value$plusargs("period_ns=%s", text)) clk_period_ns = text.atoreal();
        if (clk_period_ns < 1.0) begin
            fail($sformatf("clock period %0.3f ns", clk_period_ns));
            clk_period_ns = 8.695;
        end
        clk_half_ns = clk_period_ns / 2.0;
        clk_period_ps = longint'(clk_period_ns * 1000.0);
        seed_random();
        foreach (gap_left[i]) gap_left[i] = 0;
        hclk_start_ns = 0.5 + 0.001 * random_below(RANDOM_CLOCKS, 19000);
        settings_ready = 1'b1;
        $display("test %s, seed %0d, clk period %0.3f ns, hclk starts at %0.3f ns", test_name, seed, clk_period_ns, hclk_start_ns);

        run_test();
        check_clock_period();
        if (memory_monitor_bound) $display("memory enables compared with the accesses at %0d checkpoints", checkpoints_compared);
        finish_run();
    end

endmodule
