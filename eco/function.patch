--- a/model/correlator_model.sv
+++ b/model/correlator_model.sv
@@ -9,6 +9,9 @@
   localparam int COUNTERS = 10;
   localparam int CLEAR_CYCLES = 128;
 
+  // The model keeps its own identifier, so that a wrong ID_VALUE in the package is caught.
+  localparam logic [31:0] BLOCK_ID = 32'h4C54_4302;
+
   // counter slots, lane 1 at CNT_LANE1 above lane 0
   localparam int CNT_POSTCARDS = 0;
   localparam int CNT_RECORDS = 1;
@@ -74,6 +77,18 @@
     logic        clearing;
   } snapshot_t;
 
+  // drop that sets DROPPED at its edge, and clear that acts at one edge of its window
+  typedef struct {
+    longint at;
+    int     lane;
+    bit     sure;
+  } drop_t;
+
+  typedef struct {
+    longint first;
+    longint last;
+  } clear_t;
+
   // CRC-32 of IEEE 802.3, reflected, over a byte string
   function automatic logic [31:0] crc32_bytes(byte unsigned bytes[$]);
     logic [31:0] crc;
@@ -234,6 +249,10 @@
 
     snapshot_t snapshot[HISTORY];
 
+    // drops that may have set DROPPED, oldest first, and the STATUS writes and resets that clear it
+    drop_t drops[$];
+    clear_t dropped_clears[$];
+
     // problems of the model itself, not of the design
     int model_errors;
     string last_model_error;
@@ -325,6 +344,8 @@
       accepted_records = 0;
       kept_records = 0;
       last_lane0_drop_edge = -1;
+      // clear DROPPED behind the reset synchronizer
+      dropped_clears.push_back('{edge_count + 1, edge_count + 2});
     endfunction
 
     // rst_n rose on a clk edge: the edge before the first sure one may be accepted too
@@ -380,6 +401,9 @@
             if (!tready && !expected[index].optional) begin
               count(expected[index].lane * CNT_LANE1 + CNT_DROPS, 0, 1);
             end
+            if (!tready) begin
+              drops.push_back('{edge_count + 1, expected[index].lane, 1'b0});
+            end
           end
         end
       end
@@ -425,6 +449,17 @@
       snapshot[slot].clearing = clearing();
       held_hi[slot] = entered_upper - accepted_records;
       held_lo[slot] = entered_sure - accepted_records - 16;
+
+      // forget the drops and clears that no read can reach any more
+      while (dropped_clears.size() > 0 && dropped_clears[0].last < edge_count - HISTORY) begin
+        while (drops.size() > 0 && drops[0].at < dropped_clears[0].first) begin
+          void'(drops.pop_front());
+        end
+        if (drops.size() > 0 && drops[0].at < dropped_clears[0].last) begin
+          break;
+        end
+        void'(dropped_clears.pop_front());
+      end
     endfunction
 
     function void sample_lane(int lane, logic [223:0] data);
@@ -711,6 +746,9 @@
       if (item.entered && !item.ready && !item.optional && !item.stale) begin
         count(item.lane * CNT_LANE1 + CNT_DROPS, 0, -1);
       end
+      if (item.entered && !item.ready && !item.stale) begin
+        drop_resolved(item.lane, item.buffer_edge + 1, 0);
+      end
     endfunction
 
     // a record found missing: returns an empty string when the drop is allowed
@@ -721,6 +759,7 @@
         return "record missing although export_tready was high at its buffer edge_count";
       end
       count(item.lane * CNT_LANE1 + CNT_DROPS, 1, 0);
+      drop_resolved(item.lane, item.buffer_edge + 1, 1);
       if (kept_records - item.accepted_before < 254) begin
         problem = $sformatf("record dropped with at most %0d records in the buffer",
                             kept_records - item.accepted_before);
@@ -731,6 +770,80 @@
       return problem;
     endfunction
 
+    // index of the last drop at or before an edge, or -1
+    function int last_drop(longint at);
+      int low;
+      int high;
+      low = 0;
+      high = drops.size();
+      while (low < high) begin
+        int middle;
+        middle = (low + high) / 2;
+        if (drops[middle].at <= at) begin
+          low = middle + 1;
+        end else begin
+          high = middle;
+        end
+      end
+      return low - 1;
+    endfunction
+
+    function void drop_resolved(int lane, longint at, bit dropped);
+      for (int index = last_drop(at); index >= 0 && drops[index].at == at; index--) begin
+        if (drops[index].lane == lane) begin
+          if (dropped) begin
+            drops[index].sure = 1;
+          end else begin
+            drops.delete(index);
+          end
+          return;
+        end
+      end
+      model_error($sformatf("no drop noted for lane %0d at edge %0d", lane, at));
+    endfunction
+
+    // A clear at edge c takes the drops before c, and a drop at c itself stays.
+    function bit cleared_surely(longint drop_at, longint at);
+      foreach (dropped_clears[index]) begin
+        if (dropped_clears[index].first > drop_at && dropped_clears[index].last <= at) begin
+          return 1;
+        end
+      end
+      return 0;
+    endfunction
+
+    function bit cleared_maybe(longint drop_at, longint at);
+      foreach (dropped_clears[index]) begin
+        if (dropped_clears[index].last > drop_at && dropped_clears[index].first <= at) begin
+          return 1;
+        end
+      end
+      return 0;
+    endfunction
+
+    // DROPPED after an edge, 1 in some outcome and 1 in every outcome
+    function bit dropped_may(longint at);
+      int index;
+      index = last_drop(at);
+      return index >= 0 && !cleared_surely(drops[index].at, at);
+    endfunction
+
+    function bit dropped_must(longint at);
+      for (int index = last_drop(at); index >= 0; index--) begin
+        if (drops[index].sure) begin
+          return !cleared_maybe(drops[index].at, at);
+        end
+      end
+      return 0;
+    endfunction
+
+    function string dropped_text(longint at);
+      if (dropped_must(at)) begin
+        return "1";
+      end
+      return dropped_may(at) ? "0 or 1" : "0";
+    endfunction
+
     function bit lane1_kept_over_lane0(expected_t item);
       return item.lane == 1 && last_lane0_drop_edge == item.buffer_edge;
     endfunction
@@ -818,6 +931,9 @@
       int counter;
       reset_inside = reset_edge > request_edge;
       counter = counter_slot(address);
+      if (address == ADDR_STATUS && data[1]) begin
+        dropped_clears.push_back('{reset_inside ? reset_edge : request_edge + 1, edge_count});
+      end
       if (address == ADDR_CONTROL) begin
         control_pending = 0;
       end
@@ -869,6 +985,10 @@
         model_error("abandoned counter clear is not modelled");
         return;
       end
+      if (address == ADDR_STATUS && data[1]) begin
+        model_error("abandoned STATUS clear is not modelled");
+        return;
+      end
       if (address == ADDR_CONTROL || address == ADDR_THRESHOLD || address == ADDR_EPOCH_SHIFT ||
           address == ADDR_FLUSH_TIME || address == ADDR_BATCH_BEATS) begin
         choice_open[address] = 1;
@@ -916,7 +1036,7 @@
       end
 
       if (address == ADDR_ID) begin
-        return value == ID_VALUE ? "" : $sformatf("%h", ID_VALUE);
+        return value == BLOCK_ID ? "" : $sformatf("%h", BLOCK_ID);
       end
 
       if (choice_open[address]) begin
@@ -972,11 +1092,12 @@
           entry = snapshot[slot];
           upper = held_hi[slot] > 256 ? 256 : held_hi[slot];
           lower = held_lo[slot] < 0 ? 0 : held_lo[slot];
-          if (value[0] == entry.clearing && value[15:1] == 0 && value[31:25] == 0 &&
-              held >= lower && held <= upper) begin
+          if (value[0] == entry.clearing && value[15:2] == 0 && value[31:25] == 0 &&
+              (value[1] ? dropped_may(at) : !dropped_must(at)) && held >= lower && held <= upper) begin
             return "";
           end
-          expectation = $sformatf("clearing %0d, %0d to %0d records", entry.clearing, lower, upper);
+          expectation = $sformatf("clearing %0d, dropped %s, %0d to %0d records", entry.clearing,
+                                  dropped_text(at), lower, upper);
         end
         return expectation;
       end
--- a/rtl/control_regs.sv
+++ b/rtl/control_regs.sv
@@ -46,6 +46,7 @@
   logic [4:0]                 epoch_shift;
   logic [30:0]                prescaler;
   logic [COUNTERS-1:0][31:0]  counter;
+  logic                       dropped;
 
   logic                       write_strobe;
   logic [30:0]                epoch_mask;
@@ -124,6 +125,18 @@
     end
   end
 
+  // hold a drop until a write of STATUS[1] clears it
+  // A drop in the clearing write's cycle wins, so that no drop goes unseen.
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      dropped <= 1'b0;
+    end else if (lane0_drop | lane1_drop) begin
+      dropped <= 1'b1;
+    end else if (write_strobe && access_address == ADDR_STATUS && access_wdata[1]) begin
+      dropped <= 1'b0;
+    end
+  end
+
   // select the counter read
   always_comb begin
     counter_read = 32'd0;
@@ -143,7 +156,7 @@
       ADDR_EPOCH_SHIFT: read_data = {27'd0, epoch_shift};
       ADDR_FLUSH_TIME: read_data = {16'd0, flush_time};
       ADDR_BATCH_BEATS: read_data = {24'd0, batch_beats};
-      ADDR_STATUS: read_data = {7'd0, 1'b0, buffer_level, 15'd0, clearing};
+      ADDR_STATUS: read_data = {7'd0, 1'b0, buffer_level, 14'd0, dropped, clearing};
       ADDR_EPOCH: read_data = {25'd0, epoch};
       default: read_data = counter_read;
     endcase
--- a/rtl/correlator_pkg.sv
+++ b/rtl/correlator_pkg.sv
@@ -62,7 +62,7 @@
   localparam logic [7:0] ADDR_EXPORT_BEATS = 8'h20;
   localparam logic [7:0] ADDR_EXPORT_RECORDS = 8'h21;
 
-  localparam logic [31:0] ID_VALUE = 32'h4C54_4301;
+  localparam logic [31:0] ID_VALUE = 32'h4C54_4302;
 
   // reset values
   localparam logic [1:0] CONTROL_RESET = 2'b11;
--- a/tb/correlator_tb.sv
+++ b/tb/correlator_tb.sv
@@ -2005,6 +2005,157 @@
     check_outcomes(lane, old_value[lane], $sformatf("CONTROL %0d to %0d", old_value, new_value));
   endtask
 
+  // STATUS while the export stalls at a full buffer, with DROPPED as given
+  function automatic logic [31:0] full_status(bit dropped);
+    return {7'd0, 9'd254, 14'd0, dropped, 1'b0};
+  endfunction
+
+  task automatic expect_status(logic [31:0] expected, string what);
+    logic [31:0] status;
+    reg_read(ADDR_STATUS, status);
+    if (status !== expected) begin
+      fail($sformatf("%s: STATUS %h, expected %h", what, status, expected));
+    end
+  endtask
+
+  // clk edges from the rise of reg_req to its access, found by clearing DROPS among drops in every cycle
+  task automatic measure_access_latency(output longint latency);
+    logic [31:0] count;
+    longint request_edge;
+    longint last_sample;
+    fork
+      reg_write_word(ADDR_LANE0_DROPS, 32'hFFFF_FFFF);
+      begin
+        wait (reg_req === 1'b1);
+        request_edge = clk_edges;
+        step();
+        for (int cycle = 0; cycle < 60; cycle++) begin
+          last_sample = clk_edges + 1;
+          send_one(0, new_flow(-1));
+        end
+      end
+    join
+    idle(10);
+    reg_read(ADDR_LANE0_DROPS, count);
+
+    // the clear keeps the drop of its own cycle, and the last drop counts at last_sample + 7
+    latency = last_sample + 8 - longint'(count) - request_edge;
+    if (count == 0 || count >= 60) begin
+      fail($sformatf("DROPS cleared to %0d, outside the run of drops", count));
+    end
+    note($sformatf("access made %0d clk edges after reg_req rises", latency));
+  endtask
+
+  // one STATUS access with a single drop planned at offset edges from the access edge
+  task automatic status_with_drop(bit write, logic [31:0] data, int lane, longint latency, int offset,
+                                  output logic [31:0] read_data);
+    logic [31:0] returned;
+    fork
+      reg_access(write, ADDR_STATUS, data, returned);
+      begin
+        longint sample_edge;
+        wait (reg_req === 1'b1);
+        sample_edge = clk_edges + latency + offset - 7;
+        step();
+        while (clk_edges + 1 < sample_edge) begin
+          step();
+        end
+        if (clk_edges + 1 != sample_edge) begin
+          fail($sformatf("drop at offset %0d planned too close to the request", offset));
+        end
+        send_one(lane, new_flow(-1));
+      end
+    join
+    read_data = returned;
+  endtask
+
+  task automatic single_drop(int lane);
+    send_one(lane, new_flow(-1));
+    idle(10);
+  endtask
+
+  task automatic check_dropped();
+    longint latency;
+    logic [31:0] status;
+
+    note("DROPPED is 0 before any drop");
+    expect_status(32'd0, "no drop since reset");
+
+    note("drops at a full buffer set DROPPED");
+    export_tready = 0;
+    flood(200);
+    idle(10);
+    expect_status(full_status(1), "drops on both lanes");
+    measure_access_latency(latency);
+
+    note("writes that do not clear DROPPED");
+    reg_write_word(ADDR_STATUS, 32'hFFFF_FFFD);
+    expect_status(full_status(1), "STATUS written with bit 1 clear");
+    reg_write_word(ADDR_ID, 32'hFFFF_FFFF);
+    reg_write_word(ADDR_EPOCH, 32'h0000_0002);
+    reg_write_word(ADDR_LANE1_DROPS, 32'h0000_0002);
+    expect_status(full_status(1), "bit 1 written to other addresses");
+
+    note("reg_rst_n leaves DROPPED");
+    reg_step();
+    reg_rst_n = 0;
+    reg_step(5);
+    reg_rst_n = 1;
+    expect_status(full_status(1), "after reg_rst_n");
+
+    note("a write of STATUS[1] clears DROPPED and nothing else");
+    reg_write_word(ADDR_STATUS, 32'h0000_0002);
+    expect_status(full_status(0), "STATUS written with bit 1 alone");
+    for (int lane = 0; lane < 2; lane++) begin
+      single_drop(lane);
+      expect_status(full_status(1), $sformatf("one drop on lane %0d", lane));
+      reg_write_word(ADDR_STATUS, 32'hFFFF_FFFF);
+      expect_status(full_status(0), "STATUS written with all ones");
+    end
+
+    note("a drop near the edge of the clearing write");
+    for (int offset = -2; offset <= 2; offset++) begin
+      status_with_drop(1, 32'h0000_0002, offset & 1, latency, offset, status);
+      expect_status(full_status(offset >= 0), $sformatf("drop %0d edges from the clearing write", offset));
+      reg_write_word(ADDR_STATUS, 32'h0000_0002);
+    end
+
+    note("a read of STATUS near the edge that sets DROPPED");
+    for (int offset = -2; offset <= 2; offset++) begin
+      status_with_drop(0, 32'd0, offset & 1, latency, offset, status);
+      if (status !== full_status(offset < 0)) begin
+        fail($sformatf("read with a drop %0d edges from its access: STATUS %h, expected %h", offset,
+                       status, full_status(offset < 0)));
+      end
+      expect_status(full_status(1), "the read after");
+      reg_write_word(ADDR_STATUS, 32'h0000_0002);
+    end
+
+    note("rst_n clears DROPPED");
+    single_drop(1);
+    expect_status(full_status(1), "one drop before rst_n");
+    core_reset(6);
+    export_tready = 1;
+    wait_clear();
+    expect_status(32'd0, "after rst_n");
+
+    note("a write of STATUS during rst_n");
+    export_tready = 0;
+    flood(140);
+    idle(10);
+    expect_status(full_status(1), "drops before rst_n");
+    fork
+      core_reset(30);
+      begin
+        step(4);
+        reg_write_word(ADDR_STATUS, 32'hFFFF_FFFF);
+      end
+    join
+    export_tready = 1;
+    wait_clear();
+    expect_status(32'd0, "after rst_n with a write of STATUS");
+  endtask
+
   task automatic test_registers();
     logic [31:0] data;
     logic [7:0] unused_addresses[$];
@@ -2120,6 +2271,7 @@
     export_tready = 1;
     drain();
     reg_check(ADDR_STATUS);
+    check_dropped();
 
     note("THRESHOLD written while postcards flow, from empty tables");
     core_reset(5);
