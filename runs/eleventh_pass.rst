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
of commit 72aac57.
