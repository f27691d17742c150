# Etawah-HA

Etawah-HA is one home-agent slice of a 2- to 8-socket server die. It tracks broadcast MOESI coherence for the 64-byte lines of one memory channel: it snoops every socket, collects the answers, resolves writebacks that cross snoops, and returns each line from a dirty answer, from its 256-line victim buffer (nine 256x64 SRAMs with SEC-DED) or from memory. It has credit-based fabric ports, a valid/ready memory-controller port and an AHB-Lite register port, and is built in ASAP7 at 850 MHz and signed off flat.

It comes in two revisions with the same ports, outline, pins, macros and power grid. The base revision `etawah_ha` has its RTL frozen at commit 16f1968 (32 tracker entries). The final revision `etawah_ha_fwd` adds dirty-data forwarding as patches to a copy of the sources (eco/fwd/), and is placed and routed on the base revision's floorplan database.

<img src="runs/etawah_ha_fwd_final.png" alt="Final revision, routed" width="480">

The picture is the final revision's final database from run F.

**Status: not signed off.** Run J (runs/eighth_pass.rst) is the newest: `make signoff` from a clean checkout of commit 46ba8aa in an empty build folder. Its base revision routed to 0 markers, the ECO closed setup and hold on our own extraction, and our own checks pass on its final database. Sign-off's timing checks alone (`signoff run --only slack,clocks,electrical,parasitics,corners`) on that database: `slack` passes in both modes at every corner (+0.153 ps setup at SS, +0.069 ps hold at FF), `electrical` passes apart from the one pending row of run F, which nothing fails under any more and which is removed (worst slew 0.309 ns against 0.32), and `parasitics` and `corners` pass; `clocks` had not reported after 50 minutes when the work had to land. The complete sign-off run on run J had passed `lock`, `size`, `structure`, `design` and `equiv` when the work had to land, and has no verdict. The final revision of run J was stopped in detailed routing (memory, see the record), so `make signoff` did not complete as one command, and the final revision's figures below are still run F's.

Earlier runs: run F (runs/fourth_pass.rst) took both revisions to GDS through a patch stage that has since been moved ahead of detailed routing (run G, runs/fifth_pass.rst); run H (runs/sixth_pass.rst) sized each gate copy for its load; run I (runs/seventh_pass.rst) first built the base revision on the flow of main, and run J repeats it. Release 1.0 has not been made.

## Targets

Figures name the run that made them. Bench figures are from the RTL of commit 16f1968 with the bench of commit 9196708, and for the final revision from the patches of eco/fwd/ on them; sign-off's bench, coverage and mutant figures of run F are from the same bench, before the drain case of commit d8bf9e3. Run F's layout figures start from run E's routed databases (a clean checkout of commit 0a22b3c, whose stages through detailed routing are unchanged since). The base revision's patch stage, patch route, ECO and final stage are from commit 7ef477e, the final revision's from commit 3fbe361. The base revision's setup and hold figures marked with commit 9afe54c come from that commit's ECO run again on run F's patched database (runs/fifth_pass.rst). The base revision's figures marked run J are from `make signoff` on a clean checkout of commit 46ba8aa (runs/eighth_pass.rst); its DRC, LVS, drop and function figures are still run F's, since run J's complete sign-off run had no verdict at landing. Own-extraction figures are from OpenROAD's extraction with the kit's rules, not sign-off's. "Sign-off" marks a figure from the `signoff` command.

| target | limit | `etawah_ha` | `etawah_ha_fwd` |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C | 1176 ps | met: +0.153 ps in `func`, +230.3 ps in `shift` (run J, sign-off timing checks alone) | met in both modes (run F, sign-off `slack`, 39 of 39 items); +0.7 ps own extraction |
| hold at FF | 0 ps | met: +0.069 ps in both modes (run J, sign-off timing checks alone) | met in both modes (run F, sign-off `slack`); +3.8 ps `func`, +6.8 ps `shift` own extraction |
| slew | at most 0.32 ns | met: 0.309 ns worst at SS (run J, sign-off timing checks alone) | met (run F, sign-off `electrical`) |
| AHB clock | 5.0 ns | met (run J, sign-off `slack`) | met (run F, sign-off `slack`) |
| clock insertion delay | at most 350 ps | met: 332.0 ps at SS, 247.0 ps at FF (run J, own extraction) | 338.8 ps at SS, 241.9 ps at FF (run F, own extraction) |
| clock skew | at most 80 ps | met: 71.9 ps at SS, 65.1 ps at FF (run J, own extraction) | not met: 82.2 ps at SS, 61.0 ps at FF (run F, own extraction) |
| clock-pin slew at TT (sign-off) | at most 60 ps | met (run F, sign-off `clocks`) | not met: 66.847 ps on 1 of 25,014 pins below a leaf buffer (run F, sign-off) |
| utilization, routed | 42 to 56% | 52.3% (run J) | 53.2% (run F) |
| SLVT share | at most 25% of cells | 5.3% (run J) | 5.8% (run F) |
| detailed route | no violation | 0 after 10 iterations (run J, 1 h 40 min at 8 threads) | 0 after 8 iterations (run F, 32 minutes at 10 threads) |
| DRC, kit deck (sign-off) | nothing beyond a stock block | passes (run F) | no marker in the deck's sampled windows (run F, sign-off `drc`) |
| LVS (sign-off) | clean | passes (run F) | passes (run F) |
| static IR drop | at most 3% per rail | passes sign-off's `ir` check (run F); 2.00% VDD, 1.69% VSS at 10% input activity (run J, own analysis, `make views`) | passes sign-off's `ir` check (run F); 1.77% VDD, 1.64% VSS at 10% input activity (run F, own analysis, `make views`) |
| outline | 275.40 x 183.60 um | 275.40 x 183.60 um (every run since run B) | passes sign-off's frozen check (run F) |
| request to snoop | at most 4 cycles | 3 | 3 |
| buffer hit to data | at most 7 cycles | 7 | 7 |
| requests accepted | 100 per 100 cycles | 100 on the workload run's mix | 100 on the same mix |
| buffer line transfers | 100 per 100 cycles | 100 | 100 |
| crossing writeback's data to the requester's data | final revision: at most 16 cycles | 17 | 6 |
| cells after synthesis | 1.5 x 96,000 | 85,192 (run J; sign-off `size` passes) | 83,868 (run E, sign-off `size`) |
| coverage | 90% of lines and branches | passes (run F, sign-off `coverage`) | passes (run F, sign-off `coverage`) |
| mutants | 26 of 30, 14 of 20 | passes (run F, sign-off `mutants`) | passes (run F, sign-off `mutants`, one survivor); no survivor on the bench of commit d8bf9e3 (sign-off `mutants` alone) |

Bench figures come from `make sim` and `make fwd-sim` (runs latency and workload). One request a cycle holds for the workload run's mix. At one request a cycle, half reads and half whole-line writebacks, about 36 tracker entries would be live if every read missed the victim buffer (27.5 for the reads, 8.5 for the writebacks), against the 32 that the block has (specification, Entries and throughput). Reads may use only 24 of them, since 8 are reserved for writebacks, so such a miss-only mix falls to about 0.44 reads a cycle.

## What is closed and what is open

Closed:
- Interface specification, specification, design review table (R1 to R19, m1 to m10) and integration notes for both revisions (doc/).
- Two Murphi protocol models (`make model`, 21 checks), with each counterexample turned into a rule of the interface specification and a bench case; the final revision's forwarding rule is checked with three sockets.
- RTL of every unit at full size, frozen at commit 16f1968, and a self-checking bench of twelve runs with a transaction-level reference model; all twelve runs pass in both revisions. The one survivor of sign-off's mutant draw on the final revision (the write acceptance's `port_wdata_valid` inverted) is caught since commit d8bf9e3 by a drain case with the memory controller ready only beside a valid beat, shown on a mutated copy of each revision.
- Flow scripts from synthesis to GDS: floorplan, power grid, scan flop swap, placement, scan stitching (16 `clk` chains and one `hclk` chain) with a buffer at every port, clock tree with gate copies and enable buffer trees and the scan chains reordered by leaf net, global route with design, setup and hold repair on parasitics fitted to extraction, a second design and setup repair on the final global routes, detailed route with V1 keep-outs, an in-place ECO (threshold swaps for setup and hold on the routed extraction, launch registers included), fill, DEF and GDS. The patch stage of run F (leaf buffers, long-net buffers and hold repair on the routed extraction, then a second full detailed route) is kept behind `PATCH=1`. Run F's flow reached GDS on both revisions; the flow on main reached GDS on the base revision in run I.
- Both revisions routed with no router violation in run F, each in the frozen outline. Scan shift through every chain, the four-state run, utilization and SLVT share pass on both final databases.
- The cause of the V1.S.2 markers: router V1s 18 to 22 nm from the clock gates' own V1s. With the keep-outs, sign-off's `drc` passes on the base revision and no marker is left in a run of the V1 rules over its whole GDS (runs/fourth_pass.rst).
- The base revision's complete sign-off run on run F: 25 checks pass, among them `rtl` on the final netlist, `drc`, `lvs`, `routing`, `ir`, `power`, `gatesim`, `sdc`, `constrained`, `exceptions` and `goals`, and `clocks` apart from two stale pending rows (runs/fourth_pass.rst).
- Comparison of the two revisions' final databases (`make compare-revisions`, run by `make signoff`): on run F the 11 macros and 40 supply groups are identical (runs/revision_compare.rst).
- Hand-off views for each revision in a folder of its own (`make views`, `make fwd-views`, `make all-views`), each view read back by the tool that would use it. Run J's base revision views (28 minutes) and run F's final revision views pass all 90 read-back checks each.
- Both revisions share their sign-off tables (signoff/etawah_ha.implementation.toml); the final revision has a goal of its own on the forwarded line's latency, and CI runs its function and early checks.

Open (each failing sign-off item has its figure in signoff/pending):
- SIGNOFF PASS on either revision, and release 1.0 with its tag `v1.0`. `signoff run --release` has not been run; the release follows a `make signoff` from a clean checkout that passes, or lists every bar that stays open.
- Run J's base revision (runs/eighth_pass.rst) passes sign-off's timing checks run alone and our own checks; its complete sign-off run had no verdict at landing, so the base revision's DRC, LVS, drop, gate-level, coverage and mutant checks have not read run J's database. The setup and hold margins are thin: +0.153 ps and +0.069 ps at sign-off.
- Base revision, run F's slew miss (0.359 ns on one pin): run J's worst slew is 0.309 ns at SS and its pending row is removed; a complete sign-off run must still confirm it.
- Clock tree at SS on our own check: run F's final databases fail it (base revision 361.9 ps and 97.8 ps, final revision 82.2 ps of skew), since run F's leaf buffers come after the tree. Run J's base revision passes it at SS (332.0 ps, 71.9 ps) and FF (247.0 ps, 65.1 ps) on its final database; the final revision has had no final database since run F.
- Final revision, run F: clock-pin slew at TT on one register below a leaf buffer (66.847 ps against 60). Its record: runs/signoff.csv has no row for it yet, which sign-off's `record` check reports as an error until a passing run is recorded.
- `make signoff` end to end: run J started it from a clean checkout at 18:05; the base revision reached GDS at 22:57 (4 h 52 min, of which detailed routing 2 h 4 min with pin access, beside the final revision's route), and its complete sign-off run had not ended at landing. The final revision's lane was stopped in detailed routing: both revisions reached routing together, and two routes at 8 and 4 threads left 4 GB of memory free. Running the two revisions' routes one after the other, as ROUTE_LOCK does, puts the whole run well over seven hours on this machine; this is open.
- Hold cells: the tree and its repair add 9,796 cells in `func` on the base revision of runs I and J (7,518 for scan links across leaf nets).

## Tools

The build needs Yosys (with read_slang), OpenROAD, Verilator, KLayout's Python module (`$PYTHON_EXE`), the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), and the `signoff` command installed on the build machine, which is the project's sign-off: only its verdict SIGNOFF PASS counts as signed off. The protocol models need rumur (Debian package `rumur`), and the four-state run needs Icarus Verilog (Debian package `iverilog`).

## Test

    make ci

runs signoff's function checks (lock, design, bench, coverage, mutants) beside the flow through global placement, the landing checks and their bad cases, and signoff's early checks, with the final revision's function checks (lock, design, bench), synthesis and early checks in a lane of their own, and prints `ci: N passed, N failed`. `make sim` runs the bench alone, `make model` the protocol models, `make fwd-sim` the final revision's bench. `make signoff` builds both revisions from a clean checkout to GDS side by side, the final revision from the base revision's floorplan database, and runs `signoff` and our own checks on each, then compares the two final databases' macros and power grid; their detailed routes take turns, since two would not fit in 48 GB. In run J (runs/eighth_pass.rst) the base revision reached GDS 4 h 52 min after the start; the run did not complete as one command (see the open items). `make fwd-final` and `make fwd-signoff` build and sign off the final revision alone. `make views` writes the base revision's hand-off views from its final database to build/views/etawah_ha/ and reads each of them back, `make fwd-views` does the same for the final revision in build/views/etawah_ha_fwd/, and `make all-views` runs both in turn (doc/integration.rst, Hand-off views). On run D's database the base revision's views took 35 minutes with two sessions of two threads (`THREADS=2`). `make views-case` shows the read-back failing on a cut constraint file and a model with a pin missing.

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
