Bowline-WGC design review
=========================

The plan was reviewed against the requirements before design work started, by reading
only. Concrete cases were worked through it step by step, its budgets were recomputed,
and only faults that could be shown with a failing case were kept. A second review of the
revised plan added the cases S1 to S6. Trial synthesis then showed that the design is
far larger than planned, and that finding is entered as T1. The floorplan was then
redesigned, and the faults of an intermediate sketch are entered as F1 to F3. The
revised plan was reviewed in the same way by a reviewer who had no part in it, and its
findings are F4 to F6. Three changes that the function's known limits asked for (lanes
that read ahead, a larger alias table, and gap records of every pair with widths across
solid copper) were reviewed the same way before they were built, and their findings are
W1 to W8, A1 and G1 to G4. The table gives each case
with its severity, the fix or the reason for none, and the bench run or flow run that
covers it, and it says where that run has not been made yet. Bench runs are named by
their ``+test`` value, and model tests are the unit tests of the Python model.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - case
     - severity
     - failing case
     - fix or reason for none
     - covered by
   * - R1
     - serious
     - The linker and lane 1 both read the run buffer of line ``y-1`` every cycle, and the
       macro has one port, so the walk would run at half rate.
     - The linker takes the runs of line ``y-1`` from lane 1's window stream.
     - ``peak``, with ``line_cycles`` at most 1,150 and no overrun
   * - R2
     - serious
     - Scanning the stored words came on top of the walk. A 45° bus of 512 traces in one
       half of the line needed about 1,291 cycles against 1,150.
     - The extractor scans each line while it arrives, and a walk may run into the next
       slot, about 900 cycles at most.
     - ``dense`` (runs in one half only), ``peak``
   * - R3
     - serious
     - A horizontal trace two or three lines thick gave no width record, while the same
       trace turned vertical was caught.
     - Vertical width at bottom-edge spans, with the thickness counted from the window
       lines. A shallow diagonal two lines thick stays a known limit of the
       specification.
     - model tests, ``shapes`` (thin horizontal traces, 2-line neck)
   * - R4
     - serious
     - A corner contact between runs on consecutive lines joined two traces with no
       record.
     - A corner contact at ``k = 1`` counts as a width with ``d² = 1``.
     - model tests, ``shapes``
   * - R5
     - serious
     - A 3 px slot was reported in a U but not in an inverted U, because the arms of the
       inverted U already carried one label.
     - Pairs in one line always count as gaps, whatever their labels, and the model uses
       the labels as known when the line is checked.
     - model tests, ``shapes``
   * - R6
     - serious
     - A comb of 20 fingers joining a bar needs 19 joins against 16 alias entries, and the
       lost joins gave false gap records.
     - The table has 32 entries, so a comb of up to 32 fingers fits. On alias overflow,
       gap records with ``k >= 1`` are suppressed for seven lines, which are flagged and
       counted.
     - ``alias`` (a comb that fits, then an overflow with no false record)
   * - R7
     - serious
     - 512 stripes at 2 px pitch put many window runs in reach of each run, and a short
       prefetch stalled the walk for about 1,536 cycles.
     - Each window run is fetched once, and a lane compares at most four candidates of
       its eight runs in reach. The lost pairs under a fine comb are a known limit of the
       specification.
     - ``dense`` (2 px stripes with no overrun), model tests
   * - R8
     - serious
     - Lane stalls add up in lock step. Line ``y-3`` dense in columns 0 to 1,023 and
       line ``y-4`` dense in 8,192 to 9,215 hold the walk for about 1,472 cycles.
     - None in the walk, since decoupled lanes would need about 60,000 flops of queues.
       Such a line is cut at its budget, flagged ``overrun`` and counted, and the
       specification lists it as a known limit.
     - ``overrun_r8`` (flag, count, no false record)
   * - R9
     - serious
     - Labels issued in turn wrap while a long trace still carries an old label, so a new
       dot next to it shares the label and its gap is missed.
     - Labels restart at each frame, and a label 32,768 issues old is renewed through
       the alias table.
     - ``labels``
   * - R10
     - serious
     - BIST started while a record is held by back-pressure dropped ``dfx_tvalid``
       mid-transfer, and after BIST the stored lines and queued records were background
       data.
     - The request is taken at a line boundary with no transfer pending, queued records
       are discarded and counted, and the datapath restarts empty and waits for
       ``pix_tuser``.
     - ``bist`` (started mid-traffic under back-pressure)
   * - R11
     - serious
     - A line of 600 runs is cut near column 9,000. A pour beyond the cut gets a new label
       on the next line, and the lanes report false gaps against its old label.
     - The cut column is kept, the linker links against nothing beyond it, and lanes
       skip pairs that span a cut line.
     - ``overflow`` (copper beyond the cut, no false record)
   * - R12
     - serious
     - The east column needed more height than the core had, and 50 um channels were too
       narrow for the about 216 nets of a run-buffer pair.
     - Six run buffers in the west column, the rest with the FIFO pair in the east, line
       buffers and label tables in the spine, 80 um channels and 20 um halos. At depth 6
       the east column holds only ``rb6`` and the FIFO pair. Global routing later widened
       the channels to 110 um and moved the FIFO pair to the column's south end
       (``runs/route_first.rst``).
     - trial placement run (``runs/trial_placement.rst``), with a clean
       ``check_placement`` and every floorplan target met, and the floorplan check in CI
   * - R13
     - serious
     - With TopMetal2 running west to east, a VSS tap one strap pitch from a VDD tap
       landed on the VDD strap.
     - Each VSS tap sits at the x of its VDD tap, on the VSS strap nearest the edge.
     - sign-off ``grid`` and ``ir`` with the taps as sources, not run yet
   * - R14
     - minor
     - Electromigration was budgeted at the SRAM via cuts, while the taps, at about 25 mA
       each at 1.25 times load, limit first.
     - The tap straps and their TopVia1 and TopVia2 arrays are sized from each tap's
       current.
     - the project's current density script at 1.25 times load, not run yet
   * - R15
     - minor
     - Hold at the SRAM inputs is about 1 ns at the slow corner, so registers next to the
       pins miss it by 0.6 to 0.8 ns on about 1,000 nets (1,502 driven input pins in
       the trial netlist at depth 6, the BIST ports included).
     - About one delay cell per driven SRAM input net is budgeted in the channels and in
       the cell count.
     - hold at the slow corner after placement and in sign-off timing, pending because
       hold has not been run yet
   * - R16
     - minor
     - Gaps were measured one pixel too long, so 3 background pixels gave ``dx = 4``.
     - Distances run edge to edge, so G background pixels make a gap of G.
     - model tests at each limit and one below, ``shapes``
   * - R17
     - minor
     - ``dx`` saturates at 31, so a width limit above 961 flags every wide conductor.
     - Both limits are capped at 961.
     - ``registers``
   * - R18
     - minor
     - Counters on ``s_axil_aclk`` miss one-cycle events of ``clk``.
     - The counters are kept in the ``clk`` domain.
     - counter checks in ``overflow``, ``overrun_r8`` and ``alias``
   * - R19
     - minor
     - Gating the registered ``pix_tready`` with ``rst_n`` needs 9.13 ns of the 8.695 ns
       period.
     - The input logic enters reset one cycle after ``rst_n`` is sampled low, and
       ``pix_tready`` stays a plain register.
     - ``resets``, port budgets in sign-off timing
   * - S1
     - serious
     - The thickness rule reported good copper. A one-pixel bump on the edge of a wide
       trace made a span of thickness 1, and a pad taller than the window counted only the
       window's lines at its bottom edge.
     - Fixed in the specification. The linker counts the stack height through the whole
       stack with a clear bit, and a bottom span must be at least the width limit long.
     - model tests, ``shapes`` (one-pixel bump, tall pad)
   * - S2
     - serious
     - Identical lines of 512 runs behind a blank half-line cost the extractor 256 blank
       words each, about 1,280 cycles a line, and were cut as overrun.
     - Fixed. The extractor passes a uniform 512-pixel group in one cycle.
     - ``dense``
   * - S3
     - serious
     - One record per run hid separate defects. A wide plane under two traces reported
       only the nearer one, and a run with both a width and a gap fault lost one of them.
     - Partly fixed. Each run has its own gap record and its own width record. The
       minimum over a wide run is kept, so a second defect along one run is reported only
       where the other copper's own runs see it, which in the review's case is never.
       This part stays open.
     - model tests and ``random`` for the separate records; the open part by the model
       test ``test_second_defect_along_wide_run`` (expected failure) and case ``limits``
       in ``shapes``, which prints it as a known miss
   * - S4
     - serious
     - Label renewals of many long traces come in one burst on one line, overflow the
       alias table and switch off the gap checks with ``k >= 1`` for seven lines.
     - Still open, listed as a known limit in the specification. A burst needs 32,768
       label issues and many parallel traces in one frame. Joins overflow the table the
       same way on ordinary pictures (a comb of 60 fingers, a crosshatch that a frame
       enters), and a table that never overflows needs a lookup in every lane into up to
       about 512 joins of a line, which does not fit the outline (implementation plan,
       section Alias table).
     - model tests ``test_renewal_burst_keeps_gap_checks``,
       ``test_comb_of_sixty_keeps_gap_checks`` and ``test_crosshatch_keeps_gap_checks``
       (expected failures) and case ``renewals`` in ``labels``, which prints it as a
       known miss
   * - S5
     - serious
     - The chip's TopMetal2 stripes of one rail must cross the block's outermost
       TopMetal2 strap of the other rail to reach a tap, which is a short. Block sign-off
       with ideal sources cannot see it.
     - Fixed in the grid stage. Each tap is a TopMetal2 pin from its own rail's outermost
       strap to the die edge, the rails' taps stand 45 um apart, and the other rail's strap
       is cut where a tap passes it and joined under the cut by TopMetal1. The sign-off
       command feeds each rail at these pins.
     - floorplan check (tap path to the edge crosses no shape of the other rail), seen to
       fail on the grid with taps on the straps; IR drop and ``make em-check`` on the
       new entry
   * - S6
     - serious
     - A width with ``k >= 1`` is counted between two arms of one net across background,
       since nothing checks the lines between them.
     - Still open, listed as a known limit in the specification.
     - model test ``test_no_width_across_background_between_arms`` (expected failure) and
       case ``limits`` in ``shapes``, which prints it as a known miss
   * - F1
     - serious
     - A floorplan sketch with the north row full width and a stack of four SRAMs at the
       east edge below it put the north-east run buffer's pin band 40 um from the top of
       the stack, and the south-east buffer's band under the stack.
     - No SRAM stands in front of another's pin band. Every run buffer's band faces at
       least 300 um of open core.
     - the rows' floorplan check (``runs/trials/check_floorplan_rows.tcl``, open core in
       front of each pin band), seen to fail on the column at 110 um; the rows are not in
       the flow yet
   * - F2
     - serious
     - The same sketch's east stack of two facing pairs rebuilt the column's dead-end
       channels. R0 and MX keep each pin's x, so a shared bus bit sits at the same x in
       every stacked channel, and a route over the SRAM between two channels is shorter
       than one through their mouths.
     - No channels are stacked. The two facing pairs lead from the pixel and defect pins
       to the region, and the last two run buffers stand back to back as an island. The
       shared nets get one buffer per SRAM at its band.
     - the rows' floorplan check (nets that must pass an SRAM, at most 400), seen to fail
       on the column with 585; the comparison at global route in
       ``runs/floorplan_rows.rst``
   * - F3
     - serious
     - A tap pin of one rail at the edge still crosses the outermost TopMetal2 strap of
       the other rail unless that strap is cut or set back.
     - As S5. The outermost strap of the other rail is cut at each crossing and joined
       under the cut by TopMetal1.
     - floorplan check (tap path to the edge), seen to fail on the old grid
   * - F4
     - minor
     - With ``rb5`` and ``rb6`` 4 um apart, their 20 um halos overlapped by 36 um over
       824.48 um, and the free area that sizes the outline counted 29,681 um² twice. The
       synthesized cells then used 52.4% of the real free area, not 53%.
     - The pair stands 40 um apart, so the halos touch, and the floorplan check fails on
       any two SRAMs closer than two halos.
     - the rows' floorplan check (SRAMs closer than two halos, the middle pair's
       spacing), seen to fail on the placed database of trial R2 (4 um apart)
   * - F5
     - minor
     - The west channel's rows hold about 32,000 um², and the input stage with the
       extractor needs about 79,000 um² before scan, so the plan's claim that both sit in
       the channel cannot hold. The spill takes room at the west corridor.
     - The plan places them in and east of the channel's mouth. The corridor's load is
       judged at global route.
     - not covered: trial R2 stopped in the clock-tree stage before global route
       (``runs/floorplan_rows.rst``)
   * - F6
     - minor
     - The linker with its alias table needs about 365,000 um² at the placement density,
       nearly twice the open core in front of the label tables, so it cannot stay by
       their pins and its one-cycle loop spans more than the tables' 277 um.
     - The plan states the spread and times the loop on the placed database rather than
       assuming it short.
     - the linker's paths at the slow corner on the placed database of trial R2: worst
       -0.132 ns (``u_link.step_kind`` to ``u_link.above_due``), the label-table read to
       its register +1.13 ns
   * - W1
     - serious
     - With look-ahead entries alone, a lane still drops one dead run a cycle and only
       against the present checked run, so the 45° crosshatch keeps 261 waits a line and
       lines 10 to 13 are still cut (cycle model of the walk).
     - The lane drops a run that leaves the reach in the step's own cycle.
     - run ``walk_waits``: the crosshatch waits at most 15 cycles a line and no line is
       cut (trial, not landed)
   * - W2
     - serious
     - Window lines of a bus of 8-pixel traces that ends, with 20 traces continuing, and a
       second bus of 490 traces from the next line: lines of 510 runs wait about 377
       cycles each, and line 12 is cut, since ``1,150 - n - m`` leaves 130 cycles.
     - None inside lock step at this cost. The specification's known limit R8 states the
       class.
     - case ``walk_overflow`` in run ``overrun_r8``: lines 8 to 12 of its bus frame are cut,
       listed as known misses
   * - W3
     - serious
     - A deadline cut 1,700 cycles after the last beat does not bound latency, since the
       linker still visits every run of line ``y-1`` after a cut: 2,431 cycles in the
       worst frame of the cycle model.
     - The deadline was left out. Latency at the end of a frame is part of known limit R8.
     - case ``walk_latency`` (its last line, listed as late)
   * - W4
     - serious
     - The proposal left open when probes take the read port, and every reading of it
       cut at least one of the request's images.
     - Probes go out while the lane is not ready, 16 runs apart, and their verdict is
       registered before it flushes the lane.
     - run ``walk_waits``: no image of the request cut (trial, not landed)
   * - W5
     - moderate
     - The latency image repeated over 24 lines waits about 610 cycles a line and falls
       behind until lines 16 to 19 are cut.
     - None inside lock step. Known limit R8.
     - run ``walk_waits``: 21-line frames cut 7 and 13 lines
   * - W6
     - serious
     - The added cells break the placement bound of the outline of RTL freeze.
     - None yet. The change waits for room in the outline.
     - run ``walk_waits``: 72.7% placed against 72%
   * - W7
     - minor
     - A probe at an index at or past the line's run count reads a stale run of the line
       stored seven lines earlier and can skip real runs.
     - Not yet checked in the trial's RTL.
     - not covered
   * - W8
     - moderate
     - A deadline cut turns a latency miss into lost checks of a line of at most 512 runs.
     - The deadline was left out.
     - none needed
   * - A1
     - serious
     - 250 nested inverted U's whose right legs end above no run of the line before a
       plane: the plane's line makes 249 joins, and legs 4,000 columns east meet the
       lanes later in the same line with stale labels, so every lane must resolve any of
       about 250 joins of the line at one lookup a cycle. Holding them takes about 8,000
       flops, more than the outline has room for, and no SRAM of the list has a port for
       a label map.
     - None. The alias table stays at 32 entries, and the known limit S4 states its
       capacity with a comb of 60 fingers, a crosshatch and a renewal burst.
     - model tests ``test_comb_of_sixty_keeps_gap_checks``,
       ``test_crosshatch_keeps_gap_checks`` and ``test_renewal_burst_keeps_gap_checks``
       (expected failures)
   * - G1
     - serious
     - Reporting every gap pair that no touching pair beats, the peak case at limits 400
       and 100 makes 1,534 records on four lines and the ``window`` case up to 1,523, more
       than a slot carries, so lines behind them are cut.
     - Not built into the trial, which lowered the peak case's gap limit. At most two gap
       records a run is the suggested fix.
     - run ``gap_records`` (trial, not landed)
   * - G2
     - serious
     - The added cells break the placement bound.
     - None yet. The trial waits for room in the outline.
     - run ``gap_records``: 61.2% of the free area at synthesis
   * - G3
     - moderate
     - A 45° trace beside a diagonal row of pads: the trace's run is the fifth in reach
       of lanes 1 to 4, so the width check across the lines between finds no cover and
       the trace's width is no longer reported.
     - Not built. Take the cover from all eight runs in reach.
     - not covered
   * - G4
     - minor
     - Vertical traces 3 pixels apart with specks beside them: one gap is reported twice,
       at ``k = 0`` and ``k = 4``, because a run between is not a candidate.
     - Not built.
     - not covered
   * - T1
     - serious
     - At depth 6 the trial netlist has 75,582 cells, about 2.3 times the planned 33,000.
       The walk alone takes about 58,000, mainly for the lanes' four candidate
       evaluators, their label matching against the 32 alias entries and 922 flops of
       queue and tail per lane.
     - None yet. Depth 6 is the smallest allowed, and the finding stands open in the
       README with its figure.
     - trial synthesis and the trial placement run
