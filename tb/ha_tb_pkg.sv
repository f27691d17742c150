package ha_tb_pkg;

  // SIZES
  localparam int SOCKETS      = 8;
  localparam int ENTRIES      = 32;
  localparam int WB_RESERVED  = 8;
  localparam int POOL_CREDITS = 6;
  localparam int READ_PINS    = 3;       // ways of one set that reads may pin

  // OPCODES
  localparam int OP_RD_SHARED  = 1;
  localparam int OP_RD_UNIQUE  = 2;
  localparam int OP_UPGRADE    = 3;
  localparam int OP_WB         = 4;
  localparam int OP_SNP_SHARED = 8;
  localparam int OP_SNP_INV    = 9;

  localparam int RSP_I        = 1;
  localparam int RSP_S        = 2;
  localparam int RSP_I_WB     = 3;
  localparam int RSP_COMP_ACK = 6;
  localparam int RSP_WB_GRANT = 1;

  localparam int DAT_RSP_I_DATA = 1;
  localparam int DAT_RSP_S_DATA = 2;
  localparam int DAT_WB_DATA    = 3;
  localparam int DAT_DATA       = 8;

  localparam int GRANT_S = 1;
  localparam int GRANT_E = 2;

  localparam int MC_READ  = 1;
  localparam int MC_WRITE = 2;

  // REGISTER MAP
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_WATERMARK   = 12'h008;
  localparam logic [11:0] REG_STATUS      = 12'h00C;
  localparam logic [11:0] REG_ECC_STATUS  = 12'h010;
  localparam logic [11:0] REG_ECC_LOG     = 12'h014;
  localparam logic [11:0] REG_ECC_CE      = 12'h018;
  localparam logic [11:0] REG_ECC_UE      = 12'h01C;
  localparam logic [11:0] REG_ERR_INJECT  = 12'h020;

  localparam logic [31:0] ID_VALUE        = 32'h4548_4131;
  localparam logic [31:0] CTRL_RESET      = 32'h0000_0003;
  localparam logic [31:0] WATERMARK_RESET = 32'h0080_00C0;

  // TYPES
  typedef logic [33:0]  line_t;           // physical address bits 39:6
  typedef logic [511:0] line_data_t;
  typedef logic [63:0]  byte_mask_t;
  typedef logic [7:0]   lane_mask_t;

  localparam byte_mask_t FULL_MASK = '1;

  // SIMULATION STATE
  longint unsigned edge_count = 0;        // rising edges of clk so far
  longint unsigned release_edge = 0;      // edge 0 of the last core reset release
  bit              core_in_reset = 1'b1;
  bit              failed = 0;
  string           test_name = "workload";
  bit              trace = 0;             // +trace prints every transfer at the ports

  function automatic void fail(string reason);
    if (!failed)
      $display("BENCH FAIL %s (cycle %0d)", reason, edge_count);
    failed = 1'b1;
    $finish;
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s", edge_count, text);
  endfunction

  // RANDOM NUMBERS
  // A private generator keeps every run repeatable whatever the simulator does with $urandom.
  longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void seed_random(int unsigned seed);
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (rng_state == 0)
      rng_state = 1;
  endfunction

  function automatic logic [31:0] random32();
    rng_state ^= rng_state >> 12;
    rng_state ^= rng_state << 25;
    rng_state ^= rng_state >> 27;
    return 32'((rng_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1)
      return 0;
    return int'(random32() % 32'(limit));
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [63:0] random64();
    return {random32(), random32()};
  endfunction

  function automatic line_data_t random_line();
    line_data_t value;
    for (int lane = 0; lane < 8; lane++)
      value[64*lane +: 64] = random64();
    return value;
  endfunction

  // MEMORY CONTENT BEFORE ANY WRITE
  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic line_data_t initial_line(line_t line);
    line_data_t value;
    for (int lane = 0; lane < 8; lane++)
      value[64*lane +: 64] = mix64({27'd0, 3'(lane), line} ^ 64'h5DEE_CE66_D000_0000);
    return value;
  endfunction

  // LINE HELPERS
  function automatic logic [5:0] set_of(line_t line);
    return line[5:0];
  endfunction

  function automatic line_t line_in_set(int set, int index);
    return {28'(index), 6'(set)};
  endfunction

  function automatic line_data_t merge_line(line_data_t base, line_data_t update, byte_mask_t mask);
    line_data_t merged;
    merged = base;
    for (int i = 0; i < 64; i++)
      if (mask[i])
        merged[8*i +: 8] = update[8*i +: 8];
    return merged;
  endfunction

  function automatic lane_mask_t lanes_touched(byte_mask_t mask);
    lane_mask_t lanes;
    for (int lane = 0; lane < 8; lane++)
      lanes[lane] = |mask[8*lane +: 8];
    return lanes;
  endfunction

  function automatic lane_mask_t lanes_covered(byte_mask_t mask);
    lane_mask_t lanes;
    for (int lane = 0; lane < 8; lane++)
      lanes[lane] = &mask[8*lane +: 8];
    return lanes;
  endfunction

  function automatic lane_mask_t lanes_differing(line_data_t a, line_data_t b, lane_mask_t ignore);
    lane_mask_t lanes;
    for (int lane = 0; lane < 8; lane++)
      lanes[lane] = !ignore[lane] && (a[64*lane +: 64] != b[64*lane +: 64]);
    return lanes;
  endfunction

  function automatic byte_mask_t random_bytes_in_lane(int lane);
    byte_mask_t mask;
    mask = '0;
    mask[8*lane +: 8] = 8'(random32()) | 8'h01;
    return mask;
  endfunction

  function automatic string hex_line(line_t line);
    return $sformatf("0x%010h", {line, 6'd0});
  endfunction

  // FLIT FIELDS
  function automatic logic [95:0] request_flit(int op, int socket, logic [15:0] txn, line_t line,
                                               logic [11:0] attributes);
    logic [95:0] flit;
    flit = '0;
    flit[3:0]   = 4'(op);
    flit[6:4]   = 3'(socket);
    flit[31:16] = txn;
    flit[71:32] = {line, 6'd0};
    flit[83:72] = attributes;
    return flit;
  endfunction

  function automatic logic [31:0] response_flit(int op, int socket, int entry);
    logic [31:0] flit;
    flit = '0;
    flit[3:0]  = 4'(op);
    flit[6:4]  = 3'(socket);
    flit[13:8] = 6'(entry);
    return flit;
  endfunction

  function automatic logic [47:0] data_header(int kind, int socket, bit poison, int entry);
    logic [47:0] header;
    header = '0;
    header[3:0]   = 4'(kind);
    header[6:4]   = 3'(socket);
    header[7]     = poison;
    header[15:10] = 6'(entry);
    return header;
  endfunction

  // REGISTER ACCESSES
  typedef enum int {RESULT_OKAY, RESULT_ERROR, RESULT_ABANDONED} result_e;

  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
  } access_t;

  // BENCH SETTINGS
  // Latencies are counted in edges from the block's output to the socket's answer on the port.
  typedef struct {
    int snoop_min, snoop_max;             // snoop to its answer
    int grant_min, grant_max;             // WbGrant reaching the socket
    int wb_data_min, wb_data_max;         // grant seen to WbData sent
    int comp_ack_min, comp_ack_max;       // data to CompAck
  } socket_timing_t;

  typedef struct {
    int req_out_credits;                  // mesh-stop buffer for snoops
    int rsp_out_credits;
    int dat_out_credits;
    int credit_delay_min, credit_delay_max;
    int inbound_stall_pct;                // cycles in which the mesh stop offers nothing
    bit noise;                            // random values on idle and ignored input fields
    int mem_latency_min, mem_latency_max;
    int cmd_ready_pct, wdata_ready_pct;
    int cmd_ready_period;                 // when not 0, mc_cmd_ready only in one cycle of this many
    int idle_rdata_noise;
    bit hold_credit_returns;              // the mesh stop keeps the outbound credits it takes
    int beat_lag;                         // when not 0, each beat is taken this many cycles after its command
    bit wdata_ready_after_valid;          // mc_wdata_ready only in cycles with a beat on the pins
    bit request_slots;                    // reads only in even cycles, WBs only in odd ones
    int dat_out_lent;                     // when not 0, the mesh stop keeps every data credit beyond this many
  } bench_knobs_t;

  bench_knobs_t knobs = '{req_out_credits: 15, rsp_out_credits: 15, dat_out_credits: 15,
                         credit_delay_min: 1, credit_delay_max: 1, inbound_stall_pct: 0,
                         noise: 1'b1, mem_latency_min: 40, mem_latency_max: 40,
                         cmd_ready_pct: 100, wdata_ready_pct: 100, cmd_ready_period: 0, idle_rdata_noise: 1,
                         hold_credit_returns: 0, beat_lag: 0, wdata_ready_after_valid: 0,
                         request_slots: 0, dat_out_lent: 0};

endpackage
