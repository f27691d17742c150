Runs
====

Each run that decided something has a record beside this table. Timing is
at SS in ``func``, with the derates and uncertainty of the constraints and
ideal clocks, and hold at FF. Utilization is standard cells without taps,
plus macros, over the core. A dash marks a figure that the stage does not
give.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - `trial_floorplan <trial_floorplan.rst>`_, first RTL
     - floorplan
     - --
     - --
     - --
     - --
     - --
     - 286.7 x 191.2 um, 50.0%
   * - `trial_floorplan <trial_floorplan.rst>`_, clock-gated RTL
     - floorplan
     - --
     - --
     - --
     - --
     - --
     - 263.3 x 175.5 um, 50.0%
   * - `cell_count <cell_count.rst>`_, 32 and 40 entries
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 93,377 and 98,435 cells
   * - `grid_density <grid_density.rst>`_
     - floorplan, drop estimate
     - --
     - --
     - --
     - --
     - --
     - VDD 1.27%, VSS 1.71%
   * - `first_placement <first_placement.rst>`_
     - global placement
     - -740.8
     - -2,340,812
     - --
     - --
     - --
     - 263.3 x 175.5 um
   * - `placement <placement.rst>`_
     - placement, repaired
     - -612.6
     - -1,676,287
     - +9.9
     - --
     - --
     - 264.1 x 176.0 um, 53.6%
   * - `placement_pipelined <placement_pipelined.rst>`_, commit bedeefc
     - placement, repaired
     - -96.4
     - -24,323
     - +9.9
     - --
     - --
     - 53.1%
   * - `placement_slvt <placement_slvt.rst>`_, commit 59cb109
     - placement, repaired
     - +2.6
     - 0
     - +10.0
     - --
     - --
     - 53.0%
   * - `placement_review_fixes <placement_review_fixes.rst>`_, commit b2e8d3d
     - placement, repaired
     - -38.5
     - -133
     - +9.9
     - --
     - --
     - 53.1%
   * - `placement_review_fixes <placement_review_fixes.rst>`_, commit 16f1968
     - placement, repaired
     - +0.1
     - 0
     - +9.7
     - --
     - --
     - 53.0%
   * - `fwd_placement <fwd_placement.rst>`_, final revision on commit 0b2f5c7
     - placement, repaired
     - +0.8
     - 0
     - +9.4
     - --
     - --
     - 52.2%
   * - `clock_tree <clock_tree.rst>`_, commit 16f1968
     - clock tree, repaired
     - -5.7
     - -9
     - +8.2
     - --
     - --
     - 61.1%
   * - `clock_tree <clock_tree.rst>`_, commit 16f1968
     - global route
     - -54.6
     - -3,438
     - -47.0
     - 0
     - --
     - 61.1%
   * - `outline_placement <outline_placement.rst>`_, commit bf04443, frozen outline
     - placement, repaired
     - 0.0
     - 0
     - +9.6
     - --
     - --
     - 47.2%
   * - `full_pass <full_pass.rst>`_, run A, commit 9024aa4, frozen outline
     - clock tree, repaired
     - -0.8
     - -1
     - +5.2
     - --
     - --
     - --
   * - `full_pass <full_pass.rst>`_, run A, commit 9024aa4
     - global route, stopped in repair
     - -370.6
     - -146,227
     - --
     - 0
     - --
     - --
   * - `full_pass <full_pass.rst>`_, run B, commit 1578d55
     - clock tree, repaired
     - -3.2
     - -6
     - +2.5
     - --
     - --
     - 53.2%
   * - `full_pass <full_pass.rst>`_, run B, commit d538173
     - global route, hold repaired
     - -50.5
     - -3,963
     - -1.8
     - 0
     - --
     - 53.4%
   * - `full_pass <full_pass.rst>`_, run B, commit 9196708
     - detailed route, fill, GDS; full sign-off run (SPEF)
     - -89.2
     - -10,770
     - -7.3
     - 0
     - 0
     - 53.4%
   * - `second_pass <second_pass.rst>`_, run C, commit 92b4277
     - placement, repaired
     - +0.1
     - 0
     - +9.9
     - --
     - --
     - 47.2%
   * - `second_pass <second_pass.rst>`_, run C, commit 92b4277
     - clock tree, repaired
     - +0.2
     - 0
     - +7.5
     - --
     - --
     - --
   * - `second_pass <second_pass.rst>`_, run C, commit 92b4277
     - global route, hold repaired
     - -60.4
     - -7,327
     - -2.8
     - 0
     - --
     - --
   * - `second_pass <second_pass.rst>`_, run C, commit 92b4277
     - detailed route
     - --
     - --
     - --
     - 0
     - 0
     - --
   * - `timing_correlation <timing_correlation.rst>`_, run C's grt.odb, layer capacitance x1.15
     - global route, setup and hold repaired
     - -15.2
     - -27
     - +10.0
     - --
     - --
     - --
   * - `eco_stage <eco_stage.rst>`_, run C's route.odb, commits 5ee150e and 3832b3f
     - ECO repair on the routed SPEF, estimate; not routed
     - -99.9
     - -7,792
     - +10.0
     - 0
     - --
     - --
   * - `eco_stage <eco_stage.rst>`_, run C's route.odb, in place, commit 3832b3f
     - ECO threshold swaps on the routed SPEF, every wire kept
     - -32.5
     - -130
     - --
     - --
     - --
     - 596 swaps
   * - `third_pass <third_pass.rst>`_, run D, commit c195e9e
     - placement, repaired
     - +0.3
     - 0
     - +10.0
     - --
     - --
     - 47.1%
   * - `third_pass <third_pass.rst>`_, run D, commit 04b2a24
     - clock tree, repaired
     - -15.8
     - -36
     - +9.0
     - --
     - --
     - --
   * - `third_pass <third_pass.rst>`_, run D, commit 266bb61
     - global route, setup and hold repaired
     - -72.4
     - -261
     - +3.0
     - 0
     - --
     - --
   * - `third_pass <third_pass.rst>`_, run D, commit 266bb61
     - detailed route, own extraction
     - -40.6
     - -322
     - -5.0
     - 0
     - 0
     - --
   * - `third_pass <third_pass.rst>`_, run D, commit e8b97fc
     - ECO in place, own extraction
     - +0.3
     - 0
     - -5.0
     - 0
     - 0
     - 53.4%
   * - `third_pass <third_pass.rst>`_, final revision on run D's floorplan, commit 04b2a24
     - clock tree, repaired
     - -13.9
     - -217
     - +9.7
     - --
     - --
     - --
   * - `third_pass <third_pass.rst>`_, final revision on run D's floorplan, commit 266bb61
     - global route, setup and hold repaired
     - -49.6
     - -421
     - +10.0
     - 0
     - --
     - --
   * - `revision_compare <revision_compare.rst>`_, run D's final databases of both revisions
     - macros and power grid compared
     - --
     - --
     - --
     - --
     - --
     - 11 macros, 40 supply groups identical
   * - `patch_stage <patch_stage.rst>`_, run E, commit 0a22b3c, clean checkout
     - global route, setup and hold repaired (same as run D)
     - -72.4
     - -261
     - +3.0
     - 0
     - --
     - --
   * - `patch_stage <patch_stage.rst>`_, run E, commit 0a22b3c
     - detailed route, own extraction
     - -36.4
     - -614
     - -4.5
     - 0
     - 0
     - --
   * - `patch_stage <patch_stage.rst>`_, run E, commit fb91e7c
     - patch, full detailed route, ECO in place, own extraction
     - -7.3
     - -7
     - -47.1
     - 0
     - 0
     - 53.5%
   * - `fourth_pass <fourth_pass.rst>`_, run F, base revision, commit 7ef477e on run E's route
     - patch (leaf buffers), full detailed route with V1 keep-outs, ECO in place; sign-off
     - -0.1
     - -0.1
     - -3.8
     - 0
     - 0
     - 53.5%
   * - `fourth_pass <fourth_pass.rst>`_, run F, final revision, commit 3fbe361 on run E's route
     - patch (leaf buffers), full detailed route with V1 keep-outs, ECO with hold swaps, own extraction
     - +0.7
     - 0
     - +3.8
     - 0
     - 0
     - 53.2%
   * - `fifth_pass <fifth_pass.rst>`_, run G, base revision, commit c38b9ec from run E's scan database
     - tree with second copies for wide gate parts, global route, second repair, own estimate
     - -22.4
     - -37
     - +3.4
     - 0
     - 323 after 17 iterations (stopped)
     - --
   * - `fifth_pass <fifth_pass.rst>`_, run G, final revision, commit 66b44d9 from run E's scan database
     - tree with second copies for wide gate parts, global route, second repair in three rounds, own estimate
     - +0.3
     - 0
     - +3.3
     - 0
     - --
     - --
   * - `sixth_pass <sixth_pass.rst>`_, run H, base revision, commit 010dac8 from run E's scan database
     - gate sizes and dense-window padding, global route, second repair, own estimate
     - -4.9
     - -7.6
     - +1.9
     - 0
     - 7,035 after 9 iterations (stopped)
     - --
   * - `seventh_pass <seventh_pass.rst>`_, run I, base revision, commits 2d66f35 and 7663325 from synthesis
     - gate sizes, global route, second repair, detailed route, ECO in place, own extraction
     - +0.3
     - 0
     - +0.2
     - 0
     - 0 after 6 iterations
     - 52.3%
   * - `eighth_pass <eighth_pass.rst>`_, run J, base revision, ``make signoff`` on a clean checkout of commit 46ba8aa
     - detailed route, ECO in place, sign-off's timing checks alone
     - +0.153
     - 0
     - +0.069
     - 0
     - 0 after 10 iterations
     - 52.3%
   * - `eighth_pass <eighth_pass.rst>`_, run J, final revision, ``make fwd-signoff`` on run J's global-routed database
     - detailed route, ECO in place (no change), own extraction
     - +2.6
     - 0
     - +1.7
     - 0
     - 0 after 8 iterations
     - 51.9%
   * - `leaf_stage <leaf_stage.rst>`_, run J's base revision ``eco.odb``, clock leaf stage (commit 8f086a2 and trials before it)
     - moves of 3 clock gates, incremental route with kept wires, own extraction before the moves
     - +0.2
     - 0
     - +0.1
     - 0
     - 126 after 64 iterations (kept wires only); wider rip-up not finished
     - 52.3%
   * - `ninth_pass <ninth_pass.rst>`_, run K, base revision, ``make signoff`` on a clean checkout of commit f1dbdd5 (mended RTL)
     - global route, second repair; detailed route
     - -0.3
     - -0.3
     - +8.5
     - 0
     - 0 after 10 iterations
     - 47.9% at placement
   * - `ninth_pass <ninth_pass.rst>`_, run K, base revision, second session on a checkout of commit 83a8777 (same flow and sources)
     - detailed route again, ECO in place, own extraction
     - +0.2
     - 0
     - 0.0
     - 0
     - 0 after 10 iterations
     - 53.3%
   * - `ninth_pass <ninth_pass.rst>`_, run K, final revision
     - global route, second repair
     - 0.0
     - 0
     - +8.7
     - 0
     - --
     - 47.1% at placement
   * - `ninth_pass <ninth_pass.rst>`_, run K, final revision, second session
     - detailed route, ECO in place, own extraction
     - +2.9
     - 0
     - -5.0
     - 0
     - 0 after 8 iterations
     - 52.5%
   * - `tenth_pass <tenth_pass.rst>`_, run L, base revision, commit 12bf0fc on run K's synthesis (stopped in global routing)
     - clock tree
     - -25.7
     - -32.1
     - +8.2
     - --
     - --
     - --
   * - `tenth_pass <tenth_pass.rst>`_, run L, final revision (stopped in global routing)
     - clock tree
     - -1.0
     - -1.0
     - +9.1
     - --
     - --
     - --
   * - `tenth_pass <tenth_pass.rst>`_, run M, base revision, commit 6657982 from an empty build folder
     - clock tree
     - -83.3
     - -25,576
     - +9.6
     - --
     - --
     - 47.7% at placement
   * - `tenth_pass <tenth_pass.rst>`_, run M, final revision
     - clock tree
     - -37.2
     - -1,132
     - +9.6
     - --
     - --
     - 47.0% at placement
   * - `tenth_pass <tenth_pass.rst>`_, run M, base revision, first global routing (stopped)
     - global route, setup repair
     - -526.9
     - -74,742
     - -31.2
     - congestion reported
     - --
     - --
   * - `tenth_pass <tenth_pass.rst>`_, run M, base revision, global routing with no buffer removal (commit 7205f72)
     - global route, second repair
     - -1.0
     - -1.0
     - +0.4
     - 0
     - --
     - --
   * - `tenth_pass <tenth_pass.rst>`_, run M, final revision
     - global route, second repair
     - -25.9
     - -321.9
     - +7.9
     - 0
     - --
     - --
   * - `tenth_pass <tenth_pass.rst>`_, run M, final revision
     - detailed route, ECO in place, own extraction
     - +1.1
     - 0
     - +0.1
     - 0
     - 0 after 5 iterations
     - 52.5%
   * - `eleventh_pass <eleventh_pass.rst>`_, run N, base revision, commit 72aac57 from an empty build folder
     - clock tree
     - -40.0
     - -3,380
     - +9.8
     - --
     - --
     - 47.7% at placement
   * - `eleventh_pass <eleventh_pass.rst>`_, run N, final revision
     - clock tree
     - -54.5
     - -5,513
     - +9.7
     - --
     - --
     - 47.0% at placement
   * - `eleventh_pass <eleventh_pass.rst>`_, run N, final revision, second repair at commit 72aac57 (stopped in detailed routing)
     - global route, second repair
     - -66.7
     - -102.0
     - +6.9
     - 0
     - --
     - --
   * - `eleventh_pass <eleventh_pass.rst>`_, run N, final revision, second repair with no buffer removal (commit c4bb9b0)
     - global route, second repair
     - +0.1
     - 0
     - +7.9
     - 0
     - --
     - --
   * - `eleventh_pass <eleventh_pass.rst>`_, run N, base revision, commit c4bb9b0
     - global route, second repair
     - -0.9
     - -1.2
     - -6.0
     - 0
     - --
     - --
   * - `eleventh_pass <eleventh_pass.rst>`_, run N, final revision
     - detailed route, ECO in place, own extraction
     - +1.1
     - 0
     - +1.0
     - 0
     - 0 after 7 iterations
     - 52.5%
   * - `eleventh_pass <eleventh_pass.rst>`_, run N, base revision
     - detailed route, ECO in place, own extraction
     - +0.4
     - 0
     - +0.1
     - 0
     - 0 after 10 iterations
     - 53.5%
