Run flow_i: TopMetal2 for signals, and a global route with no overflow
======================================================================

Run ``flow_h`` stopped at global route, 4 tracks over at the pixel channel's mouth
(``runs/flow_h.rst``). The mouth is the gcell column at x 734 to 816 um where the
channel between ``rb3`` and ``rb2`` opens into the spine. Metal3 and Metal5 give it 616
west-east tracks, and about 565 nets leave the channel through them. Commit ``464947e``
lets signal nets use TopMetal2 as well, with keep-outs beside the supply, and ``make
signoff`` from a clean clone of that commit (run ``flow_i``) passed global route with
no overflow.

The mouth
---------

Four trials ran the global-route stage of ``52928e6`` by hand on run ``flow_h``'s
clock-tree database, four threads each.

- K5 routed run ``flow_h``'s failing database again from the start, after its repair and
  diodes, with fifty rerouting passes instead of thirty.
- K6 removed the rail stacks over 90 um of each channel's mouth instead of 45 um, so
  that the VSS strap at x 738.9 to 744.9 um lost its stacks there too. The wider
  search also found the FIFO channel between ``rf_lo`` and ``rf_hi`` (205 vias), which
  the 45 um search leaves alone.
- K7 let signal nets use TopMetal2, with a routing obstruction 3 um wide along each side
  of every TopMetal2 supply shape.
- K8 gave Metal3 its full capacity in the mouth alone
  (``set_global_routing_region_adjustment`` with an adjustment of 0). The router warned
  ``GRT-0113 Underflow in reduce: cap, reducedCap: 0, 65534`` for gcells of no
  capacity, which then counted 65,534 tracks, and the route ended 271 tracks over. The
  trial is void.

=====  ==================================  =========  ======  ======  ======  =======
trial  change                              overflow   setup   TNS     hold    diodes
=====  ==================================  =========  ======  ======  ======  =======
H      run ``flow_h`` (``7965bcd``)        4          -0.108  -0.695  -0.441  1,224
K5     H's final netlist routed again      2          -0.295  --      -0.453  1,224
K6     stacks out over 90 um               2          -0.272  -0.648  -0.745  1,296
K7     TopMetal2 with keep-outs            0          -0.106  -0.529  -0.278  1,628
=====  ==================================  =========  ======  ======  ======  =======

Overflow is the stage's final count, setup and hold are the slow corner's in ns. In K5
and K6 the two gcells left over lay at x 777.6 to 784.8 um, in the channel's rows at
y 799 and 893 um, one track each on Metal3 and Metal5. A gcell-by-gcell read of K5 shows
why nothing below TopMetal2 helps. Along the mouth's column every Metal3 and Metal5
track is used from y 713 to 957 um, over the tops of ``rb3`` and ``rb2`` as well as in
the channel, while the 40 um gap between the back-to-back pairs (y 547 to 576 um) holds
5 of 34 tracks and cannot be reached from the channel. A first run of the stage with a
count after each step showed that the repair's incremental route already ended with
congestion, before the antenna step.

TopMetal2 is a west-east layer with a 4 um pitch. Over the 130 um mouth, with 12 um
straps every 45 um, it adds about 16 tracks once the keep-outs are taken off. The
keep-outs hold the kit's TM2.bR rule (5 um beside a line wider than 5 um over a run of
50 um), which the signal wires of run ``route_first`` broke 66 times on TopMetal2. The
grid stage now writes them (``flow/topmetal2_keepout.tcl``, 62 shapes with the tap
pins). Clock nets still stop at TopMetal1. The abstract obstructs TopMetal2 over the
whole block except the tap pins, since signals now run there.

Run flow_i
----------

``make signoff`` from a clean clone of ``464947e``::

    Stage place: 763.77 s        Worst setup slack at the slow corner: 0.004 ns
    Stage cts: 282.50 s          Worst setup slack at the slow corner: -0.011 ns
                                 Worst hold slack at the slow corner: -0.148 ns
    TopMetal2          80969          7832            9.67%             0 /  0 /  0
    Total            3152405       1190040           37.75%             0 /  0 /  0
    Overflow in all: 0 tracks on 0 layers, at most 0 in one gcell, of 5582838 tracks
    Worst setup slack at the slow corner: -0.568 ns, total negative -1.643 ns
    Worst hold slack at the slow corner: -0.393 ns, total negative -19.168 ns
    Stage grt: 380.56 s

The placement windows held 57.1% (pixel channel) and 59.2% (under ``rb6``) of their
rows, and the tree added 1,530 hold buffers. The antenna step put in 1,476 diodes and
left 3 nets over the ratio for the ECO stage. Setup at global route is 0.14 ns short of
the stage's guide of about 5% of the period (-0.43 ns). The worst path runs from
``u_extract.read_buffer`` through 31 cells of the extractor's fetch logic to
``u_extract.fetch_word[9]``. Its largest load is 142 fF on a buffer's fanout, so it is
logic depth rather than a detour. TopMetal2 carried 7,832 gcell tracks, 9.7% of its capacity.

.. image:: pictures/flow_i_grt.png

The route stage's eight passes ended at 300 markers (264 shorts and 36 spacing
markers, 196 of them on Metal5), against 2,625 in run ``flow_f``. All but 14 lie in
one band at y 750 to 1,000 um from the west edge to x 1,500 um, the pixel channel and
its way east between the line buffers. The ECO stage's antenna round took the routed
database's 60 antenna nets to 2 and its markers to 81. The ECO's last repair is off, as
before::

    Routed: before the ECO: setup -2.507 ns (TNS -200.286) slow, 2.042 ns fast; hold -0.161 ns (TNS -3.110) slow, -0.126 ns (TNS -5.398) fast; slew 16, capacitance 17, fanout 0; antenna nets 60; router markers 300
    Routed: after the ECO: setup -2.507 ns (TNS -199.094) slow, 2.042 ns fast; hold -0.167 ns (TNS -3.044) slow, -0.138 ns (TNS -5.592) fast; slew 16, capacitance 17, fanout 0; antenna nets 2; router markers 81

Sign-off
--------

The sign-off command ran in the same ``make signoff``, in the clone, so it had no lock
to compare (``N/A lock``). ``signoff lock`` passes in the project's checkout, whose
locked limits equal the clone's::

    SIGNOFF OPEN bowline_wgc (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The current-density check, the scan shift simulation, the floorplan check on the final
database and the four-state reset check passed, and ``make signoff`` ended with status 0.

=====================================  ==============================  ==============================
figure                                 run ``flow_f``                  run ``flow_i``
=====================================  ==============================  ==============================
global route overflow after repair     0 (2.28 um TopMetal1 tracks)    0
route stage markers                    2,625                           300
markers after the ECO                  1,794                           81
sign-off shorts                        281                             47
DRC markers                            182                             1 (M2.b)
LVS                                    6 shorts                        3 shorts
antenna nets                           3                               2
setup, slow corner (ns)                -1.700 (TNS -133)               -2.507 (TNS -199)
hold, slow and fast (ns)               -0.221, -0.153                  -0.167, -0.138
slew, capacitance pins (slow)          0, 8                            13, 17
static IR drop at 1.25 times, VSS      0.72%                           0.63%
current density, worst of 70%          48.7% (Metal1, VSS)             42.8% (Metal1, VSS)
routed cells of the free area          74.44%                          75.04%
=====================================  ==============================  ==============================

Of the sign-off's 86 routing markers, 78 lie where the pixel channel's mouth meets the
top of ``rb3``, at x 700 to 800 um and y 760 to 780 um, on Metal4 and Metal5 against the
SRAM's edge and its supply vias. One Metal2 short lies at x 1,009 um, y 841 um (the DRC's one M2.b marker and one of
the LVS shorts). A second LVS short joins VDD and VSS through ``u_lanes.crossed[323]``,
and the third joins a reset net of ``u_link`` to BIST pins of ``u_lb1``. The IR drop and
current density on the grid without the mouths' rail stacks pass: the worst Metal1 rail
segment carries 41.6% (VDD, at x 57 um in the pixel channel) and 42.8% (VSS) of 70% of
the limit.

The worst setup path is the one of run ``flow_f``, from ``u_input.beat_valid`` to
``u_input.line_words[18]``. Its cells stand at y 200 to 330 um and reach from x 276 to
1,780 um, so a ``sg13g2_buf_2`` drives 204 fF over 1.2 mm and several one-drive gates
have slews of 0.4 to 0.77 ns. At global route the slow corner's worst slack was -0.568
ns, and extraction took it to -2.507 ns. Hold misses on 67 endpoints at the slow
corner, the lanes' result registers into the scan inputs of the next registers, since
the ECO stage repairs hold only in its last repair, which is off.

.. image:: pictures/flow_i_final.png

The ECO's last repair on these wires
------------------------------------

Trial E4 ran the ECO stage of ``e60cb25`` with ``ECO_TOUCHUP=1`` on run ``flow_i``'s
routed database and its extracted parasitics, six threads. The repair on extracted
wires met hold and, in its own view, took setup from -2.507 to -0.520 ns: 251 buffers
from the electrical repair, 355 buffers and 404 resized cells from the setup repair and
444 hold buffers. Legal placement with the unchanged cells locked moved new cells by up
to 257.8 um, and the router rerouted 2,456 nets in twelve passes down to 31 markers.
Timed again on the new wires, the result was far worse::

    Routed: last timing repair: setup -10.208 ns (TNS -1102.320) slow, 1.066 ns fast; hold 0.093 ns (TNS 0.000) slow, 0.013 ns (TNS 0.000) fast; slew 445, capacitance 93, fanout 0; antenna nets 114; router markers 31
    The last timing repair improved nothing, or left a quarter more router markers, and is undone

The worst path runs from ``u_link.u_alias.live[2]`` to
``u_link.u_alias.allocated_index[2]`` through a string of 39 ``rebuffer`` cells that the
setup repair put on one net, some of them driving 110 to 226 fF after legalisation. So
the setup repair's buffer strings and the displacement of new cells into full rows undo
the repair.

Trial E5 took the setup and electrical repairs out of the step and kept the hold repair
alone, with legal placement limited to 40 um (100 um once the cells within 10 um of a
new one are freed), twelve threads. The hold repair added 443 cells and met hold in its
own view (+0.041 ns). Legal placement with the locked cells failed at 40 um, and with
9,439 neighbours freed it moved cells by up to 117.4 um. The router rerouted 1,339 nets
down to 57 markers::

    Routed: last timing repair: setup -8.896 ns (TNS -461.099) slow, 1.728 ns fast; hold 0.136 ns (TNS 0.000) slow, 0.033 ns (TNS 0.000) fast; slew 41, capacitance 25, fanout 0; antenna nets 77; router markers 57

Hold is met, but the worst path, from ``u_lanes.g_lane[1].u_lane.body_read[1]`` to
``u_lanes.g_lane[1].u_lane.pass_data[31]``, now has an ``sg13g2_a22oi_1`` and an
``sg13g2_nand2_1`` that each drive one pin through about 0.5 pF (495 and 507 fF, 4.5 and
8.1 ns). Single-pin nets of that load are detours of several millimetres, as in trial E3
of run ``flow_f``: the incremental global route sends some of the rerouted nets round
rows that the routed wires already fill. Both trials were undone by the stage's own
rule, so the ECO's last repair stays off. It needs a check of each rerouted net's guide
against its pins' span before the detailed route, and no buffer strings, before it can
be used.

Release and what was not run
----------------------------

The final database became release 1.1 (``release_1.1.rst``). The sign-off command ran
again from the project's checkout on this build folder, with the bench of ``e60cb25``
(23 passed, the lock among them, and mutants 29 of 30), and its ``--release`` run is
recorded there. The hand-off views were written and checked by ``make handoff`` inside
this ``make signoff``. Nothing here judged the rows floorplan again with true TopMetal1
tracks and TopMetal2.
