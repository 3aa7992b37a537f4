diff -ruN a/tb/jura_tb.sv b/tb/jura_tb.sv
--- a/tb/jura_tb.sv
+++ b/tb/jura_tb.sv
@@ -17,7 +17,9 @@
 
     localparam logic [13:0] ID_ADDRESS = 14'h3000;
     localparam logic [13:0] STATUS_ADDRESS = 14'h3004;
-    localparam logic [31:0] ID_VALUE = {16'h4A44, 8'h01, 8'(REG_ENTRIES)};
+    localparam logic [13:0] SATURATION_ADDRESS = 14'h3008;
+    localparam logic [13:0] UNMAPPED_ADDRESS = 14'h300C;
+    localparam logic [31:0] ID_VALUE = 32'h4A44_020C;
 
     localparam int WATCHDOG_CYCLES = 4000;
     localparam int BUS_CYCLE_LIMIT = 400;
@@ -44,6 +46,7 @@
     localparam int BACKGROUND_STABLE = 0;
     localparam int BACKGROUND_ANY = 1;
     localparam int BACKGROUND_RESET = 2;
+    localparam int BACKGROUND_SATURATION = 3;
 
     localparam logic [1:0] HTRANS_IDLE = 2'b00;
     localparam logic [1:0] HTRANS_BUSY = 2'b01;
@@ -294,6 +297,7 @@
             reset_low_edges = 0;
             if (reset_high_edges < 100000) reset_high_edges++;
             if (reset_high_edges >= 3) core_held = 1'b0;
+            if (reset_high_edges == 3) saturation_core_reset();
         end
     end
 
@@ -512,6 +516,114 @@
         accesses_exact = 1'b1;
     endfunction
 
+    // SATURATION (release 1.1). Each saturation of a unit is listed with bounds
+    // on the edge at which its packet leaves W: not before the edge after the
+    // third packet behind it is accepted, and not after the edge before the
+    // fifth is accepted. A read clears at one edge inside its own window, so
+    // the saturations that reads have returned are always the first ones of
+    // the list, and the bench keeps the range of their number read by read.
+    localparam int EVENT_ENTRIES = 8192;
+    localparam real NEVER_NS = 1.0e15;
+
+    int   event_count [2];
+    int   event_packet [2][EVENT_ENTRIES];
+    int   event_generation [2][EVENT_ENTRIES];
+    real  event_early_ns [2][EVENT_ENTRIES];
+    real  event_late_ns [2][EVENT_ENTRIES];
+    int   returned_fewest [2];
+    int   returned_most [2];
+    logic saturation_read_lost = 1'b0;
+    int   saturation_reads = 0;
+    int   saturation_reads_set [2];
+    int   saturations_seen [2];
+
+    // A unit saturates when its packet writes the unit's flag with 1 (see Flags)
+    function automatic logic [1:0] packet_saturation(int packet);
+        logic [1:0] events = 2'b00;
+        for (int unit = 0; unit < 2; unit++) begin
+            logic [23:0] word = packet_file[packet][24 * (2 + unit) +: 24];
+            if (word[23:19] inside {5'h01, 5'h02, 5'h03, 5'h04, 5'h05, 5'h09}) events[unit] = flags_file[packet][4 + unit];
+        end
+        return events;
+    endfunction
+
+    function automatic void saturation_accept(int packet, int generation, real edge_ns);
+        logic [1:0] events = packet_saturation(packet);
+        for (int unit = 0; unit < 2; unit++) begin
+            for (int i = event_count[unit] - 1; i >= 0; i--) begin
+                if (event_generation[unit][i] != generation || event_packet[unit][i] < packet - 5) break;
+                if (event_packet[unit][i] == packet - 3) event_early_ns[unit][i] = edge_ns + clk_period_ns;
+                if (event_packet[unit][i] == packet - 5) event_late_ns[unit][i] = edge_ns - clk_period_ns;
+            end
+            if (events[unit] && event_count[unit] >= EVENT_ENTRIES) begin
+                fail("bench saturation list overflow");
+            end else if (events[unit]) begin
+                event_packet[unit][event_count[unit]] = packet;
+                event_generation[unit][event_count[unit]] = generation;
+                event_early_ns[unit][event_count[unit]] = NEVER_NS;
+                event_late_ns[unit][event_count[unit]] = NEVER_NS;
+                event_count[unit]++;
+                saturations_seen[unit]++;
+            end
+        end
+    endfunction
+
+    // a drained program has every packet with a saturation past W
+    function automatic void saturation_program_done(int generation);
+        for (int unit = 0; unit < 2; unit++) begin
+            for (int i = event_count[unit] - 1; i >= 0 && event_generation[unit][i] == generation; i--) begin
+                if (event_late_ns[unit][i] > $realtime) event_late_ns[unit][i] = $realtime;
+            end
+        end
+    endfunction
+
+    function automatic void saturation_core_reset();
+        for (int unit = 0; unit < 2; unit++) begin
+            event_count[unit] = 0;
+            returned_fewest[unit] = 0;
+            returned_most[unit] = 0;
+        end
+        saturation_read_lost = 1'b0;
+    endfunction
+
+    // A read that a fabric reset cut off may have cleared bits in the core, so
+    // the next read may find fewer; its clearing edge comes before the next one.
+    function automatic void saturation_read(real start_ns, real end_ns, logic [31:0] value, string step);
+        saturation_reads++;
+        if ($isunknown(value) || value[31:2] != '0) begin
+            fail($sformatf("%s: SATURATION read returned %h, bits 31:2 not zero", step, value));
+        end
+        for (int unit = 0; unit < 2; unit++) begin
+            int certain = 0;
+            int possible = 0;
+            int fewest;
+            int most;
+            for (int i = 0; i < event_count[unit]; i++) begin
+                if (event_late_ns[unit][i] < start_ns) certain = i + 1;
+                if (event_early_ns[unit][i] <= end_ns) possible = i + 1;
+            end
+            if (saturation_read_lost && possible > returned_most[unit]) returned_most[unit] = possible;
+            if (value[unit] === 1'b1) begin
+                saturation_reads_set[unit]++;
+                fewest = returned_fewest[unit] + 1 > certain ? returned_fewest[unit] + 1 : certain;
+                most = possible;
+            end else begin
+                fewest = returned_fewest[unit] > certain ? returned_fewest[unit] : certain;
+                most = returned_most[unit] < possible ? returned_most[unit] : possible;
+            end
+            if (fewest > most) begin
+                fail($sformatf("%s: SATURATION bit %0d read as %b between %0.3f and %0.3f ns; of the %0d saturations of MAC%0d, %0d to %0d were returned before, %0d left W before the read began and at most %0d by its end",
+                               step, unit, value[unit], start_ns, end_ns, event_count[unit], unit,
+                               returned_fewest[unit], returned_most[unit], certain, possible));
+                fewest = certain;
+                most = possible > certain ? possible : certain;
+            end
+            returned_fewest[unit] = fewest;
+            returned_most[unit] = most;
+        end
+        saturation_read_lost = 1'b0;
+    endfunction
+
     // traffic settings
     int   traffic_generation = 0;
     logic traffic_enabled = 1'b0;
@@ -559,6 +671,7 @@
             window_last_ns = $realtime + clk_half_ns;
         end
         count_packet_accesses(packet);
+        saturation_accept(packet, packet_generation, $realtime + clk_half_ns);
         packets_accepted++;
         packet_events++;
     endfunction
@@ -723,6 +836,9 @@
     logic        list_error [LIST_ENTRIES];
     logic [31:0] list_rdata [LIST_ENTRIES];
     int          list_waits [LIST_ENTRIES];
+    real         list_start_ns [LIST_ENTRIES];
+    int          list_falls [LIST_ENTRIES];
+    logic        list_issued [LIST_ENTRIES];
     int          list_length = 0;
     logic        list_aborted = 1'b0;
     int          bus_taken = 0;
@@ -760,6 +876,23 @@
         list_add(1'b1, HTRANS_NONSEQ, 1'b0, address, 3'd2, '0, EXPECT_OKAY, mask, value, 1'b1, 0);
     endfunction
 
+    function automatic void add_saturation_read(int expect_kind);
+        list_add(1'b1, HTRANS_NONSEQ, 1'b0, SATURATION_ADDRESS, 3'd2, '0, expect_kind, '0, '0, 1'b0, 0);
+    endfunction
+
+    function automatic void add_saturation_expected(logic [1:0] value);
+        list_add(1'b1, HTRANS_NONSEQ, 1'b0, SATURATION_ADDRESS, 3'd2, '0, EXPECT_OKAY, '1, {30'd0, value}, 1'b0, 0);
+    endfunction
+
+    function automatic void add_saturation_write(logic [31:0] data);
+        list_add(1'b1, HTRANS_NONSEQ, 1'b1, SATURATION_ADDRESS, 3'd2, data, EXPECT_OKAY, '0, '0, 1'b1, 0);
+    endfunction
+
+    function automatic logic is_saturation_read(int i);
+        return list_select[i] && list_trans[i][1] && !list_write[i] && list_size[i] == 3'd2
+               && list_address[i] == SATURATION_ADDRESS;
+    endfunction
+
     function automatic void add_other_slave(int waits);
         list_add(1'b0, HTRANS_NONSEQ, 1'(random_word(RANDOM_BUS)), 14'(random_word(RANDOM_BUS)), 3'd2,
                  random_word(RANDOM_BUS), EXPECT_OKAY, '0, '0, 1'b0, waits);
@@ -804,11 +937,17 @@
             list_error[i] = 1'b0;
             list_rdata[i] = '0;
             list_waits[i] = 0;
+            list_issued[i] = 1'b0;
         end
         if (!start_now) @(negedge hclk);
 
         forever begin
             if (hresetn !== 1'b1) begin
+                for (int i = 0; i < list_length; i++) begin
+                    if (list_issued[i] && !list_done[i] && is_saturation_read(i) && list_falls[i] == core_reset_falls) begin
+                        saturation_read_lost = 1'b1;
+                    end
+                end
                 bus_idle();
                 other_phase = 1'b0;
                 list_aborted = 1'b1;
@@ -847,6 +986,11 @@
                     list_done[data_entry] = 1'b1;
                     list_error[data_entry] = other_phase ? 1'b0 : hresp;
                     list_rdata[data_entry] = hrdata;
+                    // a read that met a core reset tells nothing of the bits
+                    if (!other_phase && is_saturation_read(data_entry) && hresp === 1'b0
+                            && list_falls[data_entry] == core_reset_falls) begin
+                        saturation_read(list_start_ns[data_entry], $realtime + hclk_half_ns, hrdata, "SATURATION read");
+                    end
                     data_ends = 1'b1;
                     bus_events++;
                 end else begin
@@ -862,11 +1006,14 @@
                     hwrite = list_write[address_entry];
                     haddr = list_address[address_entry];
                     hsize = list_size[address_entry];
+                    list_start_ns[address_entry] = $realtime - hclk_half_ns;
+                    list_falls[address_entry] = core_reset_falls;
                 end else begin
                     bus_idle();
                 end
             end
             address_taken = address_entry >= 0 && ready;
+            if (address_taken) list_issued[address_entry] = 1'b1;
             if (address_taken && list_select[address_entry] && list_trans[address_entry][1]) bus_taken++;
 
             cycles++;
@@ -1036,6 +1183,7 @@
         wait (result_generation == traffic_generation && result_next >= result_count);
         repeat (16) @(posedge clk);
         #(clk_half_ns / 2.0);
+        saturation_program_done(packet_generation);
         if (sample_next != sample_count) begin
             fail($sformatf("program took %0d of its %0d samples", sample_next, sample_count));
         end
@@ -1100,6 +1248,25 @@
         memory_checkpoint("program");
     endtask
 
+    // SATURATION reads in mid-traffic of saturating packets; the last read comes after the drain
+    task automatic run_random();
+        prepare("random");
+        start_traffic();
+        start_background(BACKGROUND_SATURATION);
+        finish_program();
+        stop_background();
+        list_length = 0;
+        add_saturation_read(EXPECT_OKAY);
+        add_saturation_expected(2'b00);
+        run_list(1'b0);
+        check_list("SATURATION after the program", 1'b0);
+        check_memory_file("memory after the program");
+        memory_checkpoint("program");
+        $display("SATURATION: %0d reads during the program, %0d returned MAC0's bit and %0d MAC1's, of %0d and %0d saturations",
+                 saturation_reads, saturation_reads_set[0], saturation_reads_set[1], saturations_seen[0], saturations_seen[1]);
+        if (saturation_reads_set[0] == 0 || saturation_reads_set[1] == 0) fail("no SATURATION read returned a saturation of each unit");
+    endtask
+
     // background bus traffic during a program
     logic background_stop = 1'b0;
     logic background_running = 1'b0;
@@ -1127,9 +1294,18 @@
         int choice = random_below(RANDOM_BUS, 100);
         int word = random_stable_word();
         list_length = 0;
+        if (mode == BACKGROUND_SATURATION) begin
+            repeat (1 + random_below(RANDOM_BUS, 3)) add_saturation_read(EXPECT_OKAY);
+            if (choice < 20) add_register_read(ID_ADDRESS, '1, ID_VALUE);
+            return;
+        end
         if (mode == BACKGROUND_ANY) begin
             word = random_below(RANDOM_BUS, MEMORY_WORDS);
-            if (choice < 60) begin
+            if (choice < 10) begin
+                add_saturation_read(EXPECT_OKAY);
+                if (random_below(RANDOM_BUS, 2) == 0) add_saturation_write(random_word(RANDOM_BUS));
+                add_saturation_read(EXPECT_OKAY);
+            end else if (choice < 60) begin
                 repeat (1 + random_below(RANDOM_BUS, 3)) add_read(word_address(random_below(RANDOM_BUS, MEMORY_WORDS)), '0, '0, EXPECT_OKAY);
             end else if (choice < 75) begin
                 add_register_read(ID_ADDRESS, '1, ID_VALUE);
@@ -1148,9 +1324,11 @@
                 add_stable_read(word, HTRANS_NONSEQ);
             end else if (choice < 85) begin
                 add_write(word_address(word), memory_value[word], EXPECT_OKAY);
-            end else if (choice < 95) begin
+            end else if (choice < 90) begin
                 add_write(word_address(word), memory_value[word], EXPECT_OKAY);
                 add_stable_read(random_stable_word(), HTRANS_NONSEQ);
+            end else if (choice < 95) begin
+                add_saturation_read(EXPECT_OKAY);
             end else begin
                 add_register_read(ID_ADDRESS, '1, ID_VALUE);
                 add_register_read(STATUS_ADDRESS, '0, '0);
@@ -1171,6 +1349,7 @@
         end else if (choice < 65) begin
             add_register_read(ID_ADDRESS, '1, ID_VALUE);
             add_register_read(STATUS_ADDRESS, 32'h3, 32'h0);
+            add_saturation_read(EXPECT_OKAY);
         end else if (choice < 77) begin
             add_error_transfer(word);
             add_stable_read(word, HTRANS_NONSEQ);
@@ -1181,7 +1360,7 @@
             list_add(1'b1, HTRANS_IDLE, 1'b0, word_address(word), 3'd2, '0, EXPECT_OKAY, '0, '0, 1'b1, 0);
             add_stable_read(word, HTRANS_NONSEQ);
         end else if (choice < 95) begin
-            list_add(1'b1, HTRANS_NONSEQ, 1'b1, 1'(random_word(RANDOM_BUS)) ? ID_ADDRESS : STATUS_ADDRESS, 3'd2,
+            list_add(1'b1, HTRANS_NONSEQ, 1'b1, 14'h3000 + 14'(4 * random_below(RANDOM_BUS, 3)), 3'd2,
                      random_word(RANDOM_BUS), EXPECT_OKAY, '0, '0, 1'b1, 0);
             add_register_read(ID_ADDRESS, '1, ID_VALUE);
         end else begin
@@ -1234,6 +1413,8 @@
         add_register_read(STATUS_ADDRESS, 32'h3, 32'h0);
         list_add(1'b1, HTRANS_NONSEQ, 1'b1, ID_ADDRESS, 3'd2, 32'h1234_5678, EXPECT_OKAY, '0, '0, 1'b1, 0);
         list_add(1'b1, HTRANS_NONSEQ, 1'b1, STATUS_ADDRESS, 3'd2, 32'hFFFF_FFFF, EXPECT_OKAY, '0, '0, 1'b1, 0);
+        add_saturation_write(32'hFFFF_FFFF);
+        add_saturation_read(EXPECT_OKAY);
         add_register_read(ID_ADDRESS, '1, ID_VALUE);
         add_register_read(STATUS_ADDRESS, 32'h3, 32'h0);
         list_add(1'b1, HTRANS_NONSEQ, 1'b0, word_address(data_word), 3'd0, '0, EXPECT_ERROR, '0, '0, 1'b0, 0);
@@ -1247,7 +1428,9 @@
                  EXPECT_ERROR, '0, '0, 1'b0, 0);
         list_add(1'b1, HTRANS_NONSEQ, 1'b0, 14'h2800, 3'd2, '0, EXPECT_ERROR, '0, '0, 1'b0, 0);
         list_add(1'b1, HTRANS_NONSEQ, 1'b1, 14'h2FFC, 3'd2, 32'h0BAD_0BAD, EXPECT_ERROR, '0, '0, 1'b0, 0);
-        list_add(1'b1, HTRANS_NONSEQ, 1'b0, 14'h3008, 3'd2, '0, EXPECT_ERROR, '0, '0, 1'b0, 0);
+        list_add(1'b1, HTRANS_NONSEQ, 1'b0, UNMAPPED_ADDRESS, 3'd2, '0, EXPECT_ERROR, '0, '0, 1'b0, 0);
+        list_add(1'b1, HTRANS_NONSEQ, 1'b0, SATURATION_ADDRESS, 3'd0, '0, EXPECT_ERROR, '0, '0, 1'b0, 0);
+        list_add(1'b1, HTRANS_NONSEQ, 1'b1, SATURATION_ADDRESS | 14'd2, 3'd2, 32'h0BAD_0BAD, EXPECT_ERROR, '0, '0, 1'b0, 0);
         list_add(1'b1, HTRANS_NONSEQ, 1'b1, 14'h3FFC, 3'd2, 32'h0BAD_0BAD, EXPECT_ERROR, '0, '0, 1'b0, 0);
         list_add(1'b1, HTRANS_IDLE, 1'b1, word_address(data_word), 3'd2, ~memory_value[data_word], EXPECT_OKAY, '0, '0, 1'b1, 0);
         add_stable_read(data_word, HTRANS_NONSEQ);
@@ -1310,6 +1493,236 @@
         check_stable_words("memory words of the case after the program");
         check_memory_file("memory after the program");
         memory_checkpoint("program with bus traffic");
+        saturation_checks();
+    endtask
+
+    // SATURATION checks on a quiet core, with programs of the bench's own: SHL of 1
+    // by 31 into a ring register saturates, MOV of 1 into it does not
+    localparam logic [23:0] MAC_SETUP = {5'h08, 5'h01, 14'd1};
+    localparam logic [23:0] MAC_SATURATE = {5'h04, 5'h10, 5'h01, 5'd31, 4'd0};
+    localparam logic [23:0] MAC_CLEAR = {5'h09, 5'h10, 5'h01, 9'd0};
+    localparam int SWEEP_STEPS = 28;
+    localparam int SWEEP_TAIL = 24;
+
+    logic [7:0] built_flags;
+    int         sweep_first_read [2];
+    int         sweep_second_read [2];
+
+    function automatic void start_built_program(string name);
+        traffic_enabled = 1'b0;
+        foreach (packet_file[i]) packet_file[i] = '0;
+        foreach (flags_file[i]) flags_file[i] = '0;
+        foreach (bank_file[i]) bank_file[i] = '0;
+        case_name = name;
+        packet_count = 0;
+        flags_count = 0;
+        bank_count = 0;
+        result_count = 0;
+        sample_count = 0;
+        window_first = -1;
+        window_last = -1;
+        built_flags = 8'h00;
+    endfunction
+
+    function automatic void built_packet(logic [23:0] mac0, logic [23:0] mac1);
+        if (mac0 == MAC_SATURATE) built_flags[4] = 1'b1;
+        if (mac0 == MAC_CLEAR) built_flags[4] = 1'b0;
+        if (mac1 == MAC_SATURATE) built_flags[5] = 1'b1;
+        if (mac1 == MAC_CLEAR) built_flags[5] = 1'b0;
+        packet_file[packet_count] = {1'b1, 1'b0, 2'd0, mac1, mac0, 48'd0};
+        flags_file[packet_count] = {4'h8, built_flags};
+        bank_file[packet_count] = 8'h80;
+        packet_count++;
+        flags_count = packet_count;
+        bank_count = packet_count;
+    endfunction
+
+    function automatic void built_idle(int count);
+        repeat (count) built_packet('0, '0);
+    endfunction
+
+    // saturations of MAC0 as bit 0 and of MAC1 as bit 1 of each entry, then the flags cleared
+    function automatic void build_saturations(string name, logic [1:0] pattern [], int idle_after);
+        start_built_program(name);
+        built_packet(MAC_SETUP, MAC_SETUP);
+        built_idle(3);
+        foreach (pattern[i]) begin
+            built_packet(pattern[i][0] ? MAC_SATURATE : '0, pattern[i][1] ? MAC_SATURATE : '0);
+        end
+        built_packet(MAC_CLEAR, MAC_CLEAR);
+        built_idle(idle_after + 4);
+    endfunction
+
+    task automatic run_built_program();
+        start_traffic();
+        finish_program();
+    endtask
+
+    // waits for a falling hclk edge at the given part of the clk period after a rising clk edge
+    task automatic wait_bus_phase(real first, real last);
+        real phase;
+        int  tries = 0;
+        forever begin
+            @(negedge hclk);
+            phase = ($realtime - clk_last_rise_ns) / clk_period_ns;
+            tries++;
+            if (phase >= first && phase < last) break;
+            if (tries > 100) begin
+                fail($sformatf("no falling hclk edge at %0.2f to %0.2f of the clk period", first, last));
+                break;
+            end
+        end
+    endtask
+
+    // One saturating packet of each unit is moved one clk edge at a time across
+    // the window of a read, which starts four hclk cycles after traffic does, at
+    // a fixed phase of the two clocks. The read and the next one together must
+    // return each saturation exactly once, the read freezes the pipeline for
+    // exactly one cycle, and the saturation must move from the first read to
+    // the second somewhere in the sweep.
+    task automatic sweep_saturation_read(real phase);
+        int first_reads = 0;
+        int second_reads = 0;
+        for (int step = 0; step < SWEEP_STEPS; step++) begin
+            logic [31:0] first_value;
+            logic [31:0] second_value;
+            int          held;
+            start_built_program("saturation sweep");
+            built_idle(step);
+            built_packet(MAC_SATURATE, MAC_SATURATE);
+            built_idle(SWEEP_STEPS - step + SWEEP_TAIL);
+            built_packet(MAC_CLEAR, MAC_CLEAR);
+            built_idle(4);
+            wait_bus_phase(phase, phase + 0.2);
+            held = packet_held_cycles;
+            fork
+                start_traffic();
+                begin
+                    repeat (4) @(negedge hclk);
+                    list_length = 0;
+                    add_saturation_read(EXPECT_OKAY);
+                    run_list(1'b1);
+                    check_list("SATURATION read across a saturation", 1'b0);
+                    first_value = list_rdata[0];
+                end
+            join
+            finish_program();
+            if (packet_held_cycles - held != 1) begin
+                fail($sformatf("SATURATION read during back-to-back packets held them for %0d cycles, expected one frozen cycle",
+                               packet_held_cycles - held));
+            end
+            list_length = 0;
+            add_saturation_read(EXPECT_OKAY);
+            run_list(1'b0);
+            check_list("SATURATION read after a saturation", 1'b0);
+            second_value = list_rdata[0];
+            if ((first_value[1:0] | second_value[1:0]) != 2'b11 || (first_value[1:0] & second_value[1:0]) != 2'b00) begin
+                fail($sformatf("sweep step %0d: saturation of both units read as %b, then %b; each must be in exactly one read",
+                               step, first_value[1:0], second_value[1:0]));
+            end
+            if (first_value[1:0] == 2'b11) first_reads++;
+            if (second_value[1:0] == 2'b11) second_reads++;
+        end
+        $display("SATURATION sweep at phase %0.1f: saturation in the read at %0d steps, in the next read at %0d of %0d",
+                 phase, first_reads, second_reads, SWEEP_STEPS);
+        if (first_reads == 0 || second_reads == 0) fail("SATURATION sweep never crossed the edge at which the read clears");
+    endtask
+
+    task automatic saturation_checks();
+        int          polls;
+        logic [1:0]  both [] = '{2'b11, 2'b00, 2'b01, 2'b01};
+        logic [1:0]  second [] = '{2'b10};
+        logic [1:0]  first [] = '{2'b01, 2'b00, 2'b00, 2'b01};
+        logic [1:0]  often [] = new[120];
+        foreach (often[i]) often[i] = i % 3 == 0 ? 2'b11 : 2'b00;
+        packet_gap_percent = 0;
+        memory_checkpoint("before the SATURATION checks");
+
+        // ignored writes, reads in turn, then saturations between two reads
+        list_length = 0;
+        add_saturation_read(EXPECT_OKAY);
+        add_saturation_expected(2'b00);
+        add_saturation_write(32'hFFFF_FFFF);
+        add_saturation_expected(2'b00);
+        add_register_read(ID_ADDRESS, '1, ID_VALUE);
+        run_list(1'b0);
+        check_list("SATURATION on a quiet core", 1'b0);
+
+        build_saturations("saturations of both units", both, 0);
+        run_built_program();
+        list_length = 0;
+        add_saturation_write(32'hFFFF_FFFF);
+        add_saturation_write(32'h0000_0000);
+        add_saturation_expected(2'b11);
+        add_saturation_expected(2'b00);
+        run_list(1'b0);
+        check_list("SATURATION after saturations of both units", 1'b0);
+        build_saturations("saturation of MAC1", second, 0);
+        run_built_program();
+        list_length = 0;
+        add_saturation_expected(2'b10);
+        add_saturation_expected(2'b00);
+        run_list(1'b0);
+        check_list("SATURATION after a saturation of MAC1", 1'b0);
+        build_saturations("saturations of MAC0", first, 0);
+        run_built_program();
+        list_length = 0;
+        add_saturation_expected(2'b01);
+        add_saturation_expected(2'b00);
+        run_list(1'b0);
+        check_list("SATURATION after saturations of MAC0", 1'b0);
+
+        sweep_saturation_read(0.1);
+        sweep_saturation_read(0.6);
+        memory_checkpoint("SATURATION reads, which enable no bank");
+
+        // The fabric reset keeps the bits, and a read may start in the first cycle after it
+        build_saturations("saturations before a fabric reset", both, 0);
+        run_built_program();
+        @(negedge hclk);
+        hresetn = 1'b0;
+        repeat (2) @(negedge hclk);
+        hresetn = 1'b1;
+        list_length = 0;
+        add_saturation_expected(2'b11);
+        add_saturation_expected(2'b00);
+        run_list(1'b1);
+        check_list("SATURATION in the first cycle after a fabric reset", 1'b0);
+
+        // The core reset in mid-traffic clears them; during it a read ends with ERROR and a write is ignored
+        build_saturations("saturations cut by a core reset", often, 0);
+        start_traffic();
+        wait (packet_generation == traffic_generation && packets_accepted >= 40);
+        rst_n = 1'b0;
+        traffic_enabled = 1'b0;
+        traffic_generation++;
+        wait_status(0, 1'b1, 20, "core reset for SATURATION", polls);
+        list_length = 0;
+        add_saturation_read(EXPECT_ERROR);
+        add_saturation_write(32'hFFFF_FFFF);
+        add_register_read(ID_ADDRESS, '1, ID_VALUE);
+        add_saturation_read(EXPECT_ERROR);
+        run_list(1'b0);
+        check_list("SATURATION during a core reset", 1'b0);
+        wait (reset_low_edges >= 16);
+        @(posedge clk);
+        #(clk_half_ns / 2.0);
+        rst_n = 1'b1;
+        list_length = 0;
+        add_saturation_read(EXPECT_OKAY);
+        @(negedge hclk);
+        run_list(1'b1);
+        check_list("SATURATION in the first cycle after a core reset", 1'b1);
+        if (list_done[0] && list_error[0] === 1'b0 && list_rdata[0] !== 32'h0) begin
+            fail($sformatf("SATURATION read %h after a core reset, expected 0", list_rdata[0]));
+        end
+        wait_status(0, 1'b0, 40, "after the core reset for SATURATION", polls);
+        list_length = 0;
+        add_saturation_expected(2'b00);
+        run_list(1'b0);
+        check_list("SATURATION after a core reset", 1'b0);
+        $display("SATURATION: %0d reads, %0d saturations of MAC0 and %0d of MAC1", saturation_reads,
+                 saturations_seen[0], saturations_seen[1]);
     endtask
 
     // register sweep: every ring entry through the OUT field, the MOV source field and both
@@ -1598,6 +2011,8 @@
         add_write(word_address(word), memory_value[word], EXPECT_ERROR);
         add_register_read(ID_ADDRESS, '1, ID_VALUE);
         add_register_read(STATUS_ADDRESS, 32'h1, 32'h1);
+        add_saturation_read(EXPECT_ERROR);
+        add_saturation_write(random_word(RANDOM_BUS));
         run_list(1'b0);
         check_list("bus during the core reset", 1'b0);
 
@@ -1610,10 +2025,12 @@
 
         list_length = 0;
         word = random_stable_word();
-        if (repeat_index % 2 == 0) begin
+        if (repeat_index % 3 == 0) begin
             add_stable_read(word, HTRANS_NONSEQ);
-        end else begin
+        end else if (repeat_index % 3 == 1) begin
             add_write(word_address(word), memory_value[word], EXPECT_OKAY);
+        end else begin
+            add_saturation_read(EXPECT_OKAY);
         end
         @(negedge hclk);
         run_list(1'b1);
@@ -1816,8 +2233,58 @@
         check_memory_file("memory after the program");
         check_stable_words("memory words outside the scratch region");
         check_free_words("words written by the bus");
+        saturation_fabric_resets(phases);
     endtask
 
+    // A saturation of each unit, then a SATURATION read that a fabric reset cuts at
+    // one point of the access, while empty packets go on. The read in the first
+    // cycle after the reset finds the bits, or none if the core had taken the
+    // cut read; both must happen somewhere in the sweep.
+    task automatic saturation_fabric_resets(int phases);
+        logic [1:0] both [] = '{2'b11};
+        int         kept = 0;
+        int         lost = 0;
+        int         finished = 0;
+        for (int phase = 0; phase < phases; phase++) begin
+            int   taken;
+            logic cut;
+            build_saturations("saturation before a fabric reset", both, 100);
+            start_traffic();
+            wait (packet_generation == traffic_generation && packets_accepted >= 16);
+            list_length = 0;
+            add_saturation_read(EXPECT_OKAY);
+            taken = bus_taken;
+            fork
+                run_list(1'b0);
+                begin
+                    wait (bus_taken != taken);
+                    #(hclk_half_ns * (phase + 1) + 0.5 + 0.001 * random_below(RANDOM_RESET, 3000));
+                    hresetn = 1'b0;
+                end
+            join
+            cut = list_aborted;
+            if (!cut) begin
+                check_list("SATURATION read completed before the fabric reset", 1'b0);
+                finished++;
+            end
+            repeat (1 + random_below(RANDOM_RESET, 3)) @(posedge hclk);
+            @(negedge hclk);
+            hresetn = 1'b1;
+            list_length = 0;
+            add_saturation_read(EXPECT_OKAY);
+            add_saturation_expected(2'b00);
+            run_list(1'b1);
+            check_list("SATURATION in the first cycle after the fabric reset", 1'b0);
+            if (cut && list_done[0] && list_error[0] === 1'b0 && list_rdata[0][1:0] === 2'b11) kept++;
+            if (cut && list_done[0] && list_error[0] === 1'b0 && list_rdata[0][1:0] === 2'b00) lost++;
+            finish_program();
+        end
+        $display("SATURATION reads cut by the fabric reset at %0d points: bits kept %0d times, lost %0d times, read completed %0d times",
+                 phases, kept, lost, finished);
+        if (kept == 0 || lost == 0) fail("fabric resets never cut a SATURATION read both before and after the core took it");
+    endtask
+
+
     // run selection
     task automatic run_test();
         case (test_name)
@@ -1832,7 +2299,7 @@
                 sample_gap_longest = 8;
                 result_stall_percent = 30;
                 result_stall_longest = 12;
-                run_program("random");
+                run_random();
             end
             "conflicts": begin
                 junk_enabled = 1'b1;
