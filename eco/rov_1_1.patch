diff --git a/doc/interface.rst b/doc/interface.rst
index cfbda4e..e985185 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -357,6 +357,9 @@ Errors
    * - an entry request for such a slot
      - Taken and dropped in its bank, and ``ERROR[8+b]`` is set. It is never
        granted, and the wait-table entry that it reserved is freed.
+   * - a release or entry request whose bank field is 6 or 7
+     - Taken at the port and dropped. ``ERROR[17]`` is set for a release and
+       ``ERROR[18]`` for an entry request, from any engine. No bank sees it.
    * - a release or entry request of engine ``e`` for a slot of another
        engine
      - Not detected. It changes the other engine's counts, as the Bigeye-ROV
diff --git a/doc/specification.rst b/doc/specification.rst
index aaebd5a..958be58 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -357,7 +357,8 @@ and ignores writes.
      - ``ERROR``
      - R/W1C
      - ``[5:0]`` a release dropped in bank ``b``; ``[13:8]`` an entry dropped
-       in bank ``b``; ``[16]`` BIST start refused
+       in bank ``b``; ``[16]`` BIST start refused; ``[17]`` a release that
+       named bank 6 or 7; ``[18]`` an entry request that named bank 6 or 7
    * - 0x010
      - ``BIST_CTRL``
      - W
@@ -419,8 +420,15 @@ Errors
 A bank drops a release or an entry request that names a slot whose valid bit
 is clear or that has no outstanding quad, and sets its bit in ``ERROR``. A
 dropped entry request frees the wait-table entry that it reserved. A
-count never falls below zero. An entry request or a release whose bank field
-is 6 or 7 is taken at the port and dropped, and sets no error bit. A release or an entry request that names a slot
+count never falls below zero.
+
+An entry request or a release whose bank field is 6 or 7 names no bank. It is
+taken at the port and dropped, and sets ``ERROR[18]`` (an entry request) or
+``ERROR[17]`` (a release), whatever the engine and the reserved bits. A bank
+field of 0 to 5 sets neither bit. A read whose ``cfg_req`` rises at least 2
+core cycles after the transfer returns the bit set.
+
+A release or an entry request that names a slot
 holding another engine's quads is not detected, and corrupts that engine's
 order, so an engine must name only slots that were returned to it in tickets.
 
diff --git a/rtl/top/rov_regs.sv b/rtl/top/rov_regs.sv
index d3ce3e4..038fc68 100644
--- a/rtl/top/rov_regs.sv
+++ b/rtl/top/rov_regs.sv
@@ -13,6 +13,8 @@ module rov_regs #(
   input  logic [BANKS-1:0]   bank_idle,
   input  logic [BANKS-1:0]   bank_error_release,
   input  logic [BANKS-1:0]   bank_error_entry,
+  input  logic               no_bank_release,
+  input  logic               no_bank_entry,
   input  logic               bist_running,
   input  logic               bist_done,
   input  logic               bist_passed,
@@ -62,18 +64,28 @@ module rov_regs #(
   logic [BANKS-1:0] error_release;
   logic [BANKS-1:0] error_entry;
   logic             error_refused;
+  logic             error_no_bank_release;
+  logic             error_no_bank_entry;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      error_release <= '0;
-      error_entry   <= '0;
-      error_refused <= 1'b0;
+      error_release         <= '0;
+      error_entry           <= '0;
+      error_refused         <= 1'b0;
+      error_no_bank_release <= 1'b0;
+      error_no_bank_entry   <= 1'b0;
     end else begin
       if (write_error) begin
-        error_release <= error_release & ~access_wdata[BANKS-1:0];
-        error_entry   <= error_entry & ~access_wdata[8 +: BANKS];
-        error_refused <= error_refused & ~access_wdata[16];
+        error_release         <= error_release & ~access_wdata[BANKS-1:0];
+        error_entry           <= error_entry & ~access_wdata[8 +: BANKS];
+        error_refused         <= error_refused & ~access_wdata[16];
+        error_no_bank_release <= error_no_bank_release & ~access_wdata[17];
+        error_no_bank_entry   <= error_no_bank_entry & ~access_wdata[18];
       end
+      if (no_bank_release)
+        error_no_bank_release <= 1'b1;
+      if (no_bank_entry)
+        error_no_bank_entry <= 1'b1;
       for (int b = 0; b < BANKS; b++) begin
         if (bank_error_release[b])
           error_release[b] <= 1'b1;
@@ -87,7 +99,7 @@ module rov_regs #(
 
   logic write_data_unused;
 
-  assign write_data_unused = ^{access_wdata[31:17], access_wdata[15:14], access_wdata[7:6]};
+  assign write_data_unused = ^{access_wdata[31:19], access_wdata[15:14], access_wdata[7:6]};
 
   // read data
   logic [31:0] read_value;
@@ -97,7 +109,8 @@ module rov_regs #(
     case (access_address)
       ADDRESS_ID:      read_value = ID_VALUE;
       ADDRESS_STATUS:  read_value = 32'({bist_passed, bist_done, bist_running, ready_status, 2'b00, bank_idle});
-      ADDRESS_ERROR:   read_value = 32'({error_refused, 2'b00, error_entry, 2'b00, error_release});
+      ADDRESS_ERROR:   read_value = 32'({error_no_bank_entry, error_no_bank_release, error_refused, 2'b00, error_entry, 2'b00,
+                                          error_release});
       ADDRESS_FAIL_LO: read_value = bist_fail_map[31:0];
       ADDRESS_FAIL_HI: read_value = 32'(bist_fail_map[BANKS*9-1:32]);
       default:         read_value = '0;
diff --git a/rtl/top/rov_top.sv b/rtl/top/rov_top.sv
index b9168b7..a54c7ce 100644
--- a/rtl/top/rov_top.sv
+++ b/rtl/top/rov_top.sv
@@ -241,6 +241,15 @@ module rov_top (
     assign reserved_unused = ^{entry[39], release_request[31:18]};
   end
 
+  // a taken request that names bank 6 or 7, for ERROR[18:17]
+  logic [ENGINES-1:0] entry_no_bank;
+  logic [ENGINES-1:0] release_no_bank;
+
+  for (genvar e = 0; e < ENGINES; e++) begin : g_no_bank
+    assign entry_no_bank[e]   = entry_pin_valid[e] && entry_pin_ready[e] && entry_bank[e*3 +: 3] >= 3'd6;
+    assign release_no_bank[e] = release_pin_valid[e] && release_pin_ready[e] && release_bank[e*3 +: 3] >= 3'd6;
+  end
+
   logic [ENGINES-1:0] entry_taken_unused;
 
   rov_xbar #(
@@ -404,6 +413,8 @@ module rov_top (
     .bank_idle          (bank_idle),
     .bank_error_release (bank_error_release),
     .bank_error_entry   (bank_error_entry),
+    .no_bank_release    (|release_no_bank),
+    .no_bank_entry      (|entry_no_bank),
     .bist_running       (bist_running),
     .bist_done          (bist_finished),
     .bist_passed        (bist_passed),
diff --git a/tests/reset/reset_x_tb.sv b/tests/reset/reset_x_tb.sv
index 15581f4..6a435ef 100644
--- a/tests/reset/reset_x_tb.sv
+++ b/tests/reset/reset_x_tb.sv
@@ -22,6 +22,8 @@ module reset_x_tb;
   logic [71:0] gnt_data;
   logic [31:0] cfg_rdata;
   logic [27:0] scan_out;
+  logic cfg_req = 1'b0;
+  logic [11:0] cfg_addr = '0;
 
   rov_top dut (
     .clk_core   (clk_core),
@@ -47,10 +49,10 @@ module reset_x_tb;
     .gnt_valid  (gnt_valid),
     .gnt_ready  ('0),
     .gnt_data   (gnt_data),
-    .cfg_req    (1'b0),
+    .cfg_req    (cfg_req),
     .cfg_ack    (cfg_ack),
     .cfg_we     (1'b0),
-    .cfg_addr   ('0),
+    .cfg_addr   (cfg_addr),
     .cfg_wdata  ('0),
     .cfg_rdata  (cfg_rdata)
   );
@@ -94,6 +96,21 @@ module reset_x_tb;
         ready_cycle = cycle;
     end
 
+    // ERROR, with bits 18:17, reads known and clear after the reset
+    @(posedge clk_reg);
+    #0.1;
+    cfg_addr = 12'h008;
+    cfg_req = 1'b1;
+    for (int cycle = 0; cycle < 64 && cfg_ack !== 1'b1; cycle++)
+      @(posedge clk_reg);
+    #0.1;
+    checks++;
+    if (cfg_ack !== 1'b1 || cfg_rdata !== 32'd0) begin
+      failures++;
+      $display("ERROR after reset: ack %b, read %h", cfg_ack, cfg_rdata);
+    end
+    cfg_req = 1'b0;
+
     $display("%0d checks over %0d core cycles after the release, ready from cycle %0d",
              checks, RUN_CYCLES, ready_cycle);
     if (failures == 0)
