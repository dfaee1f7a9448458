Hold buffers by endpoint class
==============================

Hold repair added 4,855 buffers to the 28,286 cells of run signoff_4 (3,570 on the clock tree and
1,285 on global routes), and sign-off read +6.1 ps of hold at FF. They were sorted by the endpoint they
serve, the causes of the largest classes traced, and the repair changed in ``flow/cts.tcl`` and
``flow/global_route.tcl`` (commit 9ee0346). Run hold_classes is ``make signoff`` of that change on commit
424a708, on eight threads, every stage from the floorplan on run again. It ended in ``SIGNOFF PASS vfe:
27 passed``, and the project's floorplan, scan shift (16 chains, 547 cycles), four-state and final-layout
checks passed.

Breakdown
---------

``flow/hold_classes.tcl`` runs as a layout stage on a final database (``FLOW_INPUT``) and writes a table
and a line per chain (``FLOW_OUTPUT`` and its ``.tsv``). It reads the database's SPEF beside it, the fast
corner's Liberty alone and the functional constraints with ``scan_en`` left free, as the flow repairs.
Hold buffers in series form a chain, and each chain is classed by the worst hold path through its last
buffer: by its endpoint for an SRAM pin or a scan input, else by its startpoint. Skew is the capture
register's late clock arrival less the launch register's early one (a port path launches at its input
delay's reference register). Check is the required time less the capture arrival, that is hold time and
8 ps of uncertainty less the common-path credit. Data is the path's delay without the chain. Spare counts
the buffers a path could lose and keep 6 ps. Means are over chains, in ps, for signoff_4:

======================  ======  =======  =====  ======  =====  =====  =====
Class                   chains  buffers  spare  buffer  skew   check  data
======================  ======  =======  =====  ======  =====  =====  =====
port input              663     1,893    728    32.3    20.5   13.7   27.3
SRAM data               279     1,251    625    51.6    27.3   47.5   63.7
SRAM address            77      190      123    32.3    27.6   45.3   79.6
SRAM control            6       13       6      30.6    24.5   49.1   76.7
register to register    501     778      638    19.6    30.6   5.4    48.4
scan input              492     724      479    21.4    27.9   3.2    37.4
port output             6       6        6      14.5    0.0    26.0   47.1
total                   2,024   4,855    2,605
======================  ======  =======  =====  ======  =====  =====  =====

Port inputs are the largest class. An input delay counts from a reference register's clock pin, so a
port path gets no common-path credit, and its skew is mostly the 5% early and late derates over the
197 ps latency at FF. With the check it needs 34 ps, and an input buffer and a gate bring 27 ps. The SRAM
pins come next. Their check is the macro's 50 ps hold, which the 10% derate on the typical-only view does
not touch (the reports read ``library hold time 50.0``), so that derate is not the cause. Routed, the
skew between the launching flops and the SRAM clock is no larger than between flops.

Causes
------

The placement estimate prices the SRAM clock nets at a plain M5 width. These nets run up to 86 um along
their channel on the triple-width rule, and their delay is half the estimate once routed. The last net to
``u_classifier.u_desc.u_macro/clk``, fast corner::

    clock-tree stage   36.5 ps, slew 83.7 ps
    global routes      18.1 ps, slew 43.4 ps
    routed             16.9 ps, slew 40.8 ps

In the stage summaries of signoff_4, the SRAMs' mean early arrival at FF was 200.8 ps against the
registers' 182.9 ps on the clock tree, 185.5 against 183.4 on global routes and 179.5 against 179.5
routed. Hold repair on the clock tree therefore padded the SRAM inputs for a clock that comes 18 ps
earlier after routing.

The repair also pads ends that meet its margin narrowly. On the clock tree 1,088 ends missed and 3,545
buffers went in. On global routes 22 ends missed, by 2.9 ps at most, and 1,282 buffers and 663 resized
cells went in. Most of that padding is needed, though. In trial hold_trim, an end's hold moved by up to
17.7 ps from the global-route estimate to the routed reading (1% of ends by over 8 ps), mostly with the
clock branches, so the spare column overstates what can go.

Change
------

- The SRAM inputs are held out of the clock tree's hold repair by a hold false path that the stage sets
  and removes around it. Their hold is repaired on global routes, where the estimate follows the rule.
- The clock tree's hold repair has a margin just under 0, which mends the ends that miss and pads none.
  Global routes keep the 6 ps margin and the padding.
- Both hold repairs keep a setup margin, and input buffers stay at their pins through the clock-tree
  stage's placement (run record Worst setup path from mbox_out_ready).

=====================================  ============  ============  ============
Figure                                 signoff_3     signoff_4     hold_classes
=====================================  ============  ============  ============
hold buffers, port input               1,610         1,893         1,587
hold buffers, SRAM pins                1,273         1,454         1,167
hold buffers, register to register     377           778           688
hold buffers, scan input               5,117         724           707
hold buffers, port output              0             6             43
hold buffers, all                      8,377         4,855         4,192
of them on the clock tree              6,929         3,570         1,898
of them on global routes               1,448         1,285         2,294
placed cells                           31,761        28,286        27,663
cell area (um2)                        5,010.8       4,722.0       4,678.1
setup, func, SS (ps)                   +109.8        +81.1         +111.8
hold, FF (ps)                          +4.9          +6.1          +5.8
=====================================  ============  ============  ============

The class counts of signoff_3 and signoff_4 were read from their final databases with the same script.
Clock skew rose from 24.0 to 32.8 ps and port skew from 10.5 to 11.7 ps, and the drop stayed at 2.25% on
VDD and 2.05% on VSS. Signal wire grew from 452,162 to 454,868 um, and shift setup read +756.4 ps.

The change was checked again on commit d5f80cc, which adds the committed hand-off views and the ECO's
sign-off. With ``views/vfe`` written anew from this layout (``make views``, ``make views-commit``), the
sign-off of vfe passed with 28 checks, the rebuilt check among them. Against the views committed at
d5f80cc the rebuilt check fails, because the abstract and both models differ, so the views go in with the
change. The ECO's sign-off on this layout was not judged here. It failed on its bench, gate-level and
proof checks, which do not rest on the layout (the bench fails on the patched RTL itself), and on 35 nets
with partial parasitics and one frozen cell moved by 0.054 um.

Tried and dropped
-----------------

These ran through the flow to GDS, and the figures are the flow's own final timing.

- Mending only the ends that miss, on both stages: 3,003 buffers on the clock tree and 99 on global
  routes, but hold read +0.6 ps (``scan_in[6]`` into a scan input). The padding on global routes covers
  the change to routed wires.
- Giving back buffers beyond need after the global-route repair, chain by chain, down to 12 ps at either
  corner: 1,210 removed and 2,982 left, but hold read +0.5 ps at ``u_tracker.reply_payload[39]``, whose
  launch clock came 10.6 ps earlier routed than on global routes. A second repair after that put 1,448
  buffers back. Down to 24 ps, only 70 came out.
- The 15 SRAMs off the port paths clocked one level up the tree (each SRAM clock buffer moved to its
  driver's input net), since setup into the SRAMs has 123 ps in hand. Their early arrival spread from 16 to
  44 ps at FF, and the hold buffers rose to 4,595.

The worst hold of run hold_classes, in both modes at FF, is ``ahb_hwdata[12]`` to
``u_ahb_slave.request_data[12]``.

Not checked: the breakdown at the typical and slow corners, where hold has more in hand. Not tried: a
shorter tree, which alone would cut the derate part of the port class.
