// Directed test of the AHB-Lite slave and its crossing, with asynchronous clocks
`timescale 1ns/1ps

module ahb_tb;
    import jura_pkg::*;

    localparam real HCLK_PERIOD = 20.0;
    localparam real CLK_PERIOD = 8.695;
    localparam int MEMORY_WORDS = 2560;
    localparam int MAX_GRANT_DELAY = 6;
    localparam int LONG_GRANT_DELAY = 60;

    // A core reset reaches STATUS bit 0 within three clk and two hclk edges,
    // and one more of each when a synchronizer resolves late.
    localparam real RESET_SEEN = 4.0 * CLK_PERIOD + 3.0 * HCLK_PERIOD + 1.0;
    localparam real RESET_CLEARED = 4.0 * CLK_PERIOD + 4.0 * HCLK_PERIOD + 1.0;

    localparam logic [1:0] HTRANS_IDLE = 2'b00;
    localparam logic [1:0] HTRANS_BUSY = 2'b01;
    localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
    localparam logic [1:0] HTRANS_SEQ = 2'b11;

    typedef enum int {
        KIND_IDLE,
        KIND_UNSELECTED,
        KIND_BAD,
        KIND_MEMORY,
        KIND_ID,
        KIND_STATUS
    } kind_t;

    typedef enum int {
        PHASE_IDLE,
        PHASE_PENDING,
        PHASE_REQUESTED,
        PHASE_COPIED,
        PHASE_WAITING,
        PHASE_ACKNOWLEDGED,
        PHASE_RELEASING,
        PHASE_FLUSH_REQUEST,
        PHASE_FLUSH_ACKNOWLEDGED,
        PHASE_FLUSH_RELEASING,
        PHASE_COUNT
    } phase_t;

    typedef struct {
        int          id;
        logic        select;
        logic [1:0]  trans;
        logic [13:0] address;
        logic [2:0]  size;
        logic        write;
        logic [31:0] data;
        logic [31:0] status_mask;
        logic [31:0] status_value;
        real         address_time;
    } transfer_t;

    // clocks and resets
    logic hclk = 1'b0;
    logic clk = 1'b0;
    logic hresetn = 1'b1;
    logic rst_n = 1'b0;
    int   seed;
    bit   trace;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        trace = $test$plusargs("trace");
    end

    always #(HCLK_PERIOD / 2.0) hclk = !hclk;

    initial begin
        #($urandom_range(0, 8694) * 0.001);
        forever begin
            #4.347 clk = 1'b1;
            #4.348 clk = 1'b0;
        end
    end

    // design under test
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
    logic        mem_enable;
    logic        core_rst_n;
    logic        core_request;
    logic        core_write;
    logic [11:0] core_word_address;
    logic [31:0] core_write_data;
    logic        core_grant;
    logic        core_read_valid;
    logic [31:0] core_read_data;

    jura_reset_sync u_reset (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (1'b0),
        .mem_enable (mem_enable),
        .core_rst_n (core_rst_n)
    );

    jura_ahb dut (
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
        .test_mode         (1'b0),
        .scan_en           (1'b0),
        .core_request      (core_request),
        .core_write        (core_write),
        .core_word_address (core_word_address),
        .core_write_data   (core_write_data),
        .core_grant        (core_grant),
        .core_read_valid   (core_read_valid),
        .core_read_data    (core_read_data)
    );

    // Transfers that select no slave go to another slave on the bus, which
    // inserts wait states of its own.
    logic other_ready = 1'b1;
    int   other_waits = 0;

    assign hready = hreadyout && other_ready;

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

    // memory behind the core side
    logic [31:0] memory [MEMORY_WORDS];
    logic        grant_pulse;
    int          grant_wait;
    logic        read_stage;
    logic [31:0] read_word;
    int          memory_writes = 0;
    int          memory_reads = 0;

    // now and then the memory is held for a long time
    int long_grant_percent = 10;

    function automatic int grant_delay();
        if ($urandom_range(0, 99) < long_grant_percent) begin
            return $urandom_range(MAX_GRANT_DELAY, LONG_GRANT_DELAY);
        end
        return $urandom_range(0, MAX_GRANT_DELAY);
    endfunction

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            grant_pulse <= 1'b0;
            read_stage <= 1'b0;
            core_read_valid <= 1'b0;
            grant_wait <= grant_delay();
        end else begin
            grant_pulse <= 1'b0;
            if (core_request && !core_grant) begin
                if (grant_wait == 0) begin
                    grant_pulse <= 1'b1;
                    grant_wait <= grant_delay();
                end else begin
                    grant_wait <= grant_wait - 1;
                end
            end

            // the memory latches the granted access at the end of the grant cycle
            read_stage <= core_grant && !core_write;
            if (core_grant && mem_enable) begin
                if (core_write) begin
                    memory[core_word_address] <= core_write_data;
                    memory_writes++;
                    if (trace) begin
                        $display("%0t: memory write 0x%03h = 0x%08h", $time, core_word_address, core_write_data);
                    end
                end else begin
                    read_word <= memory[core_word_address];
                    memory_reads++;
                    if (trace) begin
                        $display("%0t: memory read 0x%03h = 0x%08h", $time, core_word_address,
                                 memory[core_word_address]);
                    end
                end
            end

            core_read_valid <= read_stage;
            core_read_data <= read_stage ? read_word : $urandom;
        end
    end

    assign core_grant = grant_pulse;

    // A write is acknowledged only when the memory has made it, also when
    // the memory enables drop in its grant cycle.
    logic write_made = 1'b0;

    always @(posedge clk) begin
        if (core_grant) begin
            write_made <= mem_enable;
        end
    end

    // This also sees an acknowledge that rises at the edge at which the core
    // reset clears it again.
    always @(posedge dut.ack) begin
        if (dut.core_write) begin
            check(write_made, "write acknowledged that the memory did not make");
        end
    end

    // core side protocol
    logic        last_request = 1'b0;
    logic        last_grant = 1'b0;
    logic        last_write;
    logic [11:0] last_address;
    logic [31:0] last_data;

    always @(posedge clk) begin
        if (core_rst_n) begin
            if (last_request && !last_grant) begin
                check(core_request, "core request dropped before its grant");
                check(core_write == last_write && core_word_address == last_address && core_write_data == last_data,
                      "core request changed while it waited");
            end
            if (last_grant) begin
                check(!core_request, "core request still high after its grant");
            end
            if (core_request) begin
                check(core_word_address < 12'(MEMORY_WORDS), "core address outside the memory map");
            end
        end
        last_request <= core_rst_n && core_request;
        last_grant <= core_rst_n && core_grant;
        last_write <= core_write;
        last_address <= core_word_address;
        last_data <= core_write_data;
    end

    // AHB response protocol
    logic last_hreadyout = 1'b1;
    logic last_hresp = 1'b0;

    always @(posedge hclk) begin
        if (!hresetn) begin
            check(hreadyout && !hresp, "response not idle in fabric reset");
        end else begin
            if (!last_hreadyout && last_hresp) begin
                check(hreadyout && hresp, "ERROR response not completed in its second cycle");
            end
            if (hreadyout && hresp) begin
                check(!last_hreadyout && last_hresp, "ERROR response without its first cycle");
            end
        end
        last_hreadyout <= hreadyout || !hresetn;
        last_hresp <= hresp && hresetn;
    end

    // reference contents: every value that a word may hold
    localparam int MAX_POSSIBLE = 8;

    logic [31:0] possible [MEMORY_WORDS][MAX_POSSIBLE];
    int          possible_count [MEMORY_WORDS];

    function automatic bit is_possible(input int word, input logic [31:0] value);
        for (int i = 0; i < possible_count[word]; i++) begin
            if (possible[word][i] == value) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    function automatic void set_possible(input int word, input logic [31:0] value);
        possible[word][0] = value;
        possible_count[word] = 1;
    endfunction

    function automatic void add_possible(input int word, input logic [31:0] value);
        if (!is_possible(word, value) && possible_count[word] < MAX_POSSIBLE) begin
            possible[word][possible_count[word]] = value;
            possible_count[word]++;
        end
    endfunction

    int uncertain_writes = 0;

    // core reset windows
    real reset_fall [$];
    real reset_rise [$];

    function automatic bit error_allowed(input transfer_t transfer);
        foreach (reset_fall[i]) begin
            real rise_end;
            rise_end = i < reset_rise.size() ? reset_rise[i] + RESET_CLEARED : 1.0e18;
            if (transfer.address_time <= rise_end && $realtime >= reset_fall[i]) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    function automatic bit error_required(input transfer_t transfer);
        foreach (reset_fall[i]) begin
            real rise;
            rise = i < reset_rise.size() ? reset_rise[i] : 1.0e18;
            if (transfer.address_time > reset_fall[i] + RESET_SEEN && transfer.address_time <= rise) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    function automatic kind_t classify(input transfer_t transfer);
        if (!transfer.select) begin
            return KIND_UNSELECTED;
        end
        if (transfer.trans == HTRANS_IDLE || transfer.trans == HTRANS_BUSY) begin
            return KIND_IDLE;
        end
        if (transfer.size != 3'd2 || transfer.address[1:0] != 2'd0) begin
            return KIND_BAD;
        end
        if (transfer.address < 14'h2800) begin
            return KIND_MEMORY;
        end
        if (transfer.address == AHB_ID_ADDR) begin
            return KIND_ID;
        end
        if (transfer.address == AHB_STATUS_ADDR) begin
            return KIND_STATUS;
        end
        return KIND_BAD;
    endfunction

    // results
    bit          done [int];
    bit          aborted [int];
    logic        result_error [int];
    logic [31:0] result_data [int];
    int          next_id = 0;
    int          memory_okay = 0;
    int          memory_error = 0;
    int          fastest_read = 1000;
    int          slowest_read = 0;
    int          fastest_write = 1000;
    int          slowest_write = 0;
    bit          measure_latency = 1'b0;

    function automatic void complete(input transfer_t transfer, input logic error, input logic [31:0] data,
                                     input int waits);
        kind_t kind;
        int    word;
        string name;

        kind = classify(transfer);
        if (trace) begin
            $display("%0t: %0d %s %s 0x%04h size %0d data 0x%08h -> %s 0x%08h after %0d waits", $time, transfer.id,
                     kind.name(), transfer.write ? "write" : "read", transfer.address, transfer.size, transfer.data,
                     error ? "ERROR" : "OKAY", data, waits);
        end
        word = int'(transfer.address[13:2]);
        name = $sformatf("%s 0x%04h", transfer.write ? "write" : "read", transfer.address);
        done[transfer.id] = 1'b1;
        result_error[transfer.id] = error;
        result_data[transfer.id] = data;

        case (kind)
            KIND_IDLE: begin
                check(!error && waits == 0, {name, ": idle transfer not a zero-wait OKAY"});
            end
            KIND_UNSELECTED: begin
                check(!error && waits == other_waits, {name, ": the slave answered a transfer to another slave"});
            end
            KIND_BAD: begin
                check(error && waits == 1, {name, ": no two-cycle ERROR for a bad size, alignment or address"});
            end
            KIND_ID: begin
                check(!error && waits == 0, {name, ": ID not a zero-wait OKAY"});
                if (!transfer.write) begin
                    check(data == {16'h4A44, 8'h01, 8'(REG_ENTRIES)}, $sformatf("ID read 0x%08h", data));
                end
            end
            KIND_STATUS: begin
                check(!error && waits == 0, {name, ": STATUS not a zero-wait OKAY"});
                if (!transfer.write) begin
                    check(data[31:2] == '0, $sformatf("STATUS read 0x%08h has reserved bits set", data));
                    check((data & transfer.status_mask) == transfer.status_value,
                          $sformatf("STATUS read 0x%08h, expected 0x%08h under mask 0x%08h", data,
                                    transfer.status_value, transfer.status_mask));
                end
            end
            default: begin
                if (error) begin
                    memory_error++;
                    check(error_allowed(transfer), {name, ": ERROR without a core reset"});
                    if (transfer.write && !error_required(transfer)) begin
                        add_possible(word, transfer.data);
                        uncertain_writes++;
                    end
                end else begin
                    memory_okay++;
                    check(!error_required(transfer), {name, ": OKAY while the core was in reset"});
                    if (transfer.write) begin
                        set_possible(word, transfer.data);
                    end else begin
                        check(is_possible(word, data), $sformatf("%s returned 0x%08h, expected 0x%08h", name, data,
                                                                 possible[word][0]));
                        set_possible(word, data);
                    end
                    if (measure_latency && transfer.write) begin
                        fastest_write = waits < fastest_write ? waits : fastest_write;
                        slowest_write = waits > slowest_write ? waits : slowest_write;
                    end
                    if (measure_latency && !transfer.write) begin
                        fastest_read = waits < fastest_read ? waits : fastest_read;
                        slowest_read = waits > slowest_read ? waits : slowest_read;
                    end
                end
            end
        endcase
    endfunction

    // bus master
    transfer_t queue [$];
    transfer_t address_phase;
    transfer_t data_phase;
    logic      address_active = 1'b0;
    logic      data_active = 1'b0;
    int        waits = 0;

    function automatic void start_next_address();
        if (queue.size() > 0) begin
            address_phase = queue.pop_front();
            address_active = 1'b1;
            hsel <= address_phase.select;
            htrans <= address_phase.trans;
            haddr <= address_phase.address;
            hwrite <= address_phase.write;
            hsize <= address_phase.size;
        end else begin
            address_active = 1'b0;
            hsel <= 1'b0;
            htrans <= HTRANS_IDLE;
            haddr <= 14'($urandom);
            hwrite <= 1'($urandom);
            hsize <= 3'($urandom);
        end
    endfunction

    always @(posedge hclk) begin
        if (hresetn) begin
            if (data_active && hready) begin
                complete(data_phase, hresp, hrdata, waits);
            end else if (data_active) begin
                waits++;
                other_ready <= waits >= other_waits;
            end
            if (hready) begin
                data_active = address_active;
                data_phase = address_phase;
                data_phase.address_time = $realtime;
                waits = 0;
                other_waits = address_active && !address_phase.select ? $urandom_range(0, 3) : 0;
                other_ready <= other_waits == 0;
                hwdata <= address_active && address_phase.write ? address_phase.data : $urandom;
                start_next_address();
            end
        end
    end

    function automatic void abort(input transfer_t transfer);
        done[transfer.id] = 1'b1;
        aborted[transfer.id] = 1'b1;
    endfunction

    // A fabric reset ends every transfer; a memory write in its data phase
    // may still be made.
    always @(negedge hresetn) begin
        if (data_active) begin
            if (classify(data_phase) == KIND_MEMORY && data_phase.write) begin
                add_possible(int'(data_phase.address[13:2]), data_phase.data);
                uncertain_writes++;
            end
            abort(data_phase);
        end
        if (address_active) begin
            abort(address_phase);
        end
        while (queue.size() > 0) begin
            abort(queue.pop_front());
        end
        data_active = 1'b0;
        address_active = 1'b0;
        other_ready <= 1'b1;
        hsel <= 1'b0;
        htrans <= HTRANS_IDLE;
    end

    // transfer lists
    function automatic int enqueue(input logic select, input logic [1:0] trans, input logic [13:0] address,
                                   input logic [2:0] size, input logic write, input logic [31:0] data);
        transfer_t transfer;
        transfer.id = next_id++;
        transfer.select = select;
        transfer.trans = trans;
        transfer.address = address;
        transfer.size = size;
        transfer.write = write;
        transfer.data = data;
        transfer.status_mask = '0;
        transfer.status_value = '0;
        transfer.address_time = 0.0;
        queue.push_back(transfer);
        return transfer.id;
    endfunction

    function automatic int read_word_at(input logic [13:0] address);
        return enqueue(1'b1, HTRANS_NONSEQ, address, 3'd2, 1'b0, '0);
    endfunction

    function automatic int write_word_at(input logic [13:0] address, input logic [31:0] data);
        return enqueue(1'b1, HTRANS_NONSEQ, address, 3'd2, 1'b1, data);
    endfunction

    function automatic int read_status(input logic [31:0] mask, input logic [31:0] value);
        int id;
        id = read_word_at(AHB_STATUS_ADDR);
        queue[$].status_mask = mask;
        queue[$].status_value = value;
        return id;
    endfunction

    function automatic logic [13:0] memory_address();
        case ($urandom_range(0, 9))
            0: return 14'h0000;
            1: return 14'h1FFC;
            2: return 14'h2000;
            3: return 14'h23FC;
            4: return 14'h2400;
            5: return 14'h27FC;
            default: return {14'($urandom_range(0, MEMORY_WORDS - 1)), 2'b00};
        endcase
    endfunction

    function automatic int random_memory_access();
        if ($urandom_range(0, 1) == 1) begin
            return write_word_at(memory_address(), $urandom);
        end
        return read_word_at(memory_address());
    endfunction

    function automatic int random_bad_access();
        case ($urandom_range(0, 5))
            0: return enqueue(1'b1, HTRANS_NONSEQ, memory_address(), 3'($urandom_range(0, 1)), 1'($urandom), $urandom);
            1: return enqueue(1'b1, HTRANS_SEQ, memory_address(), 3'($urandom_range(3, 7)), 1'($urandom), $urandom);
            2: return enqueue(1'b1, HTRANS_NONSEQ, memory_address() | 14'($urandom_range(1, 3)), 3'd2, 1'($urandom),
                              $urandom);
            3: return enqueue(1'b1, HTRANS_NONSEQ, 14'h2800 + {14'($urandom_range(0, 511)), 2'b00}, 3'd2,
                              1'($urandom), $urandom);
            4: return enqueue(1'b1, HTRANS_NONSEQ, 14'h3008 + {14'($urandom_range(0, 1021)), 2'b00}, 3'd2,
                              1'($urandom), $urandom);
            default: return enqueue(1'b1, HTRANS_NONSEQ, AHB_ID_ADDR | 14'($urandom_range(1, 3)), 3'd2,
                                    1'($urandom), $urandom);
        endcase
    endfunction

    function automatic int random_other_access();
        case ($urandom_range(0, 5))
            0: return read_word_at(AHB_ID_ADDR);
            1: return enqueue(1'b1, HTRANS_NONSEQ, AHB_ID_ADDR, 3'd2, 1'b1, $urandom);
            2: return enqueue(1'b1, HTRANS_NONSEQ, AHB_STATUS_ADDR, 3'd2, 1'b1, $urandom);
            3: return enqueue(1'b1, 2'($urandom_range(0, 1)), memory_address(), 3'd2, 1'($urandom), $urandom);
            4: return enqueue(1'b0, HTRANS_NONSEQ, memory_address(), 3'd2, 1'b1, $urandom);
            default: return read_status('0, '0);
        endcase
    endfunction

    function automatic int random_access();
        int choice;
        choice = $urandom_range(0, 9);
        if (choice < 7) begin
            return random_memory_access();
        end
        if (choice < 8) begin
            return random_bad_access();
        end
        return random_other_access();
    endfunction

    task automatic wait_done(input int id);
        int limit;
        limit = 0;
        while (!done.exists(id) && limit < 20000) begin
            @(posedge hclk);
            limit++;
        end
        check(done.exists(id), $sformatf("transfer %0d never completed", id));
    endtask

    task automatic wait_all();
        if (next_id > 0) begin
            wait_done(next_id - 1);
        end
    endtask

    // handshake phase at this moment
    function automatic phase_t handshake_phase();
        if (dut.flush_request && !dut.flush_ack) begin
            return PHASE_FLUSH_REQUEST;
        end
        if (dut.flush_ack) begin
            return PHASE_FLUSH_ACKNOWLEDGED;
        end
        if (dut.flush_ack_sync) begin
            return PHASE_FLUSH_RELEASING;
        end
        if (dut.request && !dut.core_request && !dut.waiting && !dut.ack) begin
            return PHASE_REQUESTED;
        end
        if (dut.core_request) begin
            return PHASE_COPIED;
        end
        if (dut.waiting) begin
            return PHASE_WAITING;
        end
        if (dut.request && dut.ack) begin
            return PHASE_ACKNOWLEDGED;
        end
        if (dut.ack) begin
            return PHASE_RELEASING;
        end
        if (!dut.hreadyout && !dut.hresp) begin
            return PHASE_PENDING;
        end
        return PHASE_IDLE;
    endfunction

    task automatic wait_phase(input phase_t phase);
        int limit;
        limit = 0;
        while (handshake_phase() != phase && limit < 20000) begin
            #0.25;
            limit++;
        end
    endtask

    function automatic string phase_name(input int phase);
        phase_t value;
        value = phase_t'(phase);
        return value.name();
    endfunction

    int core_reset_hits [PHASE_COUNT];
    int fabric_reset_hits [PHASE_COUNT];

    // core reset
    task automatic assert_core_reset();
        core_reset_hits[handshake_phase()]++;
        rst_n = 1'b0;
        reset_fall.push_back($realtime);
    endtask

    task automatic release_core_reset();
        int id;

        // a memory access and STATUS read while the core is held in reset
        wait_all();
        id = read_status(32'h1, 32'h1);
        wait_done(id);
        void'(write_word_at(memory_address(), $urandom));
        void'(read_word_at(memory_address()));
        void'(read_word_at(AHB_ID_ADDR));
        wait_all();

        // an access in the first cycle after the release
        @(negedge hclk);
        id = random_memory_access();
        @(posedge hclk);
        #($urandom_range(1, 19000) * 0.001);
        rst_n = 1'b1;
        reset_rise.push_back($realtime);
        void'(random_memory_access());
        wait_all();

        // STATUS bit 0 clears, and memory accesses are made again
        id = read_status('0, '0);
        wait_done(id);
        while (result_data[id][0]) begin
            id = read_status('0, '0);
            wait_done(id);
        end
        for (int i = 0; i < 4; i++) begin
            void'(random_memory_access());
        end
    endtask

    task automatic core_reset_in_phase(input phase_t phase);
        int target;
        int word;

        wait_all();
        word = $urandom_range(0, MEMORY_WORDS - 1);
        if ($urandom_range(0, 1) == 1) begin
            target = read_word_at({word[11:0], 2'b00});
        end else begin
            target = write_word_at({word[11:0], 2'b00}, $urandom);
        end
        void'(random_memory_access());
        wait_phase(phase);
        #($urandom_range(0, 1000) * 0.001);
        assert_core_reset();
        repeat ($urandom_range(16, 40)) @(posedge clk);
        release_core_reset();
        void'(read_word_at({word[11:0], 2'b00}));
        wait_all();
    endtask

    // fabric reset
    task automatic fabric_reset_in_phase(input phase_t phase, input bit flush_first, input int delay_ps);
        int target;
        int word;

        wait_all();
        if (flush_first) begin
            @(negedge hclk);
            hresetn = 1'b0;
            @(posedge hclk);
            #1.0;
            hresetn = 1'b1;
        end else begin
            word = $urandom_range(0, MEMORY_WORDS - 1);
            if ($urandom_range(0, 1) == 1) begin
                target = read_word_at({word[11:0], 2'b00});
            end else begin
                target = write_word_at({word[11:0], 2'b00}, $urandom);
            end
            void'(random_memory_access());
        end
        wait_phase(phase);
        #($urandom_range(0, delay_ps) * 0.001);
        fabric_reset_hits[handshake_phase()]++;
        hresetn = 1'b0;
        repeat ($urandom_range(1, 3)) @(posedge hclk);

        // transfers from the first cycle after the release
        if ($urandom_range(0, 1) == 1) begin
            void'(read_status(32'h2, 32'h2));
        end
        for (int i = 0; i < 3; i++) begin
            void'(random_memory_access());
        end
        if (!flush_first) begin
            void'(read_word_at({word[11:0], 2'b00}));
        end
        #1.0;
        hresetn = 1'b1;
        start_next_address();
        wait_all();
    endtask

    // a core reset while the crossing is flushed
    task automatic core_reset_in_flush(input phase_t phase);
        wait_all();
        @(negedge hclk);
        hresetn = 1'b0;
        void'(random_memory_access());
        @(posedge hclk);
        #1.0;
        hresetn = 1'b1;
        start_next_address();
        wait_phase(phase);
        assert_core_reset();
        repeat ($urandom_range(16, 40)) @(posedge clk);
        release_core_reset();
        wait_all();
    endtask

    // main sequence
    int id;

    initial begin
        #0.5;
        hresetn = 1'b0;
        foreach (memory[i]) begin
            memory[i] = $urandom;
            set_possible(i, memory[i]);
        end

        // both resets, then the flush ends
        repeat (20) @(posedge clk);
        #($urandom_range(0, 8000) * 0.001);
        rst_n = 1'b1;
        repeat (3) @(posedge hclk);
        #1.0;
        hresetn = 1'b1;
        repeat (40) @(posedge hclk);
        id = read_status(32'h3, 32'h0);
        id = read_word_at(AHB_ID_ADDR);
        wait_all();

        // registers and errors
        void'(enqueue(1'b1, HTRANS_NONSEQ, AHB_ID_ADDR, 3'd2, 1'b1, 32'hFFFF_FFFF));
        void'(read_word_at(AHB_ID_ADDR));
        void'(enqueue(1'b1, HTRANS_NONSEQ, AHB_STATUS_ADDR, 3'd2, 1'b1, 32'hFFFF_FFFF));
        void'(read_status(32'h3, 32'h0));
        for (int size = 0; size < 8; size++) begin
            void'(enqueue(1'b1, HTRANS_NONSEQ, 14'h0100, 3'(size), 1'b1, 32'hDEAD_0000 + size));
            void'(enqueue(1'b1, HTRANS_NONSEQ, AHB_ID_ADDR, 3'(size), 1'b0, '0));
        end
        for (int offset = 1; offset < 4; offset++) begin
            void'(enqueue(1'b1, HTRANS_NONSEQ, 14'(14'h0200 + offset), 3'd2, 1'b1, 32'hBAD0_0000 + offset));
            void'(enqueue(1'b1, HTRANS_NONSEQ, 14'(AHB_STATUS_ADDR + offset), 3'd2, 1'b0, '0));
        end
        void'(write_word_at(14'h2800, 32'h1));
        void'(read_word_at(14'h2FFC));
        void'(read_word_at(14'h3008));
        void'(write_word_at(14'h3FFC, 32'h2));
        void'(enqueue(1'b1, HTRANS_IDLE, 14'h0000, 3'd2, 1'b1, 32'h3));
        void'(enqueue(1'b1, HTRANS_BUSY, 14'h0004, 3'd2, 1'b1, 32'h4));
        void'(enqueue(1'b0, HTRANS_NONSEQ, 14'h0008, 3'd2, 1'b1, 32'h5));
        void'(read_word_at(14'h0100));
        void'(read_word_at(14'h0200));
        void'(read_word_at(14'h0000));
        void'(read_word_at(14'h0004));
        void'(read_word_at(14'h0008));
        wait_all();

        // random traffic, pipelined and with gaps
        measure_latency = 1'b1;
        for (int i = 0; i < 400; i++) begin
            void'(random_access());
            if ($urandom_range(0, 3) == 0) begin
                wait_all();
                repeat ($urandom_range(0, 3)) @(posedge hclk);
            end
            if ($urandom_range(0, 7) == 0) begin
                id = write_word_at({12'(i), 2'b00}, $urandom);
                id = read_word_at({12'(i), 2'b00});
            end
            while (queue.size() > 2) begin
                @(posedge hclk);
            end
        end
        wait_all();
        measure_latency = 1'b0;

        // each reset in each phase of the handshake
        long_grant_percent = 40;
        for (int round = 0; round < 6; round++) begin
            for (int phase = PHASE_PENDING; phase <= PHASE_RELEASING; phase++) begin
                core_reset_in_phase(phase_t'(phase));
                fabric_reset_in_phase(phase_t'(phase), 1'b0, 1000);
            end
            for (int phase = PHASE_FLUSH_REQUEST; phase <= PHASE_FLUSH_RELEASING; phase++) begin
                fabric_reset_in_phase(phase_t'(phase), 1'b1, 1000);
                core_reset_in_flush(phase_t'(phase));
            end
            core_reset_in_phase(PHASE_IDLE);
            fabric_reset_in_phase(PHASE_IDLE, 1'b0, 1000);
        end

        // A fabric reset just after a request rises, while the memory is
        // slow, lets the request and the flush reach the core together.
        long_grant_percent = 100;
        for (int round = 0; round < 30; round++) begin
            fabric_reset_in_phase(PHASE_REQUESTED, 1'b0, 9000);
        end
        long_grant_percent = 10;

        // everything read back
        for (int word = 0; word < MEMORY_WORDS; word += 7) begin
            void'(read_word_at({word[11:0], 2'b00}));
            while (queue.size() > 2) begin
                @(posedge hclk);
            end
        end
        wait_all();
        repeat (20) @(posedge clk);
        foreach (memory[i]) begin
            check(is_possible(i, memory[i]), $sformatf("memory word 0x%03h holds 0x%08h", i, memory[i]));
        end

        // reset coverage
        for (int phase = PHASE_PENDING; phase <= PHASE_FLUSH_RELEASING; phase++) begin
            check(core_reset_hits[phase] > 0, $sformatf("no core reset in phase %s", phase_name(phase)));
            check(fabric_reset_hits[phase] > 0, $sformatf("no fabric reset in phase %s", phase_name(phase)));
        end

        $display("seed %0d: %0d transfers, %0d memory OKAY, %0d memory ERROR, %0d uncertain writes", seed, next_id,
                 memory_okay, memory_error, uncertain_writes);
        $display("memory writes %0d, reads %0d", memory_writes, memory_reads);
        $display("wait states: read %0d to %0d, write %0d to %0d", fastest_read, slowest_read, fastest_write,
                 slowest_write);
        for (int phase = PHASE_IDLE; phase < PHASE_COUNT; phase++) begin
            $display("resets in %s: core %0d, fabric %0d", phase_name(phase), core_reset_hits[phase],
                     fabric_reset_hits[phase]);
        end
        $display("ahb: %0d passed, %0d failed", passed, failed);
        if (failed > 0) begin
            $fatal(1, "TEST FAIL");
        end
        $display("TEST PASS");
        $finish;
    end

    initial begin
        #20ms;
        $fatal(1, "TEST FAIL: watchdog");
    end

endmodule
