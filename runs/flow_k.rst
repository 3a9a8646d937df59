Runs flow_k and flow_l: the first layouts of the present RTL stop at global route
==================================================================================

Run ``flow_k`` is ``make signoff ROUTE_THREADS=6`` from a clean clone of ``183ea96``, the
first layout of the RTL with the BIST request and ``overflow`` mends (``a63ff1d``,
``10bcd81``), the timed ``scan_en`` and the hand-off's memory BIST. It was stopped by
hand in its route stage, once the clock-tree and global-route stages had shown a new worst
path that the RTL had to mend first.

.. image:: pictures/flow_k_place.png

What the stages gave
--------------------

::

    Standard cells: 78033 (1699 of them ties), 1188095 um2           (floorplan, 53.7% of the free area)
    Worst setup slack at the slow corner: 0.064 ns                    (placement, 68.2%)
    Worst setup slack at the slow corner: -2.867 ns, total negative -15.474 ns   (clock tree)
    Cells after the tree: 97414, of them 4194 clock buffers and 1594 hold buffers
    Worst setup slack at the slow corner: -2.665 ns, total negative -15.297 ns   (global route)
    Worst hold slack at the slow corner: -0.549 ns, total negative -63.463 ns
    Worst hold slack at the fast corner: -0.542 ns, total negative -122.413 ns
    Overflow in all: 0 tracks on 0 layers

Release 1.1 (run ``flow_i``) had -0.011 ns after the tree and -0.568 ns at global route.

The cause
---------

Every failing endpoint after the tree is a bit of ``u_input.count_word``, the run-start
count that commit ``10bcd81`` added for the ``overflow`` flag. The worst path runs from
``u_input.write_address[8]`` through the compare with word 0 and a 32-bit population count
to ``u_input.count_word[3]``, 30 cells and 10.8 ns of data delay, most of it a chain of
13 one-drive XOR and XNOR gates: the ripple carries of the count's adders add up level by
level. The placement stage's repair had brought it to zero slack with strings of
``rebuffer`` cells. In the clock-tree stage the first setup repair found it at -3.950 ns
and left -0.256 ns, the hold repair (1,935 endpoints) took it to -2.529 ns, the second
setup repair left -1.548 ns, and the removal of 29 buffers in strings of five or more,
with the legal placement after it, ended it at -2.867 ns.

The fix
-------

Commit ``dcfea75`` counts each half word's starts in a 16-bit count of its own and adds
both counts to the line's total in the next stage, and the compare with word 0 is made one
stage earlier, beside the write address. The flag still settles two cycles after the
line's last word, so the extractor reads it as before. OpenSTA at the slow corner on the
synthesized netlists (ideal clocks, no wires):

==========================================  ===========  ===========
worst slack                                 ``183ea96``  ``dcfea75``
==========================================  ===========  ===========
into the word's count                       4.008 ns     5.530 ns
into the line's total (``line_starts``)     5.337 ns     5.452 ns
==========================================  ===========  ===========

The testbench passed its 16 items on ``dcfea75``, and the synthesis gave 78,676 cells
(53.7% of the free area).

Trial RC on the same RTL and on release 1.1
-------------------------------------------

``trial_rc2`` ran the placement and clock-tree stages of ``183ea96`` on run ``flow_k``'s
grid database with ``runs/trials/wire_rc/wire_rc.tcl`` in place of the platform's wire RC,
as trial RC did on release 1.1 (``flow_j.rst``). It placed at -0.168 ns (TNS -4.760 ns)
and 69.3% of the free area, 1.1 points above the platform's values, and the tree stage
ended at -2.758 ns on the same count path. It was stopped in global route.

Trial RC itself (release 1.1's RTL) was taken on through the ECO stage (``make eco
ROUTE_THREADS=4`` on its routed database). The antenna round rerouted the 1,321 markers of
its route stage down to 262:

======================================  ====================  ====================
after the ECO stage                     ``flow_j``            trial RC
======================================  ====================  ====================
setup, slow corner                      -2.507 ns (TNS -199)  -1.826 ns (TNS -49.5)
hold, slow corner                       -0.167 ns (TNS -3.0)  -0.591 ns (TNS -35.9)
hold, fast corner                       -0.138 ns (TNS -5.6)  -0.301 ns (TNS -34.4)
slew and capacitance pins               16 and 17             52 and 3
antenna nets                            2                     5
router markers                          81                    262
======================================  ====================  ====================

The fitted wires buy 0.68 ns of setup and most of its TNS, but hold at global route was
already -0.470 ns there, since the tree and hold repair then see heavier wires on the
paths that they delay, and the ECO stage repairs no hold. Finish and sign-off were not run
on it. The flow keeps the platform's values until a run with the fitted values meets hold
as well.

Run flow_l: the split count
---------------------------

Run ``flow_l`` is ``make signoff ROUTE_THREADS=8`` from a clean clone of ``dcfea75``. The
count's path is gone from the tree stage, and hold was met there for the first time since
release 1.1, but the global-route stage stopped on its own overflow check::

    Standard cells: 78676 (1700 of them ties), 1187986 um2           (floorplan, 53.7%)
    Worst setup slack at the slow corner: -0.074 ns, total negative -0.256 ns   (placement, 68.3%)
    Worst setup slack at the slow corner: -0.160 ns, total negative -0.963 ns   (clock tree)
    Worst hold slack at the slow corner: 0.051 ns; at the fast corner: 0.045 ns
    Cells after the tree: 97936, of them 4201 clock buffers and 1391 hold buffers
    Overflow in all: 8 tracks on 3 layers, at most 1 in one gcell       (global route)
    Worst setup slack at the slow corner: -1.276 ns, total negative -57.226 ns
    Worst hold slack at the slow corner: -0.711 ns, total negative -37.218 ns
    Worst hold slack at the fast corner: -0.444 ns, total negative -49.971 ns
    Error: grt.tcl, 136 global route overflows by 8 tracks

.. image:: pictures/flow_l_grt.png

The overflow is 4 tracks on Metal3, 2 on Metal5 and 2 on TopMetal2, one track a gcell.
The worst setup path at global route is ``u_report.sent_line`` into
``u_report.u_overrun_lines.count[9]``, and the worst hold path ``u_report.fifo_write_data``
into ``u_rf_lo``. The setup path is the carry of ``bw_counter``'s 32-bit saturating add,
mapped as a ripple through 44 gates and 5 buffers from the event to the saturation select,
the same structure as ``u_input.u_frame_errors``, which was worst on the placed walk trial
(``walk_waits.rst``). A carry-select form of the counter, whose upper half increments from
the count alone while the lower half adds the event, passed the testbench, but on its
synthesized netlist (ideal clocks, no wires) the worst slack into the counters moved by
-0.20 to +0.75 ns against ``dcfea75`` (2.04 to 2.78 ns from ``sent_line`` into
``u_overrun_lines``, 2.37 to 2.17 ns into ``u_discarded_records``), since ABC rebuilds the
adders either way. It did not land. Release 1.1 gave -0.568 ns and -0.393 ns there with no overflow (run
``flow_i``), on a placement that started at +0.004 ns. Why the same floorplan now leaves
more setup and hold to the global route was not found in this run. The congestion map is
fullest west of the line buffers, between them and the west column.

Not run
-------

Neither run reached detailed routing, so there is no routed, extracted or sign-off figure
of the present RTL, no test-pin figure of the ``shift`` mode and no hand-off BIST log of
its netlist.
