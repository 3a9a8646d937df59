Release 1.0
===========

Release 1.0 of Bowline-WGC is the commit that adds this record. It is **not signed off**.
Its RTL, constraints, stage scripts, project checks and sign-off configuration equal
those of commit ``cdc6a72``; the commits between them changed the records, the documents
and ``.ci/run``, and put back the placement stage of ``ed4b8c3`` after a trial of
another one (run ``flow_g``).

Where its figures come from
---------------------------

Every figure of the release comes from run ``flow_f`` (``flow_f.rst``): ``make signoff``
from a clean clone of commit ``ed4b8c3`` through the route stage and, after the clone
took commit ``cdc6a72``, which changed only the ECO stage, from the ECO stage on, with
``make handoff`` inside it. No stage ran from a trial folder. The sign-off command then
ran from the project's checkout on a copy of that build folder, since the clone lies
outside the folder where the locked limits are kept and its own run compared no lock.
Chip integration receives that final database and its hand-off views
(``doc/integration.rst``). It is the best routed database that a ``make signoff`` from
a clean checkout has made; run ``flow_e``'s database, built in trial folders by older
stage scripts, had fewer router markers, DRC markers and a better worst setup slack, and
more LVS shorts and electrical misses (``flow_f.rst``).

Verdict
-------

The sign-off command from the project's checkout on run ``flow_f``'s final database::

    SIGNOFF OPEN bowline_wgc (not signed off): 23 passed; open: routing, antenna, drc, lvs, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

The release bars, ``signoff run -j 8 signoff/bowline_wgc.toml --release --out
build/signoff/release`` on the same database, after the run above had written its
figures to ``runs/signoff.csv``::

    SIGNOFF FAIL bowline_wgc (not signed off): 24 passed; failed: routing, antenna, drc, lvs, slack, electrical; not applicable: frozen, rebuilt, levels, faults

The release bars admit no open item, so every check that is open fails there. A first
``--release`` run, started before ``runs/signoff.csv`` held run ``flow_f``'s figures,
failed ``record`` as well: it compared the setup slack and wire length with run
``flow_e``'s recorded -1.2551 ns and 8.7871 m. The run above is the one after the record.

Open items
----------

Each stands in ``signoff/pending`` with its figure and cause:

===========  ===================================================================================
check        figure in run ``flow_f``
===========  ===================================================================================
routing      281 shorts; 1,271 Metal4 and 165 Metal5 short rules, 135 Metal5, 120 Metal4,
             16 TopMetal1 and 7 Metal2 spacing rules, 31 Via4 cut-spacing rules; 1,764 router
             markers, most over the west column's SRAMs
antenna      3 nets over the ratio, worst 512.6 against 200
drc          182 markers: M5.b 97, M4.b 42, M4.e 14, V4.b 13, TM1.b 12, M2.b 3, TV1.a 1
lvs          6 shorts
slack        setup -1.700 ns at the slow corner, 359 endpoints, TNS -133 ns; hold -0.221 ns
             slow (60 endpoints), -0.174 ns typical, -0.153 ns fast (124)
electrical   8 capacitance pins (``u_lb1.u_sram/A_DOUT[1]`` 76.0 fF against 64 fF) and 28 fanout
             pins (BIST data wire buffers, 15 loads) at the slow corner; no slew miss
size         75,566 logic cells against the planned 33,000 (``cells_planned``)
===========  ===================================================================================

What passes
-----------

Clock slew (129.0 ps at the typical corner against 150 ps), port skew, IR drop (0.580%
on VSS at 89.79 mW), power, equivalence with the synthesized netlist and with the RTL,
the gate-level simulation of all twelve runs on both netlists, coverage (99.5% of lines,
99.0% of branches), mutants (28 of 30, 19 of 20 in control), structure, crossings, the
SDC, constraint and exception checks, placement, macros, grid and the goals. The
project's own checks in the same ``make signoff``: current density (worst 48.7% of the
70% budget), the scan shift through all eight chains of the final netlist, the floorplan
check (74.44% of the free area against 80%) and the four-state reset check. ``make
handoff``: LEF against the GDS, netlists against the database, the SDC of both modes,
the Liberty of each corner against the block (within 2.8 ps at the slow corner), the
IR-drop report (0.72% on VSS at 1.25 times peak load) and the current-density report.

Building it again
-----------------

``make signoff`` from a clean checkout of the release commit rebuilds the final database
and the hand-off views (``build/handoff``), runs the sign-off command and the project's
own checks; ``make handoff`` alone writes the views from an existing final database. See
the README for the targets and the tools that they need.
