Fourth pass: run F
==================

Run F starts from run E's routed databases of both revisions, which a
clean clone of commit 0a22b3c built (``patch_stage.rst``). The stages
up to detailed routing are unchanged since then, so run F differs from a
clean build only in the router's own run-to-run noise. Run F adds the
patch stage (``PATCH=1``) with leaf buffers in place of gate copies,
V1 keep-outs for the patch route, and the in-place ECO.

- Base revision: patch stage and patch route of commit 7ef477e (gate
  threshold 70 ps), ECO and final stage of the same commit.
- Final revision: patch stage of commit 3fbe361 (gate threshold 60 ps),
  patch route with the keep-outs, and the ECO with hold swaps of the
  same commit.

V1 corner spacing
-----------------

Run E's final revision had V1.S.2 markers in sign-off's ``drc`` (three in
the 107 windows that the deck samples out of 532; ``note: the deck ran
on 107 of the die's 532 windows``). The pending row had read that count
as the number of failing windows. For diagnosis we ran the deck's V1 rules alone
over the whole GDS in KLayout, outside the repository. They found seven, and every one is a router V1 next to a V1 of
an ``ICGx8DC_ASAP7_75t_SL`` clock gate::

   marker 126.743 144.009
     V1 (126.72,143.982;126.738,144) in VIA_VIA12
     V1 (126.748,144.018;126.766,144.036) in ICGx8DC_ASAP7_75t_SL

The gate carries V1s of its own at the ends of its M2 pins. The deck
wants 23 nm corner to corner between two V1s with M2 end caps, and the
technology LEF gives the router a cut spacing of 18 nm only, so the
router may put a V1 10 nm across and 18 nm up from the gate's. The patch
route now puts an obstruction on V1 over each of the gate's V1s, 5 nm
wider on every side, for the route only (``flow/via_keepout.tcl``): the
router keeps its 18 nm from the wider shape, and so 23 nm from the V1
itself. The base revision's patch route placed 38,589 such obstructions
and still routed clean, with the same first-pass count as run E (41,428
violations, against 42,151).

Patch stage
-----------

Round 2 split each clock gate whose registers saw more than 55 ps at SS
with a copy beside it, and the copies' routed nets made hold and skew
worse. Run F keeps each such gate and gives it two leaf buffers
(``BUFx8``, SLVT), one at the centre of each half of its registers.

.. code-block:: text

   base revision                  routed    patched (estimate)
   long-net buffers                    4
   leaf buffers                        6   (3 gates over 70 ps)
   cells new                         350
   slew violations, SS                58          1
   worst gate clock slew, SS       116.3       67.9
   func setup WNS, SS              -36.4      -51.1
   func hold WNS, FF                -4.5       10.0
   shift hold WNS, FF                0.4       10.2

The patch route took 47 minutes at 12 threads, with the final revision's
sign-off run beside it (41,428 violations in the first pass, none after
the ninth).

ECO
---

The in-place ECO on the base revision's patched route made 60 threshold
swaps (2 taken back for their shapes):

.. list-table::
   :header-rows: 1

   * - figure (own extraction)
     - run F routed
     - after the ECO (7ef477e)
     - after the ECO with hold swaps (3fbe361)
   * - setup WNS / TNS at SS, ``func``
     - -56.3 / -934.1 ps
     - -0.1 / -0.1 ps
     - -0.1 / -0.1 ps
   * - hold WNS at FF, ``func``
     - -4.1 ps
     - -3.8 ps
     - +1.7 ps
   * - hold WNS at FF, ``shift``
     - +8.0 ps
     - +8.0 ps
     - +8.0 ps
   * - slew violations at SS
     - --
     - 1 pin (``_105839_/A``, 359.1 ps)
     - not read

The patch's hold repair had reached +10 ps on its estimate, but one scan
link into a register below the new leaf buffers of ``g_set[42].g_tag[2]``
came out at -3.8 ps once routed. Its path has no cell left to slow down
but the launch register, since the hold buffer on it is already RVT::

   30.4  226.2 v u_vb_tags.g_set[14].g_tag[0].tag_q[1]_reg/QN (SDFHx1_ASAP7_75t_L)
   46.7  272.9 v hold25910/Y (HB4xp67_ASAP7_75t_R)
    0.1  273.0 v u_vb_tags.g_set[42].g_tag[2].tag_q[3]_reg/SI (SDFHx1_ASAP7_75t_L)
               -3.8   slack (VIOLATED)

The ECO now mends such misses in place as well (commit 3fbe361): for each
failing hold path it gives the cell with the most setup slack at SS, the
launch register included, the next slower flavour, if 10 ps of setup
slack stay and the endpoint gains. On the base revision's patched route
it made one swap::

   eco: hold swap u_vb_tags.g_set\[14\].g_tag\[0\].tag_q\[1\]_reg SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R,
        u_vb_tags.g_set[42].g_tag[2].tag_q[3]_reg/SI -3.8 to 4.4 ps

That trial ran in a scratch folder on the same ``patch.odb``, followed by
the ECO's reports and the final stage. Sign-off's ``slack`` alone
(``--only slack``) read that database with hold met and the setup miss
unchanged::

   OPEN  slack        38 of 39 items passed, 1290 s
           fail setup/func/SS: -0.000114 ns (at least 0), snoop_line[19]_reg/QN to u_vb_tags.g_set[16].g_tag[0].u_tag_gate.u_icg_2_3_2/ENA
   figures: period_ns=1.176 setup_slack_ns=-0.000114 hold_slack_ns=0.0017

The base revision's complete sign-off run below read the final database
of commit 7ef477e, without the swap.

The remaining slew pin is the input of ``_105839_``, whose net has one
load. The patch stage buffered only nets with two loads or more, and
design repair judged this one by its placement estimate. The patch stage
now buffers a one-load net halfway (not yet run).

Own checks on the final database
--------------------------------

.. code-block:: text

   SCAN SHIFT PASS: 17 chains, 1886 cycles
   FOUR-STATE PASS: 12 control outputs known in 532 checks
   clk at SS on final: insertion delay 361.9 ps, skew 97.8 ps over 25068 pins
   FAIL insertion delay 361.9 ps, over 350
   FAIL skew 97.8 ps, over 80
   clk at FF on final: insertion delay 259.7 ps, skew 72.4 ps over 25068 pins
   PASS utilization 53.5 % within 42 to 56 %
   PASS SLVT 5.4 % of 110872 cells, at most 25 %

The leaf buffers mend the gates' slew, but they put their registers
last in the tree: the latest register at both corners is
``g_set[42].g_tag[2].tag_q[3]``, below a leaf buffer, and insertion delay
at SS rose from run D's 337.3 ps to 361.9 ps. A stage added after the
tree is not balanced against the rest. The buffers belong in the tree
stage, placed before the builder runs, so that it balances them.

The same diagnostic run of the deck's V1 rules over the base revision's
whole GDS found no V1.S.2 marker.

Base revision sign-off
----------------------

A complete run, ``signoff run signoff/etawah_ha.toml -j 8 --record``, read
the base revision's final database in 2 h 10 min (``make signoff-level``,
beside our own checks and, for its first hour, the final revision's
route). Its closing line:

.. code-block:: text

   SIGNOFF FAIL etawah_ha (not signed off): 25 passed; failed: slack, clocks; open: electrical

   FAIL  slack        36 of 39 items passed, 3219 s
           fail setup/func/SS: -0.000114 ns (at least 0), snoop_line[19]_reg/QN to u_vb_tags.g_set[16].g_tag[0].u_tag_gate.u_icg_2_3_2/ENA; 1 of 53033 endpoints miss
           fail hold/func/FF: -0.003784 ns (at least 0), u_vb_tags.g_set[14].g_tag[0].tag_q[1]_reg/QN to u_vb_tags.g_set[42].g_tag[2].tag_q[3]_reg/SI; 1 of 53028 endpoints miss
           fail hold/shift/FF: -0.003784 ns (at least 0), the same path; 1 of 53026 endpoints miss
   OPEN  electrical   7 of 13 items passed, 3212 s
           fail slew/func/SS: 1 pins over; worst _105839_/A 0.3591 ns (at most 0.32)
   FAIL  clocks       16 of 18 items passed, 7454 s
           fail pending/slew/func/TT: nothing fails under the pending row etawah_ha:clocks:slew/func/TT: remove the row
           fail pending/slew/shift/TT: nothing fails under the pending row etawah_ha:clocks:slew/shift/TT: remove the row

Clock-pin slew at TT, run D's 105.98 ps on 8 pins, is mended: ``clocks``
failed only on its two pending rows, which are gone now. ``drc``, ``rtl``
(on the final netlist), ``routing``, ``lvs``, ``ir``, ``power``,
``gatesim``, ``sdc``, ``constrained``, ``exceptions`` and ``goals``
passed. Sign-off's setup and hold figures equal our own extraction's
(-0.1 and -3.8 ps). Setup misses by 0.114 ps on a clock-gate enable whose
path is SLVT throughout, which the threshold swaps cannot mend. The
``--record`` option wrote the run's figures into the checkout's
``runs/signoff.csv``; since the run failed, that file was not committed.

Final revision
--------------

Run E's final revision had a complete sign-off run before run F started
(``signoff run signoff/etawah_ha_fwd.toml``, 2 h 1 min beside other
work). It passed 25 checks, ``rtl`` and ``routing`` among them, and
failed these:

.. code-block:: text

   FAIL  slack        37 of 39 items passed, 4090 s
           fail hold/func/FF: -0.000286 ns (at least 0), u_vb_data.forward_check_q[27]_reg/QN to u_vb_data.g_decode[3].u_decode.check[3]_reg/D; 1 of 52812 endpoints miss
   OPEN  electrical   7 of 13 items passed, 4072 s
           fail slew/func/SS: 46 pins over; worst place14681/A 0.3592 ns (at most 0.32)
   OPEN  drc          3 of 4 items passed, 5111 s
           fail rule/V1.S.2: 3 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm'
   FAIL  clocks       14 of 16 items passed, 6680 s
           fail slew/func/TT: 70.563 ps (at most 60), u_vb_tags.g_set[1].g_tag[0].tag_q[21]_reg/CLK; 6 of 25014 pins over
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for etawah_ha_fwd: run once with --record, and commit it
   SIGNOFF FAIL etawah_ha_fwd (not signed off): 25 passed; failed: slack, clocks, record; open: drc, electrical

The gate of ``g_set[1].g_tag[0]`` had read 79.4 ps at SS on our own
extraction, so sign-off's TT figure is about 0.9 of ours at SS. The final
revision's patch stage therefore buffered every gate over 60 ps at SS
(commit 3fbe361): 10 gates with 20 leaf buffers.

.. code-block:: text

   final revision                 routed    patched (estimate)
   long-net buffers                    4
   leaf buffers                       20   (10 gates over 60 ps)
   cells new                         298
   slew violations, SS                46          0
   worst gate clock slew, SS        79.4       59.5
   func hold WNS, FF                -0.3       10.0
   shift hold WNS, FF                3.5       10.1

Its patch route was stopped once by the kernel's memory killer at 21
minutes, when the base revision's sign-off run started beside it and
the three jobs needed more than 48 GB. The second attempt, at 10 threads
with the final revision's sign-off run ended, placed 39,197 V1 keep-outs
and routed clean in 32 minutes (39,510 violations in the first pass, none
after the seventh). The ECO made 52 swaps, 2 of them for hold:

.. code-block:: text

   eco: hold swap u_vb_tags.g_set\[42\].g_tag\[0\].tag_q\[18\]_reg SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R,
        u_vb_tags.g_set[59].g_tag[2].tag_q[10]_reg/SI -3.6 to 4.6 ps
   eco: hold swap u_mem_port.rdata_pin_q\[42\]_reg SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R,
        u_mem_port.u_read_queue.g_slot[1].data_q[42]_reg/D -0.5 to 10.9 ps

.. list-table::
   :header-rows: 1

   * - figure (own extraction)
     - run F routed
     - after the ECO
   * - setup WNS / TNS at SS, ``func``
     - -59.2 / -435.0 ps
     - +0.7 / 0.0 ps
   * - hold WNS at FF, ``func`` / ``shift``
     - -3.6 / +6.8 ps
     - +3.8 / +6.8 ps
   * - slew violations at SS
     - --
     - none
   * - insertion delay / skew at SS
     - --
     - 338.8 / 82.2 ps (skew fails)
   * - insertion delay / skew at FF
     - --
     - 241.9 / 61.0 ps

Utilization is 53.2% and the SLVT share 5.8%. The latest register at SS
is again below a leaf buffer (``g_set[59].g_tag[2]``), 2.2 ps over the
skew limit.

Final revision sign-off
-----------------------

A complete run, ``signoff run signoff/etawah_ha_fwd.toml -j 8 --record``,
read the final revision's run F database. By the time this record was
written (2 h 5 min in), every check but ``routing``, ``goals`` and
``record`` had ended, and all passed except ``clocks``:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 2526 s
   PASS  slack        39 of 39 items passed, 2529 s
   PASS  drc          3 of 3 items passed, 2818 s
   PASS  lvs          7 of 7 items passed, 4823 s
   FAIL  clocks       14 of 16 items passed, 7362 s
           fail slew/func/TT: 66.847 ps (at most 60), u_vb_tags.g_set[59].g_tag[2].tag_q[27]_reg/CLK; 1 of 25014 pins over

The pin lies below one of the leaf buffers of ``g_set[59].g_tag[2]``,
whose nets the patch stage judged by their placement estimate. Run E's
70.563 ps on 6 pins is down to one pin, but the final revision is not
signed off. Its other checks (``lock``, ``size``, ``structure``,
``design``, ``frozen``, ``equiv``, ``bench``, ``coverage``, ``gatesim``,
``mutants``, ``rtl``, ``crossings``, ``placement``, ``macros``, ``grid``,
``power``, ``parasitics``, ``corners``, ``ir``, ``sdc``, ``constrained``,
``exceptions``) passed.

Final revision's views and mutants
----------------------------------

``make views REVISION=etawah_ha_fwd`` on the final revision's run F
database took 13 minutes, and every view read back:

.. code-block:: text

   views etawah_ha_fwd: 13 min, read-back 90 PASS, 0 FAIL
   setup worst slack 0.73 ps, TNS 0.00 ps, failing endpoints 0      (func, SS)
   hold  worst slack 3.77 ps, TNS 0.00 ps, failing endpoints 0      (func, FF)
   VDD  154 feed points, worst drop 11.17 mV, 1.77 % of 0.63 V
   VSS  161 feed points, worst drop 10.32 mV, 1.64 % of 0.63 V

Run E's sign-off run had left one mutant alive on the final revision,
``port_wdata_valid`` inverted in the write acceptance
(``pin_beat_accept``). In the final revision the crossing's data no
longer waits for the drain, so the mutant only changed when drain writes
retire, while the memory controller raised ready in idle cycles. The
drain case of commit d8bf9e3 (``partial_wb`` run) raises
``mc_wdata_ready`` only beside a valid beat, and the mutant then stops the
drains after a few writes. ``signoff run signoff/etawah_ha_fwd.toml
--only mutants`` on that bench passed with no survivor (374 s).

Not done or not checked
-----------------------

- The patch stage's buffer for one-load nets (commit 3c6c638) has not
  run. The base revision's hold swap was read by sign-off's ``slack``
  alone, not by a complete run.
- No stage builds both revisions from a clean checkout with this flow
  yet: run F took run E's routed databases, and the final revision's
  patch and ECO ran in a scratch checkout of the same commit's flow
  scripts, with its upstream files copied from run E's build folder.
- The leaf buffers are not balanced by the tree builder, and our own
  clock tree check fails at SS on both revisions; their nets are placed
  by estimate, and one of them left 66.847 ps of clock-pin slew at TT.
- The final revision's sign-off run had not ended ``routing``, ``goals``
  and ``record`` when this was written.
- The V1 keep-outs are made only in the patch route. The plain route
  stage (``PATCH=0``) has none.
