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
register tree's leaves (the final script, trial t8, gives each SRAM its own leaf buffer,
with the same slack), and 16 delay buffers on the AXI clock make the core clock arrive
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

Global route (trials g8 to g10)
-------------------------------

With the closing notes' layer adjustments (Metal2 0.65, Metal3 0.5, 0.15 above), global
routing overflowed in every trial. With signals stopped at Metal5 nothing can cross an
SRAM north to south, and g7 overflowed by 18,849 tracks. Opening TopMetal1 and
TopMetal2 to signals brought that down to about 1,000 to 1,400 tracks:

=====  ===========  ======  ======  ======  ======  =========  =========  =====
trial  passes       Metal2  Metal3  Metal4  Metal5  TopMetal1  TopMetal2  total
=====  ===========  ======  ======  ======  ======  =========  =========  =====
g8     5 (on t7)    266     15      950     68      126        3          1,430
g10    10 (on t8)   177     13      792     46      133        1          1,162
g9     50 (on t8)   35      27      651     81      191        6          1,023
=====  ===========  ======  ======  ======  ======  =========  =========  =====

More passes lengthen the detours and make timing worse (g9: setup -7.23 ns at the slow
corner, hold -1.17 ns slow and -1.12 ns fast), so the script uses 10. About 80% of what
remains lies over or beside the record FIFO pair ``rf_lo`` and ``rf_hi``, mostly
vertical Metal4 and TopMetal1. At depth 6 the east column holds only ``rb6`` and the
FIFO pair, and the placer puts the reporter's outbox, skid and output registers in the
open south-east, while the FIFO SRAMs and the defect pins sit in the channel between
``rf_hi`` and ``rf_lo``. Every 64-bit record bus and the outbox clocks therefore cross
``rf_lo``. Detailed routing was not started.

Fixes for the next floorplan: the FIFO pair at the south end of the east column with the
defect pins at its channel (or the reporter fenced inside a wider channel), soft
placement blockages over the channels, which fill to about 100% at placement, and
possibly ``lb0`` and ``lb1`` out of the middle of the spine.

The trials also found that ``set_multicycle_path -hold 2 -from`` in the flow's SDC needs
``-end``: without it the AXI clock's flops get a hold check 17.39 ns late, and hold
repair chased -13.55 ns with 1,762 useless cells (trial t1). Trials t2 onward used a copy
with ``-end``. The committed SDC is not changed yet. ``MAX_ROUTING_LAYER`` in the flow
settings and the floorplan check still say Metal5 and should follow ``grt.tcl``.
