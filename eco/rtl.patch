Late change: saturating coherent sums and sticky per-slot overflow flags in the accumulation unit
--- a/rtl/accumulation_unit.sv
+++ b/rtl/accumulation_unit.sv
@@ -2,9 +2,14 @@
 // A dump takes ten cycles: two prediction reads, the history byte write, then the three tap words
 // are read, summed and written back, so each read-modify-write is atomic against the host. Between
 // dumps the unit counts finished blocks, swaps the banks after each interval and serves the host,
-// which therefore waits at most a dump and a block count for its grant.
+// which therefore waits at most a dump and a block count for its grant. Each add saturates at the
+// 32-bit bounds, and a dump that clamps any of its six words sets its slot's sticky overflow flag,
+// which the host clears by writing a 1 to it.
 module accumulation_unit
   import wabash_pkg::*;
+#(
+  parameter int LANES = 8
+)
 (
   input  logic        clk,
   input  logic        core_rst_n,
@@ -18,7 +23,7 @@
   output logic        acc_enable,
   output logic        acc_write,
   output logic [8:0]  acc_address,
-  output logic [63:0] acc_write_data,
+  output logic [63:0] acc_write_word,
   output logic [63:0] acc_write_mask,
   input  logic [63:0] acc_read_data,
   output logic        hist_enable,
@@ -43,6 +48,7 @@
 );
 
   localparam int LAST_STEP = 8;
+  localparam int SLOTS = 6 * LANES;
 
   function automatic logic signed [21:0] signed_part(input logic signed [19:0] value, input logic invert);
     return invert ? -22'(value) : 22'(value);
@@ -100,6 +106,10 @@
   logic [63:0] hist_word;
   logic [63:0] pred_word;
 
+  logic [SLOTS-1:0] overflow_flags;
+  logic        overflow_set;
+  logic        overflow_clear;
+
   logic [3:0]  host_region;
   logic        host_memory;
   logic [1:0]  host_source;
@@ -122,6 +132,7 @@
   assign host_source = (host_region == REGION_ACC) ? 2'd0 : (host_region == REGION_HIST) ? 2'd1 : 2'd2;
   assign host_register = (host_region == REGION_REGS) && (host_address[19:8] == 12'd0);
   assign host_config = host_register && (host_address[7:0] == REG_ACC_CONFIG);
+  assign overflow_clear = take_host && host_write && host_register && (host_address[7:0] == REG_ACC_OVERFLOW);
 
   always_ff @(posedge clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
@@ -280,15 +291,20 @@
   logic [63:0] old_word;
   logic signed [21:0] tap_sum_i;
   logic signed [21:0] tap_sum_q;
-  logic [31:0] new_i;
-  logic [31:0] new_q;
+  logic signed [32:0] exact_i;
+  logic signed [32:0] exact_q;
+  logic [63:0] acc_write_data;
+  logic        write_clamp_i;
+  logic        write_clamp_q;
+  logic        write_low_i;
+  logic        write_low_q;
 
   assign write_tap = 2'(step - 4'd5);
   assign old_word = was_valid ? acc_word : 64'd0;
   assign tap_sum_i = (write_tap == 2'd0) ? sum_i[0] : (write_tap == 2'd1) ? sum_i[1] : sum_i[2];
   assign tap_sum_q = (write_tap == 2'd0) ? sum_q[0] : (write_tap == 2'd1) ? sum_q[1] : sum_q[2];
-  assign new_i = old_word[31:0] + 32'(tap_sum_i);
-  assign new_q = old_word[63:32] + 32'(tap_sum_q);
+  assign exact_i = 33'($signed(old_word[31:0])) + 33'(tap_sum_i);
+  assign exact_q = 33'($signed(old_word[63:32])) + 33'(tap_sum_q);
   assign acc_write_mask = {64{1'b1}};
 
   // The registers at the inputs of the three macros take the reset in operation at a rising edge of
@@ -300,17 +316,27 @@
       acc_write <= 1'b0;
       acc_address <= 9'd0;
       acc_write_data <= 64'd0;
+      write_clamp_i <= 1'b0;
+      write_clamp_q <= 1'b0;
+      write_low_i <= 1'b0;
+      write_low_q <= 1'b0;
     end else if (!core_rst_n) begin
       acc_enable <= 1'b0;
       acc_write <= 1'b0;
       acc_address <= 9'd0;
       acc_write_data <= 64'd0;
+      write_clamp_i <= 1'b0;
+      write_clamp_q <= 1'b0;
+      write_low_i <= 1'b0;
+      write_low_q <= 1'b0;
     end else begin
       if (take_host) begin
         acc_enable <= host_region == REGION_ACC;
         acc_write <= host_write;
         acc_address <= host_address[8:0];
         acc_write_data <= host_write_data;
+        write_clamp_i <= 1'b0;
+        write_clamp_q <= 1'b0;
       end else if (dump_busy && step >= 4'd2 && step <= 4'd4) begin
         acc_enable <= was_valid;
         acc_write <= 1'b0;
@@ -319,13 +345,41 @@
         acc_enable <= 1'b1;
         acc_write <= 1'b1;
         acc_address <= {live_bank, channel, write_tap};
-        acc_write_data <= {new_q, new_i};
+        acc_write_data <= {exact_q[31:0], exact_i[31:0]};
+        write_clamp_i <= exact_i[32] != exact_i[31];
+        write_clamp_q <= exact_q[32] != exact_q[31];
+        write_low_i <= exact_i[32];
+        write_low_q <= exact_q[32];
       end else begin
         acc_enable <= 1'b0;
       end
     end
   end
 
+  // The clamp acts between the write register and the macro, where the path has most of a cycle
+  // to spare; the adder's own path into the register is the unit's longest.
+  assign acc_write_word[31:0] = !write_clamp_i ? acc_write_data[31:0] : write_low_i ? 32'h8000_0000 : 32'h7FFF_FFFF;
+  assign acc_write_word[63:32] = !write_clamp_q ? acc_write_data[63:32] : write_low_q ? 32'h8000_0000 : 32'h7FFF_FFFF;
+
+  // Overflow flags, set from the clamps of the three words a cycle after each is registered and
+  // cleared by host writes of ones. The host is served only between dumps, so a set and a clear
+  // never meet; if they did, the set would win.
+  assign overflow_set = dump_busy && step >= 4'd6 && step <= 4'd8 && (write_clamp_i || write_clamp_q);
+
+  always_ff @(posedge clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      overflow_flags <= '0;
+    end else begin
+      for (int s = 0; s < SLOTS; s++) begin
+        if (overflow_set && channel == 6'(s)) begin
+          overflow_flags[s] <= 1'b1;
+        end else if (overflow_clear && host_write_data[s]) begin
+          overflow_flags[s] <= 1'b0;
+        end
+      end
+    end
+  end
+
   // History port: one masked write of the raw prompt per dump
   always_ff @(posedge clk or negedge test_rst_n) begin
     if (!test_rst_n) begin
@@ -401,8 +455,8 @@
     if (host_register) begin
       case (host_address[7:0])
         REG_ACC_VALID: register_value = finished_valid;
-        REG_ACC_STATUS: register_value = {16'd0, intervals_completed, 15'd0, live_bank};
-        REG_ACC_OVERFLOW: register_value = 64'd0;
+        REG_ACC_STATUS: register_value = {16'd0, intervals_completed, 14'd0, 1'b1, live_bank};
+        REG_ACC_OVERFLOW: register_value = 64'(overflow_flags);
         REG_ACC_CONFIG: register_value = {44'd0, hist_shift, interval_blocks};
         default: register_value = 64'd0;
       endcase
--- a/rtl/corr_core.sv
+++ b/rtl/corr_core.sv
@@ -586,7 +586,7 @@
   logic [63:0] pred_write_mask;
   logic [63:0] pred_read_data;
 
-  accumulation_unit u_accumulation_unit (
+  accumulation_unit #(.LANES(LANES)) u_accumulation_unit (
     .clk             (clk),
     .test_rst_n      (test_rst_n),
     .core_rst_n      (core_rst_n),
@@ -599,7 +599,7 @@
     .acc_enable      (acc_enable),
     .acc_write       (acc_write),
     .acc_address     (acc_address),
-    .acc_write_data  (acc_write_data),
+    .acc_write_word  (acc_write_data),
     .acc_write_mask  (acc_write_mask),
     .acc_read_data   (acc_read_data),
     .hist_enable     (hist_enable),
