Patch stage on run D
====================

Run D left three classes open that threshold swaps cannot mend: clock-pin
slew under one tag-set gate, hold at FF on 9 endpoints, and slew on 47
pins of four nets (``third_pass.rst``). Each needs new cells, and in run C
new cells cost a full detailed route that gave back much of the repair.
The patch stage adds the cells on the routed database and routes only
the nets that changed. It runs between detailed routing and the in-place
ECO:

- ``flow/patch.tcl`` extracts ``route.odb``, times it on the routed SPEF,
  and then makes the changes: a buffer on every net over the slew limit,
  a copy of every clock gate whose registers see more than 55 ps of slew
  at SS, design repair, and hold repair at FF in both modes. Nets that the changes touch lose their wires and get
  guides from the incremental global route. It writes
  ``patch_placed.odb``.
- ``flow/patch_route.tcl`` runs the detailed router in a session of its
  own on that database, and writes ``patch.odb``. It now routes every
  signal net again from its guides (Round 2 on run E, below).
- ``flow/eco.tcl`` then makes its threshold swaps on ``patch.odb``.

The stage runs only with ``PATCH=1`` on make's command line. Without it
the ECO reads ``route.odb`` as before, which is how run D was built.

Nets that the patch touches are estimated from placement, and every
other net keeps its extracted parasitics. The SPEF is read over the
estimate without the nets that the gate copies changed
(``scripts/spef_drop_nets.py``), because the estimator refuses to repair
once nets were edited outside it (EST-0104).

Routing only the changed nets
-----------------------------

In run C's trials the router counted over 2 million violations in its
first pass when it started from the routed wires, and crashed
(``eco_stage.rst``). That attempt had removed the guides of every kept
net. Here every net keeps its guides from ``route.odb``, the changed nets
get new ones, and the router is started on the written database. On run
D's patch (751 changed nets) the first pass ended with 3,808 violations,
against 41,458 in run D's full route, and the route was clean after seven
passes::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 100% with 3808 violations.
   ...
       Completing 100% with 0 violations.
   [INFO DRT-0267] cpu time = 04:09:12, elapsed time = 00:29:53, memory = 21561.59 (MB), peak = 23344.63 (MB)

That is 30 minutes at 10 threads after 15 minutes of pin access, against
93 to 110 minutes for a full route. The first attempt, in the session
that made the changes, stopped at the end of its first pass on a pin of
a net that the patch had not touched::

   [ERROR DRT-1231] Pin u_vb_data.stage_data_q\[409\]_reg/SE does not have access point

The sign-off command's notes on closing describe the same stop and its
cure, which we followed: that net lost its wires too, and the second
attempt routed. ``patch_route.tcl`` now does this by itself. It reads the
pins of a DRT-1231 stop from its own log, takes the wires off their nets
and routes again, up to four times. On run D the attempts ran in two
sessions by hand, so the retry within one session has not yet been seen
to work. Routing only the changed nets did not hold up in later rounds,
and the patch route now routes every net (Round 2 on run E).

Round 1 on run D
----------------

The first version put each gate copy at the centre of the half of the
registers that it took, and moved the original gate to the centre of the
other half. It made 13 copies, 10 slew buffers and 336 hold cells
(HB4xp67), and 751 nets changed.

.. list-table::
   :header-rows: 1

   * - figure (own extraction)
     - run D routed
     - patch estimate
     - patched, routed, after ECO
   * - setup WNS at SS, ``func``
     - -40.6 ps
     - -52.0 ps
     - +0.4 ps (61 swaps)
   * - hold WNS at FF, ``func`` / ``shift``
     - -5.0 / -0.4 ps
     - +10.0 / +10.0 ps
     - -49.8 / +6.5 ps
   * - slew violations at SS
     - 47 pins
     - 12 pins
     - 14 pins
   * - worst gate clock slew at SS
     - 115.7 ps
     - 55.0 ps
     - not read
   * - insertion delay / skew at SS
     - 337.3 / 74.0 ps
     - --
     - 372.3 / 109.0 ps (fails)

Two faults came out of it:

- **Gate copies on the far side of a leaf.** The tree stage put each gate
  beside its leaf buffer, and a copy placed among its half of the
  registers lengthened the leaf net to reach it. The leaf of
  ``g_set[51].g_tag[0]`` grew to 130 um of wire and 68.7 fF, and the copy's
  registers got their clock 101.7 ps after the leaf buffer at FF, where
  the original gate's registers got it after 11.7 ps. Those registers'
  scan links then missed hold by up to 49.8 ps, and skew rose to 109.0
  ps. Each copy now stands beside its gate on the same leaf, and only
  the registers are split between them.
- **Slew repair by the placement estimate.** Repair buffers a net by its
  estimate. The estimate of ``net10537`` (a BUFx24 driving 28 pins) stayed
  under the limit while the routed net read 396 ps, so repair left it
  alone. Every net over the limit on the routed parasitics now gets a
  BUFx12f for the half of its loads farther from the driver, at their
  centre, before repair runs. A tighter limit on those nets alone was
  tried first, but the timer takes ``set_max_transition`` on ports and
  clocks only. The enable nets of two split gates also went over the
  limit (377 ps), having gained a far pin. Placing the copy beside its
  gate removes that too.

Scan shift passed on the patched netlist (17 chains), as did
utilization (53.5%) and SLVT share (5.4%).

Round 1 on the final revision
-----------------------------

The same first version ran on the final revision's routed database. Its
repair went as planned: 30 gate copies, slew misses on the routed SPEF
from 50 pins to none on the estimate, and hold at FF at +10 ps. Its
detailed route, started in a session of its own on the written database,
did not behave like the base revision's. The router counted 2,219,297
violations at 30% of its first pass, against 3,808 at the end of the
base revision's, and its memory grew until we stopped it to keep the
machine alive. We did not find the cause before the database was lost
with the machine. The first things to compare are the number of nets
without wires and without guides in the two written databases, since a
kept net without a guide is routed from nothing.

Round 2 on run D
----------------

The second version (commit b5a85a4) ran on run D's routed database. Its
repair made 3 buffers on the routed slew misses (``net10537``,
``net11037`` and ``net14985``), 13 gate copies, each beside its gate on
the gate's leaf, and 8 buffers in design repair. The machine was
replaced before its detailed route had ended, so the route, the ECO and
the checks after it have not run.

Round 2 on run E
----------------

Run E rebuilt the base revision from a clean checkout with ``PATCH=1``.
Its stages matched run D's figures through global routing, and its
detailed route (52 minutes at 12 threads, on a machine with nothing else
routing) ended with no violation. The patch stage's repair on run E's
routed SPEF:

.. code-block:: text

   long-net buffers              4
   gate copies                   15
   cells new                     368
   nets changed                  771
                                    routed    patched
   slew violations, SS                  58          1
   worst gate clock slew, SS         116.3       54.6
   func setup WNS, SS                -36.4      -51.0
   func hold WNS, FF                  -4.5       10.0
   shift hold WNS, FF                  0.4       10.2

The patched figures are estimates: the changed nets are timed from
placement. The detailed route of the changed nets then failed the same
way as the final revision's round 1:

.. code-block:: text

   [INFO DRT-0184] Done with 561299 vertical wires in 10 frboxes and 439666 horizontal wires in 7 frboxes.
       Completing 100% with 5937800 violations.
   Error: checkConnectivity break, net _057850_

Track assignment had laid wires for every net that has a guide, about a
million of them, over the wires that the kept nets still had, and 12,577
nets ended broken. Started on a written database, the router does not
route only the nets without wires. We do not know why run D's round 1,
also routed in a session of its own, counted only 3,808 violations.

The patch route now takes the wires off every signal net and routes the
whole design again from its guides: the kept nets' from the global route
stage, the changed nets' from the patch's incremental global route. This
is the cure that the sign-off command's notes on closing give for an ECO
on a routed block, at the cost of a full detailed route (52 minutes on
run E).

The full route of the patched database took 52 minutes at 12 threads
(42,151 violations in the first pass, none after the last), and the ECO
made 56 threshold swaps on its extraction. Against run E's own route
without the patch:

.. list-table::
   :header-rows: 1

   * - figure (own extraction)
     - run E routed
     - patched, routed, after ECO
   * - setup WNS at SS, ``func``
     - -36.4 ps
     - -7.3 ps (one endpoint, a gate copy's ``ENA``)
   * - hold WNS at FF, ``func`` / ``shift``
     - -4.5 / +0.4 ps
     - -47.1 / +8.7 ps
   * - slew violations at SS
     - 58 pins
     - 5 pins (3 on one split gate's enable net)
   * - insertion delay / skew at SS
     - --
     - 392.4 / 128.2 ps (fails)
   * - insertion delay / skew at FF
     - --
     - 301.4 / 114.0 ps (skew fails)

The long-net buffers mended the signal slew, but the gate copies made the
clock tree worse again. The worst hold path runs into a register below
the copy of ``g_set[50].g_tag[2]``:

.. code-block:: text

     5   62.1   18.7   27.3  217.3 ^ clkbuf_leaf_209_clk_root/Y (BUFx16f_ASAP7_75t_SL)
     4   25.2   14.4   75.5  292.8 ^ u_vb_tags.g_set[50].g_tag[2].u_tag_gate.u_icg_patch/GCLK (ICGx8DC_ASAP7_75t_SL)
                99.6   32.8  325.6 ^ u_vb_tags.g_set[50].g_tag[2].tag_q[21]_reg/CLK (SDFHx1_ASAP7_75t_L)
                             -47.1   slack (VIOLATED)

The copy's registers get their clock 75.5 ps after the leaf buffer and
with 99.6 ps of slew at FF, where a register below an uncopied gate gets
it after 12 ps. The patch's estimate had given these nets 54.6 ps of
slew at SS. Standing beside its gate did not keep the copy's own net
short, since its registers lie as far from the gate as before, and the
estimate does not foresee the routed clock net. A third round on the
routed database would need the copies' nets timed as routed before the
hold repair, so we leave gate copies to the tree stage, where the
builder balances them. Run E's patched database is not used for the
figures of the base revision, and ``PATCH`` stays off by default.
