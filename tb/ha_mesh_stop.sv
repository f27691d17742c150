module ha_mesh_stop
  import ha_tb_pkg::*;
  import ha_socket_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  output logic         fab_req_in_valid,
  output logic [95:0]  fab_req_in_flit,
  input  logic [1:0]   fab_req_in_credit,
  input  logic         fab_req_out_valid,
  input  logic [95:0]  fab_req_out_flit,
  output logic         fab_req_out_credit,

  output logic         fab_rsp_in_valid,
  output logic [31:0]  fab_rsp_in_flit,
  input  logic         fab_rsp_in_credit,
  input  logic         fab_rsp_out_valid,
  input  logic [31:0]  fab_rsp_out_flit,
  output logic         fab_rsp_out_credit,

  output logic         fab_dat_in_valid,
  output logic [47:0]  fab_dat_in_hdr,
  output logic [511:0] fab_dat_in_data,
  output logic [63:0]  fab_dat_in_mask,
  input  logic         fab_dat_in_credit,
  input  logic         fab_dat_out_valid,
  input  logic [47:0]  fab_dat_out_hdr,
  input  logic [511:0] fab_dat_out_data,
  input  logic [63:0]  fab_dat_out_mask,
  output logic         fab_dat_out_credit
);

  localparam int CREDIT_START = 11;     // first edge of the return after a reset, as the block's own

  // CREDITS HELD FROM THE BLOCK
  int held_read = 0;
  int held_wb = 0;
  int held_rsp = 0;
  int held_dat = 0;

  // CREDITS THE BLOCK HOLDS FROM US
  int          block_credits[3] = '{default: 0};
  int          initial_left[3] = '{default: 0};
  longint      credit_due[3][$];
  bit          prefer_wb = 0;
  longint      since_release = 0;
  longint      requests_sent = 0;
  longint      edge_here = 0;             // this edge, counted here to stay clear of other blocks
  int          extra_pulses[3] = '{default: 0};
  longint      flits_seen[3] = '{default: 0};
  int          pulses_lost = 0;
  int          data_credits_kept = 0;     // held back while knobs.dat_out_lent is set

  // INBOUND POOLS SINCE THE RELEASE
  // read, WB, response and data pools: credit pulses taken and flits sent
  int          pool_pulses[4] = '{default: 0};
  int          pool_flits[4] = '{default: 0};

  initial make_sockets();

  // OUTBOUND FLITS AND INBOUND CREDITS
  always @(posedge clk) begin
    edge_here++;
    if (!rst_n) begin
      held_read = 0;
      held_wb = 0;
      held_rsp = 0;
      held_dat = 0;
      since_release = -1;
      for (int c = 0; c < 3; c++) begin
        block_credits[c] = 0;
        credit_due[c].delete();
      end
      data_credits_kept = 0;
      foreach (pool_pulses[p]) begin
        pool_pulses[p] = 0;
        pool_flits[p] = 0;
      end
      initial_left[0] = knobs.req_out_credits;
      initial_left[1] = knobs.rsp_out_credits;
      initial_left[2] = knobs.dat_out_credits;
    end else begin
      since_release++;
      if (fab_req_out_valid) begin
        take_flit(0, "snoop");
        for (int s = 0; s < SOCKETS; s++)
          if (fab_req_out_flit[8 + s])
            sockets[s].receive_snoop(fab_req_out_flit, edge_here);
      end
      if (fab_rsp_out_valid) begin
        take_flit(1, "grant");
        sockets[fab_rsp_out_flit[6:4]].receive_grant(fab_rsp_out_flit, edge_here);
      end
      if (fab_dat_out_valid) begin
        take_flit(2, "data");
        sockets[fab_dat_out_hdr[6:4]].receive_data(fab_dat_out_hdr, fab_dat_out_data, edge_here);
      end

      held_read += int'(fab_req_in_credit[0]);
      held_wb += int'(fab_req_in_credit[1]);
      held_rsp += int'(fab_rsp_in_credit);
      held_dat += int'(fab_dat_in_credit);
      pool_pulses[0] += int'(fab_req_in_credit[0]);
      pool_pulses[1] += int'(fab_req_in_credit[1]);
      pool_pulses[2] += int'(fab_rsp_in_credit);
      pool_pulses[3] += int'(fab_dat_in_credit);
      if (held_read > POOL_CREDITS || held_wb > POOL_CREDITS || held_rsp > POOL_CREDITS ||
          held_dat > POOL_CREDITS)
        fail($sformatf("block returned more than %0d credits to a pool (read %0d, WB %0d, response %0d, data %0d)",
                       POOL_CREDITS, held_read, held_wb, held_rsp, held_dat));
    end
  end

  function automatic void take_flit(int channel, string what);
    flits_seen[channel]++;
    block_credits[channel]--;
    if (block_credits[channel] < 0)
      fail($sformatf("%s flit sent on an outbound channel without a credit", what));
    credit_due[channel].push_back(edge_here +
                                  longint'(random_range(knobs.credit_delay_min, knobs.credit_delay_max)));
  endfunction

  // INBOUND FLITS AND OUTBOUND CREDITS
  always @(negedge clk) begin
    if (!rst_n) begin
      drive_idle();
      fab_req_out_credit <= 1'b0;
      fab_rsp_out_credit <= 1'b0;
      fab_dat_out_credit <= 1'b0;
    end else begin
      for (int s = 0; s < SOCKETS; s++)
        sockets[s].step();
      drive_idle();
      if (!chance(knobs.inbound_stall_pct)) begin
        send_request();
        send_response();
        send_data();
      end
      fab_req_out_credit <= credit_pulse(0);
      fab_rsp_out_credit <= credit_pulse(1);
      fab_dat_out_credit <= credit_pulse(2);
    end
  end

  // pulses beyond the credits taken, to show that one past 15 is lost
  function automatic void give_credits(int channel, int count);
    extra_pulses[channel] += count;
  endfunction

  // one held credit goes back at once, and the others stay held
  function automatic void return_credit(int channel);
    void'(credit_due[channel].pop_front());
    extra_pulses[channel]++;
  endfunction

  // The block's counters start at 0, and our own return follows the block's timing after a reset.
  function automatic logic credit_pulse(int channel);
    longint next_edge;
    next_edge = since_release + 1;
    if (initial_left[channel] > 0) begin
      if (next_edge < CREDIT_START)
        return 1'b0;
      initial_left[channel]--;
      return count_pulse(channel);
    end
    if (extra_pulses[channel] > 0) begin
      extra_pulses[channel]--;
      return count_pulse(channel);
    end
    if (channel == 2 && data_credits_kept > 0 &&
        (knobs.dat_out_lent == 0 || block_credits[2] + credit_due[2].size() < knobs.dat_out_lent)) begin
      data_credits_kept--;
      return count_pulse(channel);
    end
    if (!knobs.hold_credit_returns && credit_due[channel].size() > 0 &&
        credit_due[channel][0] <= longint'(edge_count) + 1) begin
      void'(credit_due[channel].pop_front());
      if (channel == 2 && knobs.dat_out_lent > 0 &&
          block_credits[2] + credit_due[2].size() >= knobs.dat_out_lent) begin
        data_credits_kept++;
        return 1'b0;
      end
      return count_pulse(channel);
    end
    return 1'b0;
  endfunction

  // a counter already at 15 loses the pulse
  function automatic logic count_pulse(int channel);
    if (block_credits[channel] >= 15)
      pulses_lost++;
    else
      block_credits[channel]++;
    return 1'b1;
  endfunction

  function automatic void drive_idle();
    fab_req_in_valid <= 1'b0;
    fab_rsp_in_valid <= 1'b0;
    fab_dat_in_valid <= 1'b0;
    if (knobs.noise) begin
      fab_req_in_flit <= {random32(), random64()};
      fab_rsp_in_flit <= random32();
      fab_dat_in_hdr <= 48'(random64());
      fab_dat_in_data <= random_line();
      fab_dat_in_mask <= random64();
    end else begin
      fab_req_in_flit <= '0;
      fab_rsp_in_flit <= '0;
      fab_dat_in_hdr <= '0;
      fab_dat_in_data <= '0;
      fab_dat_in_mask <= '0;
    end
  endfunction

  // Reads and WBs take turns when both pools have credit, so a steady mix stays even.
  // With request slots, reads go only in even cycles and WBs only in odd ones, and a slot
  // whose class has nothing to send stays empty. The flit driven here is sampled at the next
  // edge, which names its cycle.
  function automatic void send_request();
    bit read_ok;
    bit wb_ok;
    bit even_cycle;
    request_item_t item;
    read_ok = read_queue.size() > 0 && held_read > 0;
    wb_ok = wb_queue.size() > 0 && held_wb > 0;
    if (knobs.request_slots) begin
      even_cycle = (edge_count + 1 - release_edge) % 2 == 0;
      read_ok = read_ok && even_cycle;
      wb_ok = wb_ok && !even_cycle;
    end
    if (!read_ok && !wb_ok)
      return;
    if (wb_ok && (!read_ok || prefer_wb)) begin
      item = wb_queue.pop_front();
      held_wb--;
      pool_flits[1]++;
      prefer_wb = 1'b0;
    end else begin
      item = read_queue.pop_front();
      held_read--;
      pool_flits[0]++;
      prefer_wb = 1'b1;
    end
    fab_req_in_valid <= 1'b1;
    fab_req_in_flit <= item.flit;
    requests_sent++;
  endfunction

  function automatic void send_response();
    logic [31:0] flit;
    if (response_queue.size() == 0 || held_rsp == 0)
      return;
    flit = response_queue.pop_front();
    if (knobs.noise) begin
      flit[7] = random32() % 2 == 1;
      flit[31:14] = 18'(random32());
    end
    held_rsp--;
    pool_flits[2]++;
    fab_rsp_in_valid <= 1'b1;
    fab_rsp_in_flit <= flit;
  endfunction

  function automatic void send_data();
    data_item_t item;
    if (data_queue.size() == 0 || held_dat == 0)
      return;
    item = data_queue.pop_front();
    held_dat--;
    pool_flits[3]++;
    fab_dat_in_valid <= 1'b1;
    fab_dat_in_hdr <= item.header;
    fab_dat_in_data <= item.data;
    fab_dat_in_mask <= item.mask;
  endfunction

endmodule
