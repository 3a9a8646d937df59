Trial placement
===============

The trial netlist is the whole RTL at full size, synthesized by ORFS and placed on the
designed floorplan by the project's own stages (``make place``). Four runs decided
something. Slack is at the slow corner with 5% derates, 0.25 ns setup uncertainty and
ideal clocks, on placement parasitics.

=====================  =====  =======  ======  =============  ========  ========
run                    depth  cells    ties    die (um)       WNS (ns)  TNS (ns)
=====================  =====  =======  ======  =============  ========  ========
trial_place_d8_first   8      111,482  --      2817 x 1878    -2.168    -7,277
trial_place_d8         8      108,398  15,837  2809 x 1873    -0.420    -27.5
trial_place_d6         6      89,119   13,565  2575 x 1717    -0.297    -5.82
trial_place_d6_ties    6      77,250   1,696   2527 x 1685    -0.138    -2.33
trial_place_d6_final   6      77,262   1,696   2525 x 1683    -0.063    -0.568
=====================  =====  =======  ======  =============  ========  ========

First run at depth 8
--------------------

The first integration placed 137,833 cells at 69.7% of the free area and missed setup by
2.2 ns. The worst paths ran from the linker's state through the alias table and through
unbuffered nets of 190 and 275 loads. The walk's RTL was then reworked: the queue heads
are registered, the next run above is compared a cycle ahead, the alias table is compared
against both possible joined labels in parallel, and lookups are one-hot OR trees rather
than priority chains. The second depth-8 run reached -0.420 ns.

Depth 6
-------

Trial synthesis set the depth to 6 (``trial_synthesis.rst``). The first depth-6 run
(``trial_place_d6``) gave -0.297 ns. Its worst path was the enable of the alias table's
age registers, a tree of eight buffers from one state bit::

    u_link.state[3]$_DFF_P_/Q (sg13g2_sdfrbpq_1)          1.319    1.319 ^
    ... eight buffers, fanout 5 to 8 each ...
    u_link.u_alias.age[31]$_SDFFCE_PN0P_/D                          8.377 ^
    slack (VIOLATED)                                               -0.297

It also had 13,565 tie cells, one for each reset pin of a flop without a reset, because
synthesis gives one tie net and ``repair_tie_fanout`` gives each load its own cell (its
``-max_fanout`` option is accepted but has no effect in this build). The floorplan stage
now hands each tie cell eight loads, taken in order of instance name so that the bits of
one register share one. That removed 11,869 cells, shrank the die by 48 um by 32 um, and
moved placement to a better optimum (``trial_place_d6_ties``, commit ``fd832e7``)::

    Standard cells: 77250 (1696 of them ties), 1178337 um2
    Die 2526.75 x 1684.50 um (3:2), core margins 11.52 and 11.34 um
    Core as built 2503.68 x 1659.42 um, free area 2217245 um2, 53.1% used by cells
    Scan chains: 8, 11985 flops, 1 lockup latches
    Worst setup slack at the slow corner: -0.138 ns
    Total negative setup slack at the slow corner: -2.331 ns
    Utilisation of the free area after placement: 65.7% (1457299 um2 of cells in 2217245 um2)

That is within the trial netlist's aim of 5% of the period (-0.43 ns). The worst path
is now the 32-bit increment of the ``LINES`` counter in the reporter, a ripple of about
40 gates::

    u_report.sent_line$_SDFF_PN0_/Q                       0.365    0.365 ^
    ... 32-bit increment, nor2/inv pairs ...
    u_report.u_lines.count[7]$_SDFF_PP0_/D                          8.231 ^
    slack (VIOLATED)                                               -0.138

The fix is in the counter: a registered flag that the low half is all ones lets the high
half increment in parallel, which halves the chain. It is not made yet.

Final trial run
---------------

The four-state reset check then found ``dfx_tlast`` unknown after reset, and the
reporter now clears it with ``dfx_tvalid`` (commit ``5d541c1``). The CI run of that
commit, from a clean clone, is ``trial_place_d6_final``. Synthesis came out 3,200 um2
smaller and ABC mapped the counter differently, so the counter is no longer the worst
path::

    Standard cells: 77262 (1696 of them ties), 1175109 um2
    Die 2524.92 x 1683.28 um (3:2), core margins 11.52 and 11.34 um
    Core as built 2501.76 x 1659.42 um, free area 2214059 um2, 53.1% used by cells
    Worst setup slack at the slow corner: -0.063 ns
    Total negative setup slack at the slow corner: -0.568 ns
    Utilisation of the free area after placement: 66.0% (1460801 um2 of cells in 2214059 um2)

The worst path runs from the linker's step register to the run-length compare of lane 5
(``u_link.step_start[2]`` to ``u_lanes.g_lane[5].u_lane.pair_length[0]``, 8.137 ns
against 8.074 ns required). The counter's chain is still about 8 ns long and stays on
the list of fixes. The picture below is of this run.

Placement took 814 s at four threads (synthesis 227 s, floorplan, scan and grid about
20 s). ``check_placement`` is clean, both supply nets are connected, and the floorplan
check (63 items) and ``signoff --early`` (lock, sdc, constrained, exceptions) passed on
``trial_place_d6``.

.. image:: pictures/place.png

Not run yet
-----------

Hold, the clock trees, global and detailed routing, the grid's IR drop, current density,
DRC and LVS. The placer's congestion estimate stayed above 1.2 in the spine, so global
routing may overflow there. The power taps in the sign-off configuration follow the die,
so they are copied from ``build/flow/power_sources.toml`` once the outline is frozen.
