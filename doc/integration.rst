Bowline-WGC integration notes
=============================

Bowline-WGC is a hard block in IHP SG13G2 that takes binarized camera lines on its west
edge and sends defect records from its east edge, with its registers, test pins, clocks
and resets on the south edge. These notes give what the chip must provide at the block's
boundary. The die is 2,524.92 by 1,683.28 um (3:2, 4.250 mm²), the outline that the
53% rule gives at RTL freeze, and positions in um below are on that die. The ports and
registers are specified in the interface document, and the floorplan and power grid are
derived in the implementation plan.

Clocks
------

=================  ===========  ===============  ==========================================
clock              function     scan shift       source
=================  ===========  ===============  ==========================================
``clk``            8.695 ns     40 ns (25 MHz)   chip core clock
                   (115 MHz)
``s_axil_aclk``    17.39 ns     40 ns (25 MHz)   ``clk``'s source divided by two
                   (57.5 MHz)
=================  ===========  ===============  ==========================================

The divided ``s_axil_aclk`` must rise together with ``clk`` at the block pins. Paths
between the two domains are timed at 8.695 ns and nothing in the block synchronizes them,
so any skew between the two pins comes off that period. The chip's clock tree should
therefore balance the two pins to each other, not only each to its own sinks. In scan
shift both clocks run at 25 MHz and also rise together.

Resets
------

Both resets are synchronous and active low, and each is timed as an input of its own
domain, so the chip should drive each from a reset synchronizer on that clock.

=====================  ==================  ==================================================
reset                  timed against       resets
=====================  ==================  ==================================================
``rst_n``              ``clk``, 40%        datapath, alias table, record FIFO, counters and
                                           memory BIST, one cycle after it is sampled low
``s_axil_aresetn``     ``s_axil_aclk``,    register file and the AXI4-Lite channels
                       8.7 ns
=====================  ==================  ==================================================

Each reset can be asserted alone. With ``rst_n`` alone the registers keep their values,
and the records still queued are lost. With ``s_axil_aresetn`` alone the datapath runs on
and uses the reset limits (records off) from its next line. A BIST run in progress
continues.

At power-up we suggest this order:

1. Start both clocks.
2. Hold ``rst_n`` and ``s_axil_aresetn`` low for at least four cycles of their clocks.
   The ``clk`` domain enters reset one cycle after ``rst_n`` is sampled low, and four
   cycles leave room for that.
3. Release the two resets, in either order.
4. Write ``GAP_SQ``, ``WIDTH_SQ`` and ``LABEL_START``.
5. Run memory BIST if the test plan asks for it.
6. Start the first frame with ``pix_tuser`` on its first beat.

``pix_tready`` is low while ``rst_n`` is low and in the first cycle after it rises. The
block ignores lines until it sees ``pix_tuser``. Limits written later take effect from
the next line that the block starts to check.

Ports and budgets
-----------------

The block is timed with the external delays below, with an ``sg13g2_buf_4`` driving each
input and 20 fF on each output. The external delay is the chip's part of the period, and
the block's own paths use the rest.

===============  =====  ===================================  ===============  =============
interface        edge   ports                                function         scan shift
===============  =====  ===================================  ===============  =============
pixel input      west   ``pix_*``                            5.65 ns in and   16 ns
                                                             out, ``clk``
defect output    east   ``dfx_*``                            3.9 ns in and    16 ns
                                                             out, ``clk``
AXI4-Lite        south  ``s_axil_*``, reset included         8.7 ns in and    16 ns
                                                             out,
                                                             ``s_axil_aclk``
test, control    south  ``scan_*``, ``test_mode``,           3.48 ns (40%),   16 ns
                        ``mbist_*``, ``rst_n``               ``clk``
clocks           south  ``clk``, ``s_axil_aclk``
===============  =====  ===================================  ===============  =============

The pixel budget leaves the block 2.8 ns to its input register at the west pins, and the
upstream binarizer has the rest because it sits across the die. ``pix_tready``,
``dfx_tvalid``, ``dfx_tdata`` and ``dfx_tlast`` come straight from registers at their
edge. Min delays are 0 on every port.

Supply taps
-----------

Supply enters only at five taps per rail. Each tap is a 12 by 12 um TopMetal2 pin of the
block on the outermost TopMetal2 strap of its own rail along that edge. The VSS taps sit
at the x of the VDD taps, each on the VSS strap nearest that edge. The LEF gives the
exact pin shapes.

=====  ======  ================  ==========================  ==========
rail   edge    x (of the width)  x (um)                      y (um)
=====  ======  ================  ==========================  ==========
VDD    north   1/6, 1/2, 5/6     420.82, 1,262.46, 2,104.10  1,600.05
VSS    north   1/6, 1/2, 5/6     420.82, 1,262.46, 2,104.10  1,645.05
VDD    south   1/4, 3/4          631.23, 1,893.69            70.05
VSS    south   1/4, 3/4          631.23, 1,893.69            25.05
=====  ======  ================  ==========================  ==========

The block's TopMetal2 straps are 12 um wide, run west to east and alternate between the
rails every 45 um. The outermost strap is VSS at both the north and the south edge, and
the y above is each tap's strap centre. A chip VDD stripe that comes in across either
edge must therefore cross a VSS strap of the block on the same layer to reach its tap,
which is a short. Block sign-off uses ideal sources on the straps
and cannot show this. How both rails enter at each tap is still open, and we will settle
it with chip integration in the power grid stage, before the block's grid is frozen.

Power and IR drop
-----------------

Peak load is the sustained peak-load workload, 512 runs on every line, with every lane
and run buffer active each cycle. Its power is measured by the sign-off at the typical
corner and will be given in the README's table. It has not been measured yet. The grid
was sized from an estimate of about 120 mW, or about 20 mA per tap and rail, and 25 mA at
1.25 times load. That estimate was made for the planned 33,000 cells, and the trial
netlist has about 2.3 times as many, so the chip should expect more current at the taps
than this.

The block's own static drop, from ideal sources at its five taps, is held within 1.6% of
the supply at peak load, which is 2% at 1.25 times peak load because static drop is
linear in current. The drop of the chip's grid up to the taps adds to the block's. The
chip's share of the 2% is the remainder once the block's measured drop is taken off, so
the chip should plan its grid from the measured figure and not from the block's limit.
At the limit nothing would remain.

Scan
----

The block has eight scan chains, balanced to one flop. In the trial placement they hold
11,985 scan flops, 1,499 in one chain and 1,498 in each of the others, with one lockup
latch where a chain passes from the ``s_axil_aclk`` flops to the ``clk`` flops. The
SRAMs are not in the chains, since memory BIST tests them.

=================  ====  ==================================================
port               dir   use
=================  ====  ==================================================
``scan_en``        in    1 during shift
``test_mode``      in    1 in every test mode, opens every clock gate
``scan_in[7:0]``   in    chain inputs
``scan_out[7:0]``  out   chain outputs
=================  ====  ==================================================

In functional use ``scan_en`` and ``test_mode`` must be held at 0, which is how the
functional mode is timed. Shift is timed at 25 MHz with both at 1. The trees behind the
two pins reach every scan flop and clock gate and are built to settle within three
``clk`` cycles, not one. The test controller should therefore change them at least three
``clk`` cycles, or one shift cycle, before the first clock edge that must see the new
value. Capture is not timed as a mode of its own, so it should run at the shift rate
with ``test_mode`` at 1. The chain order is in the final netlist.

Memory BIST
-----------

A BIST run tests all 13 SRAMs at once with March C-, with a solid and then a checkerboard
background. It is started in one of two ways:

* a write of 1 to ``CTRL.MBIST_START``, or
* a rising edge of ``mbist_start``, which is sampled on ``clk`` and must stay high for at
  least one cycle.

Requests made while a run is pending or running are merged into it. The run starts at the
next line boundary once no output transfer is pending. The records still queued are
dropped and counted in ``DISCARDED_RECORDS``, and ``pix_tready`` and ``dfx_tvalid`` stay
low until the run ends. A run takes about 10,300 cycles of ``clk``, about 89 us.

At the end ``mbist_done`` rises and stays high until the next request, and ``mbist_fail``
is high if any memory failed. ``STATUS`` gives the same bits, and ``MBIST_FAIL`` has one
bit per memory, 13 in all. Afterwards the block starts empty, and the next frame must
begin with ``pix_tuser``. ``CTRL.MBIST_INVERT`` makes every compare fail on good
memories, which checks the fail path from the test controller.

Hand-off views
--------------

``make handoff`` builds every view below from a clean checkout and the installed tools,
into ``build/handoff``. The Liberty and SPEF of each corner are written in an OpenROAD
session that has only that corner's libraries loaded. The SDC is written from the
functional mode with the built clock tree, so its port delays carry the reference to the
mean clock arrival.

==========  ===================================================================
view        content
==========  ===================================================================
GDS         the block's layout
netlist     final Verilog netlist, scan chains included, SRAMs as macro
            instances
LEF         abstract with the outline, signal pins by edge, the TopMetal2
            supply pins at the taps, and obstructions
Liberty     timing model of the ports, one file for each corner:
            ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``
SPEF        extracted parasitics of the routed block, one for each corner, by
            OpenROAD's extractor with the platform's rules
SDC         the functional mode; ``constraints/shift.sdc`` gives scan shift
==========  ===================================================================

The reports come from ``make signoff``, which runs after the views are written: the
static IR drop in ``build/signoff/bowline_wgc/ir``, the current density at 1.25 times
peak load in ``build/owncheck/em/em.log``, and the BIST run on the final netlist as the
item ``final/test=bist`` of the sign-off's gate-level simulation.

The macros' fast corner is characterized at -55 C, so the block's fast corner uses that
SRAM Liberty with the standard cells at -40 C.

Status
------

The block is not signed off yet. The README's table of targets against measured results
is the current status, and every target that is still missed stands in
``signoff/pending`` with its figure.
