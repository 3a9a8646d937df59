Strings of repair buffers after the clock tree
==============================================

Trial G9 (``grt_capacity.rst``) ended its global route without overflow, with setup at
-0.602 ns at the slow corner. Its worst path, ``u_link.u_alias.live[2]`` to
``u_link.u_alias.allocated_index[4]``, held 14 ``rebuffer*`` cells of type
``sg13g2_buf_2`` in series, each driving only the next. The clock-tree database of
trial G2, on which G9 ran, held three such strings (14, 15 and 39 cells; 4.3 ns of delay
in the longest) in the alias table's free-entry logic, and the placed database none
longer than five. The count is from ``chain_repair_buffers`` in
``flow/buffer_chains.tcl``.

Probe S1
--------

``runs/trials/remove_chains_probe.tcl`` on G2's clock-tree database, four threads,
placement parasitics:

======  ===========  ==========  ==========  ==========
when    setup slow   TNS slow    hold slow   hold fast
======  ===========  ==========  ==========  ==========
before  -0.631       -9.65       +0.048      -0.017
after   -0.303       -4.22       +0.048      -0.017
======  ===========  ==========  ==========  ==========

It removed 66 ``rebuffer*`` cells in strings of five or more. Hold at both corners, worst
and total (-0.14 ns at the fast corner), did not change. The hold paths through the
three long strings had 1.4 to 2.2 ns of slack at the fast corner with the strings in
place (for example ``live[10]`` to ``g_entry[13].u_from_gate`` GATE: +2.155 ns). The
worst setup paths left are the alias clock gates' enables (-0.31 ns).

Trial S1
--------

The clock-tree stage with the removal placed right after the hold repair, then the
global-route stage of ``3d92ef3``, by hand with four threads on G2's placed database.

- The step found no string of five or more at that point. The strings come later in the
  stage, from the second round of repair after legal placement. The stage's figures were
  G2's: setup -0.631 ns, hold -0.079 ns slow and +0.025 ns fast.
- The global-route stage then failed on 537 tracks of overflow
  (``pictures/trial_s1_grt.png``), with setup -0.607 ns (TNS -56.5 ns). G9 had run the
  same stage on G2's own clock-tree database and had no overflow. The two clock-tree
  databases should be alike, and the difference is not yet traced. So G9's route
  without overflow has not been repeated.

The step now stands after the second round of repair in ``flow/cts.tcl``. It has not
run there yet.

Next
----

- Run the clock-tree stage with the step in its new place, then the global-route stage.
  Compare its overflow with G9 and S1, and find why S1's route overflowed.
- The ECO stage's hold repair may make such strings too. It does not remove them yet.
