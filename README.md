# Etawah-HA

Etawah-HA is one home-agent slice of a 2- to 8-socket server die. It tracks broadcast MOESI coherence for the 64-byte lines of one memory channel: it snoops every socket, collects the answers, resolves writebacks that cross snoops, and returns each line from a dirty answer, from its 256-line victim buffer (nine 256x64 SRAMs with SEC-DED) or from memory. It has credit-based fabric ports, a valid/ready memory-controller port and an AHB-Lite register port, and is built in ASAP7 at 850 MHz and signed off flat.

**Status: not signed off.** The base revision's RTL is frozen at commit 16f1968 (32 tracker entries). It places with setup met at SS (ideal clocks) and has a clock tree and a global route without overflow; the tree misses its insertion delay at SS, and no detailed route, GDS or full `signoff` run exists yet. The final revision (dirty-data forwarding) exists as patches in eco/fwd/ and has been placed in the base floorplan.

![Placed design](runs/etawah_ha_place.png)

## Targets

Figures name the run that made them. Bench figures are from the RTL of commit 16f1968. The layout picture is the placement in the frozen outline (commit bf04443, runs/outline_placement.rst); the clock tree was built in the first outline.

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C | 1176 ps | WNS +0.1 ps placed (ideal clocks), -5.7 ps after the tree, -54.6 ps at global route; not yet routed | runs/placement_review_fixes.rst, runs/clock_tree.rst |
| AHB clock | 5.0 ns | no failing hclk path at placement | runs/placement_review_fixes.rst |
| clock insertion delay | at most 350 ps | not met: 380.0 ps at SS, 267.3 ps at FF, first tree | runs/clock_tree.rst |
| clock skew | at most 80 ps | 73.5 ps at SS, 56.6 ps at FF | runs/clock_tree.rst |
| SLVT share | at most 25% of cells | 5.8% after the tree | runs/clock_tree.rst |
| static IR drop | at most 3% per rail | 1.34% VDD, 1.57% VSS, estimate on the placement in the frozen outline | runs/outline_placement.rst |
| request to snoop | at most 4 cycles | 3 | bench run latency |
| buffer hit to data | at most 7 cycles | 7 | bench run latency |
| requests accepted | 100 per 100 cycles | 100 | bench run workload |
| buffer line transfers | 100 per 100 cycles | 100 | bench run workload |
| cells after synthesis | 1.5 x 96,000 | 84,789 (78,804 logic), final revision 83,326 | runs/fwd_placement.rst |

## What is closed and what is open

Closed:
- Interface specification, specification, design review table (R1 to R13, m1 to m10, and the cases of the second review) and integration notes (doc/).
- Two Murphi protocol models (`make model`, 21 checks), with each counterexample turned into a rule of the interface specification and a bench case; the final revision's forwarding rule is checked with three sockets.
- RTL of every unit at full size, frozen at commit 16f1968, and a self-checking bench of twelve runs with a transaction-level reference model; all twelve runs pass.
- Flow through synthesis, floorplan, power grid, scan flop swap, placement and scan stitching (16 `clk` chains and one `hclk` chain), with the landing checks; placed setup met at SS with ideal clocks.
- Our own checks, each seen to fail on a bad input: scan shift simulation through every chain (`make scan-shift`, passing on the stitched netlist and after the tree), four-state Icarus run after reset (`make four-state`), clock insertion and skew (`make clock-tree-report`), utilization and SLVT share on the routed database (written and seen to fail on their bad cases; no routed database exists to run them on yet).
- Final revision as patches to a copy of the sources (eco/fwd/), with its bench passing and a placement in the base floorplan.

Open (each with its figure in signoff/pending):
- Clock tree: insertion delay at SS over the specification's 350 ps; 16,566 hold buffers, mostly on scan paths between chain neighbours on different branches, which took the first outline to 61% utilization; unbuffered test enable at the clock-gate copies.
- Timing after global route (-54.6 ps setup at SS, -47.0 ps hold at FF): the global-route stage has no repair yet.
- Detailed routing (the first attempt stopped after one iteration with 51,747 violations), GDS and the full `signoff` run of the base revision; routing of the final revision.
- The frozen outline (275.40 x 183.60 um) is derived (doc/spec.rst, Frozen outline) and the base revision places in it at 47.2% with setup met; its clock tree and routing have not been run there.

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
