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

Final revision: route, ECO and GDS
----------------------------------

The final revision's route took the lock when the base revision's ended,
05:15 to 06:41 (12 threads): pin access 11 min, the route 1 h 13 min
(12 h 24 min of processor time), peak 24.4 GB, 1,174,963 um of wire.

.. code-block:: text

   iteration:  0       1       2      3    4   5  6  7
   markers:    53,915  11,249  9,196  478  33  5  5  0

The in-place ECO on the routed extraction:

.. code-block:: text

                                     routed   after ECO
   func setup WNS, SS (ps)            -14.4       +2.9
   func setup TNS, SS (ps)           -108.9        0.0
   func hold WNS, FF (ps)             -13.2       -5.0
   shift setup WNS, SS (ps)          +249.9     +249.9
   shift hold WNS, FF (ps)            -13.2       -5.0
   threshold swaps in place              56  (20 for setup, 36 for hold)
   new, moved or removed cells            0

Hold stays at -5.0 ps. One OpenSTA session at FF on the same
extraction, with the ``func`` constraints alone, lists the worst hold
endpoints: memory read-data pin registers fed from ``mc_rdata``
(``u_mem_port.rdata_pin_q[137]`` at -4.6 ps, then bits 131, 134, 139)
and write-data skid registers (``u_mem_port.wdata_skid_q[164]`` at
-3.8 ps). On the worst path three hold cells already of the slowest
flavour (HB4xp67, BUFx2, BUFx2, all R) stand between the port and the
register, and the register's clock arrives 261.9 ps at FF against a port
budget counted from a mean of 201.1 ps. The in-place ECO swaps only a
cell's threshold flavour, so it has nothing left to swap here; the
repair needs new hold cells and a routing ECO, which this run did not
make. After the second repair at global routing, hold read +8.7 ps at worst. GDS at
07:22. The layout picture runs/etawah_ha_fwd_final.png was this final
database (scripts/layout_picture.tcl run on it directly) until run M's
final revision replaced it (runs/tenth_pass.rst). The hold miss is in signoff/pending with the ECO's figure.

Clock-pin slew at TT, final revision. The same OpenSTA session as for
the base revision, run on the final revision's final database beside its
sign-off run, reads 68.2 ps at worst on a register clock pin
(``u_vb_tags.g_set[8].g_tag[3].tag_q[15]``), with tag registers of sets
8, 38 and 61 from 62.3 to 68.2 ps, and 77.3 ps on the clock pin of a
read-queue slot gate (``u_mem_port.u_read_queue.g_slot[1].u_slot_gate``).
The final revision's rows for clock-pin slew had been taken out of
signoff/pending with the base revision's before its sign-off run
started, so that run's ``clocks`` is expected to fail rather than read
open; the rows are back in signoff/pending with this figure. Why the
final revision's tag leaves read 17 ps more than the base revision's
was not looked into.

Sign-off runs
-------------

Base revision: ``make signoff-level THREADS=6 SIGNOFF_ARGS=--record``
from 06:09 (``signoff run signoff/etawah_ha.toml -j 6 --record``).
Final revision: ``make fwd-signoff THREADS=10 SIGNOFF_ARGS=--record``
from 07:34 (``-j 10``), with the final revision's hold row added to
signoff/pending before it started.

Base revision, the complete run (06:09 to 09:00):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 104 s
   PASS  design       14 of 14 items passed, 106 s
   PASS  structure    7 of 7 items passed, 149 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 788 s
   PASS  bench        16 of 16 items passed, 1323 s
   PASS  grid         7 of 7 items passed, 1585 s
   PASS  coverage     3 of 3 items passed, 1790 s
   PASS  placement    4 of 4 items passed, 1809 s
   PASS  crossings    7 of 7 items passed, 1818 s
   PASS  lvs          7 of 7 items passed, 3393 s
   PASS  gatesim      24 of 24 items passed, 3432 s
   FAIL  rtl          3 of 6 items passed, 4164 s
           fail outputs: 1 of 1372 outputs differ from the RTL: ahb_hrdata[30]
           fail registers: 241 of 24935 registers' next states differ from the RTL: u_vb_tags.g_set[0].dirty_q, u_vb_tags.g_set[0].valid_q, ... and 236 more
           fail macros: 54 of 749 macro inputs differ from the RTL: u_vb_data.u_vb_check.u_macro/addr_in[2], ... and 49 more
   PASS  drc          3 of 3 items passed, 4274 s
   PASS  mutants      2 of 2 items passed, 4347 s
   PASS  macros       11 of 11 items passed, 4402 s
   PASS  parasitics   3 of 3 items passed, 4504 s
   PASS  electrical   13 of 13 items passed, 4504 s
   FAIL  slack        33 of 39 items passed, 4515 s
           fail output_setup/shift/SS: -4.0201 ns (at least 0), test_mode to ahb_hreadyout; 12 of 1323 endpoints miss, by 9.003 ns in all
           fail setup/shift/SS: -1.9266 ns (at least 0), test_mode to u_ahb_slave.state_q[0]_reg/D; 20 of 56053 endpoints miss, by 36.9 ns in all
           fail output_setup/shift/TT: -3.84 ns (at least 0), test_mode to ahb_hreadyout; 5 of 1323 endpoints miss, by 7.691 ns in all
           fail setup/shift/TT: -1.697 ns (at least 0), test_mode to u_ahb_slave.state_q[0]_reg/D; 20 of 56053 endpoints miss, by 32.79 ns in all
           fail output_setup/shift/FF: -3.7426 ns (at least 0), test_mode to ahb_hreadyout; 2 of 1323 endpoints miss, by 7.481 ns in all
           fail setup/shift/FF: -1.572 ns (at least 0), test_mode to u_ahb_slave.state_q[0]_reg/D; 20 of 56053 endpoints miss, by 30.58 ns in all
   PASS  corners      11 of 11 items passed, 4515 s
   PASS  power        4 of 4 items passed, 4673 s
   PASS  exceptions   3 of 3 items passed, 8520 s
   PASS  constrained  19 of 19 items passed, 8524 s
   PASS  clocks       16 of 16 items passed, 8524 s
   PASS  sdc          23 of 23 items passed, 8528 s
   PASS  ir           2 of 2 items passed, 8923 s
   PASS  routing      5 of 5 items passed, 9832 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        5 of 6 items passed, 0 s
           fail bench_req_rate_pct: 79 (at least 100) [open: ...]
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL etawah_ha (not signed off): 25 passed; failed: rtl, slack; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its other figures (report): clock-pin slew at TT 51.348 ps at worst
(``u_vb_tags.g_set[23].g_tag[2].tag_q[15]``, the pin and figure of the
own reading above), so run J's only miss is mended by the tree stage's
new placement of split copies; clock skew 75.2 ps; static drop 1.54%
(9.69 mV); 99.8 mW; 1.227 m of wire; 112,402 timed endpoints and 11
exceptions over 548 endpoints. The 18 figures replace run J's in
runs/signoff.csv, among them setup -4.020 ns (the ``shift`` miss) and
the request rate 79.

Worst slack read from the run's timer tables, in ns: ``func`` setup
+0.000185 at SS and hold +0.000008 at FF (both modes); ``shift`` setup
-4.020 at SS, -3.743 at FF. ``func`` passes with a fraction of a
picosecond, as in run J: the ECO stops at a zero target on its own
extraction.

Shift setup. Every failing path starts at ``test_mode``. The ``shift``
constraints now time ``test_mode`` as a test input on ``clk`` with
2250 ps of input delay. It reaches the AHB slave's registers and
``ahb_hreadyout`` and ``ahb_hresp`` (``hclk``), where the 1176 ps bound
on every ``clk`` to ``hclk`` crossing applies on top of that input
delay, and it reaches ``clk`` outputs (``fab_dat_in_credit``,
``fab_rsp_out_valid`` and others) with 500 ps left between the two
port budgets. The flow's own ``shift`` figures (+259.5 ps after the ECO)
did not show these paths. Its stages read ``constraints/func.sdc`` and
then ``constraints/shift.sdc`` in one session, and OpenSTA keeps
constraints across ``read_sdc``, so the case analysis of ``func`` on
``test_mode`` stays in force in the flow's ``shift`` timing. One
OpenSTA session on the base revision's final database, without
parasitics, shows it: with both files read in that order, no path from
``test_mode`` and a worst ``shift`` slack of +367.7 ps; with
``constraints/shift.sdc`` alone, -3,810.8 ps to ``ahb_hreadyout``. The
miss needs a change to the ``shift`` constraints (``test_mode`` is held
for the whole mode, so its paths do not run at the shift clock) and the
flow's ``shift`` sessions must start from the ``shift`` constraints
alone; both change the layout's inputs from global placement on, and
neither was made in this run. The ``shift`` items are in
signoff/pending.

RTL against the final netlist. ``equiv`` proves the final netlist equal
to the synthesised one, so the gap is between the RTL and synthesis.
The check's listing holds 128 registers that differ, 113 unmatched
registers, 54 unmatched macro inputs and ``ahb_hrdata[30]``, 301
undecided registers and 18 undecided macro inputs. 544 register names
stand only in the final netlist and 572 only in the RTL: the valid and
dirty flags of every buffer set (``u_vb_tags.g_set[*].valid_q`` and
``dirty_q``) and ``u_tracker.send_pick_q`` stand on both lists under the
same names, and the RTL alone holds ``drain_set``,
``u_vb_data.p1_set_q``, ``p2_set_q``, ``u_vb_tags.flag_set_q``,
``reg_rdata[30]``, ``ahb_hrdata[30]`` and one bit of
``u_tracker.u_send_pick.turn_q``, which the synthesised netlist does
not hold under these names.
The cause was not found in this session; run J's netlist, of the RTL
before the mends, passed the same check. The item is in
signoff/pending.

Final revision, as reported so far (``-j 10``, from 07:34; the run read
signoff/pending with the final revision's hold row and without the
``shift`` and clock-pin slew rows, which were written later):

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 76 s
   PASS  structure    7 of 7 items passed, 100 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 168 s
   PASS  placement    4 of 4 items passed, 267 s
   PASS  crossings    7 of 7 items passed, 316 s
   PASS  frozen       4 of 4 items passed, 475 s
   PASS  lvs          7 of 7 items passed, 926 s
   PASS  equiv        6 of 6 items passed, 1364 s
   PASS  grid         7 of 7 items passed, 1562 s
   PASS  coverage     3 of 3 items passed, 1588 s
   PASS  bench        16 of 16 items passed, 1840 s
   PASS  gatesim      24 of 24 items passed, 2313 s
   PASS  electrical   13 of 13 items passed, 2560 s
   PASS  parasitics   3 of 3 items passed, 2566 s
   FAIL  slack        31 of 39 items passed, 2575 s
           fail output_setup/shift/SS: -4.0716 ns (at least 0), test_mode to ahb_hreadyout; 9 of 1323 endpoints miss, by 8.659 ns in all
           fail setup/shift/SS: -2.0185 ns (at least 0), test_mode to u_ahb_slave.state_q[0]_reg/D; 20 of 55743 endpoints miss, by 37.92 ns in all
           fail output_setup/shift/TT: -3.8758 ns (at least 0), test_mode to ahb_hreadyout; 2 of 1323 endpoints miss, by 7.751 ns in all
           fail setup/shift/TT: -1.7575 ns (at least 0), test_mode to u_ahb_slave.state_q[0]_reg/D; 20 of 55743 endpoints miss, by 33.5 ns in all
           fail output_setup/shift/FF: -3.7672 ns (at least 0), test_mode to ahb_hreadyout; 2 of 1323 endpoints miss, by 7.533 ns in all
           fail setup/shift/FF: -1.6137 ns (at least 0), test_mode to u_ahb_slave.state_q[0]_reg/D; 20 of 55743 endpoints miss, by 31.1 ns in all
           fail hold/func/FF: -0.004557 ns (at least 0), mc_rdata[137] to u_mem_port.rdata_pin_q[137]_reg/D; 14 of 53382 endpoints miss, by 0.03987 ns in all [open: ...]
           fail hold/shift/FF: -0.004557 ns (at least 0), mc_rdata[137] to u_mem_port.rdata_pin_q[137]_reg/D; 14 of 55740 endpoints miss, by 0.03987 ns in all [open: ...]
   PASS  corners      11 of 11 items passed, 2575 s
   PASS  macros       11 of 11 items passed, 2578 s
   PASS  drc          3 of 3 items passed, 2581 s
   PASS  power        4 of 4 items passed, 2589 s
   PASS  mutants      2 of 2 items passed, 2601 s
   PASS  rtl          7 of 7 items passed, 2970 s
           note: not a full proof: 72 of 77752 compare points rest on 20000 random cycles (live_count[0], live_count[1], live_count[2] and 69 more)

Worst slack from its timer tables, in ns: ``func`` setup +0.002874 at SS,
hold -0.004557 at FF; ``shift`` setup -4.072 at SS. Sign-off's hold
figure is 0.4 ps better than the ECO's own -5.0 ps. The same ``shift``
paths from ``test_mode`` fail as in the base revision. ``rtl`` passes on
the final revision, so its failure on the base revision is not common
to both netlists of the mended RTL.

Not yet run
-----------

At the commit that adds this section the final revision's sign-off run
had still to report ``exceptions``, ``constrained``, ``clocks``, ``sdc``,
``ir``, ``routing``, ``goals`` and ``record``; its record rows in
runs/signoff.csv are still run J's. The revision comparison and the
hand-off views were not run on run K. None of the four misses was
repaired: the ``shift`` miss needs a change to the constraints and to
the flow's ``shift`` sessions and a new layout from global placement;
the ``rtl`` miss needs its cause found; the final revision's hold and
clock-pin slew need new cells and a routing ECO or a new tree.
