# Bowline-WGC

Bowline-WGC is the run-length width and gap checker of a PCB optical-inspection image
processor. It takes one binarized 16,384-pixel camera line every 1,150 cycles as
16-pixel AXI4-Stream beats, cuts it into copper runs, labels the runs by 8-connectivity
with the line above, and compares every run with the runs of the six lines before it.
Runs closer than the programmed gap or width limit produce 64-bit defect records on an
AXI4-Stream output. The block is flat in IHP SG13G2 at 115 MHz, with 13 SRAMs, memory
BIST and an AXI4-Lite register file.

![Routed design, run flow_r](runs/pictures/flow_r_final.png)

The design is **not signed off**. The outline is fixed at 2,524.92 by 1,683.28 um, as at
RTL freeze. The layout, sign-off and hand-off figures below come from run `flow_r`
(`runs/flow_r.rst`), `make signoff ROUTE_THREADS=12` from a clean clone of commit
`c258deb`. Its stages from synthesis to detailed route have the same inputs as in run
`flow_q`, which ran them from an empty build folder (`runs/flow_q.rst`), and `flow_r`
took them over from that folder by their content hashes. The ECO, the finish stage,
GDS, the hand-off views and the sign-off ran in `flow_r` itself. Its final database is
release 1.4 (`runs/release_1.4.rst`), the handed-over database.

The sign-off command in that `make signoff` gave SIGNOFF OPEN with 24 checks passing,
and every check that fails stands under a row of `signoff/pending`. Routing, DRC, LVS,
antennas and parasitics are clean: no router marker, no DRC marker, no LVS mismatch, no
net over the antenna ratio, and every loaded net extracted at all three corners. The
project's own checks in the same run pass. Open are setup (-1.251 ns at the slow corner
on 139 endpoints, TNS -22.15 ns), hold (-0.255 ns slow, -0.335 ns typical and -0.407 ns
fast), the hold of `scan_en` in shift mode (-0.010 ns at the fast corner), clock slew on
one pin (261.68 ps against 150 ps), the port skew of `clk` in shift mode (1.918 ns
against 1.2 ns), 221 slew and 4 capacitance pins over the Liberty limits at the slow
corner, the cell count and the report latency of the bench. Setup is better than in
every earlier release. Hold, the hold of `scan_en`, the clock slew and the slew pins are
worse than in release 1.3 (hold -0.048 ns slow and -0.046 ns fast, `scan_en` +0.270 ns,
251.33 ps, 78 slew pins), and hold is worse than in release 1.1 too (-0.167 ns slow,
-0.138 ns fast). The present
commit differs from `c258deb` in the global-route and ECO stages' legal placement, which
runs in a process of its own (below), and in documents, run records and the texts of
the pending rows. `make signoff` from a clean clone of `20cfb63`, which differs from
`c258deb` only in documents, on a copy of run `flow_r`'s build folder whose stages it
took over by their hashes, ran the hand-off, the sign-off and the own checks again with
the same verdict and figures.

The global-route stage repeats from commit `d058920` on (`runs/grt_repeat.rst`). Its
legal placement of the repair's cells now runs in an `openroad` process of its own,
because inside the stage it gave other places from the same repaired database: of five
runs of the stage as it was on the same clock-tree database, three took run `flow_q`'s
layout and two ended elsewhere (setup -0.809 ns in trial `q2`, -1.100 ns in trial `q5`).
With the change, trials `q6` and `q7` wrote the same global-route database, which has
run `flow_q`'s layout and figures and lacks only the placer's marker category of cells
that it failed to place at the first try.

Run `flow_s` (`runs/flow_s.rst`) is `make signoff ROUTE_THREADS=12` from a clean clone
of `d058920` on an empty build folder. Through detailed route its databases are run
`flow_q`'s: the same MD5 sums up to the clock tree, and global-route and routed
databases that differ from `flow_q`'s only by the placer's marker category (the routed
database written as DEF is the same file). The ECO measured its routed database at run
`flow_r`'s figures. When these figures were written its ECO was running, and its
finish stage, GDS, hand-off, sign-off and own checks had not run. Until they have,
release 1.4 from run `flow_r` stays the handed-over database, and its figures stand
below.

Release 1.4 changes against release 1.3:

- The input stage forms the next line number, a 16-bit `number + 1`, in 8-bit blocks
  (commit `9e38a96`). No port, register or cycle changes.
- The legal placement of the global-route and ECO stages frees only the cells near those
  that found no site. The ECO's last timing repair is on by default and is kept only
  when it improves the figures, and a second antenna round runs while nets are left
  over the ratio (commit `06a835c`).
- The rows between `lb1` and `lb0` are held to 80% of their sites during global
  placement (commit `b84ebe9`).
- The ECO extracts the database that it has chosen, lists every loaded net whose
  parasitics are missing or miss a load, and routes those nets again, first alone and
  then with the signal nets of the cells within 5 um of them (commits `709dd31`,
  `ab7c959` and `11dd444`). `make net-shapes-final` checks the routed shapes of any net
  that it leaves so.

Release 1.3's changes against release 1.2 are listed in `runs/release_1.3.rst`.

Three mends of the function's known limits are built as trials but have not landed,
because the locked outline has no room for them. The placed design of the present RTL
takes 69.1% of the free area (trial `w0`), against a bound of 72% that leaves room for the clock
tree, the hold buffers and the diodes within the 80% that a routed database may take.
Trial `area_room` found 1.3% of the cell area that release 1.2's RTL can give back without
a change at its ports (`runs/area_room.rst`), far less than the walk's mend needs.

- Lanes that read one run ahead and skip runs out of reach take the lines of at most
  512 runs that the bench's walk cases cut from 57 to 5, but on the present RTL they add
  4,887 cells and take placement to 74.1% and setup after placement from -0.143 to
  -1.119 ns (trial `w1`, `runs/walk_waits.rst`, patch
  `runs/trials/walk_read_ahead.patch`, which applies to this RTL). The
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

What limits the layout is logic depth on routed wires. In release 1.4 the worst setup
paths run from the lanes' `head_valid` flags into `buffer_address` and `buffer_enable`
(-1.251 ns), then from the pixel input `pix_tlast` into `pix_tready` (-0.769 ns) and
from memory BIST's `bist_invert` into the collars' `bist_fail` (-0.742 ns). The
global-route stage's repair reaches -0.177 ns in its own view, its legal placement and
incremental route take setup to -0.523 ns and its diodes to -0.728 ns, and routed and
extracted it is -1.236 ns. The ECO's last timing repair, the one step that repairs
setup, hold and the electrical limits on the routed wires, took setup to -6.754 ns and
was undone, so no step repairs hold or the electrical limits after global route. Hold is
missed from the run buffers' `read_data` registers into the lanes' `crossed` registers,
whose clock arrives 1.24 ns after the collar's on the worst path at the fast corner. In
release 1.3, with the input stage's ripple `number + 1`, setup was lost from the
global-route repair's -0.528 ns to -3.909 ns extracted, through a legal placement that
freed 32,097 cells.

## Targets and results

Layout, sign-off and hand-off figures, bench, coverage and mutants come from run `flow_r`
(`make signoff` from a clean clone of `c258deb`, `runs/flow_r.rst`, release 1.4), with the
project's own checks and the hand-off checks from the same `make signoff`; placement,
clock-tree, global-route and route figures come from the stages that it took over (run
`flow_q`). `make ci` passed with an empty HOME on a clean clone of `d058920` in
45 minutes, beside run `flow_s`; the later commits change only documents.

| target | limit | measured | status |
|---|---|---|---|
| Throughput (`bench_line_cycles`, peak run) | at most 1,150 cycles a line | 1,150 | met |
| Report latency (`bench_max_report_latency_cycles`) | at most 2,400 cycles | 2,565, the last line of case `walk_latency` (known limit R8); 567 in every run without it (run `flow_r`) | open |
| Lines of at most 512 runs checked whole | no overrun | 57 lines of the change request's images and of the review's bus case cut by the walk, listed as known misses (known limit R8) | open, see `runs/walk_waits.rst` |
| Setup, slow corner 1.08 V 125 C, 0.25 ns uncertainty | slack at least 0 | -1.251 ns, 139 endpoints, TNS -22.15 ns, worst the lanes' `head_valid` into `buffer_address` (run `flow_r`; release 1.3: -3.909 ns, TNS -64.8 ns; release 1.2: -3.874 ns; release 1.1: -2.507 ns) | open |
| Hold, slow and fast corners, 50 ps uncertainty | slack at least 0 | -0.255 ns slow (12 endpoints), -0.335 ns typical (44), -0.407 ns fast (218), the run buffers' `read_data` into the lanes' `crossed` registers (run `flow_r`); worse than release 1.3 (-0.048 ns slow, -0.046 ns fast) and release 1.1 (-0.167 ns, -0.138 ns) | open |
| Pixel input and `pix_tready` budget | 5.65 ns | `pix_tlast` into `pix_tready`: setup -0.769 ns at the slow corner, within the setup figure (run `flow_r`) | open |
| Defect output budget | 3.9 ns | in the SDC; timed within the setup figure | open |
| AXI4-Lite budget | 8.7 ns | in the SDC; timed within the setup figure | open |
| Test pins | 40% of their clock | `scan_en` timed as a data input in shift mode (16 ns of 40 ns): setup +17.45 ns at the slow corner, hold -0.010 ns at the fast corner into `u_lanes.crossed[145]` and `[141]`, within the hold figure (run `flow_r`; release 1.3: +0.270 ns); `test_mode` static, held by case analysis in both modes | open |
| Static IR drop at 1.25 times peak load | 2% per rail (1.6% at peak load) | 0.53% on VSS and 0.49% on VDD at 94.76 mW in the sign-off; 0.66% (7.93 mV) on VSS and 0.61% (7.35 mV) on VDD at 1.25 times in the hand-off report (run `flow_r`) | met |
| Supply current density at 1.25 times peak load | under 70% of the LEF's DC limit | worst 46.2% of that 70% (Metal1, VDD, at x 452 um, y 801 um), every segment judged (run `flow_r`; release 1.3: 44.2%) | met |
| Planned size | about 33,000 cells | 77,530 standard cells at depth 6 (release 1.4); 77,952 in release 1.3 | open, see `runs/trial_synthesis.rst` and `runs/area_room.rst` |
| Outline | 3:2, 53% of the free area at RTL freeze | 2,524.92 x 1,683.28 um, 53.2% at the floorplan, 69.1% placed, 77.91% on the final database (run `flow_r`, at most 80% on a routed database) | met |
| Global route | no overflow, then setup within about 5% (-0.43 ns) before detailed routing | no overflow, setup -0.728 ns, hold -0.523 ns slow and -0.536 ns fast (run `flow_q`, taken over by run `flow_r`); from `d058920` the stage repeats these figures and `flow_q`'s layout (trials `q6` and `q7` and run `flow_s`, `runs/grt_repeat.rst`) | open |
| Parasitics | every loaded net extracted at each corner | every loaded net at all three corners; the ECO's second reconnect round routed the one partial net again with the 50 signal nets of the cells within 5 um (run `flow_r`) | met |
| Detailed route | no router marker | route stage 258 markers, none after the ECO's second antenna round; the sign-off's routing check finds none (run `flow_r`) | met |
| DRC and LVS | no marker, no mismatch | no DRC marker with the kit's main rules, LVS clean (run `flow_r`) | met |
| Antennas | no net over the ratio | none: the ECO's two antenna rounds took 64 nets to 1 and to none, and the sign-off's antenna check passes (run `flow_r`; release 1.3: 2 nets) | met |
| Clock and electrical limits | within Liberty and 150 ps clock slew | clock slew 261.68 ps at the typical corner on 1 pin; port skew of `clk` in shift mode 1.918 ns against 1.2 ns on 16 of 11,936 port registers, functional port skew met; 221 slew and 4 capacitance pins over at the slow corner, worst an SRAM bit-mask pin (1.868 ns against 0.595 ns), no fanout miss (run `flow_r`; release 1.3: 251.33 ps, functional port skew 0.576 ns, 78 slew and 12 capacitance pins) | open |
| Scan | eight balanced chains | 8 chains of 1,501 and 1,502 flops, 1 lockup latch; shift simulation passes every chain of the final netlist (run `flow_r`) | met |
| Four-state reset simulation | no control output unknown after reset | `make reset-xcheck`: 11 outputs known over 20,678 cycles (run `flow_r`) | met at RTL |
| Coverage | 90% of lines and branches | 99.5% of lines, 99.2% of branches | met |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30 (26 by the design's own bench alone), 19 of 20 (run `flow_r`); survivors `rtl/bw_mem_rb.sv:31` and `rtl/bw_link.sv:802` change no port or register by the reasoning in `runs/bench_tests.rst`, which the check's proof did not settle, and `rtl/bw_counter.sv:28` changes a count only past bit 16, out of any bench run's reach; `make counter-equiv` proves the counter equivalent to its one-sum form instead | met |
| Bench and gate-level simulation | twelve runs pass | 12 of 12 at RTL; 24 of 24 on the synthesized and final netlists of release 1.4 (run `flow_r`); known misses: S3 and S6 in run `shapes`, S4 in `labels`, R8 in five cases of `overrun_r8` | met |
| Netlist checks (equivalence, RTL, structure, crossings) | pass | pass on the final database (run `flow_r`) | met |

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
a stuck cell (`make handoff`), the current-density check, the counter's equivalence
proof, routing, DRC and LVS on the final database, the test-pin budget of `scan_en` at
sign-off, `make signoff` from a clean checkout through the sign-off (runs `flow_i`,
`flow_m`, `flow_n`, `flow_o` and `flow_r`, most of them on build folders whose early
stages they took over by their hashes), a global-route stage that repeats
(`runs/grt_repeat.rst`), the parasitics of every loaded net, and
releases 1.0 (run `flow_f`), 1.1 (run `flow_i`), 1.2 (run `flow_n`), 1.3 (run `flow_o`)
and 1.4 (run `flow_r`), not signed off (`runs/release_1.0.rst` to
`runs/release_1.4.rst`). BIST requests made around `rst_n` and the `overflow` flag of
lines that the walk cuts are mended in the RTL, tested and laid out. Each of the
project's own checks has been seen to fail on a bad input (`runs/own_checks.rst`).

Open, each with a row in `signoff/pending`: from run `flow_r`, setup and hold (the hold
of `scan_en` in shift mode among them), clock slew on one pin and the port skew of `clk`
in shift mode, and the electrical limits; the cell count (about 2.3 times the plan,
limited by the lanes' candidate evaluators and alias matching); and from the bench, the
report latency (2,565 cycles on the last line of case `walk_latency`). Lines of at most
512 runs that the walk cuts (known limit R8), a second gap along a wide run (S3), the
alias table's capacity (S4) and widths across background (S6) stay known limits of the
specification: the mends of R8, S3 and S6 are built as trials but do not fit the
outline, and no design of S4 does. `make signoff` from an empty build folder (run `flow_s` of
`d058920`) had not finished when these figures were written: its ECO, finish stage,
hand-off and sign-off had not reported, so it is not yet shown that the command builds
release 1.4 from nothing. No check times the branch of a net that an extraction leaves out; the ECO
routes such nets again until the extraction is whole. The rows floorplan has not been
judged again with true TopMetal1 tracks and TopMetal2.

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
whole design again (`ECO_ROUNDS`, off by default, since in runs `flow_e` and `flow_f` its
reroutes moved detours onto critical nets: `runs/eco_rounds.rst`, `runs/flow_e.rst`,
`runs/flow_f.rst`) and in an incremental last repair, which runs unless `ECO_TOUCHUP` is
0. Up to two antenna rounds, with twelve router passes each, a marker round of twelve
more passes while router markers are left, two reconnect rounds, which route again
the nets whose extracted parasitics are missing or miss a load, alone and then with the
nets of the cells within `ECO_RECONNECT_NEAR` um (5 by default) of them, twelve passes
each, and its finish step run every time. The ECO writes the nets left so to
`build/flow/eco_open.nets`, and `make net-shapes-final` checks that their routed shapes
join every pin to the driver. A timing step that
makes things worse is undone, and so is an antenna or marker round that costs either
worst slack more than 50 ps. The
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

## Trial scripts and patches

`runs/trials/` keeps the scripts and patches of trials that the present flow and RTL no
longer use. Neither the build nor CI runs them. Each runs on, or applies to, the commit
given here, which the run records name except where the note says otherwise.

| file | trial | commit |
|---|---|---|
| `grt_column_obstruction.tcl` | global route with a TopMetal1 obstruction over the west column (trials T1 and P3b) | `a4b088d` |
| `place_p3b.tcl` | placement with a region over the column and pair buffers (trial P3b) | `a4b088d` |
| `column.tcl` | netlist and cell moves in the west column after global placement (trials P4 to P4c; P4g on the stages of `7f1f35d`) | `ff3ccb8` |
| `channel_blockages.tcl` | partial blockages over the west column's channels (trial P5; P5b on the stages of `7f1f35d`) | `ff3ccb8` |
| `floorplan_rows.tcl` | the rows floorplan in trial R2's arrangement (R5 to R13 on the stages of `837a6e6`) | `e16162e` |
| `check_floorplan_rows.tcl` | floorplan check of the rows floorplan | `ed47979`, the commit that added it; no record names one |
| `remove_chains_probe.tcl` | probe S1, strings of rebuffer cells removed on a clock-tree database | `ab1e189`, the commit that added it with `flow/buffer_chains.tcl`; no record names one |
| `wire_rc/` | wire capacitance fitted to extraction (trial RC; `trial_rc2` on the stages of `183ea96`) | `ea7399d` (run `flow_j`) |
| `lane_length.patch` | run lengths formed from the run's ends (trial `area_room`) | `c6bd8db` |
| `gap_records.patch` | gap records for every pair, widths across solid copper | `a305b1c` |
| `walk_read_ahead.patch` | lanes that read one run ahead (trial `w1`) | `9e38a96` |
| `legalize_probe.tcl` | legal placement of the global-route repair in a new process (`runs/grt_repeat.rst`) | `b348c1e` |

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
simulation on the final netlist, the floorplan check on the final database, the check
of routed shapes on the nets that the ECO leaves with partial parasitics, the
four-state reset check and the counter's equivalence proof. Each stage reruns only when the content of its inputs changes.
In runs `flow_q` and `flow_r`, on 15 cores, synthesis took 4 minutes, placement 32, the
clock tree 9, global route 27 and the route stage 1 hour 53 minutes on twelve threads;
the ECO stage took 3 hours 12 minutes on twelve threads (its last repair about 90 of
them, then undone, and each antenna or reconnect round 20 to 40), the finish stage 5,
and GDS, the hand-off views, the sign-off command and the own checks 78.
In run `flow_o` (trial `o2` for the stages up to global route, four threads beside other
runs), synthesis took 2 minutes, placement 24, the clock tree 5, global route 52 (hold
repair on global-route parasitics about 20 of them), the route stage 56 on twelve
threads, the ECO stage 35 with its antenna and marker rounds, the finish stage 3, and
GDS, hand-off views, the sign-off command and the own checks 50.
In run `flow_m`, on eight threads beside other runs, the route stage took 107 minutes.
In run `flow_i`, `make signoff` from a clean checkout took 2 hours and 35 minutes on 15
cores: synthesis 2 minutes, placement 13, clock tree 5, global route 6, the route stage
56 (half an hour of it beside a trial on six threads) and the ECO stage 23, and the
extraction, finish, GDS, hand-off views, the sign-off command and the own checks about
50.
In run `flow_f`, `make signoff` from a clean checkout took about two and a half hours on
15 cores: synthesis 2 minutes, placement 14, clock tree 4, global route 4, the route
stage 48 and the ECO stage 37 on twelve threads (extraction and the antenna round; the
last repair is off), and finish, GDS, hand-off views, the sign-off command and the own
checks about 40. The ECO's last repair, then off, added about an hour and a half
when it was tried in that run's trials. In run `flow_p` the route stage's first five
passes took 1 hour and 42 minutes on twelve threads, the last two mostly on one
thread in the rows between `lb1` and `lb0`, and its eight passes 3 hours and 18 minutes.

Tools the project needs, all used where they are installed: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts (`$FLOW_HOME`) with Yosys and OpenROAD,
KLayout, Verilator, Icarus Verilog, Python 3 with pytest, and the IHP SG13G2 kit in
`$PDK_ROOT`. `.ci/run` installs the Debian and Python packages that are missing.
