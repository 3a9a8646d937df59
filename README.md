# Bowline-WGC

Bowline-WGC is the run-length width and gap checker of a PCB optical-inspection image
processor. It takes one binarized 16,384-pixel camera line every 1,150 cycles as
16-pixel AXI4-Stream beats, cuts it into copper runs, labels the runs by 8-connectivity
with the line above, and compares every run with the runs of the six lines before it.
Runs closer than the programmed gap or width limit produce 64-bit defect records on an
AXI4-Stream output. The block is flat in IHP SG13G2 at 115 MHz, with 13 SRAMs, memory
BIST and an AXI4-Lite register file.

![Routed design, run clean_signoff](runs/pictures/clean_signoff.png)

The design is **not signed off**. The RTL is frozen at commit `5d541c1` (no RTL file has
changed since), and the outline is fixed at 2,524.92 by 1,683.28 um. `make signoff` has
been run from a clean clone of commit `a4b088d` (run `clean_signoff`,
`runs/clean_signoff.rst`): it rebuilt every stage from synthesis to the detailed route
and stopped in the ECO stage's antenna round (DRT-0352). A second call in the same clone,
`make signoff FINISH_FROM=route`, reused those stages, finished the routed database
without the ECO stage, and ran the sign-off command and the project's own checks. The
result is SIGNOFF FAIL: the detailed route left 2,538 router markers, nearly all over
two SRAMs, and setup and hold are missed. Power, IR drop, current density, equivalence
and the gate-level simulation on the final netlist pass.

## Targets and results

Layout and sign-off figures come from the sign-off command's run in run `clean_signoff`,
on the files of commit `a4b088d`, with the route stage's database finished without the
ECO stage. Bench, coverage and mutant figures come from the same run, and the project's
own checks ran on the same final database.

| target | limit | measured | status |
|---|---|---|---|
| Throughput (`bench_line_cycles`, peak run) | at most 1,150 cycles a line | 1,150 | met |
| Report latency (`bench_max_report_latency_cycles`) | at most 2,400 cycles | 567 | met |
| Setup, slow corner 1.08 V 125 C, 0.25 ns uncertainty | slack at least 0 | -3.453 ns, 1,637 endpoints, TNS -976 ns | open |
| Hold, slow and fast corners, 50 ps uncertainty | slack at least 0 | -0.077 ns slow (5 endpoints), -0.239 ns fast (27 endpoints) | open |
| Pixel input and `pix_tready` budget | 5.65 ns | in the SDC; timed within the setup figure | open |
| Defect output budget | 3.9 ns | in the SDC; timed within the setup figure | open |
| AXI4-Lite budget | 8.7 ns | in the SDC; timed within the setup figure | open |
| Test pins | 40% of their clock | in the SDC of both modes; shift mode setup +16.53 ns | met in shift, hold open |
| Static IR drop at 1.25 times peak load | 2% per rail (1.6% at peak load) | 0.401% (4.81 mV) on VSS at 89.6 mW | met |
| Supply current density at 1.25 times peak load | under 70% of the LEF's DC limit | worst 38.6% of that 70% (`make em-check`) | met |
| Planned size | about 33,000 cells | 77,262 standard cells at depth 6 (97,445 placed with tree and repair) | open, see `runs/trial_synthesis.rst` |
| Outline | 3:2, 53% of the free area | 2,524.92 x 1,683.28 um, 53.1% at the floorplan, 72.8% on the final database | fixed at RTL freeze; the check's 72% bound is missed |
| Detailed route | no router marker | 2,561 markers, 612 shorts, 93 antenna nets | open, see `runs/clean_signoff.rst` |
| DRC and LVS | no marker, no mismatch | 437 DRC markers; LVS 12 shorts | open |
| Clock and electrical limits | within Liberty and 150 ps clock slew | clock slew 1,055 ps; 814 slew and 276 capacitance pins over | open |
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
utilization over the floorplan check's 72%. The router's markers have one cause: nets
that cross the west SRAM column and drop onto the supply metal in the pin bands of `rb2`
and `rb3`. About 550 nets join two or more of the column's channels: the write data and
BIST signals that all six run buffers share, and logic that the placer spreads over the
three channels (`runs/column_crossings.rst`). Cutting TopMetal1 over the column moved
the crossings onto Metal4 over the same SRAMs (5,205 tracks of overflow), and placement
regions in this OpenROAD either did not converge or overflowed global route elsewhere;
a script that moves cells into their own pair's channel and gives each pair its own
buffer on the shared nets kept setup at placement, and is the next step. Signals stay at
TopMetal1 and below since commit `a4b088d`, which removed the TM2.bR markers.

The ECO stage (`make eco`) repairs slew, capacitance, setup, hold and antennas on the
routed database. In run `clean_signoff` it took the router's markers from 2,538 to 1,384
and then stopped in its antenna round, because the diodes' nets were routed without
`-allow_congestion` (DRT-0352). Commit `e313390` adds that option; a scratch run of
the fixed stage on the same database ended without error and left 12 antenna nets, but
its antenna round took the router's markers back up to 2,810. No ECO database has been
judged by sign-off, and `make signoff` has not yet run to its end in its default
form (with the ECO stage). The known limits of the function are listed at the end of
the specification, and the design review table (`doc/design_review.rst`) gives each
finding with the run that covers it.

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
clean checkout and runs the sign-off command (which writes its figures to
`runs/signoff.csv`), the current-density check, the scan shift
simulation on the final netlist, the floorplan check on the final database and the
four-state reset check. Each stage reruns only when the content of its inputs changes.
The route stage takes about an hour on 12 threads, and a whole sign-off run about half an
hour.

Tools the project needs, all used where they are installed: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts (`$FLOW_HOME`) with Yosys and OpenROAD,
KLayout, Verilator, Icarus Verilog, Python 3 with pytest, and the IHP SG13G2 kit in
`$PDK_ROOT`. `.ci/run` installs the Debian and Python packages that are missing.
