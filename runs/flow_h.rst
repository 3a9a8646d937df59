Run flow_h: true TopMetal1 tracks, and the pixel channel's mouth
================================================================

Run ``flow_f`` left 1,452 Metal4 shorts over the west column's SRAMs, on 140 nets that
global route had sent across the column on TopMetal1. This record traces why, and
what the column's global route looks like once it counts TopMetal1 as the detailed
router can use it. ``make signoff`` from a clean clone of ``7965bcd`` (run ``flow_h``)
now stops at global route, 4 tracks over at the pixel channel's mouth.

TopMetal1 over the column
-------------------------

The floorplan stage made TopMetal1 tracks at the platform's 2.28 um. The layer's
wires are 1.64 um wide with 1.64 um spacing (LEF pitch 3.28 um), so two wires on
neighbouring tracks stand 0.64 um apart and the router can use one track in two.
Global route counted every track: 3.16 a gcell over ``rb2`` and ``rb3`` in run
``flow_f``, where it used 1.77. In ``flow_f``'s final DEF, ``net42047`` (from the
channel between ``rb4`` and ``rb5`` to six gates between ``rb1`` and ``rb0``) has its
guide on TopMetal1 at x 223 to 230 and 583 to 590 um, but its wire runs on Metal5
upright and Metal4 jogs over the SRAMs, with TopMetal1 in pieces of 18 to 40 um. Only
TopMetal1 crosses an SRAM upright, so every net that global route put there beyond one
track in two came back as Metal4 over the SRAMs' supply.

Commit ``7965bcd`` makes the TopMetal1 tracks at 3.28 um (2.19 a gcell). On run
``flow_f``'s clock-tree database (trial K1) global route then used 7,044 TopMetal1
gcell tracks against 30,307, and overflowed at the pixel channel's mouth::

    TopMetal1         143745          7044            4.90%             0 /  0 /  0
    Overflow in all: 5 tracks on 2 layers, at most 1 in one gcell, of 5435488 tracks

All five gcells lie at x 784.8 to 792 um between y 835 and 886 um, in the channel
between ``rb3`` and ``rb2``, through whose east end every net between the channel and
the spine passes.

The mouth
---------

The mouth's gcell column holds the VDD TopMetal1 strap at x 783.9 to 789.9 um. Summed
over the channel's 18 gcell rows, Metal3 and Metal5 give 616 west-east tracks in each
column, and the strap's columns carried about 30 more usage than their neighbours. The
strap's twelve rail via stacks inside the channel do it: the TopVia1 pad of each is
6 by 1.26 um on Metal5, and each stack has pads on Metal2 to Metal4 as well. Commit
``7965bcd`` therefore also drops the Metal1-to-TopMetal1 stacks of the strap at each
dead-end channel's mouth (``flow/channel_mouths.tcl``, 60 vias in each of the three
channels). Those rails are fed by the same rail's straps 90 um to either side; the
IR-drop and current-density checks have not run on this grid yet.

The same commit splits each SRAM wrapper's branch of a shared net into groups of at
most eight pins, one buffer a group along the band, against ``flow_f``'s 28 repeaters
that drove 15 BIST data pins each. At global route in run ``flow_h`` the repair found
no fanout violation (273 slew and 7 capacitance), where trial K2, placed without the
groups, found 28.

Trials
------

Each trial ran the global-route stage of ``7965bcd``'s parent by hand with eight
threads, from the clock-tree database named. K2 placed anew from the synthesized
netlist of run ``flow_f`` with the new tracks (six threads), and K4 is described below.
K2C took ``flow/channel_mouths.tcl`` on K2's clock-tree database. Overflow is the stage's
final count, after its repair, incremental route and five antenna rounds; hold is the
slow corner's.

=====  ================================  =========  =========  =========  ======  =========
trial  change                            1st pass   overflow   setup      hold    diodes
=====  ================================  =========  =========  =========  ======  =========
F      run ``flow_f`` (2.28 um tracks)   0          0          -0.133     -0.169  760
K1     3.28 um tracks on F's tree        8          5          -0.604     -0.252  1,320
K1B    K1, Metal3 reduction 0.2          6          5          -1.210     -0.238  1,396
K2     placed with 3.28 um tracks        10         10         -0.206     -0.474  1,528
K2C    K2, mouth stacks removed          2          3          -0.057     -0.346  1,257
K2D    K2C, Metal3 reduction 0.2         2          2          -0.186     -0.567  1,637
K4     H, 50% window on the mouth        3          4          -0.192     -0.584  1,385
H      run ``flow_h`` (``7965bcd``)      0          4          -0.108     -0.441  1,224
=====  ================================  =========  =========  =========  ======  =========

K2's ten tracks all lay in the strap's gcell column (x 784.8 to 792 um). With the
stacks gone (K2C) the overflow moved one column west and fell to 3, and every column
from x 734 to 813 um then had 1 to 12 tracks to spare out of 616: the channel's mouth
is full, not one strap. A lighter Metal3 reduction everywhere (K1B, K2D) did not clear
it, since the router filled the extra tracks as well, and it cost setup. The antenna
step inserts about twice as many diodes as in ``flow_f``, because the nets that no
longer cross the column on TopMetal1 run long on Metal3 and Metal5.

Run flow_h
----------

``make signoff`` from a clean clone of ``7965bcd`` (1,702 s to the failure)::

    Stage place: 611.13 s        Worst setup slack at the slow corner: -0.070 ns
    Stage cts: 202.67 s          Worst setup slack at the slow corner: 0.014 ns
                                 Worst hold slack at the slow corner: -0.012 ns
    Overflow on Metal5: 4 gcells, 4 tracks
    Overflow in all: 4 tracks on 1 layers, at most 1 in one gcell, of 5435488 tracks
    Worst setup slack at the slow corner: -0.108 ns, total negative -0.695 ns
    Worst hold slack at the slow corner: -0.441 ns, total negative -16.917 ns
    Error: grt.tcl, 136 global route overflows by 4 tracks, see build/flow/grt_congestion.png

The first global route had no overflow. The repair (163 buffers, 200 cells resized,
47 setup buffers) and 1,224 diodes then left four gcells one track over, at x 777.6 to
792 um and y 799 to 871 um, the mouth again. The placement windows held 57.6% (pixel
channel) and 60.7% (under ``rb6``) of their rows, and the tree added 1,388 hold
buffers. The congestion map: ``pictures/flow_h_grt.png``. The run stopped there, so
it has no detailed route, sign-off or hand-off, and release 1.0 (run ``flow_f``)
stays the handed-over database.

Trial K4 ran the placement, clock-tree and global-route stages of ``7965bcd`` with six
threads from run ``flow_h``'s grid database, with a window of 50% density on the mouth
(x 720 to 816 um) and the pixel channel's window ending at x 720 um. It placed with
-0.028 ns and 57.7% of the mouth's rows, and after the tree had setup +0.005 ns and hold
-0.086 ns. Its global route was 3 tracks over in the first pass and 4 at the end
(1,385 diodes), setup -0.192 ns and hold -0.584 ns, now all in the gcell column at
x 734.4 to 741.6 um. That column holds the next strap west, VSS at x 738.9 to 744.9 um,
whose stacks lie outside the 45 um mouth and were kept. Thinning the mouth's cells
moved the limit one strap west and did not lower it.

What limits
-----------

With TopMetal1 counted as it routes, the west column's pixel channel has no spare
track at its mouth: about 565 nets leave it there (K2D), through 616 tracks less the
channel's own wiring. Run ``flow_f`` routed globally only because its global route put
30,307 gcell tracks on TopMetal1 (K1: 7,044), many of them on tracks that the detailed
router then could not use. Trimming the strap's stacks, the Metal3 reduction and the
placement windows move the mouth by a few tracks at a time. The floorplan in rows,
where no pin band faces a dead-end channel, remains the fix.
