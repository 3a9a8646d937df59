Bowline-WGC integration notes
=============================

Bowline-WGC is a hard block in IHP SG13G2. It takes binarized camera lines on its west
edge and sends defect records from its east edge, and its registers, test pins, clocks
and resets sit on the south edge. The die is 2,524.92 by 1,683.28 um (4.250 mm²), and
positions below are in um on that die. The ports and registers are specified in the
interface document, the function in the specification, and the floorplan and power grid
are derived in the implementation plan.

Pins
----

Signal pins are placed by the floorplan stage in the ranges below. The LEF abstract of
the release gives each pin's shape.

===========  ===================================  =====  =========  ==============================
edge         ports                                pins   layer      place on the die
===========  ===================================  =====  =========  ==============================
west         ``pix_*``                            20     Metal3     y 776.74 to 906.74, in the
                                                                    ``rb2``/``rb3`` channel
east         ``dfx_*``                            67     Metal3     y 168.31 to 363.31, in the
                                                                    FIFO channel
south        ``clk``, ``s_axil_aclk``             2      Metal2     x 1,242.40 to 1,282.40
south        ``s_axil_*``, ``rst_n``,             129    Metal2     x 836.00 to 1,688.80,
             ``scan_*``, ``test_mode``,                             the spine's width
             ``mbist_*``
north        ``VDD``, ``VSS``                     3, 3   TopMetal2  see Supply taps
south        ``VDD``, ``VSS``                     2, 2   TopMetal2  see Supply taps
===========  ===================================  =====  =========  ==============================

The clock pins lie inside the range of the other south pins. The block routes signals on
Metal2 to TopMetal2 and clocks on Metal2 to TopMetal1. Its TopMetal2 signal wires keep
5 um from the supply straps (TM2.bR). The chip may not route on TopMetal2 over the
block, and its TopMetal2 stripes meet the block only at the tap pins.

Clocks
------

=================  ===============  ===============  ====================================
clock              ``func``         ``shift``        source
=================  ===============  ===============  ====================================
``clk``            8.695 ns         40 ns (25 MHz)   chip core clock
                   (115 MHz)
``s_axil_aclk``    17.39 ns         40 ns (25 MHz)   the source of ``clk`` divided by two
                   (57.5 MHz)
=================  ===============  ===============  ====================================

The two clocks must rise together at the block pins. Paths between the two domains are
timed at 8.695 ns, one ``clk`` period, and the block has no synchronizer between them.
These paths lie inside the block, so the Liberty model does not carry them. They were
timed with both clocks rising at the same instant at their pins, with the 0.25 ns setup
and 50 ps hold uncertainty that each clock carries. Any skew that the chip's tree leaves
between the two pins comes out of that margin, so the chip should balance the two pins
to each other as well as to its own sinks, or time the block flat with its netlist and
SPEF. The AXI4-Lite ports are timed against ``s_axil_aclk``, so the chip logic on that
interface must run on the same divided clock or its phase.

Resets
------

Both resets are synchronous and active low, and each is timed as an input of its own
clock, so the chip should drive each from a reset synchronizer on that clock. The clocks
must run while a reset is low.

=====================  ================  ==========================================================
reset                  domain            a reset of this domain alone
=====================  ================  ==========================================================
``rst_n``              ``clk``           resets the datapath, the alias table, the record FIFO
                                         (queued records are lost and not counted), the counters
                                         and memory BIST. ``pix_tready`` and ``dfx_tvalid`` fall at
                                         the first edge at which ``rst_n`` is sampled low and stay
                                         low until one cycle after it is sampled high. The register
                                         file keeps its values, and counter and BIST status reads
                                         return 0 meanwhile. Afterwards the block waits for
                                         ``pix_tuser``.
``s_axil_aresetn``     ``s_axil_aclk``   returns the limits, ``LABEL_START`` and the control bits to
                                         their reset values. ``awready``, ``wready``, ``arready``,
                                         ``bvalid`` and ``rvalid`` are low from the first edge at
                                         which it is sampled low until it ends. The datapath runs on
                                         and uses the reset limits (0, records off) from its next
                                         line, and a BIST request that is pending or running
                                         continues.
=====================  ================  ==========================================================

At power-up both resets are asserted with the clocks running and released in either
order. Software then writes ``GAP_SQ``, ``WIDTH_SQ`` and ``LABEL_START``, runs memory
BIST if the test plan asks for it, and starts the first frame with ``pix_tuser`` on its
first beat. A limit written later takes effect from the next line that the walk starts.

Port budgets
------------

The external delay is the chip's part of the period, counted from the mean arrival of
the clock at the block's registers. Every input is driven by an ``sg13g2_buf_4`` and
every output loads 20 fF. Min delays are 0 on every port. The last column is what the
block keeps inside after the 0.25 ns setup uncertainty.

==============  =====  ===============================================  =================  ========  ========
interface       edge   ports                                            clock              external  inside
==============  =====  ===============================================  =================  ========  ========
pixel input     west   ``pix_tdata[15:0]``, ``pix_tvalid``,             ``clk``            5.65 ns   2.80 ns
                       ``pix_tlast``, ``pix_tuser``, ``pix_tready``
defect output   east   ``dfx_tdata[63:0]``, ``dfx_tvalid``,             ``clk``            3.9 ns    4.55 ns
                       ``dfx_tlast``, ``dfx_tready``
AXI4-Lite       south  ``s_axil_aw*``, ``s_axil_w*``, ``s_axil_b*``,    ``s_axil_aclk``    8.7 ns    8.44 ns
                       ``s_axil_ar*``, ``s_axil_r*``,
                       ``s_axil_aresetn``
test, control   south  ``scan_en``, ``test_mode``, ``scan_in[7:0]``,    ``clk``            3.48 ns   4.97 ns
                       ``scan_out[7:0]``, ``mbist_start``,
                       ``mbist_done``, ``mbist_fail``, ``rst_n``
==============  =====  ===============================================  =================  ========  ========

The test and control budget is 40% of the ``clk`` period. In ``shift`` every port has
40% of the 40 ns clock, 16 ns, outside the block. The pixel budget is the tightest,
because the binarizer sits across the die. It leaves room only for a register at the
west pins, so the chip must deliver the pixel inputs within 5.65 ns and take
``pix_tready`` within the same. ``pix_tready`` and the ``dfx_*`` outputs come straight
from registers at their edge. Each input and output port meets one buffer at its pin,
put in by the placement stage, so the port timing does not depend on where the logic
behind it lands. The clock ports are left to the tree. On the final database of
release 1.4, 153 of the 216 signal ports meet one buffer and 35 meet one delay cell that
hold repair chose, the four response outputs come from tie cells, and the 24 inputs that
no register reads meet nothing.

Supply taps
-----------

Supply enters only at five taps per rail, where the chip's TopMetal2 stripes cross the
block edge. The block's TopMetal2 straps are 12 um wide, run west to east and alternate
between the rails every 45 um, and the outermost strap is VSS at both the north and the
south edge. Each tap is a 12 um wide TopMetal2 block pin that runs from the outermost
strap of its own rail to the die edge, where the chip's stripe lands on it. Where a VDD
tap passes the outermost VSS strap, that strap is cut 32 um wide around the tap and its
halves are joined under the cut by a 52 um TopMetal1 bridge with a TopVia2 array at each
end. Each tap stands over a TopMetal1 strap of the other rail, so a bridge lies on its
own rail's TopMetal1 strap. A chip stripe of one rail therefore meets no block shape of
the other rail on TopMetal2.

=====  ======  ================  ==============================  ==========================
rail   edge    planned x         x (um)                          runs from, and crosses
=====  ======  ================  ==============================  ==========================
VDD    north   1/6, 1/2, 5/6     381.90, 1,281.90, 2,091.90      VDD strap at y 1,600.05,
                                                                 crosses the cut VSS strap
                                                                 at y 1,645.05
VSS    north   1/6, 1/2, 5/6     426.90, 1,236.90, 2,136.90      VSS strap at y 1,645.05
VDD    south   1/4, 3/4          651.90, 1,911.90                VDD strap at y 70.05,
                                                                 crosses the cut VSS strap
                                                                 at y 25.05
VSS    south   1/4, 3/4          606.90, 1,866.90                VSS strap at y 25.05
=====  ======  ================  ==============================  ==========================

The y values are strap centres. The floorplan check fails when a tap's path to the die
edge crosses a TopMetal2 shape of the other rail, or when a tap lies more than 45 um
from its planned x.

The current per tap is reported by the hand-off in ``bowline_wgc_em.rpt`` at 1.25 times
peak load. The figures below are from ``make handoff`` on the final database of release
1.4 (run ``flow_r``, ``runs/flow_r.rst``), which is not signed off.

=====  ======  ==============================  ======================
rail   edge    tap x (um)                      mA at 1.25x
=====  ======  ==============================  ======================
VDD    north   381.90, 1,281.90, 2,091.90      16.27, 16.24, 16.50
VDD    south   651.90, 1,911.90                23.39, 26.31
VSS    north   426.90, 1,236.90, 2,136.90      16.46, 16.65, 17.01
VSS    south   606.90, 1,866.90                21.75, 26.82
=====  ======  ==============================  ======================

The taps carry 98.71 mA (VDD) and 98.70 mA (VSS) of the 98.75 mA that is 1.25 times the
current at peak load on the typical corner, at 1.2 V. The south taps carry more than the
north ones.

IR drop and current density
---------------------------

Peak load is the testbench's ``peak`` run, 512 runs on every line with every lane and
run buffer active each cycle, and its power is measured by the sign-off at the typical
corner. The block's share of the IR-drop limit is 2% per rail at 1.25 times peak-load
power (24 mV of 1.2 V), measured from ideal sources at its five taps per rail. Static
drop is linear in current, so that is 1.6% at the power that the sign-off simulates. At
chip level the drops of the levels add. The chip's grid from the pads to the taps must
therefore fit in what remains of the chip's limit once the block's drop is taken off,
using the block's measured figure where it is known and its 2% where a bound is needed.

=====================================  ================  ================  ====================
figure at 1.25 times peak load         VDD               VSS               limit
=====================================  ================  ================  ====================
worst static drop                      7.35 mV (0.61%)   7.93 mV (0.66%)   24 mV (2%)
worst current density                  46.2% of the      42.6% of the      70% of the DC limit
                                       allowed           allowed
=====================================  ================  ================  ====================

These figures come from ``make handoff`` on release 1.4's final database (run
``flow_r``). The worst drop and the worst current density of both rails are on Metal1
rails near y 800 um, the worst densities at x 452 um, y 801 um (VDD) and x 1,203 um,
y 805 um (VSS).

Scan
----

The block has eight scan chains from ``scan_in[7:0]`` to ``scan_out[7:0]``, balanced to
one flop. Release 1.4 has 1,502 flops in each of five chains and 1,501 in the others,
and one lockup latch (``sg13g2_dllrq_1``, open while ``s_axil_aclk`` is low) in
the one chain that passes from the ``s_axil_aclk`` flops to the ``clk`` flops. The SRAMs
are not in the chains, since memory BIST tests them. The chain order is in the hand-off
netlist.

Shift is timed at 25 MHz on both clocks, rising together, with ``test_mode`` at 1,
which opens every clock gate. ``test_mode`` is static during a test. It must be set at
least one shift cycle (40 ns) before the first shift edge and held until after the last
capture. ``scan_en`` is timed in that mode as an input of ``clk`` with 16 ns outside the
block, 40% of the shift clock as for the other test pins, and the test controller must
drive it within that time of a clock edge. Both inputs of every scan mux are timed
there, which also covers a capture at the shift rate (``test_mode`` at 1, ``scan_en`` at
0). A capture at speed is not timed. A load or unload takes 1,502 shift cycles. In
functional use ``scan_en`` and ``test_mode`` must be held at 0, which is how the
``func`` mode is timed. ``make scan-shift-final`` simulates a shift through each chain
of the final database, and passed on release 1.4 (run ``flow_r``). There ``scan_en``
has +17.45 ns of setup slack at the slow corner, and misses hold by 0.010 ns at the fast
corner into two registers of ``u_lanes.crossed``, whose clock arrives late. That miss is
listed in ``signoff/pending``.

Memory BIST
-----------

A BIST run tests all 13 SRAMs at once with March C-, with a solid and then a
checkerboard background, one access per cycle on ``clk``. That is 2 x 10 x 512 = 10,240
cycles of accesses plus the idle cycles around each change of ``A_BIST_EN``, about
89 us.

==========================  =============  ==============================================
control or result           where          use
==========================  =============  ==============================================
``CTRL.MBIST_START``        0x004, bit 0   write 1 to request a run
``mbist_start``             pin, in        a rising edge requests a run, sampled on
                                           ``clk`` and timed against it
``CTRL.MBIST_INVERT``       0x004, bit 1   compares expect inverted data, so every fail
                                           bit sets on good memories, written before or
                                           with the request
``STATUS.mbist_busy``       0x008, bit 0   requested or running
``STATUS.mbist_done``,      0x008, bit 1,  the run has ended, held until the next request
``mbist_done``              and pin, out
``STATUS.mbist_fail``,      0x008, bit 2,  OR of the fail bits
``mbist_fail``              and pin, out
``MBIST_FAIL``              0x018,         one bit per memory: ``lb0``, ``lb1``, ``rb0``
                            bits 12:0      to ``rb6``, ``lt0``, ``lt1``, ``rf_lo``,
                                           ``rf_hi``
``DISCARDED_RECORDS``       0x030          records dropped when the run started
==========================  =============  ==============================================

Requests made while a run is pending or running are merged into it. The request is
taken at the next line boundary once no output transfer is pending. ``pix_tready`` goes
low after the last beat of the present line, the reporter presents no new record once
``dfx_tvalid`` has been accepted, and the records still queued are discarded and
counted. ``pix_tready`` and ``dfx_tvalid`` stay low while the run lasts. The fail bits
clear when a run starts and hold their values after it ends. Afterwards the datapath
starts empty, and the next frame must begin with ``pix_tuser``. ``rst_n`` resets memory
BIST with the rest of the ``clk`` domain, while ``s_axil_aresetn`` leaves a run going.

The BIST is simulated with the kit's SRAM models in four runs, on the RTL in Verilator
by ``make bist-fault`` and on a gate netlist in Icarus Verilog by ``make bist-netlist``.
Both use the same testbench, which holds ``scan_en`` and ``test_mode`` at 0. A stuck
cell is a copy of the kit's single-port core in which one bit of one word keeps its
value on every write.

=========================  ===========================  ==========================================
run                        request                      memories
=========================  ===========================  ==========================================
``register_fault_free``    write of ``CTRL``            all fault-free
``pin_fault_free``         4-cycle pulse on             all fault-free
                           ``mbist_start``
``register_rb3_stuck_1``   write of ``CTRL``            bit 37 of word 341 of ``rb3`` stuck at 1
``pin_lt1_stuck_0``        4-cycle pulse on             bit 0 of word 163 of ``lt1`` stuck at 0
                           ``mbist_start``
=========================  ===========================  ==========================================

Each run checks that ``mbist_done`` and ``mbist_fail`` are low before the request, that
``STATUS`` shows only ``mbist_busy`` after it, and that ``mbist_done`` rises within
20,000 cycles. After the run, ``mbist_done`` must be high, and ``mbist_fail``, the busy,
done and fail bits of ``STATUS`` and ``MBIST_FAIL`` must match the stuck cell, so that
``MBIST_FAIL`` names the faulty memory and no other. Every comparison is four-state, so
an unknown value fails. A run that fails, stops without a verdict or has none after 20
minutes fails the target.

``make handoff`` runs the four runs on its own netlist, ``bowline_wgc.v``, after the
netlist check, and writes the log into the hand-off as ``bowline_wgc_bist.log``. The
netlist is simulated with the kit's cell models and no delays except 100 ps from clock to
output at every flop and latch, so the run checks function and not timing.
``make bist-netlist BIST_NETLIST=file`` runs the same simulation on any netlist of the
block. The sign-off's gate-level simulation also runs the testbench's ``bist`` run on the
final netlist, with fault-free memories and the invert bit, and passed on release 1.4
(run ``flow_r``).

The four runs pass on the RTL of commit ``d80e556`` in 16 s. In Icarus they pass on two
netlists of that commit written from the flow's databases: the placed netlist with its
scan chains (91,055 cells) in 67 s, and the clock-tree netlist (96,759 cells, 4,119 of
them clock buffers) in 84 s, each build included and with the four runs side by side.
On the hand-off netlist of release 1.4 (run ``flow_r``, 102,281 cells) the four runs
pass side by side. Each run ends 10,246 to 10,249
cycles after its request, the fault-free runs with ``MBIST_FAIL`` 0 and ``mbist_fail``
0, and the stuck cells with ``MBIST_FAIL`` 0x0020 (``rb3``) and 0x0400 (``lt1``) and
``mbist_fail`` 1.

Hand-off views
--------------

``make handoff`` writes every view into ``build/handoff`` from the final database, after
``make gds`` and a run of the sign-off's IR check into ``build/signoff/handoff``. Each
view is checked where it is made, and the logs of the checks are in
``build/handoff_check``. ``make signoff`` runs ``make handoff`` first and then the whole
sign-off and the project's own checks.

=============  ==============================  ================================================
view           files                           check
=============  ==============================  ================================================
GDS            ``bowline_wgc.gds``             written by KLayout from the final DEF with the
                                               kit's cell and SRAM layouts, which fails on any
                                               error or warning but the SRAM bit-cell views
                                               that have no layout, and the LEF check finds a
                                               layout for each placed cell
netlist        ``bowline_wgc.v``               instances by master against the database, less
                                               the cells without signal pins (fillers, decaps)
LVS netlist    ``bowline_wgc_pg.v``            with supply pins, for chip LVS, instances by
                                               master against the database, less the fillers
LEF            ``bowline_wgc.lef``             outline and each pin's shape, layer and label
                                               against the GDS (signal layers are obstructed
                                               over the used area, TopMetal2 over the
                                               whole outline with the tap pins cut out)
Liberty        ``bowline_wgc_slow.lib``,       ports against the netlist at each corner, and
               ``bowline_wgc_typical.lib``,    setup and hold slack of each port against the
               ``bowline_wgc_fast.lib``        block's own timing at the slow corner, within
                                               15 ps
SPEF           ``bowline_wgc_slow.spef``,      read back by the OpenROAD runs that write the
               ``bowline_wgc_typical.spef``,   Liberty and SDC of its corner
               ``bowline_wgc_fast.spef``
SDC            ``bowline_wgc_func.sdc``,       read with the hand-off netlist and the kit's
               ``bowline_wgc_shift.sdc``       libraries alone and written again, where each
                                               line must come back unchanged and none may
                                               read another file
IR report      ``bowline_wgc_ir.rpt``          worst drop of each rail at 1.25 times peak
                                               load against 2%
EM report      ``bowline_wgc_em.rpt``          current density on each layer against 70% of
                                               the DC limit at 1.25 times load, the current
                                               of each tap, and the taps' sum against the
                                               rail's current within 1%
BIST log       ``bowline_wgc_bist.log``        memory BIST on ``bowline_wgc.v`` in the four
                                               runs of section Memory BIST, each of which
                                               must pass
=============  ==============================  ================================================

The Liberty corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``,
each written by an OpenROAD run that has only that corner's libraries loaded. The kit's
SRAMs are characterized at -55 C for the fast corner, so that corner uses them with the
standard cells at -40 C. The models hold no derates, so integration applies its own OCV.
The clock-to-output tables are measured on the block without derates at each load of the
table. The SDC files have every value resolved, so each port delay refers to the mean
clock arrival through its own ``-reference_pin`` and reads without any other file. They
are meant for timing the block flat with the netlist and SPEF.

The views leave out the following, and the chip must cover these itself:

* The input setup and hold checks of the Liberty are scalar values, taken at the slew
  that an ``sg13g2_buf_4`` gives on each input in the block's own timing. A chip driver
  with a much different slew is not reflected.
* The model has no output hold. Its clock-to-output arcs are the latest ones, so hold at
  a chip register that a block output drives must be checked flat, or taken from the
  block's constraint, which keeps each output stable until the mean clock arrival at the
  block's registers (min output delay 0).
* The SPEF is extracted once with the platform's nominal rules. The slow and fast files
  are that file with its capacitance scaled by 1.12 and 0.88, as the sign-off times
  those corners, and resistance is not scaled.
* The BIST simulation places its stuck cell in the single-port memories only. The two-port
  FIFO memories (``rf_lo``, ``rf_hi``) run on the kit's ideal model as it is, so a fault
  in them is not simulated.

Known limits of the function
----------------------------

The specification lists, in its section Known limits, the cases that the function
leaves out on purpose. Each lane compares at most four window runs for a checked run. A
run reports only its smallest gap and width, so a second defect along one wide run can
go unreported (S3). The alias table holds 32 joins and renewals of seven lines, so a comb
of more than 32 fingers, a crosshatched pour that a frame enters, or the renewal of many
long traces on one line can overflow it and switch off the gap checks with ``k >= 1``
for seven lines (S4). A width
with ``k >= 1`` does not look at the lines between the two runs, so two arms of one net
can show a width across background (S6). A shallow diagonal trace two lines thick is not
measured vertically.

Lines of at most 512 runs can overrun the walk's budget when the window lines are denser
than the checked line in some region, as in a 45° crosshatch or lines of 500 runs that
change pitch from one line to the next, and the records of the last lines of a frame can
then leave later than 2,400 cycles after their last beat (known limit R8 of the
specification, with the testbench cases that show it). Software sees every line whose
check was cut short, since the line record carries its ``overflow``, ``overrun`` and
``alias`` flags and ``OVERFLOW_LINES``, ``OVERRUN_LINES`` and ``ALIAS_OVERFLOW_LINES``
count them. A line of more than 512 runs carries ``overflow`` whether the 512-run limit
or the walk cut it.

Status
------

The block is not signed off. The README's table of targets against measured results
gives the current status, and each target still missed stands in ``signoff/pending``
with its figure. Release 1.4 is the final database of run ``flow_r``
(``runs/release_1.4.rst``), which is not signed off, and the supply, port, scan and BIST
figures above come from that run's ``make handoff`` and sign-off. Its sign-off fails on
nothing outside the pending list: setup, hold, clock slew, the port skew of ``clk`` in
``shift``, the electrical limits and the report latency are open. Hold in particular is
missed by up to 0.407 ns at the fast corner inside the block, and by 0.010 ns on
``scan_en`` in ``shift``.
