Etawah-HA interface specification
=================================

Etawah-HA is the home agent of one memory channel. It receives read and
writeback requests from the sockets over the fabric, snoops every other
socket by broadcast, collects the answers, and returns the line to the
requester from a dirty answer, from its 256-line victim buffer or from
memory. This document states what is seen at the ports and registers. The
testbench and the reference model are written from it, so every rule that
a check needs is given here once.

Times are in cycles of ``clk`` unless a port belongs to ``hclk``. A signal
is sampled at the rising edge of its clock. "Cycle e" is the cycle that
ends with rising edge e.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 26 6 7 61

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock, at most 850 MHz in ``func``, 200 MHz in ``shift``
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asserted asynchronously
   * - ``hclk``
     - in
     - 1
     - AHB clock, 200 MHz in both modes, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - AHB reset, active low, asserted asynchronously
   * - ``test_mode``, ``test_se``
     - in
     - 1, 1
     - scan mode and scan shift enable, 0 in functional use
   * - ``test_si``, ``test_so``
     - in, out
     - 17, 17
     - scan chains 0 to 15 in the ``clk`` domain, chain 16 in ``hclk``
   * - ``fab_req_in_*``
     - in
     - 96
     - requests from the sockets: ``valid``, ``flit[95:0]``; ``credit[1:0]`` out
   * - ``fab_req_out_*``
     - out
     - 96
     - snoops to the sockets: ``valid``, ``flit[95:0]``; ``credit`` in
   * - ``fab_rsp_in_*``
     - in
     - 32
     - snoop answers and completions: ``valid``, ``flit[31:0]``; ``credit`` out
   * - ``fab_rsp_out_*``
     - out
     - 32
     - writeback grants: ``valid``, ``flit[31:0]``; ``credit`` in
   * - ``fab_dat_in_*``
     - in
     - 512
     - dirty snoop data and writeback data: ``valid``, ``hdr[47:0]``,
       ``data[511:0]``, ``mask[63:0]``; ``credit`` out
   * - ``fab_dat_out_*``
     - out
     - 512
     - data to the requester: ``valid``, ``hdr[47:0]``, ``data[511:0]``,
       ``mask[63:0]``; ``credit`` in
   * - ``mc_cmd*``
     - out
     - 64
     - memory command: ``mc_cmd_valid``, ``mc_cmd[63:0]``; ``mc_cmd_ready`` in
   * - ``mc_wdata*``
     - out
     - 512
     - memory write data: ``mc_wdata_valid``, ``mc_wdata[511:0]``;
       ``mc_wdata_ready`` in
   * - ``mc_rdata*``
     - in
     - 512
     - memory read data: ``mc_rdata_valid``, ``mc_rdata[511:0]``,
       ``mc_rdata_tag[7:0]``, ``mc_rdata_poison``; ``mc_rdata_ready`` out
   * - ``ahb_*``
     - in/out
     - 32
     - AHB-Lite slave: ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``,
       ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready`` in;
       ``hreadyout``, ``hresp``, ``hrdata[31:0]`` out

Bits 64k+63 to 64k of every 512-bit data bus form lane k, and bits 8k+7 to
8k of every byte mask belong to lane k. Byte i of a line is data bits
8i+7 to 8i. Unused and reserved flit fields are driven 0 by the block and
ignored on input.

Clocks, resets and modes
------------------------

``clk`` and ``hclk`` are asynchronous. Each reset is asserted
asynchronously and released through a two-flop synchronizer in its own
domain. ``hclk`` may stop while no register access is in flight, and the
core runs on. A core reset while ``hclk`` is stopped reaches the AHB side
when ``hclk`` runs again, so an access in its first four cycles may end
with ERROR, unperformed.

Core reset (``rst_n`` low):

* Every transaction in flight is dropped, and the tracker, victim-buffer
  tags and queues are emptied. Buffer lines are invalid after the reset,
  so dirty data held in the buffer is lost.
* ``rst_n`` must be sampled low by at least one rising edge of a running
  ``clk``, and a reset that short is a whole reset. From the first rising
  edge of ``clk`` after ``rst_n`` falls until the release, every output
  valid, every credit output and ``mc_rdata_ready`` are 0, and no input
  transfer is accepted.
* Let edge 0 be the first rising edge of ``clk`` at which ``rst_n`` is
  sampled high. The credit outputs are high in cycles 11 to 16, one pulse
  a cycle: six pulses on each of ``fab_req_in_credit[0]``,
  ``fab_req_in_credit[1]``, ``fab_rsp_in_credit`` and
  ``fab_dat_in_credit``, which return each pool's full credit. The credit
  of a flit that leaves its queue while these pulses run is returned after
  them, one pulse a cycle, in a cycle after cycle 16 in which the pool
  returns no other credit. Once the block is idle, the mesh stop holds all
  six credits of each pool.
* The outbound credit counters start at 0. The mesh stop returns its own
  credits by pulses on ``fab_req_out_credit``, ``fab_rsp_out_credit`` and
  ``fab_dat_out_credit`` from cycle 2 on. A pulse in cycle 0 or 1 is lost.
* ``mc_rdata_ready`` rises in cycle 3 at the latest.
* Registers in the ``clk`` domain return to their reset values. An AHB
  access that meets a core reset ends with an ERROR response and is not
  performed. An access is waiting while ``ahb_hreadyout`` is 0, and one
  that is waiting when ``rst_n`` falls ends with ERROR however short the
  reset is. One whose OKAY is on the bus when ``rst_n`` falls was
  performed before the reset. The AHB side learns of the release through a
  synchronizer, so an access that starts within 20 cycles of ``clk`` plus
  4 cycles of ``hclk`` after the release may still end with ERROR,
  unperformed, and a later one completes normally. The core shows its
  reset to the AHB side for at least 16 cycles of ``clk`` after the
  release, and after that until it has seen the register request low, so
  an access raised before the AHB side saw the reset is never performed.

AHB reset (``hresetn`` low, for at least four cycles of a running
``hclk``): the core runs on. ``ahb_hreadyout`` is 1 and
``ahb_hresp`` is OKAY during the reset. A register access in flight is
abandoned: if the core has not yet sampled its request, it is not
performed; if it has, a write takes effect and the completion is
discarded. The order of the two is free. The first access after the reset
completes normally, with wait states until the handshake of the abandoned
access has ended.

In ``shift`` mode ``test_mode`` and ``test_se`` are 1, every clock gate is
enabled, and both clocks run at 200 MHz. The 16 ``clk`` chains and the one
``hclk`` chain shift from ``test_si[n]`` to ``test_so[n]``. In functional
use both inputs are 0.

Fabric channels
---------------

Each fabric channel moves at most one flit a cycle in each direction. A
flit is transferred in every cycle in which its ``valid`` is 1. The sender
must hold a credit for it. Each credit output pulse (1 for one cycle)
returns one credit. The block's inbound queues hold six flits each, so
each inbound pool holds six credits. A request uses the read pool
(``fab_req_in_credit[0]``) for RdShared, RdUnique and Upgrade, and the WB
pool (``fab_req_in_credit[1]``) for WB. The block returns a credit when the
flit leaves its queue.

The block's outbound counters count up to 15. A flit is sent only with a
credit in hand. A credit pulse that would take a counter past 15 is a
protocol error and is lost.

Request and snoop flit (96 bits)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - bits
     - request, ``fab_req_in_flit``
     - snoop, ``fab_req_out_flit``
   * - 3:0
     - opcode: 1 RdShared, 2 RdUnique, 3 Upgrade, 4 WB
     - opcode: 8 SnpShared, 9 SnpInv
   * - 6:4
     - source socket
     - requester socket
   * - 15:8
     - 0
     - destination mask, bit s for socket s
   * - 21:16
     - transaction ID bits 5:0
     - tracker entry
   * - 31:22
     - transaction ID bits 15:6
     - 0
   * - 71:32
     - physical address 39:0; bits 37:32 (the byte offset) are ignored
     - line address, bits 37:32 are 0
   * - 83:72
     - attributes, returned with the data
     - 0
   * - 95:84
     - 0
     - 0

The transaction ID occupies bits 31:16 of a request. A request with any
other opcode is taken from the read pool, ignored, and its credit is
returned on ``fab_req_in_credit[0]``.

Response flit (32 bits)
^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - bits
     - in, ``fab_rsp_in_flit``
     - out, ``fab_rsp_out_flit``
   * - 3:0
     - opcode: 1 RspI, 2 RspS, 3 RspIWb, 6 CompAck
     - opcode: 1 WbGrant
   * - 6:4
     - source socket
     - destination socket
   * - 13:8
     - tracker entry
     - tracker entry that takes the writeback data
   * - 15:14
     - 0
     - 0
   * - 31:16
     - 0
     - transaction ID of the WB

Data flit header (48 bits)
^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - bits
     - in, ``fab_dat_in_hdr``
     - out, ``fab_dat_out_hdr``
   * - 3:0
     - kind: 1 RspIData, 2 RspSData, 3 WbData
     - kind: 8 Data
   * - 6:4
     - source socket
     - destination socket (the requester)
   * - 7
     - poison
     - poison
   * - 9:8
     - 0
     - granted state: 1 S, 2 E
   * - 15:10
     - tracker entry
     - tracker entry
   * - 31:16
     - 0
     - transaction ID of the request
   * - 43:32
     - 0
     - attributes of the request
   * - 47:44
     - 0
     - 0

RspIData and RspSData carry a whole line; their mask must be all ones.
WbData may carry any mask, including none. ``fab_dat_out_mask`` is all
ones.

Memory controller port
----------------------

The three memory channels are valid/ready: a transfer happens in a cycle
in which both are 1. ``mc_cmd_ready`` and ``mc_wdata_ready`` drive only the
two-entry skid buffers at the port, so the block sends one command and one
write beat every cycle while ready stays 1. ``mc_rdata_ready`` may fall
after it has risen, but only while two or three beats wait in the block's
read queue, which holds three.

.. list-table::
   :header-rows: 1

   * - ``mc_cmd`` bits
     - field
   * - 1:0
     - 1 read, 2 write
   * - 2
     - poison (write): the line holds an uncorrectable lane
   * - 7:3
     - 0
   * - 15:8
     - tag (read): returned on ``mc_rdata_tag``
   * - 55:16
     - physical address 39:0 of the line, bits 21:16 are 0
   * - 63:56
     - 0

A field marked for one command type is 0 in the other (a read's poison
bit, a write's tag).

Write commands and ``mc_wdata`` beats pair in order: the n-th write command
takes the n-th beat. A beat may cross the pins before, with or after its
command. A write is accepted by the memory controller when both
its command and its beat have transferred. The memory controller returns
one beat for each read, in any order, tagged with the read's tag. It
returns for a read the data of every write to that line whose command was
accepted before the read's command. Read tags are tracker entry numbers,
and a tag is not reused until its data has returned.

``mc_rdata_poison`` is valid with each read beat. The memory controller
sets it when the line was written with the poison bit of its write command
set, or when its own check finds the line uncorrectable. The block takes a
poisoned beat as a line whose every lane is uncorrectable (see Victim
buffer).

Transactions
------------

The slice keeps no directory. Every read snoops each present socket other
than the requester, given by ``CTRL.present``. A socket outside
``CTRL.present`` is never snooped, so it may read only if it keeps no copy.
The tracker holds
``TRACKER_ENTRIES`` transactions (32), of which ``WB_RESERVED`` (8) are
kept for writebacks: a read is allocated an entry only while more than
eight are free. A read starts only with a snoop credit in hand, even when
it snoops no socket.

Reads
^^^^^

RdShared, RdUnique and Upgrade are reads. Upgrade is served as RdUnique:
the requester always receives the line, because the block cannot tell
whether the requester's copy survived.

1. The tracker compares the address with every live entry. A read of a line
   that has a live entry is chained behind the line's last entry and
   starts when that entry is freed. Reads of one line are served in the
   order in which ``fab_req_in`` accepted them.
2. A starting read pins a victim-buffer way for its line: the hit way, or
   on a miss an invalid way, else a clean unpinned way. A read may pin a
   way only while fewer than three ways of its set are pinned. A read that
   finds no usable way waits, and forces a drain of its set. The read has
   started once its way is pinned.
3. Once its way is pinned, the read sends one snoop to
   ``CTRL.present`` without the requester (SnpShared for RdShared,
   SnpInv otherwise), and on a miss one memory read tagged with its entry.
   With no socket to snoop, no snoop is sent.
4. Each snooped socket answers exactly once: RspI, RspS or RspIWb on
   ``fab_rsp_in``, or RspIData or RspSData with the whole line on
   ``fab_dat_in``. Dirty data is written into the pinned line, which
   becomes valid and dirty.
5. When every answer is in (and a crossing writeback's data, below), the
   line is sent on ``fab_dat_out``: from a dirty answer, else from the
   buffer on a hit, else from memory once its data has returned. Memory data
   is also written into the pinned line, which becomes valid and clean.
   The granted state is S for RdShared when some socket answered RspS or
   RspSData, and E otherwise. Lines sent from the buffer (a hit's, or data
   that could not leave as it arrived) take turns by tracker entry. The
   next is the lowest ready entry above the one sent last, else the lowest
   ready entry, and at most 31 other lines leave the buffer ahead of a
   ready one.
6. The requester answers the data with CompAck. The entry is freed, and its
   way unpinned, when CompAck has arrived and its memory read (if any) has
   returned.

Once an entry holds a whole line newer than memory (a dirty answer, or a
crossing writeback after its merge), its memory read is dead: the return
is still awaited before the entry is freed, but it is neither sent nor
written.

Writebacks
^^^^^^^^^^

A WB has its own queue and credit pool. It is never chained.

* If the line has a started read entry (one that has pinned its way), the
  WB is granted into that entry (below).
* Else, if the line has a live WB entry, the new WB waits for it.
* Else, if the line has a read entry that still waits for a way, the WB
  takes an entry and a way of its own as below, and that read waits until
  the WB entry is freed. A WB therefore never waits for a read, which would
  let reads that hold three ways of a set wait for WBs queued behind it.
* Else the WB is allocated an entry of its own and a way: the hit way, or
  an invalid way, else a clean unpinned way. A WB may pin the fourth way
  of a set. With no free entry it waits at the head of the WB queue. With
  no usable way it waits in its entry, the WB queue moves on, and a drain
  of its set is forced.

An entry that waits for a way tries again after every free and every
finished drain of its set, including those since its set was read.

The grant is a WbGrant on ``fab_rsp_out`` naming the entry that takes the
data and carrying the WB's transaction ID. The socket then sends WbData
with that entry number and its byte mask. The data is merged under the
mask into the pinned line, which becomes valid and dirty. A partial WB on
a hit is merged over the corrected buffer line. A partial WB on a miss
waits in the two-entry merge buffer for a memory read of the line (the
fill read), tagged with its entry, and is merged over it. A WB entry is
freed once its data is stored.

Crossing
^^^^^^^^

A WB from socket S and a snoop sent to S can cross, because the links do
not order them. A socket that is snooped for a line whose WB still awaits
its grant answers RspIWb, and its data follows as WbData after the grant.
A socket whose WB has been granted answers RspI.

A WB that finds the line's started read entry is granted into that entry,
whether the entry's snoop to S has been sent, answered RspIWb or not yet
answered. This is the crossing. The entry then needs both S's answer, of any
kind (RspIWb or RspI as a rule, a dirty answer when it was overtaken as
below), and the WbData before it sends the line. If S had
already answered before its WB arrived (a socket that kept O after
SnpShared, say), the entry waits for no further answer, and only stores the
WbData before it is freed.

That socket's WB can also overtake its answer: S answers SnpShared with
RspSData, keeps O, writes the line back, and the WB reaches the block first.
The WB is granted into the entry as above, and the entry takes S's answer
of any kind, before or after the WbData. The data header's kind tells the
answer from the WbData, and both name the entry. A dirty answer whose
entry still has a WB's merge under way waits at the head of the data queue
until the merged line is stored, and is then written over it, so the line
ends as the answer gave it (an O copy holds no newer bytes). The entry is
freed only once every answer, every WbData granted into it and CompAck have
arrived. A WB from
the requester itself, sent before its CompAck arrived, is granted into the
entry in the same way and must be stored before the entry is freed.

The crossing WB is merged under its mask over the entry's line as it
stands: once the entry holds a dirty answer or an earlier merged WB, that
line; else on a hit the corrected buffer line; else the entry's memory data
(the WbData waits in the merge buffer for it). The merged line is written
into the pinned line, which becomes dirty. A second WB into the entry (the
requester's own, after a crossing) waits at the head of the WB queue until
the first WB's data is stored.

Base revision: once the entry holds the WbData and every answer, it forces
the drain of its line, and sends the requester the line only after the
memory controller has accepted that write. The crossing drain writes the
line even when it is already clean.

Fabric rules for the sockets
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

* A socket issues no request for a line while its own WB of that line
  awaits its grant, and sends no WB for a line while its own read of that
  line awaits its data.
* A socket answers a snoop as follows. SnpShared: M or O answers RspSData
  and keeps O; E or S answers RspS and keeps S; I answers RspI. SnpInv: M
  or O answers RspIData; E, S or I answers RspI; every state goes to I. A
  line whose WB awaits its grant answers RspIWb to either snoop.
* A socket sends CompAck for each data flit it receives.
* A socket may write back a line that it holds in M, O, E or S.
* A socket that writes back a line sends WB, waits for WbGrant, sends
  WbData and holds no copy from the WB on.

Victim buffer
-------------

The buffer holds 256 lines in 64 sets of four ways. The set is line address
bits 11:6 and the tag bits 39:12. Each line has three flags: valid, dirty
and pinned. A line is pinned while a live entry holds it; a pinned line can
be dirty and can be drained. Only invalid or clean unpinned lines are
replaced. Which such way is chosen is free.

Dirty lines are written to memory by the drain engine, in any order:

* while the number of dirty lines exceeds ``WATERMARK.high``, until it is
  at most ``WATERMARK.low`` (with ``low`` above ``high``, drains run while
  the count exceeds ``high``);
* for a set in which a read or WB waits for a way;
* for a crossing entry's line (base revision);
* while ``CTRL.drain_all`` is 1.

A drain reads the line, sends one write command and one beat, and marks the
line clean as it reads it. A line written after the drain read it stays
dirty and is drained again. A drained line can therefore be replaced
before the memory controller has taken its write. A read miss of the
replaced line still sends its command on ``mc_cmd`` after the write's, so
it returns the drained data.

Each 64-bit lane has eight check bits (SEC-DED over 72 bits). Every read of
a line corrects a single-bit error and detects a double-bit error in each
lane, and counts it in ``ECC_CE_COUNT`` or ``ECC_UE_COUNT`` with the set and
lane in ``ECC_LOG``. When one read finds several, the lowest uncorrectable
lane is logged, else the lowest correctable lane. A lane that decodes as
uncorrectable and is not wholly overwritten by a merge is stored again with
a poison syndrome, so it stays uncorrectable. Data that leaves the block
with an uncorrectable lane has the poison bit set, in the data header or in
the memory write command. WbData or dirty data received with poison set is
stored poisoned in every lane in which its mask has a byte. A memory beat
with ``mc_rdata_poison`` set counts as uncorrectable in every lane: a fill
from it stores every lane poisoned, a line sent from it carries the poison
bit, and a partial WB merged over it keeps poisoned every lane that its
mask does not wholly cover. A poisoned beat is not counted in
``ECC_UE_COUNT`` as it arrives; later reads of its lanes from the buffer
are.

Registers
---------

The registers are 32 bits wide, at word addresses ``haddr[11:2]``. Every
access is a word access. An address not listed reads 0 and ignores writes.
An access takes wait states while it crosses into the core clock. During a
core reset every access ends with an ERROR response (two cycles, the first
with ``hreadyout`` 0).

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - bits
     - reset
   * - 0x00
     - ``ID``
     - RO
     - 31:0 0x45484131
     - 0x45484131
   * - 0x04
     - ``CTRL``
     - RW
     - 7:0 ``present`` socket mask; 8 ``drain_all``
     - 0x003
   * - 0x08
     - ``WATERMARK``
     - RW
     - 8:0 ``high``; 24:16 ``low``
     - high 192, low 128
   * - 0x0C
     - ``STATUS``
     - RO
     - 5:0 live entries; 16:8 dirty lines
     - 0
   * - 0x10
     - ``ECC_STATUS``
     - RW1C
     - 0 correctable seen; 1 uncorrectable seen
     - 0
   * - 0x14
     - ``ECC_LOG``
     - RO
     - 5:0 set; 10:8 lane; 16 uncorrectable (last error found)
     - 0
   * - 0x18
     - ``ECC_CE_COUNT``
     - RO, write clears
     - 15:0 correctable lanes found, saturating
     - 0
   * - 0x1C
     - ``ECC_UE_COUNT``
     - RO, write clears
     - 15:0 uncorrectable lanes found, saturating
     - 0
   * - 0x20
     - ``ERR_INJECT``
     - RW
     - 2:0 lane; 8 single; 9 double
     - 0

Bits not listed read 0 and ignore writes.

``ERR_INJECT``: with bit 8 or 9 set, the next line written into the buffer
is stored with data bit 0 (single) or bits 0 and 1 (double) of the chosen
lane inverted under the original check bits. With both set, the error is
double. The hardware clears bits 8 and 9 when the error is written.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two reads of one line
     - served one after the other, in ``fab_req_in`` order
   * - a read of socket T and a WB of socket S to one line, both queued
     - the order in which they reach the tracker is free; either way T
       receives S's written data
   * - a WB of a line whose read still waits for a way
     - the WB goes first, then the read
   * - a WB arriving before, with or after the snoop to its sender
     - the WB is taken as that snoop's answer; S's answer may be RspIWb or
       RspI
   * - a memory return after a dirty answer or a merged crossing WB
     - dropped; the requester receives the newer line
   * - the read queue and the WB queue ready in one cycle
     - the order between different lines is free
   * - a chained read's restart and a new request
     - the restart reaches the tracker first and holds new requests back
       in the cycle before and in its own cycle, so a new request waits up
       to two cycles for each restart
   * - a drain and a write to the same line
     - a line written after the drain read it stays dirty and is drained
       again
   * - a drain of a line, its replacement, then a read miss of that line
     - the read's command follows the write's, and it returns the drained
       data
   * - a crossing WB and a dirty answer of the same socket, in either order
     - both are taken in either order, and the requester receives the
       answer's line, which the WB cannot have changed
   * - five or more lines of one set live at once
     - reads pin at most three ways; the rest wait for a way and force
       drains; WBs can always reach the fourth way
   * - memory write of a line, then a read miss of that line
     - the read returns the written data (memory controller rule above)

Latency and throughput
----------------------

Without contention, a snoop is valid on ``fab_req_out`` three cycles after
its request is accepted on ``fab_req_in`` (at most four), and the data of a
buffer hit is valid on ``fab_dat_out`` seven cycles after the last snoop
answer is accepted on ``fab_rsp_in`` (at most seven). Each count is the
number of rising edges between the edge at which the input is sampled and
the edge at which the output is first sampled.

The block accepts one flit a cycle on each fabric channel and on the memory
port, and moves one line a cycle into or out of the buffer. A buffer hit's
read, a fill with memory data, a dirty answer's store, a WB's store and a
drain each take one line transfer. A read costs N-1 snoop answers and a
CompAck on ``fab_rsp_in``, so reads alone reach one request every N cycles
with N sockets. With two sockets offering an equal mix of reads and WBs,
the line transfers they need stay at one a cycle when the reads hit lines
that were written back earlier and no drain runs. The rate is then bound
by the tracker entries, and it depends on how long the sockets take to
answer.

The bench's latencies are: memory 40 cycles, snoop answer 12 cycles, WbData
12 cycles after the WbGrant, CompAck 8 cycles after the data, and each
outbound credit one cycle after its flit. Each is counted from the edge at
which the block's output is sampled to the edge at which the answer is.
The workload run offers this order from two sockets, with ``CTRL.present``
0x03 and the watermarks at their reset values:

* 192 lines, three in each set, are dirty in the buffer and held by no
  socket, so no drain runs.
* A RdUnique is offered in even cycles and a whole-line WB in odd cycles.
  A slot whose request has no credit or no line stays empty.
* Reads take the lines oldest first, from socket 0 and socket 1 in turn.
  Every read hits, and the other socket answers RspI.
* Each WB is of the oldest line whose CompAck was accepted at least 32
  cycles before, from the socket that read it, so it takes an entry of its
  own. The line is read again once its WbData has been taken.

With these latencies and this order the block accepts 79 requests per 100
cycles, and 76 in the worst 100-cycle window. The specification derives
the figure (Entries and throughput).
