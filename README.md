# Etawah-HA

Etawah-HA is one home-agent slice of a 2- to 8-socket server die. It tracks broadcast MOESI coherence for the 64-byte lines of one memory channel: it snoops every socket, collects the answers, resolves writebacks that cross snoops, and returns each line from a dirty answer, from its 256-line victim buffer (nine 256x64 SRAMs with SEC-DED) or from memory. It has credit-based fabric ports, a valid/ready memory-controller port and an AHB-Lite register port, and is built in ASAP7 at 850 MHz and signed off flat.

**Status: not signed off.** The base revision's RTL is frozen at commit 16f1968 (32 tracker entries). It has been routed twice in the frozen outline (275.40 x 183.60 um) with no router violation, and run B is streamed to GDS. Run B has a complete `signoff` run (runs/full_pass.rst): 24 checks pass, `clocks` fails on clock-pin slew at the typical corner, and `rtl`, `slack` and `electrical` are open. Run C (runs/second_pass.rst) carries the fixes that run called for and a new ECO stage on the routed database; it is routed with no violation, and its ECO stage repaired setup and hold on the routed database's parasitics and routed the design again with no violation, but timing after that routing is worse at its worst path (-306.2 ps at a tag-set clock gate's enable, our own extraction), and no sign-off run has read run C yet. The final revision (dirty-data forwarding) exists as patches in eco/fwd/ and has been placed in the base floorplan, not routed.

![Routed design](runs/etawah_ha_final.png)

## Targets

Figures name the run that made them. Bench figures are from the RTL of commit 16f1968 with the bench of commit 9196708. Run B's layout figures are from the flow of commit 9196708, and run C's from commit 92b4277 through detailed routing and commit 9ce997c for the ECO's repair. The picture shows run B's routed database.

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C | 1176 ps | not met: -89.2 ps routed in run B (sign-off); -113.9 ps routed in run C before its ECO, -306.2 ps after it (own extraction) | runs/second_pass.rst |
| AHB clock | 5.0 ns | worst hclk setup slack +2.26 ns at SS, routed (run B) | runs/full_pass.rst |
| clock insertion delay | at most 350 ps | not met: 429.4 ps at SS; 312.8 ps at FF, routed (run B, SPEF) | runs/full_pass.rst |
| clock skew | at most 80 ps | not met: 108.1 ps at SS, 88.3 ps at FF, routed (run B, SPEF) | runs/full_pass.rst |
| clock-pin slew at TT (sign-off) | at most 60 ps | not met: 149.69 ps on 1,355 pins (run B) | runs/full_pass.rst |
| utilization, routed | 42 to 56% | 53.4% (run B) | runs/second_pass.rst |
| SLVT share | at most 25% of cells | 6.6%, routed (run B) | runs/second_pass.rst |
| detailed route | no violation | 0 in run B; 0 after 8 iterations in run C before its ECO | runs/second_pass.rst |
| static IR drop | at most 3% per rail | passes sign-off's `ir` check (run B); 1.34% VDD, 1.57% VSS in the placement estimate | runs/full_pass.rst, runs/outline_placement.rst |
| request to snoop | at most 4 cycles | 3 | bench run latency |
| buffer hit to data | at most 7 cycles | 7 | bench run latency |
| requests accepted | 100 per 100 cycles | 100 | bench run workload |
| buffer line transfers | 100 per 100 cycles | 100 | bench run workload |
| cells after synthesis | 1.5 x 96,000 | 84,836 (78,772 logic) in run C; 85,192 (78,703 logic) with commit 4059fd3; final revision 83,326 | runs/second_pass.rst, runs/fwd_placement.rst |
| coverage | 90% of lines and branches | 100% of lines, 99.2% of branches | CI, commit a71de51 |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | CI, commit a71de51 |

## What is closed and what is open

Closed:
- Interface specification, specification, design review table (R1 to R13, m1 to m10, and the cases of the second review) and integration notes (doc/).
- Two Murphi protocol models (`make model`, 21 checks), with each counterexample turned into a rule of the interface specification and a bench case; the final revision's forwarding rule is checked with three sockets.
- RTL of every unit at full size, frozen at commit 16f1968, and a self-checking bench of twelve runs with a transaction-level reference model; all twelve runs pass, and they catch every mutant that sign-off draws.
- Flow from synthesis to GDS: floorplan, power grid, scan flop swap, placement, scan stitching (16 `clk` chains and one `hclk` chain) with a buffer at every port, clock tree with the scan chains reordered by leaf net, global route with hold repair, detailed route, an ECO stage that repairs design rules, setup and hold on the extracted routed database and routes the changes, fill, DEF and GDS.
- A complete sign-off run on run B (runs/full_pass.rst, runs/signoff.csv), with every miss listed.
- Our own checks, each seen to fail on a bad input, all run by `make signoff` on the routed database: scan shift through every chain, four-state Icarus run after reset, clock insertion and skew (fail), utilization and SLVT share.
- Final revision as patches to a copy of the sources (eco/fwd/), with its bench passing and a placement in the base floorplan.
- Hand-off views (`make views`): GDS, LEF abstract, netlists, and at SS and FF the SPEF, a timing model and the constraints; written from run B's final database (runs/full_pass.rst).

Open (each with its figure in signoff/pending):
- The clock tree: insertion delay at SS, skew at both corners, and clock-pin slew at the typical corner (sign-off's `clocks`). Trial trees reach the insertion and skew targets on placement parasitics but have not been through the stage (runs/second_pass.rst).
- Run C after its ECO: the repair took setup from -113.9 ps to +0.0 ps and hold at FF from -5.6 ps to +10.0 ps on the routed parasitics, but the ECO's full reroute left -306.2 ps of setup (TNS -5,779 ps, from -28,126) and -10.7 ps of hold on our own extraction, the worst at a tag-set clock gate's enable with 728 ps of slew. No sign-off run has read it.
- Run B's misses that run C is built to clear, and that no sign-off run has confirmed yet: setup and hold in `func` (run B: -89.2 ps, -7.3 ps), `shift` mode from `rst_n` (run C's routed database: +225.4 ps setup, +7.0 ps hold on our own extraction), slew at the tag-set gates' SE pins and port buffers.
- The rtl check on run C's netlist: synthesis named the tracker's way array bit by entry, so 14 registers were paired wrongly. The synthesis fix (commit 4059fd3) passes the check on a floorplan netlist and has not been through layout.
- Routing of the final revision.

## Tools

The build needs Yosys (with read_slang), OpenROAD, Verilator, KLayout's Python module (`$PYTHON_EXE`), the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), and the `signoff` command installed on the build machine, which is the project's sign-off: only its verdict SIGNOFF PASS counts as signed off. The protocol models need rumur (Debian package `rumur`), and the four-state run needs Icarus Verilog (Debian package `iverilog`).

## Test

    make ci

runs signoff's function checks (lock, design, bench, coverage, mutants) beside the flow through global placement, the landing checks and their bad cases, and signoff's early checks, and prints `ci: N passed, N failed`. `make sim` runs the bench alone, `make model` the protocol models, `make fwd-sim` the final revision's bench. `make signoff` builds the base revision from a clean checkout to GDS, through the ECO stage, and runs `signoff` and our own checks; it takes about seven hours, of which the sign-off run takes three. `make views` writes the hand-off views of the final database to build/flow/views/ (or `VIEWS_DIR`) and checks each of them: the GDS, the LEF abstract, netlists with and without supplies, and at SS and FF the SPEF, a Liberty timing model and the constraints of both modes as read.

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
