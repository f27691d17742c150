package ha_socket_pkg;
  import ha_tb_pkg::*;
  import ha_ref_model::*;

  typedef enum int {LINE_I, LINE_S, LINE_E, LINE_O, LINE_M} line_state_e;

  typedef struct {
    line_state_e state;
    line_data_t  data;
    byte_mask_t  dirty;                   // bytes newer than the home's copy
    bit          poison;
  } cache_line_t;

  typedef enum int {REQUEST_READ, REQUEST_WB} request_kind_e;

  typedef struct {
    request_kind_e kind;
    int            op;
    line_t         line;
    byte_mask_t    extra_mask;            // WB: bytes sent beyond the dirty ones
    bit            full;                  // WB: send every byte
    int            poison;                // WB: -1 follows the copy, else forced
    longint        not_before;
  } request_t;

  typedef enum int {ACTION_SNOOP, ACTION_GRANT, ACTION_DATA, ACTION_COMP_ACK, ACTION_WB_DATA, ACTION_ANSWER,
                    ACTION_DIRTY_ANSWER} action_kind_e;

  typedef struct {
    action_kind_e kind;
    longint       due;
    longint       order;
    logic [95:0]  flit;
    logic [47:0]  header;
    line_data_t   data;
  } action_t;

  typedef struct {
    int          op;
    logic [15:0] txn;
    longint      issued;
    bit          data_seen;
  } read_state_t;

  typedef struct {
    logic [15:0] txn;
    line_data_t  data;
    byte_mask_t  mask;
    bit          poison;
    bit          granted;
    int          entry;
  } wb_state_t;

  // INBOUND FABRIC QUEUES
  // Every socket's flits wait here, in the order they were made, for the mesh stop to send them.
  typedef struct {
    logic [95:0] flit;
    int          socket;
  } request_item_t;

  typedef struct {
    logic [47:0] header;
    line_data_t  data;
    byte_mask_t  mask;
  } data_item_t;

  request_item_t read_queue[$];
  request_item_t wb_queue[$];
  logic [31:0]   response_queue[$];
  data_item_t    data_queue[$];

  class ha_socket;
    int             id;
    socket_timing_t timing;
    int             traffic_pct;
    line_t          pool[$];
    int             store_pct;
    int             wb_pct;
    int             partial_pct;
    int             upgrade_pct;
    int             max_outstanding;
    int             answer_hold;          // edges a snoop answer waits in the link after the state changes

    cache_line_t    cache[line_t];
    read_state_t    reads[line_t];
    wb_state_t      wbs[line_t];
    request_t       requests[$];
    action_t        actions[$];
    longint         action_order;
    logic [15:0]    next_txn;
    longint         data_edge[line_t];    // when the last data for a line arrived

    longint         reads_done;
    longint         wbs_done;
    longint         snoops_seen;
    longint         rsp_i_wb_sent;

    function new(int socket);
      id = socket;
      timing = '{snoop_min: 12, snoop_max: 12, grant_min: 1, grant_max: 1, wb_data_min: 1, wb_data_max: 1,
                 comp_ack_min: 8, comp_ack_max: 8};
      traffic_pct = 0;
      store_pct = 40;
      wb_pct = 30;
      partial_pct = 50;
      upgrade_pct = 20;
      max_outstanding = 12;
      answer_hold = 0;
      action_order = 0;
      next_txn = 16'(socket * 4099);
      reads_done = 0;
      wbs_done = 0;
      snoops_seen = 0;
      rsp_i_wb_sent = 0;
    endfunction

    // A core reset drops every transaction, and the sockets start again with empty caches.
    function void reset();
      cache.delete();
      reads.delete();
      wbs.delete();
      requests.delete();
      actions.delete();
      data_edge.delete();
    endfunction

    function line_state_e state_of(line_t line);
      if (cache.exists(line))
        return cache[line].state;
      return LINE_I;
    endfunction

    function bit holds_dirty(line_t line);
      return state_of(line) == LINE_M || state_of(line) == LINE_O;
    endfunction

    // Both sides of exists() && wbs[line] may be evaluated, and the second creates the line.
    function bit wb_waits_grant(line_t line);
      if (!wbs.exists(line))
        return 1'b0;
      return !wbs[line].granted;
    endfunction

    function bit busy_line(line_t line);
      return reads.exists(line) || wbs.exists(line);
    endfunction

    function bit idle();
      return requests.size() == 0 && reads.num() == 0 && wbs.num() == 0 && actions.size() == 0;
    endfunction

    function int outstanding();
      return reads.num() + wbs.num();
    endfunction

    function int queued(request_kind_e kind);
      int total;
      total = 0;
      foreach (requests[i])
        if (requests[i].kind == kind)
          total++;
      return total;
    endfunction

    function void add_dirty_lines(ref bit held[line_t]);
      foreach (cache[line])
        if (cache[line].state == LINE_M || cache[line].state == LINE_O)
          held[line] = 1'b1;
    endfunction

    // TEST INTERFACE
    function void preload(line_t line, line_state_e state, line_data_t data, byte_mask_t dirty);
      cache[line] = '{state: state, data: data, dirty: dirty, poison: 1'b0};
      if (state == LINE_M || state == LINE_O || state == LINE_E)
        reference.note_store(line, data);
    endfunction

    // an owned line made dirty in a few bytes of a few lanes
    function void preload_dirty(line_t line, int lanes);
      line_data_t data;
      byte_mask_t dirty;
      data = reference.golden_of(line);
      dirty = '0;
      for (int i = 0; i < lanes; i++)
        dirty |= random_bytes_in_lane(random_below(8));
      data = merge_line(data, random_line(), dirty);
      preload(line, LINE_M, data, dirty);
    endfunction

    function void read(line_t line, int op, longint not_before = 0);
      data_edge.delete(line);
      requests.push_back('{kind: REQUEST_READ, op: op, line: line, extra_mask: '0, full: 0, poison: -1,
                           not_before: not_before});
    endfunction

    function void writeback(line_t line, bit full = 1, byte_mask_t extra_mask = '0, int poison = -1,
                            longint not_before = 0);
      requests.push_back('{kind: REQUEST_WB, op: OP_WB, line: line, extra_mask: extra_mask, full: full,
                           poison: poison, not_before: not_before});
    endfunction

    // a request with an opcode the block ignores, sent from the read pool
    function void send_other(int op);
      read_queue.push_back('{flit: request_flit(op, id, next_txn, line_t'({random32(), random32()}), attributes()),
                             socket: id});
      next_txn++;
    endfunction

    function void store(line_t line, byte_mask_t mask = '0);
      line_data_t data;
      if (state_of(line) != LINE_E && state_of(line) != LINE_M)
        fail($sformatf("bench: socket %0d stores to %s in state %s", id, hex_line(line), state_of(line).name()));
      if (mask == 0)
        mask = random_bytes_in_lane(random_below(8));
      data = merge_line(cache[line].data, random_line(), mask);
      cache[line].data = data;
      cache[line].dirty |= mask;
      cache[line].state = LINE_M;
      reference.note_store(line, data);
    endfunction

    // DELIVERIES FROM THE MESH STOP
    // An action due at edge e is done in the cycle after it, so its flit is sampled at e + 1.
    function void schedule(action_kind_e kind, longint due, logic [95:0] flit, logic [47:0] header,
                           line_data_t data);
      action_t action;
      action = '{kind: kind, due: due, order: action_order, flit: flit, header: header, data: data};
      action_order++;
      actions.push_back(action);
    endfunction

    function void receive_snoop(logic [95:0] flit, longint at_edge);
      schedule(ACTION_SNOOP, at_edge + random_range(timing.snoop_min, timing.snoop_max) - 1, flit, '0, '0);
    endfunction

    function void receive_grant(logic [31:0] flit, longint at_edge);
      schedule(ACTION_GRANT, at_edge + random_range(timing.grant_min, timing.grant_max) - 1, 96'(flit), '0, '0);
    endfunction

    function void receive_data(logic [47:0] header, line_data_t data, longint at_edge);
      schedule(ACTION_DATA, at_edge, '0, header, data);
    endfunction

    // CYCLE STEP
    function void step();
      bit again;
      again = 1'b1;
      while (again) begin
        int pick;
        again = 1'b0;
        pick = -1;
        foreach (actions[i])
          if (actions[i].due <= longint'(edge_count) &&
              (pick < 0 || actions[i].due < actions[pick].due ||
               (actions[i].due == actions[pick].due && actions[i].order < actions[pick].order)))
            pick = i;
        if (pick >= 0) begin
          action_t action;
          action = actions[pick];
          actions.delete(pick);
          perform(action);
          again = 1'b1;
        end
      end
      if (traffic_pct > 0)
        make_traffic();
      issue_requests();
    endfunction

    function void perform(action_t action);
      case (action.kind)
        ACTION_SNOOP:    answer_snoop(action.flit);
        ACTION_GRANT:    take_grant(action.flit[31:0]);
        ACTION_DATA:     take_data(action.header, action.data);
        ACTION_COMP_ACK: response_queue.push_back(response_flit(RSP_COMP_ACK, id, int'(action.flit[5:0])));
        ACTION_WB_DATA:  send_wb_data(action.flit[33:0]);
        ACTION_ANSWER:   response_queue.push_back(action.flit[31:0]);
        ACTION_DIRTY_ANSWER:
          data_queue.push_back('{header: action.header, data: action.data, mask: FULL_MASK});
      endcase
    endfunction

    function void answer_snoop(logic [95:0] flit);
      line_t line;
      int entry;
      bit invalidate;
      line_state_e state;
      line = flit[71:38];
      entry = int'(flit[21:16]);
      invalidate = flit[3:0] == OP_SNP_INV[3:0];
      snoops_seen++;
      if (wb_waits_grant(line)) begin
        send_answer(response_flit(RSP_I_WB, id, entry));
        rsp_i_wb_sent++;
        return;
      end
      state = state_of(line);
      if (state == LINE_M || state == LINE_O) begin
        send_dirty_answer(data_header(invalidate ? DAT_RSP_I_DATA : DAT_RSP_S_DATA, id, cache[line].poison, entry),
                          cache[line].data);
        if (invalidate) begin
          cache.delete(line);
        end else begin
          cache[line].state = LINE_O;
          cache[line].dirty = '0;
        end
      end else if ((state == LINE_E || state == LINE_S) && !invalidate) begin
        send_answer(response_flit(RSP_S, id, entry));
        cache[line].state = LINE_S;
      end else begin
        send_answer(response_flit(RSP_I, id, entry));
        cache.delete(line);
      end
    endfunction

    // A held answer leaves the socket late, so the socket's next requests can overtake it.
    function void send_answer(logic [31:0] flit);
      if (answer_hold > 0)
        schedule(ACTION_ANSWER, edge_count + answer_hold, 96'(flit), '0, '0);
      else
        response_queue.push_back(flit);
    endfunction

    function void send_dirty_answer(logic [47:0] header, line_data_t data);
      if (answer_hold > 0)
        schedule(ACTION_DIRTY_ANSWER, edge_count + answer_hold, '0, header, data);
      else
        data_queue.push_back('{header: header, data: data, mask: FULL_MASK});
    endfunction

    function void take_grant(logic [31:0] flit);
      line_t line;
      bit found;
      found = 1'b0;
      foreach (wbs[candidate])
        if (!found && !wbs[candidate].granted && wbs[candidate].txn == flit[31:16]) begin
          line = candidate;
          found = 1'b1;
        end
      if (!found)
        fail($sformatf("socket %0d got a WbGrant for transaction %0d, which it has not sent", id, flit[31:16]));
      wbs[line].granted = 1'b1;
      wbs[line].entry = int'(flit[13:8]);
      schedule(ACTION_WB_DATA, edge_count + random_range(timing.wb_data_min, timing.wb_data_max), 96'(line), '0, '0);
    endfunction

    function void send_wb_data(line_t line);
      line_data_t data;
      data = wbs[line].data;
      // bytes outside the mask are ignored by the block, so they carry noise
      if (knobs.noise)
        data = merge_line(random_line(), data, wbs[line].mask);
      data_queue.push_back('{header: data_header(DAT_WB_DATA, id, wbs[line].poison, wbs[line].entry) |
                                     (knobs.noise ? noise_header() : '0),
                             data: data, mask: wbs[line].mask});
      wbs.delete(line);
      wbs_done++;
    endfunction

    function logic [47:0] noise_header();
      logic [47:0] noise;
      noise = '0;
      noise[9:8] = 2'(random32());
      noise[31:16] = 16'(random32());
      noise[47:32] = 16'(random32());
      return noise;
    endfunction

    function void take_data(logic [47:0] header, line_data_t data);
      line_t line;
      bit found;
      found = 1'b0;
      foreach (reads[candidate])
        if (!found && !reads[candidate].data_seen && reads[candidate].txn == header[31:16]) begin
          line = candidate;
          found = 1'b1;
        end
      if (!found)
        fail($sformatf("socket %0d got data for transaction %0d, which it has not asked for", id, header[31:16]));
      cache[line] = '{state: header[9:8] == 2'(GRANT_S) ? LINE_S : LINE_E, data: data, dirty: '0,
                      poison: header[7]};
      data_edge[line] = edge_count;
      reads.delete(line);
      reads_done++;
      schedule(ACTION_COMP_ACK, edge_count + random_range(timing.comp_ack_min, timing.comp_ack_max) - 1,
               96'(header[15:10]), '0, '0);
    endfunction

    // REQUESTS
    function bit request_ready(request_t request);
      if (request.not_before > longint'(edge_count))
        return 1'b0;
      // no request for a line whose own WB still waits for its grant, and no WB or second
      // read of a line whose own read still waits for its data
      if (wb_waits_grant(request.line))
        return 1'b0;
      if (reads.exists(request.line))
        return 1'b0;
      if (request.kind == REQUEST_WB && wbs.exists(request.line))
        return 1'b0;
      return 1'b1;
    endfunction

    function void issue_requests();
      while (requests.size() > 0 && request_ready(requests[0])) begin
        request_t request;
        request = requests.pop_front();
        if (request.kind == REQUEST_READ)
          issue_read(request);
        else
          issue_wb(request);
      end
    endfunction

    function logic [11:0] attributes();
      return 12'(random32());
    endfunction

    function void issue_read(request_t request);
      line_state_e state;
      logic [95:0] flit;
      state = state_of(request.line);
      if (state == LINE_E || state == LINE_M)
        fail($sformatf("bench: socket %0d reads %s, which it owns", id, hex_line(request.line)));
      if (wb_waits_grant(request.line))
        fail($sformatf("bench: socket %0d reads %s while its WB of it awaits the grant", id, hex_line(request.line)));
      reads[request.line] = '{op: request.op, txn: next_txn, issued: edge_count, data_seen: 0};
      flit = request_flit(request.op, id, next_txn, request.line, attributes());
      if (knobs.noise) begin
        flit[37:32] = 6'(random32());
        flit[15:7] = 9'(random32());
        flit[95:84] = 12'(random32());
      end
      read_queue.push_back('{flit: flit, socket: id});
      next_txn++;
    endfunction

    function void issue_wb(request_t request);
      line_state_e state;
      byte_mask_t mask;
      logic [95:0] flit;
      state = state_of(request.line);
      if (state == LINE_I)
        fail($sformatf("bench: socket %0d writes back %s in state %s", id, hex_line(request.line), state.name()));
      if (reads.exists(request.line))
        fail($sformatf("bench: socket %0d writes back %s while its read of it awaits data", id,
                       hex_line(request.line)));
      mask = request.full ? FULL_MASK : (cache[request.line].dirty | request.extra_mask);
      wbs[request.line] = '{txn: next_txn, data: cache[request.line].data, mask: mask,
                            poison: request.poison < 0 ? cache[request.line].poison : request.poison[0],
                            granted: 0, entry: -1};
      cache.delete(request.line);
      flit = request_flit(OP_WB, id, next_txn, request.line, attributes());
      if (knobs.noise) begin
        flit[37:32] = 6'(random32());
        flit[15:7] = 9'(random32());
        flit[95:84] = 12'(random32());
      end
      wb_queue.push_back('{flit: flit, socket: id});
      next_txn++;
    endfunction

    // RANDOM TRAFFIC
    function void make_traffic();
      line_t line;
      line_state_e state;
      if (pool.size() == 0 || !chance(traffic_pct) || outstanding() + requests.size() >= max_outstanding)
        return;
      line = pool[random_below(pool.size())];
      if (busy_line(line))
        return;
      foreach (requests[i])
        if (requests[i].line == line)
          return;
      state = state_of(line);
      case (state)
        LINE_I:
          read(line, chance(50) ? OP_RD_SHARED : OP_RD_UNIQUE);
        LINE_S:
          if (chance(upgrade_pct))
            read(line, chance(50) ? OP_UPGRADE : OP_RD_UNIQUE);
        LINE_O:
          if (chance(wb_pct))
            writeback(line, !chance(partial_pct), partial_extra());
          else if (chance(upgrade_pct))
            read(line, OP_UPGRADE);
        default: begin
          if (chance(store_pct))
            store(line);
          else if (chance(wb_pct))
            writeback(line, !chance(partial_pct), partial_extra());
        end
      endcase
    endfunction

    function byte_mask_t partial_extra();
      case (random_below(4))
        0: return '0;
        1: return random_bytes_in_lane(random_below(8));
        2: return byte_mask_t'({random32(), random32()});
        default: return 64'hFF << (8 * random_below(8));
      endcase
    endfunction

  endclass

  ha_socket sockets[SOCKETS];

  function automatic void make_sockets();
    for (int s = 0; s < SOCKETS; s++)
      if (sockets[s] == null)
        sockets[s] = new(s);
  endfunction

  function automatic void reset_fabric();
    read_queue.delete();
    wb_queue.delete();
    response_queue.delete();
    data_queue.delete();
    for (int s = 0; s < SOCKETS; s++)
      sockets[s].reset();
  endfunction

  function automatic bit sockets_idle();
    for (int s = 0; s < SOCKETS; s++)
      if (!sockets[s].idle())
        return 1'b0;
    return read_queue.size() == 0 && wb_queue.size() == 0 && response_queue.size() == 0 &&
           data_queue.size() == 0;
  endfunction

endpackage
