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

Three mutants survive, each listed with why no test kills it:

- ``rtl/bw_regs.sv:164``, bit 2 of the ``OVERRUN_LINES`` address constant inverted. In
  the netlist it changes only bits 12:10 of that counter's read, which show once the
  counter passes 1,023. One-beat lines do not overrun, so a test would need about 1,024
  dense lines, some 1.2 million cycles and 20 s of simulation, over the bench's budget.
- ``rtl/bw_mem_rb.sv:31``, ``u_rb1.write`` stuck at 0 in the collar's functional read. The
  read register takes write-through data only while ``rb1`` holds the line being
  written, and no lane reads that buffer then; every later read reloads it. No port sees
  a difference.
- ``rtl/bw_link.sv:802``, lane 1's target run outside ``WALK`` (control). A line ends only
  once lane 1 is empty, and lane 1 has nothing to fetch until the next line opens. A
  pattern built to cost cycles gave the same report latency with and without it (1,008
  cycles).

A probe outside the bench also found a line that overruns although the specification
names only two dense window lines as a cause. It is listed in the specification's known
limits, and no test holds it yet.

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
