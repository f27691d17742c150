Sixth pass: run H
=================

Run G's base revision stopped in detailed routing with its markers in
the tag sets' cluster of clock gates (fifth pass). Run H tried two
changes to the tree stage, from the scan databases of run E's clean
checkout, and routed the base revision (commit 010dac8; the tree, global
routing and second repair stages differ from run G's only as below).

- Gate size: each gate copy, and each second copy of a wide part, gets
  ``ICGx4`` up to 16 fF of load, ``ICGx5`` up to 20 fF and ``ICGx8DC``
  above, the load being its registers' clock pins (0.46 fF each) and a
  leaf wire of 1.5 times their half perimeter at 0.20 fF/um. ``ICGx4``
  has 2.2 fF of clock pin capacitance against 5.94 fF and 0.306 um2 of
  area against 0.70 um2 (the kit's SS Liberty).
- Padding of dense windows: before each legalization from the tree on,
  every cell in a 10 x 10 um window whose cells and taps cover more than
  85% of its rows got one site of padding on each side.

Where the markers were
----------------------

In run G's base revision, iteration 15 of detailed routing left its
markers around x 110 to 115 um, y 155 to 160 um. That spot holds the
same kinds of cells in run E (which routed) and run G: the gate tree's
leaf buffers (``BUFx16f``, each driving four or five gates), repair
buffer chains on register nets, the gate enable trees' buffers and gates
of many tag sets, whose copies all sit near the middle of the tag array.
Its pin count grew from 2,630 (run E) to 2,718 (run G).

Cells and taps over row area in 10 um windows (our own probe, read on
the stage databases):

.. list-table::
   :header-rows: 1

   * - database
     - densest window
     - windows over 85%
   * - run E, global route
     - 97.2%
     - --
   * - run G, tree
     - 97.9%
     - 37
   * - run H without padding (gate sizes only), tree
     - 95.2%
     - --
   * - run H, tree
     - 90.1%
     - 1 over 90%

The dense windows lie in a band at y 140 to 160 um, x 50 to 180 um.
Counting the global routes' guides over 2 um bins in that band (mean
guides per bin on M2, M3, M4 and M5):

.. list-table::
   :header-rows: 1

   * - database
     - M2
     - M3
     - M4
     - M5
   * - run E, global route
     - 144
     - 128
     - 75
     - 49
   * - run G, global route
     - 147
     - 137
     - 84
     - 55
   * - run G, second repair
     - 149
     - 135
     - 78
     - 47

Run G asks 7 to 12% more of M3 and M4 in the band than run E, and its
second repair does not add to it.

Run H's figures
---------------

Tree stage, base revision (own clock tree report at SS on placement
parasitics, and the stage's own reports):

.. list-table::
   :header-rows: 1

   * - figure
     - run G
     - run H without padding
     - run H
   * - gate sizes (of 2,031 gates before copies)
     - all ``ICGx8DC``
     - 1,255 ``ICGx4``, 472 ``ICGx5``, 304 ``ICGx8DC``
     - the same
   * - gate copies, second copies
     - 1,641, 127
     - 1,641, 127
     - 1,641, 127
   * - insertion / skew at SS
     - 309.4 / 45.1 ps
     - 314.9 / 48.8 ps
     - 314.9 / 48.8 ps
   * - hold cells in ``func``
     - 10,378
     - 9,796
     - 9,795
   * - setup WNS
     - -9.9 ps
     - -2.9 ps
     - -12.6 ps (TNS -40.2 ps)
   * - cells padded
     - --
     - --
     - 2,491 after the tree, 8,301 after hold repair

Padding on the tree's database alone moved 13,057 cells in a trial
legalization, 3,825 of them by more than 5 um (17.9 um at most), and
added 6% to the half-perimeter wire length.

Run H's base revision then read, in order:

.. code-block:: text

   global route:   overflow 0, setup WNS -72.1 ps, TNS -3,658 ps (8,334 cells padded)
   second repair:  round 1 -54.2 ps, round 2 -4.9 ps (TNS -7.6 ps), hold +1.9 ps (6,642 cells padded)
   detailed route: 79,717  32,050  29,560  14,812  11,504  9,599  8,734  7,909  7,035 markers (iterations 0 to 8)

Run G's route had 2,039 markers at iteration 8 and run E's converged
after about 10 iterations, so run H's route was stopped. At iteration 5
its markers lay along the same band (M4 3,014, M3 2,499, M2 1,974).

The final revision's tree stage at the same commit made 1,673 copies
and 220 second copies (setup -45.4 ps, TNS -495.7 ps, 9,632 hold cells).
Its global route failed: 26 two-dimensional gcells overflowed, all
horizontal, at x 121 to 129 um, y 161 to 166 um, after padding had moved
9,973 cells in 29 windows. A full global route again of that database
left the same 26.

Conclusion
----------

Padding lowered the densest window from 95.2% to 90.1% but made routing
harder: it spreads the cluster into its neighbours, lengthens the wires
around it and, from global routing on, moves thousands of cells after
their routes exist. The routing demand of the band, not its cell area,
is what the router runs out of. Commit 2d66f35 removes the padding and
keeps the gate sizes, which give fewer hold cells and a smaller tree
load at the same skew.

Trials cut off
--------------

Two trials were running when the machine running them was shut down,
and left no result past what is written here:

- detailed routing of run G's base revision from its first global route
  (without the second repair's changes), to tell whether the second
  repair's reroute makes the detailed route harder; its iteration 0 read
  57,494 markers, against 72,814 from the second repair's routes and
  52,937 for run E;
- the tree stage at a placement density of 0.55 in place of 0.62.

Not run
-------

- Detailed routing to the end, the ECO, the final stage, our own checks
  and sign-off on either revision of run H.
