Tracker depth sizing at first synthesis
=======================================

The first synthesis of the complete RTL (commit 6ab4e2c) gave 17,558 cells at the planned depth of 32,
against the estimate of 48,000 placed cells. The same RTL was synthesized at four depths, with the
project's synthesis script at 1.176 ns and only ``TRACKER_DEPTH`` overridden through
``SYNTH_PARAMETERS`` (two threads each, outputs in build/size/).

=====  ============  ===============  =========  ===============  ===================
Depth  Cells         Cell area (um2)  Registers  Sequential area  Worst slack (ps)
=====  ============  ===============  =========  ===============  ===================
16     15,231        2,211            5,474      1,596 um2        -65
24     16,330        2,463            6,102      1,779 um2        -80
32     17,558        2,730            6,726      1,961 um2        +7
40     18,941        3,009            7,354      2,145 um2        -29
=====  ============  ===============  =========  ===============  ===================

Cell area here is the total area reported by synthesis minus the 17,088 um2 of macros. Slack is the
synthesis estimate with 10% late cell derate and fan-out wires, before any repair, so it moves by tens of
picoseconds from one netlist to the next and decides nothing at this stage.

Each entry costs about 150 cells, so the whole range of the parameter moves the count by about 3,700
cells. The placed design at depth 32 held 20,593 cells (placement of 6ab4e2c), which is about 3,000 more
than synthesis because of the scan-enable tree, timing repair and port buffers.

Decision. The depth goes to 40, the end of the accepted range, which is nearest to the estimate. The
planned size is corrected to the measured placed count at that depth, recorded in the plan's Size
section. No logic is added to reach 48,000 cells. The locked limit of 96,000 cells is a ceiling that the
design stays far below.
