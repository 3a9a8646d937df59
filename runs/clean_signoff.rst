make signoff from a clean checkout
==================================

Run ``clean_signoff`` is ``make signoff`` in a fresh clone of commit ``a4b088d``, in an
environment emptied with ``env -i`` (an empty HOME, only PATH, FLOW_HOME, PDK_ROOT,
PYTHON_EXE, TMPDIR and TERM set). Commit ``a4b088d`` differs from the flow of run
``route_first`` in two points: signals are routed up to TopMetal1 only, and the ECO
stage repairs antennas in one round. Scratch trials of the placement ran beside it for
most of the route stage (``column_crossings.rst``), so its stage times are longer than
on an idle machine.

Stages
------

The first call, ``make signoff``, rebuilt every stage from synthesis and stopped in the
ECO stage. A second call in the same clone, ``make signoff FINISH_FROM=route``, reused
every stage up to the route (their input hashes were unchanged) and finished the route
stage's database as it was, to GDS, the hand-off views, the sign-off command and the
project's own checks.

=========  ========  ==================================================================
stage      seconds   result
=========  ========  ==================================================================
synth      164
floorplan  10
scan       2
pdn        5
place      675       setup -0.125 ns at the slow corner, 65.9% of the free area
cts        450       setup -0.088 ns; hold +0.052 ns slow, +0.038 ns fast; 95,616
                     cells, 3,819 of them clock buffers and 1,323 hold buffers
grt        1,448     overflow 319 tracks (limit 551); setup -0.555 ns (TNS -5.7 ns);
                     hold -0.512 ns slow, -0.381 ns fast
route      5,222     2,538 markers after 8 passes, no open net
eco        stopped   DRT-0352 in the antenna round (below)
finish     249       from the route stage's database (second call)
=========  ========  ==================================================================

The router's markers after each pass were::

    pass      0       1       2       3      4      5      6      7
    markers   65,185  20,645  20,588  3,740  3,074  2,763  2,630  2,538

against 2,031 after pass 7 in run ``route_first``, which could use TopMetal2. 1,943 of
the 2,538 lie in the same window over the pin bands of ``rb2`` and ``rb3`` (x 20 to
1,000 um, y 600 to 1,000 um), 1,584 touch VDD or VSS, and none is on TopMetal2 now. By
layer: 1,365 on Metal4, 862 on Metal5, 219 on TopMetal1, 82 via cuts between Metal4 and
Metal5. The column crossings are unchanged, since the placement is; with TopMetal2 gone
their drops have fewer tracks above.

The ECO stage
-------------

On OpenROAD's own extraction of the routed database the ECO stage found setup -2.441 ns
at the slow corner (TNS -370 ns) and hold -0.124 ns slow and -0.276 ns fast. It repaired
them, routed 1,525 touched nets again, and its router passes took the markers to 1,384
(26,813, 4,671, 4,184, 1,937, 1,740, 1,611, 1,519, 1,384). It saved
``eco_routed.odb``. The antenna round then found 150 nets over the ratio, put in 374
diodes, and the router refused the guides::

    [INFO GRT-0012] Found 150 antenna violations.
    [INFO GRT-0015] Inserted 374 diodes.
    [ERROR DRT-0352] Input route guides are congested.
    make: *** [flow/flow.mk:162: build/flow/eco.odb] Error 1

``repair_antennas`` routes the diodes' nets again with the global router, and without
``-allow_congestion`` it marks the guides congested where the ECO route had left some
overflow. The global-route stage already passes that option to the same command. The
ECO stage now passes it too.

Sign-off run
------------

The sign-off command ran inside ``make signoff FINISH_FROM=route`` (``signoff run -j 8``)
on the finished route database, and the project's own checks followed. The run took
about an hour, beside the ECO check below. It ended in ``SIGNOFF FAIL``::

    SIGNOFF FAIL bowline_wgc (not signed off): 21 passed; failed: record; open: routing,
    antenna, drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, rebuilt,
    levels, faults

=============  =======  ==============================================================
check          status   figure
=============  =======  ==============================================================
slack          open     setup -3.453 ns at the slow corner, 1,637 of 25,657 endpoints,
                        TNS -976 ns; hold -0.077 ns slow (5 endpoints), -0.180 ns typical,
                        -0.239 ns fast (27 endpoints)
clocks         open     clock slew 1,055 ps at the typical corner on 245 of 11,986 pins;
                        port skew within its limits
electrical     open     814 slew and 276 capacitance pins over at the slow corner (worst
                        8.41 ns at ``u_rb1.u_collar.u_read_gate.u_cell/SCE``, 833 fF at
                        ``u_rb0.u_collar.read_data[2]``)
routing        open     2,561 markers, 612 shorts (Metal4 1,499, Metal5 771, TopMetal1
                        231, Via4 50, Metal2 8, Metal3 2)
antenna        open     93 nets over the ratio, worst 727.7 against 200
drc            open     437 markers: M5.b 142, M4.b 116, TM1.b 87, V4.b 44, M4.e 40,
                        M2.b 5, TM1.a 2, M5.e 1
lvs            open     12 shorts, SRAMs as black boxes
record         fail     ``runs/signoff.csv`` held run ``route_first``'s setup (-3.195 ns)
                        and hold (-0.558 ns), because commit ``a4b088d``'s ``make signoff``
                        did not pass ``--record``; it does since ``e313390``
power          pass     89.63 mW at the typical corner on the peak run
ir             pass     0.401% (4.81 mV) on VSS, 0.380% on VDD, against 1.6%
gatesim        pass     24 of 24, the twelve runs on the synthesized and final netlists
others         pass     design, bench, size, structure, placement, grid, crossings, equiv,
                        parasitics, corners, coverage, macros, exceptions, constrained,
                        sdc, rtl, mutants, goals
=============  =======  ==============================================================

A second run of the sign-off command on the same files and database, ``signoff run -j 8
--record``, gave the same figures (setup -3.45344 ns, hold -0.239404 ns) and wrote
``runs/signoff.csv``, which is committed; its verdict was ``SIGNOFF OPEN``, with the
record check not applicable while recording.

The worst setup path is a BIST compare: ``u_mbist.bist_invert`` to
``u_rb4.u_collar.bist_fail``, one of the nets that every run buffer shares. Hold misses
are few: ``u_lanes.buffer_write_data[35]`` into ``rb0``'s ``A_DIN[35]`` at the slow
corner, and a lane's label shift register at the fast corner.

The project's own checks on the same final database:

- ``make em-check``: worst 38.6% of 70% of the DC limit at 1.25 times load (VDD), 38.0%
  (VSS), on Metal1 rails.
- ``make scan-shift-final``: all 8 chains shift, 1,498 and 1,499 cycles.
- ``make check-floorplan-final``: fails on one item, placed cells use 72.84% of the free
  area against 72% (pending row ``check_floorplan_final``).
- ``make reset-xcheck``: 11 control outputs known in all 20,678 cycles after reset.

Against run ``route_first``: setup is 0.26 ns worse and hold better (no slow-corner
miss over 0.08 ns); the router's markers grew from 2,027 to 2,561 at sign-off, all in
the same place; DRC has 437 markers against 436, with the 66 TM2.bR markers gone and
more Metal4 and Metal5 spacing markers (M4.b 44 to 116, M5.b 123 to 142, TM1.b 126 to
87); antennas fell from 191 to 93 nets.

The ECO stage with the fix
--------------------------

The ECO stage of commit ``e313390`` ran by hand in a scratch folder on the route stage's
database, parasitics and marker report of this run, on 8 threads, beside the sign-off
run. It repeated the first ECO route exactly (the same marker count after every pass,
and an ``eco_routed.odb`` of the same size), found the same 150 antenna nets and put in
the same 374 diodes. With ``-allow_congestion`` the router took the guides, and the
stage ended without error (``Antenna repair rounds in the ECO: 1``, no signal net
without wires). OpenROAD's antenna check then counted 12 nets over the ratio, against
150. But the round's router passes left 2,810 markers against 1,384 before it
(22,533, then 5,886, 5,400, 3,087, 2,964, 2,906, 2,862, 2,810): rerouting the diodes'
nets through the hot spot over ``rb2`` and ``rb3`` undid half of what the ECO route had
gained. The stage took 110 minutes here. Neither its database nor a ``make signoff``
with it has been judged by the sign-off command.
