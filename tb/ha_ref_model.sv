package ha_ref_model;
  import ha_tb_pkg::*;

  typedef struct {
    int          socket;
    logic [15:0] txn;
    int          op;
    line_t       line;
    logic [11:0] attributes;
    longint      accepted;
    bit          snooped;
    longint      snoop_edge;
    int          entry;                   // -1 until a snoop, memory read or data names it
    logic [7:0]  snoop_mask;
    logic [7:0]  answered;
    logic [7:0]  answered_wb;             // answers that were RspIWb
    longint      last_answer_edge;
    bit          shared;
    bit          dirty_answer;
    bit          crossed;                 // a WB was granted into this entry before the data
    bit          crossing_data;
    longint      crossing_data_edge;
    int          crossings_pending;       // WBs granted into this entry without their data yet
    bit          took_wb;                 // a WB was granted into this entry before its data left
    bit          merge_waits;             // a crossing WbData waits for the memory data as its base
    byte_mask_t  merge_mask;
    bit          merge_poison;
    bit          mem_read;
    bit          mem_returned;
    longint      mem_return_edge;
    longint      ready_edge;              // its last answer, or its memory data when that came later
    longint      served_at_ready;         // data flits sent up to that edge
    bit          data_sent;
    longint      data_edge;
    bit          acked;
    longint      ack_edge;
    bit          done;
  } read_record_t;

  typedef struct {
    int          socket;
    logic [15:0] txn;
    line_t       line;
    longint      accepted;
    bit          granted;
    longint      grant_edge;
    int          entry;
    int          into_read;               // read entry that took it, or -1
    bit          data_in;
    longint      data_edge;
    byte_mask_t  mask;
    bit          poison;
    bit          fill_read;
    bit          fill_returned;
    bit          sender_answered;         // its sender had answered the line's started read
  } wb_record_t;

  typedef struct {
    line_t  line;
    bit     poison;
  } write_command_t;

  typedef struct {
    longint     at_edge;
    line_data_t data;
  } write_event_t;

  typedef struct {
    int     socket;
    line_t  line;
    int     op;
    longint accepted;
    longint snoop_edge;
    bit     snooped;
    longint last_answer_edge;
    longint data_edge;
    bit     mem_read;
    bit     dirty_answer;
  } read_timing_t;

  localparam int OWNER_NONE = 0;
  localparam int OWNER_READ = 1;
  localparam int OWNER_WB   = 2;

  class ha_reference;

    // GOLDEN STATE
    line_data_t     golden[line_t];
    lane_mask_t     poison_lanes[line_t];  // lanes the home holds uncorrectable
    line_data_t     home_history[line_t][$];
    bit             home_written[line_t];
    line_data_t     memory[line_t];
    lane_mask_t     memory_poison[line_t];
    write_event_t   write_log[line_t][$];

    // TRANSACTIONS
    read_record_t   reads[int];
    wb_record_t     wbs[int];
    int             read_key[int];         // socket and transaction ID to read
    int             wb_key[int];
    int             line_reads[line_t][$];  // reads of a line in accepted order
    int             next_id;

    int             entry_owner_kind[ENTRIES];
    int             entry_owner[ENTRIES];
    bit             tag_busy[256];
    int             tag_owner_kind[256];
    int             tag_owner[256];
    bit             line_reading[line_t];

    write_command_t write_commands[$];
    line_data_t     write_beats[$];

    // LAST EVENTS OF EACH LINE
    longint         snoop_edge_of[line_t];
    longint         grant_edge_of[line_t];
    bit             grant_crossed[line_t];   // the last grant named a read's entry
    bit             grant_ahead_of_answer[line_t];  // and its sender had not yet answered that read
    longint         wb_data_edge_of[line_t];
    longint         ack_edge_of[line_t];
    longint         mem_return_edge_of[line_t];
    longint         write_edge_of[line_t];
    int             snoop_entry_of[line_t];

    // CONFIGURATION AND STATISTICS
    logic [7:0]     present = 8'h03;
    longint         requests_accepted;
    longint         ignored_requests;
    longint         wb_data_edges[$];
    read_timing_t   timings[$];
    longint         reads_served;
    longint         wbs_stored;
    longint         memory_writes;
    longint         crossings;
    longint         dirty_answers;
    longint         fill_reads;
    int             ready_flit_bound = 0;  // when not 0, data flits that may pass a ready read
    longint         ready_flits_worst = 0;
    int             read_command_bound = 0;  // when not 0, read commands that may pass a started read
    longint         read_commands_worst = 0;
    longint         read_commands;
    longint         read_commands_at_snoop[int];

    function new();
      present = 8'h03;
      next_id = 0;
      requests_accepted = 0;
      ignored_requests = 0;
      reads_served = 0;
      wbs_stored = 0;
      memory_writes = 0;
      crossings = 0;
      dirty_answers = 0;
      fill_reads = 0;
      read_commands = 0;
      clear_transactions();
    endfunction

    // GOLDEN VALUES
    function line_data_t golden_of(line_t line);
      if (golden.exists(line))
        return golden[line];
      return initial_line(line);
    endfunction

    function lane_mask_t poison_of(line_t line);
      if (poison_lanes.exists(line))
        return poison_lanes[line];
      return '0;
    endfunction

    function line_data_t memory_of(line_t line);
      if (memory.exists(line))
        return memory[line];
      return initial_line(line);
    endfunction

    function void note_store(line_t line, line_data_t data);
      golden[line] = data;
    endfunction

    function void expect_injected(line_t line, int lane, bit double_error);
      if (double_error)
        poison_lanes[line] = poison_of(line) | lane_mask_t'(1 << lane);
    endfunction

    function void push_history(line_t line);
      if (!home_history.exists(line))
        home_history[line].push_back(initial_line(line));
      home_history[line].push_back(golden_of(line));
      if (home_history[line].size() > 12)
        void'(home_history[line].pop_front());
      home_written[line] = 1'b1;
    endfunction

    function void clear_transactions();
      reads.delete();
      wbs.delete();
      read_key.delete();
      wb_key.delete();
      line_reads.delete();
      line_reading.delete();
      write_commands.delete();
      write_beats.delete();
      for (int e = 0; e < ENTRIES; e++) begin
        entry_owner_kind[e] = OWNER_NONE;
        entry_owner[e] = -1;
      end
      for (int t = 0; t < 256; t++) begin
        tag_busy[t] = 1'b0;
        tag_owner_kind[t] = OWNER_NONE;
        tag_owner[t] = -1;
      end
    endfunction

    // A core reset empties the buffer, so the home's value of every line falls back to memory,
    // and its poison comes back with the memory data.
    function void core_reset();
      line_t line;
      clear_transactions();
      if (golden.first(line))
        do begin
          golden[line] = memory_of(line);
        end while (golden.next(line));
      home_history.delete();
      home_written.delete();
      poison_lanes.delete();
      present = 8'h03;
    endfunction

    function bit idle();
      int id;
      if (wbs.first(id))
        do begin
          if (wb_busy(id))
            return 1'b0;
        end while (wbs.next(id));
      if (reads.first(id))
        do begin
          if (!reads[id].done)
            return 1'b0;
        end while (reads.next(id));
      return write_commands.size() == 0 && write_beats.size() == 0 && !any_tag_busy();
    endfunction

    function bit any_tag_busy();
      for (int t = 0; t < 256; t++)
        if (tag_busy[t])
          return 1'b1;
      return 1'b0;
    endfunction

    function string describe_pending();
      string text;
      int id;
      text = "";
      if (reads.first(id))
        do begin
          text = {text, $sformatf(" read(s%0d txn %0d %s snooped %0d answered %b/%b data %0d ack %0d mem %0d/%0d)",
                  reads[id].socket, reads[id].txn, hex_line(reads[id].line), reads[id].snooped,
                  reads[id].answered, reads[id].snoop_mask, reads[id].data_sent, reads[id].acked,
                  reads[id].mem_read, reads[id].mem_returned)};
        end while (reads.next(id) && text.len() < 600);
      if (wbs.first(id))
        do begin
          text = {text, $sformatf(" wb(s%0d txn %0d %s granted %0d data %0d)", wbs[id].socket,
                  wbs[id].txn, hex_line(wbs[id].line), wbs[id].granted, wbs[id].data_in)};
        end while (wbs.next(id) && text.len() < 900);
      return text;
    endfunction

    // LIVE ENTRY ACCOUNTING
    // Both sides of exists() && array[key] may be evaluated, and the second creates the
    // key, so every lookup of a key that may be gone goes through these.
    function bit read_active(int id);
      if (!reads.exists(id))
        return 1'b0;
      return !reads[id].done;
    endfunction

    function bit read_retired(int id);
      if (!reads.exists(id))
        return 1'b0;
      return reads[id].done;
    endfunction

    function bit wb_known_busy(int id);
      if (!wbs.exists(id))
        return 1'b0;
      return wb_busy(id);
    endfunction

    function bit wb_in_own_entry(int id);
      if (!wbs.exists(id))
        return 1'b0;
      return wbs[id].into_read < 0;
    endfunction

    function bit entry_live(int entry);
      int id;
      id = entry_owner[entry];
      case (entry_owner_kind[entry])
        OWNER_READ: return read_active(id);
        OWNER_WB:   return wb_known_busy(id);
        default:    return 1'b0;
      endcase
    endfunction

    function bit wb_busy(int id);
      return !wbs[id].data_in || (wbs[id].fill_read && !wbs[id].fill_returned);
    endfunction

    function void claim_entry(int entry, int kind, int id, string what);
      if (entry >= ENTRIES)
        fail($sformatf("%s names tracker entry %0d, beyond %0d entries", what, entry, ENTRIES));
      if (entry_live(entry) && !(entry_owner_kind[entry] == kind && entry_owner[entry] == id))
        fail($sformatf("%s names tracker entry %0d, still held by %s", what, entry,
                       owner_text(entry)));
      // a partial WB or a read kept for a late memory read is dropped once its entry is taken again
      if (entry_owner_kind[entry] == OWNER_WB && !(kind == OWNER_WB && entry_owner[entry] == id))
        if (wbs.exists(entry_owner[entry]))
          wbs.delete(entry_owner[entry]);
      if (entry_owner_kind[entry] == OWNER_READ && !(kind == OWNER_READ && entry_owner[entry] == id))
        if (read_retired(entry_owner[entry]))
          reads.delete(entry_owner[entry]);
      entry_owner_kind[entry] = kind;
      entry_owner[entry] = id;
    endfunction

    function string owner_text(int entry);
      int id;
      id = entry_owner[entry];
      if (entry_owner_kind[entry] == OWNER_READ)
        return $sformatf("the read of %s by socket %0d", hex_line(reads[id].line), reads[id].socket);
      if (entry_owner_kind[entry] == OWNER_WB)
        return $sformatf("the WB of %s by socket %0d", hex_line(wbs[id].line), wbs[id].socket);
      return "nothing";
    endfunction

    function void count_started_reads(line_t line);
      int id;
      int total;
      int same_set;
      int live;
      total = 0;
      same_set = 0;
      live = 0;
      if (reads.first(id))
        do begin
          if (reads[id].snooped && !reads[id].acked) begin
            total++;
            if (set_of(reads[id].line) == set_of(line))
              same_set++;
          end
        end while (reads.next(id));
      if (wbs.first(id))
        do begin
          if (wbs[id].granted && wbs[id].into_read < 0 && !wbs[id].data_in)
            live++;
        end while (wbs.next(id));
      if (total > ENTRIES - WB_RESERVED)
        fail($sformatf("%0d reads hold entries at once, more than %0d", total, ENTRIES - WB_RESERVED));
      if (same_set > READ_PINS)
        fail($sformatf("%0d started reads pin ways of set %0d at once, more than %0d", same_set,
                       set_of(line), READ_PINS));
      if (total + live > ENTRIES)
        fail($sformatf("%0d transactions hold entries at once", total + live));
    endfunction

    function bit wb_waits_grant(int socket, line_t line);
      int id;
      if (wbs.first(id))
        do begin
          if (wbs[id].socket == socket && wbs[id].line == line && !wbs[id].granted)
            return 1'b1;
        end while (wbs.next(id));
      return 1'b0;
    endfunction

    // a read of the line has sent its snoop, its memory read or its data
    function bit read_started(line_t line);
      if (line_reads.exists(line))
        foreach (line_reads[line][i])
          if (reads[line_reads[line][i]].snooped || reads[line_reads[line][i]].mem_read ||
              reads[line_reads[line][i]].data_sent)
            return 1'b1;
      return 1'b0;
    endfunction

    function int txn_key(int socket, logic [15:0] txn);
      return socket * 65536 + int'(txn);
    endfunction

    function void retire_read(int id);
      if (reads[id].done || !reads[id].acked || (reads[id].mem_read && !reads[id].mem_returned) ||
          reads[id].crossings_pending != 0)
        return;
      reads[id].done = 1'b1;
      read_key.delete(txn_key(reads[id].socket, reads[id].txn));
      foreach (line_reads[reads[id].line][i])
        if (line_reads[reads[id].line][i] == id) begin
          line_reads[reads[id].line].delete(i);
          break;
        end
      // A miss may send its memory read late, behind other commands, so a read that has
      // sent none yet stays known until its entry is taken again.
      if (reads[id].mem_read)
        reads.delete(id);
    endfunction

    // A full or crossing WB is finished with its data. A partial one may still need a fill read,
    // so it stays until that returns or its entry is taken again.
    function void retire_wb(int id);
      if (wb_busy(id))
        return;
      if (wbs[id].into_read >= 0 || wbs[id].mask == FULL_MASK || wbs[id].fill_read)
        wbs.delete(id);
    endfunction

    // REQUESTS ON fab_req_in
    function void on_request(logic [95:0] flit);
      int op;
      int socket;
      int key;
      logic [15:0] txn;
      line_t line;
      op = int'(flit[3:0]);
      socket = int'(flit[6:4]);
      txn = flit[31:16];
      line = flit[71:38];
      key = txn_key(socket, txn);
      requests_accepted++;
      if (op == OP_WB) begin
        wb_record_t wb;
        if (wb_key.exists(key))
          fail($sformatf("bench: socket %0d reuses WB transaction ID %0d", socket, txn));
        if (line_reads.exists(line))
          foreach (line_reads[line][i])
            if (reads[line_reads[line][i]].socket == socket && !reads[line_reads[line][i]].data_sent)
              fail($sformatf("bench: socket %0d sent a WB of %s while its own read of it awaits data", socket,
                             hex_line(line)));
        wb = '{socket: socket, txn: txn, line: line, accepted: edge_count, granted: 0, grant_edge: 0,
               entry: -1, into_read: -1, data_in: 0, data_edge: 0, mask: '0, poison: 0, fill_read: 0,
               fill_returned: 0, sender_answered: 0};
        if (line_reads.exists(line))
          foreach (line_reads[line][i])
            if (reads[line_reads[line][i]].answered[socket] && !reads[line_reads[line][i]].answered_wb[socket])
              wb.sender_answered = 1'b1;
        wbs[next_id] = wb;
        wb_key[key] = next_id;
        next_id++;
      end else if (op >= OP_RD_SHARED && op <= OP_UPGRADE) begin
        read_record_t read;
        if (read_key.exists(key))
          fail($sformatf("bench: socket %0d reuses read transaction ID %0d", socket, txn));
        if (wb_waits_grant(socket, line))
          fail($sformatf("bench: socket %0d read %s while its own WB of it awaits its grant", socket,
                         hex_line(line)));
        read = '{socket: socket, txn: txn, op: op, line: line, attributes: flit[83:72],
                 accepted: edge_count, snooped: 0, snoop_edge: 0, entry: -1, snoop_mask: '0,
                 answered: '0, answered_wb: '0, last_answer_edge: 0, shared: 0, dirty_answer: 0, crossed: 0,
                 crossing_data: 0, crossing_data_edge: 0, crossings_pending: 0, took_wb: 0,
                 merge_waits: 0, merge_mask: '0, merge_poison: 0,
                 mem_read: 0, mem_returned: 0, mem_return_edge: 0, ready_edge: edge_count,
                 served_at_ready: reads_served, data_sent: 0, data_edge: 0,
                 acked: 0, ack_edge: 0, done: 0};
        reads[next_id] = read;
        read_key[key] = next_id;
        line_reads[line].push_back(next_id);
        next_id++;
      end else begin
        ignored_requests++;
      end
    endfunction

    // SNOOPS ON fab_req_out
    function void on_snoop(logic [95:0] flit);
      int op;
      int requester;
      int entry;
      int id;
      logic [7:0] mask;
      logic [7:0] expected;
      line_t line;
      op = int'(flit[3:0]);
      requester = int'(flit[6:4]);
      mask = flit[15:8];
      entry = int'(flit[21:16]);
      line = flit[71:38];
      if (flit[37:32] != 0 || flit[31:22] != 0 || flit[95:72] != 0 || flit[7] != 0)
        fail($sformatf("snoop flit 0x%024h has nonzero reserved fields", flit));
      if (op != OP_SNP_SHARED && op != OP_SNP_INV)
        fail($sformatf("snoop opcode %0d", op));
      id = -1;
      if (line_reads.exists(line))
        foreach (line_reads[line][i]) begin
          int candidate;
          candidate = line_reads[line][i];
          if (reads[candidate].socket == requester && !reads[candidate].snooped &&
              !reads[candidate].data_sent) begin
            id = candidate;
            break;
          end
        end
      if (id < 0)
        fail($sformatf("snoop of %s for socket %0d, which has no read of it waiting", hex_line(line),
                       requester));
      expected = present & ~(8'(1) << requester);
      if (mask != expected)
        fail($sformatf("snoop of %s from socket %0d has destination mask %b, expected %b",
                       hex_line(line), requester, mask, expected));
      if (op != (reads[id].op == OP_RD_SHARED ? OP_SNP_SHARED : OP_SNP_INV))
        fail($sformatf("snoop opcode %0d for request opcode %0d", op, reads[id].op));
      foreach (line_reads[line][i]) begin
        int earlier;
        earlier = line_reads[line][i];
        if (earlier == id)
          break;
        if (!reads[earlier].acked)
          fail($sformatf("read of %s by socket %0d started before the earlier read by socket %0d was completed",
                         hex_line(line), requester, reads[earlier].socket));
        if (reads[earlier].mem_read && !reads[earlier].mem_returned)
          fail($sformatf("read of %s started before the earlier read's memory data returned",
                         hex_line(line)));
        if (reads[earlier].crossings_pending != 0)
          fail($sformatf("read of %s started before the WbData granted into the earlier read's entry arrived",
                         hex_line(line)));
      end
      claim_entry(entry, OWNER_READ, id, "snoop");
      reads[id].snooped = 1'b1;
      reads[id].snoop_edge = edge_count;
      reads[id].ready_edge = edge_count;
      reads[id].served_at_ready = reads_served;
      reads[id].entry = entry;
      reads[id].snoop_mask = mask;
      read_commands_at_snoop[id] = read_commands;
      snoop_edge_of[line] = edge_count;
      snoop_entry_of[line] = entry;
      count_started_reads(line);
    endfunction

    // WRITEBACK GRANTS ON fab_rsp_out
    function void on_grant(logic [31:0] flit);
      int socket;
      int entry;
      int key;
      int id;
      int owner;
      line_t line;
      socket = int'(flit[6:4]);
      entry = int'(flit[13:8]);
      key = txn_key(socket, flit[31:16]);
      if (flit[3:0] != RSP_WB_GRANT[3:0])
        fail($sformatf("fab_rsp_out opcode %0d", flit[3:0]));
      if (flit[7] != 0 || flit[15:14] != 0)
        fail($sformatf("grant flit 0x%08h has nonzero reserved fields", flit));
      if (!wb_key.exists(key))
        fail($sformatf("WbGrant to socket %0d for transaction %0d, which has no WB waiting", socket,
                       flit[31:16]));
      id = wb_key[key];
      if (wbs[id].granted)
        fail($sformatf("second WbGrant for the WB of %s by socket %0d", hex_line(wbs[id].line), socket));
      line = wbs[id].line;
      if (entry >= ENTRIES)
        fail($sformatf("WbGrant names entry %0d", entry));

      // a read that started before the WB arrived and is not yet completed must take it
      if (line_reads.exists(line))
        foreach (line_reads[line][i]) begin
          int read;
          read = line_reads[line][i];
          if (reads[read].snooped && reads[read].snoop_edge < wbs[id].accepted && !reads[read].acked &&
              reads[read].entry != entry)
            fail($sformatf("WB of %s granted into entry %0d, not into the started read's entry %0d",
                           hex_line(line), entry, reads[read].entry));
        end

      // A miss whose memory read is still to be sent keeps its entry after the CompAck, and a
      // WB of its line is granted into it.
      owner = entry_owner[entry];
      if (entry_owner_kind[entry] == OWNER_READ && read_retired(owner))
        if (reads[owner].line == line && !reads[owner].mem_read)
          reads[owner].done = 1'b0;
      if (entry_live(entry) && entry_owner_kind[entry] == OWNER_READ) begin
        if (reads[owner].line != line)
          fail($sformatf("WB of %s granted into entry %0d, which holds %s", hex_line(line), entry,
                         hex_line(reads[owner].line)));
        if (reads[owner].crossings_pending != 0)
          fail($sformatf("WB of %s by socket %0d granted into entry %0d before the WbData of the WB granted into it earlier",
                         hex_line(line), socket, entry));
        wbs[id].into_read = owner;
        reads[owner].crossings_pending++;
        if (!reads[owner].data_sent)
          reads[owner].took_wb = 1'b1;
        if (!reads[owner].data_sent && !wbs[id].sender_answered) begin
          reads[owner].crossed = 1'b1;
          reads[owner].crossing_data = 1'b0;
        end
        crossings++;
      end else begin
        claim_entry(entry, OWNER_WB, id, "WbGrant");
      end
      wbs[id].granted = 1'b1;
      wbs[id].grant_edge = edge_count;
      wbs[id].entry = entry;
      grant_edge_of[line] = edge_count;
      grant_crossed[line] = wbs[id].into_read >= 0;
      grant_ahead_of_answer[line] = wbs[id].into_read >= 0 && !wbs[id].sender_answered;
    endfunction

    // DATA ON fab_dat_out
    function void on_data_out(logic [47:0] header, line_data_t data, byte_mask_t mask);
      int socket;
      int key;
      int id;
      int entry;
      int state;
      line_t line;
      lane_mask_t skip;
      lane_mask_t wrong;
      logic [7:0] expected_snoop;
      socket = int'(header[6:4]);
      entry = int'(header[15:10]);
      state = int'(header[9:8]);
      key = txn_key(socket, header[31:16]);
      if (header[3:0] != DAT_DATA[3:0])
        fail($sformatf("fab_dat_out kind %0d", header[3:0]));
      if (header[47:44] != 0)
        fail($sformatf("data header 0x%012h has nonzero reserved bits", header));
      if (mask != FULL_MASK)
        fail($sformatf("fab_dat_out mask %h is not all ones", mask));
      if (!read_key.exists(key))
        fail($sformatf("data to socket %0d for transaction %0d, which has no read waiting", socket,
                       header[31:16]));
      id = read_key[key];
      if (reads[id].data_sent)
        fail($sformatf("second data flit for the read of %s by socket %0d", hex_line(reads[id].line),
                       socket));
      line = reads[id].line;

      // header fields
      if (header[43:32] != reads[id].attributes)
        fail($sformatf("data for %s carries attributes 0x%03h, request had 0x%03h", hex_line(line),
                       header[43:32], reads[id].attributes));
      expected_snoop = present & ~(8'(1) << socket);
      if (expected_snoop != 0 && !reads[id].snooped)
        fail($sformatf("data for %s sent without a snoop to %b", hex_line(line), expected_snoop));
      if (expected_snoop == 0 && reads[id].snooped)
        fail($sformatf("read of %s snooped with no other socket present", hex_line(line)));
      if (reads[id].snooped && entry != reads[id].entry)
        fail($sformatf("data for %s names entry %0d, snoop named %0d", hex_line(line), entry,
                       reads[id].entry));
      if (reads[id].entry < 0 || entry_owner_kind[entry] != OWNER_READ || entry_owner[entry] != id)
        claim_entry(entry, OWNER_READ, id, "data");
      reads[id].entry = entry;
      if (reads[id].answered != reads[id].snoop_mask)
        fail($sformatf("data for %s sent with answers %b of %b in", hex_line(line), reads[id].answered,
                       reads[id].snoop_mask));
      if (state != ((reads[id].op == OP_RD_SHARED && reads[id].shared) ? GRANT_S : GRANT_E))
        fail($sformatf("data for %s (opcode %0d, shared answer %0d) grants state %0d", hex_line(line),
                       reads[id].op, reads[id].shared, state));

      // service order and source
      foreach (line_reads[line][i]) begin
        int earlier;
        earlier = line_reads[line][i];
        if (earlier == id)
          break;
        if (!reads[earlier].acked)
          fail($sformatf("data for %s to socket %0d before the earlier read by socket %0d completed",
                         hex_line(line), socket, reads[earlier].socket));
      end
      if (reads[id].crossed) begin
        bit drained;
        if (!reads[id].crossing_data)
          fail($sformatf("data for %s sent before the crossing WbData arrived", hex_line(line)));
        drained = 1'b0;
        if (write_log.exists(line))
          foreach (write_log[line][i])
            if (write_log[line][i].at_edge > reads[id].crossing_data_edge &&
                lanes_differing(write_log[line][i].data, data, poison_of(line)) == 0)
              drained = 1'b1;
        if (!drained)
          fail($sformatf("crossing data for %s sent before memory accepted the merged line", hex_line(line)));
      end else if (reads[id].mem_read && !reads[id].dirty_answer && !reads[id].mem_returned) begin
        fail($sformatf("data for %s sent before its memory data returned", hex_line(line)));
      end

      // value
      skip = poison_of(line);
      wrong = lanes_differing(data, golden_of(line), skip);
      if (wrong != 0)
        fail($sformatf("data for %s to socket %0d differs from the line's value in lanes %b", hex_line(line),
                       socket, wrong));
      if (header[7] != (skip != 0))
        fail($sformatf("data for %s has poison %0d, expected %0d", hex_line(line), header[7], skip != 0));

      // lines that left while this one was ready, crossing lines aside
      if (ready_flit_bound > 0 && !reads[id].took_wb) begin
        if (reads_served - reads[id].served_at_ready > longint'(ready_flit_bound))
          fail($sformatf("data for %s to socket %0d left after %0d other data flits since it was ready in cycle %0d, more than %0d",
                         hex_line(line), socket, reads_served - reads[id].served_at_ready, reads[id].ready_edge,
                         ready_flit_bound));
        if (reads_served - reads[id].served_at_ready > ready_flits_worst)
          ready_flits_worst = reads_served - reads[id].served_at_ready;
      end

      reads[id].data_sent = 1'b1;
      reads[id].data_edge = edge_count;
      reads_served++;
      timings.push_back('{socket: socket, line: line, op: reads[id].op, accepted: reads[id].accepted,
                          snoop_edge: reads[id].snoop_edge, snooped: reads[id].snooped,
                          last_answer_edge: reads[id].last_answer_edge, data_edge: edge_count,
                          mem_read: reads[id].mem_read, dirty_answer: reads[id].dirty_answer});
      if (timings.size() > 64)
        void'(timings.pop_front());
    endfunction

    // ANSWERS AND COMPLETIONS ON fab_rsp_in
    function int read_of_entry(int entry);
      if (entry < ENTRIES && entry_owner_kind[entry] == OWNER_READ)
        if (read_active(entry_owner[entry]))
          return entry_owner[entry];
      return -1;
    endfunction

    function void take_answer(int socket, int entry, bit shared, bit dirty, string what, bit with_wb = 0);
      int id;
      id = read_of_entry(entry);
      if (id < 0 || !reads[id].snoop_mask[socket] || reads[id].answered[socket] || reads[id].data_sent)
        fail($sformatf("%s from socket %0d for entry %0d, which has no snoop waiting on it", what,
                       socket, entry));
      reads[id].ready_edge = edge_count;
      reads[id].served_at_ready = reads_served;
      reads[id].answered[socket] = 1'b1;
      reads[id].answered_wb[socket] = with_wb;
      reads[id].last_answer_edge = edge_count;
      if (shared)
        reads[id].shared = 1'b1;
      if (dirty) begin
        reads[id].dirty_answer = 1'b1;
        dirty_answers++;
      end
    endfunction

    function void on_response(logic [31:0] flit);
      int op;
      int socket;
      int entry;
      op = int'(flit[3:0]);
      socket = int'(flit[6:4]);
      entry = int'(flit[13:8]);
      case (op)
        RSP_I:    take_answer(socket, entry, 1'b0, 1'b0, "RspI");
        RSP_S:    take_answer(socket, entry, 1'b1, 1'b0, "RspS");
        RSP_I_WB: take_answer(socket, entry, 1'b0, 1'b0, "RspIWb", 1'b1);
        RSP_COMP_ACK: begin
          int id;
          id = read_of_entry(entry);
          if (id < 0 || reads[id].socket != socket || !reads[id].data_sent || reads[id].acked)
            fail($sformatf("bench: CompAck from socket %0d for entry %0d without data", socket, entry));
          reads[id].acked = 1'b1;
          reads[id].ack_edge = edge_count;
          ack_edge_of[reads[id].line] = edge_count;
          retire_read(id);
        end
        default:  fail($sformatf("bench: response opcode %0d sent", op));
      endcase
    endfunction

    // DIRTY DATA AND WRITEBACK DATA ON fab_dat_in
    function void on_data_in(logic [47:0] header, line_data_t data, byte_mask_t mask);
      int kind;
      int socket;
      int entry;
      bit poison;
      line_t line;
      kind = int'(header[3:0]);
      socket = int'(header[6:4]);
      poison = header[7];
      entry = int'(header[15:10]);
      if (kind == DAT_RSP_I_DATA || kind == DAT_RSP_S_DATA) begin
        int id;
        take_answer(socket, entry, kind == DAT_RSP_S_DATA, 1'b1, "dirty data");
        id = read_of_entry(entry);
        line = reads[id].line;
        if (mask != FULL_MASK)
          fail("bench: dirty data without a full mask");
        if (lanes_differing(data, golden_of(line), poison_of(line)) != 0)
          fail($sformatf("bench: dirty data of %s from socket %0d is not the line's value", hex_line(line),
                         socket));
        poison_lanes[line] = poison ? '1 : '0;
        push_history(line);
      end else if (kind == DAT_WB_DATA) begin
        int id;
        lane_mask_t lanes;
        int candidate;
        id = -1;
        if (wbs.first(candidate))
          do begin
            if (wbs[candidate].socket == socket && wbs[candidate].granted && wbs[candidate].entry == entry &&
                !wbs[candidate].data_in)
              id = candidate;
          end while (id < 0 && wbs.next(candidate));
        if (id < 0)
          fail($sformatf("bench: WbData from socket %0d for entry %0d without a grant", socket, entry));
        line = wbs[id].line;
        if (((data ^ golden_of(line)) & expand_mask(mask) & expand_lanes(~poison_of(line))) != 0)
          fail($sformatf("bench: WbData of %s is not the line's value", hex_line(line)));
        wb_key.delete(txn_key(socket, wbs[id].txn));
        wbs[id].data_in = 1'b1;
        wbs[id].data_edge = edge_count;
        wb_data_edge_of[line] = edge_count;
        wbs[id].mask = mask;
        wbs[id].poison = poison;
        wbs_stored++;
        wb_data_edges.push_back(edge_count);
        if (wb_data_edges.size() > 4096)
          void'(wb_data_edges.pop_front());
        lanes = poison_of(line);
        for (int lane = 0; lane < 8; lane++) begin
          if (&mask[8*lane +: 8])
            lanes[lane] = poison;
          else if (|mask[8*lane +: 8] && poison)
            lanes[lane] = 1'b1;
        end
        poison_lanes[line] = lanes;
        push_history(line);
        if (wbs[id].into_read >= 0 && reads.exists(wbs[id].into_read)) begin
          int read;
          read = wbs[id].into_read;
          reads[read].crossings_pending--;
          if (reads[read].mem_read && !reads[read].mem_returned && !reads[read].dirty_answer) begin
            reads[read].merge_waits = 1'b1;
            reads[read].merge_mask = mask;
            reads[read].merge_poison = poison;
          end
          if (reads[read].crossed && !reads[read].data_sent && !wbs[id].sender_answered) begin
            reads[read].crossing_data = 1'b1;
            reads[read].crossing_data_edge = edge_count;
          end
          retire_read(read);
        end
        retire_wb(id);
      end else begin
        fail($sformatf("bench: data kind %0d sent", kind));
      end
    endfunction

    function line_data_t expand_mask(byte_mask_t mask);
      line_data_t bits;
      for (int i = 0; i < 64; i++)
        bits[8*i +: 8] = {8{mask[i]}};
      return bits;
    endfunction

    function line_data_t expand_lanes(lane_mask_t lanes);
      line_data_t bits;
      for (int lane = 0; lane < 8; lane++)
        bits[64*lane +: 64] = {64{lanes[lane]}};
      return bits;
    endfunction

    // MEMORY PORT
    function void on_mem_command(logic [63:0] command);
      line_t line;
      int tag;
      line = command[55:22];
      tag = int'(command[15:8]);
      if (command[7:3] != 0 || command[63:56] != 0 || command[21:16] != 0)
        fail($sformatf("memory command 0x%016h has nonzero reserved bits", command));
      if (command[1:0] == MC_WRITE[1:0]) begin
        write_commands.push_back('{line: line, poison: command[2]});
        pair_writes();
      end else if (command[1:0] == MC_READ[1:0]) begin
        int owner;
        int kind;
        if (tag >= ENTRIES)
          fail($sformatf("memory read tag %0d is no tracker entry", tag));
        if (tag_busy[tag])
          fail($sformatf("memory read tag %0d reused before its data returned", tag));
        if (line_reading.exists(line) && line_reading[line])
          fail($sformatf("second memory read of %s while one is outstanding", hex_line(line)));
        owner = -1;
        kind = OWNER_NONE;
        if (entry_owner_kind[tag] == OWNER_READ && reads.exists(entry_owner[tag])) begin
          int id;
          id = entry_owner[tag];
          if (reads[id].line == line && !reads[id].mem_read) begin
            owner = id;
            kind = OWNER_READ;
            if (reads[id].done) begin
              // a late memory read holds the entry, so no later read of the line may have started
              if (line_reads.exists(line))
                foreach (line_reads[line][i])
                  if (reads[line_reads[line][i]].snooped)
                    fail($sformatf("read of %s started while an earlier read's memory read was not yet sent",
                                   hex_line(line)));
              reads[id].done = 1'b0;
            end
          end
        end else if (entry_owner_kind[tag] == OWNER_WB && wb_in_own_entry(entry_owner[tag])) begin
          int id;
          id = entry_owner[tag];
          if (wbs[id].line == line && wbs[id].data_in && wbs[id].mask != FULL_MASK && !wbs[id].fill_read) begin
            owner = id;
            kind = OWNER_WB;
          end
        end else if (line_reads.exists(line)) begin
          // a read with no one to snoop becomes known only by its memory read
          foreach (line_reads[line][i]) begin
            int id;
            id = line_reads[line][i];
            if (!reads[id].snooped && reads[id].entry < 0 && !reads[id].data_sent) begin
              owner = id;
              kind = OWNER_READ;
              claim_entry(tag, OWNER_READ, id, "memory read");
              reads[id].entry = tag;
              break;
            end
          end
        end
        if (owner < 0)
          fail($sformatf("memory read of %s with tag %0d, which no read or partial WB of that line holds",
                         hex_line(line), tag));
        if (kind == OWNER_READ)
          reads[owner].mem_read = 1'b1;
        else begin
          wbs[owner].fill_read = 1'b1;
          fill_reads++;
        end
        tag_busy[tag] = 1'b1;
        tag_owner_kind[tag] = kind;
        tag_owner[tag] = owner;
        line_reading[line] = 1'b1;

        // read commands sent since the read's snoop
        if (kind == OWNER_READ && read_commands_at_snoop.exists(owner)) begin
          longint passed;
          passed = read_commands - read_commands_at_snoop[owner];
          if (read_command_bound > 0) begin
            if (passed > longint'(read_command_bound))
              fail($sformatf("memory read of %s for socket %0d passed by %0d other read commands since its snoop, more than %0d",
                             hex_line(line), reads[owner].socket, passed, read_command_bound));
            if (passed > read_commands_worst)
              read_commands_worst = passed;
          end
          read_commands_at_snoop.delete(owner);
        end
        read_commands++;
      end else begin
        fail($sformatf("memory command opcode %0d", command[1:0]));
      end
    endfunction

    function void on_mem_write_data(line_data_t data);
      write_beats.push_back(data);
      pair_writes();
    endfunction

    function void pair_writes();
      while (write_commands.size() > 0 && write_beats.size() > 0) begin
        write_command_t command;
        line_data_t data;
        lane_mask_t skip;
        bit known;
        command = write_commands.pop_front();
        data = write_beats.pop_front();
        if (!(home_written.exists(command.line) && home_written[command.line]))
          fail($sformatf("memory write of %s, which the block never received dirty", hex_line(command.line)));
        skip = poison_of(command.line);
        known = 1'b0;
        foreach (home_history[command.line][i])
          if (lanes_differing(data, home_history[command.line][i], skip) == 0)
            known = 1'b1;
        if (!known)
          fail($sformatf("memory write of %s carries data the line never held", hex_line(command.line)));
        if (command.poison != (skip != 0))
          fail($sformatf("memory write of %s has poison %0d, expected %0d", hex_line(command.line),
                         command.poison, skip != 0));
        memory[command.line] = data;
        memory_poison[command.line] = command.poison ? skip : '0;
        write_log[command.line].push_back('{at_edge: edge_count, data: data});
        write_edge_of[command.line] = edge_count;
        if (write_log[command.line].size() > 4)
          void'(write_log[command.line].pop_front());
        memory_writes++;
      end
    endfunction

    // Every lane that a WB's mask does not wholly cover keeps the poison of its base, and a
    // poisoned WbData poisons every lane it touches.
    function lane_mask_t merged_poison(lane_mask_t base, byte_mask_t mask, bit poison);
      return (base & ~lanes_covered(mask)) | (poison ? lanes_touched(mask) : '0);
    endfunction

    // A poisoned memory beat counts as a line whose every lane is uncorrectable. It sets the
    // home's poison only where the line takes the memory data: a fill, or the base of a merge.
    function void on_mem_return(int tag, bit poison);
      int owner;
      if (!tag_busy[tag])
        fail($sformatf("bench: memory data returned for idle tag %0d", tag));
      tag_busy[tag] = 1'b0;
      owner = tag_owner[tag];
      if (tag_owner_kind[tag] == OWNER_READ && reads.exists(owner)) begin
        line_reading[reads[owner].line] = 1'b0;
        if (!reads[owner].dirty_answer) begin
          if (reads[owner].merge_waits)
            poison_lanes[reads[owner].line] = merged_poison(poison ? '1 : '0, reads[owner].merge_mask,
                                                            reads[owner].merge_poison);
          else
            poison_lanes[reads[owner].line] = poison ? '1 : '0;
        end
        reads[owner].mem_returned = 1'b1;
        reads[owner].mem_return_edge = edge_count;
        if (!reads[owner].dirty_answer) begin
          reads[owner].ready_edge = edge_count;
          reads[owner].served_at_ready = reads_served;
        end
        mem_return_edge_of[reads[owner].line] = edge_count;
        if (reads[owner].acked && !read_key.exists(txn_key(reads[owner].socket, reads[owner].txn)) &&
            reads[owner].crossings_pending == 0)
          reads.delete(owner);
        else
          retire_read(owner);
      end else if (tag_owner_kind[tag] == OWNER_WB && wbs.exists(owner)) begin
        line_reading[wbs[owner].line] = 1'b0;
        poison_lanes[wbs[owner].line] = merged_poison(poison ? '1 : '0, wbs[owner].mask, wbs[owner].poison);
        wbs[owner].fill_returned = 1'b1;
        retire_wb(owner);
      end
    endfunction

    // FINAL MEMORY IMAGE
    function int check_memory(bit held_dirty[line_t]);
      line_t line;
      int checked;
      checked = 0;
      if (memory.first(line))
        do begin
          if (!golden.exists(line))
            golden[line] = initial_line(line);
        end while (memory.next(line));
      if (golden.first(line))
        do begin
          lane_mask_t skip;
          lane_mask_t wrong;
          if (!(held_dirty.exists(line) && held_dirty[line])) begin
            skip = poison_of(line);
            if (memory_poison.exists(line))
              skip |= memory_poison[line];
            wrong = lanes_differing(memory_of(line), golden_of(line), skip);
            if (wrong != 0)
              fail($sformatf("memory holds a stale %s after the final drain (lanes %b)", hex_line(line), wrong));
            checked++;
          end
        end while (golden.next(line));
      return checked;
    endfunction

  endclass

  ha_reference reference = new();

endpackage
