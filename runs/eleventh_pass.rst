Eleventh pass: run N
====================

Run N lays out both revisions again from synthesis, with one change to
synthesis that a sign-off run of run M's final revision asked for. The
RTL, the patches of the final revision, the constraints and every other
stage are run M's (runs/tenth_pass.rst) and global routing's setup repair
removes no buffers (commit 7205f72) on both revisions.

Unloaded flip-flops
-------------------

A complete sign-off run of run M's final revision, started from its
final database, passed ``lock``, ``size``, ``design``, ``frozen``,
``placement`` and ``equiv`` and failed ``structure``: eight of the input
bits listed as unread under ``[[allow]]`` (``ahb_hwdata`` bits that fall in
no writable register field among them) were read. Synthesis had set
``keep`` on every flip-flop so that identical registers of different units
stay apart for the ``rtl`` check (commit 6657982), and the same ``keep``
held flip-flops whose output nothing reads, the AHB slave's write-data
register bits outside every field among them, with the inputs behind them.
The run was stopped there, when the session ended; run M's base revision
would have failed the same way.

Synthesis now lifts the ``keep`` after technology mapping, when no pass
that merges cells is left, and ``opt_clean -purge`` removes the flip-flops
that nothing reads and the logic that only they read. It merges no cells.

.. code-block:: text

                                 run M base   run N base   run M final   run N final
   flip-flops after synthesis    25,350       25,336       25,201        25,181
   cells after synthesis         86,535       86,501       84,684        84,639

``signoff run --only rtl,structure`` on each revision's synthesised netlist,
read into its floorplan database in a scratch build folder (commit
72aac57): ``rtl`` passes every item on both revisions (426 s and 402 s; 6
of about 77,900 compare points on 20,000 random cycles, ``live_count``
bits, as before). The base revision's only failing ``rtl`` item was the
pending row of run K's miss, under which nothing fails any more, so that
row has left signoff/pending. ``structure`` finds every one of the 101
listed unread inputs and 66 listed constant outputs, and fails only on the
scan ports, which a netlist before scan stitching leaves unread and
constant (17 outputs, 18 inputs).

Run N
-----

Run N is ``make build/flow/floorplan.odb``, then ``make
build/flow/final.gds`` and ``make fwd-final`` side by side, all at
``THREADS=4`` (detailed routing at 12 threads under the route lock, one
revision at a time), started at 23:53 from commit 72aac57 in an empty build
folder.

.. code-block:: text

                                       run M base    run N base    run M final   run N final
   placement: utilization              47.7%         47.7%         47.0%         47.0%
   tree: gate copies, wide parts       1,796 / 352   1,777 / 355   1,733 / 299   1,728 / 319
   tree: hold cells func / shift       9,922 / 39    9,854 / 36    9,786 / 22    9,724 / 22
   tree: setup WNS, SS                 -83.3 ps      -40.0 ps      -37.2 ps      -54.5 ps
   tree: setup TNS, SS                 -25,576 ps    -3,380 ps     -1,132 ps     -5,513 ps
   tree: hold WNS, FF                  +9.6 ps       +9.8 ps       +9.6 ps       +9.7 ps

Synthesis to the end of the tree stage took 52 minutes for the base
revision and 46 for the final revision (run M: 1 h 47 min). The tree
stage's figures are on placement parasitics.

Global routing
--------------

The final revision's global routing ended its first repair at -63.1 ps
(TNS -1,033.5 ps, hold +7.9 ps at FF, no overflow). Its second repair, on
the final global routes, ended at -66.7 ps (TNS -102.0 ps): its setup
repair removed 9 buffers, went to -108.8 ps and came back. One of the
removed buffers joined four copies of one tag gate on one enable net:

.. code-block:: text

   u_vb_tags.g_set[44].g_tag[3].u_tag_gate enable, after the second repair
   driver load_slew24986 (BUFx12f) at x = 45.7 um
   loads  u_icg_4_3_1 at x = 58.2 um, u_icg_4_3_2 at 113.9, u_icg_4_3_3 at 153.6, u_icg_4_3_4 at 185.4
   71.3 fF, 479.6 ps edge and 159.9 ps of wire at the last copy's ENA at SS

The tree stage had left that buffer with two loads (14.7 fF). Design
repair runs before setup repair in the round, so it did not see the
joined net, whose edge is above the 320 ps limit. Detailed routing had
started on this database; it was stopped after two minutes. The second
repair's setup repair now removes no buffers, as the first repair's has
not since commit 7205f72 (commit c4bb9b0), and the final revision's second
repair was run again from the same global routing database: one round,
-63.1 ps to +0.1 ps, TNS 0, hold +7.9 ps at FF, no overflow. The base
revision reached its second repair after the change, so both revisions'
second repairs ran at commit c4bb9b0, whose other flow files equal those
of commit 72aac57. The checkout of run N moved to commit 0afacec at 02:25,
after the final revision's final stage and before the base revision's
ECO; that commit changes documentation and signoff/pending only, so the
base revision's ECO and final stage ran on flow files equal to
c4bb9b0's.

Final revision: detailed routing, ECO and GDS
---------------------------------------------

Detailed routing began at 01:23 and wrote its database at 01:58: no
violation after 7 iterations (32 minutes of routing at 12 threads, 24.2 GB
at peak). The in-place ECO and the final stage wrote the final database
and GDS at 02:21, 2 h 28 min after the start of run N.

.. code-block:: text

                                       run N final
   routed, own extraction: func setup  -37.5 ps (TNS -1,054.8 ps)
   routed, own extraction: hold, FF    +1.0 ps (both modes)
   ECO in place                        161 threshold swaps for setup, none for hold, no register swap
   after the ECO: func setup, SS       +1.1 ps (TNS 0)
   after the ECO: hold, FF             +1.0 ps (both modes)
   after the ECO: shift setup, SS      +188.0 ps

One OpenSTA session read the final database at TT with the ``func``
constraints, propagated clocks and the kit's extraction rules, the way the
clock tree report extracts: the worst register clock pin read 55.2 ps
(``u_vb_tags.g_set[55].g_tag[3].tag_q[27]``), with no pin above 60 ps;
run K's final revision read 68.2 ps the same way and sign-off 68.153 ps.
That session is not a project check and its script is not in the
repository; the figure that counts is sign-off's ``clocks``. On that
reading and the ECO's hold figure, the final revision's rows for TT
clock-pin slew and FF hold left signoff/pending before its sign-off run.

The project's own checks on the final revision's final database, run as
the sign-off target runs them (``CLOCK_STAGE=final`` and the final netlist
with the tree stage's chain table), at commit 0afacec:

.. code-block:: text

   check                   run N final revision
   clock tree, SS          insertion delay 334.9 ps (at most 350), skew 68.3 ps (at most 80): PASS
   clock tree, FF          insertion delay 240.4 ps, skew 52.3 ps: PASS
   utilization             52.5 % (42 to 56 %): PASS
   SLVT share              6.4 % of 111,227 cells (at most 25 %): PASS
   scan shift              17 chains, 1,889 cycles on the final netlist: PASS
   four-state              12 control outputs known in 532 checks: PASS

Base revision: detailed routing, ECO and GDS
--------------------------------------------

The base revision left global routing at -0.9 ps (TNS -1.2 ps) after two
rounds of the second repair (-77.4 ps and TNS -12,774 ps before them) and
-6.0 ps of hold at FF, on buffer write-data inputs of the payload SRAMs
(``u_vb_data.stage_data_q`` to ``u_vb_bank[7]``), which the second repair
does not repair. Detailed routing waited for the final revision's under
the route lock, began at 01:58 and wrote its database at 02:46: no
violation after 10 iterations (41 minutes of routing at 12 threads, 24.9
GB at peak). The final database and GDS were written at 03:06, 3 h 13 min
after the start of run N.

.. code-block:: text

                                       run N base
   routed, own extraction: func setup  -37.8 ps (TNS -937.4 ps)
   routed, own extraction: hold, FF    -8.6 ps (both modes)
   ECO in place                        57 threshold swaps, 24 of them for hold, no register swap
   after the ECO: func setup, SS       +0.4 ps (TNS 0)
   after the ECO: hold, FF             +0.1 ps (both modes)
   after the ECO: shift setup, SS      +243.4 ps

The project's own checks on the base revision's final database, run the
same way at commit 0afacec:

.. code-block:: text

   check                   run N base revision
   clock tree, SS          insertion delay 349.9 ps (at most 350), skew 78.1 ps (at most 80): PASS
   clock tree, FF          insertion delay 261.7 ps, skew 69.7 ps: PASS
   utilization             53.5 % (42 to 56 %): PASS
   SLVT share              7.4 % of 115,361 cells (at most 25 %): PASS
   scan shift              17 chains, 1,898 cycles on the final netlist: PASS
   four-state              12 control outputs known in 532 checks: PASS

The base revision's insertion delay at SS keeps 0.1 ps of its limit and
its skew 1.9 ps.

``make compare-revisions`` on the two final databases: PASS, the 11
macros and the 40 supply groups (wires by layer and vias by kind, VDD and
VSS) identical.

The layout pictures runs/etawah_ha_final.png and
runs/etawah_ha_fwd_final.png are run N's final databases (``make
final-picture`` in each revision's build folder).

Hand-off views
--------------

``make fwd-views THREADS=2 VIEWS_JOBS=2`` on the final revision's final
database and ``make views`` on the base revision's, at commit 0afacec,
beside their sign-off runs: 18 and 19 minutes, read-back 90 PASS, 0 FAIL
on each. Each corner's views were written in a session of their own. The
read-back of the written netlist, SPEF and SDC:

.. code-block:: text

   revision, mode    setup, SS     hold, SS     setup, FF     hold, FF
   base, func        +0.45 ps      +14.74 ps    +281.79 ps    +0.09 ps
   base, shift       +243.42 ps    +14.74 ps    +607.96 ps    +0.09 ps
   final, func       +1.13 ps      +18.56 ps    +270.10 ps    +1.01 ps
   final, shift      +187.99 ps    +18.56 ps    +669.76 ps    +1.01 ps

Sign-off
--------

Both complete sign-off runs (``signoff run`` with ``--record`` and ``-j
6``) ran at commit 0afacec on run N's final databases, in the build folder
of run N, side by side with each other and with the views. signoff/pending
then held only the request rate of both revisions.

The final revision's run (1 h 41 min):

.. code-block:: text

   SIGNOFF OPEN etawah_ha_fwd (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
   OPEN  goals        6 of 7 items passed
           fail bench_req_rate_pct: 79 (at least 100) [open: ...]
   PASS  rtl          7 of 7 items passed (6 of 77,536 compare points on 20,000 random cycles)
   PASS  gatesim      24 of 24 items passed
   PASS  slack        39 of 39 items passed       setup +1.134 ps at SS, hold +1.012 ps at FF
   PASS  clocks       16 of 16 items passed       slew/func/TT 55.16 ps (at most 60), u_vb_tags.g_set[55].g_tag[3].tag_q[27]_reg/CLK
   PASS  ir           2 of 2 items passed         VDD 1.29 %, VSS 1.54 % (9.68 mV)
   PASS  drc          3 of 3 items passed         107 of 532 windows
   figures: power_mw=99.551 synth_cells=84628 wire_length_um=1.1902e+06 timed_endpoints=1.1213e+05 exceptions=14

Every other check passed: lock, size, structure, design, frozen, equiv,
crossings, lvs, coverage, bench, power, parasitics, electrical, corners,
placement, grid, mutants, exceptions, constrained, sdc, macros and
routing. Its only open item is the request rate, which is not met.

The base revision's run (1 h 37 min):

.. code-block:: text

   SIGNOFF FAIL etawah_ha (not signed off): 26 passed; failed: clocks; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 77.235 ps (at most 60), u_tracker.g_fields[21].line_field_q[33]_reg/CLK; 4 of 25336 pins over
           fail slew/shift/TT: 77.235 ps (at most 60), u_tracker.g_fields[21].line_field_q[33]_reg/CLK; 4 of 25336 pins over
   OPEN  goals        bench_req_rate_pct: 79 (at least 100)
   PASS  rtl          7 of 7 items passed (6 of 77,919 compare points on 20,000 random cycles)
   PASS  gatesim      24 of 24 items passed
   PASS  slack        39 of 39 items passed       setup +0.449 ps at SS, hold +0.089 ps at FF
   PASS  ir           2 of 2 items passed         VDD 1.30 %, VSS 1.54 % (9.72 mV)
   PASS  drc          3 of 3 items passed         107 of 532 windows
   figures: power_mw=100.68 synth_cells=86490 wire_length_um=1.2584e+06 timed_endpoints=1.1301e+05 exceptions=14

Every other check passed: lock, size, structure, design, equiv, grid,
placement, bench, coverage, power, macros, crossings, mutants, lvs,
electrical, parasitics, corners, exceptions, constrained, sdc and
routing. Its port skew items pass in every corner.

Clock-pin slew at TT, base revision. The same OpenSTA session as for the
final revision, on the base revision's final database, reads the same
77.23 ps and the same four pins over 60 ps, all behind one gate copy:

.. code-block:: text

   u_tracker.g_fields[21].u_fields_gate.u_icg_5_2_3 (ICGx5, SLVT) at (225, 107) um
   gate edge at GCLK 42.1 ps; leaf wire 21.9 fF; six registers from (216, 91) to (238, 120) um
   line_field_q[33] 77.23 ps, [28] 73.63, [17] 69.34, [30] 68.06, [31] 51.86, [13] 48.18

The gate copy already sits at its registers' centre, so moving it gains
nothing, and no threshold or size swap shortens the wire. The tree
stage's split rule splits only parts of more than 12 registers over
20 um; this part has six registers over 29 um. The next worst part
(``u_tracker.g_fields[4]``, six registers over 31 um) reads 58.9 ps. The
mend is a split rule in the tree stage for small parts of wide spread,
which needs a layout from the tree stage onward; it was not made. The miss
is listed in signoff/pending with its figure, and a second complete
sign-off run of the base revision with that row was started at 04:51.

The second complete run of the base revision (``signoff run`` with
``--record`` and ``-j 12``), with that row pending and the database, RTL,
constraints and every other input unchanged, took 1 h 55 min:

.. code-block:: text

   SIGNOFF OPEN etawah_ha (not signed off): 26 passed; open: clocks, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal the first run's in runs/signoff.csv.
