Global routing overflow under the bank band
===========================================

A trial global route of the placed design had overflowed by about 190 tracks under the bank band. The
clock-tree databases of trial versions of ``flow/cts.tcl`` (placement of commit 4efd794) were routed with
``global_route -allow_congestion`` and the congestion map was read, binned by 10 um.

What the map showed
-------------------

With the platform's usual 25% reserve on every layer the route ended at 316 tracks over capacity (M2 103,
M3 66, M4 43, M5 31, M6 59, M7 14), while no layer was more than a quarter used. Most of it sat in one
place, x 100 to 120 um and y 45 to 55 um, at the mouth of the channel between ``u_bank[2]`` and
``u_bank[3]``. The row area there was 70 to 76% full (the placer's target is 60%), and the nets crossing it
were the bank mux selects (buffers driving 30 to 60 pins within 4 um) and long east-west nets along the
band's south edge. The first loads of the banks' 1,024 read-data pins lay between y 51 and 55 um for 80%
of them: the read mux and merge had been packed into the five rows right under the band, with the
tracker's 32 entries below them, while the rows as a whole were about a fifth full.

Fixes tried
-----------

Each trial below re-spread the placement from where it stood (``global_placement -incremental``) before
the tree; overflow is in gcell-edge tracks, with M2 0.2, M3 0.15 and 0.1 above.

=====================================================  ==========  ==================================
Placement before the tree                              Overflow    Where
=====================================================  ==========  ==================================
as placed                                              82          channel mouth of banks 2 and 3
target density 0.5                                     15          single edges, middle of the block
partial blockage 45% over the tracker and mux          38          mouth and middle
strip of 12 um under the banks at 40%                  30          single M2 edges in the middle
strip at 40% and target density 0.5                    9           single edges
=====================================================  ==========  ==================================

Cell padding of one site on every cell, at the placer's target of 0.6, gave 104 tracks against 109 at M2
0.3, and 336 against 117 on M2 at 0.4. The strip alone moved
the mux away from the channel mouths; the lower target density took the middle of the block below the
65 to 78% at which single M2 edges overflowed.

The last edges did not go away with more iterations or with any M2 reserve: at M2 0.2, 0.1 and 0.05 a
track or two stayed over capacity at some ten gcells, and where cells were moved out of those gcells the
overflow appeared at others. The ones left at M2 and M3 with no reserve were gcells under the M9 straps,
whose via stacks to the rails cut the vertical tracks at every row (capacity 1 against 2 nets). The one
left on M6 at a reserve of 10% was on a double-width clock trunk net through the mux area.

Decision
--------

- ``flow/cts.tcl`` caps a strip of 12 um under the banks at 40% and spreads the placement again to a target
  density of 0.5 before the tree.
- ``flow/global_route.tcl`` first kept no reserve on M2 and M3 (10 and 12% used) and 5% on M4 to M7 (at
  most 23% used). What overflow is left is cleared by moving the cells out of the listed gcells, and the
  stage stops if any is left after five rounds.

In run route_1 both global routes of the stage ended with no overflow (the second after two rounds in which
13 cells were moved), and the detailed router left no violation; so did run signoff_1.

A later netlist (commit 04893cc, in the first trial of run pdn_via_stacks) stopped the stage: five rounds
left one or two edges over capacity on M6, each on a double-width clock trunk (``clknet_0__09102_``) under
the strip, and moving cells did not touch them. With no reserve on any layer the same database routed with
no overflow, so the reserve went to zero on M2 to M7 and overflow now counts the tracks themselves. The
detailed router has found room in every run so far.
