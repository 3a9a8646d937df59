Runs rules_place_a to rules_place_c: gap records of every pair, and widths across solid copper
==============================================================================================

Two known limits of the specification come from the rules, not from the hardware. A run
reported only its smallest gap, so a second defect along a wide run was lost (review case
S3), and a width pair with ``k >= 2`` did not look at the lines between its runs, so two
arms of one net could show a width across background (S6). A trial on release 1.1
(``a305b1c``) changed both rules and built them. It meets both right outcomes, but the
block grows by 21.8% and no longer fits the outline of RTL freeze, so it has not landed.
Its specification, model, tests and RTL are kept as ``runs/trials/gap_records.patch``,
which applies to ``a305b1c`` (``git apply``, then ``make cases`` for the case files).

The rules
---------

Gaps are reported by pair. The gap pairs of a run are its two neighbours in its line,
each a pair of its own, and its candidates in the window lines. A pair with run ``b`` of
line ``y-k`` is beaten by a pair with a run ``c`` of line ``y-k+1`` or ``y-k-1`` that touches
``b`` and has the smaller ``d²`` (ties to the smaller ``k``), and every pair that is not
beaten and lies below ``GAP_SQ`` makes a record. Along one piece of copper the pairs are
then reported where it comes nearest to the run. The plane of S3 reports both traces
(``dy 2, d² 1`` and ``dy 4, d² 9``), and of four runs with gaps 1, 2 and 1 the middle gap
now comes out as well.

A width pair with ``k >= 2`` counts only when its overlap includes an end of the checked
run and every line between has a candidate that covers the overlap. The serpentine of S6
no longer reports ``d² 97``, and 45° traces keep their widths.

A run can now make up to 26 gap records. The peak case at its limits of 400 and 100
makes 1,534 records on the four lines after its pattern turns, more than a slot carries,
so the trial took its gap limit to 200 (511 records a line).

Size and placement
------------------

``make synth`` of ``a305b1c`` and of the trial's last commit, without the ABC buffers:

========================================  ===========  ===========  =======
quantity                                  ``a305b1c``  trial        change
========================================  ===========  ===========  =======
cells                                     75,585       92,070       +21.8%
flops                                     11,985       13,121       +1,136
clock gates                               199          227          +28
cell area (mm²)                           1.164        1.347        +15.7%
========================================  ===========  ===========  =======

A synthesis of ``bw_lanes`` alone puts about 8,500 of the new cells in the touch tests
between the candidates of neighbouring lanes and their ``d²`` comparisons, and about
2,100 in the width check's end-of-run comparisons. On the outline of RTL freeze these
cells take 61.2% of the free area against 53.1%, which leaves placement far above its
bound of 72%. The floorplan stage of the time sized the die again (2,625.03 by
1,750.02 um), so the three placements below ran on a larger die and only judge the
trial's paths::

    rules_place_a (first RTL):        Worst setup slack at the slow corner: -4.118 ns
    rules_place_b (shorter paths):    Worst setup slack at the slow corner: -1.560 ns
    rules_place_c (adder-tree count): Worst setup slack at the slow corner: -0.617 ns

In ``rules_place_c`` the new logic misses by at most 0.06 ns, and the worst endpoints are
counters of the input stage and the reporter. On the trial's RTL the model tests (95, one
expected failure for S4), the bench (16 of 16), coverage (99.2% of lines, 98.9% of
branches) and the mutants (83.3%, 90% in control) passed.

Faults found by the review
--------------------------

The design review of the trial (``doc/design_review.rst``) found the record rate too high
on the project's own cases (the peak case at 400 and the ``window`` case make more than a
slot carries), widths lost where the run between is not among its lane's four candidates,
and one defect repeated where a run between lies outside the candidates. A smaller mend
has to come first: at most two gap records a run, and touch tests on fewer pairs.

Not run
-------

The clock tree, routing, hold, sign-off timing, power, IR drop and gate-level
simulation were not run on the trial, and no placement was made inside the outline of
RTL freeze.
