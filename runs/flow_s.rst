Run flow_s: make signoff from an empty build folder, with the global route that repeats
=======================================================================================

Run ``flow_r`` took its stages from synthesis to route over from run ``flow_q``'s build
folder, and the global-route stage of that flow did not repeat (``flow_r.rst``,
``grt_repeat.rst``). Commit ``d058920`` runs the stage's legal placement in a process of
its own, so that the stage repeats. This run is ``make signoff`` of that commit from an
empty build folder, through every stage.

Run
---

``make signoff ROUTE_THREADS=12`` from a clean clone of ``d058920``, with an empty HOME
and an empty build folder, started at 02:20 UTC on 2026-12-28, beside the end of trial
``q3``'s global route during synthesis and ``make ci`` of the same commit during its
first hour (below). Each stage's database is compared with run ``flow_q``'s, which ran
the same stage inputs but for the global-route stage's legal placement.

Stages
------

MD5 sums are of the stage's database (the netlist for synthesis), first eight digits.

============  ===========  ========  ========================================================
stage         time         MD5       against run ``flow_q``
============  ===========  ========  ========================================================
synthesis     3 min 23 s   b02fe726  the same netlist, 77,530 cells
floorplan     13 s         e0201869  the same database
scan          3 s          75fb2321  the same database
supply grid   10 s         305e466d  the same database
placement     28 min 40 s  f417712a  the same database; setup -0.088 ns, 69.1% of the free
                                     area
clock tree    9 min 13 s   9ec486ce  the same database; 99,163 cells after the tree
global route  25 min 55 s  3828bf6b  the repaired database the same (cad758d0); at the end
                                     trials ``q6`` and ``q7``'s database, which is
                                     ``flow_q``'s but for the placer's marker category
                                     (``grt_repeat.rst``); every figure of the log the
                                     same: setup -0.728 ns (TNS -12.63 ns), hold -0.523 ns
                                     slow and -0.536 ns fast, no overflow
route         2 h 3 min    ecf4a7df  the log the same to the last line but for times and
                                     memory; 258 router markers; the database written as
                                     DEF gives ``flow_q``'s file byte for byte, and its
                                     marker categories are ``flow_q``'s but for the
                                     placer's
ECO, routed   --           --        setup -1.236 ns (TNS -21.80 ns) slow, hold -0.268 ns
database                             slow and -0.412 ns fast, 215 slew and 4 capacitance
                                     pins, 64 antenna nets: run ``flow_r``'s figures
============  ===========  ========  ========================================================

``make ci`` of the same commit ran from a clean clone beside the placement, clock-tree
and global-route stages (45 minutes, passed). The placement stage took 28 min 40 s against ``flow_q``'s
32 min 8 s, and the route stage 2 h 3 min against 1 h 53 min.

Where the run stands
--------------------

The ECO stage began at 05:33 UTC. Its last timing repair (the touchup step) placed the
repair's 1,005 new and resized cells through the placement's own process with run
``flow_r``'s figures: one cell not placed at the first try, 36 locked cells freed
around it, 9 unchanged cells moved, the farthest by 39.2 um. At 06:42 UTC, when this
record was written, the router's marker reports of that step after its passes 2, 4, 6
and 8 (``build/flow/eco_touchup_drc.rpt-N.rpt``) were the same files as run
``flow_r``'s.

The antenna and reconnect rounds, the finish stage, GDS, the hand-off views, the
sign-off command and the project's own checks had not run when this record was
written, so the run has not yet shown that ``make signoff`` from an empty build folder
builds release 1.4, nor given its sign-off verdict. The stages that have run stay in
the run's build folder, and ``make signoff ROUTE_THREADS=12`` in the same clone and
folder takes them over by their hashes and runs the rest; a stage that had not
finished runs again from its start.

Excerpt of the route stage's log::

    Total number of vias = 880281.
    Detailed route markers: 258
    Signal nets without wires: 0
    Stage route: 7406.73 s

Picture: ``runs/pictures/flow_s_grt.png``, the global route's congestion map (no
overflow).
