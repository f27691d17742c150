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

The layout picture runs/etawah_ha_final.png was run J's base revision
final database until run K's replaced it (runs/ninth_pass.rst).

Hand-off views (base revision)
------------------------------

``make views THREADS=2`` on the final database, beside the sign-off
runs: 28 minutes, 90 read-back checks PASS, 0 FAIL. Its static drop at
10% input activity:

.. code-block:: text

   VDD  154 feed points, worst drop 12.60 mV, 2.00 % of 0.63 V
   VSS  161 feed points, worst drop 10.66 mV, 1.69 % of 0.63 V

Second session: the final revision and the complete sign-off runs
-----------------------------------------------------------------

The build folder of run J was kept on the same machine, so the next
session went on from run J's databases. The checkout was main at commit
ec07273, whose flow scripts, constraints, sources and patches equal
46ba8aa's (only records, the README and signoff/pending differ).

Final revision. ``make fwd-signoff THREADS=4 ROUTE_THREADS=8
SIGNOFF_ARGS=--record`` from 00:09: it took up run J's global-routed
database (every earlier stage was up to date by content) and routed
alone:

.. code-block:: text

   iteration:  0       1      2      3    4   5  6  7
   markers:    48,327  8,983  7,532  231  15  1  1  0

Pin access 15 min, the route 1 h 35 min (11 h 31 min of processor time),
peak 23.1 GB, beside the base revision's sign-off runs. The in-place ECO
found nothing to repair (own extraction: ``func`` setup +2.6 ps, hold
+1.7 ps; ``shift`` setup +274.5 ps, hold +5.3 ps; no swap, no changed
net). GDS at 02:31. Its own checks on the final database:

.. code-block:: text

   clk at SS on final: insertion delay 322.2 ps, skew 58.2 ps over 24944 pins   PASS
   clk at FF on final: insertion delay 245.3 ps, skew 61.5 ps over 24944 pins   PASS
   PASS utilization 51.9 % within 42 to 56 %
   PASS SLVT 5.5 % of 109761 cells, at most 25 %
   SCAN SHIFT PASS: 17 chains, 1879 cycles
   FOUR-STATE PASS: 12 control outputs known in 532 checks

Its tree stage (run J): 1,673 gate copies and 220 beside wide parts, 954
clock buffers, 9,654 hold cells in ``func`` (7,485 on scan links, 481 at
macro inputs, 5,117 functional), 18 in ``shift``.

Revision comparison: ``make compare-revisions`` on the two final
databases, PASS, 11 macros and 40 supply groups identical
(runs/revision_compare.rst). Hand-off views of the final revision:
``make fwd-views THREADS=2``, 24 minutes, 90 read-back checks PASS;
static drop at 10% input activity 1.77% on VDD (11.13 mV) and 1.61% on
VSS (10.11 mV).

The layout picture runs/etawah_ha_fwd_final.png was this final database
until run K's replaced it (runs/ninth_pass.rst).

Base revision record. Sign-off's record must be written in a run of
its own before a release run. The checks that give the main figures
ran alone with ``--record``, from 00:12:

.. code-block:: text

   signoff run signoff/etawah_ha.toml -j 4 --only bench,size,placement,routing,power,slack,exceptions,constrained --record

   PASS  size         2 of 2 items passed, 66 s
   PASS  bench        16 of 16 items passed, 488 s
   PASS  placement    4 of 4 items passed, 500 s
   PASS  power        4 of 4 items passed, 2269 s
   PASS  slack        39 of 39 items passed, 2596 s
   PASS  exceptions   3 of 3 items passed, 7563 s
   PASS  constrained  19 of 19 items passed, 7563 s
   PASS  routing      5 of 5 items passed, 8545 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared

runs/signoff.csv (commit b4becee) holds its figures: setup +0.000153 ns,
hold +0.000069 ns, 98.6 mW, 108,966 timed endpoints, 12 exceptions over
496 endpoints, 1.170 m of wire.

Base revision release run. With the record committed, the complete run
with ``--release`` (every check, nothing may be open), from 02:05 to
05:06, beside the record run's last checks and the final revision's route
and sign-off run:

.. code-block:: text

   signoff run signoff/etawah_ha.toml -j 4 --release

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 66 s
   PASS  structure    7 of 7 items passed, 81 s
   PASS  design       14 of 14 items passed, 106 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 876 s
   PASS  crossings    7 of 7 items passed, 2493 s
   PASS  lvs          7 of 7 items passed, 2635 s
   PASS  coverage     3 of 3 items passed, 2889 s
   PASS  placement    4 of 4 items passed, 2919 s
   PASS  bench        16 of 16 items passed, 3048 s
   PASS  gatesim      24 of 24 items passed, 3884 s
   PASS  power        4 of 4 items passed, 4391 s
   PASS  rtl          7 of 7 items passed, 4432 s
   PASS  electrical   13 of 13 items passed, 4531 s
   PASS  parasitics   3 of 3 items passed, 4537 s
   PASS  corners      11 of 11 items passed, 4542 s
   PASS  slack        39 of 39 items passed, 4544 s
   PASS  grid         7 of 7 items passed, 4610 s
   PASS  drc          3 of 3 items passed, 6040 s
   PASS  mutants      2 of 2 items passed, 6178 s
   PASS  exceptions   3 of 3 items passed, 9385 s
   PASS  constrained  19 of 19 items passed, 9388 s
   FAIL  clocks       14 of 16 items passed, 9388 s
           fail slew/func/TT: 63.972 ps (at most 60), u_vb_tags.g_set[41].g_tag[2].tag_q[15]_reg/CLK; 2 of 25138 pins over
           fail slew/shift/TT: 63.972 ps (at most 60), u_vb_tags.g_set[41].g_tag[2].tag_q[15]_reg/CLK; 2 of 25138 pins over
   PASS  macros       11 of 11 items passed, 9389 s
   PASS  sdc          23 of 23 items passed, 9393 s
   PASS  ir           2 of 2 items passed, 9540 s
   PASS  routing      5 of 5 items passed, 10879 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL etawah_ha (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passes but ``clocks``. Its two failing items are the
clock-pin slew at TT in both modes: two registers of the victim buffer's
tags, ``u_vb_tags.g_set[41].g_tag[2].tag_q[15]`` at 63.972 ps and
``tag_q[11]`` at 61.154 ps (the second figure read from the run's TT
timer table), against sign-off's 60 ps for ASAP7. Both hang on the net
``tag_clk_split`` of that gate: the second copy that the tree stage adds
beside a clock gate whose registers spread over more than 40 um. The
copy (``ICGx5_ASAP7_75t_SL``, already the fastest flavour) drives four
registers at (139.5, 128.3) to (154.7, 164.7) um from (129.8, 149.6) um,
beside the original gate: the half of the part that it took still spans
36.5 um, and the farthest register is 40 um of Manhattan distance away.
The rule splits a part once, into halves along its longer side, and does
not look at the halves again. The in-place ECO cannot help here: the
copy has no faster flavour, and a larger copy or a moved one changes
its footprint or place, and so its wires.

The other figures of the run, from its report: setup +0.153 ps (``func``,
SS), hold +0.069 ps (FF, both modes), clock skew 71.9 ps, 0 DRC markers
in the 107 sampled windows, drop 1.52% (9.56 mV), 98.6 mW, lines 100%
and branches 99.2% covered, both mutant draws 100% caught; ``record``
compares 20 figures with runs/signoff.csv and passes. The two slew items
are now in signoff/pending. The verdict is SIGNOFF FAIL, so release 1.0
is not made. With the rows listed, a run without ``--release`` should
read SIGNOFF OPEN; that run was not made.

Final revision sign-off run. ``make fwd-signoff`` started the complete
run with ``--record`` at 02:31 (``-j 4``), which ended at 05:30:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 102 s
   PASS  structure    7 of 7 items passed, 133 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 249 s
   PASS  frozen       4 of 4 items passed, 421 s
   PASS  equiv        6 of 6 items passed, 578 s
   PASS  placement    4 of 4 items passed, 1709 s
   PASS  coverage     3 of 3 items passed, 1822 s
   PASS  grid         7 of 7 items passed, 1834 s
   PASS  lvs          7 of 7 items passed, 1998 s
   PASS  bench        16 of 16 items passed, 3723 s
   PASS  power        4 of 4 items passed, 4028 s
   PASS  macros       11 of 11 items passed, 4095 s
   PASS  gatesim      24 of 24 items passed, 4145 s
   PASS  parasitics   3 of 3 items passed, 4385 s
   PASS  electrical   13 of 13 items passed, 4385 s
   PASS  slack        39 of 39 items passed, 4390 s
   PASS  corners      11 of 11 items passed, 4390 s
   PASS  crossings    7 of 7 items passed, 4446 s
   PASS  ir           2 of 2 items passed, 4676 s
   PASS  drc          3 of 3 items passed, 6124 s
   PASS  mutants      2 of 2 items passed, 6370 s
   PASS  rtl          7 of 7 items passed, 6371 s
   PASS  exceptions   3 of 3 items passed, 9355 s
   OPEN  clocks       14 of 16 items passed, 9357 s
           fail slew/func/TT: 61.672 ps (at most 60), u_vb_tags.g_set[59].g_tag[2].tag_q[17]_reg/CLK; 1 of 25014 pins over [open: run F row]
           fail slew/shift/TT: 61.672 ps (at most 60), u_vb_tags.g_set[59].g_tag[2].tag_q[17]_reg/CLK; 1 of 25014 pins over [open: run F row]
   PASS  constrained  19 of 19 items passed, 9358 s
   PASS  sdc          23 of 23 items passed, 9362 s
   PASS  routing      5 of 5 items passed, 10670 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN etawah_ha_fwd (not signed off): 28 passed; open: clocks; not applicable: antenna, rebuilt, levels, faults, record

The one open item is the same kind of miss as in the base revision:
``u_vb_tags.g_set[59].g_tag[2].tag_q[17]`` at 61.672 ps, on the net of a
split copy (``ICGx4_ASAP7_75t_SL`` at (116.3, 151.2) um) whose four
registers span 26.5 um and lie up to 38 um from it. The pending rows of
run F named that item, so it reads OPEN; they now give run J's figure.
The run's figures: setup +2.551 ps (``func``, SS), hold +1.711 ps (FF,
both modes), clock skew 61.5 ps, 0 DRC markers, drop 1.53%, 98.7 mW,
83,868 cells after synthesis, the forwarded line's latency 6 cycles
(its goal passes), lines 100% and branches 98.4% covered, both mutant
draws 100% caught. The 18 figures went into runs/signoff.csv.

``make fwd-signoff`` ended with "signoff: every check passed" and exit 0,
since SIGNOFF OPEN exits 0. The lane now also fails unless the log's
verdict is SIGNOFF PASS; on this run's log that test fails, as it must.

Not run
-------

- ``make signoff`` as one command to the end: both lanes of run J ended
  apart, and the revision comparison ran by hand afterwards.
- A sign-off run of either revision without ``--release`` after the
  pending rows were written.
- Any repair of the clock-pin slew at TT: the split copies are placed by
  the tree stage, and the fix needs a new run from that stage.
- ``signoff run --release`` on the final revision: its clock item is open.
