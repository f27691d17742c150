Ninth pass: run K
=================

Run K is ``make signoff THREADS=4`` started at 23:16 from a clean
checkout of commit f1dbdd5 in an empty build folder, on a newly
provisioned machine (15 cores, 48 GB). Detailed routes run at the
default ``ROUTE_THREADS=12``. It is the first layout of the mended RTL
(four port-rule mends, commits 723319d to af7c2ab) and the first with
two changes to the flow:

- The ``shift`` constraints no longer hold ``test_mode`` at 1. OpenSTA
  passes no clock edge through an ICG whose SE is a constant 1, so in
  run J about four fifths of the registers were untimed in ``shift``, in
  sign-off as well as in the flow's own checks. ``test_mode`` is now
  timed as a test input, and the tree, global-route and ECO stages
  repair hold in ``shift`` on the same file that sign-off reads.
- The tree stage's second copy of a wide gate part no longer sits beside
  its gate. Gate and copy each move to the centre of their own half of
  the registers, since run J's only sign-off miss (64 ps of clock-pin
  slew at TT) came from a copy 20 um from its registers, with 30 ps of
  it on the copy's own leaf wire (runs/leaf_stage.rst).

The bench of commit f1dbdd5 is the one before the port rule cases and
the workload run at the specification's latencies; those came after the
run started and change no file that the layout reads.

Course of the run
-----------------

.. list-table::
   :header-rows: 1

   * - stage
     - base revision
     - final revision
   * - synthesis, floorplan, placement, scan (both side by side)
     - 23:16 to 23:53
     - 23:16 to 23:53
   * - tree stage
     - 23:53 to 00:30
     - 23:53 to 00:29
   * - global route, second repair
     - 00:30 to 01:44
     - 00:29 to 01:45
   * - detailed route
     - 01:50 to about 03:15, 0 markers after 10 iterations
     - waits for the route lock until the base revision's ends

Figures up to global routing
----------------------------

.. code-block:: text

                                      base revision       final revision
   cells after synthesis              86,664              84,533
   flip-flops after synthesis         25,308              25,153
   placement: utilization             47.9%               47.1%
   placement: setup WNS / hold, SS/FF +0.2 / +9.6 ps      +0.6 / +9.4 ps
   tree: gate copies, wide parts      1,729 and 239       1,731 and 237
   tree: hold cells func / shift      9,676 / 19          9,353 / 33
   tree: setup WNS / TNS              -25.6 / -31.8 ps    +0.4 / 0.0 ps
   global route: WNS / TNS            -128.2 / -1,222 ps  -239.1 / -962 ps
   second repair: WNS / TNS           -0.3 / -0.3 ps      0.0 / 0.0 ps
   second repair: rounds              1                   2
   hold at FF after second repair     +8.5 ps             +8.7 ps
   overflow                           0                   0

The mends add 1,483 cells and 170 flip-flops to synthesis (85,181 and
25,138 in run J). Most of it is the turn-taking picks over tracker
entries. Each pick is a masked and an unmasked first-one pick side by
side, nine levels of two-input logic against six, and a synthesis of the
block alone had put the memory command registers at -8.2 ps against
+141.0 ps before. At placement the block met setup, so the picks did not
set the worst paths.

Timing the registers behind clock gates in ``shift`` cost little: the
tree's hold repair in ``shift`` added 19 and 33 cells, against 9,676
and 9,353 in ``func``. The landing check's ``check_setup`` now runs in
full in both modes and is clean on a trial global placement of the RTL
before the mends.

Global routing read far worse than in run J (base -128.2 ps against
-53.0, final revision -239.1 against -2.5). The worst paths end at the
enables of the buffer tag gates, whose copies spread over most of the
tag array. A gate with eight or fewer copies gets no enable tree of its
own, so its enable net is buffered by design repair alone. In the final
revision's worst path (``u_vb_tags.g_set[34].g_tag[1]``) the enable
logic sits at x = 48 um and the six copies between x = 96 and 220 um, and
one wire buffer drove 145 fF with a 432 ps stage after it:

.. code-block:: text

     5  145.4   35.9   36.4 1160.8 v wire25252/Y (BUFx8_ASAP7_75t_SL)
     2    8.1   60.2  432.2 1593.0 v wire25248/Y (BUFx12f_ASAP7_75t_SL)
                60.4    3.4 1596.3 v u_vb_tags.g_set[34].g_tag[1].u_tag_gate.u_icg_5_3/ENA (ICGx5_ASAP7_75t_SL)
                            -239.1   slack (VIOLATED)

The second repair, which repairs design on the final global routes
before timing, took both revisions back to within a third of a
picosecond, so the flow was left as it is. Whether the moved gates of
wide parts lengthened these enable nets was not measured: the gate and
its split copy move by half the width of their part at most, and the
nets in question reach over more than 100 um.

Detailed routing (base revision)
--------------------------------

The base revision's detailed route ended with no marker after ten
iterations, 1 h 20 min at 12 threads, peak 25.0 GB:

.. code-block:: text

   iteration:  0       1       2       3    4   5   6   7   8   9
   markers:    54,647  12,701  10,834  663  88  22  14  13  13  0

Second session: routes, ECO and GDS
-----------------------------------

The build folder of run K was kept on the same machine. The base
revision's detailed route of the first session had ended its tenth
iteration with no marker, but was stopped in its post-processing by the
end of that session, before it wrote its database; every earlier stage
of both revisions was kept. The checkout was moved to commit 83a8777,
whose flow scripts, constraints, RTL, patches and design files equal
f1dbdd5's (the bench, the documents and the records differ), so every
stage up to the second repair was up to date by content.

``make signoff THREADS=4`` started at 03:43 and took up the base
revision's detailed route. Its make processes were then stopped, with
the route left running, for two reasons. The sign-off runs must write
the record (``--record``): runs/signoff.csv holds run J's figures, which
the mends and the workload run at the specification's latencies have
moved (79 requests per 100 cycles against 100, and slacks of a fraction
of a picosecond), so a run that compares with it fails ``record``. And
sign-off reads signoff/pending when it starts, so the clock-pin slew rows
of run J had to be settled on the final database first. The rest ran as
separate commands in the same checkout:

.. code-block:: text

   make fwd-final THREADS=4                                   (final revision, route to GDS)
   make build/flow/final.gds THREADS=4                        (base revision, ECO to GDS)
   make signoff-level THREADS=6 SIGNOFF_ARGS=--record         (base revision)
   make fwd-signoff THREADS=8 SIGNOFF_ARGS=--record           (final revision)

Base revision. The detailed route ran again from the second repair's
database, 03:43 to 05:14, and repeated the first session's route marker
for marker (12 threads): pin access 11 min 29 s, the route 1 h 17 min
(12 h 50 min of processor time), peak 25.2 GB, 1,226,625 um of wire.

The in-place ECO on the routed extraction:

.. code-block:: text

                                     routed   after ECO
   func setup WNS, SS (ps)            -22.7       +0.2
   func setup TNS, SS (ps)           -142.8        0.0
   func hold WNS, FF (ps)              -8.6        0.0
   shift setup WNS, SS (ps)          +259.5     +259.5
   shift hold WNS, FF (ps)             -8.6        0.0
   threshold swaps in place              35  (14 for setup, 21 for hold)
   new, moved or removed cells            0

The 29 setup endpoints were victim-buffer tag snapshot registers
(``u_vb_tags.snap_tag_q``). Most of the hold swaps moved memory read-data
pin registers (``u_mem_port.rdata_pin_q``) from L to R flavour. GDS at
06:03.

The project's own checks on the base revision's final database, from
``make signoff-level`` beside the sign-off run:

.. code-block:: text

   clk at SS on final: insertion delay 340.1 ps, skew 75.2 ps over 25235 pins   PASS
   clk at FF on final: insertion delay 255.0 ps, skew 69.1 ps over 25235 pins   PASS
   PASS utilization 53.3 % within 42 to 56 %
   PASS SLVT 6.3 % of 114657 cells, at most 25 %
   SCAN SHIFT PASS: 17 chains, 1897 cycles
   FOUR-STATE PASS: 12 control outputs known in 532 checks

Insertion delay and skew are 8.1 ps and 3.3 ps later than run J's at SS
and within 10 ps and 5 ps of their limits. The clock pins number 167 more
than in run J's (25,068); synthesis of the mended RTL has 170 more
flip-flops.

Clock-pin slew at TT. Before the sign-off run, one OpenSTA session read
the final database at TT with the ``func`` constraints, propagated
clocks and the kit's extraction rules, the way the ECO extracts: the
worst clock pin read 51.3 ps (``u_vb_tags.g_set[23].g_tag[2].tag_q[15]``),
against 63.972 ps on sign-off's extraction in run J. That session is
not a project check, and its script is not in the repository; the
figure that counts is sign-off's ``clocks``. On that reading the four
clock-pin slew rows of run J were taken out of signoff/pending before
the sign-off runs, for both revisions.

The layout picture runs/etawah_ha_final.png is run K's base revision
final database (``make final-picture``).

Not yet run
-----------

At the commit that adds this section, the base revision's complete
sign-off run and the final revision's detailed route (started 05:15,
5 markers after iteration 6), ECO, GDS and sign-off run had not ended.
