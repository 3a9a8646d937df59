Repeatability of the global-route stage
=======================================

The global-route stage of ``c258deb`` did not repeat: from the same clock-tree database,
trial ``q2`` ended the stage at setup -0.809 ns where run ``flow_q`` had ended it at
-0.728 ns (``flow_r.rst``). This record finds the step that does not repeat and gives
the change of ``flow/legalize.tcl`` that makes the stage repeat.

Where the stage parts
---------------------

Trials ``q4`` and ``q5`` are ``make grt`` of ``b348c1e`` (the flow of ``c258deb``), four
threads each, from clean clones whose build folders held run ``flow_q``'s databases up to
the clock tree, side by side and beside the first stages of trial ``q3`` (below). With trial
``q2`` and run ``flow_q``, four stages ran on the same clock-tree database
(``build/flow/cts.odb``, the same MD5 sum in each):

==================================  ==========  ==========  ==========  ==========
global-route stage                  ``flow_q``  ``q2``      ``q4``      ``q5``
==================================  ==========  ==========  ==========  ==========
``grt_repaired.odb``, MD5 start     cad758d0    cad758d0    cad758d0    cad758d0
cells not placed at the first try   10          11          10          10
unchanged cells moved               91          95          91          92
total displacement (um)             7,441.7     7,623.6     7,441.7     7,439.8
setup after the incremental route   -0.523 ns   -0.354 ns   -0.523 ns   -1.014 ns
diodes, first antenna pass          1,206       1,056       1,206       1,112
end of stage, setup (ns)            -0.728      -0.809      -0.728      -1.100
end of stage, hold slow (ns)        -0.523      +0.040      -0.523      +0.054
end of stage, hold fast (ns)        -0.536      -0.260      -0.536      -0.175
``grt.odb``, MD5 start              c90dc15c    e525aa65    c90dc15c    0868590e
==================================  ==========  ==========  ==========  ==========

The global route, the repair and the database written after it were the same in all
four, to the byte. The step after it, legal placement of the repair's new and resized
cells (``legalize_changed`` in ``flow/legalize.tcl``, the placer's ``detailed_placement``
with the other cells locked), gave three different results, and from there the stage
went three ways. Trial ``q5`` ended the stage with trial ``w2``'s figures (-1.100 ns,
TNS -22.67 ns, hold -0.175 ns fast), which ran the same sources on ``b84ebe9``
(``runs/README.rst``, note 25), so ``w2`` was one more of these outcomes.

Trial ``q3`` is ``make signoff ROUTE_THREADS=12`` of ``b348c1e`` from a clean clone on an
empty build folder, stopped by hand when its route stage had begun. Its synthesis
netlist, placement and clock-tree databases have ``flow_q``'s MD5 sums (b02fe726,
f417712a and 9ec486ce), and its global route gave ``flow_q``'s figures and
``grt.odb`` (c90dc15c): one more run of the stage as it was, the fifth, that took
``flow_q``'s way.

The same step in a process of its own
-------------------------------------

A script (``runs/trials/legalize_probe.tcl``, on ``b348c1e``) read ``flow_q``'s
``grt_repaired.odb`` in a new ``openroad`` process, read the masters of ``flow_q``'s
``cts.odb`` from a file, ran the same ``legalize_changed`` and wrote every instance's
location and orientation:

- four threads, six processes side by side: three runs, each with 10 cells not placed
  at the first try, 91 unchanged cells moved, a total displacement of 7,441.7 um and the
  same file of places (MD5 e6a11190);
- the same under ``setarch -R``, without address-space randomization: three runs, the
  same file;
- ``MALLOC_PERTURB_`` set to 1, 85, 165 and 240, other fills of the heap: four runs, the
  same file;
- three threads, after a full global route of the repaired database and
  ``global_route -start_incremental``, as the stage runs it: three runs, the same file.

In a process that has just read the database, legal placement repeated in all 13 runs,
and its figures are ``flow_q``'s and ``q4``'s. Inside the stage, after the global route
and the repair, it did not. What state of the running process the placer reads was not
traced; the placer's source is not on this machine.

The change
----------

``legalize_changed`` now writes the database and the masters to ``build/flow/legalize/``,
runs legal placement in an ``openroad`` process of its own on four threads
(``flow/legalize_run.tcl``, which runs the former procedure, now ``legalize_in_place``),
and sets the location, orientation and status of each instance that the placement
changed, in the order of the block's instances.
The stage fails if that process fails or returns other than one place for each instance.
Both were seen: a ``legalize_run.tcl`` cut to write ten places stopped the step with
"legal placement gave 10 places for 100457 instances", and one that read a missing
database stopped it with ORD-0007; each exited with 1. The ECO's last timing repair uses
the same procedure; in run ``flow_s`` it gave run ``flow_r``'s figures there
(``flow_s.rst``).

With the change, ``make grt`` twice more from ``flow_q``'s clock-tree database, side by
side (trials ``q6`` and ``q7``, four threads, a clean clone of ``b348c1e`` with the change):

==================================  ==========  ==========
global-route stage                  ``q6``      ``q7``
==================================  ==========  ==========
cells not placed at the first try   10          10
unchanged cells moved               91          91
cells moved by the placement run    1,623       1,623
setup after the incremental route   -0.523 ns   -0.523 ns
diodes, first antenna pass          1,206       1,206
end of stage, setup (ns)            -0.728      -0.728
end of stage, hold slow, fast (ns)  -0.523,     -0.523,
                                    -0.536      -0.536
``grt.odb``, MD5 start              3828bf6b    3828bf6b
==================================  ==========  ==========

Both wrote the same ``grt.odb``, and every figure of their logs is ``flow_q``'s and
``q4``'s. Their database differs from ``flow_q``'s in one place: it lacks the placer's
marker category "DPL / Placement_failures" (4,230 bytes), which the placer writes into
the database that it runs on and which now stays in the placement's own process. The
files differ in that block and in six bytes just before it, each 1 in ``flow_q``'s file
and 0 in theirs, and are the same byte for byte after it (a Python comparison of the
two files). Written as DEF, the two databases gave the same
file, and each instance's name, status, location, orientation and id and each net's
route guides (1,030,779) were the same.
