--- a/tb/xru_model_pkg.sv
+++ b/tb/xru_model_pkg.sv
@@ -22,6 +22,7 @@
   localparam logic [11:0] REG_NOT_REPLAYABLE_COUNT = 12'h018;
   localparam logic [11:0] REG_DERR_INFO = 12'h020;
   localparam logic [11:0] REG_DERR_OFFSET = 12'h024;
+  localparam logic [11:0] REG_DERR_LANES = 12'h028;
   localparam logic [11:0] REG_CORR_COUNT = 12'h040;
   localparam logic [11:0] REG_UNCORR_COUNT = 12'h080;
   localparam logic [11:0] REG_CONFLICT_COUNT = 12'h0C0;
@@ -152,6 +153,7 @@
     logic [7:0] derr_syndrome;
     logic [15:0] derr_offset;
     bit derr_offset_known;
+    logic [15:0] derr_lanes;
 
     // reset tracking
     bit started;
@@ -255,6 +257,7 @@
       derr_syndrome = '0;
       derr_offset = '0;
       derr_offset_known = 1;
+      derr_lanes = '0;
       in_phase = 0;
       in_repeat = 0;
       phase_start = -1;
@@ -337,6 +340,7 @@
             if (word.corrected) corr_count[lane] = saturate(corr_count[lane]);
             if (word.uncorrectable) begin
               uncorr_count[lane] = saturate(uncorr_count[lane]);
+              derr_lanes[lane] = 1'b1;
               irq_status[IRQ_UNCORRECTABLE] = 1'b1;
               error_seen = 1;
               if (!derr_valid) begin
@@ -517,6 +521,7 @@
       if (offset == REG_NOT_REPLAYABLE_COUNT) return not_replayable_count;
       if (offset == REG_DERR_INFO) return {derr_valid, 11'h0, derr_lane, 8'h0, derr_syndrome};
       if (offset == REG_DERR_OFFSET) return {16'h0, derr_offset};
+      if (offset == REG_DERR_LANES) return {16'h0, derr_lanes};
       if (offset >= REG_CORR_COUNT && offset < REG_CORR_COUNT + 64) return corr_count[(offset - REG_CORR_COUNT) >> 2];
       if (offset >= REG_UNCORR_COUNT && offset < REG_UNCORR_COUNT + 64) return uncorr_count[(offset - REG_UNCORR_COUNT) >> 2];
       if (offset >= REG_CONFLICT_COUNT && offset < REG_CONFLICT_COUNT + 64) return conflict_count[(offset - REG_CONFLICT_COUNT) >> 2];
@@ -531,6 +536,7 @@
       if (offset == REG_LANE_EN) lane_en = (lane_en & ~mask[15:0]) | (data[15:0] & mask[15:0]);
       if (offset == REG_IRQ_ENABLE) irq_enable = (irq_enable & ~mask[4:0]) | (data[4:0] & mask[4:0]);
       if (offset == REG_IRQ_STATUS) irq_status = irq_status & ~(data[4:0] & mask[4:0]);
+      if (offset == REG_DERR_LANES) derr_lanes = derr_lanes & ~(data[15:0] & mask[15:0]);
       if (offset == REG_REPLAY_COUNT) replay_count = '0;
       if (offset == REG_ABORT_COUNT) abort_count = '0;
       if (offset == REG_NOT_REPLAYABLE_COUNT) not_replayable_count = '0;
--- a/tb/xru_tb.sv
+++ b/tb/xru_tb.sv
@@ -566,17 +566,29 @@
       6: return REG_NOT_REPLAYABLE_COUNT;
       7: return REG_DERR_INFO;
       8: return REG_DERR_OFFSET;
-      default: return REG_CORR_COUNT + 12'(4 * (index - 9));
+      9: return REG_DERR_LANES;
+      default: return REG_CORR_COUNT + 12'(4 * (index - 10));
     endcase
   endfunction
 
   task automatic check_all_registers();
     int count;
-    count = 9 + 3 * lane_count;
+    count = 10 + 3 * lane_count;
     for (int index = 0; index < count; index++) check_register(listed_register(index));
     check_irq();
   endtask
 
+  // DERR_LANES against a value written out, and the model against the same value
+  task automatic check_lanes(logic [15:0] lanes, string what);
+    logic [31:0] data;
+    logic [31:0] modelled;
+    int accepted;
+    axi_read(REG_DERR_LANES, data, modelled, accepted);
+    if (accepted < 0) return;
+    expect_value(data, {16'h0, lanes}, what);
+    expect_value(modelled, {16'h0, lanes}, {what, " in the model"});
+  endtask
+
   // axi_irq follows the status within two axi_clk cycles
   task automatic check_irq();
     repeat (3) axi_wait_edge();
@@ -1168,6 +1180,7 @@
     end
     idle_tiles();
     tick(12);
+    check_lanes(16'h0000, "DERR_LANES after corrected and clean words");
 
     // first double error, on two lanes in one cycle
     idle_tiles();
@@ -1187,6 +1200,32 @@
     check_register(REG_DERR_INFO);
     check_register(REG_DERR_OFFSET);
     expect_value(32'(model.derr_lane), 4, "model DERR lane");
+    check_lanes(16'h0890, "DERR_LANES after double errors on lanes 4, 7 and 11 in one cycle");
+
+    // each lane alone, beside a corrected word and a conflicting take
+    write_register(REG_DERR_LANES, 32'h0000FFFF);
+    check_lanes(16'h0000, "DERR_LANES after a write of FFFF");
+    for (int lane = 0; lane < lane_count; lane++) begin
+      int bus;
+      bus = (lane + 5) % LANES;
+      idle_tiles();
+      fresh_buses();
+      stim_flip[72 * bus + 2] = 1'b1;
+      stim_flip[72 * bus + 67] = 1'b1;
+      stim_flip[72 * ((bus + 1) % LANES) + 9] = 1'b1;
+      tick();
+      idle_tiles();
+      take(lane, bus, 0);
+      take((lane + 1) % LANES, (bus + 1) % LANES, 0);
+      take((lane + 2) % LANES, bus, ALIGN_DEPTH);
+      tick();
+      idle_tiles();
+      tick(10);
+      check_lanes(16'(1 << lane), $sformatf("DERR_LANES after a double error on lane %0d alone", lane));
+      check_register(REG_UNCORR_COUNT + 12'(4 * lane));
+      write_register(REG_DERR_LANES, 32'(1 << lane));
+    end
+    check_lanes(16'h0000, "DERR_LANES after each bit was written alone");
 
     // later errors leave the capture alone until it is cleared
     for (int step = 0; step < 100; step++) begin
@@ -1228,6 +1267,39 @@
     check_register(REG_DERR_INFO);
     check_register(REG_DERR_OFFSET);
 
+    // DERR_OFFSET where the take offset's low five bits borrow from the
+    // upper bits: an uncorrectable word taken at offsets 28 to 31 modulo 32
+    // (hold 0) leaves the receive stage in the first cycles of the next
+    // 32-cycle block, where the offset's upper bits come from the count less
+    // one. One capture on each partition, each offset of the four in turn.
+    for (int part = 0; 2 * part < lane_count; part++) begin
+      int lane;
+      int target;
+      lane = 2 * part + part % 2;
+      target = 28 + part % 4;
+      write_register(REG_DERR_INFO, 32'h0);
+      tick(4);
+      check_register(REG_DERR_INFO);
+      idle_tiles();
+      // stimulus set now acts in the next core cycle: the word goes on the
+      // bus one cycle ahead of its take
+      while ((cycle + 2 - model.phase_start) % 32 != target) tick();
+      fresh_buses();
+      stim_flip[72 * lane + (3 + part) % 72] = 1'b1;
+      stim_flip[72 * lane + (40 + part) % 72] = 1'b1;
+      tick();
+      idle_tiles();
+      take(lane, lane, 0);
+      tick();
+      idle_tiles();
+      tick(12);
+      expect_value(32'(model.derr_lane), 32'(lane), "model DERR lane of the borrow capture");
+      expect_value(32'(model.derr_offset % 32), 32'(target), "model DERR offset modulo 32 of the borrow capture");
+      expect_bit(model.derr_offset_known, 1'b1, "model DERR offset known for the borrow capture");
+      check_register(REG_DERR_INFO);
+      check_register(REG_DERR_OFFSET);
+    end
+
     // random patterns of up to four flips
     for (int step = 0; step < 60; step++) begin
       idle_tiles();
@@ -1271,6 +1343,8 @@
     expect_value(data, 32'h0000FFFF, "LANE_EN after reset");
     read_register(REG_IRQ_ENABLE, data);
     expect_value(data, 32'h00000001, "IRQ_ENABLE after reset");
+    read_register(REG_DERR_LANES, data);
+    expect_value(data, 32'h00000000, "DERR_LANES after reset");
     check_all_registers();
 
     // core reset in mid-phase, then an abort
@@ -1303,7 +1377,7 @@
       logic [11:0] offset;
       case (i)
         0: offset = 12'h01C;
-        1: offset = 12'h028;
+        1: offset = 12'h02C;
         2: offset = 12'h03C;
         3: offset = 12'h100;
         4: offset = 12'h104;
@@ -1427,6 +1501,63 @@
     write_register(REG_IRQ_STATUS, 32'h1F);
     check_irq();
 
+    // DERR_LANES set by every lane in one cycle
+    stim_start = 1'b1;
+    idle_tiles();
+    fresh_buses();
+    for (int bus = 0; bus < lane_count; bus++) begin
+      stim_flip[72 * bus + bus] = 1'b1;
+      stim_flip[72 * bus + 40 + bus] = 1'b1;
+    end
+    tick();
+    idle_tiles();
+    for (int lane = 0; lane < lane_count; lane++) take(lane, (lane + 3) % LANES, 0);
+    tick();
+    idle_tiles();
+    stim_end = 1'b1;
+    wait_done(request, ok);
+    expect_bit(request, 1'b1, "phase with a double error on every lane, sync_replay_req");
+    stim_abort = 1'b1;
+    tick(4);
+    check_lanes(16'hFFFF, "DERR_LANES after a double error on every lane in one cycle");
+
+    // DERR_LANES clears a bit only for a 1 in the data under a set byte strobe
+    write_register(REG_DERR_LANES, 32'hFFFFFFFF, 4'b0000);
+    check_lanes(16'hFFFF, "DERR_LANES after FFFFFFFF with no strobe");
+    write_register(REG_DERR_LANES, 32'h00000000);
+    check_lanes(16'hFFFF, "DERR_LANES after 00000000");
+    write_register(REG_DERR_LANES, 32'hFFFFFFFF, 4'b1100);
+    check_lanes(16'hFFFF, "DERR_LANES after FFFFFFFF with the strobes of bytes 3 and 2");
+    write_register(REG_DERR_LANES, 32'h00003CA5, 4'b0001);
+    check_lanes(16'hFF5A, "DERR_LANES after 00003CA5 with the strobe of byte 0");
+    write_register(REG_DERR_LANES, 32'h0000C3FF, 4'b0010);
+    check_lanes(16'h3C5A, "DERR_LANES after 0000C3FF with the strobe of byte 1");
+
+    // writes to other offsets, its neighbours and aliases, leave it alone
+    write_register(12'h02C, 32'hFFFFFFFF);
+    write_register(12'h428, 32'hFFFFFFFF);
+    write_register(12'h828, 32'hFFFFFFFF);
+    write_register(12'hC28, 32'hFFFFFFFF);
+    write_register(REG_CORR_COUNT + 40, 32'hFFFFFFFF);
+    write_register(REG_UNCORR_COUNT + 40, 32'hFFFFFFFF);
+    write_register(REG_CONFLICT_COUNT + 40, 32'hFFFFFFFF);
+    write_register(REG_DERR_OFFSET, 32'hFFFFFFFF);
+    write_register(REG_DERR_INFO, 32'hFFFFFFFF);
+    write_register(REG_IRQ_STATUS, 32'hFFFFFFFF);
+    check_register(12'h02C);
+    check_register(12'h428);
+    check_register(12'h828);
+    check_register(12'hC28);
+    check_lanes(16'h3C5A, "DERR_LANES after writes to other offsets");
+
+    // address bits 1:0 ignored, then every bit cleared
+    write_register(REG_DERR_LANES | 12'h3, 32'h00000002);
+    check_register(REG_DERR_LANES | 12'h2);
+    check_lanes(16'h3C58, "DERR_LANES after 00000002 at offset 02B");
+    write_register(REG_DERR_LANES, 32'h0000FFFF);
+    check_lanes(16'h0000, "DERR_LANES after 0000FFFF");
+    check_all_registers();
+
     // a read and a write of one register accepted at one edge
     write_register(REG_LANE_EN, 32'h0000FFFF);
     fork
@@ -1553,6 +1684,42 @@
     end
   endtask
 
+  // A clear of three DERR_LANES bits meets an event on one of them. The clear
+  // acts first, so the event's bit stays set from the clear's cycle on, and
+  // the other two bits clear.
+  task automatic lanes_clear_race(int lane, int second, int third, int delay);
+    logic [31:0] data;
+    logic [31:0] bits;
+    int accepted;
+    int start;
+    int delivery;
+    bits = (32'h1 << lane) | (32'h1 << second) | (32'h1 << third);
+    for (int offset = -2; offset <= 2; offset++) begin
+      write_register(REG_DERR_LANES, 32'h0000FFFF);
+      tick(4);
+      start = next_axi_cycle(32);
+      fork
+        deliver(lane, start - 12, 2);
+        deliver(second, start - 12, 2);
+        deliver(third, start - 12, 2);
+      join
+      delivery = start + 3 + offset - delay;
+      fork
+        deliver(lane, delivery, 2);
+        begin
+          wait_for_cycle(start);
+          axi_write(REG_DERR_LANES, bits, 4'hF, accepted);
+        end
+      join
+      if (accepted != start + 2) mismatch($sformatf("write accepted in cycle %0d, planned %0d", accepted, start + 2));
+      tick(16);
+      read_register(REG_DERR_LANES, data);
+      expect_value(data, (delivery + delay >= accepted + 1) ? 32'h1 << lane : 32'h0,
+                   $sformatf("DERR_LANES after a clear acting in cycle %0d and an event in cycle %0d", accepted + 1,
+                             delivery + delay));
+    end
+  endtask
+
   // events against clears in the timed 2:1 crossing
   task automatic test_crossing();
     int delay;
@@ -1567,12 +1734,21 @@
     event_delay(REG_DERR_INFO, 32'h0, 32'h80000000, 9, 2, delay);
     clear_race(REG_DERR_INFO, 32'h0, 32'h80000000, 9, 2, delay);
 
+    // DERR_LANES takes its event in the cycle in which UNCORR_COUNT does,
+    // one cycle after the delivery
+    event_delay(REG_UNCORR_COUNT + 56, 32'h0, 32'hFFFFFFFF, 14, 2, delay);
+    expect_value(32'(delay), 1, "cycles from a delivery to its UNCORR_COUNT event");
+    event_delay(REG_DERR_LANES, 32'h0000FFFF, 32'h00004000, 14, 2, delay);
+    expect_value(32'(delay), 1, "cycles from a delivery to its DERR_LANES event");
+    lanes_clear_race(14, 9, 1, delay);
+
     // every counter back to the model's count
     write_register(REG_CORR_COUNT + 8, 32'h0);
     write_register(REG_UNCORR_COUNT + 20, 32'h0);
     write_register(REG_UNCORR_COUNT + 36, 32'h0);
     write_register(REG_IRQ_STATUS, 32'h1F);
     write_register(REG_DERR_INFO, 32'h0);
+    write_register(REG_DERR_LANES, 32'h0000FFFF);
     tick(8);
 
     // uncorrectable words on two lanes in one cycle, on both axi_clk phases
@@ -1587,7 +1763,9 @@
       check_register(REG_DERR_INFO);
       check_register(REG_DERR_OFFSET);
       expect_value(32'(model.derr_lane), 6, "model DERR lane");
+      check_lanes(16'h2040, $sformatf("DERR_LANES after lanes 6 and 13 in cycle %0d", at_cycle));
       write_register(REG_DERR_INFO, 32'h0);
+      write_register(REG_DERR_LANES, 32'h0000FFFF);
       tick(4);
     end
     stim_end = 1'b1;
@@ -1634,6 +1812,9 @@
   task automatic test_reset_core();
     logic request;
     logic ok;
+    logic [31:0] data;
+    logic [31:0] modelled;
+    int accepted;
     int reset_cycle;
     reset_all();
     stim_loop = 1'b1;
@@ -1658,6 +1839,39 @@
     stim_abort = 1'b1;
     tick(4);
 
+    // DERR_LANES set by double errors on bus 5 in mid-traffic, then a core
+    // reset under traffic, with a read of it waiting as the reset ends
+    stim_start = 1'b1;
+    reset_cycle = cycle + 71;
+    fork
+      traffic(120, 70, 10);
+      begin
+        tick(10);
+        stim_flip[72 * 5 + 3] = 1'b1;
+        stim_flip[72 * 5 + 40] = 1'b1;
+        tick(30);
+        stim_flip = '0;
+        tick(16);
+        check_lanes(16'hFFFF, "DERR_LANES in mid-traffic before a core reset");
+        wait_for_cycle(reset_cycle + 5);
+        axi_read(REG_DERR_LANES, data, modelled, accepted);
+        $display("NOTE DERR_LANES read accepted in cycle %0d, core_rst_n rose in cycle %0d", accepted,
+                 reset_cycle + 10);
+        if (accepted < 0 || accepted > reset_cycle + 18)
+          mismatch($sformatf("DERR_LANES read accepted in cycle %0d, core_rst_n rose in cycle %0d", accepted,
+                             reset_cycle + 10));
+        expect_value(data, 32'h0, "DERR_LANES read as the core reset ends");
+        expect_value(modelled, 32'h0, "DERR_LANES in the model as the core reset ends");
+      end
+    join
+    stim_end = 1'b1;
+    wait_done(request, ok);
+    expect_bit(request, 1'b1, "sync_replay_req after a core reset in mid-traffic");
+    expect_bit(ok, 1'b0, "sync_replay_ok after a core reset in mid-traffic");
+    stim_abort = 1'b1;
+    tick(4);
+    check_lanes(16'h0000, "DERR_LANES after a core reset in mid-traffic");
+
     // reset between phases, with an AXI read waiting at its end
     reset_rise = -1;
     first_accept_after_rise = -1;
@@ -1896,12 +2110,21 @@
     stim_abort = 1'b1;
     tick(2);
 
-    // AXI alone
+    // AXI alone, with a DERR_LANES bit set before it
+    stim_start = 1'b1;
+    deliver(10, cycle + 10, 2);
+    tick(4);
+    stim_end = 1'b1;
+    wait_done(request, ok);
+    stim_abort = 1'b1;
+    tick(2);
+    check_lanes(16'h0400, "DERR_LANES before axi_rst_n");
     while (axi_before_edge) tick();
     stim_axi_rst_n = 1'b0;
     tick(8);
     stim_axi_rst_n = 1'b1;
     check_all_registers();
+    check_lanes(16'h0400, "DERR_LANES after axi_rst_n alone");
 
     // core reset starting in each core cycle of an AXI write and read crossing
     for (int offset = -1; offset <= 2; offset++) begin
