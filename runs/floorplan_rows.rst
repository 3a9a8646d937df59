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

None of these trials went on to detailed routing. The rows' scripts are kept as
``runs/trials/floorplan_rows.tcl`` (R2's arrangement, with the middle pair 40 um apart)
and ``runs/trials/check_floorplan_rows.tcl`` (the floorplan check with the items for open
core in front of each pin band and for nets that must pass an SRAM). The supply taps of the new grid stage
(``flow/pdn.tcl``) came after R, F and C, whose grids had the taps on the straps. Taps
do not change placement or signal routing.
