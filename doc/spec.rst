Etawah-HA specification
=======================

Etawah-HA is the home agent of one memory channel on a 2- to 8-socket
server die, which carries 12 such slices. The slice owns the coherence of
every 64-byte line of its channel. It snoops the sockets by broadcast
(MOESI, as in AMD Opteron Shared Memory MP Systems, the cache coherence
protocol section), with one change: the snoop answers come back to the
slice, which collects them and sends the data itself. A 256-line victim
buffer sits in front of the memory controller. The block is built in ASAP7
at 850 MHz and signed off flat, as one level. With no partitions there
is no timing across levels, so timing is judged on the flat layout alone
and no flat-timing script of our own is needed.

What is seen at the ports and registers, including the outcome wherever
requests meet on one line or resource, is given in the interface
specification and is not repeated here.

We deliver two revisions in one outline, with the same pins, macro
placement and power grid:

* The base revision (``etawah_ha``) sends the requester a crossing
  writeback's merged line only after the memory controller has accepted
  the drain of that line.
* The final revision (``etawah_ha_fwd``) sends the merged line from the
  merge stage beside the banks straight to the north data output, in the
  cycle in which it is written into the buffer, when the entry has every
  answer and a data credit, and otherwise from the buffer without waiting
  for the drain. The plan expected about 8% more logic. The built
  revision has 1.7% fewer cells than the base, since the forward replaces
  the crossing drain.

Units
-----

Ingress
^^^^^^^

``ha_ingress`` holds four credit-based queues, for reads, writebacks,
responses and data. Each holds six flits, which is the mesh stop's credit
loop of four cycles plus two, so a stream at one flit a cycle never waits
for a credit. The head of each queue is a register, so T1 starts from a
flop. A flit whose credit falls due during the six credit pulses after
reset is counted for its pool, and its credit is returned in a later cycle
without a pulse of its own.

Tracker
^^^^^^^

``ha_tracker`` holds ``TRACKER_ENTRIES`` entries (32) in flops. An entry
keeps the line address, its state, the chain link to the next entry of the
line, the buffer way, and the fields that a snoop needs (requester and
opcode). Keeping those fields in flops lets a chained entry send its snoop
without a payload read. The address match, the chain-or-start decision and
the allocation all happen in T1. ``WB_RESERVED`` (8) entries are kept for
writebacks.

The payload (transaction ID, 16 bits, and attributes, 12 bits) lives in
the two 64x28 SRAMs, banked by entry parity. Each transaction writes its
payload once and reads it once, when its data or grant is sent, and
allocation prefers the bank that is not being read in that cycle.

Response collection
^^^^^^^^^^^^^^^^^^^

``ha_resp_collect`` keeps, for each entry, the expected and received snoop
masks, the dirty and shared flags, and the crossing state (writeback data
held, answer from the writeback's sender). It counts the WBs granted into
the entry whose data is not yet stored, and the entry is not freed while
one is owed. Two more bits mark a memory read as outstanding and as dead,
the latter once the entry holds a whole line newer than memory. An entry is
freed when its CompAck and any outstanding memory return have both arrived.

Resolver
^^^^^^^^

``ha_resolver`` matches a writeback against the line's started read entry
and grants it into that entry's pinned way. While a WB granted into the
entry, in T2 or earlier, still owes its data, a second WB waits at the head
of the WB queue. It chooses the merge base (the entry's memory data on a
miss, the corrected buffer line on a hit) and, in the base revision, forces
the drain of the line before the entry may send it.

The WB's sender may have answered the snoop with dirty data before it wrote
the line back, and the WB can overtake that answer. Two rules keep the line
right in that order. A dirty answer for an entry whose WB merge is still in
the merge buffer waits at the head of the data queue, so it is written
after the merged line and not under it. The crossing drain starts only
once the entry has every answer, so memory never takes a merged line that
a late answer is still to replace. Neither rule touches the T1 loop: the
first compares the data head with the two merge entries, the second gates
the drain pick with the entries' answer flags.

Egress
^^^^^^

``ha_egress`` holds the output registers for snoops, grants and data, and
one credit counter (0 to 15) for each outbound channel. A flit is loaded
only with a credit in hand.

Victim-buffer tags
^^^^^^^^^^^^^^^^^^

``ha_vb_tags`` keeps 64 sets of four ways in flops, each way with a 28-bit
tag and the valid, dirty and pinned flags (7,936 flops). Each set has its
own clock gate. The synchronized core reset joins every gate's enable, so
the tags of an idle set still clear in reset. The unit does the lookup,
the way choice and pin in T2, the replacement among invalid and then clean
unpinned ways, and the drain engine with its watermarks and forced drains.
A drain clears the dirty flag when it reads the line from the banks, and a
write after that read sets it again, so newer data is never marked clean.
The way can then be replaced before memory takes the write, which the
memory port's command order allows for (below).
A read may pin a way only while fewer than three ways of its set are
pinned, so a writeback can always reach the fourth.

Victim-buffer data
^^^^^^^^^^^^^^^^^^

``ha_vb_data`` drives the nine banks, encodes and decodes SEC-DED (72,64)
for each lane (``ha_secded_enc``, ``ha_secded_dec``), stores poison
syndromes, and merges partial writebacks under their masks. A partial
writeback that misses waits in the two-entry merge buffer for its fill
read. Memory data that arrives with ``mc_rdata_poison`` set is encoded with
the poison syndrome in every lane, and as a merge base it poisons every
lane that the writeback does not wholly cover. The banks are single-port
and addressed together, so the buffer moves one line a cycle, in or out.

Memory port
^^^^^^^^^^^

``ha_mem_port`` sends commands and write data and takes tagged read data.
Two-entry skid buffers sit on the command and write-data channels, so
``mc_cmd_ready`` and ``mc_wdata_ready`` drive only the skid stage and the
port sends one beat a cycle while ready stays high. The read poison flag
travels with its beat and tag through the read queue.

Commands leave in the order they are issued. A drain's write command goes
ahead of any read, and no read is issued while a drain is between its bank
read and its write command. A read miss of a line that was drained and
then replaced therefore reaches the memory controller after the line's
write, and the memory controller's ordering rule returns the written
data.

Register port
^^^^^^^^^^^^^

``ha_ahb_slave`` runs in ``hclk``, and ``ha_regs`` in ``clk``. An access
crosses by a four-phase level handshake through ``ha_sync``, with address
and data held stable while the request is high. The core reset state is
synchronized into ``hclk`` so that the slave can end an access with ERROR
while the core is in reset. That state reaches the slave two ``hclk``
edges behind the acknowledge, so a reset that comes after the core has
answered a waiting access would let the access end OKAY. The slave
therefore also takes ``rst_n`` through an ``ha_reset_sync`` of its own in
``hclk``, and one flop holds a reset that meets an open access until the
access has ended with ERROR.

Wrappers
^^^^^^^^

SRAMs, clock gates and synchronizers are reached only through
``ha_sram_256x64``, ``ha_sram_64x28``, ``ha_clock_gate`` (an ICG),
``ha_sync`` (two flops) and ``ha_reset_sync``. The kit ships no simulation
model for fakeram7_64x28, so its wrapper carries our own.

Request pipeline
----------------

A request passes four stages from its queue head to the snoop output.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - stage
     - work
   * - I
     - The flit is accepted into its queue's head register.
   * - T1
     - Address match across every entry, including the one allocated in
       the previous cycle, crossing check, chain, start or grant decision,
       and allocation from the registered free vector. The buffer set is
       read from the tag flops in parallel.
   * - T2
     - Tag compare, way choice and pin, with a bypass from the previous
       cycle's pin to the same set. The snoop register is loaded only if a
       way was pinned.
   * - T3
     - The snoop is valid on ``fab_req_out``. On a miss the memory read
       command follows in the next cycle.

T1 is the one-cycle loop of the block. A new request must see the entry
allocated in the cycle before, and the allocation is written into the
entry flops at the end of T1, so the match, decision and allocation cannot
be split. The queue head, the free vector and the payload bank choice are
therefore registered ahead of T1. An entry that finds no usable way in T2
waits without a snoop and forces a drain of its set.

A chained read that restarts, or an entry that tries again for a way,
takes T1 ahead of new requests. It is chosen a cycle ahead and holds new
requests back both in that cycle and in its own T1, so a new request waits
up to two cycles for each. Request to snoop is 3 cycles, against the
target of 4.

Buffer-hit data path
--------------------

When the last snoop answer of a buffer hit arrives, the line leaves on
``fab_dat_out`` seven edges later, which is the target. The send is picked
a cycle ahead into flops, so that no entry decode drives the bank address
in the same cycle.

Ready entries are picked in turn, the lowest above the entry taken last,
else the lowest. Allocation reuses the lowest free entries first, so a
fixed priority would keep a high entry waiting for as long as the data
credits run short. Memory reads, crossing drains and frees are picked in
turn for the same reason. Each such pick is two first-one trees side by
side, one over the entries above the last taken and one over all, with a
two-way select behind them.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - edge
     - register loaded
   * - 0
     - response register at the north pins (the last answer is sampled)
   * - 1
     - collection, the entry has every answer
   * - 2
     - send pick, the entry to send next
   * - 3
     - read-port arbitration, the banks sample address and enable
   * - 4
     - bank output register beside the banks
   * - 5
     - corrected line, after the ECC check and correction
   * - 6
     - output register at the north pins, after the output mux
   * - 7
     - the mesh stop samples ``fab_dat_out``

The bank read and the correction take separate stages because of the
banks' clock-to-output (see Timing budgets).

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 18 14 10 36

   * - instance
     - macro
     - size (um)
     - area (um2)
     - use
   * - ``u_vb_bank[0..7]``
     - fakeram_256x64
     - 16.72 x 42.0
     - 702.2 each
     - buffer data, lane k holds line bits 64k+63 to 64k
   * - ``u_vb_check``
     - fakeram_256x64
     - 16.72 x 42.0
     - 702.2
     - eight check bits for each lane
   * - ``u_payload[0..1]``
     - fakeram7_64x28
     - 14.63 x 6.0
     - 87.8 each
     - tracker payload, banked by entry parity

The 11 macros take 6,495.7 um2. The sizes are those of the kit's LEF
abstracts. Both macros have their signal pins on M4 along one vertical
edge, supply pins as M4 stripes across the full width, and obstructions on
M1 to M4 over the whole body. The buffer address is the set and way (8
bits, 256 rows). With 32 entries each payload bank uses 16 of its 64
words.

The macros have typical views only. Their Liberty gives 218 ps
clock-to-output and 50 ps setup and hold, which become 240 ps and 55 ps
under the 10% derate for a typical-only view. Every figure in this
document that rests on these views is an estimate.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - logic
   * - ``clk``
     - 1.176 ns (850 MHz)
     - 5.0 ns
     - everything but the AHB slave, about 22,000 sinks
   * - ``hclk``
     - 5.0 ns
     - 5.0 ns
     - ``ha_ahb_slave`` and the synchronizers into ``hclk``

The two clocks are asynchronous. The register handshake crosses between
them, its request and acknowledge through ``ha_sync`` while its address and
data are held stable, and so does the core reset state, into ``hclk``. Each
crossing is bounded by a maximum delay of one core period (1.176 ns) and
has no hold check.

Each reset is asserted asynchronously and released through
``ha_reset_sync`` in its own domain, and the core reset through a second
one in ``hclk`` for the AHB slave. Behind the synchronizer the flops use
synchronous reset, because ASAP7 has no scan flop with an asynchronous
reset, so the clock must run while a reset is asserted. The valid, credit
and ready outputs are forced low by the asynchronously asserted internal
reset after their registers, so they fall with the reset input rather than
at the next edge.

No port accepts a transfer while the logic behind it is in reset. The
cycle-exact rules (when credits return, when ``mc_rdata_ready`` rises, how
an AHB access ends) are in the interface specification, Clocks, resets and
modes.

Core reset alone (``rst_n``):

* Every transaction in flight is dropped, and the tracker, tags and queues
  are emptied. The buffer is invalid afterwards, so dirty lines in it are
  lost. The mesh stop and the memory controller share this reset at chip
  level.
* No credit is returned, and every output valid and ``mc_rdata_ready`` are
  low. The full inbound credit is returned a fixed number of cycles after
  release, late enough that reset skew cannot lose a pulse.
* The AHB side keeps running. An access that meets the core reset ends
  with ERROR and is not performed. After release the core acts on a
  handshake request only once it has seen the request low, so a request
  held across the reset is not performed twice.
* Any reset that reaches ``ha_reset_sync`` is a whole reset, however short,
  because the synchronizer's flops clear asynchronously and hold the
  synchronized reset low for two edges after the release. The core's
  reset state register then stays set for 16 cycles and after that until
  the handshake request is low. A request that was waiting when the reset
  came keeps the state set until the AHB slave has seen it, ended the
  access with ERROR and dropped the request, so a single-cycle reset cannot
  slip between two ``hclk`` edges and leave the access hanging.

AHB reset alone (``hresetn``):

* The core and its traffic run on, and the registers in ``clk`` keep their
  values.
* A register access in flight is abandoned, with the outcome that the
  interface specification gives.

Modes
-----

In ``func`` both scan inputs are 0 and the clocks run at their functional
rates. In ``shift``, ``test_mode`` and ``test_se`` are 1, every clock gate
is enabled, and both clocks run at 200 MHz.

There are 16 chains in the ``clk`` domain and one in the ``hclk`` domain
(``test_si[16]`` to ``test_so[16]``), so no chain mixes clocks.
Synchronizer stages are not scanned. The plan's 22,000 scanned flops gave
about 1,375 flops a ``clk`` chain. Synthesis gives 25,115, so a ``clk``
chain holds 1,565 flops, a load of 7.8 us at 200 MHz.

Scan
^^^^

The chains are stitched after placement. Every flop that synthesis maps to
DFFHQN becomes the SDFH of the same drive, except the six synchronizer
stages, which stay plain and are on no chain. The ``clk`` flops are cut
into 16 bands of equal count from south to north, chain 0 the southmost,
and each band is taken as a serpentine of four rows. A chain therefore
starts and ends at the west edge, near its pins. The ``hclk`` flops form
chain 16. On the current placement (25,115 scan flops) the chains are:

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops
     - test_so inverted
   * - 0, 8
     - ``clk``
     - 1,564
     - no
   * - 1 to 7, 9 to 15
     - ``clk``
     - 1,565
     - yes
   * - 16
     - ``hclk``
     - 77
     - yes

SDFH has only QN, so every stage inverts, and a chain of odd length
delivers its input inverted at ``test_so``. The chain table that the flow
writes (``reports/scan_chains.tsv``) gives each flop's chain, position and
inversion, for pattern generation and for the scan shift simulation. A load
takes 1,565 cycles, 7.8 us at 200 MHz.

Floorplan
---------

Area and outline
^^^^^^^^^^^^^^^^

Utilization is standard cells (no fill, tap or decap) plus macros, over
the core area. We estimate the cell area from the planned 48,000 cells
with the ASAP7 7.5-track library (row 0.27 um):

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - area each (um2)
     - area (um2)
   * - scan flops (SDFHx1, 1.35 x 0.27 um)
     - 22,000
     - 0.365
     - 8,020
   * - clock gates (ICGx1)
     - 100
     - 0.262
     - 26
   * - gates and buffers (mean of two-input gates, XOR and AO cells)
     - 25,900
     - 0.135
     - 3,497
   * - total
     - 48,000
     - 0.240
     - 11,543

We use 0.24 um2 a cell. This is an estimate, and the trial synthesis cell
area replaces it. Its figure is kept in the run records.

* First outline, base revision at 50%: (11,520 + 6,496) / 0.50 =
  36,030 um2 of core, which at 1.5:1 is 232.5 x 155.0 um. The trial
  floorplan uses it, with the trial synthesis area in place of the
  estimate.
* The plan's frozen outline, final revision at 54%: (1.08 x 11,520 +
  6,496) / 0.54 = 35,070 um2, which at 1.5:1 is 229.4 x 152.9 um.

Trial synthesis replaced the estimate. At 40 entries it counted 97,400
cells in 14,300 um2 (0.147 um2 a cell, smaller than estimated, but twice
as many cells), and the scan swap adds 1,800 um2. At 50% the first outline
was therefore 264 x 176 um, not 232 x 155, and the bank row left 22 um
channels (run records Trial synthesis and floorplan, and Placement at SS).
With 32 entries the area fell by about 5%.

Frozen outline
^^^^^^^^^^^^^^

The outline was fixed at RTL freeze from measured areas, so that the final
revision sits at 54% of the core once it is routed. The final revision has
only been placed, so we scale its placed cell area by the base revision's
growth from placement through the clock tree and its repair. Routing adds
only antenna diodes, so the base revision's area after the tree stands for
its routed area.

.. list-table::
   :header-rows: 1

   * - figure
     - area (um2)
     - run
   * - base revision, cells after placement
     - 16,889
     - Placement after the review fixes, commit 16f1968
   * - base revision, cells after the clock tree and repair
     - 20,482
     - Clock tree, commit 16f1968
   * - growth through the tree
     - x 1.213
     -
   * - final revision, cells after placement
     - 16,674
     - Placement of the final revision
   * - final revision, cells expected after the tree
     - 16,674 x 1.213 = 20,221
     -
   * - macros
     - 6,496
     -

The core must then hold (20,221 + 6,496) / 0.54 = 49,476 um2. At 1.5:1
with the 1.08 um margin, and on the row and site grid, the outline is
275.40 x 183.60 um, a core of 273.24 x 181.44 um (49,577 um2, 672 rows).
In it the base revision sits at 47.2% after placement and 54.4% after the
tree, and the final revision at 46.7% and an expected 53.9%.

The base revision does not start at 50%, as the plan has it, because the
final revision came out smaller than the base (the forward replaces the
crossing drain) instead of 8% larger. The tree's growth is mostly hold
buffers (16,566 of the 22,300 cells that it added). A tree with fewer hold
buffers leaves both revisions below their figures above, not above them.
The outline is set in flow/config.tcl (``frozen_die``), and the floorplan
script takes it in place of the synthesis estimate.

Bank row
^^^^^^^^

The nine banks form one row across the core, in lane order, south of the
middle, because the tracker and tags north of the row hold most of the
logic. Lane k's bank lies under lane k's north data pins and over its south
memory pins, so the 512-bit lanes run straight.

Bank pins face a shared channel in pairs, and back-to-back sides abut. A
channel is at least 15 um wide, because rows shorter than 14 um beside a
macro get no tap cell. The nine banks take 9 x 16.72 = 150.48 um of the
frozen core's 273.24 um width. The row starts at the core's west edge, and
the remaining 122.76 um is shared equally by the five channels and rounded
down to the 0.054 um site, which gives 24.516 um for each channel. The row
is therefore 273.06 um long and ends 0.18 um short of the core's east edge,
where no cell row fits. The floorplan script stops if a channel would come
out below 15 um.

No lane logic fits beside the row, so the five channels (122.58 um in all)
are the only places for cells within the row band. North-south traffic
crosses the row in the channels and over the banks on M5 and M7, since the
banks block M1 to M4. The macro grid takes about a quarter of the M5
tracks over each bank.

.. list-table::
   :header-rows: 1

   * - item
     - x from the core's west edge (um)
     - pins face
   * - ``u_vb_bank[0]``
     - 0 to 16.72
     - east (mirrored)
   * - channel 1
     - 16.72 to 41.236
     -
   * - ``u_vb_bank[1]``, ``u_vb_bank[2]``
     - 41.236 to 74.676
     - west, east (mirrored)
   * - channel 2
     - 74.676 to 99.192
     -
   * - ``u_vb_bank[3]``, ``u_vb_check``
     - 99.192 to 132.632
     - west, east (mirrored)
   * - channel 3
     - 132.632 to 157.148
     -
   * - ``u_vb_bank[4]``, ``u_vb_bank[5]``
     - 157.148 to 190.588
     - west, east (mirrored)
   * - channel 4
     - 190.588 to 215.104
     -
   * - ``u_vb_bank[6]``, ``u_vb_bank[7]``
     - 215.104 to 248.544
     - west, east (mirrored)
   * - channel 5
     - 248.544 to 273.06
     -

The core's west edge is at x = 1.08 um on the die. The row's south edge is
set at 22% of the core height (39.92 um) and rounded to the 0.27 um row
grid, which puts it 39.96 um above the core's south edge (y = 41.04 um on
the die). The banks are 42.0 um tall, so the row's north edge is at
y = 83.04 um. The band below holds the memory write and read registers,
the skid buffers, the drain and the command logic. We estimate those at
about 2,000 um2 of cells, which at about 60% density fill about 12 um of
the band's height and leave the rest for the 512-bit fan-out between the
channels and the south pins. The north region, from the row to the core's
north edge, is 99.48 um tall.

Other placement
^^^^^^^^^^^^^^^

* The tracker, tags and egress sit north-centre, under the request and
  response pins. The two payload SRAMs sit back to back on the centre line,
  13 um below the core's north edge, with their pins facing outward into
  the tracker.
* Each lane's input and output registers and its ECC logic sit between its
  north pins and its bank.
* The AHB slave and the registers sit at the west edge.

Pins
^^^^

Signals route up to M7. The north and south pins are on M5 at 0.096 um,
every second track, so that each pin has a free track beside it. The west
pins are on M4 at 0.192 um. Pins stay within the core's span, so the
1.08 um core margin is kept clear at each corner, which leaves 273.24 um of
the north and south edges and 181.44 um of the west edge.

North, west to east: data lanes 0 to 3, then the request and response
channels with the data headers, valids and credits, then data lanes 4 to
7. Each lane keeps its input data, input mask, output data and output mask
together, over its bank. South: lanes 0 to 3 of ``mc_wdata`` and
``mc_rdata``, then the command, valids, readys, read tag and read poison,
then lanes 4 to 7. West, north to south: the AHB port, the test ports,
then ``hresetn``, ``hclk``, ``rst_n`` and ``clk``, with the three groups
centred at 75%, 55% and 40% of the core height.

The counts below follow the port table of the interface specification.

.. list-table::
   :header-rows: 1

   * - edge
     - group
     - pins
     - span needed (um)
     - span given (um)
   * - north
     - each data lane (64 + 8 in, 64 + 8 out)
     - 144
     - 13.8
     - about 29
   * - north
     - request and response channels, data headers, valids, credits
     - 365
     - 35.0
     - 41.2
   * - north
     - total
     - 1,517
     - 145.6
     - 273.2
   * - south
     - each lane (64 write, 64 read)
     - 128
     - 12.3
     - about 29
   * - south
     - command, tag, read poison, valids and readys
     - 79
     - 7.6
     - 41.2
   * - south
     - total
     - 1,103
     - 105.9
     - 273.2
   * - west
     - AHB (86), clocks and resets (4), test (36)
     - 126
     - 24.2
     - 181.4

A lane's span is its bank and half a channel (16.72 + 24.516 / 2 =
28.98 um), and the middle groups take the check bank and channel 3
(16.72 + 24.516 = 41.24 um), which together make up the 273.06 um row.
Each group is centred over its bank, or on the core's centre line for the
middle groups. The north edge is the densest, at 53% of its length. Its
middle group needs 35.0 um of its 41.2 um, and each lane 13.8 um of about
29 um, so every group stays within its span. The 2,746 signal pins fit
on every edge.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
   * - M1, M2
     - rails along the cell rows
   * - M5, M6
     - straps over the logic, M5 0.12 um wide with a pair every 5.4 um,
       M6 0.288 um wide with a pair every 2.7 um
   * - M5, M6
     - a macro grid over each bank, tied to the bank's M4 supply stripes
       (M5 0.12 um wide with a pair every 1.08 um, M6 0.288 um wide with a
       pair every 2.16 um)
   * - M7
     - vertical straps 0.544 um wide, a pair every 5.4 um, from M8 down
       to M6
   * - M8
     - horizontal straps over the whole block, 1.6 um wide, one of each
       rail every 8.0 um, which are the block's supply pins
   * - M9
     - the chip's, vertical, every 40 um for each rail

Each crossing of a chip M9 strap with an M8 strap of the same rail is a
feed point, and the sign-off configuration lists these points as the power
sources. The limit is 3% of the supply per rail at SS (18.9 mV of 0.63 V),
with the specification's 4 mW for each 256x64 bank and 1 mW for each 64x28
macro. Because the block's drop adds to the chip's drop above the feed
points, the 3% is the block's share.

Static drop estimate
^^^^^^^^^^^^^^^^^^^^

The banks draw 9 x 4 = 36 mW in the bank row, a strip of 273.06 x 42.0 um
with its channels, which is 3.1 W/mm2 and 5.0 uA/um2 at 0.63 V. That strip
is the worst place in the block, so we estimate the drop there. The logic
is taken at 0.6 W/mm2, about a fifth of that. Resistances are the kit's
(0.34, 0.40, 0.38 and 0.46 ohm per square on M8, M7, M6 and M5, and 8.2 to
11.8 ohm for one via cut).

An M8 strap of one rail collects the current of an 8.0 um band, 40 uA per
um of strap, and has 0.21 ohm/um. Between two feed points 40 um apart its
drop is i R L^2 / 8 = 40 uA/um x 0.21 ohm/um x 40^2 / 8 = 1.7 mV. The M8
straps end at the core's edges (x = 1.08 and 274.32 um), so a strap runs
on past its last feed point. With the sources used for sign-off the
longest such end is 28.9 um, on VSS at the west edge, whose first M9 strap
is at x = 30 um. Other offsets of the chip's M9 straps give ends of up to
40 um. Such an end drops i R L^2 / 2, which is 3.5 mV and 6.8 mV.

Wide M8 straps that are fed along their whole length keep the current on
the thick layer. Current entering at isolated bump points would instead
have to spread through the thin layers below, which is why the design
review (R12) estimated 5 to 6% for bumps 50 um apart.

.. list-table::
   :header-rows: 1

   * - part of the path, one rail
     - arithmetic
     - mV
   * - M8 strap, fed at both ends
     - as above
     - 1.7
   * - M8 strap, 28.9 um or 40 um end
     - as above
     - 3.5 or 6.8
   * - M7 strap, one over a bank, between M8 straps 8.0 um apart
     - 27 uA/um, 0.74 ohm/um
     - 0.2
   * - M6 macro grid, between M7 straps 5.4 um apart
     - 11 uA/um, 1.32 ohm/um
     - 0.1
   * - M5 macro grid and vias V7 to V4
     - generated via arrays
     - 0.3
   * - total
     -
     - 2.3, 4.1 or 7.4

The drop is 0.4% between feeds, 0.7% at the ends with the sign-off
sources, and 1.2% at the worst offset of the chip's straps. By this
estimate the grid meets 3% wherever the M9 straps fall, and leaves at
least 11.5 mV for the standard cells' own path through the M2 rails and the
M5 and M6 straps.

The strip figure spreads the banks' power over the channels as well. The
banks alone draw 5.7 W/mm2 (36 mW over 9 x 16.72 x 42.0 um), so a stretch
of strap that lies mostly over banks carries more than this average. The
via row is not computed from the arrays. Its 0.3 mV was estimated for M7
straps twice as far apart, with up to 140 uA a crossing, so it bounds the
present grid, where an M6 to M7 crossing carries about 58 uA.

This is an estimate on typical-only macro views and on the specification's
macro power. The flow's drop estimate on the floorplan and the sign-off IR
run replace it, and their figures are kept in the run records.

Timing budgets
--------------

All budgets are at SS, 0.63 V, 100 C, with 5% derates on cells and nets.

Register to register
^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - period at 850 MHz
     - 1176
   * - setup uncertainty
     - -35
   * - clock-path derate after common-path removal (5% of about 500 ps of
       unshared launch and capture branches)
     - -25
   * - scan flop clock-to-output (SDFHx1, about 100 ps, derated)
     - -105
   * - scan flop setup
     - -50
   * - data path, derated
     - 961
   * - nominal logic and wire (961 / 1.05)
     - 915

That is 22 to 25 RVT levels at 37 to 42 ps each at SS. The flop figures
are read from the kit's SS Liberty at moderate slew and load, and the rest
is an estimate. Placed timing at SS measures the real figure, and it is
kept in the run records.

T1 loop
^^^^^^^

.. list-table::
   :header-rows: 1

   * - step
     - levels
     - ps
   * - 34-bit line address compare in each entry (XNOR and AND tree)
     - 4
     - 160
   * - qualify with valid, tail and started, reduce over 32 entries
     - 3
     - 120
   * - crossing check, the hit entry's outstanding snoop to the source
     - 3
     - 120
   * - chain, start, grant or wait, with the reserved-entry check
     - 3
     - 120
   * - allocation, AND with the registered free vector, drive the entry
       write enables
     - 4
     - 180
   * - wire across the tracker (about 40 um)
     -
     - 100
   * - total
     - 17
     - 800

The loop comes to about 800 ps against 915 ps, a margin of about 12%
(estimate). We allow LVT on the loop. The SLVT share of cells must stay at
or below 25%.

Ports
^^^^^

Port budgets count from the mean clock arrival at the registers. We allow
30 ps for a port register's clock to sit off that mean, and take setup as
50 ps and clock-to-output as 105 ps derated. What is left inside the block
is then divided by 1.05 for the data derate.

.. list-table::
   :header-rows: 1

   * - port
     - outside (ps)
     - input, inside (ps)
     - output, inside (ps)
   * - ``fab_*``
     - 470
     - (1176 - 470 - 35 - 50 - 30) / 1.05 = 563
     - (1176 - 470 - 35 - 105 - 30) / 1.05 = 510
   * - ``mc_*``
     - 590
     - (1176 - 590 - 35 - 50 - 30) / 1.05 = 449
     - (1176 - 590 - 35 - 105 - 30) / 1.05 = 396
   * - ``ahb_*`` (``hclk``)
     - 2250
     - 2510
     - 2457

Input paths keep about 560 ps (fabric) and 450 ps (memory) inside.
Outputs keep about 55 ps less than inputs, because a flop's clock-to-output
is longer than its setup. These margins are wide only because every port
register sits at its pin. A ready input drives only its skid stage, and a
credit input only its counter. In ``shift`` every port has 2.25 ns, and the
test ports 45% of the period. ``test_mode`` is static in ``shift``, so it is
bounded like an asynchronous input instead, to one core period from the
port with no hold check.

Banks
^^^^^

The banks' clock-to-output is 218 ps, or 240 ps derated. The SEC-DED check
and correction take about 450 ps of XOR trees and muxes (estimate), so a
bank read, the correction and the climb of about 100 um to the north output
registers would not fit in 915 ps with any margin. The read and the
correction take separate stages. The bank inputs need 50 ps of hold (55 ps
derated) at every corner, with 8 ps hold uncertainty, and hold is checked
at FF.

Clock tree
^^^^^^^^^^

``clk`` reaches about 22,000 sinks through about a hundred clock gates.
The insertion delay must stay at or below 350 ps and the skew at or below
80 ps, to balance with the mesh stop and the memory controller, which do
not retime these ports. With RVT buffers we estimate about 450 ps, so the
tree uses LVT or SLVT buffers and clock wiring on M5 and M6. The banks'
clock pins hang on the register tree, balanced with the flops beside them,
because the cap leaves no room for useful skew at the banks. The insertion
delay and skew at the registers and bank clock pins are measured by our
clock tree script, and the figures are kept in the run records.

Entries and throughput
----------------------

The size of the tracker follows from Little's law, with an equal mix of
reads and writebacks from two sockets. We take the bench latencies of the
interface specification (memory 40 cycles, snoop answer 12, WbData 12
after the grant, CompAck 8 after the data) and the pipeline above. The
edges count from the one that accepts the request. An entry is freed three
edges after its CompAck, or five after its WbData.

.. list-table::
   :header-rows: 1

   * - transaction
     - live from, to (edge)
     - cycles
     - entries at 0.5 a cycle
   * - read, buffer miss
     - 1 (T1) to 62 (memory 4 to 44, data out 51, CompAck 59)
     - 61
     - 30.5
   * - read, buffer hit
     - 1 to 33 (answer 15, data out 22, CompAck 30)
     - 32
     - 16
   * - writeback, whole line
     - 1 to 20 (grant 3, WbData 15)
     - 19
     - 9.5

The plan took 40 entries. Trial synthesis then counted about 93,000 cells
at 32 entries and 98,000 at 40, twice the planned 48,000, at about 630
cells an entry (run record Cell count and tracker size). No accepted entry
count comes near the plan, so we take the smallest, 32. The reserve keeps
writebacks moving while reads fill the tracker.

A read is allocated an entry only while more than ``WB_RESERVED`` (8) are
free, and writeback entries count among the live ones. Reads and
writebacks together therefore hold about 24 entries whenever reads are
waiting. One request a cycle of buffer hits and whole writebacks needs 16
read entries and 9.5 writeback entries, 25.5 in all, so reads wait in
their queue instead. Answers and CompAcks then queue on ``fab_rsp_in`` and
entries are freed later. The lifetimes grow to about 37 and 21 cycles,
with about 14.8 reads and 8.3 writebacks live (23 in ``STATUS``), and the
rate settles near 2 x 23 / (37 + 21), or 0.8 requests a cycle. This is
what the design gives at the bench latencies: the workload run measures 79
requests per 100 cycles, 76 in the worst 100-cycle window, against the
target of one a cycle. With WbData one cycle after the grant, a writeback
would live 8 cycles and the 20 entries needed would fit.

With no writeback live, reads have all 24 entries. A miss-only stream of
reads therefore reaches about 24 / 61, or 0.39 reads a cycle, below the
0.5 that two sockets allow on ``fab_rsp_in``. No run measures it.

The buffer moves one line a cycle. Each read takes one transfer (the hit's
read, or the fill of its pinned line on a miss), a whole writeback one
write, a partial writeback on a hit a read and a write, and a drain one
read. At one request a cycle the reads and writeback writes fill the port
alone. The port therefore carries one request a cycle only while the
writebacks need no drains, for example while they rewrite lines that are
already dirty, as in the workload run. When each writeback makes a new
dirty line, the drains at the writeback rate bring the port to 1.5
transfers a request, and the port alone limits the rate to two thirds of
a request a cycle.

Final revision
--------------

The final revision adds the forward path from the merge stage beside the
banks to the north data output mux, about 100 um of 512-bit wiring that
crosses the row in the channels, and its control.

A crossing entry forwards its merged line from the merge stage only when,
in the cycle of the line's buffer write, both of these hold:

* every snoop answer of the entry is in, the WB sender's included;
* a data credit is held for the flit.

Otherwise the merged line is only written into the buffer, and the entry
sends it later from there like a buffer hit, once its last answer is in
and a credit is free, still without waiting for the drain.

The answers matter because a sharer that has not yet answered a SnpInv
still reads its old copy. With three sockets, S holding the line in O and
P in S, R's RdUnique snoops both. S's WB crosses its snoop and its data
reaches the merge stage while P's answer is still on a slow link. A line
sent then would let R write while P still reads the old value. The WB
sender's own answer matters too, because a dirty answer that its WB
overtook carries bytes that the merge base lacks. The base revision's wait
for the drain hides most of these orders, so the final revision's bench
configuration tests them directly (Verification, Final revision cases).
The message model needs three sockets to reach the first case.

The plan gave the final revision about 8% more logic. Built, it has 1.7%
fewer cells than the base (83,326 against 84,789 after synthesis), because
the forward replaces the crossing drain and its control, and the 512-bit
path reuses the base revision's forward path through the ECC check. The
outline, pins, macro placement and power grid are those of the base
revision, and a comparison of the two databases shows it.

RTL freeze
----------

The base revision's RTL is frozen at commit 16f1968, with 32 tracker
entries and the ports of the interface specification, ``mc_rdata_poison``
included. From there an RTL change needs a reason from a report, a review
case or a failing test, and the commit names it. The final revision
changes the RTL only through the patches in eco/fwd/, which apply to the
frozen sources.

Figures from runs
-----------------

The figures below are derived here and measured later. The measured values
are kept in the run records, not in this document.

.. list-table::
   :header-rows: 1

   * - figure
     - derived here
     - measured by
   * - cell count and area
     - 48,000 cells, 11,520 um2
     - trial synthesis
   * - utilization
     - 54.4% base, 53.9% final, after the tree
     - our script on the routed database
   * - static drop per rail
     - 0.4% to 1.2% in the bank strip
     - floorplan drop estimate, sign-off IR run
   * - T1 loop and port paths
     - 800 ps of 915 ps
     - placed timing at SS
   * - insertion delay and skew
     - at most 350 ps and 80 ps
     - clock tree measurement script
   * - request rate at the bench latencies
     - about 80 per 100 cycles
     - workload run
   * - buffer line rate
     - 100 per 100 cycles
     - workload run
