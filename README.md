# Etawah-HA

Etawah-HA is one home-agent slice of a 2- to 8-socket server die. It tracks broadcast MOESI coherence for the 64-byte lines of one memory channel: it snoops every socket, collects the answers, resolves writebacks that cross snoops, and returns each line from a dirty answer, from its 256-line victim buffer (nine 256x64 SRAMs with SEC-DED) or from memory. It has credit-based fabric ports, a valid/ready memory-controller port and an AHB-Lite register port, and is built in ASAP7 at 850 MHz and signed off flat.

**Status: not signed off.** The base revision's RTL is frozen at commit 16f1968 (32 tracker entries). It is routed in the frozen outline (275.40 x 183.60 um) with no router violation and streamed to GDS, and its first full `signoff` run is recorded in runs/full_pass.rst with every miss it had reported in signoff/pending; that run had not finished its timing audits (sdc, constraints, exceptions, clocks), IR drop, routing check and record when this revision of the README was written. The final revision (dirty-data forwarding) exists as patches in eco/fwd/ and has been placed in the base floorplan, not routed.

![Routed design](runs/etawah_ha_final.png)

## Targets

Figures name the run that made them. Bench figures are from the RTL of commit 16f1968 with the bench of commit 9196708. Layout figures are from run B of runs/full_pass.rst (flow of commit 9196708), whose routed database the picture shows.

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C | 1176 ps | not met: -89.2 ps routed (sign-off, extracted), -50.5 ps at global route | runs/full_pass.rst |
| AHB clock | 5.0 ns | worst hclk setup slack +2.26 ns at SS, routed | runs/full_pass.rst |
| clock insertion delay | at most 350 ps | 313.7 ps at SS, 208.1 ps at FF, routed | runs/full_pass.rst |
| clock skew | at most 80 ps | not met: 109.2 ps at SS; 73.8 ps at FF, routed | runs/full_pass.rst |
| utilization, routed | 42 to 56% | 53.4% | runs/full_pass.rst |
| SLVT share | at most 25% of cells | 6.6%, routed | runs/full_pass.rst |
| detailed route | no violation | 0 after 5 iterations | runs/full_pass.rst |
| static IR drop | at most 3% per rail | 1.34% VDD, 1.57% VSS, estimate on the placement in the frozen outline | runs/outline_placement.rst |
| request to snoop | at most 4 cycles | 3 | bench run latency |
| buffer hit to data | at most 7 cycles | 7 | bench run latency |
| requests accepted | 100 per 100 cycles | 100 | bench run workload |
| buffer line transfers | 100 per 100 cycles | 100 | bench run workload |
| cells after synthesis | 1.5 x 96,000 | 84,789 (78,804 logic), final revision 83,326 | runs/fwd_placement.rst |
| coverage | 90% of lines and branches | 100% of lines, 99.2% of branches | CI, commit a71de51 |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | CI, commit a71de51 |

## What is closed and what is open

Closed:
- Interface specification, specification, design review table (R1 to R13, m1 to m10, and the cases of the second review) and integration notes (doc/).
- Two Murphi protocol models (`make model`, 21 checks), with each counterexample turned into a rule of the interface specification and a bench case; the final revision's forwarding rule is checked with three sockets.
- RTL of every unit at full size, frozen at commit 16f1968, and a self-checking bench of twelve runs with a transaction-level reference model; all twelve runs pass, and they catch every mutant that sign-off draws.
- Flow from synthesis to GDS: floorplan, power grid, scan flop swap, placement, scan stitching (16 `clk` chains and one `hclk` chain), clock tree with the scan chains reordered by leaf net, global route with hold repair, detailed route with no violation, fill, DEF and GDS.
- Our own checks, each seen to fail on a bad input, all run by `make signoff` on the routed database: scan shift through every chain (passes on the routed netlist), four-state Icarus run after reset (passes), clock insertion and skew (skew at SS fails), utilization (passes) and SLVT share (passes).
- Final revision as patches to a copy of the sources (eco/fwd/), with its bench passing and a placement in the base floorplan.
- Hand-off views (`make views`): GDS, LEF abstract, netlists, and at SS and FF the SPEF, a timing model and the constraints; written from run B's final database (runs/full_pass.rst).

Open (each with its figure in signoff/pending):
- Clock skew at SS on the routed tree, 109.2 ps against 80.
- Setup in `func` at SS, -89.2 ps on 397 endpoints, and hold at FF, -7.3 ps on 25 scan links: setup is not repaired after the tree, hold only on global-route parasitics, and there is no ECO stage on the routed database yet.
- `shift` mode: setup and output misses from `rst_n` (-343.2 ps, -2.077 ns), not yet analysed.
- Slew at the tag-set clock gates' SE pins (0.475 ns against 0.32) and 331 ports without a port buffer.
- The final netlist against the RTL: synthesis re-encodes the AHB slave's state register and drops `ahb_hrdata[30]`'s register, so sign-off's `rtl` check fails (the final netlist equals the synthesized one).
- Routing of the final revision.

## Tools

The build needs Yosys (with read_slang), OpenROAD, Verilator, KLayout's Python module (`$PYTHON_EXE`), the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), and the `signoff` command installed on the build machine, which is the project's sign-off: only its verdict SIGNOFF PASS counts as signed off. The protocol models need rumur (Debian package `rumur`), and the four-state run needs Icarus Verilog (Debian package `iverilog`).

## Test

    make ci

runs signoff's function checks (lock, design, bench, coverage, mutants) beside the flow through global placement, the landing checks and their bad cases, and signoff's early checks, and prints `ci: N passed, N failed`. `make sim` runs the bench alone, `make model` the protocol models, `make fwd-sim` the final revision's bench. `make signoff` builds the base revision from a clean checkout to GDS and runs `signoff` and our own checks; it takes hours. `make views` writes the hand-off views of the final database to build/flow/views/ (or `VIEWS_DIR`) and checks each of them: the GDS, the LEF abstract, netlists with and without supplies, and at SS and FF the SPEF, a Liberty timing model and the constraints of both modes as read.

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
