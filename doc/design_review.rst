Design review
=============

The plan was reviewed against the requirements before any design work, by
reviewers who had no part in it and were given only the requirements and
the plan. They worked concrete cases through it step by step (area and pin
counts against the floorplan, timing budgets across the boundaries and
corners, the clock and power plans, and the design's own hazards),
recomputed its budgets, and reported only faults that they could show with
a failing case. The plan was fixed before design work started. A later
change to the architecture gets the same review. A second review of the
plan, made the same way, found R14 to R19.
Where the design had already moved past a fault, its row says how.

Each finding below names what covers it. The bench runs are workload,
latency, crossing, chain, partial_wb, ecc, core_reset, ahb_reset, regs,
same_set, and random with seeds 1 and 2, where seed 2 runs with a long
memory latency. The message model and the pipeline model check R2 to R7
and m2 before the RTL is written. The results of every run are kept in the
run records.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Reads alone stop at one request every N cycles with N sockets,
       because each read brings N-1 snoop answers and a CompAck onto
       ``fab_rsp_in``. Two sockets give half a request a cycle.
     - serious
     - Each fabric channel moves one flit a cycle. The rate is stated for
       an equal mix of reads and writebacks from two sockets, with the
       bench latencies and order stated, and the tracker is sized from it.
       With 32 entries, and reads allocated only while more than eight
       are free, the mix reaches 79 requests per 100 cycles, not one a
       cycle (specification, Entries and throughput).
     - workload run (``req_rate_pct``, ``vb_line_rate_pct``)
   * - R2
     - Entry 5 gets dirty data from socket 1, is freed by CompAck and
       reused for another line. The first line's late memory return,
       tagged 5, is then taken as the new line's data. With four sockets a
       late return overwrites newer dirty data in the pinned line.
     - serious
     - An entry keeps a read-outstanding bit and is freed only after both
       CompAck and the return. Once it holds a whole line newer than
       memory its read is dead, and the return is dropped.
     - random seed 2, message model
   * - R3
     - The grant to socket S overtakes the snoop. S finishes its writeback
       and answers RspI, and the entry waits for an RspIWb that never
       comes. If S answered RspIWb for any writeback already sent, a later
       snoop that crossed nothing would hang instead.
     - serious
     - A socket answers RspIWb only while its writeback awaits the grant.
       An entry that holds the writeback's data accepts RspI or RspIWb
       from S.
     - crossing run (both orders, and a grant ahead of its snoop), message
       model
   * - R4
     - S owns a line. R's read is answered and waits for CompAck, T's read
       is chained behind it, and S's writeback chains behind T's read.
       T's read starts, S answers RspIWb, and the read and the writeback
       wait for each other.
     - serious
     - A writeback is never chained. It is granted into the line's started
       entry, or gets an entry of its own from the reserved ones.
     - chain run (a second request before the first CompAck, with a
       writeback from the owner), message model
   * - R5
     - In a base-revision crossing the writeback lands in a pinned line,
       which was never drained below the watermark, so the entry hung. A
       dirty answer written into a pinned line turned clean at unpin and
       was later replaced without reaching memory.
     - serious
     - Valid, dirty and pinned are separate flags, and a pinned line can
       drain. A crossing entry forces the drain of its line.
     - crossing run in a quiet system, same_set run (replacement after a
       dirty answer, memory checked), message model
   * - R6
     - Five misses to one set. The fifth sends its snoop before T3 finds
       no way, its memory data has nowhere to go, ``mc_rdata_ready``
       falls, and the other four returns wait behind it forever.
     - serious
     - Tag compare, way choice and pin move to T2 with a same-set bypass,
       and the snoop is loaded only after a pin. An entry with no way
       waits and forces a drain of its set. Request to snoop stays at 3
       cycles.
     - same_set run (strided misses), latency run, pipeline model
   * - R7
     - Four reads pin all of a set while they wait for crossing
       writebacks. Writebacks to other lines of that set, ahead in the
       queue, take the reserved entries and wait for a way, so the
       crossing writebacks never reach the resolver.
     - serious
     - Reads pin at most three ways of a set, a hit included. A
       writeback that finds no usable way waits in its own entry, so the
       writeback queue moves on.
     - same_set run (more than four lines of a set with crossing
       writebacks), pipeline model (two lines in a one-way set; the run
       with the writeback held at the queue head fails as it should)
   * - R8
     - In the final revision a crossing on a buffer hit has no memory
       read, and memory is older than the buffer, so the bytes outside
       the writeback's mask had no valid base.
     - serious
     - The base is the corrected buffer line on a hit and the entry's
       memory data on a miss.
     - crossing and partial_wb runs on the final revision, hits and misses
       with partial masks
   * - R9
     - A partial writeback merged into a lane with a double-bit error gives
       it fresh check bits, and a drain sends an uncorrectable lane to
       memory, which stores it under its own code. The error is lost.
     - serious
     - An uncorrectable lane that is not wholly overwritten is stored with
       a poison syndrome. Poison leaves in the data header and the memory
       write command, and errors are logged and counted.
     - ecc run (single and double errors during a hit, a merge and a
       drain)
   * - R10
     - With a toggle handshake, a core reset alone makes the core repeat
       the last register write. An AHB read during a core reset returns
       stale data at once, and the ERROR response had no crossing to learn
       of the reset.
     - serious
     - A four-phase level handshake, acted on only after the core has seen
       the request low since its reset. The core reset state is
       synchronized into ``hclk`` for the ERROR response.
     - core_reset, ahb_reset and regs runs, with accesses during each
       reset and in the first cycle after it
   * - R11
     - With ``mc_*_ready`` registered, the block learns of a transfer a
       cycle late and sends only every other cycle.
     - serious
     - Two-entry skid buffers at the port, and a ready input drives only
       its skid stage.
     - random runs (the port's buffers under random ready), placed
       timing at SS (ready paths). No bench run drives the memory command
       port at one command a cycle, because the drain engine issues about
       one write every three cycles; the full rate rests on the port's
       structure alone.
   * - R12
     - Nine banks in one row draw 36 mW in a 226 x 42 um strip, 3.8 W/mm2.
       Fed from bumps 50 um apart, the drop is estimated at 5 to 6%
       against 3%.
     - serious
     - The supply pins are M8 straps, fed where the chip's M9 straps cross
       them every 40 um for each rail, with a macro grid over each bank.
       The drop is estimated on the floorplan before placement.
     - floorplan drop estimate, then the sign-off IR run with those feed
       points
   * - R13
     - The register budget left out clock-to-output, setup and the data
       derate. About 915 ps of logic remains, 22 to 25 RVT levels, and T1
       needs about 800 ps.
     - serious
     - Queue heads, the free vector and the payload bank choice are
       registered ahead of T1, and LVT is allowed on the loop.
     - placed timing at SS, with the T1 paths reported
   * - m1
     - A read from S passes S's own queued writeback of the line and gets
       stale memory data.
     - minor
     - A fabric rule forbids a socket to request a line whose writeback
       awaits its grant. The bench's socket models obey and assert it.
     - the socket models' assertion in every run, random seed 1
   * - m2
     - A chain link made in the cycle in which its tail is freed strands
       the new entry.
     - minor
     - The pipeline model checks a chain and a free in the same cycle, and
       the specification follows its result.
     - pipeline model, chain run
   * - m3
     - A restarting chained entry and a new request compete for the
       tracker in one cycle.
     - minor
     - The chained entry goes first, and the rule is in the interface
       specification (Where requests meet).
     - chain run
   * - m4
     - A chained entry needed a payload read to send its snoop.
     - minor
     - The fields that a snoop needs stay in the entry flops.
     - chain run
   * - m5
     - Tag flops behind a closed clock gate stay unknown after reset.
     - minor
     - The synchronized reset joins each gate's enable.
     - four-state run
   * - m6
     - A credit returned in the first cycle after release can be lost to
       reset skew.
     - minor
     - Credits return a fixed, stated number of cycles after release.
     - core_reset run
   * - m7
     - Queues only as deep as the credit loop stall a full stream.
     - minor
     - Each queue is the loop plus two deep.
     - workload run
   * - m8
     - About 22,000 sinks give roughly 450 ps of insertion with RVT
       buffers, against 350 ps.
     - minor
     - LVT or SLVT clock buffers, and clock wiring on M5 and M6.
     - clock tree measurement script
   * - m9
     - Nine banks and five channels take about 226 um of a 230 um core.
     - minor
     - The trial floorplan shows that the row fits, or the row is split in
       two. The row fits in the frozen core, 273.24 um wide, with five
       channels of 24.5 um.
     - trial floorplan
   * - m10
     - The plan kept 650 ps (fabric) and 550 ps (memory) inside the block
       for port paths, where about 570 and 450 ps remain.
     - minor
     - The budgets are restated in the specification (Timing budgets),
       with outputs about 55 ps tighter than inputs.
     - placed timing at SS (port paths)
   * - R14
     - S's RdUnique is served and S writes the line back before its
       CompAck arrives. The WB is granted at once into S's entry, and the
       CompAck then frees the entry, so the read chained behind it starts
       while the WbData is still on the link. S answers RspI, and the
       chained read is sent the buffer's older line.
     - serious
     - Already in the design. An entry with a WB granted into it is freed
       only once the WbData is stored, so a chained read starts after the
       data is in the buffer, and a read of a line with a live WB entry
       chains behind that entry.
     - chain run (the requester's own WB around its CompAck, with a read
       chained behind it)
   * - R15
     - Final revision. S holds the line in O and P in S, and R's RdUnique
       snoops both. S's WB crosses its snoop, and the merged line is sent
       to R while P's answer is still on its way, so R can write while P
       reads its old copy. The two-socket message model cannot reach it.
     - serious
     - The merge stage forwards only when every answer of the entry is in
       (the WB sender's too) and a data credit is held. Otherwise the line
       goes out later from the buffer. The final revision is not built
       yet; the rule is in the specification (Final revision).
     - crossing run of the final revision (three sockets, a slow sharer),
       message model with three sockets
   * - R16
     - A drain reads an older copy of a line and waits for the write data
       channel while a WB writes newer data into the line. If the drain
       cleared dirty when memory took its write, the newer data would be
       marked clean and lost. If it cleared dirty at the bank read, a read
       miss of the replaced line could reach memory before the write.
     - serious
     - Dirty clears at the drain's bank read, and a later write sets it
       again. No memory read is issued while a drain is between its bank
       read and its write command, and commands leave in order, so a read
       of the replaced line returns the written data. The interface
       specification now states both.
     - partial_wb run (a WB into a line whose drain is held by
       ``mc_wdata_ready``, then a read miss after its replacement)
   * - R17
     - S answers a SnpShared with dirty data, keeps O and writes the line
       back, and the WB arrives first. It is granted into the read's entry
       as a crossing. The entry then meets an answer other than RspIWb or
       RspI, and two data flits that a header of entry, source and poison
       cannot tell apart.
     - serious
     - The header's kind separates an answer from WbData, and an entry
       takes any answer from S before or after the WbData and is freed
       only when both are in. Two gaps remained and are closed: a dirty
       answer could be written under a merge of the WB over an older base,
       so it now waits at the data queue head until the merge is stored,
       and the crossing drain now waits for every answer, so memory never
       takes the stale merge.
     - crossing run (a dirty answer overtaken by its sender's WB, full
       and partial masks, on a hit and a miss)
   * - R18
     - A drained line with a poisoned lane is written to memory with the
       poison bit. Its way is reused, and a later miss of the line reads it
       back on a port with no error signal, so the requester gets corrupt
       data with poison clear and the buffer stores it with valid check
       bits.
     - serious
     - The memory read port has ``mc_rdata_poison``, valid with each beat.
       A poisoned beat is stored with every lane poisoned, sets the data
       header's poison bit when sent, and poisons every lane that a
       partial WB merged over it does not wholly cover.
     - ecc run (a poisoned line drained, replaced and read back, sent,
       filled and used as a merge base)
   * - R19
     - A register access waits with its request high, and ``rst_n`` is low
       for one core cycle. The core reset state can fall between two
       ``hclk`` edges, so the AHB slave gives no ERROR, the core ignores a
       request it has not seen low, and the port hangs until ``hresetn``.
     - serious
     - Already in the design. Any pulse that reaches the reset
       synchronizer is a whole reset, and the core holds its reset state
       for 16 cycles and then until it has seen the request low, which
       happens only after the AHB slave has ended the access with ERROR.
       The interface specification now allows a reset of one cycle.
     - core_reset run (one-cycle resets during a waiting access)
