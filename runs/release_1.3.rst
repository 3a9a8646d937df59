Release 1.3
===========

Release 1.3 of Bowline-WGC is the commit that adds this record. It is **not signed off**.
Its RTL and stage scripts equal those of commit ``e28b75a``, on which its layout was
made. The later commit ``0a152f1`` lengthened the bench's burst of one-beat lines and
added the counter's equivalence proof (``make counter-equiv``), which change no stage of
the layout; the records, documents and pending list changed after it. Against
release 1.2 it carries the blocked event counter (``rtl/bw_counter.sv``), the wire
capacitance of extraction in every estimate before routing, repeaters on long clock
wires, hold repair at global route, and the ECO's marker round.

Where its figures come from
---------------------------

Every layout figure comes from run ``flow_o`` (``flow_o.rst``): ``make signoff
ROUTE_THREADS=12`` from a clean clone of ``e28b75a`` with ``GRT_OVERFLOW_LIMIT=36`` in the
environment, with ``make handoff`` inside it. Its stages up to global route came from
trial ``o2``, which ran the sources of ``8136b03`` from synthesis on an empty build
folder, by their content hashes; ``e28b75a`` changes only the global-route stage's
overflow gate, and the stage's database is the one that trial wrote when the gate
stopped it at 36 tracks. Chip integration receives the final database and its hand-off
views (``doc/integration.rst``).

==========================  ==========================  ==========================  ==========================
figure                      release 1.1 (``flow_i``)    release 1.2 (``flow_n``)    release 1.3 (``flow_o``)
==========================  ==========================  ==========================  ==========================
routing                     47 shorts, 86 rule markers  13 shorts, 35 rule markers  none
antenna nets                2                           0                           2
DRC markers                 1                           9                           0
LVS shorts                  3                           8                           0
setup, slow corner          -2.507 ns (TNS -199)        -3.874 ns (TNS -1,075)      -3.909 ns (TNS -64.8)
hold, slow and fast         -0.167 ns, -0.138 ns        -0.476 ns, -0.265 ns        -0.048 ns, -0.046 ns
clock slew, typical         139.4 ps                    178.61 ps                   251.33 ps (1 pin)
port skew of ``clk``        met                         met                         0.576 ns against 0.5 ns
slew and cap pins, slow     13 and 17                   10 and 17                   78 and 12
==========================  ==========================  ==========================  ==========================

Routing, DRC, LVS and hold are better than in both earlier releases and setup TNS is a
seventeenth of release 1.2's. The worst setup slack, the clock slew on one pin, the port
skew, the two antenna nets and the electrical limits are worse, and the global route
overflowed by 36 tracks.

Verdict
-------

The sign-off command in run ``flow_o``'s ``make signoff``::

    SIGNOFF FAIL bowline_wgc (not signed off): 20 passed; failed: routing, antenna, drc, lvs; open:
    slack, clocks, electrical, goals; not applicable: lock, frozen, rebuilt, levels, faults, record

Routing, DRC and LVS failed only because their pending rows had no miss left under them,
and the rows are removed. Antenna failed on two nets, which now have a pending row. The
lock is not applicable in a clone. From the project's checkout on the same build folder,
with the release's pending list and bench, ``signoff run -j 10 --record
signoff/bowline_wgc.toml``::

    SIGNOFF OPEN bowline_wgc (not signed off): 24 passed; open: antenna, slack, clocks,
    electrical, goals; not applicable: frozen, rebuilt, levels, faults, record

The release bars were not run on this database.

Open items
----------

Each stands in ``signoff/pending`` with its figure and cause:

===========  ===================================================================================
check        figure in run ``flow_o``
===========  ===================================================================================
slack        setup -3.909 ns at the slow corner, 106 endpoints, TNS -64.8 ns, worst the input
             stage's ``number + 1``; hold -0.048 ns slow (1 endpoint), -0.051 ns typical (2),
             -0.046 ns fast (3), into ``u_lb1``'s ``A_DIN[11]``
clocks       clock slew 251.33 ps against 150 ps at the typical corner on 1 pin; port skew of
             ``clk`` 0.576 ns against 0.5 ns on 8 of 110 port registers
antenna      2 nets on Metal5 into SRAM pins (ratios 212.43 and 239.13 against 200)
electrical   78 slew pins (worst 5.038 ns against 2.507 ns on a shared SRAM net) and 12
             capacitance pins (worst 857.3 fF against 600 fF) at the slow corner; no fanout miss
goals        report latency 2,565 cycles against 2,400 (known limit R8)
size         77,952 standard cells against the planned 33,000 (``cells_planned``)
===========  ===================================================================================

What passes
-----------

Design, size, structure, placement, bench (16 items), crossings, equivalence, grid,
parasitics, corners, coverage (99.5% of lines, 99.2% of branches), exceptions,
constraints, macros, SDC, power, IR drop (0.544% on VDD at 95.51 mW), the gate-level
simulation of all 24 runs, the RTL check, mutants (28 of 30 and 19 of 20 from the
checkout), and routing, DRC and LVS with nothing found. ``scan_en`` meets its test-pin
budget in ``shift`` with +17.73 ns of setup slack at the slow corner and +0.270 ns of
hold slack at the fast one. The project's own checks in
the same ``make signoff``: current density (worst 44.2% of the 70% budget), the scan
shift through all eight chains of the final netlist, the floorplan check (78.60% of the
free area against 80%) and the four-state reset check; ``make counter-equiv`` passes on
the release commit. ``make handoff``: the views with their checks, the IR-drop report
(0.68% on VDD at 1.25 times peak load), the current-density report and memory BIST on
the hand-off netlist (102,792 cells), four runs by register and by pin, with good
memories and with a stuck cell, all passing in 43 s.

Building it again
-----------------

``GRT_OVERFLOW_LIMIT=36 make signoff`` from a clean checkout of the release commit is
meant to rebuild the final database and the hand-off views (``build/handoff``), and runs
the sign-off command and the project's own checks; without the limit the global-route
stage stops on its overflow. Release 1.3's stages up to global route ran in trial
``o2`` and not from an empty build folder at the release commit, so such a rebuild has
not been run. ``make handoff`` alone writes the views from an existing final
database. See the README for the targets and the tools that they need.
