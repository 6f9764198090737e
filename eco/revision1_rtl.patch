--- a/rtl/hse_ring.sv
+++ b/rtl/hse_ring.sv
@@ -33,6 +33,8 @@
   localparam logic [7:0] ADDR_STATUS_SEL = 8'h04;
   localparam logic [7:0] ADDR_STATUS_LO = 8'h05;
   localparam logic [7:0] ADDR_STATUS_HI = 8'h06;
+  localparam logic [7:0] ADDR_REVISION = 8'h07;
+  localparam logic [15:0] REVISION = 16'h0001;
   localparam logic [2:0] OP_WRITE = 3'd1;
   localparam logic [2:0] OP_READ = 3'd2;
   localparam logic [2:0] TOP_UNIT = 3'd7;
@@ -89,6 +91,7 @@
       ADDR_STATUS_SEL: read_value = {9'd0, select_word, 1'b0, select_unit};
       ADDR_STATUS_LO:  read_value = status_word[15:0];
       ADDR_STATUS_HI:  read_value = status_word[31:16];
+      ADDR_REVISION:   read_value = REVISION;
       default:         read_value = 16'd0;
     endcase
   end
--- a/rtl/kimberley_hse.sv
+++ b/rtl/kimberley_hse.sv
@@ -209,9 +209,9 @@
     .cdfs_data      (cdfs_data)
   );
 
-  // engine numbers as IDs, and incrementing bursts of 16 beats of 16 bytes
-  assign cdf_arid = {1'b0, read_id};
-  assign cdf_awid = {1'b0, write_id};
+  // IDs 8 to 15, since the fabric port's IDs 0 to 7 belong to another manager; incrementing bursts of 16 beats of 16 bytes
+  assign cdf_arid = {1'b1, read_id};
+  assign cdf_awid = {1'b1, write_id};
   assign cdf_arlen = 8'd15;
   assign cdf_arsize = 3'd4;
   assign cdf_arburst = 2'b01;
