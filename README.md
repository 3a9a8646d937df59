# Bowline-WGC

Bowline-WGC is the run-length width and gap checker of a PCB optical-inspection image
processor. It takes one binarized 16,384-pixel camera line every 1,150 cycles as
16-pixel AXI4-Stream beats, cuts it into copper runs, labels the runs by 8-connectivity
with the line above, and compares every run with the runs of the six lines before it.
Runs closer than the programmed gap or width limit produce 64-bit defect records on an
AXI4-Stream output. The block is flat in IHP SG13G2 at 115 MHz, with 13 SRAMs, memory
BIST and an AXI4-Lite register file.

![Routed design, run flow_n](runs/pictures/flow_n_final.png)

The design is **not signed off**. The outline is fixed at 2,524.92 by 1,683.28 um, as at
RTL freeze. The layout, sign-off and hand-off figures below come from run `flow_n`
(`runs/flow_m.rst`), `make signoff` from a clean clone of commit `5331674` on the build
folder of run `flow_m`, whose stages up to detailed routing it took over by their content
hashes. Its final database is release 1.2 (`runs/release_1.2.rst`), the handed-over
database. The sign-off command in that run gave SIGNOFF FAIL with 20 checks passing.
Of the two failed checks, antenna failed only because its pending row had no miss left
under it (the final database has no antenna net over the ratio, and the row is gone),
and clock slew failed on one clock net (178.61 ps against 150 ps, now a pending row).
From the project's checkout on the same final database, with the present pending list,
`signoff run -j 10 --record` gave SIGNOFF OPEN with 22 checks passing, the lock and the
antenna check among them.
Open are routing (13 shorts and 35 rule markers, most of them in two spots, near x
1,017 um, y 1,343 um and in the pixel channel near x 411 um, y 845 um), DRC (9
markers), LVS (8 shorts), setup (-3.874 ns at the slow corner, TNS -1,075 ns), hold
(-0.476 ns slow, -0.265 ns fast), 10 slew and 17 capacitance pins over the Liberty
limits, and the report latency of the bench.

Release 1.2 is the first layout of the present RTL. Against release 1.1 it carries three
changes of the RTL:

- A `MBIST_START` or `CLEAR` written while the `clk` domain is in reset is held and
  passed on after the reset, and an edge of `mbist_start` in the first cycle after the
  reset requests a run (commit `a63ff1d`).
- The input stage counts each stored line's runs, so a line of more than 512 runs carries
  `overflow` and counts in `OVERFLOW_LINES` even when the walk cuts it first (commit
  `10bcd81`), in two half-word counts a stage apart from the line's total (commit
  `dcfea75`).
- `scan_en` is timed at sign-off in the `shift` mode as a data input with 40% of the
  shift clock, and the flow's multicycle on the test pins counts three cycles of `clk`
  into both clock domains.

The global route of run `flow_l` had overflowed by 8 tracks in one gcell column of the
pixel channel, under the second TopMetal1 strap in from the channel's mouth, which still
had its rail via stacks. The grid stage now takes the stacks out over the mouth's last
90 um (commit `c6bd8db`), and the global route of run `flow_m` had no overflow. Setup is
lost on the routed wires: -1.048 ns at global route and -3.853 ns extracted, on lane
paths through one-drive cells that drive about 0.1 pF of routed wire. The ECO's antenna
round took the router's 683 markers to 36 and the antenna nets from 50 to none for 21 ps
of setup, and commit `5331674` keeps such a round, which the stage had undone in run
`flow_m`. `make handoff` runs memory BIST on its own final netlist, by register and by
pin, with good memories and with a stuck cell, and passes all four runs on release 1.2.

Three mends of the function's known limits are built as trials but have not landed,
because the locked outline has no room for them. The placed design of the present RTL
takes 68.3% of the free area, against a bound of 72% that leaves room for the clock
tree, the hold buffers and the diodes within the 80% that a routed database may take.
Trial `area_room` found 1.3% of the cell area that the present RTL can give back without
a change at its ports (`runs/area_room.rst`), far less than the walk's mend needs.

- Lanes that read one run ahead and skip runs out of reach cut no line of the change
  request's images, but add 4,852 cells and take placement to 72.7%
  (`runs/walk_waits.rst`, patch `runs/trials/walk_read_ahead.patch` on `a305b1c`). The
  RTL therefore still cuts lines of at most 512 runs where window lines are denser than
  the checked line, and the testbench lists each such line as a known miss (the
  specification's known limit R8).
- Gap records for every pair that no touching pair beats, and widths only across solid
  copper, meet review cases S3 and S6, but add 21.8% of cells (`runs/gap_records.rst`,
  patch `runs/trials/gap_records.patch` on `a305b1c`). The design review found their
  record rate too high for the peak case.
- No design of the alias table that keeps every join fits the outline: a line can make
  about 250 joins that every lane must resolve at one lookup a cycle
  (`doc/design_review.rst`, case A1). The table keeps 32 entries, and the specification's
  known limit S4 states its capacity.

What limits the layout is timing on routed wires. The flow's estimates put 0.173 fF/um
on a signal wire and 0.086 fF/um on Metal5, where extraction gives about 0.20 fF/um on
average and 0.194 fF/um on Metal5, and the sign-off adds 12% at the slow corner. With
the extracted capacitance, the placement estimate on run `flow_j`'s routed database gave
-2.44 ns where the extracted wires give -2.51 ns, against -1.03 ns with the flow's
values (`runs/flow_j.rst`). In release 1.1 the worst paths were the input stage's word
count and the extractor's fetch, which run through chains of one-drive gates over 1.2 mm.
In release 1.2 they are the lanes' readiness paths (`pass_data` to `ready_target` and
`ready_next`), where one-drive cells drive about 0.1 pF of routed wire each. Trial RC,
release 1.1 placed and routed with the fitted capacitance, ends the ECO stage at
-1.826 ns (TNS -49.5 ns) where run `flow_j` ends at -2.507 ns (TNS -199 ns), but with hold
at -0.591 ns against -0.167 ns and 262 router markers against 81 (`runs/flow_k.rst`), so
the flow keeps the platform's values until a run with the fitted values meets hold too.

## Targets and results

Layout, sign-off and hand-off figures come from run `flow_n` (`make signoff` from a clean
clone of commit `5331674`, `runs/flow_m.rst`, release 1.2), with the project's own checks
and the hand-off checks from the same `make signoff`; placement, clock-tree and
global-route figures come from run `flow_m`, whose stages it took over. Bench, coverage
and mutant figures are the sign-off's in run `flow_n`, and `make ci` passed on a clean
clone of `5331674` in 28 minutes with an empty HOME.

| target | limit | measured | status |
|---|---|---|---|
| Throughput (`bench_line_cycles`, peak run) | at most 1,150 cycles a line | 1,150 | met |
| Report latency (`bench_max_report_latency_cycles`) | at most 2,400 cycles | 2,565, the last line of case `walk_latency` (known limit R8); 567 in every run without it | open |
| Lines of at most 512 runs checked whole | no overrun | 57 lines of the change request's images and of the review's bus case cut by the walk, listed as known misses (known limit R8) | open, see `runs/walk_waits.rst` |
| Setup, slow corner 1.08 V 125 C, 0.25 ns uncertainty | slack at least 0 | -3.874 ns, 1,249 endpoints, TNS -1,075 ns (run `flow_n`; release 1.1: -2.507 ns, TNS -199 ns) | open |
| Hold, slow and fast corners, 50 ps uncertainty | slack at least 0 | -0.476 ns slow (165 endpoints), -0.229 ns typical (265), -0.265 ns fast (534) (run `flow_n`; release 1.1: -0.167 ns) | open |
| Pixel input and `pix_tready` budget | 5.65 ns | in the SDC; timed within the setup figure | open |
| Defect output budget | 3.9 ns | in the SDC; timed within the setup figure | open |
| AXI4-Lite budget | 8.7 ns | in the SDC; timed within the setup figure | open |
| Test pins | 40% of their clock | `scan_en` timed as a data input in shift mode (16 ns of 40 ns): setup +17.35 ns at the slow corner, hold +0.403 ns at the fast corner (run `flow_n`); `test_mode` static, held by case analysis in both modes | met |
| Static IR drop at 1.25 times peak load | 2% per rail (1.6% at peak load) | 0.522% (6.26 mV) on VSS at 92.11 mW in the sign-off; 0.65% (7.83 mV) on VSS at 1.25 times in the hand-off report (run `flow_n`) | met |
| Supply current density at 1.25 times peak load | under 70% of the LEF's DC limit | worst 66.7% of that 70% (Metal1, VDD, at x 1,318 um, y 801 um), every segment judged (run `flow_n`; release 1.1: 42.8%) | met |
| Planned size | about 33,000 cells | 78,676 standard cells at depth 6 (release 1.2); 77,262 in release 1.1 | open, see `runs/trial_synthesis.rst` and `runs/area_room.rst` |
| Outline | 3:2, 53% of the free area at RTL freeze | 2,524.92 x 1,683.28 um, 53.66% at the floorplan, 68.3% placed, 75.35% on the final database (run `flow_n`, at most 80% on a routed database) | met |
| Global route | no overflow, then setup within about 5% (-0.43 ns) before detailed routing | no overflow after repair and antenna step, setup -1.048 ns, hold -0.595 ns (run `flow_m`, rail stacks out of 90 um of each channel mouth) | overflow met; setup 0.62 ns outside the guide |
| Detailed route | no router marker | route stage 683 markers, 36 after the ECO's antenna round; sign-off 13 shorts and 35 rule markers, no antenna net (run `flow_n`) | open, see `runs/flow_m.rst` |
| DRC and LVS | no marker, no mismatch | 9 DRC markers (8 M2.b, 1 M3.b); LVS 8 shorts (run `flow_n`) | open |
| Clock and electrical limits | within Liberty and 150 ps clock slew | clock slew 178.61 ps at the typical corner on 6 pins of one clock net across two SRAMs; 10 slew and 17 capacitance pins over at the slow corner, worst at SRAM pins, no fanout miss (run `flow_n`) | open |
| Scan | eight balanced chains | 8 chains of 1,501 and 1,502 flops, 1 lockup latch; shift simulation passes every chain of the final netlist (run `flow_n`) | met |
| Four-state reset simulation | no control output unknown after reset | `make reset-xcheck`: 11 outputs known over 20,678 cycles (run `flow_n`) | met at RTL |
| Coverage | 90% of lines and branches | 99.5% of lines, 99.2% of branches | met |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20; the two survivors (`rtl/bw_mem_rb.sv:31`, `rtl/bw_link.sv:802`) change no port or register by the reasoning in `runs/bench_tests.rst`, which the check's proof did not settle | met |
| Bench and gate-level simulation | twelve runs pass | 12 of 12 at RTL; 24 of 24 on the synthesized and final netlists of release 1.2 (run `flow_n`); known misses: S3 and S6 in run `shapes`, S4 in `labels`, R8 in five cases of `overrun_r8` | met |
| Netlist checks (equivalence, RTL, structure, crossings) | pass | pass on the final database (run `flow_n`) | met |

## Closed and open

Closed: the specification and interface, the reference model (88 unit tests, and five
that assert the right outcome of the known limits S3, S4 and S6 and are expected to
fail), the RTL at depth 6, the twelve-run bench with coverage and the mutant bars, a
second bench that runs memory BIST with a stuck SRAM cell, the four-state reset check,
the scan shift simulation on the final netlist, power and static IR drop at the peak
load, the netlist checks and gate-level simulation on the final netlist, the early
sign-off check on the placed database, the floorplan check on a routed database, the
supply entry at the taps (review case S5), the hand-off views with their checks and
memory BIST on the hand-off netlist by register and by pin, with good memories and with
a stuck cell (`make handoff`), the current-density check, the global route with no
overflow, antennas on the final database, the test-pin budget of `scan_en` at sign-off,
`make signoff` from a clean checkout through every stage (runs `flow_i`, `flow_m` and
`flow_n`), and releases 1.0 (run `flow_f`), 1.1 (run `flow_i`) and 1.2 (run `flow_n`),
not signed off (`runs/release_1.0.rst`, `runs/release_1.1.rst`,
`runs/release_1.2.rst`). BIST requests made around `rst_n` and the `overflow` flag of
lines that the walk cuts are mended in the RTL, tested and laid out in release 1.2. Each
of the project's own checks has been seen to fail on a bad input (`runs/own_checks.rst`).

Open, each with a row in `signoff/pending`: from run `flow_n`, routing (13 shorts and 35 rule markers), DRC and
LVS (9 DRC markers, 8 LVS shorts), setup and hold, clock slew on one clock net that crosses two SRAMs, and the
electrical limits; the cell count (about 2.4 times the plan, limited by the lanes'
candidate evaluators and alias matching); and from the bench, the report latency (2,565
cycles on the last line of case `walk_latency`). Lines of at most 512 runs that the walk
cuts (known limit R8), a second gap along a wide run (S3), the alias table's capacity
(S4) and widths across background (S6) stay known limits of the specification: the
mends of R8, S3 and S6 are built as trials but do not fit the outline, and no design of
S4 does. Setup is lost on the routed wires, -1.048 ns at global route and -3.874 ns
extracted, where the flow's wire capacitance is low. Hold is repaired on the routed
wires only by the ECO's incremental last repair, which is off, since its reroute sent
nets into detours of 0.4 to 1 pF in trials E3 to E5 and in trial `eco_size`, which only
sized cells. The rows floorplan has not been judged again with true TopMetal1 tracks and
TopMetal2.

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
Its antenna round, with twelve router passes, and its finish step run every time. A
timing step that makes things worse is undone, and so is an antenna round that costs
either worst slack more than 50 ps. The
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
model's unit tests, the counter's equivalence proof (`make counter-equiv`: the blocked
32-bit event counter against a one-sum reference, for each amount width in use), synthesis, floorplan, scan replacement, power grid and placement,
the sign-off command's early check on the placed database, the floorplan check and the
four-state reset check.

Other targets: `make test` (model tests, bench and the counter's equivalence proof), `make cases` (regenerate the test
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
simulation on the final netlist, the floorplan check on the final database, the
four-state reset check and the counter's equivalence proof. Each stage reruns only when the content of its inputs changes.
In run `flow_m`, on eight threads beside other runs, placement took 15 minutes, the clock
tree 5, global route 9, the route stage 107 and the ECO stage 35. In run `flow_n` the ECO
stage took 40 minutes, and finish, GDS, hand-off views, the sign-off command and the own
checks about an hour.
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
