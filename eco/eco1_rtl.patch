diff -ru a/rtl/xru_regs.sv b/rtl/xru_regs.sv
--- a/rtl/xru_regs.sv
+++ b/rtl/xru_regs.sv
@@ -45,6 +45,7 @@
   localparam logic [9:0] INDEX_ABORT = 10'h005;
   localparam logic [9:0] INDEX_NOT_REPLAYABLE = 10'h006;
   localparam logic [9:0] INDEX_DERR_INFO = 10'h008;
+  localparam logic [9:0] INDEX_DERR_LANES = 10'h00A;
 
   localparam logic [1:0] GROUP_CORR = 2'd1;
   localparam logic [1:0] GROUP_UNCORR = 2'd2;
@@ -218,6 +219,23 @@
     .lane_offset   (derr_offset)
   );
 
+  // DERR_LANES, write 1 to clear by byte, events after the clear
+  logic [LANES-1:0] derr_lanes;
+  logic [LANES-1:0] derr_lanes_clear;
+  logic             derr_lanes_write;
+
+  assign derr_lanes_write = write && write_index == INDEX_DERR_LANES;
+  assign derr_lanes_clear[7:0] = (derr_lanes_write && write_strobe[0]) ? write_data[7:0] : 8'd0;
+  assign derr_lanes_clear[15:8] = (derr_lanes_write && write_strobe[1]) ? write_data[15:8] : 8'd0;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      derr_lanes <= '0;
+    end else begin
+      derr_lanes <= (derr_lanes & ~derr_lanes_clear) | uncorrectable;
+    end
+  end
+
   // read mux
   logic [31:0] small_data;
 
@@ -233,6 +251,7 @@
       4'h6: small_data = not_replayable_count;
       4'h8: small_data = derr_valid ? {1'b1, 11'd0, derr_lane, 8'd0, derr_syndrome} : '0;
       4'h9: small_data = derr_valid ? {16'd0, derr_offset} : '0;
+      4'hA: small_data = {16'd0, derr_lanes};
       default: small_data = '0;
     endcase
   end
