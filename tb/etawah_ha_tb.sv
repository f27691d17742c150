`timescale 1ns/1ps

module etawah_ha_tb;
  import ha_tb_pkg::*;
  import ha_ref_model::*;
  import ha_socket_pkg::*;

  // CLOCKS AND RESETS
  real  period_ns = 1.176;
  real  hclk_period_ns = 5.0;
  real  watchdog_ns = 150000.0;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  realtime core_release_time = 0.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge rst_n)
    core_release_time = $realtime;

  // hclk starts with an odd offset, so its edges drift against clk
  initial begin
    #(1.37);
    forever #(hclk_period_ns / 2.0) hclk = ~hclk;
  end

  // PORTS
  logic         test_mode = 1'b0;
  logic         test_se = 1'b0;
  logic [16:0]  test_si = '0;
  logic [16:0]  test_so;

  logic         fab_req_in_valid;
  logic [95:0]  fab_req_in_flit;
  logic [1:0]   fab_req_in_credit;
  logic         fab_req_out_valid;
  logic [95:0]  fab_req_out_flit;
  logic         fab_req_out_credit;
  logic         fab_rsp_in_valid;
  logic [31:0]  fab_rsp_in_flit;
  logic         fab_rsp_in_credit;
  logic         fab_rsp_out_valid;
  logic [31:0]  fab_rsp_out_flit;
  logic         fab_rsp_out_credit;
  logic         fab_dat_in_valid;
  logic [47:0]  fab_dat_in_hdr;
  logic [511:0] fab_dat_in_data;
  logic [63:0]  fab_dat_in_mask;
  logic         fab_dat_in_credit;
  logic         fab_dat_out_valid;
  logic [47:0]  fab_dat_out_hdr;
  logic [511:0] fab_dat_out_data;
  logic [63:0]  fab_dat_out_mask;
  logic         fab_dat_out_credit;

  logic         mc_cmd_valid;
  logic [63:0]  mc_cmd;
  logic         mc_cmd_ready;
  logic         mc_wdata_valid;
  logic [511:0] mc_wdata;
  logic         mc_wdata_ready;
  logic         mc_rdata_valid;
  logic [511:0] mc_rdata;
  logic [7:0]   mc_rdata_tag;
  logic         mc_rdata_poison;
  logic         mc_rdata_ready;

  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  // the block is the only slave, so the bus's ready is its own
  assign ahb_hready = ahb_hreadyout;

  // DESIGN
  etawah_ha dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .hclk               (hclk),
    .hresetn            (hresetn),
    .test_mode          (test_mode),
    .test_se            (test_se),
    .test_si            (test_si),
    .test_so            (test_so),
    .fab_req_in_valid   (fab_req_in_valid),
    .fab_req_in_flit    (fab_req_in_flit),
    .fab_req_in_credit  (fab_req_in_credit),
    .fab_req_out_valid  (fab_req_out_valid),
    .fab_req_out_flit   (fab_req_out_flit),
    .fab_req_out_credit (fab_req_out_credit),
    .fab_rsp_in_valid   (fab_rsp_in_valid),
    .fab_rsp_in_flit    (fab_rsp_in_flit),
    .fab_rsp_in_credit  (fab_rsp_in_credit),
    .fab_rsp_out_valid  (fab_rsp_out_valid),
    .fab_rsp_out_flit   (fab_rsp_out_flit),
    .fab_rsp_out_credit (fab_rsp_out_credit),
    .fab_dat_in_valid   (fab_dat_in_valid),
    .fab_dat_in_hdr     (fab_dat_in_hdr),
    .fab_dat_in_data    (fab_dat_in_data),
    .fab_dat_in_mask    (fab_dat_in_mask),
    .fab_dat_in_credit  (fab_dat_in_credit),
    .fab_dat_out_valid  (fab_dat_out_valid),
    .fab_dat_out_hdr    (fab_dat_out_hdr),
    .fab_dat_out_data   (fab_dat_out_data),
    .fab_dat_out_mask   (fab_dat_out_mask),
    .fab_dat_out_credit (fab_dat_out_credit),
    .mc_cmd_valid       (mc_cmd_valid),
    .mc_cmd             (mc_cmd),
    .mc_cmd_ready       (mc_cmd_ready),
    .mc_wdata_valid     (mc_wdata_valid),
    .mc_wdata           (mc_wdata),
    .mc_wdata_ready     (mc_wdata_ready),
    .mc_rdata_valid     (mc_rdata_valid),
    .mc_rdata           (mc_rdata),
    .mc_rdata_tag       (mc_rdata_tag),
    .mc_rdata_poison    (mc_rdata_poison),
    .mc_rdata_ready     (mc_rdata_ready),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_hrdata         (ahb_hrdata)
  );

  // MODELS
  ha_mesh_stop u_mesh (
    .clk                (clk),
    .rst_n              (rst_n),
    .fab_req_in_valid   (fab_req_in_valid),
    .fab_req_in_flit    (fab_req_in_flit),
    .fab_req_in_credit  (fab_req_in_credit),
    .fab_req_out_valid  (fab_req_out_valid),
    .fab_req_out_flit   (fab_req_out_flit),
    .fab_req_out_credit (fab_req_out_credit),
    .fab_rsp_in_valid   (fab_rsp_in_valid),
    .fab_rsp_in_flit    (fab_rsp_in_flit),
    .fab_rsp_in_credit  (fab_rsp_in_credit),
    .fab_rsp_out_valid  (fab_rsp_out_valid),
    .fab_rsp_out_flit   (fab_rsp_out_flit),
    .fab_rsp_out_credit (fab_rsp_out_credit),
    .fab_dat_in_valid   (fab_dat_in_valid),
    .fab_dat_in_hdr     (fab_dat_in_hdr),
    .fab_dat_in_data    (fab_dat_in_data),
    .fab_dat_in_mask    (fab_dat_in_mask),
    .fab_dat_in_credit  (fab_dat_in_credit),
    .fab_dat_out_valid  (fab_dat_out_valid),
    .fab_dat_out_hdr    (fab_dat_out_hdr),
    .fab_dat_out_data   (fab_dat_out_data),
    .fab_dat_out_mask   (fab_dat_out_mask),
    .fab_dat_out_credit (fab_dat_out_credit)
  );

  ha_mem_model u_mem (
    .clk             (clk),
    .rst_n           (rst_n),
    .mc_cmd_valid    (mc_cmd_valid),
    .mc_cmd          (mc_cmd),
    .mc_cmd_ready    (mc_cmd_ready),
    .mc_wdata_valid  (mc_wdata_valid),
    .mc_wdata        (mc_wdata),
    .mc_wdata_ready  (mc_wdata_ready),
    .mc_rdata_valid  (mc_rdata_valid),
    .mc_rdata        (mc_rdata),
    .mc_rdata_tag    (mc_rdata_tag),
    .mc_rdata_poison (mc_rdata_poison),
    .mc_rdata_ready  (mc_rdata_ready)
  );

  ha_ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  ha_port_monitor u_monitor (
    .clk                (clk),
    .rst_n              (rst_n),
    .fab_req_in_valid   (fab_req_in_valid),
    .fab_req_in_flit    (fab_req_in_flit),
    .fab_req_in_credit  (fab_req_in_credit),
    .fab_req_out_valid  (fab_req_out_valid),
    .fab_req_out_flit   (fab_req_out_flit),
    .fab_rsp_in_valid   (fab_rsp_in_valid),
    .fab_rsp_in_flit    (fab_rsp_in_flit),
    .fab_rsp_in_credit  (fab_rsp_in_credit),
    .fab_rsp_out_valid  (fab_rsp_out_valid),
    .fab_rsp_out_flit   (fab_rsp_out_flit),
    .fab_dat_in_valid   (fab_dat_in_valid),
    .fab_dat_in_hdr     (fab_dat_in_hdr),
    .fab_dat_in_data    (fab_dat_in_data),
    .fab_dat_in_mask    (fab_dat_in_mask),
    .fab_dat_in_credit  (fab_dat_in_credit),
    .fab_dat_out_valid  (fab_dat_out_valid),
    .fab_dat_out_hdr    (fab_dat_out_hdr),
    .fab_dat_out_data   (fab_dat_out_data),
    .fab_dat_out_mask   (fab_dat_out_mask),
    .mc_cmd_valid       (mc_cmd_valid),
    .mc_cmd             (mc_cmd),
    .mc_cmd_ready       (mc_cmd_ready),
    .mc_wdata_valid     (mc_wdata_valid),
    .mc_wdata           (mc_wdata),
    .mc_wdata_ready     (mc_wdata_ready),
    .mc_rdata_valid     (mc_rdata_valid),
    .mc_rdata_tag       (mc_rdata_tag),
    .mc_rdata_poison    (mc_rdata_poison),
    .mc_rdata_ready     (mc_rdata_ready)
  );

  // WATCHDOG
  initial begin
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
  end

  // SCAN INPUTS
  // Functional mode ignores the scan-in pins, so they carry noise in every run.
  always @(negedge clk)
    test_si <= 17'(random32());

  // HELPERS
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
    #(period_ns / 4.0);
  endtask

  // resumes a quarter period after the given edge, when every model has sampled it
  task automatic wait_edge(longint target);
    while (edge_count < target) begin
      @(posedge clk);
      #(period_ns / 4.0);
    end
  endtask

  task automatic hclk_cycles(int count);
    repeat (count) @(posedge hclk);
    #(0.3);
  endtask

  task automatic ahb_run(input access_t accesses[$], output logic [31:0] rdata[$], output result_e results[$]);
    u_ahb.run(accesses, rdata, results);
  endtask

  realtime access_taken_at = 0.0;

  task automatic reg_access(bit write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                            output result_e result);
    access_t accesses[$];
    logic [31:0] values[$];
    result_e results[$];
    accesses.push_back('{write: write, address: address, data: wdata});
    u_ahb.run(accesses, values, results);
    rdata = values[0];
    result = results[0];
    access_taken_at = u_ahb.taken_at[0];
  endtask

  // The AHB side sees the core release late, so an access taken within 20 clk and 4 hclk
  // cycles of it may still end with ERROR, unperformed. It is then repeated; an ERROR
  // outside that window fails.
  function automatic bit in_release_window(realtime taken);
    return taken >= core_release_time && taken <= core_release_time + 20.0 * period_ns + 4.0 * hclk_period_ns;
  endfunction

  task automatic reg_access_okay(bit write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata);
    result_e result;
    do begin
      reg_access(write, address, wdata, rdata, result);
      if (result == RESULT_ERROR && rst_n && in_release_window(access_taken_at)) begin
        note($sformatf("register %s 0x%03h taken %0.1f ns after the core release ended with ERROR, repeated",
                       write ? "write to" : "read of", address, access_taken_at - core_release_time));
      end else if (result != RESULT_OKAY) begin
        fail($sformatf("register %s 0x%03h ended %s, taken %0.1f ns after the core release", write ? "write to" :
                       "read of", address, result.name(), access_taken_at - core_release_time));
      end
    end while (result != RESULT_OKAY);
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    reg_access_okay(1'b1, address, data, unused);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    reg_access_okay(1'b0, address, '0, data);
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, value, expected));
  endtask

  task automatic set_ctrl(logic [7:0] present, bit drain_all);
    reg_write(REG_CTRL, {23'd0, drain_all, present});
    reference.present = present;
  endtask

  task automatic wait_idle(int limit = 20000);
    int waited;
    waited = 0;
    while (!(sockets_idle() && reference.idle() && u_mem.pending.size() == 0)) begin
      cycles(1);
      waited++;
      if (waited > limit)
        fail($sformatf("no progress for %0d cycles:%s", limit, reference.describe_pending()));
    end
  endtask

  // Buffer writes finish a few cycles after the last transfer at the ports, and a register
  // that reflects them is read only after that.
  function automatic longint activity();
    return reference.requests_accepted + reference.reads_served + reference.wbs_stored +
           u_mem.reads_accepted + u_mem.writes_accepted;
  endfunction

  task automatic settle();
    longint seen;
    do begin
      wait_idle();
      seen = activity();
      cycles(30);
    end while (activity() != seen || !reference.idle() || u_mem.pending.size() != 0);
  endtask

  task automatic wait_data(int socket, line_t line, output longint at_edge);
    int waited;
    waited = 0;
    while (!sockets[socket].data_edge.exists(line)) begin
      cycles(1);
      waited++;
      if (waited > 5000)
        fail($sformatf("socket %0d never got data for %s", socket, hex_line(line)));
    end
    at_edge = sockets[socket].data_edge[line];
  endtask

  task automatic read_status(output int live, output int dirty);
    logic [31:0] value;
    reg_read(REG_STATUS, value);
    live = int'(value[5:0]);
    dirty = int'(value[16:8]);
  endtask

  // At idle every inbound pool's six credits are back with the mesh stop: the six initial
  // pulses and one for every flit sent since the core release.
  function automatic void expect_credits_home(string when);
    string pools[4] = '{"read", "WB", "response", "data"};
    foreach (pools[p])
      if (u_mesh.pool_pulses[p] - u_mesh.pool_flits[p] != POOL_CREDITS)
        fail($sformatf("%s: the mesh stop holds %0d of the %s pool's %0d credits (%0d pulses for %0d flits since the core release)",
                       when, u_mesh.pool_pulses[p] - u_mesh.pool_flits[p], pools[p], POOL_CREDITS,
                       u_mesh.pool_pulses[p], u_mesh.pool_flits[p]));
  endfunction

  // Every dirty line goes to memory, then memory must hold the value of every line
  // that no socket holds dirty.
  task automatic final_drain();
    int live;
    int dirty;
    int polls;
    int quiet;
    int checked;
    bit held_dirty[line_t];
    wait_idle();
    set_ctrl(reference.present, 1'b1);
    polls = 0;
    do begin
      read_status(live, dirty);
      polls++;
      if (polls > 400)
        fail($sformatf("final drain leaves %0d dirty lines and %0d live entries", dirty, live));
    end while (dirty != 0 || live != 0);
    quiet = 0;
    while (quiet < 40) begin
      cycles(1);
      quiet = (mc_cmd_valid || mc_wdata_valid) ? 0 : quiet + 1;
    end
    wait_idle();
    set_ctrl(reference.present, 1'b0);
    expect_credits_home("final drain");
    for (int s = 0; s < SOCKETS; s++)
      sockets[s].add_dirty_lines(held_dirty);
    checked = reference.check_memory(held_dirty);
    note($sformatf("final drain: memory holds the value of all %0d lines checked", checked));
  endtask

  function automatic line_t region_line(int region, int index);
    return {6'(region), 16'hA5C3 ^ 16'(region * 613), 12'(index)};
  endfunction

  function automatic void set_timing(int socket, int snoop_min, int snoop_max, int comp_ack_min,
                                     int comp_ack_max);
    sockets[socket].timing.snoop_min = snoop_min;
    sockets[socket].timing.snoop_max = snoop_max;
    sockets[socket].timing.comp_ack_min = comp_ack_min;
    sockets[socket].timing.comp_ack_max = comp_ack_max;
  endfunction

  function automatic void set_grant_timing(int socket, int grant_min, int grant_max, int wb_data_min,
                                           int wb_data_max);
    sockets[socket].timing.grant_min = grant_min;
    sockets[socket].timing.grant_max = grant_max;
    sockets[socket].timing.wb_data_min = wb_data_min;
    sockets[socket].timing.wb_data_max = wb_data_max;
  endfunction

  function automatic void stop_traffic();
    for (int s = 0; s < SOCKETS; s++)
      sockets[s].traffic_pct = 0;
  endfunction

  // RESET SEQUENCES
  task automatic start_up();
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(33.3);
    hresetn = 1'b1;
    #(7.1);
    rst_n = 1'b1;
    wait (!core_in_reset);
    #(period_ns / 4.0);
    wait_edge(release_edge + 16);
  endtask

  // RUNS
  function automatic void configure_run();
    case (test_name)
      "workload": begin
        knobs.mem_latency_min = 40;
        knobs.mem_latency_max = 40;
        // WbData 12 cycles after its WbGrant at the ports, as fast as a snoop answer
        for (int s = 0; s < SOCKETS; s++)
          set_grant_timing(s, 1, 1, 11, 11);
      end
      "latency": begin
        knobs.mem_latency_min = 40;
        knobs.mem_latency_max = 40;
      end
      "core_reset", "ahb_reset": begin
        knobs.mem_latency_min = 20;
        knobs.mem_latency_max = 90;
        knobs.cmd_ready_pct = 80;
        knobs.wdata_ready_pct = 80;
        for (int s = 0; s < SOCKETS; s++) begin
          set_timing(s, 2, 16, 2, 12);
          set_grant_timing(s, 1, 8, 1, 4);
        end
      end
      "same_set", "partial_wb", "chain", "crossing", "ecc", "regs": begin
        knobs.mem_latency_min = 30;
        knobs.mem_latency_max = 60;
      end
      "random": begin
        knobs.req_out_credits = random_range(2, 15);
        knobs.rsp_out_credits = random_range(1, 15);
        knobs.dat_out_credits = random_range(1, 15);
        knobs.credit_delay_min = 1;
        knobs.credit_delay_max = random_range(1, 6);
        knobs.inbound_stall_pct = random_range(0, 25);
        knobs.cmd_ready_pct = random_range(50, 100);
        knobs.wdata_ready_pct = random_range(50, 100);
        knobs.mem_latency_min = 10;
        knobs.mem_latency_max = 90;
        for (int s = 0; s < SOCKETS; s++) begin
          set_timing(s, 1, random_range(2, 24), 1, random_range(2, 24));
          set_grant_timing(s, 1, random_range(1, 20), 1, random_range(1, 6));
        end
      end
      default: ;
    endcase
  endfunction

  function automatic int offered(request_kind_e kind);
    int total;
    total = kind == REQUEST_READ ? read_queue.size() : wb_queue.size();
    for (int s = 0; s < SOCKETS; s++)
      total += sockets[s].queued(kind);
    return total;
  endfunction

  task automatic wait_snoop(line_t line);
    int waited;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > 2000)
        fail($sformatf("no snoop of %s", hex_line(line)));
    end while (!(fab_req_out_valid && fab_req_out_flit[71:38] == line));
    #(period_ns / 4.0);
  endtask

  // WORKLOAD
  // Two sockets take turns, with a RdUnique offered in even cycles and a whole-line WB in odd
  // ones. A read is of a line that sits dirty in the buffer and is held by no socket, so it hits.
  // A WB is of the oldest line whose CompAck went out at least WB_LAG cycles before, from the
  // socket that read it. The lag lets the block free the read's entry first, and the WB then
  // takes an entry of its own. Every WB rewrites a dirty line and no drain runs. Then a burst of
  // full WBs goes into a drained buffer.
  localparam int WORKLOAD_LINES = 192;
  localparam int WARM_UP = 500;
  localparam int WINDOW = 3000;
  localparam int WB_LAG = 32;

  function automatic void widen_range(ref int range[2], input longint value);
    if (int'(value) < range[0])
      range[0] = int'(value);
    if (int'(value) > range[1])
      range[1] = int'(value);
  endfunction

  task automatic test_workload();
    line_t  available[$];                 // dirty in the buffer, held by no socket
    line_t  reading[$];
    line_t  held[$];                      // CompAck sent, oldest first
    line_t  writing[$];
    longint issued_at[line_t];
    int     owner[line_t];
    int     reader;
    int     writer;
    int     burst;
    longint window_start;
    bit     window_done;
    bit     sampler_done;
    longint accepted_at[$];
    longint transfers_start;
    longint crossings_start;
    longint commands_start;
    longint named_reads;
    longint named_wbs;
    longint live_sum;
    int     live_samples;
    int     live_range[2];
    int     dirty_range[2];
    longint accepted;
    longint transfers;
    int     worst;
    int     answer_after_snoop[2];
    int     data_after_grant[2];
    int     ack_after_data[2];
    longint edges[$];
    longint drained[$];
    int     first;
    int     last;
    int     live;
    int     dirty;
    int     polls;

    // working set, dirty in the buffer
    for (int region = 1; region <= 3; region++)
      for (int i = 0; i < WORKLOAD_LINES / 3; i++) begin
        line_t line;
        line = region_line(region, i);
        sockets[region % 2].preload(line, LINE_M, random_line(), FULL_MASK);
        sockets[region % 2].writeback(line);
        available.push_back(line);
      end
    wait_idle();

    // steady mix
    knobs.request_slots = 1'b1;
    reader = 0;
    answer_after_snoop = '{1000, 0};
    data_after_grant = '{1000, 0};
    ack_after_data = '{1000, 0};
    live_range = '{1000, 0};
    dirty_range = '{1000, 0};
    named_reads = 0;
    named_wbs = 0;
    live_sum = 0;
    live_samples = 0;
    window_done = 1'b0;
    sampler_done = 1'b0;
    window_start = edge_count + WARM_UP;
    while (edge_count < window_start + WINDOW) begin
      // lines whose read or WB has finished
      for (int i = reading.size() - 1; i >= 0; i--) begin
        line_t line;
        line = reading[i];
        if (reference.ack_edge_of.exists(line) && reference.ack_edge_of[line] > issued_at[line]) begin
          widen_range(ack_after_data, reference.ack_edge_of[line] - sockets[owner[line]].data_edge[line]);
          foreach (reference.timings[k])
            if (reference.timings[k].line == line)
              widen_range(answer_after_snoop, reference.timings[k].last_answer_edge -
                                              reference.timings[k].snoop_edge);
          held.push_back(line);
          reading.delete(i);
        end
      end
      for (int i = writing.size() - 1; i >= 0; i--) begin
        line_t line;
        line = writing[i];
        if (reference.wb_data_edge_of.exists(line) && reference.wb_data_edge_of[line] > issued_at[line]) begin
          widen_range(data_after_grant, reference.wb_data_edge_of[line] - reference.grant_edge_of[line]);
          available.push_back(line);
          writing.delete(i);
        end
      end

      // one read and one WB queued a cycle at most, so the sockets keep their turns
      if (offered(REQUEST_READ) < 3 && available.size() > 0) begin
        line_t line;
        line = available.pop_front();
        sockets[reader].read(line, OP_RD_UNIQUE);
        owner[line] = reader;
        issued_at[line] = edge_count;
        reading.push_back(line);
        reader ^= 1;
      end
      if (offered(REQUEST_WB) < 3 && held.size() > 0 &&
          edge_count >= reference.ack_edge_of[held[0]] + WB_LAG) begin
        line_t line;
        line = held.pop_front();
        sockets[owner[line]].store(line);
        sockets[owner[line]].writeback(line);
        issued_at[line] = edge_count;
        writing.push_back(line);
      end

      cycles(1);

      // window counts, and STATUS read over AHB alongside
      if (edge_count == window_start) begin
        transfers_start = reference.reads_served + reference.wbs_stored;
        crossings_start = reference.crossings;
        commands_start = u_mem.reads_accepted + u_mem.writes_accepted;
        fork
          begin
            while (!window_done) begin
              int status_live;
              int status_dirty;
              read_status(status_live, status_dirty);
              if (!window_done) begin
                live_sum += status_live;
                live_samples++;
                widen_range(live_range, status_live);
                widen_range(dirty_range, status_dirty);
              end
            end
            sampler_done = 1'b1;
          end
        join_none
      end
      if (edge_count >= window_start) begin
        accepted_at.push_back(reference.requests_accepted);
        for (int e = 0; e < ENTRIES; e++)
          if (reference.entry_live(e)) begin
            if (reference.entry_owner_kind[e] == OWNER_READ)
              named_reads++;
            else
              named_wbs++;
          end
      end
    end
    window_done = 1'b1;
    knobs.request_slots = 1'b0;
    wait (sampler_done);

    accepted = accepted_at[WINDOW] - accepted_at[0];
    transfers = reference.reads_served + reference.wbs_stored - transfers_start;
    worst = 100;
    for (int i = 0; i + 100 <= WINDOW; i++)
      if (int'(accepted_at[i + 100] - accepted_at[i]) < worst)
        worst = int'(accepted_at[i + 100] - accepted_at[i]);
    note($sformatf("steady window: %0d requests accepted in %0d cycles, worst 100-cycle window %0d", accepted,
                   WINDOW, worst));
    note($sformatf("steady window: %0d line transfers (hits sent, WbData taken), %0d memory commands, %0d %s",
                   transfers, u_mem.reads_accepted + u_mem.writes_accepted - commands_start,
                   reference.crossings - crossings_start, "WBs granted into a read's entry"));
    note($sformatf("steady window: %0.1f live entries on average in STATUS (%0d to %0d, %0d reads), %0d to %0d dirty",
                   real'(live_sum) / live_samples, live_range[0], live_range[1], live_samples, dirty_range[0],
                   dirty_range[1]));
    note($sformatf("steady window: entries named at the ports %0.1f reads (snoop to CompAck), %0.1f WBs (%s)",
                   real'(named_reads) / WINDOW, real'(named_wbs) / WINDOW, "WbGrant to WbData"));
    note($sformatf("latencies seen: snoop answer %0d to %0d, WbData %0d to %0d after WbGrant, CompAck %0d to %0d %s",
                   answer_after_snoop[0], answer_after_snoop[1], data_after_grant[0], data_after_grant[1],
                   ack_after_data[0], ack_after_data[1], "after the data"));
    wait_idle();

    // drained buffer
    set_ctrl(8'h03, 1'b1);
    polls = 0;
    do begin
      read_status(live, dirty);
      polls++;
      if (polls > 400)
        fail("buffer does not drain before the WB burst");
    end while (dirty != 0);
    set_ctrl(8'h03, 1'b0);
    wait_idle();

    reference.wb_data_edges.delete();
    writer = 0;
    burst = 0;
    while (burst < 160) begin
      while (offered(REQUEST_WB) < 3 && burst < 160) begin
        line_t line;
        line = region_line(1 + writer, 100 + burst / 2);
        sockets[writer].preload(line, LINE_M, random_line(), FULL_MASK);
        sockets[writer].writeback(line);
        writer ^= 1;
        burst++;
      end
      cycles(1);
    end
    wait_idle();
    edges = reference.wb_data_edges;
    first = 20;
    last = edges.size() - 1;
    if (last <= first)
      fail("WB burst too short to measure");

    // the burst's lines drain with ready held high; the rate is printed, not judged
    u_mem.command_edges.delete();
    set_ctrl(8'h03, 1'b1);
    settle();
    set_ctrl(8'h03, 1'b0);
    drained = u_mem.command_edges;
    if (drained.size() < 150)
      fail($sformatf("only %0d lines drained after the WB burst", drained.size()));
    note($sformatf("drain after the burst: %0d write commands in %0d cycles", drained.size() - 11,
                   drained[drained.size() - 1] - drained[10]));

    $display("FIGURE req_rate_pct %0d", int'(accepted * 100 / WINDOW));
    $display("FIGURE vb_line_rate_pct %0d", int'(longint'(last - first) * 100 / (edges[last] - edges[first])));
  endtask

  // LATENCY
  task automatic test_latency();
    read_timing_t timing;
    line_t        line;
    int           snoop_worst;
    int           hit_worst;
    int           crossing_worst;
    int           samples;
    string        kind;

    snoop_worst = 0;
    hit_worst = 0;
    for (int i = 0; i < 4; i++) begin
      line = region_line(10, 7 * i + 1);
      cycles(20);
      sockets[0].read(line, i % 2 == 0 ? OP_RD_SHARED : OP_RD_UNIQUE);
      wait_idle();
      timing = reference.timings[$];
      if (timing.line != line || !timing.snooped)
        fail("bench: latency sample lost");
      if (int'(timing.snoop_edge - timing.accepted) > snoop_worst)
        snoop_worst = int'(timing.snoop_edge - timing.accepted);
    end

    // dirty hits, each read sent once the WB's entry is surely free
    for (int i = 0; i < 4; i++) begin
      line = region_line(11, 5 * i + 2);
      sockets[1].preload_dirty(line, 2);
      sockets[1].writeback(line);
      wait_idle();
      cycles(20);
      sockets[0].read(line, i % 2 == 0 ? OP_RD_SHARED : OP_RD_UNIQUE);
      wait_idle();
      timing = reference.timings[$];
      if (timing.mem_read)
        fail($sformatf("read of %s, dirty in the buffer, went to memory", hex_line(line)));
      if (int'(timing.snoop_edge - timing.accepted) > snoop_worst)
        snoop_worst = int'(timing.snoop_edge - timing.accepted);
      if (int'(timing.data_edge - timing.last_answer_edge) > hit_worst)
        hit_worst = int'(timing.data_edge - timing.last_answer_edge);
    end

    // clean hits on lines filled by the misses above, when the buffer kept them
    samples = 0;
    for (int i = 0; i < 4; i++) begin
      line = region_line(10, 7 * i + 1);
      cycles(20);
      sockets[1].read(line, OP_RD_SHARED);
      wait_idle();
      timing = reference.timings[$];
      if (!timing.mem_read) begin
        samples++;
        if (int'(timing.data_edge - timing.last_answer_edge) > hit_worst)
          hit_worst = int'(timing.data_edge - timing.last_answer_edge);
      end
    end
    note($sformatf("%0d of 4 clean lines were still in the buffer", samples));

    // crossing WB with full mask, on a miss and a hit
    // Socket 1 answers RspIWb long before its grant arrives, so every answer is in when the
    // WbData is taken, and the count is the block's own time from WbData to the requester's data.
    crossing_worst = 0;
    for (int i = 0; i < 2; i++) begin
      line = region_line(12, 3 * i + 4);
      if (i == 1) begin
        kind = "hit";
        sockets[1].read(line, OP_RD_UNIQUE);
        wait_idle();
        sockets[1].store(line);
      end else begin
        kind = "miss";
        sockets[1].preload_dirty(line, 1);
      end
      cycles(20);
      set_timing(1, 8, 8, 8, 8);
      set_grant_timing(1, 30, 30, 1, 1);
      sockets[0].read(line, OP_RD_UNIQUE);
      wait_snoop(line);
      sockets[1].writeback(line);
      wait_idle();
      set_timing(1, 12, 12, 8, 8);
      set_grant_timing(1, 1, 1, 1, 1);
      timing = reference.timings[$];
      if (timing.line != line || !reference.grant_crossed[line])
        fail($sformatf("bench: WB of %s did not cross the read's snoop", hex_line(line)));
      if (timing.last_answer_edge >= reference.wb_data_edge_of[line])
        fail($sformatf("bench: the answer for %s came after the WbData", hex_line(line)));
      if (int'(timing.data_edge - reference.wb_data_edge_of[line]) > crossing_worst)
        crossing_worst = int'(timing.data_edge - reference.wb_data_edge_of[line]);
      note($sformatf("crossing on a %s: WbData at %0d, data at %0d", kind, reference.wb_data_edge_of[line],
                     timing.data_edge));
    end

    $display("FIGURE snoop_latency_cycles %0d", snoop_worst);
    $display("FIGURE vb_hit_latency_cycles %0d", hit_worst);
    $display("FIGURE crossing_data_latency_cycles %0d", crossing_worst);
    if (snoop_worst > 4)
      fail($sformatf("request to snoop takes %0d cycles, more than 4", snoop_worst));
    if (hit_worst > 7)
      fail($sformatf("last answer to buffer-hit data takes %0d cycles, more than 7", hit_worst));
  endtask

  // CROSSING
  // Socket 1 owns the line and writes it back around socket 0's read of it.
  //   order 0: the WB is accepted before the read
  //   order 1: the WB is accepted after the read, before the snoop; the snoop finds it waiting
  //   order 2: the WB is accepted after the snoop, which finds it waiting (RspIWb)
  //   order 3: the grant reaches the owner before the snoop (RspI)
  task automatic crossing_case(int order, bit hit, int mask_kind, int op, int index);
    int     owner;
    int     reader;
    line_t  line;
    bit     full;
    longint answered_before;
    owner = 1;
    reader = 0;
    line = region_line(20 + order, index);
    full = mask_kind == 0;
    answered_before = sockets[owner].rsp_i_wb_sent;
    // With partial masks every beat lags its command, so the crossing's data must wait
    // for the beat as well.
    knobs.beat_lag = mask_kind == 1 ? 12 : 0;

    if (hit) begin
      set_timing(owner, 12, 12, 8, 8);
      sockets[owner].read(line, OP_RD_UNIQUE);
      wait_idle();
      sockets[owner].store(line);
      if (mask_kind == 2)
        sockets[owner].store(line);
    end else begin
      sockets[owner].preload_dirty(line, mask_kind == 2 ? 3 : 1);
    end

    case (order)
      0: begin
        set_timing(owner, 4, 4, 8, 8);
        set_grant_timing(owner, 1, 1, 1, 1);
        sockets[owner].writeback(line, full);
        cycles(1);
        sockets[reader].read(line, op);
      end
      1: begin
        set_timing(owner, 3, 3, 8, 8);
        set_grant_timing(owner, 30, 30, 1, 1);
        sockets[reader].read(line, op);
        cycles(1);
        sockets[owner].writeback(line, full);
      end
      2: begin
        set_timing(owner, 8, 8, 8, 8);
        set_grant_timing(owner, 30, 30, 1, 1);
        sockets[reader].read(line, op);
        wait_snoop(line);
        sockets[owner].writeback(line, full);
      end
      default: begin
        set_timing(owner, 30, 30, 8, 8);
        set_grant_timing(owner, 1, 1, 1, 1);
        sockets[reader].read(line, op);
        cycles(1);
        sockets[owner].writeback(line, full);
      end
    endcase
    wait_idle();
    knobs.beat_lag = 0;
    note($sformatf("crossing order %0d, %s, mask %0d: owner answered RspIWb %0d times", order,
                   hit ? "hit" : "miss", mask_kind, sockets[owner].rsp_i_wb_sent - answered_before));
  endtask

  // The owner answers RspSData, keeps O and writes back with an empty or one-lane mask, on a
  // miss whose memory data returns after the WbData. The WB is merged over the dirty answer,
  // so the buffer and memory keep the answer's bytes outside the mask.
  task automatic merge_base_case(int index, bit empty_mask);
    line_t      line;
    byte_mask_t dirty;
    byte_mask_t wb_mask;
    line_data_t value;
    int         waited;

    line = region_line(26, index);
    dirty = random_bytes_in_lane(2);
    wb_mask = empty_mask ? '0 : random_bytes_in_lane(5);
    sockets[1].preload(line, LINE_M, merge_line(reference.golden_of(line), random_line(), dirty), dirty);
    knobs.mem_latency_min = 150;
    knobs.mem_latency_max = 150;
    set_timing(1, 4, 4, 8, 8);
    sockets[0].read(line, OP_RD_SHARED);
    waited = 0;
    while (sockets[1].state_of(line) != LINE_O) begin
      cycles(1);
      waited++;
      if (waited > 200)
        fail($sformatf("bench: owner of %s never answered RspSData", hex_line(line)));
    end
    sockets[1].writeback(line, 1'b0, wb_mask);
    wait_idle();
    knobs.mem_latency_min = 30;
    knobs.mem_latency_max = 60;
    set_timing(1, 12, 12, 8, 8);
    if (!reference.grant_crossed[line])
      fail($sformatf("WB of %s after RspSData was not granted into the read's entry", hex_line(line)));
    if (reference.mem_return_edge_of[line] <= reference.wb_data_edge_of[line])
      fail($sformatf("bench: memory data of %s returned before the WbData", hex_line(line)));

    // the buffer line, then memory after a drain
    sockets[1].read(line, OP_RD_SHARED);
    wait_idle();
    set_ctrl(reference.present, 1'b1);
    settle();
    set_ctrl(reference.present, 1'b0);
    value = u_mem.line_of(line);
    if (lanes_differing(value, reference.golden_of(line), '0) != 0)
      fail($sformatf("memory holds %s without the dirty answer's bytes after the drain (lanes %b)", hex_line(line),
                     lanes_differing(value, reference.golden_of(line), '0)));
    note($sformatf("merge base: %s mask %h, WbData at %0d, memory data at %0d", hex_line(line), wb_mask,
                   reference.wb_data_edge_of[line], reference.mem_return_edge_of[line]));
  endtask

  // Socket 0 holds the line in O, sends Upgrade and evicts the line at once. Its WB must wait
  // for the data, and then crosses the Upgrade's own entry.
  task automatic wb_during_read_case(int index);
    line_t  line;
    longint data_at;

    line = region_line(27, index);
    sockets[0].preload(line, LINE_O, reference.golden_of(line), '0);
    sockets[1].preload(line, LINE_S, reference.golden_of(line), '0);
    sockets[0].read(line, OP_UPGRADE);
    sockets[0].writeback(line, 1'b0, index == 0 ? '0 : random_bytes_in_lane(index));
    wait_data(0, line, data_at);
    wait_idle();
    if (reference.grant_edge_of[line] <= data_at)
      fail($sformatf("WB of %s granted before the socket's own Upgrade got its data", hex_line(line)));
    if (!reference.grant_crossed[line])
      fail($sformatf("WB of %s before the Upgrade's CompAck was not granted into its entry", hex_line(line)));
    sockets[1].read(line, OP_RD_SHARED);
    wait_idle();
  endtask

  // Socket 1 answers socket 0's RdShared with RspSData, keeps O and writes the line back with
  // its WbData 150 cycles behind the grant. Socket 0, holding the line in S, writes it back with
  // an empty mask before its CompAck. Both WBs go to the read's entry, the second only once the
  // first one's data is in. A clean miss that takes the entry afterwards must carry no poison.
  task automatic second_wb_case(int index, bit hit);
    line_t  line;
    line_t  later;
    longint data_at;
    int     entry;
    int     waited;
    bit     reached;

    line = region_line(54, index);
    if (hit) begin
      sockets[1].read(line, OP_RD_UNIQUE);
      wait_idle();
      sockets[1].store(line);
    end else begin
      sockets[1].preload_dirty(line, 1);
    end
    set_timing(0, 12, 12, 30, 30);
    set_timing(1, 8, 8, 8, 8);
    set_grant_timing(1, 1, 1, 150, 150);
    sockets[0].read(line, OP_RD_SHARED);
    waited = 0;
    while (sockets[1].state_of(line) != LINE_O) begin
      cycles(1);
      waited++;
      if (waited > 200)
        fail($sformatf("bench: owner of %s never answered RspSData", hex_line(line)));
    end
    sockets[1].writeback(line);
    wait_data(0, line, data_at);
    while (!reference.grant_edge_of.exists(line)) begin
      cycles(1);
      waited++;
      if (waited > 400)
        fail($sformatf("WB of %s by socket 1 was not granted", hex_line(line)));
    end
    sockets[0].writeback(line, 1'b0);
    wait_idle();
    set_timing(0, 12, 12, 8, 8);
    set_timing(1, 12, 12, 8, 8);
    set_grant_timing(1, 1, 1, 1, 1);

    // the read's entry taken again by a miss
    entry = reference.snoop_entry_of[line];
    reached = 1'b0;
    for (int i = 0; i < 4 && !reached; i++) begin
      later = region_line(54, 32 + 4 * index + i);
      sockets[1].read(later, OP_RD_UNIQUE);
      wait_idle();
      reached = reference.snoop_entry_of[later] == entry;
    end
    if (!reached)
      fail($sformatf("bench: no later read took entry %0d", entry));
  endtask

  // Socket 1 answers SnpShared with RspSData and keeps O, but the answer is held in the link
  // while the socket writes the line back, so the WB and its WbData reach the block first.
  // Socket 1's reads of other lines meanwhile take any entry that is freed, so an entry freed
  // before the late answer arrives is reused and the answer would land in another line.
  task automatic wb_overtakes_answer_case(int index, bit hit, int mask_kind, int hold);
    line_t       line;
    byte_mask_t  extra;
    int          waited;
    logic [31:0] value;

    line = region_line(28, index);
    if (hit) begin
      sockets[1].read(line, OP_RD_UNIQUE);
      wait_idle();
      sockets[1].store(line);
    end else begin
      sockets[1].preload_dirty(line, 2);
    end
    extra = mask_kind == 1 ? random_bytes_in_lane(index % 8) : '0;

    set_timing(1, 4, 4, 8, 8);
    sockets[1].answer_hold = hold;
    sockets[0].read(line, OP_RD_SHARED);
    waited = 0;
    while (sockets[1].state_of(line) != LINE_O) begin
      cycles(1);
      waited++;
      if (waited > 200)
        fail($sformatf("bench: owner of %s never answered RspSData", hex_line(line)));
    end
    sockets[1].writeback(line, mask_kind == 0, extra);
    for (int i = 0; i < 12; i++)
      sockets[1].read(region_line(29, 16 * index + i), OP_RD_SHARED);
    wait_idle();
    sockets[1].answer_hold = 0;
    set_timing(1, 12, 12, 8, 8);
    if (!reference.grant_crossed[line])
      fail($sformatf("WB of %s ahead of its sender's RspSData was not granted into the read's entry", hex_line(line)));
    if (!reference.grant_ahead_of_answer[line])
      fail($sformatf("bench: WB of %s did not overtake the held answer", hex_line(line)));

    // every entry is free again, and the line reads back as the answer gave it
    settle();
    reg_read(REG_STATUS, value);
    if (value[5:0] != 0)
      fail($sformatf("%0d entries still live after a WB overtook its sender's answer", value[5:0]));
    sockets[1].read(line, OP_RD_SHARED);
    for (int i = 0; i < 12; i++)
      sockets[0].read(region_line(29, 16 * index + i), OP_RD_SHARED);
    wait_idle();
  endtask

  // A read takes an odd entry only while no even entry is free or the even payload bank is read
  // in its T1 cycle. Socket 0's reads fill the even entries and socket 1's held reads and WBs
  // the odd entries up to 23, then the even ones are freed. In each case socket 1's read P hits,
  // and socket 0's read T of a line that socket 1 owns is sent so that T's T1 cycle is the one in
  // which P's payload is read. P's answer comes 12 edges after its snoop and its data 7 edges
  // after that, and its payload is read in the cycle that starts three edges before the data, at
  // snoop + 16. T is sent after edge snoop + 15, so that edge snoop + 16 accepts it. Offsets of
  // -2 to 2 edges cover a slip of the count. Socket 1 then writes T's line back across T, so the
  // crossing drain names entry 25.
  task automatic crossing_in_entry_25();
    line_t  evens[16];
    line_t  odds[8];
    line_t  held[4];
    line_t  pacer;
    line_t  target;
    longint start;
    longint snoop_at;
    longint data_at;
    int     reached;
    int     waited;

    wait_idle();
    set_timing(0, 60, 60, 250, 250);
    set_timing(1, 60, 60, 1500, 1500);
    set_grant_timing(1, 1, 1, 1500, 1500);
    for (int k = 0; k < 16; k++) begin
      evens[k] = region_line(57, k);
      sockets[0].read(evens[k], OP_RD_SHARED);
    end
    for (int k = 0; k < 8; k++)
      odds[k] = region_line(57, 16 + k);
    for (int k = 0; k < 4; k++) begin
      held[k] = region_line(57, 24 + k);
      sockets[1].preload_dirty(held[k], 1);
    end

    // every even entry taken before any data leaves, then the odd entries
    waited = 0;
    foreach (evens[k])
      while (!reference.read_started(evens[k])) begin
        cycles(1);
        waited++;
        if (waited > 200)
          fail($sformatf("read of %s did not start", hex_line(evens[k])));
      end
    foreach (odds[k])
      sockets[1].read(odds[k], OP_RD_SHARED);
    foreach (odds[k])
      while (!reference.read_started(odds[k])) begin
        cycles(1);
        waited++;
        if (waited > 300)
          fail($sformatf("read of %s did not start", hex_line(odds[k])));
      end
    foreach (held[k])
      sockets[1].writeback(held[k]);
    foreach (held[k])
      while (!reference.grant_edge_of.exists(held[k])) begin
        cycles(1);
        waited++;
        if (waited > 300)
          fail($sformatf("WB of %s was not granted", hex_line(held[k])));
      end
    read_status_expect_live(28, "16 even and 12 odd entries held");

    // the even entries free, the odd ones up to 23 stay live
    foreach (evens[k])
      while (!reference.ack_edge_of.exists(evens[k])) begin
        cycles(1);
        waited++;
        if (waited > 1000)
          fail($sformatf("no CompAck for %s", hex_line(evens[k])));
      end
    cycles(20);
    read_status_expect_live(12, "odd entries up to 23 held");
    set_timing(0, 12, 12, 8, 8);
    set_timing(1, 12, 12, 8, 8);
    set_grant_timing(1, 1, 1, 1, 1);

    reached = 0;
    for (int offset = -2; offset <= 2; offset++) begin
      pacer = evens[offset + 2];
      target = region_line(58, 64 * (offset + 2) + 42 + offset);
      sockets[1].preload_dirty(target, 1);
      start = edge_count;
      sockets[1].read(pacer, OP_RD_SHARED);
      waited = 0;
      while (!(reference.snoop_edge_of[pacer] > start)) begin
        cycles(1);
        waited++;
        if (waited > 100)
          fail($sformatf("no snoop of %s", hex_line(pacer)));
      end
      snoop_at = reference.snoop_edge_of[pacer];
      wait_edge(snoop_at + 15 + offset);
      sockets[0].read(target, OP_RD_UNIQUE);
      cycles(1);
      sockets[1].writeback(target);
      wait_data(0, target, data_at);
      wait_data(1, pacer, data_at);
      if (!reference.grant_crossed[target])
        fail($sformatf("WB of %s was not granted into the read's entry", hex_line(target)));
      if (reference.snoop_entry_of[target] == 25)
        reached++;
      note($sformatf("crossing read sent %0d edges after the pacing snoop took entry %0d", 15 + offset,
                     reference.snoop_entry_of[target]));
      cycles(30);
    end
    wait_idle();
    if (reached == 0)
      fail("bench: no crossing read took entry 25");
  endtask

  // Ten crossing reads of lines that hit take the even entries 0 to 18 while the memory port is
  // held. Socket 1 writes back the lines of entries 4 to 18 at once, and their drains fill the
  // port's skid buffers, the drain slots and the engine's request, with three left waiting.
  // Socket 2's WbData for the lines of entries 0 and 2 comes 200 cycles behind its grants, so
  // both drains then wait below the last one taken. Each line must be drained as itself and
  // reach its reader once the port runs again.
  task automatic crossing_drains_wait_together();
    line_t  lines[10];
    longint data_at;
    int     waited;

    wait_idle();
    set_ctrl(8'h07, 1'b0);
    foreach (lines[k]) begin
      lines[k] = region_line(53, 64 * k + k + 1);
      sockets[k < 2 ? 2 : 1].read(lines[k], OP_RD_UNIQUE);
    end
    wait_idle();
    foreach (lines[k])
      sockets[k < 2 ? 2 : 1].store(lines[k]);

    set_timing(1, 30, 30, 8, 8);
    set_timing(2, 30, 30, 8, 8);
    set_grant_timing(1, 1, 1, 1, 1);
    set_grant_timing(2, 1, 1, 200, 200);
    knobs.cmd_ready_pct = 0;
    knobs.wdata_ready_pct = 0;
    foreach (lines[k])
      sockets[0].read(lines[k], OP_RD_UNIQUE);
    waited = 0;
    foreach (lines[k])
      while (!reference.read_started(lines[k])) begin
        cycles(1);
        waited++;
        if (waited > 200)
          fail($sformatf("read of %s did not start", hex_line(lines[k])));
      end
    foreach (lines[k])
      if (reference.snoop_entry_of[lines[k]] != 2 * k)
        fail($sformatf("bench: read of %s took entry %0d, expected %0d", hex_line(lines[k]),
                       reference.snoop_entry_of[lines[k]], 2 * k));
    foreach (lines[k])
      sockets[k < 2 ? 2 : 1].writeback(lines[k]);
    cycles(300);

    knobs.cmd_ready_pct = 100;
    knobs.wdata_ready_pct = 100;
    foreach (lines[k]) begin
      wait_data(0, lines[k], data_at);
      if (!reference.grant_crossed[lines[k]])
        fail($sformatf("WB of %s was not granted into the read's entry", hex_line(lines[k])));
    end
    wait_idle();
    set_timing(1, 12, 12, 8, 8);
    set_timing(2, 12, 12, 8, 8);
    set_grant_timing(2, 1, 1, 1, 1);
    set_ctrl(8'h03, 1'b0);
  endtask

  task automatic test_crossing();
    int     index;
    longint rsp_i_wb_start;
    longint crossings_start;
    line_t  line;
    longint data_at;
    int     overtake_holds[4] = '{6, 10, 16, 60};

    index = 0;
    rsp_i_wb_start = sockets[1].rsp_i_wb_sent;
    crossings_start = reference.crossings;
    for (int order = 0; order < 4; order++)
      for (int hit = 0; hit < 2; hit++)
        for (int mask_kind = 0; mask_kind < 3; mask_kind++) begin
          crossing_case(order, hit[0], mask_kind, (index % 2 == 0) ? OP_RD_UNIQUE : OP_RD_SHARED, index);
          index++;
        end

    // the requester's own WB before its CompAck
    for (int hit = 0; hit < 2; hit++) begin
      line = region_line(25, hit);
      set_timing(0, 12, 12, 30, 30);
      if (hit) begin
        sockets[1].preload_dirty(line, 1);
        sockets[1].writeback(line);
        wait_idle();
      end
      sockets[0].read(line, OP_RD_UNIQUE);
      wait_data(0, line, data_at);
      sockets[0].store(line);
      sockets[0].writeback(line, 1'b0);
      wait_idle();
      set_timing(0, 12, 12, 8, 8);
      sockets[1].read(line, OP_RD_SHARED);
      wait_idle();
    end

    // two WBs into one read's entry
    for (int i = 0; i < 4; i++)
      second_wb_case(i, i[0]);

    // merge base after a dirty answer, and a WB held back during the socket's own read
    for (int i = 0; i < 4; i++)
      merge_base_case(i, i % 2 == 0);
    for (int i = 0; i < 3; i++)
      wb_during_read_case(i);

    // a WB that overtakes its sender's own dirty answer, on a hit and a miss
    index = 0;
    foreach (overtake_holds[h])
      for (int hit = 0; hit < 2; hit++)
        for (int mask_kind = 0; mask_kind < 3; mask_kind++) begin
          wb_overtakes_answer_case(index, hit[0], mask_kind, overtake_holds[h]);
          index++;
        end

    // a crossing read in entry 25, and two crossing drains waiting together
    crossing_in_entry_25();
    crossing_drains_wait_together();

    note($sformatf("%0d WBs granted into read entries, %0d RspIWb answers", reference.crossings - crossings_start,
                   sockets[1].rsp_i_wb_sent - rsp_i_wb_start));
    if (sockets[1].rsp_i_wb_sent == rsp_i_wb_start)
      fail("bench: no crossing produced RspIWb");
    if (reference.crossings - crossings_start < 10)
      fail($sformatf("only %0d WBs were granted into read entries", reference.crossings - crossings_start));
  endtask

  // CHAIN
  // Socket 2's read of L is chained behind socket 1's, and socket 0's read of M waits at the head
  // of the read queue, both for a snoop credit, when socket 1's CompAck frees L. Then one credit
  // is returned. The chained read and the new one are ready in the same cycle, so the credit
  // must go to the chained read. M is of L's set, or of another set.
  task automatic restart_meets_new_read(int variant);
    line_t  line;
    line_t  other;
    line_t  fillers[$];
    longint data_at;
    longint first_snoop;
    int     waited;

    line = region_line(55, 64 * variant + 11);
    other = region_line(55, 64 * (variant + 4) + (variant == 0 ? 11 : 12));
    set_timing(1, 12, 12, 300, 300);
    sockets[1].read(line, OP_RD_SHARED);
    wait_data(1, line, data_at);
    first_snoop = reference.snoop_edge_of[line];
    sockets[2].read(line, OP_RD_SHARED);
    cycles(30);
    set_timing(1, 12, 12, 8, 8);

    // socket 0's reads of other lines take every snoop credit, and M waits for one
    knobs.hold_credit_returns = 1'b1;
    for (int i = 0; i < u_mesh.block_credits[0]; i++)
      fillers.push_back(region_line(56, 64 * (16 * variant + i) + 20 + i));
    foreach (fillers[i])
      sockets[0].read(fillers[i], OP_RD_SHARED);
    waited = 0;
    while (u_mesh.block_credits[0] != 0) begin
      cycles(1);
      waited++;
      if (waited > 200)
        fail($sformatf("%0d snoop credits left after %0d reads", u_mesh.block_credits[0], fillers.size()));
    end
    sockets[0].read(other, OP_RD_SHARED);
    while (!reference.ack_edge_of.exists(line) || reference.ack_edge_of[line] < data_at) begin
      cycles(1);
      waited++;
      if (waited > 600)
        fail($sformatf("no CompAck for %s", hex_line(line)));
    end
    cycles(20);
    if (reference.snoop_edge_of[line] != first_snoop || reference.read_started(other))
      fail($sformatf("a read started without a snoop credit (%s or %s)", hex_line(line), hex_line(other)));

    u_mesh.return_credit(0);
    cycles(20);
    if (reference.read_started(other))
      fail($sformatf("read of %s took the one snoop credit ahead of the chained read of %s", hex_line(other),
                     hex_line(line)));
    if (reference.snoop_edge_of[line] == first_snoop)
      fail($sformatf("chained read of %s did not start on the returned snoop credit", hex_line(line)));
    knobs.hold_credit_returns = 1'b0;
    wait_idle();
  endtask

  task automatic test_chain();
    line_t  line;
    longint data_at;

    set_ctrl(8'h07, 1'b0);

    // A second read before the first one's CompAck, then the owner's WB, which must be
    // granted rather than chained behind the second read.
    for (int variant = 0; variant < 4; variant++) begin
      line = region_line(30, variant);
      sockets[0].preload_dirty(line, 2);
      set_timing(1, 12, 12, 60, 60);
      sockets[1].read(line, variant < 2 ? OP_RD_SHARED : OP_RD_UNIQUE);
      wait_data(1, line, data_at);
      cycles(2);
      sockets[2].read(line, OP_RD_UNIQUE);
      cycles(3);
      if (variant < 2)
        sockets[0].writeback(line, variant == 1);
      wait_idle();
      set_timing(1, 12, 12, 8, 8);
    end

    // three reads of one line
    for (int variant = 0; variant < 3; variant++) begin
      line = region_line(31, variant);
      if (variant == 2)
        sockets[2].preload_dirty(line, 1);
      sockets[0].read(line, OP_RD_SHARED);
      sockets[1].read(line, OP_RD_UNIQUE);
      if (variant != 2)
        sockets[2].read(line, OP_RD_SHARED);
      wait_idle();
    end

    // A new read arrives from three cycles before to five after the CompAck that frees the
    // line, with a request to another line beside it.
    for (int offset = -3; offset <= 5; offset++) begin
      line = region_line(32, offset + 8);
      sockets[2].preload_dirty(line, 1);
      sockets[2].writeback(line);
      wait_idle();
      sockets[1].read(line, OP_RD_SHARED);
      wait_data(1, line, data_at);
      wait_edge(data_at + 8 + offset - 1);
      sockets[0].read(line, OP_RD_SHARED);
      sockets[2].read(region_line(33, offset + 8), OP_RD_SHARED);
      wait_idle();
    end

    // The requester's own WB arrives from three cycles before to one after its CompAck,
    // and new reads follow at once to take any entry that is freed too early.
    set_grant_timing(1, 6, 6, 2, 2);
    for (int offset = -3; offset <= 1; offset++) begin
      line = region_line(34, offset + 8);
      sockets[1].read(line, OP_RD_UNIQUE);
      wait_data(1, line, data_at);
      wait_edge(data_at + 8 + offset - 1);
      sockets[1].store(line);
      sockets[1].writeback(line, offset % 2 == 0);
      for (int i = 0; i < 10; i++) begin
        cycles(1);
        sockets[i % 2 == 0 ? 0 : 2].read(region_line(34, 64 + 16 * (offset + 3) + i), OP_RD_SHARED);
      end
      wait_idle();
      sockets[0].read(line, OP_RD_SHARED);
      wait_idle();
    end
    set_grant_timing(1, 1, 1, 1, 1);

    // Socket 1 stores into the line it read and writes it back at once, with its WbData 40
    // cycles behind the grant, while socket 2's read waits behind its read. The WB reaches the
    // block from six cycles before to six after the CompAck, and socket 1 answers a snoop in
    // two cycles, so its RspI can overtake its own WbData. Socket 2 must get the stored bytes.
    set_grant_timing(1, 1, 1, 40, 40);
    set_timing(1, 2, 2, 8, 8);
    for (int offset = -6; offset <= 6; offset++) begin
      line = region_line(37, offset + 8);
      sockets[0].preload_dirty(line, 1);
      sockets[0].writeback(line);
      wait_idle();
      sockets[1].read(line, OP_RD_UNIQUE);
      wait_snoop(line);
      sockets[2].read(line, offset % 3 == 0 ? OP_RD_UNIQUE : OP_RD_SHARED);
      wait_data(1, line, data_at);
      wait_edge(data_at + 8 + offset - 1);
      sockets[1].store(line);
      sockets[1].writeback(line, offset % 2 == 0);
      wait_idle();
    end
    set_grant_timing(1, 1, 1, 1, 1);
    set_timing(1, 12, 12, 8, 8);

    // a chained read and a new read meet at one returned snoop credit
    for (int variant = 0; variant < 2; variant++)
      restart_meets_new_read(variant);
    set_ctrl(8'h03, 1'b0);
  endtask

  // A drain reads line L while mc_wdata_ready is low, and socket 0's WB then writes newer bytes
  // into the same way before memory takes the drained beat. L must stay dirty, a read after
  // its set has been pushed through must get the WB's bytes, and memory must end with them.
  task automatic drain_meets_wb(int variant);
    line_t       line;
    longint      start;
    int          live;
    int          dirty;
    int          polls;

    line = region_line(38, 64 * variant + 7);
    set_ctrl(8'h03, 1'b1);
    settle();
    set_ctrl(8'h03, 1'b0);
    sockets[1].preload_dirty(line, 1);
    sockets[1].writeback(line);
    wait_idle();
    sockets[0].read(line, OP_RD_UNIQUE);
    wait_idle();
    sockets[0].store(line);

    // the drain reads L and its beat waits at the port
    knobs.wdata_ready_pct = 0;
    knobs.cmd_ready_pct = variant >= 2 ? 0 : 100;
    set_ctrl(8'h03, 1'b1);
    polls = 0;
    do begin
      read_status(live, dirty);
      polls++;
      if (polls > 50)
        fail($sformatf("drain of %s never read the line", hex_line(line)));
    end while (dirty != 0);
    set_ctrl(8'h03, 1'b0);

    // the WB lands while the beat is held
    start = edge_count;
    sockets[0].writeback(line, variant % 2 == 0);
    while (!(reference.wb_data_edge_of.exists(line) && reference.wb_data_edge_of[line] > start))
      cycles(1);
    cycles(40);
    read_status(live, dirty);
    if (dirty != 1)
      fail($sformatf("%0d dirty lines after a WB wrote %s behind its drain's read, expected 1", dirty, hex_line(line)));
    knobs.wdata_ready_pct = 100;
    knobs.cmd_ready_pct = 100;
    settle();
    read_status(live, dirty);
    if (dirty != 1)
      fail($sformatf("%s clean once memory took the older beat", hex_line(line)));

    // push the set through, read L back, then drain it
    for (int i = 1; i <= 6; i++)
      sockets[1].read(region_line(38, 64 * (variant + 8 * i) + 7), OP_RD_SHARED);
    wait_idle();
    sockets[1].read(line, OP_RD_SHARED);
    wait_idle();
    set_ctrl(8'h03, 1'b1);
    settle();
    set_ctrl(8'h03, 1'b0);
    if (lanes_differing(u_mem.line_of(line), reference.golden_of(line), '0) != 0)
      fail($sformatf("memory lost the WB's bytes of %s written behind a held drain (lanes %b)", hex_line(line),
                     lanes_differing(u_mem.line_of(line), reference.golden_of(line), '0)));
  endtask

  // Six dirty lines of six sets are drained while mc_wdata_ready is low, so the later drain
  // writes wait inside the block behind the beats held at the port. Every line that the
  // drains have read is then replaced by four WBs of its set, and all six are read back. A
  // read of a replaced line must follow its drain write and return the drained data.
  task automatic drain_then_replace(int variant);
    line_t  lines[6];
    int     live;
    int     dirty;
    int     last;
    int     steady;
    longint writes_before;

    set_ctrl(8'h03, 1'b1);
    settle();
    set_ctrl(8'h03, 1'b0);
    for (int k = 0; k < 6; k++) begin
      lines[k] = region_line(39, 64 * variant + 9 + k);
      sockets[1].preload_dirty(lines[k], 2);
      sockets[1].writeback(lines[k]);
    end
    wait_idle();

    // the drains read what they can, and stall
    knobs.wdata_ready_pct = 0;
    knobs.cmd_ready_pct = variant == 0 ? 0 : 100;
    writes_before = u_mem.write_commands_seen;
    set_ctrl(8'h03, 1'b1);
    last = 6;
    steady = 0;
    while (steady < 3) begin
      read_status(live, dirty);
      steady = dirty == last ? steady + 1 : 0;
      last = dirty;
    end
    set_ctrl(8'h03, 1'b0);
    if (dirty == 6)
      fail("no drain read a line while mc_wdata_ready was low");
    note($sformatf("held drains: %0d of 6 lines read, %0d write commands taken", 6 - dirty,
                   u_mem.write_commands_seen - writes_before));

    for (int k = 0; k < 6; k++)
      for (int i = 1; i <= 4; i++) begin
        sockets[0].preload_dirty(region_line(39, 64 * (variant + 4 * i) + 9 + k), 1);
        sockets[0].writeback(region_line(39, 64 * (variant + 4 * i) + 9 + k));
      end
    cycles(150);
    for (int k = 0; k < 6; k++)
      sockets[0].read(lines[k], OP_RD_SHARED);
    cycles(150);
    knobs.wdata_ready_pct = 100;
    knobs.cmd_ready_pct = 100;
    wait_idle();
  endtask

  // The memory controller raises mc_wdata_ready only in cycles with a beat on the pins, as
  // valid/ready allows, so the drains go on only if the block counts beats and not ready
  // cycles. Sixteen writes exceed the four that may await acceptance plus the seven that a
  // stale count could still retire.
  task automatic drain_with_ready_after_valid();
    line_t  lines[16];
    longint writes_before;
    int     waited;
    int     live;
    int     dirty;

    set_ctrl(8'h03, 1'b1);
    settle();
    set_ctrl(8'h03, 1'b0);
    for (int k = 0; k < 16; k++) begin
      lines[k] = region_line(62, 16 + k);
      sockets[1].preload_dirty(lines[k], 1 + k % 3);
      sockets[1].writeback(lines[k]);
    end
    wait_idle();

    knobs.wdata_ready_after_valid = 1'b1;
    writes_before = u_mem.writes_accepted;
    set_ctrl(8'h03, 1'b1);
    waited = 0;
    while (u_mem.writes_accepted - writes_before < 16) begin
      cycles(1);
      waited++;
      if (waited > 1000)
        fail($sformatf("memory took %0d of 16 drain writes in 1000 cycles with mc_wdata_ready only beside a beat",
                       u_mem.writes_accepted - writes_before));
    end
    read_status(live, dirty);
    if (dirty != 0)
      fail($sformatf("%0d dirty lines after 16 drain writes with mc_wdata_ready only beside a beat", dirty));
    set_ctrl(8'h03, 1'b0);
    knobs.wdata_ready_after_valid = 1'b0;

    for (int k = 0; k < 16; k++)
      sockets[0].read(lines[k], OP_RD_SHARED);
    wait_idle();
  endtask

  // PARTIAL WB
  task automatic test_partial_wb();
    line_t line;

    // hit on a clean line
    line = region_line(35, 1);
    sockets[0].read(line, OP_RD_UNIQUE);
    wait_idle();
    sockets[0].store(line);
    sockets[0].writeback(line, 1'b0);
    wait_idle();
    sockets[1].read(line, OP_RD_SHARED);
    wait_idle();

    // hit on a dirty line, with more bytes than the dirty ones
    line = region_line(35, 2);
    sockets[1].preload_dirty(line, 2);
    sockets[1].writeback(line);
    wait_idle();
    sockets[0].read(line, OP_RD_UNIQUE);
    wait_idle();
    sockets[0].store(line);
    sockets[0].writeback(line, 1'b0, byte_mask_t'({random32(), random32()}));
    wait_idle();
    sockets[1].read(line, OP_RD_SHARED);
    wait_idle();

    // misses through the merge buffer, one alone and then seven at once
    line = region_line(35, 3);
    sockets[0].preload_dirty(line, 2);
    sockets[0].writeback(line, 1'b0);
    wait_idle();
    sockets[1].read(line, OP_RD_SHARED);
    wait_idle();
    for (int i = 0; i < 7; i++) begin
      line = region_line(36, 3 * i);
      sockets[i % 2].preload_dirty(line, 1 + i % 3);
      sockets[i % 2].writeback(line, 1'b0, i == 6 ? ~(byte_mask_t'(1) << 17) : '0);
    end
    wait_idle();
    for (int i = 0; i < 7; i++)
      sockets[(i + 1) % 2].read(region_line(36, 3 * i), OP_RD_SHARED);
    wait_idle();

    // empty masks, on a hit and on a miss
    line = region_line(35, 4);
    sockets[0].read(line, OP_RD_UNIQUE);
    wait_idle();
    sockets[0].writeback(line, 1'b0);
    wait_idle();
    line = region_line(35, 5);
    sockets[0].preload(line, LINE_E, reference.golden_of(line), '0);
    sockets[0].writeback(line, 1'b0);
    wait_idle();
    sockets[1].read(region_line(35, 4), OP_RD_SHARED);
    sockets[1].read(line, OP_RD_UNIQUE);
    wait_idle();

    // a line written back partially over and over by both sockets
    line = region_line(35, 6);
    for (int round = 0; round < 6; round++) begin
      int socket;
      socket = round % 2;
      sockets[socket].read(line, OP_RD_UNIQUE);
      wait_idle();
      sockets[socket].store(line);
      sockets[socket].writeback(line, 1'b0, round == 3 ? random_bytes_in_lane(round) : '0);
      wait_idle();
    end
    sockets[0].read(line, OP_RD_SHARED);
    wait_idle();

    // drains held at the memory port
    for (int variant = 0; variant < 4; variant++)
      drain_meets_wb(variant);
    for (int variant = 0; variant < 2; variant++)
      drain_then_replace(variant);
    drain_with_ready_after_valid();
  endtask

  // ECC
  task automatic ecc_expect_log(int set, int lane, bit uncorrectable, string what);
    reg_expect(REG_ECC_LOG, {15'd0, uncorrectable, 5'd0, 3'(lane), 2'd0, 6'(set)}, what);
  endtask

  task automatic ecc_count_between(logic [11:0] address, int low, int high, string what);
    logic [31:0] value;
    reg_read(address, value);
    if (int'(value[15:0]) < low || int'(value[15:0]) > high)
      fail($sformatf("%s: count 0x%03h is %0d, expected %0d to %0d", what, address, value[15:0], low, high));
  endtask

  task automatic inject(int lane, bit double_error);
    reg_write(REG_ERR_INJECT, {22'd0, double_error, !double_error, 5'd0, 3'(lane)});
    reg_expect(REG_ERR_INJECT, {22'd0, double_error, !double_error, 5'd0, 3'(lane)}, "injection armed");
  endtask

  task automatic test_ecc();
    line_t a;
    line_t b;
    line_t c;
    line_t d;
    line_t f;
    line_t g;
    logic [31:0] value;
    longint fills_before;

    a = region_line(50, 1);
    b = region_line(50, 2);
    c = region_line(50, 3);
    d = region_line(50, 4);
    f = region_line(50, 6);
    g = region_line(50, 7);

    // single error read by a hit
    inject(2, 1'b0);
    sockets[1].preload_dirty(a, 1);
    sockets[1].writeback(a);
    settle();
    reg_expect(REG_ERR_INJECT, 32'h0000_0002, "injection cleared after the write");
    sockets[0].read(a, OP_RD_SHARED);
    settle();
    reg_expect(REG_ECC_CE, 1, "single error on a hit");
    reg_expect(REG_ECC_UE, 0, "single error on a hit");
    reg_expect(REG_ECC_STATUS, 1, "single error on a hit");
    ecc_expect_log(set_of(a), 2, 1'b0, "single error on a hit");

    // double error read by a hit
    inject(5, 1'b1);
    sockets[1].preload_dirty(b, 1);
    sockets[1].writeback(b);
    settle();
    reference.expect_injected(b, 5, 1'b1);
    reg_expect(REG_ERR_INJECT, 32'h0000_0005, "injection cleared after the write");
    sockets[0].read(b, OP_RD_SHARED);
    settle();
    reg_expect(REG_ECC_UE, 1, "double error on a hit");
    reg_expect(REG_ECC_CE, 1, "double error on a hit");
    reg_expect(REG_ECC_STATUS, 3, "double error on a hit");
    ecc_expect_log(set_of(b), 5, 1'b1, "double error on a hit");

    // A partial WB merged over a lane with a double error keeps that lane poisoned, and one
    // that covers the lane wholly clears it.
    inject(3, 1'b1);
    sockets[1].preload_dirty(c, 1);
    sockets[1].writeback(c);
    settle();
    reference.expect_injected(c, 3, 1'b1);
    sockets[0].read(c, OP_RD_UNIQUE);
    settle();
    sockets[0].store(c, 64'h0000_0000_0000_000F);
    sockets[0].writeback(c, 1'b0, '0, 0);
    settle();
    ecc_count_between(REG_ECC_UE, 3, 3, "double error under a partial merge");
    ecc_expect_log(set_of(c), 3, 1'b1, "double error under a partial merge");
    sockets[1].read(c, OP_RD_UNIQUE);
    settle();
    ecc_count_between(REG_ECC_UE, 4, 4, "poisoned lane read again");
    sockets[1].store(c, 64'h0000_0000_FF00_0000);
    sockets[1].writeback(c, 1'b0, '0, 0);
    settle();
    sockets[0].read(c, OP_RD_SHARED);
    settle();

    // single error injected into a line merged on a miss
    inject(1, 1'b0);
    sockets[1].preload_dirty(d, 1);
    sockets[1].writeback(d, 1'b0);
    settle();
    reg_expect(REG_ERR_INJECT, 32'h0000_0001, "injection cleared after the merge");
    sockets[0].read(d, OP_RD_SHARED);
    settle();
    reg_expect(REG_ECC_CE, 2, "single error after a merge");
    ecc_expect_log(set_of(d), 1, 1'b0, "single error after a merge");

    // poisoned WbData, whole and partial
    sockets[1].preload_dirty(f, 1);
    sockets[1].writeback(f, 1'b1, '0, 1);
    sockets[1].preload_dirty(g, 1);
    sockets[1].writeback(g, 1'b0, '0, 1);
    settle();
    sockets[0].read(f, OP_RD_SHARED);
    sockets[0].read(g, OP_RD_SHARED);
    settle();

    // the drains of a, b and d meet their errors
    reg_write(REG_ECC_CE, 32'hFFFF_FFFF);
    reg_write(REG_ECC_UE, 32'h0000_0000);
    reg_expect(REG_ECC_CE, 0, "correctable count cleared by a write");
    reg_expect(REG_ECC_UE, 0, "uncorrectable count cleared by a write");
    set_ctrl(8'h03, 1'b1);
    settle();
    cycles(200);
    set_ctrl(8'h03, 1'b0);
    reg_expect(REG_STATUS, 0, "every line drained");
    ecc_count_between(REG_ECC_CE, 2, 2, "single errors met by the drain");
    reg_read(REG_ECC_UE, value);
    if (value[15:0] == 0)
      fail("the drain of a line with a double error counted no uncorrectable lane");

    reg_write(REG_ECC_STATUS, 32'h0000_0000);
    reg_expect(REG_ECC_STATUS, 3, "ECC_STATUS ignores zeros");
    reg_write(REG_ECC_STATUS, 32'h0000_0001);
    reg_expect(REG_ECC_STATUS, 2, "ECC_STATUS bit 0 cleared");
    reg_write(REG_ECC_STATUS, 32'h0000_0002);
    reg_expect(REG_ECC_STATUS, 0, "ECC_STATUS bit 1 cleared");

    // Line b went to memory poisoned. Four WBs of its set take its way, so socket 1's read of b
    // misses and memory returns it with mc_rdata_poison: the data must carry poison, and the
    // fill must hold every lane uncorrectable for the hit that follows.
    replace_set(set_of(b), 0, 0);
    reg_write(REG_ECC_UE, 32'h0000_0000);
    sockets[1].read(b, OP_RD_SHARED);
    settle();
    if (!reference.timings[$].mem_read)
      fail($sformatf("read of %s after four WBs of its set did not miss", hex_line(b)));
    reg_expect(REG_ECC_UE, 0, "poisoned memory beat as it arrives");
    sockets[0].read(b, OP_UPGRADE);
    settle();
    reg_expect(REG_ECC_UE, 8, "every lane of a poisoned fill read from the buffer");

    // Socket 0 writes lane 0 and writes it back after b's way is taken again, so its partial
    // WB merges over the poisoned beat: lane 0 is clean, the rest stay poisoned.
    sockets[0].store(b, 64'h0000_0000_0000_00FF);
    replace_set(set_of(b), 1, 4);
    fills_before = reference.fill_reads;
    sockets[0].writeback(b, 1'b0, '0, 0);
    settle();
    if (reference.fill_reads == fills_before)
      fail($sformatf("partial WB of %s after its way was taken did not read memory", hex_line(b)));
    sockets[1].read(b, OP_RD_SHARED);
    settle();
    set_ctrl(8'h03, 1'b1);
    settle();
    set_ctrl(8'h03, 1'b0);
    if (!u_mem.poison_of(b))
      fail($sformatf("drain of %s merged over a poisoned beat wrote no poison", hex_line(b)));

    // a full WB without poison clears it
    sockets[0].read(b, OP_RD_UNIQUE);
    settle();
    sockets[0].store(b);
    sockets[0].writeback(b, 1'b1, '0, 0);
    settle();
    sockets[1].read(b, OP_RD_SHARED);
    settle();
  endtask

  // The buffer is drained clean, so four full WBs of other lines of a set take all its ways.
  task automatic replace_set(int set, int socket, int first);
    set_ctrl(8'h03, 1'b1);
    settle();
    set_ctrl(8'h03, 1'b0);
    for (int i = 0; i < 4; i++) begin
      sockets[socket].preload_dirty(region_line(51, 64 * (first + i) + set), 1);
      sockets[socket].writeback(region_line(51, 64 * (first + i) + set));
    end
    settle();
  endtask

  // CORE RESET
  // After a core reset, six reads (or six WBs) of two sockets reach the block in cycles 12 to
  // 17, each on the credit of the pulse in the cycle before, so most leave their queue while
  // the initial pulses still run. Each must return its credit all the same.
  task automatic requests_on_initial_credits(bit writebacks);
    line_t lines[6];
    string kind;
    string what;

    kind = "reads";
    if (writebacks)
      kind = "WBs";
    what = {"six ", kind, " in cycles 12 to 17 after a core reset"};
    foreach (lines[i])
      lines[i] = region_line(63, 8 * int'(writebacks) + i);
    reset_traffic();
    cycles(4);
    rst_n = 1'b1;
    wait (!core_in_reset);
    #(period_ns / 4.0);
    if (writebacks)
      foreach (lines[i])
        sockets[i % 2].preload_dirty(lines[i], 1);

    wait_edge(release_edge + 11);
    foreach (lines[i])
      if (writebacks)
        sockets[i % 2].writeback(lines[i]);
      else
        sockets[i % 2].read(lines[i], OP_RD_SHARED);
    wait_edge(release_edge + 17);
    if (u_mesh.pool_flits[int'(writebacks)] != 6)
      fail($sformatf("bench: %s: only %0d sent by cycle 17", what, u_mesh.pool_flits[int'(writebacks)]));
    wait_idle();
    cycles(20);
    expect_credits_home(what);
  endtask

  task automatic test_core_reset();
    line_t       pool[$];
    logic [31:0] value;
    result_e     first_result;
    result_e     second_result;
    logic [31:0] unused;
    bit          first_done;
    realtime     first_end;
    realtime     reset_start;
    line_t       line;
    int          errors;

    requests_on_initial_credits(1'b0);
    requests_on_initial_credits(1'b1);

    for (int i = 0; i < 48; i++)
      pool.push_back(region_line(60, 5 * i));
    set_ctrl(8'h0F, 1'b0);
    for (int s = 0; s < 4; s++) begin
      sockets[s].pool = pool;
      sockets[s].traffic_pct = 25;
    end

    // the reset meets the access in each step of its handshake
    for (int round = 0; round < 4; round++) begin
      cycles(500);

      // an access in flight meets the reset, and another one starts during it
      first_done = 1'b0;
      fork
        begin
          reg_access(round % 2 == 0, round % 2 == 0 ? REG_WATERMARK : REG_ID, 32'h0030_0040, unused,
                     first_result);
          first_end = $realtime;
          first_done = 1'b1;
        end
      join_none
      hclk_cycles(round);
      #(hclk_period_ns * real'(random_below(100)) / 100.0);
      reset_start = $realtime;
      reset_traffic();
      wait (first_done);
      if (first_result != RESULT_ERROR && first_end > reset_start)
        fail($sformatf("access in flight at the core reset ended %s", first_result.name()));
      reg_access(1'b0, REG_ID, '0, value, second_result);
      if (second_result != RESULT_ERROR)
        fail($sformatf("access during the core reset ended %s", second_result.name()));
      cycles(20 + random_below(20));
      #(period_ns * (0.1 + 0.8 * real'(random_below(100)) / 100.0));
      rst_n = 1'b1;
      wait (!core_in_reset);
      #(period_ns / 4.0);

      // requests in the first cycles that hold a credit, edges 12 and 13
      wait_edge(release_edge + 11);
      line = region_line(61, 2 * round);
      sockets[0].read(line, OP_RD_SHARED);
      line = region_line(61, 2 * round + 1);
      sockets[1].preload_dirty(line, 1);
      sockets[1].writeback(line, 1'b0);

      // a register access once the credits are back
      wait_edge(release_edge + 16);
      reg_read(REG_WATERMARK, value);
      if (value != WATERMARK_RESET)
        fail($sformatf("WATERMARK reads 0x%08h after the core reset", value));
      reg_expect(REG_CTRL, CTRL_RESET, "CTRL after the core reset");
      reg_expect(REG_ECC_CE, 0, "count after the core reset");
      wait_idle();
      set_ctrl(8'h0F, 1'b0);
      for (int s = 0; s < 4; s++)
        sockets[s].traffic_pct = 25;
    end
    // A core reset of four cycles, shorter than an hclk period, meets a write in its
    // handshake. The write ends with ERROR and is not performed, and the register
    // port works afterwards.
    for (int round = 0; round < 3; round++) begin
      cycles(200);
      first_done = 1'b0;
      fork
        begin
          reg_access(1'b1, REG_WATERMARK, 32'h0031_0041, unused, first_result);
          first_end = $realtime;
          first_done = 1'b1;
        end
      join_none
      hclk_cycles(1 + round);
      #(hclk_period_ns * real'(random_below(100)) / 100.0);
      reset_start = $realtime;
      reset_traffic();
      cycles(4);
      rst_n = 1'b1;
      wait (first_done);
      if (first_result != RESULT_ERROR && first_end > reset_start)
        fail($sformatf("write in flight at a four-cycle core reset ended %s", first_result.name()));
      wait (!core_in_reset);
      wait_edge(release_edge + 16);
      reg_read(REG_WATERMARK, value);
      if (value != WATERMARK_RESET)
        fail($sformatf("WATERMARK reads 0x%08h after a four-cycle core reset", value));
      wait_idle();
      set_ctrl(8'h0F, 1'b0);
      for (int s = 0; s < 4; s++)
        sockets[s].traffic_pct = 25;
    end

    // A core reset of one clk cycle, at any phase, meets an access that waits for the core.
    // The access must end with ERROR, the port must not hang, and the next access completes.
    errors = 0;
    for (int round = 0; round < 8; round++) begin
      cycles(200);
      first_done = 1'b0;
      fork
        begin
          reg_access(round % 2 == 0, round % 2 == 0 ? REG_WATERMARK : REG_CTRL, 32'h0032_0042, unused,
                     first_result);
          first_end = $realtime;
          first_done = 1'b1;
        end
      join_none
      @(negedge ahb_hreadyout);
      #(period_ns * (real'(random_below(6)) + real'(random_below(100)) / 100.0));
      reset_start = $realtime;
      reset_traffic();
      #(period_ns);
      rst_n = 1'b1;
      wait (first_done);
      if (first_result == RESULT_ERROR)
        errors++;
      else if (first_end > reset_start)
        fail($sformatf("access waiting at a one-cycle core reset ended %s", first_result.name()));
      wait (!core_in_reset);
      wait_edge(release_edge + 16);
      reg_read(round % 2 == 0 ? REG_WATERMARK : REG_CTRL, value);
      if (value != (round % 2 == 0 ? WATERMARK_RESET : CTRL_RESET))
        fail($sformatf("register 0x%03h reads 0x%08h after a one-cycle core reset", round % 2 == 0 ?
                       REG_WATERMARK : REG_CTRL, value));
      wait_idle();
      set_ctrl(8'h0F, 1'b0);
      for (int s = 0; s < 4; s++)
        sockets[s].traffic_pct = 25;
    end
    note($sformatf("%0d of 8 accesses met a one-cycle core reset and ended with ERROR", errors));
    if (errors < 4)
      fail($sformatf("bench: only %0d of 8 accesses were waiting at a one-cycle core reset", errors));
    cycles(300);
    stop_traffic();
    wait_idle();
    access_after_release();
  endtask

  // A WATERMARK write is taken at hclk edge 1 to 6 after rst_n rises, with the release at six
  // phases of hclk. From edge 3 on the AHB side's own copy of the core reset has ended, while the
  // core still shows its reset. Each write must end within 100 hclk cycles, and one that ends
  // with ERROR must not have been performed.
  task automatic access_after_release();
    logic [31:0] unused;
    logic [31:0] value;
    logic [31:0] written;
    result_e     result;
    bit          done;
    realtime     taken;
    int          errors;

    errors = 0;
    for (int phase = 0; phase < 6; phase++)
      for (int edge_after = 1; edge_after <= 6; edge_after++) begin
        written = {7'd0, 9'(8 * phase + edge_after), 7'd0, 9'(100 + 8 * phase + edge_after)};
        reset_traffic();
        cycles(4);

        // rst_n rises 0.3 to 4.3 ns after an hclk edge, and the address phase is driven at the
        // falling edge before edge edge_after
        @(posedge hclk);
        #(0.3);
        fork
          begin
            #(0.8 * real'(phase));
            rst_n = 1'b1;
          end
        join_none
        repeat (edge_after - 1) @(posedge hclk);
        done = 1'b0;
        fork
          begin
            reg_access(1'b1, REG_WATERMARK, written, unused, result);
            done = 1'b1;
          end
        join_none
        for (int waited = 0; !done; waited++) begin
          if (waited > 100)
            fail($sformatf("write to WATERMARK taken at hclk edge %0d after the core release still waits after 100 hclk cycles",
                           edge_after));
          @(posedge hclk);
        end
        taken = access_taken_at - core_release_time;
        if (result == RESULT_ERROR)
          errors++;
        else if (result != RESULT_OKAY)
          fail($sformatf("write to WATERMARK taken %0.1f ns after the core release ended %s", taken, result.name()));

        wait (!core_in_reset);
        wait_edge(release_edge + 16);
        reg_read(REG_WATERMARK, value);
        if (value != (result == RESULT_OKAY ? written : WATERMARK_RESET))
          fail($sformatf("WATERMARK reads 0x%08h after a write taken %0.1f ns after the core release ended %s",
                         value, taken, result.name()));
      end
    note($sformatf("%0d of 36 writes taken 1 to 6 hclk edges after the core release ended with ERROR", errors));
  endtask

  // The sockets stop at the core reset and start again only once CTRL.present is set again,
  // because the reset returns it to 0x03 and a socket outside it would keep a stale copy.
  task automatic reset_traffic();
    stop_traffic();
    rst_n = 1'b0;
  endtask

  // AHB RESET
  task automatic test_ahb_reset();
    line_t       pool[$];
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    logic [31:0] again;
    logic [31:0] unused;
    result_e     result;
    result_e     abandoned;
    bit          done;

    for (int i = 0; i < 32; i++)
      pool.push_back(region_line(70, 3 * i));
    for (int s = 0; s < 2; s++) begin
      sockets[s].pool = pool;
      sockets[s].traffic_pct = 30;
    end
    old_value = WATERMARK_RESET;

    for (int round = 0; round < 6; round++) begin
      bit write;
      write = round % 3 != 2;
      new_value = {7'd0, 9'(20 + round), 7'd0, 9'(60 + 7 * round)};
      cycles(150);
      done = 1'b0;
      fork
        begin
          reg_access(write, write ? REG_WATERMARK : REG_ID, new_value, unused, abandoned);
          done = 1'b1;
        end
      join_none
      hclk_cycles(round / 2);
      #(hclk_period_ns * real'(random_below(100)) / 100.0);
      hresetn = 1'b0;
      wait (done);
      hclk_cycles(5);
      #(hclk_period_ns * real'(random_below(100)) / 100.0);
      hresetn = 1'b1;

      // the access goes out in the first cycle after the release
      @(posedge hclk);
      reg_access(1'b0, REG_WATERMARK, '0, value, result);
      if (result != RESULT_OKAY)
        fail($sformatf("first access after the AHB reset ended %s", result.name()));
      if (write && abandoned == RESULT_OKAY && value != new_value)
        fail($sformatf("completed write lost: WATERMARK 0x%08h, written 0x%08h", value, new_value));
      if (value != old_value && !(write && value == new_value))
        fail($sformatf("WATERMARK reads 0x%08h after the AHB reset, expected 0x%08h%s", value, old_value,
                       write ? $sformatf(" or 0x%08h", new_value) : ""));
      reg_read(REG_WATERMARK, again);
      if (again != value)
        fail($sformatf("WATERMARK changes from 0x%08h to 0x%08h after the AHB reset", value, again));
      note($sformatf("AHB reset %0d: %s %s, WATERMARK 0x%08h", round, write ? "write" : "read",
                     abandoned.name(), value));
      old_value = value;
    end

    // With the core clock slowed to 25 ns, the core still holds the acknowledge of the
    // abandoned access when the first access after the AHB reset starts, and that access
    // must wait for it to fall and then complete.
    for (int round = 0; round < 4; round++) begin
      real normal_period;
      normal_period = period_ns;
      new_value = {7'd0, 9'(40 + round), 7'd0, 9'(90 + 3 * round)};
      period_ns = 25.0;
      cycles(2);
      done = 1'b0;
      fork
        begin
          reg_access(1'b1, REG_WATERMARK, new_value, unused, abandoned);
          done = 1'b1;
        end
      join_none
      #(90.0 + 20.0 * real'(round));
      hresetn = 1'b0;
      wait (done);
      hclk_cycles(4);
      hresetn = 1'b1;
      @(posedge hclk);
      reg_access(1'b0, REG_WATERMARK, '0, value, result);
      period_ns = normal_period;
      if (result != RESULT_OKAY)
        fail($sformatf("first access after an AHB reset at a slow core clock ended %s", result.name()));
      if (abandoned == RESULT_OKAY && value != new_value)
        fail($sformatf("completed write lost: WATERMARK 0x%08h, written 0x%08h", value, new_value));
      if (value != old_value && value != new_value)
        fail($sformatf("WATERMARK reads 0x%08h after an AHB reset at a slow core clock, expected 0x%08h or 0x%08h",
                       value, old_value, new_value));
      old_value = value;
    end

    reg_expect(REG_CTRL, CTRL_RESET, "CTRL after the AHB resets");
    reg_write(REG_WATERMARK, WATERMARK_RESET);
    cycles(300);
    stop_traffic();
    wait_idle();
    core_reset_meets_waiting_write();
  endtask

  // A CTRL write is under way when rst_n falls for one clk cycle, 24 to 34 ns after its address
  // phase, in 30 steps across the handshake. A write still waiting (hreadyout 0) must end with
  // ERROR. One that has ended OKAY was performed before the reset. Either way CTRL must then
  // read its reset value.
  task automatic core_reset_meets_waiting_write();
    logic [31:0] unused;
    logic [31:0] value;
    result_e     result;
    bit          done;
    bit          waiting;
    realtime     taken;
    realtime     fall;
    int          waited;
    int          errors;

    waited = 0;
    errors = 0;
    for (int step = 0; step < 30; step++) begin
      cycles(20);
      done = 1'b0;
      fork
        begin
          reg_access(1'b1, REG_CTRL, 32'h0000_00F3, unused, result);
          done = 1'b1;
        end
      join_none
      @(negedge ahb_hreadyout);
      taken = $realtime;
      #(24.1 + real'(step) / 3.0);
      waiting = !ahb_hreadyout;
      fall = $realtime;
      reset_traffic();
      #(period_ns);
      rst_n = 1'b1;
      wait (done);
      if (waiting && result != RESULT_ERROR)
        fail($sformatf("CTRL write waiting when rst_n fell %0.1f ns after its address phase ended %s", fall - taken,
                       result.name()));
      waited += int'(waiting);
      errors += int'(result == RESULT_ERROR);
      wait (!core_in_reset);
      wait_edge(release_edge + 16);
      reg_read(REG_CTRL, value);
      if (value != CTRL_RESET)
        fail($sformatf("CTRL reads 0x%08h after a one-cycle core reset %0.1f ns after the write's address phase",
                       value, fall - taken));
    end
    note($sformatf("%0d of 30 CTRL writes were waiting at a one-cycle core reset, %0d ended with ERROR", waited,
                   errors));
    if (waited < 15)
      fail($sformatf("bench: only %0d of 30 CTRL writes were waiting when rst_n fell", waited));
  endtask

  // Socket 2 sends 26 reads and holds their CompAcks, so 24 take entries and two wait for the
  // WB reserve. Six of them pin three ways in each of sets 16 and 32, whose fourth way holds a
  // dirty line. Socket 1 then writes back eight lines, alternately into sets 16 and 32, so the
  // WB entries take turns at the fourth way and retry after every drain and free of their set.
  // Set 48 holds two dirty lines and no waiter, so nothing may drain it.
  task automatic tracker_full();
    line_t       idle_set[$];
    line_t       line;
    longint      start;
    logic [31:0] value;
    int          polls;
    int          waited;
    int          set;

    for (int s = 1; s <= 2; s++) begin
      line = region_line(83, 16 * s);
      sockets[1].preload_dirty(line, 1);
      sockets[1].writeback(line);
    end
    for (int k = 0; k < 2; k++) begin
      line = region_line(83, 64 * k + 48);
      idle_set.push_back(line);
      sockets[1].preload_dirty(line, 1);
      sockets[1].writeback(line);
    end
    settle();
    start = edge_count;

    // 24 reads take entries, two wait
    set_timing(2, 12, 12, 900, 900);
    for (int k = 0; k < 26; k++) begin
      if (k < 6)
        set = k % 2 == 0 ? 16 : 32;
      else
        set = k < 21 ? k - 5 : k - 4;
      sockets[2].read(region_line(84, 64 * k + set), OP_RD_SHARED);
    end
    waited = 0;
    while (sockets[2].requests.size() != 0 || sockets[2].reads.num() > 2) begin
      cycles(1);
      waited++;
      if (waited > 600)
        fail($sformatf("only %0d of 24 reads served before their CompAcks", 26 - sockets[2].reads.num()));
    end
    cycles(100);
    if (sockets[2].reads.num() != 2)
      fail($sformatf("%0d reads served while 24 held entries, with %0d entries kept for WBs",
                     26 - sockets[2].reads.num(), WB_RESERVED));
    read_status_expect_live(24, "24 reads waiting for CompAck");

    // eight WBs fill the tracker
    set_grant_timing(1, 1, 1, 60, 60);
    for (int k = 0; k < 8; k++) begin
      line = region_line(85, 64 * k + (k % 2 == 0 ? 16 : 32));
      sockets[1].preload_dirty(line, 1);
      sockets[1].writeback(line, k % 4 != 3);
    end
    while (sockets[1].requests.size() != 0 || wb_queue.size() != 0)
      cycles(1);
    polls = 0;
    do begin
      reg_read(REG_STATUS, value);
      polls++;
      if (polls > 5)
        fail($sformatf("tracker full: STATUS shows %0d live entries, expected %0d", value[5:0], ENTRIES));
    end while (int'(value[5:0]) != ENTRIES);
    wait_idle();
    set_timing(2, 12, 12, 8, 8);
    set_grant_timing(1, 1, 1, 1, 1);
    foreach (idle_set[i])
      if (reference.write_edge_of.exists(idle_set[i]) && reference.write_edge_of[idle_set[i]] > start)
        fail($sformatf("%s drained while no request waited in its set", hex_line(idle_set[i])));
  endtask

  task automatic read_status_expect_live(int live, string what);
    logic [31:0] value;
    reg_read(REG_STATUS, value);
    if (int'(value[5:0]) != live)
      fail($sformatf("%s: STATUS shows %0d live entries, expected %0d", what, value[5:0], live));
  endtask

  // REGISTERS
  task automatic test_regs();
    access_t     accesses[$];
    logic [31:0] values[$];
    result_e     results[$];
    logic [11:0] unlisted[$];
    line_t       line;
    longint      data_at;
    longint      snoops_before;
    longint      grants_before;
    longint      ignored_before;
    logic [31:0] status_value;
    int          other_opcodes[10] = '{0, 5, 6, 7, 8, 9, 10, 12, 14, 15};

    // reset values
    reg_expect(REG_ID, ID_VALUE, "reset value");
    reg_expect(REG_CTRL, CTRL_RESET, "reset value");
    reg_expect(REG_WATERMARK, WATERMARK_RESET, "reset value");
    reg_expect(REG_STATUS, 0, "reset value");
    reg_expect(REG_ECC_STATUS, 0, "reset value");
    reg_expect(REG_ECC_LOG, 0, "reset value");
    reg_expect(REG_ECC_CE, 0, "reset value");
    reg_expect(REG_ECC_UE, 0, "reset value");
    reg_expect(REG_ERR_INJECT, 0, "reset value");

    // unlisted addresses
    unlisted = '{12'h024, 12'h028, 12'h03C, 12'h040, 12'h104, 12'h800, 12'hFFC};
    foreach (unlisted[i]) begin
      reg_write(unlisted[i], 32'hFFFF_FFFF);
      reg_expect(unlisted[i], 0, "unlisted address");
    end
    reg_expect(REG_CTRL, CTRL_RESET, "after writes to unlisted addresses");
    reg_expect(REG_WATERMARK, WATERMARK_RESET, "after writes to unlisted addresses");

    // read-only registers
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE, "ID is read-only");
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_STATUS, 0, "STATUS is read-only");
    reg_write(REG_ECC_LOG, 32'hFFFF_FFFF);
    reg_expect(REG_ECC_LOG, 0, "ECC_LOG is read-only");

    // read-write fields
    reg_write(REG_CTRL, 32'hFFFF_FE00);
    reg_expect(REG_CTRL, 32'h0000_0000, "CTRL fields");
    reg_write(REG_CTRL, 32'h0000_01FF);
    reg_expect(REG_CTRL, 32'h0000_01FF, "CTRL fields");
    reg_write(REG_CTRL, 32'h0000_0155);
    reg_expect(REG_CTRL, 32'h0000_0155, "CTRL fields");
    reg_write(REG_CTRL, CTRL_RESET);
    reg_write(REG_WATERMARK, 32'hFFFF_FFFF);
    reg_expect(REG_WATERMARK, 32'h01FF_01FF, "WATERMARK fields");
    reg_write(REG_WATERMARK, 32'h00AB_00CD);
    reg_expect(REG_WATERMARK, 32'h00AB_00CD, "WATERMARK fields");
    reg_write(REG_ERR_INJECT, 32'hFFFF_FCFF);
    reg_expect(REG_ERR_INJECT, 32'h0000_0007, "ERR_INJECT fields");
    reg_write(REG_ERR_INJECT, 32'h0000_0004);
    reg_expect(REG_ERR_INJECT, 32'h0000_0004, "ERR_INJECT fields");
    reg_write(REG_ERR_INJECT, 32'h0);
    reg_write(REG_WATERMARK, WATERMARK_RESET);

    // back-to-back accesses
    accesses = '{'{write: 1, address: REG_WATERMARK, data: 32'h0012_0034},
                 '{write: 0, address: REG_WATERMARK, data: 0},
                 '{write: 0, address: REG_ID, data: 0},
                 '{write: 1, address: REG_CTRL, data: 32'h0000_0001},
                 '{write: 0, address: REG_CTRL, data: 0},
                 '{write: 1, address: REG_CTRL, data: 32'h0000_0003},
                 '{write: 0, address: 12'h030, data: 0},
                 '{write: 0, address: REG_CTRL, data: 0}};
    ahb_run(accesses, values, results);
    foreach (results[i])
      if (results[i] != RESULT_OKAY)
        fail($sformatf("back-to-back access %0d ended %s", i, results[i].name()));
    if (values[1] != 32'h0012_0034 || values[2] != ID_VALUE || values[4] != 32'h1 || values[6] != 0 ||
        values[7] != 32'h3)
      fail($sformatf("back-to-back reads %h %h %h %h %h", values[1], values[2], values[4], values[6], values[7]));
    reg_write(REG_WATERMARK, WATERMARK_RESET);

    // STATUS: three dirty lines, then two live entries held by late CompAcks
    for (int i = 0; i < 3; i++) begin
      sockets[1].preload_dirty(region_line(80, i), 1);
      sockets[1].writeback(region_line(80, i));
    end
    settle();
    reg_expect(REG_STATUS, 32'h0000_0300, "STATUS with three dirty lines");
    set_timing(0, 12, 12, 400, 400);
    sockets[0].read(region_line(80, 0), OP_RD_SHARED);
    sockets[0].read(region_line(80, 1), OP_RD_UNIQUE);
    wait_data(0, region_line(80, 0), data_at);
    wait_data(0, region_line(80, 1), data_at);
    cycles(20);
    reg_expect(REG_STATUS, 32'h0000_0302, "STATUS with two reads waiting for CompAck");
    settle();
    set_timing(0, 12, 12, 8, 8);
    reg_expect(REG_STATUS, 32'h0000_0300, "STATUS after the CompAcks");

    // ECC status bits and counters
    inject(6, 1'b0);
    line = region_line(80, 8);
    sockets[1].preload_dirty(line, 1);
    sockets[1].writeback(line);
    settle();
    sockets[0].read(line, OP_RD_SHARED);
    settle();
    reg_expect(REG_ECC_STATUS, 1, "correctable error seen");
    ecc_expect_log(set_of(line), 6, 1'b0, "correctable error logged");
    reg_write(REG_ECC_STATUS, 32'hFFFF_FFFE);
    reg_expect(REG_ECC_STATUS, 1, "ECC_STATUS keeps bits written 0");
    reg_write(REG_ECC_STATUS, 32'h0000_0001);
    reg_expect(REG_ECC_STATUS, 0, "ECC_STATUS cleared by a one");
    reg_expect(REG_ECC_CE, 1, "correctable count");
    reg_write(REG_ECC_CE, 32'h0000_1234);
    reg_expect(REG_ECC_CE, 0, "correctable count cleared");

    inject(4, 1'b1);
    line = region_line(80, 9);
    sockets[1].preload_dirty(line, 1);
    sockets[1].writeback(line);
    settle();
    reference.expect_injected(line, 4, 1'b1);
    sockets[0].read(line, OP_RD_SHARED);
    settle();
    reg_expect(REG_ECC_STATUS, 2, "uncorrectable error seen");
    ecc_expect_log(set_of(line), 4, 1'b1, "uncorrectable error logged");
    reg_expect(REG_ECC_UE, 1, "uncorrectable count");
    reg_write(REG_ECC_UE, 32'h0);
    reg_expect(REG_ECC_UE, 0, "uncorrectable count cleared");
    reg_write(REG_ECC_STATUS, 32'h0000_0002);
    reg_expect(REG_ECC_STATUS, 0, "ECC_STATUS cleared by a one");
    ecc_expect_log(set_of(line), 4, 1'b1, "ECC_LOG keeps the last error");

    // requests with other opcodes use the read pool, do nothing, and return their credit
    ignored_before = reference.ignored_requests;
    foreach (other_opcodes[i])
      sockets[i % 2].send_other(other_opcodes[i]);
    settle();
    if (reference.ignored_requests - ignored_before != 10)
      fail("bench: requests with other opcodes lost");
    if (u_mesh.held_read != POOL_CREDITS)
      fail($sformatf("read pool holds %0d credits after requests with other opcodes", u_mesh.held_read));

    // A credit pulse that finds the snoop counter at 15 is lost, so sixteen reads send
    // fifteen snoops until the mesh stop returns one.
    knobs.hold_credit_returns = 1'b1;
    u_mesh.give_credits(0, 1);
    snoops_before = u_mesh.flits_seen[0];
    for (int i = 0; i < 16; i++)
      sockets[0].read(region_line(81, i), OP_RD_SHARED);
    cycles(300);
    if (u_mesh.flits_seen[0] - snoops_before != 15)
      fail($sformatf("%0d snoops sent on 15 credits and one pulse past 15", u_mesh.flits_seen[0] - snoops_before));

    // With socket 0 alone present the waiting read snoops nobody, and still needs a credit.
    set_ctrl(8'h01, 1'b0);
    cycles(100);
    if (reference.read_started(region_line(81, 15)))
      fail($sformatf("read of %s started without a snoop credit", hex_line(region_line(81, 15))));
    knobs.hold_credit_returns = 1'b0;
    settle();
    set_ctrl(8'h03, 1'b0);

    // Sixteen WBs with the grant counter at 15 get fifteen grants until a credit returns.
    knobs.hold_credit_returns = 1'b1;
    grants_before = u_mesh.flits_seen[1];
    for (int i = 0; i < 16; i++) begin
      sockets[1].preload_dirty(region_line(86, i), 1);
      sockets[1].writeback(region_line(86, i));
    end
    cycles(300);
    if (u_mesh.flits_seen[1] - grants_before != 15)
      fail($sformatf("%0d grants sent on 15 credits", u_mesh.flits_seen[1] - grants_before));
    knobs.hold_credit_returns = 1'b0;
    settle();

    // Drains start only while the dirty count exceeds WATERMARK.high and stop at .low.
    set_ctrl(8'h03, 1'b1);
    settle();
    set_ctrl(8'h03, 1'b0);
    reg_write(REG_WATERMARK, {7'd0, 9'd1, 7'd0, 9'd3});
    for (int i = 0; i < 3; i++) begin
      sockets[1].preload_dirty(region_line(82, i), 1);
      sockets[1].writeback(region_line(82, i));
    end
    settle();
    cycles(100);
    reg_expect(REG_STATUS, 32'h0000_0300, "three dirty lines at WATERMARK.high 3");
    sockets[1].preload_dirty(region_line(82, 3), 1);
    sockets[1].writeback(region_line(82, 3));
    settle();
    cycles(100);
    reg_read(REG_STATUS, status_value);
    if (status_value[16:8] > 1)
      fail($sformatf("%0d dirty lines left after passing WATERMARK.high 3 with low 1", status_value[16:8]));
    reg_write(REG_WATERMARK, WATERMARK_RESET);

    // drain_all empties the dirty count
    set_ctrl(8'h03, 1'b1);
    settle();
    cycles(100);
    reg_expect(REG_STATUS, 0, "STATUS after drain_all");
    set_ctrl(8'h03, 1'b0);

    tracker_full();
  endtask

  // SAME SET
  // Reads of lines L0 to L2 of a set pin three ways and wait for socket 1's crossing WBs,
  // and a read of line A of the set waits for a way. Socket 1's WB of A is ahead of the
  // crossing WBs in the WB queue, so it must take a way of its own and go first. Reads of
  // socket 2 held ahead of them move A's read into higher entries.
  task automatic wb_ahead_of_waiting_read(int set, int held);
    line_t lines[4];
    int    waited;

    for (int i = 0; i < 4; i++) begin
      lines[i] = region_line(45, 64 * i + set);
      sockets[1].preload_dirty(lines[i], 1);
    end
    set_timing(1, 40, 40, 8, 8);
    set_timing(2, 12, 12, 250, 250);
    for (int i = 0; i < held; i++)
      sockets[2].read(region_line(48, 64 * set + 40 + i), OP_RD_SHARED);
    while (sockets[2].requests.size() != 0 || read_queue.size() != 0)
      cycles(1);
    cycles(4);
    for (int i = 0; i < 4; i++)
      sockets[0].read(lines[i], OP_RD_UNIQUE);
    waited = 0;
    while (!(reference.snoop_edge_of.exists(lines[0]) && reference.snoop_edge_of.exists(lines[1]) &&
             reference.snoop_edge_of.exists(lines[2]))) begin
      cycles(1);
      waited++;
      if (waited > 200)
        fail($sformatf("three reads of set %0d did not start", set));
    end
    cycles(8);
    if (reference.snoop_edge_of.exists(lines[3]))
      fail($sformatf("read of %s started beside three pinned reads of its set", hex_line(lines[3])));
    sockets[1].writeback(lines[3], 1'b0);
    for (int i = 0; i < 3; i++)
      sockets[1].writeback(lines[i], i % 2 == 0);
    wait_idle();
    set_timing(1, 12, 12, 8, 8);
    set_timing(2, 12, 12, 8, 8);
    if (reference.grant_crossed[lines[3]] || reference.grant_edge_of[lines[3]] > reference.snoop_edge_of[lines[3]])
      fail($sformatf("WB of %s did not go ahead of the read that waited for a way", hex_line(lines[3])));
    note($sformatf("WB ahead of a waiting read: %0d reads held, the read waited in entry %0d", held,
                   reference.snoop_entry_of[lines[3]]));
  endtask

  // The buffer is drained clean, then every set takes four full WBs and they are read back.
  // Each WB finds a clean or invalid way and each read hits, with WATERMARK.high above 256,
  // so no memory command may occur. A way that a set cannot use, or a pin or replacement
  // that reaches another way, shows as a drain or a lost line.
  task automatic every_set();
    line_t  line;
    longint commands_before;

    set_ctrl(reference.present, 1'b1);
    settle();
    set_ctrl(reference.present, 1'b0);
    reg_write(REG_WATERMARK, {7'd0, 9'd0, 7'd0, 9'd511});
    commands_before = u_mem.reads_accepted + u_mem.writes_accepted;
    for (int round = 0; round < 4; round++)
      for (int set = 0; set < 64; set++) begin
        line = region_line(49, 64 * round + set);
        sockets[round % 2].preload_dirty(line, 1);
        sockets[round % 2].writeback(line);
      end
    wait_idle();
    for (int round = 0; round < 4; round++)
      for (int set = 0; set < 64; set++)
        sockets[(round + 1) % 2].read(region_line(49, 64 * round + set), OP_RD_SHARED);
    wait_idle();
    if (u_mem.reads_accepted + u_mem.writes_accepted != commands_before)
      fail($sformatf("%0d memory commands while 256 WBs filled a clean buffer and were read back",
                     u_mem.reads_accepted + u_mem.writes_accepted - commands_before));
    reg_write(REG_WATERMARK, WATERMARK_RESET);
  endtask

  // Set 31: reads of L0 to L2 wait for crossing WBs and socket 2's WB of W, whose WbData is held
  // back, pins the fourth way. Socket 1's WBs of X0 and X1 find no way and must leave the WB
  // queue, so the crossing WBs behind them are granted and the reads finish before W's WbData.
  // Two WBs go ahead because the crossing WB right behind the first can pass T1 before the
  // first finds no way.
  task automatic wb_without_way_leaves_queue();
    line_t  lines[3];
    line_t  held;
    line_t  others[2];
    longint data_at;
    int     waited;

    for (int i = 0; i < 3; i++) begin
      lines[i] = region_line(46, 64 * i + 31);
      sockets[1].preload_dirty(lines[i], 1);
    end
    held = region_line(46, 64 * 3 + 31);
    sockets[2].preload_dirty(held, 1);
    for (int i = 0; i < 2; i++) begin
      others[i] = region_line(46, 64 * (4 + i) + 31);
      sockets[1].preload_dirty(others[i], 1);
    end
    set_timing(1, 40, 40, 8, 8);
    set_grant_timing(2, 1, 1, 600, 600);
    for (int i = 0; i < 3; i++)
      sockets[0].read(lines[i], OP_RD_UNIQUE);
    cycles(10);
    sockets[2].writeback(held);
    waited = 0;
    while (!reference.grant_edge_of.exists(held)) begin
      cycles(1);
      waited++;
      if (waited > 200)
        fail($sformatf("WB of %s beside three pinned reads was never granted", hex_line(held)));
    end
    for (int i = 0; i < 2; i++)
      sockets[1].writeback(others[i], i == 0);
    for (int i = 0; i < 3; i++)
      sockets[1].writeback(lines[i], i % 2 == 1);
    for (int i = 0; i < 3; i++) begin
      wait_data(0, lines[i], data_at);
      if (reference.wb_data_edge_of.exists(held) && reference.wb_data_edge_of[held] < data_at)
        fail($sformatf("read of %s finished only after the WbData that unpinned the fourth way", hex_line(lines[i])));
    end
    wait_idle();
    set_timing(1, 12, 12, 8, 8);
    set_grant_timing(2, 1, 1, 1, 1);
  endtask

  // Set 32: socket 1's reads of B1 and B2 keep two ways pinned with their CompAcks held back,
  // and socket 0's read of B0 pins the third. A read of A arrives from three cycles before to
  // five after B0's CompAck. Nothing else happens in the set, so A must take B0's free.
  task automatic read_meets_free_of_last_way();
    line_t  first;
    line_t  second;
    line_t  line;
    line_t  waiting;
    longint data_at;

    first = region_line(47, 64 * 1 + 32);
    second = region_line(47, 64 * 2 + 32);
    set_timing(1, 12, 12, 2500, 2500);
    sockets[1].read(first, OP_RD_SHARED);
    sockets[1].read(second, OP_RD_SHARED);
    wait_data(1, first, data_at);
    wait_data(1, second, data_at);
    for (int offset = -3; offset <= 5; offset++) begin
      line = region_line(47, 64 * (8 + offset) + 32);
      waiting = region_line(47, 64 * (24 + offset) + 32);
      sockets[0].read(line, OP_RD_SHARED);
      wait_data(0, line, data_at);
      wait_edge(data_at + 8 + offset - 1);
      sockets[0].read(waiting, OP_RD_SHARED);
      wait_data(0, waiting, data_at);
      if (reference.ack_edge_of.exists(first))
        fail($sformatf("read of %s waited past the CompAcks of its set's other reads", hex_line(waiting)));
      cycles(20);
    end
    set_timing(1, 12, 12, 8, 8);
    wait_idle();
  endtask

  task automatic test_same_set();
    line_t line;

    // eight misses of set 5 at once
    for (int i = 0; i < 8; i++)
      sockets[i % 2].read(region_line(40, 64 * i + 5), i % 3 == 0 ? OP_RD_UNIQUE : OP_RD_SHARED);
    wait_idle();

    // Set 9 full of dirty lines, then six reads of lines that socket 1 owns and writes back
    // across the reads, with WBs of four more lines of the set behind them.
    for (int i = 0; i < 4; i++) begin
      sockets[1].preload_dirty(region_line(41, 64 * (40 + i) + 9), 1);
      sockets[1].writeback(region_line(41, 64 * (40 + i) + 9));
    end
    wait_idle();
    for (int i = 0; i < 6; i++)
      sockets[1].preload_dirty(region_line(41, 64 * i + 9), 1);
    for (int i = 0; i < 6; i++)
      sockets[0].read(region_line(41, 64 * i + 9), OP_RD_UNIQUE);
    cycles(2);
    for (int i = 0; i < 6; i++)
      sockets[1].writeback(region_line(41, 64 * i + 9), i % 2 == 0);
    for (int i = 0; i < 4; i++) begin
      sockets[1].preload_dirty(region_line(41, 64 * (50 + i) + 9), 1);
      sockets[1].writeback(region_line(41, 64 * (50 + i) + 9), i % 2 == 1);
    end
    wait_idle();

    // a dirty answer lands in the buffer, then the set is pushed through
    line = region_line(42, 12);
    sockets[1].preload_dirty(line, 2);
    sockets[0].read(line, OP_RD_UNIQUE);
    wait_idle();
    for (int i = 1; i <= 10; i++)
      sockets[1].read(region_line(42, 64 * i + 12), OP_RD_SHARED);
    wait_idle();
    sockets[1].read(line, OP_RD_SHARED);
    wait_idle();

    // low watermarks drain while the set is busy
    reg_write(REG_WATERMARK, {7'd0, 9'd1, 7'd0, 9'd3});
    for (int i = 0; i < 12; i++) begin
      line = region_line(43, 64 * i + 20);
      sockets[i % 2].preload_dirty(line, 1);
      sockets[i % 2].writeback(line, i % 3 == 0);
      sockets[(i + 1) % 2].read(region_line(44, 64 * i + 20), OP_RD_SHARED);
    end
    wait_idle();
    for (int i = 0; i < 12; i++)
      sockets[i % 2].read(region_line(43, 64 * i + 20), OP_RD_SHARED);
    wait_idle();
    reg_write(REG_WATERMARK, WATERMARK_RESET);

    wb_ahead_of_waiting_read(30, 0);
    for (int i = 0; i < 7; i++)
      wb_ahead_of_waiting_read(33 + i, i < 3 ? 4 + 4 * i : 14 + 2 * (i - 3));
    wb_ahead_of_waiting_read(62, 13);
    wb_without_way_leaves_queue();
    read_meets_free_of_last_way();
    every_set();
  endtask

  // RANDOM
  task automatic test_random(int seed);
    line_t pool[$];
    int    sockets_used;
    int    duration;

    if (seed == 2) begin
      // memory returns arrive long after the dirty answers and CompAcks
      knobs.mem_latency_min = 150;
      knobs.mem_latency_max = 260;
      knobs.cmd_ready_pct = 100;
      for (int s = 0; s < SOCKETS; s++)
        set_timing(s, 2, 6, 1, 4);
    end
    sockets_used = 4;
    set_ctrl(8'h0F, 1'b0);

    for (int set = 0; set < 3; set++)
      for (int i = 0; i < 8; i++)
        pool.push_back(region_line(90 + set, 64 * i + 17 * set));
    for (int i = 0; i < 24; i++)
      pool.push_back(line_t'({random32(), random32()}));

    // starting ownership: modified lines, owned lines with sharers, and shared lines
    foreach (pool[i]) begin
      int owner;
      owner = random_below(sockets_used);
      case (random_below(seed == 2 ? 3 : 5))
        0, 1: sockets[owner].preload_dirty(pool[i], 1 + random_below(3));
        // an owner reached O by answering RspSData, so the home holds its copy
        2: begin
          sockets[owner].preload(pool[i], LINE_O, reference.golden_of(pool[i]), '0);
          sockets[(owner + 1) % sockets_used].preload(pool[i], LINE_S, reference.golden_of(pool[i]), '0);
        end
        3: begin
          sockets[owner].preload(pool[i], LINE_S, reference.golden_of(pool[i]), '0);
          sockets[(owner + 2) % sockets_used].preload(pool[i], LINE_S, reference.golden_of(pool[i]), '0);
        end
        default: ;
      endcase
    end

    for (int s = 0; s < sockets_used; s++) begin
      sockets[s].pool = pool;
      sockets[s].traffic_pct = seed == 2 ? 30 : 20;
      sockets[s].partial_pct = 50;
      sockets[s].max_outstanding = 10;
    end

    duration = seed == 2 ? 10000 : 12000;
    for (int slice = 0; slice < duration / 500; slice++) begin
      logic [31:0] value;
      cycles(500);
      case (random_below(4))
        0: reg_write(REG_WATERMARK, {7'd0, 9'(random_below(8)), 7'd0, 9'(8 + random_below(24))});
        1: reg_write(REG_WATERMARK, WATERMARK_RESET);
        2: set_ctrl(8'h0F, 1'b1);
        default: set_ctrl(8'h0F, 1'b0);
      endcase
      reg_read(REG_STATUS, value);
    end
    set_ctrl(8'h0F, 1'b0);
    reg_write(REG_WATERMARK, WATERMARK_RESET);

    // The mesh stop lends one, two, then three data credits, each back 4 to 8 cycles after its
    // flit, so ready reads queue for the data channel. Served in turn, each of the 31 other
    // entries sends at most once ahead of a ready read, and we allow twice that: a read may see
    // at most 64 other data flits leave between its last answer (or its memory data) and its own.
    knobs.credit_delay_min = 4;
    knobs.credit_delay_max = 8;
    knobs.mem_latency_min = 10;
    knobs.mem_latency_max = 90;
    for (int s = 0; s < sockets_used; s++)
      set_timing(s, 1, 5, sockets[s].timing.comp_ack_min, sockets[s].timing.comp_ack_max);
    reference.ready_flit_bound = 2 * ENTRIES;
    for (int lent = 1; lent <= 3; lent++) begin
      knobs.dat_out_lent = lent;
      cycles(1500);
    end
    knobs.dat_out_lent = 0;
    stop_traffic();
    wait_idle();
    reference.ready_flit_bound = 0;
    note($sformatf("lent data credits: at most %0d other data flits left while a read was ready",
                   reference.ready_flits_worst));

    // The memory controller takes a command in one cycle of 25 while the sockets read 200 lines
    // that nobody holds, so every read misses, the tracker holds 24 reads, and an entry that is
    // freed takes the next read at once. Served in turn, each of the 31 other entries sends at
    // most one read command ahead of a started read, and we allow twice that between its snoop
    // and its own read command.
    knobs.cmd_ready_period = 25;
    knobs.mem_latency_min = 10;
    knobs.mem_latency_max = 20;
    for (int s = 0; s < sockets_used; s++)
      set_timing(s, 1, 3, 1, 3);
    reference.read_command_bound = 2 * ENTRIES;
    for (int i = 0; i < 200; i++)
      sockets[i % sockets_used].read(region_line(52, i), i % 3 == 0 ? OP_RD_SHARED : OP_RD_UNIQUE);
    wait_idle();
    reference.read_command_bound = 0;
    knobs.cmd_ready_period = 0;
    note($sformatf("slow command port: at most %0d other read commands went out while a read waited",
                   reference.read_commands_worst));
  endtask

  // MAIN
  initial begin
    int unsigned seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    if ($test$plusargs("watchdog_ns="))
      void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    seed_random(seed);
    make_sockets();
    note($sformatf("run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns));
    configure_run();
    start_up();

    case (test_name)
      "workload":   test_workload();
      "latency":    test_latency();
      "crossing":   test_crossing();
      "chain":      test_chain();
      "partial_wb": test_partial_wb();
      "ecc":        test_ecc();
      "core_reset": test_core_reset();
      "ahb_reset":  test_ahb_reset();
      "regs":       test_regs();
      "same_set":   test_same_set();
      "random":     test_random(seed);
      default:      fail($sformatf("unknown run %s", test_name));
    endcase

    stop_traffic();
    final_drain();
    note($sformatf("reads %0d, WBs %0d, crossings %0d, dirty answers %0d, memory writes %0d, requests %0d",
                   reference.reads_served, reference.wbs_stored, reference.crossings, reference.dirty_answers,
                   reference.memory_writes, reference.requests_accepted));
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
