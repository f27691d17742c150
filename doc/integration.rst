Chip integration
================

Etawah-HA is placed 12 times on the die, once for each memory channel,
between its mesh stop to the north and its memory controller to the south.
The block is a hard macro of 275.40 x 183.60 um with 11 SRAMs inside. Its
signals use M1 to M7 and its supply straps M8, so the chip may route over
it only on M9, beside its own supply straps. The derivation of the outline,
the pin counts and the budgets below is in the specification.

Pins and edges
--------------

.. list-table::
   :header-rows: 1

   * - edge
     - neighbour
     - ports
     - pins
     - layers
   * - north
     - mesh stop
     - ``fab_*``
     - 1,517
     - M5
   * - south
     - memory controller
     - ``mc_*``
     - 1,103
     - M5
   * - west
     - control fabric and test
     - ``ahb_*``, ``clk``, ``rst_n``, ``hclk``, ``hresetn``, ``test_*``
     - 126
     - M4

The north edge follows the mesh stop's pin order, west to east: data lanes
0 to 3, then the request and response channels with the data headers,
valids and credits, then data lanes 4 to 7. A lane's input data, input
mask, output data and output mask lie together, over the lane's bank. The
south edge follows the same lane order, with the memory command, the read
tag and poison flag, the valids and the readys in the middle. The mesh stop and the memory
controller should place their pins in the same order, so that the 512-bit
lanes run straight across the boundary without crossing each other.

Every port is registered next to its pin inside the block, and no port is
combinationally connected to another. A ready input drives only its skid
stage, and a credit input only its counter.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - source
   * - ``clk``
     - 1.176 ns (850 MHz)
     - 5.0 ns
     - the chip's core clock, shared with the mesh stop and memory
       controller
   * - ``hclk``
     - 5.0 ns
     - 5.0 ns
     - the control fabric's clock

``clk`` and ``hclk`` are asynchronous in both modes, and the chip need not
relate them. The block's own insertion delay from its ``clk`` pin to its
registers is at most 350 ps, with at most 80 ps of skew. The mesh stop and
the memory controller do not retime these ports, so the chip must balance
its tree to their registers against the block's insertion delay. The
measured insertion delay is given in the block's Liberty model and in the
run records.

Asynchronous to ``clk`` are ``hclk``, all the ``ahb_*`` ports, the
assertion of ``rst_n`` and ``hresetn``, and ``test_mode``, which is static
in each mode. Everything that crosses between the two domains is
synchronized inside the block.

Reset sequencing
----------------

``rst_n`` resets the core domain and ``hresetn`` the AHB domain. Each is
asserted asynchronously and released through a synchronizer inside the
block, so either may be released from any clock. The flops behind the
synchronizers use synchronous reset, so each reset must stay low for at
least four cycles of its own clock with that clock running.

The mesh stop and the memory controller share the core reset with the
block at chip level, and must. A core reset drops every transaction in
flight on both sides of each boundary. A memory controller that kept its
reads across the reset would return data under tags that the block has
already reused.

After ``rst_n`` is released:

* The block returns the full credit of each inbound pool (six for each of
  the read and writeback request pools, the response channel and the data
  channel) by credit pulses a fixed number of cycles after release. The
  mesh stop sends nothing on a channel before it holds a credit for it. A
  flit that leaves its queue while those pulses run has its credit
  returned after them.
* The block's outbound credit counters start at zero. The mesh stop
  returns its own buffer space to the block by credit pulses from cycle 2
  after release.
* ``mc_rdata_ready`` rises within a few cycles of release.

The exact cycles are given in the interface specification, Clocks, resets
and modes. The AHB reset is independent. While the core is in reset, every
AHB access ends with an ERROR response and is not performed, so software
that starts after a core reset should retry on ERROR until an access
completes.

Port timing budgets
-------------------

The budgets are given to the neighbour, counted from the mean clock
arrival at the block's port registers. The block takes the rest of the
period.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - input delay (ns)
     - output delay (ns)
   * - ``fab_*``
     - ``func``
     - 0 to 0.470
     - 0 to 0.470
   * - ``mc_*``
     - ``func``
     - 0 to 0.590
     - 0 to 0.590
   * - ``ahb_*``
     - both
     - 0 to 2.25 (``hclk``)
     - 0 to 2.25 (``hclk``)
   * - ``test_*``
     - both
     - 0 to 45% of the period
     - 0 to 45% of the period
   * - every port
     - ``shift``
     - 0 to 2.25
     - 0 to 2.25

Inputs are timed with a BUFx4 driver and outputs with a 5 fF load. At SS
this leaves the block about 560 ps (fabric) and 450 ps (memory) from an
input pin to its register, and about 510 ps and 400 ps from a register to
an output pin.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's M8 straps. They run
east to west across the whole block, 1.6 um wide, with one strap of each
rail every 8.0 um.

The block needs the chip's M9 straps to cross it north to south, every
40 um for each rail. Each crossing of an M9 strap with an M8 strap of the
same rail is a feed point and needs a via array there. The block's static
drop is signed off from these feed points at 3% of the supply per rail.
The chip's drop down to the feed points comes on top, so the chip must
budget it separately. By the estimate in the specification, the block stays
under 3% whatever the offset of the M9 straps, and the feed points used for
sign-off are the ones listed in its configuration.

The macro power taken for sign-off is 4 mW for each of the nine 256x64
banks and 1 mW for each of the two 64x28 SRAMs. The power of the logic
comes from the workload run at 850 MHz, and is kept in the run records.

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - use
   * - ``test_mode``
     - 1 in scan, 0 in functional use
   * - ``test_se``
     - scan shift enable, 0 in functional use
   * - ``test_si[15:0]``, ``test_so[15:0]``
     - chains 0 to 15, in ``clk``
   * - ``test_si[16]``, ``test_so[16]``
     - chain 16, in ``hclk``

In ``shift`` both clocks run at 200 MHz, and every clock gate is enabled.
No chain mixes clocks, and the synchronizer stages are not scanned. The
chain lengths come from scan insertion and are kept in the run records.
The chip's test controller must hold ``test_mode`` and ``test_se`` at 0 in
functional use. In scan, ``test_mode`` must be 1 from at least 1,176 ps
before the first shift edge of either clock until after the last, and the
outputs must not be sampled from it before a full shift period has passed,
because the ``shift`` timing treats it as static.

Resets alone and together
^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - reset
     - core (``clk``)
     - AHB side (``hclk``)
   * - ``rst_n`` alone
     - every transaction in flight is dropped, the victim buffer is
       invalid afterwards and its dirty lines are lost, credits return
       after release
     - runs on; an access that meets the core reset ends with ERROR and
       is not performed
   * - ``hresetn`` alone
     - runs on, and the registers in ``clk`` keep their values
     - an access in flight is abandoned; a write that the core had
       already sampled takes effect
   * - both
     - as for ``rst_n`` alone
     - as for ``hresetn`` alone; the first access after both releases
       completes once the core is out of reset

The two resets may be asserted and released in any order and at any
time relative to each other, because each domain learns of the other's
reset through a synchronizer.

What the block needs from the chip
----------------------------------

* M9 straps of each rail across the block every 40 um, with vias onto the
  M8 straps at every crossing.
* A core reset shared with the mesh stop and the memory controller,
  sampled low by at least one rising edge of a running ``clk``.
* A ``clk`` tree balanced against the block's insertion delay of at most
  350 ps.
* Neighbours that meet the port budgets above and place their pins in the
  block's order.
* No signal routing over the block below M9.

Figures by revision
-------------------

Both revisions have the same ports, pin shapes, pin order, outline,
macro placement and power grid, so the chip can take either one without
a change. Sign-off's frozen check of ``etawah_ha_fwd`` passes against the
base revision's floorplan, and our comparison of the two final databases
finds the eleven SRAMs and every supply wire and via identical. The
figures below are from run J of both revisions (``make signoff`` on a
clean checkout of commit 46ba8aa), read on their final databases with
our own extraction unless marked sign-off.

.. list-table::
   :header-rows: 1

   * - figure
     - ``etawah_ha``
     - ``etawah_ha_fwd``
   * - ``clk`` insertion delay at SS / FF
     - 332.0 / 247.0 ps
     - 322.2 / 245.3 ps
   * - ``clk`` skew at SS / FF
     - 71.9 / 65.1 ps
     - 58.2 / 61.5 ps
   * - setup at SS, ``func`` (sign-off)
     - +0.153 ps
     - +2.551 ps
   * - hold at FF, both modes (sign-off)
     - +0.069 ps
     - +1.711 ps
   * - setup at SS, ``func``, and hold at FF, ``func`` / ``shift`` (hand-off timing reports)
     - +0.2 ps, +0.07 / +1.45 ps
     - +2.6 ps, +1.71 / +5.32 ps
   * - scan chains in ``clk`` / ``hclk``
     - 16 of 1,565 to 1,566 flops / 1 of 75
     - 16 of 1,558 to 1,559 flops / 1 of 75
   * - static drop at SS, VDD / VSS
     - 2.00% / 1.69% (estimate at 10% activity)
     - 1.77% / 1.61% (estimate at 10% activity)
   * - crossing writeback's data to the requester
     - 17 cycles
     - 6 cycles

Both revisions meet the specification's 350 ps of insertion delay and
80 ps of skew at SS and FF. The base revision's setup and hold margins
at sign-off are a fraction of a picosecond: the block meets its period
with nothing to spare, and the chip should not take margin from it.

The insertion delays are the latest register clock pin's arrival from the
``clk`` port, which the mesh stop and the memory controller must balance
against. Every port path meets its budget in sign-off's ``slack`` check on
both revisions. Run F's hand-off timing report of the base revision
missed hold by 0.78 ps at FF in ``shift`` on one input path
(``mc_wdata_ready`` into ``port_wdata_valid_reg``) where sign-off read it
as met; run J's reports meet hold in both modes on both revisions, and
that difference was not explained.

Hand-off views
--------------

Each revision's views are written from its final database into a folder
of their own: ``build/views/etawah_ha/`` by ``make views`` and
``build/views/etawah_ha_fwd/`` by ``make fwd-views``. ``make all-views``
builds both, one after the other. The cell is ``etawah_ha`` in both
revisions, so the chip can take either one without a change to its
netlist. In the table, MODE is ``func`` or ``shift`` and CORNER is ``SS``
or ``FF``.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - read back
   * - ``etawah_ha.gds``
     - full layout, with the SRAMs referenced by name, because the kit has
       no layout for them
     - by KLayout: one top cell ``etawah_ha``, the abstract's outline as
       its bounding box, and all 11 SRAMs placed
   * - ``etawah_ha.lef``
     - abstract with the outline, signal pins on M4 and M5, ``VDD`` and
       ``VSS`` on M8, and M1 to M8 blocked whole
     - by OpenROAD, as the master of the timing model's check
   * - ``etawah_ha.v``
     - netlist after routing, scan chains included, without taps and fill
     - linked by OpenROAD in each corner's libraries, with the abstract's
       pins as its ports
   * - ``etawah_ha.pg.v``
     - the same netlist with supplies, taps and fill, for LVS
     - linked by OpenROAD, with every cell's supply pins on ``VDD`` and
       ``VSS``
   * - ``etawah_ha.CORNER.spef``
     - parasitics of the routed block
     - read onto the linked netlist, with every driver that has a load
       annotated
   * - ``etawah_ha.MODE.CORNER.lib``
     - timing model, with the port timing and the clock insertion delay
     - linked under a one-instance top with the abstract as its master.
       Its pins must equal the abstract's, ``clk`` and ``hclk`` must be
       clock pins, and ports must be timed through it. Every
       clock-to-output arc must be faster at FF than at SS.
   * - ``etawah_ha.MODE.CORNER.sdc``
     - constraints as written by the timer
     - read onto the netlist and SPEF without error, after which setup and
       hold must equal the timing report. No file or path may appear in
       it.
   * - ``etawah_ha.MODE.CORNER.timing.rpt``
     - worst slack, TNS and failing endpoints for setup and hold, and the
       worst paths, with clocks propagated
     - used by the constraints' check
   * - ``etawah_ha.ir.rpt``
     - static drop of each rail at SS, in mV and percent of the supply
     - both rails' figures found
   * - ``etawah_ha.readback.rpt``
     - the read-back's PASS and FAIL lines
     -

The kit's extraction rules have one RC corner, so both SPEF files hold
the same values. The port budgets count from the mean clock arrival at
the registers, which the timer writes as the clock pin of the register
nearest that mean. That register differs between the corners, so each
corner has its own constraint file.

The timing models are written from the constraints without their
``set_driving_cell``, because ``write_timing_model`` would count the
driver of ``clk`` into every arc. The chip supplies its own drivers. The
``shift`` models hold ``test_se``, ``rst_n`` and ``hresetn`` by case
analysis, as the ``shift`` constraints do, so they time the chains and the
ports that stay active while they shift. ``test_mode`` carries no case
analysis, because the timer passes no clock through a clock gate whose test
enable is held at a constant 1, so the registers behind the gates are timed
in ``shift`` as well. It is bounded instead as an asynchronous input: at
most 1,176 ps from the port to any register or clock gate, with no hold
check, and no timing to the output ports.

We write and read every view with the libraries of one corner in the
session. With both corners loaded, the fast model took the slow
corner's clock-to-output, which would hide hold misses at the top. A
view that is missing or fails its read-back fails the target, and
``make views-case`` shows the read-back rejecting a constraint file cut
off halfway and a model with one pin missing.

The drop report is our own analysis of the final database. It uses the
feed points of the sign-off configuration, 4 mW for each 256x64 bank and
1 mW for each 64x28 SRAM, and the timer's power of the standard cells at
SS with 10% input activity and the routed parasitics. Sign-off's ``ir``
check uses the workload's activity instead, so its figures replace
these.
