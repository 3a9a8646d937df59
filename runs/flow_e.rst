Run flow_e: clock gates beside their trees, and the ECO round routed from the start
=====================================================================================

Run ``flow_d`` (``flow_d.rst``) ended with hold at -1.536 ns and setup at -2.709 ns at
sign-off, and its ECO timing round was undone after its incremental reroute left 12,194
router markers. This run reads the causes, changes the clock-tree and ECO stages, and
builds the flow again from run ``flow_d``'s placed database (the placement stage's inputs
did not change). The stages ran in a trial folder (trial E1) with the stage scripts of
this commit, four threads for the clock tree and global route and twelve for routing and
the ECO, and their databases were then taken into the build folder as the stages'
outputs, each under the hash of the same inputs.

Own checks on the final database of run flow_d
----------------------------------------------

Two of the project's own checks failed on the final database of run ``flow_d``. Both
failures were in the checks, not in the design, and both are mended here.

**Current density.** ``make em-check`` found no database shape for 21 of the sign-off's
current segments. Read against the shapes file, they are of two kinds:

- Segments inside the supply taps, such as ``TopMetal2,606.9,15.0`` to
  ``TopMetal2,606.9,25.0``, or from a tap's far end to the strap,
  ``TopMetal2,426.9,1674.05`` to ``TopMetal2,432.9,1645.05``. The taps are block pins,
  which ``scripts/em_shapes.tcl`` writes as ``tap`` lines, and the check kept them only to
  sum each tap's current, not as metal of the net. Each carries under 0.1 mA.
- Via segments whose two nodes lie off the via array: ``TopMetal1,921.9,1636.74`` to
  ``TopMetal2,927.9,1645.05`` (0.085 mA) belongs to the TopVia2 array at x 918.9 to
  924.9, y 1,639.05 to 1,651.05 um, 2.3 um below its lower edge and 3 um right of its
  right edge, beyond the check's 1 um margin.

The check now takes the taps as metal of their net, and matches a via segment that no
array holds at either node to the one array that the box between its nodes meets (none
or two is still a miss). On the same files it then judges every segment and passes:
worst 51.9% of the 70% budget on Metal1 (VDD), 42.4% (VSS), the taps carrying 93.97 and
93.96 mA of the nets' 93.96 mA. With that TopVia2 array deleted from the shapes file it
fails (``own_checks.rst``). The row ``em_check`` leaves ``signoff/pending``.

**Hand-off Liberty.** ``make handoff`` had not run on the present flow. On run
``flow_d``'s final database (in a scratch copy of ``b661ac4`` with that build folder) it
stopped at the slow model: ``setup slack differs by at most 27.5 ps, at scan_out[4]
(model -0.099 ns, block -0.072 ns)``, against a tolerance of 15 ps. The model's
clock-to-output tables are measured by setting each load of the table on the ports and
timing the block (``flow/handoff.tcl``). Timed by hand, ``scan_out[4]``'s buffer saw
23.5 fF at every table load up to 23.5 fF, 30 fF at 30 fF and 50 fF at 50 fF: OpenSTA
kept the port net's reduced parasitics from the first load that it saw (the SDC's
20 fF plus 3.5 fF of wire) and took the larger of that and any later load. With the SDC's
load left out, the first table load gave 4.5 fF but the later ones again lacked the
wire (20 fF at 20 fF), and the model came out 27.5 ps optimistic at ``dfx_tdata[11]``,
whose port net has 25 fF of wire. Reading the parasitics again after each change of load
gave 4.5, 23.5 and 53.5 fF, as the block's own timing sees them. The session now leaves
the SDC's output load out and reads the parasitics again at each load. ``make handoff``
on the same database then passed every check:

::

    LEF: size 2524.92 by 1683.28 um, GDS outline 2524.920 by 1683.280 um at (0.000, 0.000)
    LEF: 220 pins with 228 shapes (Metal2 131, Metal3 87, TopMetal2 10), GDS 228 pin shapes and 220 pin names
    LEF PASS
    NETLIST CHECK PASS
    SDC CHECK PASS
    SDC CHECK PASS
      setup slack differs by at most 2.9 ps, at dfx_tdata[9] (model 0.293 ns, block 0.290 ns)
      hold  slack differs by at most 0.0 ps, at pix_tdata[0] (model -2.379 ns, block -2.379 ns)
    LIBERTY PASS
    LIBERTY PASS
    LIBERTY PASS
    IR VDD: 177010 pins, worst 5.50 mV at the workload's power, 6.88 mV (0.57% of 1.20 V) at 1.25 times, average 3.95 mV, limit 24.00 mV (2%)
    IR VSS: 176997 pins, worst 6.03 mV at the workload's power, 7.54 mV (0.63% of 1.20 V) at 1.25 times, average 4.81 mV, limit 24.00 mV (2%)
    IR PASS
    EM PASS

These are hand-off checks of run ``flow_d``'s database, which is not signed off.

Clock tree
----------

The sign-off's worst hold path of run ``flow_d`` (-1.536 ns at the slow corner) is
captured through the clock gate ``u_lanes.g_crossbar[1].u_gate.u_cell``: its
``sg13g2_slgcp_1`` output drove 324 fF at a 2.05 ns slew, 1.84 ns of delay, to the root
buffer of its own tree. On the clock-tree database the gate stood at (514, 881) um and
that root buffer, and the leaf buffer that clocks the gate, at y 1,353 um, 473 um away.
No other gate stood more than 112 um from its tree's root. At placement the gate stood at
(886, 1,106) um and its 54 registers spread over x 164 to 864, y 826 to 1,408 um.

The clock-tree stage now moves each gate whose output reaches a single buffer more than
50 um away to that buffer, right after the trees are built and before the local buffers'
legal placement and the repairs. In E1 the step moved 15 gates, by 54 to 232 um; the
crossbar's second gate stood 232 um from its root at that point (the 473 um of
``flow_d`` were read on the stage's final database). The stage's own lines::

    Clock gates moved beside their trees: 15
    Cells added by setup repair: -2, by hold repair: 1571
    Repair buffers in strings of 5 or more: 66
    Worst setup slack at the slow corner: -0.132 ns, total negative -0.152 ns
    Worst hold slack at the slow corner: -0.079 ns, total negative -0.079 ns
    Worst hold slack at the fast corner: -0.003 ns, total negative -0.003 ns
    Cells after the tree: 96621, of them 4078 clock buffers and 1571 hold buffers
    Stage cts: 1203.96 s

On the clock-tree database no gate stands more than 112 um from its tree's root.

Global route
------------

The global-route stage, unchanged, on E1's clock-tree database:

=====================  ========  ========  ========  ========  ========  =========  =======
run                    overflow  setup     TNS       hold      hold      antenna    time
                       (tracks)  (ns)      (ns)      slow      fast      nets left
=====================  ========  ========  ========  ========  ========  =========  =======
flow_d                 0         -0.356    -0.641    -0.872    -0.641    0          575 s
E1                     0         -0.187    -0.345    -0.244    -0.105    6          484 s
=====================  ========  ========  ========  ========  ========  =========  =======

Hold at global route improved by 0.63 ns at the slow corner and 0.54 ns at the fast one,
and setup by 0.17 ns. The worst hold path is now ``u_lanes.buffer_write_data[0]`` into
``u_rb6.u_sram`` (-0.244 ns), and the worst setup path ``u_extract.read_buffer`` to
``u_extract.fetch_word[9]``. The antenna step inserted 1,334 diodes in five rounds and
left 6 nets (8 pins) over the ratio, for the ECO stage. The congestion map
(``pictures/flow_e_grt.png``) shows the same busy regions as run ``flow_d``: the spine
east of the west column and the band below the north row, no gcell over.

Detailed route
--------------

The route stage, unchanged, twelve threads, on E1's global-route database (4,394 s). Its
passes::

    [INFO DRT-0199]   Number of violations = 66186.   (pass 0)
    [INFO DRT-0199]   Number of violations = 26717.
    [INFO DRT-0199]   Number of violations = 24920.
    [INFO DRT-0199]   Number of violations = 3847.
    [INFO DRT-0199]   Number of violations = 2246.
    [INFO DRT-0199]   Number of violations = 1590.
    [INFO DRT-0199]   Number of violations = 1211.
    [INFO DRT-0199]   Number of violations = 1094.   (pass 7)
    Detailed route markers: 1094
    Signal nets without wires: 0

Of the 1,094 markers (1,415 in ``flow_d``), 886 are shorts and 208 metal spacing; 486
lie on Metal5, 364 on Metal2, 132 on Metal4 and 110 on Metal3. By 250 um windows, 493
lie at x 250 to 750 um, y 750 to 1,000 um (the pixel channel between ``rb2`` and ``rb3``,
712 in ``flow_d``) and 295 at x 2,000 to 2,250 um, y 1,250 to 1,500 um (under ``rb6``,
353). Both hot regions are still there.

On the routed database's extracted wires (the ECO stage's first measure)::

    Routed: before the ECO: setup -0.745 ns (TNS -70.155) slow, 1.939 ns fast; hold -0.156 ns (TNS -3.939) slow, -0.148 ns (TNS -2.290) fast; slew 83, capacitance 20; antenna nets 63; router markers 1094

against ``flow_d``'s setup -1.783 ns and hold -1.316 ns slow and -0.845 ns fast. The worst
setup path is ``u_link.u_alias.live[2]`` to the clock gate
``u_link.u_alias.g_entry[7].u_to_gate.u_cell``, the path that has led after every clock
tree since run ``flow_d``.

ECO stage
---------

**The round routed from the start.** In ``flow_d`` the ECO's timing round routed the
3,424 touched nets incrementally: the router's first pass ended at 47,559 markers and
the eighth at 12,194. The incremental global route had to place those nets in gcells that
the routed nets already filled, with congestion allowed. The round now removes the wires
of every signal net after its repair and legal placement, and routes the design again as
the global-route and route stages do (their layer settings, thirty congestion
iterations, diodes only, fill cells, eight detailed passes). In E1 its repair found 523
slew, 151 fanout and 45 capacitance violations (at the stage's 1 ns data slew), inserted
389 buffers and resized 297 cells, repaired 69 setup endpoints (5 buffers, 61 resized,
16 buffers removed, -0.087 ns left) and inserted 409 hold buffers for 446 endpoints. Its
new global route ended with 24 tracks over (at most 3 in a gcell) with congestion
allowed, and the detailed router's first pass ended at 65,533 markers, in line with the
route stage's 66,186.

**The last repair, routed incrementally.** After the round, a last repair fixes what the
new wires moved (``repair_design`` to the Liberty limits, setup without buffer removal,
hold), with every cell that it leaves alone locked during legal placement, and routes
only the nets of new, resized or moved cells. It is kept on the same terms as a round.
Trial T1 ran this step by hand on ``flow_d``'s routed database and its extracted wires,
three threads:

- The setup repair without ``repair_design`` ahead of it stopped with a crash in the
  global router's callback (``Signal 11`` in ``grt::GlobalRouter::addDirtyNet`` from
  ``dbInst::swapMaster``); with the global route's incremental mode started before the
  repair, the repair stopped with ``RSZ-0074`` on a guide that missed a pin. The step now
  runs ``repair_design`` first and starts the incremental mode after the repair.
- It then changed 1,092 cells (29 setup buffers, 276 hold buffers, resizes and design
  buffers), legal placement with the other cells locked succeeded, and 2,029 nets were
  routed again: the router's passes gave 20,471, 7,210 and 7,153 markers, and the fourth
  had not ended after 30 minutes, when T1 was stopped. On a routed database that still
  needs a thousand changes the incremental route does not converge; the step is meant
  for the few changes after the full round.

A round or a last repair that stops with an error is now undone, and one that leaves more
than a quarter more router markers is undone as well.

**What the stage did in E1.** ``make eco``'s steps, twelve threads, in the trial folder.
Its own lines::

    Routed: before the ECO: setup -0.745 ns (TNS -70.155) slow, 1.939 ns fast; hold -0.156 ns (TNS -3.939) slow, -0.148 ns (TNS -2.290) fast; slew 83, capacitance 20; antenna nets 63; router markers 1094
    Routed: round 1: setup -4.091 ns (TNS -61.488) slow, 2.008 ns fast; hold -0.142 ns (TNS -1.449) slow, -0.148 ns (TNS -8.513) fast; slew 315, capacitance 54; antenna nets 48; router markers 1423
    Round 1 improved nothing, or left a quarter more router markers, and is undone
    Cells added or resized by the last repair: 702
    Nets routed again after the last repair: 1319
    [ERROR DRT-0206] checkConnectivity error.
    The last timing repair stopped (child process exited abnormally) and is undone

- Round 1 routed the repaired design from the start; its router passes gave 65,533,
  26,048, 24,509, 4,676, 2,920, 1,955, 1,587 and 1,424 markers, close to the route
  stage's. But the new wires took other nets around the hot regions: the worst path,
  ``u_lanes.written[6]`` to ``u_lanes.crossed[354]``, runs through ``place45425``
  (``sg13g2_buf_2``) driving 973 fF at a 2.94 ns slew and ``_159781_``
  (``sg13g2_nand2_2``) driving 742 fF, and slew misses went from 83 to 315 pins. What the
  repair had fixed on the first route's wires did not carry over to the second route's,
  because the detours in the two hot regions fall on different nets in each route. The
  stage undid the round.
- The last repair then ran on the routed database. ``repair_design`` at the Liberty
  limits found 10 slew, 151 fanout and 16 capacitance violations and inserted 223
  buffers; the setup repair took 255 endpoints to -0.692 ns with 23 buffers and 82
  resized cells; the hold repair inserted 375 buffers for 409 endpoints. Legal placement
  with the other cells locked placed all 702 new or resized cells, and 1,319 nets were
  routed again. The router's passes gave 16,120, 3,711 and 3,379 markers, and then the
  router stopped on eight nets with a pin that its guides did not reach (``1 pin not
  visited``, ``DRT-0206``). The stage undid the step.

- The antenna round on the routed database then took the antenna nets from 63 to 1 and
  the router's markers from 1,094 to 771 (its passes 3,518, 1,484, 1,446, 1,038, ...),
  with setup and hold unchanged; the stage kept it. Its finish step left no signal net
  without wires. The stage took 7,399 s::

    Routed: after the ECO: setup -0.745 ns (TNS -70.202) slow, 1.938 ns fast; hold -0.155 ns (TNS -3.548) slow, -0.146 ns (TNS -2.282) fast; slew 83, capacitance 19; antenna nets 1; router markers 771

Taking the databases into the build folder
------------------------------------------

The stage scripts that E1 ran are those of commit ``db12a18`` (``flow/`` compared equal
before the ECO stage started). In the build folder, ``make`` wrote the hashes of the
clock-tree, global-route, route and ECO stages from that commit's inputs, and E1's
databases, reports and logs were copied in after them, so that ``make`` takes them as
those stages' outputs. ``make signoff`` then ran the finish stage (142 s), the GDS, the
sign-off command's IR check for the hand-off, ``make handoff``, the sign-off command and
the project's own checks; it did not run any earlier stage. This is not a ``make signoff``
from a clean checkout.

Sign-off
--------

``make signoff`` ended with exit 0; the sign-off command's verdict::

    SIGNOFF OPEN bowline_wgc (not signed off): 23 passed; open: routing, antenna, drc, lvs, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

The pending rows were given this run's figures afterwards; the verdict does not depend on
their text.

===========  ======================================  ======================================
check        run ``flow_d``                          run ``flow_e``
===========  ======================================  ======================================
setup        -2.709 ns, 529 endpoints, TNS -268 ns   -1.255 ns, 584 endpoints, TNS -232 ns
hold         -1.536 ns slow, -1.002 typical,         -0.152 ns slow (48 endpoints), -0.101
             -0.710 fast                             typical, -0.105 fast (104)
electrical   120 slew, 41 capacitance, 29 fanout     141 slew, 38 capacitance, 29 fanout
             pins                                    pins
routing      341 shorts, 118 spacing markers         342 shorts, 156 spacing markers
antenna      1 net (274.9)                           1 net (367.7)
drc          85 markers                              95 markers
lvs          53 shorts                               43 shorts
clock slew   106 ps                                  98.5 ps
ir           0.503% (VSS)                            0.490% (VSS), 0.453% (VDD)
power        90.21 mW                                90.23 mW
===========  ======================================  ======================================

Gate-level simulation (24 of 24), equivalence, mutants, coverage and the rest pass as in
``flow_d``. The worst setup path, ``u_link.label_queue[6]`` to
``u_link.above_resolved[15]``, runs through three ``sg13g2_buf_2`` repair buffers that
each drive 160 to 190 fF of routed wire; the worst hold path is a lane's ``run_end``
register into ``u_extract.item_data[109]``. The project's own checks on the same final
database: ``make em-check`` passes (worst 50.0% of the budget on VDD, 44.2% on VSS, the
taps carrying 93.99 mA of each net's 93.96 mA), the scan shift passes on all eight
chains, the floorplan check passes (74.80% of the free area against 80%), and the
four-state reset check passes. ``make handoff`` passed every check of its views:

::

    LEF PASS
    NETLIST CHECK PASS
      setup slack differs by at most 2.7 ps, at s_axil_wready (model 3.918 ns, block 3.915 ns)
    LIBERTY PASS
    IR VDD: 177128 pins, worst 5.43 mV at the workload's power, 6.79 mV (0.57% of 1.20 V) at 1.25 times, average 3.95 mV, limit 24.00 mV (2%)
    IR VSS: 177115 pins, worst 5.88 mV at the workload's power, 7.35 mV (0.61% of 1.20 V) at 1.25 times, average 4.81 mV, limit 24.00 mV (2%)
    EM PASS

The layout picture of the final database: ``pictures/flow_e.png``.

What limits
-----------

Moving the clock gates took hold from -1.5 ns to -0.15 ns and setup from -2.7 to
-1.3 ns, but routing, DRC and LVS did not move: the two hot regions, the pixel channel
between ``rb2`` and ``rb3`` and the region under ``rb6``, are where the router's markers,
the shorts and the long detoured nets are, in both runs. Routing the whole design again
after a repair only moved the detours to other nets (round 1 above), and the incremental
route after a large repair did not converge on this database (T1) or stopped on pins that
its guides missed (the last repair above). The cause read so far is the hot regions' density.
On ``flow_d``'s final database, cells filled 69% of the window x 400 to 800, y 790 to
895 um in the pixel channel (about 80% of the rows that the halos leave there), and 79%
of the window x 2,000 to 2,250, y 1,300 to 1,440 um under ``rb6`` (``u_link.u_alias``
and its repair buffers), against 74.8% of the free area on average. No fix for that
density was tried in this run.

Release bars
------------

``signoff run -j 8 signoff/bowline_wgc.toml --release --out build/signoff/release`` on
the same final database, started right after ``make signoff`` (before the pending rows
were given this run's figures), ended::

    SIGNOFF FAIL bowline_wgc (not signed off): 24 passed; failed: routing, antenna, drc, lvs, slack, electrical; not applicable: frozen, rebuilt, levels, faults

The release bars admit no open item, so the six open checks fail there, with the same
figures as above. Release 1.0 is not made: it needs one ``make signoff`` and ``make
handoff`` from a clean checkout, which was not run.
