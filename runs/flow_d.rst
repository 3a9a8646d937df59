Run flow_d: the flow from synthesis on an empty build folder
=============================================================

``make grt`` on the files of ``ab1e189`` with the stage inputs of the next commit's
``flow/flow.mk`` (which adds ``flow/buffer_chains.tcl`` to the inputs of the clock-tree
and ECO stages), four threads, from an empty build folder. Then trials D0 and D1 on its
clock-tree database, and ``make grt`` again with the antenna step of D1.

Synthesis to placement
----------------------

==========  ======  =============================================================
stage       time    figures
==========  ======  =============================================================
synth       118 s   77,262 standard cells at the floorplan (1,696 ties)
floorplan   9 s     53.1% of the free area used by cells
scan        1 s     11,985 scan flops, 8 chains of 1,498 and 1,499, 1 lockup latch
pdn         5 s     taps as in ``ab1e189``
place       657 s   setup -0.071 ns (TNS -0.413 ns), 67.8% of the free area
==========  ======  =============================================================

These are the placement figures of the CI rehearsal of ``0bab910``.

Clock tree
----------

The clock-tree stage with the removal of repair-buffer strings after the second round of
repair (``flow/buffer_chains.tcl``), its first run in that place. Its own lines::

    Cells added by setup repair: -2, by hold repair: 1557
    Repair buffers in strings of 5 or more: 66
    Hold after the strings' removal (slow WNS, TNS, fast WNS, TNS): -0.079 -0.079 0.025 0.000 ns, before: -0.079 -0.079 0.025 0.000 ns
    Worst setup slack at the slow corner: -0.132 ns, total negative -0.152 ns
    Worst hold slack at the slow corner: -0.079 ns, total negative -0.079 ns
    Worst hold slack at the fast corner: 0.025 ns, total negative 0.000 ns
    Cells after the tree: 96607, of them 4078 clock buffers and 1557 hold buffers
    Stage cts: 1144.30 s

The step removed the same 66 cells as probe S1 (``buffer_chains.rst``), and hold did not
move, so the hold repair did not run again. Setup after the tree went from -0.631 ns
(trial G2, the stage without the step) to -0.132 ns. The worst path left is
``u_link.u_alias.live[2]`` to the clock gate ``g_entry[7].u_to_gate``: 7.49 ns from the
register's clock pin to the gate's enable, checked against the gate's clock at 2.72 ns
while the launching register's clock arrives at 3.58 ns.

Global route
------------

=====================  ========  ======  ========  ========  =======  =========  ========
run                    overflow  first   setup     TNS       hold     antenna    diodes
                       (tracks)  pass    (ns)      (ns)      (ns)     nets left
=====================  ========  ======  ========  ========  =======  =========  ========
flow_d, ``ab1e189``    3         0       -0.095    -0.152    -0.764   7          526
D0, same stage again   3         0       -0.095    -0.152    -0.764   --         --
D1, diodes only        0         0       -0.356    -0.641    -0.872   0          1,140
flow_d, next commit    0         0       -0.356    -0.641    -0.872   0          1,140
=====================  ========  ======  ========  ========  =======  =========  ========

Setup and hold are at the slow corner with global-route parasitics after the stage's
repair; at the fast corner hold was -0.592 ns (first two rows) and -0.641 ns (last two).
Diodes are those that the antenna step reported inserting.

- The stage of ``ab1e189`` failed on 3 tracks of overflow: 2 gcells on Metal3 and 1 on
  Metal5, at most 1 track in a gcell. Its first pass and the incremental route after its
  repair had none (counted after the incremental route in D0 and D1, whose steps up to
  there are the stage's). The antenna step came between: its five rounds inserted 383 jumpers on 304
  nets and 526 diodes, and left 7 nets and 11 pins over the ratio (``ANT-0002``,
  ``ANT-0001``).
- D0 ran the same stage in a trial folder, with four threads, on the same clock-tree
  database. Its figures are the same to the last digit, so the stage repeats. (A second
  run of D0 with the overflow count after the incremental route stopped on an error in
  that count after the antenna step.) Why
  trial S1 overflowed by 537 tracks where G9 had none (``buffer_chains.rst``) is still
  not traced; both were run by hand from copies of the flow on another machine, whose
  folders are gone.
- D1 gave the antenna step ``-diode_only``. It inserted 1,140 diodes in five rounds, left
  no net over the ratio and no overflow. Setup at the slow corner went from -0.095 to
  -0.356 ns, still within the -0.43 ns that detailed routing waits for. The worst path
  is now the AXI4-Lite read, ``s_axil_araddr[9]`` to ``u_regs.s_axil_rdata[28]``.
- The stage now adds diodes only. ``make grt`` with it wrote a database with the same
  checksum as D1's (``8b03473…``), in 575 s.

The congestion map of that database: ``pictures/flow_d_grt.png``. Its busiest regions are
the spine east of the west column and the band below the north row, with no gcell over.

Hold at global route (-0.872 ns slow, -0.641 ns fast; worst ``scan_in[0]`` to the
first flop of chain 0, then the crossbar's ``u_lanes.crossed[*]`` from ``rb3``'s read
data) is left to the ECO stage, as since trial G6 (``grt_capacity.rst``).

Detailed route
--------------

The route stage of this commit, twelve threads, ran in the trial folder of D1 on its
global-route database, which has the same checksum as the one that ``make grt`` wrote;
its database was then taken into the build folder as the route stage's output (the
stage's script and its inputs are the same files). It took 4,272 s. The router stops
after eight passes::

    [INFO DRT-0199]   Number of violations = 66637.   (pass 0)
    [INFO DRT-0199]   Number of violations = 26971.
    [INFO DRT-0199]   Number of violations = 25056.
    [INFO DRT-0199]   Number of violations = 4030.
    [INFO DRT-0199]   Number of violations = 2534.
    [INFO DRT-0199]   Number of violations = 2011.
    [INFO DRT-0199]   Number of violations = 1633.
    [INFO DRT-0199]   Number of violations = 1415.   (pass 7)
    Detailed route markers: 1415
    [INFO ANT-0002] Found 52 net violations.
    Signal nets without wires: 0

Of the 1,415 markers, 1,138 are shorts and 274 metal spacing; 758 lie on Metal5, 397 on
Metal2, 155 on Metal4 and 100 on Metal3. By 250 um windows, 712 lie at x 250 to 750 um,
y 750 to 1,000 um (the pixel channel between ``rb2`` and ``rb3`` and its mouth on the
spine) and 353 at x 2,000 to 2,250 um, y 1,250 to 1,500 um (the busy region under the
north row's ``rb6``, the dark patch at the top right of the congestion map). Both are
regions that the map shows near full on every layer. The pass count is the stage's,
set because passes 8 to 10 of an earlier route took 30 minutes for 18% fewer markers;
the passes here took 13 to 5 minutes each, 67 minutes in all.

ECO stage
---------

``make eco`` on that routed database, twelve threads. Its own lines::

    Routed: before the ECO: setup -1.783 ns (TNS -84.189) slow, 1.844 ns fast; hold -1.316 ns (TNS -71.955) slow, -0.845 ns (TNS -46.804) fast; slew 89, capacitance 17; antenna nets 52; router markers 1415
    Routed: round 1: setup -6.100 ns (TNS -271.711) slow, 0.711 ns fast; hold -0.055 ns (TNS -0.055) slow, 0.025 ns (TNS 0.000) fast; slew 349, capacitance 88; antenna nets 195; router markers 12194
    Round 1 improved nothing and is undone

- Extraction took setup from -0.356 ns at global route to -1.783 ns. The worst path starts
  at ``u_rb1.u_collar.read_data[18]``, whose output drives 0.747 pF with a 4.68 ns slew,
  and ends at that collar's ``bist_fail``: a net that the router took far longer than
  the global route, in the west column.
- The timing round's repair inserted 356 buffers for slew, capacitance and fanout, 4 for
  setup and 234 for hold, resized 372 cells and found no string of repair buffers. Legal
  placement with the unchanged cells locked failed on four resized flops of ``rb5``'s
  collar (``DPL-0036``), and ran again with every cell free (at most 17.1 um of
  displacement). 3,424 nets were routed again, and the router's eight passes ended at
  12,194 markers. Hold was then met at both corners, but setup, slew and the markers were
  far worse, so the stage undid the round, as it is written to.
- The antenna round on the routed database took the antenna nets from 52 to 1, and the
  router's markers from 1,415 to 725 (its own eight passes went on clearing the first
  route's markers: 2,794, 1,585, 1,563, 1,238, 1,110, 916, ...). Setup -1.777 ns, hold
  -1.312 ns slow and -0.844 ns fast, slew 93 and capacitance 18 pins. The stage keeps it.
- The stage's process stopped with an error after the antenna round had written its
  database and marker report, because ``flow/eco.tcl`` in the working tree was edited
  (and put back) while the stage ran, and the running step read the changed file. The
  stage's remaining steps were then run by hand with the committed script, each as the
  stage runs it: the extraction and timing of the antenna round (the figures above), its
  marker count (725, each counted once, against 1,415), and the finish step, which left
  one antenna net and no signal net without wires. ``build/flow/eco.odb`` is that finish
  step's database.

The repair's incremental route is what fails here: the routed design holds 1,415 markers
in two hot regions, and 3,424 nets routed again through them left 12,194. Trial D2 (the
same round with unchanged cells freed only near the changed ones) freed 53,538 cells and
gave the same 3,424 nets to route again, so the freed cells are not the cause; it was
stopped before its route.

Finish and sign-off
-------------------

``make gds`` (finish stage 153 s, GDS stream), then ``signoff run -j 10 --record`` on
the final database, and the project's own checks on it: ``make scan-shift-final``,
``make check-floorplan-final``, ``make reset-xcheck`` and ``make em-check``. The hand-off
views were not made (no ``make handoff``), so this is not a ``make signoff``.

The first sign-off run ended::

    SIGNOFF FAIL bowline_wgc (not signed off): 22 passed; failed: clocks; open: routing, antenna, drc, lvs, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

``clocks`` failed only because its pending row was stale: clock slew now passes
(``slew/func/typ_1p20V_25C: 106.13 ps (at most 150)``, 0 of 11,986 pins over), and the
command asks for the row to go. The row was removed, the other rows were given this
run's figures, and the whole run was made again (below). Figures of the first run:

===========  ==========================================================================
check        figure
===========  ==========================================================================
slack        setup -2.7087 ns slow (``u_rb1.u_collar.read_data[18]`` to ``bist_fail``),
             529 of 25,657 endpoints, 268.2 ns in all; hold -1.5361 ns slow
             (``u_lanes.g_lane[1].u_lane.body[176]`` to ``u_lanes.crossed[43]``),
             -1.0017 ns typical, -0.71049 ns fast
electrical   slow corner: 120 slew pins (worst 5.693 ns), 41 capacitance (worst
             947.7 fF against 600 on rb2's collar), 29 fanout (16 against 8 on a
             clock buffer of the report writer's gated clock)
routing      341 shorts; spacing Metal2 67, Metal3 9, Metal4 17, Metal5 23, TopMetal1 2
antenna      1 net, ratio 274.85 against 200
drc          85: M2.b 43, M4.b 16, M5.b 14, M3.b 8, M5.e 2, TM1.b 2
lvs          53 shorts
ir           0.5025% (6.03 mV) on VSS, 0.45858% on VDD, against 1.6%
power        90.21 mW (peak run, typical corner)
gatesim      24 of 24
mutants      pass; survivors at rtl/bw_regs.sv:164, rtl/bw_mem_rb.sv:31,
             rtl/bw_link.sv:802
===========  ==========================================================================

Against run ``signoff_eco`` (the column before the capacity fixes, ``7f1f35d``): setup
from -7.042 to -2.709 ns, DRC from 240 to 85 markers, slew pins from 523 to 120 and
capacitance pins from 235 to 41, clock slew from 1,030 ps to 106 ps; but the shorts went
from 325 to 341, LVS from 7 to 53 shorts, and hold, met there, now misses by 1.536 ns
because the ECO round that met it was undone.

The second run, with the clocks row removed::

    SIGNOFF OPEN bowline_wgc (not signed off): 23 passed; open: routing, antenna, drc, lvs, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

Its figures are the first run's (``runs/signoff.csv`` is from it). ``make em-check`` on
its current files gave the same result as below.

The project's own checks on the same database::

    SCAN SHIFT PASS: 8 chains
    ok    routed cells use 74.77% of the free area (at most 80% on a routed database)
    All floorplan and scan targets met
    RESET XCHECK PASS: 11 control outputs known in all 20678 clk cycles after reset
    EM VDD: 466556 segments, worst 51.9% of 70% of the DC limit at 1.25 times load, 0.160 mA on Metal1 (0.44 um) at (64.22, 839.16)
    EM: 15 of 548814 segments of VDD have no shape in the database
    EM: 6 of 522779 segments of VSS have no shape in the database
    EM FAIL

The current-density check fails as it is written to when a current segment of the
sign-off's files has no shape in the database. The ten segments that it prints lie at
the supply taps: TopMetal1-to-TopMetal2 segments at y 60 to 70 um (VDD) and 1,637 to
1,645 um (VSS), and TopMetal2 segments from the tap pins, each under 0.1 mA. The taps
carry all of each rail's current (93.96 mA). Why those shapes are not found (the tap
geometry of the present grid against the check's shape list) is not yet traced.
