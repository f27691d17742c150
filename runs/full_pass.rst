First full pass
===============

The base revision (RTL of commit 16f1968) built in the frozen outline from
a clean checkout, through the clock tree and global route with the stages
of commit d538173, then routed, filled and streamed. Every stage ran with
``THREADS=8``, detailed routing with its pinned 12.

Clock tree
----------

Three changes went into ``flow/cts.tcl`` from the findings of the first
tree (``clock_tree.rst``):

* The clock pin buffers go back to their pins after the tree. The builder
  had moved ``clkbuf_pin_clk`` some 130 um into the core.
* Design repair runs with ``test_mode`` and ``test_se`` free, so that the
  clock-gate copies' test enables get buffered. ``cts_electrical.rpt`` now
  lists no slew, capacitance or fanout violator (1,160 ps at the copies' SE
  pins before).
* The scan chains are reordered after the tree (see below), and the stage
  writes the chain table that holds from then on
  (``reports/scan_chains_cts.tsv``).

Reordering each chain leaf net by leaf net (run A) cut the links across leaf
nets from 19,924 to 5,290 and the hold repair to 4,271 cells, but made the
chain links five times as long, 199 mm against 41 mm. Global routing then
needed 21 extra iterations to clear its overflow (3 without the reorder),
wrote 1.70 m of wire, and read -370.6 ps of setup at SS on its parasitics,
where the tree had left -0.8 ps. Setup repair on global-route parasitics made
no move in ten minutes, and the run was stopped. The stage now takes a
same-leaf flop only from the next 32 of the chain and within 5 um (run B):

.. list-table::
   :header-rows: 1

   * - chain order
     - links across leaf nets
     - link length
     - hold cells at the tree
     - global-route wire
   * - as stitched (first tree, first outline)
     - 19,924
     - 41 mm
     - 16,566
     - --
   * - whole leaf nets (run A)
     - 5,290
     - 199 mm
     - 4,271
     - 1.70 m, 21 extra iterations
   * - nearby same-leaf flops (run B)
     - 12,324
     - 56 mm
     - 9,671
     - 1.38 m, 3 extra iterations

From ``cts.log`` of run B:

.. code-block:: text

   scan chains reordered: 12324 links across leaf nets, 55605 um between flops
   [INFO RSZ-0046] Found 14949 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 9494 hold buffers.
   [INFO RSZ-0046] Found 208 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 177 hold buffers.

Insertion delay and skew (``scripts/clock_tree_report.tcl``, one corner a
session, on ``cts.odb``; runs A and B have the same tree):

.. code-block:: text

   register 25060 pins, 324.0 to 412.4 ps, spread  88.4 ps
     earliest dat_source[0]_reg/CLK
     latest   fab_dat_out_data[276]_reg/CLK
   macro       11 pins, 364.8 to 390.0 ps, spread  25.2 ps
   clk at SS on cts: insertion delay 412.4 ps, skew 88.4 ps over 25071 pins
   FAIL insertion delay 412.4 ps, over 350
   FAIL skew 88.4 ps, over 80
   clk at FF on cts: insertion delay 283.6 ps, skew 63.5 ps over 25071 pins

Both fail at SS, and this tree is worse than the first one (380.0 ps and
73.5 ps), although the pin buffer now drives the trunk. The latest path
carries five of the builder's delay buffers (about 135 ps), which pad the
gated and ungated branches to a common latency. With all 160 delay buffers
removed from a copy, the registers spread from 249.1 to 391.7 ps, the
latest under the tag sets' gate copies, whose subtrees have long wires
(the copy's output at 65 ps of slew). Two trial trees, built only as far as
the tree on the same placement and not committed, tried to shorten those
subtrees:

.. list-table::
   :header-rows: 1

   * - gate copies
     - copies
     - insertion, SS
     - skew, SS
     - setup before repair
   * - spread over 60 um, 40 um squares (stage)
     - 322
     - 412.4 ps (after repair)
     - 88.4 ps
     - -248.3 ps
   * - spread over 24 um, 24 um squares
     - 481
     - 400.1 ps
     - 88.4 ps
     - -243.0 ps
   * - every gate, 20 um squares, at most 16 registers a copy
     - 1,546
     - 400.3 ps
     - 65.0 ps
     - -349.7 ps

None reaches 350 ps on placement parasitics. The builder balances every
branch to its deepest one, and the trunk from the west-edge pin to the root
in the middle of the core takes about 100 ps before the first branch. The
routed tree is no better (see Own checks below): on the routed database's
SPEF it reads 429.4 ps of insertion and 108.1 ps of skew at SS.

Global route
------------

``flow/global_route.tcl`` now repairs hold on global-route parasitics, in
both modes, and routes the new cells incrementally. Setup is left to the
routed database.

.. list-table::
   :header-rows: 1

   * - figure
     - placement
     - clock tree
     - global route
   * - cells
     - 99,577
     - 116,433
     - 117,500
   * - utilization
     - 47.2%
     - 53.2%
     - 53.4%
   * - SLVT cells
     - 777
     - 7,445 (6.7%)
     - 7,445 (6.6%)
   * - setup WNS, SS
     - 0.0 ps
     - -3.2 ps
     - -50.5 ps
   * - setup TNS, SS
     - 0
     - -5.9 ps
     - -3,963 ps
   * - hold WNS, FF
     - +9.6 ps
     - +2.5 ps
     - -1.8 ps

Global routing left no overflow, with M2 at 41.7% and M3 at 40.6% of their
derated resources. Hold repair added 1,067 cells. The worst setup paths run
from the read queue's head (``read_line``) into the tracker's chain flags
(``chained_q``), -50.5 ps.

Detailed route and GDS
----------------------

Detailed routing ran at 12 threads and 22.4 GB at its peak. Pin access and
the first iteration took 34 minutes, and the router reached no violation
in its fifth iteration, 83 minutes in all:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 51179.
   [INFO DRT-0199]   Number of violations = 11173.
   [INFO DRT-0199]   Number of violations = 9518.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   router violations     0

The first iteration's count is that of the first attempt in the first
outline (51,747). Most of it was M2 end-of-line keep-outs (15,408) and
shorts (4,970), which the second iteration already cleared to 11,173.
ASAP7 has no antenna rules, and ``check_antennas`` found nothing.

The fill stage first stopped with ``[ERROR DPL-0050] No fillers found for
RVTN``: the placer keeps each threshold's implant apart and needs fill of
every threshold in use. With fill of all three, it placed 790,364 fill
cells. The stream has the signal vias, and the SRAMs stay empty cells,
since the platform ships no layout for them:

.. code-block:: text

   warning: fakeram7_64x28 has no layout in the kit and stays an empty cell
   warning: fakeram_256x64 has no layout in the kit and stays an empty cell
   vias: VIA12 328482, VIA23 775079, VIA34 228903, VIA45 59848, VIA56 26253, VIA67 4398

Own checks
----------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on commit 9196708 ran our
own checks beside the sign-off run, on the final database and the routed
netlist. The clock tree figures below are from the report of commit b9fc3c2,
run again on the same database. The first report extracted the parasitics
but never read them back from SPEF, so that the clock wires had no delay,
and it passed an insertion delay of 313.7 ps at SS and 208.1 ps at FF.

.. code-block:: text

   clk at SS on final: insertion delay 429.4 ps, skew 108.1 ps over 25071 pins
   FAIL insertion delay 429.4 ps, over 350
   FAIL skew 108.1 ps, over 80
   clk at FF on final: insertion delay 312.8 ps, skew 88.3 ps over 25071 pins
   PASS insertion delay 312.8 ps, at most 350
   FAIL skew 88.3 ps, over 80
   PASS utilization 53.4 % within 42 to 56 %
   PASS SLVT 6.6 % of 112248 cells, at most 25 %
   SCAN SHIFT PASS: 17 chains, 1886 cycles
   FOUR-STATE PASS: 12 control outputs known in 532 checks

At SS the registers spread from 321.3 ps (``dat_source``, under the data
queue's gate) to 429.4 ps (the tag sets, under their gate copies), and the
SRAM clock pins sit at 359.5 to 401.0 ps. A clock path to a tag-set flop
runs through the pin buffer, a repair buffer on the trunk, five levels to
the gate copy and two more below it (a BUFx24 that the copy's slow edge
drives in 65 ps, then a BUFx16f); the ungated registers hang behind five
of the builder's delay buffers (115 ps) that only match those branches.
The scan shift ran on ``final.v`` with the chain table that the tree stage
wrote.

Sign-off run
------------

``signoff run signoff/etawah_ha.toml --record`` ran twice on the final
database of this run. The first, started by ``make signoff`` from a
worktree with no lock folder beside it, was stopped at the landing before
its timing audits had reported. The second ran from the project folder
on commit 5321b18, whose pending list is the one below, and ended after
2 hours 51 minutes (10,257 s). Its lines, in the order they came:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 82 s
   PASS  design       14 of 14 items passed, 98 s
   PASS  structure    7 of 7 items passed, 104 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 569 s
   PASS  bench        16 of 16 items passed, 588 s
   PASS  coverage     3 of 3 items passed, 621 s
   PASS  lvs          7 of 7 items passed, 992 s
   PASS  placement    4 of 4 items passed, 1636 s
   PASS  crossings    7 of 7 items passed, 1719 s
   PASS  gatesim      24 of 24 items passed, 2225 s
   PASS  mutants      2 of 2 items passed, 3298 s
   PASS  drc          3 of 3 items passed, 3346 s
   PASS  grid         7 of 7 items passed, 3668 s
   PASS  parasitics   3 of 3 items passed, 3716 s
   OPEN  electrical   6 of 13 items passed, 3716 s
   OPEN  slack        35 of 42 items passed, 3727 s
   PASS  corners      11 of 11 items passed, 3727 s
   PASS  macros       11 of 11 items passed, 3978 s
   PASS  power        4 of 4 items passed, 3991 s
   OPEN  rtl          3 of 6 items passed, 4219 s
   PASS  exceptions   3 of 3 items passed, 8863 s
   PASS  constrained  19 of 19 items passed, 8864 s
   FAIL  clocks       14 of 16 items passed, 8865 s
           fail slew/func/TT: 149.69 ps (at most 60), u_vb_tags.g_set[34].g_tag[2].tag_q[14]_reg/CLK; 1355 of 25143 pins over
           fail slew/shift/TT: 149.69 ps (at most 60), u_vb_tags.g_set[34].g_tag[2].tag_q[14]_reg/CLK; 1355 of 25143 pins over
   PASS  sdc          23 of 23 items passed, 8869 s
   PASS  ir           2 of 2 items passed, 9035 s
   PASS  routing      5 of 5 items passed, 10257 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL etawah_ha (not signed off): 24 passed; failed: clocks; open: rtl, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` holds the figures that this run recorded. The port
audits of both modes at SS took most of the time (about 2 hours each,
side by side). The deck ran on 107 of the die's 532 windows, and the SRAMs
are black boxes taken as their LEF pins in DRC and LVS. ASAP7 has no LVS
deck, so LVS traced metal and vias to the cells' pins. IR drop is static,
with ideal supplies at the feed points.

The misses, each with a row in ``signoff/pending`` at the time:

* Setup in ``func`` at SS, -89.2 ps on 397 endpoints, the worst from the
  read queue's head (``read_line``) into the tracker's ``chained_q``, as at
  global route (-50.5 ps). Setup has had no repair since the tree.
* Hold at FF, -7.3 ps on 25 scan links between tag-set flops, in both
  modes: hold was repaired on global-route parasitics only.
* ``shift`` mode: -343.2 ps of setup on 912 endpoints and -2.077 ns at 12
  outputs, all from ``rst_n`` through the reset bypass, which the shift
  constraints timed as a data path under the reset's 1176 ps bound.
* Slew at the clock gates' SE pins, 0.475 ns against 0.32 ns on 131 pins
  (the tag sets' gates): the test-enable net is still too weakly buffered.
* 331 ports meet logic with no buffer between: the flow buffers no port.
* The final netlist against the RTL: synthesis re-encoded the AHB slave's
  state register (``state_q[3]`` and ``state_q[4]`` have no RTL partner)
  and ``u_tracker.way_q[0]``, and ``ahb_hrdata[30]``'s register has no
  partner, so one output and 87 registers' next states differ and nine SRAM
  address inputs stay undecided. ``equiv`` (final against synthesized
  netlist) passes, so the differences come from synthesis.

One miss had no pending row and fails the run: the clock-pin slew at the
typical corner, 149.69 ps against 60 ps on 1,355 pins, the worst in the
tag sets. The leaf nets under the tag sets' gate copies are long, and at SS
the worst path above shows 97.9 ps of slew at its flop.

Hand-off views
--------------

``make views`` (commit 514d2b3) ran on this run's final database, one
corner a session, the timing model from constraints without the driving
cell. It wrote the LEF abstract (275.4 by 183.6 um, 2,748 pins), netlists
without and with supplies (taps and fill only in the second), SPEF at SS and
FF (112,518 nets each), a timing model at each corner, and both modes'
constraints as read. The platform has one extraction corner, so both SPEF
files hold the same values. The FF model's clock-to-output lies below the
SS one's on all 1,323 arcs, for example:

.. list-table::
   :header-rows: 1

   * - arc
     - SS
     - FF
   * - clk to fab_req_out_valid
     - 682.4 ps
     - 421.3 ps
   * - clk to mc_cmd_valid
     - 627.2 ps
     - 396.0 ps

Only the ``func`` mode has a timing model. The target was run on this
database and not from a clean checkout, and it has no bad case of its own.
