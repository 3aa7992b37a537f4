// Wait states of single AHB memory accesses against the phase of hclk to clk.
// The clock edge that takes each address phase is stepped across a whole clk
// period. Every access is checked against the count that the crossing's
// handshake gives at its phase, and the fewest and most of each kind against
// the expected values given as plusargs. With +reserved the sweep adds a
// read of RESERVED (release 2.2), expected in +reserved_min, +reserved_max and
// +reserved_mean_milli.
module jura_wait_states_tb;

    timeunit 1ps;
    timeprecision 1ps;

    localparam longint HCLK_PERIOD_PS = 20000;
    localparam int IDLE_CYCLES = 5;
    localparam int BUS_CYCLE_LIMIT = 40;
    localparam int STATUS_POLL_LIMIT = 40;
    localparam int RESET_CYCLES = 20;
    localparam int ERROR_PRINT_LIMIT = 20;

    localparam logic [1:0] HTRANS_IDLE = 2'b00;
    localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
    localparam logic [13:0] STATUS_ADDRESS = 14'h3004;
    localparam logic [13:0] SATURATION_ADDRESS = 14'h3008;
    localparam logic [13:0] RESERVED_ADDRESS = 14'h300C;

    // clk edges after the one that raises the request, to the acknowledge
    localparam int WRITE_EDGES = 5;
    localparam int READ_EDGES = 6;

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

    // expectation classes
    localparam int CLASSES = 4;
    localparam int CLASS_WRITE = 0;
    localparam int CLASS_READ = 1;
    localparam int CLASS_SATURATION = 2;
    localparam int CLASS_RESERVED = 3;

    // run settings
    real    period_ns = 8.695;
    longint clk_period_ps = 8695;
    longint step_ps = 5;
    int     kinds = KINDS - 1;
    int     classes = CLASSES - 1;
    int     expect_min [CLASSES];
    int     expect_max [CLASSES];
    int     expect_mean_milli [CLASSES];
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
    logic        pkt_ready;
    logic [7:0]  pkt_flags;
    logic        s_axis_tready;
    logic        m_axis_tvalid;
    logic [31:0] m_axis_tdata;
    logic        m_axis_tlast;
    logic [7:0]  scan_out;

    assign hready = hreadyout;

    jura_dsp dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .hclk          (hclk),
        .hresetn       (hresetn),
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
        .m_axis_tready (1'b1),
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
        if (errors <= ERROR_PRINT_LIMIT) $error("%s", text);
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

    function automatic string class_name(int class_index);
        case (class_index)
            CLASS_WRITE: return "write";
            CLASS_READ: return "read";
            CLASS_SATURATION: return "saturation";
            default: return "reserved";
        endcase
    endfunction

    function automatic int kind_class(int kind);
        if (kind == SATURATION_READ) return CLASS_SATURATION;
        if (kind == RESERVED_READ) return CLASS_RESERVED;
        return kind % 2 == 0 ? CLASS_WRITE : CLASS_READ;
    endfunction

    function automatic logic kind_write(int kind);
        return kind < SATURATION_READ && kind % 2 == 0;
    endfunction

    // settings
    function automatic void read_expectation(string name, output int value);
        if (!$value$plusargs({name, "=%d"}, value)) begin
            fail($sformatf("plusarg +%s=N is missing", name));
            value = -1;
        end
    endfunction

    initial begin : settings
        if ($value$plusargs("period_ns=%f", period_ns)) begin
            clk_period_ps = longint'(period_ns * 1000.0);
        end
        void'($value$plusargs("step_ps=%d", step_ps));
        trace = $test$plusargs("trace");
        if ($test$plusargs("reserved")) begin
            kinds = KINDS;
            classes = CLASSES;
        end
        for (int c = 0; c < classes; c++) begin
            read_expectation({class_name(c), "_min"}, expect_min[c]);
            read_expectation({class_name(c), "_max"}, expect_max[c]);
            read_expectation({class_name(c), "_mean_milli"}, expect_mean_milli[c]);
        end
        if (clk_period_ps < 2000 || step_ps < 1) fail($sformatf("bad settings: clk %0d ps, step %0d ps", clk_period_ps, step_ps));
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

    // fabric clock
    // The bench drives hclk itself, so that an idle low phase can be stretched
    // to put the next address phase at the wanted offset from a clk edge.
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

    // expected wait states
    // The request rises at the hclk edge after the address phase. The first clk
    // edge after it starts the core's two-flop synchronizer, and the
    // acknowledge rises 5 edges later for a write and 6 for a read. The first
    // hclk edge after the acknowledge starts the fabric's two-flop
    // synchronizer, and hreadyout rises one edge after that. An edge at the
    // same instant as a change sees the old value.
    function automatic int expected_waits(longint address_edge_ps, logic write);
        longint request_ps = address_edge_ps + HCLK_PERIOD_PS;
        longint to_clk_edge = clk_period_ps - request_ps % clk_period_ps;
        longint to_ack = to_clk_edge + (write ? WRITE_EDGES : READ_EDGES) * clk_period_ps;
        return int'(3 + to_ack / HCLK_PERIOD_PS + 1);
    endfunction

    // one single transfer, with its address phase at offset_ps after a clk edge
    task automatic transfer(input logic write, input logic [13:0] address, input logic [31:0] write_data,
                            input longint offset_ps, output int waits, output logic error,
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
        hclk_cycle_rising_at(address_edge_ps);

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
        hclk_cycle();
    endtask

    task automatic read_status(output logic [31:0] value);
        int waits;
        logic error;
        longint edge_ps;
        transfer(1'b0, STATUS_ADDRESS, 32'd0, 0, waits, error, value, edge_ps);
        if (waits != 0 || error !== 1'b0) fail($sformatf("STATUS read: %0d wait states, hresp %b", waits, error));
    endtask

    // sweep
    int     fewest [KINDS];
    int     most [KINDS];
    longint total [KINDS];
    int     count [KINDS];
    logic [31:0] data_written [KINDS];

    function automatic logic [13:0] kind_address(int kind, int index);
        case (kind)
            DATA_WRITE, DATA_READ: return 14'((index * 37 % 2048) * 4);
            COEFFICIENT0_WRITE, COEFFICIENT0_READ: return 14'h2000 + 14'((index * 11 % 256) * 4);
            COEFFICIENT1_WRITE, COEFFICIENT1_READ: return 14'h2400 + 14'((index * 13 % 256) * 4);
            SATURATION_READ: return SATURATION_ADDRESS;
            default: return RESERVED_ADDRESS;
        endcase
    endfunction

    initial begin : main
        logic [31:0] status;
        automatic int polls = 0;
        automatic int offsets = 0;
        int tolerance_milli;

        for (int k = 0; k < KINDS; k++) begin
            fewest[k] = 1000;
            most[k] = -1;
            total[k] = 0;
            count[k] = 0;
        end

        // both resets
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
        $display("clk %0d ps, hclk %0d ps, offsets every %0d ps", clk_period_ps, HCLK_PERIOD_PS, step_ps);

        for (longint offset = 0; offset < clk_period_ps; offset += step_ps) begin
            for (int kind = 0; kind < kinds; kind++) begin
                automatic logic        write = kind_write(kind);
                automatic logic [13:0] address = kind_address(kind, offsets);
                automatic logic [31:0] value = 32'h9E37_79B9 * (offsets * kinds + kind + 1);
                logic [31:0] read_data;
                logic        error;
                longint      edge_ps;
                int          waits;
                int          wanted;

                transfer(write, address, value, offset, waits, error, read_data, edge_ps);
                wanted = expected_waits(edge_ps, write);
                if (trace) $display("offset %0d ps, %s: %0d wait states, %0d expected", offset, kind_name(kind), waits, wanted);

                if (error !== 1'b0) fail($sformatf("%s at %h, offset %0d ps: hresp %b", kind_name(kind), address, offset, error));
                if (waits != wanted) begin
                    fail($sformatf("%s at %h, offset %0d ps: %0d wait states, %0d expected at this phase",
                                   kind_name(kind), address, offset, waits, wanted));
                end
                if (write) begin
                    data_written[kind] = value;
                end else if (kind == SATURATION_READ) begin
                    if (read_data !== 32'd0) fail($sformatf("SATURATION read %h with no packet run", read_data));
                end else if (kind == RESERVED_READ) begin
                    if (read_data !== 32'd0) fail($sformatf("RESERVED read %h with no packet run", read_data));
                end else if (read_data !== data_written[kind - 1]) begin
                    fail($sformatf("%s at %h, offset %0d ps: read %h, wrote %h",
                                   kind_name(kind), address, offset, read_data, data_written[kind - 1]));
                end

                if (waits < fewest[kind]) fewest[kind] = waits;
                if (waits > most[kind]) most[kind] = waits;
                total[kind] += waits;
                count[kind]++;
            end
            offsets++;
        end

        // figures and the expected range of each class
        tolerance_milli = int'(1 + 2000 * step_ps / clk_period_ps);
        for (int kind = 0; kind < kinds; kind++) begin
            automatic int class_index = kind_class(kind);
            automatic int mean_milli = int'((total[kind] * 1000 + count[kind] / 2) / count[kind]);
            $display("wait states: %s, %0d to %0d, mean %0d.%03d over %0d phases", kind_name(kind),
                     fewest[kind], most[kind], mean_milli / 1000, mean_milli % 1000, count[kind]);
            if (fewest[kind] != expect_min[class_index] || most[kind] != expect_max[class_index]) begin
                fail($sformatf("%s: %0d to %0d wait states, expected %0d to %0d", kind_name(kind),
                               fewest[kind], most[kind], expect_min[class_index], expect_max[class_index]));
            end
            // The sweep's mean stands for the mean over a uniform phase, within
            // one step's share of a clk period at each of the two boundaries.
            if (mean_milli < expect_mean_milli[class_index] - tolerance_milli
                || mean_milli > expect_mean_milli[class_index] + tolerance_milli) begin
                fail($sformatf("%s: mean %0d milli wait states, expected %0d", kind_name(kind), mean_milli,
                               expect_mean_milli[class_index]));
            end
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
