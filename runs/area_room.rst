Trial area_room: how much area the present RTL gives back
=========================================================

The lanes that read ahead (``walk_waits.rst``) need about 4.5 points of placed area,
and the present RTL places at 68.3% against the bound of 72%. Trial ``area_room`` looked
for area that the RTL of ``c6bd8db`` can give back without any change at the ports or in
the registers, cycle for cycle. It found 1.3%, so the walk's mend still has no room.

Method
------

Cells and area come from the flow's ``make synth``, counted as the floorplan stage counts
them (ABC buffers removed, ties left out). ABC's result is not stable. A few unused gates,
which Yosys removes before ABC sees the netlist, move the total by up to 20,000 um2
(1.7%). So every total below is the mean of four to six such syntheses, and a difference
under about 5,000 um2 cannot be told from that noise. The breakdown by module comes from
a synthesis that keeps the hierarchy, which comes out about 7% larger than the flat one.

==================================================  =========  ======  =======  =======
module                                              instances  flops   um2      share
==================================================  =========  ======  =======  =======
``bw_lane``                                         6          5,532   620,828  49.8%
``bw_lanes`` (crossbar, reduction, record queue)    1          2,018   171,137  13.7%
``bw_link`` without the alias table                 1          1,440   123,379  9.9%
``bw_alias``                                        1          1,206   120,690  9.7%
``bw_extract``                                      1          624     56,470   4.5%
``bw_bist_collar``                                  13         892     54,911   4.4%
``bw_report``                                       1          519     32,941   2.6%
``bw_input``                                        1          327     26,504   2.1%
``bw_counter``                                      6          192     18,189   1.5%
registers, BIST controller, clock gates, wrappers   --         132     20,856   1.7%
==================================================  =========  ======  =======  =======

Flops take half of a lane's 104,800 um2 (922 of them). Matching the entering run's label
against the 32 alias entries takes about 13,400 um2 of a lane, and the four candidates'
length arithmetic about 11,500 um2. Both are what the lanes need to behave as they do.

Results
-------

One change pays: each lane forms the entering run's 5-bit length from the run's ends, as
the linker does, instead of carrying the word's length field through the crossbar
register, the prefetch queue and the head register
(``runs/trials/lane_length.patch``, which applies to ``c6bd8db``). The bench's logs of
all twelve runs were the same as those of ``c6bd8db``, known misses included.

==========================  ===========  =========
mean of six syntheses       ``c6bd8db``  patched
==========================  ===========  =========
cells                       76,180       74,856
flops                       12,013       11,803
area (um2)                  1,169,700    1,154,117
==========================  ===========  =========

That is 1.33% of the cell area, about 0.9 points of placed area. Each of these passed the
bench with unchanged logs but gave no gain beyond the noise, or a loss: squared lengths
formed after the last lane stage, shared line and run fields in the record queue, a 3-bit
alias age, record and label write data from the step registers, length and reach kept
only by the tail's candidates, and clock gates on the lanes' window and head registers or
on the extractor's slots. A merged alias rewrite compare saved about 2,400 um2 but sits on
the linker's one-cycle loop and was not taken.

Not settled
-----------

- The patch is not in the RTL, because no layout of it has been made.
- The 4.5 points that the walk's mend needs would have to come from the lanes' candidate
  rule or from the 32-entry alias matching, and changing either changes the function.
