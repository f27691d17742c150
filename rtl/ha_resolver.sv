// Decides where the writeback at the head of its queue goes.
module ha_resolver #(
  parameter int ENTRIES = 40
) (
  input  logic               wb_valid,
  input  logic [ENTRIES-1:0] line_match,      // live entries of the WB's line
  input  logic [ENTRIES-1:0] chained,
  input  logic [ENTRIES-1:0] writeback,
  input  logic [ENTRIES-1:0] pinned,
  input  logic [ENTRIES-1:0] in_t2,           // in the T2 stage now
  input  logic [ENTRIES-1:0] busy,            // a send may be under way, or a granted WB owes its data
  input  logic               allocate_ok,
  output logic [ENTRIES-1:0] grant_entry,
  output logic [ENTRIES-1:0] rechain_entry,
  output logic               crossing,
  output logic               own
);

  // The line's first entry is the only one not chained. A read there that
  // has pinned its way takes the WB. A read there still without a way goes
  // back to waiting, now behind the WB's own entry, so a WB never waits for
  // a read. A WB entry there, a first entry in T2 this cycle, a first entry
  // leaving before its chained read restarts, or a busy first entry makes
  // the WB wait at the head of its queue.
  logic [ENTRIES-1:0] first;

  assign first = line_match & ~chained;
  assign grant_entry = first & ~writeback & pinned & ~busy;
  assign rechain_entry = first & ~writeback & ~pinned & ~in_t2;
  assign crossing = wb_valid & (|grant_entry);
  assign own = wb_valid & allocate_ok & (~(|line_match) | (|rechain_entry));

endmodule
