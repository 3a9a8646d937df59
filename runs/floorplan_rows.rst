Floorplan rows against the west column
======================================

The west column did not route, so the floorplan was redesigned around one rule: every
SRAM's pin band faces the one open region, and no net has to cross an SRAM
(``doc/plan.rst``, Floorplan). We built the rows as a designed alternative and ran it
side by side with the column, from the same synthesized netlist (that of run
``signoff_eco``) and the same stage scripts, through placement, the clock tree and
global route, four threads each. Both used the new placement steps: one buffer for each
SRAM wrapper on the nets that several wrappers share (``flow/shared_nets.tcl``), a
buffer at every port, repairs with data slews held to 1 ns and without
``sg13g2_buf_1``. The global-route stage now fails on any overflow, so both runs stopped
there with their figures and congestion maps.

Trials:

- R: the rows, with the line buffers and label tables side by side as one facing pair
  at the west edge, the FIFO pair at the east edge and ``rb5``/``rb6`` back to back in
  the middle.
- F: as R, but ``rb5`` and ``rb6`` facing each other across a 110 um channel open at
  both ends.
- C: the west column of ``64f18a6`` (three facing pairs of run buffers at the west edge,
  ``rb6`` and the FIFO pair at the east edge, line buffers and label tables in the
  spine).
- R2: as R, with the label tables moved into the south row beside ``rb3``.
- R4: as R2, with the global placer padding every cell by one site on its right.

R2 and R4 also carried the clock-tree stage's local buffers for far registers, which C,
R and F did not have; run on R's placed database alone they added 69 hold cells and
left no clock pin over 150 ps at the typical corner.

A run R3 meant to pad the cells with ``set_placement_padding``, which the global placer
does not read; its placement came out the same as R2's to the last digit, and it is not
counted.

Results
-------

Setup is at the slow corner and hold the worse of the slow and fast corners. Global-route
figures are after the stage's own repair, with global-route parasitics.

.. list-table::
   :header-rows: 1
   :widths: 35 13 13 13 13 13

   * - figure
     - R
     - F
     - C
     - R2
     - R4
   * - shared nets; tree buffers removed, wrapper buffers added
     - 139; 822, 716
     - 139; 775, 716
     - 139; 573, 716
     - 139; 800, 716
     - 139; 808, 716
   * - placed setup WNS, TNS (ns)
     - -0.130, -0.488
     - -0.159, -2.902
     - -0.163, -3.646
     - -0.185, -4.050
     - -0.341, -9.004
   * - placed utilization of the free area
     - 68.1%
     - 68.4%
     - 67.9%
     - 69.0%
     - 69.0%
   * - nets that must pass an SRAM, placed
     - 326
     - --
     - 585
     - 252
     - 251
   * - clock tree: hold cells added
     - 929
     - failed
     - 1,091
     - failed
     - failed
   * - global route, first pass (tracks over)
     - 11,770
     - --
     - 426
     - --
     - --
   * - global route after repair (tracks over)
     - 15,801
     - --
     - 745
     - --
     - --
   * - of which Metal2, Metal3
     - 1,574, 48
     - --
     - 41, 110
     - --
     - --
   * - of which Metal4, Metal5
     - 11,752, 159
     - --
     - 187, 350
     - --
     - --
   * - of which TopMetal1
     - 2,268
     - --
     - 57
     - --
     - --
   * - buffers added by the repair at global route
     - 65 + 80
     - --
     - 123 + 23
     - --
     - --
   * - setup WNS, TNS (ns)
     - -0.698, -23.26
     - --
     - -2.635, -16.61
     - --
     - --
   * - hold WNS (ns)
     - -0.033
     - --
     - -0.209
     - --
     - --

F, R2 and R4 stopped in the clock-tree stage, where legal placement of the tree failed
(``DPL-0036``) on 46 to 82 cells, nearly all of them the lanes' result registers
(``u_lanes.g_result``) and their tree buffers.

Diagnosis
---------

R placed well, with the best slack of the three, but global route overflowed by 15,801
tracks, nearly all on the vertical layers (Metal4, TopMetal1 and Metal2). The congestion
map shows the cause. The SRAMs of the middle band, the west pair (733.44 um with
halos), the middle pair (824.48 um) and the FIFO pair (742.83 um), block 2,300.75 um of
the 2,501.76 um core, so every net between the north and south halves of the region has
to pass one of two corridors of 100.51 um beside the middle pair. The lanes, the
crossbar and the shared-net trees have pins in both halves, since four run buffers face
the north half and three the south half, and the corridors are solid red on the map.
TopMetal1, the only layer that can cross an SRAM from north to south, carries the rest
over the middle pair.

.. image:: pictures/trial_rows_grt.png

C is the better of the two at global route, 745 tracks of overflow against 15,801, but it
still overflows, mostly on Metal4 and Metal5 at the west column's east side, and its
worst path (the lanes' result count to the reporter's discard counter) runs round the
column with slews of 0.7 ns, which costs 2.6 ns of setup.

.. image:: pictures/trial_column_grt.png

Neither routes, so we looked for the cause before a third arrangement. In R the region
itself is not full; the fault is the 92% of the band's width that the SRAMs take. The
label tables talk only to the linker, so they do not need to stand in the band. R2 moves
them into the south row beside ``rb3``, pins up, where the linker sits in front of them,
and centres the middle pair between the line buffers and the FIFO pair. That widens each
corridor from 100.51 to 238.80 um, and the 131 south pins keep 298.72 um of the south
edge. The nets that must pass an SRAM fell from 326 to 252.

R2 placed at -0.185 ns, but its clock tree could not be placed legally. The lanes' result
registers (1,114 cells of ``u_lanes.g_result``) sit packed in the corner between the back
of ``rf_hi``, the east edge and ``rb2``'s pin band, x 2,129 to 2,510 um and y 1,084 to
1,432 um, between the lanes and the reporter in the FIFO channel. The tree's buffers
there pushed 46 of them out of the legalizer's reach. Letting the legalizer move cells up
to 1,000 um let the tree through but wrecked timing (setup -11.07 ns after the tree), so
that change was dropped. R4 padded every cell by one site in global placement, which
spread the region no further: the tree failed in the same corner on 50 cells. The corner
is a consequence of the FIFO pair's place. Its channel opens west, so the lanes' results
reach it round the back of ``rf_hi``, and that corner is where they meet ``rb2``'s
collar and read registers.

The column therefore stays in the flow, with the stage changes that all these runs
shared. The rows remain the direction for the floorplan. The next arrangement should give
the results a way into the FIFO channel that does not end behind ``rf_hi``, for example
with the FIFO pair lower on the east edge so that the lanes' region lies in front of its
mouth, and must pass the clock tree and global route before the plan is changed.

The present flow on the column
------------------------------

With the column back in the flow, the clock-tree and global-route stages of ``ed47979``
ran on the placed database of that commit's CI run (run ``flow_c``, eight threads). It
differs from C by the clock-tree stage's local buffers for far registers (504 of them)
and by the new supply taps. Global route overflowed by 919 tracks in its first pass and
by 1,656 after the repair (Metal2 64, Metal3 206, Metal4 782, Metal5 524, TopMetal1 80),
against C's 426 and 745; setup was -2.596 ns (TNS -17.96 ns) and hold -0.277 ns at the
fast corner. Which of the two differences adds the overflow has not been separated.

.. image:: pictures/flow_c_grt.png

A further column trial, C2, put each wrapper's buffer at the point of its pin band
nearest the net's driver instead of the band's middle, which for the column is the
channel's mouth, as trial P4g did for pairs. With the local clock buffers and the new
taps as in ``flow_c``, it overflowed by 3,367 tracks in the first pass and 5,935 after
repair, with setup at -4.161 ns, so the band's middle stays.

Second round: router capacity, the placer's density and the clock-tree stage
----------------------------------------------------------------------------

The second round ran the stage scripts of ``837a6e6`` by hand, four threads each, and
changed one thing at a time. C3 to C6 ran the global-route stage with the router
settings below. The rows trials were judged at the clock tree, and their routability
with a global route of ten rerouting passes and no repair, on the placed database and on
the database after the tree.

- C3: ``flow_c``'s clock-tree database, global route with the new router settings.
- C4: ``flow_c``'s placed database, the clock-tree stage without the local buffers for
  far registers, then global route as in C3.
- C5: the column with 130 um channels instead of 110, from the synthesized netlist of
  run ``signoff_eco``.
- C6: ``flow_c``'s placed database, the clock gates held in place while the tree is
  built, then global route as in C3.
- R5: R2 with the line buffers, the middle pair and the FIFO pair 75 um lower.
- R6: R5 with the global placer dropping the buffers of its timing-driven passes and
  its routability passes capped at a target density of 0.70.
- R7: R5's placed database, the clock-tree stage without the local buffers.
- R8: R2 with partial blockages at 50% over the 200 um at the core's west and east ends
  between the band's SRAMs and the north row, during global placement only.
- R9: R5 with the blockages of R8.
- R10: R5's placed database, the clock-tree stage with each failed legal placement
  repeated at a reach of 1,000 by 400 um.
- R11: R10 with the clock gates held in place while the tree is built.
- R12: R5's floorplan 70 um lower instead of 75, with a partial blockage at 50% over
  the FIFO pair's channel during global placement, and the tree stage of R11.
- R13: R12's placed database with the tree stage of R10.

Router capacity on Metal2 and Metal3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow_c``'s overflow lay on Metal4 and Metal5 at the column's channels, at most four
tracks in a gcell, while the router held back 66.5% of Metal2 and 52.2% of Metal3 to
speed up detailed routing. With the reductions at 0.5 and 0.35 and thirty rerouting
passes in both the first route and the incremental route after repair, the same
clock-tree database overflowed by 193 tracks in the first pass instead of 919, and by 422
after the repair instead of 1,656 (C3). The global-route stage now uses these settings.
It took 63 minutes against 30.

Without the local clock buffers (C4) the first pass overflowed by 161 and the repair
left 277. The local buffers therefore cost 32 and 145 tracks. That is only part of the
rise from C's 745 to ``flow_c``'s 1,656 with the old settings, and the rest, which lies
between the two placed databases and the new taps, was not separated further. In C4, 240
of the 253 tracks in the router's report lie in the column, in the channels of ``rb2``
and ``rb3`` and of ``rb4`` and ``rb5``, on Metal3 and Metal5. C3's setup after the
repair was -9.093 ns, on a path from the BIST controller to the reporter whose launch
clock arrived 4.4 ns late and which kept a ``sg13g2_nand2_1`` driving 0.43 pF; C4's was
-2.507 ns. Channels of 130 um (C5, from the synthesized netlist, with the local clock
buffers) took the first pass to 171 tracks and the repair to 205, against C3's 193 and
422. C5 ended at -1.258 ns of setup and -0.701 ns of hold at the slow corner. The
stage's hold repair found 1,262 endpoints up to 0.69 ns short, among them scan data
inputs of the reporter's output register, and put in only 3 buffers (``RSZ-0064``, no
repair within the setup margin). The 130 um channels take the column to 1,658.04 of the
core's 1,659.42 um. The flow now uses them, with the FIFO channel at 195 um.

.. image:: pictures/trial_c3_grt.png

The rows' density and the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

R2's tree failed in the north-east corner. On its placed database the rows between the
top of the band's SRAMs and the north row (y 1,090 to 1,435 um) held cells on 79.5% of
their area, against 55.4% between the south row and the band (y 250 to 600 um). Four
run-buffer bands face the north half and three the south half. R5 moved the band's
SRAMs 75 um down, and the north strip was still at 77.0% against 55.7%, because the
placer filled whatever the north half offered. Its tree failed to legalize 37 cells at
both ends of the north strip, against the core's west and east edges (x 11 to 76 and
2,481 to 2,497 um, y 1,145 to 1,429 um). R7 built the same tree without the local
buffers and still failed, on 28 cells.

.. image:: pictures/trial_r5_place.png

The global placer's timing-driven passes keep the buffers that the resizer adds, which
raised its target density from 0.67 to 0.74 in R2 and R5. R6 dropped those buffers and
capped the routability passes at 0.70. The target stayed at 0.68, the north and south
strips came out at 69.3% and 71.8%, and the tree passed. But the placement was far
worse. Ten passes of global route on the placed databases overflowed by 45 tracks on R2,
57 on R5 and 1,379 on R6, and R6's placed setup was -1.280 ns against -0.194 ns for R5.
These placer settings were dropped. R8 held the two corners to half their rows in
global placement instead. The tree then legalized, but moved 3,628 cells by more than
50 um, setup fell to -5.046 ns, and the route after the tree overflowed by 19,646 tracks.
On R5's floorplan the same blockages (R9) gave -0.424 ns after the tree and 6,382 tracks.

R10 kept R5's placement and repeated each failed legal placement of the tree stage with
a wider reach. The repeats moved cells by 0.8 um on average and 431 um at most, and the
stage ended at -0.257 ns with hold met.

The clock-tree stage adds far more wire on the rows than its own nets. On R9 the
half-perimeter length of the signal nets rose from 7.12 to 7.80 m in the stage, and the
routed length from 10.97 m on R5's placed database to 12.65 m. One cause is that
``clock_tree_synthesis`` moves every clock gate to the middle of its registers: on R5's
placed database it moved all 199 ``sg13g2_slgcp_1`` cells and nothing else, by up to 834
um, away from their enable logic. With the gates held FIRM while the tree is built (R11)
none moved, the stage ended at -0.125 ns, and the route after the tree overflowed by
3,190 tracks (Metal4 2,185, TopMetal1 483, Metal2 269), the lowest of the rows after a
tree at ten passes. Nearly all of it is vertical and lies over the FIFO pair (x 1,800 to
2,500 um, y 500 to 700 and 800 to 1,000 um). The nets listed in those gcells are signal
nets (5,476 entries against 138 of clock nets), so after the tree more logic south of
the pair has connections north of it than on the placed database. The next paragraph
traces them. Holding the gates did not help the column: C6's tree ended at -0.327 ns
against +0.001 ns and its first pass overflowed by 306 tracks against C3's 193, so the
flow leaves the gates to the tree builder.

Another cause lies in the FIFO channel. Between R5's placed database and R11's database
after the tree, the nets with pins both south of ``rf_lo`` and north of it over the pair
rose from 152 to 383, and those that the reporter drives from 11 to 82. The channel's
rows were 82% full after placement and 91% after the tree, and legal placement moved 201
cells from the channel to the rows south of ``rf_lo`` and 56 to those north of
``rf_hi``, the nearest free rows across an SRAM. R12 held the channel to half its rows
during global placement, which left it 42% full. No cell then crossed the pair, but the
reporter stood further from its pins: placed setup was -0.529 ns, -0.841 ns after the
tree, and the route after the tree overflowed by 2,974 tracks spread over every layer
(Metal5 1,000, Metal4 844, Metal3 542, Metal2 479) with 13.35 m of wire. R13, the same
placement with the gates left to the tree builder, ended the tree at -1.615 ns and
overflowed by 11,044.

Where the round leaves the floorplan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rows route before the tree and not after it: 45 to 57 tracks on the placed
databases, and 2,974 at best once the tree stage has run, with 1.7 to 2.4 m more wire.
The column with the new router settings overflows by 193 tracks in the first pass and
422 after repair (C3), and by 205 after repair with 130 um channels (C5). The column
therefore stays in the flow, with the new router settings and 130 um channels. Two things
are left for the next round, each judged at global route after the repair: the stage's
hold repair, which gave up on over a thousand endpoints, and, for the rows, what else in
the tree stage adds wire, with the gates held and the FIFO channel kept from
overfilling.

Nets that must pass an SRAM
---------------------------

The floorplan check counts nets with pins in two pin-band zones (80 um in front of a band,
or a whole channel) that no L-shaped path joins without running through an SRAM. On R's
placed database 326 nets do, 140 of them the roots of the shared nets, which reach every
band by design. The largest groups join ``rb5`` and ``rb6`` (163), ``rb1`` and ``rb6``
(83) and ``rb0`` and ``rb3`` (51). The column had 585 on the same netlist, with 214
joining ``rb0`` and ``rb2`` and 198 joining ``rb2`` and ``rb4``.

What was not run
----------------

None of these trials went on to detailed routing. R6's global-route stage was stopped
during its repair, and R10 was not routed. The rows' blockages of R8 and R9, R6's placer
settings and the repeated legal placement of R10 and R11 were edits to scratch copies
of the stage scripts and are described above, not kept. The rows' scripts are kept as
``runs/trials/floorplan_rows.tcl`` (R2's arrangement, with the middle pair 40 um apart)
and ``runs/trials/check_floorplan_rows.tcl`` (the floorplan check with the items for open
core in front of each pin band and for nets that must pass an SRAM). The supply taps of the new grid stage
(``flow/pdn.tcl``) came after R, F and C, whose grids had the taps on the straps. Taps
do not change placement or signal routing.
