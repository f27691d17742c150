Macros and power grid of the two revisions
==========================================

The final revision is placed and routed on the base revision's floorplan
database, so its eleven SRAM macros and its power grid must be the base
revision's. Sign-off's frozen check of the final revision covers
ports, pins, pin order and outline, and none of the macros or the grid.
``make compare-revisions`` covers them with ``scripts/compare_revisions.tcl``,
which reads both databases in one OpenROAD session and compares:

- every instance whose master is a block: name, master, location,
  orientation and placement status;
- the special wires of the supply nets (VDD and VSS), grouped by net and
  layer, as sorted lists of boxes with their shape type in database units;
- the vias of the same wires, grouped by net and via name, as sorted lists
  of via origins, and the cut and metal shapes of every via definition.

Lists must be equal, not only their counts, so one strap moved by a track
or one via array left out is found. The report
(``build/revision_compare.rpt``) has a line for each macro and for each net
and layer or via, with the counts of both databases, then PASS or FAIL with
the differing shapes. The script fails when it cannot read a database or
finds no macros or no supply wires. ``make signoff`` runs the comparison
once both revisions are built, and fails when it fails.

What ran
--------

Both final databases are run D's: the base revision's ``flow/final.odb``
(routed, in-place ECO, fill) and the final revision's
``fwd/flow/final.odb``, built on run D's floorplan to the same stage.
The run was::

   make compare-revisions THREADS=2 REVISION_BASE=.../flow/final.odb REVISION_FINAL=.../fwd/flow/final.odb

It took about 20 s and ended with::

   PASS 11 macros and 40 supply groups identical

An earlier run against the final revision's global-routed database
(``fwd/flow/grt.odb``), made before its detailed route had finished, gave
the same result and the same counts.

Every macro is FIRM at the same place and orientation in both. The banks
sit in one row at y = 41.040 um, and the payload SRAMs at y = 163.632 um:

.. code-block:: text

   macro  u_tracker.u_payload[0].u_macro   fakeram7_64x28    123.070   163.632 R0     FIRM   same
   macro  u_vb_data.u_vb_bank[0].u_macro   fakeram_256x64      1.080    41.040 MY     FIRM   same
   macro  u_vb_data.u_vb_check.u_macro     fakeram_256x64    116.992    41.040 MY     FIRM   same

The supply wires, the same in both databases:

.. list-table::
   :header-rows: 1

   * - layer
     - VDD wires
     - VDD length (um)
     - VSS wires
     - VSS length (um)
   * - M1
     - 669
     - 78,968.2
     - 666
     - 79,397.0
   * - M2
     - 669
     - 78,968.2
     - 666
     - 79,397.0
   * - M3
     - 14,658
     - 1,319.2
     - 14,739
     - 1,326.5
   * - M5
     - 247
     - 13,633.8
     - 248
     - 13,672.2
   * - M6
     - 320
     - 18,168.1
     - 321
     - 18,649.6
   * - M7
     - 50
     - 8,924.4
     - 51
     - 9,240.6
   * - M8
     - 22
     - 6,011.3
     - 23
     - 6,284.5

The M3 wires are the short pieces of the stacked vias from M2 to M5. VDD
has 62,538 vias under 13 via names and VSS 63,017 under 13, also the same
in both, among them 1,100 and 1,173 arrays from M7 to M8
(``via7_8_544_1600_21_7_78_78``). The base side is routed and filled and
the final side is not, so routing and fill leave the special wires alone.

Bad inputs
----------

``make compare-revisions-case`` spoils three copies of the final
revision's database (``tests/cases/revision_compare_bad.tcl``, written to
``build/revision_compare_case/``) and compares each with the base. It
passes only when each comparison fails and names the spoilt macro, or net
and layer, and nothing else. A missing database must also fail. On the
same two databases:

.. list-table::
   :header-rows: 1

   * - copy
     - change
     - result
   * - ``macro_moved``
     - bank 3 one row (0.270 um) north
     - FAIL, bank 3 alone differs
   * - ``strap_moved``
     - one VDD strap on M5 one track (0.048 um) east
     - FAIL, VDD M5 alone differs (247 wires in both)
   * - ``via_removed``
     - one VSS via array from M7 to M8 removed
     - FAIL, VSS ``via7_8_544_1600_21_7_78_78`` alone differs (1,173 and 1,172)
   * - ``missing``
     - no database
     - FAIL, cannot read

From the report of ``strap_moved``:

.. code-block:: text

   grid   VDD  wires M5                                 247     247      13633.8      13633.8 differs

   FAIL 1 difference
     grid VDD M5 wires in database units, 1 only in base {151632 164016 151752 169488 STRIPE}, 1 only in final {151680 164016 151800 169488 STRIPE}

Run F
-----

The comparison read run F's two final databases, each in its own build
folder, with ``make compare-revisions REVISION_BASE=... REVISION_FINAL=...``.
The patch stage, its route and the ECO leave macros and supply wires
alone, and both revisions came out alike again::

   base    /var/cache/etawah/rel/flow/final.odb
   final   /var/cache/etawah/relF/fwd/flow/final.odb
   ...
   PASS 11 macros and 40 supply groups identical

Run J
-----

The comparison read run J's two final databases in the default build
folders with ``make compare-revisions`` (26 s). Both come from
``make signoff`` on a clean checkout of commit 46ba8aa; the final
revision's lane was stopped in detailed routing once and its route was
started again from the same global-routed database (runs/eighth_pass.rst),
so the comparison ran by hand after both lanes, not inside one
``make signoff``::

   base    build/flow/final.odb
   final   build/fwd/flow/final.odb
   ...
   macro  u_vb_data.u_vb_check.u_macro     fakeram_256x64    116.992    41.040 MY     FIRM   same
   ...
   grid   VSS  vias  via7_8_544_1600_21_7_78_78        1173    1173                           same

   PASS 11 macros and 40 supply groups identical

Not yet checked
---------------

- The comparison has not completed inside one ``make signoff`` from a
  clean checkout. It read run D's and run F's final databases, named by
  hand, and run J's after its two lanes ended apart.
- The failures for no macros and for no supply wires have no bad input of
  their own.
- Only special wires are compared. Supply pins belong to sign-off's frozen
  check.
