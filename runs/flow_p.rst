Run flow_p: blocked line number, legal placement near the misplaced cells
=========================================================================

Release 1.3 (run ``flow_o``) missed setup by -3.909 ns on the input stage's 16-bit
``number + 1``, and was worse than the earlier releases in clock slew, the port skew of
``clk`` and the slew limits. Its global-route stage had lost setup from -0.528 ns to
-2.955 ns after its repair, where legal placement freed 32,097 cells around the new ones,
and its global route overflowed by 36 tracks. This record covers the trials of the
session and run ``flow_p``, the layout of the new RTL and flow, whose route stage had not
finished at the end of the session, so there is no release 1.4 yet.

Changes
-------

- ``rtl/bw_input.sv`` (``9e38a96``): the next line number is formed in 8-bit blocks,
  the high byte adding one when the low byte is all ones, so no carry ripples through
  all 16 bits.
- ``flow/legalize.tcl`` (``06a835c``): when legal placement with the unchanged cells
  locked leaves cells without a site, the locked cells within 10 um of the misplaced
  cells, then within 30 um, are freed for another try. Only if both fail are the cells
  within 10 um of every new and resized cell freed, as before. The stage prints how many
  unchanged cells moved.
- ``flow/grt.tcl``: setup is printed after the repair, after legal placement and the
  incremental route, and after the antenna step, and the repaired database is written
  before legal placement.
- ``flow/eco.tcl``: the last timing repair, which also repairs slew, capacitance and
  fanout on the routed wires, runs unless ``ECO_TOUCHUP`` is 0, and a second antenna
  round runs while nets are left over the ratio.

Trials w0 and w1
----------------

Trial ``w0`` ran the RTL of ``9e38a96`` from synthesis to the tree with the flow of
release 1.3, four threads, beside trial ``w1``, which carried the walk's mend
(``walk_waits.rst``). Trial ``w0`` repeated trial ``o3``, which had the same inputs, to the
last figure: 77,530 cells, 69.1% of the free area and -0.143 ns after placement, -0.727 ns
after the tree, with 387 clock repeaters and 1,762 hold buffers. At the tree the port
registers of ``clk`` (the registers next to the ``pix_*`` and ``dfx_*`` ports) spread
from 4.160 to 4.556 ns around a mean of 4.385 ns on placement estimates, and the worst
clock pin saw 157 ps at the slow corner.

The first global-route stage of ``06a835c`` on ``w0``'s tree stopped: its legal
placement left ten cells without a site with the rest locked, and the legal placer's
incremental mode, tried next with every cell free, left eight (``DPL-0036``), all in
the rows beside the collars of ``rb4`` and ``rb5``. The stage as committed frees the
locked cells near the misplaced ones instead::

    Setup at the slow corner after the repair, on the first route: -0.708 ns, total negative -12.064 ns
    Legal placement left 24 cells misplaced; 265 locked cells within 10 um of them are freed
    Unchanged cells moved by legal placement: 150, the farthest by 78.4 um
    Setup at the slow corner after legal placement and the incremental route: -1.907 ns, total negative -50.721 ns
    Setup at the slow corner after the antenna step: -1.875 ns, total negative -166.447 ns
    Overflow in all: 0 tracks on 0 layers, at most 0 in one gcell, of 5582838 tracks

Legal placement now moves 150 unchanged cells, yet setup still falls by 1.2 ns between
the repair's view and the incremental route. The loss is on the repaired nets
themselves: the repair times its new buffers at the places where it puts them and its
new nets on estimates, and both change once the buffers are legal and the nets routed.
The worst path at the end of the stage runs from a lane's ``pending`` flag through the
lanes' readiness to ``u_lanes.buffer_enable[5]``, across six nets of 0.18 to 0.37 pF
(placement estimates on the stage's database), whose drivers and loads lie far apart
in the west half of the die. One of them, ``net58675``, is driven by the
long-wire buffer ``wire58684`` at x 373, y 1,402 um, while its nine loads stand at y 257
to 321 um, so the buffer splits nothing of its 1,100 um. Hold after the
stage was -0.131 ns slow and -0.143 ns fast, the repair having stopped short of its
margin (``RSZ-0064``) on scan data pins. The stage took 24 minutes.

.. image:: pictures/flow_p_grt.png

Route
-----

The route stage ran on twelve threads. Its eight passes left 78,700, 37,080, 36,510,
11,439, 8,649, 7,731, 7,357 and 7,267 markers and took 16, 14, 14, 28, 29, 32, 31 and 28
minutes, from the fourth pass on mostly on one thread while the other workers waited;
the stage took 3 hours and 18 minutes (flow_o: 56 minutes and 359 markers). In the report of the fifth
pass, 5,505 of the 8,649 markers lie in the 200 by 200 um window at x 900 to 1,100 um,
y 700 to 900 um, between ``lb1`` and ``lb0`` and west of them, and 1,661 more at x 1,400 to
1,600 um in the same rows. On the global-route database the cells there fill 30,144 of
the window's 40,000 um2, part of which is ``lb1`` and its halo, and about a sixth of them
are placement repair buffers (323) and hold buffers (125). Release 1.3's legal placement
at global route had spread such windows by freeing every cell near a new one, which
cost setup but left its router 359 markers after 56 minutes.

The ECO stage's first timing on the extracted wires of the route stage's database::

    Routed: before the ECO: setup -2.821 ns (TNS -531.643) slow, 1.611 ns fast; hold -0.119 ns
    (TNS -0.335) slow, -0.124 ns (TNS -0.380) fast; slew 267, capacitance 15, fanout 0;
    antenna nets 79; router markers 7267

Against release 1.3 at the same point (-3.909 ns, TNS -64.6 ns, hold -0.026 and
-0.038 ns, slew 95, capacitance 12, antenna nets 56, 359 markers), the worst setup slack
is better by 1.1 ns and every other figure is worse.

The ECO's last repair then ran on those parasitics. Its own view ended at -0.722 ns
(384 buffers for slew, capacitance and fanout, 207 buffers and 275 resized cells for
setup, 107 hold buffers, hold met with its margin), but legal placement found no site
for 14 of its cells with the rest locked, for 4 and 3 of them with the cells within 10
and 30 um of those freed, and for 2 with the 15,239 cells within 10 um of any changed
cell freed. The step stopped on ``DPL-0036``, the stage undid it as it is meant to, and
its antenna round had started when the run was stopped, because with 7,267 markers in
packed rows the ECO could not have finished within the session, and the cores went to
trial ``w2``.

Trial w2: the line-buffer channel held at placement
---------------------------------------------------

The placement stage already caps two windows at 80% of their sites during global
placement, among them the pixel channel at x 250 to 800 um, y 797 to 887 um. The rows of
the routers' hot window continue that channel east between ``lb1`` and ``lb0``. Trial
``w2`` added the window ``line_channel`` (x 800 to 1,500 um, same rows) with the same cap
(the commit of this record) and ran placement, the tree and global route on ``w0``'s grid
database, four threads, beside the route of ``flow_p``. Cell area over row area in the
window, counted by cell centres:

==========================  ====================  ====================
database                    ``w0`` (``flow_p``)   ``w2``
==========================  ====================  ====================
placement                   79.6%                 66.0%
global route                97.0%                 85.9%
==========================  ====================  ====================

=============================================  ====================  ====================
figure                                         ``w0`` (``flow_p``)   ``w2``
=============================================  ====================  ====================
setup after placement                          -0.143 ns             -0.088 ns
setup after the tree                           -0.727 ns             -0.109 ns
hold after the tree, slow and fast             +0.062, +0.001 ns     -0.135, +0.036 ns
setup after the global-route repair            -0.708 ns             -0.177 ns
setup at the end of global route               -1.875 ns (TNS -166)  -1.100 ns (TNS -22.7)
hold at the end of global route, slow, fast    -0.131, -0.143 ns     +0.054, -0.175 ns
global-route overflow                          none                  none
=============================================  ====================  ====================

The window is part of the flow from this record on. No route of ``w2`` had finished when
this record was written.


Not settled
-----------

- No layout of the present RTL and flow has finished. Run ``flow_p`` was stopped at the
  start of its ECO stage, and ``w2``'s ``make signoff`` was started at the end of the
  session. The routed and extracted figures of ``b84ebe9``'s flow, the ECO's last repair
  on them, and the clock and antenna checks of either are not known.
- Legal placement in the ECO's last repair can still fail after its last fallback
  (two cells without a site in ``flow_p``), and the repair is then lost. A fallback
  that frees a wider region, or lets the repair use only cells that fit, is needed.
- The port skew of ``clk`` and the clock slew of release 1.3 were not traced further. On
  ``w0``'s tree database the port registers lie within 0.17 ns of their mean and the
  worst clock pin sees 157 ps at the slow corner on placement estimates, so both misses
  arise after the tree stage.
- Setup after the global-route repair still falls on the incremental route of the
  repaired nets: -0.708 to -1.907 ns in ``w0`` and -0.177 to -1.014 ns in ``w2``.
- The worst paths are now the walk's loop across the lanes (``target_reach_end`` into
  ``ready_target`` and ``ready_next``, and ``pending`` into ``buffer_enable`` and
  ``buffer_address``), about -1.5 ns on placement estimates at global route in ``w0``,
  then the input stage's frame-error counter and the pixel and defect port paths.
