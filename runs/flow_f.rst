Run flow_f: lighter hot windows at placement, the ECO on the sign-off's corners
===============================================================================

Run ``flow_e`` (``flow_e.rst``) ended at SIGNOFF OPEN with routing, DRC, LVS, slack,
one antenna net and the electrical limits open, and left two hot regions of the route:
the pixel channel between ``rb2`` and ``rb3`` and the rows under ``rb6``. This run reads
more causes on ``flow_e``'s databases, changes the placement, clock-tree, extraction and
ECO stages (commit ``ed4b8c3``), and tries them in trial folders, four threads for
placement to global route (trial P1, from run ``flow_e``'s power-grid database) and eight
for the ECO stage (trials E2 and E3, on trial E1's routed database of run ``flow_e``).
``make signoff`` then ran from a clean clone of ``ed4b8c3`` through the route stage, and
on from the next commit, ``cdc6a72``, which changed only the ECO stage (see below).

What was read on run flow_e
---------------------------

**The ECO saw nominal parasitics.** The sign-off's worst setup path of ``flow_e``,
``u_link.label_queue[6]`` to ``u_link.above_resolved[15]``, has -1.255 ns there and
-0.708 ns in the flow's own timing of the same final database, and the ECO stage's last
figure was -0.745 ns. The sign-off's SPEF files hold the same nets and the same totals as
the flow's (all 97,428 ``*D_NET`` totals equal), but the slow corner's file says
``*C_UNIT 1.12 PF`` and the fast corner's ``*C_UNIT 0.88 PF``: the sign-off times the slow
corner with max-RC capacitance and the fast one with min-RC capacitance ('signoff help
timing', corners and parasitics). Timed in one session of the flow:

====================================  =====================  =====================
net of ``place44873/X``               nominal SPEF           sign-off's slow SPEF
====================================  =====================  =====================
load seen by the driver               161.0 fF               177.7 fF
slew at the buffer's output           0.516 ns               0.567 ns
worst setup slack, slow corner        -0.745 ns              -1.255 ns
====================================  =====================  =====================

The net has 138.8 fF of wire in both files and about 22 fF of pins. So every repair of
the ECO stage aimed at a slow corner 12% lighter than the one that is signed off. The
extraction step now writes a copy of its SPEF for each corner with the sign-off's unit
(``flow/extract.tcl``), and the ECO's steps read them with ``read_spef -corner``. On
trial E1's routed database the stage's first measure then reads setup -1.258 ns, hold
-0.152 ns slow and -0.104 ns fast, 137 slew and 38 capacitance pins, against the
sign-off's -1.255, -0.152, -0.105, 141 and 38 on the final database of the same route.

**Fanout counted with the diodes.** OpenSTA's fanout count found 152 drivers over the
limit of 8 on E1's routed database; the sign-off found 29. The difference is the antenna
diodes: a placement buffer there drives 8 gates and 30 ``sg13g2_antennanp``. The
sign-off leaves the diodes out ('signoff help timing', electrical), and the ECO's own
count now does too (29 on the same database). The 29 are one clock net (the report
writer's gated root, 16 loads) and 28 ``wire`` buffers, each of which drives 15 BIST
data pins of one run buffer's SRAM (for example ``u_rb4.u_sram/A_BIST_DIN[1]``,
``[3]``, ... from one shared-net buffer).

**The last repair's DRT-0206.** In ``flow_e`` the ECO's incremental last repair stopped in
the router on eight nets with a pin that no wire reached. Its setup repair had swapped
the input pins of 16 cells that it left in place (``RSZ-0043``). The step rerouted the
nets of added, resized and moved cells only, so the two nets of a swapped pin kept wires
that ended at the other pin. The step now records the pins of every signal net before
the repair and reroutes every net whose pins changed: 27 such nets in trial E2 and 38 in
E3, and neither router stopped.

**The clock root over its fanout.** The root buffer of the report writer's gated tree
drove 16 buffers on ``flow_e``'s tree. The clock-tree stage now splits any clock net with
more than 8 loads into groups of at most 8, halving the loads' box along its longer side,
each group under a buffer of the driver's kind, so that all loads sit one buffer deeper.
On ``flow_e``'s clock-tree database it split that net into two groups of 8 (the stage's
code run alone on the database); on this run's tree no net needed it.

Placement: the two hot windows
------------------------------

The hot windows' cells filled 75% and 71% of their rows after ``flow_e``'s placement and
76% and 80% after its clock tree (the pixel channel counted over x 250 to 800 um and its
rows, y 797 to 887 um; under ``rb6`` x 1,990 to 2,260, y 1,290 to 1,440 um), where the
global placer's target had risen to about 0.75 over the whole free area. The placement
stage now puts a partial blockage with a density of 80% on each window during global
placement and removes it afterwards, since the detailed placer takes any blockage that is
not soft as fully blocked, and a soft blockage carries no density. The global placer
fills the blocked share of the sites with dummy cells (11,030 dummy instances against
1,354).

The stages of ``ed4b8c3`` on run ``flow_e``'s power-grid database (trial P1), against run
``flow_e``'s placement and trial E1:

=====================================  ======================  ======================
figure                                 ``flow_e`` / E1         P1
=====================================  ======================  ======================
placement: setup, slow corner          -0.071 ns               -0.057 ns
placement: free area used              67.8%                   67.9%
pixel channel rows used, placed        75%                     55.0%
rows under ``rb6`` used, placed        71%                     60.2%
after the tree: pixel channel          76.1%                   60.4%
after the tree: under ``rb6``          80.2%                   67.2%
tree: setup, slow corner               -0.132 ns               -0.034 ns
tree: hold, slow / fast                -0.079 / -0.003 ns      +0.061 / +0.042 ns
tree: hold buffers                     1,571                   1,254
tree: clock gates moved                15                      11
clock-tree stage time                  1,204 s                 300 s
global route: overflow                 0                       0
global route: setup (TNS)              -0.187 ns (-0.345)      -0.133 ns (-0.157)
global route: hold slow (TNS)          -0.244 ns (-13.34)      -0.169 ns (-5.56)
global route: hold fast (TNS)          -0.105 ns (-6.65)       -0.090 ns (-3.46)
global route: antenna nets left        6                       3
global-route stage time                484 s                   229 s
=====================================  ======================  ======================

The window figures count the cells whose centre lies in the window (the placement
stage now prints them). No clock net had more than 8 loads after the tree, so the split
step inserted nothing. ``make signoff`` from the clean clone wrote the same figures at
placement, after the tree and at global route, line for line. The congestion map of the
global route: ``pictures/flow_f_grt.png``; the region under ``rb6`` is lighter than in
``flow_e_grt.png``, and the pixel channel, the spine and the band below the north row
look as before.

Detailed route
--------------

The route stage of ``ed4b8c3`` (unchanged since ``flow_e``), twelve threads, in the clean
clone (2,882 s)::

    [INFO DRT-0199]   Number of violations = 60667.   (pass 0; E1: 66186)
    [INFO DRT-0199]   Number of violations = 25608.
    [INFO DRT-0199]   Number of violations = 24786.
    [INFO DRT-0199]   Number of violations = 4998.
    [INFO DRT-0199]   Number of violations = 3541.
    [INFO DRT-0199]   Number of violations = 3051.
    [INFO DRT-0199]   Number of violations = 2795.
    [INFO DRT-0199]   Number of violations = 2642.   (pass 7; E1: 1094)
    Detailed route markers: 2642
    Signal nets without wires: 0

Of the 2,625 distinct markers, 1,771 lie on Metal4 (E1: 132), 728 on Metal5, 55 on
TopMetal1 and 34 on Metal2 (E1: 364). 1,500 are shorts between a signal wire and the
supply, and 1,452 of the Metal4 markers lie over the bodies of the west column's SRAMs,
away from their pin bands, from y 350 to 1,325 um (E1: 63). They belong to 140 nets,
which join the column's channels across its SRAMs: ``net42047`` runs from a buffer at
y 282 um, in the channel between ``rb4`` and ``rb5``, to six gates at y 1,370 um, in the
channel between ``rb1`` and ``rb0``, and ``net48756`` from a ``sg13g2_buf_16`` in the
pixel channel to buffers in all three channels. Only TopMetal1 crosses an SRAM upright
without touching its Metal4 supply, and the router put these nets on Metal4 over the
SRAMs instead. The window under ``rb6`` (x 2,000 to 2,250, y 1,250 to 1,500 um) went from 295
markers in E1 to none, and the pixel channel's window (x 250 to 750, y 750 to
1,000 um) from 493 to 522. The
pixel channel's rows held 7,843 um2 fewer cells than in ``flow_e``; the spine east of the
column gained 2,451 um2, and the column's other channels within 1,000 um2 each. Why
these nets took Metal4 here and TopMetal1 in ``flow_e`` was not traced further in this
run; the window on the pixel channel is the change that reaches the column, so the
next commit, ``ea9e6e2``, drops it and keeps the window under ``rb6`` (run ``flow_g``
below).

On the routed database's corner parasitics the ECO stage's first measure reads::

    Routed: before the ECO: setup -1.700 ns (TNS -131.775) slow, 1.958 ns fast; hold -0.224 ns (TNS -2.022) slow, -0.154 ns (TNS -2.800) fast; slew 0, capacitance 8, fanout 28; antenna nets 59; router markers 2625

against E1's -1.258 ns, -0.152 and -0.104 ns, 137 slew, 38 capacitance and 29 fanout
pins on the same corner parasitics.

ECO stage
---------

**Trials E2 and E3.** The ECO stage of ``ed4b8c3`` ran on trial E1's routed database of
run ``flow_e`` and its extraction. E2 read the nominal parasitics and was stopped in its
last repair's router (passes 16,121, 3,652, 3,327, with no ``DRT-0206``), to run again
as E3 with the corner parasitics, eight threads. E3's own lines::

    Routed: before the ECO: setup -1.258 ns (TNS -232.081) slow, 1.956 ns fast; hold -0.152 ns (TNS -2.018) slow, -0.104 ns (TNS -2.507) fast; slew 137, capacitance 38, fanout 29; antenna nets 63; router markers 1094
    Cells added or resized by the last repair: 858
    Nets whose pins changed on cells left in place: 38
    Nets routed again after the last repair: 1667
    Routed: last timing repair: setup -2.603 ns (TNS -634.420) slow, 1.957 ns fast; hold 0.098 ns (TNS 0.000) slow, 0.018 ns (TNS 0.000) fast; slew 280, capacitance 76, fanout 29; antenna nets 106; router markers 251
    The last timing repair improved nothing, or left a quarter more router markers, and is undone

The repair found 17 slew, 151 fanout and 29 capacitance violations on the Liberty limits
and inserted 223 buffers (its fanout count takes the diodes in); the setup repair took
552 endpoints to -0.908 ns with 46 buffers, 182 resized cells and 29 pin swaps; the hold
repair inserted 414 buffers. Legal placement with the other cells locked placed all 858,
one of them 268 um from where the repair put it. The router's twelve passes gave 17,521,
3,999, 3,645, 1,625, 1,274, 1,078, 895, 829, 641, 489, 350 and 255 markers, far below the
route stage's 1,094 after its eight, and hold was met at both corners. But the reroute
lost what the setup repair had won and more. The worst path, ``u_lanes.written[6]`` to
``u_lanes.crossed[355]``, runs through ``place45425`` (``sg13g2_buf_2``, at x 397,
y 854 um in the pixel channel), whose net ``net45424`` goes to two new fanout buffers at
y 1,380 um, in the channel between ``rb1`` and ``rb0``: 525 um across ``rb2`` and
``rb1``, which only TopMetal1 crosses, came back with 1,063 fF and a 3.06 ns slew. In
``flow_e``'s full round the same buffer drove 973 fF. The repair had rebuffered the
net's loads, so it was routed again, and the router found no way over the column short
of a long detour. The step took 97 minutes and was undone.

The stage of ``cdc6a72`` therefore runs the last repair only when ``ECO_TOUCHUP`` is 1,
and gives the antenna round the twelve passes that took E3's route to 255 markers. E3
was stopped in its antenna round, which would have repeated ``flow_e``'s on the same
database.

**In run flow_f.** ``make signoff`` in the clone was stopped after the route stage had
written its database and before the ECO stage's first step ended, the clone took commit
``cdc6a72``, and ``make signoff`` ran again: the hashes of every stage through the
route stage were unchanged, so only the ECO stage and what follows ran (2,225 s at
twelve threads). Its own lines::

    Routed: before the ECO: setup -1.700 ns (TNS -131.775) slow, 1.958 ns fast; hold -0.224 ns (TNS -2.022) slow, -0.154 ns (TNS -2.800) fast; slew 0, capacitance 8, fanout 28; antenna nets 59; router markers 2625
    The last timing repair is not run (ECO_TOUCHUP is not 1)
    Routed: antenna round: setup -1.700 ns (TNS -133.101) slow, 1.953 ns fast; hold -0.221 ns (TNS -1.950) slow, -0.153 ns (TNS -2.738) fast; slew 0, capacitance 8, fanout 28; antenna nets 3; router markers 1794
    Antenna repair rounds in the ECO: 1
    Signal nets without wires: 0

The antenna round's twelve passes gave 4,362, 2,906, 2,868, 2,636, 2,527, 2,385, 2,298,
2,236, 2,127, 2,033, 1,911 and 1,802 markers, 5 to 6% fewer with each late pass and
still falling; the Metal4 shorts over the column give way far more slowly than E3's
markers did.

Run flow_g: the window under rb6 alone
--------------------------------------

Commit ``ea9e6e2`` kept the window under ``rb6`` and dropped the pixel channel's, and
``make signoff`` ran from a clean clone of it. Placement: setup -0.105 ns, the window
under ``rb6`` at 59.7% of its rows. Clock tree: setup -0.282 ns (TNS -9.49 ns), hold
-0.124 ns slow and +0.016 ns fast, 1,509 hold buffers, 14 gates moved. The first global
route then ended with 2 tracks over after its thirty congestion passes (4 min 20 s,
against 43 s in run ``flow_f``), and after the repair and the diodes the stage stopped::

    Overflow on Metal3: 2 gcells, 2 tracks
    Overflow on Metal5: 1 gcells, 1 tracks
    Overflow in all: 3 tracks on 2 layers, at most 1 in one gcell, of 5514009 tracks
    Error: grt.tcl, 136 global route overflows by 3 tracks, see build/flow/grt_congestion.png

Both gcells lie at the pixel channel's mouth, x 785 to 792 um, y 871 to 900 um, where
every net between the channel and the spine passes (capacity 27 and 29, usage 28 and
30). Run ``flow_e``'s placement had no overflow there, and ``flow_f``'s none either; the
channel's mouth is full to within a track in all three. With no time left in the
session for another placement, commit ``dc3700d`` put the placement stage back to
``ed4b8c3``'s, whose final database is run ``flow_f``'s.

Sign-off
--------

``make signoff`` in the clean clone ended with exit 0 (4,570 s for its second part, the
ECO stage on; the stages to the route stage took 4,343 s before it). The clone lies
outside the project's folder, where the locked limits are kept, so its sign-off run
compared no lock::

    SIGNOFF OPEN bowline_wgc (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The sign-off command then ran again from the project's checkout on the same build folder
(a copy of the clone's), with the lock compared and the figures recorded in
``runs/signoff.csv``::

    SIGNOFF OPEN bowline_wgc (not signed off): 23 passed; open: routing, antenna, drc, lvs, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

===========  ======================================  ======================================
check        run ``flow_e``                          run ``flow_f``
===========  ======================================  ======================================
setup        -1.255 ns, 584 endpoints, TNS -232 ns   -1.700 ns, 359 endpoints, TNS -133 ns
hold         -0.152 ns slow (48 endpoints), -0.101   -0.221 ns slow (60 endpoints), -0.174
             typical, -0.105 fast (104)              typical, -0.153 fast (124)
electrical   141 slew, 38 capacitance, 29 fanout     0 slew, 8 capacitance, 28 fanout pins
             pins
routing      342 shorts; 738 router markers          281 shorts; 1,764 router markers
antenna      1 net (367.7)                           3 nets (worst 512.6)
drc          95 markers                              182 markers
lvs          43 shorts                               6 shorts
clock slew   98.5 ps                                 129.0 ps
ir           0.490% (VSS), 0.453% (VDD)              0.580% (VSS), 0.516% (VDD)
power        90.23 mW                                89.79 mW
wire         8.79 m                                  8.43 m
===========  ======================================  ======================================

The worst setup path, ``u_input.beat_valid`` to ``u_input.line_words[19]``, is the input
stage's word enable; the worst hold path, lane 5's ``run_end[2]`` into the scan input of
lane 2's ``run_start[2]``, misses by 0.221 ns, with no hold repair after routing. The 8
capacitance pins are ``lb1``'s read data outputs (``A_DOUT[1]``, 76 fF against the
macro's 64 fF), and the 28 fanout pins the ``wire`` buffers on the BIST data pins. The
DRC markers are M5.b (97), M4.b (42), M4.e (14), V4.b (13), TM1.b (12), M2.b (3) and
TV1.a (1), and they, the routing rules' shorts and LVS's six shorts lie over the west
column's SRAMs, at the Metal4 and Metal5 wires of the nets that cross them.

The project's own checks in the same ``make signoff``: the current-density check passes
(worst 47.2% of the 70% budget on VDD, 48.7% on VSS, the taps carrying 93.53 and
93.54 mA of 93.54 mA), the scan shift passes on all eight chains of the final netlist,
the floorplan check passes (74.44% of the free area against 80%), and the four-state
reset check passes. ``make handoff`` passed every check of its views::

    LEF PASS
    NETLIST CHECK PASS
    SDC CHECK PASS
    SDC CHECK PASS
      setup slack differs by at most 2.8 ps, at dfx_tdata[9] (model -0.147 ns, block -0.149 ns)
      hold  slack differs by at most 0.0 ps, at pix_tdata[10] (model -2.793 ns, block -2.793 ns)
    LIBERTY PASS
    LIBERTY PASS
    LIBERTY PASS
    IR VDD: 176550 pins, worst 6.19 mV at the workload's power, 7.74 mV (0.64% of 1.20 V) at 1.25 times, average 3.95 mV, limit 24.00 mV (2%)
    IR VSS: 176537 pins, worst 6.96 mV at the workload's power, 8.69 mV (0.72% of 1.20 V) at 1.25 times, average 4.80 mV, limit 24.00 mV (2%)
    IR PASS
    EM PASS

The layout picture of the final database: ``pictures/flow_f.png``.

Release bars
------------

``signoff run -j 8 signoff/bowline_wgc.toml --release --out build/signoff/release`` from
the project's checkout, on the same database and after the run above had recorded its
figures::

    SIGNOFF FAIL bowline_wgc (not signed off): 24 passed; failed: routing, antenna, drc, lvs, slack, electrical; not applicable: frozen, rebuilt, levels, faults

A first ``--release`` run, started before ``runs/signoff.csv`` held this run's figures,
failed ``record`` as well (setup slack and wire length against ``flow_e``'s). This
database is release 1.0 (``release_1.0.rst``).

What limits
-----------

The window under ``rb6`` took that region's router markers from 295 to none, and the
corner parasitics let the ECO see the sign-off's timing. What this run's route lost is
the west column: 140 nets that join its channels crossed its SRAMs on Metal4, against a
few dozen in ``flow_e``, and neither the route stage's eight passes nor the antenna
round's twelve cleared them. The pixel channel's window is the change that reached the
column, and without it (run ``flow_g``) the same flow's placement left the channel's
mouth a track over at global route. The incremental last repair, which met hold and cut
the markers to a quarter in trial E3, rerouted a column-crossing net into a 1 pF
detour. All three point at the column itself: every net that joins two of its channels
has only TopMetal1 to cross an SRAM on, and the channel's mouth has no track to spare.
The floorplan in rows, with every pin band facing the open region (``doc/plan.rst``),
remains the fix that this flow has not reached; its trials stopped at the global route
after the clock tree (``floorplan_rows.rst``).
