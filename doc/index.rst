Bowline-WGC documents
=====================

=================================  ==========================================================
document                           content
=================================  ==========================================================
``specification.rst``              the function: runs, labels, pairs, records, line timing,
                                   resets and memory BIST
``interface.rst``                  ports, registers and the outcome of requests that meet
``plan.rst``                       units, line timing, memories, clocks, ports, floorplan,
                                   power grid, scan and BIST as implemented
``design_review.rst``              review cases with their fixes and covering runs
``integration.rst``                clocks, resets, budgets, supply taps, scan, BIST and
                                   hand-off views for chip integration
=================================  ==========================================================
