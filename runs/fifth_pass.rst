Fifth pass: run G
=================

Run G builds both revisions again from the tree stage on, at commit
c38b9ec, from the scan databases of run E's clean checkout (commit
0a22b3c, whose stages through scan stitching are unchanged since). It
drops the patch stage and its second detailed route (``PATCH=0``) and
moves its repairs ahead of detailed routing:

- wide clock-gate parts get a second gate copy in the tree stage, after
  the tree is built;
- global routing repairs slew with a 35% margin, and a new stage repairs
  design rules and setup again on the final global routes;
- the in-place ECO also swaps a launch register to a faster flavour when
  it alone stands in the way of setup.

The tree and global routing stages first ran at commit 9afe54c. The
second repair (commit c38b9ec) came after the base revision's global
route read -218.6 ps, and run G went on from those global routes.

Wide gate parts
---------------

The tree stage splits each gate's registers into parts of at most 24
within 30 um, and allows a part of fewer than 8 registers twice that
reach. We read every gate copy of run E's routed base revision
(``route.odb``, own extraction) for its registers' spread and its worst
clock-pin slew at SS. The bad copies are all seven-register parts:

.. list-table::
   :header-rows: 1

   * - parts of fewer than 8 registers
     - parts
     - worst clock-pin slew at SS, routed
     - over 55 ps
   * - at most 30 um wide
     - 615
     - 46.0 ps
     - 0
   * - at most 35 um wide
     - 804
     - 60.9 ps
     - 2
   * - at most 40 um wide
     - 932
     - 61.3 ps
     - 5
   * - all (up to 60 um)
     - 1,058
     - 116.3 ps
     - 15

Parts of 8 registers or more (within 30 um) reach 50.3 ps. The final
revision's run E route reads the same: its 221 parts wider than 40 um
reach 79.4 ps (``g_set[1].g_tag[0]``, the gate that failed sign-off's
clock-pin slew at TT in run E), and the narrower ones at most 60.6 ps.
Sign-off reads about 0.9 of the SS figure at TT, against 60 ps.

The same routed database also shows where insertion delay and skew come
from. Its register clock pins arrive between 264.1 and 338.4 ps at SS;
the two latest are registers of the 116 ps part ``g_set[42].g_tag[2]``,
and the next are the drain slots' data registers at 333.0 ps.

We first tried to split the wide parts before the tree, which gives the
tree builder more gate copies to balance. Three trials ran the tree stage
on run E's scan database, each read on placement parasitics by our own
clock tree report at SS:

.. list-table::
   :header-rows: 1

   * - tree stage
     - gate copies
     - clock buffers
     - insertion / skew at SS
     - setup WNS
   * - run E (small parts up to 60 um)
     - 1,641
     - 951
     - 309.4 / 45.1 ps
     - -15.8 ps
   * - every part within 30 um
     - 2,203
     - 1,091
     - 323.7 / 61.3 ps
     - -76.6 ps
   * - the same, gate sinks clustered by 5 in place of 4
     - 2,203
     - 962
     - 316.8 / 57.7 ps
     - -31.9 ps
   * - small parts within 40 um
     - 1,774
     - 984
     - 333.3 / 70.3 ps
     - -6.3 ps

The builder puts the gate copies on a tree of their own (``CTS-0029``:
gate sinks clustered in groups of up to 4 within 84 um) and balances it
coarsely against the register tree. More copies made that tree deeper
and its latest registers later, by 7 to 24 ps, and run D's routing had
added another 28 ps of insertion delay and 29 ps of skew to the stage's
estimate. None of the three is kept.

The tree stage now builds run E's tree unchanged and splits the wide
parts afterwards. Each part wider than 40 um gets a second copy of its
gate beside it, on the same leaf net, which takes the registers of one
half. The leaf's latency to the gate is kept, each half's net carries
half the load, and its registers can only come earlier. Round 2 of the
patch stage had placed such copies among their registers, which
lengthened the leaf nets and made hold and skew worse.

Long nets and setup at global routing
-------------------------------------

Run E's patch stage buffered four long nets that detailed routing had
taken over the 320 ps limit. On run E's global route they read 240.4 to
304.6 ps, so repair at global routing let them pass. Global routing now
runs design repair with a 35% margin before its timing repair. On run E's
tree database it found 354 pins over the margin and added 583 buffers
on 320 nets.

Run G's base revision then ended global routing at -218.6 ps (TNS
-3,946 ps). The worst path runs through a one-load ``AND4x1`` net of
27.1 fF with a 308 ps edge. A probe of the same stage on run E's tree
showed where the setup repair is lost:

.. code-block:: text

   PROBE after setup repair: -4.4 / -30.1
   PROBE after hold repair: -45.0 / -78.4
   PROBE after legalization (old routes): -45.0 / -78.4
   PROBE after end_incremental: -105.5 / -1127.1

Hold repair costs 40 ps, and rerouting the repaired nets at the end of
the stage another 60. A new stage (``flow/global_route_repair.tcl``)
therefore repairs design rules and setup again on the final global
routes, for every failing endpoint, and leaves hold to the ECO's swaps.
On run G's base revision:

.. code-block:: text

                              before      after
   setup WNS, SS              -218.6      -22.4
   setup TNS, SS             -3532.0      -36.6
   hold WNS, FF                  3.4        3.4
   overflowing gcells     0

It added 94 buffers on 68 nets for slew, and sized or swapped 432 cells
and added 30 buffers for setup (+0.3 ps before the nets were rerouted).

Setup swap of launch registers
------------------------------

Run F's base revision missed setup by 0.114 ps on one clock-gate enable,
on a path that is SLVT throughout but for its LVT launch register. Timing
repair leaves flops alone. The ECO now gives such a register the next
faster flavour when its output keeps 10 ps of hold slack at FF, and takes
the swap back if a scan link in ``shift`` falls under that. On run F's
patched database (a scratch run of the ECO alone):

.. code-block:: text

   eco: setup swap snoop_line\[19\]_reg SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL,
        u_vb_tags.g_set[16].g_tag[0].u_tag_gate.u_icg_2_3_2/ENA -0.1 to 3.6 ps

                                 routed   repaired
   func setup WNS, SS             -56.3        0.3
   func hold WNS, FF               -4.1        1.7
   shift hold WNS, FF               8.0        8.0

The ECO's database then went through the final stage, and sign-off read
it with ``slack`` and ``electrical`` alone (``--only``, 33 minutes):

.. code-block:: text

   FAIL  slack        39 of 40 items passed, 1987 s
           fail pending/setup/func/SS: nothing fails under the pending row etawah_ha:slack:setup/func/SS: remove the row
   OPEN  electrical   7 of 13 items passed, 1982 s
           fail slew/func/SS: 1 pins over; worst _105839_/A 0.3591 ns (at most 0.32)
   figures: period_ns=1.176 setup_slack_ns=0.000273 hold_slack_ns=0.0017

Setup and hold are met in both modes on run F's base revision with this
ECO (+0.273 ps and +1.7 ps), and the setup row is gone from
signoff/pending. The one-load net stays over the slew limit, since this
database has run F's patch stage; global routing's design repair at 35%
margin is meant to catch such nets before detailed routing.

Detailed routing
----------------

The base revision's detailed route converged far more slowly than run
E's (12 threads, same router settings):

.. list-table::
   :header-rows: 1

   * - iteration
     - run E
     - run G
   * - 0
     - 52,937
     - 72,814
   * - 3
     - 717
     - 8,365
   * - 5
     - 11
     - 4,632
   * - 10
     - --
     - 1,270
   * - 15
     - --
     - 331
   * - 17
     - --
     - 323

The markers sit in one spot of the tag sets. At iteration 5, 4,461 of
4,632 lay within x 80 to 140 um and y 140 to 180 um, and at iteration 15
half of them within x 100 to 120 um and y 150 to 160 um. That 20 x 10 um
box holds 78 ``ICGx8DC`` clock gates (66 in run E), and the 60 x 40 um
around it 493 (428 in run E): 65 of the 127 second copies for wide parts
landed there, beside their gates, in the densest cluster of gates on the
die.

Iterations 16 and 17 took 7 to 12 minutes each and left 323 markers, so
the route was stopped in its 18th iteration, 2 h 29 min after it began.
The final revision had not started its detailed route. Run G has no
routed database, and no own check or sign-off run read it.

The tree stage itself did what it was meant to: the tree is run E's
(1,641 copies, 951 clock buffers; our own report reads 309.4 ps of
insertion delay and 45.1 ps of skew at SS on placement parasitics,
exactly as run E), and the final revision's too (1,673 copies, 320.6 and
57.4 ps, as run E). What failed is the place of the second copies.

A trial tree stage after the stop put each second copy at the centre of
its half of the registers, at most 10 um from its gate, in place of
beside it. The tree and our own report were again run E's (309.4 and
45.1 ps), but the copies stayed in the cluster, since the wide parts'
registers lie there too:

.. list-table::
   :header-rows: 1

   * - tree stage (placement)
     - clock gates in x 80 to 140, y 140 to 180 um
     - in x 100 to 120, y 150 to 160 um
   * - run E
     - 428
     - 66
   * - run G, second copies beside their gates
     - 493
     - 78
   * - trial, second copies up to 10 um toward their registers
     - 496
     - 80

The cluster is the most crowded part of the die. Standard cells (taps
left out) cover 86.1% of the 60 x 40 um box and 94.9% of the 20 x 10 um
spot in run E's tree stage, against 53% over the whole core, and the
second copies took that to 87.7% and 96.1%. A second trial gave each
second copy an ``ICGx4`` (1.134 um wide, against 2.592 um for
``ICGx8DC``), which drives its three or four registers:

.. list-table::
   :header-rows: 1

   * - tree stage (placement)
     - cells in the cluster
     - in the spot
     - setup WNS
     - insertion / skew at SS
   * - run E
     - 86.1%
     - 94.9%
     - -15.8 ps
     - 309.4 / 45.1 ps
   * - run G, ``ICGx8DC`` second copies
     - 87.7%
     - 96.1%
     - -9.9 ps
     - 309.4 / 45.1 ps
   * - trial, ``ICGx4`` second copies
     - 86.7%
     - 95.5%
     - -6.4 ps
     - 309.4 / 45.1 ps

This trial has not been routed. Lower density in the tag sets at
placement (padding or a lower target there) would address the cause for
any tree, and has not been tried either.

Second repair on the final revision
-----------------------------------

The final revision's global route read -227.1 ps (TNS -2,473 ps) with
221 second copies. One round of the second repair (commit c38b9ec) left
-128.6 ps behind a gate enable rerouted to 74 fF with a 663 ps edge, so
the stage now repeats (commit 66b44d9):

.. code-block:: text

   round 1: setup WNS -128.6 ps, TNS -1481.7 ps
   round 2: setup WNS -84.8 ps, TNS -296.3 ps
   round 3: setup WNS 0.3 ps, TNS 0.0 ps

The three rounds took 34 minutes at 5 threads. Hold at FF stayed at
+3.3 ps. The base revision's run G used the single round of commit
c38b9ec.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - base revision (8 threads)
     - final revision (5 threads)
   * - tree
     - 18 min
     - 25 min
   * - global route
     - 26 min
     - 27 min
   * - second repair
     - 7 min (one round)
     - 34 min (three rounds)
   * - detailed route (12 threads)
     - stopped after 2 h 29 min
     - not started

Not run
-------

- Detailed routing to the end, the ECO, the final stage, our own checks
  and sign-off on either revision of run G.
- The V1 keep-outs in the main detailed route (commit 5a69777): the base
  revision's route had started before them.
- ``make signoff`` from a clean checkout.
