# Bowline-WGC

Bowline-WGC is the run-length width and gap checker of a PCB optical-inspection image
processor. It takes one binarized 16,384-pixel camera line every 1,150 cycles as
16-pixel AXI4-Stream beats, cuts it into copper runs, labels the runs by 8-connectivity
with the line above, and compares every run with the runs of the six lines before it.
Runs closer than the programmed gap or width limit produce 64-bit defect records on an
AXI4-Stream output. The block is flat in IHP SG13G2 at 115 MHz, with 13 SRAMs, memory
BIST and an AXI4-Lite register file.

![Routed design, run route_first](runs/pictures/route_first.png)

The design is **not signed off**. The RTL is frozen at commit `5d541c1` (no RTL file has
changed since), and the outline is fixed at 2,524.92 by 1,683.28 um. The design has been
placed, given its clock trees, routed and streamed to GDS on the final floorplan, and one
whole sign-off run has judged it (run `route_first`, `runs/route_first.rst`). That run
ended in SIGNOFF FAIL: the detailed route left 2,031 router markers, nearly all over two
SRAMs, and setup and hold are missed. Power, IR drop, current density, equivalence and
the gate-level simulation on the final netlist pass.

## Targets and results

Layout and sign-off figures come from the whole sign-off run of run `route_first`, on
the files of commit `9163a6b`, with the route stage's database finished without the ECO
stage. Bench, coverage and mutant figures come from the same run. The project's own
checks ran on the same final database.

| target | limit | measured | status |
|---|---|---|---|
| Throughput (`bench_line_cycles`, peak run) | at most 1,150 cycles a line | 1,150 | met |
| Report latency (`bench_max_report_latency_cycles`) | at most 2,400 cycles | 567 | met |
| Setup, slow corner 1.08 V 125 C, 0.25 ns uncertainty | slack at least 0 | -3.195 ns, 1,888 endpoints, TNS -1,127 ns | open |
| Hold, slow and fast corners, 50 ps uncertainty | slack at least 0 | -0.558 ns slow, -0.179 ns fast | open |
| Pixel input and `pix_tready` budget | 5.65 ns | in the SDC; timed within the setup figure | open |
| Defect output budget | 3.9 ns | in the SDC; timed within the setup figure | open |
| AXI4-Lite budget | 8.7 ns | in the SDC; timed within the setup figure | open |
| Test pins | 40% of their clock | in the SDC of both modes; shift mode setup +17.29 ns | met in shift, hold open |
| Static IR drop at 1.25 times peak load | 2% per rail (1.6% at peak load) | 0.379% (4.55 mV) at 89.9 mW | met |
| Supply current density at 1.25 times peak load | under 70% of the LEF's DC limit | worst 36.7% of that 70% (`make em-check`) | met |
| Planned size | about 33,000 cells | 77,262 standard cells at depth 6 (97,040 placed with tree and repair) | open, see `runs/trial_synthesis.rst` |
| Outline | 3:2, 53% of the free area | 2,524.92 x 1,683.28 um, 53.1% at the floorplan, 72.6% on the final database | fixed at RTL freeze; the check's 72% bound is missed |
| Detailed route | no router marker | 2,027 markers, 535 shorts, 191 antenna nets | open, see `runs/route_first.rst` |
| DRC and LVS | no marker, no mismatch | 436 DRC markers; LVS 10 shorts | open |
| Clock and electrical limits | within Liberty and 150 ps clock slew | clock slew 734 ps; 771 slew and 282 capacitance pins over | open |
| Scan | eight balanced chains | 8 chains of 1,498 and 1,499 flops, 1 lockup latch; shift simulation passes every chain of the final netlist | met |
| Four-state reset simulation | no control output unknown after reset | `make reset-xcheck`: 11 outputs known over 20,678 cycles | met at RTL |
| Coverage | 90% of lines and branches | 99.5% of lines, 99.0% of branches | met |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | met |
| Bench and gate-level simulation | twelve runs pass | 12 of 12 at RTL, 24 of 24 on the synthesized and final netlists | met |
| Netlist checks (equivalence, RTL, structure, crossings) | pass | pass on the final database | met |

## Closed and open

Closed: the specification and interface, the reference model (79 unit tests), the full
RTL at depth 6 (frozen), the twelve-run bench with coverage and the mutant bars, the
four-state reset check, the scan shift simulation on the final netlist, power, static
IR drop and current density at the peak load, the netlist checks and gate-level
simulation on the final netlist, and the early sign-off check on the placed database.
Each of the project's own checks has been seen to fail on a bad input
(`runs/own_checks.rst`).

Open, each with a row in `signoff/pending`: routing, antennas, DRC and LVS, setup and
hold, clock slew and the electrical limits, the cell count (about 2.3 times the plan,
limited by the lanes' candidate evaluators and alias matching), and the final
utilization over the floorplan check's 72%. The router's markers have one cause: about 120
nets cross the west SRAM column on TopMetal1 and drop onto the supply metal in
the pin bands of `rb2` and `rb3`. Keeping signals off the upper layers over the SRAMs
overflowed global route by 10,188 tracks, so the crossings must stay and their drops
must move off the pin bands. Signals must also stay below TopMetal2, whose spacing rule
beside the straps the router does not know. The ECO stage
(`make eco`) repairs slew, capacitance, setup, hold and antennas on the routed database.
On this run's database it met hold and took the router's markers from 2,031 to 1,136,
but setup fell to -4.57 ns after extraction, because its new buffers' nets were routed
through the same hot spot (`runs/route_first.rst`). No ECO database has been judged by
sign-off. `make signoff` has not yet been run from a clean checkout. The known limits of
the function are listed at the end of the specification, and the design review table
(`doc/design_review.rst`) gives each finding with the run that covers it.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification, interface, implementation plan, design review table, integration notes |
| `model/` | Python reference model and its unit tests; `model/cases.py` writes `tests/cases/` |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench (twelve runs) |
| `tests/cases/` | generated test images with the model's expected records |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's own copy |
| `flow/` | ORFS synthesis settings and the project's OpenROAD stages, synthesis to GDS and hand-off |
| `scripts/` | the project's own checks: floorplan and scan targets, four-state reset, scan shift, current density |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | table of runs and a record of each run that decided something |

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the
model's unit tests, synthesis, floorplan, scan replacement, power grid and placement,
the sign-off command's early check on the placed database, the floorplan check and the
four-state reset check.

Other targets: `make test` (model tests and bench), `make cases` (regenerate the test
cases), the stages `make synth`, `floorplan`, `scan`, `pdn`, `place`, `cts`, `grt`,
`route`, `eco`, `finish` and `gds` (`FINISH_FROM=route` finishes the route stage's
database without the ECO stage), `make handoff` (GDS, LEF, Liberty and SPEF of each corner,
netlist and SDC in `build/handoff`), and `make signoff`, which rebuilds everything from a
clean checkout and runs the sign-off command, the current-density check, the scan shift
simulation on the final netlist, the floorplan check on the final database and the
four-state reset check. Each stage reruns only when the content of its inputs changes.
The route stage takes about an hour on 12 threads, and a whole sign-off run about half an
hour.

Tools the project needs, all used where they are installed: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts (`$FLOW_HOME`) with Yosys and OpenROAD,
KLayout, Verilator, Icarus Verilog, Python 3 with pytest, and the IHP SG13G2 kit in
`$PDK_ROOT`. `.ci/run` installs the Debian and Python packages that are missing.
