Walk waits: lanes that read ahead and probe
===========================================

Run ``walk_waits`` is the testbench on the RTL of release 1.1 (``a305b1c``) and on that RTL
with the lanes that read ahead (``runs/trials/walk_read_ahead.patch`` as committed in
``bec263c``, which applies to ``a305b1c``; called ``read-ahead`` below), driven by images written with the model's ``Canvas`` outside the
repository and run as case ``overrun_r8``, whose checks allow a line to be cut. Both
clocks ran at their rated periods, lines came every 1,150 cycles and ``dfx_tready``
stayed high. A monitor bound into ``bw_link`` counted, for each line, the walk's cycles,
its a-steps and b-steps, and the cycles in which a step waited for ``lanes_ready`` alone.

The lanes that read ahead meet most images of the change request, but they have not
landed: placed in the outline of RTL freeze, the block takes 74.1% of the free area
against the bound of 72% (section Carried onto release 1.3's RTL). Their RTL, with the
lists of known cut lines emptied in ``model/cases.py``, is kept as
``runs/trials/walk_read_ahead.patch``, which applies to the RTL of ``9e38a96``, and the
RTL of the checkout still cuts the lines that the specification lists under its known
limit R8.

Cause
-----

A step waited until all six lanes were ready, and a lane took in one window run a cycle
and only once that run lay within the present checked run's reach. So a lane could not
use a spare cycle for the next checked run, every run of its line passed through its
tail, and the waits of different lanes at different places added up. On release 1.1 a
line of random runs waited 260 to 500 cycles, against the 126 that its steps leave of a
slot::

    WALK line 9 cycles 1330 a 464 b 357 lane_wait 505 room_wait 0 token_wait 0

Fix
---

Each lane keeps a ninth tail slot for the next run past the reach, counts itself ready
with one run at the front that leaves the reach at the step (it leaves in the step's own
cycle), and in lanes 2 to 6 probes 16 runs apart while it is not ready, so that it can
skip runs that no later checked run can use. The same line on ``read-ahead``, where the walk
now waits mostly for the line to arrive::

    WALK line 9 cycles 1027 a 464 b 357 lane_wait 73 room_wait 15 token_wait 114

Every case without a cut line gave exactly the model's records.

==============================================  =========  ================  =================
image                                           lines cut  latency (cycles)  most waits a line
==============================================  =========  ================  =================
500 runs, blank line, copper and 500 runs       1, 0       1,306, 611        512, 86
window lines start 256 runs early               4, 0       --                278, 49
45° crosshatch, 24 lines                        4, 0       --                287, 15
six lines of 512 runs, blank, copper, 493 runs  2, 0       1,310, 1,034      519, 83
review case R8, limits 961                      5, 0       1,568, 814        1,042, 266
review case R8, limits 0                        2, 0       --                1,041, 260
seven lines, 256 dense runs, latency            0, 0       2,565, 530        1,354, 621
seven lines, 320 dense runs, latency            1, 0       3,086, 1,515      1,385, 788
random runs, three frames of 24 lines           5, 0       1,399, 50         505, 79
==============================================  =========  ================  =================

Each pair is release 1.1, then ``read-ahead``. A dash means that the case makes no records.

Choices
-------

One read-ahead slot gave the same waits as four in every case, so the lane has one.
Letting two dead runs leave the front in one cycle took random lines from about 50 waits
a line to about 12, but cost about 1,100 cells a lane in a synthesis of ``bw_lane``
alone, so it was left out. A cut at a fixed time after a line's last beat, to bound the
latency at the end of a frame, was left out as well. With room left after it for the
rest of the walk and for the record FIFO, it would have had to fall about 1,340 cycles
after the last beat, and at 1,400 cycles it already cut the last line of the 320-run
latency image, which now finishes whole. Registering the probe's verdict before it
flushes the lane cost a cycle a probe and changed the waits by a few percent, and took
the probe's compares off the readiness paths. Letting the compares of the readiness
prediction work on registers, with this cycle's moves selecting among their results,
changed no cycle of the walk and cost about 1,050 cells.

Synthesis (``make synth``, four threads), cells less ABC buffers and ties:

==========  ============  ======  ===========
commit      logic cells   flops   clock gates
==========  ============  ======  ===========
a305b1c     75,583        11,985  199
read-ahead  80,207        12,841  205
==========  ============  ======  ===========

ABC's count moves by up to about 1,700 cells with the netlist's shape between
arrangements of the same function (78,519 to 80,209 for ``73b13cc`` and ``756912e``).

OpenSTA at the slow corner, worst slack at each group of registers, first on the
synthesized netlists (ideal clocks, no wires and no repair), then after ``make place``
of ``read-ahead`` (placement parasitics, four threads):

=================================  ===========  ===========  ===========
registers                          a305b1c      read-ahead   read-ahead
                                   synthesized  synthesized  placed
=================================  ===========  ===========  ===========
lane readiness (``ready_next``)    -0.89 ns     1.23 ns      0.287 ns
lane readiness (``ready_target``)  -0.73 ns     1.41 ns      0.237 ns
lane tail (lane 2)                 1.31 ns      1.88 ns      0.905 ns
lane tail count                    1.82 ns      2.12 ns      1.866 ns
run buffer addresses               2.45 ns      1.55 ns      0.679 ns
any lane register                  --           --           0.012 ns
linker ``above_due``               -0.98 ns     -1.04 ns     -0.021 ns
=================================  ===========  ===========  ===========

The placed database's worst path is ``u_input.u_frame_errors`` (-0.687 ns, TNS
-24.4 ns), whose RTL did not change, and the linker's ``step_kind`` to ``above_due`` is
the path that the design review names for the linker. ``make place`` sized the die by
the flow's 53% rule from 81,993 standard cells (77,262 for release 1.1), so it came out
2,569.83 by 1,713.22 um instead of the fixed 2,524.92 by 1,683.28 um, and the floorplan
check, which judges the rule, passed. In the fixed outline the cells would take about
56.6% of the free area, against the 53% (within 0.5%) that the floorplan check holds.

Placement in the fixed outline
------------------------------

The floorplan stage of ``c6a264f`` keeps the die of RTL freeze. ``make place`` of the
walk's RTL merged with ``c6a264f`` (four threads)::

    Standard cells: 82885 (1806 of them ties), 1260402 um2
    Core as built 2501.76 x 1659.42 um, free area 2214059 um2, 56.9% used by cells
    Worst setup slack at the slow corner: 0.048 ns
    Utilisation of the free area after placement: 72.7% (1608936 um2 of cells in 2214059 um2)

The same stage on ``c6a264f`` without the walk's change gave 78,033 cells, 68.2% and
+0.064 ns. The walk adds 4,852 cells and 856 flops, 4.5 points of the placed area, so
placement ends 0.7 points over its bound, which leaves the clock tree, the hold buffers
and the diodes too little of the 80% that a routed database may take. The floorplan check
fails there, so the change waits for room in the outline.

Not settled
-----------

- Lanes still step together. Lines whose checked runs stand alone in regions where
  different window lines are dense still wait. Frames of 21 lines of the latency images
  cut 7 lines (256 dense runs) and 13 lines (320). The specification's example waits
  2,355 cycles, is cut when further lines follow, and as the last line of a frame leaves
  its gap records 2,601 cycles after its last beat (2,867 on release 1.1). It is listed
  under the specification's known limits.
- Frames in which every line mixes dense regions and lone runs at random still cut
  between none and six lines of 30, about as many as on release 1.1.
- With the walk's RTL, the bench of the change request's cases passed every run once
  the lists of known cut lines in ``model/cases.py`` held only case line 6 of
  ``walk_latency``, the last line of its frame of 320 dense runs, which run
  ``overrun_r8`` printed as its one known miss. The mutant and coverage checks were not
  run on the walk's RTL, and neither was the bus frame of case ``walk_overflow``, which came
  later from the design review (finding W2).

Carried onto release 1.3's RTL
------------------------------

The walk's RTL changes touch only ``bw_lane``, ``bw_lanes`` and ``bw_pkg``, which had not
changed since ``a305b1c``, so they applied unchanged to the RTL of release 1.3 with the
blocked ``number + 1`` of ``9e38a96``. Trial ``w1`` ran the bench and ``make place`` on
that RTL, beside trial ``w0`` on the same RTL without the walk's change (four threads
each, the flow of release 1.3).

With the lists of known cut lines and late lines emptied, every run of the bench passed
except ``overrun_r8``, which stopped on five lines of at most 512 runs that the walk still
cuts:

- case ``walk_overflow``, the bus frame, case lines 22 to 25 (511 runs each, line
  records 11 to 14, cut at columns 7,968, 12,192, 9,984 and 12,928, keeping 490 to 502
  runs);
- case ``walk_latency``, case line 6, the last line of the frame of 320 dense runs
  (384 runs, cut at 14,484 keeping 168, so 208 of its records are missing).

Cases ``overrun_r8``, ``walk_capped`` and ``walk_zero``, and the rest of
``walk_overflow`` and ``walk_latency``, came out whole with the model's records, where the
RTL of release 1.3 cuts 52 of their lines. The latest record of ``walk_latency`` left
1,308 cycles after the last beat of its line.

==========================================  ==============  ==============
figure                                      ``w0``          ``w1``
==========================================  ==============  ==============
standard cells at the floorplan             77,530          82,417
cell area at the floorplan                  1,177,524 um2   1,256,619 um2
placed share of the free area               69.1%           74.1%
setup at the slow corner after placement    -0.143 ns       -1.119 ns
total negative setup slack                  -0.962 ns       -31.004 ns
==========================================  ==============  ==============

The walk adds 4,887 cells and 5.0 points of placed area, 2.1 points over the bound. In
the denser placement setup falls to -1.119 ns, worst on a path into the report stage's
``ALIAS_OVERFLOW_LINES`` counter, which the change does not touch. The lane length patch
of trial ``area_room`` gives back about 0.9 points, which is not enough, so the change
still waits for room in the outline and for a form of the lanes that lets each lane run
ahead of the others.
