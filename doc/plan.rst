Norquay-VFE plan
================

Norquay-VFE emulates the configuration space and BAR registers of 256 virtual functions behind one host
PCIe port of the DPU. The endpoint's transaction layer traps host accesses and hands them to the block.
The block answers most of them from its own tables and passes the rest to the embedded cores over the
mailbox fabric. The chip carries two identical copies, one for each host PCIe port, and each copy is the
whole engine. The block is one flat ASAP7 macro with 19 SRAM macros and an estimated 48,000 placed
standard cells, and it runs at 850 MHz.

A classifier reads the function's descriptor and steers each supported request of an enabled function to
one of three paths:

- the shadow path answers config reads and merges config writes in eight banks of shadow registers
- the doorbell path stores producer indices in the queue state and posts notifications to the queue
  engine
- the mailbox path sends every other request to the cores and answers non-posted ones from their replies
  or at a timeout.

Firmware loads the tables over AHB-Lite. What is seen at the ports and registers, with every ordering
rule, is given in the interface specification. This plan says how the block meets it.

Names
-----

===========================================  ===========================================================
Item                                         Name
===========================================  ===========================================================
Level, top module, sign-off configuration    ``vfe`` (the ECO's configuration is ``vfe_eco``)
Clocks, as ports and as SDC clocks           ``core_clk``, ``fabric_clk``
Resets, active low                           ``core_rst_n``, ``fabric_rst_n``
Modes                                        ``func``, ``shift``
Sizing parameter                             ``TRACKER_DEPTH`` (32 planned, 16 to 40 accepted)
Macro wrappers                               ``vfe_sram_256x128``, ``vfe_sram_256x64``, ``vfe_rf_64x64``
Synchronisers and clock gate                 ``vfe_sync``, ``vfe_reset_sync``, ``vfe_clock_gate``
===========================================  ===========================================================

Clocks
------

``core_clk`` clocks every port except AHB-Lite, every table, both FIFOs and every CSR. ``fabric_clk``
clocks the AHB-Lite slave alone and is asynchronous to ``core_clk``. In the ``shift`` mode both clocks
run at 10 ns.

==============  ======  ========  =================  ================  ===========================
Clock           Mode    Period    Setup uncertainty  Hold uncertainty  Domain
==============  ======  ========  =================  ================  ===========================
``core_clk``    func    1.176 ns  35 ps              8 ps              everything but the AHB slave
``fabric_clk``  func    2.0 ns    60 ps              8 ps              the AHB slave
both            shift   10 ns     35 ps              8 ps              the scan chains
==============  ======  ========  =================  ================  ===========================

Setup is met at SS (0.63 V, 100 C) with OCV, and hold at SS and at FF (0.77 V, 0 C). Clock nets are
routed on M5 to M7 at double width and double spacing. Every clock gate is an ICG behind
``vfe_clock_gate``.

Crossings. The only traffic between the domains is the AHB transfer and the two resets. The fabric side
captures a transfer in holding registers and raises a request level, which reaches the core through
``vfe_sync``. The core performs the transfer, captures read data and response in a holding register and
raises an acknowledge level, and both levels fall again in turn (a four-phase handshake). The holding
registers stay stable while their level crosses. Every path between the domains, and every path from a
reset pin to its synchroniser, has a ``set_max_delay`` of 1 ns and no false path. The bound is safe
because a level is seen one full destination cycle after it arrives at the earliest, and both periods are
longer than 1 ns, so the data has settled when the level is acted on. The first plan used toggles, and the
message model showed that a reset of one domain could then replay or lose a transfer (see the protocol
models' notes).

Resets
------

Both the assertion and the release of each reset are synchronised into its own domain by
``vfe_reset_sync`` (two flops). No flop in the block has an asynchronous set or clear. The clock of a
domain must therefore run while its reset is asserted. ``test_mode`` bypasses the synchronisers, so in
``shift`` the reset pins act directly.

Core domain, in order:

1. At the edge after the synchronised reset asserts, the ready flops of ``host_req_ready`` and
   ``mbox_in_ready`` are cleared. This is at most the third edge after ``core_rst_n`` falls.
2. One cycle later the datapath reset, a registered copy of the synchronised reset, clears the intake
   queue, the pipeline, the tracker, the FIFO pointers, the notification and completion queues, the CSRs
   and the counters. Valid outputs are low from then on.
3. On release the synchronised reset falls first and the datapath reset one cycle later. The ready flops
   rise only once the datapath reset has fallen, so the first request accepted is handled normally.

Because the ready flops fall before the logic behind them is reset, no transfer is accepted by logic that
is about to be cleared, and a half-captured access (write-valid set while its row and bank selects are
clear) cannot reach a macro. The ready flops themselves change only at clock edges, so their neighbours
see no change inside their setup window.

A reset of one domain alone stops only that domain. While the fabric domain's synchronised reset is set,
the AHB slave's state machine runs from idle and the port shows ``ahb_hreadyout`` high and OKAY, so a
transfer offered then ends at once and has no effect. The slave's registers are not cleared, so a
transfer whose address phase is sampled at the edge where that reset falls, the first cycle after the
rise of ``fabric_rst_n``, is performed or refused like any other, and an ERROR response under way when
the reset arrives keeps its second cycle. Each domain also sees the other's reset through a synchroniser.
The fabric side answers transfers that need the core with ERROR while it sees the core in reset. The core
side clears the tracker's sequence counter only when its own synchronised reset and its synchronised copy
of ``fabric_rst_n`` are both asserted at one edge, so the counter survives a reset of either domain
alone. The handshake recovers from each reset as the interface specification, section AHB-Lite and the
two resets, states: a core reset disarms the core side until it has seen the request low, and a fabric
reset lowers the request. At power-up both resets are asserted together, which clears the counter and
both levels. The tables in the macros keep their contents across every reset.

Pipeline
--------

One in-order pipeline runs on ``core_clk``. Edges are counted from the edge that accepts the request.

=====  =======  =====================================================================================
Edge   Stage    Work
=====  =======  =====================================================================================
0      IN       Request taken into the two-entry intake queue, decoded, descriptor address driven
1      DESC     ``u_desc`` read, its output registered at edge 2
2      ISSUE    Classify, reserve every resource the access needs, drive attribute, bank and queue
                addresses, push the mailbox message, allocate the tracker entry
3      RMW      Attribute, bank and queue macros read, then in the same cycle the bank word is muxed,
                bypassed and merged and the write data is driven to the eight banks
4      WRITE    Macro written, and the merged word, completion data or notification registered
5      OUT      ``host_cpl_valid`` or ``db_notify_valid`` from its port register
=====  =======  =====================================================================================

ISSUE is the only stall point. It lets an access go only once it has reserved a completion slot, a
notification slot, FIFO space and a tracker entry, as the access needs, so no stage after it stalls.

Hazards:

- Bypass. A merged word is written at edge 4 and registered at the same edge. The next access to the same
  word does not read the bank. It takes the registered word through an 11-bit compare of ``{bank, row}``,
  made at ISSUE and registered, a byte merge and a select. This loop is fixed at one cycle, and its
  128-bit result fans out to banks that do not sit beside the merge.
- Port conflict. The next access to the same macro but another word would read it at the edge the macro
  is written, so ISSUE holds it one cycle. Successive writes to one macro therefore run at one per two
  cycles, writes and reads alternating on one macro at two per three, and streams that alternate between
  macros at one per cycle.
- Queue macros. Doorbells follow the same two rules with a 10-bit compare of queue and function.
- AHB slots. An AHB access to a bank or queue row takes one ISSUE slot and uses the same
  read-modify-write path, so it is ordered with host accesses. It may take ISSUE ahead of a host access
  that waits for a tracker entry, FIFO space or an output slot, so table loads never wait behind the
  mailbox. CSR accesses do not use the pipeline.
- Serialising accesses. An AHB read or write of ``u_desc`` or an attribute macro stops intake, lets the
  stages past ISSUE drain, performs the access and resumes intake. The access changes the macro's output,
  so every request then in DESC or ISSUE reads its descriptor again and is classified again before it
  issues.
- Posted order. The notification queue and the outbound FIFO hold each other back in both directions. A
  notification waits for every outbound message issued before it to be taken by the fabric, and an
  outbound message waits for every notification issued before it to be taken by the queue engine.
- Completion arbitration. Pipeline completions and completions from replies and timeouts have separate
  queues, and the port serves them alternately when both wait. An entry whose matching reply is at the
  head of the inbound FIFO can no longer time out.
- Moderation. A doorbell that moderation holds back sets the row's pending bit. The AHB write that re-arms
  the queue posts the pending notification (the interface specification, section Doorbell path).

Units
-----

========================  ======================================================================
Module                    Role
========================  ======================================================================
``vfe``                   Top; macro wrappers placed by instance name
``vfe_intake``            Two-entry intake queue, header decode, BAR function decode
``vfe_classifier``        DESC and ISSUE, resource reservation, port-conflict hold, descriptor
                          re-read after a serialising access
``vfe_shadow``            Eight banks, read mux, merge, bypass, write-back
``vfe_doorbell``          Four queue macros, index and moderation update, notification queue
``vfe_mailbox``           Outbound and inbound FIFOs, message formats, posted-order hold
``vfe_tracker``           ``TRACKER_DEPTH`` entries, sequence counter, timeout scan, reply match
``vfe_completion``        Completion builder, the two completion queues and their alternation
``vfe_ahb_slave``         AHB-Lite protocol in the fabric domain, holding registers, handshake
``vfe_csr``               CSRs, counters and table access in the core domain
``vfe_sync``              Two-flop synchroniser
``vfe_reset_sync``        Reset synchroniser with test bypass
``vfe_clock_gate``        ICG wrapper
========================  ======================================================================

``vfe_shadow`` is the hardest unit and is written first. A tracker entry holds requester ID, tag,
function, kind, lower address, length, TC, attr, an 8-bit sequence number and a deadline.

Memories
--------

==============================================  ==================  ==============================================
Instances                                       Macro               Contents and addressing
==============================================  ==================  ==============================================
``u_desc``                                      fakeram_256x64      Descriptor, one row per function
``u_attr_wr``, ``u_attr_w1c``                   fakeram_256x64      Writable and write-one-to-clear masks, row
                                                                    ``{profile, dword[4:1]}``, ``dword[0]``
                                                                    selects the half
``u_bank[0..7]``                                fakeram_256x128     Shadow dwords 0 to 31, bank ``dword[2:0]``,
                                                                    row = function, lane ``dword[4:3]``
``u_queue[0..3]``                               fakeram_256x64      State of queue q for every function, row =
                                                                    function
``u_mbox_out[0..1]``, ``u_mbox_in[0..1]``       fakeregfile_64x64   Outbound and inbound FIFOs, 64 messages of
                                                                    128 bits each way, low and high halves
==============================================  ==================  ==============================================

The 256-row macros are single-port and have no write mask, so every partial write is a read-modify-write.
The FIFOs are 1R1W with both ports on ``core_clk`` and their write mask tied high. Each macro sits behind
its wrapper, and the project supplies a simulation model where the kit's is missing or wrong.

The plan uses these figures from the kit:

- fakeram_256x128 is 16.72 x 84.0 um, fakeram_256x64 16.72 x 42.0 um and fakeregfile_64x64
  8.36 x 28.0 um, 17,088 um2 for all 19
- signal pins are on M4 along the macro's west edge, the supply pins are M4 stripes across the whole
  macro, and the obstructions cover M1 to M4
- clock to output is 218 ps, setup 50 ps and hold 50 ps, from a typical-only view (0.7 V, 25 C).

Because the Liberty views are typical-only, timing is signed off with the macros' clock to output and
setup derated by 10%, and every figure below that rests on them is an estimate.

Floorplan
---------

The core is a 2:1 rectangle with its long side south. Utilisation is 52% at the start, counted as the
standard-cell area of the netlist with scan flops plus the macro area, over the core area. The outline is
derived from the first synthesis and fixed at RTL freeze.

North band. The macros stand flush with the north edge in one band, west to east:

- the descriptor and attribute macros as a facing pair of columns (``u_desc`` and ``u_attr_wr`` stacked,
  ``u_attr_w1c`` facing them)
- the eight banks as four facing pairs
- the four queue macros as a facing pair of columns, two high.

The west macro of each pair is flipped so that both pin edges face the channel between them. A channel
between facing macros is either for routing only, under a placement blockage, or at least 14 um wide so
that its rows get taps. Routing channels are 8 um wide. Neighbouring pairs stand back to back, 2 um apart,
and the band's south face has a 2 um halo. Pairs repeat every 43.44 um, so the six pairs take 6 x 43.44 -
2 = 258.6 um and the band is 86 um high with its halo. The band starts at the west edge, and the
remaining width forms one end channel at the east end, beside the queue pair. The end channel (about 29.5 x
86 um) holds no cells in the frozen design. It was kept as reserve for the late doorbell change, which
lands beside the queue macros. The change reads the queue rows where the doorbell engine reads them, at
the queue macros' west pins and south of the pair, 20 to 30 um from the channel, so in the ECO its
cells are placed by their pins there, which keeps the late row taps' wires short. The first trial held
the index check in the channel (run eco_a, in run record ECO layout of the doorbell index check); it
missed setup by 84 ps at global route, mostly for another cause that the next trial removed, and the
channel was not used again. It stays free for routing. The bank read data (1,024
wires) and write data leave the band on M5 to M7 over the macros where needed, because the macro
obstructions stop at M4.

South band. The port registers sit in a row band at least 15 um high along the south edge. Behind them:

- the intake and classifier behind the host request pins
- the completion builder behind the completion pins
- the notification queue behind its pins
- the four FIFOs as two facing pairs behind the mailbox pins, lifted clear of the port band.

Middle. The merge unit sits straight south of the banks' centre, and the doorbell engine south of the
queue pair. The tracker lies between the mailbox and the completion builder. The AHB slave, the CSRs and
the synchronisers sit at the west edge.

Pins. The 674 south pins are on M5 in the neighbours' order, left to right host request, completion,
doorbell, mailbox out, mailbox in. Within a group they run valid, ready, then each bus in ascending bit
order. They are spread over the south edge with a gap between groups, and even at one pin every four M5
tracks (0.192 um) they would need only 129 um of it. The 128 west pins (clocks, resets, AHB-Lite and
scan) are on M4. The north and east edges have none. Macros and pins are placed by script from queries on
instance and port names.

Fit check. The core area is (cells + 17,088 um2) / 0.52, its height the square root of half that, and its
width twice the height. The end channel is the width less the band's 258.6 um.

==================  ==========  ===========  ===========  =================  ==================
Cell area (um2)     Core (um2)  Width (um)   Height (um)  End channel (um)   Below band (um)
==================  ==========  ===========  ===========  =================  ==================
4,500               41,515      288.1        144.1        29.5               58.1
5,000               42,477      291.5        145.7        32.8               59.7
5,500               43,438      294.7        147.4        36.1               61.4
6,000               44,400      298.0        149.0        39.4               63.0
6,500               45,361      301.2        150.6        42.6               64.6
7,000               46,323      304.4        152.2        45.7               66.2
7,500               47,284      307.5        153.8        48.9               67.8
8,000               48,246      310.6        155.3        52.0               69.3
==================  ==========  ===========  ===========  =================  ==================

With pairs taking 48.44 um each, as the band was first drawn, six pairs took 290.6 um, more than the 288
um core at 4,500 um2 of cells, and the joints were channels below 14 um. Abutting the pairs gives an end
channel of 29.5 um or more over the whole range. Below the band the FIFOs need 15 + 2 + 28 + 2 = 47 um,
which leaves at least 11 um of full-width rows under the band.

The queue pair leaves the band first, for the south-east beside the FIFOs, if the band does not fit the
derived width with an end channel of 14 um or more. That happens only below a core width of 272.6 um,
which needs less than about 2,200 um2 of cells. Note that the queue macros would not fit there either,
because even in one row they need 61 um above the south edge while such a core leaves about 50 um under
the band. Reaching that case means the outline is derived again before RTL freeze.

Power grid
----------

Standard-cell rails are M1 and M2 followpins. Straps run on M9 (vertical) over the whole core, in
VDD/VSS pairs. Via stacks under the M9 straps reach the rails and the macros' M4 supply stripes, and M8
carries only their landing pads. No supply wire uses M3 to M7 outside the stacks. A stack has six columns
of cuts on every level, so that its wrong-way pads on M3, M5 and M7 stay near 0.6 um, under M7's largest
width of 0.64 um. The M8 straps of the first plan were dropped: under an M8 strap of one net the stacks to
the other net's rails and macro stripes are cut off, and the grid analysis of the placed design then read
4.0% of drop against 2.1% without them (placement runs of commit 09c15ba). The block is fed from the
chip's flip-chip bumps, taken as VDD and VSS feed points every 40 um along each M9 strap.
These points are the sources of the IR analysis.

The pitch below is an estimate. Static drop is judged at the typical corner (0.7 V), so 3% is 21 mV per
rail. The technology LEF gives M8 and M9 no resistance, and about 0.4 ohm/sq is taken for both. The inputs
are:

- macro power of 3 mW per 256x128, 2 mW per 256x64 and 1.5 mW per 64x64, 44 mW for the 19
- about 15 mW for the standard cells (roughly 0.3 uW per cell at 850 MHz), to be replaced by the power
  of the workload run
- about 84 mA per rail in total.

A strap of width w that serves a strip of pitch p, fed at both ends of a 40 um segment, drops
J x p x R x L x L / (8 w) at the middle of the segment, where J is the current density, R the sheet
resistance and L = 40 um. The M9 straps get 12 mV of the 21 mV, with w = 1.6 um. The densest load
then sets the pitch, and the cells are taken at three times their average density to allow for
clustering.

=============================  ==========================  ====================================
Load                           Current density (uA/um2)    Widest VDD strap pitch for 12 mV (um)
=============================  ==========================  ====================================
fakeregfile_64x64              9.2                         26.2
fakeram_256x64                 4.1                         59.0
fakeram_256x128                3.1                         78.7
Cells                          2.4                         102
=============================  ==========================  ====================================

A VDD and a VSS strap must also cross every macro. With 1.6 um straps 2 um apart a pair is 5.2 um wide
(the straps are now 2 um wide and 1.2 um apart, see below).
The hand estimate allows a pair pitch of 21.72 um on M9, half the 43.44 um at which the macro pairs
repeat. The grid analysis of the placed design read 2.82% at that pitch, because rail ends beside the
macros are fed from one strap only, which the estimate does not model. The pitch is therefore 14.48 um, one
third of the pair pitch, which read 1.34% on VDD and 1.21% on VSS in the same analysis (0.63 V, 44 mW of
macros, about 10 mW of cells at an input activity of 0.2, feed points every 40 um, no clock tree). Every
macro of the band still has a whole pair over it at the same place, and the macro script places each
FIFO on the grid so that a pair crosses it. The sign-off's drop figure, from the workload's activity,
replaces these once it is recorded.

Sign-off counts 99 mW in the SRAMs (Liberty internal power and the specification's ``macro_mw``), not
44 mW, so a FIFO draws about 8.9 mA, four times the estimate. The first sign-off with the workload read
3.19% on VSS at ``u_mailbox.u_mbox_out[0]`` (run signoff_2). The analysis feeds a macro at the middle of
its M4 stripes, and its currents put 10.3 mV of the 22.4 mV on the M9 strap, 7.0 mV in the via stacks and
5.1 mV on the M4 stripes (run pdn_ir_fifo). Three changes brought the worst drop to 2.26% on VDD and
2.05% on VSS in the same run:

- V5 is an array of the technology's fixed via. The generated M5-M6 via rule allows one cut only, and that
  cut of 11.8 ohm was two thirds of a stack's resistance. A FIFO stripe's stack now has 8.8 ohm, not 17.5.
- The M9 straps are 2 um wide, the deck's largest width, and 1.2 um apart, so a pair stays 5.2 um wide.
  The feed points keep their count and rows and move with the straps' centres.
- The two FIFOs of a facing pair stand 16.36 um apart, more than the strap pitch, so each facing pair is
  centred between two strap pairs. Both nets' straps then lie 2.5 um from each FIFO's middle, where one
  of them lay at the FIFO's far edge before.

===============================================  ===========  ================  ==================
Share of the drop per rail                       Budget (mV)  Estimate (mV)     pdn_ir_fifo (mV)
===============================================  ===========  ================  ==================
M9 strap between feed points                     12           10 (FIFOs)        6.5
Via stacks to the macros' M4 stripes             4            1.3               3.5
Macro M4 stripes and cell rails                  5            3.8               4.5
Total                                            21           15                14.4
===============================================  ===========  ================  ==================

The last column is the worst VSS drop of run pdn_ir_fifo, at ``u_mailbox.u_mbox_in[0]``, on its middle
stripe. The via figure assumes at least four cuts a level on a FIFO stripe. The cell rails drop about
2.1 mV over half the strap pitch and a macro's M4 stripes about 1.7 mV. The block's own drop adds to the
chip's drop up to the feed points (see the integration notes, section Power).

Timing budgets
--------------

Port delays are counted from the mean clock arrival at the port registers. Every output comes from a
flop and every input lands on a flop through a buffer. The one exception is the ready input of each
output group, which drives that group's output-register load enable and its queue read in the same cycle.
The internal budget of each port path is the period less the external delay and the setup uncertainty,
and it holds for register-to-port and port-to-register paths alike.

=======================  ==========  ========  =========  =============================================
Group                    Clock       External  Internal   Note
=======================  ==========  ========  =========  =============================================
``host_req_``            core_clk    470 ps    671 ps     ``host_req_ready`` from a flop
``host_cpl_``            core_clk    470 ps    671 ps     ready to 160 load enables and the queue read
``db_notify_``           core_clk    530 ps    611 ps     ready to 48 load enables and the queue read
``mbox_out_``            core_clk    640 ps    501 ps     ready to the FIFO read pins, 446 ps (estimate)
``mbox_in_``             core_clk    640 ps    501 ps     ``mbox_in_ready`` from a flop
``ahb_``                 fabric_clk  1,000 ps  940 ps
=======================  ==========  ========  =========  =============================================

The minimum external delay is 0 ps, so every input path must also meet the flop's hold time plus 8
ps.

Inside the core domain, with the macro clock to output derated to 240 ps and setup to 55 ps:

=================================  ============  ===============================================
Path                               Budget        Use
=================================  ============  ===============================================
flop to flop                       1,141 ps      everything else
flop to macro input                1,086 ps      IN (BAR decode to the descriptor address),
                                                 ISSUE, and the bypass loop (estimate)
macro output to flop               901 ps        DESC (estimate)
macro output to macro input        846 ps        RMW (estimate)
=================================  ============  ===============================================

Each budget is further reduced by the flop's own clock to output or setup. The RMW cycle is the tight
one. Its 846 ps must hold the bank read data's return from a bank up to about 86 um away, the 128-bit
bank mux, the bypass select, the byte merge with the attribute masks, and the write data's fan-out to the
eight banks. The doorbell's index and moderation update has the same budget. Inputs to the macros must
also meet the 50 ps hold, 58 ps with the uncertainty (estimate), so hold buffers are expected in front of
them. The clock-tree stage reads the SRAM clock about 20 ps late, because its estimate prices the clock
nets at plain M5 width, so hold at the SRAM inputs is repaired on global routes (run hold_classes).

In the fabric domain, flop-to-flop paths have 1,940 ps. Crossings are bounded at 1 ns, as the section
Clocks describes.

Latency
-------

A hardware-completed read raises ``host_cpl_valid`` 5 cycles after the edge that accepted it, and a
doorbell raises ``db_notify_valid`` 5 cycles after it, with nothing else queued. The bound is 8 cycles,
and the three spare cycles are reserve for timing repair. The testbench's latency run measures both, from
the accepting edge to the edge that raises valid.

Size
----

A count of the units suggested fewer cells than the estimated 48,000 (the design review, finding R11),
and the first synthesis confirmed it. Each tracker entry costs about 150 cells, so the accepted range of
``TRACKER_DEPTH`` moves the count by about 3,700 cells at most (run record Tracker depth sizing). The depth is
set to 40, the end of the range and the nearest to the estimate, and the planned size is corrected to
the measured count. No logic is added to reach a size.

=================  ================  ======================  ===================  =========================
``TRACKER_DEPTH``  Synthesis cells   Placed cells            Cell area (um2)      Run
=================  ================  ======================  ===================  =========================
16                 15,231            not placed              2,211 (synthesis)    sizing trial
24                 16,330            not placed              2,463 (synthesis)    sizing trial
32                 17,558            20,593                  3,842 (placed)       placement of 6ab4e2c
40 (chosen)        19,139            22,412                  3,887 (floorplan)    CI flow of c51227c
=================  ================  ======================  ===================  =========================

The planned size is therefore about 22,400 placed standard cells at detailed placement. The clock tree
and hold repair add about 5,300 more: the routed design of run hold_classes held 27,663 placed cells with
4,678 um2 of cell area. Placed counts leave out taps and the 19 macros.

RTL freeze
----------

The RTL is frozen at commit 24e945c. From then on an RTL change needs a reason from a report, a review
or a failing test. The outline follows from the frozen RTL's first floorplan (CI flow of commit c51227c):

=====================================  ==============================
Item                                   Value
=====================================  ==============================
Standard-cell area with scan flops     3,887.3 um2
Macro area                             17,087.8 um2
Core                                   284.04 x 142.02 um (40,339 um2)
Die                                    288.36 x 144.18 um
Die area                               41,575.7 um2
Starting utilisation                   52.0%
=====================================  ==============================

The floorplan script keeps this outline (526 rows) and prints the count that the current netlist would
give. The placed-design check holds the starting utilisation to 52% within one point.

Changes since the freeze, each with its reason:

=========  ====================================================  ===========================================
Commit     Change                                                Reason
=========  ====================================================  ===========================================
758581e    AHB crossing by a four-phase level handshake          message model: replay or loss of a transfer
                                                                 at three orders of resets and synchroniser
                                                                 delays with the toggle handshake
2fb8a60    AHB writes keep a queue row's pending bit             message model: a doorbell lost through a
                                                                 firmware read-modify-write of the row
af249a6    queue-row writes never wait for a notification slot   message model: deadlock of AHB behind a
                                                                 stalled mailbox (finding R8)
=========  ====================================================  ===========================================

ECO
---

Once the frozen design signed off, one late change arrived as an ECO: a doorbell whose producer index
moves backward or past the queue size is dropped and counted in a new AHB-readable counter instead of
applied (the interface specification, section ECO: doorbell index check). Outline, pins and macro
placement stay untouched, and at most 3% of the frozen standard cells may be moved or resized, which is
829 of the 27,663 placed cells of the frozen design (run signoff_6).

The frozen design prepared for it: CSR 0x040 was reserved and reads zero, a square of 3% of the cell
area was kept free beside the doorbell engine and beside the CSR read mux, and a cluster of spare cells
(flops, two-input gates, XORs, AO22s, inverters and buffers) stands at each. The estimate was two 16-bit
comparisons, a 32-bit counter and a read-mux input at 300 to 400 cells. The change as specified needs
four 16-bit comparisons and a 16-bit saturating counter.

The frozen RTL, tests and scripts stay as they are, so that make still rebuilds the signed-off
database. The RTL, bench and model changes are patches in ``eco/`` that ``make eco-src`` applies to a
copy in ``build/eco/src``. The layout change is a script on the frozen final database, in stages:

- the patched RTL is synthesised whole, for the equivalence proofs and the new registers' names
- ``eco/find_taps.py`` finds the frozen netlist's nets that the change reads (the queue macros' read
  data and the flops that select the row, the doorbell flop, the slot count's next value, the CSR
  address, state and read data) by their registers' and macros' names, and the two reset terms by their
  function, proved on random vectors of their cut points
- the inserted logic (``eco/vfe_eco_insert.sv``), written against those nets, is synthesised alone, at
  the arrivals of the frozen layout. The index check builds its own copy of the row from the macros'
  read data, selected straight from the select flops, because the frozen row mux gets its select
  through the buffer tree of all 64 bits about 100 ps after the data.
- ``eco/eco_layout.tcl`` adds it to the database. Every functional load of the doorbell flop moves to
  the gated doorbell, except the slot count's logic, which keeps the ungated doorbell so that its long
  adder path starts early; two gates that it shares with the notification logic are cloned for it, and
  the inserted logic corrects its result for a dropped doorbell. The CSR read data and the slot count
  take the inserted logic's outputs at their flops' D pins. The 17 new flops are scan flops, spliced
  into the chains of a neighbouring doorbell flop and CSR read-data flop, with a buffer at each new
  joint. Each new flop takes the nearest leaf of the ungated clock tree whose arrival at both corners
  lies within 8 ps of the frozen flops it exchanges data with, and whose sink count stays below the
  tree's largest. New cells go to the weighted mean of the pins they connect to, a tap counting at its
  driver and a tap from an early flop at a quarter; the legaliser moves only them, and a new cell takes
  a spare cell of its function within 25 um. Routing is incremental.
- ``eco/eco_repair.tcl`` repairs setup to 40 ps and hold to 4 ps on extracted wires with local steps
  only (no downsizing, cone rebuilding, buffer removal or cell moves). It then repairs the fan-in of the
  flops that inserted cells drive up to 105 ps, the frozen design's margin in the flow's reading, with
  every other cell held, since the slot count's correction comes after the frozen count's late bits.
  It routes again.
- ``flow/final.tcl`` fills and writes the ECO's database, DEF, netlist and SPEF, and the GDS follows.

The ECO has its own sign-off configuration, ``signoff/vfe_eco.toml``, with the same locked limits, a
``[frozen]`` table that keeps ports, pin shapes and order and the outline, and a goal on the share of
frozen cells moved or resized. The table keeps no cell places, because the repair may move the cells
that it resizes, so ``make check-eco-macros`` compares every macro's place with the frozen design's.
``make signoff`` builds and signs off both designs. The placement trials are in run record ECO layout of
the doorbell index check, and those of release 1.1 in run record ECO re-spin for release 1.1.

Metal revision
--------------

The ECO design is the database that chip integration takes, so its base layers are held from then on.
The next change, CTRL bit 1 that turns the doorbell index check off (the interface specification,
section Metal revision: index check disable), reaches it through metal and via layers alone. It uses the
spare cells that the frozen floorplan placed beside the doorbell engine and the CSR read mux, 38 in each
cluster, of which the ECO took four at the CSR read mux (a NOR2, two AND2 and an OR2).

The bit is a register loaded by the CTRL write strobe and cleared by a core reset. The check's two
results take it as follows:

- applied doorbell: ``applied = rmw_doorbell & (index_valid | check_disable)``. In the ECO's netlist the
  gated doorbell (active low) feeds seven loads. It is ANDed with ``doorbell_n | check_disable_n``.
- dropped doorbell: every drop reaches the event flop and the slot count's correction through one
  inserted AND3 that also reads the doorbell engine's run term, so that term's pin is moved to the run
  term ANDed with ``check_disable_n``.
- CTRL read: bit 1 of the response's next value is ORed with the bit when the address is 0x0000.

The change was mapped onto the free spares by hand, gate by gate, before any layout work. The spare flop has
no enable and no reset, and its clock pin must stay on its leaf of the tree, so the CTRL clock gate's
enable (strobe or reset) selects between the loaded value and the flop's own output in an AO22. The
loaded value is the D input of aperture bit 33 (``aperture_high[1]``), which is write data bit 1 with
reset low. The scan flop has only an inverted output, so an inverter gives the bit.

=============================  ======  ============  =====================================================
Function                       Spare   Cluster       Inputs
=============================  ======  ============  =====================================================
check-disable register         SDFHx1  CSR read mux  AO22 output, ``scan_en``, scan input of the link
register output                INVx2   CSR read mux  the register's inverted output
CTRL strobe inverted           INVx2   CSR read mux  enable of the CTRL clock gate
register load                  AO22x1  CSR read mux  strobe and loaded value, inverted strobe and the bit
CTRL address decode            AND2x2  CSR read mux  address[7:0] = 0 and address[15:8] = 0 (frozen decodes)
CTRL read, bit 1               AO22x1  CSR read mux  the bit and the decode, response bit 1's old next value twice
register output, east          BUFx4   CSR read mux  the register's inverted output, to the doorbell cluster
check kept                     OR2x2   doorbell      ``rmw_doorbell`` inverted, the bit inverted (east)
gated doorbell                 AND2x2  doorbell      the ECO's gated doorbell and the check kept
gated doorbell, write data     AND2x2  doorbell      the other input of the write data's AND2, the check kept
drops counted                  AND2x2  doorbell      the run term and the bit inverted (east)
=============================  ======  ============  =====================================================

The gated doorbell's most critical load is an AND2 on the queue rows' write data, with about 170 ps of
slack against more than 240 ps at the other six. Its other input has about 400 ps, and since
``(applied_n & keep_n) & other`` equals ``applied_n & (other & keep_n)``, that input is gated instead, so
the write data's path does not run out to the doorbell cluster and back, 68 um each way. The first
layout gated the net at its driver, and the write data's slack fell from 173.7 to 97.1 ps in the flow's
reading (run record Metal-only revision: CTRL bit 1).

The change uses eleven spares, seven at the CSR read mux and four at the doorbell engine, and leaves 27
and 34. No cell is short. The spare tie cells stay in place, each now driving a net without loads.

The stage is a script on the ECO's final database, ``make metal``:

- the patched RTL is synthesised whole, for the equivalence proof and the sign-off's netlist
- ``metal/metal_taps.py`` finds the nets on the ECO's final netlist: the CTRL clock gate's enable, found
  from the engine-enable flop's clock, the D input of ``aperture_high[1]`` (its reading of write data
  bit 1 tested on random vectors), the two address decodes by their function on random vectors of the
  address flops, response bit 1's D input, the doorbell flop's output, the gated doorbell and the run
  term at the drop gate
- ``metal/metal_layout.tcl`` takes each free spare of its function nearest to the pins it joins, moves
  its inputs off its tie net, cuts the loads over, and splices the new flop into a scan chain ahead of
  the nearest scan flop on the same clock leaf. It checks that no cell was added, removed, moved or
  resized, removes the wires of every touched net and routes them again incrementally, with the fill in
  place.
- ``metal/metal_final.tcl`` writes the database, DEF, netlist and SPEF without placing fill, and the GDS
  follows.

``signoff/vfe_metal.toml`` keeps ports, pin shapes and order, the outline, the clock tree and the base
layers of the ECO's final database, and a goal holds the count of cells added, removed, moved or resized
at zero. ``make metal-eq`` proves the final netlist equal to the patched RTL, which is what proves the
hand mapping.

Test
----

The block has full scan. Plain flops become scan flops (SDFH) after the floorplan, and 16 chains are
stitched by location after global placement. Within its band a chain takes its flops clock gate by clock
gate, so that neighbours share a branch of the clock tree, which cut the hold buffers from 8,377 to
4,855 (run scan_gate_order). Hold repair leaves the SRAM inputs to the global-route stage and pads no
ends on the clock tree, which took them to 4,192 (run hold_classes). Core and fabric flops are kept in separate chains, and no chain ends on a
synchroniser's first stage. ASAP7's scan flops have no asynchronous reset, and the block
needs none. Every clock gate is an ICG with its SE pin on ``scan_en``.

======  ===========  =============  ============================================
Mode    ``scan_en``  ``test_mode``  Use
======  ===========  =============  ============================================
func    0            0              Normal operation
shift   1            1              Scan shift at 10 ns, synchronisers bypassed
======  ===========  =============  ============================================

The functional constraints hold both at 0 by case analysis. The shift constraints hold ``test_mode`` at 1
and leave ``scan_en`` free, since a clock gate whose SE is held at 1 passes no clock edge in the timer
and the registers behind it would go untimed; ``scan_en`` there is a static input, changed only between
shift and capture with both clocks stopped, with the crossings' bound to every register and no hold
check. In ``shift`` the other ports have 3 ns of external delay.

Speed grade at 1 GHz
--------------------

The 1 GHz grade (design ``vfe_1ghz``) serves DPUs that run the core clock at 1 GHz. It is the metal
revision with the same behaviour at every port, cycle for cycle, at a ``core_clk`` period of 1.000 ns
(the interface specification, section Speed grade at 1 GHz). It drops into the released grade's slot,
with the same die of 288.36 x 144.18 um, the same pins and layers and the same south-edge pin order.

The RTL is not changed. The grade's sources are the metal revision's patched sources, and the only
source change is the grade's design description (``speed/design.patch``). It gives ``core_clk`` a period
of 1.0 ns and names the grade's own constraints, so that the testbench runs at 1.000 ns (the design
review, case S3). ``make speed-src`` applies it after the ECO and metal patches to a copy in
build/speed/src, and ``make speed`` runs the project's flow on that copy into build/vfe_1ghz. The released
sources and databases stay as they are.

Clocks and limits
~~~~~~~~~~~~~~~~~

==============  ======  ========  =================  ================
Clock           Mode    Period    Setup uncertainty  Hold uncertainty
==============  ======  ========  =================  ================
``core_clk``    func    1.000 ns  35 ps              8 ps
``fabric_clk``  func    2.0 ns    60 ps              8 ps
both            shift   10 ns     35 ps              8 ps
==============  ======  ========  =================  ================

Only the core clock's period differs from section Clocks. Setup is met at SS (0.63 V, 100 C) with OCV,
and hold at SS and at FF. Every path between the domains and every path from a reset pin has a
``set_max_delay`` of 0.8 ns with ``-ignore_clock_latency`` and a hold-only false path. The released
bound of 1 ns would equal the core period, and the interface specification, section Crossings at the
2:1 ratio, shows why 0.8 ns is safe (the design review, case S4). In ``func`` the scan ports of the
core chains have 500 ps of external delay, half the period as in the released grade (588 ps).

The grade keeps the released grade's other limits:

- the port delays in ps (below)
- SLVT cells at most 35% of the cells
- signals on M1 to M7 and power on M8 and M9
- a static drop of at most 3% per rail, with the macros' power scaled by 1,000 / 850 to 3.53, 2.36 and
  1.77 mW per 256x128, 256x64 and 64x64 macro.

Pipeline and rates
~~~~~~~~~~~~~~~~~~

The pipeline, its hazards and its stall rules are those of section Pipeline, edge for edge, and no
register is added. A hardware-completed read and a doorbell take 5 cycles, the block takes one access
per cycle, and one per two cycles while successive writes hit one macro. The bypass loop stays at one
cycle, and each macro is written at the edge after its read. Registering the macros' read data would
put each write two edges after its read (the design review, case S1), and landing the ready inputs on
flops would repeat or lose beats (case S2). The layout therefore has to meet the budgets below with the
released logic.

Budgets at 1 GHz
~~~~~~~~~~~~~~~~

The budgets are derived as in section Timing budgets. A port's internal budget is the period less the
external delay and the setup uncertainty.

=================  ==========  ========  ========  ========  ================================================
Group              Clock       External  850 MHz   1 GHz     Note
=================  ==========  ========  ========  ========  ================================================
``host_req_``      core_clk    470 ps    671 ps    495 ps    ``host_req_ready`` from a flop
``host_cpl_``      core_clk    470 ps    671 ps    495 ps    ready to 160 load enables and the queue read
``db_notify_``     core_clk    530 ps    611 ps    435 ps    ready to 48 load enables and the queue read
``mbox_out_``      core_clk    640 ps    501 ps    325 ps    ready to the FIFO read pins, 446 ps and 270 ps
``mbox_in_``       core_clk    640 ps    501 ps    325 ps    ``mbox_in_ready`` from a flop
``ahb_``           fabric_clk  1,000 ps  940 ps    940 ps
=================  ==========  ========  ========  ========  ================================================

Inside the core domain, with the macro clock to output derated to 240 ps and setup to 55 ps:

=================================  ========  ========  ===============================================
Path                               850 MHz   1 GHz     Use
=================================  ========  ========  ===============================================
flop to flop                       1,141 ps  965 ps    everything else
flop to macro input                1,086 ps  910 ps    IN, ISSUE and the bypass loop
macro output to flop               901 ps    725 ps    DESC
macro output to macro input        846 ps    670 ps    RMW
=================================  ========  ========  ===============================================

Every budget of the core domain loses the 176 ps between the periods. The RMW cycle stays the tight one
inside the block, and the mailbox ports lose 35% of their internal budget.

Floorplan and utilisation
~~~~~~~~~~~~~~~~~~~~~~~~~

The grade uses the released floorplan script unchanged, with the same outline (526 rows), macro
placement, grid and pins. Every macro therefore keeps a VDD and a VSS strap over it (the design review,
case S8).

=====================================  ================  ================
Item                                   Released grade    1 GHz grade
=====================================  ================  ================
Standard-cell area with scan flops     3,873.1 um2       3,903.2 um2
Macro area                             17,087.8 um2      17,087.8 um2
Core                                   40,339.4 um2      40,339.4 um2
Starting utilisation                   51.96%            52.04%
=====================================  ================  ================

The cell areas are the floorplan check's count on the placed database, which leaves out taps, spares
and the cells that the flow adds later (runs signoff_8 and speed_b). ``make speed-check-floorplan``
holds the grade to its stated 52.04% within one point.
``make speed-check-floorplan-case`` holds the grade's placed database to 53.3%, the figure that about
500 um2 more cells would give, and must fail on the utilisation alone (the design review, case S5).

Flow setting
~~~~~~~~~~~~

The stage scripts are shared. They set the released grade's values and then read a design's own
settings file if ``FLOW_SETTINGS`` names one. The grade's file, ``speed/flow_settings.tcl``, holds one
setting: global placement runs without the placer's option that lets unfixed ports float. The floorplan
fixes every pin, so the option gains nothing, and it also turns off the placer's timing-driven aim.

Timing of the released layout at 1 GHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The metal revision's final database was timed at 1.000 ns at SS with OCV and its SPEF, with the grade's
constraints (run speed_released_1ghz). In ``func`` 36 setup endpoints fail, worst -69.2 ps and total
-683.2 ps. None fails in ``shift`` (worst +547.1 ps).

==============================================  =========  ==========  ==================================
Class                                           Endpoints  Worst (ps)  Worst endpoint
==============================================  =========  ==========  ==================================
``mbox_out_ready``                              11         -69.2       notification slot count
                                                                       ``u_doorbell.reserved``
``mbox_in_valid``                               6          -53.1       inbound occupancy count
index check into the queue macros' write data   17         -16.5       queue macro write data
clock-gate enable                               1          -12.2       the tracker's reply gate
other                                           1          -4.4        a tracker deadline adder
==============================================  =========  ==========  ==================================

The worst ``mbox_out_ready`` path runs through the posted-order release and the late change's slot-count
correction, with 57 um of wire to the count. The same input misses by 50.5 ps at the outbound port
register's clock-gate enable, whose clock arrives about 100 ps before the flops', and by 40.6 ps at the
outbound FIFO read enables behind four hold buffers. The ``host_cpl_ready`` and ``db_notify_ready`` paths
do not fail, and neither does the shadow banks' read-modify-write on that layout. The released frozen
placed database, timed at 1.000 ns with ideal clocks and wires estimated from placement, had 577 failing
endpoints, worst -222.7 ps, 541 of them the banks' write data.

A new layout of the same RTL through the project's flow at the grade's constraints (run speed_a) closes
every class. The flow's final timing reads +35.0 ps setup at SS. A partial sign-off reads +35.1 ps setup,
worst from ``mbox_out_ready`` to the outbound count gate's enable, and -4.9 ps hold at FF on two
endpoints, from ``mbox_out_ready`` to the outbound FIFO read enables, whose macro hold time is 50 ps. Its
ports, pins, pin order and outline equal those of the released final layout. No class needs an RTL fix,
so findings S1 and S2 of the design review call for no RTL change.

Run speed_a placed with the released setting, and its placement read -117.4 ps. The floating-port
option had turned off the timing-driven aim, and the shared gate of the bank read mux, which also feeds
the CSR table read in the west, was placed 220 um from the banks. The layout speed_b places without the
option and reads -49.5 ps at placement, within 5% of the period. Its sign-off (run speed_b_signoff)
passed every check, with +21.7 ps of setup at SS (``mbox_out_ready`` to the outbound skid gate's
enable) and +5.7 ps of hold at FF, and it is the grade's database (run record Speed grade at 1 GHz:
layout).

Scan
~~~~

The grade adds no register. Its 16 chains are those that the released flow stitches on its netlist, and
``shift`` keeps its 10 ns and its 3 ns of external delay.

Compact outline
---------------

The compact outline (design ``vfe_compact``) is the block for a smaller slot in the next DPU. It is the
metal revision with its RTL, testbench, protocol models and firmware unchanged, at the released clocks
(``core_clk`` 1.176 ns, ``fabric_clk`` 2.0 ns, scan shift 10 ns) and under every released limit except
the outline. Chip integration sees the same ports, south-edge pin order, budgets and registers in a
smaller abstract. ``make compact`` runs the project's flow on the metal revision's sources into
build/vfe_compact, with the derivative's own floorplan script (``compact/floorplan.tcl``) and settings
(``compact/flow_settings.tcl``). The released databases stay as they are.

Outline
~~~~~~~

The outline is 2:1 with the long side south, at 65% starting utilisation counted as the released grade
counts it: the netlist's cells at their scan twins' size plus the macros, over the core.

=====================================  ===================  ===================
Item                                   Released grade       Compact outline
=====================================  ===================  ===================
Cells with scan flops                  3,873.1 um2          3,913.7 um2
Macros                                 17,087.8 um2         17,087.8 um2
Target utilisation                     52%                  65%
Rows                                   526                  471
Core                                   284.04 x 142.02 um   254.34 x 127.17 um
Die                                    288.36 x 144.18 um   258.66 x 129.33 um
Die area                               41,575.7 um2         33,452.5 um2
Starting utilisation                   51.96%               64.9%
=====================================  ===================  ===================

The compact figures are the floorplan stage's on the metal revision's netlist (run compact_a), and 471
rows is also the count that it derives. The die is 19.5% smaller than the released one. The locked
limits hold the die between 32,800 and 34,000 um2, which is 467 to 474 rows (66.1% to 64.1%). The rows
are fixed at 471 and do not follow later netlists. ``make compact-check-floorplan`` holds the
derivative to 65% within one point, and ``make compact-check-floorplan-case`` holds the same database
to 63% and must fail on the utilisation alone.

Fit
~~~

Macros are 16.72 um wide. The bank and queue pairs are 84.0 um high, as are the descriptor and attribute
columns. All six facing pairs stay in the north band. A pair standing on the port band would need
84 + 2 + 10 = 96 um of height, and the rows below the band are 40.9 um high, so a moved pair stands
beside the band and frees no width (the design review, case C1).

=============================================  ===========  ==============================
Band                                           Width        Against the 254.34 um core
=============================================  ===========  ==============================
8 um channels, 2 um joints (released pitch)    258.64 um    4.30 um too wide
7 um channels, 2 um joints                     252.64 um    1.70 um to spare
8 um channels, 1 um joints                     253.64 um    0.70 um to spare
=============================================  ===========  ==============================

The first floorplan takes 7 um channels and 2 um joints. A joint of 2 um keeps the usual halo between
back-to-back macros, and a channel carries routing only under a hard blockage in either choice, so the
choice rests on pin access and global-route overflow in the channels. Each facing bank pair puts about
540 signal pins on M4 into its channel, where the wires turn onto M5 and M7 and leave down the channel
or over the macros. A 7 um channel holds 7/8 of the released channel's vertical tracks.

Heights, from the south edge of the core:

=============================================  ===============  ===============
Item                                           Released grade   Compact outline
=============================================  ===============  ===============
Port band under the FIFOs                      15.0 um          10.0 um
FIFO halo, FIFO, to FIFO top                   17.0 to 45.0 um  12.2 to 40.2 um
Rows below the band's halo                     55.8 um          40.9 um
Band, bottom to north edge                     57.8 to 142.0    42.9 to 127.2
=============================================  ===============  ===============

The band stands on a row edge one row below the north edge. Positions along the edge, in die
coordinates (the core starts at x 2.16 um):

=============================  =======================================================
Item                           x (um)
=============================  =======================================================
Channel mouths                 18.88 to 25.88, 61.32 to 68.32, 103.76 to 110.76,
                               146.20 to 153.20, 188.64 to 195.64, 231.08 to 238.08
Joints (centre)                43.60, 86.04, 128.48, 170.92, 213.36
``mbox_out_`` pins, centre     178.07
``mbox_in_`` pins, centre      223.43
``mbox_out`` FIFO pair         159.19 to 182.91, under the joint at 170.92
``mbox_in`` FIFO pair          201.63 to 225.35, under the joint at 213.36
=============================  =======================================================

Each FIFO pair stands under the joint nearest its pins, between two mouths and at least a halo clear of
both (5.7 and 6.0 um in this floorplan), so that no macro stands under a channel's mouth where the
channel's pins drop into the rows (case C3). Within that window the script takes the strap midpoint
furthest east that keeps the pair clear, as the released script centres each pair between two strap
pairs. The floorplan run prints each mouth's clear depth below the band, 40.9 um for all six.

Row area and density
~~~~~~~~~~~~~~~~~~~~

The free rows are the core less every macro with its 2 um halo and every hard blockage (the channels).
The floorplan stage prints them by region, and ``make compact-density`` prints the same table and a
density map in 10 um bins for any database.

=============================================  ============  ======  ==========  ============
Region                                         Free rows     Placed  Clock tree  Global route
=============================================  ============  ======  ==========  ============
band pockets (below the 42 um columns)         960.7 um2     28.5%   45.4%       46.0%
strip of 12 um under the bank mouths           1,552.4 um2   45.6%   23.0%       23.5%
middle                                         4,674.8 um2   43.5%   47.8%       49.3%
port band, 10 um along the south edge          2,542.5 um2   47.3%   58.8%       61.7%
all                                            9,730.3 um2   43.3%   46.5%       48.1%
=============================================  ============  ======  ==========  ============

The densities are those of run compact_a. In the released outline the rows are about 17,000 um2 and
the final cells fill a fifth of them; here they fill about half (case C2). The released flow caps a
12 um strip under the banks at 40% and spreads the placement again to a target of 0.5 before the
tree, and the strip ends at about 20%, the released average, since the placer fills a capped bin to
about the cap times its target. The derivative's settings are derived from its own rows:

- The spread target must lie above the average fill after the tree (46.5%) with room for hold
  buffers, and under the 65% at which single M2 edges overflowed in the released bank band (run record
  Global routing overflow under the bank band). The first floorplan takes 0.60.
- The strip should stand near the average rather than far below it, because what it sheds goes to the
  port band, where hold repair needs its cells. Run compact_a capped it at 45% and the strip ended at
  23% while the port band rose to 62%, and hold repair reported its fixes packed.

Runs compact_b and compact_c took the cap to 75%. compact_b also lowered the target to 0.55 and missed
setup at a clock-gate enable by 64.8 ps at global route (the design review, case C10). compact_c keeps
0.60, and its strip holds 36.6% after the tree and 37.5% at global route, its port band 56.9% and
61.4%, with no overflow and no hold miss. These are the derivative's settings.

Every unit may place into the port band. The placer keeps the released order by pin group: intake and
classifier in the west, the completion builder and tracker behind the completion and doorbell pins, the
doorbell engine between the ``db_notify_`` pins and the queue channel, the mailbox between and beside
the FIFO pairs, and the AHB slave, CSRs and synchronisers at the west edge. The ECO reserves and their
spare clusters are placed as in the released grade, beside the doorbell engine and the CSR read mux,
inside the core and clear of the pins.

Power grid
~~~~~~~~~~

The grid is the released one (section Power grid) with the M9 strap pairs re-pitched to the new macro
places. The pitch is the largest below 15.8 um that divides the pair pitch of 42.44 um, so 14.147 um,
with the first pair 3.6 um inside the core's west edge. Every band macro then has a whole VDD and VSS
pair over it at the same place, and the floorplan script checks a whole pair over each of the 19
macros, the 8.36 um FIFOs included (case C4). There are 18 pairs.

The feed points stay 40 um apart along each strap and are centred on its length: three on each 127.17 um
strap, at 23.6 um from either end (``signoff/power_sources.py --centred``). The released spacing from
the south end would leave the north 27 um of each strap over the band unfed. With fewer straps and feed
points the drop was expected at 2.6 to 2.8%, with the worst points at the band's north edge and at the
FIFOs. The sign-off of compact_c read 1.84% on VDD and 1.66% on VSS, both worst at the inbound FIFOs
(at (221.2, 27.2) and (205.8, 27.2) um). In the band the worst cell reads 1.21% (VDD, below the
attribute column at (42.0, 83.4) um), and the macros at its north edge read 0.91% (the queue macros).

The estimate took the released drop (2.25% on VDD, run signoff_10) to rise with the current per strap and
per feed point, 11% more per strap (18 VDD straps against 20) and 48% more per feed point (54 against 80),
at worst points as far from their feed points as in the released grid. The last assumption was wrong.
The worst point stayed at the FIFOs, whose current is drawn locally, and the centred rows put a feed
point 2.5 um along the strap from the worst FIFO point (y 24.7 against 27.2 um), where the released grid
had one 10.9 um away (y 21.1 against 32.0 um). From that feed point to the FIFO the M9 strap drops about
1.3 mV on VDD and 1.2 mV on VSS in run compact_c_signoff, against 6.8 and 6.5 mV in run signoff_10, and it
carries 4.2 mA towards the FIFO against 5.3 mA. The strap's share of the worst drop thus fell to a fifth
instead of rising, while the stacks, stripes and rails took about 11.6 mV against 9.0 mV. At the band's
north edge, the other expected worst point, the queue macros read 6.4 mV against 5.9 mV in the released
grid (8% more).

Clock and timing
~~~~~~~~~~~~~~~~

The clock structure is the released one: a tree from the west clock pin, the SRAM clock nets on M5 to
M7 on the wide rule, and each macro clocked from its own buffer at the open end of its channel. A FIFO
here stands within two halos of the band, so its buffer goes to the south end of its channel, on rows
and not in a halo. The port budgets, crossings, scan and hold corners are the released grade's.
Placement is timing-driven from the first run, since the released grade's port option turns the
placer's timing aim off (``compact/flow_settings.tcl``).

Expected failing classes, to be read at placement and global route before any routed run is judged:

- congestion and pin access at the channel mouths and in the strip
- hold repair in the denser rows, the port band first, where every input port register needs its
  hold buffers
- ``db_notify_ready`` and ``mbox_out_ready`` into the queues' and slot counts' logic (case C5)
- the mailbox FIFOs' paths to their ports, and hold at the FIFOs' inputs, which need 50 ps

The runs met these classes as follows (run record Compact outline: layout). Global route had no
overflow in any run. Hold in the port band missed by 9.1 ps on 33 endpoints at global route while the
strip was capped too low (compact_a), and hold at the outbound FIFO's write data by 8.2 ps at sign-off,
behind clock buffers that stood in the band's halo. A lower spread target lengthened a clock-gate enable
path to -64.8 ps (compact_b). In compact_c the ready inputs have +95 to +151 ps at SS, the worst path of
the layout runs from ``mbox_out_ready`` at +98.1 ps, and hold has +5.8 ps at FF.

Low-power revision
------------------

The low-power revision (design ``vfe_lp``) is the metal revision's function with every SRAM macro but the
descriptor clocked only in the cycles in which it is used. It drops into the released die and slot, at the
released clocks and under every released limit: ``core_clk`` at 1.176 ns with 35 ps of setup and 8 ps
of hold uncertainty, ``fabric_clk`` at 2.0 ns, scan shift at 10 ns, the port delays, SLVT at most 35%,
the 2:1 outline at 52% starting utilisation, the 674 south pins on M5 and 128 west pins on M4, signals on
M1 to M7 and power on M8 and M9, a static drop of at most 3% per rail, a latency of 5 cycles and the
access rates of 100% and 50%. Its own goal is at most 80.0 mW at TT on the testbench's workload, against
103.6 mW for the metal revision (run signoff_10).

Ports, registers, pipeline, firmware and bench are unchanged. The revision's sources are the metal
revision's patched sources with ``lp/rtl.patch`` on top, which ``make lp-src`` applies to a copy in
build/lp/src. The patch puts a clock gate into each macro wrapper and gives every gated macro a clock
enable. ``make lp`` runs the project's flow on that copy into build/vfe_lp, with the released floorplan and
the revision's settings (``lp/flow_settings.tcl``). The released sources and databases stay as they are.

Power of the metal revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off computes power on the final netlist with the workload's activity. In the kit's macro Liberty
every macro clock pin draws 1.345 pJ per edge whether the macro is selected or not, which is 2.29 mW per
pin at 850 MHz. The 15 single-port macros have one clock pin and the 4 register files have two (read and
write), so 23 pins draw about 52.6 mW. Sign-off then adds the specification's ``macro_mw`` to each
instance (3.0 mW per 256x128, 2.0 mW per 256x64 and 1.5 mW per 64x64), 44.0 mW in all, which no design
change moves.

The per-instance table of run signoff_10 leaves ``macro_mw`` out: its 19 macros sum to 55.11 mW, and
the report's macro figure of 99.11 mW is that plus 44.0 mW. By group, from the table:

=========================  ======  ==================  ==========  =============  ============  ==========
Group                      Macros  Macro               Clock pins  Internal (mW)  Leakage (mW)  Total (mW)
=========================  ======  ==================  ==========  =============  ============  ==========
Shadow banks               8       fakeram_256x128     8           18.30          1.03          19.35
Queue macros               4       fakeram_256x64      4           9.15           0.52          9.67
Attribute macros           2       fakeram_256x64      2           4.58           0.26          4.84
Outbound FIFO              2       fakeregfile_64x64   4           9.15           0.26          9.42
Inbound FIFO               2       fakeregfile_64x64   4           9.15           0.26          9.41
Descriptor                 1       fakeram_256x64      1           2.29           0.13          2.43
All                        19                          23          52.63          2.45          55.11
=========================  ======  ==================  ==========  =============  ============  ==========

Within a group the macros differ by less than 0.01 mW: 2.418 to 2.419 mW per bank and queue macro, 2.419
and 2.422 mW for the attribute macros, 2.428 mW for the descriptor and 4.705 to 4.708 mW per register
file. Switching power on the macro pins is 0.04 mW in all. The internal power is the clock pins' (2.288
mW each), and the select's activity does not change it. The block's 103.6 mW is therefore 44.0 mW of
``macro_mw``, 52.6 mW on the macro clock pins, 2.45 mW of macro leakage and 4.5 mW of standard cells.

Selects and their use
~~~~~~~~~~~~~~~~~~~~~

Every select is a registered-cycle signal, so its fraction of time high in the workload's activity is its
share of cycles. From the activity of run signoff_10:

===================  ===========  ==========================================  ================
Group                Select pin   Select                                      Share of cycles
===================  ===========  ==========================================  ================
Shadow banks         ``ce_in``    write-back, or the candidate's bank read    2.0 to 2.3% each
                                  without bypass
Queue macros         ``ce_in``    write-back, or the candidate's queue read   4.2 to 4.3% each
                                  without bypass
Attribute macros     ``ce_in``    attribute read at issue, or write-back      4.4% each
Outbound FIFO        ``wen_in``   ``push_valid``                              7.3%
Outbound FIFO        ``ren_in``   read ahead for the port                     7.3%
Inbound FIFO         ``wen_in``   ``in_valid``                                1.9%
Inbound FIFO         ``ren_in``   read ahead for the head register            1.9%
Descriptor           ``ce_in``    table access or speculative read of the     26.6%
                                  intake head
===================  ===========  ==========================================  ================

On the workload ``mbox_out_ready`` is high 99.998% of the time and ``mbox_in_ready`` 99.93%, and neither
skid register is ever loaded, so each message passes through the read-ahead in one cycle. The bypass
compare is true in 0.05% of cycles for the banks and 0.03% for the queues.

Expected saving
~~~~~~~~~~~~~~~

A gated pin keeps 2.288 mW times its enable's share of cycles, and the enable is high at least whenever
the select is. The range below takes each enable at its select's share and at twice that share. These
are estimates.

=====================  ==========  ===============  ==================  ================
Group                  Gated pins  Now (mW)         Left (mW)           Saving (mW)
=====================  ==========  ===============  ==================  ================
Shadow banks           8           18.30            0.40 to 0.80        17.5 to 17.9
Queue macros           4           9.15             0.39 to 0.78        8.4 to 8.8
Attribute macros       2           4.58             0.20 to 0.40        4.2 to 4.4
Outbound FIFO          4           9.15             0.67 to 1.33        7.8 to 8.5
Inbound FIFO           4           9.15             0.18 to 0.36        8.8 to 9.0
Descriptor             0           2.29             2.29                0
All                    22          52.63            4.1 to 5.9          46.7 to 48.5
=====================  ==========  ===============  ==================  ================

The estimate for the revision is 103.6 less 46.7 to 48.5 mW, which is 55.1 to 56.9 mW. The 22 gates and
four more channel buffers add a few tenths of a milliwatt at most, so we expect 55 to 58 mW against the
goal of 80.0 mW. The banks and queues alone would save 25.9 to 26.7 mW and meet the goal with about
3 mW to spare. The sign-off's power check on the revision's final netlist gives the figure, and its
per-instance table gives each macro's share.

The first sign-off of the revision (run lp_b_signoff) replaces the estimate. Its per-instance table
gives each macro's internal power, the clock pins', against the metal revision's (run signoff_10):

=====================  ===========================  ===========================  ==============
Group                  vfe_metal, per macro (mW)    vfe_lp, per macro (mW)       Saving (mW)
=====================  ===========================  ===========================  ==============
Shadow banks           2.288                        0.047 to 0.054               17.90
Queue macros           2.288                        0.098 to 0.099               8.76
Attribute macros       2.288                        0.102 each                   4.37
Outbound FIFO          4.577                        0.335 each                   8.48
Inbound FIFO           4.576                        0.090 each                   8.97
Descriptor             2.287                        2.287                        0
=====================  ===========================  ===========================  ==============

Every group saved at or a little above the top of its estimate, 48.49 mW in all, and the revision drew
54.7 mW. The outbound FIFO keeps most (0.67 mW), since its read clock runs whenever a stored message
could be read.

The descriptor stays ungated. Its select is the speculative read of the intake head, which is high in
26.6% of the workload's cycles and in almost every cycle at one request per cycle. An enable equal to the
select would save at most 1.7 mW on the workload (2.29 mW x 0.734) and nothing at full rate, and it would
put a gating check on the intake head's path.

Clock gates
~~~~~~~~~~~

Each gated macro wrapper contains the project's clock-gate wrapper (``vfe_clock_gate``,
``ICGx1_ASAP7_75t_R``) with SE on ``scan_en``, as every other gate of the block. A register file has two
gates, one for its read clock and one for its write clock. The wrapper of ``u_desc`` is built without a
gate.

An ICGx1 cannot drive a macro clock net: 86 um of wide-rule wire and a 25 fF pin are about 40 fF against
its 46 fF maximum, with a rise of about 400 ps at TT and 650 ps at SS against the 60 ps clock-pin slew
limit. The gate therefore drives the macro's released channel buffer (BUFx12f), and the buffer drives the
channel net to the pin as in the released design::

  core_clk tree -> ICGx1 -> BUFx12f -> channel net (M5 to M7, wide rule) -> macro clock pin

The clock-tree stage keeps each gate ahead of its own buffer when ``macro_clock_gates`` is set (see
Clock tree below) and places the gate on rows beside the buffer, at the open end of the channel. The
FIFOs' gates stand beside their buffers at the north end of each FIFO, between it and the band, where the
released buffers stand. No gate or buffer is placed in a halo. A register file's read and write gates
share that spot and are spread by legalisation.

Clock enables
~~~~~~~~~~~~~

Every enable is high in every cycle in which its select is high. Where the enable is wider, the macro is
not clocked in fewer cycles, and a macro clocked with its select low changes nothing (see below).

=================  ==================================  ==================================  ==========================  ======================================
Group              Select                              Enable                              Source                      Why
=================  ==================================  ==================================  ==========================  ======================================
Shadow banks       write-back, or ``start`` and bank   write-back, or ``start`` and bank   RMW registers and the       the bypass compare is left out, as it
                   hit and ``~bypass_now``             hit                                 issue candidate             ends the select's logic
Queue macros       write-back, or ``start`` and queue  write-back, or ``start`` and queue  RMW registers and the       as for the banks
                   hit and ``~bypass_now``             hit                                 issue candidate
Attribute macros   ``read_writable`` or                the select                          issue candidate and RMW     early enough as it is
                   ``rmw_writable_write`` (and the                                         registers
                   clear macro's pair)
FIFO write ports   ``push_valid``, ``in_valid``        the select                          registers                   a register needs no change
FIFO read ports    stored and (held <= 1, or held = 2  stored and held <= 2                read and write pointers,    keeps ``mbox_out_ready`` and the head
                   and taken or head pop)                                                  pending, skid and port or   pop off the gate
                                                                                           head registers
Descriptor         table access or speculative read    none, ungated                       ``core_clk``                no saving at full rate
=================  ==================================  ==================================  ==========================  ======================================

Timing the metal revision's final database of run signoff_10 at SS with its parasitics gives the slack of
each select at its macro pin, against 50 ps of macro setup and a clock at the pin about 301 ps after the
source. A gate sees its clock earlier than the macro pin by the gate's own delay, the buffer's and the
channel wire's, so its gating check is tighter than the select's by about that, which we estimate at 60 to
90 ps at SS.

=====================  ====================  =========================================  ===================
Group                  Select slack (ps)     Worst start                                Gating check (ps),
                                                                                        estimate
=====================  ====================  =========================================  ===================
Shadow banks           284 to 340            ``u_doorbell.rmw_function[7]``             194 to 280
Queue macros           289 to 310            ``u_doorbell.rmw_function[7]``             199 to 250
Attribute macros       333 to 348            ``u_doorbell.rmw_function[7]``             243 to 288
Outbound FIFO write    845                   ``u_mailbox.push_valid``                   755 to 785
Inbound FIFO write     813                   ``u_mailbox.in_valid``                     723 to 753
Outbound FIFO read     135                   ``mbox_out_ready`` (four hold buffers)     not on the enable
Inbound FIFO read      460                   ``u_completion.reply_queued[2]``           not on the enable
=====================  ====================  =========================================  ===================

The worst start of every bank, queue and attribute select is the doorbell engine's ``rmw_function[7]``,
through the host hold compare into ``start``. The enables keep ``start``, and the attribute selects have
no bypass term at all, so leaving the bypass compare out of the bank and queue enables is not expected to
gain much. The enables will arrive about as late as their selects, which still leaves about 200 ps. The
FIFO read enables come from registers only, so their gating checks do not follow the selects' paths and
are read at placement.

Reading a macro's output
~~~~~~~~~~~~~~~~~~~~~~~~

A macro model clocked with its select low keeps its rows and its read data, exactly as a macro that gets
no edge. The design reads a macro's output in these places:

- The bank mux ANDs each bank's read data with ``rmw_read_select``, the registered one-hot of the bank
  read without bypass. After a bypass every term is masked and ``last_word`` is taken.
- The queue row update does the same with its own ``rmw_read_select`` and ``last_row``.
- The attribute macros' read data feeds the merge masks, the attribute row writes and the read result in
  the cycle after an attribute read. For a bank read or a table write the masks are read but not used,
  since no byte is enabled or the table write takes every bit.
- Each FIFO's source mux takes the read data while ``pending`` is set, the cycle after a read, and the skid
  register loads it in that same cycle when the port or head register is full.

Every use therefore follows a cycle with the select high, or is masked. A wider enable clocks a macro
with its select low and changes nothing that the design reads. An enable that misses a select loses a
read or a write, and the fault patches below show that.

Scan
~~~~

With SE on ``scan_en`` every macro gate is open in ``shift``, since the ICG's latch loads ENA or SE. The
macros are then clocked in every shift cycle with selects and write enables driven from shifting flops,
and their rows are written with arbitrary data. The released design already lost its tables in scan,
because its macros were clocked in every cycle, and firmware reloads them after scan as before. The chains
hold the gates' enable logic like any other logic, and no register is added. Shift keeps its 10 ns and 3
ns of external delay.

Clock tree
~~~~~~~~~~

The released clock-tree stage disconnects every ``clk``, ``rclk`` and ``wclk`` pin and hangs it on a new
buffer on ``core_clk``. On the revision's netlist that would bypass every gate without an error. With the
revision's setting ``macro_clock_gates``, a pin driven by a clock gate keeps its gate, the pin gets its own
channel buffer and the gate drives that buffer. The released five designs do not set it and are built
byte-identical.

The tree builder takes each gate as a sink, as it took each channel buffer, and balances it with the
registers. The macros' clock then arrives later than in the metal revision by about the gate's delay if
the builder does not pull the gates earlier. The SRAM inputs need 50 ps of hold, and their source flops
are clocked as before, so a later macro clock means more hold buffers on the SRAM inputs. The metal
revision's final netlist holds 4,192 cells named as hold buffers (run signoff_10), the frozen design's,
of which 1,167 sit at the SRAM pins (run hold_classes). The revision's count is compared with those at its
global route and sign-off.

Proof
~~~~~

- The final netlist is proven equivalent to the revision's own RTL by the equivalence checker
  (``make lp-eq``). A proof against the metal revision's RTL cannot be set up, because the checker
  compares the macros at their pins, clock pins included.
- Select within enable is an immediate assertion under ``FORMAL`` in every gated wrapper. It is proven by
  k-induction on the revision's RTL with the macros and the gate cell as black boxes (``make
  lp-proof``).
- One fault patch per macro group narrows its enable (bank, queue, attribute, FIFO read, FIFO write).
  Each must fail the proof (``make lp-proof-cases``) and the bench (``make lp-fault-cases``).
- The metal revision's bench runs unchanged on the revision at 1.176 ns, with its latency and rate
  checks.
- ``make lp-check-gates`` checks on the final layout that each gated macro clock pin is driven through its
  own gate and buffer, and ``make lp-check-gates-case`` must fail on a layout that bypasses one.

Expected failing classes
~~~~~~~~~~~~~~~~~~~~~~~~

These are read at placement and global route before any routed run is judged:

- Clock-gating setup at the gates. The bank and queue enables come from the issue stage and have about
  200 ps left by the estimate above. The FIFO read enables come from registers, and ``mbox_out_ready``
  must stay off them. Read at placement, global route and sign-off.
- Clock-pin slew at every macro, 60 ps at most, with the gate ahead of the buffer. Read at the clock tree
  and at sign-off.
- Hold at the SRAM inputs behind the later macro clock, and the hold-buffer count against 4,192. Read at
  global route and sign-off (FF).
- Clock skew and port skew, with 22 more gates in the tree. Read at sign-off.
- Static drop, limit 3% per rail, with the released feed points. The macros' instance power falls from
  99.1 mW to about 51 to 53 mW, and a FIFO's from 6.2 mW to about 1.8 to 2.0 mW, so the drop at the
  FIFOs, 2.25% on VDD in run signoff_10, is expected to fall. Read at sign-off.
- The power goal itself, at most 80.0 mW. Read at sign-off.

Clock respin
------------

Release 1.6 respins all six designs (``vfe``, ``vfe_eco``, ``vfe_metal``, ``vfe_1ghz``, ``vfe_compact``,
``vfe_lp``) to change one thing: how the SRAM clock reaches the macros' clock pins. Function, ports,
pins, pin order, outline, macro places and orientations, budgets and firmware stay as released. The aim
is every SRAM clock pin at 60 ps of slew at TT or less, the limit that the specification sets for clock
pins and that the sign-off applies to the register clock pins only.

Where it stands
~~~~~~~~~~~~~~~

Run macro_slew read the macro clock pins of the released final databases with their SPEF at TT. Banks 2
to 5 read 64 to 76 ps in the frozen design, the ECO, the metal revision, the 1 GHz grade and the
low-power revision, and up to 91.6 ps in the compact outline. Banks 0, 1, 6 and 7 read 54 to 61 ps
because legalisation moved their channel buffers off the channel's mouth, so their wire differs; the
other macros read under 45 ps.

A band macro's clock pin is its top signal pin, 83.6 um up an 84 um bank (41.7 um up a 256x64 macro),
over ``we_in`` (83.0 um) and ``ce_in`` (83.3 um), with the address pins from 78.4 to 80.4 um. The band
stands flush with the core's north edge, so the pin lies at the closed end of its 8 um channel. The
clock-tree stage puts a BUFx12f at the open south end and the tree builder its root buffer after it; the
net from there to the pin runs about 86 um, some 1.2 kOhm and 11 fF of wire, into a 25 fF pin. Layout
lp_c gave that net the triple-width rule and bank 2 still read 73.5 ps: the router narrows the M7 run to
the default width (TAPER), since the kit's vias fit only M7 of the default width or of 0.16, 0.288, 0.416
or 0.544 um.

Structures weighed
~~~~~~~~~~~~~~~~~~

- A driver at the closed end. One BUFx12f per pin on a short row at the north end of the channel, its
  pin net about 2 to 3 um. The long run becomes a net between two buffers, loaded by 2.4 fF of buffer
  input in place of the 25 fF pin. It needs rows in channels that the floorplan blocks today, with their
  own taps and supply, and the floorplan check amended.
- A wide run kept by the router: M7 alone at 0.288 um with the wide via rule (or 0.16 um with its bar
  via), pre-routed from a fixed channel buffer to a default-width stub at the M4 pin, about 0.12 kOhm in
  place of 1.2. It must be laid before the tree and before hold repair, and every extraction must see it,
  else the macros' clock moves about 18 ps against the repair (the mismatch that run hold_classes
  removed). Its width needs the kit's DRC deck and the router's check on a bank first; the pin still
  sees the channel buffer's own slew into 36 fF (about 30 ps at TT) plus the run.
- Each bank turned about its horizontal axis. Clock, address and control come to the open end, but the
  128 read-data pins move 46 um north onto the bank-read and 128-bit bank-mux path, the block's tightest
  at SS after the FIFO ready paths. Taken only with that path's timing shown, which would need a
  placed trial of its own.

The closed-end driver is chosen. It changes no routing rule, leaves the slew to a buffer that the timer
models exactly, keeps macro places and orientations, and its cost is confined to the floorplan: 12
cells and 12 short rows. The wide run is kept as the second attempt should the driver miss; the turn as
the third.

Structure
~~~~~~~~~

The floorplan stage finds each channel whose north end meets the core's north edge: the descriptor and
attribute pair, the four bank pairs and, in the band, the queue pair (six channels in every design). The
clock pins within 3 um of that end (12: descriptor, ``u_attr_w1c``, banks 0 to 7, queues 0 and 2) get
drivers; the other 11 pins (``u_attr_wr`` and queues 1 and 3 half-way up their channels, the four
FIFOs' eight pins near their open north ends) keep the channel buffer on the pin. For each of the six
channels:

- a row segment on the highest row whose top stays 0.6 um under the lowest clock pin, so between the
  address pins and ``we_in`` and 1 um under ``clk``; it spans the channel less the 2 um halo on each side
  (about 4 um, 3 um in the compact outline), on the row grid's orientation;
- a tap at each end, the west pin's driver beside the west tap and the east pin's beside the east tap,
  fillers between, all fixed, so the row has no free site;
- the M1 and M2 rails of the row, connected by the grid's via stacks to the M9 strap pair that crosses
  every band channel (the strap pitch is a third of the pair pitch);
- the channel's blockage cut into the parts under and over the row, since a hard blockage over fixed
  cells fails the placement check.

Each driver takes the pin's net at its input and drives the pin alone. The clock-tree stage then hangs
the driver's input, in place of the pin, on the channel buffer at the open end, which the tree builder
balances as before. In the low-power revision each gate stays ahead of its channel buffer, so each gated
pin has gate, channel buffer and closed-end driver in that order; a driver is per pin, never shared by a
facing pair, since the two banks of a pair have separate gates. The drivers and their pin nets are
don't-touch. A setting (``closed_end_drivers 0``) builds the released structure, for the failing case of
the slew check.

Estimate
~~~~~~~~

From the kit's Liberty, a BUFx12f into 25 fF of pin and about 1 fF of wire gives a transition of about 23
ps at TT, 33 ps at SS and 17 ps at FF, with a delay of 25, 34 and 19 ps from an input transition near 40
ps. The long run's load falls from 36 to about 13 fF, which takes some 6 ps off the channel buffer's delay
and about 17 ps off the wire's (Elmore, 1.2 kOhm): the macros' clock should arrive within about 5 ps of
today's at TT and up to 10 ps later at SS, and the spread between banks should shrink, since the pin
slew no longer depends on where legalisation put the channel buffer.

At the placement estimate of the frozen design, the macros' late clock mean at SS moved from 2.5 ps
after the registers' to 3.2 ps after, and their spread from 24.9 to 15.5 ps; at global route from 19.0
ps before the registers to 5.3 ps before, and the spread from 53.4 to 18.2 ps. What should follow:

- Hold at the SRAM inputs (50 ps in the macro Liberty): a later and tighter macro clock needs more delay
  on the data, address and control inputs, so the SRAM-pin hold buffers (1,167 in run hold_classes)
  should rise by some tens; the worst hold at FF should stay near +5 ps.
- Setup from the macro outputs: the read paths launch later by the same few ps; the worst of them had
  more than 100 ps in release 1.5, so a loss of up to 15 ps is allowed for.
- The low-power revision's gating setup: the gate stands ahead of the new driver, so its check is
  unchanged but for the tree's new balance (+216.4 ps in release 1.5).
- Skew and port skew: the registers' tree is unchanged in structure; the macros join the macro
  figures only.
- Static drop: 12 BUFx12f at 850 MHz draw well under 0.1 mW; the drop should not move.

Checks
~~~~~~

- ``make check-macro-clock``: every macro clock pin of a final database at TT, SS and FF from its SPEF,
  all 23 at 60 ps or less at TT, with the clock arrival against the registers' mean; its failing case
  builds the frozen design with the released structure.
- The floorplan check allows in a channel exactly the window row's taps, fillers and drivers that each
  drive one clock pin of a facing macro, and fails on any other cell (failing case: a cell moved into a
  window).
- The low-power revision's gate check walks through the closed-end driver, with a failing case for one
  driver shared by two gates.
- The abstracts keep size, pins, pin shapes and south pin order, compared with release 1.5's.

Order of work: the frozen design first, read on its final database, then the compact outline (the worst
today), then the ECO, the metal revision, the grade and the low-power revision. Each is judged at global
route, and detailed routing starts only with no overflow and timing within a few ps of release 1.5's.
