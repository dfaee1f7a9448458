Low-power revision: layout
==========================

The low-power revision is the metal revision's RTL with a clock gate in every SRAM wrapper but the
descriptor's (the plan, section Low-power revision), laid out with the released floorplan in the
released die. Three layouts were made, each through the project's flow on 8 threads in about four
minutes. lp_a and lp_b differ only in a second timing repair after legalisation in the
detailed-placement stage, and lp_c tried a wider rule on the macro clock wires. lp_b passed every check
of the sign-off but the two that need committed files, and is the revision's database.

What we ran
-----------

lp_a ran on commit 98487c1 with the revision's first files uncommitted (its RTL patch, make include,
settings and the clock-tree stage's ``macro_clock_gates``, committed unchanged in 310dc33 and 3b6e466).
It went to global route, where it was judged, and then, once the plan's section and the review's cases
had landed (5b49f70), through detailed routing to a final database. Its sign-off was stopped after the
LVS check, so that lp_b could be signed off in its place. lp_b ran on commit 5b49f70 with
``place_repair_again`` in ``flow/detail_place.tcl`` and the revision's settings, committed unchanged in
11c188f. ``make views-lp``, ``make lp-checks``, ``make lp-eq`` and the full sign-off, ``signoff run
signoff/vfe_lp.toml -j 8`` (run lp_b_signoff), read that database. ``make lp-gate-timing`` read each of
its stages (reports/gates_STAGE.txt).

Both settings were first built beside the released designs (run lp_cts_regression): ``make final
speed-final compact-final eco-final metal-final`` with the changed clock-tree stage, and again with the
changed detailed-placement stage, reran those stages for the frozen design, the grade and the compact
outline, and every final DEF, netlist and SPEF of the five came out byte-identical to release 1.4's.

Clock structure
---------------

The clock-tree stage printed one line for each gated pin, and the tree builder balanced the gates with
the registers:

::

  Clock tree: u_shadow.u_bank\[3\].u_sram.u_macro/clk clocked from u_shadow.u_bank\[3\].u_sram.u_gate.u_icg through a buffer at (113.8, 56.6)
  Clock tree: u_mailbox.u_mbox_out\[0\].u_rf.u_macro/rclk clocked from u_mailbox.u_mbox_out\[0\].u_rf.u_read_gate.u_icg through a buffer at (199.8, 48.4)
  Clock tree: 350 trunk nets on the double-width rule, 23 SRAM clock nets on the triple-width rule
  core_clk   macro    late  clock arrival     23 sinks  earliest  313.2  mean  339.6  latest  359.7  spread  46.5
  core_clk   register late  clock arrival   7269 sinks  earliest  342.5  mean  356.3  latest  374.0  spread  31.5

``make lp-check-gates`` found each of the 22 gated pins driven through its own gate and channel buffer,
each gate on a row within 4.64 um of its buffer and clear of every halo, and the descriptor's pin on the
tree without a gate. On 13 pins (the banks, the queue macros and ``u_attr_w1c``) the tree builder put a
root buffer (``clkbuf_0_sram_clock_N``) between the channel buffer and the pin, as it does in every
released design, and the check walks through it. Its failing case, bank 3's pin moved onto the
descriptor's clock net, was found.

Layouts
-------

================================================  ============================  ============================
Figure                                            lp_a                          lp_b
================================================  ============================  ============================
Placed setup at SS (5% of the period is 58.8 ps)  -337.5 ps (4 endpoints)       +117.8 ps
Clock-gating setup at the macro gates, placed     not read                      +244.3 ps (queue 0)
After the tree, setup and hold                    +43.9 ps, -28.0 ps            +63.9 ps, -21.9 ps
Global-route overflow                             0                             0
Global route, setup and hold                      +63.8 ps, +7.3 ps             +89.5 ps, +6.9 ps
Clock-gating setup at global route                +145.8 ps (queue 3)           +163.2 ps (``u_attr_w1c``)
Hold at the SRAM inputs at global route (FF)      +6.9 ps                       +21.8 ps
Hold buffers at global route                      4,172                         3,801
Final, setup and hold (flow's reading)            +72.7 ps, +6.0 ps             +105.9 ps, +5.4 ps
Clock-gating setup, final with its SPEF           +221.4 ps (bank 6)            +216.4 ps (``u_attr_w1c``)
Detailed route violations                         0                             0
Placed cells, cell area                           27,488, 4,705.5 um2           27,345, 4,694.4 um2
================================================  ============================  ============================

Failing endpoints are in brackets. The metal revision's final netlist holds 4,192 hold buffers (run
signoff_10), so the later macro clock cost no hold buffers. The outbound FIFO's read clock enable comes
from registers only, and its gating check read +726.2 ps placed and +604.6 ps final, so ``mbox_out_ready``
stays off every gate.

lp_a: legalisation in the detailed-placement stage
--------------------------------------------------

lp_a's placed timing missed the aim by far, on two bank address paths:

::

  Startpoint: u_shadow.rmw_function[5]$_DFF_P_     Endpoint: u_shadow.u_bank[6].u_sram.u_macro
     rebuffer1324/Y (INVx1)   at (262.9, 141.2)   28.3 fF   405.0 ps slew   866.3 ps
     rebuffer1327/Y (INVx1)   at (187.8, 56.4)    26.9 fF   342.0 ps slew  1,171.4 ps
     remap7190/Y (AO32x1)     at (262.9, 130.7)                            1,398.6 ps
     u_shadow.u_bank[6].u_sram.u_macro/addr_in[5]                          1,428.5 ps   slack -337.5 ps

The timing repair had ended at +155.5 ps, and the legalisation after it moved cells up to 116.1 um. Two
of this path's cells landed in the north-east corner, beside the band, 90 um from bank 6's pins. The
released grade's legalisation moves cells as far (113.7 um), where its placed figure was -46.7 ps. The
tree stage's incremental placement and repair brought lp_a back (+43.9 ps after the tree), but the
placed figure is the one that judges a layout. lp_b repairs once more from the legal places
(``place_repair_again``): the second repair moved nothing further and read +117.8 ps.

lp_b: the revision's database
-----------------------------

Its sign-off (run lp_b_signoff) passed 29 checks and failed two, the rebuilt check, for which the
revision's views were not yet committed (they were in d14315c), and the run record, which the first
recorded run writes:

::

  PASS  slack        36 of 36 items passed, 282 s
  PASS  frozen       4 of 4 items passed, 317 s
  PASS  power        4 of 4 items passed, 944 s
  PASS  ir           2 of 2 items passed, 1453 s
  PASS  mutants      2 of 2 items passed, 1925 s
  ERROR record       0 of 1 items passed, 0 s
  figures: ... cell_area_um2=4694.4 wire_length_um=4.7214e+05 power_mw=54.721 period_ns=1.176
    setup_slack_ns=0.11039 hold_slack_ns=0.005144 ...
  SIGNOFF FAIL vfe_lp (not signed off): 29 passed; failed: rebuilt, record

==========================  ===================================================================
Figure                      lp_b_signoff
==========================  ===================================================================
Setup at SS                 +110.4 ps, ``mbox_out_ready`` to the outbound FIFO's ``ren_in``
Hold at FF                  +5.1 ps, ``u_intake.entry_second[191]`` to ``entry_second[174]``'s scan input
Fabric clock, scan shift    +657.0 ps (``ahb_haddr[5]`` to ``u_ahb_slave.state[0]``); shift +684.8 ps, both at SS
Clock skew, port skew       30.9 ps, 17.7 ps
Clock slew at TT            27.1 ps, worst of the 7,380 register clock pins (limit 60 ps)
Frozen against vfe_metal    0 changes of ports, pins, pin order and outline
Placed cells, cell area     27,345, 4,694.4 um2; SLVT 0.3% (75)
Wire length                 472,145 um (M2 to M7)
Power                       54.7 mW (50.6 mW of it macros), against 80.0 mW
Static drop                 VDD 0.85% at ``u_desc`` (10.5, 122.2) um, VSS 0.65% at ``u_mbox_out[0]``
                            (195.7, 32.0) um
Bench, coverage, mutants    100%, 50%, latencies 5 and 5; 99.4% lines, 98.8% branches; 30 of 30,
                            and 19 of 20 with 1 set aside
==========================  ===================================================================

``make lp-checks`` passed: 16 chains shifted in 549 cycles with the macro gates open, four-state reset
on the RTL and the netlist, the final layout at 52.05% with SLVT 0.3%, the floorplan check at 52.04% and
its case at 53.3%, the gate check and its case, the enable proof (22 assertions then) with its seven
failing cases, the five fault patches failing the bench, and the views against the metal revision's
(803 pins and 674 pin-order lines equal) with their case. ``make lp-eq`` proved the final netlist
equivalent to the revision's RTL.

Power by macro group
--------------------

The per-instance table of each sign-off, internal power of the macros (their clock pins; the
specification's 44.0 mW of ``macro_mw`` and 2.45 mW of macro leakage are the same in both):

=====================  ==========  ====================  =================  ==============================
Group                  Pins        vfe_metal (mW)        vfe_lp (mW)        Saving, plan's estimate (mW)
=====================  ==========  ====================  =================  ==============================
Shadow banks           8           18.30                 0.41               17.90, 17.5 to 17.9
Queue macros           4           9.15                  0.39               8.76, 8.4 to 8.8
Attribute macros       2           4.58                  0.20               4.37, 4.2 to 4.4
Outbound FIFO          4           9.15                  0.67               8.48, 7.8 to 8.5
Inbound FIFO           4           9.15                  0.18               8.97, 8.8 to 9.0
Descriptor             1           2.29                  2.29               0, 0
All                    23          52.63                 4.14               48.49, 46.7 to 48.5
=====================  ==========  ====================  =================  ==============================

The metal revision's column is run signoff_10 and the revision's is run lp_b_signoff. The 22 gates
draw 0.009 mW and the channel and root buffers 0.039 mW. The standard cells fell from 4.5 to 4.1 mW,
since the channel buffers now switch with their gates. The saving rests on the kit's macro Liberty,
which charges 1.345 pJ on every clock edge whether or not the macro is selected, and on typical-only
SRAM views, so the power and drop figures are estimates.

Macro clock-pin slew
--------------------

The sign-off's clock check times the 7,380 register clock pins at TT (27.1 ps) and not the macros'.
``make lp-gate-timing GATES_STAGE=final`` reads each macro clock pin at TT with the final SPEF
(``lp/macro_slew.tcl``, run macro_slew):

::

  slew  u_shadow.u_bank[6].u_sram.u_macro/clk            64.2 ps at TT
  slew  u_shadow.u_bank[5].u_sram.u_macro/clk            70.4 ps at TT
  slew  u_shadow.u_bank[3].u_sram.u_macro/clk            71.5 ps at TT
  slew  u_shadow.u_bank[4].u_sram.u_macro/clk            72.1 ps at TT
  slew  u_shadow.u_bank[2].u_sram.u_macro/clk            74.5 ps at TT

Every other macro pin reads 59.8 ps or less (banks 0, 1 and 7 from 54.2 ps, the rest under 45 ps). A
bank's clock pin sits at the north end of its 86 um channel, against the die's edge, and its buffers at
the open south end. The root buffer's output slews at about 30 ps, and the wire (1.2 kOhm, 11 fF, with a
25 fF pin) adds the rest. The same reading of the released databases gives 75.7 ps in the frozen design,
the ECO and the metal revision (six bank pins over 60 ps), 76.1 ps in the grade and 91.6 ps in the
compact outline, so the gates add nothing to it.

The clock-tree stage puts the triple-width rule on each SRAM clock net, but the tree builder's root
buffer leaves that rule on the stub before it. A third layout, lp_c, gave the net that reaches each
macro pin the rule too (an uncommitted setting). It routed with no overflow and no violations (+94.9 ps
and +6.9 ps at global route, +110.3 ps and +5.9 ps final), but bank 2 still read 73.5 ps: the router
laid the channel's M7 run at the default width (TAPER in the DEF), and the total resistance stayed at
1.2 kOhm. We dropped the setting and kept lp_b. A driver nearer the pin needs rows that the released
floorplan blocks in the channels, or the bank turned so that its pins face the open end, which changes
the released floorplan. This stays open.

Worst paths
-----------

``make lp-gate-timing GATES_STAGE=final`` reads the worst clock-gating check of a macro gate on the
final database with its SPEF at SS:

::

  u_tracker.busy[25]$_SDFFE_PP0P_/CLK                       352.9 ps
  u_tracker.busy[25]$_SDFFE_PP0P_/QN    SDFHx1              442.9
  _21501_ to _21511_   OR2, OR3, OR4, OR5, AO332            746.0   the tracker's busy vector into start
  remap7111, remap7113, _21514_, _21540_                    871.5
  _22979_/Y             AO221x1                             948.7   read_clear
  rebuffer4292, rebuffer9657                              1,066.1
  u_shadow.u_attr_w1c.u_gated.u_gate.u_icg/ENA            1,066.5   arrival
  u_shadow.u_attr_w1c.u_gated.u_gate.u_icg/CLK            1,349.0   (1,176 ps later edge, 199.4 ps of tree)
  library setup time                                         66.1
  slack                                                     216.4 ps

The gate's clock arrives 199.4 ps after the source against 300 to 360 ps at the macro pins, because the
gate stands ahead of its buffer, the tree builder's root buffer and the channel wire (case L1 of the
design review). The enable is the attribute select itself, and its start is the tracker's busy vector
through the issue decision, as the plan expected for every bank, queue and attribute enable. The worst
setup path is ``mbox_out_ready`` into the outbound FIFO's read select, as in the metal revision:

::

  mbox_out_ready (in)                                       998.8 ps   (640 ps outside, 355.1 ps of tree)
  input5816/Y    BUFx6f                                   1,020.1
  remap7536, _23097_, _23542_, _23543_  AND2, OR2, AO21, OA331   1,164.9
  hold10195, hold10196, hold10197  hold buffers           1,282.2
  u_mailbox.u_mbox_out[0].u_rf.u_macro/ren_in             1,285.1   required 1,391.0, slack 105.9 ps

The flow's timer read +105.9 ps, the sign-off +110.4 ps.

What failed or went unchecked
-----------------------------

- lp_a's placed timing missed the 5% aim (-337.5 ps); lp_b met it. lp_a's sign-off was stopped after
  LVS, and its power, drop, bench on the netlist and mutants were not read.
- Hold at FF has 5.1 ps, the thinnest of the six designs, on a scan input of the intake.
- The sign-off's mutant draw set aside ``u_mailbox.in_read_clock_enable`` stuck at 1 as a control
  mutant. The bench cannot see an enable held high, which only costs power. The enable proof gained
  16 assertions that no enable is high without an access or on an empty FIFO (commit ffcecc7), and
  its case with that enable held high fails it; the sign-off's draw is unchanged.
- The channel buffers of banks 0, 1, 6 and 7 and of the queue macros ended off the channel ends (banks
  0 and 1 near (41, 98) um, the others near x 264 um), moved in the clock-tree stage together with
  their gates, as the released designs' buffers were. The gates stay within 4.64 um of their buffers.
- Five bank clock pins miss the 60 ps clock slew at TT (below), as six do in the metal revision.
- ``make views-lp`` read a hold of -1.3 ps in shift at SS under the hand-off constraints, which that
  check reports and does not judge; the sign-off's shift hold read +5.1 ps at FF and +23.2 ps at SS.
