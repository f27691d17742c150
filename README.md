# Etawah-HA

Etawah-HA is one home-agent slice of a 2- to 8-socket server die. It tracks broadcast MOESI coherence for the 64-byte lines of one memory channel: it snoops every socket, collects the answers, resolves writebacks that cross snoops, and returns each line from a dirty answer, from its 256-line victim buffer (nine 256x64 SRAMs with SEC-DED) or from memory. It has credit-based fabric ports, a valid/ready memory-controller port and an AHB-Lite register port, and is built in ASAP7 at 850 MHz and signed off flat.

It comes in two revisions with the same ports, outline, pins, macros and power grid. The base revision `etawah_ha` has its RTL frozen at commit 16f1968 (32 tracker entries) and mended at commit f1dbdd5 for four port-rule bugs: inbound credits popped during the initial credit pulses, a register access that meets a core reset while it waits, a second writeback granted into a crossing entry before the first one's data is stored, and fixed-priority picks over tracker entries that could starve a ready line. The final revision `etawah_ha_fwd` adds dirty-data forwarding as patches to a copy of the sources (eco/fwd/), and is placed and routed on the base revision's floorplan database.

<img src="runs/etawah_ha_final.png" alt="Base revision, routed" width="480">

The picture is the base revision's final database from run N (runs/eleventh_pass.rst), of the present sources.

**Status: not signed off, and no release.** Neither revision can read SIGNOFF PASS while the request rate misses its target. Run N is the layout of the present sources for both revisions. Its stages from synthesis to global routing's first repair ran from commit 72aac57, and its second global-routing repair onward from commit c4bb9b0, whose flow files differ from 72aac57's only in that repair (it removes no buffers); the final revision's second repair ran once at 72aac57, was stopped in detailed routing and ran again at c4bb9b0. Both revisions are routed with no violation and written to GDS; after the in-place ECO the flow's own extraction reads +0.4 ps setup at SS and +0.1 ps hold at FF on the base revision and +1.1 ps and +1.0 ps on the final revision. The project's own checks pass on both final databases (clock tree at SS and FF, utilization, SLVT share, scan shift, four-state), and `make compare-revisions` finds the 11 macros and 40 supply groups identical. Sign-off (`signoff run` with `--record`) of the final revision reads **SIGNOFF OPEN**: 28 checks pass, `rtl` and `gatesim` among them, and `goals` is open on the workload request rate (79 per 100 cycles against 100), which signoff/pending lists as not met; its figures are in runs/signoff.csv. The base revision's complete run reads **SIGNOFF FAIL**: 26 checks pass, `rtl`, `gatesim` and `slack` among them, `goals` is open on the same request rate, and `clocks` fails clock-pin slew at TT, 77.235 ps against 60 on four registers behind one gate copy whose six registers lie 29 um apart (runs/eleventh_pass.rst). That miss is now listed in signoff/pending with its figure; its mend is a tree-stage split rule for small, widely spread gate parts, which needs a layout from the tree stage and was not made. A second complete sign-off run of the base revision with that row pending reads **SIGNOFF OPEN**: 26 checks pass, and `clocks` and `goals` are open on the two pending rows alone.

Run K (runs/ninth_pass.rst), both revisions of the mended RTL started from commit f1dbdd5 and finished on a checkout of commit 83a8777, is the last layout whose sign-off runs reported in full or in part. Its base revision read SIGNOFF FAIL on `rtl` (registers merged across units by synthesis) and `shift` setup from `test_mode` (-4.020 ns under shift constraints since replaced); its final revision's run did not end, and its timing checks with the present constraints fail hold at FF (-4.557 ps) and clock-pin slew at TT (68.153 ps). Each of these has a change in the sources since, and run N's sign-off runs pass all four: `rtl` on both final netlists, `shift` setup in `slack` on both revisions, and on the final revision hold at FF (+1.012 ps) and clock-pin slew at TT (55.16 ps). signoff/pending holds the workload request rate of both revisions and the base revision's clock-pin slew at TT, which are not met.

Release 1.0 is not made and `v1.0` is not tagged: a release allows nothing open, the present sources have no signed-off layout, and the workload run's request rate misses its target on both revisions. Earlier runs: run F (runs/fourth_pass.rst) took both revisions to GDS through a patch stage that has since been moved ahead of detailed routing (run G, runs/fifth_pass.rst); run H (runs/sixth_pass.rst) sized each gate copy for its load; run I (runs/seventh_pass.rst) first built the base revision on the flow of main, and run J repeats it.

## Targets

Figures name the run that made them. Layout figures are run N's (runs/eleventh_pass.rst), of the present sources, with the stages' commits as in the status above. "Sign-off" marks a figure from the `signoff` command's complete run with `--record` on run N's final database (runs/signoff.csv). Own-extraction figures are from OpenROAD's extraction with the kit's rules, not sign-off's. Bench figures are from `make sim` and `make fwd-sim` at commit 645a0ca (the mended RTL, and the bench with the workload run at the specification's latencies), and for the final revision from the patches of eco/fwd/ on them.

| target | limit | `etawah_ha` | `etawah_ha_fwd` |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C | 1176 ps | met in both modes: +0.449 ps (sign-off `slack`); `shift` +243.4 ps on own extraction | met in both modes: +1.134 ps (sign-off `slack`); `shift` +188.0 ps on own extraction |
| hold at FF | 0 ps | met in both modes: +0.089 ps (sign-off `slack`) | met in both modes: +1.012 ps (sign-off `slack`) |
| slew | at most 0.32 ns | met (sign-off `electrical`) | met (sign-off `electrical`) |
| AHB clock | 5.0 ns | met in both modes (sign-off `slack`) | met in both modes (sign-off `slack`) |
| clock insertion delay | at most 350 ps | met: 349.9 ps at SS, 261.7 ps at FF (own extraction) | met: 334.9 ps at SS, 240.4 ps at FF (own extraction) |
| clock skew | at most 80 ps | met: 78.1 ps at SS, 69.7 ps at FF (own extraction) | met: 68.3 ps at SS, 52.3 ps at FF (own extraction) |
| clock-pin slew at TT (sign-off) | at most 60 ps | not met: 77.235 ps on 4 of 25,336 pins (sign-off `clocks`, pending) | met: 55.16 ps at worst (sign-off `clocks`) |
| utilization, routed | 42 to 56% | 53.5% | 52.5% |
| SLVT share | at most 25% of cells | 7.4% | 6.4% |
| detailed route | no violation | 0 after 10 iterations (41 min at 12 threads) | 0 after 7 iterations (32 min at 12 threads) |
| DRC, kit deck (sign-off) | nothing beyond a stock block | passes (sign-off `drc`, 107 of 532 windows) | passes (sign-off `drc`, 107 of 532 windows) |
| LVS (sign-off) | clean | passes (sign-off `lvs`) | passes (sign-off `lvs`) |
| final netlist against the RTL (sign-off) | proved or simulated equal | passes (sign-off `rtl`; 6 of 77,919 compare points on random cycles) | passes (sign-off `rtl`; 6 of 77,536 compare points on random cycles) |
| final netlist in simulation (sign-off) | the bench passes | passes (sign-off `gatesim`, synthesised and final netlists) | passes (sign-off `gatesim`, synthesised and final netlists) |
| static IR drop | at most 3% per rail | passes: 1.54% (9.72 mV) on VSS, 1.30% on VDD (sign-off `ir`) | passes: 1.54% (9.68 mV) on VSS, 1.29% on VDD (sign-off `ir`) |
| outline | 275.40 x 183.60 um | 275.40 x 183.60 um | passes sign-off's `frozen` check |
| request to snoop | at most 4 cycles | 3 | 3 |
| buffer hit to data | at most 7 cycles | 7 | 7 |
| requests accepted | 100 per 100 cycles | not met: 79, worst 100-cycle window 76 (workload run, pending) | not met: 79, worst window 76 (sign-off `goals`, pending) |
| buffer line transfers | 100 per 100 cycles | 100 (WB burst into a drained buffer) | 100 |
| crossing writeback's data to the requester's data | final revision: at most 16 cycles | 17 | 6 |
| cells after synthesis | 1.5 x 96,000 | 86,490 (sign-off `size`) | 84,628 (sign-off `size`) |
| coverage | 90% of lines and branches | passes (sign-off `coverage`) | passes (sign-off `coverage`) |
| mutants | 26 of 30, 14 of 20 | passes (sign-off `mutants`) | passes (sign-off `mutants`) |
| power at the signed-off period | (figure only) | 100.7 mW (sign-off `power`, estimate) | 99.6 mW (sign-off `power`, estimate) |

Bench figures come from `make sim` and `make fwd-sim` (runs latency and workload). The workload run offers one request a cycle from two sockets, a RdUnique of a buffered line in even cycles and a whole-line writeback in odd ones, with the bench latencies of the interface specification (snoop answers 12 cycles after the snoop, WbData 12 cycles after the grant, CompAck 8 cycles after the data). It accepts 79 requests per 100 cycles, not 100. A read is allocated an entry only while more than eight are free, writeback entries counted, so reads and writebacks together hold about 23 entries, against the 25.5 that one request a cycle needs at these lifetimes (specification, Entries and throughput). With WbData one cycle after the grant the same run accepts 100 per 100. A mix of reads that all miss the buffer would reach about 0.39 reads a cycle by the same arithmetic; that figure is not measured.

## What is closed and what is open

Closed:
- Interface specification, specification, design review table (R1 to R19, m1 to m10) and integration notes for both revisions (doc/).
- Two Murphi protocol models (`make model`, 21 checks), with each counterexample turned into a rule of the interface specification and a bench case; the final revision's forwarding rule is checked with three sockets.
- RTL of every unit at full size, frozen at commit 16f1968 and mended at commit f1dbdd5, and a self-checking bench of twelve runs with a transaction-level reference model; all twelve runs pass in both revisions at commit 645a0ca. The mutant draw on the mended RTL left three survivors, each now caught by a case at the ports (all 30 caught by `signoff run --only mutants` on the RTL and bench of commit 645a0ca). Each of the four mends has a case at the ports (doc/verification.rst, Port rule cases) that fails on the RTL before the mend and passes after it, on both revisions. The one survivor of sign-off's mutant draw on the final revision in run F (the write acceptance's `port_wdata_valid` inverted) is caught since commit d8bf9e3 by a drain case with the memory controller ready only beside a valid beat, shown on a mutated copy of each revision.
- Flow scripts from synthesis to GDS: floorplan, power grid, scan flop swap, placement, scan stitching (16 `clk` chains and one `hclk` chain) with a buffer at every port, clock tree with gate copies and enable buffer trees and the scan chains reordered by leaf net, global route with design, setup and hold repair on parasitics fitted to extraction, a second design and setup repair on the final global routes (neither setup repair removes buffers), detailed route with V1 keep-outs, an in-place ECO (threshold swaps for setup and hold on the routed extraction, launch registers included), fill, DEF and GDS. The `shift` constraints hold only `test_se` and the resets by case analysis, so sign-off times the registers behind clock gates in `shift`, and bound `test_mode` as a static input; the flow's stages lift one mode's case analysis before they read the other's (both new after run K). A wide gate part's gate and its second copy sit at the centres of their halves (new in run K), and parts of more than 12 registers over 20 um are split as well (new after run K). Synthesis keeps identical registers of different units apart (new after run K) and removes flip-flops that nothing reads after mapping (new after run M).
- Stages that run N does not use stay in the tree, off by default and outside CI: the patch stage of run F (`PATCH=1`; leaf buffers, long-net buffers and hold repair on the routed extraction, then a second full detailed route), which ran at commits 7ef477e and 3fbe361 (runs/fourth_pass.rst), and the clock leaf stage (`LEAF=1`, `make leaf`; runs/leaf_stage.rst), which ran at commit 8f086a2 on run J's base revision and did not route without markers.
- Both revisions of run N (the present sources) routed with no router violation in the frozen outline and written to GDS. Scan shift through every chain, the four-state run, the clock tree at SS and FF, utilization and SLVT share pass on both final databases.
- Sign-off on run N's final revision (complete run with `--record`): SIGNOFF OPEN, every check passes but `goals`, which is open on the pending request rate alone. On the base revision every check passes but `clocks` (TT clock-pin slew) and `goals` (request rate), both listed in signoff/pending.
- Comparison of the two revisions' final databases (`make compare-revisions`): on run N the 11 macros and 40 supply groups are identical (runs/eleventh_pass.rst).
- Hand-off views for each revision in a folder of its own (`make views`, `make fwd-views`, `make all-views`), each view read back by the tool that would use it. Views written from run N's final databases, one session for each corner, pass all 90 read-back checks for each revision (runs/eleventh_pass.rst).
- Both revisions share their sign-off tables (signoff/etawah_ha.implementation.toml); the final revision has a goal of its own on the forwarded line's latency, and CI runs its function and early checks.

Open (each failing sign-off item has its figure in signoff/pending):
- SIGNOFF PASS on either revision, and release 1.0 with its tag `v1.0`.
- The base revision's clock-pin slew at TT: 77.235 ps against 60 at sign-off on four registers of `u_tracker.g_fields[21]` behind one gate copy with six registers over 29 um (21.9 fF of leaf wire). The tree stage splits only parts of more than 12 registers over 20 um; a rule for small parts of wide spread needs a new layout from the tree stage. The second sign-off run of the base revision, with this row pending, reads SIGNOFF OPEN. The rows of run K's misses that run N's own figures showed mended (base `rtl`, the final revision's clock-pin slew at TT and hold at FF) left signoff/pending before the runs, and both runs passed them.
- The workload run's request rate: 79 per 100 cycles on both revisions against the target of 100, at the specification's bench latencies (see below the table). Meeting it needs a change to the tracker's allocation rule or its size, which the mends did not make.
- Setup and hold margins are small: the ECO stops at a zero target on its own extraction, and run N's base revision signs off at +0.449 ps setup and +0.089 ps hold, with 0.1 ps of insertion-delay margin at SS on own extraction (349.9 ps) and 1.9 ps of skew margin.
- Global routing's second repair keeps a round that did not gain (run M's final revision: -22.2 ps before its one round, -25.9 ps after it). Global routing's overflow check reads the router's congestion report, which the reroute after repair did not write when it reported congestion (run M's first base attempt); that attempt stopped at a later step, but the check itself would not have failed. Hold is not repaired after the second repair: run N's base revision left global routing at -6.0 ps of hold at FF, and the ECO's threshold swaps mended it (+0.1 ps).
- The tree stage's hold repair puts hold cells on launch registers whose other loads are setup-critical: in run M's base revision a 131 ps cell on `snoop_line[22]` sits on the tag compare path into the tag gate enables, the worst path of the tree and global routing stages.
- `make signoff` end to end has not run as one command since run J. In run N, synthesis to GDS took 2 h 28 min for the final revision and 3 h 13 min for the base revision, side by side, with the two detailed routes taking turns under the route lock; each sign-off run takes about 3 h beside it.
- Hold cells: the tree and its repair add 9,854 cells in `func` on run N's base revision and 9,724 on the final revision.

## Tools

The build needs Yosys (with read_slang), OpenROAD, Verilator, KLayout's Python module (`$PYTHON_EXE`), the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), and the `signoff` command installed on the build machine, which is the project's sign-off: only its verdict SIGNOFF PASS counts as signed off. The protocol models need rumur (Debian package `rumur`), and the four-state run needs Icarus Verilog (Debian package `iverilog`).

## Test

    make ci

runs signoff's function checks (lock, design, bench, coverage, mutants) beside the flow through global placement, the landing checks and their bad cases, and signoff's early checks, with the final revision's function checks (lock, design, bench), synthesis and early checks in a lane of their own, and prints `ci: N passed, N failed`. `make sim` runs the bench alone, `make model` the protocol models, `make fwd-sim` the final revision's bench. `make signoff` builds both revisions from a clean checkout to GDS side by side, the final revision from the base revision's floorplan database, and runs `signoff` and our own checks on each (a revision's lane fails unless its verdict is SIGNOFF PASS), then compares the two final databases' macros and power grid; their detailed routes take turns, since two would not fit in 48 GB. In run J (runs/eighth_pass.rst) the base revision reached GDS 4 h 52 min after the start; the run did not complete as one command (see the open items). `make fwd-final` and `make fwd-signoff` build and sign off the final revision alone. `make views` writes the base revision's hand-off views from its final database to build/views/etawah_ha/ and reads each of them back, `make fwd-views` does the same for the final revision in build/views/etawah_ha_fwd/, and `make all-views` runs both in turn (doc/integration.rst, Hand-off views). On run D's database the base revision's views took 35 minutes with two sessions of two threads (`THREADS=2`). `make views-case` shows the read-back failing on a cut constraint file and a model with a pin missing.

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
