--- a/rtl/e2ec_pkg.sv
+++ b/rtl/e2ec_pkg.sv
@@ -137,6 +137,7 @@
   localparam logic [9:0] ADDR_FATAL_STATUS = 10'h009;
   localparam logic [9:0] ADDR_ROUTE_INJECT = 10'h00A;
   localparam logic [9:0] ADDR_LOG_DROPPED = 10'h00B;
+  localparam logic [9:0] ADDR_ENTRY_INJECT = 10'h00C;
   localparam logic [9:0] ADDR_LOG_HEAD0 = 10'h010;
   localparam logic [9:0] ADDR_LOG_HEAD1 = 10'h011;
   localparam logic [9:0] ADDR_LOG_POP = 10'h012;
--- a/rtl/e2ec_regs.sv
+++ b/rtl/e2ec_regs.sv
@@ -6,7 +6,8 @@
 module e2ec_regs
   import e2ec_pkg::*;
 #(
-  parameter int NUM_INITIATORS = 32
+  parameter int NUM_INITIATORS = 32,
+  parameter int NUM_BANKS = NUM_INITIATORS / 4
 ) (
   input  logic        clk,
   input  logic        rst_n,
@@ -33,10 +34,13 @@
   output logic        route_read_port,
   output logic [5:0]  route_read_initiator,
   input  logic [10:0] route_read_data,
+  output logic [NUM_BANKS-1:0] entry_inject_request,
+  output logic        entry_inject_high,
+  input  logic [NUM_BANKS-1:0] entry_inject_taken,
   output config_t     configuration
 );
 
-  localparam logic [31:0] ID_VALUE = {16'hE2EC, 8'(NUM_INITIATORS), 8'h01};
+  localparam logic [31:0] ID_VALUE = {16'hE2EC, 8'(NUM_INITIATORS), 8'h02};
 
   logic write_strobe;
   logic hit_id;
@@ -48,6 +52,7 @@
   logic hit_irq_enable;
   logic hit_fatal_enable;
   logic hit_route_inject;
+  logic hit_entry_inject;
   logic hit_route;
   logic local_hit;
   logic local_error;
@@ -60,6 +65,8 @@
   logic [NUM_CLASSES-1:0] irq_enable;
   logic [NUM_CLASSES-1:0] fatal_enable;
   logic route_inject;
+  logic [NUM_BANKS-1:0] entry_inject;
+  logic entry_inject_select;
   logic loss_limit_clock;
   logic stale_limit_clock;
   logic log_mask_clock;
@@ -77,10 +84,11 @@
   assign hit_irq_enable = access_address == ADDR_IRQ_ENABLE;
   assign hit_fatal_enable = access_address == ADDR_FATAL_ENABLE;
   assign hit_route_inject = access_address == ADDR_ROUTE_INJECT;
+  assign hit_entry_inject = access_address == ADDR_ENTRY_INJECT;
   assign hit_route = access_address[9:7] == ADDR_ROUTE[9:7] && 32'(access_address[5:0]) < NUM_INITIATORS;
 
   assign local_hit = hit_id || hit_status || hit_ctrl || hit_loss_limit || hit_stale_limit || hit_log_mask
-                     || hit_irq_enable || hit_fatal_enable || hit_route_inject || hit_route;
+                     || hit_irq_enable || hit_fatal_enable || hit_route_inject || hit_entry_inject || hit_route;
 
   // Read data and error
   always_comb begin
@@ -111,6 +119,10 @@
     end
     if (hit_route_inject) begin
       local_read_data[0] = route_inject;
+    end
+    if (hit_entry_inject) begin
+      local_read_data[NUM_BANKS-1:0] = entry_inject;
+      local_read_data[13] = entry_inject_select;
     end
     if (hit_route) begin
       local_read_data[10:0] = route_read_data;
@@ -137,6 +149,23 @@
       end
     end
   end
+
+  // Entry parity injection
+  // A bank bit clears in the cycle after its bank's faulty write. A register write in that cycle takes precedence.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      entry_inject <= '0;
+      entry_inject_select <= 1'b0;
+    end else if (write_strobe && hit_entry_inject) begin
+      entry_inject <= access_write_data[NUM_BANKS-1:0];
+      entry_inject_select <= access_write_data[13];
+    end else begin
+      entry_inject <= entry_inject & ~entry_inject_taken;
+    end
+  end
+
+  assign entry_inject_request = entry_inject;
+  assign entry_inject_high = entry_inject_select;
 
   // Limits and class masks
   e2ec_clock_gate u_loss_limit_gate (
--- a/rtl/e2ec_seq_bank.sv
+++ b/rtl/e2ec_seq_bank.sv
@@ -25,6 +25,11 @@
   input  logic         sweep_enable,
   input  logic [11:0]  loss_limit,
 
+  // Entry parity injection
+  input  logic         inject_request,
+  input  logic         inject_high,
+  output logic         inject_taken,
+
   // Results, cycle 6
   output seq_result_t  result [2],
   output sweep_event_t sweep_event,
@@ -81,6 +86,8 @@
   // SRAM
   // Parity is formed in the write cycle, after the write register, to keep it out of the update. The SRAM's data
   // inputs have a negative setup time, and the bypass never checks parity.
+  logic        write_fault_low;
+  logic        write_fault_high;
   logic        sram_enable;
   logic [7:0]  sram_address;
   logic [31:0] sram_write_data;
@@ -88,7 +95,7 @@
 
   assign sram_enable = write_pending | read_valid;
   assign sram_address = write_pending ? write_row : read_row;
-  assign sram_write_data = {^write_entry[29:16], ^write_entry[15:0], write_entry};
+  assign sram_write_data = {^write_entry[29:16] ^ write_fault_high, ^write_entry[15:0] ^ write_fault_low, write_entry};
 
   e2ec_sram_256x32 u_sram (
     .clk       (clk),
@@ -501,6 +508,26 @@
     end
   end
 
+  // Entry parity injection
+  // A header's write takes the fault when the bank's request is set at its update. The flops mark that write, and
+  // the register clears the request at the end of it, so the bank's next header, two cycles later, sees it clear.
+  // Sweeper write-backs never take the fault.
+  logic take_fault;
+
+  assign take_fault = update_valid & !update_sweep & inject_request;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      write_fault_low <= 1'b0;
+      write_fault_high <= 1'b0;
+    end else begin
+      write_fault_low <= take_fault & !inject_high;
+      write_fault_high <= take_fault & inject_high;
+    end
+  end
+
+  assign inject_taken = write_fault_low | write_fault_high;
+
   // Header results, on the granting port's bus only
   seq_result_t header_result;
 
--- a/rtl/levanzo_e2ec.sv
+++ b/rtl/levanzo_e2ec.sv
@@ -248,6 +248,9 @@
   );
 
   // Sequence banks
+  logic [NUM_BANKS-1:0] entry_inject_request;
+  logic                 entry_inject_high;
+  logic [NUM_BANKS-1:0] entry_inject_taken;
   seq_result_t  bank_result [2][NUM_BANKS];
   sweep_event_t bank_sweep_event [NUM_BANKS];
   logic         bank_init_done [NUM_BANKS];
@@ -259,16 +262,19 @@
       .BANK     (b),
       .NUM_BANKS(NUM_BANKS)
     ) u_seq_bank (
-      .clk         (clk),
-      .rst_n       (core_rst_n),
-      .grant       (grant),
-      .read_slot   (read_slot),
-      .timebase    (timebase_core),
-      .sweep_enable(configuration.sweep_enable),
-      .loss_limit  (configuration.loss_limit),
-      .result      (result),
-      .sweep_event (bank_sweep_event[b]),
-      .init_done   (bank_init_done[b])
+      .clk           (clk),
+      .rst_n         (core_rst_n),
+      .grant         (grant),
+      .read_slot     (read_slot),
+      .timebase      (timebase_core),
+      .sweep_enable  (configuration.sweep_enable),
+      .loss_limit    (configuration.loss_limit),
+      .inject_request(entry_inject_request[b]),
+      .inject_high   (entry_inject_high),
+      .inject_taken  (entry_inject_taken[b]),
+      .result        (result),
+      .sweep_event   (bank_sweep_event[b]),
+      .init_done     (bank_init_done[b])
     );
 
     assign bank_result[0][b] = result[0];
@@ -335,7 +341,8 @@
   );
 
   e2ec_regs #(
-    .NUM_INITIATORS(NUM_INITIATORS)
+    .NUM_INITIATORS(NUM_INITIATORS),
+    .NUM_BANKS     (NUM_BANKS)
   ) u_regs (
     .clk                  (clk),
     .rst_n                (core_rst_n),
@@ -359,6 +366,9 @@
     .route_read_port      (route_read_port),
     .route_read_initiator (route_read_initiator),
     .route_read_data      (route_read_data),
+    .entry_inject_request (entry_inject_request),
+    .entry_inject_high    (entry_inject_high),
+    .entry_inject_taken   (entry_inject_taken),
     .configuration        (configuration)
   );
 
