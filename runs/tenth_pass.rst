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
