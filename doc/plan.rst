Bowline-WGC implementation plan
===============================

Bowline-WGC is built flat in IHP SG13G2 at 115 MHz, with a window of six lines and 13
SRAMs. A line passes through five units in turn. The input stage stores it, the extractor
cuts it into runs, the linker labels the runs, the lane array compares them with the six
lines before, and the reporter sends the records. The function is fixed by the
specification, and the ports and registers by the interface document. Here we derive the
main sizes and margins of the implementation, so that a change to one of them can be
checked against its reason.

Units
-----

The RTL is cut into the modules below, one module per file in ``rtl/``. The top
``bowline_wgc`` holds the instances, the registered ``rst_n``, the line buffer
arbitration and the BIST handshake. ``DEPTH`` is a parameter of ``bw_pkg``, and the
number of lanes and run buffers follows it.

==================  ===================  ===================================================
unit                module (instance)    function
==================  ===================  ===================================================
input stage         ``bw_input``         AXI4-Stream slave with its register at the west
                    (``u_input``)        pins, packs two beats into a 32-bit word, writes
                                         ``lb0`` or ``lb1``, keeps the group flags, counts
                                         run starts, checks line length and ``pix_tuser``
run extractor       ``bw_extract``       reads the stored line while it arrives, skips
                    (``u_extract``)      uniform groups, sends runs to the walk through a
                                         short token FIFO, keeps the first 512 runs
run linker          ``bw_link``          labels each run from the line above, makes joins
                    (``u_link``)         and renewals, finds stack height and bottom spans,
                                         writes the run record and the label table
alias table         ``bw_alias``         32 entries of joins and renewals, inside the
                    (``u_alias``)        linker, read by the linker and every lane
lane array          ``bw_lanes``         six lanes (``bw_lane``), the 7:1 run-buffer
                    (``u_lanes``)        crossbar, the minimum reduction and the record
                                         formatting
reporter            ``bw_report``        record FIFO control, output register at the east
                    (``u_report``)       pins, line and event counters
registers           ``bw_regs``          AXI4-Lite slave and register file on
                    (``u_regs``)         ``s_axil_aclk``
memory BIST         ``bw_mbist``         March C- controller for all 13 memories
                    (``u_mbist``)
memory wrappers     ``bw_mem_lb``,       one per SRAM, each with its BIST collar
                    ``bw_mem_rb``,       (``bw_bist_collar``) and its read register, macro
                    ``bw_mem_lt``,       instance ``u_sram``
                    ``bw_mem_rf``
clock gate          ``bw_clock_gate``    wrapper of ``sg13g2_slgcp_1`` for wide enabled
                                         register banks
event counter       ``bw_counter``       saturating 32-bit counter with a clear, used by
                                         the input stage and the reporter
==================  ===================  ===================================================

Every unit runs on ``clk`` except ``bw_regs``. Kit cells are instantiated only inside the
memory wrappers and ``bw_clock_gate``.

Window depth and size
---------------------

The window depth was to be set between 6 and 9 lines at trial synthesis, to come nearest
the planned 33,000 placed cells. In trial synthesis the walk alone (the linker and the
lane array) took about 72,000 cells at depth 8 and about 58,000 at depth 6, so no depth
reaches the plan and we took the smallest. ``DEPTH`` is therefore 6, with six lanes,
seven run buffers ``rb0`` to ``rb6`` and 13 SRAMs.

The trial netlist at depth 6 has the figures below. They come from the trial placement
run (``runs/trial_placement.rst``), which synthesizes the RTL, removes the buffers that
ABC leaves and sizes the outline from the remaining cells.

==================================================  ==============
quantity                                            trial netlist
==================================================  ==============
standard cells after synthesis, less ABC buffers    75,582
flops                                               11,985
clock gates (``sg13g2_slgcp_1``)                    199
standard cell area before placement                 1.264 mm²
==================================================  ==============

That is about 2.3 times the planned cell count. Most of the walk's cells are in the
lanes. Each lane has four candidate evaluators, matches every candidate's label against
the 32 alias entries, and holds 922 flops of prefetch queue and tail. We have no fix yet,
and the README lists it as an open finding with its figure. The outline below follows
the measured area, and it will be restated at RTL freeze.

Line timing and the walk
------------------------

A line slot is 1,150 cycles of ``clk``, of which 1,024 carry a beat. We follow one line
``y`` through the block.

1. The input stage writes a 32-bit word into its line buffer at every second beat, so
   the 512 words of a line are written in 1,024 cycles. For each group of 16 words it
   records whether the group is uniform and its value. Two register stages behind the
   write it counts the line's run starts, so the ``overflow`` flag of a line does not
   depend on how far the extractor gets.
2. The extractor reads the same buffer in the cycles that the input stage leaves free,
   which is every second cycle while the line arrives and every cycle after it. It never
   reads a word that is not yet written. A uniform group that continues the present state
   is passed in one cycle. A word can hold 16 runs, and runs leave at one per cycle into
   the token FIFO.
3. The walk takes one step per cycle. A b-step visits the next run of line ``y-1`` when
   its start is at most ``a.end + 1`` for the next unchecked run ``a`` of line ``y``.
   Otherwise an a-step checks ``a`` as soon as every lane is ready for it. A line
   therefore takes ``n + m <= 1,024`` steps.
4. The linker and the lanes work in lock step on that stream. The linker's loop is the
   registered label-table read (prefetched in run order), the alias lookup, the overlap
   compare and label select, and the write of the label table and the alias table, all in
   one cycle. The linker writes the run record of ``a`` into the run buffer of line ``y``.
5. Lane ``k`` reads line ``y-k`` from its run buffer through the 7:1 crossbar. The
   address goes to the selected buffer, the data comes back from the wrapper's read
   register two cycles later and passes the crossbar register, and a small prefetch FIFO
   covers that latency. The linker takes the runs of line ``y-1`` from lane 1's stream,
   because the run buffer has a single port and lane 1 reads it every cycle. A lane keeps
   the runs within 31 columns of ``a`` (at most eight) and compares the four that the
   window candidate rule names. It stalls the stream only when its line has many more runs
   than line ``y`` in the same region.
6. The reduction keeps, for each run, the smallest gap and the smallest width over
   ``k = 0`` and the six lanes, with ties going to the smallest ``k``. The record logic
   then forms the gap, width and vertical width records and, at the end of the line, the
   line record with its defect count. Records enter the 256-record FIFO, and the walk
   waits only when the FIFO is nearly full.

The run buffers rotate by one buffer at each line, so line ``y`` is written while the
other six hold lines ``y-1`` to ``y-6``. The label tables swap at each line. The cut
columns of the six window lines are kept in registers.

Budget and overrun cut
~~~~~~~~~~~~~~~~~~~~~~

The worst ordinary line puts all its runs at the east end, so its first run is extracted
near beat 1,024. Its walk then ends about 1,024 + 1,024 = 2,048 cycles after its first
beat, which is about 900 cycles into the next slot. The next line's runs are extracted by
then, and a walk of at most 1,024 steps is 126 cycles shorter than a slot, so the walk
catches up and never falls further behind. Records of such a line leave about 1,030
cycles after its last pixel word, plus the few cycles of the reduction pipeline, the FIFO
and the output register. That is about 1,100 cycles against the 2,400 allowed.

The input stage starts to overwrite the line buffer of line ``y`` at the first beat of
line ``y+2``, 2,300 cycles after line ``y`` began. The token FIFO is short, so the
extractor can be ahead of the walk by a few runs only, and a line whose walk has not
nearly finished by then is cut. The extractor stops where it is, the line keeps its cut
column and the line record carries ``overrun``. The worst ordinary line leaves about 250
cycles of lane stalls before this cut. Only window lines that differ strongly in run
density from region to region use them up, as in the review's case with line ``y-3``
dense in columns 0 to 1,023 and line ``y-4`` dense in columns 8,192 to 9,215.

Alias table
~~~~~~~~~~~

The alias table has 32 entries, and an entry lives seven lines, so the table holds the
joins and renewals of seven lines up to 32. Each entry costs about 440 cells. The linker
compares its labels four ways in its one-cycle loop, and each lane compares the entering
run's label with every *from* label (``bw_alias`` alone is 6,851 cells, and a lane's
match about 1,200). Ordinary pictures make far more joins than 32. A comb makes one per
finger on the line of its bar, and a crosshatch at a 64-pixel pitch makes one for each
of its 256 cells on the line where its traces first cross. The specification therefore
lists the overflow as a known limit.

Writing each run's resolved label back into its run buffer as the run leaves a lane's
tail would let entries die within about two lines instead of seven, but it does not
remove the need for them. A join can name a label that window runs outside every tail
still carry, for example the ends of branches that no run of line ``y-1`` continues. A
lane meets such a run later in the line, at up to one run a cycle, and must then resolve
a label joined earlier in that line. In a picture of 60 nested arches whose right legs
end four lines above a bar that closes their left legs, the bar makes 59 joins between
columns 1,000 and 1,473, and the right legs reach the lanes near column 8,500, after all
of them. Read with their own labels, they give a false gap to each run that hangs from
the bar beside them. A line can make up to 511 joins, so a table that never overflows
needs a lookup in every lane into about 512 joins a cycle, or six read ports on
512-entry maps of the line's classes, about 60,000 cells. That does not fit the outline,
and no memory of the fixed list has a spare port for it.

Memories
--------

=====================  ================================  =========================================
instances              macro                             use
=====================  ================================  =========================================
``lb0``, ``lb1``       RM_IHPSG13_1P_512x32_c2_bm_bist   binary line, ping-pong, word ``w`` holds
                                                         beat ``2w`` in bits 15:0 and beat
                                                         ``2w+1`` in bits 31:16
``rb0`` to ``rb6``     RM_IHPSG13_1P_512x64_c2_bm_bist   run records by run index, six window
                                                         lines and the line being written
``lt0``, ``lt1``       RM_IHPSG13_1P_512x16_c2_bm_bist   labels of line ``y-1`` (read) and of
                                                         line ``y`` (written) by run index
``rf_lo``, ``rf_hi``   RM_IHPSG13_2P_256x32_c2_bm_bist   record FIFO, bits 31:0 and 63:32 of 256
                                                         records, written on port A and read on
                                                         port B
=====================  ================================  =========================================

A run buffer word holds one run record:

=======  ==========  ===============================================
bits     field       value
=======  ==========  ===============================================
13:0     start       start column
27:14    end         end column
43:28    label       label given by the linker
47:44    t           stack height, 1 to 15
48       clear       clear bit of the vertical width rule
53:49    length      run length, saturated at 31
63:54    unused      written as 0
=======  ==========  ===============================================

Each macro sits in its wrapper with ``A_DLY`` (and ``B_DLY``) tied to 1, the mask pins
tied to all ones, and a read register right at its data pins. The clock-to-output of the
macros is 6.4 to 6.6 ns in the slow Liberty (1.08 V, 125 C). With the 5% late derate and
0.25 ns of uncertainty, 8.695 - 6.6 x 1.05 - 0.25 = 1.5 ns remain, and the register's setup
leaves about 1.3 ns for the wire. No logic may therefore sit between an SRAM output and
its first register, and the crossbar adds a register of its own in front of the lanes.

The slow Liberty asks for about 0.85 to 1.0 ns of hold at the address, data and control
pins at ordinary slews. We estimate that a register a short wire away arrives after 0.2
to 0.4 ns, so it misses hold by 0.6 to 0.8 ns. The trial netlist drives 1,502 SRAM input
pins from logic, the BIST ports included, and we budget about one delay cell for each of
them in the channels and in the cell count. Hold has not been run yet, so this estimate
is still open. The fast corner of the macros is characterized at -55 C, not at the
-40 C of the standard cells, so the macro figures at the fast corner are the nearest that
the kit provides.

Clocks, resets and modes
------------------------

=================  ===============  ================  ==============  ==========================
clock              port             ``func`` period   ``shift``       domain
=================  ===============  ================  ==============  ==========================
``clk``            ``clk``          8.695 ns          40 ns           everything but the
                                    (115 MHz)                         register file
``s_axil_aclk``    ``s_axil_aclk``  17.39 ns          40 ns           AXI4-Lite slave and
                                    (57.5 MHz)                        register file
=================  ===============  ================  ==============  ==========================

Both clocks come from one source and rise together at the block pins. Paths between them
are timed at 8.695 ns, and nothing is synchronized. The two clock trees are balanced at
the interface registers, where the register file's outputs are read by ``clk`` logic and
the counters and BIST status are read by the register file.

==================  ================  ======================================================
reset               domain            effect
==================  ================  ======================================================
``rst_n``           ``clk``           registered once at the top, so the datapath, alias
                                      table, record FIFO control, counters and BIST
                                      controller enter reset one cycle after ``rst_n`` is
                                      sampled low, and ``pix_tready`` stays a plain register
``s_axil_aresetn``  ``s_axil_aclk``   register file back to its reset values, AXI4-Lite
                                      channels quiet, the datapath runs on
BIST run            ``clk``           the datapath is held in reset while BIST runs, but
                                      not the BIST controller, the register file, the
                                      counters or the fail bits
==================  ================  ======================================================

Both resets are synchronous, active low and timed as inputs.

=========  ==============  =============  ==============  ====================================
mode       SDC             ``scan_en``    ``test_mode``   what is timed
=========  ==============  =============  ==============  ====================================
``func``   ``func.sdc``    0              0               the function and memory BIST
``shift``  ``shift.sdc``   data input     1               scan shift through the chains,
                                                          ``scan_en`` at every scan flop, and
                                                          capture at the shift rate
=========  ==============  =============  ==============  ====================================

In a scan test the tester sets ``test_mode`` to 1 before the first shift and keeps it
there until after the last capture, and it drives ``scan_en`` to 1 for each load and to
0 for each capture. ``shift.sdc`` therefore holds ``test_mode`` at 1 by case analysis and
times ``scan_en`` as a data input of ``clk`` with 40% of the 40 ns clock (16 ns) outside
the block, like every other port in that mode. The tree of ``scan_en`` into the scan
enable of each of the 11,985 scan flops is then timed for setup and hold. The Liberty
checks at a scan flop's D input carry no condition on its scan enable, so the
functional paths are timed in ``shift`` as well, as a capture at 25 MHz uses them. A
capture at speed is not timed.

With ``test_mode`` at 1 the test enable of every clock gate (``test_mode | scan_en``) is
constant, so no sign-off mode times ``scan_en`` into the clock gates. That path matters
only while ``test_mode`` is 0, and in functional use ``scan_en`` is then 0 as well.

The flow itself reads ``flow.sdc``, the functional constraints with ``scan_en`` and
``test_mode`` left free, so that the scan paths also get hold repair and the trees into
the clock gates are built too. In that file only, paths from the two pins have a setup
multicycle of three ``clk`` cycles (26.085 ns). The cycles are counted on ``clk``, the
launching clock (``-start``), so paths into ``s_axil_aclk`` flops get the same three,
and the hold check stays at the launch edge (``-hold -start 2``). Three cycles less the
3.48 ns input delay and the 0.25 ns uncertainty leave 22.36 ns, a little less than the
23.75 ns that ``shift`` gives ``scan_en``. The exception is true only while every value
of the two pins lasts at least three ``clk`` cycles, and the testbench's port checks
assert that in every run. The testbench holds both pins at 0, so the assertion guards
any run that drives them. ``shift`` carries no exception. The slack figures of run
``flow_i`` were taken with ``scan_en`` held at 1 in ``shift``, so they do not cover it,
and its first sign-off figure will come from the next run on a routed database.

Ports
-----

Inputs are driven by ``sg13g2_buf_4`` and outputs load 20 fF. The external delay is the
part of the period taken outside the block. The last column is what is left inside after
the 0.25 ns setup uncertainty.

==============  =====  ===============================================  ========  ========
interface       edge   ports                                            external  left
==============  =====  ===============================================  ========  ========
pixel input     west   ``pix_tdata[15:0]``, ``pix_tvalid``,             5.65 ns   2.80 ns
                       ``pix_tlast``, ``pix_tuser``, ``pix_tready``
defect output   east   ``dfx_tdata[63:0]``, ``dfx_tvalid``,             3.9 ns    4.55 ns
                       ``dfx_tlast``, ``dfx_tready``
AXI4-Lite       south  ``s_axil_aw*``, ``s_axil_w*``, ``s_axil_b*``,    8.7 ns    8.44 ns
                       ``s_axil_ar*``, ``s_axil_r*``,
                       ``s_axil_aresetn``
test, control   south  ``scan_en``, ``test_mode``, ``scan_in[7:0]``,    3.48 ns   4.97 ns
                       ``scan_out[7:0]``, ``mbist_start``,
                       ``mbist_done``, ``mbist_fail``, ``rst_n``
clocks          south  ``clk``, ``s_axil_aclk``
==============  =====  ===============================================  ========  ========

The pixel budget is 8.695 - 5.65 - 0.25 = 2.8 ns, which is enough only for a register at
the west pins with nothing in front of it. The input register therefore sits beside the
pixel pins, and the first logic of the input stage is one cycle later. ``pix_tready``
and every ``dfx_*`` output come straight from a register at their edge. The AXI4-Lite
budget is taken from the 17.39 ns period of ``s_axil_aclk``. The test pins have 40% of
the ``clk`` period, which is 3.48 ns. In ``shift`` every port has 40% of 40 ns, which
leaves 23.75 ns.

Floorplan
---------

Outline
~~~~~~~

The outline is a 3:2 rectangle whose free area, the core less the SRAMs and their 20 um
halos, is 53% used by the standard cells. The floorplan script computes it from the
synthesized cell area, and the figures here are those of the trial placement run at
depth 6.

===================================  =====  =====================  ====================
macro                                count  size with halos (um)   area (mm²)
===================================  =====  =====================  ====================
RM_IHPSG13_1P_512x64_c2_bm_bist      7      824.48 x 231.34        1.335
RM_IHPSG13_1P_512x32_c2_bm_bist      2      456.64 x 231.34        0.211
RM_IHPSG13_1P_512x16_c2_bm_bist      2      276.80 x 231.34        0.128
RM_IHPSG13_2P_256x32_c2_bm_bist      2      742.83 x 176.97        0.263
total                                13                            1.937
===================================  =====  =====================  ====================

The synthesized cells, with the tie cells grouped and the synthesis buffers removed,
take 1.175 mm², so the core needs 1.175 / 0.53 + 1.937 = 4.155 mm². The script keeps
the die at 3:2 with a core margin of 24 sites (11.52 um) at the sides and three rows
(11.34 um) at the top and bottom, and rounds the height up to 0.02 um. That gives a die
of 2,524.92 by 1,683.28 um (4.250 mm²) and a core of 2,501.76 by 1,659.42 um, whose free
area of 2.214 mm² is 53.1% used. This is the outline at RTL freeze. It stays fixed when the
RTL changes later, so the floorplan stage takes the die size from the flow settings and
prints the share of the free area that the synthesized cells take, which the floorplan
check holds at 52.5% or more.

Later stages add cells to the same free area, and the floorplan check holds each stage
to a bound. At placement, scan replaces every flop by its larger scan twin and the
repair adds buffers, which took the 53.1% to between 65.9% and 68.4% in the runs so far,
and the bound is 72%. From the clock tree on, the flow adds three kinds of cells whose
size follows from the netlist rather than from the placement:

=========================  ======================================================  ========
cells                      size                                                    budget
=========================  ======================================================  ========
clock trees                12,001 clock pins in clusters of at most 8, each        5.0%
                           cluster behind one buffer, with the trunks above them;
                           108,693 um² in run ``signoff_eco``
hold buffers               about one delay cell for each of the 1,502 SRAM input   2.0%
                           pins that logic drives, and the short scan paths;
                           38,456 um² in run ``signoff_eco``
antenna diodes, ECO        one diode cell on each long net that breaks the ratio,   1.0%
                           and the ECO's resized and added cells; 6,592 um² of
                           diodes and 2,841 um² of other ECO cells in run
                           ``signoff_eco``
=========================  ======================================================  ========

The bound on the final database is therefore 72% + 8% = 80% of the free area. A
database over it has more cells than these stages account for, and the cause is
looked for in the stage that added them. Whether the region routes at that density is
judged at global route, where any overflow stops the flow.


Macros
~~~~~~

The run buffers stand in a west column, and ``rb6`` and the FIFO pair in an east
column, each column 824.48 um wide with its halos. Macros in a column are placed in
pairs that face each other across a channel, one R0 with its pins down over one MX with
its pins up. A run-buffer pair sends about 220 nets along its 130 um channel. The halos
keep cells out of the channel's outer 20 um on each side but not wires, so the 130 um
between the macros gives about 310 horizontal tracks on each of Metal3 and Metal5 at
their 0.42 um pitch. The first placements used 80 um, and the 40 um of cell rows between
the halos filled to about 100% with the SRAMs' read registers, BIST collars and hold
buffers. At 110 um the same netlist came out of global routing with 0.3 ns better setup
slack, and the overflow that was left lay on Metal3 and Metal5 in the channels. 130 um is
as much as the core's height allows, and it took the overflow after the global-route
stage's repair from 422 to 205 tracks (trials C3 and C5 in
``runs/floorplan_rows.rst``). Every channel opens onto the central spine, 2,501.76 - 2 x 824.48 =
852.80 um wide, which holds the line buffers, the label tables and most of the logic.

::

              north: VDD and VSS taps at 1/6, 1/2 and 5/6 of the width
           +-------------------+-------------------------+-------------------+
           | rb0 (R0)          |  lt0 (R0)   lt1 (R0)    | rb6 (R0)          |
           |   channel         |                         |                   |
           | rb1 (MX)          |  linker, alias table,   |                   |
           |                   |  crossbar, lanes        |  standard cells   |
           | rb2 (R0)          |  lb0 (R0)               |                   |
   pix --> |   channel         |    channel              |                   |
           | rb3 (MX)          |  lb1 (MX)               |                   |
           |                   |  input, extractor,      |                   |
           | rb4 (R0)          |  registers, BIST        | rf_hi (R0)        |
           |   channel         |                         |   channel         | dfx -->
           | rb5 (MX)          |  reporter               | rf_lo (MX)        |
           |  standard cells   |                         |                   |
           +-------------------+-------------------------+-------------------+
              south: AXI4-Lite, test pins, clocks, resets; taps at 1/4 and 3/4
                  824 um                  853 um                   824 um

The picture shows each unit near the memories and pins that it uses. The floorplan sets
no placement regions, so the placer puts each cell by its connections and timing.

The west column holds ``rb0`` to ``rb5`` in three facing pairs from the top, ``rb0``,
``rb2`` and ``rb4`` in R0 over ``rb1``, ``rb3`` and ``rb5`` in MX. A pair with its
channel and outer halos is 2 x 191.34 + 130 + 40 = 552.68 um tall, so the column is
1,658.04 um of the 1,659.42 um core. The east column has ``rb6`` at the top in R0, facing the open middle
of the column. The FIFO pair closes the column's south end, ``rf_hi`` in R0 over ``rf_lo``
in MX, across a 195 um channel (1.5 times the run buffers') that holds the record buffers, the skid buffer and the two
BIST collars. With the pair further north, the placer put the reporter in the open corner
below it, every record bus crossed ``rf_lo``, and global routing overflowed there
(runs/trial_cts_grt.rst). At the south end nothing lies beyond the pair.

In the spine, ``lt0`` and ``lt1`` stand side by side at the top, both in R0, so their
pins face the linker below them and its one-cycle loop stays short. ``lb0`` in R0 over
``lb1`` in MX form a facing pair in the middle of the spine, level with ``rb2`` and
``rb3``.

Pins
~~~~

==============================  =====  =============================================  ======
pins                            edge   place on the die                               layer
==============================  =====  =============================================  ======
pixel input                     west   y 776.74 to 906.74 um, the ``rb2`` and         Metal3
                                       ``rb3`` channel
defect output                   east   y 168.31 to 363.31 um, the FIFO channel        Metal3
clocks                          south  x 1,242.40 to 1,282.40 um, mid-spine           Metal2
AXI4-Lite, test, BIST, resets   south  x 836.00 to 1,688.80 um, the spine's width     Metal2
==============================  =====  =============================================  ======

Every input and output port meets one buffer at its pin, put in by the placement stage,
so the block's port timing does not depend on where its logic lands. The pixel pins, the
``rb2`` and ``rb3`` channel and the line buffers' channel lie at one height, so the input register sits beside the pins and its words run straight east to
``lb0`` and ``lb1``. The defect pins sit at the FIFO channel, next to the output register.
No signal crosses a column, because the SRAMs block Metal1 to Metal4 and the grid takes
Metal5 and TopMetal1 above them, so every net between the columns goes through the spine
or around the open ends of the columns. Signals and clock nets may also use TopMetal1,
the only layer that carries a net north to south over an SRAM. Clock nets capped at
Metal5 crossed the SRAMs on Metal4 between the SRAMs' own obstructions and overflowed
there (``runs/grt_capacity.rst``). Clock nets stop at TopMetal1. Signal nets may also
use TopMetal2, which adds about 16 west-east tracks across each 130 um channel mouth of
the column, where Metal3 and Metal5 alone came out 2 to 4 tracks short after the repair
at global route (``runs/flow_h.rst``). TopMetal2 wires must stand 5 um from the 12 um
straps where they run beside them for over 50 um (TM2.bR in the kit's DRC deck), and the
signal wires of run ``route_first`` broke that rule 66 times. So the grid stage puts a
routing obstruction 3 um wide along each side of every TopMetal2 supply shape, and a wire
at the layer's 2 um spacing from it then stands 5 um from the strap.

Shared nets and the revision under way
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The column does not route as it stands. A net that the run buffers share, and any cone
that the placer spreads over two channels, has to cross an SRAM, and global route
overflows at the column's east side (``runs/column_crossings.rst``). Each SRAM wrapper
therefore gets its own driver on the nets that several wrappers share (write data,
address, enables and BIST). After global placement the placement stage takes out each
such net's buffer tree and puts one ``sg13g2_buf_4`` in front of each wrapper's pin
band, driven from the net's root, so that no branch runs from one band to the next. On
this netlist that is 139 nets and 716 buffers. Global route still overflows with it, by
422 tracks after the stage's repair (trial C3), nearly all on Metal3 and Metal5 in the
channels of ``rb2`` and ``rb3`` and of ``rb4`` and ``rb5``. With the SRAM grid's Metal5 straps halved, clock
nets allowed onto TopMetal1, no router reduction above Metal3 and a quarter on Metal3,
the global route of the column after its clock tree has no overflow (trial G9,
``runs/grt_capacity.rst``); its setup, -0.602 ns at the slow corner, is not yet within
the 5% that detailed routing waits for.

A floorplan in rows was designed as the alternative, with every SRAM's pin band facing
one open region: three run buffers along the north edge with their pins down, two at
the ends of the south edge with their pins up, the line buffers and the FIFO pair as
facing pairs at the west and east edges, and the last two run buffers back to back in
the middle (``runs/trials/floorplan_rows.tcl``). Its trials did not route either
(``runs/floorplan_rows.rst``). With the label tables beside the line buffers, the SRAMs
of the middle band took 92% of its width, and global route overflowed by 15,801 tracks in
the two 100 um corridors between the north and south halves. With the label tables in
the south row, the corridors widened to 239 um, and the placed database routed with 45
tracks of overflow, but the placer packed the north half, which four run-buffer bands
face, so densely that the clock tree could not be placed legally at the core's ends.
With the tree placed (trials R10 to R13), the global route after the clock-tree stage
overflowed by 2,974 tracks or more. The column stays in
the flow until an arrangement passes global route after its clock tree.

Hot regions at placement
~~~~~~~~~~~~~~~~~~~~~~~~

Two windows filled about 80% of their rows after the clock tree while the free area as a
whole filled about 75%: the pixel channel between ``rb2`` and ``rb3``, and the rows under
``rb6``'s pin band, where ``u_link.u_alias`` and its gated clock trees stand. During global
placement each window carries a partial blockage at 80% density, which the placer fills
with dummy cells, and the blockages are removed before legal placement. In run
``flow_f`` the rows under ``rb6`` then filled 60% after placement and 67% after the tree,
and the router left no marker there (295 in run ``flow_e``). The pixel channel filled
55% and 60%, but the route over the column got worse (``runs/flow_f.rst``), and
without that window the same flow's global route overflowed by three tracks at the
channel's mouth (run ``flow_g``). The channel's mouth carries every net between the
channel and the spine within a track of its capacity, which is one more reason for the
floorplan in rows.

TopMetal1 tracks follow the LEF's pitch of 3.28 um. On the platform's 2.28 um two 1.64 um
wires stand 0.64 um apart, so the detailed router can use only one track in two, while
global route counted all of them. Over the column that sent nets across the SRAMs on
TopMetal1 tracks that did not exist, and they came back as Metal4 over the SRAMs' supply
(run ``flow_f``). With true tracks the pixel channel's mouth is the limit: in run
``flow_h`` global route ended 4 tracks over there (``runs/flow_h.rst``). TopMetal2,
now open to signal nets, gives the mouth about 16 more west-east tracks, and run
``flow_i`` routed globally with no overflow (``runs/flow_i.rst``).

Power grid
----------

=============  ===========  =========================================================
layer          direction    straps
=============  ===========  =========================================================
Metal1         west-east    0.44 um rails along the standard-cell rows
Metal5         west-east    2 um straps at a 40 um pitch per rail over each SRAM,
                            crossing the SRAMs' Metal4 supply pins (``VDDARRAY``
                            joins ``VDD``)
TopMetal1      north-south  6 um straps at a 90 um pitch per rail over the whole core
TopMetal2      west-east    12 um straps at a 90 um pitch per rail over the whole core
=============  ===========  =========================================================

The Metal1 rails connect to TopMetal1 through via stacks three cuts wide, which leave
Metal2 to Metal5 open under the rest of each strap; the SRAM straps connect to the
Metal4 pins below and to TopMetal1 above, and TopMetal1 connects to TopMetal2. VDD and
VSS straps alternate on each layer, 45 um apart on TopMetal1 and TopMetal2.

Supply enters only at five taps per rail, where the chip's TopMetal2 stripes meet the
block. The chip's stripes reach the block on TopMetal2, which is also the layer of the
block's west-east straps, and there is no higher layer to cross on. On this grid the
outermost strap is VSS at both the north and the south edge, so a VDD stripe coming in
from either edge must pass a VSS strap. Each tap is therefore a 12 um wide TopMetal2 pin
that runs from the outermost strap of its own rail to the die edge, where the chip's
stripe lands on it. Where a VDD tap passes the outermost VSS strap, that strap is cut
32 um wide around the tap, 10 um clear on each side, and its two halves are joined under
the cut by a 52 um TopMetal1 bridge with a TopVia2 array at each end. The rails' taps
have their own places, 45 um apart: each tap stands over the nearest TopMetal1 strap of
the other rail, so a bridge lies on its own rail's TopMetal1 strap and clear of the
other rail's. The sign-off command feeds each rail at its block pins.

At the mouth of each dead-end channel in the west column (the last 45 um before its open
end), the TopMetal1 strap keeps its TopVia2 arrays but has no via stacks down to the rails
inside the channel. The stacks' landing pads took about 30 of the mouth's 616 west-east
tracks on Metal3 and Metal5. The rails there are fed by the same rail's straps 90 um to
either side, which by estimate doubles the current in the rail beside those stacks. The IR-drop and
current-density checks have not yet run on this grid.

=====  ======  ================  =================================  ===================
rail   edge    planned x         x on this die (um)                 cut strap
=====  ======  ================  =================================  ===================
VDD    north   1/6, 1/2, 5/6     381.90, 1,281.90, 2,091.90         VSS at y 1,645.05
VSS    north   1/6, 1/2, 5/6     426.90, 1,236.90, 2,136.90         none
VDD    south   1/4, 3/4          651.90, 1,911.90                   VSS at y 25.05
VSS    south   1/4, 3/4          606.90, 1,866.90                   none
=====  ======  ================  =================================  ===================

The floorplan check fails when a tap's path from its pin to the die edge crosses a
TopMetal2 shape of the other rail, or when a tap is more than 45 um from its planned x.

The limit is 2% static drop per rail at 1.25 times the peak-load power. Static drop is
linear in current, so this is 2% / 1.25 = 1.6% at the peak-load power that the sign-off
simulates, about 19 mV of the 1.2 V supply. Current density must stay under 70% of the
technology LEF's DC limit on every strap and via at 1.25 times load, and the project's
own script judges it from the sign-off's current files.

The taps limit first. At the 89.8 mW that run ``signoff_eco`` measured at peak load, a
rail carries about 75 mA, or 94 mA at 1.25 times load, which is about 19 mA per tap if
the five share it evenly. A 2 um TopMetal2 strap is 150 squares over 300 um, or 2.2 ohm
at 0.0145 ohm per square, and with 20 mA drawn off evenly along it, it drops 22 mV, more
than the whole block budget. We therefore make every TopMetal2 strap 12 um wide, as wide
as a tap, so that a tap can land on the outermost strap of its rail at any x. Over
300 um that strap is 25 squares and drops 3.6 mV under the same load. At 70% of the
LEF's 16 mA/um it carries 134 mA, several times the tap current. The TopVia1 and TopVia2
arrays are filled at every strap crossing by the grid generator, and the bridges' arrays
are copies of those.

Scan
----

Scan is inserted in the flow. The scan stage replaces every flop with its scan twin on
the bare floorplan, before the grid is built. After global placement the scan flops are
stitched by location into eight chains from ``scan_in[7:0]`` to ``scan_out[7:0]``. Each
clock's flops are walked in 40 um bands from south to north, alternately east and west,
with the ``s_axil_aclk`` flops first, so that only one chain passes from one clock to the
other. At that point a lockup latch (``sg13g2_dllrq_1``, open while ``s_axil_aclk`` is
low) holds the last register-file bit until the next ``clk`` edge. The SRAMs are not in
the chains, since memory BIST tests them.

=====================================  ====================
quantity                               trial placement
=====================================  ====================
scan flops                             11,985
chains                                 8
chain length                           1,499 (one chain),
                                       1,498 (seven chains)
lockup latches                         1
=====================================  ====================

The 199 clock gates are ``sg13g2_slgcp_1`` inside ``bw_clock_gate``, with their test
enable driven by ``test_mode`` or ``scan_en``, so every gate is open during shift.
The gate is the weakest driver in its tree, so once the tree is built, a gate whose
output reaches its tree's root buffer over more than 50 um moves beside that buffer
(``flow/cts.tcl``); its enable, which is data, takes the longer wire instead. Shift
runs at 25 MHz on both clocks, with ``scan_en`` and ``test_mode`` at 1.

Memory BIST
-----------

``bw_mbist`` runs March C- with a solid and then a checkerboard background on all 13
memories at once, one access per cycle, through their BIST ports on ``clk``. March C- is
10 accesses per word, so the two backgrounds take 2 x 10 x 512 = 10,240 cycles, plus the
idle cycles around each change of ``A_BIST_EN`` and the collar pipeline. A run takes about
89 us. The 256-word FIFO memories skip the upper half of each element and wait.

Each wrapper has a three-stage collar: a request register that drives the ``A_BIST_*``
pins, the read register shared with the function, and a compare register that sets the
memory's sticky fail bit. The expected value travels with the read through the pipeline,
so the compare never sits in the SRAM output path. With the invert bit set, every compare
expects inverted data, so a testbench sees all 13 fail bits set on good memories.

A run is requested by the register or by the ``mbist_start`` pin and is taken at a line
boundary once no output transfer is pending. From then on the datapath is held in reset,
the queued records are discarded and counted, and ``pix_tready`` and ``dfx_tvalid`` stay
low. Afterwards the datapath starts empty and waits for ``pix_tuser``.

Verification
------------

The Python model in ``model/`` is the executable form of the specification, and its unit
tests cover each rule at its limit. The top-level testbench compares the block's records
with the model's for each case in ``tests/cases/`` and has twelve runs.

=================  =========================================================================
run                content
=================  =========================================================================
``peak``           512 runs on every line at the line pitch, the power workload, prints
                   ``FIGURE line_cycles`` and ``FIGURE report_latency_cycles``
``random``         random traces with defects against the model
``shapes``         U and inverted U, thin horizontal traces, 2-line neck, corner contact,
                   45° traces, defects at every dy, one-pixel bump, tall pad
``dense``          stripes at 2 px pitch, 512 runs in the east half behind a blank west
                   half, a 45° bus of 512 traces in the west half, with no overrun
``overflow``       lines of 600 runs with copper beyond the cut, 512 and 513 runs
``overrun_r8``     window lines dense in different regions, overrun flag and count, no
                   false record
``alias``          a comb that fits the alias table, then an overflow with its flags
``labels``         label counter wrap and label renewal
``backpressure``   random stalls of ``dfx_tready``
``resets``         each reset alone in mid-traffic, and a transfer in the first cycle after
                   each reset ends
``registers``      every register, the 961 cap, a write and a read in one cycle, counters
``bist``           BIST by register and by pin, mid-traffic under back-pressure, fail bits
=================  =========================================================================
