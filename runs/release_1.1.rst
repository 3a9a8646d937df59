Release 1.1
===========

Release 1.1 of Bowline-WGC is the commit that adds this record. It is **not signed off**.
Its RTL, constraints, stage scripts, project checks and sign-off configuration equal
those of commit ``464947e``, except the bench, which commit ``e60cb25`` extended with a
burst of six-beat lines. The later commits changed the records, the documents and the
pending list.

Where its figures come from
---------------------------

Every layout figure comes from run ``flow_i`` (``flow_i.rst``): ``make signoff`` from a
clean clone of commit ``464947e``, with ``make handoff`` inside it. No stage ran from a
trial folder. The sign-off command then ran again from the project's checkout on that
build folder, where the locked limits are compared, with the bench of ``e60cb25``.
Chip integration receives that final database and its hand-off views
(``doc/integration.rst``). It replaces release 1.0 (run ``flow_f``) because its layout is
far cleaner: 47 shorts against 281, 1 DRC marker against 182, 3 LVS shorts against 6 and
2 antenna nets against 3, with hold -0.167 ns against -0.221 ns. Its setup is worse,
-2.507 ns against -1.700 ns, and it has 13 slew and 17 capacitance misses against 8
capacitance and 28 fanout misses.

Verdict
-------

The sign-off command from the project's checkout on run ``flow_i``'s final database,
``signoff run -j 12 --record signoff/bowline_wgc.toml``::

    SIGNOFF OPEN bowline_wgc (not signed off): 23 passed; open: routing, antenna, drc, lvs, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

The release bars, ``signoff run -j 12 signoff/bowline_wgc.toml --release --out
build/signoff/release`` on the same database, after the run above had written its
figures to ``runs/signoff.csv``::

    SIGNOFF FAIL bowline_wgc (not signed off): 24 passed; failed: routing, antenna, drc, lvs, slack, electrical; not applicable: frozen, rebuilt, levels, faults

The release bars admit no open item, so every check that is open fails there. The
``record`` check passes in this run, since ``runs/signoff.csv`` holds the figures that
the run above wrote.

Open items
----------

Each stands in ``signoff/pending`` with its figure and cause:

===========  ===================================================================================
check        figure in run ``flow_i``
===========  ===================================================================================
routing      47 shorts; 62 Metal5 and 16 Metal4 short rules, 2 Metal2 shorts, 5 Metal4 and
             1 Metal2 spacing rules, 78 of them at the pixel channel's mouth against the top of
             ``rb3``
antenna      2 nets over the ratio, worst 316.0 against 200
drc          1 marker (M2.b)
lvs          3 shorts
slack        setup -2.507 ns at the slow corner, 489 endpoints, TNS -199 ns; hold -0.167 ns
             slow (67 endpoints), -0.117 ns typical, -0.138 ns fast (175)
electrical   13 slew pins (worst 3.06 ns against 2.51 ns) and 17 capacitance pins (worst
             468.7 fF against 300 fF) at the slow corner; no fanout miss
size         75,566 logic cells against the planned 33,000 (``cells_planned``)
===========  ===================================================================================

What passes
-----------

The lock, clock slew (139.4 ps at the typical corner against 150 ps), port skew, IR drop
(0.503% on VSS at 91.07 mW), power, equivalence with the synthesized netlist and with the
RTL, the gate-level simulation of all twelve runs on both netlists, coverage (99.5% of
lines, 99.0% of branches), mutants (29 of 30, 19 of 20 in control), structure,
crossings, the SDC, constraint and exception checks, placement, macros, grid and the
goals. The project's own checks in the same ``make signoff``: current density (worst
42.8% of the 70% budget), the scan shift through all eight chains of the final netlist,
the floorplan check (75.04% of the free area against 80%) and the four-state reset
check. ``make handoff``: LEF against the GDS, netlists against the database (98,548
instances), the SDC of both modes, the Liberty of each corner against the block (within
3.0 ps at the slow corner), the IR-drop report (0.63% on VSS at 1.25 times peak load)
and the current-density report.

Building it again
-----------------

``make signoff`` from a clean checkout of the release commit rebuilds the final database
and the hand-off views (``build/handoff``), runs the sign-off command and the project's
own checks; ``make handoff`` alone writes the views from an existing final database. See
the README for the targets and the tools that they need.
