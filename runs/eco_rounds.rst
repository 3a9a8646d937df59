ECO stage on extracted wires
============================

In run ``signoff_eco`` the ECO stage sized its buffers for estimated wires and lost
3.6 ns of setup when they were routed through the hot spot, and its antenna round
appeared to take the router's markers from 1,384 to 2,810. The stage was rewritten
(``flow/eco.tcl``) and tried once, by hand, on the routed database of that run, with
four threads and one timing round (``ECO_ROUNDS=1``).

What the stage does now
-----------------------

- Each step (timing figures, repair, antenna round, finish) runs in an openroad session
  of its own with its own database, and ``flow/extract.tcl`` extracts in between. A round
  that makes things worse is undone by going on from the previous database.
- A timing round repairs on the parasitics extracted from the last round's wires, with
  placement estimates only for the nets that the repair changes. Before, those nets had
  no estimate at all (``EST-0027``), which is how a ``sg13g2_buf_1`` came to drive
  1.08 pF. Repairs hold data slews to 1 ns and keep ``sg13g2_buf_1`` out, as the earlier
  stages do.
- After the incremental route the round extracts and times again, and prints setup and
  hold at both corners, slew and capacitance violations, antenna nets and router
  markers. A round is kept only if setup, hold, slew or capacitance improves and neither
  worst slack drops by more than 10 ps; the loop stops at the first round that is undone
  or after ``ECO_ROUNDS`` rounds (3 by default).
- The antenna round puts in diodes beside the pins and is kept only if it leaves fewer
  antenna nets, no more router markers and no worse slack.
- Markers are counted once each; the router's report repeats some.

The one round
-------------

Figures from the stage's own extraction:

=================================  ===================  ====================
figure                             routed               round 1 (undone)
=================================  ===================  ====================
setup WNS, TNS at the slow corner  -2.441, -369.7 ns    -4.201, -406.8 ns
setup WNS at the fast corner       +1.373 ns            +1.529 ns
hold WNS, TNS at the slow corner   -0.124, -0.336 ns    -0.493, -2.254 ns
hold WNS, TNS at the fast corner   -0.276, -2.530 ns    -0.639, -10.096 ns
slew, capacitance violations       527, 182             356, 50
antenna nets                       93                   230
router markers, counted once       2,506                12,556
=================================  ===================  ====================

With the 1 ns limit the repair found 1,829 slew, 46 fanout and 90 capacitance
violations, put in 844 buffers and resized 1,240 cells. On its own estimate setup went
from -1.166 to -0.237 ns and hold to +0.050 ns. It changed 5,519 nets, and their reroute
through the column's hot spot went 72,593, 22,965, 21,940, 16,167, 14,905, 13,917,
13,394 and 12,788 markers over eight passes, against 1,384 for the route stage. The worst
path afterwards was on a net that the repair had not touched
(``u_lanes.g_lane[6].u_lane.pass_data[32]`` driving 0.748 pF with a 4.65 ns slew), whose
wire the reroute had lengthened. The stage undid the round as it should. On this
congested database a repair of that size after routing does more harm than good; the
stage is meant for a database that routes.

Four earlier tries stopped on tool faults and led to the present form: the fanout
violation count crashes openroad, repair with the detailed-routing parasitics crashed in
the global router, repair on global routes loaded from the database's guides stopped
with ``RSZ-0074``, and legal placement with the unchanged cells locked failed
(``DPL-0036``), so it now runs again with every cell free when that happens.

The two marker counts
---------------------

The stage counted 2,810 markers in the report of the second ``detailed_route`` in one
session, the antenna round's. The router keeps its design between calls in a session,
so the first route's markers stayed in the second report: 618 of the 2,810 entries are
exact repeats, and 879 of the report's 3,492 net references lie on no wire of that net in
the stage's final database but on that net's wire in the database of its first route.
The sign-off command reads the final database afresh and runs the router's checker over
it, leaving out the false markers at tile edges, which gave 1,377 on the same wires (the
wire length is 9,240,492 um in both). So the antenna round did not raise the real markers:
1,377 after it against 1,384 before it. Each ECO step now runs in a session of its own,
which removes the carry-over.

What was not run
----------------

The run was stopped when the antenna round began, so the antenna round, the finish step
and more than one round have not run. No sign-off run has been made on the new stage.
