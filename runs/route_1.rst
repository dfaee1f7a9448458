First run to GDS
================

The flow ran from synthesis to GDS on the netlist of 17,376 cells that synthesis gave at 15:14 on
2026-12-20 (the RTL in the working tree then, between commits 17e00b3 and c2deb28), with the stage
scripts of commit e01c207 (whose comments were edited afterwards). The sign-off command then ran the
timing groups on it::

    signoff run signoff/vfe.toml --only slack,electrical,clocks --out build/signoff-timing

It passed all three: 36 of 36 slack items, 13 of 13 electrical items, 16 of 16 clock items. No path
failed, so no ECO stage on the routed database was written.

Figures by stage
----------------

Stage figures are the flow's own (``build/vfe/reports/*_summary.txt``): setup at the slow corner, hold at
the fast one, derates included, on placement estimates, global routes and extracted parasitics in turn.
The last row is sign-off's, on its own extraction.

===================  ==========  ========  ==========  ==========  ========  ===========  ==========
Stage                core setup  core TNS  fabric      worst hold  overflow  DRC          cell area
                     (ps)        (ps)      setup (ps)  (ps)                               (um2)
===================  ==========  ========  ==========  ==========  ========  ===========  ==========
clock tree           +4.3        0         +552.8      +6.3        n/a       n/a          4,398
global route         +101.7      0         +554.1      +6.3        0         n/a          4,529
final, extracted     +114.6      0         +556.7      +6.1        0         0            4,529
sign-off             +117.3      0         n/a         +5.9        n/a       n/a          n/a
===================  ==========  ========  ==========  ==========  ========  ===========  ==========

The clock-tree figure is on placement estimates, which price the trunk nets at a plain M5 wire; the
worst path there ended at a clock gate's enable (``u_mailbox.u_out_pointer_gate.u_icg/ENA``), which the
tree reaches about 170 ps before the registers.

Clocks, at the slow corner on extracted parasitics (late arrivals, derates included):

==================================  ==========  ==========  ============
Sinks                               Mean (ps)   Spread (ps) Count
==================================  ==========  ==========  ============
core_clk registers                  350.7       26.4        6,618
core_clk port registers             348.0       13.7        875
core_clk SRAM clock pins            330.8       43.0        23
fabric_clk registers                134.7       3.0         111
==================================  ==========  ==========  ============

The SRAM pins arrive 20 ps before the registers on the mean: the tree balanced them on placement
estimates, which price their triple-width nets as plain M5 wire. Sign-off's figures: clock latency 334 ps, clock skew 22.9 ps, port skew 8.2 ps, worst clock-pin slew 27.3
ps at the typical corner.

Hold buffers
------------

Hold repair added 5,866 buffers after the tree and 1,496 on global routes, a quarter of the 28,512 cells.
Traced to their loads, 3,992 chains end on a scan input, 1,978 on a data input and 82 on an SRAM input.
Neighbours in a scan chain often sit under different clock gates, whose branches part near the root, so
the 5% derate acts on most of the tree. Both modes keep this pessimism at sign-off, and hold passed there
by 5.9 ps. Chains ordered by clock branch would need fewer buffers; the order is the scan stitching's.

Not checked in this run: DRC, LVS and the other groups of the sign-off command (see run signoff_1).
