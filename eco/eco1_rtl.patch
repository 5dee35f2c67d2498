--- a/rtl/scb_core_regs.sv
+++ b/rtl/scb_core_regs.sv
@@ -40,7 +40,7 @@
   input  logic [SLICES*MACROS_PER_SLICE-1:0] bist_fail
 );
 
-  localparam logic [31:0] IDENTITY = 32'h5CB0_0100;
+  localparam logic [31:0] IDENTITY = 32'h5CB0_0101;
 
   localparam logic [15:0] ADDR_ID = 16'h0000;
   localparam logic [15:0] ADDR_STATUS = 16'h0001;
@@ -76,6 +76,7 @@
   logic [15:0] refused_count;
   logic        refused_carry;
   logic        refuse;         // counted one cycle later: slice access in BIST, BIST start, refused row write
+  logic        refused_clear;
   logic        return_ack;
   logic        return_err;
   logic [31:0] return_rdata;
@@ -257,11 +258,18 @@
   // REFUSAL COUNT
   // The high byte takes its carry a cycle late to keep the saturating
   // increment short. Refusals are at least one register access apart, so the
-  // carry always lands before the next one.
+  // carry always lands before the next one. A write to REFUSED_COUNT clears
+  // it in its decode cycle, which no refusal or carry of an earlier access
+  // can share.
+  assign refused_clear = (state == DECODE) && access_write && (access_addr == ADDR_REFUSED);
+
   always_ff @(posedge clk_core) begin
     if (!rst_n) begin
       refused_count <= '0;
       refused_carry <= 1'b0;
+    end else if (refused_clear) begin
+      refused_count <= '0;
+      refused_carry <= 1'b0;
     end else begin
       refused_carry <= 1'b0;
       if (refuse && !(&refused_count)) begin
--- a/rtl/scb_slice_regs.sv
+++ b/rtl/scb_slice_regs.sv
@@ -74,8 +74,18 @@
   logic [COUNTERS-1:0] low_full;
   logic [COUNTERS-1:0] count_full;
 
+  logic [COUNTERS-1:0] count_clear;
+
   assign count_pulse = {timeout_pulse, done_pulse, drop_hop, drop_offset, drop_closed};
 
+  // A write to a counter's address clears it, whatever the data. An event in
+  // the cycle of the clear is counted after it, so the counter then reads 1.
+  always_comb begin
+    for (int index = 0; index < COUNTERS; index++) begin
+      count_clear[index] = access && access_write && (access_addr == ADDR_DROP_CLOSED + 10'(index));
+    end
+  end
+
   // Each count is two 16-bit halves. Registered flags say that the low half or the whole count
   // is all ones, so no increment waits for a wide compare or a 32-bit carry.
   always_ff @(posedge clk) begin
@@ -87,7 +97,11 @@
       count_full <= '0;
     end else begin
       for (int index = 0; index < COUNTERS; index++) begin
-        if (count_pulse[index] && !count_full[index]) begin
+        if (count_clear[index]) begin
+          count[index] <= {31'd0, count_pulse[index]};
+          low_full[index] <= 1'b0;
+          count_full[index] <= 1'b0;
+        end else if (count_pulse[index] && !count_full[index]) begin
           count[index][15:0] <= count[index][15:0] + 16'd1;
           low_full[index] <= count[index][15:0] == 16'hfffe;
           count_full[index] <= count[index] == 32'hffff_fffe;
