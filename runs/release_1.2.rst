Release 1.2
===========

Release 1.2 of Bowline-WGC is the commit that adds this record. It is **not signed off**.
Its RTL, constraints, stage scripts, project checks and sign-off configuration equal
those of commit ``5331674``. The later commits changed the records, the documents and the
pending list. It is the first release of the present RTL, with the BIST
request and ``overflow`` mends, the split run-start count, the timed ``scan_en`` and the
hand-off's memory BIST on its final netlist.

Where its figures come from
---------------------------

Every layout figure comes from run ``flow_n`` (``flow_m.rst``): ``make signoff
ROUTE_THREADS=8`` from a clean clone of commit ``5331674``, with ``make handoff`` inside
it. Its stages up to detailed routing came from run ``flow_m`` (``make signoff`` from a
clean clone of ``c6bd8db``) by their content hashes, since ``5331674`` changed only the
ECO stage's bound for its antenna round. No stage ran from a trial folder. Chip
integration receives that final database and its hand-off views
(``doc/integration.rst``).

Against release 1.1 it carries the RTL mends, but its layout is worse in timing and
routing:

==========================  ==========================  ==========================
figure                      release 1.1 (``flow_i``)    release 1.2 (``flow_n``)
==========================  ==========================  ==========================
routing                     47 shorts, 86 rule markers  13 shorts, 35 rule markers
antenna nets                2                           0
DRC markers                 1                           9
LVS shorts                  3                           8
setup, slow corner          -2.507 ns (TNS -199)        -3.874 ns (TNS -1,075)
hold, slow and fast         -0.167 ns, -0.138 ns        -0.476 ns, -0.265 ns
clock slew, typical         139.4 ps                    178.61 ps
==========================  ==========================  ==========================

Verdict
-------

The sign-off command in run ``flow_n``'s ``make signoff``::

    SIGNOFF FAIL bowline_wgc (not signed off): 20 passed; failed: antenna, clocks; open: routing,
    drc, lvs, slack, electrical, goals; not applicable: lock, frozen, rebuilt, levels, faults, record

The antenna check failed only because its pending row had no miss left under it. The row
is removed in the release commit. The lock is not applicable in a clone. From the
project's checkout on the same build folder, with the release's pending list,
``signoff run -j 10 --record signoff/bowline_wgc.toml --out build/signoff/checkout``::

    SIGNOFF OPEN bowline_wgc (not signed off): 22 passed; open: routing, drc, lvs, slack, clocks,
    electrical, goals; not applicable: frozen, rebuilt, levels, faults, record

The release bars were not run on this database.

Open items
----------

Each stands in ``signoff/pending`` with its figure and cause:

===========  ===================================================================================
check        figure in run ``flow_n``
===========  ===================================================================================
routing      13 shorts and 35 rule markers, most near x 1,017 um, y 1,343 um and in the pixel
             channel near x 411 um, y 845 um
drc          9 markers (8 M2.b, 1 M3.b) on the same spots
lvs          8 shorts
slack        setup -3.874 ns at the slow corner, 1,249 endpoints, TNS -1,075 ns; hold
             -0.476 ns slow (165 endpoints), -0.229 ns typical (265), -0.265 ns fast (534)
clocks       clock slew 178.61 ps against 150 ps at the typical corner on 6 pins of one net
electrical   10 slew pins (worst 1.317 ns against 0.595 ns at an SRAM's A_BM) and 17
             capacitance pins (worst 83.2 fF against 64 fF at an SRAM's A_DOUT) at the slow
             corner; no fanout miss
goals        report latency 2,565 cycles against 2,400 (known limit R8)
size         78,676 standard cells against the planned 33,000 (``cells_planned``)
===========  ===================================================================================

What passes
-----------

Design, size, structure, placement, bench (16 items), crossings, equivalence, grid,
parasitics, corners, coverage (99.5% of lines, 99.2% of branches), exceptions,
constraints, macros, SDC, power, IR drop (0.522% on VSS at 92.11 mW), the gate-level
simulation of all 24 runs, the RTL check and mutants. The antenna check found no net
over the ratio. ``scan_en`` meets its test-pin budget in ``shift`` with +17.35 ns of
setup slack at the slow corner and +0.403 ns of hold slack at the fast one. The
project's own checks in the same ``make signoff``: current density (worst 66.7% of the
70% budget), the scan shift through all eight chains of the final netlist, the floorplan
check (75.35% of the free area against 80%) and the four-state reset check. ``make
handoff``: the views with their checks, the IR-drop report (0.65% on VSS at 1.25 times
peak load), the current-density report and memory BIST on the hand-off netlist, four runs
by register and by pin, with good memories and with a stuck cell, all passing.

Building it again
-----------------

``make signoff`` from a clean checkout of the release commit rebuilds the final database
and the hand-off views (``build/handoff``), runs the sign-off command and the project's
own checks; ``make handoff`` alone writes the views from an existing final database. See
the README for the targets and the tools that they need.
