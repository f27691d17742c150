Third pass: run D
=================

Run D is the base revision rebuilt from synthesis with the way-array
synthesis fix (commit 4059fd3), a new clock tree stage with planned gate
enable trees (commit 04b2a24), and setup repair at global route on
parasitics fitted to run C's extraction (commits ee8e629 and 266bb61).
Stages up to placement ran from commit c195e9e, the tree from 04b2a24
and global routing from 266bb61. The build folder was empty at the start.

Synthesis and placement
-----------------------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - run C
     - run D
   * - synthesis
     - cells (logic)
     - 84,836 (78,772)
     - 85,192 (78,703)
   * - placement
     - utilization
     - 47.2%
     - 47.1%
   * - placement
     - setup WNS at SS, hold WNS at FF
     - +0.1 ps, +9.9 ps
     - +0.3 ps, +10.0 ps

Clock tree
----------

Runs B and C built the tree with a copy of each spread clock gate in
every 40 um square that held eight or more of its registers, and let the
tree builder buffer below each copy. Routed, that tree read 429.4 ps of
insertion delay at SS and 108.1 ps of skew, and sign-off read 149.69 ps
of clock-pin slew at TT on 1,355 pins, all on leaf nets that the builder
hung below the tag sets' gate copies. Two buffer levels below every gate
set the insertion delay, and long leaf nets set the slew.

The new stage splits each gate's registers, by halving across the longer
side, into parts of at most 24 registers within 30 um (60 um for parts of
fewer than 8). Each part gets its own copy of the gate (ICGx8DC, SLVT) at
the centre of its registers, and the builder is told to leave the copies'
output nets alone, so every gated register sits one gate below a tree
leaf. The copies' enable and test-enable nets then reach gates across a
whole unit. Each such net that feeds more than 8 gate pins gets a buffer
tree of its own before repair: groups of at most 8 pins, a BUFx4f at each
group's centre, level by level, with the reach doubled at each level.

We tried the split limits on run C's scan database with placement
parasitics, tree stage only (no scan reorder or repair):

.. list-table::
   :header-rows: 1

   * - trial
     - copies
     - insertion / skew at SS (ps)
     - worst clock-pin slew at TT (ps)
   * - first trial, 32 registers within 40 um
     - 1,315
     - 318.2 / 74.1
     - 165.8 (a gate pin)
   * - 24 within 30 um, small parts unbounded
     - 1,632
     - 313.7 / 50.9
     - 61.2 (tag registers)
   * - 20 within 30 um, small parts unbounded
     - 1,762
     - 309.0 / 65.5
     - 61.2
   * - 16 within 25 um, small parts unbounded
     - 1,944
     - --
     - 61.2
   * - 24 within 30 um, every part within 30 um
     - 2,360
     - 340.9 / 76.9
     - 47.7
   * - 24 within 30 um, small parts within 60 um (kept)
     - 1,685
     - 313.5 / 49.2
     - 46.0

The worst slews of the unbounded trials came from parts of a few
registers spread across a unit, which no fanout limit touches. Holding
every part to 30 um cured the slew but made 2,360 copies and a tree
27 ps longer.

On run D the stage made 1,641 copies and 730 enable buffers on 38 nets,
and the tree has 951 clock buffers (run C: 3,508). Our own clock tree
report on the tree stage's database, placement parasitics:

.. list-table::
   :header-rows: 1

   * - corner
     - insertion delay (ps)
     - skew (ps)
     - run C, same stage (ps)
   * - SS
     - 309.4
     - 45.1
     - 412.4 / 88.4
   * - FF
     - 227.2
     - 43.6
     - 283.6 / 63.5

The worst clock-pin slew at TT on the same parasitics is 48.9 ps, at a
gate copy's clock pin (5 of 27,110 pins over 45 ps).

The stage now counts the endpoints short of the hold margin before hold
repair, by kind, and the cells that the repair adds:

.. code-block:: text

   hold repair, func     10348 cells for endpoints short of the margin: 8066 scan links, 568 macro inputs, 5093 functional
   hold repair, shift    23 cells for endpoints short of the margin: 8 scan links, 2 macro inputs, 15 functional
   scan links across leaf nets 11794 (56557 um between flops)
   setup WNS, SS         -15.8 ps
   setup TNS, SS         -36.2 ps
   hold WNS, FF          9.0 ps

Setup repair before the hold repair reached -2.1 ps from -227.8 ps, the
worst at gate copies' enables. Most hold cells still go to scan links:
with a copy for every 24 registers there are many more leaf nets, and the
chains' links cross 11,794 of them.

Global route
------------

Global routing converged after six extra iterations with no overflow.
The stage now sets M2 to M7 at 1.15 times the platform's capacitance,
fitted to run C's extraction (``timing_correlation.rst``), and repairs
setup at SS before hold. On these parasitics the tree stage's database
read -179.1 ps (875 endpoints), the worst from the tracker's
``slot_pick_q`` into the victim buffer's ``snap_tag_q``, where a BUFx3
drives 36 fF to twelve loads across the tag array.

.. code-block:: text

   RSZ-0094 Found 875 endpoints with setup violations.
       0* | ... | -179.073 | -136653.0 | -27669.1 | 875 | u_vb_tags.snap_tag_q[0]_reg/D
    final | ... |   -4.310 | -112730.2 |    -19.8 |   6 | free_set[5]_reg/D
   RSZ-0032 Inserted 485 hold buffers.

The repair took 27 minutes: 1,325 resized cells, 59 buffers added and 3
removed. Hold repair then added 494 cells, and after the incremental
route the stage read:

.. code-block:: text

   overflowing gcells    0
   setup WNS, SS         -72.4 ps
   setup TNS, SS         -260.5 ps
   hold WNS, FF          3.0 ps

The -72.4 ps is an input path (``fab_dat_in_mask[59]`` to ``dat_full``)
that a hold cell at the port (HB4xp67, 80.9 ps) joined after setup
repair, with an AND5x1 driving 13 fF at 210 ps of slew behind it. Hold
repair runs after setup repair here, as at the tree, and nothing repairs
setup again before routing.

Detailed route
--------------

Detailed routing (12 threads) ended with no violation after eight
iterations in 110 minutes, against 67 for run C; the machine ran the CI
and other sessions beside it, and the second iteration took 27 minutes
(41,458, 10,844, 9,362, then 24 and 21 violations, and 0).

On our own extraction of the routed database (``eco_repair.rpt``):

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS / TNS at SS (ps)
     - hold WNS at FF (ps)
     - run C, routed (ps)
   * - func
     - -40.6 / -321.9 (34 endpoints)
     - -5.0
     - -113.9 / -28,126 (756 endpoints), -5.6
   * - shift
     - +248.8 / 0
     - -0.4
     - +225.4 / 0, +7.0

ECO
---

The ECO stage now repairs in place (``eco_stage.rst``): threshold swaps
only, on the routed extraction, so that every wire is kept and nothing is
routed again.

.. code-block:: text

   RSZ-0094 Found 34 endpoints with setup violations.
       0* | ... | -40.625 | -45192.4 | -321.9 | 34 | u_vb_tags.snap_tag_q[51]_reg/D
    final | ... |   0.333 | -44968.1 |    0.0 |  0 | u_vb_tags.snap_tag_q[68]_reg/D
   RSZ-0051 Resized 64 instances: 0 up, 0 up match, 0 down, 64 VT
   eco: 0 cells new, 0 resized, 0 moved, 0 removed, 64 Vt swaps in place
   eco: 0 nets changed
   eco: every net keeps its wires, no routing

The first attempt of this stage on run D wrote its database from the
session in which the swaps were made. With the global router's
incremental mode open there (without it the first swap stopped the
session), every net of a swapped cell lost its wires: 229 nets for 64
swaps. The routing step then found nets without wires and began a full
detailed route, which we stopped. The stage now makes the swaps again on
a fresh copy of ``route.odb`` and checks that no net lost its wires
(commit e8b97fc). The stage took 20 minutes.

Hold stays at -5.0 ps in ``func`` and -0.4 ps in ``shift`` at FF on our
own extraction, since hold needs new cells, and the stage does not add
any in place.

Own checks on the final database
--------------------------------

``make signoff``'s own checks, run one by one on run D's final database
(``CLOCK_STAGE=final``, SPEF read back):

.. code-block:: text

   register 25057 pins, 263.3 to 337.3 ps, spread  74.0 ps
     latest   u_vb_tags.g_set[42].g_tag[2].tag_q[3]_reg/CLK
   macro       11 pins, 278.6 to 304.1 ps, spread  25.6 ps
   clk at SS on final: insertion delay 337.3 ps, skew 74.0 ps over 25068 pins
   PASS insertion delay 337.3 ps, at most 350
   PASS skew 74.0 ps, at most 80
   clk at FF on final: insertion delay 251.2 ps, skew 64.6 ps over 25068 pins
   PASS insertion delay 251.2 ps, at most 350
   PASS skew 64.6 ps, at most 80
   PASS utilization 53.4 % within 42 to 56 %
   PASS SLVT 5.4 % of 110522 cells, at most 25 %
   SCAN SHIFT PASS: 17 chains, 1886 cycles
   FOUR-STATE PASS: 12 control outputs known in 532 checks

Routing added 28 ps of insertion delay and 29 ps of skew at SS to the
tree stage's estimate (309.4 and 45.1 ps), against 17 and 20 ps in run B.
The tree meets both limits routed, with 12.7 ps and 6.0 ps to spare at
SS. The latest registers are again in the tag sets, below gate copies.

Sign-off
--------

A complete sign-off run takes about three hours on this design, so two
partial runs read run D instead, each with ``--only`` and a folder of
its own: ``clocks`` on the routed database (``route.odb`` linked as the
final database in a scratch checkout; the ECO swaps no clock cell), and
``rtl``, ``slack``, ``electrical``, ``parasitics`` and ``corners`` on the
final database. No other check has read run D.

.. code-block:: text

   FAIL  rtl          7 of 8 items passed, 1298 s
           fail pending/registers: nothing fails under the pending row etawah_ha:rtl:registers: remove the row
   FAIL  electrical   7 of 14 items passed, 1791 s
           fail pending/port_buffers: nothing fails under the pending row etawah_ha:electrical:port_buffers: remove the row
           fail slew/func/SS: 47 pins over; worst _108000_/A2 0.3867 ns (at most 0.32), place10533/A 0.3865 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed, 1797 s
   PASS  corners      11 of 11 items passed, 1804 s
   FAIL  slack        37 of 42 items passed, 1805 s
           fail pending/setup/func/SS: nothing fails under the pending row etawah_ha:slack:setup/func/SS: remove the row
           fail pending/setup/shift/SS: nothing fails under the pending row etawah_ha:slack:setup/shift/SS: remove the row
           fail pending/output_setup/shift/*: nothing fails under the pending row etawah_ha:slack:output_setup/shift/*: remove the row
           fail hold/func/FF: -0.005025 ns (at least 0), u_mem_port.rdata_pin_q[364]_reg/QN to u_mem_port.u_read_queue.g_slot[0].data_q[364]_reg/D; 9 of 53028 endpoints miss, by 0.01462 ns in all
   figures: period_ns=1.176 setup_slack_ns=0.000333 hold_slack_ns=-0.005025

   OPEN  clocks       14 of 16 items passed, 5721 s
           fail slew/func/TT: 105.98 ps (at most 60), u_vb_tags.g_set[42].g_tag[2].tag_q[3]_reg/CLK; 8 of 25138 pins over

The way array's registers now match (the synthesis fix of commit 4059fd3
through layout), setup passes in both modes, and the shift mode's resets
and the port buffers no longer fail; their pending rows are gone. Sign-off's
hold (-5.025 ps) and setup (+0.333 ps) agree with our own extraction
within 0.1 ps.

What still fails:

* Hold at FF, 9 endpoints, 14.6 ps in all. The worst runs from the memory
  port's pin register ``rdata_pin_q[364]`` through one inverter into the
  read queue, with the capture register clocked 44 ps after the launch
  register.
* Slew, 47 pins on four nets: ``place10537`` (BUFx24, SLVT, fanout 27),
  ``place11037`` (BUFx3, SLVT, fanout 12), ``place9017`` (BUFx10, SLVT,
  fanout 1) and ``place14985`` (BUFx3, LVT, fanout 36, the tag sets'
  ``tag_q[23]`` inputs). Three drivers are already SLVT, so a swap in
  place cannot mend them.
* Clock-pin slew at TT, 8 pins (was 1,355 in run B), every one under
  ``g_set[42].g_tag[2]``'s gate, which was not copied: its 7 registers are
  under the 8 that earn a copy and span 52 x 34 um, which the tree stage
  allows for small parts (60 um). Holding small parts to 30 um cured this
  on placement parasitics but made 2,360 copies and a 27 ps longer tree
  (trial table above); a limit between the two, or a buffer for such a
  part, is the next step.

A complete sign-off run on the final database was started later and
stopped after 70 minutes, to free memory for the patch stage
(``patch_stage.rst``). The checks that had ended by then all passed:

.. code-block:: text

   PASS  size         2 of 2 items passed, 98 s
   PASS  structure    7 of 7 items passed, 121 s
   PASS  design       14 of 14 items passed, 126 s
   PASS  equiv        6 of 6 items passed, 843 s
   PASS  crossings    7 of 7 items passed, 982 s
   PASS  placement    4 of 4 items passed, 1021 s
   PASS  lvs          7 of 7 items passed, 1387 s
   PASS  grid         7 of 7 items passed, 2526 s
   PASS  bench        16 of 16 items passed, 2656 s
   PASS  coverage     3 of 3 items passed, 3137 s

Hand-off views
--------------

``make views -o build/flow/final.gds`` wrote run D's views into
``build/views/etawah_ha/`` from a build folder whose ``flow/`` held links
to run D's final database, GDS and reports, so no flow stage ran. With
two sessions of two threads at a time it took 35 minutes, the two SPEF
extractions (12 minutes, side by side) the longest part. Each view was
then read back, and all 90 read-back checks passed, among them:

.. code-block:: text

   PASS etawah_ha.gds bounding box (0,0;275.4,183.6) um, die (0,0;275.4,183.6) um from etawah_ha.lef
   PASS 2746 model pins, 2746 abstract pins
   PASS 1252 of 1355 inputs have a setup check in the model
   PASS 1323 of 1389 outputs have a clock-to-output arc in the model
   PASS SPEF leaves 0 loaded drivers unannotated (392 without a load)
   PASS func FF read back: hold  worst slack -5.02 ps, TNS -14.62 ps, failing endpoints 9
   PASS 905798 cells in etawah_ha.pg.v, 0 supply pins off VDD and VSS
   PASS func clock to output at FF below SS on 1323 of 1323 arcs
   PASS shift clock to output at FF below SS on 683 of 683 arcs

Setup and hold from the written SPEF, clocks propagated, one corner a
session:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup WNS / TNS (ps), failing
     - hold WNS / TNS (ps), failing
   * - ``func`` at SS
     - +0.33 / 0, 0
     - +4.41 / 0, 0
   * - ``func`` at FF
     - +280.54 / 0, 0
     - -5.02 / -14.62, 9
   * - ``shift`` at SS
     - +248.85 / 0, 0
     - +28.06 / 0, 0
   * - ``shift`` at FF
     - +703.55 / 0, 0
     - -0.78 / -0.78, 1

The ``func`` figures equal sign-off's (+0.333 ps, and -5.025 ps on 9
endpoints). In ``shift`` at FF the one miss is the input
``mc_wdata_ready`` into ``port_wdata_valid_reg``, with no input delay,
while sign-off's pending row for ``shift`` hold names the 9 endpoints of
``func``. We have not found why the two differ.

Static drop at SS on the final database, with the sign-off feed points,
the specification's 38 mW for the SRAMs and 100.9 mW for the standard
cells (the timer's power at 10% input activity, with the routed
parasitics and the clock tree):

.. code-block:: text

   VDD  154 feed points, worst drop 11.04 mV, 1.75 % of 0.63 V, at clkbuf_5_17_0_clk_root_regs/VDD on M1 (192.94, 61.83)
   VSS  161 feed points, worst drop 11.47 mV, 1.82 % of 0.63 V, at FILLER_217_3562/VSS on M1 (193.48, 59.94)

Both rails stay under 3%. Their worst points lie in the bank row. The
estimate on the outline's placement read 1.34% and 1.57%. Sign-off's ``ir`` check, which uses the workload's activity, has not read
run D. ``make views-case`` rejected a constraint file cut off halfway
(``read_sdc`` stopped on ``set_o``) and a model without
``fab_req_in_valid``.

Final revision
--------------

The final revision ran the same flow in ``build/fwd/flow``, from run D's
floorplan database with its own netlist (``make fwd-place``, then the
base flow's stages), with 4 threads up to global routing:

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - placement
     - 97,374 cells, 46.7%, +0.1 ps setup, +9.6 ps hold
   * - clock tree
     - 1,673 gate copies, 34 enable nets with 755 buffers, 953 clock
       buffers; 10,282 hold cells in ``func``; -13.9 ps setup, +9.7 ps
       hold
   * - global route
     - 0 overflow, -49.6 ps setup (TNS -420.7 ps), +10.0 ps hold

Its detailed route ran at 12 threads under the base revision's route
lock, after run D's final database was written. It ended with no
violation in 93 minutes, at a peak of 24.2 GB. The in-place ECO then made
54 threshold swaps, which took setup at SS from -50.6 ps to 0.0 ps on our
own extraction, with hold at FF of +0.5 ps in ``func`` and +3.6 ps in
``shift``. No cell was added and no net lost its wires.

Our own checks on its final database (``CLOCK_STAGE=final``, SPEF read
back) all passed:

.. code-block:: text

   clk at SS on final: insertion delay 319.2 ps, skew 62.4 ps
   clk at FF on final: insertion delay 242.6 ps, skew 61.4 ps
   PASS utilization 53.1 % within 42 to 56 %
   PASS SLVT 5.8 % of cells, at most 25 %
   SCAN SHIFT PASS: 17 chains (16 of 1,558 to 1,559 flops, one of 75)

The four-state run is the RTL's and was not repeated for this revision's
netlist.

A complete sign-off run (``signoff run signoff/etawah_ha_fwd.toml``, no
``--record``) read the final database. It was stopped by a restart of
the machine before seven of its checks had ended: ``clocks``,
``exceptions``, ``constrained``, ``sdc``, ``routing``, ``ir`` and
``goals``. Of the rest, 19 checks passed:

.. code-block:: text

   PASS  lock, size, structure, design, frozen (4 of 4), crossings, equiv,
         coverage, lvs, bench, grid, placement, macros, gatesim, power,
         parasitics, corners, slack (39 of 39), mutants

Setup and hold meet sign-off in both modes at every corner, and the
frozen outline, pins and pin order hold. Three checks failed:

* ``electrical``: slew on 50 pins at SS, worst ``place14681/A`` at
  0.357 ns against 0.32. As in the base revision, the nets are long
  placement buffers' outputs that the in-place ECO cannot mend.
* ``drc``: the corner spacing rule of the first via layer (V1.S.2),
  with markers in 107 of the 532 windows that the check reads. A stock
  block has no error of this class, so it counts. The base revision's
  GDS has not been read by ``drc``, so we do not know whether it has
  the same markers; the cause has not been found.
* ``rtl``: 197 registers differ between the netlist and the RTL, the
  victim buffer tags' ``g_set[*].dirty_q`` and ``valid_q`` among them,
  with 54 inputs of the check bank's address, the output
  ``ahb_hrdata[30]``, and RTL registers such as ``flag_set_q`` without a
  partner. The final revision's patch does not touch the tag unit, and
  ``gatesim`` passes on the same netlist, so we take it for a pairing
  fault like the base revision's way array before commit 4059fd3, not a
  fault of function. A later rebuild of the final revision to the same
  figures passed ``rtl`` (``-D stage=X --only rtl``) on its netlists
  after synthesis, scan, the tree and global routing. Checked against the
  base revision's RTL, its synthesized netlist fails with the same items
  (``ahb_hrdata[30]``, ``flag_set_q``, the tags' ``valid_q`` and
  ``dirty_q``, the check bank's address), which come from registers that
  synthesis merges (``hrdata_q[30]`` with bit 26, ``flag_set_q`` and
  ``p1_set_q`` into ``drain_event_set_q[0]``). The failed run may have
  read a stale copy of the final revision's sources. On run E's routed
  database of the final revision (``-D stage=route --only rtl``) the
  check passed every item, and its only failure was the pending row that
  had nothing left under it, so the row was taken out. The in-place ECO
  changes thresholds only; ``rtl`` on run E's final netlist had not ended
  when this was written.

Run E rebuilt the final revision from a clean checkout. Its stages
matched run D's through global routing; its detailed route took 51
minutes at 12 threads with no violation, and the ECO's 45 swaps took
setup from -61.3 ps to +0.6 ps on our own extraction, with hold at FF of
-0.3 ps in ``func`` and +3.5 ps in ``shift``. The clock tree report
passed (318.0 ps and 61.2 ps at SS, 242.4 ps and 61.5 ps at FF), and the
sign-off run on its final database had passed ``lock``, ``size``,
``structure``, ``design``, ``frozen`` and ``equiv`` when this was
written. The other own checks did not run: the first of them, started by
``make fwd-signoff``, rebuilt the final revision's floorplan with the base
flow's rule, since make does not pass ``-o`` to nested makes, and was
stopped. ``FLOORPLAN_GIVEN`` now keeps that rule out of every build of
the final revision.

Its hand-off views were being written when the machine was restarted,
and none was read back. The report files of that sign-off run were lost
with the build folder, so only the lines quoted here remain.

Not done or not checked
-----------------------

* No complete sign-off run of run D's base revision. The stopped run
  and the partial runs above read every check but ``lock``, ``mutants``,
  ``gatesim``, ``macros``, ``routing``, ``antenna``, ``power``, ``ir``,
  ``drc``, ``sdc``, ``constrained``, ``exceptions`` and ``goals``. The
  function checks pass in CI on the same RTL and bench.
* The build machine was replaced after run D, and its build folder,
  databases and report files went with it. The figures here are those
  written down while it stood. Run E rebuilds both revisions from a clean
  checkout of the same flow.
* ``clocks`` read the routed database, not the final one. The ECO swaps
  no clock cell, but fill and the swapped cells' pin capacitances were
  not in that run.
* A hold step for the in-place ECO, which moved cells on short hold
  paths to slower flavours through ``replace_cell``, was tried on run D's
  final database with placement parasitics and taken out again: it made
  1,266 swaps and left hold at -27.6 ps and setup at -821.8 ps, where both
  had been positive. The cause was not found.
* ``make signoff`` for both revisions was not run from a clean checkout
  and has not been timed.
