# Bowline-WGC

Bowline-WGC is the run-length width and gap checker of a PCB optical-inspection image
processor. It takes one binarized 16,384-pixel camera line every 1,150 cycles as
16-pixel AXI4-Stream beats, cuts it into copper runs, labels the runs by 8-connectivity
with the line above, and compares every run with the runs of the six lines before it.
Runs closer than the programmed gap or width limit produce 64-bit defect records on an
AXI4-Stream output. The block is flat in IHP SG13G2 at 115 MHz, with 13 SRAMs, memory
BIST and an AXI4-Lite register file.

![Placed design](runs/pictures/place.png)

The design is **not signed off**. It has been synthesized and placed on its floorplan
(the trial netlist); clock trees, routing, GDS and the full sign-off run come next.

## Targets and results

Figures come from commit `5d541c1`: its CI run from a clean clone for the bench, the
mutants and the layout (run `trial_place_d6_final`, see `runs/`), unless a row says
otherwise. The layout
figures are taken at placement, with ideal clocks and estimated wires, so they are
estimates of what sign-off will measure.

| target | limit | measured | status |
|---|---|---|---|
| Throughput (`bench_line_cycles`, peak run) | at most 1,150 cycles a line | 1,150 | met at RTL |
| Report latency (`bench_max_report_latency_cycles`) | at most 2,400 cycles | 567 | met at RTL |
| Setup, slow corner 1.08 V 125 C, 0.25 ns uncertainty | slack at least 0 | -0.063 ns, TNS -0.568 ns at placement | open |
| Hold, slow and fast corners, 50 ps uncertainty | slack at least 0 | not run (no clock tree yet) | open |
| Pixel input and `pix_tready` budget | 5.65 ns | in the SDC; timed within the setup figure | open |
| Defect output budget | 3.9 ns | in the SDC; timed within the setup figure | open |
| AXI4-Lite budget | 8.7 ns | in the SDC; timed within the setup figure | open |
| Test pins | 40% of their clock | in the SDC of both modes | open |
| Static IR drop at 1.25 times peak load | 2% per rail (1.6% at peak load) | not run | open |
| Supply current density at 1.25 times peak load | under 70% of the LEF's DC limit | no script yet | open |
| Planned size | about 33,000 cells | 77,262 standard cells at depth 6 | open, see `runs/trial_synthesis.rst` |
| Outline | 3:2, 53% of the free area | 2524.92 x 1683.28 um, 53.1% at the floorplan, 66.0% after placement | trial, fixed at RTL freeze |
| Scan | eight balanced chains | 8 chains of 1,498 and 1,499 flops, 1 lockup latch; shift simulation (`make scan-shift`) passes every chain of the placed netlist | built, not yet on a final netlist |
| Four-state reset simulation | no control output unknown after reset | `make reset-xcheck`: 11 outputs known over 20,678 cycles, commit `5d541c1` | met at RTL |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | met |
| Bench | twelve runs pass | 12 of 12 at RTL | met at RTL |
| DRC and LVS | no marker, no mismatch | not run (not routed) | open |


## Closed and open

Closed in this state of the design: the specification and interface, the reference model
(79 unit tests), the full RTL at depth 6, the twelve-run bench at RTL, the mutant bars,
the four-state reset check, the floorplan check and the early sign-off check (lock, SDC, constrained paths,
exceptions) on the placed database.

Open: the cell count (about 2.3 times the plan, limited by the lanes' candidate
evaluators and alias matching), setup at placement (-0.063 ns), and everything from
the clock tree on: hold, routing, GDS, power and IR drop, current density, DRC, LVS,
the equivalence and netlist checks, coverage, the scan shift simulation on a final
netlist and the hand-off views. Clock tree and global route stages exist
(`make cts`, `make grt`) but are not yet part of a recorded run. Each open sign-off
item has a row in `signoff/pending`. The known limits of the function are listed at the
end of the specification, and the design review table (`doc/design_review.rst`) gives
each finding with the run that covers it.

The sign-off command was run with `--only lock,design,bench`, `--only mutants` and
`--early`; it has not been run whole.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification, interface, implementation plan, design review table, integration notes |
| `model/` | Python reference model and its unit tests; `model/cases.py` writes `tests/cases/` |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench (twelve runs) |
| `tests/cases/` | generated test images with the model's expected records |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's own copy |
| `flow/` | ORFS synthesis settings and the project's OpenROAD stages |
| `scripts/` | the floorplan and scan target check |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | table of runs and a record of each run that decided something |

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the model's unit
tests, synthesis, floorplan, scan replacement, power grid and placement, the sign-off
command's early check on the placed database, and the floorplan check. Other targets:
`make test` (model tests and bench), `make cases` (regenerate the test cases),
`make synth`, `make floorplan`, `make place`.

Tools the project needs, all used where they are installed: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts (`$FLOW_HOME`) with Yosys and OpenROAD,
Verilator, Icarus Verilog, Python 3 with pytest, and the IHP SG13G2 kit in
`$PDK_ROOT`. `.ci/run` installs the Debian and Python packages that are missing.
