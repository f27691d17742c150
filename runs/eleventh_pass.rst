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
