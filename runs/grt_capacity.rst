Global route of the column: where the capacity goes
====================================================

Trial C5 (``floorplan_rows.rst``) is the present column with its channels at 130 um. Its
global route overflowed by 171 tracks in the first pass and by 205 after the stage's
repair, with setup at -1.258 ns and hold at -0.701 ns at the slow corner. The trials
below read where the router loses its tracks and why the repair made things worse, and
change the power grid, the clock layers, the Metal3 reduction and the stage's repair
accordingly. Each ran by hand with four threads on the stated database, with the stage
scripts of ``2b48d68`` unless a change is named. Overflow is the stage's own count of
tracks over capacity, summed over the gcells, unless it is marked as the router's table.

Trials
------

- G1: C5's clock-tree database with every other Metal5 strap of the SRAM grid deleted
  over each SRAM, with the vias on it (111 of 237 straps, 6,567 vias), which is the grid
  at a 40 um pitch per rail. Global-route stage of ``2b48d68``.
- G1b: G1's database, the router's first pass only, with 60 rerouting passes for 30.
- C7: C5's placed database with G1's grid, and a clock-tree stage that groups the
  registers of each clock gate whose registers spread over more than 200 um before the
  tree, up to 8 within 80 um of a seed, each group with a buffer at its centre.
- G2: the grid of ``flow/pdn.tcl`` as now committed (SRAM straps at a 40 um pitch per
  rail, rail via stacks three cuts wide), then placement and the clock tree rebuilt
  from C5's scan database, and the global-route stage with the repair after the
  antenna step and without buffer removal.
- G2 probes: the router's first pass alone on G2's clock-tree database, with the
  Metal3 reduction at 0.25 or 0.20 for 0.35, with clock nets allowed up to TopMetal1
  for Metal5, or both.
- G4: G2's clock-tree database through the global-route stage with clocks up to
  TopMetal1, Metal3 at 0.25, the upper layers at 5%, the repair after the antenna step
  and no buffer removal in the setup repairs (stopped in its first hold repair).
- G5: as G4 with no reduction on Metal4 to TopMetal1.
- G6: as G5 without the two hold repairs.
- G7: as G5, with the repair after the antenna step repeated while it gains (stopped in
  its first hold repair, where it was the same as G5).
- G8: as G7 without hold repairs. Its first round after the antenna step lost setup, so
  it stopped after one round and is the same run as G6.
- G9: as G6 without the repair after the antenna step.
- G10: as G8, with the rounds going on until two in a row gain nothing, up to four.
- Probe 4: a second repair on the final database of C5's stage (after the antenna
  step): ``repair_design``, setup and hold repair, then an incremental route.

What the router loses its tracks to
-----------------------------------

**SRAM straps.** Over an SRAM, Metal5 is the only west-east signal layer, and the SRAM
grid put a 2 um strap on it every 10 um. Deleting every other strap (G1) gave the router
49,136 more Metal5 tracks (1,033,838 to 1,082,974 after its reductions), and on the same
clock tree the first pass fell from 171 tracks over to 120 (router's table: Metal3 22 to
8, Metal5 86 to 51, Metal4 60 to 61). Sixty rerouting passes instead of thirty gained
nothing (G1b: 121).

**Rail via stacks.** The stacks from the Metal1 rails to the 6 um TopMetal1 straps were
as wide as the straps, 14 cuts, so their pads on Metal2 to Metal5 closed about 12
vertical tracks under every strap. At three cuts (G2) the router has 9.4% more Metal2
and Metal4 tracks (327,276 to 358,005 and 653,121 to 714,662). G2's first pass (137
tracks over: Metal3 27, Metal4 67, Metal5 43) came from a new placement and tree, so it
does not separate this change from the straps. The stacks still take 3 of the 27
west-east tracks at every strap column: in the router's report the pixel channel's
gcells have a capacity of 24 at the straps and 27 between them.

**Clock nets over SRAMs.** Metal4 overflow lay over the SRAMs of the column, 40 to 90 um
in from their pin bands. The route guides (``write_guides``) of the gcells sampled there
held clock nets: ``clknet_3_1_0_u_lanes.g_crossbar[6].u_gate.gated_clk`` (its guides
span x 302 to 835, y 288 to 806), ``clknet_3_0_1_clk`` (590 to 1,073, 662 to 828) and
``delaynet_81_clk`` (432 to 842, 871 to 1,382, over ``rb2`` and ``rb1``). Clock nets
were capped at Metal5, so a clock net with registers on both sides of an SRAM could
cross it only on Metal4, between the SRAM's 137 Metal4 obstruction stripes. Signals cross
on TopMetal1, which the nets used at 6 to 9%.

**Pixel channel.** With the rest cleared, the overflow is west-east in the channel
between ``rb2`` and ``rb3`` near its east mouth (x 640 to 816 um), full from one end of
the channel's height to the other, and highest at the strap columns.

G2 probes, first pass only, stage's count:

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - settings
     - Metal3
     - Metal4
     - Metal5
     - other
     - total
   * - Metal3 0.35, clocks to Metal5 (G2's stage)
     - 27
     - 67
     - 43
     - 0
     - 137
   * - Metal3 0.25, clocks to Metal5
     - 6
     - 95
     - 11
     - 0
     - 112
   * - Metal3 0.20, clocks to Metal5
     - 16
     - 77
     - 35
     - 0
     - 128
   * - Metal3 0.35, clocks to TopMetal1
     - 27
     - 17
     - 84
     - 7
     - 135
   * - Metal3 0.25, clocks to TopMetal1
     - 9
     - 0
     - 16
     - 0
     - 25

The G2 row is the router's own table; the others are the stage's count from the probe.
Metal3 at 0.25 cleared most of the channel's west-east overflow and clocks on TopMetal1
cleared Metal4; each alone left more than 100 tracks, together 25.

The repair at global route
--------------------------

**Overflow and setup after the antenna step.** In C5 the first repair left setup at
-0.026 ns in its own table, but after the incremental route and the antenna step the
stage measured -1.258 ns: a ``sg13g2_nand4_1`` drove 0.105 pF at a 1.885 ns slew. The
antenna step inserted 1,160 diodes in five rounds, and after it ``repair_design`` found
115 fanout, 174 slew and 11 capacitance violations again.
Probe 4 repaired again on C5's final database: setup -1.258 to -0.252 ns, and -0.283 ns
after the incremental route; hold at the slow corner -0.701 to -0.050 ns, at the fast
corner -0.514 to -0.282 ns after the route. The stage now repeats its repair and
incremental route after the antenna step and checks antennas again.

**Buffer removal.** The setup repair's first move removes buffers. At global route it
took out 106 (C5) and 223 (G1) buffers, which include the clock-tree stage's hold
buffers. The hold repair after it then gave up after 3 buffers (C5, RSZ-0064) or
started on 1,898 endpoints at -0.801 ns, TNS -330.8 ns, and was still in its first
pass after 14 minutes (G1, stopped). Both setup repairs of the stage now keep every
buffer (``-skip_buffer_removal``). G2, with that, started its hold repair on 1,420
endpoints at -1.095 ns (TNS -131 ns) and was stopped after 25 minutes in it; its worst
hold endpoint, ``u_lanes.crossed[19]``, is clocked through a local clock buffer whose
input wire crosses SRAMs.

**Clustering before the tree (C7).** To take the long clock wires out at their cause,
C7 grouped the registers of 164 clock gates into 1,367 buffered groups before the tree.
The tree builder built a tree on every group's net as well: 7,518 clock buffers against
4,102, legal placement after the tree moved cells by up to 336 um and raised the wire
length by 16% (3% in C5), and setup after the tree was -1.955 ns against -1.089 ns, with
the registers' clock arrivals spread as widely (3.722 to 4.541 ns against 3.186 to
4.055 ns). Only 14 local buffers were still needed after the tree, against 352. It was
stopped before global route and is not taken further.

**TopMetal1 lost a third to rounding.** The router takes a layer's reduction in whole
tracks of each gcell. TopMetal1 has 3 tracks in a 7.2 um gcell, so the stage's 5% took
one of them: the router's table shows 212,460 TopMetal1 tracks derated to 146,682
(31%), Metal4 from 15 to 14 and Metal5 from 17 to 16. With no reduction on Metal4 to
TopMetal1 the first pass on G2's tree had no overflow on any layer, in the router's
table and in the stage's count (G2 probe, then G5), and TopMetal1 carried 10.5% of its
tracks against 5.9%.

The clock nets and the setup that is left
-----------------------------------------

**Hold at global route.** The worst hold endpoints after the first repair are the
crossbar's registers, ``u_lanes.crossed[*]``, at -0.84 to -1.10 ns. In C5 the clock of
``u_lanes.crossed[341]`` reaches it 1.02 ns late through ``clkbuf_local_46``, a local
clock buffer at (381, 284) beside its seven registers in the channel of ``rb4`` and
``rb5``, driven by the tree's leaf buffer at (469, 854) in the pixel channel, 570 um
north across ``rb3`` and ``rb4``, over a 0.419 pF wire. The tree builder's H-tree for
the gate of ``g_crossbar[6]`` spans x 374 to 909 and y 297 to 1,196 um, over three
channels, and its leaf buffer was legalized into another channel than its registers.
Repairing this hold at global route costs routing: G5's first hold repair added 0.5% of
cell area, and G5 overflowed by 89 tracks after its repairs against 5 for G6, which
left hold to the ECO stage.

**Setup.** The worst setup endpoints after every repair are the enables of the linker's
alias clock gates, ``u_link.u_alias.g_entry[*].u_to_gate`` and ``u_from_gate``. In G6
the path from ``u_link.u_alias.live[2]`` has 7.6 ns of logic, and its check is at the
gate's clock pin, which the clock reaches at 2.49 ns, while the launching register's
clock arrives at 3.61 ns: the gate stands above its own gated tree, so its enable loses
the 1.1 ns of that tree to the registers. At placement, with ideal clocks, the same
paths met with -0.071 ns (the CI run of ``0bab910``). Each repair recovers part of it in
its own view (-0.278 ns after the first repair of G5 and G6), and the incremental route
of the repaired nets loses it again (-0.602 ns after the antenna step, -0.90 ns after a
second round in G6).

Results
-------

Stage figures with global-route parasitics after the stage's last repair; overflow is the
stage's count after its last incremental route. "Stopped" runs were ended by hand.

.. list-table::
   :header-rows: 1
   :widths: 28 9 9 9 9 9 9 9 9

   * - figure
     - C5
     - G1
     - G2
     - G4
     - G5
     - G6
     - G9
     - G10
   * - first pass, router's table
     - 171
     - 120
     - 137
     - 30
     - 0
     - 0
     - 0
     - 0
   * - after the repairs
     - 205
     - stopped
     - stopped
     - stopped
     - 89
     - 5
     - 0
     - 9
   * - setup WNS, TNS (ns)
     - -1.258, -68.68
     - --
     - --
     - --
     - -0.850, -121.6
     - -0.902, -139.0
     - -0.602, -31.00
     - -1.062, -167.2
   * - hold slow, fast (ns)
     - -0.701, -0.514
     - --
     - --
     - --
     - +0.103, -0.225
     - -0.852, -0.576
     - -0.852, -0.576
     - -0.852, -0.576
   * - stage time (min)
     - 89
     - --
     - --
     - --
     - 62
     - 22
     - 20
     - 60

G9 is the first global route of the column with no overflow after the stage's repair,
and the stage wrote ``grt.odb``. In G10 each further round lost setup (-0.602, -0.902 and
-1.062 ns after the antenna step and rounds 1 and 2) and added overflow (9 tracks), so
the repair after the antenna step is not kept. The stage of the next commit is G9's.

Congestion map of G9's global route (the stage's picture, scaled down):

.. image:: pictures/trial_g9_grt.png

What is left before detailed routing
------------------------------------

G9 meets the overflow gate but not the timing gate: setup is -0.602 ns at the slow
corner (TNS -31.0 ns) against about -0.43 ns, 5% of the period, and hold is left to
the ECO stage at -0.852 ns.

Detailed routing was therefore not started. The misses are the alias clock gates'
enables (the gate's clock 1.1 ns ahead of the registers') and hold at the crossbar's
registers behind local clock buffers whose input wires cross SRAMs. Both come from the
clock tree: the next trials are a shallower tree under the alias gates, or their
enables registered one cycle earlier (an RTL change, with its report), and clock
buffers kept in the channel of the registers they drive.

