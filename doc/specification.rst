Bowline-WGC specification
=========================

Bowline-WGC checks copper width and gap on a binarized PCB image, one camera line at a
time. A line of 16,384 pixels arrives as 1,024 beats of 16 pixels. The block stores it,
cuts it into copper runs, labels the runs by connectivity with the line above, and
compares each run against the runs of the six lines before it. A run whose edges lie
closer than the programmed gap or width limit produces a 64-bit defect record, and every
line ends with a line record. The block is flat in IHP SG13G2 at 115 MHz, with 13 SRAMs.

The window depth ``DEPTH`` is 6 lines. The plan allowed 6 to 9 and asked for the depth
that comes nearest the planned 33,000 cells at trial synthesis, and every depth gave
more cells than planned, so the smallest was taken.

This document fixes the function exactly. The Python reference model is its
executable form, and the testbench compares the block's records with the model's.
Ports and registers are in the interface document, and the floorplan, clocks and power
are in the implementation plan.

Image and lines
---------------

Pixel ``x`` of a line is bit ``x mod 16`` of beat ``x div 16``, so ``pix_tdata[0]`` of the
first beat is column 0 and the line runs from column 0 (west) to column 16,383. A pixel
of 1 is copper and a pixel of 0 is background.

A frame starts with a line whose first beat has ``pix_tuser`` set. Lines are numbered
from 0 at that line, modulo 65,536. After reset and after a memory BIST run, the block
ignores lines until it sees ``pix_tuser``.

A line normally ends with ``pix_tlast`` on its 1,024th beat. A line that ends early (a
``pix_tlast`` before beat 1,024) is completed with background. A line without
``pix_tlast`` on beat 1,024 is ended there, and the beats that follow, up to and
including the next ``pix_tlast``, are dropped. Both cases set the line's ``error`` flag
and count in ``FRAME_ERRORS``. ``pix_tuser`` on a beat other than the first beat of a
line is ignored and also counts as an error of that line.

Runs
----

A run is a maximal interval ``[start, end]`` of copper pixels in one line. Runs are
indexed from 0 in order of their start. A line keeps at most 512 runs. A line with more
is *overflowed*: the runs from index 512 on are dropped, the line's ``overflow`` flag is
set, and its *cut column* is the start of run 512. A line that the walk cannot finish in
time is *overrun* (see Line timing) and is cut the same way at the first column that it
did not deliver. An overrun line of more than 512 runs carries both flags, and its cut
column and run count are those of the overrun. Every other line is not cut, and in the
comparisons below its cut column counts as 16,385, so that it never skips a pair. A line
that ends early is completed with background, and the 512-run limit applies to it as to
any line.

Labels
------

Runs of one line and the line above are joined by 8-connectivity: run ``a`` of line
``y`` and run ``b`` of line ``y-1`` touch when ``a.start <= b.end + 1`` and
``b.start <= a.end + 1``. A label is a 16-bit number given to each kept run. The linker
treats the runs of line ``y`` in index order. For run ``a`` it takes the touching runs of
line ``y-1`` in index order:

* The first touching run gives ``a`` its label, ``resolve(b.label)``.
* Each further touching run ``b`` whose ``resolve(b.label)`` differs from the label of
  ``a`` is *joined* to it: ``join(resolve(b.label), a.label)``.
* A run that touches nothing gets a new label: the label counter's value, after which
  the counter increments modulo 65,536. The counter is loaded from ``LABEL_START`` at
  the first line of each frame.

Renewal. When the label that ``a`` takes from its first touching run is old, meaning
``(counter - label) mod 65536 >= 32768``, ``a`` gets a new label ``N`` from the counter
instead and ``join(old, N)`` is made. This keeps a label from being issued again while a
run in the window still carries it.

The alias table has 32 entries, each with a *from* label, a *to* label and the line
number that made it. It is cleared at the first line of each frame, and an entry made by
line ``c`` is freed at the start of line ``c + 7`` (``DEPTH + 1`` lines later), when no
run in the window can carry its *from* label any more. The table therefore holds at most
32 joins and renewals made within seven lines, and ordinary pictures can make more (see
Known limits).

* ``resolve(X)`` is the *to* of the live entry whose *from* is ``X``, else ``X``.
* ``join(F, T)`` rewrites the *to* of every live entry whose *to* is ``F`` into ``T``, and
  writes ``(F, T, y)`` into the free entry with the lowest index. Lookups therefore never
  need more than one step. When no entry is free the join is lost, and neither the new
  entry nor the rewrite is made: this is an *alias overflow* (see Suppression).

Because joins are made between resolved labels, a label is the *from* of at most one live
entry.

Pairs and distances
-------------------

Line ``y`` is the *checked* line, and each run ``a`` of it is compared with:

* its neighbours in line ``y`` (``k = 0``), and
* runs ``b`` of the window lines ``y-k`` for ``k = 1`` to ``DEPTH`` (6), as far as those
  lines belong to the same frame.

Two runs are of the same component when ``resolve(b.label) = a.label``, evaluated with
the joins of every earlier line and of runs ``0`` to ``i`` of line ``y``, where ``a`` is
run ``i``. (Joins that later runs of line ``y`` make do not change the outcome for
``a``.) Distances are squared and counted in pixel pitches. All values below are
integers.

Gap, ``k = 0``. For consecutive kept runs ``a_i`` and ``a_(i+1)`` of line ``y``,
``dx = a_(i+1).start - a_i.end - 1`` (the number of background pixels between them)
and ``d² = dx²``. It counts for both runs, whatever their labels.

Width, ``k = 0``. The run's own length ``L = end - start + 1`` gives ``d² = L²``.

Gap, ``k >= 1``. For runs of different components,
``dx = max(0, b.start - a.end - 1, a.start - b.end - 1)`` and
``d² = dx² + (k - 1)²``. So ``k - 1`` background lines lie between the two runs.

Width, ``k >= 1``. For runs of the same component that overlap in columns, the overlap
is ``O = min(a.end, b.end) - max(a.start, b.start) + 1`` and ``d² = O² + k²``. A 45°
trace whose runs are ``L`` long gives its smallest value near ``k = L/2``, which is
about ``L²/2``, the square of the trace's true width. For ``k = 1`` only, a corner
contact (``b.end + 1 = a.start`` or ``a.end + 1 = b.start``) counts as a width with
``d² = 1``. Runs of one component that neither overlap nor touch at a corner make no
pair.

Window candidates. To keep the lanes small, each lane compares ``a`` with at most four
runs of its line. Let ``p`` be the lowest index with ``b.end >= a.start - 31`` and
``q`` the highest index with ``b.start <= a.end + 31``. The lane keeps the last eight
such runs, so the candidates are runs ``max(p, q-7)`` up to
``min(q, max(p, q-7) + 3)``, and there are none when ``p > q``. Every run that can give
``d² <= 960`` lies between ``p`` and ``q``. When more than four do, the candidates are
the first four of the last eight in reach, and pairs outside them are not seen. This is
a known limit of the design (a wide run under a fine comb).

Cut lines. A pair of ``a`` in line ``y`` and ``b`` in line ``y-k`` (``k >= 1``) is
skipped when ``max(a.end, b.end) + 1 >= cut`` for the smallest cut column among lines
``y-1`` to ``y-k``. Runs beyond a cut may have lost their links, so their labels say
nothing.

Suppression. An alias overflow at run ``i`` of line ``y`` makes the gap pairs with
``k >= 1`` not count for runs ``i`` onward of line ``y`` and for every run of the next
six lines. Those seven lines carry the ``alias`` flag in their line records and count
in ``ALIAS_OVERFLOW_LINES``. Width pairs and ``k = 0`` gaps still count. A frame start
ends suppression, since it clears the table and empties the window.

Records of a run
----------------

For each kept run ``a`` the block finds the smallest gap ``d²`` and the smallest width
``d²`` over all its pairs. Where several pairs give the same value, the smallest ``k``
is reported. Then:

* a *gap record* is made when the smallest gap ``d²`` is below ``GAP_SQ``, and
* a *width record* is made when the smallest width ``d²`` is below ``WIDTH_SQ``.

Both limits are 10-bit register fields (bits 9:0 of the written word, higher bits
ignored) capped at 961: a field value above 961 is stored as 961. A limit of 0 turns its records off. Since a record needs ``d² <= 960``,
no pair with ``dx >= 31`` can make one.

Vertical width
--------------

A horizontal trace two lines thick has long runs, so the rules above never see its
width. It is caught at its bottom edge instead.

Every kept run ``a`` of line ``y`` carries a *stack height* ``t`` (4 bits) and a *clear*
bit, found by the linker from the runs of line ``y-1`` that overlap ``a`` in columns (not
diagonally):

* None overlaps: ``t = 1`` and ``clear = 1``.
* Exactly one run ``p`` overlaps and it covers ``a`` (``p.start <= a.start`` and
  ``p.end >= a.end``): ``t = min(p.t + 1, 15)`` and ``clear = p.clear``.
* Otherwise: ``t = 1`` and ``clear = 0``.
* In every case ``clear = 0`` when ``a.end + 1 >= cut`` of line ``y-1``.

The first line of a frame has ``t = 1`` and ``clear = 1`` on every run. ``t = 15``
means 15 lines or more.

A *bottom span* of a run ``b`` of line ``y-1`` is a maximal interval of its columns that
no run of line ``y`` covers. When line ``y`` is checked, ``b`` makes a *vertical width
record* with ``d² = t²`` if all of these hold:

* ``b.clear = 1`` and ``b.t < 15``,
* ``b.t² < WIDTH_SQ``,
* ``b`` has a bottom span of length ``l`` with ``l² >= WIDTH_SQ``, and
* ``b.end + 1 < cut`` of line ``y``.

The third condition keeps one-pixel bumps on the edge of a wide trace from being
reported, and counting ``t`` through the whole stack keeps a tall pad from being
reported at its bottom edge. A shallow diagonal trace two lines thick has no run that
the line above covers, so it gets ``clear = 0`` or ``t = 1`` from partial overlaps and is
not measured vertically. That is a known limit of the design. Runs of the last line of a
frame have no line below and make no vertical record.

Record formats
--------------

Records are 64 bits and go out on ``dfx_tdata`` as one beat each.

Defect record:

=========  =======  ==========================================================
bits       field    value
=========  =======  ==========================================================
63:62      kind     0 gap, 1 width, 2 vertical width
61:46      line     line number of the run (for vertical width, line ``y-1``)
45:32      start    start column of the run
31:18      end      end column of the run
17:14      dy       ``k`` of the reported pair (gap, width), or ``t`` (vertical)
13:10      zero
9:0        d2       the squared distance
=========  =======  ==========================================================

Line record, the last record of each line, with ``dfx_tlast`` set:

=========  =========  ========================================================
bits       field      value
=========  =========  ========================================================
63:62      kind       3
61:46      line       line number
45:32      cut        cut column when the line is cut, else 0
31:22      runs       number of kept runs (0 to 512)
21         overflow   more than 512 runs
20         overrun    cut by the walk budget
19         alias      gap pairs with ``k >= 1`` suppressed on this line
18         error      line length or ``pix_tuser`` error
17:11      zero
10:0       defects    number of defect records of this line
=========  =========  ========================================================

All records of line ``y`` (its gap and width records, and the vertical width records of
line ``y-1`` found while checking it) come out before its line record, and after the line
record of line ``y-1``. Their order within the line follows the walk and is not part of
this specification, so a checker compares them as a set.

Line timing
-----------

A line slot is 1,150 cycles of ``clk``. The input stage writes each line into one of the
two line buffers (``lb0``, ``lb1``) and keeps, for each group of 16 words (512 pixels),
whether the group is uniform and its value. The extractor scans the line while it
arrives, one 32-bit word per cycle in the cycles that the input stage does not write. It
skips a uniform group whose value continues the present state in one cycle, so blank
and solid regions cost almost nothing.

The linker and the lanes work in lock step on one stream of walk steps. A step either
visits the next run of line ``y-1`` (which the linker needs before the run of line ``y``
that it may touch) or checks the next run of line ``y``, so a line takes at most
``n + m <= 1,024`` steps. Lanes fetch their window runs ahead of the stream and stall it
only when their line is much denser than the checked line in the same region. The walk
of a line can run into the next slot, but the next line's runs are already extracted by
then, so it does not fall further behind.

A line is overrun when the input stage starts writing the line buffer that holds it (two
lines later) while the extractor has not finished it. The extractor then stops at its
present place, and the line's cut column is the start of the first run it did not
deliver, or the first column it did not read. The line record carries the ``overrun``
flag and the line counts in ``OVERRUN_LINES``. The window lines of the peak-load pattern
never overrun. The lines that can are listed under Known limits.

Records leave through a 256-record FIFO (``rf_lo``, ``rf_hi``). When it is nearly full
the walk waits. The defect output is an AXI4-Stream master whose ``dfx_tvalid`` and
``dfx_tdata`` come straight from a register.

Limits written in mid-line take effect from the next line that the walk starts.

Resets
------

``rst_n`` resets everything on ``clk``: the datapath, the alias table, the record FIFO
(its records are lost and not counted), the counters and memory BIST. ``pix_tready`` and
``dfx_tvalid`` come from registers, so they fall at the first edge at which ``rst_n`` is
sampled low. They stay low while it is low and in the first cycle after the edge at which
it is sampled high. The register file keeps its values. Register reads of counters and BIST status
return 0 while the ``clk`` domain is in reset. After reset the block waits for
``pix_tuser``.

``s_axil_aresetn`` resets the register file: limits, ``LABEL_START`` and control bits
return to their reset values, and the AXI4-Lite channels accept nothing while it is low.
From the first edge at which it is sampled low, ``awready``, ``wready``, ``arready``,
``bvalid`` and ``rvalid`` are low until the reset ends. The datapath goes
on, with the new limits from its next line. A BIST request that is pending or running
continues.

Memory BIST
-----------

A BIST run is requested by a write of 1 to ``CTRL.MBIST_START`` or by a rising edge of
the ``mbist_start`` pin. Requests that arrive while one is pending or running are merged
into it. The request is taken at the next line boundary of the input stage once no
output transfer is pending: ``pix_tready`` goes low after the last beat of the present
line, and the reporter presents no new record once ``dfx_tvalid`` has been accepted. For
a line that runs past beat 1,024, the boundary is the ``pix_tlast`` that ends its dropped
beats. A record presented in the two ``clk`` cycles after the request is still sent. The
records still queued are then discarded and counted in ``DISCARDED_RECORDS``.

The run applies March C- (``w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0``) with a
solid and then a checkerboard background to all 13 memories at once, one access per
cycle, through their BIST ports. There is an idle cycle before and after each change of
``A_BIST_EN``. The 256-word FIFO memories finish their elements early and wait. Each
memory's collar registers the request, registers the read data and then compares it, and
a mismatch sets that memory's bit in ``MBIST_FAIL``. The fail bits clear when a run
starts and hold their values after it ends. With ``CTRL.MBIST_INVERT`` set,
every compare expects the inverted data, so every fail bit sets on good memories. The
invert bit is sampled when the request is taken, so it must be written before or with
the request.

``mbist_done`` rises when the run ends and stays high until the next request.
``mbist_fail`` is the OR of the fail bits. While BIST runs, ``pix_tready`` and
``dfx_tvalid`` are low. Afterwards the datapath starts empty and waits for
``pix_tuser``.

Known limits
------------

These are listed here because the function above leaves them out or the block falls
short of it. Three of them are cases of the design review (S3, S4 and S6), and each of
those has a model test that asserts the right outcome and a testbench case that shows the
miss. A fourth (R8) is a limit of the walk, which the model does not have, and its
testbench cases list the lines that it cuts or delays.

* At most four window runs per lane and checked run are compared (window candidates).
* A run reports only its smallest gap and its smallest width, so a second defect along
  one wide run is reported only where another run sees it (S3). In the example, a plane
  lies below two traces that end one and three background lines above it. The plane's
  first line sees the near trace with ``d² = 1`` and the far one with ``d² = 9``, and
  reports only the first. The traces' runs look upwards and never see the plane, so the
  far trace's gap is not reported at all. Model test
  ``test_second_defect_along_wide_run``, testbench case ``limits`` in run ``shapes``.
* The alias table holds at most 32 joins and renewals made within seven lines, and
  ordinary pictures can make more (S4). The overflow then switches off the gap checks
  with ``k >= 1`` for seven lines (see Suppression). In each example below, a pad two
  lines above a stub lies in the suppressed lines, and the stub's gap (``d² = 1`` at
  ``k = 2``) is not reported.

  * A comb of 60 two-pixel fingers at a 6-pixel pitch, closed by a bar, makes its 59
    joins on the bar's line.
  * A 45° crosshatch of 4-pixel traces at a 64-pixel pitch that a frame enters makes a
    join for each of its cells on the line where its traces first cross, 256 across the
    whole line.
  * 40 traces get their labels on the first line of a frame, and 468 new labels a line
    bring all of them to renewal on line 70, where their 40 renewals overflow the table.

  Model tests ``test_comb_of_sixty_keeps_gap_checks``,
  ``test_crosshatch_keeps_gap_checks`` and ``test_renewal_burst_keeps_gap_checks``,
  testbench case ``renewals`` in run ``labels``.
* Widths with ``k >= 1`` do not check the lines between the two runs, so two arms of one
  net can show a width across background (S6). In the example, the arms of a serpentine
  lie three background lines apart and overlap by nine columns, and the lower arm reports
  a width with ``d² = 9² + 4² = 97`` at ``k = 4``. Model test
  ``test_no_width_across_background_between_arms``, testbench case ``limits`` in run
  ``shapes``.
* A shallow diagonal trace two lines thick is not measured vertically, and neither is a
  thin horizontal trace with a bump on its top edge or a notch from above, since a
  partial overlap with the line above clears the *clear* bit.
* Lines of at most 512 runs can overrun, and records can leave later than 2,400 cycles
  after the last beat of their line (R8). A lane takes in and drops one window run a
  cycle, the walk waits until every lane is ready, and the waits of lanes whose lines are
  dense in different regions add up. A line of ``n`` checked and ``m`` visited runs has
  ``1,150 - n - m`` cycles of a slot for these waits, and once its walk is longer than a
  slot, the lines behind it fall back until one is cut. At the end of a frame no later
  line cuts, so the last lines' records leave late. Besides the design review's case R8
  (a line of one-pixel runs over columns 8,192 to 9,215 and one over 0 to 1,023 in the
  window), window lines of 500 to 512 runs that are denser than the checked line in some
  region, such as lines of 8-pixel runs at a 16-pixel pitch followed by 4-pixel runs at
  an 8-pixel pitch, a 45° crosshatch, copper over most of a line followed by one-pixel
  runs at a 2-pixel pitch, or a bus of 8-pixel traces that ends where a second bus
  begins, overrun as well. Testbench cases ``overrun_r8``, ``walk_capped``,
  ``walk_zero``, ``walk_overflow`` and ``walk_latency`` in run ``overrun_r8`` hold these
  images. Their case files list each line that the walk cuts and each line whose records
  leave late, the run prints each of them as a known miss, and a listed line that comes
  whole or in time fails the run.

The model tests of these limits are marked as expected failures with a strict check, so
the model tests pass while the rules above stand and fail once one of the right outcomes
is met.

In the testbench, the block is held to the model's records in these cases as in any
other, so a block that follows the rules passes the run. The case files also list the
records that the right outcome has or lacks. For every difference the run prints a line
that starts with ``KNOWN MISS`` and the review case, then one summary line for the case,
and at its end the number of known limits missed (2 in run ``shapes``, 1 in run
``labels`` and 5 in run ``overrun_r8``). A line that the walk cuts as listed is held to
the model's records of its kept runs, and the lines of the window after it may lack
records of the model, since the lanes skip pairs that span a cut line. These lines do not fail the run. A known limit whose right outcome is met
fails the run, because the block then differs from the model and this list must change.
