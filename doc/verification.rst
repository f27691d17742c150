Verification
============

The testbench ``etawah_ha_tb`` drives the block through its ports alone and
judges it against the interface specification. It instantiates the block
once, as ``dut``, with its parameters as they stand, and never looks inside
it. Every run is self-checking: it ends with ``BENCH PASS`` as its last line
when every check held, or prints ``BENCH FAIL`` with the reason and the
cycle, and stops.

Bench structure
---------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - file
     - contents
   * - ``tb/ha_tb_pkg.sv``
     - encodings, flit fields, the register map, a seeded random generator,
       the memory's content before any write, and the run settings
   * - ``tb/ha_ref_model.sv``
     - the reference model, at transaction level: the value of every line,
       the transactions in flight, the entries and memory tags in use, and
       the memory image; every check on the block's outputs is made here
   * - ``tb/ha_socket.sv``
     - eight socket models, each a MOESI cache that obeys the fabric rules
   * - ``tb/ha_mesh_stop.sv``
     - the mesh stop: credits in both directions, arbitration of the
       sockets' flits onto the inbound channels, delivery to the sockets,
       and when asked a set number of data credits lent to the block
   * - ``tb/ha_mem_model.sv``
     - the memory controller: random or fixed ready, tagged read returns
       after a latency and in any order with ``mc_rdata_poison`` set for a
       line last written with poison, writes paired with beats in order,
       and when asked each beat taken a set number of cycles after its
       command
   * - ``tb/ha_ahb_master.sv``
     - an AHB-Lite master in ``hclk``, with back-to-back accesses
   * - ``tb/ha_port_monitor.sv``
     - samples every port at each rising edge, checks the reset and credit
       rules, and passes each transfer to the reference model
   * - ``tb/etawah_ha_tb.sv``
     - clocks, resets, the block, the models and the twelve runs

``clk`` runs at ``+period_ns`` (1.176 ns unless given) and ``hclk`` at
5.0 ns, with edges that drift against each other. Both resets are asserted
at the start of every run, for 33 ns (``hresetn``) and 40 ns (``rst_n``). The models drive the block's
inputs between edges and sample its outputs at the edge, so no run depends
on the order in which the simulator evaluates processes. Inputs that the
specification says are ignored (reserved flit fields, bytes outside a
WbData mask, idle data buses, the scan inputs) carry random values.

Socket models
^^^^^^^^^^^^^

Each socket holds its lines in M, O, E, S or I with the bytes it has written
since the home last saw them. It answers a snoop as the fabric rules say,
RspIWb while its own WB of the line awaits the grant, sends CompAck for each
data flit, and holds no copy from the moment it sends a WB. It never
requests a line whose WB awaits its grant, and sends no WB of a line while
its own read of that line awaits data: such a request waits in the socket's
queue. The reference model asserts both rules at ``fab_req_in``. A WB carries every byte, or the
written bytes with any chosen extra bytes, or none. A socket can also write
back a line that it holds in S. Sockets can start a run
owning lines (M, or O with sharers), as long as the home could have reached
that state: an O copy is one that the home has already received. A run can
hold a socket's snoop answers in the link for a set number of cycles after
the socket has changed its state, so that the socket's next request (a WB
of the line it kept in O, say) overtakes the answer.

Latencies are set per socket and per run: snoop to answer, grant to WbData,
data to CompAck. The bench latencies of the specification (snoop answer 12,
CompAck 8, memory 40) are the defaults.

Reference model
^^^^^^^^^^^^^^^

The value of a line changes only when a socket writes it, and the reference
model holds that value. A socket's WB and dirty answer are checked against
it as well, so a fault in the socket models shows as a bench fault. We
check the block at every transfer:

* every data flit goes to a read that waits for one, once, with its
  transaction ID, attributes, entry and destination, and the value of the
  line at that moment; the granted state is S for a RdShared that got RspS
  or RspSData, else E; the poison bit is set exactly when the home holds an
  uncorrectable lane of the line, and a line taken from a poisoned memory
  beat is uncorrectable in every lane that no WB has wholly covered;
* data leaves only after every snooped socket has answered, after an
  earlier read of the line has completed, after the memory return on a miss
  without a newer line, and, for a crossing WB, after memory has accepted
  the merged line (the base revision);
* a snoop goes to ``CTRL.present`` without the requester, SnpShared for
  RdShared and SnpInv otherwise, for a read of that requester, after every
  earlier read of the line has completed, its memory data returned and
  every WbData granted into its entry arrived;
* no entry is named by two transactions at once, at most 24 reads (the 32
  entries less the eight kept for WBs) and three of one set hold entries at
  once, and a WB that finds a started read of its line is granted into that
  read's entry;
* each WB gets one grant, to its sender, with its transaction ID, and a
  read's entry takes a WB only after the WbData of every WB granted into it
  before has arrived;
* a memory read belongs to a read or a partial WB of that line, with no
  tag in use and no other read of the line outstanding; a memory write is
  for a line the block has received dirty, carries a value that line held,
  and has the poison bit when the line has an uncorrectable lane;
* no outbound flit goes without a credit, no credit pool is ever
  overfilled, a pulse past 15 is lost, each pool returns its six credits in
  cycles 11 to 16 after a core reset and not before, at the final drain the
  mesh stop holds every pool's six credits again, and no valid, credit or
  ``mc_rdata_ready`` is high during the core reset;
* AHB responses keep the two-cycle ERROR form, and ``hreadyout`` and
  ``hresp`` are 1 and OKAY during the AHB reset;
* a register access that the bench expects to complete ends OKAY. It may
  end with ERROR only when the ``hclk`` edge that takes its address phase
  lies within 20 ``clk`` cycles plus 4 ``hclk`` cycles of the core release.
  It is then repeated until it completes, and an ERROR outside that window
  fails the run. This covers the first accesses of every run and those
  after each core reset.

Every run ends with a final drain: ``CTRL.drain_all`` is set until
``STATUS`` shows no dirty line and no live entry, and memory must then hold
the value of every line that no socket holds in M or O.

Runs
----

The runs are the ``plusargs`` list of ``designs/etawah_ha.json``; sign-off
names them ``test=workload``, ``test=random,seed=2`` and so on.

.. list-table::
   :header-rows: 1
   :widths: 14 60 26

   * - run
     - what it does
     - findings covered
   * - workload
     - Two sockets offer one request a cycle in the order that the
       interface specification gives under Latency and throughput: a
       RdUnique of one of 192 lines that sit dirty in the buffer in even
       cycles, and a whole-line WB of a line whose read has completed in
       odd ones. Bench latencies, with WbData 12 cycles after the grant,
       and the clock at the given period for about 4,000 cycles, which
       gives the activity for power. Then the buffer is drained and 160
       full WBs go into it.
     - R1, m7
   * - latency
     - Single reads with nothing else in flight: misses for the snoop
       latency, hits on dirty and clean lines for the hit latency. Fails
       above 4 and 7 cycles. Then two crossings after the snoop, on a miss
       and a hit, each with a full WB whose RspIWb arrives well before the
       grant, so every answer is in when the WbData is taken.
     - R6 (request to snoop)
   * - crossing
     - A WB from the owner accepted before the read, between the read and
       its snoop, after the snoop (RspIWb), and with its grant ahead of the
       snoop (RspI); each on a hit and a miss, with full, partial and
       few-byte masks; then the requester's own WB before its CompAck. At
       least one RspIWb and ten crossings must occur. In the cases with
       partial masks every write beat crosses the pins 12 cycles after its
       command, so the crossing's data must wait for the beat too. Then the
       second WB, merge base, WB during read, overtaken answer, entry 25
       and paired drains cases below.
     - R2, R3, R5, R8 (base revision), R17, m1
   * - chain
     - A second read of a line before the first one's CompAck, with a WB
       from the owner that kept O; three reads of one line; a new read
       from three cycles before to five after the CompAck that frees the
       line, beside a request to another line; the requester's own WB from
       three cycles before to one after its CompAck, with reads behind it
       to take an entry freed too early; then the slow WbData and single
       snoop credit cases below.
     - R4, R14, m2, m3, m4
   * - partial_wb
     - Partial WBs on a clean hit, on a dirty hit, on misses through the
       merge buffer (one alone, then seven at once), with empty masks on a
       hit and a miss, and one line written back in parts by both sockets.
       Then the held drain cases below.
     - R8 (base), R16
   * - ecc
     - ``ERR_INJECT`` single and double errors met by a hit, by a partial
       merge (the lane stays poisoned, then a WB covering it clears it), by
       a merge on a miss, and by the drains; WbData sent with poison, whole
       and partial. Counters, ``ECC_LOG``, ``ECC_STATUS`` and the poison
       bits in data headers and write commands are checked. Then the
       poisoned read-back case below.
     - R9, R18
   * - core_reset
     - The initial credits case below, then ``rst_n`` in mid-traffic from
       four sockets, four times, meeting a
       register access at each point of its handshake, with a second access
       during the reset (both end ERROR); then requests in edges 12 and 13
       (the first cycles with a credit) and a register read in the cycle
       after the credits are back; then three four-cycle resets, shorter
       than an ``hclk`` period, meeting a register write; then the one-cycle
       reset and late release cases below. The sockets stop at every reset
       and start again once ``CTRL.present`` is set back to four sockets.
     - R10, R19, m6
   * - ahb_reset
     - ``hresetn`` six times while traffic runs, each meeting a register
       write or read in flight; an access in the first ``hclk`` cycle after
       each release must complete, read the old or the new value, and read
       the same again. Then four resets of four ``hclk`` cycles with the
       core clock slowed to 25 ns, so that the first access after the
       release meets the acknowledge of the abandoned write and must wait
       for it to fall. Then the waiting write case below.
     - R10
   * - regs
     - Reset values, read-only and unlisted addresses, field widths,
       back-to-back accesses, ``STATUS`` counts, RW1C and write-clear
       counters, the watermark boundary, requests with other opcodes, a
       credit pulse past 15, a read that snoops nobody still waiting for a
       snoop credit, and sixteen WBs that get fifteen grants while the grant
       credits are held. Then the tracker fills: 26 reads with CompAcks held
       back, of which exactly 24 must be served, six of them pinning three
       ways in each of two sets whose fourth way holds a dirty line. Eight
       WBs into those two sets take the last eight entries, so ``STATUS``
       must show 32 live entries, and they take turns at the fourth way,
       retrying after every drain and free of their set. A third set with
       dirty lines and no waiter must not be drained meanwhile.
     - R10, R7
   * - same_set
     - Eight misses of one set at once; a full set with six reads crossing
       their owner's WBs and four more WBs of the set behind them; a line
       replaced after a dirty answer and read back from memory; low
       watermarks with a busy set. Then the WB ahead of a waiting read
       (nine times, behind 0 to 20 reads held by another socket, so that
       the waiting read sits in low and high, even and odd entries), WB
       without a way and free of the last way cases below. Last, the buffer
       is drained clean, every one of the 64 sets takes four full WBs, and
       all 256 lines are read back. No memory command may occur, since every
       WB finds a clean or invalid way and every read hits.
     - R4, R5, R6, R7, m2
   * - random, seed 1
     - Four sockets, 48 lines of which 24 share three sets, starting
       owned, shared or invalid; random latencies, credits, credit delays,
       ready and stalls; watermark and ``drain_all`` changes; 12,000
       cycles. Then the lent data credits and slow command port cases
       below.
     - m1, all
   * - random, seed 2
     - As seed 1, with memory returns 150 to 260 cycles late, behind the
       dirty answers and CompAcks, and more dirty lines; 10,000 cycles, then
       the lent data credits and slow command port cases.
     - R2

The twelve runs of the bench of commit 79e6de9 take 19.2 s together in
``make sim`` and 20.9 s in ``make fwd-sim`` (16.6 s with the bench of
commit 20aa35c on the same machine), and none takes more than 4.1 s,
against a limit of 40 s. Sign-off allows no more than twelve runs, so new
cases join an existing run.

Conflict and reset cases
^^^^^^^^^^^^^^^^^^^^^^^^

These cases follow the rows R14 and R16 to R19 of the design review. Each
judges the outcome at the ports.

.. list-table::
   :header-rows: 1
   :widths: 18 10 48 24

   * - case
     - run
     - what it does and what must hold
     - finding
   * - slow WbData
     - chain
     - Line L sits dirty in the buffer. Socket 1 reads it unique, and
       socket 2's read of L is chained behind. Socket 1 stores and writes
       back at once, with its WbData 40 cycles behind the grant and its
       snoop answers 2 cycles after the snoop. The WB is accepted from six
       cycles before to six after socket 1's CompAck, once per cycle.
       Socket 2 must receive socket 1's bytes, and its snoop may leave only
       after the WbData granted into the earlier entry has arrived.
     - R14
   * - held drain
     - partial_wb
     - L is dirty and socket 0 holds it in M. A drain reads L while
       ``mc_wdata_ready`` is low (and in two variants ``mc_cmd_ready``
       too), then socket 0's full or partial WB writes newer bytes into
       L's way before memory takes the drained beat. ``STATUS`` must show
       L dirty before and after memory takes the beat, a read after six
       more lines of the set must get the WB's bytes, and memory must hold
       them after a final drain.
     - R16
   * - drained and replaced
     - partial_wb
     - Six dirty lines of six sets are drained while ``mc_wdata_ready`` is
       low (with ``mc_cmd_ready`` low too, or high), so the later drain
       writes wait inside the block behind the beats held at the port. Four
       WBs of each set then take the ways of the lines that the drains have
       read, and all six lines are read back. Each read must return the
       drained line.
     - R16
   * - overtaken answer
     - crossing
     - Socket 1 owns L and answers socket 0's RdShared with RspSData,
       which is held in the link 6, 10, 16 or 60 cycles while socket 1
       writes L back at once (full, partial or empty mask, on a hit and a
       miss). The WB must be granted into the read's entry, socket 0 must
       receive the answer's line, and socket 1's twelve reads of other
       lines, sent meanwhile, must take no entry that the late answer still
       names. Afterwards ``STATUS`` must show no live entry, and the line
       must read back unchanged.
     - R17
   * - poisoned read-back
     - ecc
     - A line with a double error is drained with poison, and four WBs of
       its set replace it. The read of it that follows misses, and memory
       returns it with ``mc_rdata_poison``. The data must carry poison,
       ``ECC_UE_COUNT`` must stay 0 as the beat arrives and rise by 8 on a
       hit of the filled line, a partial WB over the poisoned beat (after a
       second replacement) must keep the other lanes poisoned up to the
       drain's write command, and a full WB without poison must clear it.
     - R18
   * - one-cycle reset
     - core_reset
     - Eight times, a register access waits for the core, and ``rst_n`` is
       low for one ``clk`` period at a random phase. The access must end
       with ERROR (an OKAY is allowed only if it ended before the reset,
       and at least four of eight must end ERROR), the AHB port must not
       wait more than 400 cycles, and the register read after the credits
       are back must complete with the reset value.
     - R19

Protocol model cases
^^^^^^^^^^^^^^^^^^^^

Every counterexample of the protocol models is a directed case in one of
the runs above. Each case is built at full size, where the models use two
sockets, one or two ways and a pin limit of one.

.. list-table::
   :header-rows: 1
   :widths: 18 10 48 24

   * - case
     - run
     - what it does and what must hold
     - counterexample, finding
   * - merge base
     - crossing
     - Socket 1 holds a line dirty in lane 2 that is not in the buffer.
       Socket 0's RdShared misses, socket 1 answers RspSData, keeps O and
       writes back with an empty mask or bytes of lane 5 only. Memory
       returns 150 cycles after its command, after the WbData, which the
       bench checks. The WB must be granted into the read's entry, socket
       1's read that follows must get the dirty answer's bytes from the
       buffer, and memory must hold them after a drain. Four lines.
     - ``protocol_merge_base``, R2, R8
   * - WB during read
     - crossing
     - Socket 0 holds a line in O beside a sharer, sends Upgrade and at once
       a WB of the line (empty or partial mask). The socket holds the WB
       back until the data arrives, and the WB must then be granted into
       the Upgrade's own entry. Three lines.
     - ``protocol_wb_during_read``, m1
   * - WB ahead of a waiting read
     - same_set
     - Socket 0 reads lines L0 to L2 of set 30, which socket 1 owns, and
       line A of the set. The three reads pin three ways and wait for
       socket 1's WBs, and A's read must not start. Socket 1 then writes
       back A, L0, L1 and L2 in that order. Every request must complete,
       and the WB of A must take an entry of its own and be granted before
       A's snoop. Repeated in sets 33 to 39 and 62 behind 4 to 20 reads
       that socket 2 holds, which moves A's read into entries 14, 22, 30, 3,
       7, 11, 15 and 1 with the present RTL.
     - ``pipeline_wb_waits_for_pin``, R4, R7
   * - WB without a way
     - same_set
     - Reads of L0 to L2 of set 31 wait for socket 1's WBs, and socket 2's
       WB of W pins the fourth way with its WbData held back 600 cycles.
       Socket 1 then writes back X0 and X1, two more lines of the set,
       ahead of the WBs of L0 to L2. The three reads must get their data
       before W's WbData arrives, so neither WB of X can have held the
       queue. Two go ahead because the crossing WB right behind the first
       could pass T1 before the first finds no way.
     - ``pipeline_wb_waits_in_queue``, R7
   * - free of the last way
     - same_set
     - Socket 1's reads of two lines of set 32 keep their ways pinned, with
       CompAcks held back 2,500 cycles, and socket 0's read of B0 pins the
       third way. A read of A arrives from three cycles before to five
       after B0's CompAck, one case per cycle. Nothing else happens in the
       set, so A must get its data before either held CompAck arrives.
     - ``pipeline_retry_misses_free``, R6, m2

The socket models also obey the rule that ``protocol_wb_during_read``
added, and the reference model asserts it for every WB at ``fab_req_in``.

Each case was seen to fail on a copy of the RTL with its model decision
reversed: merge base with the WbData merged over dead memory data (the
buffer read-back differs in lane 2), WB ahead of a waiting read with no
rechaining (no progress), WB without a way with the WB queue held while a
WB entry waits for a way (reads finish after W's WbData), and free of the
last way with no retry for set events since the lookup (A waits for the
held CompAcks). With the socket models allowed to send a WB during their
own read, the reference model stops the crossing run at ``fab_req_in``,
and with the release window narrowed to 4 ``clk`` plus 4 ``hclk`` cycles
the core_reset run fails on an ERROR 25.1 ns after the release.

Port rule cases
^^^^^^^^^^^^^^^

These cases hold the block to rules of the interface specification that no
run judged before. The last column names the section that gives the rule.

.. list-table::
   :header-rows: 1
   :widths: 18 10 48 24

   * - case
     - run
     - what it does and what must hold
     - rule
   * - initial credits
     - core_reset
     - After a core reset, six RdShared of two sockets are accepted in
       cycles 12 to 17, each on the credit of the pulse in the cycle
       before, so that most leave their queue while the initial pulses
       still run. Six WBs follow after a second reset. At idle the mesh
       stop must hold all six credits of every pool, which is the six
       initial pulses and one for each flit sent.
     - Fabric channels
   * - waiting write
     - ahb_reset
     - Thirty writes of 0x0F3 to ``CTRL``, each met by a one-cycle core
       reset 24.1 to 33.8 ns after its address phase, in steps of a third
       of a nanosecond. A write whose ``hreadyout`` is still 0 when
       ``rst_n`` falls must end with ERROR, and ``CTRL`` must read 0x003
       after the release in every step. At least 15 writes must be waiting.
     - Clocks, resets and modes
   * - second WB
     - crossing
     - Socket 1 answers socket 0's RdShared with RspSData, keeps O and
       writes the line back with its WbData 150 cycles behind the grant.
       Socket 0 holds the line in S and writes it back with an empty mask
       before its CompAck, which it holds 30 cycles. The second WB may be
       granted into the read's entry only after the first one's WbData has
       arrived, and a clean miss that takes the entry afterwards must carry
       no poison. Two hits and two misses.
     - Crossing
   * - lent data credits
     - random
     - After the random traffic, the mesh stop lends one, two and then
       three data credits for 1,500 cycles each, and returns each 4 to 8
       cycles after its flit. Snoop answers take 1 to 5 cycles and memory
       10 to 90. A read that took no WB may see at most 64 other data flits
       leave between its last answer (or its memory data, if later) and its
       own data. Served in turn, each of the 31 other entries would send at
       most once ahead of it, and the bound is twice that.
     - Reads, step 5; Transactions

Mutant cases
^^^^^^^^^^^^

These cases answer survivors of sign-off's mutant check. The first relies
on the pipeline's timing, which its comment in the bench states.

.. list-table::
   :header-rows: 1
   :widths: 18 10 48 24

   * - case
     - run
     - what it does and what must hold
     - survivor
   * - entry 25
     - crossing
     - Socket 0's reads take the 16 even entries, and socket 1's reads
       and WBs, held for 1,500 cycles, take the odd entries 1 to 23. Then
       the even entries are freed, so 12 entries are live. A read takes an
       odd entry only when no even entry is free or the even payload bank
       is read in its T1 cycle. Socket 1's read P hits, its answer is
       accepted 12 edges after its snoop and its data 7 edges later, and
       its payload is read in the cycle that starts three edges before the
       data, at snoop + 16. Socket 0's read T, of a line that socket 1
       owns, is accepted at snoop + 14 to snoop + 18, one case each, and
       socket 1 writes the line back one cycle behind it. Each WB must be
       granted into T's entry, and T must receive the merged line after
       its drain. At least one T must take entry 25 (the snoop + 16 case
       does).
     - ``u_drain_pick``
   * - single snoop credit
     - chain
     - Socket 2's read of L is chained behind socket 1's. The mesh stop
       holds its credit returns, socket 0's reads of other lines take every
       snoop credit, and socket 0's read of M waits at the head of the read
       queue. Socket 1's CompAck then frees L, so the chained read and M
       both wait for a credit, and are ready in the same cycle when one
       comes back. After one credit the chained read must have sent its
       snoop and M must not have started, as the interface specification
       orders them (Where requests meet). M is in L's set, then in another
       set.
     - ``slot_pending`` in ``take_read``
   * - ready after valid
     - partial_wb
     - The memory controller raises ``mc_wdata_ready`` only in cycles in
       which ``mc_wdata_valid`` is 1, which valid/ready allows, and sixteen
       dirty lines of sixteen sets are drained. Memory must take all sixteen
       writes within 1,000 cycles, ``STATUS`` must then show no dirty line,
       and the lines must read back. A write acceptance that counted idle
       ready cycles as beats would retire at most seven writes here, so the
       drains would stop after at most eleven.
     - ``pin_beat_accept``
   * - paired drains
     - crossing
     - Ten reads of socket 0 hit lines that sockets 1 and 2 hold in M and
       take the even entries 0 to 18, while ``mc_cmd_ready`` and
       ``mc_wdata_ready`` are held low. Each owner writes its lines back
       across the reads. Socket 1's eight crossing drains fill the port's
       skid buffers, the drain slots and the drain engine's request, and
       three wait. Socket 2's WbData for the lines of entries 0 and 2 comes
       200 cycles after its grants, so those two drains then wait together
       below the last entry taken. Once the port runs, every line must be
       written to memory as itself and reach its reader.
     - ``u_drain_pick``, bit 2 of the lower pick
   * - late release
     - core_reset
     - 36 writes to ``WATERMARK``, each taken at ``hclk`` edge 1 to 6
       after ``rst_n`` rises, with the release at six phases of ``hclk``
       (0.3 to 4.3 ns after an edge). From edge 3 on, the AHB side's own
       copy of ``rst_n`` is released while the core still shows its reset
       for 16 cycles. Each write must end within 100 ``hclk`` cycles, with
       ERROR or OKAY as the interface specification allows (Clocks, resets
       and modes), and ``WATERMARK`` must then read the written value after
       an OKAY and the reset value after an ERROR.
     - ``u_core_reset_sync`` of the AHB slave
   * - slow command port
     - random
     - After the lent data credits, ``mc_cmd_ready`` is 1 in one cycle of
       25, and the four sockets read 200 lines that no socket holds. Every
       read misses, 24 reads hold entries, and an entry that is freed takes
       the next read at once. A read may see at most 64 other read commands
       between its snoop and its own read command. Served in turn, each of
       the 31 other entries would send at most once ahead of it, and the
       bound is twice that.
     - ``turn_q`` of ``u_mem_pick``, bit 22

Final revision cases
^^^^^^^^^^^^^^^^^^^^

The final revision forwards a crossing's merged line from the merge stage
only when the entry has every answer and a data credit (specification,
Final revision). Its bench configuration adds these cases to the crossing
run. Each checks that no data flit reaches the requester before the last
answer of its read is accepted, and that the line is the merged one.

.. list-table::
   :header-rows: 1
   :widths: 18 58 24

   * - case
     - what it does and what must hold
     - finding
   * - slow sharer
     - Three sockets. S holds the line in O and P in S, and R sends
       RdUnique. S's WB crosses its snoop, and P's answer is held back 200
       cycles. The line must come from the buffer after P's answer, on a
       hit and on a miss, with full and partial masks.
     - R15
   * - no credit
     - As above with every answer in, but the data credits held at 0 until
       the merged line is in the buffer. The line must be sent from the
       buffer when a credit returns.
     - R15
   * - forward
     - Every answer in and a credit held: the line must leave in the cycle
       of its buffer write, without waiting for the drain.
     - R15
   * - overtaken answer
     - S answers SnpShared with RspSData, keeps O and writes back with a
       partial mask, and its WbData arrives before the answer on a miss.
       No data may leave before S's answer, and R must receive the
       answer's line.
     - R15, R17

The message model gains a third socket for the slow sharer case.

Figures
-------

Each count is the number of rising edges between the edge that samples the
input and the edge that first samples the output.

.. list-table::
   :header-rows: 1
   :widths: 26 12 44 18

   * - figure
     - run
     - counted as
     - result
   * - ``req_rate_pct``
     - workload
     - requests accepted on ``fab_req_in`` per 100 cycles, over 3,000
       cycles that start 500 cycles into the mix
     - 79 (worst 100-cycle window 76), below the target of 100
   * - ``vb_line_rate_pct``
     - workload
     - WbData flits taken per 100 cycles, each a full line stored in the
       buffer, from the 21st to the last of the burst
     - 100
   * - ``snoop_latency_cycles``
     - latency
     - request accepted to its snoop, worst of eight reads
     - 3
   * - ``vb_hit_latency_cycles``
     - latency
     - last snoop answer to the data of a hit, worst of the hits
     - 7
   * - ``crossing_data_latency_cycles``
     - latency
     - crossing WbData to the requester's data, worst of the two
       crossings
     - 17 (base revision), 6 (final revision)

The base revision sends a crossing line only after the memory controller
has taken its drain, and the final revision forwards it from the merge
stage. The final revision's sign-off configuration holds its figure below
the base revision's 17 cycles.

Running
-------

``make sim`` builds the bench with Verilator into ``build/tb`` and runs
every run; ``make sim RUN=ecc`` runs one, by its test name or its sign-off
name. Each run's log is ``build/tb/NAME.log``. Adding ``+trace`` to a run
prints every transfer at the ports, which is how failures are read.

Results and open items
----------------------

All twelve runs of the bench of commit a329f3c pass with the RTL of commit
16f1968 (32 tracker entries), and those of 48d55a6 with the RTL of 09c87b1.
Commit 96f1412 holds the core's reset state for 16 cycles after the
release, so accesses taken up to about 27 ns after the release end with
ERROR (seen in every run's first register write and after each core
reset), inside the 43.5 ns that the specification allows at the 1.176 ns
period. Earlier RTL lost the first access after an AHB reset (fixed in
9d8eeba), sent a read with a dirty answer the pinned way's older content,
and freed an entry that had taken the requester's own WB before the
WbData.

The conflict and reset cases were run on the RTL before and after 09c87b1:

.. list-table::
   :header-rows: 1

   * - case
     - run
     - RTL of ff89fb8
     - RTL of 09c87b1
   * - R14 slow WbData
     - chain
     - pass
     - pass
   * - R16 held drain, drained and replaced
     - partial_wb
     - pass (the drained and replaced case in an earlier form)
     - pass
   * - R17 overtaken answer
     - crossing
     - fail: data for 0x739b3c0280 to socket 0 differs from the line's
       value in lanes 01000000 (a partial WbData merged over the older
       line after the held RspSData had been written)
     - pass
   * - R18 poisoned read-back
     - ecc
     - fail: data for 0xcb49e40080 has poison 0, expected 1
     - pass
   * - R19 one-cycle reset
     - core_reset
     - pass (8 of 8 accesses end with ERROR)
     - pass

R14, R16 and R19 were already handled by the design, so we ran each
against a copy of the RTL with the rule that handles it taken out. With
read entries freed at the CompAck while a WB granted into them still
lacks its data, the chain run fails ("snoop names tracker entry 0, still
held by the read of 0x8bd2a40140", the requester's own WB case, ahead of
the slow WbData case). With the core's reset state held one cycle and not
until the request is seen low, the core_reset run fails ("WATERMARK reads
0x00310041 after a four-cycle core reset", ahead of the one-cycle case).
With memory reads let past drain writes still inside the block, the
partial_wb run still passes. The reads of the replaced lines wait for a way until the
port takes the held beats again, because the WBs that replaced them leave
the set dirty, and the memory controller holds a read's data behind every
write command accepted before it. We found no sequence at the ports in
which a read of a replaced line leaves while its drain write is still
inside the block, so no run shows this rule failing.

The port rule cases were run with the RTL of 20aa35c and with the RTL of
af7c2ab, on both revisions' benches (``make sim`` and ``make fwd-sim``).
The failures are those of the base revision, and the final revision's
bench fails at the same checks.

.. list-table::
   :header-rows: 1

   * - case
     - run
     - RTL of 20aa35c
     - RTL of af7c2ab
   * - initial credits
     - core_reset
     - fail: after six reads in cycles 12 to 17 the mesh stop holds 3 of
       the read pool's 6 credits (9 pulses for 6 flits since the core
       release)
     - pass
   * - waiting write
     - ahb_reset
     - fail: a ``CTRL`` write that was waiting when ``rst_n`` fell 24.4 ns
       after its address phase ended OKAY
     - pass, 30 of 30 waiting writes end with ERROR
   * - second WB
     - crossing
     - fail: socket 0's WB of 0xd892340000 granted into entry 0 before the
       WbData of socket 1's WB granted into it
     - pass
   * - lent data credits
     - random
     - fail: a ready read passed by 102 other data flits (seed 1) and by 78
       (seed 2), 97 and 88 on the final revision
     - pass, at most 23 and 19 (final revision 18 and 22)

With each of these checks turned into a note on a copy of the bench, the
RTL of 20aa35c also keeps 3 of the WB pool's 6 credits after six WBs, ends
29 of the 30 waiting writes OKAY, and sends the clean miss that next takes
entry 0 its data before its memory data returns.

Sign-off's mutant check (``signoff run signoff/etawah_ha.toml --only
mutants``) gives these results.

.. list-table::
   :header-rows: 1

   * - bench
     - all modules
     - control logic
     - survivors
   * - 3dc3b53, 40 entries
     - 26 of 30
     - 18 of 20
     - 6
   * - 445954b, 32 entries
     - 27 of 30
     - 18 of 20
     - 5
   * - 9052493, 32 entries
     - 29 of 30
     - 20 of 20
     - 1
   * - 48d55a6, RTL of 09c87b1
     - 29 of 30
     - 18 of 20
     - 3
   * - a329f3c, RTL of 16f1968
     - 29 of 30
     - 19 of 20
     - 2
   * - 3e3fa89, RTL of 16f1968
     - 30 of 30
     - 20 of 20
     - 0
   * - af7c2ab, RTL of af7c2ab
     - 27 of 30
     - 20 of 20
     - 3
   * - 79e6de9, RTL of af7c2ab
     - 30 of 30
     - 20 of 20
     - 0

The bars are 26 of 30 and 14 of 20. Each survivor of the two earlier runs
changed an output that no run looked at, and each now has a check of that
output: a crossing whose write beat lags its command, WB entries retrying
in the highest entries of a full tracker, a WB rechained from a read in
entry 3, sixteen WBs on fifteen grant credits, and a set of the buffer that
must hold four lines with no drain.

The RTL of 09c87b1 moved the draw, and two new control survivors came up
besides the old one:

* ``alloc[1]`` stuck at 1 in the requester field of entry 1 rewrites the
  requester of a read in entry 1 when it is rechained behind a WB. The WB
  ahead of a waiting read case now also runs behind 13 held reads, which
  puts the waiting read in entry 1 (commit a329f3c). A copy of the RTL
  with this mutant fails the same_set run there ("snoop of 0xb738083f80
  for socket 1, which has no read of it waiting"), and the mutant check of
  that bench with the RTL of 16f1968 has it caught by the same_set run.
* ``slot_pending`` stuck at 0 in ``take_read`` lets a new read take T1 in
  the cycle in which a restart is pending but not yet chosen, against the
  rule that the chained read starts first.
* The survivor in ``u_drain_pick`` inverts bit 25 of input A of the
  level-1 OR in the prefix network that picks the crossing entry whose line
  is drained next. It changes the pick only for crossing entries 25 and
  29.

Both now have a case (see Mutant cases). With snoop credits in hand, the
``slot_pending`` mutant still starts the restart a cycle later, and a new
read of the same line still chains behind it, so at the ports the new read
of another line only seems to have arrived a cycle earlier. When the
chained read and the new read both wait for a snoop credit, though, the
mutant gives the one returned credit to the new read, and the chained read
waits for the next. The single snoop credit case checks this.

Only a read entry has a crossing drain, and a read takes an odd entry, the
lowest free one, only when no even entry is free or the even payload bank
is read in the cycle of its allocation. Entry 25 therefore needs the odd
entries below it live, at most 23 entries live in all, the payload read
of an even entry's data in exactly that cycle, and then a crossing WB into
that read. The entry 25 case builds this from the ports and relies on the
hit latency to place the read. With the mutant, the pick is empty while
entry 25 alone waits for its drain, so the drain engine writes set 0, way
0 to memory under line address 0, and entry 25 is never drained.

We first built the bench with each mutant applied to a copy of the RTL of
16f1968, outside the repository, and ran all twelve runs. Each copy fails
exactly one run, at its new case, and the same runs pass on the RTL as it
stands:

.. list-table::
   :header-rows: 1

   * - mutant
     - run
     - copy of the RTL with the mutant
     - RTL of 16f1968
   * - ``u_drain_pick``, bit 25 of level 1
     - crossing
     - fail: memory write of 0x0000000000, which the block never received
       dirty (cycle 10703, right after the read of the snoop + 16 case took
       entry 25)
     - pass, the snoop + 16 case takes entry 25
   * - ``slot_pending`` stuck at 0
     - chain
     - fail: read of 0xdc99c042c0 took the one snoop credit ahead of the
       chained read of 0xdc99c002c0 (cycle 4729, M in L's set)
     - pass

Sign-off's mutant check of the bench of 3e3fa89 then found both caught,
the first by the crossing run and the second by the chain run, and no
survivor left in the draw (774 s on four cores). Commit 74df7d9 only moves
the entry 25 case's lines to regions and sets that the final revision's
cases leave alone, and the two mutant copies fail there with the same
lines. The final revision's bench (``make fwd-sim``) runs the new cases
too, and all its twelve runs pass.

The RTL of af7c2ab, which takes sends, memory reads, crossing drains and
frees in turn, left three survivors outside the control draw:

* Bit 2 of the lower pick of ``u_drain_pick`` stuck at 1 grants entry 2
  beside entry 0 or 1 when no crossing drain waits above the last one
  taken. The drain engine then writes one line under the OR of both
  entries' lines and ways, and the lower entry is never drained. This
  mutant exists in the base revision only, because the final revision has
  no crossing drains.
* The second stage of the AHB slave's synchronizer of the core's reset
  state stuck at 0 hides the core's reset from the AHB side. An access
  taken once the AHB side's own copy of ``rst_n`` is released (from the
  third ``hclk`` edge after the release), while the core still shows its
  reset, then raises its request. The core holds its reset state while it
  sees the request high, and the access never ends.
* Bit 22 of ``turn_q`` of ``u_mem_pick`` stuck at 1 in the upper pick lets
  entry 22 go ahead of every waiting entry once the turn has passed it.
  The order of memory reads of different lines is free, and only the wait
  shows at the ports. With a slow command port and a full tracker,
  entries 22 to 30 are freed and take new reads before the turn comes
  round, and the reads below entry 22 wait until the reads stop. The
  interface specification gives no bound for it, and the slow command
  port case judges the wait as the lent data credits case does.

Each now has a case (paired drains, late release and slow command port).
We built the bench with each mutant applied to a copy of the RTL of
af7c2ab outside the repository, and the second and third also to a copy
of the final revision's RTL, and ran the run that holds the case. The
same runs pass on the RTL as it stands, on both revisions:

.. list-table::
   :header-rows: 1

   * - mutant
     - run
     - copy of the RTL with the mutant
     - RTL of af7c2ab
   * - ``u_drain_pick``, bit 2 of the lower pick
     - crossing
     - fail: memory write of 0xd76ca810c0, which the block never received
       dirty (cycle 13503, the OR of the lines of entries 0 and 2)
     - pass
   * - ``u_core_reset_sync`` of the AHB slave, second stage stuck at 0
     - core_reset
     - fail: write to ``WATERMARK`` taken at ``hclk`` edge 3 after the core
       release still waits after 100 ``hclk`` cycles (cycle 8379, final
       revision 8375)
     - pass, 32 of 36 writes end with ERROR (31 on the final revision)
   * - ``turn_q[22]`` of ``u_mem_pick`` stuck at 1
     - random, seeds 1 and 2
     - fail: a read passed by 172 other read commands since its snoop
       (seed 1) and by 150 (seed 2), 170 and 170 on the final revision
     - pass, at most 22 and 23 (final revision 22 and 22)

Sign-off's mutant check of the bench of 79e6de9 then found all 30 caught,
the three former survivors by the crossing, core_reset and random
(seed 2) runs, and no survivor left (827 s on four cores).

Sign-off's coverage check (``--only coverage``) reaches 100% of the RTL's
lines (1,060 of 1,060) and 99.2% of its branches (389 of 392) over the
twelve runs, against bars of 90%. The three branches left are the
saturation of ``ECC_CE_COUNT`` and ``ECC_UE_COUNT`` and the
``test_mode`` arm of the reset synchronizer. Both can be reached from the
ports, so none is excluded. The AHB slave's wait for the acknowledge of
an abandoned access is reached only with the core clock slowed, which the
ahb_reset run now does.

What the bench does not show:

* R11's rate. The drain engine sends about one write every three cycles
  (140 in 447 cycles after the WB burst, printed by the workload run), so
  the port's one command a cycle cannot be seen at the pins. Faults in the
  skid buffers are caught under random ready patterns, and the ready paths
  are left to placed timing.
* The saturation of ``ECC_CE_COUNT`` and ``ECC_UE_COUNT`` at 65,535, which
  no short run reaches, and the scan path (``test_mode``), which the scan
  shift simulation covers.
* Exact counts after the drains of poisoned lines. A lane read again under
  its poison syndrome is counted, which the ecc run checks once; after the
  drains the uncorrectable count is only checked to be non-zero.
* The final revision; R8's forwarding of a merged line is for its own
  bench configuration.

Only seed 1 of the core_reset run is listed, but the run now passes on
other seeds too. Before commit 146ec92 about one seed in four failed after
the four-cycle resets (seeds 3, 8, 11 and 14 of 2 to 16). A core reset
returns ``CTRL.present`` to 0x03, but sockets 2 and 3 went on sending
requests until the traffic stopped, so a socket that the block no longer
snooped kept a stale copy and a later dirty answer failed its data check.
The sockets now stop at the moment ``rst_n`` falls and start again only
after ``CTRL.present`` is written back, and seeds 2 to 16 pass.
