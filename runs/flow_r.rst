Run flow_r: the reconnect rounds through sign-off, release 1.4
==============================================================

Run ``flow_q`` left one loaded net, ``net41845``, whose extraction missed a load, and
the ECO's second reconnect round, which routes such a net again with its neighbours,
had run only by hand (trial ``t4``, ``flow_q.rst``). This run is the whole
``make signoff`` of the commit that carries that round. Its final database is
release 1.4.

Run
---

``make signoff ROUTE_THREADS=12`` from a clean clone of ``c258deb``, with an empty HOME.
The build folder was a copy of run ``flow_q``'s folder through the route stage, whose
inputs are the same in both commits. The stage hashes from synthesis to route matched,
so those stages were taken over, and the route stage's extraction, the ECO, the finish
stage, GDS, the hand-off views, the sign-off command and the project's own checks ran
here. ``flow_q`` had run synthesis to route from an empty build folder on ``90d2935``.

Figures of the stages, from their logs (the ECO's figures on its own extraction of
each database, at the sign-off's corner scaling):

========================  ==========================================================
stage                     figures
========================  ==========================================================
synthesis to route        run ``flow_q``'s: global route with no overflow, setup
                          -0.728 ns (TNS -12.63 ns), hold -0.523 ns slow and
                          -0.536 ns fast; the route stage left 258 markers
ECO, routed database      setup -1.236 ns (TNS -21.80 ns) slow, hold -0.268 ns slow
                          and -0.412 ns fast, 215 slew and 4 capacitance pins, 64
                          antenna nets, 258 markers
ECO, last timing repair   1,005 cells added or resized, 1,856 nets routed again;
                          setup -6.754 ns (TNS -468.6 ns), 701 slew pins, 169
                          antenna nets, 105 markers: undone
ECO, antenna round 1      setup -1.251 ns, hold -0.256 ns slow and -0.408 ns fast,
                          222 slew and 4 capacitance pins, 1 antenna net, 65
                          markers: kept
ECO, antenna round 2      setup -1.251 ns (TNS -21.89 ns), hold -0.255 ns slow and
                          -0.407 ns fast, no antenna net, no marker: kept
ECO, annotation           1 loaded net with partial parasitics, ``net41845``
ECO, reconnect round 1    ``net41845`` routed again alone: the same figures, still
                          partial: undone
ECO, reconnect round 2    ``net41845`` with the 50 signal nets of the cells within
                          5 um: the same figures, no marker, no antenna net and no
                          loaded net with missing or partial parasitics: kept
ECO stage                 3 h 12 min on twelve threads (11,494 s)
finish stage              5 min
========================  ==========================================================

The ECO repeated run ``flow_q``'s ECO and trial ``t4`` to the last figure. Its list of
nets left with partial parasitics, ``build/flow/eco_open.nets``, is empty.

Repeatability of global route
-----------------------------

Trial ``q2`` ran ``make grt`` from a clean clone of ``c258deb`` on an empty build folder,
at the stages' pinned four threads, beside this run's ECO. Synthesis (77,530 cells),
placement (-0.088 ns, 69.1% of the free area) and the clock tree (-0.109 ns, hold
-0.135 ns slow and +0.036 ns fast) gave ``flow_q``'s figures exactly, and so did the
global-route stage's repair (setup -0.177 ns, 53 buffers, 104 cells resized). Its legal
placement did not:

================================  ==================  ==================
global-route stage                ``flow_q``          trial ``q2``
================================  ==================  ==================
cells that legal placement        10                  11
could not place
locked cells freed around them    128                 139
unchanged cells moved             91                  95
setup after the incremental       -0.523 ns           -0.354 ns
route
diodes, first antenna pass        1,206               1,056
end of stage, setup               -0.728 ns           -0.809 ns
                                  (TNS -12.63 ns)     (TNS -19.79 ns)
end of stage, hold slow and fast  -0.523, -0.536 ns   +0.040, -0.260 ns
overflow                          none                none
================================  ==================  ==================

The first legal placement after the repair starts from databases with the same cell
counts and gives a different result. Trial ``w2``, which ended the stage at -1.100 ns on
the same sources, fits that. The cause inside the placer was not traced. A
``make signoff`` from an empty build folder therefore builds another layout from global
route on, and trial ``q2`` was not taken further.

``grt_repeat.rst`` finds the step: legal placement inside the stage, after the global
route and the repair. From ``d058920`` it runs in a process of its own, and the stage
repeats ``flow_q``'s layout.

Sign-off
--------

The sign-off command in the run::

    SIGNOFF OPEN bowline_wgc (not signed off): 24 passed; open: slack, clocks, electrical,
    goals; not applicable: lock, frozen, rebuilt, levels, faults, record

Parasitics passed, 3 of 3: every loaded net has whole parasitics at each corner.
Antenna, routing, DRC (the kit's main rules) and LVS passed with nothing found. The
lock is not applicable in a clone. The open checks, each under its row of
``signoff/pending``:

========================  ==========================================================
check                     figure
========================  ==========================================================
slack, setup              -1.2511 ns at the slow corner, 139 of 25,713 endpoints,
                          TNS -22.15 ns; worst ``u_lanes.g_lane[1].u_lane.head_valid``
                          to ``u_lanes.buffer_address[49]``, then ``pix_tlast`` to
                          ``u_input.pix_tready`` (-0.769 ns) and
                          ``u_mbist.bist_invert`` to ``u_rb0.u_collar.bist_fail``
                          (-0.742 ns)
slack, hold               -0.2549 ns slow (12 endpoints), -0.3349 ns typical (44),
                          -0.4074 ns fast (218 in ``func``, 220 in ``shift``); worst
                          ``u_rb0.u_collar.read_data[15]`` to ``u_lanes.crossed[335]``,
                          whose capture clock arrives at 2.716 ns against the launch
                          clock's 1.480 ns at the fast corner; in ``shift``, ``scan_en``
                          into ``u_lanes.crossed[145]`` and ``[141]``, -0.010 ns fast
clocks                    clock slew 261.68 ps at the typical corner on
                          ``u_lanes.g_lane[4].u_lane.body[105]``; port skew of ``clk``
                          in ``shift`` 1.918 ns slow and 1.418 ns typical against
                          1.2 ns, worst ``u_lanes.crossed[145]`` at 5.874 ns against a
                          mean of 3.956 ns
electrical                221 slew pins at the slow corner, worst
                          ``u_rb3.u_sram/A_BM[6]`` at 1.868 ns against 0.595 ns; 4
                          capacitance pins, worst ``place49888/X`` at 879.8 fF against
                          600 fF; 145 and 3 typical, 42 and 2 fast
goals                     report latency 2,565 cycles against 2,400 (known limit R8)
========================  ==========================================================

The project's own checks in the same ``make signoff`` passed: current density (worst
46.2% of the 70% budget, Metal1 of VDD), the scan shift through all eight chains of the
final netlist (1,501 and 1,502 flops), the floorplan check (77.91% of the free area
against 80%), the check of routed shapes on the nets in ``eco_open.nets`` (none, so it
judged nothing), the four-state reset check and the counter's equivalence proof.
``make handoff`` wrote and checked every view, and memory BIST passed on the hand-off
netlist (102,281 cells) in all four runs.

Run ``flow_q``'s layout before the second reconnect round was signed off in part
(``flow_q.rst``). Slack, clocks and electrical gave the same figures there, except
setup TNS at -22.14 ns. The second round routed 51 nets again, and of the figures that
both sign-offs report only that TNS moved.

Not checked
-----------

- The stages before the ECO did not run in this run. Run ``flow_q`` ran them from an
  empty build folder on the same inputs, and trial ``q2`` shows that global route does
  not repeat exactly, so a ``make signoff`` from an empty build folder would give
  another layout, whose ECO and sign-off have not been run.
- No check times the branch of a net that an extraction leaves out. With the list of
  such nets empty, none is left in this layout.
- The kit's extra DRC rules and the density rules were not run (the sign-off
  configuration leaves them out above 10,000 cells).
- The handed-over commit differs from ``c258deb`` in documents, run records and the
  texts of the pending rows, which no stage reads. ``make signoff ROUTE_THREADS=12`` from
  a clean clone of ``20cfb63``, on a copy of this run's build folder, took every stage
  through finish over by its hash and ran the hand-off, the sign-off and the own checks
  again: SIGNOFF OPEN with 24 checks passing, the same open checks and figures, and
  every own check passing.
