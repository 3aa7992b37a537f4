diff -ruN a/rtl/jura_ahb.sv b/rtl/jura_ahb.sv
--- a/rtl/jura_ahb.sv
+++ b/rtl/jura_ahb.sv
@@ -3,7 +3,8 @@
 // over a four-phase request/acknowledge handshake and holds the bus with wait
 // states until the acknowledge returns. After a fabric reset the crossing is
 // flushed before a new request is raised, and a core reset ends memory
-// accesses with ERROR.
+// accesses with ERROR. A read of SATURATION crosses like a memory read and
+// takes its value, which it clears, from the core side.
 module jura_ahb
     import jura_pkg::*;
 (
@@ -34,7 +35,8 @@
     output logic [31:0] core_write_data,
     input  logic        core_grant,
     input  logic        core_read_valid,
-    input  logic [31:0] core_read_data
+    input  logic [31:0] core_read_data,
+    input  logic [1:0]  saturation_set
 );
 
     localparam logic [13:0] MEMORY_END = AHB_CMEM1_BASE + 14'h0400;
@@ -47,6 +49,8 @@
     logic        memory_hit;
     logic        id_hit;
     logic        status_hit;
+    logic        saturation_hit;
+    logic        crossing_hit;
     logic        unmapped;
     logic        address_error;
     logic        address_memory;
@@ -80,6 +84,10 @@
     logic        waiting;
     logic        ack;
     logic        flush_ack;
+    logic        saturation_word;
+    logic        saturation_clear;
+    logic [1:0]  saturation;
+    logic [31:0] read_word;
     logic [31:0] read_data;
 
     logic        copy_clk;
@@ -91,10 +99,14 @@
     assign memory_hit = haddr < MEMORY_END;
     assign id_hit = haddr == AHB_ID_ADDR;
     assign status_hit = haddr == AHB_STATUS_ADDR;
+    assign saturation_hit = haddr == AHB_SATURATION_ADDR;
 
-    assign unmapped = !(memory_hit || id_hit || status_hit);
-    assign address_error = transfer && (size_error || unmapped || (memory_hit && core_in_reset));
-    assign address_memory = transfer && !size_error && memory_hit && !core_in_reset;
+    // A SATURATION read crosses like a memory access. A write to it is
+    // ignored with a zero-wait OKAY, as at ID and STATUS.
+    assign crossing_hit = memory_hit || (saturation_hit && !hwrite);
+    assign unmapped = !(memory_hit || id_hit || status_hit || saturation_hit);
+    assign address_error = transfer && (size_error || unmapped || (crossing_hit && core_in_reset));
+    assign address_memory = transfer && !size_error && crossing_hit && !core_in_reset;
     assign register_read = transfer && !size_error && !hwrite && (id_hit || status_hit);
 
     // The core is taken to be running after a fabric reset, so that a memory
@@ -287,6 +299,23 @@
         core_write_data <= hold_data;
     end
 
+    // SATURATION is read through the crossing: its value joins the read word
+    // here, selected by the held word address, so the bank read-data select
+    // is not lengthened and no hclk register samples the live bits.
+    assign saturation_word = core_word_address == CORE_SATURATION_WORD;
+    assign saturation_clear = core_read_valid && saturation_word;
+    assign read_word = saturation_word ? {30'd0, saturation} : core_read_data;
+
+    // A read clears the bits at the edge that loads its word. A saturation at
+    // that same edge stays set for the next read.
+    always_ff @(posedge clk or negedge core_rst_n) begin
+        if (!core_rst_n) begin
+            saturation <= '0;
+        end else begin
+            saturation <= (saturation & {2{!saturation_clear}}) | saturation_set;
+        end
+    end
+
     // The read-data register has no reset: the fabric may be taking the word
     // when a core reset arrives.
     jura_clock_gate u_read_data_gate (
@@ -297,7 +326,7 @@
     );
 
     always_ff @(posedge read_data_clk) begin
-        read_data <= core_read_data;
+        read_data <= read_word;
     end
 
 endmodule
diff -ruN a/rtl/jura_dsp.sv b/rtl/jura_dsp.sv
--- a/rtl/jura_dsp.sv
+++ b/rtl/jura_dsp.sv
@@ -315,6 +315,11 @@
         .second_last   (out_second_last)
     );
 
+    // A MAC unit's saturation is recorded for SATURATION as its packet leaves W.
+    logic [1:0] saturation_set;
+
+    assign saturation_set = {2{advance}} & saturation_flag_write & saturation_flag_value;
+
     // bus slave
     jura_ahb u_ahb (
         .hclk              (hclk),
@@ -339,7 +344,8 @@
         .core_write_data   (core_write_data),
         .core_grant        (ahb_grant),
         .core_read_valid   (core_read_valid),
-        .core_read_data    (core_read_data)
+        .core_read_data    (core_read_data),
+        .saturation_set    (saturation_set)
     );
 
 endmodule
diff -ruN a/rtl/jura_pkg.sv b/rtl/jura_pkg.sv
--- a/rtl/jura_pkg.sv
+++ b/rtl/jura_pkg.sv
@@ -56,11 +56,13 @@
     localparam logic [13:0] AHB_CMEM1_BASE = 14'h2400;
     localparam logic [13:0] AHB_ID_ADDR = 14'h3000;
     localparam logic [13:0] AHB_STATUS_ADDR = 14'h3004;
-    localparam logic [31:0] ID_VALUE = {16'h4A44, 8'h01, 8'(REG_ENTRIES)};
+    localparam logic [13:0] AHB_SATURATION_ADDR = 14'h3008;
+    localparam logic [31:0] ID_VALUE = {16'h4A44, 8'h02, 8'(REG_ENTRIES)};
 
     // AHB map, core word addresses (haddr[13:2])
     localparam logic [3:0] CORE_CMEM0_PAGE = 4'h8;
     localparam logic [3:0] CORE_CMEM1_PAGE = 4'h9;
+    localparam logic [11:0] CORE_SATURATION_WORD = AHB_SATURATION_ADDR[13:2];
 
     // stream words a packet needs, counted before it reaches R
     function automatic logic [1:0] in_count(input logic [4:0] opcode0, input logic [4:0] opcode1);
