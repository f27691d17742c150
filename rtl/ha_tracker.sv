// Transaction tracker: address match, chaining, allocation, entry state and the payload SRAMs.
module ha_tracker
  import ha_pkg::*;
#(
  parameter int ENTRIES = 40
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic [7:0]          cfg_present,

  // Read queue head
  input  logic                read_valid,
  input  logic                read_known,
  input  logic                read_shared,
  input  logic [2:0]          read_source,
  input  logic [TXN_W-1:0]    read_txn,
  input  logic [LINE_W-1:0]   read_line,
  input  logic [ATTR_W-1:0]   read_attr,
  output logic                read_pop,

  // Writeback queue head
  input  logic                wb_valid,
  input  logic [2:0]          wb_source,
  input  logic [TXN_W-1:0]    wb_txn,
  input  logic [LINE_W-1:0]   wb_line,
  output logic                wb_pop,

  // Response queue head
  input  logic                rsp_valid,
  input  logic [3:0]          rsp_opcode,
  input  logic [2:0]          rsp_source,
  input  logic [ENTRY_W-1:0]  rsp_entry,
  output logic                rsp_pop,

  // Data queue head, taken by the data unit
  input  logic                dat_valid,
  input  logic [3:0]          dat_kind,
  input  logic [2:0]          dat_source,
  input  logic [ENTRY_W-1:0]  dat_entry,
  input  logic                dat_pop,
  input  logic                dat_full,
  output logic [SET_W-1:0]    dat_set,
  output logic [1:0]          dat_way,
  output logic                dat_forward_ok,

  // Tags
  output logic [SET_W-1:0]    lookup_set,
  output logic [SETS-1:0]     lookup_select,    // one-hot lookup_set
  output logic                t2_lookup,
  output logic                t2_read,
  output logic [TAG_W-1:0]    t2_tag,
  input  logic                t2_pin,
  input  logic [1:0]          t2_way,
  input  logic                t2_hit,
  output logic                free_valid,
  output logic [SET_W-1:0]    free_set,
  output logic [1:0]          free_way,
  output logic                force_valid,
  output logic [SET_W-1:0]    force_set,
  output logic                cross_drain_valid,
  output logic [SET_W-1:0]    cross_drain_set,
  output logic [1:0]          cross_drain_way,
  output logic [LINE_W-1:0]   cross_drain_line,
  output logic [ENTRY_W-1:0]  cross_drain_entry,
  input  logic                cross_drain_ack,
  input  logic                drain_lookup_valid,
  input  logic [SET_W-1:0]    drain_lookup_set,
  output logic                drain_lookup_take,
  input  logic                drain_done_valid,
  input  logic [ENTRY_W-1:0]  drain_done_entry,

  // Data unit
  output logic                send_valid,
  output logic [ENTRY_W-1:0]  send_entry,
  output logic [SET_W-1:0]    send_set,
  output logic [1:0]          send_way,
  input  logic                send_grant,       // the port takes the send this cycle
  input  logic                slot_send,
  input  logic                slot_store,
  input  logic                slot_store_wb,
  input  logic                slot_answer,
  input  logic                slot_answer_shared,
  input  logic [2:0]          slot_source,
  input  logic [ENTRY_W-1:0]  slot_entry,
  input  logic                slot_drain,
  input  logic [SET_W-1:0]    slot_set,
  output logic                mem_read_valid,
  output logic [ENTRY_W-1:0]  mem_read_entry,
  output logic [LINE_W-1:0]   mem_read_line,
  input  logic                mem_read_grant,
  input  logic                mem_tag_valid,
  input  logic [ENTRY_W-1:0]  mem_tag_entry,
  input  logic                mem_taken,
  input  logic                forward_commit,
  input  logic [ENTRY_W-1:0]  forward_entry,
  output logic                mem_dead,
  output logic                mem_forward_ok,
  output logic [SET_W-1:0]    mem_set,
  output logic [1:0]          mem_way,
  output logic [ENTRIES-1:0]  line_valid,

  // Egress
  input  logic [3:0]          snoop_credits,
  input  logic [3:0]          grant_credits,
  output logic                snoop_load,
  output logic                snoop_invalidate,
  output logic [2:0]          snoop_requester,
  output logic [7:0]          snoop_dest,
  output logic [ENTRY_W-1:0]  snoop_entry,
  output logic [LINE_W-1:0]   snoop_line,
  output logic                grant_load,
  output logic [2:0]          grant_dest,
  output logic [ENTRY_W-1:0]  grant_entry,
  output logic [TXN_W-1:0]    grant_txn,
  output logic                data_load,
  output logic [2:0]          data_dest,
  output logic [1:0]          data_state,
  output logic [ENTRY_W-1:0]  data_entry,
  output logic [TXN_W-1:0]    data_txn,
  output logic [ATTR_W-1:0]   data_attr,

  output logic [5:0]          live_count
);

  localparam logic [1:0] T2_READ   = 2'd0;
  localparam logic [1:0] T2_WB_OWN = 2'd1;
  localparam logic [1:0] T2_GRANT  = 2'd2;

  // ENTRY STATE
  logic [ENTRIES-1:0] live_q;
  logic [ENTRIES-1:0] writeback_q;                 // entry of a WB of its own
  logic [ENTRIES-1:0] chained_q;                   // waits for the entry named by its link
  logic [ENTRIES-1:0] successor_q;                 // a later read is chained behind it
  logic [ENTRIES-1:0] restart_q;                   // chained read whose predecessor left
  logic [ENTRIES-1:0] no_way_q;                    // started, found no usable way
  logic [ENTRIES-1:0] retry_q;                     // its set changed since the last try
  logic [ENTRIES-1:0] pinned_q;
  logic [ENTRIES-1:0] valid_q;                     // the pinned line holds data
  logic [ENTRIES-1:0] rd_shared_q;
  logic [ENTRIES-1:0] mem_request_q;
  logic [ENTRIES-1:0] mem_out_q;
  logic [ENTRIES-1:0] dead_q;
  logic [ENTRIES-1:0] sent_q;                     // data committed to a send
  logic [ENTRIES-1:0] delivered_q;                // data loaded into the output register
  logic [ENTRIES-1:0] drain_request_q;
  logic [ENTRIES-1:0] drained_q;
  logic [LINE_W-1:0]  line_q [ENTRIES];
  logic [2:0]         requester_q [ENTRIES];
  logic [1:0]         way_q [ENTRIES];
  logic [ENTRY_W-1:0] link_q [ENTRIES];

  // Collection outputs
  logic [ENTRIES-1:0] answers_done;
  logic [7:0]         answers_pending [ENTRIES];
  logic [ENTRIES-1:0] answer_shared;
  logic [ENTRIES-1:0] wb_pending;
  logic [ENTRIES-1:0] cross_pending;
  logic [ENTRIES-1:0] wb_missing;
  logic [ENTRIES-1:0] crossing;
  logic [ENTRIES-1:0] acked;
  logic [TXN_W-1:0]   held_txn [ENTRIES];

  // Register stages
  logic [ENTRIES-1:0] t2_select;
  logic [ENTRIES-1:0] t2_select_q;                 // one-hot copy of the T2 entry, for the entries
  logic [ENTRIES-1:0] t2_grant_target;
  logic               t2_valid_q;
  logic [1:0]         t2_kind_q;
  logic [ENTRY_W-1:0] t2_entry_q;
  logic [LINE_W-1:0]  t2_line_q;
  logic [2:0]         t2_source_q;
  logic               t2_shared_q;
  logic [TXN_W-1:0]   t2_txn_q;
  logic [ENTRIES-1:0] free_pick_q;
  logic [ENTRY_W-1:0] free_index_q;
  logic [SET_W-1:0]   free_set_q;
  logic [1:0]         free_way_q;
  logic               prefer_wb_q;
  logic               read_ok_q;
  logic [ENTRIES-1:0] candidate_q [2];
  logic [1:0]         candidate_valid_q;
  logic [ENTRY_W-1:0] candidate_index_q [2];
  logic [1:0]         payload_write_q;
  logic [ENTRY_W-1:0] payload_entry_q [2];
  logic [PAYLOAD_W-1:0] payload_data_q [2];
  logic               h1_valid_q;
  logic               h2_valid_q;
  logic               h3_valid_q;
  logic [ENTRY_W-1:0] h1_entry_q;
  logic [ENTRY_W-1:0] h2_entry_q;
  logic [ENTRY_W-1:0] h3_entry_q;
  logic [2:0]         h1_dest_q;
  logic [2:0]         h2_dest_q;
  logic [2:0]         h3_dest_q;
  logic [1:0]         h1_state_q;
  logic [1:0]         h2_state_q;
  logic [1:0]         h3_state_q;

  // CREDITS
  // A snoop or grant leaves the T2 stage one cycle after T1, so T1 counts
  // the one that T2 holds against the credits in hand. Both checks are
  // made a cycle ahead into flops to keep them off the T1 paths; a credit
  // returned in that cycle counts one cycle later.
  logic snoop_ok_q;
  logic grant_ok_q;
  logic snoop_ok;
  logic grant_ok;

  assign snoop_ok = snoop_ok_q;
  assign grant_ok = grant_ok_q;

  // FREE
  // An entry picked here leaves at the next edge unless the WB in T2 is
  // granted into it, which T1 decided before it could see the pick. The
  // entry a grant in T2 goes to is not picked at all.
  logic [ENTRIES-1:0] free_ready;
  logic [ENTRIES-1:0] free_pick;
  logic               free_cancel;
  logic [ENTRIES-1:0] free_now;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      free_ready[i] = live_q[i] & pinned_q[i] & ~mem_request_q[i] & ~mem_out_q[i] & ~wb_pending[i] &
                      (writeback_q[i] | acked[i]) & ~free_pick_q[i] & ~t2_grant_target[i];
    end
  end

  ha_round_robin #(.WIDTH(ENTRIES)) u_free_pick (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (free_ready),
    .advance (1'b1),
    .grant   (free_pick)
  );

  assign free_cancel = (t2_kind_q == T2_GRANT) & (|(t2_select_q & free_pick_q));
  assign free_now = free_pick_q & {ENTRIES{~free_cancel}};
  assign free_valid = |free_now;
  assign free_set = free_set_q;
  assign free_way = free_way_q;

  // T1: RESTARTS AND RETRIES
  // The entry that takes the next T1 slot is chosen a cycle ahead, with its
  // set, so the tag lookup starts from flops. A restart or retry that is
  // pending but not yet chosen holds new requests back for that cycle. The
  // chosen entry owns the lookup even when its credit has just gone, which
  // keeps the credit checks off the set read; T1 then stays idle.
  logic [ENTRIES-1:0] slot_request;
  logic [ENTRIES-1:0] slot_next;
  logic [ENTRIES-1:0] slot_pick_q;
  logic [SET_W-1:0]   slot_set_q;
  logic [ENTRIES-1:0] slot_pick;
  logic               slot_busy;
  logic               slot_lookup;
  logic               slot_pending;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      slot_request[i] = (restart_q[i] & snoop_ok) | (retry_q[i] & (writeback_q[i] ? grant_ok : snoop_ok));
    end
  end

  assign slot_pick = slot_pick_q & slot_request;
  assign slot_busy = |slot_pick;
  assign slot_lookup = |(slot_pick_q & (restart_q | retry_q));
  assign slot_pending = |slot_request;

  ha_first_one #(.WIDTH(ENTRIES)) u_slot_next (
    .request (slot_request & ~slot_pick),
    .grant   (slot_next)
  );

  // T1: ALLOCATION CANDIDATES
  // One candidate of each parity is kept ready in flops. A read takes the
  // parity whose payload bank can take its write, preferring the bank that
  // is not being read.
  logic [1:0] bank_read;
  logic [1:0] bank_ok;
  logic       read_bank;
  logic       read_alloc_ok;
  logic       wb_bank;
  logic       wb_alloc_ok;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_read[b] = h2_valid_q & (h2_entry_q[0] == 1'(b));
      bank_ok[b] = candidate_valid_q[b] & (~payload_write_q[b] | ~bank_read[b]);
    end
  end

  assign read_bank = ~(bank_ok[0] & ~bank_read[0]) & bank_ok[1];
  assign read_alloc_ok = |bank_ok;
  assign wb_bank = ~candidate_valid_q[0];
  assign wb_alloc_ok = |candidate_valid_q;

  // T1: REQUEST CHOICE
  logic               read_ready;
  logic               read_eligible;
  logic               wb_ready;
  logic               pick_wb;
  logic               take_read;
  logic               take_wb;
  logic [LINE_W-1:0]  match_line;

  // The choice between the heads leaves out the payload bank check, so the
  // set read need not wait for it; a read that then finds no bank waits a
  // cycle and holds the WB with it.
  assign read_ready = read_valid & (~read_known | (read_ok_q & snoop_ok & read_alloc_ok));
  assign read_eligible = read_valid & (~read_known | (read_ok_q & snoop_ok));
  assign wb_ready = wb_valid & grant_ok;
  assign pick_wb = wb_ready & (~read_eligible | prefer_wb_q);
  // A drain's tag read takes T1's lookup ahead of new requests
  assign drain_lookup_take = ~slot_lookup & drain_lookup_valid;
  assign take_read = ~slot_lookup & ~slot_pending & ~drain_lookup_valid & read_ready & ~pick_wb;
  assign take_wb = ~slot_lookup & ~slot_pending & ~drain_lookup_valid & pick_wb;
  assign match_line = pick_wb ? wb_line : read_line;

  // T1: ADDRESS MATCH
  // Both queue heads are compared with every entry at once, so the choice
  // between them only selects results and stays off the compare path.
  logic [ENTRIES-1:0] read_match;
  logic [ENTRIES-1:0] wb_match;
  logic [ENTRIES-1:0] tail;
  logic               chain;
  logic               read_alloc;
  logic               read_start;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      read_match[i] = live_q[i] & ~free_now[i] & (line_q[i] == read_line);
      wb_match[i] = live_q[i] & ~free_now[i] & (line_q[i] == wb_line);
    end
  end

  assign tail = read_match & ~successor_q;
  assign chain = |tail;
  assign read_alloc = take_read & read_known;
  assign read_start = read_alloc & ~chain;
  assign read_pop = take_read;

  // T1: WRITEBACK RESOLUTION
  // A grant must reach the pins on the same side of the entry's data flit
  // as the entry treats it: before the data, as a crossing that the data
  // waits for, or after it. No grant is made while a send could start or
  // its data is on the way out, nor while a WB granted into the entry, in
  // T2 now or earlier, still owes its data.
  logic [ENTRIES-1:0] grant_busy;
  logic [ENTRIES-1:0] send_ready;
  logic [ENTRIES-1:0] send_pick_q;
  logic [ENTRIES-1:0] forward_candidate;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      forward_candidate[i] = (mem_tag_valid & (mem_tag_entry == ENTRY_W'(i))) |
                             (dat_valid & (dat_entry == ENTRY_W'(i)));
      grant_busy[i] = send_ready[i] | send_pick_q[i] | forward_candidate[i] | (sent_q[i] & ~delivered_q[i]) |
                      wb_pending[i] | t2_grant_target[i];
    end
  end

  logic [ENTRIES-1:0] cross_entry;
  logic [ENTRIES-1:0] rechain_entry;
  logic [ENTRIES-1:0] rechain;
  logic               wb_cross;
  logic               wb_own;

  ha_resolver #(.ENTRIES(ENTRIES)) u_resolver (
    .wb_valid    (take_wb),
    .line_match  (wb_match),
    .chained     (chained_q),
    .writeback   (writeback_q),
    .pinned      (pinned_q),
    .in_t2       (t2_select),
    .busy        (grant_busy),
    .allocate_ok (wb_alloc_ok),
    .grant_entry (cross_entry),
    .rechain_entry (rechain_entry),
    .crossing    (wb_cross),
    .own         (wb_own)
  );

  assign wb_pop = wb_cross | wb_own;
  assign rechain = rechain_entry & {ENTRIES{wb_own}};

  // T1: ALLOCATION
  logic [ENTRIES-1:0] alloc;
  logic [ENTRY_W-1:0] alloc_index;
  logic [1:0]         bank_used;

  always_comb begin
    alloc = '0;
    bank_used = '0;
    if (read_alloc) begin
      alloc = candidate_q[read_bank];
      bank_used[read_bank] = 1'b1;
    end else if (wb_own) begin
      alloc = candidate_q[wb_bank];
      bank_used[wb_bank] = 1'b1;
    end
  end

  assign alloc_index = candidate_index_q[read_alloc ? read_bank : wb_bank];

  // Next candidates, chosen in parallel with and without the one taken now
  logic [ENTRIES-1:0] parity_mask [2];
  logic [ENTRIES-1:0] lowest_free [2];
  logic [ENTRIES-1:0] lowest_other [2];

  for (genvar b = 0; b < 2; b++) begin : g_candidate
    for (genvar i = 0; i < ENTRIES; i++) begin : g_parity
      assign parity_mask[b][i] = ((i % 2) == b);
    end

    ha_first_one #(.WIDTH(ENTRIES)) u_lowest_free (
      .request (~live_q & parity_mask[b]),
      .grant   (lowest_free[b])
    );

    ha_first_one #(.WIDTH(ENTRIES)) u_lowest_other (
      .request (~live_q & parity_mask[b] & ~candidate_q[b]),
      .grant   (lowest_other[b])
    );
  end

  // Reads need more than WB_RESERVED free entries. Frees of this cycle count
  // from the next one, so the flag errs on the safe side.
  logic [5:0] free_count;

  always_comb begin
    free_count = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      free_count = free_count + {5'd0, ~live_q[i]};
    end
  end

  // T1 REGISTERS
  logic [ENTRY_W-1:0] slot_index;
  logic [ENTRY_W-1:0] cross_index;
  logic [LINE_W-1:0]  slot_line;
  logic [2:0]         slot_requester;
  logic               slot_shared;
  logic               slot_writeback;
  logic [TXN_W-1:0]   slot_txn;
  logic               t2_load;

  assign slot_index = onehot_index(64'(slot_pick));
  assign cross_index = onehot_index(64'(cross_entry));

  always_comb begin
    slot_line = '0;
    slot_requester = '0;
    slot_shared = 1'b0;
    slot_writeback = 1'b0;
    slot_txn = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (slot_pick[i]) begin
        slot_line = slot_line | line_q[i];
        slot_requester = slot_requester | requester_q[i];
        slot_shared = slot_shared | rd_shared_q[i];
        slot_writeback = slot_writeback | writeback_q[i];
        slot_txn = slot_txn | held_txn[i];
      end
    end
  end

  assign lookup_set = slot_lookup ? slot_set_q : (drain_lookup_valid ? drain_lookup_set : match_line[SET_W-1:0]);

  // Every source set is decoded from its flops while T1 chooses, so the
  // choice only selects among one-hot vectors.
  logic [SETS-1:0] slot_set_select;
  logic [SETS-1:0] drain_set_select;
  logic [SETS-1:0] read_set_select;
  logic [SETS-1:0] wb_set_select;

  always_comb begin
    for (int s = 0; s < SETS; s++) begin
      slot_set_select[s] = (slot_set_q == SET_W'(s));
      drain_set_select[s] = (drain_lookup_set == SET_W'(s));
      read_set_select[s] = (read_line[SET_W-1:0] == SET_W'(s));
      wb_set_select[s] = (wb_line[SET_W-1:0] == SET_W'(s));
    end
  end

  assign lookup_select = slot_lookup ? slot_set_select :
                         (drain_lookup_valid ? drain_set_select : (pick_wb ? wb_set_select : read_set_select));

  logic [SET_W-1:0] slot_next_set;

  always_comb begin
    slot_next_set = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (slot_next[i]) begin
        slot_next_set = slot_next_set | line_q[i][SET_W-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_pick_q <= '0;
    end else begin
      slot_pick_q <= slot_next;
    end
  end

  always_ff @(posedge clk) begin
    slot_set_q <= slot_next_set;
  end
  assign t2_load = slot_busy | read_start | wb_cross | wb_own;

  logic       next_t2_read;
  logic [3:0] snoop_left;
  logic [3:0] grant_left;

  assign next_t2_read = slot_busy ? ~slot_writeback : read_start;
  assign snoop_left = snoop_credits - {3'd0, snoop_load};
  assign grant_left = grant_credits - {3'd0, grant_load};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_ok_q <= 1'b0;
      grant_ok_q <= 1'b0;
    end else begin
      snoop_ok_q <= next_t2_read ? (snoop_left > 4'd1) : (snoop_left != 4'd0);
      grant_ok_q <= (t2_load & ~next_t2_read) ? (grant_left > 4'd1) : (grant_left != 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t2_select_q <= '0;
    end else if (!t2_load) begin
      t2_select_q <= '0;
    end else if (slot_busy) begin
      t2_select_q <= slot_pick;
    end else begin
      t2_select_q <= wb_cross ? cross_entry : alloc;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t2_valid_q <= 1'b0;
      prefer_wb_q <= 1'b0;
      read_ok_q <= 1'b0;
      candidate_q[0] <= '0;
      candidate_q[1] <= '0;
      candidate_valid_q <= '0;
    end else begin
      t2_valid_q <= t2_load;
      if (take_wb) begin
        prefer_wb_q <= 1'b0;
      end else if (take_read && wb_ready) begin
        prefer_wb_q <= 1'b1;
      end
      read_ok_q <= (read_alloc | wb_own) ? (free_count > 6'(WB_RESERVED + 1)) : (free_count > 6'(WB_RESERVED));
      for (int b = 0; b < 2; b++) begin
        candidate_q[b] <= bank_used[b] ? lowest_other[b] : lowest_free[b];
        candidate_valid_q[b] <= bank_used[b] ? (|lowest_other[b]) : (|lowest_free[b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      candidate_index_q[b] <= onehot_index(64'(bank_used[b] ? lowest_other[b] : lowest_free[b]));
    end
  end

  // The fields load every cycle and are read only while T2 holds an entry,
  // so the late T1 decision stays off their enable.
  always_ff @(posedge clk) begin
    if (slot_busy) begin
      t2_kind_q <= slot_writeback ? T2_WB_OWN : T2_READ;
      t2_entry_q <= slot_index;
      t2_line_q <= slot_line;
      t2_source_q <= slot_requester;
      t2_shared_q <= slot_shared;
      t2_txn_q <= slot_txn;
    end else begin
      t2_kind_q <= read_start ? T2_READ : (wb_cross ? T2_GRANT : T2_WB_OWN);
      t2_entry_q <= wb_cross ? cross_index : alloc_index;
      t2_line_q <= match_line;
      t2_source_q <= pick_wb ? wb_source : read_source;
      t2_shared_q <= read_shared;
      t2_txn_q <= wb_txn;
    end
  end

  // T2
  logic [7:0]         t2_mask;
  logic               t2_pinned;
  logic               t2_failed;

  assign t2_lookup = t2_valid_q & (t2_kind_q != T2_GRANT);
  assign t2_read = (t2_kind_q == T2_READ);
  assign t2_tag = t2_line_q[LINE_W-1:SET_W];
  assign t2_pinned = t2_lookup & t2_pin;
  assign t2_failed = t2_lookup & ~t2_pin;
  assign t2_mask = cfg_present & ~(8'd1 << t2_source_q);

  assign t2_select = t2_select_q;

  assign snoop_load = t2_pinned & t2_read & (|t2_mask);
  assign snoop_invalidate = ~t2_shared_q;
  assign snoop_requester = t2_source_q;
  assign snoop_dest = t2_mask;
  assign snoop_entry = t2_entry_q;
  assign snoop_line = t2_line_q;

  assign grant_load = t2_valid_q & ((t2_kind_q == T2_GRANT) | ((t2_kind_q == T2_WB_OWN) & t2_pin));

  // A WB granted before the entry's data is a crossing: the data waits for
  // it. One granted after the data, such as the requester's own, is only
  // stored before the free.
  logic t2_crossing;

  assign t2_crossing = (t2_kind_q == T2_GRANT) & ~(|(t2_select_q & sent_q));
  assign t2_grant_target = t2_select & {ENTRIES{t2_kind_q == T2_GRANT}};
  assign grant_dest = t2_source_q;
  assign grant_entry = t2_entry_q;
  assign grant_txn = t2_txn_q;

  // Set events which the T2 snapshot missed: frees of this and the last
  // cycle, and drains of the two cycles before as well, because the tags
  // take a drain a cycle late.
  logic               free_event_q;
  logic [SET_W-1:0]   free_event_set_q;
  logic [1:0]         drain_event_q;
  logic [SET_W-1:0]   drain_event_set_q [2];
  logic               t2_recent_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_event_q <= 1'b0;
      drain_event_q <= '0;
    end else begin
      free_event_q <= free_valid;
      drain_event_q <= {drain_event_q[0], slot_drain};
    end
  end

  always_ff @(posedge clk) begin
    free_event_set_q <= free_set;
    drain_event_set_q[0] <= slot_set;
    drain_event_set_q[1] <= drain_event_set_q[0];
  end

  assign t2_recent_event = (free_valid & (free_set == t2_line_q[SET_W-1:0])) |
                           (slot_drain & (slot_set == t2_line_q[SET_W-1:0])) |
                           (free_event_q & (free_event_set_q == t2_line_q[SET_W-1:0])) |
                           (drain_event_q[0] & (drain_event_set_q[0] == t2_line_q[SET_W-1:0])) |
                           (drain_event_q[1] & (drain_event_set_q[1] == t2_line_q[SET_W-1:0]));

  // QUEUE HEAD EVENTS
  logic rsp_answer;
  logic rsp_shared;
  logic rsp_writeback;
  logic rsp_comp_ack;
  logic dat_answer;
  logic dat_wb;

  assign rsp_pop = rsp_valid;
  assign rsp_answer = rsp_valid & ((rsp_opcode == RSP_I) | (rsp_opcode == RSP_S) | (rsp_opcode == RSP_I_WB));
  assign rsp_shared = (rsp_opcode == RSP_S);
  assign rsp_writeback = (rsp_opcode == RSP_I_WB);
  assign rsp_comp_ack = rsp_valid & (rsp_opcode == RSP_COMP_ACK);
  assign dat_answer = dat_pop & ((dat_kind == DAT_RSP_I_DATA) | (dat_kind == DAT_RSP_S_DATA));
  assign dat_wb = dat_pop & (dat_kind == DAT_WB_DATA);

  // COLLECTION
  logic [7:0] rsp_source_bit;
  logic [7:0] slot_source_bit;

  assign rsp_source_bit = 8'd1 << rsp_source;
  assign slot_source_bit = 8'd1 << slot_source;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_collect
    ha_resp_collect u_collect (
      .clk              (clk),
      .rst_n            (rst_n),
      .freed            (free_now[i]),
      .snoop            (t2_select[i] & t2_pinned & t2_read),
      .snoop_mask       (t2_mask),
      .answer           (rsp_answer & (rsp_entry == ENTRY_W'(i))),
      .answer_shared    (rsp_shared),
      .answer_writeback (rsp_writeback),
      .answer_bit       (rsp_source_bit),
      .data_answer      (slot_store & slot_answer & (slot_entry == ENTRY_W'(i))),
      .data_shared      (slot_answer_shared),
      .data_bit         (slot_source_bit),
      .comp_ack         (rsp_comp_ack & (rsp_entry == ENTRY_W'(i))),
      .grant            (t2_select[i] & grant_load),
      .grant_crossing   (t2_crossing),
      .stored           (slot_store & slot_store_wb & (slot_entry == ENTRY_W'(i))),
      .answers_done     (answers_done[i]),
      .answers_pending  (answers_pending[i]),
      .shared           (answer_shared[i]),
      .wb_pending       (wb_pending[i]),
      .cross_pending    (cross_pending[i]),
      .wb_missing       (wb_missing[i]),
      .crossing         (crossing[i]),
      .acked            (acked[i])
    );
  end

  // PAYLOAD
  // A read's ID and attributes are written at allocation and read once,
  // when its data is sent. A write waits in its bank's register while the
  // bank is being read.
  logic [1:0]           payload_ce;
  logic [1:0]           payload_we;
  logic [11:0]          payload_addr;
  logic [2*PAYLOAD_W-1:0] payload_wdata;
  logic [2*PAYLOAD_W-1:0] payload_rdata;
  logic [ENTRIES-1:0]   payload_pending;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      payload_ce[b] = bank_read[b] | payload_write_q[b];
      payload_we[b] = ~bank_read[b];
      payload_addr[6*b +: 6] = {1'b0, bank_read[b] ? h2_entry_q[ENTRY_W-1:1] : payload_entry_q[b][ENTRY_W-1:1]};
      payload_wdata[PAYLOAD_W*b +: PAYLOAD_W] = payload_data_q[b];
    end
    for (int i = 0; i < ENTRIES; i++) begin
      payload_pending[i] = (payload_write_q[i % 2] & (payload_entry_q[i % 2] == ENTRY_W'(i)));
    end
  end

  ha_sram_64x28 u_payload [1:0] (
    .clk   (clk),
    .ce    (payload_ce),
    .we    (payload_we),
    .addr  (payload_addr),
    .wdata (payload_wdata),
    .rdata (payload_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      payload_write_q <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        payload_write_q[b] <= (read_alloc & (read_bank == 1'(b))) | (payload_write_q[b] & bank_read[b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (read_alloc && (read_bank == 1'(b))) begin
        payload_entry_q[b] <= alloc_index;
        payload_data_q[b] <= {read_attr, read_txn};
      end
    end
  end

  // SEND
  // The data unit reports the send slot; the header follows the line down
  // its three stages, with the payload read in the middle one. The send is
  // picked a cycle ahead into flops, so the port arbitration starts from
  // them. A pick the port did not take is kept, and the next pick leaves out
  // the current one, which is either kept or being sent. Ready lines are
  // picked in turn, because the lowest entries are allocated again first
  // and would keep a higher one waiting while data credits run short.
  logic [ENTRIES-1:0] send_pick;
  logic [ENTRIES-1:0] forward_base;
  logic [ENTRIES-1:0] slot_select;
  logic               send_valid_q;
  logic               send_keep;
  logic [ENTRY_W-1:0] send_entry_q;
  logic [SET_W-1:0]   send_set_q;
  logic [1:0]         send_way_q;
  logic [ENTRY_W-1:0] send_pick_entry;
  logic [SET_W-1:0]   send_pick_set;
  logic [1:0]         send_pick_way;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      forward_base[i] = live_q[i] & ~writeback_q[i] & pinned_q[i] & ~wb_pending[i] & ~wb_missing[i] &
                        ~sent_q[i] & ~payload_pending[i] & ~t2_grant_target[i];
      send_ready[i] = live_q[i] & ~writeback_q[i] & pinned_q[i] & ~cross_pending[i] & ~wb_missing[i] &
                      ~sent_q[i] & ~payload_pending[i] & valid_q[i] & answers_done[i] &
                      (~crossing[i] | drained_q[i]) & ~t2_grant_target[i];
      slot_select[i] = (slot_entry == ENTRY_W'(i));
    end
  end

  ha_round_robin #(.WIDTH(ENTRIES)) u_send_pick (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (send_ready & ~send_pick_q),
    .advance (~send_keep),
    .grant   (send_pick)
  );

  always_comb begin
    send_pick_entry = onehot_index(64'(send_pick));
    send_pick_set = '0;
    send_pick_way = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (send_pick[i]) begin
        send_pick_set = send_pick_set | line_q[i][SET_W-1:0];
        send_pick_way = send_pick_way | way_q[i];
      end
    end
  end

  // A forward may have sent the picked entry meanwhile
  assign send_valid = send_valid_q & ~(|(send_pick_q & sent_q));
  assign send_keep = send_valid & ~send_grant;
  assign send_entry = send_entry_q;
  assign send_set = send_set_q;
  assign send_way = send_way_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_valid_q <= 1'b0;
      send_pick_q <= '0;
    end else if (!send_keep) begin
      send_valid_q <= |send_pick;
      send_pick_q <= send_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (!send_keep) begin
      send_entry_q <= send_pick_entry;
      send_set_q <= send_pick_set;
      send_way_q <= send_pick_way;
    end
  end

  // Forwarding needs the entry otherwise ready; a forwarded line never
  // follows a crossing, which must be drained first.
  // Entry lookups are and-or trees over decoded selects, which keep the
  // index off a wide multiplexer's select lines.
  logic [ENTRIES-1:0] mem_select;
  logic [ENTRIES-1:0] dat_select;
  logic [ENTRIES-1:0] dat_last_answer;

  always_comb begin
    mem_set = '0;
    mem_way = '0;
    dat_set = '0;
    dat_way = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      mem_select[i] = (mem_tag_entry == ENTRY_W'(i));
      dat_select[i] = (dat_entry == ENTRY_W'(i));
      dat_last_answer[i] = (answers_pending[i] == (8'd1 << dat_source));
      mem_set = mem_set | (line_q[i][SET_W-1:0] & {SET_W{mem_select[i]}});
      mem_way = mem_way | (way_q[i] & {2{mem_select[i]}});
      dat_set = dat_set | (line_q[i][SET_W-1:0] & {SET_W{dat_select[i]}});
      dat_way = dat_way | (way_q[i] & {2{dat_select[i]}});
    end
  end

  assign mem_dead = |(dead_q & mem_select);
  assign mem_forward_ok = |(mem_select & forward_base & ~crossing & answers_done & ~dead_q);
  assign dat_forward_ok = |(dat_select & forward_base & ~crossing & dat_last_answer);
  assign line_valid = valid_q;

  logic [2:0] slot_requester_out;

  always_comb begin
    slot_requester_out = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      slot_requester_out = slot_requester_out | (requester_q[i] & {3{slot_select[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h1_valid_q <= 1'b0;
      h2_valid_q <= 1'b0;
      h3_valid_q <= 1'b0;
    end else begin
      h1_valid_q <= slot_send;
      h2_valid_q <= h1_valid_q;
      h3_valid_q <= h2_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    h1_entry_q <= slot_entry;
    h1_dest_q <= slot_requester_out;
    h1_state_q <= (|(slot_select & rd_shared_q) &
                   (|(slot_select & answer_shared) | (slot_store & slot_answer & slot_answer_shared))) ? STATE_S : STATE_E;
    h2_entry_q <= h1_entry_q;
    h2_dest_q <= h1_dest_q;
    h2_state_q <= h1_state_q;
    h3_entry_q <= h2_entry_q;
    h3_dest_q <= h2_dest_q;
    h3_state_q <= h2_state_q;
  end

  assign data_load = h3_valid_q;
  assign data_dest = h3_dest_q;
  assign data_state = h3_state_q;
  assign data_entry = h3_entry_q;
  assign {data_attr, data_txn} = h3_entry_q[0] ? payload_rdata[PAYLOAD_W +: PAYLOAD_W] : payload_rdata[0 +: PAYLOAD_W];

  // MEMORY READS
  logic [ENTRIES-1:0] mem_pick;

  ha_round_robin #(.WIDTH(ENTRIES)) u_mem_pick (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (mem_request_q),
    .advance (mem_read_grant),
    .grant   (mem_pick)
  );

  always_comb begin
    mem_read_line = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (mem_pick[i]) begin
        mem_read_line = mem_read_line | line_q[i];
      end
    end
  end

  assign mem_read_valid = |mem_request_q;
  assign mem_read_entry = onehot_index(64'(mem_pick));

  // CROSSING DRAINS AND FORCED SETS
  logic [ENTRIES-1:0] drain_pick;
  logic [ENTRIES-1:0] force_served_q;
  logic [ENTRIES-1:0] force_candidates;
  logic [ENTRIES-1:0] force_pick;
  logic               force_valid_q;
  logic [SET_W-1:0]   force_set_q;
  logic [SET_W-1:0]   force_pick_set;

  // A crossing line drains only once every answer is in, because a dirty
  // answer that the WB overtook still rewrites it.
  logic [ENTRIES-1:0] drain_ready;

  assign drain_ready = drain_request_q & answers_done;

  ha_round_robin #(.WIDTH(ENTRIES)) u_drain_pick (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (drain_ready),
    .advance (cross_drain_ack),
    .grant   (drain_pick)
  );

  always_comb begin
    cross_drain_line = '0;
    cross_drain_way = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (drain_pick[i]) begin
        cross_drain_line = cross_drain_line | line_q[i];
        cross_drain_way = cross_drain_way | way_q[i];
      end
    end
  end

  assign cross_drain_set = cross_drain_line[SET_W-1:0];

  assign cross_drain_valid = |drain_ready;
  assign cross_drain_entry = onehot_index(64'(drain_pick));

  // Sets with a waiting entry take turns as the forced drain set
  assign force_candidates = no_way_q & ~force_served_q;

  ha_first_one #(.WIDTH(ENTRIES)) u_force_pick (
    .request (force_candidates),
    .grant   (force_pick)
  );

  always_comb begin
    force_pick_set = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (force_pick[i]) begin
        force_pick_set = force_pick_set | line_q[i][SET_W-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      force_served_q <= '0;
      force_valid_q <= 1'b0;
    end else begin
      force_served_q <= (|force_candidates) ? (force_served_q | force_pick) : '0;
      force_valid_q <= |force_candidates;
    end
  end

  always_ff @(posedge clk) begin
    force_set_q <= force_pick_set;
  end

  assign force_valid = force_valid_q;
  assign force_set = force_set_q;

  // ENTRY UPDATE
  logic [ENTRY_W-1:0] tail_index;

  assign tail_index = onehot_index(64'(tail));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_q <= '0;
      writeback_q <= '0;
      chained_q <= '0;
      successor_q <= '0;
      restart_q <= '0;
      no_way_q <= '0;
      retry_q <= '0;
      pinned_q <= '0;
      valid_q <= '0;
      rd_shared_q <= '0;
      mem_request_q <= '0;
      mem_out_q <= '0;
      dead_q <= '0;
      sent_q <= '0;
      delivered_q <= '0;
      drain_request_q <= '0;
      drained_q <= '0;
      free_pick_q <= '0;
    end else begin
      free_pick_q <= free_pick;
      for (int i = 0; i < ENTRIES; i++) begin
        // The allocation sets only the flags that depend on the request. The
        // others are cleared when the entry is freed, which is known from
        // flops early in the cycle, so the T1 decision reaches few flops.
        if (alloc[i]) begin
          live_q[i] <= 1'b1;
          writeback_q[i] <= wb_own;
          chained_q[i] <= read_alloc & chain;
          successor_q[i] <= |rechain;
          restart_q[i] <= 1'b0;
          rd_shared_q[i] <= read_shared;
        end else begin
          if (free_now[i]) begin
            live_q[i] <= 1'b0;
          end

          // Chain
          if (read_alloc && tail[i]) begin
            successor_q[i] <= 1'b1;
          end
          if (rechain[i]) begin
            chained_q[i] <= 1'b1;
            restart_q[i] <= 1'b0;
          end else if (chained_q[i] && free_valid && (link_q[i] == free_index_q)) begin
            chained_q[i] <= 1'b0;
            restart_q[i] <= 1'b1;
          end else if (slot_pick[i]) begin
            restart_q[i] <= 1'b0;
          end
        end

        if (free_now[i]) begin
          no_way_q[i] <= 1'b0;
          retry_q[i] <= 1'b0;
          pinned_q[i] <= 1'b0;
          valid_q[i] <= 1'b0;
          mem_request_q[i] <= 1'b0;
          mem_out_q[i] <= 1'b0;
          dead_q[i] <= 1'b0;
          sent_q[i] <= 1'b0;
          delivered_q[i] <= 1'b0;
          drain_request_q[i] <= 1'b0;
          drained_q[i] <= 1'b0;
        end else begin
          // Way
          if (t2_select[i] && t2_pinned) begin
            pinned_q[i] <= 1'b1;
            no_way_q[i] <= 1'b0;
            if (t2_hit) begin
              valid_q[i] <= 1'b1;
            end
          end else if (t2_select[i] && t2_failed) begin
            no_way_q[i] <= 1'b1;
          end else if (rechain[i]) begin
            no_way_q[i] <= 1'b0;
          end
          // An entry in T2 never has a retry pending: events of its pick cycle
          // are seen again when its T2 fails.
          if (rechain[i] || slot_pick[i]) begin
            retry_q[i] <= 1'b0;
          end else if (t2_select[i] && t2_lookup) begin
            retry_q[i] <= t2_failed & t2_recent_event;
          end else if (no_way_q[i] && ((free_valid && (free_set == line_q[i][SET_W-1:0])) ||
                                       (slot_drain && (slot_set == line_q[i][SET_W-1:0])))) begin
            retry_q[i] <= 1'b1;
          end

          // Data
          if (slot_store && slot_select[i]) begin
            valid_q[i] <= 1'b1;
          end
          if ((slot_send && slot_select[i]) || (forward_commit && (forward_entry == ENTRY_W'(i)))) begin
            sent_q[i] <= 1'b1;
          end
          if (h3_valid_q && (h3_entry_q == ENTRY_W'(i))) begin
            delivered_q[i] <= 1'b1;
          end
          if (slot_store && slot_store_wb && slot_select[i] && cross_pending[i]) begin
            drain_request_q[i] <= 1'b1;
          end else if (cross_drain_ack && drain_pick[i]) begin
            drain_request_q[i] <= 1'b0;
          end
          if (drain_done_valid && (drain_done_entry == ENTRY_W'(i))) begin
            drained_q[i] <= 1'b1;
          end

          // Memory read
          if (t2_select[i] && t2_pinned && t2_read && !t2_hit) begin
            mem_request_q[i] <= 1'b1;
          end else if (dat_wb && !dat_full && (dat_entry == ENTRY_W'(i)) && writeback_q[i] && !valid_q[i]) begin
            mem_request_q[i] <= 1'b1;
          end else if (mem_read_grant && mem_pick[i]) begin
            mem_request_q[i] <= 1'b0;
          end
          if (mem_read_grant && mem_pick[i]) begin
            mem_out_q[i] <= 1'b1;
          end else if (mem_taken && (mem_tag_entry == ENTRY_W'(i))) begin
            mem_out_q[i] <= 1'b0;
          end

          // A whole line newer than memory makes the memory read dead
          if ((dat_answer || (dat_wb && dat_full)) && (dat_entry == ENTRY_W'(i)) &&
              (mem_out_q[i] || mem_request_q[i])) begin
            dead_q[i] <= 1'b1;
          end
        end
      end
    end
  end

  // The line, requester, link and a WB's ID load behind a gate of each
  // entry's own. A re-chained read keeps its requester; its line is the WB's
  // anyway, and a read never uses the ID.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_fields
    logic fields_clk;
    logic [LINE_W-1:0]  line_field_q;
    logic [2:0]         requester_field_q;
    logic [ENTRY_W-1:0] link_field_q;
    logic [TXN_W-1:0]   txn_field_q;

    ha_clock_gate u_fields_gate (
      .clk         (clk),
      .enable      (alloc[i] | rechain[i]),
      .test_enable (test_mode),
      .gated_clk   (fields_clk)
    );

    always_ff @(posedge fields_clk) begin
      line_field_q <= match_line;
      requester_field_q <= alloc[i] ? (pick_wb ? wb_source : read_source) : requester_field_q;
      link_field_q <= alloc[i] ? tail_index : alloc_index;
      txn_field_q <= wb_txn;
    end

    assign line_q[i] = line_field_q;
    assign requester_q[i] = requester_field_q;
    assign link_q[i] = link_field_q;
    assign held_txn[i] = txn_field_q;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (t2_select[i] && t2_pinned) begin
        way_q[i] <= t2_way;
      end
    end
  end

  logic [SET_W-1:0] free_pick_set;
  logic [1:0]       free_pick_way;

  always_comb begin
    free_pick_set = '0;
    free_pick_way = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (free_pick[i]) begin
        free_pick_set = free_pick_set | line_q[i][SET_W-1:0];
        free_pick_way = free_pick_way | way_q[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    free_index_q <= onehot_index(64'(free_pick));
    free_set_q <= free_pick_set;
    free_way_q <= free_pick_way;
  end

  // STATUS
  logic [5:0] live_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_count_q <= '0;
    end else begin
      live_count_q <= 6'(ENTRIES) - free_count;
    end
  end

  assign live_count = live_count_q;

endmodule
