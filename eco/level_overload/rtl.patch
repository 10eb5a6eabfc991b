diff -ru a/rtl/dbe_channel.sv b/rtl/dbe_channel.sv
--- a/rtl/dbe_channel.sv
+++ b/rtl/dbe_channel.sv
@@ -13,6 +13,7 @@
   input  logic [23:0] code2,
   output logic [7:0]  dither,
   output logic [7:0]  level,
+  output logic [7:0]  level_copy,
   input  logic        enable,
   input  logic        cal_enable,
   input  logic        cal_freeze,
@@ -126,10 +127,11 @@
   );
 
   dbe_level u_level (
-    .clk     (clk),
-    .rst_n   (rst_n),
-    .cic_out (cic_out),
-    .level   (level)
+    .clk        (clk),
+    .rst_n      (rst_n),
+    .cic_out    (cic_out),
+    .level      (level),
+    .level_copy (level_copy)
   );
 
   dbe_halfband u_halfband (
diff -ru a/rtl/dbe_level.sv b/rtl/dbe_level.sv
--- a/rtl/dbe_level.sv
+++ b/rtl/dbe_level.sv
@@ -6,21 +6,33 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic [27:0] cic_out,
-  output logic [7:0]  level
+  output logic [7:0]  level,
+  output logic [7:0]  level_copy
 );
 
   logic [27:0] magnitude;
+  logic [7:0]  level_next;
 
   assign magnitude = cic_out[27] ? -cic_out : cic_out;
 
   // Bits 26 to 19, with the single overflow magnitude 2^27 read as full scale
+  assign level_next = magnitude[27] ? 8'hff : magnitude[26:19];
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       level <= '0;
-    end else if (magnitude[27]) begin
-      level <= 8'hff;
     end else begin
-      level <= magnitude[26:19];
+      level <= level_next;
+    end
+  end
+
+  // The overload comparators read a second register with the same word, so
+  // that their wires do not load the register that drives mod_level.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      level_copy <= '0;
+    end else begin
+      level_copy <= level_next;
     end
   end
 
diff -ru a/rtl/dbe_registers.sv b/rtl/dbe_registers.sv
--- a/rtl/dbe_registers.sv
+++ b/rtl/dbe_registers.sv
@@ -42,7 +42,10 @@
   input  logic [64*NUM_CHANNELS-1:0]  capture_read_data,
 
   // Output FIFO
-  input  logic                        drop
+  input  logic                        drop,
+
+  // Copies of the level words on mod_level
+  input  logic [8*NUM_CHANNELS-1:0]   level
 );
 
   localparam int N = NUM_CHANNELS;
@@ -56,6 +59,8 @@
   localparam logic [15:0] ADDRESS_CHANNEL_ENABLE = 16'h0002;
   localparam logic [15:0] ADDRESS_DROP_COUNT     = 16'h0003;
   localparam logic [15:0] ADDRESS_CAPTURE_STATUS = 16'h0004;
+  localparam logic [15:0] ADDRESS_LEVEL_LIMIT    = 16'h0005;
+  localparam logic [15:0] ADDRESS_OVERLOAD       = 16'h0006;
 
   localparam logic [7:0] OFFSET_CAL_CTRL = 8'h00;
   localparam logic [7:0] OFFSET_DELAY    = 8'h01;
@@ -119,6 +124,38 @@
   end
 
   // ---------------------------------------------------------------------------
+  // Level overload flags
+  // ---------------------------------------------------------------------------
+
+  logic [7:0]   level_limit;
+  logic [N-1:0] overload;
+  logic [N-1:0] overload_set;
+  logic [N-1:0] overload_clear;
+
+  for (genvar channel = 0; channel < N; channel++) begin : g_overload
+    assign overload_set[channel] = channel_enable[channel] & (level[8*channel +: 8] >= level_limit);
+  end
+
+  assign overload_clear = (write_strobe & (access_address == ADDRESS_OVERLOAD)) ? access_data[N-1:0] : '0;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      level_limit <= 8'hff;
+    end else if (write_strobe & (access_address == ADDRESS_LEVEL_LIMIT)) begin
+      level_limit <= access_data[7:0];
+    end
+  end
+
+  // A flag that is set and cleared at the same edge stays set
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      overload <= '0;
+    end else begin
+      overload <= (overload & ~overload_clear) | overload_set;
+    end
+  end
+
+  // ---------------------------------------------------------------------------
   // Channel registers
   // ---------------------------------------------------------------------------
 
@@ -183,7 +220,7 @@
     global_value = 32'd0;
     case (access_address)
       ADDRESS_ID: begin
-        global_value = {16'h4744, 8'(N), 8'h01};
+        global_value = {16'h4744, 8'(N), 8'h02};
       end
       ADDRESS_SCRATCH: begin
         global_value = scratch;
@@ -198,6 +235,12 @@
         global_value[N-1:0] = capture_busy;
         global_value[N+7:8] = capture_done;
       end
+      ADDRESS_LEVEL_LIMIT: begin
+        global_value[7:0] = level_limit;
+      end
+      ADDRESS_OVERLOAD: begin
+        global_value[N-1:0] = overload;
+      end
       default: begin
         global_hit = 1'b0;
       end
diff -ru a/rtl/goldcrest_dbe.sv b/rtl/goldcrest_dbe.sv
--- a/rtl/goldcrest_dbe.sv
+++ b/rtl/goldcrest_dbe.sv
@@ -159,6 +159,7 @@
   logic [N-1:0]    capture_read_valid;
   logic [64*N-1:0] capture_read_data;
   logic            drop;
+  logic [8*N-1:0]  level_copy;
 
   dbe_registers #(.NUM_CHANNELS(N)) u_registers (
     .clk                  (clk_mod_root),
@@ -188,7 +189,8 @@
     .capture_read_address (capture_read_address),
     .capture_read_valid   (capture_read_valid),
     .capture_read_data    (capture_read_data),
-    .drop                 (drop)
+    .drop                 (drop),
+    .level                (level_copy)
   );
 
   // ---------------------------------------------------------------------------
@@ -211,6 +213,7 @@
       .code2        (mod_code2[24*channel +: 24]),
       .dither       (mod_dither[8*channel +: 8]),
       .level        (mod_level[8*channel +: 8]),
+      .level_copy   (level_copy[8*channel +: 8]),
       .enable       (channel_enable[channel]),
       .cal_enable   (cal_enable[channel]),
       .cal_freeze   (cal_freeze[channel]),
