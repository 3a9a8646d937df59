# Bowline-WGC

Bowline-WGC is the run-length width and gap checker of a PCB optical-inspection image
processor. It takes one binarized 16,384-pixel camera line every 1,150 cycles as
16-pixel AXI4-Stream beats, cuts it into copper runs, labels the runs by 8-connectivity
with the line above, and compares every run with the runs of the six lines before it.
Runs closer than the programmed gap or width limit produce 64-bit defect records on an
AXI4-Stream output. The block is flat in IHP SG13G2 at 115 MHz, with 13 SRAMs, memory
BIST and an AXI4-Lite register file.

![Routed design, run flow_e](runs/pictures/flow_e.png)

The design is **not signed off**, and release 1.0 has not been made. The RTL is frozen at
commit `5d541c1` (no RTL file has changed since), and the outline is fixed at 2,524.92
by 1,683.28 um. The last sign-off run is run `flow_e` (`runs/flow_e.rst`): `make
signoff` on commit `db12a18`, whose clock-tree, global-route, route and ECO databases
were built by those stages' scripts of that commit in a trial folder, on run `flow_d`'s
placed database, and taken into the build folder under the hashes of the same inputs;
the finish stage, the GDS, the hand-off views, the sign-off command and the project's
own checks ran from `make signoff`. It is not a `make signoff` from a clean clone. Its
verdict is SIGNOFF OPEN (23 checks passed). Open are routing (342 shorts), DRC (95
markers), LVS (43 shorts), setup (-1.255 ns at the slow corner), hold (-0.152 ns), one
antenna net, and 141 slew, 38 capacitance and 29 fanout pins over the Liberty limits.
Clock slew (98.5 ps against 150 at the typical corner), IR drop, power, equivalence, the
gate-level simulation on the final netlist, the current-density check, the scan shift on
every chain, the four-state reset check, the floorplan check on the routed database
(74.80% against 80%) and every check of the hand-off views pass.

Against run `flow_d`, setup went from -2.709 to -1.255 ns and hold from -1.536 to
-0.152 ns: the crossbar's clock gate had stood 473 um from the root buffer of its own
tree, and its weak output drove 324 fF; gates now move beside their tree's root once the
tree is built. Routing, DRC and LVS did not move. The ECO stage's timing round now
routes the whole design again, since its incremental reroute had left 12,194 markers,
but the new route moved the detours to other nets (setup -4.09 ns) and was undone, and
an incremental last repair stopped in the router (`DRT-0206`). Both hot regions of the
route, the pixel channel between `rb2` and `rb3` and the region under `rb6`, remain.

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

Layout and sign-off figures come from the sign-off command's run in run `flow_e` on the
final database of the stages of commit `db12a18` (see above), and the project's own
checks and hand-off checks ran on the same final database. Bench, coverage and mutant figures come from run `bench_faults` on
the bench of commit `4d6bd37` (`runs/bench_tests.rst`). The global-route figures come
from trial E1 of run `flow_e` (`runs/flow_e.rst`), and from trial C5
(`runs/grt_capacity.rst`).

| target | limit | measured | status |
|---|---|---|---|
| Throughput (`bench_line_cycles`, peak run) | at most 1,150 cycles a line | 1,150 | met |
| Report latency (`bench_max_report_latency_cycles`) | at most 2,400 cycles | 567 | met |
| Setup, slow corner 1.08 V 125 C, 0.25 ns uncertainty | slack at least 0 | -1.255 ns, 584 endpoints, TNS -232 ns (run `flow_e`; `flow_d`: -2.709 ns) | open |
| Hold, slow and fast corners, 50 ps uncertainty | slack at least 0 | -0.152 ns slow (48 endpoints), -0.105 ns fast (104) (run `flow_e`; `flow_d`: -1.536 ns) | open |
| Pixel input and `pix_tready` budget | 5.65 ns | in the SDC; timed within the setup figure | open |
| Defect output budget | 3.9 ns | in the SDC; timed within the setup figure | open |
| AXI4-Lite budget | 8.7 ns | in the SDC; timed within the setup figure | open |
| Test pins | 40% of their clock | in the SDC of both modes; shift mode timed within the setup and hold figures | open |
| Static IR drop at 1.25 times peak load | 2% per rail (1.6% at peak load) | 0.490% (5.88 mV) on VSS at 90.23 mW in the sign-off; 0.61% on VSS at 1.25 times in the hand-off report (run `flow_e`) | met |
| Supply current density at 1.25 times peak load | under 70% of the LEF's DC limit | worst 50.0% of that 70% (Metal1, VDD), every segment judged (run `flow_e`); the check now takes tap pins as metal and via nodes off their arrays (`runs/flow_e.rst`) | met |
| Planned size | about 33,000 cells | 77,262 standard cells at depth 6; 75,566 logic cells, buffers and ties aside, in the sign-off's count (runs `flow_d` and `flow_e`) | open, see `runs/trial_synthesis.rst` |
| Outline | 3:2, 53% of the free area | 2,524.92 x 1,683.28 um, 53.1% at the floorplan, 67.8% placed, 74.80% on the final database (run `flow_e`, at most 80% on a routed database) | met |
| Global route | no overflow, then setup within about 5% (-0.43 ns) before detailed routing | no overflow after repair and antenna step, setup -0.187 ns (TNS -0.345 ns), hold -0.244 ns left to the ECO stage, 6 nets over the antenna ratio left to the ECO stage (trial E1 of run `flow_e`); 205 tracks over in trial C5 before the fixes | met, see `runs/flow_e.rst` |
| Detailed route | no router marker | route stage 1,094 markers, 771 after the ECO's antenna round; sign-off 342 shorts and 156 spacing markers, 1 antenna net (run `flow_e`) | open, see `runs/flow_e.rst` |
| DRC and LVS | no marker, no mismatch | 95 DRC markers; LVS 43 shorts (run `flow_e`) | open |
| Clock and electrical limits | within Liberty and 150 ps clock slew | clock slew 98.5 ps at the typical corner; 141 slew, 38 capacitance and 29 fanout pins over at the slow corner (run `flow_e`) | clock slew met; electrical open |
| Scan | eight balanced chains | 8 chains of 1,498 and 1,499 flops, 1 lockup latch; shift simulation passes every chain of the final netlist (run `flow_e`) | met |
| Four-state reset simulation | no control output unknown after reset | `make reset-xcheck`: 11 outputs known over 20,678 cycles | met at RTL |
| Coverage | 90% of lines and branches | 99.5% of lines, 99.0% of branches | met |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20; 3 survivors, each with the reason no test kills it, in `runs/bench_tests.rst` | met |
| Bench and gate-level simulation | twelve runs pass | 12 of 12 at RTL (run `bench_faults`), 24 of 24 on the synthesized and final netlists (run `flow_e`); review cases S3, S4 and S6 print as known misses | met |
| Netlist checks (equivalence, RTL, structure, crossings) | pass | pass on the final database (run `flow_e`) | met |

## Closed and open

Closed: the specification and interface, the reference model (83 unit tests, and three
that assert the right outcome of the review cases S3, S4 and S6 and are expected to
fail), the full RTL at depth 6 (frozen), the twelve-run bench with coverage and the mutant
bars, a second bench that runs memory BIST with a stuck SRAM cell, the four-state reset
check, the scan shift simulation on the final netlist, power and static IR drop at the
peak load, clock slew, the netlist checks and gate-level simulation on the final
netlist, the early sign-off check on the placed database, the floorplan check on a
routed database, the supply entry at the taps (review case S5), the hand-off views with
their checks (`make handoff`, which passes on run `flow_e`'s final database, with the
model's clock-to-output tables now measured with the parasitics read again at each
load, `runs/flow_e.rst`), the current-density check, the global route
without overflow and within the setup gate, and `make signoff` from a clean checkout
through the ECO stage (on the flow of `7f1f35d`). Each of the project's own checks has been seen to fail on a bad
input (`runs/own_checks.rst`).

Open, each with a row in `signoff/pending`: from run `flow_e` routing, one antenna net,
DRC and LVS, setup and hold, and the electrical limits; and the cell count (about 2.3 times
the plan, limited by the lanes' candidate evaluators and alias matching). Release 1.0 is
not made: it needs one `make signoff` and `make handoff` from a
clean checkout, which this session did not run; the sign-off command's `--release` run on
run `flow_e`'s database is recorded in `runs/flow_e.rst`. Routing, DRC, LVS and most of
the remaining timing come from two hot regions of the route, the pixel channel between
`rb2` and `rb3` with its mouth on the spine and the region under `rb6`, where the router
takes nets far longer than the global route. The ECO stage's round routed from the start
moved those detours to other nets, and its incremental last repair stopped in the router
(`DRT-0206`), so both were undone (`runs/flow_e.rst`); the density of the two regions is
the cause read so far, and no fix for it has been tried. Three mutants survive the bench, two of
them with no difference at the ports (`runs/bench_tests.rst`). A probe found a line that
overruns outside the case that the specification lists, and no test holds it yet.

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

The ECO stage (`make eco`) now repairs on extracted wires in rounds, each round routed,
extracted and timed again and undone if it makes things worse, and it counts each marker
once. Tried by hand on the routed database of `signoff_eco`, its one round changed 5,519
nets, the reroute through the column's hot spot left 12,556 markers, and the round was
undone; its antenna round and finish step have not run yet (`runs/eco_rounds.rst`). The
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
and the IR-drop and current-density reports at 1.25 times peak load, each checked where
it is written), `make bist-fault` (memory BIST on the RTL with a stuck SRAM cell), and
`make signoff`, which rebuilds everything from a
clean checkout and runs the sign-off command (which writes its figures to
`runs/signoff.csv`), the current-density check, the scan shift
simulation on the final netlist, the floorplan check on the final database and the
four-state reset check. Each stage reruns only when the content of its inputs changes.
On the flow of `7f1f35d`, `make signoff` took about four and a half hours on 15 cores
from a clean checkout: the route and ECO stages about 80 and 70 minutes on 12 threads,
and the sign-off command about 45 minutes. On the present flow, `make grt` from an empty build folder took
about 52 minutes on four threads (run `flow_d`: synthesis 2, placement 11, clock tree
19, global route 10). In run `flow_e` the clock tree took 20 minutes, global route 8,
the route stage 73 on twelve threads and the ECO stage 123 (one round routed from the
start, a last repair and an antenna round), and `make signoff` from the ECO database on
took about 45 minutes (finish, GDS, hand-off views, the sign-off command and the own
checks); no `make signoff` from a clean checkout has run on the present flow.

Tools the project needs, all used where they are installed: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts (`$FLOW_HOME`) with Yosys and OpenROAD,
KLayout, Verilator, Icarus Verilog, Python 3 with pytest, and the IHP SG13G2 kit in
`$PDK_ROOT`. `.ci/run` installs the Debian and Python packages that are missing.
