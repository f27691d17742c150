Eighth pass: run J
==================

Run J is ``make signoff THREADS=4 ROUTE_THREADS=8 SIGNOFF_ARGS=--record``
started at 18:05 from a clean checkout of commit 46ba8aa in an empty
build folder, on a newly provisioned machine (15 cores, 48 GB). It is
the first run of ``make signoff`` as one command. The flow is the one of
run I (runs/seventh_pass.rst); run J repeats it on the same thread
counts.

Course of the run
-----------------

.. list-table::
   :header-rows: 1

   * - stage
     - base revision
     - final revision
   * - synthesis, floorplan, placement, scan (both side by side)
     - 18:05 to 18:33
     - 18:05 to 18:34
   * - tree stage
     - 18:33 to 19:09
     - 18:34 to 19:20
   * - global route, second repair
     - 19:09 to 20:08
     - 19:20 to about 20:10
   * - detailed route
     - 20:16 to 22:20 (see below)
     - stopped, see below
   * - ECO, final stage, GDS
     - 22:20 to 22:57
     - not reached

Both revisions reached detailed routing within a few minutes of each
other, and the final revision took the route lock first, since its
second repair ran no round. To have the base revision routed first, the
final revision's route was stopped at 20:16 and ``make signoff``'s lane
for it ended with an error there; the base revision then took the lock.
The final revision's route was started again by hand at 4 threads
beside it (``make fwd-signoff ROUTE_THREADS=4`` with a lock of its own).
With both routes loaded the machine's available memory fell to 4 GB in
the base revision's iteration 2, and the final revision's route was
stopped at 21:53, 90% through its iteration 0 (30,044 markers so far),
so as not to lose the base revision's. ``make signoff`` therefore did
not complete as one command: its final revision and its revision
comparison have no result in run J.

Tree stage and global routing
-----------------------------

The stage reports equal run I's to the cell and to the tenth of a
picosecond up to the end of the tree stage: 1,641 gate copies and 127
second copies, 953 clock buffers, 9,796 hold cells in ``func`` (7,518
on scan links), setup -2.9 ps. The final revision's likewise (1,673 and
220 copies, 9,654 hold cells, -11.2 / -105.3 ps). Global routing then
differs slightly from run I:

.. code-block:: text

                                  run I            run J
   base, global route WNS / TNS   -53.0 / -394.3   -53.0 / -377.8 ps
   base, after second repair      +0.6 / 0.0       +0.1 / 0.0 ps (one round)
   base, hold at FF               +7.8             +7.8 ps
   final, global route            -2.5 / -3.9      -2.5 / -3.9 ps
   final, second repair           no round         no round (-2.5 / -4.9 ps)
   overflow                       0                0 (both revisions)

Detailed routing (base revision)
--------------------------------

8 threads; beside the final revision's 4-thread route until 21:53.

.. code-block:: text

   iteration:  0       1       2      3    4   5  6  7  8  9
   markers:    50,232  10,991  9,510  441  12  9  3  3  4  0

Pin access took 19 min 35 s, the route itself 1 h 39 min 58 s (12 h 24
min of processor time), with a peak of 23.7 GB. Run I's route took 6
iterations; here iterations 4 to 8 each left 3 to 12 markers, which
the guide-tile and stubborn-tile passes cleared.

ECO and final stage (base revision)
-----------------------------------

The in-place ECO swapped 22 cells' threshold flavour (12 for hold: the
memory port's read-data pin registers into the read queue, as in run D),
with no new, moved or resized cell and no changed net. On its own
extraction:

.. code-block:: text

                                 routed   repaired
   func setup WNS, SS             -17.9      0.2
   func setup TNS, SS            -220.7      0.0
   func hold WNS, FF               -5.4      0.1
   shift setup WNS, SS            230.3    230.3
   shift hold WNS, FF               1.1      1.1
   router violations                         0

Own checks on the final database
--------------------------------

Run by ``make signoff-level`` beside the sign-off run:

.. code-block:: text

   clk at SS on final: insertion delay 332.0 ps, skew 71.9 ps over 25068 pins   PASS
   clk at FF on final: insertion delay 247.0 ps, skew 65.1 ps over 25068 pins   PASS
   PASS utilization 52.3 % within 42 to 56 %
   PASS SLVT 5.3 % of 111028 cells, at most 25 %
   SCAN SHIFT PASS: 17 chains, 1886 cycles
   FOUR-STATE PASS: 12 control outputs known in 532 checks

These equal run I's, apart from the skew at SS (71.9 against 71.3 ps)
and at FF (65.1 against 64.9 ps).

Sign-off
--------

Two sign-off runs read the base revision's final database: the complete
run that ``make signoff-level`` starts (``-j 4``), from 22:57, and a run
of the timing checks alone beside it, from 22:58, with its own folder:

.. code-block:: text

   signoff run signoff/etawah_ha.toml --only slack,clocks,electrical,parasitics,corners -j 4

The timing checks alone:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 1428 s
   FAIL  electrical   13 of 14 items passed, 1429 s
           fail pending/slew/*: nothing fails under the pending row etawah_ha:electrical:slew/*: remove the row
   PASS  slack        39 of 39 items passed, 1434 s
   PASS  corners      11 of 11 items passed, 1434 s

``clocks`` had not reported after 50 minutes, when the work had to land;
run J has no sign-off figure for clock-pin slew.

Worst slack read from the run's timer tables, in ns:

.. code-block:: text

   mode   corner   setup      hold
   func   SS       0.000153   0.016259
   func   FF       0.285874   0.000069
   func   TT       0.221201   0.009491
   shift  SS       0.230281   0.016259
   shift  FF       0.698470   0.000069
   shift  TT       0.530845   0.009491

The worst slew is 0.309 ns at SS (``u_vb_tags.g_set[25].g_tag[1].tag_q[6]_reg/D``,
against 0.32). The only item that ``electrical`` fails is the pending
row that run F's slew miss left: nothing fails under it on run J, and
the row is removed from signoff/pending. Setup at SS and hold at FF
pass with 0.153 ps and 0.069 ps: the ECO stops at a zero target on its
own extraction, and sign-off's extraction agrees with it to within
0.1 ps here. This is a pass with no margin, and it is listed as a
weakness.

The complete run had printed PASS for ``lock``, ``size``,
``structure``, ``design`` and ``equiv`` and N/A for ``frozen``,
``rebuilt`` and ``antenna`` when the work had to land; it had no
verdict then. Run J therefore has no SIGNOFF PASS, and no ``--record``
row was written.

The layout picture runs/etawah_ha_final.png is run J's base revision
final database.

Hand-off views (base revision)
------------------------------

``make views THREADS=2`` on the final database, beside the sign-off
runs: 28 minutes, 90 read-back checks PASS, 0 FAIL. Its static drop at
10% input activity:

.. code-block:: text

   VDD  154 feed points, worst drop 12.60 mV, 2.00 % of 0.63 V
   VSS  161 feed points, worst drop 10.66 mV, 1.69 % of 0.63 V

Not run
-------

- The final revision's detailed route to the end, its ECO, final stage,
  own checks and sign-off run, and the revision comparison.
- The complete sign-off run of the base revision to its verdict.
