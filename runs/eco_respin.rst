ECO re-spin for release 1.1
===========================

Release 1.0 signed off the ECO at +55.9 ps setup, +4.8 ps hold and a clock-skew figure of 86.4 ps,
against +111.8 ps, +5.8 ps and 32.8 ps for the frozen design (run signoff_6). The ECO stages ran
again on the unchanged frozen database of release 1.0, on eight threads, and each trial's paths were read
with ``make eco-paths``, which prints every pin of a path with its place and the wire distance from the
pin before it. Slacks marked "flow" are the flow's own timer on its extracted wires; the others are the
sign-off's ``--only slack,clocks`` on a copy of the trial's final views.

=======  ==============================================================  ========  ========  =====  =====
Run      Change                                                          Slot      Write     Hold   Skew
                                                                         count     data      (ps)   (ps)
=======  ==============================================================  ========  ========  =====  =====
1.0      release 1.0's ECO database of run signoff_6 (flow)              +48.6     +46.9     +5.4
eco_g    new flops on a leaf by arrival (flow)                           +42.9     +42.2     +5.4
eco_h    own copy of the row, correction and synthesis constraints       +62.0     +77.1     +5.4
         (flow); then with the weighted placement (flow)                 +64.8     +173.8    +5.4
         sign-off of the second                                          +73.7               +5.8   33.0
eco_i    fan-in of the ECO's flops repaired to 105 ps (flow)             +105.2    +173.7    +5.4
         sign-off                                                        +113.2              +5.8   33.0
eco_j    trial: count bits 0 and 1 ahead of the reset term (flow)        +45.2
eco_k    trial: one index check a row source, chosen at the end (flow)   +94.8     +98.7     +5.4
=======  ==============================================================  ========  ========  =====  =====

Runs eco_g, eco_h and eco_i are what commits a6d8470, 25221b0, e56655e and 48ba4af keep. The
sign-off's worst setup and hold are those of the whole design; for eco_i both equal or pass the frozen design's (+111.8 ps and
+5.8 ps), and the worst hold path is the frozen one from ``ahb_hwdata[12]``.

Clock leaves
------------

Release 1.0 gave each new flop the leaf of the ungated ``core_clk`` tree with the nearest driver. Five
counter flops took ``clknet_leaf_12_core_clk``, which arrives at 272 ps at SS against 342 to 357 ps for
the others, so the pairs with those flops set the skew figure, and the counter's path into the CSR read
data was the worst hold path (``u_csr.dropped_doorbells[13]`` to ``u_csr.response_data[13]``, +5.7 ps in
the flow, +4.8 ps at sign-off). Each new flop now takes the nearest leaf whose median sink arrival at
SS and FF lies within 8 ps of the median clock arrival of the frozen flops it exchanges data with, and
which stays below the largest sink count of any leaf that the tree builder made (a cap on how many sinks
a leaf may reach, so slew stays as built)::

    ECO: u_csr.dropped_doorbells\[13\]$_SDFFE_PP0P_ clocked from clknet_leaf_55_core_clk, 7.4 um from
         its driver, 364.9 and 186.6 ps against 364.4 and 185.2 ps of 21 partners
    ECO: u_doorbell.dropped_event$_DFF_P_ clocked from clknet_leaf_57_core_clk, 12.0 um from its
         driver, 367.3 and 188.7 ps against 367.7 and 190.6 ps of 72 partners

The counter flops now share leaves 55 and 73 with the CSR, the skew figure is 33.0 ps (frozen 32.8),
the worst clock pin slew 27.28 ps (frozen 27.23), and the counter's path into the read data holds by
+31.3 ps in the flow, from +5.7. The repair stage then found no hold miss, where release 1.0's found three and added nine hold
buffers.

The write data of the queue rows
--------------------------------

In release 1.0 the index check read the row after the read-modify-write stage's select. Stage by stage
(``make eco-paths`` on release 1.0's layout, flow)::

    440.9  rmw_read_select[0] QN
    613.8  rebuffer3021/Y        four buffers of the select's tree over all 64 bits
    739.9  _23239_/Y             the row mux (AO332, AO221)
   1036.0  eco__386_/Y           eight inserted gates, about 150 um of wire between x = 185 and 225
   1351.0  wd_in[58]             required 1398.0, slack +46.9

The queue macros' read data arrives at 572 to 576 ps at SS and the select flops switch at 421 to 446
ps, so the check started about 165 ps after its data, waiting for the select's buffer tree and the row
mux. The gates after it were placed at the mean of every pin of their nets, so one producer index flop
130 um west and the many loads of the tapped nets pulled the check over 40 um of the row, and synthesis
had sized them for a 40 fF load with no input delays on the flop taps.

The question was tried both ways. A check on each source of the row, chosen at its end by the select
(run eco_k, 694 cells from synthesis), reached +98.7 ps on the write data, but the equivalence check
could not prove it. It ended without an answer (exit 2), having found no relation between the registers
that holds from power-up (the tools' README quotes its verdict). The select flops have no reset, and the choice at the end equals the check on the mixed row only while
at most one source is selected, which holds once the flops have been loaded but not from power-up. The check
now builds its own copy of the row from the macros' read data and the select flops' outputs (run
eco_h), which equals the frozen row for any state of those flops, so it starts with the data instead of
after the frozen select tree, with one comparator instead of five (450 cells from synthesis). With the
inserted logic synthesised against the frozen layout's arrivals and placed with taps counted at their drivers,
early flop taps at a quarter, the same path reads::

    460.3  rmw_bypass QN
    531.9  eco__0506_/Y          the copy's own select buffers
    678.4  eco__0703_/Y          the row copy
    837.8  eco__0828_/Y          the check, about 30 um of wire
   1224.0  wd_in[27]             required 1398.0, slack +173.8

The two hold buffers on the write data (``hold10650``, ``hold11130`` here) are the frozen design's, for
hold at the macro's input, and stay.

The slot count
--------------

The slot count keeps the ungated doorbell, and the inserted logic subtracts the slot of a dropped
doorbell that it took as posting. The path runs from ``mbox_out_ready`` (640 ps of input delay) through
the frozen count to its next value, which the frozen layout brings to the flops 121 ps early; the
correction must come after it. In release 1.0 it was an OR3 and an XNOR2 (68 ps). Written so that the
late bit passes as few gates as it can, it became a NOR2 and an XOR2 (48 ps), and the path read +73.7
ps at sign-off (run eco_h). The correction's logic depth bounds it: any decrement applied after the
count's value takes at least one XOR-class gate after its latest bit.

Taking bits 0 and 1 ahead of the frozen reset term and applying that term again in the correction (run
eco_j) removed the frozen AND2 from the path but gave the full adder's sum two more loads and
synthesis three gates after it, +45.2 ps in the flow, and was dropped.

The repair stage now repairs, after its 40 ps pass, the fan-in of every flop that an inserted cell
drives up to 105 ps, the frozen design's margin in the flow's reading (104.3 ps), with every cell
outside that fan-in held by dont-touch (run eco_i). The stage resized 24 cells, among them the port
buffer of ``mbox_out_ready`` (BUFx2 to BUFx6f) and the AND2 behind it (x2 to x4), and added 9 buffers,
one of which takes the slot count's full adder off the ten loads of ``_24767_``::

   1001.0  mbox_out_ready
   1133.0  rebuffer11938/Y       new buffer, 41 + 27 ps where _24767_ alone took 68
   1224.0  _31723_/Y             the frozen count's bit 0
   1304.0  eco__0826_/Y          the correction (OR2, NOR2, XOR2 of bit 2)
   1304.0  reserved[2] D         required 1409.0, slack +105.2

The sign-off then read +113.2 ps setup for the ECO, above the frozen design's +111.8 ps, with the
slot count's three flops at the top of the list (+113.2 to +121.9 ps) and the frozen mailbox paths
next (+131.7 ps to the port gate, which the upsized port buffer also serves).

The downsized XOR2
------------------

The repair's second setup pass sized the frozen XOR2 ``remap7716`` down from x2 to x1, although both
setup passes bar downsizing. The cell lies in the fan-in of the slot count's flops, so that pass did not
hold it by dont-touch. The pass may also add buffers, and its buffering step put the new buffer
``rebuffer11942`` (BUFx6f) on the output ``_20025_`` of the full adder ``_31734_``, with the adder's two
XOR2 loads behind it. ``remap7716`` took its smaller size in that step, and the inserted correction's
XOR2 ``eco__0826_`` went from x2 to x1 with it. The bar stops the sizer's own moves, but not the size
that a buffering move gives a load. The repair's log shows this in its counts: 15 cells resized, all
up and none down, where the stage's comparison of cell masters finds 24, nine more, as many as the
buffers added. The tools' README quotes these lines.

===================  ======================================  ======================================
Object               Frozen design                           ECO, release 1.1
===================  ======================================  ======================================
``remap7716``        XOR2x2, input B on ``_20025_``          XOR2x1, input B on ``net11432``
``_20025_``          loads ``remap7714`` and ``remap7716``   load ``rebuffer11942``, which drives
                                                             both on ``net11432``
===================  ======================================  ======================================

Trial eco_l ran the stage's two setup passes on a copy of the ECO's routed database, first as
written, which sized ``remap7716`` down in the second pass as the release build did, then with
buffering also barred in that pass. The cell then kept x2 and the pass resized 8 cells, all up, with
no buffer added, but the slot count ended at +91.3 ps in the repair's reading, short of the 105 ps
aim that run eco_i reached (+105.2 ps).

What was not done
-----------------

The resized and moved cells of the repair count against the ECO's share of changed frozen cells: 26
of 27,663 in run signoff_7 (0.094%). No trial changed the frozen count's logic, though the repair of
run eco_i upsized some of its gates and the legaliser moved three of them. Spare cells are used only
where a spare of the same function lies within 25 um (four in run eco_i, all at the CSR read mux,
against two in release 1.0). The trials eco_g, eco_j and eco_k were judged by the flow's timer only.

The repair stage and the ECO's database were not changed for the downsized XOR2, since the database is
held, so ``remap7716`` stays at x1 and counts among the 26 changed frozen cells. Trial eco_l ran the
two setup passes only, on the flow's timer, without the hold pass, routing or sign-off. It ran on
eight threads, which the flow's setup script sets whatever the stage is given.
