Compact outline: layout
=======================

The compact outline is the metal revision's RTL in a die of 258.66 x 129.33 um, 471 rows at 64.9%
starting utilisation (the plan, section Compact outline). Three layouts were made from one floorplan,
each through the project's flow on 8 threads in about three minutes. They differ in the clock-tree
stage's density settings and in where the FIFOs' clock buffers stand. The third, compact_c, met every
check of the sign-off and is the derivative's database.

What we ran
-----------

compact_a ran on commit 92abc8f with the derivative's first files uncommitted (its floorplan script, the
shared floorplan procedures, the stage override and the settings with a strip cap of 45% and a target
of 0.60). ``make compact-route`` took it through detailed routing and ``make compact-final`` to a final
database, before the plan's section and the design review's cases were written. Its sign-off was stopped
after the slack check, so that the next layout could be written in its place. compact_b and compact_c
ran on commit 9b6c5f5 with ``compact/flow_settings.tcl`` changed as below and the clock buffers of the
FIFOs moved to their south ends (committed in d9d499c). Both went through detailed routing;
compact_c then ran ``make compact-final``, ``make views-compact``, ``make compact-checks`` and the full
sign-off, ``signoff run signoff/vfe_compact.toml -j 8`` (run compact_c_signoff), on the same commit.
Its settings are those committed in 07bf4cd. From commit c3b53ac, whose settings file differs only in
its comment, the stages ran again on 8 threads and wrote a final DEF with the same SHA-256 as the one
that the sign-off read, and ``make compact-eq`` then proved that database's netlist equivalent to the
metal revision's RTL.

Floorplan
---------

The floorplan stage printed the same lines in all three:

::

  Floorplan: 471 rows fixed, 471 derived from this netlist
  Floorplan: cells 3913.7 um2 with scan flops, macros 17087.8 um2, core 254.34 x 127.17 um, die 258.66 x 129.33 um, utilisation 64.9 %
  North band: 252.64 of 254.34 um, 7.0 um channels, 2.0 um joints, 1.70 um spare at the east end, queue pair in the band
  M9 straps: 5.2 um pairs at 14.147 um pitch
  South pins: 674 on M5, 0.336 um apart
  West pins: 128 on M4, 0.240 um apart
  FIFO pair mbox_out_: x 159.19 to 182.91 um under the joint at 170.92 um, pins centred at 178.07 um, window 155.20 to 186.64 um
  FIFO pair mbox_in_: x 201.63 to 225.35 um under the joint at 213.36 um, pins centred at 223.43 um, window 197.64 to 229.08 um
  Mouth at x 146.20 to 153.20 um: 40.93 um of rows clear below the band
  Rows in all   9730.3 um2 free,      0.0 um2 of cells,   0.0 %; band bottom 44.02 um, banks 44.60 to 212.36 um

Placement is the same in all three and reads +156.5 ps of setup on ``core_clk`` at SS with scan flops,
clock gates, OCV and uncertainty, ideal clocks and wires estimated from placement, well inside 5% of the
period. The floorplan check passed on the placed database at 64.91%.

Layouts
-------

========================================  ======================  ======================  ======================
Figure                                    compact_a               compact_b               compact_c
========================================  ======================  ======================  ======================
Strip cap, spread target                  45%, 0.60               75%, 0.55               75%, 0.60
FIFO clock buffers                        north end, in halos     south end               south end
Strip, port band after the tree           23.0%, 58.8%            34.4%, 54.0%            36.6%, 56.9%
Strip, port band at global route          23.5%, 61.7%            35.5%, 59.1%            37.5%, 61.4%
Rows in all at global route               48.1%                   49.6%                   49.0%
Global-route overflow                     0                       0                       0
Global route, setup and hold              +2.2 ps, -9.1 ps (33)   -64.8 ps (1), +1.7 ps   +69.3 ps, +2.6 ps
Final, setup and hold (flow's reading)    +25.7 ps, -7.6 ps (9)   not run                 +97.8 ps, +4.0 ps
Sign-off, setup at SS                     passed                  not run                 +98.1 ps
Sign-off, hold at FF                      -8.2 ps (8)             not run                 +5.8 ps
Hold buffers inserted (tree, route)       1,454, 1,433            2,017, 2,841            1,971, 2,690
Detailed route violations                 0                       not read                0
========================================  ======================  ======================  ======================

Failing endpoints are in brackets. Densities are cell area over free rows by ``make compact-density``.
The hold buffers are the two repair passes of each stage as the logs count them; compact_c's final
netlist holds 4,661 cells named as hold buffers.

compact_a: strip and FIFO clocks
--------------------------------

At global route 33 hold endpoints were below zero, most of them scan inputs of port-band registers, and
the hold repair at the tree reported "The rows are packed where 363 fixes of hold want their cells". The
strip under the banks had fallen from 45.6% at placement to 23.0% after the tree, and the port band had
risen to 58.8%. The placer fills a capped bin to about the cap times its target, 45% x 0.60 here, so
the cap took the strip far under the average and pushed its cells south.

The final layout missed hold at FF by 8.2 ps on 8 endpoints, all write data of the outbound FIFO
(sign-off, slack check):

::

  fail hold/func/FF: -0.00821 ns (at least 0), u_mailbox.push_message[34]$_DFF_P_/QN to
    u_mailbox.u_mbox_out[0].u_rf.u_macro/wdata_in[34]; 8 of 16599 endpoints miss, by 0.03095 ns in all

The FIFO's clock reached its pin at 206.4 ps against 194.6 ps at the source flop. The clock-tree stage
put each FIFO's buffer 2.3 um above the macro, at y 43.5 um, inside both the FIFO's and the band's
halos, and legalisation moved it off. A FIFO within two halos of the band now gets its buffer at the
south end of its channel (case C7 of the design review); in compact_c the four stand at y 10.6 um.

The same run first stopped in detailed placement: the doorbell engine's ECO reserve fell inside the
outbound FIFO pair, and moving it south of the macro put it below the core (ODB-1014, a blockage at
y -0.07 um). The reserve now moves east of a macro where the rows south of it are too shallow, and
stands at (189.5, 30.8) um, 93% free (case C8).

compact_b: a lower spread target
--------------------------------

compact_b raised the cap to 75% and lowered the spread target to 0.55 to give hold repair more room. Hold
met at global route, but one clock-gate enable missed setup by 64.8 ps:

::

  Startpoint: u_mailbox.in_head_data[69]$_DFF_P_ (clock through u_mailbox.u_in_head_gate)
  Endpoint: u_tracker.u_reply_gate.u_icg (clock gating check)
     u_mailbox.u_in_head_gate.u_icg/GCLK       314.8 ps
     u_mailbox.in_head_data[69]$_DFF_P_/CLK    442.1 ps
     ... 12 cells of reply matching ...
     u_tracker.u_reply_gate.u_icg/ENA        1,346.7 ps   arrival
     u_tracker.u_reply_gate.u_icg/CLK        1,379.9 ps   (1,176 ps later edge)
     library setup time                         77.4 ps
     slack                                     -64.8 ps

The launching register stands behind the inbound head gate, whose branch had two more buffer levels and
a clock 62 ps later than the gate's own, and the path runs from the inbound FIFO in the east to the
tracker's reply gate in the west. The lower target spread that path's cells further (case C10).

compact_c: the derivative's database
------------------------------------

compact_c keeps the cap at 75% and the target at 0.60. The strip holds 36.6% after the tree, the port
band 56.9%, the repair reported no packed rows, and the enable above reads +69.3 ps at global route.
Its sign-off (run compact_c_signoff) passed every check but the run record, which the first recorded
run writes:

::

  PASS  slack        36 of 36 items passed, 252 s
  PASS  ir           2 of 2 items passed, 999 s
  PASS  drc          3 of 3 items passed, 1288 s
  PASS  mutants      2 of 2 items passed, 1300 s
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for vfe_compact: run once with --record, and commit it
  figures: ... die_area_um2=33452 ... cell_area_um2=4765.7 wire_length_um=5.3468e+05 power_mw=103.68
    period_ns=1.176 setup_slack_ns=0.098073 hold_slack_ns=0.005758 ...

==========================  ===================================================================
Figure                      compact_c_signoff
==========================  ===================================================================
Setup at SS                 +98.1 ps, ``mbox_out_ready`` to ``u_doorbell.reserved[2]``
Hold at FF                  +5.8 ps, ``u_doorbell.note_issued[7]`` to the outbound FIFO's write
                            data
Fabric clock, scan shift    +599.8 ps (``ahb_haddr[5]`` to ``ahb_hreadyout``); shift +732.2 ps, both at SS
Clock skew, port skew       36.4 ps, 10.1 ps
Placed cells, cell area     28,852, 4,765.7 um2
Wire length                 534,684 um (M2 to M7)
Power                       103.7 mW (99.1 mW of it macros)
Static drop                 VDD 1.84% at ``u_mbox_in[1]`` (221.2, 27.2) um, VSS 1.66% at
                            ``u_mbox_in[0]`` (205.8, 27.2) um
Bench, coverage, mutants    100%, 50%, latencies 5 and 5; 99.4% lines, 98.8% branches; 30 of 30
                            and 20 of 20
==========================  ===================================================================

``make compact-checks`` passed: 16 chains shifted in 549 cycles, four-state reset on the RTL and the
netlist, the final layout check at 64.94% with 227 of 28,852 cells SLVT (0.8%), the floorplan and pin
checks and both failing cases. Its first run failed the final layout check's chain item on chain 12,
which repair had taken through a clock inverter (``CKINVDCx16``) that the check did not follow; the
check now follows clock inverters (commit b49b873), and the scan shift had passed all 16 chains.

Worst paths
-----------

``make compact-paths`` reads the worst paths of the final layout at SS with its SPEF. The worst setup
path runs from ``mbox_out_ready`` (+93.9 ps in the flow's timer, +98.1 ps at sign-off):

::

  mbox_out_ready (in)                       pin at x 157.7 um   1,007.8 ps   (640 ps outside)
  input4532/Y       BUFx3     (156.9, 1.8)                       1,026.3
  _24421_/Y         AND2x6    (157.3, 2.0)   fanout 7             1,069.2
  remap5974/Y       NOR3x1    (198.0, 25.8)                       1,102.2
  _24977_/Y         AO32x2    (197.1, 26.1)  fanout 8             1,178.4
  _32107_/Y         OR2x2     (227.7, 23.6)                       1,222.3
  _32117_/Y         OR2x2     (227.8, 22.5)                       1,255.4
  _32126_/Y         XOR2x1    (227.8, 19.6)                       1,286.2
  _32127_/Y         AO33x2    (228.6, 18.8)                       1,338.4
  u_doorbell.reserved[2]$_DFF_P_/D (222.0, 10.9)                  1,339.0   required 1,432.9

It is the late change's slot count in the doorbell engine, which the placer put at x 197 to 229 um,
between the outbound FIFO pair and the queue channel's mouth. The path crosses about 115 um of Manhattan
distance from the pin. ``db_notify_ready`` reaches the same count through the same AO32 with +151.4 ps,
``host_cpl_ready`` the completion slot gates with +95.2 ps, ``mbox_in_valid`` the inbound count gate
with +116.4 ps and ``host_req_valid`` the intake gate with +281.5 ps (case C5).

What failed or went unchecked
-----------------------------

- compact_a was routed and finished before the plan's section and the review were written.
- compact_a's sign-off was stopped after its slack check; its drop, DRC, bench and mutant checks were
  not read. compact_b was not finished or signed off, and its detailed-route result was not read.
- Only one floorplan was tried (7 um channels and 2 um joints); the 8 um and 1 um choice was not laid
  out, since the first had no overflow.
- Hold at FF has 5.8 ps, like the released grade, and hold repair needed about 4,700 buffers.
