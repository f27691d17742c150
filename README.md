# Etawah-HA

Etawah-HA is one home-agent slice of a 2- to 8-socket server die. It tracks broadcast MOESI coherence for the 64-byte lines of one memory channel: it snoops every socket, collects the answers, resolves writebacks that cross snoops, and returns each line from a dirty answer, from its 256-line victim buffer (nine 256x64 SRAMs with SEC-DED) or from memory. It has credit-based fabric ports, a valid/ready memory-controller port and an AHB-Lite register port, and is built in ASAP7 at 850 MHz and signed off flat.

**Status: not signed off.** The base revision's RTL is frozen at commit 16f1968 (32 tracker entries). Run D (runs/third_pass.rst) is its third build from an empty build folder, with a new clock tree stage, setup repair at global route on fitted parasitics and an ECO stage that repairs in place. It is routed with no router violation and streamed to GDS, in the frozen outline (275.40 x 183.60 um). A `signoff` run of the checks `rtl`, `slack`, `electrical`, `parasitics` and `corners` on its final database passes `rtl`, `parasitics` and `corners`, and meets setup in both modes (+0.333 ps in `func` at SS); it fails hold at FF by 5.0 ps on 9 endpoints and slew on 47 pins (0.387 ns against 0.32). Sign-off's `clocks` on the routed database passes 14 of 16 items and fails clock-pin slew at TT on 8 pins (105.98 ps against 60). Our own checks pass on its final database, the clock tree report included. No complete `signoff` run has read run D; the last complete one is run B's (runs/full_pass.rst). The final revision (dirty-data forwarding, eco/fwd/) is placed and globally routed in the base floorplan; its detailed route was running when this was written.

![Routed design](runs/etawah_ha_final.png)

## Targets

Figures name the run that made them. Bench figures are from the RTL of commit 16f1968 with the bench of commit 9196708. Run D's layout figures are from the flow of commits c195e9e (through placement), 04b2a24 (tree), 266bb61 (global and detailed route) and e8b97fc (ECO); own-extraction figures are from OpenROAD's extraction with the kit's rules, not sign-off's. The picture shows run D's final database.

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C | 1176 ps | +0.333 ps in `func` (run D, sign-off); -40.6 ps routed before the ECO (own extraction) | runs/third_pass.rst |
| hold at FF | 0 ps | not met: -5.0 ps on 9 endpoints in both modes (run D, sign-off) | runs/third_pass.rst |
| slew | at most 0.32 ns | not met: 0.387 ns on 47 pins at SS, four nets (run D, sign-off) | runs/third_pass.rst |
| AHB clock | 5.0 ns | worst hclk setup slack +2.26 ns at SS, routed (run B) | runs/full_pass.rst |
| clock insertion delay | at most 350 ps | 337.3 ps at SS, 251.2 ps at FF, routed (run D, SPEF) | runs/third_pass.rst |
| clock skew | at most 80 ps | 74.0 ps at SS, 64.6 ps at FF, routed (run D, SPEF) | runs/third_pass.rst |
| clock-pin slew at TT (sign-off) | at most 60 ps | not met: 105.98 ps on 8 of 25,138 pins, under one tag-set gate (run D, sign-off `clocks` on the routed database); 1,355 pins in run B | runs/third_pass.rst |
| utilization, routed | 42 to 56% | 53.4% (run D) | runs/third_pass.rst |
| SLVT share | at most 25% of cells | 5.4%, routed (run D) | runs/third_pass.rst |
| detailed route | no violation | 0 after 8 iterations (run D) | runs/third_pass.rst |
| static IR drop | at most 3% per rail | passes sign-off's `ir` check (run B); 1.75% VDD, 1.82% VSS on run D's final database at 10% input activity (own analysis, `make views`) | runs/full_pass.rst, runs/third_pass.rst |
| outline | 275.40 x 183.60 um | 275.40 x 183.60 um (every run since run B) | runs/outline_placement.rst |
| request to snoop | at most 4 cycles | 3 | bench run latency |
| buffer hit to data | at most 7 cycles | 7 | bench run latency |
| requests accepted | 100 per 100 cycles | 100 on the workload run's mix | bench run workload |
| buffer line transfers | 100 per 100 cycles | 100 | bench run workload |
| cells after synthesis | 1.5 x 96,000 | 85,192 (78,703 logic) in run D; final revision 83,326 | runs/third_pass.rst, runs/fwd_placement.rst |
| coverage | 90% of lines and branches | 100% of lines, 99.2% of branches | CI, commit a71de51 |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | CI, commit a71de51 |
| final revision: crossing writeback's data to the requester's data | at most 16 cycles (the base revision takes 17) | 6 cycles | bench run latency, final revision |

One request a cycle holds for the workload run's mix. At one request a cycle, half reads and half whole-line writebacks, about 36 tracker entries would be live if every read missed the victim buffer (27.5 for the reads, 8.5 for the writebacks), against the 32 that the block has (specification, Entries and throughput). Reads may use only 24 of them, since 8 are reserved for writebacks, so such a miss-only mix falls to about 0.44 reads a cycle.

## What is closed and what is open

Closed:
- Interface specification, specification, design review table (R1 to R13, m1 to m10, and the cases of the second review) and integration notes (doc/).
- Two Murphi protocol models (`make model`, 21 checks), with each counterexample turned into a rule of the interface specification and a bench case; the final revision's forwarding rule is checked with three sockets.
- RTL of every unit at full size, frozen at commit 16f1968, and a self-checking bench of twelve runs with a transaction-level reference model; all twelve runs pass, and they catch every mutant that sign-off draws.
- Flow from synthesis to GDS: floorplan, power grid, scan flop swap, placement, scan stitching (16 `clk` chains and one `hclk` chain) with a buffer at every port, clock tree with gate copies and enable buffer trees and the scan chains reordered by leaf net, global route with setup and hold repair on parasitics fitted to extraction, detailed route, an in-place ECO (threshold swaps on the routed extraction), fill, DEF and GDS.
- The clock tree: on run D's routed SPEF, 337.3 ps and 74.0 ps at SS, 251.2 ps and 64.6 ps at FF (our own report).
- Our own checks, each seen to fail on a bad input, run by `make signoff` on the final database: scan shift through every chain, four-state Icarus run after reset, clock insertion and skew, utilization and SLVT share. All pass on run D.
- Both revisions share their sign-off tables (signoff/etawah_ha.implementation.toml); the final revision has a goal of its own on the forwarded line's latency, and CI runs its function and early checks.
- Final revision as patches to a copy of the sources (eco/fwd/), with its bench passing, placed and globally routed in the base floorplan (0 overflow).
- Hand-off views for each revision in a folder of its own (`make views`, `make fwd-views`, `make all-views`): GDS, LEF abstract, netlists, SPEF, timing models and constraints of both modes at SS and FF, setup and hold reports and a static drop report, each view read back by the tool that would use it. Run D's views pass all 90 read-back checks (runs/third_pass.rst); the final revision's have not been written, since it has no final database yet.

Open (each with its figure in signoff/pending):
- A complete sign-off run on run D: the layout, function and structure checks have not read it.
- Clock-pin slew at TT on 8 pins under one tag-set gate whose 7 registers span 52 x 34 um, which the tree stage leaves uncopied.
- Hold at FF on run D (-5.0 ps on 9 endpoints, from the memory port's pin registers into the read queue, with 44 ps of clock skew between them). The in-place ECO adds no cells.
- Slew on run D: 47 pins on four nets over 0.32 ns (worst 0.387 ns at SS), three of them already driven by SLVT cells, so only new cells and a reroute can mend them.
- An ECO that routes only the nets it changes: this router cannot start from the routed wires (runs/eco_stage.rst), so an ECO that adds cells costs a full detailed route.
- Hold cells: the tree and its repair still add 10,348 cells in `func`, 8,066 of their endpoints on scan links across leaf nets.
- The final revision's detailed route, ECO and sign-off run, and the comparison of its macros and power grid with the base revision's on its final database (`make compare-revisions`, which `make signoff` runs). Against its global-routed database the comparison passes: 11 macros and 40 supply groups identical (runs/revision_compare.rst).

## Tools

The build needs Yosys (with read_slang), OpenROAD, Verilator, KLayout's Python module (`$PYTHON_EXE`), the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), and the `signoff` command installed on the build machine, which is the project's sign-off: only its verdict SIGNOFF PASS counts as signed off. The protocol models need rumur (Debian package `rumur`), and the four-state run needs Icarus Verilog (Debian package `iverilog`).

## Test

    make ci

runs signoff's function checks (lock, design, bench, coverage, mutants) beside the flow through global placement, the landing checks and their bad cases, and signoff's early checks, with the final revision's function checks (lock, design, bench), synthesis and early checks in a lane of their own, and prints `ci: N passed, N failed`. `make sim` runs the bench alone, `make model` the protocol models, `make fwd-sim` the final revision's bench. `make signoff` builds both revisions from a clean checkout to GDS side by side, the final revision from the base revision's floorplan database, and runs `signoff` and our own checks on each, then compares the two final databases' macros and power grid; their detailed routes take turns, since two would not fit in 48 GB. It has not been timed end to end: run D's stages took about five hours to GDS on a shared machine (detailed routing 110 minutes), and a sign-off run takes about three. `make fwd-final` and `make fwd-signoff` build and sign off the final revision alone. `make views` writes the base revision's hand-off views from its final database to build/views/etawah_ha/ and reads each of them back, `make fwd-views` does the same for the final revision in build/views/etawah_ha_fwd/, and `make all-views` runs both in turn (doc/integration.rst, Hand-off views). On run D's database the base revision's views took 35 minutes with two sessions of two threads (`THREADS=2`). `make views-case` shows the read-back failing on a cut constraint file and a model with a pin missing.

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
