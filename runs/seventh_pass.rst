Seventh pass: run I
===================

Run I builds both revisions from synthesis in an empty build folder, on
the flow of commit 2d66f35 (run G's flow with the gate sizes of run H and
without its padding). Synthesis, floorplan, placement and scan stitching
ran from 11:21; both revisions' trees were built side by side at 4
threads each. The second repair's rule that a global route already
within its target gets no round (commit 7663325) came during the run, and
the final revision's second repair ran with it. A trial without second
copies for wide gate parts ran beside them, from the same scan database.

Tree stage
----------

Own clock tree report at SS on placement parasitics, and the stage's own
report:

.. list-table::
   :header-rows: 1

   * - figure
     - base revision
     - base revision, no second copies (trial)
     - final revision
   * - gate copies, second copies
     - 1,641, 127
     - 1,641, 0
     - 1,673, 220
   * - gate sizes
     - 1,255 ``ICGx4``, 472 ``ICGx5``, 304 ``ICGx8DC``
     - the same
     - 1,332 ``ICGx4``, 404 ``ICGx5``, 327 ``ICGx8DC``
   * - insertion / skew at SS
     - 314.9 / 48.8 ps
     - --
     - 320.6 / 59.0 ps
   * - hold cells, ``func``
     - 9,796
     - 9,844
     - 9,654
   * - setup WNS / TNS
     - -2.9 / -2.9 ps
     - -2.8 / -3.3 ps
     - -11.2 / -105.3 ps
   * - densest 10 um window (cells and taps over rows)
     - 95.2%
     - 96.1%
     - --

The base revision's tree is the same as run H's without padding, cell
for cell in its counts and to the picosecond in its report. Without
second copies the densest window is no emptier: the copies sit beside
their gates, and legalization moves the cluster as a whole.

Global routing
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - base revision
     - base revision, no second copies (trial)
     - final revision
   * - overflowing gcells
     - 0
     - 0
     - 0
   * - setup WNS / TNS, global route
     - -53.0 / -394.3 ps
     - -28.4 / -93.4 ps
     - -2.5 / -3.9 ps
   * - after the second repair
     - +0.6 / 0.0 ps (one round)
     - not run
     - -2.5 / -4.9 ps (no round)
   * - hold WNS at FF, after the second repair
     - +7.8 ps
     - --
     - +1.0 ps

Mean guides per 2 um bin in the band x 50 to 180 um, y 140 to 165 um
(our own probe on the global route databases, before the second repair):

.. list-table::
   :header-rows: 1

   * - database
     - M2
     - M3
     - M4
     - M5
   * - base revision
     - 155.4
     - 126.9
     - 68.0
     - 42.5
   * - base revision, no second copies
     - 153.9
     - 126.8
     - 67.0
     - 42.2

The second copies add about 1% to the band's demand. The trial was
stopped after global routing.

The final revision's second repair first ran without the new rule and
took its route from -2.5 ps to -17.0 ps in one round; that database was
not routed further, and the stage ran again with the rule.

Detailed routing
----------------

The base revision's detailed route (8 threads, beside the final
revision's for its first 50 minutes) converged:

.. code-block:: text

   iteration:   0       1       2      3     4    5
   markers:     50,659  10,855  8,773  509   143  29, then 0

It took 1 h 25 min at 8 threads, with a peak of 23.7 GB. Run E's route
read 717 after iteration 3 and 11 after iteration 5; run G's 8,365 and
4,632; run H's 14,812 and 9,599.

The final revision's detailed route first ran beside it at 7 threads;
with both at about 21 GB, the machine's free memory fell to 2.2 GB and
the final revision's route was stopped after its iteration 0 (48,501
markers), to keep the base revision's. It started again at 4 threads
in the base revision's last iteration.

ECO, final stage and own checks (base revision)
-----------------------------------------------

The in-place ECO swapped 31 cells' threshold flavour (14 of them for
hold), with no new, moved or resized cell and no changed net. On its own
extraction:

.. code-block:: text

                                 routed   repaired
   func setup WNS, SS             -15.7      0.3
   func setup TNS, SS            -261.0      0.0
   func hold WNS, FF               -5.8      0.2
   shift setup WNS, SS            229.9    229.9
   shift hold WNS, FF               4.8      4.8
   router violations                         0

Our own checks on the final database, run by ``make signoff-level``:

.. code-block:: text

   clk at SS on final: insertion delay 332.3 ps, skew 71.3 ps over 25068 pins   PASS
   clk at FF on final: insertion delay 247.0 ps, skew 64.9 ps over 25068 pins   PASS
   PASS utilization 52.3 % within 42 to 56 %
   PASS SLVT 5.3 % of 111028 cells, at most 25 %
   SCAN SHIFT PASS: 17 chains, 1886 cycles
   FOUR-STATE PASS: 12 control outputs known in 532 checks

This is the first final database whose own clock tree check passes at
SS (run F: 361.9 ps and 97.8 ps).

Sign-off run
------------

The complete sign-off run of the base revision started on the final
database at 16:02 and had not ended when the session's time ran out. By
then it had printed PASS for ``lock``, ``size``, ``design``,
``structure``, ``equiv``, ``crossings`` and ``bench``, and N/A for
``antenna`` (the kit has no antenna rules). Its timing, layout, drawn and
other checks did not report, so run I has no sign-off verdict and no
sign-off figure for setup, hold, slew or clock-pin slew.

Not run
-------

- The final revision's detailed route to the end (it had started its
  iteration 0 again at 4 threads), its ECO, final stage, checks and
  sign-off.
- Detailed routing of the base revision from its first global route
  without the second repair (the trial of the sixth pass).
- ``make signoff`` from a clean checkout as one command: run I's stages
  were started as separate make targets in one build folder, with the
  thread counts above.
