# Bowline-WGC

Bowline-WGC is the run-length width and gap checker of a PCB optical-inspection image
processor. It takes one binarized 16,384-pixel camera line every 1,150 cycles as
16-pixel AXI4-Stream beats, cuts it into copper runs, labels the runs by 8-connectivity
with the line above, and compares every run with the runs of the six lines before it.
Runs closer than the programmed gap or width limit produce 64-bit defect records on an
AXI4-Stream output. The block is flat in IHP SG13G2 at 115 MHz, with 13 SRAMs, memory
BIST and an AXI4-Lite register file.

![Routed design, run flow_f (release 1.0)](runs/pictures/flow_f.png)

The design is **not signed off**. Release 1.0 is the final database of run `flow_f`
(`runs/release_1.0.rst`, `runs/flow_f.rst`), handed to chip integration as the best
routed database that one `make signoff` from a clean checkout has made, with its
hand-off views from `make handoff`; the RTL is frozen at commit `5d541c1`, and the
outline is fixed at 2,524.92 by 1,683.28 um. Run `flow_f` is `make signoff` from a clean
clone of commit `ed4b8c3` through the route stage and, after the clone took commit
`cdc6a72`, which changed only the ECO stage, from the ECO stage on. The stage scripts of
the release commit equal those that run `flow_f` used. The sign-off command's verdict
from the project's checkout on that database is SIGNOFF OPEN, with 23 checks passing.
Open are routing (281 shorts and 1,764 router markers, most of them over the west
column's SRAMs), DRC (182 markers), LVS (6 shorts), setup (-1.700 ns at the slow corner,
359 endpoints, TNS -133 ns), hold (-0.221 ns slow, -0.153 ns fast), three antenna nets,
and 8 capacitance and 28 fanout pins over the Liberty limits (no slew miss). Clock slew
(129.0 ps against 150 at the typical corner), IR drop, power, equivalence, the
gate-level simulation on the final netlist, the current-density check, the scan shift on
every chain, the four-state reset check, the floorplan check on the routed database
(74.44% against 80%) and every check of the hand-off views pass. The sign-off command's
`--release` run on the same database fails on the six open checks, as it must while any
is open.

The flow of the present commit does not reach that database. Commit `7965bcd` makes the
TopMetal1 tracks at the LEF's 3.28 um pitch instead of the platform's 2.28 um, on which
two 1.64 um wires stand 0.64 um apart. Global route had counted every 2.28 um track over
the west column where the detailed router can use one in two, and that is where run
`flow_f`'s 1,452 Metal4 shorts over the SRAMs came from. With true tracks the column's
pixel channel has no spare track at its mouth. The same commit drops the rail via stacks
of the TopMetal1 strap at each dead-end channel's mouth, which took about 30 of its 616
west-east tracks, and splits the shared SRAM nets to at most eight pins a buffer. Run
`flow_h` (`runs/flow_h.rst`), `make signoff` from a clean clone of `7965bcd`, routed
globally without overflow in its first pass, but after the repair and 1,224 antenna
diodes the stage stopped 4 tracks over at the mouth, with setup -0.108 ns and hold
-0.441 ns at the slow corner. It has no detailed route, so release 1.0 stays the
handed-over database, and the figures below are run `flow_f`'s.

Against run `flow_e` (`runs/flow_e.rst`), the last sign-off run before it, built from
trial folders: LVS went from 43 shorts to 6, slew misses from 141 to none, capacitance
misses from 38 to 8, shorts from 342 to 281 and setup TNS from -232 to -133 ns, while
setup WNS went from -1.255 to -1.700 ns, hold from -0.152 to -0.221 ns, DRC from 95 to
182 markers and the router's markers from 738 to 1,764. What changed:

- The ECO stage times the slow and fast corners with the sign-off's max-RC and min-RC
  capacitance (1.12 and 0.88 times nominal). It had repaired against nominal
  capacitance, which read -0.745 ns where the sign-off read -1.255 ns.
- Its fanout count leaves antenna diodes out, as the sign-off does (29, not 152). Its
  incremental last repair, whose router had stopped on nets whose pins a pin swap had
  moved (`DRT-0206`), now reroutes every net whose pins changed. In trial E3 it met hold
  and cut the markers from 1,094 to 251, but its reroute took a net across the west
  column into a 1 pF detour (setup -2.603 ns), so the step is off unless
  `ECO_TOUCHUP=1`. The antenna round gets twelve router passes.
- Global placement holds the pixel channel and the rows under `rb6` to 80% of their
  sites. Under `rb6` the router's markers went from 295 to none. Over the west column,
  140 nets that join its channels crossed its SRAMs on Metal4 (1,452 markers); without
  the pixel channel's window (run `flow_g`) global route overflowed by three tracks at
  the channel's mouth, so the window stays.
- The clock-tree stage splits any clock net over the fanout limit of 8 (none on this
  tree).

The west column is what limits: every net that joins two of its channels has only
TopMetal1 to cross an SRAM upright, and the pixel channel's mouth has no track to spare.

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

Layout and sign-off figures come from run `flow_f` (`make signoff` from a clean clone of
commit `ed4b8c3`, the ECO stage on from `cdc6a72`; see above), with the sign-off command's
verdict from the project's checkout on its final database, and the project's own checks and
the hand-off checks ran in the same `make signoff`. Bench, coverage and mutant figures come
from the same sign-off run, on the bench of commit `4d6bd37` (`runs/bench_tests.rst`). The
global-route figures come from run `flow_h` (`runs/flow_h.rst`, commit `7965bcd`), whose
`make signoff` stopped at that stage.

| target | limit | measured | status |
|---|---|---|---|
| Throughput (`bench_line_cycles`, peak run) | at most 1,150 cycles a line | 1,150 | met |
| Report latency (`bench_max_report_latency_cycles`) | at most 2,400 cycles | 567 | met |
| Setup, slow corner 1.08 V 125 C, 0.25 ns uncertainty | slack at least 0 | -1.700 ns, 359 endpoints, TNS -133 ns (run `flow_f`; `flow_e`: -1.255 ns, TNS -232 ns) | open |
| Hold, slow and fast corners, 50 ps uncertainty | slack at least 0 | -0.221 ns slow (60 endpoints), -0.153 ns fast (124) (run `flow_f`; `flow_e`: -0.152 ns) | open |
| Pixel input and `pix_tready` budget | 5.65 ns | in the SDC; timed within the setup figure | open |
| Defect output budget | 3.9 ns | in the SDC; timed within the setup figure | open |
| AXI4-Lite budget | 8.7 ns | in the SDC; timed within the setup figure | open |
| Test pins | 40% of their clock | in the SDC of both modes; shift mode timed within the setup and hold figures | open |
| Static IR drop at 1.25 times peak load | 2% per rail (1.6% at peak load) | 0.580% (6.96 mV) on VSS at 89.79 mW in the sign-off; 0.72% on VSS at 1.25 times in the hand-off report (run `flow_f`) | met |
| Supply current density at 1.25 times peak load | under 70% of the LEF's DC limit | worst 48.7% of that 70% (Metal1, VSS), every segment judged (run `flow_f`) | met |
| Planned size | about 33,000 cells | 77,262 standard cells at depth 6; 75,566 logic cells, buffers and ties aside, in the sign-off's count (run `flow_f`) | open, see `runs/trial_synthesis.rst` |
| Outline | 3:2, 53% of the free area | 2,524.92 x 1,683.28 um, 53.1% at the floorplan, 67.9% placed, 74.44% on the final database (run `flow_f`, at most 80% on a routed database) | met |
| Global route | no overflow, then setup within about 5% (-0.43 ns) before detailed routing | 4 tracks over at the pixel channel's mouth after repair and antenna step, setup -0.108 ns, hold -0.441 ns (run `flow_h`, TopMetal1 tracks as the router uses them); run `flow_f` had no overflow on 2.28 um TopMetal1 tracks that the detailed router could use only one in two of | open, see `runs/flow_h.rst` |
| Detailed route | no router marker | route stage 2,625 markers, 1,794 after the ECO's antenna round; sign-off 281 shorts, 1,764 router markers, 3 antenna nets (run `flow_f`) | open, see `runs/flow_f.rst` |
| DRC and LVS | no marker, no mismatch | 182 DRC markers; LVS 6 shorts (run `flow_f`) | open |
| Clock and electrical limits | within Liberty and 150 ps clock slew | clock slew 129.0 ps at the typical corner; no slew miss, 8 capacitance and 28 fanout pins over at the slow corner (run `flow_f`) | clock slew met; electrical open |
| Scan | eight balanced chains | 8 chains of 1,498 and 1,499 flops, 1 lockup latch; shift simulation passes every chain of the final netlist (run `flow_f`) | met |
| Four-state reset simulation | no control output unknown after reset | `make reset-xcheck`: 11 outputs known over 20,678 cycles (run `flow_f`) | met at RTL |
| Coverage | 90% of lines and branches | 99.5% of lines, 99.0% of branches (run `flow_f`) | met |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 (run `flow_f`); 3 survivors, each with the reason no test kills it, in `runs/bench_tests.rst` | met |
| Bench and gate-level simulation | twelve runs pass | 12 of 12 at RTL, 24 of 24 on the synthesized and final netlists (run `flow_f`); review cases S3, S4 and S6 print as known misses | met |
| Netlist checks (equivalence, RTL, structure, crossings) | pass | pass on the final database (run `flow_f`) | met |

## Closed and open

Closed: the specification and interface, the reference model (83 unit tests, and three
that assert the right outcome of the review cases S3, S4 and S6 and are expected to
fail), the full RTL at depth 6 (frozen), the twelve-run bench with coverage and the mutant
bars, a second bench that runs memory BIST with a stuck SRAM cell, the four-state reset
check, the scan shift simulation on the final netlist, power and static IR drop at the
peak load, clock slew, the netlist checks and gate-level simulation on the final
netlist, the early sign-off check on the placed database, the floorplan check on a
routed database, the supply entry at the taps (review case S5), the hand-off views with
their checks (`make handoff`, which passes on run `flow_f`'s final database), the
current-density check, `make signoff` from a clean checkout through every stage (run
`flow_f`, commit `ed4b8c3`), and release 1.0 of that database, not signed off
(`runs/release_1.0.rst`). Each of the project's own checks
has been seen to fail on a bad input (`runs/own_checks.rst`).

Open: the global route of the present flow, 4 tracks over at the pixel channel's mouth
(run `flow_h`), so `make signoff` from the present commit stops at the global-route stage.
Open, each with a row in `signoff/pending`: from run `flow_f` routing, three antenna nets,
DRC and LVS, setup and hold, and the electrical limits; and the cell count (about 2.3 times
the plan, limited by the lanes' candidate evaluators and alias matching). Routing, DRC, LVS
and most of the remaining timing come from the west column: in run `flow_f` 140 nets that
join its channels crossed its SRAMs on Metal4, and the pixel channel's mouth is within a
track of its capacity at global route (run `flow_g`). Hold is repaired on the routed wires
only by the ECO's incremental last repair, which is off, since its reroute sent a
column-crossing net into a 1 pF detour in trial E3 (`runs/flow_f.rst`). Three mutants
survive the bench, two of them with no difference at the ports (`runs/bench_tests.rst`).
A probe found a line that overruns outside the case that the specification lists, and no
test holds it yet.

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
and the IR-drop and current-density reports at 1.25 times peak load, each checked where
it is written), `make bist-fault` (memory BIST on the RTL with a stuck SRAM cell), and
`make signoff`, which rebuilds everything from a
clean checkout and runs the sign-off command (which writes its figures to
`runs/signoff.csv`), the current-density check, the scan shift
simulation on the final netlist, the floorplan check on the final database and the
four-state reset check. Each stage reruns only when the content of its inputs changes.
From commit `7965bcd` on, `make signoff` stops at the global-route stage's overflow check
(28 minutes in run `flow_h`). In run `flow_f`, `make signoff` from a clean checkout took about two and a half hours on
15 cores: synthesis 2 minutes, placement 14, clock tree 4, global route 4, the route
stage 48 and the ECO stage 37 on twelve threads (extraction and the antenna round; the
last repair is off), and finish, GDS, hand-off views, the sign-off command and the own
checks about 40. The ECO's last repair, with `ECO_TOUCHUP=1`, adds about an hour and a
half.

Tools the project needs, all used where they are installed: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts (`$FLOW_HOME`) with Yosys and OpenROAD,
KLayout, Verilator, Icarus Verilog, Python 3 with pytest, and the IHP SG13G2 kit in
`$PDK_ROOT`. `.ci/run` installs the Debian and Python packages that are missing.
