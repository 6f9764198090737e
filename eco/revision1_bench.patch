--- a/tb/kimberley_hse_tb.sv
+++ b/tb/kimberley_hse_tb.sv
@@ -47,12 +47,17 @@
   localparam logic [7:0] REG_STATUS_SEL = 8'h04;
   localparam logic [7:0] REG_STATUS_LO = 8'h05;
   localparam logic [7:0] REG_STATUS_HI = 8'h06;
+  localparam logic [7:0] REG_REVISION = 8'h07;
   localparam logic [15:0] BLOCK_ID = 16'h4B48;
+  localparam logic [15:0] REVISION = 16'h0001;
   localparam logic [15:0] COMMIT = 16'h0001;
   localparam logic [15:0] SNAPSHOT = 16'h0002;
   localparam logic [15:0] CLEAR = 16'h0004;
   localparam int TOP_UNIT = 7;
 
+  // IDs 0 to 7 of the fabric port belong to another manager
+  localparam logic [3:0] ID_BASE = 4'd8;
+
   localparam logic [1:0] RING_ANY = 2'd0;
   localparam logic [1:0] RING_EXACT = 2'd1;
   localparam logic [1:0] RING_CAPTURE = 2'd2;
@@ -666,16 +671,16 @@
       report_error($sformatf("load %0d burst %0d: address 0x%010x, expected 0x%010x",
                              load, burst, cdf_araddr, tile_load_address[load] + 40'(256 * burst)));
     if (burst == 0) begin
-      if (cdf_arid >= ENGINES) begin
+      if ($isunknown(cdf_arid) || cdf_arid[2:0] >= ENGINES) begin
         report_error($sformatf("load %0d uses ID %0d, which is no engine", load, cdf_arid));
         return;
       end
-      tile_engine[load] = cdf_arid;
-      previous = engine_tile[cdf_arid];
+      tile_engine[load] = cdf_arid[2:0];
+      previous = engine_tile[cdf_arid[2:0]];
       if (previous >= 0 && !tile_freed[previous])
         report_error($sformatf("load of tile %0d (tag %0d) on engine %0d, which still holds tile %0d (tag %0d)",
-                               load, tile_tag[load], cdf_arid, previous, tile_tag[previous]));
-      engine_tile[cdf_arid] = load;
+                               load, tile_tag[load], cdf_arid[2:0], previous, tile_tag[previous]));
+      engine_tile[cdf_arid[2:0]] = load;
       tile_read_cycle[load] = core_cycle;
       for (int t = 0; t < load; t++)
         if (tile_tag[t] == tile_tag[load] && !tile_streamed[t])
@@ -686,9 +691,13 @@
             && sets_overlap(tile_save_address[save_tile[j]], tile_load_address[load]))
           report_error($sformatf("load of 0x%010x starts before the earlier save to 0x%010x has all its responses",
                                  tile_load_address[load], tile_save_address[save_tile[j]]));
-    end else if (cdf_arid !== 4'(tile_engine[load])) begin
-      report_error($sformatf("load %0d burst %0d: ID %0d, the load began with %0d", load, burst, cdf_arid, tile_engine[load]));
-    end
+    end else if (cdf_arid[2:0] !== 3'(tile_engine[load])) begin
+      report_error($sformatf("load %0d burst %0d: ID %0d, the load began on engine %0d", load, burst, cdf_arid,
+                             tile_engine[load]));
+    end
+    if (tile_engine[load] >= 0 && cdf_arid !== ID_BASE + 4'(tile_engine[load]))
+      report_error($sformatf("load %0d burst %0d on engine %0d: ID %0d, expected %0d", load, burst, tile_engine[load],
+                             cdf_arid, ID_BASE + 4'(tile_engine[load])));
   endtask
 
   task automatic take_read_data();
@@ -721,8 +730,9 @@
                              save, tile_tag[t], burst, cdf_awaddr, tile_save_address[t] + 40'(256 * burst)));
     if (burst == 0) begin
       save_id[save] = cdf_awid;
-      if (cdf_awid !== 4'(tile_engine[t]))
-        report_error($sformatf("save of tag %0d uses ID %0d, its load used %0d", tile_tag[t], cdf_awid, tile_engine[t]));
+      if (cdf_awid[2:0] !== 3'(tile_engine[t]))
+        report_error($sformatf("save of tag %0d uses ID %0d, its load was on engine %0d", tile_tag[t], cdf_awid,
+                               tile_engine[t]));
       for (int k = 0; k < tile_count; k++)
         if (tile_start_record[k] < tile_end_record[t] && !tile_loaded[k]
             && sets_overlap(tile_load_address[k], tile_save_address[t]))
@@ -731,6 +741,9 @@
     end else if (cdf_awid !== save_id[save]) begin
       report_error($sformatf("save %0d burst %0d: ID %0d, the save began with %0d", save, burst, cdf_awid, save_id[save]));
     end
+    if (tile_engine[t] >= 0 && cdf_awid !== ID_BASE + 4'(tile_engine[t]))
+      report_error($sformatf("save %0d (tag %0d) burst %0d on engine %0d: ID %0d, expected %0d", save, tile_tag[t], burst,
+                             tile_engine[t], cdf_awid, ID_BASE + 4'(tile_engine[t])));
   endtask
 
   task automatic take_write_response();
@@ -2227,6 +2240,7 @@
 
     // the configuration survives in the ring but is no longer valid in the core
     ring_expect(REG_CONFIG, 16'h0003, {14'd0, case_config}, "CONFIG after the core reset");
+    ring_expect(REG_REVISION, 16'hFFFF, REVISION, "REVISION after the core reset");
     ring_poll(REG_STATE, 16'h0001, 16'h0000, "STATE after the core reset");
     wait_core_cycles(200);
     if (records_taken != 0)
@@ -2315,6 +2329,7 @@
     ring_expect(REG_STATUS_HI, 16'hFFFF, 16'h0000, "STATUS_HI after the ring reset");
     ring_expect(REG_COMMAND, 16'hFFFF, 16'h0000, "COMMAND after the ring reset");
     ring_expect(REG_STATE, 16'h0006, 16'h0000, "STATE after the ring reset");
+    ring_expect(REG_REVISION, 16'hFFFF, REVISION, "REVISION after the ring reset");
     repeat (50) @(posedge ring_clk);
     ring_expect(REG_STATUS_LO, 16'hFFFF, 16'h0000, "STATUS_LO 50 cycles after the ring reset");
     ring_expect(REG_STATUS_HI, 16'hFFFF, 16'h0000, "STATUS_HI 50 cycles after the ring reset");
@@ -2366,6 +2381,7 @@
     ring_expect(REG_STATUS_LO, 16'hFFFF, 16'h0000, "STATUS_LO at reset");
     ring_expect(REG_STATUS_HI, 16'hFFFF, 16'h0000, "STATUS_HI at reset");
     ring_expect(REG_COMMAND, 16'hFFFF, 16'h0000, "COMMAND at reset");
+    ring_expect(REG_REVISION, 16'hFFFF, REVISION, "REVISION at reset");
 
     // registers, writes to read-only and unmapped addresses
     ring_write(REG_ID, 16'h1234);
@@ -2378,7 +2394,10 @@
     ring_write(REG_STATUS_HI, 16'hBEEF);
     ring_expect(REG_STATUS_LO, 16'hFFFF, 16'h0000, "STATUS_LO after a write");
     ring_expect(REG_STATUS_HI, 16'hFFFF, 16'h0000, "STATUS_HI after a write");
-    for (int a = 7; a < 256; a = a * 2 + 1) begin
+    ring_expect(REG_REVISION, 16'hFFFF, REVISION, "REVISION before a write");
+    ring_write(REG_REVISION, ~REVISION);
+    ring_expect(REG_REVISION, 16'hFFFF, REVISION, "REVISION after a write");
+    for (int a = 15; a < 256; a = a * 2 + 1) begin
       ring_write(8'(a), 16'hA5A5);
       ring_expect(8'(a), 16'hFFFF, 16'h0000, $sformatf("unmapped address %02x", a));
     end
@@ -2488,6 +2507,7 @@
     waited = 0;
     ring_poll(REG_STATE, 16'h0001, 16'h0000, "STATE after a core reset");
     ring_expect(REG_CONFIG, 16'h0003, {14'd0, case_config}, "CONFIG after a core reset");
+    ring_expect(REG_REVISION, 16'hFFFF, REVISION, "REVISION after a core reset");
     while (waited < 3000) begin
       @(posedge clk);
       waited++;
