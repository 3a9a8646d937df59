# Bowline-WGC

Bowline-WGC is the run-length width and gap checker of a PCB optical-inspection image
processor. It takes one binarized 16,384-pixel camera line every 1,150 cycles as
16-pixel AXI4-Stream beats, cuts it into copper runs, labels the runs by 8-connectivity
with the line above, and compares every run with the runs of the six lines before it.
Runs closer than the programmed gap or width limit produce 64-bit defect records on an
AXI4-Stream output. The block is flat in IHP SG13G2 at 115 MHz, with 13 SRAMs, memory
BIST and an AXI4-Lite register file.

![Routed design, run flow_i](runs/pictures/flow_i_final.png)

The design is **not signed off**. The RTL is frozen at commit `5d541c1`, and the
outline is fixed at 2,524.92 by 1,683.28 um. The latest sign-off run is run `flow_i`
(`runs/flow_i.rst`), `make signoff` from a clean clone of commit `464947e`, and the
table below comes from it. Its sign-off verdict is SIGNOFF OPEN with 22 checks passing
(the lock, which the clone could not compare, passes in the project's checkout, where
the sign-off command's run on the same database gives 23). Open
are routing (47 shorts, 86 rule markers, nearly all at the pixel channel's mouth against
the top of `rb3`), DRC (1 marker), LVS (3 shorts), two antenna nets, setup (-2.507 ns at
the slow corner, 489 endpoints, TNS -199 ns), hold (-0.167 ns slow, -0.138 ns fast), and
13 slew and 17 capacitance pins over the Liberty limits. IR drop, current density,
power, the grid, equivalence, the gate-level simulation on the final netlist, the scan
shift on every chain, the four-state reset check, the floorplan check on the routed
database (75.04% against 80%) and the hand-off views' checks pass. `make signoff` ended
with status 0.

Release 1.1 (`runs/release_1.1.rst`) is the handed-over database: run `flow_i`'s final
database with its hand-off views, not signed off. It replaces release 1.0 (run `flow_f`,
`runs/release_1.0.rst`), whose layout had 281 shorts, 182 DRC markers and 6 LVS shorts,
though its setup (-1.700 ns) was 0.8 ns better. The sign-off command's `--release` run
on release 1.1 fails on the six open checks, as it must while any is open.

What took the flow from run `flow_f` to run `flow_i`:

- TopMetal1 tracks at the LEF's 3.28 um pitch (commit `7965bcd`). At the platform's
  2.28 um two 1.64 um wires stand 0.64 um apart, so global route counted every track
  over the west column where the detailed router can use one in two, and run `flow_f`'s
  1,452 Metal4 shorts over the SRAMs came from there (`runs/flow_h.rst`).
- With true tracks the pixel channel's mouth had no spare track. The rail via stacks of
  the TopMetal1 strap at each dead-end channel's mouth are gone, and the shared SRAM nets
  are split to at most eight pins a buffer. Run `flow_h` still stopped 4 tracks over.
- TopMetal2 is open to signal nets, with a routing obstruction 3 um wide along each
  side of every TopMetal2 supply shape for the kit's TM2.bR rule (commit `464947e`).
  It adds about 16 west-east tracks across each channel mouth. Global route then had no
  overflow, and the route stage's markers went from 2,625 to 300.

What limits now is timing on the routed wires. Extraction took setup from -0.568 ns at
global route to -2.507 ns, on the input register's logic, whose cells reach over 1.2 mm
with one-drive gates. The ECO stage's last repair, which repairs setup and hold on
extracted wires, is off by default (`ECO_TOUCHUP`). On run `flow_i`'s routed database it
met hold, but its reroute took setup to -10.2 ns (trial E4) and, with the hold repair
alone, to -8.9 ns (trial E5), because the incremental global route sent some rerouted
nets on detours of about 0.5 pF, as it did in run `flow_f`.

Run `signoff_eco` (commit `7f1f35d`, the last `make signoff` from a clean clone) had
missed setup by 7.0 ns, with 1,377 router markers over two SRAMs of the west column.
Since then the flow has changed. The global-route
stage fails on any overflow. On the west column with 130 um channels (trial C5) it
overflowed by 171 tracks in the first pass and by 205 after its repair. Four causes were
found and fixed (`runs/grt_capacity.rst`): the SRAM grid's Metal5 straps, now half as
many; clock nets capped at Metal5, which crossed the SRAMs on Metal4 and now may use
TopMetal1; the router's 5% reduction, which took one of TopMetal1's three tracks in each
gcell and is now off above Metal3; and a Metal3 reduction that left the pixel channel
full, now 0.25. The clock-tree stage's repairs left strings of up to 39 buffers in series
that hold does not need; the stage now removes them, which took setup after the tree from
-0.631 to -0.132 ns with hold unchanged (`runs/buffer_chains.rst`, run `flow_d`). The
antenna step's jumpers overflowed 3 tracks at global route, and it now inserts diodes
only. Run `flow_d` (`runs/flow_d.rst`), `make grt` from an empty build folder, now ends
its global route with no overflow, no net over the antenna ratio and setup -0.356 ns at
the slow corner, within the -0.43 ns that detailed routing waits for; hold (-0.872 ns) is
left to the ECO stage. The alias clock gates' enables are checked 0.86 ns ahead of their
registers' clock, and the AXI4-Lite read path is now the worst at global route. A floorplan in
rows, with every SRAM's pin band facing one open region, routes before its clock tree
with 45 to 57 tracks over, but after the clock-tree stage it overflowed by 2,974 tracks
or more (`runs/floorplan_rows.rst`). The supply taps are TopMetal2 pins at the die edge
that cross no strap of the other rail, every port has a buffer, repairs hold slews to
1 ns, and the clock tree buffers far registers locally.

## Targets and results

Layout, sign-off and global-route figures come from run `flow_i` (`make signoff` from a
clean clone of commit `464947e`, `runs/flow_i.rst`), with the project's own checks and
the hand-off checks from the same `make signoff`. Bench, coverage and mutant figures
come from the same run, on the bench of that commit; the bench of commit `e60cb25`
kills one more mutant (run `bench_overrun`, `runs/bench_tests.rst`).

| target | limit | measured | status |
|---|---|---|---|
| Throughput (`bench_line_cycles`, peak run) | at most 1,150 cycles a line | 1,150 | met |
| Report latency (`bench_max_report_latency_cycles`) | at most 2,400 cycles | 567 | met |
| Setup, slow corner 1.08 V 125 C, 0.25 ns uncertainty | slack at least 0 | -2.507 ns, 489 endpoints, TNS -199 ns (run `flow_i`; `flow_f`: -1.700 ns, TNS -133 ns) | open |
| Hold, slow and fast corners, 50 ps uncertainty | slack at least 0 | -0.167 ns slow (67 endpoints), -0.138 ns fast (175) (run `flow_i`; `flow_f`: -0.221 ns) | open |
| Pixel input and `pix_tready` budget | 5.65 ns | in the SDC; timed within the setup figure | open |
| Defect output budget | 3.9 ns | in the SDC; timed within the setup figure | open |
| AXI4-Lite budget | 8.7 ns | in the SDC; timed within the setup figure | open |
| Test pins | 40% of their clock | `scan_en` timed as a data input in shift mode (16 ns of 40 ns), not yet on a routed database, since run `flow_i` held it at 1; `test_mode` static, held by case analysis in both modes | open |
| Static IR drop at 1.25 times peak load | 2% per rail (1.6% at peak load) | 0.503% (6.04 mV) on VSS at 91.07 mW in the sign-off; 0.63% on VSS at 1.25 times in the hand-off report (run `flow_i`) | met |
| Supply current density at 1.25 times peak load | under 70% of the LEF's DC limit | worst 42.8% of that 70% (Metal1, VSS), every segment judged (run `flow_i`) | met |
| Planned size | about 33,000 cells | 77,262 standard cells at depth 6; 75,566 logic cells, buffers and ties aside, in the sign-off's count (run `flow_i`) | open, see `runs/trial_synthesis.rst` |
| Outline | 3:2, 53% of the free area | 2,524.92 x 1,683.28 um, 53.07% at the floorplan, 67.8% placed, 75.04% on the final database (run `flow_i`, at most 80% on a routed database) | met |
| Global route | no overflow, then setup within about 5% (-0.43 ns) before detailed routing | no overflow after repair and antenna step, setup -0.568 ns, hold -0.393 ns (run `flow_i`, TopMetal2 open to signals) | overflow met; setup 0.14 ns outside the guide |
| Detailed route | no router marker | route stage 300 markers, 81 after the ECO's antenna round; sign-off 47 shorts, 86 rule markers, 2 antenna nets (run `flow_i`) | open, see `runs/flow_i.rst` |
| DRC and LVS | no marker, no mismatch | 1 DRC marker (M2.b); LVS 3 shorts (run `flow_i`) | open |
| Clock and electrical limits | within Liberty and 150 ps clock slew | clock slew 139.4 ps at the typical corner; 13 slew and 17 capacitance pins over at the slow corner, no fanout miss (run `flow_i`) | clock slew met; electrical open |
| Scan | eight balanced chains | 8 chains of 1,498 and 1,499 flops, 1 lockup latch; shift simulation passes every chain of the final netlist (run `flow_i`) | met |
| Four-state reset simulation | no control output unknown after reset | `make reset-xcheck`: 11 outputs known over 20,678 cycles (run `flow_i`) | met at RTL |
| Coverage | 90% of lines and branches | 99.5% of lines, 99.0% of branches (run `flow_i`) | met |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 (run `flow_i`); 29 of 30 with the bench of `e60cb25` (run `bench_overrun`); the 2 survivors change no port or register by the reasoning in `runs/bench_tests.rst`, which the check's proof did not settle | met |
| Bench and gate-level simulation | twelve runs pass | 12 of 12 at RTL, 24 of 24 on the synthesized and final netlists (run `flow_i`); review cases S3, S4 and S6 print as known misses | met |
| Netlist checks (equivalence, RTL, structure, crossings) | pass | pass on the final database (run `flow_i`) | met |

## Closed and open

Closed: the specification and interface, the reference model (83 unit tests, and three
that assert the right outcome of the review cases S3, S4 and S6 and are expected to
fail), the full RTL at depth 6 (frozen), the twelve-run bench with coverage and the mutant
bars, a second bench that runs memory BIST with a stuck SRAM cell, the four-state reset
check, the scan shift simulation on the final netlist, power and static IR drop at the
peak load, clock slew, the netlist checks and gate-level simulation on the final
netlist, the early sign-off check on the placed database, the floorplan check on a
routed database, the supply entry at the taps (review case S5), the hand-off views with
their checks (`make handoff`, whose views pass their checks on run `flow_i`'s final
database; its memory BIST on the hand-off netlist has not yet run on a final database), the
current-density check, the global route with no overflow, `make signoff` from a clean
checkout through every stage (run `flow_i`, commit `464947e`, and run `flow_f`, commit
`ed4b8c3`), and releases 1.0 (run `flow_f`) and 1.1 (run `flow_i`), not signed off
(`runs/release_1.0.rst`, `runs/release_1.1.rst`). Each of the project's own checks
has been seen to fail on a bad input (`runs/own_checks.rst`).

Open, each with a row in `signoff/pending`, from run `flow_i`: routing (47 shorts at the
pixel channel's mouth), two antenna nets, DRC (1 marker) and LVS (3 shorts), setup and
hold, and the electrical limits; and the cell count (about 2.3 times the plan, limited by
the lanes' candidate evaluators and alias matching). Setup is lost on the routed wires:
-0.568 ns at global route, -2.507 ns extracted. Hold is repaired on the routed wires only
by the ECO's incremental last repair, which is off, since its reroute sent a
column-crossing net into a 1 pF detour in trial E3 (`runs/flow_f.rst`). The rows
floorplan has not been judged again with true TopMetal1 tracks and TopMetal2. Two
mutants survive the bench, with no difference at the ports by reasoning
(`runs/bench_tests.rst`). A probe found a line that overruns outside the case that the
specification lists, and no test holds it yet.

The column's overflow has one cause: nets that join two of its channels must cross an
SRAM. About 550 nets did, the write data and BIST signals that all six run buffers share
and logic that the placer spreads over the channels (`runs/column_crossings.rst`). One
buffer per SRAM wrapper on the shared nets is now part of the placement stage, and 585
nets still join two pin bands across an SRAM on the placed column (trial C), whose global
route overflows by 745 tracks, and by 1,656 with the clock tree's local buffers and the
new taps (run `flow_c`). With Metal2 and Metal3 held back less and thirty rerouting
passes, the same clock tree left 422 tracks after repair (trial C3), and 277 without the
local clock buffers (trial C4). The SRAM straps, the clock layers and the router's reductions
took the column's global route to no overflow (trial G9, `runs/grt_capacity.rst`, and
run `flow_d` with the antenna step's diodes only).
The rows floorplan took the crossing nets to 252 and routes before its clock tree, but
its placement packs the north half, where four run-buffer bands face, so that the tree
could not be legalized there, and after the clock-tree stage its global route overflows
by about 3,000 tracks. The tree builder moves the clock gates to their registers, and
legal placement pushes cells out of the full FIFO channel across an SRAM. Holding the
gates and keeping the channel from overfilling cured those two but not the overflow,
and the placer settings and blockages tried against the packing cost more than they
gained (trials R6 and R8 to R13). Its scripts are kept in `runs/trials/`, and
`runs/floorplan_rows.rst` says what the next trial must find.

The ECO stage (`make eco`) times the routed database on the sign-off's corner
parasitics and counts each router marker once. It can repair in rounds that route the
whole design again (`ECO_ROUNDS`) and in an incremental last repair (`ECO_TOUCHUP=1`);
both are off by default, since in runs `flow_e` and `flow_f` their reroutes moved
detours onto critical nets (`runs/eco_rounds.rst`, `runs/flow_e.rst`, `runs/flow_f.rst`).
Its antenna round, with twelve router passes, and its finish step run every time, and
a step that makes things worse is undone. The
gap between the old stage's 2,810 markers and the sign-off command's 1,377 is traced: a
second route in one session carried the first route's markers into its report. The known
limits of the function are listed at the end of the specification, and the design
review table (`doc/design_review.rst`) gives each finding with the run that covers it.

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
database without the ECO stage), `make handoff` (in `build/handoff`: GDS, netlists with
and without supply pins, LEF abstract, Liberty and SPEF of each corner, SDC of each mode,
the IR-drop and current-density reports at 1.25 times peak load, each checked where it
is written, and the log of memory BIST on its netlist), `make bist-fault` and
`make bist-netlist BIST_NETLIST=file` (memory BIST by register and by pin, with good
memories and with a stuck SRAM cell, on the RTL and on a gate netlist), and
`make signoff`, which rebuilds everything from a
clean checkout and runs the sign-off command (which writes its figures to
`runs/signoff.csv`), the current-density check, the scan shift
simulation on the final netlist, the floorplan check on the final database and the
four-state reset check. Each stage reruns only when the content of its inputs changes.
In run `flow_i`, `make signoff` from a clean checkout took 2 hours and 35 minutes on 15
cores: synthesis 2 minutes, placement 13, clock tree 5, global route 6, the route stage
56 (half an hour of it beside a trial on six threads) and the ECO stage 23, and the
extraction, finish, GDS, hand-off views, the sign-off command and the own checks about
50.
In run `flow_f`, `make signoff` from a clean checkout took about two and a half hours on
15 cores: synthesis 2 minutes, placement 14, clock tree 4, global route 4, the route
stage 48 and the ECO stage 37 on twelve threads (extraction and the antenna round; the
last repair is off), and finish, GDS, hand-off views, the sign-off command and the own
checks about 40. The ECO's last repair, with `ECO_TOUCHUP=1`, adds about an hour and a
half.

Tools the project needs, all used where they are installed: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts (`$FLOW_HOME`) with Yosys and OpenROAD,
KLayout, Verilator, Icarus Verilog, Python 3 with pytest, and the IHP SG13G2 kit in
`$PDK_ROOT`. `.ci/run` installs the Debian and Python packages that are missing.
