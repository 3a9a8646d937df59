Own checks on bad inputs
========================

Each of the project's own checks was run once on an input that it must reject, and each
failed with the expected message. These trials were run by hand on commit ``000839e``
and its placed database (run ``route_first``); their inputs were scratch copies outside
the repository.

=====================  ===============================================  =========================================
check                  bad input                                        result
=====================  ===============================================  =========================================
``check_floorplan``    the placed database with ``u_rb1`` turned from   exit 1, four items missed: ``u_rb1`` in
                       MX to R0 in place                                R0 (planned MX), its channel -81.34 um,
                                                                        1,868 cells inside an SRAM halo, two
                                                                        SRAMs closer than two halos
``check_floorplan``    the FIFO pair 120 um apart while the check       exit 1, ``u_rf_hi faces u_rf_lo across
                       still wanted 80 um (the first run of commit      a 120.00 um channel``
                       ``a420ef6``, before the check learned the
                       FIFO channel)
``reset_xcheck``       ``rtl/`` with the reset of ``dfx_tlast``         exit 1, ``dfx_tlast unknown in 285
                       removed                                          cycles, first at cycle 10``
``scan_shift``         the stitch report with chain 3 one flop longer   exit 1, ``FAIL chain 3: pattern out
                       and chain 4 one flop shorter than built          after 1498 cycles, stitched length
                                                                        1499`` and the same for chain 4
``scan_shift``         the stitch report with chain 3 one flop longer   exit 1, ``the netlist has 11985 scan
                       only                                             flops and the chains 11986``
``em_check``           the VDD current file given as the VSS file       exit 1, 125,535 of 538,110 VSS
                       (currents from ``analyze_power_grid`` on the     segments on no VSS shape
                       placed database)
=====================  ===============================================  =========================================

``counter_equiv`` (``make counter-equiv``) was run on two
scratch copies of ``rtl/bw_counter.sv``: with each block's carry ORed instead of ANDed
with the block's all-ones, and with each block adding 3 instead of 1. Both gave exit 1,
``FAIL  bw_counter with AMOUNT_BITS=1 is not proven equivalent to the reference`` and the
same for ``AMOUNT_BITS=9``, and ``COUNTER EQUIV FAIL``; on the file itself it passes.

The EM check's matching of current segments to shapes was widened on the final database
of run ``flow_d``, where it had found no shape for 21 segments (``flow_e.rst``): the tap
pins now count as metal of their net, and a via segment whose two nodes lie off its array
(a TopVia2 array of 6 by 12 um with its nodes 2.3 and 3 um off its edges) is matched to
the one array that the box between the nodes meets. The widened check was run once on
that database's shapes with that TopVia2 array deleted from the shapes file: exit 1,
``6 of 522779 segments of VSS have no shape in the database``, ``EM FAIL``; on the
unchanged file it passes.

The EM check was also run on that placed database's VDD currents, which come from
OpenROAD's default activity at the slow corner and not from the peak-load workload. It
found no shape missing and gave 60.4% of the allowed density on a Metal1 rail as the
worst. These trial currents are not a sign-off figure.

Items of the revised floorplan
------------------------------

The floorplan check gained items for the rows floorplan (``doc/plan.rst``, Floorplan).
Each new item was seen to fail on the placed database of trial C, the west column on the
same netlist, whose grid still had the taps on the straps (``floorplan_rows.rst``):

=====================================  =====================================================
item                                   result on trial C
=====================================  =====================================================
open core in front of each pin band    ``FAIL u_rb0's pins face 110.00 um of open core up to
                                       u_rb1 (at least 300 um)``, and the same for ``u_rb1``
                                       to ``u_rb5``
nets that must pass an SRAM            ``FAIL 585 signal nets must pass an SRAM (at most 400)``
taps at the die edge                   ``FAIL VDD has 5 taps, 0 of them TopMetal2 pins at the
                                       die edge at their planned places``, and the same for VSS
tap path to the edge                   ``FAIL 5 VDD taps cross a TopMetal2 shape of VSS on the
                                       way to the edge (taps at x 1893.690, 631.230, ...)``
taps of the two rails apart            ``FAIL no VDD tap shares its place with a VSS tap``
=====================================  =====================================================

The same items pass on the power-grid database of trial R2, with the new taps: every
band faces 372.03 um or more, 73 nets must pass an SRAM before placement, and no tap's
path crosses the other rail.

Hand-off checks
---------------

Each check that ``make handoff`` makes was run once on a wrong file, in a scratch copy of
the hand-off of run ``signoff_eco``:

=====================  ===============================================  =========================================
check                  bad input                                        result
=====================  ===============================================  =========================================
LEF against GDS        SIZE set to 1680.00 and the ``clk`` pin moved    ``the outline differs``, ``clk: no GDS
                       by 1 um                                          pin shape``, ``LEF FAIL``
netlist count          one ``sg13g2_antennanp`` line deleted            ``sg13g2_antennanp 1210 of 1211``,
                                                                        ``NETLIST CHECK FAIL``
SDC read back          a reference pin renamed to a missing pin         ``Error 130``, exit 1
SDC self-contained     a ``source`` of a file outside the hand-off      ``needs another file``,
                       added                                            ``SDC CHECK FAIL``
Liberty against block  hold of ``dfx_tready`` raised by 0.2 ns          ``hold slack differs by at most
                                                                        200.0 ps``, ``LIBERTY FAIL``
Liberty ports          a pin renamed                                    ``ports that differ``, naming it
Liberty read           the file truncated                               ``unterminated string constant``, exit 1
IR report              one VDD pin set to 1.170 V                       ``37.50 mV (3.13%)``, ``IR FAIL``
IR report              the VSS voltage file removed                     ``IR FAIL: No such file``, exit 1
EM report              one VDD tap moved 100 um in the shapes file      ``taps carry 80.50 mA of the net's
                                                                        93.54 mA``, ``EM FAIL``
EM report              120 mA on one TopMetal2 segment                  ``111.6%``, ``EM FAIL``
BIST fault             the kit's SRAM core without the stuck cell       ``mbist_fail is 0``,
                                                                        ``BIST FAULT CASE FAIL``
=====================  ===============================================  =========================================

Memory BIST on a netlist
------------------------

``make bist-netlist`` was run once on each wrong input below, scratch copies of the placed
netlist of commit ``d80e556`` (91,055 cells, written from its placement database). Each
one ended on a ``BIST FAULT FAIL`` line, and make exited with status 2. The unchanged
netlist passes all four runs.

=================  ==================================================  =========================================
input              change                                              result
=================  ==================================================  =========================================
fail flop at 0     D of ``u_rb3``'s collar fail flop tied to 0         ``register_rb3_stuck_1`` fails with
                                                                       ``MBIST_FAIL 0x0000, expected 0x0020``
                                                                       and ``mbist_fail is 0``
fail flop at X     D of the same flop tied to X                        all four fail with ``MBIST_FAIL 0x00X0``
                                                                       and ``mbist_fail is x``
no pin             input buffer of ``mbist_start`` fed with 0          ``pin_fault_free`` and ``pin_lt1_stuck_0``
                                                                       fail with ``mbist_done did not rise
                                                                       within 20000 cycles``
unknown cell       one ``sg13g2_nand2_1`` renamed ``sg13g2_nand2_9``   ``Unknown module type``, ``Icarus did not
                                                                       build the simulation``
no netlist         a path that does not exist                          ``no netlist``
time limit         ``BIST_FAULT_MINUTES=0.25`` (15 s)                  all four end with ``no verdict within
                                                                       0.25 minutes``
=================  ==================================================  =========================================

Outline of RTL freeze
---------------------

The floorplan check holds the die to the outline of RTL freeze since commit ``c6a264f``.
It was run once on a placement database whose floorplan had been sized again for 53% of
a larger netlist (92,775 cells, die 2,620.95 by 1,747.30 um), and it failed with ``FAIL
die 2620.95 x 1747.30 um is the outline of RTL freeze``. The same check passes on the
placed database of commit ``c6a264f``.

Parasitic annotation and routed shapes
--------------------------------------

Two checks came with run ``flow_q`` (``flow_q.rst``), both run by hand on the databases
of that run's route and global-route stages in its build folder.

==========================  ==============================================  ==========================================
check                       bad input                                       result
==========================  ==============================================  ==========================================
ECO step ``annotation``     the SPEF of the global-route database, on       2 loaded nets with no or partial
(``flow/eco.tcl``)          placement estimates, with one load's resistor   parasitics: ``_012576_`` partial and
                            of ``_012576_`` and the whole of ``_012580_``   ``_012580_`` without; 0 on the unedited
                            removed                                         file
``net_shapes``              ``net41845`` on the route stage's database      exit 1, 1 of 7 pins not joined to the
                            with its ninth wire path, the Metal2 segment    driver by the wire, ``_198096_/A2``;
                            that starts the branch to ``_198096_/A2``,      all 7 joined with every path read
                            left out (``SKIP_PATH=8``)
==========================  ==============================================  ==========================================
