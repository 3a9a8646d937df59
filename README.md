# Bowline-WGC

Bowline-WGC is the run-length width and gap checker of a PCB optical-inspection image
processor. It takes one binarized 16,384-pixel camera line every 1,150 cycles as
16-pixel AXI4-Stream beats, cuts it into copper runs, labels the runs by 8-connectivity
with the line above, and compares every run with the runs of the six lines before it.
Runs closer than the programmed gap or width limit produce 64-bit defect records on an
AXI4-Stream output. The block is flat in IHP SG13G2 at 115 MHz, with 13 SRAMs, memory
BIST and an AXI4-Lite register file.

![Placed design](runs/pictures/place.png)

The design is **not signed off**. The RTL is frozen at commit `5d541c1` (no RTL file has
changed since), and the outline is fixed at 2,524.92 by 1,683.28 um. The netlist has been
placed, given its clock trees and globally routed on the final floorplan (run
`route_first`), and the sign-off command's netlist checks pass on that database.
Detailed routing was started and had not finished when these figures were written (1,667
router markers after 10 passes), so there is no GDS and no whole sign-off run yet.

## Targets and results

Figures come from commit `000839e` and run `route_first` (see `runs/`) for the layout,
and from the CI rehearsal of that commit, from a clean clone with an empty HOME, for the
bench, coverage, mutants and early checks, unless a row says otherwise. Layout figures are
OpenROAD's estimates at global route, with global-route parasitics, so they are estimates
of what sign-off will measure.

| target | limit | measured | status |
|---|---|---|---|
| Throughput (`bench_line_cycles`, peak run) | at most 1,150 cycles a line | 1,150 | met at RTL |
| Report latency (`bench_max_report_latency_cycles`) | at most 2,400 cycles | 567 | met at RTL |
| Setup, slow corner 1.08 V 125 C, 0.25 ns uncertainty | slack at least 0 | -0.547 ns, TNS -2.78 ns at global route | open |
| Hold, slow and fast corners, 50 ps uncertainty | slack at least 0 | +0.049 ns slow, -0.039 ns fast at global route | open |
| Pixel input and `pix_tready` budget | 5.65 ns | in the SDC; timed within the setup figure | open |
| Defect output budget | 3.9 ns | in the SDC; timed within the setup figure | open |
| AXI4-Lite budget | 8.7 ns | in the SDC; timed within the setup figure | open |
| Test pins | 40% of their clock | in the SDC of both modes | open |
| Static IR drop at 1.25 times peak load | 2% per rail (1.6% at peak load) | not run (no routed database) | open |
| Supply current density at 1.25 times peak load | under 70% of the LEF's DC limit | `make em-check` exists; not run on sign-off currents | open |
| Planned size | about 33,000 cells | 77,262 standard cells at depth 6 (96,305 after tree and repair) | open, see `runs/trial_synthesis.rst` |
| Outline | 3:2, 53% of the free area | 2,524.92 x 1,683.28 um, 53.1% at the floorplan, 65.9% after placement | fixed at RTL freeze |
| Global route | no overflow | 154 tracks over in single gcells, 0.006% of capacity | open, see `runs/route_first.rst` |
| Scan | eight balanced chains | 8 chains of 1,498 and 1,499 flops, 1 lockup latch; shift simulation passes every chain of the placed netlist | built, not yet on a final netlist |
| Four-state reset simulation | no control output unknown after reset | `make reset-xcheck`: 11 outputs known over 20,678 cycles | met at RTL |
| Coverage | 90% of lines and branches | 99.5% of lines, 99.0% of branches | met |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | met |
| Bench | twelve runs pass | 12 of 12 at RTL | met at RTL |
| Netlist checks (equivalence, RTL, structure, crossings, gate-level simulation) | pass | pass on the globally routed database (`runs/route_first.rst`) | open until repeated on the final database |
| Detailed route | no router marker | 1,667 markers after 10 passes, still running | open |
| DRC and LVS | no marker, no mismatch | not run (no GDS) | open |

## Closed and open

Closed: the specification and interface, the reference model (79 unit tests), the full
RTL at depth 6 (frozen), the twelve-run bench at RTL with coverage and the mutant bars,
the four-state reset check, the floorplan and scan check, and the early sign-off check
(lock, SDC, constrained paths, exceptions) on the placed database. The netlist that
sign-off writes from the database had the scan_out[4] tie net shorted to a chain end;
the finish stage now renames that net (`runs/route_first.rst`). Each of the project's
own checks has been seen to fail on a bad input (`runs/own_checks.rst`).

Open: the cell count (about 2.3 times the plan, limited by the lanes' candidate
evaluators and alias matching), setup and hold after global route, the global route's
small overflow, detailed routing, GDS, power and IR drop, current density, DRC, LVS, the
equivalence and netlist checks, the scan shift simulation on a final netlist and the
hand-off views. The stages for all of these exist (`make gds`, `make handoff`,
`make signoff`), but no run has reached GDS. Each open sign-off item has a row in
`signoff/pending`. The known limits of the function are listed at the end of the
specification, and the design review table (`doc/design_review.rst`) gives each finding
with the run that covers it.

The sign-off command was run with `--only lock,design,bench,coverage`, `--only mutants`
and `--early` on this commit's flow, and with its netlist, placement, macro and grid
checks on the globally routed database; it has not been run whole.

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
`route`, `finish` and `gds`, `make handoff` (GDS, LEF, Liberty and SPEF of each corner,
netlist and SDC in `build/handoff`), and `make signoff`, which rebuilds everything from a
clean checkout and runs the sign-off command, the current-density check, the scan shift
simulation on the final netlist, the floorplan check on the final database and the
four-state reset check. Each stage reruns only when the content of its inputs changes.
Detailed routing takes over two hours on 8 threads.

Tools the project needs, all used where they are installed: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts (`$FLOW_HOME`) with Yosys and OpenROAD,
KLayout, Verilator, Icarus Verilog, Python 3 with pytest, and the IHP SG13G2 kit in
`$PDK_ROOT`. `.ci/run` installs the Debian and Python packages that are missing.
