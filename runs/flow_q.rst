Run flow_q: a net whose extracted parasitics miss a load
========================================================

``make signoff`` from a clean checkout of ``90d2935`` fails the sign-off's parasitics check
at all three corners on one of 101,128 loaded nets, ``net41845``, whose extracted
parasitics do not reach all of its pins. No pending row covers that check. This record
covers run ``flow_q``, which repeats that layout, the cause as far as it was traced, and
the ECO round of ``709dd31`` that routes such nets again.

Run
---

Run ``flow_q`` is ``make signoff ROUTE_THREADS=12`` from a clean clone of ``90d2935`` on an
empty build folder, with an empty HOME, up to the end of the route stage; that ``make``
was then stopped, and ``make signoff ROUTE_THREADS=12`` from a clean clone of ``709dd31``
took the same build folder over from the ECO stage on (the stages up to route have the
same inputs in both commits, so their hashes matched). The ECO stage of ``709dd31`` had
lost its finish step and ended without ``eco.odb``, so that ``make`` stopped at the finish
stage. The finish step of ``ab7c959``, which restores it, was then run by hand on the
ECO's chosen database (``eco_antenna2.odb``) and wrote ``eco.odb`` with no net left
without wires, the list of nets left partial was copied to ``eco_open.nets`` as the
ECO of ``ab7c959`` writes it, and ``make -o build/flow/eco.odb signoff ROUTE_THREADS=12``
from a clean clone of ``ab7c959`` went on from the finish stage on the same folder.
Figures of the stages, from their logs:

========================  ==========================================================
stage                     figures
========================  ==========================================================
synthesis                 221 s
placement                 32 min; setup -0.088 ns; 69.1% of the free area;
                          ``line_channel`` 66.0%
clock tree                9 min; setup -0.109 ns, hold -0.135 ns slow, +0.036 ns
                          fast; 99,163 cells, 4,551 clock buffers, 1,736 hold buffers
global route              27 min; setup -0.177 ns after the repair, -0.523 ns after
                          legal placement and the incremental route (91 unchanged
                          cells moved, the farthest by 273.9 um), -0.728 ns (TNS
                          -12.63 ns) after the antenna step; hold -0.523 ns slow,
                          -0.536 ns fast; no overflow
route                     1 h 53 min on twelve threads; eight passes left 69,079,
                          28,031, 26,640, 3,611, 1,409, 699, 371 and 258 markers;
                          no net without wires
ECO, routed database      setup -1.236 ns (TNS -21.80 ns) slow, hold -0.268 ns slow
                          and -0.412 ns fast, 215 slew and 4 capacitance pins, 64
                          antenna nets, 258 markers (extracted, the ECO's own view)
ECO, last timing repair   1,005 cells added or resized, 1,856 nets routed again;
                          setup -6.754 ns (TNS -468.6 ns), 701 slew pins, 169
                          antenna nets, 105 markers: undone
ECO, antenna round 1      setup -1.251 ns (TNS -21.81 ns), hold -0.256 ns slow and
                          -0.408 ns fast, 222 slew and 4 capacitance pins, 1 antenna
                          net, 65 markers: kept
ECO, antenna round 2      setup -1.251 ns (TNS -21.89 ns), hold -0.255 ns slow and
                          -0.407 ns fast, 222 slew and 4 capacitance pins, no
                          antenna net, no marker: kept; no marker round needed
ECO, reconnect round 1    ``net41845`` routed again alone: the same figures, and
                          the extraction still leaves ``_198096_/A2`` out: undone
ECO stage                 3 h 6 min on twelve threads; its final database is that
                          of antenna round 2
========================  ==========================================================

Placement and the clock tree repeat trial ``w2`` to the last figure. Global route does
not: trial ``w2`` ended the stage at -1.100 ns with hold at +0.054 ns slow and -0.175 ns
fast. Trial ``w2`` ran from placement on trial ``w0``'s grid database, and this run from
synthesis on an empty folder; the difference was not traced further.

The net
-------

The route stage's database already has the fault, and the ECO leaves the net alone.
The extraction of ``route.odb`` by the flow's own extraction (``flow/extract.tcl``), read
by OpenSTA's ``report_parasitic_annotation``, lists one partially annotated driver,
``place41846/X``, with one load left out, ``_198096_/A2``. The net has seven pins within
6 by 14 um: ``place41846/X`` (``sg13g2_buf_2``) drives ``place41845/A`` and five gate
inputs at x 1,759 to 1,765 um, y 1,104 to 1,117 um.

In its SPEF the net's resistors form a tree from ``place41846/X`` to six pins, and two
more resistors run from ``_198096_/A2`` through two internal nodes that no other resistor
reaches. Those two are the branch from ``_198096_/A2``: a Metal2 segment at x
1,764.00 um from y 1,113.42 to 1,115.94 um, Metal3 to x 1,763.04 um, Metal2 down to y
1,116.78 um and Via1 onto the pin, which the via lands inside. The branch's first
segment continues the Metal2 segment at x 1,764.00 um that ends at y 1,113.42 um, at the
point where two more of the net's segments, a Via1 to ``_198059_/A2``, a Via2 and one of
the router's patch rectangles meet. The shapes touch; the extraction's connectivity
does not join the branch there. The wire was read from the database with
``odb::dbWireDecoder``.

So the layout is connected there and the extracted network is not: the extraction drops
the branch's joint, and the sign-off's extraction, which uses the flow's extraction
rules, drops it the same way.

The ECO's reconnect round
-------------------------

From ``709dd31`` the ECO stage extracts the database that it has chosen, lists every
loaded net whose parasitics are missing or miss a load, removes those nets' wires and
routes them again along their guides (``flow/eco.tcl``, steps ``annotation`` and
``reconnect``). A round is kept only with fewer such nets, no more router markers and
neither worst slack more than 50 ps worse.

- Seen to fail: on a SPEF of the global-route database with one load's resistor and one
  whole net removed, the annotation step listed both nets, and none on the unedited
  file. The parse stops on any line that it does not know.
- On the flow's small example design on this kit, a net whose wire alone was removed
  came back routed from its guides by ``detailed_route``.
- Trial ``t1``: the reconnect step on ``route.odb`` with ``net41845`` alone, three threads,
  four passes. The new wire extracts as the old one did: ``_198096_/A2`` is still left
  out. Routing the net alone along the same guides, among the same neighbours, gives
  the same wire, so the round as committed does not mend this net.

In the ECO of run ``flow_q`` the round did the same on the ECO's chosen database: the
net came back with the same figures and the same extraction, and the round was undone.

Trial ``t2`` routed ``net41845`` again on ``route.odb`` together with the signal nets of
every cell within 5 um of its pins, clock nets aside (50 nets), in four passes on three
threads. The new wire extracts whole: no loaded net is left with missing or partial
parasitics. From ``ab7c959`` the reconnect step can do this (``ECO_NEAR``), and a second
reconnect round does it when ``ECO_RECONNECT_NEAR`` gives the distance; it is off by
default, since no full run has had it.

Trial ``t4`` ran that second round by hand exactly as the ECO stage of the present
commit runs it after an undone first round: the reconnect step with ``ECO_NEAR=5`` on
``eco_antenna2.odb`` with the list ``eco_annotation.nets``, twelve threads, up to twelve
passes, then the stage's extraction, timing and annotation steps. It routed ``net41845``
with the 50 nets of the cells within 5 um, and the router's passes left 228, 21, 13 and
0 markers. Figures: setup -1.251 ns (TNS -21.894 ns) slow, hold -0.255 ns slow and
-0.407 ns fast, 222 slew and 4 capacitance pins, no antenna net, no marker, and no
loaded net with missing or partial parasitics; the round is kept on the stage's terms.
The ECO's finish step and the finish stage on that database, then ``signoff run
--only parasitics``, gave ``PASS parasitics 3 of 3 items passed``. The second round is
therefore on by default (``ECO_RECONNECT_NEAR``, 5 um), and the pending row of the
parasitics check is gone. No ``make signoff`` of the present commit has run through the
ECO from a clean checkout; the other sign-off checks have not been run on trial ``t4``'s
database.

Check of routed shapes
----------------------

``scripts/net_shapes.tcl`` (``make net-shapes-final``, part of ``make signoff``) judges
the nets that the ECO leaves with missing or partial parasitics, which it lists in
``build/flow/eco_open.nets``, for a pending row of the parasitics check to rest on; with
the second reconnect round the list is empty on trial ``t4``'s database. It reads each such net's wire back from the database, joins
points where segments of one layer meet or end on each other and across each via, and
requires every pin to reach the driver. On the route stage's database it finds all 7
pins of ``net41845`` joined to ``place41846/X`` through 27 wire paths; with the branch's
first Metal2 segment left out it reports ``_198096_/A2`` cut and exits 1
(``own_checks.rst``). It leaves the router's patch rectangles out, so it can report a cut
that a patch would close, never the reverse. It judges connectivity only: the delay of
the branch to ``_198096_/A2``, which the extraction leaves out, is not timed by any check.

Sign-off of the layout without the second round
-----------------------------------------------

``make -o build/flow/eco.odb signoff ROUTE_THREADS=12`` from a clean clone of ``ab7c959``
on this run's build folder (the ECO's chosen database, ``eco_antenna2.odb``, finished by
the restored finish step) ran the finish stage, GDS, the hand-off views and the
sign-off. Of the checks that had reported when this was written: design, size,
structure, bench, coverage, crossings, equiv, placement, grid, corners, exceptions,
constrained, sdc, power, routing, macros and ir passed; slack, electrical, clocks and
parasitics were open under their pending rows (parasitics on ``net41845`` alone); and
antenna failed only because its pending row had nothing under it, the ECO's antenna
rounds having left no net over the ratio, so that row is removed. DRC, LVS and the
remaining checks had not reported. This layout is not the one that the present ECO
builds, whose second reconnect round changes the wires of 51 nets around ``net41845``
(trial ``t4``).

Run ``flow_r`` (``flow_r.rst``) took this run's build folder through the route stage and ran
the ECO of ``c258deb``, with both reconnect rounds, through the sign-off.
