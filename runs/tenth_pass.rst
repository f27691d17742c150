Tenth pass: run L
=================

Run L lays out both revisions again with three changes that sign-off of
run K asked for (runs/ninth_pass.rst): ``shift`` constraints that bound
``test_mode`` as a static input, flow sessions that switch between the
modes without keeping the other mode's case analysis, and a clock tree
stage that splits tag gate parts which run K's final revision left whole.
The RTL, the patches of the final revision and the floorplan are run K's.

Shift constraints
-----------------

Run K timed ``test_mode`` in ``shift`` as a test input on ``clk`` with
2,250 ps of input delay. Its paths reach the AHB slave through the reset
select of the ``hclk`` reset synchronizer, so they fell under the 1,176 ps
clock-crossing bound, and its paths to the ``clk`` outputs kept 500 ps.
Sign-off read -4.020 ns (base) and -4.072 ns (final revision) at SS:

.. code-block:: text

   Startpoint: test_mode (input port clocked by clk)
   Endpoint: ahb_hreadyout (output port clocked by hclk)
                              2.2500    2.5713 v input external delay
                              1.1760    1.1760   max_delay
                             -2.2500   -1.0740   output external delay
                                       -4.0201   slack (VIOLATED)

``test_mode`` is 1 for the whole mode, so none of its paths switches while
the chains shift. The ``shift`` constraints now give it a zero input delay
from the clock's source, a 1,176 ps ``set_max_delay -ignore_clock_latency``
and no hold check, as for the asynchronous resets, and make its paths to
the output ports false. A first try kept the port budget's reference to
the mean clock arrival: the bound then started 308 ps late and the paths
into the tracker's synchronous resets read -101 ps at SS on placement
parasitics, since the reset select drives every core register. A case
analysis is still not possible: OpenSTA passes no clock through the kit's
ICG with its SE pin at a constant 1.

The flow did not see the miss because its stages read ``func.sdc`` and
then ``shift.sdc`` in one OpenSTA session, and ``read_sdc`` adds to what is
there. ``func``'s case analysis of ``test_mode`` at 0 stayed in force in
``shift``, and ``shift``'s resets at 1 stayed in force in a later ``func``.
flow/modes.tcl now lifts every mode's case analysis before it reads a mode.
On run K's base database with placement parasitics:

.. code-block:: text

   shift constraints   session                          worst setup   worst hold
   first try           shift.sdc alone                    -101.0 ps      +6.8 ps
   first try           func.sdc, then shift (read_mode)   -100.9 ps      +6.8 ps
   final form          shift.sdc alone                    +207.4 ps      +6.8 ps

Checked on run K's base revision final database at commit 5a46b8b, before
run L: ``signoff run --early`` passes ``sdc``, ``constrained`` and
``exceptions`` ("timed by set_max_delay alone, with no port budget:
hresetn, rst_n, test_mode"), and ``signoff run --only
slack,sdc,constrained,exceptions,clocks`` (two cores, 3 h 20 min) passes
``sdc``, ``constrained``, ``exceptions``, ``clocks`` and every ``slack``
item; its only failure is the pending row of the old miss, under which
nothing fails any more.

.. code-block:: text

                        setup       hold
   shift, SS        +156.3 ps   +20.6 ps   test_mode to u_tracker.slot_pick_q[10]
   shift, TT        +424.9 ps    +8.9 ps
   shift, FF        +558.7 ps     0.0 ps

Clock-pin slew at TT
--------------------

On its own extraction with the kit's rules and TT Liberty, run K's final
revision read 77.25 ps on one clock pin and 68.15 ps on the next, with 13
pins over 60 ps; the base revision read 51.348 ps, as sign-off did. Two
causes:

- The read-queue slot gate ``u_mem_port.u_read_queue.g_slot[1].u_slot_gate``
  hung straight on a branch net of the tree, beside nine leaf buffers, and
  took its slow edge (77.3 ps). In the base revision it sat on a leaf net
  at 15.0 ps. The tree stage now gives such a pin a copy of one of the
  net's leaf buffers, at the pin.
- Tag gate parts of 13 to 17 registers within 22 to 26 um were kept whole
  by the split rule, which splits only parts wider than 40 um. Their leaf
  wire (14 to 21 fF behind a gate edge of 24 to 36 ps) gave 55 to 68 ps.
  In the base revision the same groups were placed wider and were halved.
  Parts of more than 12 registers over more than 20 um are now split as
  well.

.. code-block:: text

   worst TT clock-pin slew of a gate part, both revisions of run K
   registers   spread       worst pin
   6 to 9      20 to 25 um  48.0 ps
   6 to 9      25 to 30 um  51.3 ps
   13 or more  up to 20 um  45.9 ps
   13 or more  over 20 um   68.2 ps

Base revision rtl check
-----------------------

Sign-off's ``rtl`` fails on run K's base revision and passes on its final
revision. The RTL registers with no partner in the netlist are exactly
those that synthesis merged with an identical register of another unit,
and every failing point reads one of them:

.. code-block:: text

   RTL register (no partner)                  netlist keeps
   u_vb_tags.flag_set_q, u_vb_data.p1_set_q   u_tracker.drain_event_set_q[0]   (all load slot_set)
   u_vb_data.p2_set_q                         drain_event_set_q[1]
   u_vb_tags.request_set_q                    request_line_q[5:0]
   u_tracker.drain_event_q[0]                 u_vb_tags.flag_drain_q
   u_send_pick.turn_q[1]                      send_pick_q[0]
   reg_rdata[30], ahb_hrdata[30]              bit 26 of each (only BLOCK_ID sets either)

The synthesis stamp and the check read the same sources and parameters,
and the final revision's netlist holds the same merges, yet its check
pairs them. Run again at ``patience = 8`` on the same database, the check
failed the same way in 15 minutes, so it is not a time-out.

Synthesis now sets ``keep`` on every flip-flop before generic synthesis,
so that identical registers of different units stay apart. The rtl check
(``signoff run --only rtl``) was run on the synthesised netlists alone, each
read into a floorplan database:

.. code-block:: text

                              flip-flops   cells    rtl check
   run K's synthesis          25,308       86,664   fails: 234 registers, 54 macro inputs, ahb_hrdata[30] (871 s)
   flip-flops kept apart      25,350       86,535   passes every item (956 s)

Run L kept run K's synthesis, so its base revision would have failed
``rtl`` the same way. It was stopped in global routing, and run M starts
from synthesis.

Runs L and M
------------

Run L started at 15:29 from commit 5a46b8b in a copy of run K's build
folder, so synthesis and the floorplans were kept by content and global
placement onwards ran again (global placement, placement and scan
stitching now stamp only the ``func`` constraints, which is all that they
read, but their stamps changed with the list). The checkout was moved to
commit 12bf0fc, with the clock tree change, before the tree stage began
at 16:01. Both make commands ran at ``THREADS=8``.

.. code-block:: text

                                       run K base   run L base   run K final   run L final
   gate copies for wide parts          239          326          237           333
   gates on branch nets given a leaf   --           0            --            1
   tree: hold cells func / shift       9,676 / 19   9,736 / 19   9,353 / 33    9,417 / 34
   tree: setup WNS, SS                 -25.6 ps     -25.7 ps     +0.4 ps       -1.0 ps
   tree: hold WNS, FF                  +8.2 ps      +8.2 ps      +9.7 ps       +9.1 ps
   tree: latest clock arrival, SS      334.3 ps     334.3 ps     334.4 ps      337.4 ps

The tree stage's own figures are on placement parasitics. Run L was
stopped at 17:18 in global routing, when the rtl finding above called for
a new synthesis.

Run M is ``make build/flow/floorplan.odb``, then ``make
build/flow/final.gds`` and ``make fwd-final`` side by side, all at
``THREADS=4`` as in run K, started at 17:18 from commit 6657982 in an
empty build folder.

.. code-block:: text

                                       run M base    run M final
   flip-flops after synthesis          25,350        25,201
   cells after synthesis               86,535        84,684
   placement: utilization              47.7%         47.0%
   tree: gate copies, wide parts       1,796 / 352   1,733 / 299
   gates on branch nets given a leaf   0             0
   tree: hold cells func / shift       9,922 / 39    9,786 / 22
   tree: setup WNS / TNS, SS           -83.3 ps / -25,576 ps   -37.2 ps / -1,132 ps
   tree: hold WNS, FF                  +9.6 ps       +9.6 ps
   tree: latest clock arrival, SS      340.6 ps      318.1 ps

Both tree stages ended at 19:05 (47 and 48 minutes). The base revision's
tree ends far worse in setup than run K's (-25.6 ps, TNS -31.8 ps) and run
L's on the same tree stage. Its worst paths run from the snoop line
registers through the tag compare into the enables of buffer tag gates,
with a hold cell of 131 ps on the launch register's output and 338 ps of
slew at the gate enable behind a wire buffer driving seven copies (41 fF):

.. code-block:: text

     3    4.3   57.8   83.0  370.5 v snoop_line[22]_reg/QN (SDFHx1_ASAP7_75t_L)
     1    1.5   47.7  131.4  501.9 v hold36527/Y (HB4xp67_ASAP7_75t_R)
     7   41.0   16.9   38.8 1272.6 v wire26109/Y (BUFx16f_ASAP7_75t_R)
               338.2  112.8 1385.3 v u_vb_tags.g_set[42].g_tag[0].u_tag_gate.u_icg_3_split/ENA (ICGx4_ASAP7_75t_SL)
                             -83.3   slack (VIOLATED)

These enable nets are what global routing's design repair and second
repair took back to within a third of a picosecond in run K. Global
routing of run M started at 19:05 for both revisions.

Shift with the present constraints on run K's layouts
-----------------------------------------------------

Sign-off's timing checks were run on run K's final revision database with
the ``shift`` constraints of commit 0ea4bf0 (``signoff run
signoff/etawah_ha_fwd.toml --only slack,sdc,constrained,exceptions,clocks
-j 3`` in a folder of its own). ``slack`` passes 37 of its 39 items; the two
that fail are the final revision's hold at FF in both modes, -4.557 ps on 14
endpoints, which is run K's pending row and is not a ``shift`` path. The
figures, worst of each report (the run took 3 h 41 min, most of it in the
exception audit):

.. code-block:: text

   final revision, run K     setup       hold
   func, SS              +2.9 ps    +15.6 ps
   func, TT            +212.3 ps     +8.8 ps
   func, FF            +278.3 ps     -4.6 ps   mc_rdata[137] to u_mem_port.rdata_pin_q[137] (pending)
   shift, SS           +249.9 ps    +15.6 ps
   shift, TT           +543.2 ps     +8.8 ps
   shift, FF           +680.3 ps     -4.6 ps   the same 14 endpoints (pending)

``sdc``, ``constrained`` and ``exceptions`` pass, as on the base revision.
``clocks`` passes 14 of its 16 items and fails clock-pin slew at TT in
both modes at 68.153 ps on 12 of 25,153 pins, run K's other pending row of
this revision. Under the present constraints nothing fails on run K's final
revision that is not already in signoff/pending.

The hand-off views of both revisions were written from run K's final
databases with the same constraint files (``make views`` and the final
revision's views target, each with ``-o`` on the final GDS so that the
present flow did not rebuild run K's layout; ``THREADS=2 VIEWS_JOBS=2``).
Every view was read back: 90 PASS, 0 FAIL for each revision (41 and 46
minutes). The ``shift`` views now time the registers behind clock gates;
their own timing reports, read from the written SPEF:

.. code-block:: text

                        shift setup   shift hold   func setup   func hold
   base, SS               +156.32 ps    +20.64 ps     +0.19 ps   +20.64 ps
   base, FF               +558.74 ps     +0.01 ps   +208.74 ps    +0.01 ps
   final revision, SS     +249.86 ps    +15.60 ps     +2.87 ps   +15.60 ps
   final revision, FF     +680.25 ps     -4.56 ps   +278.33 ps    -4.56 ps  (14 endpoints, pending)

These are run K's layouts, of the present RTL but not of the present flow
and synthesis; the views and sign-off of run M replace them once it is
routed.

Run M, global routing
---------------------

Run M's make commands were stopped with their session in global routing
and started again in the same build folder; the stamps kept every stage up
to the clock tree. The final revision ran global routing with the stage as
it was at commit 6657982. The base revision's first global routing failed:

.. code-block:: text

   base, global routing     setup WNS   setup TNS     endpoints   removed buffers
   before repair            -203.2 ps   -25,504 ps    3,412
   setup repair, pass 1294  -569.0 ps   -66,032 ps    3,412       108
   setup repair, end        -526.9 ps   -74,742 ps    542         108

Hold repair then found 998 endpoints at -31.2 ps and could insert one
buffer, since every path it might slow already missed setup. The reroute
after repair reported congestion (GRT-0115) but wrote no congestion
report, so the stage's overflow check read none; the stage stopped at its
report step, where global-route parasitics were not available (EST-0005).
The worst paths at the start run from the snoop line registers through the
tag compare into the enables of tag gate copies, over a buffer tree of 52
and 26 loads and four wire buffers, with the 131 ps hold cell that the
tree stage put on the launch register's output. The base revision's
repair removed 108 buffers, against 12 in run K's base revision (-96 ps to
-128 ps) and 25 in run M's final revision (-143 ps to -159 ps); each
removal joins two routed nets into one that the incremental router routes
again after the repair has judged the move.

Global routing's setup repair now removes no buffers (commit 7205f72). The
base revision was run again from its tree database with that change, in a
copy of the stage that differs from the commit only by its comment:

.. code-block:: text

                                   run M base   run M final   run K base   run K final
   before repair                   -203.2 ps    -143.1 ps     -96.0 ps     -118.3 ps
   after setup repair              -35.9 ps     -158.8 ps     -128.3 ps    -239.0 ps
   hold repair, buffers            603          513           458          423
   end of stage (final routes)     -62.7 ps     -22.3 ps      -128.2 ps    -239.1 ps
   end of stage, TNS               -3,527 ps    -155 ps       -1,222 ps    -962 ps
   second repair, round 1          -23.4 ps     -25.9 ps      -0.3 ps      -16.4 ps
   second repair, round 2          -1.0 ps      --            --           0.0 ps
   hold after the second repair    +0.4 ps      +7.9 ps       +8.5 ps      +8.7 ps

The final revision's second repair read -22.2 ps before its first round
and -25.9 ps after it, and the stage kept the round: it stops when a round
does not gain, but keeps that round's result. The base revision's second
repair, which repairs no hold, left hold at +0.4 ps against a margin of 10
ps; the ECO's hold swaps work on the routed extraction. Its global routing ran
without the change above, so the two revisions of run M are not of one
flow in that stage; a layout of both from the committed flow needs the
final revision's global routing again.

Run M, detailed routing and ECO
-------------------------------

.. code-block:: text

                                       run M final
   detailed route                      0 violations after 5 iterations, 1 h 17 min at 12 threads
   routed, own extraction: func setup  -21.3 ps (TNS -178.2 ps)
   routed, own extraction: hold, FF    -3.7 ps
   ECO in place                        31 threshold swaps, 11 of them for hold, no register swap
   after the ECO: func setup, SS       +1.1 ps
   after the ECO: hold, FF             +0.1 ps (both modes)
   after the ECO: shift setup, SS      +188.3 ps

The final revision's final database and GDS were written 2 h 27 min
after its detailed routing began. The project's own checks on it, run
as the sign-off target runs them (``CLOCK_STAGE=final`` and the final
netlist with the tree stage's chain table):

.. code-block:: text

   check                   run M final revision
   clock tree, SS          insertion delay 337.2 ps (at most 350), skew 71.5 ps (at most 80): PASS
   clock tree, FF          insertion delay 247.8 ps, skew 59.3 ps: PASS
   utilization             52.5 % (42 to 56 %): PASS
   SLVT share              8.4 % of 111,465 cells (at most 25 %): PASS
   scan shift              17 chains, 1,890 cycles on the final netlist: PASS
   four-state              12 control outputs known in 532 checks: PASS

The layout picture runs/etawah_ha_fwd_final.png is now this final database
(``make final-picture`` on the final revision's build folder). The picture
in the README stays run K's base revision until run M's base revision is
routed.
