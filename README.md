# Etawah-HA

Etawah-HA is one home-agent slice of a 2- to 8-socket server die. It tracks broadcast MOESI coherence for the 64-byte lines of one memory channel: it snoops every socket, collects the answers, resolves writebacks that cross snoops, and returns each line from a dirty answer, from its 256-line victim buffer (nine 256x64 SRAMs with SEC-DED) or from memory. It has credit-based fabric ports, a valid/ready memory-controller port and an AHB-Lite register port, and is built in ASAP7 at 850 MHz and signed off flat.

It comes in two revisions with the same ports, outline, pins, macros and power grid. The base revision `etawah_ha` has its RTL frozen at commit 16f1968 (32 tracker entries). The final revision `etawah_ha_fwd` adds dirty-data forwarding as patches to a copy of the sources (eco/fwd/), and is placed and routed on the base revision's floorplan database.

<img src="runs/etawah_ha_fwd_final.png" alt="Final revision, routed" width="480">

The picture is the final revision's final database from run D.

**Status: not signed off.** Both revisions were routed in run D (runs/third_pass.rst) with no router violation and streamed to GDS in the frozen outline (275.40 x 183.60 um). No `signoff` run has given SIGNOFF PASS on either revision, and release 1.0 has not been made. The base revision misses hold at FF by 5.0 ps on 9 endpoints, slew on 47 pins and clock-pin slew at TT on 8 pins. The final revision meets setup and hold in sign-off's `slack` check and its frozen outline and pins, and fails slew on 50 pins, a via spacing rule in `drc`, and in run D the `rtl` check's register pairing, which run E's routed netlist passes. Run D's build folder was lost when the build machine was replaced. Run E rebuilt both revisions from a clean checkout of commit 0a22b3c and matched run D's figures through global routing; it was used to try the patch stage's second round on the base revision, which mended the signal slew but broke the clock tree (runs/patch_stage.rst). Run E's final revision routed with no violation and met setup on our own extraction after the ECO (+0.6 ps), with -0.3 ps of hold at FF, and its sign-off run had passed `lock`, `size`, `structure`, `design`, `frozen` and `equiv`, with `rtl` passing on its routed netlist, when this was written. The figures below are run D's.

## Targets

Figures name the run that made them. Bench figures are from the RTL of commit 16f1968 with the bench of commit 9196708, and for the final revision from the patches of eco/fwd/ on them. Run D's layout figures are from the flow of commits c195e9e (through placement), 04b2a24 (tree), 266bb61 (global and detailed route) and e8b97fc (ECO), for both revisions. Own-extraction figures are from OpenROAD's extraction with the kit's rules, not sign-off's. "Sign-off" marks a figure from the `signoff` command.

| target | limit | `etawah_ha` | `etawah_ha_fwd` |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C | 1176 ps | met: +0.333 ps in `func` (run D, sign-off) | met in both modes (run D, sign-off `slack`, 39 of 39 items); 0.0 ps own extraction after the ECO |
| hold at FF | 0 ps | not met: -5.0 ps on 9 endpoints in both modes (run D, sign-off) | met in both modes (run D, sign-off); +0.5 ps `func`, +3.6 ps `shift` own extraction |
| slew | at most 0.32 ns | not met: 0.387 ns on 47 pins at SS (run D, sign-off) | not met: 0.357 ns on 50 pins at SS (run D, sign-off) |
| AHB clock | 5.0 ns | worst hclk setup slack +2.26 ns at SS, routed (run B) | met (run D, sign-off `slack`) |
| clock insertion delay | at most 350 ps | 337.3 ps at SS, 251.2 ps at FF (run D, SPEF) | 319.2 ps at SS, 242.6 ps at FF (run D, SPEF) |
| clock skew | at most 80 ps | 74.0 ps at SS, 64.6 ps at FF (run D, SPEF) | 62.4 ps at SS, 61.4 ps at FF (run D, SPEF) |
| clock-pin slew at TT (sign-off) | at most 60 ps | not met: 105.98 ps on 8 of 25,138 pins under one tag-set gate (run D, routed database) | not read: the `clocks` check had not ended |
| utilization, routed | 42 to 56% | 53.4% (run D) | 53.1% (run D) |
| SLVT share | at most 25% of cells | 5.4% (run D) | 5.8% (run D) |
| detailed route | no violation | 0 after 8 iterations (run D) | 0 (run D, 93 minutes) |
| DRC, kit deck (sign-off) | nothing beyond a stock block | not read | not met: V1.S.2 markers in 107 of 532 windows (run D) |
| LVS (sign-off) | clean | passes (run D) | passes (run D) |
| static IR drop | at most 3% per rail | passes sign-off's `ir` check (run B); 1.75% VDD, 1.82% VSS at 10% input activity (run D, own analysis, `make views`) | not read |
| outline | 275.40 x 183.60 um | 275.40 x 183.60 um (every run since run B) | passes sign-off's frozen check (run D) |
| request to snoop | at most 4 cycles | 3 | 3 |
| buffer hit to data | at most 7 cycles | 7 | 7 |
| requests accepted | 100 per 100 cycles | 100 on the workload run's mix | 100 on the same mix |
| buffer line transfers | 100 per 100 cycles | 100 | 100 |
| crossing writeback's data to the requester's data | final revision: at most 16 cycles | 17 | 6 |
| cells after synthesis | 1.5 x 96,000 | 85,192 (78,703 logic) in run D | 83,326 (runs/fwd_placement.rst) |
| coverage | 90% of lines and branches | 100% of lines, 99.2% of branches (CI, commit a71de51) | passes (run D, sign-off `coverage`) |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 (CI, commit a71de51) | passes (run D, sign-off `mutants`) |

Bench figures come from `make sim` and `make fwd-sim` (runs latency and workload). One request a cycle holds for the workload run's mix. At one request a cycle, half reads and half whole-line writebacks, about 36 tracker entries would be live if every read missed the victim buffer (27.5 for the reads, 8.5 for the writebacks), against the 32 that the block has (specification, Entries and throughput). Reads may use only 24 of them, since 8 are reserved for writebacks, so such a miss-only mix falls to about 0.44 reads a cycle.

## What is closed and what is open

Closed:
- Interface specification, specification, design review table (R1 to R19, m1 to m10) and integration notes for both revisions (doc/).
- Two Murphi protocol models (`make model`, 21 checks), with each counterexample turned into a rule of the interface specification and a bench case; the final revision's forwarding rule is checked with three sockets.
- RTL of every unit at full size, frozen at commit 16f1968, and a self-checking bench of twelve runs with a transaction-level reference model; all twelve runs pass, and they catch every mutant that sign-off draws.
- Flow from synthesis to GDS: floorplan, power grid, scan flop swap, placement, scan stitching (16 `clk` chains and one `hclk` chain) with a buffer at every port, clock tree with gate copies and enable buffer trees and the scan chains reordered by leaf net, global route with setup and hold repair on parasitics fitted to extraction, detailed route, an in-place ECO (threshold swaps on the routed extraction), fill, DEF and GDS.
- Both revisions routed with no router violation in run D, each in the frozen outline, with our own checks (scan shift through every chain, four-state run, clock insertion and skew, utilization and SLVT share) passing on their final databases.
- The final revision's sign-off run on run D passed 19 checks, among them `slack` (setup and hold, both modes, every corner), `frozen`, `equiv`, `crossings`, `lvs`, `grid`, `gatesim` and `power` (runs/third_pass.rst).
- Comparison of the two revisions' final databases (`make compare-revisions`, run by `make signoff`): on run D the 11 macros and 40 supply groups are identical (runs/revision_compare.rst).
- Hand-off views for each revision in a folder of its own (`make views`, `make fwd-views`, `make all-views`), each view read back by the tool that would use it. Run D's base revision views pass all 90 read-back checks.
- Both revisions share their sign-off tables (signoff/etawah_ha.implementation.toml); the final revision has a goal of its own on the forwarded line's latency, and CI runs its function and early checks.

Open (each failing sign-off item has its figure in signoff/pending):
- SIGNOFF PASS on either revision, and release 1.0 with its tag `v1.0`. `signoff run --release` has not been run, since neither revision passes; the release follows a `make signoff` from a clean checkout that passes, or lists every bar that stays open.
- A complete sign-off run on the base revision. Run D's base revision was read by `rtl`, `slack`, `electrical`, `parasitics`, `corners` and `clocks`, and by the ten checks that ended in a run stopped at 70 minutes (all passed); `lock`, `mutants`, `gatesim`, `macros`, `routing`, `antenna`, `power`, `ir`, `drc`, `sdc`, `constrained`, `exceptions` and `goals` have not read it. On the final revision `clocks`, `exceptions`, `constrained`, `sdc`, `routing`, `ir` and `goals` had not ended when its run stopped.
- Base revision: hold at FF (-5.0 ps on 9 endpoints, from the memory port's pin registers into the read queue), slew on 47 pins of four nets, and clock-pin slew at TT on 8 pins under one uncopied tag-set gate. Three attempts are recorded: a hold step in the in-place ECO (runs/third_pass.rst) and two rounds of the patch stage (`PATCH=1`, runs/patch_stage.rst), which adds cells on the routed database. Both rounds broke hold and skew through the gate copies' routed clock nets (run E: -47.1 ps of hold, 128.2 ps of skew at SS), though the second took the slew misses from 58 pins to 5. Routing only the changed nets failed on a written database (5,937,800 violations), so the patch stage now routes the whole design again. The next attempt belongs in the tree stage: a copy or a leaf buffer for small spread gates, and buffers on the long placement nets before routing.
- Final revision: slew on 50 pins; `drc` markers of the first via layer's corner spacing rule (V1.S.2), cause not found, and not known for the base revision; and `rtl` on a final netlist. Run D's sign-off run failed `rtl` with the items that the check gives for this netlist against the base revision's RTL, so it may have read a stale copy of the sources; run E's routed netlist passes `rtl`, and its final netlist had not been read when this was written.
- `make signoff` end to end: not timed in one run. In run E, from a clean checkout with nothing else on the machine, the base revision reached global routing in 69 minutes, its detailed route took 55 minutes at 12 threads and the ECO and GDS about 20 more; the final revision's stages took the same, its route (51 minutes) after the base revision's. Both GDS files would then stand about 3 h 15 min after the start, and with both sign-off runs of about three hours side by side the whole run should take about 6 h 15 min, which has not been measured.
- Hold cells: the tree and its repair still add about 10,300 cells in `func`, most of them on scan links across leaf nets.

## Tools

The build needs Yosys (with read_slang), OpenROAD, Verilator, KLayout's Python module (`$PYTHON_EXE`), the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), and the `signoff` command installed on the build machine, which is the project's sign-off: only its verdict SIGNOFF PASS counts as signed off. The protocol models need rumur (Debian package `rumur`), and the four-state run needs Icarus Verilog (Debian package `iverilog`).

## Test

    make ci

runs signoff's function checks (lock, design, bench, coverage, mutants) beside the flow through global placement, the landing checks and their bad cases, and signoff's early checks, with the final revision's function checks (lock, design, bench), synthesis and early checks in a lane of their own, and prints `ci: N passed, N failed`. `make sim` runs the bench alone, `make model` the protocol models, `make fwd-sim` the final revision's bench. `make signoff` builds both revisions from a clean checkout to GDS side by side, the final revision from the base revision's floorplan database, and runs `signoff` and our own checks on each, then compares the two final databases' macros and power grid; their detailed routes take turns, since two would not fit in 48 GB. It has not been timed end to end: in run E each revision reached GDS in about 2 h 20 min of stages (detailed routing 51 to 55 minutes at 12 threads), and a sign-off run takes about three hours. `make fwd-final` and `make fwd-signoff` build and sign off the final revision alone. `make views` writes the base revision's hand-off views from its final database to build/views/etawah_ha/ and reads each of them back, `make fwd-views` does the same for the final revision in build/views/etawah_ha_fwd/, and `make all-views` runs both in turn (doc/integration.rst, Hand-off views). On run D's database the base revision's views took 35 minutes with two sessions of two threads (`THREADS=2`). `make views-case` shows the read-back failing on a cut constraint file and a model with a pin missing.

## Repository

| folder | contents |
| --- | --- |
| rtl/ | SystemVerilog RTL, one module per file; rtl/models/ holds the SRAM simulation models |
| tb/ | testbench, reference model, socket, memory and AHB models |
| model/ | Murphi protocol models |
| constraints/ | SDC by mode (`func`, `shift`) |
| flow/ | Yosys and OpenROAD scripts, one per stage, and flow/flow.mk |
| scripts/ | landing checks, feed points, drop estimate, our own sign-off checks, CI |
| eco/fwd/ | the final revision: patches to a copy of the sources, and its make targets |
| signoff/ | sign-off configuration, feed points, and signoff/pending, the one list of open items |
| designs/ | the design description that signoff reads |
| doc/ | specification, interface, models, verification, design review, integration |
| runs/ | run table, run records and layout pictures |
| tests/ | bad inputs that the project's own checks must reject (tests/cases/), small benches and cell models of the own checks |
