Run flow_j: release 1.1 rebuilt, its hand-off, and the flow's wire capacitance
==============================================================================

Run ``flow_j`` is ``make grt``, ``make eco ROUTE_THREADS=8``, ``make finish`` and
``make handoff`` from a clean clone of ``ea7399d``, whose RTL and flow are those of release
1.1 (run ``flow_i``). It was made to have release 1.1's database on this machine: for the
hand-off's reports and memory BIST on the final netlist, and to find where setup is lost
between global route and extraction.

The rebuild
-----------

Every stage gave run ``flow_i``'s figures::

    Worst setup slack at the slow corner: 0.004 ns                         (placement)
    Worst setup slack at the slow corner: -0.011 ns, total negative -0.023 ns   (clock tree)
    Worst setup slack at the slow corner: -0.568 ns, total negative -1.643 ns   (global route)
    Detailed route markers: 300
    Routed: after the ECO: setup -2.507 ns (TNS -199.094) slow, 2.042 ns fast; hold -0.167 ns
      (TNS -3.044) slow, -0.138 ns (TNS -5.592) fast; slew 16, capacitance 17, fanout 0;
      antenna nets 2; router markers 81

The hand-off of release 1.1
---------------------------

``make handoff`` passed its checks. At 1.25 times peak load the worst static drop is
6.44 mV (0.54%) on VDD and 7.55 mV (0.63%) on VSS, and the worst current density 41.6% and
42.8% of 70% of the DC limit, both on Metal1 rails. The taps carry 94.86 and 94.85 mA of
94.90 mA. Of the 216 signal ports, 177 meet one buffer and 11 one delay cell that hold
repair chose, the four response outputs come from tie cells and 24 unread inputs meet
nothing (an OpenROAD count on the final database).

``make bist-netlist`` of the present checkout on the final netlist, written from the final
database by ``write_verilog`` (177,192 cells with fill and taps)::

    Case register_fault_free (+start=register)
      BIST FAULT: STATUS 0x00000002 (done 1, fail 0), MBIST_FAIL 0x0000, expected 0x0000
    Case pin_fault_free (+start=pin)
      BIST FAULT: STATUS 0x00000002 (done 1, fail 0), MBIST_FAIL 0x0000, expected 0x0000
    Case register_rb3_stuck_1 (+start=register +stuck_memory=u_rb3 +stuck_address=341 +stuck_bit=37 +stuck_value=1)
      BIST FAULT: STATUS 0x00000006 (done 1, fail 1), MBIST_FAIL 0x0020, expected 0x0020
    Case pin_lt1_stuck_0 (+start=pin +stuck_memory=u_lt1 +stuck_address=163 +stuck_bit=0 +stuck_value=0)
      BIST FAULT: STATUS 0x00000006 (done 1, fail 1), MBIST_FAIL 0x0400, expected 0x0400
    Runs: 57 s for 4 cases side by side
    BIST FAULT PASS

Where setup is lost
-------------------

On the routed database, the slow corner's extracted parasitics give -2.51 ns (TNS
-200 ns). The placement estimate on the same database, with the flow's wire RC, gives
-1.03 ns (TNS -7.9 ns), 0.74 ns better on average over the 400 worst endpoints. The worst
path is the one of run ``flow_i``: from ``u_input.beat_valid`` through 20 cells, most of
them one-drive NAND, NOR and XNOR gates of a carry chain, to ``u_input.line_words[18]``,
with slews of 0.5 to 0.77 ns on loads of 40 to 60 fF. The extractor's fetch logic follows
at -2.32 ns.

A least-squares fit of each net's extracted capacitance to its routed length on each
layer (80,347 nets, ``runs/trials/wire_rc/``) gives, against the platform's values:

=========  ==================  ====================
layer      extracted (fF/um)   platform (fF/um)
=========  ==================  ====================
Metal2     0.139               0.169
Metal3     0.190               0.183
Metal4     0.197               0.166
Metal5     0.194               0.086
TopMetal1  0.150               none
TopMetal2  0.125               none
=========  ==================  ====================

Vias add about 0.2 fF each. The placement estimate uses one value for every signal wire,
0.173 fF/um, where the nets average about 0.200 fF/um, and the sign-off scales extracted
capacitance by 1.12 at the slow corner. With the estimate's wire capacitance at 1.12 times
0.200 fF/um, the placement estimate on the routed database gives -2.44 ns (TNS -167 ns),
within 0.07 ns of the extracted slack on average (0.20 ns root mean square). Lowering the
resistance to the fit's 0.44 ohm/um as well gave -2.08 ns and a worse match, so the
platform's resistance stays.

=============================================  ========  ========  ===============
estimate on the routed database                WNS (ns)  TNS (ns)  mean difference
=============================================  ========  ========  ===============
platform (0.173 fF/um)                         -1.03     -7.9      +0.74 ns
0.224 fF/um, platform resistance               -2.44     -167      +0.07 ns
0.224 fF/um, 0.44 ohm/um                       -2.08     -87.6     +0.19 ns
extracted, slow corner                         -2.51     -200      --
=============================================  ========  ========  ===============

So the flow repairs against wires about a quarter lighter than the sign-off's, and most
on Metal5. The repair before routing sees less than half of the setup that extraction
finds, and the one-drive gates of the input stage's chain are never sized up.

Trial RC
--------

Trial RC ran the placement, clock-tree, global-route and route stages of ``ea7399d`` on
this run's grid database, with ``runs/trials/wire_rc/wire_rc.tcl`` (the fitted capacitance per layer
and per signal wire, scaled by 1.12 at the slow corner and 0.88 at the fast one) in
place of the platform's values in those stages::

    placement:    Worst setup slack at the slow corner: -0.191 ns, 69.1% of the free area (67.8%)
    clock tree:   Worst setup slack at the slow corner: -0.400 ns, total negative -4.694 ns
    global route: Worst setup slack at the slow corner: -1.444 ns, total negative -26.125 ns
                  Worst hold slack at the slow corner: -0.470 ns
                  Overflow in all: 0 tracks

The repairs now see the heavier wires and add 1.3 points of area at placement, and
global route reports -1.444 ns where it reported -0.568 ns with the platform's values.

Its route stage left 1,321 router markers (300 in run ``flow_j``), and the extracted
route database gives -1.83 ns setup at the slow corner (TNS -47.9 ns) against -2.51 ns
(TNS -200 ns), with the extractor's fetch logic now worst. The trial stopped there: the
ECO stage, hold and sign-off were not run on it, so the fitted values stay a trial until
a full run shows their markers and hold.
