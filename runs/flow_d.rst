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
