Trial clock tree and global route
=================================

These are trials of the new stages ``flow/cts.tcl`` and ``flow/grt.tcl`` on the placed
database of ``trial_place_d6_ties`` (commit ``fd832e7``), run by hand in
a scratch folder with the scripts of that time. They are not yet a ``make`` run of a
commit, so their figures are not in the README's table. Slack is at both corners with
5% derates and propagated clocks.

Clock tree (trial 7)
--------------------

The SRAMs' 30 clock pins were taken off the tree builder's macro tree and hung on the
register tree's leaves, and 16 delay buffers on the AXI clock make the core clock arrive
0.05 ns after it, as the two clocks' interface registers need::

    SRAM clock pins on register leaves: 30, farthest 213 um from its leaf driver
    AXI clock delay buffers: 16, the core clock arrives 0.050 ns after the AXI clock
    Cells after the tree: 94701, of them 3745 clock buffers and 1122 hold buffers
    Worst setup slack at the slow corner: 0.004 ns, total negative 0.000 ns
    Worst hold slack at the slow corner: -0.000 ns, total negative -0.000 ns
    Worst setup slack at the fast corner: 1.519 ns, total negative 0.000 ns
    Worst hold slack at the fast corner: 0.032 ns, total negative 0.000 ns

``clk`` has a latency of 2.8 to 3.7 ns and 0.87 ns of skew, mostly between gated and
free branches. Setup and hold close after the tree. The run took 489 s.

Global route (trial g8)
-----------------------

With the closing notes' layer adjustments (Metal2 0.65, Metal3 0.5, 0.15 above) and
signals allowed up to TopMetal2, global routing left 171 overflowing regions, each one
track over::

    Overflow on Metal2: 266 gcells, 266 tracks
    Overflow on Metal3: 14 gcells, 15 tracks
    Overflow on Metal4: 907 gcells, 950 tracks
    Overflow on Metal5: 58 gcells, 68 tracks
    Overflow on TopMetal1: 124 gcells, 126 tracks
    Overflow on TopMetal2: 3 gcells, 3 tracks
    Worst setup slack at the slow corner: -0.723 ns, total negative -106.853 ns
    Worst hold slack at the slow corner: -0.543 ns, total negative -21.007 ns
    Worst hold slack at the fast corner: -0.353 ns, total negative -42.367 ns

The congestion map shows the spine west of the line buffers and the south-east of the
lane region at the limit, with horizontal overflow on Metal4. The nets there are the
lanes' result entries, the alias table's labels and the run-buffer read data, and the
gated clocks of the lanes' banks. Placement ends at 66% of the free area, 13 points above
the 53% that sizes the outline, so the fix is in the cell count (the size finding) or in
the routing resources over the spine. Detailed routing was not started with overflow.
Each global route took about 480 s.

Next
----

Reduce the cells of the lanes, then route; repair hold after global route at both
corners; then detailed route, fill, GDS and the first whole sign-off run.
