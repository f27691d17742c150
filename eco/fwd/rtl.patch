--- a/rtl/etawah_ha.sv
+++ b/rtl/etawah_ha.sv
@@ -1,4 +1,4 @@
-// Etawah home agent of one memory channel, base revision.
+// Etawah home agent of one memory channel, final revision with dirty-data forwarding.
 module etawah_ha #(
   parameter int TRACKER_ENTRIES = 32
 ) (
@@ -300,6 +300,7 @@
   logic [SET_W-1:0]   mem_set;
   logic [1:0]         mem_way;
   logic [ENTRIES-1:0] line_valid;
+  logic [ENTRIES-1:0] cross_forward_ok;
   logic [3:0]         snoop_credits;
   logic [3:0]         grant_credits;
   logic [3:0]         data_credits;
@@ -406,6 +407,7 @@
     .mem_set           (mem_set),
     .mem_way           (mem_way),
     .line_valid        (line_valid),
+    .cross_forward_ok  (cross_forward_ok),
     .snoop_credits     (snoop_credits),
     .grant_credits     (grant_credits),
     .snoop_load        (snoop_load),
@@ -548,6 +550,7 @@
     .mem_set          (mem_set),
     .mem_way          (mem_way),
     .line_valid       (line_valid),
+    .cross_forward_ok (cross_forward_ok),
     .drain_done_valid (drain_done_valid),
     .drain_done_entry (drain_done_entry),
     .drain_valid      (drain_valid),
--- a/rtl/ha_tracker.sv
+++ b/rtl/ha_tracker.sv
@@ -63,12 +63,16 @@
   output logic [1:0]          cross_drain_way,
   output logic [LINE_W-1:0]   cross_drain_line,
   output logic [ENTRY_W-1:0]  cross_drain_entry,
+  /* verilator lint_off UNUSEDSIGNAL */
   input  logic                cross_drain_ack,
+  /* verilator lint_on UNUSEDSIGNAL */
   input  logic                drain_lookup_valid,
   input  logic [SET_W-1:0]    drain_lookup_set,
   output logic                drain_lookup_take,
+  /* verilator lint_off UNUSEDSIGNAL */
   input  logic                drain_done_valid,
   input  logic [ENTRY_W-1:0]  drain_done_entry,
+  /* verilator lint_on UNUSEDSIGNAL */
 
   // Data unit
   output logic                send_valid,
@@ -99,6 +103,7 @@
   output logic [SET_W-1:0]    mem_set,
   output logic [1:0]          mem_way,
   output logic [ENTRIES-1:0]  line_valid,
+  output logic [ENTRIES-1:0]  cross_forward_ok, // a crossing line may leave as it is stored
 
   // Egress
   input  logic [3:0]          snoop_credits,
@@ -143,8 +148,6 @@
   logic [ENTRIES-1:0] dead_q;
   logic [ENTRIES-1:0] sent_q;                     // data committed to a send
   logic [ENTRIES-1:0] delivered_q;                // data loaded into the output register
-  logic [ENTRIES-1:0] drain_request_q;
-  logic [ENTRIES-1:0] drained_q;
   logic [LINE_W-1:0]  line_q [ENTRIES];
   logic [2:0]         requester_q [ENTRIES];
   logic [1:0]         way_q [ENTRIES];
@@ -781,8 +784,7 @@
       forward_base[i] = live_q[i] & ~writeback_q[i] & pinned_q[i] & ~wb_pending[i] & ~wb_missing[i] &
                         ~sent_q[i] & ~payload_pending[i] & ~t2_grant_target[i];
       send_ready[i] = live_q[i] & ~writeback_q[i] & pinned_q[i] & ~cross_pending[i] & ~wb_missing[i] &
-                      ~sent_q[i] & ~payload_pending[i] & valid_q[i] & answers_done[i] &
-                      (~crossing[i] | drained_q[i]) & ~t2_grant_target[i];
+                      ~sent_q[i] & ~payload_pending[i] & valid_q[i] & answers_done[i] & ~t2_grant_target[i];
       slot_select[i] = (slot_entry == ENTRY_W'(i));
     end
   end
@@ -861,6 +863,17 @@
   assign dat_forward_ok = |(dat_select & forward_base & ~crossing & dat_last_answer);
   assign line_valid = valid_q;
 
+  // CROSSING FORWARD
+  // A crossing WB's line is sent as it is stored once every answer of the
+  // entry is in, the WB sender's included, and the data unit holds a credit.
+  // Otherwise it is sent later from the buffer like a hit.
+  always_comb begin
+    for (int i = 0; i < ENTRIES; i++) begin
+      cross_forward_ok[i] = live_q[i] & ~writeback_q[i] & pinned_q[i] & cross_pending[i] & ~sent_q[i] &
+                            ~payload_pending[i] & answers_done[i] & ~t2_grant_target[i];
+    end
+  end
+
   logic [2:0] slot_requester_out;
 
   always_comb begin
@@ -924,8 +937,15 @@
   assign mem_read_valid = |mem_request_q;
   assign mem_read_entry = onehot_index(64'(mem_pick));
 
-  // CROSSING DRAINS AND FORCED SETS
-  logic [ENTRIES-1:0] drain_pick;
+  // FORCED SETS
+  // A crossing line leaves without waiting for memory, so no crossing drain
+  // is requested. The merged line drains like any other dirty line.
+  assign cross_drain_valid = 1'b0;
+  assign cross_drain_set = '0;
+  assign cross_drain_way = '0;
+  assign cross_drain_line = '0;
+  assign cross_drain_entry = '0;
+
   logic [ENTRIES-1:0] force_served_q;
   logic [ENTRIES-1:0] force_candidates;
   logic [ENTRIES-1:0] force_pick;
@@ -933,36 +953,6 @@
   logic [SET_W-1:0]   force_set_q;
   logic [SET_W-1:0]   force_pick_set;
 
-  // A crossing line drains only once every answer is in, because a dirty
-  // answer that the WB overtook still rewrites it.
-  logic [ENTRIES-1:0] drain_ready;
-
-  assign drain_ready = drain_request_q & answers_done;
-
-  ha_round_robin #(.WIDTH(ENTRIES)) u_drain_pick (
-    .clk     (clk),
-    .rst_n   (rst_n),
-    .request (drain_ready),
-    .advance (cross_drain_ack),
-    .grant   (drain_pick)
-  );
-
-  always_comb begin
-    cross_drain_line = '0;
-    cross_drain_way = '0;
-    for (int i = 0; i < ENTRIES; i++) begin
-      if (drain_pick[i]) begin
-        cross_drain_line = cross_drain_line | line_q[i];
-        cross_drain_way = cross_drain_way | way_q[i];
-      end
-    end
-  end
-
-  assign cross_drain_set = cross_drain_line[SET_W-1:0];
-
-  assign cross_drain_valid = |drain_ready;
-  assign cross_drain_entry = onehot_index(64'(drain_pick));
-
   // Sets with a waiting entry take turns as the forced drain set
   assign force_candidates = no_way_q & ~force_served_q;
 
@@ -1019,8 +1009,6 @@
       dead_q <= '0;
       sent_q <= '0;
       delivered_q <= '0;
-      drain_request_q <= '0;
-      drained_q <= '0;
       free_pick_q <= '0;
     end else begin
       free_pick_q <= free_pick;
@@ -1065,8 +1053,6 @@
           dead_q[i] <= 1'b0;
           sent_q[i] <= 1'b0;
           delivered_q[i] <= 1'b0;
-          drain_request_q[i] <= 1'b0;
-          drained_q[i] <= 1'b0;
         end else begin
           // Way
           if (t2_select[i] && t2_pinned) begin
@@ -1101,14 +1087,6 @@
           if (h3_valid_q && (h3_entry_q == ENTRY_W'(i))) begin
             delivered_q[i] <= 1'b1;
           end
-          if (slot_store && slot_store_wb && slot_select[i] && cross_pending[i]) begin
-            drain_request_q[i] <= 1'b1;
-          end else if (cross_drain_ack && drain_pick[i]) begin
-            drain_request_q[i] <= 1'b0;
-          end
-          if (drain_done_valid && (drain_done_entry == ENTRY_W'(i))) begin
-            drained_q[i] <= 1'b1;
-          end
 
           // Memory read
           if (t2_select[i] && t2_pinned && t2_read && !t2_hit) begin
--- a/rtl/ha_vb_data.sv
+++ b/rtl/ha_vb_data.sv
@@ -54,6 +54,7 @@
   input  logic [SET_W-1:0]   mem_set,
   input  logic [1:0]         mem_way,
   input  logic [ENTRIES-1:0] line_valid,
+  input  logic [ENTRIES-1:0] cross_forward_ok,
   output logic               drain_done_valid,
   output logic [ENTRY_W-1:0] drain_done_entry,
 
@@ -333,8 +334,11 @@
     end
   end
 
-  // The tracker marks a forwarded entry as sent as soon as it is staged
-  assign write_forward = (take_mem & mem_forward_ok | take_dat & dat_answer & dat_forward_ok) & forward_credit_ok;
+  // The tracker marks a forwarded entry as sent as soon as it is staged. A
+  // crossing WB's line is forwarded as a whole WB or from the merge stage.
+  assign write_forward = (take_mem & mem_forward_ok | take_dat & dat_answer & dat_forward_ok |
+                          take_dat & dat_wb & cross_forward_ok[dat_entry] |
+                          take_merge & cross_forward_ok[merged_entry]) & forward_credit_ok;
   assign forward_commit = write_forward;
   assign forward_entry = write_entry;
 
