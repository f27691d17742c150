# Etawah-HA

Etawah-HA is one home-agent slice of a 2- to 8-socket server die. It tracks broadcast MOESI coherence for the 64-byte lines of one memory channel: it snoops every socket, collects the answers, resolves writebacks that cross snoops, and returns each line from a dirty answer, from its 256-line victim buffer (nine 256x64 SRAMs with SEC-DED) or from memory. It has credit-based fabric ports, a valid/ready memory-controller port and an AHB-Lite register port, and is built in ASAP7 at 850 MHz and signed off flat.

It comes in two revisions with the same ports, outline, pins, macros and power grid. The base revision `etawah_ha` has its RTL frozen at commit 16f1968 (32 tracker entries) and mended at commit f1dbdd5 for four port-rule bugs: inbound credits popped during the initial credit pulses, a register access that meets a core reset while it waits, a second writeback granted into a crossing entry before the first one's data is stored, and fixed-priority picks over tracker entries that could starve a ready line. The final revision `etawah_ha_fwd` adds dirty-data forwarding as patches to a copy of the sources (eco/fwd/), and is placed and routed on the base revision's floorplan database.

<img src="runs/etawah_ha_final.png" alt="Base revision, routed" width="480">

The picture is the base revision's final database from run K, of the mended RTL.

**Status: not signed off, and no release.** The present sources have no finished layout. Run N (runs/eleventh_pass.rst) lays out both revisions from synthesis at commit 72aac57 and was in the clock tree stage at this commit; it has no routed database and no sign-off yet. Run K (runs/ninth_pass.rst) is the last layout with sign-off runs: both revisions of the mended RTL, started from commit f1dbdd5 and finished on a checkout of commit 83a8777, whose flow, constraints, RTL and patches equal f1dbdd5's. Both revisions are routed with no marker and written to GDS, and their own checks pass (clock tree at SS and FF, utilization, SLVT share, scan shift, four-state). Sign-off (`signoff run` with `--record`) on run K's final databases found four misses. Each now has a change in the sources. Run M (runs/tenth_pass.rst), from synthesis at commit 6657982, took its final revision to GDS (+1.1 ps setup at SS and +0.1 ps hold at FF on the flow's own extraction after the in-place ECO); a sign-off run of it failed `structure`, because synthesis's keep on every flip-flop also kept flip-flops that nothing reads, so inputs listed as unread reached them. Synthesis removes those flip-flops since commit 72aac57, and run N starts again from synthesis. The four misses of run K:

- `shift` setup on every path from `test_mode` (-4.020 ns at SS on the base revision, -4.072 ns on the final revision): the `shift` constraints timed `test_mode` as a test input with 2,250 ps of input delay, so its paths into the AHB slave fell under the 1,176 ps clock-crossing bound. They now bound it as the static input that it is, like the asynchronous resets, and the flow's stages no longer keep the `func` case analysis when they switch to `shift` (flow/modes.tcl). Sign-off's `slack` on run K's databases with the present constraints passes every `shift` setup item (+156.3 ps at SS on the base revision, +249.9 ps on the final revision), and the `shift` views written from them time the registers behind clock gates.
- `rtl` on the base revision: the RTL registers without a partner in the netlist were those that synthesis had merged with an identical register of another unit. Synthesis now keeps flip-flops apart and removes, after mapping, those that nothing reads; `rtl` passes on the synthesised netlists of both revisions of commit 72aac57 (sign-off `rtl` alone on each, read into its floorplan database), and the pending row of this miss has left signoff/pending.
- Clock-pin slew at TT on run K's final revision: 68.2 ps at worst on the flow's own extraction (13 pins over 60 ps), from tag gate parts of 13 to 17 registers within 26 um that the split rule kept whole and a slot gate hung on a branch net of the tree (77.3 ps). The tree stage's change for both is measured only on placement parasitics so far; insertion delay and skew keep 6 to 10 ps and 5 to 10 ps of margin, and the extra gate copies may use some of it.
- Hold at FF on the final revision: -4.557 ps at sign-off on 14 endpoints, on memory read-data and write-data registers whose hold cells are of the slowest flavour already; no change was made for it. Run M's final revision reads +0.1 ps on the flow's own extraction after its ECO (-3.7 ps routed, 11 threshold swaps for hold), not yet signed off.

Run K's base revision, complete sign-off run: **SIGNOFF FAIL**, 25 checks pass, `rtl` and `slack` (`shift`) fail, and `goals` is open on the request rate; its figures are recorded in runs/signoff.csv. The final revision's complete sign-off run was stopped by the end of its session; the checks that had reported are listed in runs/ninth_pass.rst. Sign-off's timing checks (`slack`, `sdc`, `constrained`, `exceptions`, `clocks`) on run K's final revision with the present constraints fail only on that revision's two pending rows (hold at FF, clock-pin slew at TT 68.153 ps). signoff/pending keeps run K's misses on the final revision that no later layout has yet shown mended (clock-pin slew at TT and hold at FF) and the request rate; the `shift` rows left it with the new constraints, under which nothing on run K's databases fails, and the base revision's `rtl` row left it once `rtl` passed on run N's synthesised netlist.

Run J (runs/eighth_pass.rst) is the last layout whose sign-off runs ended on both revisions; it is of the RTL before the mends, with `shift` constraints that held `test_mode` at 1, so about four fifths of the registers were untimed in `shift`. Its base revision read SIGNOFF FAIL on clock-pin slew at TT (63.972 ps) and its final revision SIGNOFF OPEN on the same item (61.672 ps).

Release 1.0 is not made and `v1.0` is not tagged: a release allows nothing open, the present sources have no signed-off layout, and the workload run's request rate misses its target on both revisions. Earlier runs: run F (runs/fourth_pass.rst) took both revisions to GDS through a patch stage that has since been moved ahead of detailed routing (run G, runs/fifth_pass.rst); run H (runs/sixth_pass.rst) sized each gate copy for its load; run I (runs/seventh_pass.rst) first built the base revision on the flow of main, and run J repeats it.

## Targets

Figures name the run that made them. Layout figures are run K's (runs/ninth_pass.rst), of the mended RTL with the flow, constraints and synthesis of commit f1dbdd5, before the changes that run M carries. "Sign-off" marks a figure from the `signoff` command's complete run with `--record` on run K's final database; the final revision's run was stopped by the end of its session, so its column gives the flow's own figures where sign-off's had not reported. Own-extraction figures are from OpenROAD's extraction with the kit's rules, not sign-off's. Bench figures are from `make sim` and `make fwd-sim` at commit 645a0ca (the mended RTL, and the bench with the workload run at the specification's latencies), and for the final revision from the patches of eco/fwd/ on them.

| target | limit | `etawah_ha` | `etawah_ha_fwd` |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C | 1176 ps | `func` met: +0.185 ps (sign-off `slack`); `shift`: -4,020 ps on paths from `test_mode` under run K's constraints, +156.3 ps under the present ones (sign-off `slack` alone on run K's database) | `func` met: +2.874 ps (sign-off `slack`); `shift`: -4,072 ps on paths from `test_mode` under run K's constraints, +249.9 ps under the present ones (sign-off `slack` alone on run K's database) |
| hold at FF | 0 ps | met: +0.008 ps in both modes (sign-off `slack`) | not met: -4.557 ps in both modes on 14 endpoints (sign-off `slack`, pending); run M: +0.1 ps after the ECO on own extraction, not signed off |
| slew | at most 0.32 ns | met (sign-off `electrical`) | met (sign-off `electrical`) |
| AHB clock | 5.0 ns | met in `func`; in `shift` see the core clock row (sign-off `slack`) | as for the base revision (sign-off `slack`) |
| clock insertion delay | at most 350 ps | met: 340.1 ps at SS, 255.0 ps at FF (own extraction) | met: 343.6 ps at SS, 247.7 ps at FF (own extraction) |
| clock skew | at most 80 ps | met: 75.2 ps at SS, 69.1 ps at FF (own extraction) | met: 70.6 ps at SS, 54.2 ps at FF (own extraction) |
| clock-pin slew at TT (sign-off) | at most 60 ps | met: 51.348 ps at worst (sign-off `clocks`) | not met: 68.2 ps on own extraction (pending); the tree stage's change for it is not yet measured routed |
| utilization, routed | 42 to 56% | 53.3% | 52.5% |
| SLVT share | at most 25% of cells | 6.3% | 5.8% |
| detailed route | no violation | 0 after 10 iterations (1 h 17 min at 12 threads) | 0 after 8 iterations (1 h 13 min at 12 threads) |
| DRC, kit deck (sign-off) | nothing beyond a stock block | passes (sign-off `drc`, 107 of 532 windows) | passes (sign-off `drc`, 107 of 532 windows) |
| LVS (sign-off) | clean | passes (sign-off `lvs`) | passes (sign-off `lvs`) |
| final netlist against the RTL (sign-off) | proved or simulated equal | not met in run K: 241 registers, 54 macro inputs and one output (sign-off `rtl`, pending); the synthesised netlists of commit 72aac57 pass (sign-off `rtl` alone) | passes (sign-off `rtl`; 72 of 77,752 compare points on random cycles) |
| static IR drop | at most 3% per rail | passes: 1.54% (9.69 mV) (sign-off `ir`) | not yet reported |
| outline | 275.40 x 183.60 um | 275.40 x 183.60 um | passes sign-off's `frozen` check |
| request to snoop | at most 4 cycles | 3 | 3 |
| buffer hit to data | at most 7 cycles | 7 | 7 |
| requests accepted | 100 per 100 cycles | not met: 79, worst 100-cycle window 76 (workload run, pending) | not met: 79, worst window 76 (pending) |
| buffer line transfers | 100 per 100 cycles | 100 (WB burst into a drained buffer) | 100 |
| crossing writeback's data to the requester's data | final revision: at most 16 cycles | 17 | 6 |
| cells after synthesis | 1.5 x 96,000 | 86,653 (sign-off `size`) | 84,533 (sign-off `size` passes) |
| coverage | 90% of lines and branches | passes (sign-off `coverage`) | passes (sign-off `coverage`) |
| mutants | 26 of 30, 14 of 20 | passes (sign-off `mutants`) | passes (sign-off `mutants`) |
| power at the signed-off period | (figure only) | 99.8 mW (sign-off `power`, estimate) | `power` passes; figure at the run's end, not yet written |

Bench figures come from `make sim` and `make fwd-sim` (runs latency and workload). The workload run offers one request a cycle from two sockets, a RdUnique of a buffered line in even cycles and a whole-line writeback in odd ones, with the bench latencies of the interface specification (snoop answers 12 cycles after the snoop, WbData 12 cycles after the grant, CompAck 8 cycles after the data). It accepts 79 requests per 100 cycles, not 100. A read is allocated an entry only while more than eight are free, writeback entries counted, so reads and writebacks together hold about 23 entries, against the 25.5 that one request a cycle needs at these lifetimes (specification, Entries and throughput). With WbData one cycle after the grant the same run accepts 100 per 100. A mix of reads that all miss the buffer would reach about 0.39 reads a cycle by the same arithmetic; that figure is not measured.

## What is closed and what is open

Closed:
- Interface specification, specification, design review table (R1 to R19, m1 to m10) and integration notes for both revisions (doc/).
- Two Murphi protocol models (`make model`, 21 checks), with each counterexample turned into a rule of the interface specification and a bench case; the final revision's forwarding rule is checked with three sockets.
- RTL of every unit at full size, frozen at commit 16f1968 and mended at commit f1dbdd5, and a self-checking bench of twelve runs with a transaction-level reference model; all twelve runs pass in both revisions at commit 645a0ca. The mutant draw on the mended RTL left three survivors, each now caught by a case at the ports (all 30 caught by `signoff run --only mutants` on the RTL and bench of commit 645a0ca). Each of the four mends has a case at the ports (doc/verification.rst, Port rule cases) that fails on the RTL before the mend and passes after it, on both revisions. The one survivor of sign-off's mutant draw on the final revision in run F (the write acceptance's `port_wdata_valid` inverted) is caught since commit d8bf9e3 by a drain case with the memory controller ready only beside a valid beat, shown on a mutated copy of each revision.
- Flow scripts from synthesis to GDS: floorplan, power grid, scan flop swap, placement, scan stitching (16 `clk` chains and one `hclk` chain) with a buffer at every port, clock tree with gate copies and enable buffer trees and the scan chains reordered by leaf net, global route with design, setup and hold repair on parasitics fitted to extraction, a second design and setup repair on the final global routes, detailed route with V1 keep-outs, an in-place ECO (threshold swaps for setup and hold on the routed extraction, launch registers included), fill, DEF and GDS. The `shift` constraints hold only `test_se` and the resets by case analysis, so sign-off times the registers behind clock gates in `shift`, and bound `test_mode` as a static input; the flow's stages lift one mode's case analysis before they read the other's (both new after run K). A wide gate part's gate and its second copy sit at the centres of their halves (new in run K), and parts of more than 12 registers over 20 um are split as well (new after run K). Synthesis keeps identical registers of different units apart (new after run K) and removes flip-flops that nothing reads after mapping (new after run M).
- Stages that run K does not use stay in the tree, off by default and outside CI: the patch stage of run F (`PATCH=1`; leaf buffers, long-net buffers and hold repair on the routed extraction, then a second full detailed route), which ran at commits 7ef477e and 3fbe361 (runs/fourth_pass.rst), and the clock leaf stage (`LEAF=1`, `make leaf`; runs/leaf_stage.rst), which ran at commit 8f086a2 on run J's base revision and did not route without markers.
- Both revisions of run K (the present sources) routed with no router violation in the frozen outline and written to GDS. Scan shift through every chain, the four-state run, the clock tree at SS and FF, utilization and SLVT share pass on both final databases.
- Sign-off on run K's base revision: `lock`, `size`, `design`, `structure`, `equiv`, `bench`, `grid`, `coverage`, `placement`, `crossings`, `lvs`, `gatesim`, `drc`, `mutants`, `macros`, `parasitics`, `electrical`, `corners`, `power`, `exceptions`, `constrained`, `clocks` (clock-pin slew at TT 51.348 ps, the miss of run J mended), `sdc`, `ir` and `routing` pass, and `slack` in `func` (runs/ninth_pass.rst). Run J's sign-off (runs/eighth_pass.rst) is of the RTL before the mends.
- Comparison of the two revisions' final databases (`make compare-revisions`): on run J the 11 macros and 40 supply groups are identical (runs/revision_compare.rst); it was not run on run K.
- Hand-off views for each revision in a folder of its own (`make views`, `make fwd-views`, `make all-views`), each view read back by the tool that would use it. Views written from run K's final databases with the present constraints pass all 90 read-back checks for each revision; their `shift` views time the registers behind clock gates (+156.32 ps and +249.86 ps of `shift` setup at SS), and the final revision's FF views carry its pending hold miss (-4.56 ps). No views were written from run M.
- Both revisions share their sign-off tables (signoff/etawah_ha.implementation.toml); the final revision has a goal of its own on the forwarded line's latency, and CI runs its function and early checks.

Open (each failing sign-off item has its figure in signoff/pending):
- SIGNOFF PASS on either revision, and release 1.0 with its tag `v1.0`.
- A layout and sign-off of the present sources: run N (from commit 72aac57, runs/eleventh_pass.rst) was in the clock tree stage of both revisions at this commit. Its sign-off must show each of run K's misses below mended; the pending rows of those that it mends must then leave signoff/pending before the run, since a row with nothing under it fails. Run M's layouts are of a synthesis that kept unloaded flip-flops and fail sign-off's `structure`.
- The workload run's request rate: 79 per 100 cycles on both revisions against the target of 100, at the specification's bench latencies (see below the table). Meeting it needs a change to the tracker's allocation rule or its size, which the mends did not make.
- `shift` setup on paths from `test_mode` in run K (base revision -4,020 ps at SS, final revision -4,072 ps): mended in the constraints and the flow's sessions after run K, and passed by sign-off's `slack` on run K's databases of both revisions; not yet signed off on a layout made with them.
- `rtl` on run K's base revision: the check could not pair registers that synthesis had merged across units. Synthesis keeps them apart since commit 6657982, and `rtl` passes on the synthesised netlists of commit 72aac57; not yet run on a final netlist.
- Hold at FF on the final revision: -4.557 ps at sign-off on 14 endpoints (-5.0 ps after the in-place ECO on own extraction), on `u_mem_port.rdata_pin_q` registers fed from `mc_rdata` and on `wdata_skid_q`; the in-place ECO has no swap left, and a repair with new hold cells and a routing ECO was not made.
- Clock-pin slew at TT on the final revision: 68.2 ps at worst on tag registers on the flow's own extraction; the base revision reads 51.3 ps the same way, and sign-off's `clocks` passes it at 51.348 ps. The tree stage now places a wide part's gate and its copy at the centres of their halves; why the final revision's tag leaves read worse was not looked into.
- Setup and hold margins at sign-off on run K's base revision are a fraction of a picosecond (+0.185 ps, +0.008 ps): the ECO stops at a zero target on its own extraction. Run M's final revision leaves its ECO at +1.1 ps and +0.1 ps.
- Global routing's second repair keeps a round that did not gain: run M's final revision read -22.2 ps before its one round and -25.9 ps after it. Global routing's overflow check reads the router's congestion report, which the reroute after repair did not write when it reported congestion (run M's first base attempt); that attempt stopped at a later step, but the check itself would not have failed.
- The tree stage's hold repair puts hold cells on launch registers whose other loads are setup-critical: in run M's base revision a 131 ps cell on `snoop_line[22]` sits on the tag compare path into the tag gate enables, the worst path of the tree and global routing stages.
- `make signoff` end to end: it does not fit in one session on this machine. Synthesis to global routing takes about 2 h 30 min for both revisions side by side; the two detailed routes must take turns (about 1 h 30 min each with pin access at 12 threads); each sign-off run takes about 2 h 30 min to 3 h. Run K ran it in parts over two sessions.
- Hold cells: the tree and its repair add 9,676 cells in `func` on run K's base revision and 9,353 on the final revision.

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
