Second full pass
================

Run C builds the base revision (RTL of commit 16f1968) again from a clean
checkout with the fixes that the first full sign-off run called for
(``full_pass.rst``), and routes it with a new ECO stage after detailed
routing. Every stage ran with ``THREADS=8``, detailed routing and the ECO's
routing with the pinned 12.

Fixes
-----

.. list-table::
   :header-rows: 1

   * - sign-off miss (run B)
     - cause
     - fix
   * - ``rtl``: the AHB slave's state and ``ahb_hrdata[30]``
     - Yosys re-encoded the state machines (``fsm``), so that
       ``state_q[3]`` and ``state_q[4]`` had no RTL partner
     - ``synth -nofsm`` (commit 92b4277)
   * - ``electrical``: 331 ports without a buffer
     - the flow buffered no port
     - ``buffer_ports`` on every input and output after scan stitching,
       with ``test_se`` and ``test_mode`` free (1,983 buffers in run C)
   * - ``slack``: ``shift`` setup -343.2 ps and output setup -2.077 ns
     - the shift constraints timed ``rst_n`` through the reset bypass
       under the reset's 1176 ps bound
     - both resets are held deasserted by case analysis in ``shift``,
       as a shift never resets, and the scan enable passes the reset logic
       by
   * - ``slack``: ``func`` setup -89.2 ps, hold -7.3 ps
     - no setup repair after the tree, hold repaired only on global-route
       parasitics
     - ECO stage on the routed database (below)
   * - ``electrical``: slew 0.475 ns at the tag-set gates' SE pins
     - the routed test-enable net is slower than its estimate
     - design repair in the ECO stage with the test enables free
   * - own clock tree report passed 313.7 ps of insertion
     - extraction without reading the SPEF back left the clock wires
       without delay
     - the report reads the SPEF (commit b9fc3c2): 429.4 ps at SS

The ``rtl`` check on run C's scan netlist (``signoff run --only rtl`` on
``scan.odb``, 828 s) no longer fails on the AHB slave, on
``ahb_hrdata[30]`` or on the SRAM inputs, but 14 registers still differ:

.. code-block:: text

   fail registers: 14 of 25289 registers' next states differ from the RTL: u_tracker.way_q[1][0], u_tracker.way_q[1][1], drain_way[0], drain_way[1], free_way[0] and 9 more
   note: 2 registers of the final netlist have no partner: u_tracker.way_q[0][2]_reg, u_tracker.way_q[0][3]_reg

The tracker's way array (32 entries of 2 bits) reaches ``memory_map`` late
in synthesis, and its flip-flops came out named ``way_q[bit][entry]``
where the RTL has ``way_q[entry][bit]``. The check then paired each
flip-flop with the wrong RTL bit. Mapping register arrays to flip-flops
before ``synth`` gives the RTL's order (``way_q[0][0]`` to
``way_q[31][1]``). With that change (commit 4059fd3), synthesis gives
85,192 cells (78,703 logic cells, 25,138 flip-flops), and the ``rtl`` check
on its floorplan netlist (``signoff run --only rtl``, 963 s) passes every
item. Its one failure is the pending row for the 14 registers, which
nothing fails under any more:

.. code-block:: text

   FAIL  rtl          7 of 8 items passed, 963 s
           fail pending/registers: nothing fails under the pending row etawah_ha:rtl:registers: remove the row
           note: not a full proof: 72 of 77618 compare points rest on 20000 random cycles (live_count[0], live_count[1], live_count[2] and 69 more)

Run C itself was built before that change and keeps the 14 differences.

ECO stage
---------

``flow/eco.tcl`` reads the routed database, extracts it, and reads the
SPEF back for both corners. It repairs design rules with the test enables
free, setup at SS and hold at FF in both modes, legalizes the new and
resized cells with every other cell locked, strips the wires of each net
whose cells changed, and ends the incremental global route.
``flow/eco_route.tcl`` then routes in a session of its own and reports on
a new extraction.

A trial on run B's routed database found 59 slew violators (54 buffers),
383 setup endpoints, and 500 and 148 hold endpoints in ``func`` and
``shift``:

.. code-block:: text

   [INFO RSZ-0094] Found 383 endpoints with setup violations.
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -89.227 |  -128931.1 |   -10590.8 |    383 | u_tracker.chained_q\[23\]_reg/D
    final |       0 |     397 |        0 |      0 |    10 |    +0.0% |    0.003 |  -118327.7 |        0.0 |      0 | drain_line\[30\]_reg/D
   [INFO RSZ-0051] Resized 397 instances: 87 up, 0 up match, 0 down, 310 VT
   [INFO RSZ-0032] Inserted 486 hold buffers.
   [INFO RSZ-0032] Inserted 99 hold buffers.
   eco: 984 cells new, resized or moved; 1706 nets unrouted

With the timer, its SPEF and the router in one session, detailed routing
grew past 25 GB while a sign-off run shared the machine, and the kernel
stopped it. The routing now runs in its own session.

Run C
-----

Synthesis gave 84,836 cells (78,772 logic cells, 25,140 flip-flops), the
state registers now in the RTL's encoding. Scan stitching added 1,983 port
buffers. The later stages are those of run B, and their figures differ
little:

.. list-table::
   :header-rows: 1

   * - figure
     - run B
     - run C
   * - placement: utilization, setup WNS, hold WNS
     - 47.2%, 0.0 ps, +9.6 ps
     - 47.2%, +0.1 ps, +9.9 ps
   * - tree: cells, clock buffers, gate copies
     - 116,433, --, 322
     - 117,509, 3,508, 300
   * - tree: setup WNS, hold WNS
     - -3.2 ps, +2.5 ps
     - +0.2 ps, +7.5 ps
   * - global route: overflow, wire
     - 0, 1.38 m
     - 0, 1.38 m
   * - global route: setup WNS, TNS, hold WNS
     - -50.5 ps, -3,963 ps, -1.8 ps
     - -60.4 ps, -7,327 ps, -2.8 ps
   * - global route: hold cells
     - 1,067
     - 810
   * - detailed route: iterations, time
     - 5, 83 min
     - 8, 67 min

Detailed routing reached no violation in its eighth iteration:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 50755.
   [INFO DRT-0199]   Number of violations = 10821.
   [INFO DRT-0199]   Number of violations = 9046.
   [INFO DRT-0199]   Number of violations = 553.
   [INFO DRT-0199]   Number of violations = 35.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.

Clock tree trials
-----------------

Run C keeps run B's tree stage. Trials on run B's scan database, each
measured at the tree stage on placement parasitics with the tree report of
commit b9fc3c2, looked for a tree within 350 ps and 80 ps. The stage's
own tree reads the same there as in run B. Its slowest branches run through
gates that were never copied, up to about 70 um from their registers, and
then through two of the builder's levels below the gate, about 150 ps from
the gate's clock pin to the flop. The builder balances only the mean
arrival of the gated tree against the ungated one, so it adds delay buffers
but does not narrow the spread.

.. list-table::
   :header-rows: 1

   * - tree
     - gates (copies)
     - SS insertion / skew
     - FF insertion / skew
     - clock buffers
   * - stage of run B and run C
     - 712 (322)
     - 412.4 / 88.4 ps
     - 283.6 / 63.5 ps
     - 3,595
   * - parts of at most 32 registers, gate nets left to the copies, ICGx8DC
     - 964 (574)
     - 351.6 / 106.5 ps
     - 260.6 / 90.5 ps
     - 625
   * - as above, parts of 16 or more within 20 um
     - 1,348 (958)
     - 305.4 / 60.3 ps
     - 225.5 / 55.4 ps
     - 720
   * - every part within 40 um
     - 2,041
     - 330.4 / 73.4 ps
     - 244.9 / 65.2 ps
     - 958
   * - parts of 8 or more within 40 um
     - 1,705 (1,315)
     - 318.2 / 74.1 ps
     - 238.5 / 69.3 ps
     - 809

The last one meets both targets at both corners, with 6 ps to spare on the
skew at SS, which routing may take. Its gate enables carry more load, and
setup before repair fell to -239.4 ps at a gate enable (1,901 endpoints),
which setup repair took to -8.9 ps. None of the trials reached the end of
the stage (hold repair was still in its first pass when the runs were
stopped to leave memory to run C's routing), so none is in the flow. The
last one's stage is kept on the branch ``tree`` (commit 4deb762). The
clock-pin slew at TT, which sign-off holds to 60 ps, read 105.2 ps on the
stage's own tree on placement parasitics and up to 165.8 ps at a single
gate clock pin in the last trial (registers up to 71.5 ps).

ECO on run C
------------

The ECO stage (``eco.tcl`` of commit 9ce997c) read run C's routed
database. On its SPEF, before any change:

.. code-block:: text

                                    routed
   func setup WNS, SS               -113.9
   func setup TNS, SS             -28126.1
   func hold WNS, FF                  -5.6
   shift setup WNS, SS               225.4
   shift setup TNS, SS                 0.0
   shift hold WNS, FF                  7.0

The ``shift`` misses of run B are gone with the resets held. In ``func``
the worst paths end again at the tracker's ``chained_q`` (733 endpoints).
Repair found 70 slew violators, the test-enable net among them, and mended
them with 68 buffers and 8 resized drivers. Setup repair took the estimate
from -113.1 ps to +0.0 ps by resizing 657 cells (492 of them to a faster
threshold), swapping pins on 24 and cloning 5, and hold repair added 145
buffers in ``func`` and 13 in ``shift``:

.. code-block:: text

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -113.062 |  -130331.5 |   -27596.1 |    733 | u_tracker.chained_q\[5\]_reg/D
    final |       0 |     657 |        0 |      5 |    24 |    +0.0% |    0.016 |  -118461.0 |        0.0 |      0 | u_vb_tags.snap_tag_q\[24\]_reg/D
   [INFO RSZ-0051] Resized 657 instances: 165 up, 0 up match, 0 down, 492 VT
   [INFO RSZ-0032] Inserted 145 hold buffers.
   [INFO RSZ-0032] Inserted 13 hold buffers.
   eco: 1128 cells new, resized or moved; 2308 nets unrouted

The new cells' nets carry no parasitics during repair (the timer warns
EST-0027), so that the figures after routing decide.

The first ECO routing (``eco_route.tcl`` of commit 9ce997c) kept the
routed wires of the 110,000 untouched nets and routed only the others, as
was intended. The router did not start from those wires, however: it ran
track assignment on every net, as in a first routing, and its first pass
counted 2,078,484 violations at 30%, against 12,481 at that point in the
first routing. It was stopped. ``eco_route.tcl`` of commit e0450be removes
every wire and routes all nets from the guides of the incremental global
route, at the cost of a full detailed route.

The routing of commit e0450be ended with no violation after eight
iterations (50,707, 10,398, 8,828, 413, 62, 9, 7, 7, 0), and the stage's
report on a new extraction reads:

.. code-block:: text

                                 after ECO
   func setup WNS, SS               -306.2
   func setup TNS, SS              -5778.6
   func hold WNS, FF                 -10.7
   shift setup WNS, SS               221.3
   shift setup TNS, SS                 0.0
   shift hold WNS, FF                  8.9

The total negative slack fell from -28,126 ps to -5,779 ps, but the worst
path now ends at a tag-set clock gate's enable
(``u_vb_tags.snap_valid_q[3]`` to ``g_set[18].g_tag[3].u_tag_gate.u_icg``,
-306.2 ps), whose net has 728 ps of slew on the new routes (``wire37115``,
695 ps). That net was routed afresh with every other one, and the repair
before it saw the old routes. The ECO as it stands does not close timing,
and no sign-off run has read its result. Fill and GDS were written
(``final.odb``); the own checks and sign-off were not run on them.
