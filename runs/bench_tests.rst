Bench: known misses, a counter burst and a faulty memory
========================================================

Run ``bench_faults`` is the sign-off command's bench, coverage and mutant checks on the
bench of commit ``4d6bd37``:

    signoff run signoff/bowline_wgc.toml --only design,bench,coverage,mutants -j 3

::

    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        16 of 16 items passed, 208 s
    PASS  coverage     3 of 3 items passed, 216 s
    PASS  mutants      2 of 2 items passed, 688 s

Lines 99.49% and branches 98.99%. Mutants: 28 of 30 caught in all (26 before) and 19 of
20 in control. The model's tests give ``83 passed, 3 xfailed``.

What changed
------------

- The review cases S3, S4 and S6 each have a model test that asserts the right outcome,
  marked as an expected failure with a strict check, and a bench case (``limits`` in run
  ``shapes``, ``renewals`` in run ``labels``). The case files list the records that the
  right outcome has or lacks, and the bench prints a ``KNOWN MISS`` line for each
  difference: 2 in ``shapes`` and 1 in ``labels``. These lines do not fail a run; a
  right outcome met does, since the block then differs from the model. This was seen
  once by flipping the S6 entry in a copy of ``limits.hex``: ``BENCH FAIL``.
- Run ``registers`` ends with 1,100 one-beat lines and reads every counter back after
  ``LINES`` and ``FRAME_ERRORS`` pass 1,023. With one bit of ``FRAME_ERRORS`` inverted it
  read 0x898 against 0x44C.
- A second bench, ``tb/bowline_wgc_fault_tb.sv``, runs memory BIST with one SRAM cell
  held stuck by a ``force`` on the kit model's storage (``+memory=rb4`` and
  ``+memory=lt0``) and once without. It kills the two BIST mutants:
  ``rtl/bw_bist_collar.sv:71`` (``u_rb4.u_collar.request_odd`` stuck at 1) and
  ``rtl/bw_mem_lt.sv:60`` (``u_lt0``'s BIST write enable inverted). The sign-off
  command's bench check lists only the main bench's twelve runs, so it does not judge
  this bench; its runs pass in the coverage build and in the mutant check's runs without
  a mutant.

The bench takes 17 to 24 s for its twelve runs, against 15 s before, and the second
bench about 10 s.

Survivors
---------

Run ``bench_overrun`` is the bench and then the mutant check alone, on the bench that adds
the six-beat burst (the commit after ``464947e``):

    make bench
    signoff run signoff/bowline_wgc.toml --only mutants -j 4

::

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 28 s
    PASS  mutants      2 of 2 items passed, 311 s
            note: survivor 11 (all): rtl/bw_mem_rb.sv:31: u_rb1.write stuck at 0 in '~write', ...
            note: survivor 100 (control): rtl/bw_link.sv:802: 'state == WALK' stuck at 1, ...

Mutants: 29 of 30 caught (28 before) and 19 of 20 in control, as before. The twelve runs
simulate for 10.3 s in all, and the ``registers`` run now ends at 57,814 cycles against
49,768.

==========================  ==================  ====================================
mutant                      before              after
==========================  ==================  ====================================
``rtl/bw_regs.sv:164``      survived            caught by run ``registers``
``rtl/bw_mem_rb.sv:31``     survived            survived, equivalent
``rtl/bw_link.sv:802``      survived            survived, equivalent
==========================  ==================  ====================================

``rtl/bw_regs.sv:164`` inverts bit 2 of the ``OVERRUN_LINES`` address constant. In the
netlist it changes only bits 12:10 of that counter's read, so the counter must pass
1,023. The ``registers`` run now sends a second burst of 1,100 lines back to back, each
of six beats of ``AAAA``. Each line starts in the buffer of the line two before it
while the extractor has not yet delivered any run of that earlier line, so 1,097 of the
lines overrun, each cut at column 1 with no run kept. The burst takes about 8,000
cycles. The bench judges every line record of the burst as it does the one-beat lines
and reads the counters back after it. With the mutant the run fails::

    ERROR cycle 57790: after the six-beat lines: OVERRUN_LINES: register 0x028 reads 0x00000049, expected 0x00000449 (mask 0xffffffff)
    ERROR cycle 57810: after the six-beat lines: unmapped 0x038: register 0x038 reads 0x00000400, expected 0x00000000 (mask 0xffffffff)

In such a burst, lines of one to four beats did not overrun, and lines of 6, 8, 16, 32 and
64 beats did (five beats was not tried).

The other two survivors are equivalent. With ``scan_en`` and ``test_mode`` low, as the
interface requires in functional use, no input sequence makes an output or a register
read differ. The mutant check's proof did not settle either within its time, so both
stay survivors, within the bars of 26 of 30 and 14 of 20.

``rtl/bw_mem_rb.sv:31`` holds ``write`` at 0 in ``rb1``'s functional read, so ``A_REN``
also rises on every write. The kit's model then writes the word through to ``A_DOUT``,
and the collar's read register takes it a cycle later. The memory's content is the
same, so the read register differs only from a write of ``rb1`` until its next read.
Two things use that register:

- The BIST compare uses it only on reads that BIST issued itself, and the datapath is
  held in reset for the whole BIST run, so no functional write comes between.
- Lane k's crossbar register takes it three cycles after the lane fetched from its
  source buffer. That buffer is the one written k lines before, and with k from 1 to 6
  among seven buffers a lane never reads the buffer being written. The access that the
  lane sees is therefore its own read, the same in both designs. Only when the line's
  close rotates the buffers between a fetch and its sample does a lane take another
  buffer's word, and that word is dropped in both designs: no run is absorbed outside
  ``WALK``, the linker leaves ``IDLE`` only when every lane is idle, so the word has
  arrived by then, and ``OPEN`` empties every lane's queue.

``rtl/bw_link.sv:802`` holds ``state == WALK`` at 1 in lane 1's ``target_run``. That
input then also rises in ``IDLE`` and ``OPEN`` when the next line's first run is at the
head of the token queue (in ``FINISH`` and ``CLOSE`` the head is the line end). In lane 1
it acts only through ``absorb`` and ``drop``:

- The linker leaves ``WALK`` only on ``line_done``, which needs lane 1's ``done``:
  nothing left to fetch, nothing in flight and an empty queue. Lane 1 fetches nothing
  more until the next ``OPEN``, so ``absorb`` stays low and no run is passed to the
  linker.
- ``drop`` can shift lane 1's tail, but ``OPEN`` sets the tail count to 0, and a tail
  entry is counted only after an absorb has written it.
- The readiness registers loaded in ``IDLE`` and ``OPEN`` are read only by the a-step,
  which ``fresh`` holds off in the first ``WALK`` cycle. From the next cycle on, both
  designs hold the same state.

A probe built on a copy of the bench, since the bench may not reach inside the design,
counted these cases over the twelve runs. Lane 1 never held a run outside ``WALK``, its
tail was shifted outside ``WALK`` six times (runs ``dense``, ``overflow`` and ``alias``,
twice each), and no lane's crossbar register took ``rb1``'s read register after a write.

A probe outside the bench also found a line that overruns although the specification
names only two dense window lines as a cause. It is listed in the specification's known
limits, and no test holds it yet. The six-beat burst is not that case: its lines overrun
by the specification's rule, since the line two later starts in their buffer before the
extractor has finished them.

Coverage and the gate-level simulation were not run on this bench. In the gate-level
simulation of run ``flow_f`` the ``registers`` run took 23.7 s on the final netlist
(433 us simulated), so the burst's extra 70 us should add about 4 s to each of its four
starts there. That is an estimate.

Memory BIST with a stuck cell
-----------------------------

``make bist-fault`` simulates the RTL (Verilator) with a copy of the kit's single-port
SRAM core, made under ``build/`` at run time, in which one cell is stuck. It runs BIST by
register and reads the status back:

====================================  =========================================================
case                                  result
====================================  =========================================================
no fault                              ``mbist_done after 10249 cycles, mbist_fail 0``,
                                      ``STATUS 0x00000002``, ``MBIST_FAIL 0x0000``
``u_rb3`` bit 37 of word 341 at 1     ``mbist_fail 1``, ``STATUS 0x00000006``,
                                      ``MBIST_FAIL 0x0020``, naming ``u_rb3``
``u_lt1`` bit 0 of word 163 at 0      ``MBIST_FAIL 0x0400``, naming ``u_lt1``
====================================  =========================================================

Each case printed ``BIST FAULT CASE PASS`` and the run ``BIST FAULT PASS``. Built with
the kit's unchanged core, the ``u_rb3`` case failed as it should (``mbist_fail is 0``).
This simulation runs on the RTL only, and only the single-port memories can be given a
stuck cell. The BIST runs of the bench (by register and by pin) pass on the final
netlist in the sign-off command's gate-level simulation of run ``signoff_eco``.
