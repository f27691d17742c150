// Snoop answers, completion and crossing state of one tracker entry.
module ha_resp_collect
  import ha_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // Entry life
  input  logic             freed,            // entry freed
  input  logic             snoop,            // snoop sent, expected mask known
  input  logic [7:0]       snoop_mask,

  // Answers
  input  logic             answer,           // RspI, RspS or RspIWb
  input  logic             answer_shared,
  input  logic             answer_writeback,
  input  logic [7:0]       answer_bit,       // the answering socket, one-hot
  input  logic             data_answer,      // RspIData or RspSData written into the line
  input  logic             data_shared,
  input  logic [7:0]       data_bit,
  input  logic             comp_ack,

  // Writebacks granted into the entry
  input  logic             grant,
  input  logic             grant_crossing,   // granted before the entry sent its data
  input  logic             stored,

  output logic             answers_done,
  output logic [7:0]       answers_pending,
  output logic             shared,
  output logic             wb_pending,       // a WB granted, its data not yet stored
  output logic             cross_pending,    // a crossing WB granted, data not yet stored
  output logic             wb_missing,       // RspIWb seen, its data not yet stored
  output logic             crossing,         // a crossing WB was stored
  output logic             acked
);

  // The masks are set afresh by the snoop and read only after it, so a free
  // leaves them alone. The flags clear when the entry is freed, which keeps
  // the allocation, a late T1 result, away from this unit.
  logic [7:0] expected_q;
  logic [7:0] received_q;
  logic       done_q;
  logic       shared_q;
  logic       writeback_answer_q;
  logic [1:0] wb_owed_q;                          // WBs granted, their data not yet stored
  logic       cross_pending_q;
  logic       crossing_q;
  logic       acked_q;
  logic [7:0] expected_next;
  logic [7:0] received_base;
  logic [7:0] received_next;

  assign expected_next = snoop ? snoop_mask : expected_q;
  assign received_base = snoop ? 8'd0 : received_q;
  assign received_next = received_base | ({8{answer}} & answer_bit) | ({8{data_answer}} & data_bit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected_q <= '0;
      received_q <= '0;
      done_q <= 1'b1;
      shared_q <= 1'b0;
      writeback_answer_q <= 1'b0;
      wb_owed_q <= '0;
      cross_pending_q <= 1'b0;
      crossing_q <= 1'b0;
      acked_q <= 1'b0;
    end else begin
      expected_q <= expected_next;
      received_q <= received_next;
      done_q <= freed | ((expected_next & ~received_next) == 8'd0);
      if (freed) begin
        shared_q <= 1'b0;
        writeback_answer_q <= 1'b0;
        wb_owed_q <= '0;
        cross_pending_q <= 1'b0;
        crossing_q <= 1'b0;
        acked_q <= 1'b0;
      end else begin
        shared_q <= shared_q | (answer & answer_shared) | (data_answer & data_shared);
        writeback_answer_q <= writeback_answer_q | (answer & answer_writeback);
        wb_owed_q <= wb_owed_q + 2'(grant) - 2'(stored & (wb_owed_q != 2'd0));
        cross_pending_q <= (grant & grant_crossing) | (cross_pending_q & ~stored);
        crossing_q <= crossing_q | (stored & cross_pending_q);
        acked_q <= acked_q | comp_ack;
      end
    end
  end

  assign answers_done = done_q;
  assign answers_pending = expected_q & ~received_q;
  assign shared = shared_q;
  assign wb_pending = (wb_owed_q != 2'd0);
  assign cross_pending = cross_pending_q;
  assign wb_missing = writeback_answer_q & ~crossing_q;
  assign crossing = crossing_q;
  assign acked = acked_q;

endmodule
