// Fabric ingress queues for reads, writebacks, responses and data, with their credit returns.
module ha_ingress
  import ha_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,

  // Fabric pins
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                fab_req_in_valid,
  input  logic [95:0]         fab_req_in_flit,   // reserved fields are ignored
  output logic [1:0]          fab_req_in_credit,
  input  logic                fab_rsp_in_valid,
  input  logic [31:0]         fab_rsp_in_flit,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                fab_rsp_in_credit,
  input  logic                fab_dat_in_valid,
  input  logic [47:0]         fab_dat_in_hdr,
  input  logic [511:0]        fab_dat_in_data,
  input  logic [63:0]         fab_dat_in_mask,
  output logic                fab_dat_in_credit,

  // Read queue head
  output logic                read_valid,
  output logic                read_known,       // a read opcode, else dropped
  output logic                read_shared,      // RdShared, else RdUnique or Upgrade
  output logic [2:0]          read_source,
  output logic [TXN_W-1:0]    read_txn,
  output logic [LINE_W-1:0]   read_line,
  output logic [ATTR_W-1:0]   read_attr,
  input  logic                read_pop,

  // Writeback queue head
  output logic                wb_valid,
  output logic [2:0]          wb_source,
  output logic [TXN_W-1:0]    wb_txn,
  output logic [LINE_W-1:0]   wb_line,
  input  logic                wb_pop,

  // Response queue head
  output logic                rsp_valid,
  output logic [3:0]          rsp_opcode,
  output logic [2:0]          rsp_source,
  output logic [ENTRY_W-1:0]  rsp_entry,
  input  logic                rsp_pop,

  // Data queue head
  output logic                dat_valid,
  output logic [3:0]          dat_kind,
  output logic [2:0]          dat_source,
  output logic                dat_poison,
  output logic [ENTRY_W-1:0]  dat_entry,
  output logic [511:0]        dat_data,
  output logic [63:0]         dat_mask,
  output logic                dat_full,         // every mask bit set
  input  logic                dat_pop
);

  localparam int READ_W = 2 + 3 + TXN_W + LINE_W + ATTR_W;
  localparam int WB_W = 3 + TXN_W + LINE_W;
  localparam int RSP_W = 4 + 3 + ENTRY_W;
  localparam int DAT_W = 4 + 3 + 1 + ENTRY_W + 1 + 512 + 64;

  // REQUEST SPLIT
  // A WB goes to its own queue. Every other opcode uses the read pool, and
  // one that is not a read is dropped at the head with its credit returned.
  logic [3:0] request_opcode;
  logic       request_is_wb;
  logic       request_known;

  assign request_opcode = fab_req_in_flit[REQ_OPCODE_LSB +: 4];
  assign request_is_wb = (request_opcode == OP_WB);
  assign request_known = (request_opcode == OP_RD_SHARED) | (request_opcode == OP_RD_UNIQUE) |
                         (request_opcode == OP_UPGRADE);

  // QUEUES
  logic [READ_W-1:0] read_head;
  logic [WB_W-1:0]   wb_head;
  logic [RSP_W-1:0]  rsp_head;
  logic [DAT_W-1:0]  dat_head;

  ha_queue #(.WIDTH(READ_W), .DEPTH(QUEUE_DEPTH)) u_read_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .push       (fab_req_in_valid & ~request_is_wb),
    .push_data  ({request_known,
                  request_opcode == OP_RD_SHARED,
                  fab_req_in_flit[REQ_SOURCE_LSB +: 3],
                  fab_req_in_flit[REQ_TXN_LSB +: TXN_W],
                  fab_req_in_flit[REQ_LINE_LSB +: LINE_W],
                  fab_req_in_flit[REQ_ATTR_LSB +: ATTR_W]}),
    .pop        (read_pop),
    .head_valid (read_valid),
    .head_data  (read_head)
  );

  ha_queue #(.WIDTH(WB_W), .DEPTH(QUEUE_DEPTH)) u_wb_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .push       (fab_req_in_valid & request_is_wb),
    .push_data  ({fab_req_in_flit[REQ_SOURCE_LSB +: 3],
                  fab_req_in_flit[REQ_TXN_LSB +: TXN_W],
                  fab_req_in_flit[REQ_LINE_LSB +: LINE_W]}),
    .pop        (wb_pop),
    .head_valid (wb_valid),
    .head_data  (wb_head)
  );

  ha_queue #(.WIDTH(RSP_W), .DEPTH(QUEUE_DEPTH)) u_rsp_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .push       (fab_rsp_in_valid),
    .push_data  ({fab_rsp_in_flit[RSP_OPCODE_LSB +: 4],
                  fab_rsp_in_flit[RSP_SOCKET_LSB +: 3],
                  fab_rsp_in_flit[RSP_ENTRY_LSB +: ENTRY_W]}),
    .pop        (rsp_pop),
    .head_valid (rsp_valid),
    .head_data  (rsp_head)
  );

  ha_queue #(.WIDTH(DAT_W), .DEPTH(QUEUE_DEPTH)) u_dat_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .push       (fab_dat_in_valid),
    .push_data  ({fab_dat_in_hdr[DAT_KIND_LSB +: 4],
                  fab_dat_in_hdr[DAT_SOCKET_LSB +: 3],
                  fab_dat_in_hdr[DAT_POISON_BIT],
                  fab_dat_in_hdr[DAT_ENTRY_LSB +: ENTRY_W],
                  &fab_dat_in_mask,
                  fab_dat_in_data,
                  fab_dat_in_mask}),
    .pop        (dat_pop),
    .head_valid (dat_valid),
    .head_data  (dat_head)
  );

  assign {read_known, read_shared, read_source, read_txn, read_line, read_attr} = read_head;
  assign {wb_source, wb_txn, wb_line} = wb_head;
  assign {rsp_opcode, rsp_source, rsp_entry} = rsp_head;
  assign {dat_kind, dat_source, dat_poison, dat_entry, dat_full, dat_data, dat_mask} = dat_head;

  // CREDIT RETURN
  // After reset every pool gets its six credits back in cycles 11 to 16 after
  // the release edge. The synchronizer takes two of those edges, so the count
  // below starts one edge later and the pulses are loaded while it reads 8 to 13.
  localparam logic [3:0] INITIAL_FIRST = 4'd8;
  localparam logic [3:0] INITIAL_END   = 4'd14;

  logic [3:0] initial_count_q;
  logic       initial_credit;
  logic [3:0] pops;
  logic [2:0] owed_q [4];                          // pops not yet returned, by pool
  logic [3:0] credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      initial_count_q <= '0;
    end else if (initial_count_q != INITIAL_END) begin
      initial_count_q <= initial_count_q + 4'd1;
    end
  end

  assign initial_credit = (initial_count_q >= INITIAL_FIRST) & (initial_count_q != INITIAL_END);
  assign pops = {dat_pop, rsp_pop, wb_pop, read_pop};

  // A pool returns one credit a cycle. A pop that meets an initial pulse is
  // owed and returned in the first cycle that has no pulse of its own.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= '0;
      for (int pool = 0; pool < 4; pool++) begin
        owed_q[pool] <= '0;
      end
    end else begin
      for (int pool = 0; pool < 4; pool++) begin
        credit_q[pool] <= initial_credit | pops[pool] | (owed_q[pool] != 3'd0);
        if (initial_credit && pops[pool]) begin
          owed_q[pool] <= owed_q[pool] + 3'd1;
        end else if (!initial_credit && !pops[pool] && (owed_q[pool] != 3'd0)) begin
          owed_q[pool] <= owed_q[pool] - 3'd1;
        end
      end
    end
  end

  // Credits fall with the reset input, not at the next edge
  assign fab_req_in_credit = credit_q[1:0] & {2{rst_n}};
  assign fab_rsp_in_credit = credit_q[2] & rst_n;
  assign fab_dat_in_credit = credit_q[3] & rst_n;

endmodule
