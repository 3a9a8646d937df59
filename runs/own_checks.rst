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

The EM check was also run on that placed database's VDD currents, which come from
OpenROAD's default activity at the slow corner and not from the peak-load workload. It
found no shape missing and gave 60.4% of the allowed density on a Metal1 rail as the
worst. These trial currents are not a sign-off figure.
