// Wait states of single AHB memory accesses against the phase of hclk to clk,
// with the core busy: packets flow back to back (loads and stores to the data
// banks, with LS0/LS1 bank conflicts so that LS1 accesses are deferred, dual
// multiplies that read both coefficient banks, INs and OUTs), the sample
// stream feeds the sample FIFO and the result stream drains the result FIFO,
// each with random gaps. The address phase of each bus access is stepped
// across a whole clk period, as in the idle sweep.
//
// Each access is checked against bounds built from the stages of the crossing
// (below), not against the closed formula of the interface document (section
// Release 2.0 (133 MHz grade), Wait states): the bench never evaluates the
// phase d of an access, only a lower and an upper bound that hold at every
// phase. Each stage count that the bounds are built from is also measured on
// every access, on the slave's own request, copy, grant and acknowledge
// flops, and checked on its own.
//
// Derivation of the bounds. T is the clk period, H the hclk period (20 ns),
// A the hclk edge of the address phase. Stage counts, each one flop, read
// from the crossing in the slave and the pipeline control, and matching the
// specification (sections Fabric reset and the crossing, AHB memory accesses,
// Memory reads and the freeze hazard) and the interface document (section
// Release 2.0 (133 MHz grade): one bus capture register per macro, the word
// selected in the next cycle):
//
//   fabric launch          1 hclk edge  request rises at A + H
//   request synchronizer   2 clk edges  the first clk edge after the request,
//                                       0 < its delay <= T, and one more
//   copy                   1 clk edge   core_request
//   grant                  1 clk edge   + g, the grant's own frozen cycle
//   write completion       2 clk edges  waiting, acknowledge
//   read completion        3 clk edges  capture, select, acknowledge with the
//                                       read word (SATURATION included)
//   acknowledge sync       2 hclk edges the first hclk edge after it, and one more
//   hreadyout              1 hclk edge
//
// So with C = 6 clk edges for a write and 7 for a read, counted from the first
// clk edge after the request, the acknowledge rises at a time
//
//   H + (C - 1) T + g T  <  ack - A  <=  H + C T + g T
//
// (an edge at the same instant as a change sees the old value, so the
// acknowledge may rise a whole T after the request's first clk edge, never at
// it). hreadyout rises at hclk edge k + 2, where k H is the first hclk edge
// strictly after the acknowledge, k = floor((ack - A) / H) + 1. The wait
// states are the hclk edges of the data phase that sample hreadyout low,
// which is the edge number at which it rises: w = floor((ack - A) / H) + 3.
// With g from 0 to G:
//
//   lower = 3 + floor((H + (C - 1) T) / H)
//   upper = 3 + floor((H + (C + G) T) / H)
//
// g is the number of clk edges at which the core withholds the grant from a
// raised copy. The interface document (section AHB-Lite slave) allows one
// cause: a deferred LS1 access takes precedence for one cycle, and a frozen
// pipeline does not delay the grant. The deferred access is made in the frozen
// cycle that the deferral itself causes, in which no packet leaves R, so no
// second deferral can be set before the grant: G = 1. The grant's own frozen
// cycle is the grant stage above and delays nothing further. The flush after
// a fabric reset is not in these bounds: the sweep makes no fabric reset.
//
//   clk 7.5 ns:   write 5 to 6, read 6 to 7 (idle, G = 0: 5 to 6, 6 to 6)
//   clk 8.695 ns: write 6 to 7, read 6 to 7 (idle, G = 0: 6 to 6, 6 to 7)
//
// What is not independent: the stage counts are read from the RTL under test
// and from the specification's description of the same crossing; the bounds
// check the wait states against that structure, and the per-access stage
// measurements check the structure against the RTL's flops, but an error in
// the specification's crossing itself would be carried into both. The bounds
// hold whatever the phase, so they are looser than the document's table: a
// wait-state count inside them may still differ from the formula at its phase
// (the idle sweep checks that).
//
// Plusargs: +period_ns=T, +step_ps=S, +bound_grant_delay=N (the G that the
// bounds use, 1 unless a self-test narrows it), +no_traffic (an idle core, for
// the self-test of the contention check), +reserved (a read of RESERVED, release
// 2.2, as an eighth kind; it crosses as a SATURATION read does), +trace.
module jura_wait_states_busy_tb;

    timeunit 1ps;
    timeprecision 1ps;

    localparam longint HCLK_PERIOD_PS = 20000;
    localparam int IDLE_CYCLES = 5;
    localparam int BUS_CYCLE_LIMIT = 40;
    localparam int STATUS_POLL_LIMIT = 40;
    localparam int RESET_CYCLES = 20;
    localparam int ERROR_PRINT_LIMIT = 30;
    localparam int SETUP_CYCLES = 60;

    localparam logic [1:0] HTRANS_IDLE = 2'b00;
    localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
    localparam logic [13:0] STATUS_ADDRESS = 14'h3004;
    localparam logic [13:0] SATURATION_ADDRESS = 14'h3008;
    localparam logic [13:0] RESERVED_ADDRESS = 14'h300C;

    // stages of the crossing (see the derivation above)
    localparam int LAUNCH_HCLK_EDGES = 1;
    localparam int REQUEST_SYNC_EDGES = 2;
    localparam int COPY_EDGES = 1;
    localparam int GRANT_EDGES = 1;
    localparam int WRITE_COMPLETION_EDGES = 2;
    localparam int READ_COMPLETION_EDGES = 3;
    localparam int ACK_SYNC_HCLK_EDGES = 2;
    localparam int READY_HCLK_EDGES = 1;
    // the grant delay that the interface document allows (section AHB-Lite slave)
    localparam int SPEC_GRANT_DELAY = 1;

    // access kinds; RESERVED only with +reserved
    localparam int KINDS = 8;
    localparam int DATA_WRITE = 0;
    localparam int DATA_READ = 1;
    localparam int COEFFICIENT0_WRITE = 2;
    localparam int COEFFICIENT0_READ = 3;
    localparam int COEFFICIENT1_WRITE = 4;
    localparam int COEFFICIENT1_READ = 5;
    localparam int SATURATION_READ = 6;
    localparam int RESERVED_READ = 7;

    // run settings
    real    period_ns = 8.695;
    longint clk_period_ps = 8695;
    longint step_ps = 5;
    int     bound_grant_delay = SPEC_GRANT_DELAY;
    int     kinds = KINDS - 1;
    logic   traffic_on = 1'b1;
    int     errors = 0;
    logic   trace = 1'b0;
    logic   settings_ready = 1'b0;

    // ports
    logic        clk = 1'b0;
    logic        hclk = 1'b0;
    logic        rst_n = 1'b0;
    logic        hresetn = 1'b0;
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
    logic [7:0]  scan_out;

    assign hready = hreadyout;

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

    function automatic void fail(string text);
        errors++;
        if (errors <= ERROR_PRINT_LIMIT) $display("BENCH FAIL: %s", text);
    endfunction

    function automatic string kind_name(int kind);
        case (kind)
            DATA_WRITE: return "data bank write";
            DATA_READ: return "data bank read";
            COEFFICIENT0_WRITE: return "coefficient bank 0 write";
            COEFFICIENT0_READ: return "coefficient bank 0 read";
            COEFFICIENT1_WRITE: return "coefficient bank 1 write";
            COEFFICIENT1_READ: return "coefficient bank 1 read";
            SATURATION_READ: return "SATURATION read";
            default: return "RESERVED read";
        endcase
    endfunction

    function automatic logic kind_write(int kind);
        return kind < SATURATION_READ && kind % 2 == 0;
    endfunction

    // The bus uses data words 0 to 1023; the packets' pointers stay in words
    // 1024 to 2047, in the same four banks, so each bus read can be checked
    // against the bus write before it.
    function automatic logic [13:0] kind_address(int kind, int index);
        case (kind)
            DATA_WRITE, DATA_READ: return 14'((index * 37 % 1024) * 4);
            COEFFICIENT0_WRITE, COEFFICIENT0_READ: return 14'h2000 + 14'((index * 11 % 256) * 4);
            COEFFICIENT1_WRITE, COEFFICIENT1_READ: return 14'h2400 + 14'((index * 13 % 256) * 4);
            SATURATION_READ: return SATURATION_ADDRESS;
            default: return RESERVED_ADDRESS;
        endcase
    endfunction

    // bounds
    function automatic int core_edges(logic write);
        return REQUEST_SYNC_EDGES + COPY_EDGES + GRANT_EDGES + (write ? WRITE_COMPLETION_EDGES : READ_COMPLETION_EDGES);
    endfunction

    function automatic int lower_bound(logic write);
        return ACK_SYNC_HCLK_EDGES + READY_HCLK_EDGES
               + int'((LAUNCH_HCLK_EDGES * HCLK_PERIOD_PS + (core_edges(write) - 1) * clk_period_ps) / HCLK_PERIOD_PS);
    endfunction

    function automatic int upper_bound(logic write, int grant_delay);
        return ACK_SYNC_HCLK_EDGES + READY_HCLK_EDGES
               + int'((LAUNCH_HCLK_EDGES * HCLK_PERIOD_PS + (core_edges(write) + grant_delay) * clk_period_ps) / HCLK_PERIOD_PS);
    endfunction

    // settings
    initial begin : settings
        if ($value$plusargs("period_ns=%f", period_ns)) begin
            clk_period_ps = longint'(period_ns * 1000.0);
        end
        void'($value$plusargs("step_ps=%d", step_ps));
        void'($value$plusargs("bound_grant_delay=%d", bound_grant_delay));
        traffic_on = !$test$plusargs("no_traffic");
        if ($test$plusargs("reserved")) kinds = KINDS;
        trace = $test$plusargs("trace");
        if (clk_period_ps < 2000 || step_ps < 1 || bound_grant_delay < 0) begin
            fail($sformatf("bad settings: clk %0d ps, step %0d ps, grant delay %0d", clk_period_ps, step_ps, bound_grant_delay));
        end
        settings_ready = 1'b1;
    end

    // core clock, rising at every whole multiple of its period
    initial begin : core_clock
        wait (settings_ready);
        #(clk_period_ps);
        forever begin
            clk = 1'b1;
            #(clk_period_ps / 2);
            clk = 1'b0;
            #(clk_period_ps - clk_period_ps / 2);
        end
    end

    // fabric clock, driven by the bench so that an idle low phase can be
    // stretched to put the next address phase at the wanted offset
    task automatic hclk_cycle();
        #(HCLK_PERIOD_PS / 2);
        hclk = 1'b1;
        #(HCLK_PERIOD_PS / 2);
        hclk = 1'b0;
    endtask

    task automatic hclk_cycle_rising_at(longint rise_ps);
        #(rise_ps - longint'($time));
        hclk = 1'b1;
        #(HCLK_PERIOD_PS / 2);
        hclk = 1'b0;
    endtask

    // ------------------------------------------------------------------
    // traffic: a fixed xorshift sequence, so that runs repeat exactly
    // ------------------------------------------------------------------
    logic [31:0] random_state = 32'h2545_F491;

    function automatic logic [31:0] random_word();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int random_below(int limit);
        return int'(random_word() % 32'(limit));
    endfunction

    // slot encodings (interface document, sections Load/store slots and ALU/MAC slots)
    localparam logic [1:0] MODE_MODULO = 2'd2;
    localparam logic [7:0] POINTER_STEP = 8'd4;

    function automatic logic [23:0] ls_load(int d, int p);
        return {5'h01, 5'(d), 4'(p), MODE_MODULO, POINTER_STEP};
    endfunction

    function automatic logic [23:0] ls_store(int s, int p);
        return {5'h02, 5'(s), 4'(p), MODE_MODULO, POINTER_STEP};
    endfunction

    function automatic logic [23:0] ls_immediate(int d, int imm);
        return {5'h04, 5'(d), 14'(imm)};
    endfunction

    function automatic logic [23:0] ls_immediate_high(int d, int imm);
        return {5'h05, 5'(d), 14'(imm)};
    endfunction

    function automatic logic [23:0] ls_in(int d);
        return {5'h07, 5'(d), 14'd0};
    endfunction

    function automatic logic [23:0] ls_out(int s, logic last);
        return {5'h08, 5'(s), last, 13'd0};
    endfunction

    // dual multiply-accumulate into accumulator 1 of ring register 1 by the
    // coefficient at the pointer, stepping the pointer forward
    localparam logic [23:0] MAC_COEFFICIENT = {1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 4'd1, 5'b10001, 2'd1, 1'b0, 5'd0, 2'd0};

    // Pointers: LS0 register 0 at word 0x400, LS1 register 0 at 0x600 and
    // register 1 at 0x601, each with length 512 (bits 28:18) and modulo step 4,
    // so LS0's pointer and LS1's register 0 always name bank 0 and LS1's
    // register 1 bank 1. Data registers 4 and 5, IN into 8.
    localparam int SETUP_PACKETS = 12;

    function automatic logic [97:0] setup_packet(int index);
        logic [23:0] ls0 = '0;
        logic [23:0] ls1 = '0;
        case (index)
            0: begin ls0 = ls_immediate(0, 14'h400); ls1 = ls_immediate(0, 14'h600); end
            1: begin ls0 = ls_immediate(4, 14'h1234); ls1 = ls_immediate(1, 14'h601); end
            2: begin ls1 = ls_immediate(4, 14'h0567); end
            // four packets apart from the writers, so LDIH reads the new value
            6: begin ls0 = ls_immediate_high(0, 14'h200); ls1 = ls_immediate_high(0, 14'h200); end
            7: begin ls1 = ls_immediate_high(1, 14'h200); end
            default: ;
        endcase
        return {2'd0, 24'd0, 24'd0, ls1, ls0};
    endfunction

    // traffic packets, in these shares out of 20
    int packet_kind_count [8];

    function automatic logic [97:0] traffic_packet();
        logic [23:0] ls0;
        logic [23:0] ls1;
        logic [23:0] mac0 = random_below(2) == 0 ? MAC_COEFFICIENT : 24'd0;
        logic [23:0] mac1 = random_below(2) == 0 ? MAC_COEFFICIENT : 24'd0;
        logic        last = random_below(8) == 0;
        int          kind;
        int          pick = random_below(20);
        if (pick < 4) kind = 0;            // ST, LD into one bank: LS1 deferred
        else if (pick < 7) kind = 1;       // LD, ST into one bank: LS1 deferred
        else if (pick < 9) kind = 2;       // LD, LD into one bank: LS1 deferred
        else if (pick < 11) kind = 3;      // LD, ST into two banks
        else if (pick < 15) kind = 4;      // IN, OUT
        else if (pick < 17) kind = 5;      // IN, IN
        else if (pick < 19) kind = 6;      // OUT, OUT
        else kind = 7;                     // no load/store
        case (kind)
            0: begin ls0 = ls_store(4, 0); ls1 = ls_load(5, 0); end
            1: begin ls0 = ls_load(5, 0); ls1 = ls_store(4, 0); end
            2: begin ls0 = ls_load(5, 0); ls1 = ls_load(5, 0); end
            3: begin ls0 = ls_load(5, 0); ls1 = ls_store(4, 1); end
            4: begin ls0 = ls_in(8); ls1 = ls_out(5, last); end
            5: begin ls0 = ls_in(8); ls1 = ls_in(8); end
            6: begin ls0 = ls_out(5, 1'b0); ls1 = ls_out(4, last); end
            default: begin ls0 = '0; ls1 = '0; end
        endcase
        packet_kind_count[kind]++;
        return {2'(random_word()), mac1, mac0, ls1, ls0};
    endfunction

    // packet source, as the sequencer: a packet is offered at a falling edge
    // and taken at the next rising edge with pkt_ready
    int   packets_accepted = 0;
    int   packet_index = 0;
    logic packet_taken = 1'b0;
    logic traffic_enabled = 1'b0;

    always @(negedge clk) begin : packet_source
        if (packet_taken) begin
            packet_taken = 1'b0;
            pkt_valid = 1'b0;
        end
        if (!pkt_valid && traffic_enabled && random_below(10) != 0) begin
            pkt_valid = 1'b1;
            {pkt_rot, pkt_slot} = packet_index < SETUP_PACKETS ? setup_packet(packet_index) : traffic_packet();
            packet_index++;
        end
        if (pkt_valid && pkt_ready === 1'b1) begin
            packet_taken = 1'b1;
            packets_accepted++;
        end
    end

    // sample source and result sink, each with random gaps
    int   samples_taken = 0;
    int   results_taken = 0;
    logic sample_taken = 1'b0;

    // A gap of 1 to 24 cycles starts in about one cycle in 32 on each stream,
    // so that packets are also held in R for want of samples or result space.
    int sample_gap = 0;
    int result_gap = 0;

    function automatic logic gap_now(inout int gap);
        if (gap > 0) begin
            gap--;
            return 1'b1;
        end
        if (random_below(32) == 0) begin
            gap = random_below(24);
            return 1'b1;
        end
        return 1'b0;
    endfunction

    always @(negedge clk) begin : sample_source
        if (sample_taken) begin
            sample_taken = 1'b0;
            s_axis_tvalid = 1'b0;
        end
        if (!s_axis_tvalid && traffic_enabled && !gap_now(sample_gap)) begin
            s_axis_tvalid = 1'b1;
            s_axis_tdata = random_word();
            s_axis_tlast = random_below(8) == 0;
        end
        if (s_axis_tvalid && s_axis_tready === 1'b1) begin
            sample_taken = 1'b1;
            samples_taken++;
        end
    end

    always @(negedge clk) begin : result_sink
        m_axis_tready = traffic_enabled && !gap_now(result_gap);
        if (m_axis_tvalid === 1'b1 && m_axis_tready) results_taken++;
    end

    // ------------------------------------------------------------------
    // stage measurements on the slave's and the pipeline control's flops
    // ------------------------------------------------------------------
    // Edge counters run at the clock edge itself, before any flop output
    // changes at that instant, so an edge at the same instant as a change is
    // counted before it, as a flop there sees the old value.
    longint clk_edges = 0;
    longint hclk_edges = 0;
    longint deferrals = 0;
    longint stall_cycles = 0;

    logic   armed = 1'b0;
    longint edge_at_address;
    longint hclk_at_request;
    longint clk_at_request;
    longint clk_at_copy;
    longint clk_at_grant;
    longint clk_at_ack;
    longint hclk_at_ack;
    longint hclk_at_ready;
    int     withheld;
    int     withheld_by_deferral;
    logic   granted_frozen;
    logic   seen_request;
    logic   seen_copy;
    logic   seen_grant;
    logic   seen_ack;
    logic   seen_ready;

    always @(posedge clk) begin : clk_monitor
        clk_edges++;
        if (dut.deferred_valid === 1'b1) deferrals++;
        if (dut.port_valid === 1'b1 && dut.advance !== 1'b1 && dut.ahb_grant !== 1'b1 && dut.deferred_valid !== 1'b1) begin
            stall_cycles++;
        end
        // values before this edge: a raised copy without a grant is granted at
        // this edge unless the grant is withheld
        if (armed && seen_copy && !seen_grant && dut.core_request === 1'b1 && dut.ahb_grant === 1'b0) begin
            if (dut.advance === 1'b1 && dut.conflict === 1'b1) begin
                withheld++;
                withheld_by_deferral++;
            end else begin
                granted_frozen = dut.port_valid === 1'b1 && dut.advance !== 1'b1;
            end
        end
    end

    always @(posedge hclk) begin : hclk_monitor
        hclk_edges++;
    end

    always @(posedge dut.u_ahb.request) begin
        if (armed && !seen_request) begin
            seen_request = 1'b1;
            hclk_at_request = hclk_edges;
            clk_at_request = clk_edges;
        end
    end

    always @(posedge dut.core_request) begin
        if (armed && seen_request && !seen_copy) begin
            seen_copy = 1'b1;
            clk_at_copy = clk_edges;
        end
    end

    always @(posedge dut.ahb_grant) begin
        if (armed && seen_copy && !seen_grant) begin
            seen_grant = 1'b1;
            clk_at_grant = clk_edges;
        end
    end

    always @(posedge dut.u_ahb.ack) begin
        if (armed && seen_grant && !seen_ack) begin
            seen_ack = 1'b1;
            clk_at_ack = clk_edges;
            hclk_at_ack = hclk_edges;
        end
    end

    always @(posedge hreadyout) begin
        if (armed && seen_ack && !seen_ready) begin
            seen_ready = 1'b1;
            hclk_at_ready = hclk_edges;
        end
    end

    task automatic arm();
        seen_request = 1'b0;
        seen_copy = 1'b0;
        seen_grant = 1'b0;
        seen_ack = 1'b0;
        seen_ready = 1'b0;
        withheld = 0;
        withheld_by_deferral = 0;
        granted_frozen = 1'b0;
        armed = 1'b1;
    endtask

    // one single transfer, with its address phase at offset_ps after a clk edge
    task automatic transfer(input logic write, input logic [13:0] address, input logic [31:0] write_data,
                            input longint offset_ps, input logic measure, output int waits, output logic error,
                            output logic [31:0] read_data, output longint address_edge_ps);
        longint earliest;
        int     cycles = 0;

        repeat (IDLE_CYCLES) hclk_cycle();
        if (hreadyout !== 1'b1) fail($sformatf("hreadyout %b before the address phase at %h", hreadyout, address));

        hsel = 1'b1;
        htrans = HTRANS_NONSEQ;
        hwrite = write;
        haddr = address;
        hsize = 3'd2;

        earliest = longint'($time) + HCLK_PERIOD_PS / 2;
        address_edge_ps = (earliest - offset_ps + clk_period_ps - 1) / clk_period_ps * clk_period_ps + offset_ps;
        if (measure) arm();
        hclk_cycle_rising_at(address_edge_ps);
        edge_at_address = hclk_edges;

        // data phase
        hsel = 1'b0;
        htrans = HTRANS_IDLE;
        hwdata = write ? write_data : 32'hDEAD_BEEF;
        waits = 0;
        while (hreadyout !== 1'b1 && cycles < BUS_CYCLE_LIMIT) begin
            waits++;
            cycles++;
            hclk_cycle();
        end
        if (cycles >= BUS_CYCLE_LIMIT) fail($sformatf("transfer at %h not finished after %0d hclk cycles", address, cycles));
        error = hresp;
        read_data = hrdata;
        armed = 1'b0;
        hclk_cycle();
    endtask

    task automatic read_status(output logic [31:0] value);
        int waits;
        logic error;
        longint edge_ps;
        transfer(1'b0, STATUS_ADDRESS, 32'd0, 0, 1'b0, waits, error, value, edge_ps);
        if (waits != 0 || error !== 1'b0) fail($sformatf("STATUS read: %0d wait states, hresp %b", waits, error));
    endtask

    // checks of one access's stages; returns the grant delay g
    function automatic int check_stages(string what, logic write);
        int g;
        if (!(seen_request && seen_copy && seen_grant && seen_ack && seen_ready)) begin
            fail($sformatf("%s: a stage was not seen (request %b, copy %b, grant %b, acknowledge %b, hreadyout %b)",
                           what, seen_request, seen_copy, seen_grant, seen_ack, seen_ready));
            return 0;
        end
        g = int'(clk_at_grant - clk_at_copy) - GRANT_EDGES;
        if (hclk_at_request - edge_at_address != LAUNCH_HCLK_EDGES) begin
            fail($sformatf("%s: request %0d hclk edges after the address phase, %0d expected", what,
                           hclk_at_request - edge_at_address, LAUNCH_HCLK_EDGES));
        end
        if (clk_at_copy - clk_at_request != REQUEST_SYNC_EDGES + COPY_EDGES) begin
            fail($sformatf("%s: copy %0d clk edges after the request, %0d expected", what,
                           clk_at_copy - clk_at_request, REQUEST_SYNC_EDGES + COPY_EDGES));
        end
        if (g < 0 || g > SPEC_GRANT_DELAY) begin
            fail($sformatf("%s: grant %0d clk edges after the copy, %0d to %0d allowed", what,
                           clk_at_grant - clk_at_copy, GRANT_EDGES, GRANT_EDGES + SPEC_GRANT_DELAY));
        end
        if (g != withheld_by_deferral) begin
            fail($sformatf("%s: grant delayed %0d clk edges, of which %0d by a deferred LS1 access", what, g,
                           withheld_by_deferral));
        end
        if (clk_at_ack - clk_at_grant != (write ? WRITE_COMPLETION_EDGES : READ_COMPLETION_EDGES)) begin
            fail($sformatf("%s: acknowledge %0d clk edges after the grant, %0d expected", what,
                           clk_at_ack - clk_at_grant, write ? WRITE_COMPLETION_EDGES : READ_COMPLETION_EDGES));
        end
        if (hclk_at_ready - hclk_at_ack != ACK_SYNC_HCLK_EDGES + READY_HCLK_EDGES) begin
            fail($sformatf("%s: hreadyout %0d hclk edges after the acknowledge, %0d expected", what,
                           hclk_at_ready - hclk_at_ack, ACK_SYNC_HCLK_EDGES + READY_HCLK_EDGES));
        end
        return g;
    endfunction

    // sweep figures, by kind and by grant delay
    int     fewest [KINDS][2];
    int     most [KINDS][2];
    longint total [KINDS][2];
    int     count [KINDS][2];
    int     frozen_grants [KINDS];
    logic [31:0] data_written [KINDS];

    initial begin : main
        logic [31:0] status;
        automatic int polls = 0;
        automatic int offsets = 0;
        automatic int low [2];
        automatic int high [2];

        for (int k = 0; k < KINDS; k++) begin
            frozen_grants[k] = 0;
            for (int g = 0; g < 2; g++) begin
                fewest[k][g] = 1000;
                most[k][g] = -1;
                total[k][g] = 0;
                count[k][g] = 0;
            end
        end

        // both resets, then the traffic
        wait (settings_ready);
        #1;
        repeat (RESET_CYCLES) hclk_cycle();
        hresetn = 1'b1;
        rst_n = 1'b1;
        do begin
            read_status(status);
            polls++;
        end while (status[1:0] != 2'b00 && polls < STATUS_POLL_LIMIT);
        if (status[1:0] != 2'b00) fail($sformatf("STATUS %h after %0d polls", status, polls));
        traffic_enabled = traffic_on;
        repeat (SETUP_CYCLES) @(posedge clk);

        for (int w = 0; w < 2; w++) begin
            low[w] = lower_bound(w == 1);
            high[w] = upper_bound(w == 1, bound_grant_delay);
        end
        $display("clk %0d ps, hclk %0d ps, offsets every %0d ps, %s core", clk_period_ps, HCLK_PERIOD_PS, step_ps,
                 traffic_on ? "busy" : "idle");
        $display("bounds from the crossing's stages, grant delay up to %0d clk cycles: write %0d to %0d, read %0d to %0d",
                 bound_grant_delay, low[1], high[1], low[0], high[0]);

        for (longint offset = 0; offset < clk_period_ps; offset += step_ps) begin
            for (int kind = 0; kind < kinds; kind++) begin
                automatic logic        write = kind_write(kind);
                automatic logic [13:0] address = kind_address(kind, offsets);
                automatic logic [31:0] value = 32'h9E37_79B9 * (offsets * kinds + kind + 1);
                automatic string       what;
                logic [31:0] read_data;
                logic        error;
                longint      edge_ps;
                int          waits;
                int          g;

                transfer(write, address, value, offset, 1'b1, waits, error, read_data, edge_ps);
                what = $sformatf("%s at %h, offset %0d ps", kind_name(kind), address, offset);
                g = check_stages(what, write);
                if (granted_frozen) frozen_grants[kind]++;
                if (trace) $display("%s: %0d wait states, grant delay %0d", what, waits, g);

                if (error !== 1'b0) fail($sformatf("%s: hresp %b", what, error));
                if (waits < low[write] || waits > high[write]) begin
                    fail($sformatf("%s, grant delay %0d: %0d wait states, outside the bound %0d to %0d", what, g, waits,
                                   low[write], high[write]));
                end
                if (write) begin
                    data_written[kind] = value;
                end else if (kind == SATURATION_READ) begin
                    // the traffic's MAC slots are dual multiplies, which never saturate
                    if (read_data !== 32'd0) fail($sformatf("%s: read %h, no saturating packet was sent", what, read_data));
                end else if (kind == RESERVED_READ) begin
                    // the traffic has no reserved opcode
                    if (read_data !== 32'd0) fail($sformatf("%s: read %h, no reserved opcode was sent", what, read_data));
                end else if (read_data !== data_written[kind - 1]) begin
                    fail($sformatf("%s: read %h, wrote %h", what, read_data, data_written[kind - 1]));
                end

                if (g >= 0 && g < 2) begin
                    if (waits < fewest[kind][g]) fewest[kind][g] = waits;
                    if (waits > most[kind][g]) most[kind][g] = waits;
                    total[kind][g] += waits;
                    count[kind][g]++;
                end
            end
            offsets++;
        end

        // figures
        begin
            automatic int class_count [2] = '{0, 0};
            automatic int class_delayed [2] = '{0, 0};
            automatic int class_fewest [2] = '{1000, 1000};
            automatic int class_most [2] = '{-1, -1};
            automatic longint class_total [2] = '{0, 0};
            for (int kind = 0; kind < kinds; kind++) begin
                automatic int w = kind_write(kind);
                automatic int n = count[kind][0] + count[kind][1];
                automatic int f = fewest[kind][0] < fewest[kind][1] ? fewest[kind][0] : fewest[kind][1];
                automatic int m = most[kind][0] > most[kind][1] ? most[kind][0] : most[kind][1];
                automatic longint t = total[kind][0] + total[kind][1];
                automatic int mean_milli = n == 0 ? 0 : int'((t * 1000 + n / 2) / n);
                $display("wait states: busy, %s, %0d to %0d, mean %0d.%03d over %0d phases; grant delayed by a deferral in %0d (%0d to %0d), granted in a cycle in which a packet stayed in R in %0d",
                         kind_name(kind), f, m, mean_milli / 1000, mean_milli % 1000, n, count[kind][1],
                         count[kind][1] == 0 ? 0 : fewest[kind][1], count[kind][1] == 0 ? 0 : most[kind][1],
                         frozen_grants[kind]);
                class_count[w] += n;
                class_delayed[w] += count[kind][1];
                class_total[w] += t;
                if (f < class_fewest[w]) class_fewest[w] = f;
                if (m > class_most[w]) class_most[w] = m;
                if (count[kind][1] == 0) begin
                    fail($sformatf("%s: no access met a deferred LS1 access, so the sweep did not contend for the grant",
                                   kind_name(kind)));
                end
            end
            for (int w = 1; w >= 0; w--) begin
                automatic int mean_milli = class_count[w] == 0 ? 0 : int'((class_total[w] * 1000 + class_count[w] / 2) / class_count[w]);
                $display("wait states: busy, all %s, %0d to %0d, mean %0d.%03d over %0d accesses, %0d with the grant delayed; bound %0d to %0d",
                         w ? "writes" : "reads", class_fewest[w], class_most[w], mean_milli / 1000, mean_milli % 1000,
                         class_count[w], class_delayed[w], low[w], high[w]);
            end
        end
        $display("wait states: busy, traffic: %0d packets, %0d samples, %0d results, %0d deferred LS1 accesses, %0d cycles with a packet held in R by the streams, over %0d clk cycles",
                 packets_accepted, samples_taken, results_taken, deferrals, stall_cycles, clk_edges);
        if ((packets_accepted == 0 || samples_taken == 0 || results_taken == 0 || deferrals == 0)) begin
            fail("the traffic did not flow");
        end

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

    // watchdog
    initial begin : watchdog
        #(64'd100_000_000_000);
        fail("watchdog: the sweep did not finish");
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
