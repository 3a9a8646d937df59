Bowline-WGC interface
=====================

This is what a user of the block sees at its ports and registers. The function behind
them (runs, labels, pairs and records) is in the specification.

Clocks and resets
-----------------

================  ====  ==============================================================
port              dir   description
================  ====  ==============================================================
clk               in    core clock, 115 MHz (8.695 ns)
rst_n             in    synchronous reset of the ``clk`` domain, active low
s_axil_aclk       in    register clock, 57.5 MHz, divided from the source of ``clk``
s_axil_aresetn    in    synchronous reset of the ``s_axil_aclk`` domain, active low
================  ====  ==============================================================

The two clocks rise together at the block pins. Every path between them is timed at
8.695 ns and nothing is synchronized. Either reset can be asserted alone (see the
specification, section Resets).

Pixel input (AXI4-Stream slave, ``clk``)
----------------------------------------

============  ====  =====  ===================================================
port          dir   width  description
============  ====  =====  ===================================================
pix_tdata     in    16     pixels ``16*beat`` to ``16*beat+15``, bit 0 first
pix_tvalid    in    1
pix_tready    out   1      from a register
pix_tlast     in    1      last beat of a line (beat 1,024)
pix_tuser     in    1      first beat of a frame
============  ====  =====  ===================================================

``pix_tready`` is high whenever the block can take pixels. It is low during ``rst_n``
and in the first cycle after it, during a BIST run, and from the end of a line at which a
BIST request is taken. It is also low at the end of a line while both line buffers hold
lines that the extractor has not begun. That happens only when the output has been held
or lines come less than 1,150 cycles apart, and such lines may be cut as overrun.
It never drops inside a line otherwise, so the source can send a line every 1,150 cycles
without stalls.

Defect output (AXI4-Stream master, ``clk``)
-------------------------------------------

============  ====  =====  ===================================================
port          dir   width  description
============  ====  =====  ===================================================
dfx_tdata     out   64     one record (formats in the specification)
dfx_tvalid    out   1      from a register
dfx_tlast     out   1      set on the line record, the last record of a line
dfx_tready    in    1
============  ====  =====  ===================================================

Once ``dfx_tvalid`` is high it stays high with the same data until ``dfx_tready`` is
seen, except that ``rst_n`` clears it.

Register interface (AXI4-Lite slave, ``s_axil_aclk``)
-----------------------------------------------------

The ports are ``s_axil_aw*``, ``s_axil_w*``, ``s_axil_b*``, ``s_axil_ar*`` and
``s_axil_r*``, with a 12-bit byte address and 32-bit data. Accesses use the word
address (bits 11:2). The slave takes one write at a time (``awvalid`` and ``wvalid``
together) and one read at a time. Every response is OKAY. Unmapped addresses read 0 and
ignore writes. ``wstrb`` is ignored, so every write writes the whole word.

=======  ======================  ====  ==========  ===========================================
offset   name                    type  reset       fields
=======  ======================  ====  ==========  ===========================================
0x000    ID                      RO    0x42570100  block identifier and version
0x004    CTRL                    RW    0           bit 0 MBIST_START (write 1 requests a BIST
                                                   run, reads 0); bit 1 MBIST_INVERT (compares
                                                   expect inverted data); bit 2 CLEAR (write 1
                                                   clears the counters, reads 0)
0x008    STATUS                  RO    0           bit 0 mbist_busy (requested or running);
                                                   bit 1 mbist_done; bit 2 mbist_fail;
                                                   bit 3 frame_active (``pix_tuser`` seen since ``rst_n`` or the start of the last BIST run)
0x00C    GAP_SQ                  RW    0           bits 9:0, gap limit, capped at 961
0x010    WIDTH_SQ                RW    0           bits 9:0, width limit, capped at 961
0x014    LABEL_START             RW    0           bits 15:0, first label of each frame
0x018    MBIST_FAIL              RO    0           bits 12:0, one per memory: lb0, lb1,
                                                   rb0 to rb6, lt0, lt1, rf_lo, rf_hi
0x020    LINES                   RO    0           line records sent
0x024    OVERFLOW_LINES          RO    0           lines with more than 512 runs
0x028    OVERRUN_LINES           RO    0           lines cut by the walk budget
0x02C    ALIAS_OVERFLOW_LINES    RO    0           lines with the ``alias`` flag
0x030    DISCARDED_RECORDS       RO    0           records dropped when BIST started
0x034    FRAME_ERRORS            RO    0           lines with the ``error`` flag
=======  ======================  ====  ==========  ===========================================

The counters are kept in the ``clk`` domain, count up by one per event, stop at
``0xFFFF_FFFF`` and clear on ``rst_n`` or ``CTRL.CLEAR``, never on a BIST run. The line
counters (``LINES`` and the three flag counters) count a line record when it is sent on
``dfx_tdata``. ``FRAME_ERRORS`` counts a line with the ``error`` flag when its last beat
arrives. Lines before the first ``pix_tuser`` are not stored and not counted. They and the BIST status read 0 while the ``clk`` domain
is in reset.

Test and control pins
---------------------

============  ====  =====  ===================================================
port          dir   width  description
============  ====  =====  ===================================================
scan_en       in    1      scan shift enable
test_mode     in    1      test mode: clock gates open, scan clocks
scan_in       in    8      chain inputs
scan_out      out   8      chain outputs (low until scan is inserted)
mbist_start   in    1      a rising edge requests a BIST run (``clk``)
mbist_done    out   1      BIST run finished, held until the next request
mbist_fail    out   1      OR of the ``MBIST_FAIL`` bits
============  ====  =====  ===================================================

In functional use ``scan_en`` and ``test_mode`` are held low.

Requests that meet
------------------

In the cases with ``rst_n``, the ``clk`` domain is in reset from the edge after the one at
which ``rst_n`` is first sampled low up to the edge at which it is first sampled high,
where the reset ends.

================================================================  ===========================================
case                                                              outcome
================================================================  ===========================================
write and read of one register accepted in one cycle              the read returns the value before the write
write of a limit while a line is being checked                    the walk takes it from its next line
BIST requested by pin and register in one cycle                   one BIST run
BIST requested while a run is pending or running                  merged into that run
BIST requested at the ``clk`` edge at which ``mbist_done`` rises  merged into the run that ends
BIST requested while ``dfx_tready`` holds a record                the record stays valid until taken; BIST
                                                                  starts after it, the queued ones are
                                                                  discarded and counted
``CTRL.CLEAR`` and a counter event in one cycle                   the counter reads 0 afterwards
``rst_n`` alone                                                   registers keep their values; see the
                                                                  specification, section Resets
``MBIST_START`` or ``CLEAR`` written in ``clk`` reset             held by the register file and passed on at
                                                                  the first ``s_axil_aclk`` edge after the
                                                                  reset ends, where it takes effect as a
                                                                  write at that edge would (one BIST run, or
                                                                  the counters cleared)
that write accepted as ``rst_n`` is first sampled low             lost with the reset
``s_axil_aresetn`` while such a write is held                     the request is lost
``mbist_start`` rising in ``clk`` reset                           no BIST run, as for an edge first sampled
                                                                  high as ``rst_n`` is first sampled low. An
                                                                  edge first sampled high in the first cycle
                                                                  after the reset requests a run.
``s_axil_aresetn`` alone                                          the datapath runs on with reset limits
                                                                  from its next line
================================================================  ===========================================
