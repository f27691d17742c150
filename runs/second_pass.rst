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
before ``synth`` gives the RTL's order, as a synthesis of the tracker alone
showed (``way_q[0][0]`` to ``way_q[31][1]``). That change is committed
after run C and has not been through layout.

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
