# Bowline-WGC

Bowline-WGC is the run-length width and gap checker of a PCB optical-inspection image
processor. It takes one binarized 16,384-pixel camera line every 1,150 cycles as
16-pixel AXI4-Stream beats, cuts it into copper runs, labels the runs by 8-connectivity
with the line above, and compares every run with the runs of the six lines before it.
Runs closer than the programmed gap or width limit produce 64-bit defect records on an
AXI4-Stream output. The block is flat in IHP SG13G2 at 115 MHz, with 13 SRAMs, memory
BIST and an AXI4-Lite register file.

![Routed design, run flow_o](runs/pictures/flow_o_final.png)

The design is **not signed off**. The outline is fixed at 2,524.92 by 1,683.28 um, as at
RTL freeze. The layout, sign-off and hand-off figures below come from run `flow_o`
(`runs/flow_o.rst`), `make signoff ROUTE_THREADS=12` from a clean clone of commit
`e28b75a` with `GRT_OVERFLOW_LIMIT=36`, on the build folder in which the sources of commit
`8136b03` had run from synthesis to global route (trial `o2`; `e28b75a` changes only the
global-route stage's overflow gate); it took those stages over by their content hashes. Its final database is release 1.3 (`runs/release_1.3.rst`), the
handed-over database. The sign-off command in that run gave SIGNOFF FAIL with 20 checks
passing: routing, DRC and LVS failed only because their pending rows had nothing left
under them (the rows are gone), and antenna failed on two nets (now a pending row). From
the project's checkout on the same final database, with the present pending list and
bench, `signoff run -j 10 --record` gave SIGNOFF OPEN with 24 checks passing.
Routing, DRC and LVS are clean, for the first time: no router marker, no DRC marker and
no LVS mismatch. Open are setup (-3.909 ns at the slow corner on 106 endpoints, TNS
-64.8 ns), hold (-0.048 ns slow, -0.046 ns fast, on 1 to 3 endpoints), clock slew on one
pin (251.33 ps against 150 ps) and the port skew of `clk` (0.576 ns against 0.5 ns), two
antenna nets, 78 slew and 12 capacitance pins over the Liberty limits, and the report
latency of the bench.

Since release 1.3, commit `9e38a96` forms the input stage's next line number in 8-bit
blocks, and commit `06a835c` changes the flow: the global-route and ECO stages' legal
placement frees only the cells near those that found no site, the ECO's last repair,
which also repairs slew and capacitance on the routed wires, is on by default, and the
ECO runs a second antenna round while nets are left over the ratio. Commit `b84ebe9`
holds the rows between `lb1` and `lb0` to 80% of their sites during global placement.
The layout of these commits has no measured figures past the ECO's start, so every
layout figure below is still release 1.3's, made on the RTL before `9e38a96`, except
where another run is named (`runs/flow_p.rst`, `runs/flow_q.rst`):

- Run `flow_p`, `make signoff ROUTE_THREADS=12` from a clean clone of `06a835c` on the
  build folder of trial `w0`, reached global route with no overflow and setup at
  -1.875 ns (release 1.3: 36 tracks and -2.955 ns), its legal placement moving 150
  unchanged cells where release 1.3's freed 32,097. Its detailed route then left 7,267
  markers after 3 hours and 18 minutes, most of them in the rows between `lb1` and `lb0`,
  which the tree and the global-route repairs had filled to 97%. On its extracted wires
  setup was -2.821 ns (TNS -531.6 ns; release 1.3 at the same point -3.909 ns, TNS
  -64.6 ns), hold -0.119 ns slow and -0.124 ns fast, with 267 slew and 15 capacitance
  pins and 79 antenna nets; it was stopped there, at the start of its ECO stage.
- Trial `w2`, the same sources with `b84ebe9`'s window, reached global route with no
  overflow, setup at -1.100 ns (TNS -22.7 ns) and hold at +0.054 ns slow and -0.175 ns
  fast, with those rows at 85.9%. Its `make signoff` did not finish.
- `make signoff` from a clean checkout of `90d2935` (the sources of `b84ebe9`) runs to the
  end, and the sign-off's parasitics check fails at all three corners on one of 101,128
  loaded nets, `net41845`, whose extracted network leaves out the load `_198096_/A2`.
  Run `flow_q` (`runs/flow_q.rst`) repeats that layout from an empty build folder: global
  route with no overflow, setup -0.728 ns (TNS -12.6 ns) and hold -0.523 ns slow and
  -0.536 ns fast; the route stage in 1 hour 53 minutes with 258 markers; on its extracted
  wires setup -1.236 ns (TNS -21.8 ns), hold -0.268 ns slow and -0.412 ns fast, 215 slew
  and 4 capacitance pins and 64 antenna nets. The ECO's last repair took setup to
  -6.754 ns and was undone. The fault is in the route stage's database already. The
  net's wire joins all seven pins, and the branch to `_198096_/A2` continues one of the
  net's Metal2 segments at a point where two more segments, two vias and a router patch
  meet, but the extraction joins that branch to nothing. Since commit `709dd31` the ECO
  lists every loaded net whose extracted parasitics are missing or miss a load, and
  routes those nets again; it now does so first alone and then with the nets of the
  cells within 5 um of them. Routed again alone, `net41845` came back with the same wire and the same
  extraction (trial `t1`, and the ECO of run `flow_q`). The second round, run by hand on
  that ECO's chosen database exactly as the stage now runs it (trial `t4`), routed it
  with 50 nearby nets in four passes to no router marker, at the same setup, hold,
  slew and capacitance figures; on that database, finished, the sign-off's parasitics
  check passes at all three corners. The project's check of routed shapes
  (`make net-shapes-final`, `scripts/net_shapes.tcl`) judges any net that the ECO still
  leaves so. The ECO of run `flow_q` (first round only) ended at setup -1.251 ns (TNS
  -21.9 ns), hold -0.255 ns slow and -0.407 ns fast, 222 slew and 4 capacitance pins,
  no antenna net and no router marker, after 3 hours 6 minutes. No `make signoff` of the
  present commit has run through the ECO from a clean checkout.

Release 1.3 changes against release 1.2:

- `bw_counter`, the saturating 32-bit event counter of `LINES`, `OVERFLOW_LINES`,
  `OVERRUN_LINES`, `ALIAS_OVERFLOW_LINES`, `DISCARDED_RECORDS` and `FRAME_ERRORS`,
  forms its sum in 8-bit blocks, so that no carry ripples through all 32 bits (commit
  `5481031`). `make counter-equiv` proves it sequentially equivalent to the one-sum
  form for each amount width in use, and the bench's burst of one-beat lines now takes
  two counts past bit 14.
- Placement, the tree, global route and the ECO's estimates take the wire capacitance
  that extraction gives on this block (`flow/wire_rc.tcl`), where the platform's values
  were about a quarter low and had none for TopMetal1 and TopMetal2.
- Every clock-net load more than 250 um from its driver gets repeaters, one for each
  250 um after the first, placed off the SRAMs.
- The global-route stage repairs hold as well, and its legal placement moves only new
  and resized cells unless some find no site.
- The ECO stage adds a marker round, which routes the database again while router
  markers are left; in run `flow_o` it took them from 6 to none.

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

What limits the layout is logic depth on routed wires. With estimates that match
extraction, release 1.2's worst paths moved up to the tree stage, where they can be
repaired: the counters' 32-bit ripple was the worst path there (-2.161 ns in trial `o1`),
and the blocked counter met setup after the tree (+0.003 ns). The global-route stage's
repair then takes setup to -0.528 ns in its own view, and its legal placement, which
freed 32,097 cells around 1,982 new and resized ones, its incremental route and its
diodes take it to -2.955 ns; routed and extracted, setup is -3.909 ns. The worst paths
are now the input stage's 16-bit `number + 1`, another ripple of one-drive gates, and
the lanes' `buffer_address` and `buffer_enable`. With the blocked form of `number + 1`
(commit `9e38a96`) the worst path at global route runs from the lanes' `pending` flags
through their readiness to `buffer_enable`, over nets of 0.2 to 0.4 pF between the top and
the bottom of the west half (run `flow_p`). Hold is within 50 ps on the routed wires. The
global route of run `flow_o` overflowed by 36 tracks in one region under the top-left
SRAM row, and the run went on to detailed routing with `GRT_OVERFLOW_LIMIT=36` as its
one recorded exception; the router and the ECO's rounds left no marker there.

## Targets and results

Layout, sign-off and hand-off figures come from run `flow_o` (`make signoff` from a clean
clone of commit `e28b75a`, `runs/flow_o.rst`, release 1.3), with the project's own checks
and the hand-off checks from the same `make signoff`; placement, clock-tree and
global-route figures come from the stages that it took over (trial `o2`). Bench,
coverage and mutant figures are those of the sign-off from the project's checkout on the
same final database (the release commit), whose bench sends the longer burst of one-beat
lines. `make ci` passed with an empty HOME on a clean clone of `35e46d5` in 52 minutes,
beside an ECO stage on twelve threads and a trial route on three; later commits change
only the ECO stage, which `make ci` does not run, and documents.

| target | limit | measured | status |
|---|---|---|---|
| Throughput (`bench_line_cycles`, peak run) | at most 1,150 cycles a line | 1,150 | met |
| Report latency (`bench_max_report_latency_cycles`) | at most 2,400 cycles | 2,565, the last line of case `walk_latency` (known limit R8); 567 in every run without it | open |
| Lines of at most 512 runs checked whole | no overrun | 57 lines of the change request's images and of the review's bus case cut by the walk, listed as known misses (known limit R8) | open, see `runs/walk_waits.rst` |
| Setup, slow corner 1.08 V 125 C, 0.25 ns uncertainty | slack at least 0 | -3.909 ns, 106 endpoints, TNS -64.8 ns, worst the input stage's `number + 1` (run `flow_o`; release 1.2: -3.874 ns, TNS -1,075 ns; release 1.1: -2.507 ns, TNS -199 ns) | open |
| Hold, slow and fast corners, 50 ps uncertainty | slack at least 0 | -0.048 ns slow (1 endpoint), -0.051 ns typical (2), -0.046 ns fast (3), all into `u_lb1`'s `A_DIN[11]` (run `flow_o`; release 1.2: -0.476 ns; release 1.1: -0.167 ns) | open |
| Pixel input and `pix_tready` budget | 5.65 ns | in the SDC; timed within the setup figure | open |
| Defect output budget | 3.9 ns | in the SDC; timed within the setup figure | open |
| AXI4-Lite budget | 8.7 ns | in the SDC; timed within the setup figure | open |
| Test pins | 40% of their clock | `scan_en` timed as a data input in shift mode (16 ns of 40 ns): setup +17.73 ns at the slow corner, hold +0.270 ns at the fast corner (run `flow_o`); `test_mode` static, held by case analysis in both modes | met |
| Static IR drop at 1.25 times peak load | 2% per rail (1.6% at peak load) | 0.544% (6.53 mV) on VDD at 95.51 mW in the sign-off; 0.68% (8.16 mV) on VDD at 1.25 times in the hand-off report (run `flow_o`) | met |
| Supply current density at 1.25 times peak load | under 70% of the LEF's DC limit | worst 44.2% of that 70% (Metal1, VSS, at x 1,284 um, y 813 um), every segment judged (run `flow_o`; release 1.2: 66.7%) | met |
| Planned size | about 33,000 cells | 77,952 standard cells at depth 6 (release 1.3); 78,676 in release 1.2 | open, see `runs/trial_synthesis.rst` and `runs/area_room.rst` |
| Outline | 3:2, 53% of the free area at RTL freeze | 2,524.92 x 1,683.28 um, 53.40% at the floorplan, 69.3% placed, 78.60% on the final database (run `flow_o`, at most 80% on a routed database) | met |
| Global route | no overflow, then setup within about 5% (-0.43 ns) before detailed routing | 36 tracks of overflow in one region after repair and antenna step, setup -2.955 ns, hold -0.068 ns (run `flow_o`, taken on to detailed routing with `GRT_OVERFLOW_LIMIT=36`); on the present RTL and flow no overflow, setup -0.728 ns, hold -0.523 ns slow and -0.536 ns fast (run `flow_q`; trial `w2`, from placement on another grid database: -1.100 ns, +0.054 ns and -0.175 ns) | open |
| Parasitics | every loaded net extracted at each corner | `90d2935`: 1 of 101,128 loaded nets partial at each corner, `net41845`, whose extraction leaves out the load `_198096_/A2` although the net's wire joins it; the ECO's second reconnect round on run `flow_q`'s database (trial `t4`): the sign-off's parasitics check passes, 3 of 3 (`runs/flow_q.rst`) | met on trial `t4`'s database; no full run of the present commit |
| Detailed route | no router marker | route stage 359 markers, 6 after the ECO's antenna round, none after its marker round; the sign-off's routing check finds none (run `flow_o`) | met |
| DRC and LVS | no marker, no mismatch | no DRC marker, LVS clean (run `flow_o`) | met |
| Antennas | no net over the ratio | none: the sign-off's antenna check passes on run `flow_q`'s layout (the ECO's two antenna rounds took 64 nets to 1 and to none; its sign-off on the database of the first reconnect round, before the second round was on by default); release 1.3: 2 nets on Metal5 into SRAM pins, ratios 212.43 and 239.13 against 200 (run `flow_o`) | met on run `flow_q` |
| Clock and electrical limits | within Liberty and 150 ps clock slew | clock slew 251.33 ps at the typical corner on 1 pin; port skew of `clk` 0.576 ns against 0.5 ns on 8 of 110 port registers; 78 slew and 12 capacitance pins over at the slow corner, worst on a shared SRAM net that spans the die's height, no fanout miss (run `flow_o`) | open |
| Scan | eight balanced chains | 8 chains of 1,501 and 1,502 flops, 1 lockup latch; shift simulation passes every chain of the final netlist (run `flow_o`) | met |
| Four-state reset simulation | no control output unknown after reset | `make reset-xcheck`: 11 outputs known over 20,678 cycles (run `flow_o`) | met at RTL |
| Coverage | 90% of lines and branches | 99.5% of lines, 99.2% of branches | met |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30 (26 by the design's own bench alone), 19 of 20; survivors `rtl/bw_mem_rb.sv:31` and `rtl/bw_link.sv:802` change no port or register by the reasoning in `runs/bench_tests.rst`, which the check's proof did not settle, and `rtl/bw_counter.sv:28` changes a count only past bit 16, out of any bench run's reach; `make counter-equiv` proves the counter equivalent to its one-sum form instead | met |
| Bench and gate-level simulation | twelve runs pass | 12 of 12 at RTL; 24 of 24 on the synthesized and final netlists of release 1.3 (run `flow_o`); known misses: S3 and S6 in run `shapes`, S4 in `labels`, R8 in five cases of `overrun_r8` | met |
| Netlist checks (equivalence, RTL, structure, crossings) | pass | pass on the final database (run `flow_o`) | met |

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
sign-off, `make signoff` from a clean checkout through every stage (runs `flow_i`,
`flow_m`, `flow_n` and `flow_o`), and releases 1.0 (run `flow_f`), 1.1 (run `flow_i`),
1.2 (run `flow_n`) and 1.3 (run `flow_o`), not signed off (`runs/release_1.0.rst` to
`runs/release_1.3.rst`). BIST requests made around `rst_n` and the `overflow` flag of
lines that the walk cuts are mended in the RTL, tested and laid out. Each of the
project's own checks has been seen to fail on a bad input (`runs/own_checks.rst`).

Open, each with a row in `signoff/pending`: from run `flow_o`, setup and hold, clock
slew on one pin and the port skew of `clk`, and the electrical limits (release 1.3's
two antenna nets are gone in run `flow_q`, whose sign-off passes the antenna check); the cell count (about 2.4 times the plan, limited by the lanes' candidate
evaluators and alias matching); and from the bench, the report latency (2,565 cycles on
the last line of case `walk_latency`). The global route of run `flow_o` overflowed by 36
tracks, which no sign-off check judges. Lines of at most 512 runs that the walk
cuts (known limit R8), a second gap along a wide run (S3), the alias table's capacity
(S4) and widths across background (S6) stay known limits of the specification: the
mends of R8, S3 and S6 are built as trials but do not fit the outline, and no design of
S4 does. In release 1.3 setup was lost from the global-route repair's -0.528 ns to
-3.909 ns extracted, through the stage's legal placement and incremental route, on ripple
incrementers and strings of one-drive gates. On the present RTL and flow the repair's
view is -0.177 ns and the end of global route -1.100 ns (trial `w2`), and the worst paths
there run from the linker's `target_reach_end` into the lanes' readiness and from the
lanes' `pending` flags into `buffer_enable` and `buffer_address`, a loop across the
lanes that spans the west half of the die. The ECO's incremental last repair, the one
step that repairs setup, hold and the electrical limits on the routed wires, is now on
by default and kept only when it improves them; in trials E3 to E5 it sent nets into
detours of 0.4 to 1 pF, when legal placement still freed every cell near a changed one,
and it has not run since. The rows floorplan has not been judged again with true
TopMetal1 tracks and TopMetal2.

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
