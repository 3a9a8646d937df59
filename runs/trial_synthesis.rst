Trial synthesis and the window depth
====================================

The plan left the window depth open between 6 and 9 lines, to be set at the first
synthesis so that the block comes nearest the planned 33,000 placed cells. We counted
cells with Yosys (``read_slang``, ``synth``, ABC on the slow library, before buffering
and scan) module by module, and then with the ORFS synthesis of the whole top.

Cells by module
---------------

The walk's own synthesis runs of its modules, on the RTL between commits ``709f463``
and ``896239b``:

==========================  ======  =====
module                      cells   flops
==========================  ======  =====
``bw_lanes``, depth 8       59,155  8,815
``bw_lanes``, depth 6       45,171  6,955
one ``bw_lane``             6,700   922
``bw_link`` with the alias  12,996  2,651
``bw_alias`` alone          6,851   1,206
==========================  ======  =====

The input stage, extractor and reporter come to about 5,700 cells, the memory wrappers,
BIST and registers to about 3,300. Within a lane, the four candidate evaluators take
about 1,300 cells, matching the entering run's label against the 32 alias entries about
1,200, and the fetch queue and the eight-run tail 922 flops.

Decision
--------

No depth reaches 33,000 cells: the walk alone is about 72,000 cells at depth 8 and
58,000 at depth 6. The rule therefore takes the smallest depth, 6, and the specification
now has six lanes, seven run buffers and 13 SRAMs (commit ``896239b``).

The ORFS synthesis of the whole top at depth 6 (commit ``896239b``, run
``trial_place_d6``) gave 158,255 cells, of which 82,673 were ABC buffers that the
floorplan stage removes. That leaves 75,582 cells with 11,985 flops and 199 clock gates.

What limits the size
--------------------

The plan expected a lane to keep only the nearest edges of two labels on each side of
the checked run. The specification's exact candidate rule (the first four of the last
eight runs in reach, with all pairs evaluated at once) and the alias table of 32 entries
cost about three times that. Two ways to shrink it were seen and not taken yet: 16 alias
entries (about 7,000 cells at depth 8, but a 20-finger comb then overflows), and two
evaluators per lane shared over two cycles (about 4,000 cells, with slower walks where
checked runs cluster). The size stays open in the README.
