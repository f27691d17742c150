--- a/tb/etawah_ha_tb.sv
+++ b/tb/etawah_ha_tb.sv
@@ -854,6 +854,28 @@
   endtask
 
   // CROSSING
+  // A crossing line never waits for its drain. It leaves from the merge stage once every answer
+  // is in, else from the buffer after the last answer: either way within this many cycles of
+  // the later of its WbData, its last answer, and the memory data that a partial WB on a miss
+  // is merged over.
+  localparam int FORWARD_CYCLES = 12;
+
+  task automatic expect_forward(int reader, line_t line, bit over_memory, string what);
+    longint ready_at;
+    longint data_at;
+    ready_at = reference.wb_data_edge_of[line];
+    if (reference.answer_edge_of.exists(line) && reference.answer_edge_of[line] > ready_at)
+      ready_at = reference.answer_edge_of[line];
+    if (over_memory && reference.mem_return_edge_of[line] > ready_at)
+      ready_at = reference.mem_return_edge_of[line];
+    data_at = sockets[reader].data_edge[line];
+    if (data_at - ready_at > longint'(FORWARD_CYCLES))
+      fail($sformatf("%s: crossing line %s left %0d cycles after its merge and answers, more than %0d",
+                     what, hex_line(line), data_at - ready_at, FORWARD_CYCLES));
+    note($sformatf("%s: crossing line %s left %0d cycles after its merge and answers", what, hex_line(line),
+                   data_at - ready_at));
+  endtask
+
   // Socket 1 owns the line and writes it back around socket 0's read of it.
   //   order 0: the WB is accepted before the read
   //   order 1: the WB is accepted after the read, before the snoop; the snoop finds it waiting
@@ -919,6 +941,105 @@
     knobs.beat_lag = 0;
     note($sformatf("crossing order %0d, %s, mask %0d: owner answered RspIWb %0d times", order,
                    hit ? "hit" : "miss", mask_kind, sockets[owner].rsp_i_wb_sent - answered_before));
+    if (reference.grant_crossed[line])
+      expect_forward(reader, line, !hit && !full, $sformatf("crossing order %0d", order));
+  endtask
+
+  // The data credits run out before a crossing WB is merged: with the mesh stop keeping its
+  // credits, socket 0 alone reads lines until the block holds none. The merged line must wait in
+  // the buffer and leave once a credit comes back.
+  task automatic no_credit_case(bit hit);
+    line_t  line;
+    longint data_at;
+    longint released_at;
+    int     filler;
+    string  what;
+
+    line = region_line(53, 100 + int'(hit));
+    what = $sformatf("no data credit, %s", hit ? "hit" : "miss");
+    if (hit) begin
+      sockets[1].read(line, OP_RD_UNIQUE);
+      wait_idle();
+      sockets[1].store(line);
+    end else begin
+      sockets[1].preload_dirty(line, 2);
+    end
+    set_ctrl(8'h01, 1'b0);
+    knobs.hold_credit_returns = 1'b1;
+    filler = 0;
+    while (u_mesh.block_credits[2] > 0) begin
+      sockets[0].read(region_line(53, 200 * int'(hit) + filler), OP_RD_SHARED);
+      wait_data(0, region_line(53, 200 * int'(hit) + filler), data_at);
+      filler++;
+    end
+    wait_idle();
+    set_ctrl(8'h03, 1'b0);
+
+    set_timing(1, 4, 4, 8, 8);
+    set_grant_timing(1, 1, 1, 1, 1);
+    sockets[0].read(line, OP_RD_UNIQUE);
+    wait_snoop(line);
+    sockets[1].writeback(line, 1'b0);
+    while (!reference.wb_data_edge_of.exists(line) || reference.wb_data_edge_of[line] < reference.snoop_edge_of[line])
+      cycles(1);
+    cycles(60);
+    if (sockets[0].data_edge.exists(line))
+      fail($sformatf("%s: data for %s left with no data credit", what, hex_line(line)));
+    knobs.hold_credit_returns = 1'b0;
+    released_at = edge_count;
+    wait_data(0, line, data_at);
+    wait_idle();
+    if (!reference.grant_crossed[line])
+      fail($sformatf("%s: WB of %s was not granted into the read's entry", what, hex_line(line)));
+    if (data_at - released_at > longint'(FORWARD_CYCLES))
+      fail($sformatf("%s: crossing line %s left %0d cycles after the credits came back", what, hex_line(line),
+                     data_at - released_at));
+    note($sformatf("%s: %0d reads took the credits, crossing line %s left %0d cycles after they came back",
+                   what, filler, hex_line(line), data_at - released_at));
+    set_timing(1, 12, 12, 8, 8);
+  endtask
+
+  // Three sockets: socket 1 holds the line in O, socket 2 in S, and socket 0 reads it unique.
+  // Socket 1's WB crosses its snoop. While the sharer's answer is held back, the merged line must
+  // wait for it and leave from the buffer; with every answer in, it leaves from the merge stage.
+  // On a hit the merge base is the buffer's older line.
+  task automatic third_sharer_case(int index, bit hit, bit full, int sharer_cycles);
+    line_t      line;
+    byte_mask_t dirty;
+    line_data_t value;
+    longint     data_at;
+    string      what;
+
+    line = region_line(52, index);
+    what = $sformatf("third sharer, %s, %s mask, sharer answers in %0d", hit ? "hit" : "miss",
+                     full ? "full" : "partial", sharer_cycles);
+    set_ctrl(8'h07, 1'b0);
+    if (hit) begin
+      sockets[2].read(line, OP_RD_SHARED);
+      wait_idle();
+    end
+    dirty = random_bytes_in_lane(random_below(8)) | random_bytes_in_lane(random_below(8));
+    value = merge_line(reference.golden_of(line), random_line(), dirty);
+    sockets[1].preload(line, LINE_O, value, dirty);
+    sockets[2].preload(line, LINE_S, value, '0);
+    set_timing(1, 4, 4, 8, 8);
+    set_grant_timing(1, 1, 1, 1, 1);
+    set_timing(2, sharer_cycles, sharer_cycles, 8, 8);
+    sockets[0].read(line, OP_RD_UNIQUE);
+    wait_snoop(line);
+    sockets[1].writeback(line, full);
+    wait_data(0, line, data_at);
+    wait_idle();
+
+    if (!reference.grant_crossed[line])
+      fail($sformatf("%s: WB of %s was not granted into the read's entry", what, hex_line(line)));
+    if (sharer_cycles > 100 && reference.wb_data_edge_of[line] > reference.answer_edge_of[line] - 100)
+      fail($sformatf("bench: %s: WbData of %s did not come well before the sharer's answer", what,
+                     hex_line(line)));
+    expect_forward(0, line, !hit && !full, what);
+    set_timing(1, 12, 12, 8, 8);
+    set_timing(2, 12, 12, 8, 8);
+    set_ctrl(8'h03, 1'b0);
   endtask
 
   // The owner answers RspSData, keeps O and writes back with an empty or one-lane mask, on a
@@ -1319,6 +1440,10 @@
       merge_base_case(i, i % 2 == 0);
     for (int i = 0; i < 3; i++)
       wb_during_read_case(i);
+    for (int i = 0; i < 6; i++)
+      third_sharer_case(i, i[0], i[1], i < 4 ? 200 : 4);
+    for (int hit = 0; hit < 2; hit++)
+      no_credit_case(hit[0]);
 
     // a WB that overtakes its sender's own dirty answer, on a hit and a miss
     index = 0;
--- a/tb/ha_ref_model.sv
+++ b/tb/ha_ref_model.sv
@@ -117,6 +117,7 @@
     bit             grant_crossed[line_t];   // the last grant named a read's entry
     bit             grant_ahead_of_answer[line_t];  // and its sender had not yet answered that read
     longint         wb_data_edge_of[line_t];
+    longint         answer_edge_of[line_t];   // the last snoop answer
     longint         ack_edge_of[line_t];
     longint         mem_return_edge_of[line_t];
     longint         write_edge_of[line_t];
@@ -670,18 +671,10 @@
           fail($sformatf("data for %s to socket %0d before the earlier read by socket %0d completed",
                          hex_line(line), socket, reads[earlier].socket));
       end
+      // The final revision sends a crossing line without waiting for its drain
       if (reads[id].crossed) begin
-        bit drained;
         if (!reads[id].crossing_data)
           fail($sformatf("data for %s sent before the crossing WbData arrived", hex_line(line)));
-        drained = 1'b0;
-        if (write_log.exists(line))
-          foreach (write_log[line][i])
-            if (write_log[line][i].at_edge > reads[id].crossing_data_edge &&
-                lanes_differing(write_log[line][i].data, data, poison_of(line)) == 0)
-              drained = 1'b1;
-        if (!drained)
-          fail($sformatf("crossing data for %s sent before memory accepted the merged line", hex_line(line)));
       end else if (reads[id].mem_read && !reads[id].dirty_answer && !reads[id].mem_returned) begin
         fail($sformatf("data for %s sent before its memory data returned", hex_line(line)));
       end
@@ -735,6 +728,7 @@
       reads[id].answered[socket] = 1'b1;
       reads[id].answered_wb[socket] = with_wb;
       reads[id].last_answer_edge = edge_count;
+      answer_edge_of[reads[id].line] = edge_count;
       if (shared)
         reads[id].shared = 1'b1;
       if (dirty) begin
@@ -906,8 +900,10 @@
             owner = id;
             kind = OWNER_WB;
           end
-        end else if (line_reads.exists(line)) begin
-          // a read with no one to snoop becomes known only by its memory read
+        end
+        // a read with no one to snoop becomes known only by its memory read, even when its entry
+        // was last held by a finished read of another line
+        if (owner < 0 && line_reads.exists(line)) begin
           foreach (line_reads[line][i]) begin
             int id;
             id = line_reads[line][i];
