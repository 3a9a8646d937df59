Release 1.4
===========

Release 1.4 of Bowline-WGC is the commit that adds this record. It is **not signed off**.
Its RTL and stage scripts equal those of commit ``c258deb``, on which its layout was
made, and the later commits change documents, run records and the texts of the pending
rows. Against release 1.3 it carries the input stage's blocked ``number + 1``, legal
placement that frees only the cells near those that found no site, the ECO's last
repair and second antenna round on by default, the window over the rows between
``lb1`` and ``lb0`` during global placement, and the ECO's reconnect rounds, which route
again every loaded net whose extraction is missing or misses a load.

Where its figures come from
---------------------------

Every layout figure comes from run ``flow_r`` (``flow_r.rst``): ``make signoff
ROUTE_THREADS=12`` from a clean clone of ``c258deb``, with ``make handoff`` inside it.
Its stages from synthesis to route came from run ``flow_q``, which ran the same inputs
from an empty build folder (``flow_q.rst``), by their content hashes. Chip integration
receives the final database and its hand-off views (``doc/integration.rst``).

==========================  ==========================  ==========================
figure                      release 1.3 (``flow_o``)    release 1.4 (``flow_r``)
==========================  ==========================  ==========================
routing                     none                        none
antenna nets                2                           0
partial parasitics          none                        none
DRC markers                 0                           0
LVS shorts                  0                           0
setup, slow corner          -3.909 ns (TNS -64.8)       -1.251 ns (TNS -22.15)
hold, slow and fast         -0.048 ns, -0.046 ns        -0.255 ns, -0.407 ns
``scan_en`` hold, fast      +0.270 ns                   -0.010 ns
clock slew, typical         251.33 ps (1 pin)           261.68 ps (1 pin)
port skew of ``clk``        0.576 ns against 0.5 ns     met; in ``shift`` 1.918 ns
                            (``func``)                  against 1.2 ns
slew and cap pins, slow     78 and 12                   221 and 4
standard cells, floorplan   77,952                      77,530
==========================  ==========================  ==========================

Setup, the antenna nets and the capacitance pins are better than in release 1.3. Hold,
the hold of ``scan_en``, the clock slew, the port skew in ``shift`` and the slew pins
are worse, and hold is worse than release 1.1's as well (-0.167 ns slow, -0.138 ns
fast). The ECO's last repair, which repairs these on the routed wires, took setup to
-6.754 ns and was undone.

Verdict
-------

The sign-off command in run ``flow_r``'s ``make signoff``::

    SIGNOFF OPEN bowline_wgc (not signed off): 24 passed; open: slack, clocks, electrical,
    goals; not applicable: lock, frozen, rebuilt, levels, faults, record

Every check that fails stands under its row of ``signoff/pending``, and every row has a
miss under it. The lock is not applicable in a clone. ``make signoff`` from a clean
clone of ``20cfb63`` on a copy of the run's build folder, with the release's pending
rows, gave the same verdict (``flow_r.rst``).

Open items
----------

===========  ===================================================================================
check        figure in run ``flow_r``
===========  ===================================================================================
slack        setup -1.251 ns at the slow corner, 139 endpoints, TNS -22.15 ns, worst the lanes'
             ``head_valid`` into ``buffer_address``; hold -0.255 ns slow (12 endpoints),
             -0.335 ns typical (44), -0.407 ns fast (218), the run buffers' ``read_data`` into
             the lanes' ``crossed`` registers; ``scan_en`` hold -0.010 ns fast
clocks       clock slew 261.68 ps against 150 ps at the typical corner on 1 pin; port skew of
             ``clk`` in ``shift`` 1.918 ns against 1.2 ns on 16 of 11,936 port registers
electrical   221 slew pins (worst 1.868 ns against 0.595 ns on an SRAM bit-mask pin) and 4
             capacitance pins (worst 879.8 fF against 600 fF) at the slow corner; no fanout miss
goals        report latency 2,565 cycles against 2,400 (known limit R8)
size         77,530 standard cells against the planned 33,000 (``cells_planned``)
===========  ===================================================================================

What passes
-----------

Design, size, structure, placement, bench (16 items), crossings, equivalence, grid,
parasitics, antenna, corners, coverage (99.5% of lines, 99.2% of branches), exceptions,
constraints, macros, SDC, power (94.76 mW), IR drop (0.53% on VSS, 0.49% on VDD), the
gate-level simulation of all 24 runs, the RTL check, mutants (28 of 30 and 19 of 20),
and routing, DRC and LVS with nothing found. The project's own checks in the same
``make signoff``: current density (worst 46.2% of the 70% budget), the scan shift
through all eight chains of the final netlist, the floorplan check (77.91% of the free
area against 80%), the check of routed shapes (no net listed), the four-state reset
check and the counter's equivalence proof. ``make handoff``: the views with their
checks, the IR-drop report (0.66% on VSS at 1.25 times peak load), the current-density
report and memory BIST on the hand-off netlist (102,281 cells), four runs by register
and by pin, with good memories and with a stuck cell.

Building it again
-----------------

``make signoff ROUTE_THREADS=12`` from a clean checkout of the release commit rebuilds
the final database and the hand-off views (``build/handoff``), and runs the sign-off
command and the project's own checks. On the release commit the global-route stage
does not repeat exactly (trial ``q2``, ``flow_r.rst``), and from an empty build folder
it may give another layout than this release's. From ``d058920`` on it repeats
(``grt_repeat.rst``), and ``make signoff`` of ``d058920`` from an empty build folder
(run ``flow_s``) gave this release's layout through detailed route; its later stages
had not reported when this was written. ``make handoff`` alone
writes the views from an existing final database. See the README for the targets and
the tools that they need.
