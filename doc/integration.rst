Norquay-VFE integration notes
=============================

Norquay-VFE is the virtual-function emulation engine of the DPU. It answers trapped host accesses to the
configuration space and BAR registers of 256 emulated functions. The chip carries two identical copies,
one behind each host PCIe port, and each copy is a complete engine. The copies share nothing. Each one is
connected to its own endpoint, to its own port of the queue engine and of the mailbox fabric, and to the
fabric's AHB-Lite as a slave of its own. These notes give what the chip must provide around each copy.
What is seen at the ports and registers is given in the interface specification.

Ports and budgets
-----------------

Every datapath pin is on the south edge, in the neighbours' order from west to east as listed below, each
bus in ascending bit order. Clocks, resets, AHB-Lite and scan are on the west edge. The north and east
edges carry no pins. A copy must therefore never be mirrored east to west, since that would reverse the
south-edge order.

The budget is the part of the clock period that the chip may use outside the block. It is counted from
the mean clock arrival at the block's port registers and covers the neighbour's register, the wire and the
chip's clock skew between the two. The ready of each group has the same budget as its data. The block's
views are timed with the driver and load shown.

================  ======  =====  ===========  ========  ==================  =======
Group             Edge    Pins   Clock        Budget    Driver              Load
================  ======  =====  ===========  ========  ==================  =======
``host_req_``     south   202    core_clk     470 ps    BUFx2_ASAP7_75t_L   4 fF
``host_cpl_``     south   162    core_clk     470 ps    BUFx2_ASAP7_75t_L   4 fF
``db_notify_``    south   50     core_clk     530 ps    BUFx2_ASAP7_75t_L   6 fF
``mbox_out_``     south   130    core_clk     640 ps    BUFx2_ASAP7_75t_L   10 fF
``mbox_in_``      south   130    core_clk     640 ps    BUFx2_ASAP7_75t_L   10 fF
``ahb_``          west    90     fabric_clk   1,000 ps  BUFx2_ASAP7_75t_L   4 fF
clocks, resets    west    4
scan              west    34     both         3 ns      BUFx2_ASAP7_75t_L   4 fF
================  ======  =====  ===========  ========  ==================  =======

The scan budget applies in the shift mode at 10 ns. In functional mode ``scan_en`` and ``test_mode`` must
be held at 0. In shift, ``scan_en`` has no budget: it is a static input, which the tester changes only
between shift and capture with both clocks stopped, and the shift constraints bound it to 1 ns (0.8 ns in
the grade) at every register.

The ready inputs ``host_cpl_ready``, ``db_notify_ready`` and ``mbox_out_ready`` act in the cycle in which
they arrive, so they must meet the same budget as a registered signal.

Clocks and resets
-----------------

``core_clk`` (850 MHz) and ``fabric_clk`` (500 MHz) need no phase relation. Both resets are active low
and may be asserted and released at any time, independently of each other and of the clocks. The chip
must meet these requirements:

- each clock runs while its reset is asserted, because the block synchronises both the assertion and the
  release of each reset in its own domain
- each reset is held for at least eight cycles of ``fabric_clk`` (16 ns), so that the other domain sees it
  through its own synchroniser
- at power-up both resets are asserted together for at least that time
- the endpoint, the queue engine and the mailbox fabric clock their port registers from the block's
  ``core_clk``, with their skew to the block counted in the budgets above.

A core reset alone drops every request that was accepted and not yet answered, without a completion, and
every queued notification and mailbox message. The neighbours see only that valid falls. A fabric reset
alone leaves host traffic running. The interface specification, section Clocks and resets, gives the
cycle-level behaviour.

Posted order
------------

Notifications and outbound mailbox messages leave in the order in which they were issued. A notification
is held until every earlier message has been taken by the mailbox fabric, and a message until every
earlier notification has been taken by the queue engine. The queue engine and the mailbox fabric must
therefore take their heads independently of each other. Neither may wait for the other's port, or for a
later message from this block, before it raises its ready, because the block would then deadlock. The
interface specification, section Posted order across the two outbound paths, gives the rule.

AHB-Lite
--------

Each copy is a separate AHB-Lite slave with a 64 KB window (``ahb_haddr[15:0]``) and supports word
transfers only. The map of tables and CSRs is given in the interface specification, sections Address map
and CSRs. Firmware loads the tables and then sets the engine-enable bit, and until then the block answers
host requests without reading a table. Every core reset clears the bit while the tables keep their
contents, so firmware sets it again after one.

Firmware must follow three rules of the interface specification:

- load a queue row's upper half before its lower half, since a write of either half can post a re-arm
  notification from whatever the row holds
- retry an AHB write to a queue row that ends with ERROR: it would have posted a re-arm notification
  while no notification slot was free, and it was not performed
- treat an AHB transfer that ends with ERROR during a core reset as possibly performed.

The sequence numbers of forwarded requests can alias only after 256 allocations, provided that the cores
and the mailbox fabric drop every request they hold when both domains of the block are reset together.

Hand-off views
--------------

``make views`` writes the views of the final database into build/vfe/views, ``make views-eco`` those
of the ECO's database (build/vfe_eco) into build/vfe_eco/views, and ``make views-metal`` those of the
metal revision (build/vfe_metal) into build/vfe_metal/views. The macros' timing views are typical-only,
so every timing figure of the block is an estimate. The sizes are those of the frozen design of run
signoff_4 (commit 2b2976d); those of run signoff_6 differ by under 4%.

======================  ====================================================  ===========  ============
File                    Contents                                              Size         Committed
======================  ====================================================  ===========  ============
``vfe.gds``             Layout with the cells merged (the SRAMs stay empty)   75.9 MB      no
``vfe.v``               Routed netlist without taps and fillers               3.7 MB       no
``vfe.spef``            Extracted parasitics, one set for both corners        57.2 MB      no
``vfe.lef``             Abstract: pins, obstructions and the M8 and M9 grid   0.92 MB      views/vfe
``vfe_slow.lib``        Model at SS, 0.63 V, 100 C, func mode                 2.07 MB      views/vfe
``vfe_fast.lib``        Model at FF, 0.77 V, 0 C, func mode                   2.07 MB      views/vfe
``vfe_func.sdc``        Constraints of the ``func`` mode                      0.36 MB      no
``vfe_shift.sdc``       Constraints of the ``shift`` mode                     0.36 MB      no
``vfe_south_pins.txt``  South-edge pins from west to east with layer and x    29 KB        views/vfe
======================  ====================================================  ===========  ============

Each model is written in a session with its corner alone, from the ``func`` constraints without their
driving cells. The committed copies are checked against a fresh build by the sign-off's rebuilt check.
The ECO's copies go to views/vfe_eco (``make views-commit VIEW_BUILD=build/vfe_eco``), and the metal
revision's to views/vfe_metal (``make views-commit VIEW_BUILD=build/vfe_metal``).

Constraints
~~~~~~~~~~~

The hand-off constraints need no file of the project or of the sign-off. They are written from the final
database with both corners loaded. The clocks are propagated, and every port delay refers to the clock
pin of the register whose arrival is nearest the mean arrival of the port registers at both corners,
named as a plain ``-reference_pin``. The budgets of section Ports and budgets are therefore counted from
that register, whichever corner is loaded.

===============  ============================================  ==============  ==============
Clock            Reference register                            Mean at SS      Mean at FF
===============  ============================================  ==============  ==============
``core_clk``     ``u_tracker.u_entry[9].tag[1]$_DFF_P_``       325.9 ps        193.1 ps
``fabric_clk``   ``u_ahb_slave.request_data[19]$_DFF_P_``      129.2 ps        72.4 ps
===============  ============================================  ==============  ==============

A chip team that times the block's ports against the clock port rather than the reference register adds
the mean arrival of the table to each budget. One point differs from the project's own constraints: the
driving cells name no library, so that the same file serves the slow and the fast corner. Both modes are
otherwise written from the project's constraints as they stand, and in ``shift`` those leave ``scan_en``
free (section Ports and budgets).

The resets carry no input delay. Each is asynchronous and has a 1 ns bound to its synchronisers, which
a plain timing session times as a path delay. The models therefore have no arc on ``core_rst_n`` and
``fabric_rst_n``, and none on ``scan_en``, ``test_mode`` or the 20 header and AHB inputs that the block
leaves unread.

Read-back
~~~~~~~~~

``make views`` reads every view back and fails on any miss. The timing sessions hold only the kit's and
the macros' Liberty, the netlist and the view under test, and any warning or error in their logs is a
miss. ``make views-case`` runs the same read-back on bad inputs (a missing port and ports without a
delay in tests/cases/views_bad.sdc, two swapped south pins, a renamed model pin), and each must fail for
its planted reason.

==================  ===================================================================================
View                Read-back
==================  ===================================================================================
Abstract            Read with the technology LEF alone: class BLOCK, 288.36 x 144.18 um, 802 signal
                    pins, each with a direction and a shape
Pin order           Equal to the abstract's 674 pins on the south edge, sorted by x, in name, layer and x
Models              802 pins, equal in name and direction to the netlist's ports and the abstract's
                    pins. Both corners have the same 1,564 arcs. Every output has a clock-to-output arc,
                    and the 385 timed inputs have setup and hold arcs
Constraints         Each mode at each corner with the netlist and SPEF: no unmatched object, and every
                    port other than a clock is timed, constant or unread (``check_setup``)
GDS                 One top cell ``vfe`` with the abstract's outline
==================  ===================================================================================

The read-back of the constraints in run signoff_8 (commit 2d40c83) gave these worst slacks, setup and
hold, in ps; the frozen and ECO figures are those of run signoff_7. The sign-off read +111.8 ps setup and
+5.8 ps hold in ``func`` for the frozen design, +113.2 ps and +5.8 ps for the ECO, and +112.9 ps and +5.8
ps for the metal revision. In ``shift`` the hand-off constraints of that run left ``scan_en`` free where
the sign-off's held it at 1, so their shift figures are not that sign-off's.

=========  ======  ==================  ==================  ==================
Mode       Corner  Frozen              ECO                 Metal revision
=========  ======  ==================  ==================  ==================
func       SS      +110.2 / +22.7      +111.8 / +22.8      +111.7 / +22.9
func       FF      +275.7 / +5.9       +285.0 / +5.9       +285.1 / +5.9
shift      SS      +747.3 / +13.2      +747.2 / +13.2      +747.1 / +13.3
shift      FF      +868.8 / +3.3       +868.8 / +3.2       +868.8 / +3.2
=========  ======  ==================  ==================  ==================

Power
-----

The block uses M1 to M7 for signals and M8 and M9 for its power grid. Its M9 straps run north to south in
VDD and VSS pairs every 14.48 um, and the chip's bumps must feed each strap every 40 um. These 80 feed
points per rail are the sources of the block's IR analysis, and signoff/vfe_power.toml lists them
(``make power-sources`` writes it from the final DEF).

=======  =================================  ==========================
Rail     x of the straps (um)               y of the feed points (um)
=======  =================================  ==========================
VDD      6.76 + 14.48 k, k = 0 to 19        21.07, 61.07, 101.07, 141.07
VSS      9.96 + 14.48 k, k = 0 to 19        21.04, 61.04, 101.04, 141.04
=======  =================================  ==========================

The block's share of the static IR budget is 3% per rail (21 mV at the typical 0.7 V), from the feed
points to its cells and macros. Run signoff_7 read 2.25% on VDD and 2.05% on VSS for both designs, an
estimate because the
SRAMs' power comes from typical-only views. The drops of the two levels add, so the chip's drop from its
supply to the feed points counts against the chip's own budget, which must leave the block's 3% on top
of it. The power of one copy was estimated at about 59 mW, 44 mW of it in the macros, and the sign-off
counts 99 mW in the SRAMs alone (the plan, section Power grid).

ECO
---

The ECO adds the doorbell index check of the interface specification (section ECO: doorbell index
check). A doorbell whose producer index moves backward or past the queue size is dropped and counted in
``DROPPED_DOORBELLS`` at CSR 0x040, which the frozen design reserves and reads as zero. Firmware must
keep each queue's consumer index current and move it by a lower-half write that carries the latest
producer index it has seen, as that section states, since the check measures the ring's fill from the
stored indices.

The ECO leaves ports, pins, pin order, outline, macro placement and the power grid as they are (the
plan, section ECO), so the chip's floorplan, bump plan and port budgets are not affected. The ECO
design's views are built by ``make views-eco`` into build/vfe_eco/views, its abstract, models and pin
order are committed in views/vfe_eco, and they replace the frozen design's at hand-off. Its pins and pin order
equal the frozen design's, while its abstract's obstructions and its models differ where the change was
placed and routed. Run signoff_7 gives the figures of both designs (release 1.1).

Metal revision
--------------

The metal revision adds CTRL bit 1, CHECK_DISABLE, which turns the ECO's doorbell index check off (the
interface specification, section Metal revision: index check disable). It resets to 0, so the block
behaves as the ECO design until firmware sets it. Firmware written for the ECO design must write 0 to
bit 1 of CTRL, because a write of 0xFFFF_FFFF now turns the check off. Firmware that cannot keep each
queue's consumer index current, or cannot follow the rule of the race of case E1 in the design review,
sets the bit together with engine enable (0x3).

The change was made in metal and via layers alone, on spare cells that the ECO design already holds
(the plan, section Metal revision). Every cell, its place and orientation, the fill, the clock tree,
the ports, pins and outline and the power grid on M8 and M9 are those of the ECO design. Wires and vias
changed on M1 (pin access only) to M7 and on V1 to V6, on 33 nets (runs metal_b and signoff_8). For the chip this is a
new set of masks for M1 to M7 and V1 to V6 over the ECO's base layers.

The metal revision's views are built by ``make views-metal`` into build/vfe_metal/views, and its
abstract, models and pin order are committed in views/vfe_metal. ``make check-metal-views`` requires
the abstract's size, pins and the south-edge pin order to equal the ECO design's. Only the abstract's
obstructions differ (502 shapes gone and 511 new, where wires were routed again), and the models are
written from the new layout, so their tables differ where arcs pass changed wires. Port budgets, clocks,
resets and the bump plan are unchanged.

Choosing a grade
----------------

The block comes in two grades for the same slot. The metal revision (``vfe_metal``) runs ``core_clk`` at
850 MHz, and the 1 GHz grade (``vfe_1ghz``) is the same RTL laid out again for a 1.000 ns core clock
(the interface specification, section Speed grade at 1 GHz). Both have the same die, pins, layers and
south-edge pin order, and their abstracts have the same size and pins, so either drops into the slot
that the chip's floorplan and bump plan give the block. Chip integration picks the grade by the core
clock of the DPU.

===============================  ==============================  ==============================
Item                             Metal revision                  1 GHz grade
===============================  ==============================  ==============================
``core_clk``                     1.176 ns (850 MHz)              1.000 ns (1 GHz)
``fabric_clk``                   2.0 ns                          2.0 ns
Port budgets                     section Ports and budgets       the same, in ps
Bound on crossings and resets    1.0 ns                          0.8 ns
Die                              288.36 x 144.18 um              288.36 x 144.18 um
Macro power in the sign-off      3, 2 and 1.5 mW                 3.53, 2.36 and 1.77 mW
Power of one copy                103.6 mW (run signoff_8)        121.6 mW (run speed_b_signoff)
Static drop, VDD / VSS           2.25% / 2.05% (run signoff_8)   2.65% / 2.41% (speed_b_signoff)
Committed views                  views/vfe_metal                 views/vfe_1ghz
Views built by                   ``make views-metal``            ``make views-speed``
===============================  ==============================  ==============================

Macro power is given per 256x128, 256x64 and 64x64 macro. The 1 GHz grade's figures are those of 850
MHz scaled by 1,000 / 850, so its power is higher. Both power figures are the sign-off's, at TT on the
testbench's workload at each grade's own period, and 116.2 mW of the grade's 121.6 mW is the macros'. The
drop limit is 3% per rail for both grades, from the same feed points. The grade uses the released
floorplan script unchanged, so its straps are those of section Power, and
signoff/vfe_1ghz_power.toml lists its feed points (``make speed-power-sources``).

The budgets of section Ports and budgets hold for both grades in picoseconds, so at 1 GHz they take a
larger share of the period. The neighbours' registers, the wires and the chip's clock skew must fit in
them at 1.000 ns. The clock and reset requirements of section Clocks and resets are unchanged. The minimum reset of
16 ns is 16 cycles of the faster core clock.

Each grade has its own timing models and hand-off constraints, written from its own layout. The models
of one grade must not be used to time the other. views/vfe_1ghz holds the grade's abstract, its Liberty
models at SS and FF and its south-edge pin order, and ``make views-commit VIEW_BUILD=build/vfe_1ghz``
copies them there from build/vfe_1ghz/views. The hand-off constraints are built by make and are not
committed. Those of the grade have a 1.000 ns ``core_clk`` and bound the resets to 0.8 ns, and their
reference registers are chosen from the grade's database as section Constraints describes. The
abstract's obstructions are those of the grade's own layout.

Firmware is the same for both grades, since the RTL is the metal revision's. The interface specification,
section Speed grade at 1 GHz, notes that times counted in core cycles, such as the timeout, are shorter
at 1 GHz.

Compact outline
---------------

The compact outline (``vfe_compact``) is the metal revision in a smaller slot for the next DPU (the plan,
section Compact outline). Its RTL, firmware, registers, ports, clocks and budgets are those of the metal
revision, so chip integration changes only the block's place, its abstract and its views. Both outlines
are 2:1 with the long side south.

What differs between the outlines:

================================  ================================  =================================
Item                              Metal revision                    Compact outline
================================  ================================  =================================
Die                               288.36 x 144.18 um, 41,575.7 um2  258.66 x 129.33 um, 33,452.5 um2
Abstract                          views/vfe_metal/vfe.lef           views/vfe_compact/vfe.lef
South pins, x of first and last   10.956 to 275.916 um              12.252 to 245.100 um
South pin pitch in a group        0.384 um                          0.336 um
West pins, y range                10.188 to 52.860 um               7.500 to 37.980 um
West pin pitch                    0.336 um                          0.240 um
M9 strap pairs                    20 at 14.48 um                    18 at 14.147 um
Feed points along each strap      21.04, 61.04, 101.04, 141.04 um   24.67, 64.67, 104.67 um, centred
Static drop, VDD / VSS            2.25% / 2.05% (run signoff_8)     1.84% / 1.66% (compact_c_signoff)
Reference register, core_clk      ``u_tracker.u_entry[9].tag[1]``   ``u_tracker.u_entry[33].tag[0]``
Mean core_clk arrival, SS / FF    325.9 / 193.1 ps                  339.3 / 203.5 ps
Reference register, fabric_clk    ``u_ahb_slave.request_data[19]``  ``u_ahb_slave.request_data[12]``
Mean fabric_clk arrival, SS / FF  129.2 / 72.4 ps                   115.9 / 65.7 ps
================================  ================================  =================================

What does not differ: the ports and their directions, the south-edge pin order and grouping (674 pins on
M5, each bus in ascending bit order), the 128 west pins on M4 in the same order, no pin on the north or
east edge, the port budgets of section Ports and budgets, the clocks and resets of section Clocks and
resets, the registers and firmware of the interface specification, and the power of one copy (103.7 mW
against 103.6 mW, both at TT on the testbench's workload, 99.1 mW of it the macros'). The compact outline's
feed points are listed in signoff/vfe_compact_power.toml (``make compact-power-sources``), and its drop
is worst at the inbound FIFOs, VDD at (221.2, 27.2) um and VSS at (205.8, 27.2) um.

The compact outline has its own timing models and hand-off constraints, written from its own layout by
``make views-compact`` into build/vfe_compact/views, and its abstract, Liberty models at SS and FF and
south-edge pin order are committed in views/vfe_compact. A chip team must not time one outline with the
other's models. The sign-off holds the compact outline's ports and south-edge pin order to the metal
revision's final layout, and ``make compact-check-pins`` compares its south pins, with their layers, to
the metal revision's committed pin order line by line, x positions aside.

Low-power revision
------------------

The low-power revision (``vfe_lp``) is the metal revision with each SRAM macro but the descriptor clocked
only in the cycles in which it is used (the plan, section Low-power revision). It takes the released die
and slot, the released floorplan and the metal revision's ports, pins, pin order, outline, budgets,
registers and firmware. The sign-off's frozen check holds its ports, pins, pin order and outline to the
metal revision's final layout. For the chip it replaces the metal revision like for like, with new views
and a lower power.

Its figures are those of run lp_b_signoff, the sign-off of layout lp_b (commit 5b49f70),
and the metal revision's are those of run signoff_10 (commit d93bf6d). Both are read at SS for setup, at
FF for hold and at TT on the testbench's workload for power and drop.

===================================  ===================================  ========================================
Figure                               Metal revision                       Low-power revision
===================================  ===================================  ========================================
Power of one copy                    103.6 mW                             54.7 mW
Macro power, with 44.0 mW macro_mw   99.1 mW                              50.6 mW
Core clock setup slack               +112.9 ps                            +110.4 ps
Clock-gating setup at a macro gate   no macro gate                        +216.4 ps
Hold slack                           +5.8 ps                              +5.1 ps
Clock skew, port skew                32.9 ps, 11.4 ps                     30.9 ps, 17.7 ps
Clock slew at TT, registers, macros  27.3 ps, 75.7 ps                     27.1 ps, 74.5 ps
Scan shift setup slack               +756.2 ps                            +684.8 ps
Placed cells, cell area              28,128, 4,733.4 um2                  27,345, 4,694.4 um2
Hold buffers                         4,192                                3,801
Signal wire length                   463,785 um                           472,145 um
SLVT share of cells                  1.2% (324)                           0.3% (75)
Static drop, VDD                     2.25% at ``u_mailbox.u_mbox_in[1]``  0.85% at ``u_classifier.u_desc``
                                     (255.46, 32.02) um                   (10.52, 122.16) um
Static drop, VSS                     2.05%                                0.65% at ``u_mailbox.u_mbox_out[0]``
Read and doorbell latency            5 and 5 cycles                       5 and 5 cycles
Access and same-macro write rate     100% and 50%                         100% and 50%
===================================  ===================================  ========================================

Power
~~~~~

In the kit's macro Liberty every macro clock edge costs 1.345 pJ, whether the macro is selected or not,
and in the metal revision all 23 macro clock pins see every edge of ``core_clk``. In the revision 22 of
them see an edge only when their enable is high. The specification's ``macro_mw`` (3.0, 2.0 and 1.5 mW
per 256x128, 256x64 and 64x64 macro, 44.0 mW in all) and the macro leakage do not change, so the saving
is all in the clock pins' internal power:

=================  ==========  ================  ==================
Macro group        Gated pins  Metal revision    Low-power revision
=================  ==========  ================  ==================
Shadow banks       8           18.30 mW          0.41 mW
Queue macros       4           9.15 mW           0.39 mW
Attribute macros   2           4.58 mW           0.20 mW
Outbound FIFO      4           9.15 mW           0.67 mW
Inbound FIFO       4           9.15 mW           0.18 mW
Descriptor         0           2.29 mW           2.29 mW
=================  ==========  ================  ==================

The power and drop figures rest on that Liberty behaviour and on the SRAMs' typical-only views, so they
are estimates. An SRAM that draws little on a clock edge without a select would give the metal revision a
lower figure and the revision a smaller saving.

Static drop falls with the macros' power. The worst VDD point moved from the inbound FIFO to the
descriptor, the one macro still clocked in every cycle. The feed points, the straps and the 3% limit per
rail are those of section Power, and signoff/vfe_power.toml serves both designs.

Timing models and clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Liberty models at SS and FF are written again from the revision's own layout, and the hand-off
constraints take their reference registers from its own database as section Constraints describes. The
metal revision's models must not be used to time the revision, or the reverse.

The 22 clock gates are ``ICGx1_ASAP7_75t_R`` cells inside the project's clock-gate wrapper, with SE on
``scan_en`` as for every other gate of the block. Each single-port macro has one gate, and each register
file has two, for its read and write clocks. The descriptor has none. An ICGx1 cannot drive a macro's
clock net within the slew limit, so each gate drives the macro's channel buffer (BUFx12f), which drives
the net as in the metal revision. The gate stands on rows beside that buffer, at most 4.64 um from it.
In release 1.5 five bank clock pins read 64.2 to 74.5 ps at TT (run macro_slew), over the 60 ps that the
sign-off holds the register clock pins to, as six did in the metal revision (up to 75.7 ps). Release 1.6
puts a closed-end driver between the buffer and each bank pin, and every pin reads 34.0 ps or less
(section Clock respin). ``make lp-check-gates`` checks every
gated pin on the final layout for its own gate and buffer, with the gate within 10 um of the buffer and
clear of halos and blockages. The worst clock-gating setup is at the gate of ``u_shadow.u_attr_w1c``,
from ``u_tracker.busy[25]``, read on the final database with its SPEF by ``make lp-gate-timing``.

The hold repair added 3,801 buffers, against 4,192 in the metal revision. The worst hold path (+5.1 ps)
runs from ``u_intake.entry_second[191]`` into the scan input of ``entry_second[174]``, and the worst setup
path (+110.4 ps) from ``mbox_out_ready`` to the outbound FIFO's read enable
(``u_mailbox.u_mbox_out[0].u_rf.u_macro/ren_in``).

What does not differ
~~~~~~~~~~~~~~~~~~~~

- The slot and the die, 288.36 x 144.18 um, and the released floorplan, macro places and power grid.
- The abstract's outline and pins. ``make check-lp-views`` finds its 803 pins and the 674 lines of the
  south-edge pin order equal to the metal revision's, with no miss. Only obstruction shapes differ (18,357
  gone and 18,253 new), where the revision's cells and wires lie.
- The ports and their directions, the south-edge pin order, the west pins, the budgets of section Ports
  and budgets, and the clocks and resets of section Clocks and resets.
- The registers and firmware of the interface specification.
- The tables are lost in scan shift, as in the released designs. With SE on ``scan_en`` every macro gate
  is open in shift, and the macros are written from shifting flops. Firmware reloads the tables after
  scan as before.

Views
~~~~~

``make views-lp`` writes the revision's views from build/vfe_lp/6_final.odb into build/vfe_lp/views. The
file names are those of the other designs, so the folder tells the revision's views apart.

======================  ========================================  ========================================
File                    Contents                                  Take from
======================  ========================================  ========================================
``vfe.lef``             Abstract                                  views/vfe_lp
``vfe_slow.lib``        Model at SS                               views/vfe_lp
``vfe_fast.lib``        Model at FF                               views/vfe_lp
``vfe_south_pins.txt``  South-edge pin order                      views/vfe_lp
``vfe.gds``             Layout with the cells merged              build/vfe_lp/views
``vfe.v``               Routed netlist                            build/vfe_lp/views
``vfe.spef``            Extracted parasitics                      build/vfe_lp/views
``vfe_func.sdc``        Constraints of the ``func`` mode          build/vfe_lp/views
``vfe_shift.sdc``       Constraints of the ``shift`` mode         build/vfe_lp/views
======================  ========================================  ========================================

``make views-commit VIEW_BUILD=build/vfe_lp`` copies the committed four into views/vfe_lp, and the
sign-off's rebuilt check compares them with a fresh build.

Clock respin
------------

Release 1.6 respins all six designs to change how the SRAM clock reaches the macros' clock pins (the
plan, section Clock respin). Function, ports, pins, pin shapes, pin order, outline, budgets, registers and
firmware are those of release 1.5, and each design takes the same slot. What the chip must take again:

- Every design's abstract, timing models and, for flat timing, netlist and SPEF. The abstracts keep
  their size, pins, pin shapes and south pin order (``make check-views-release`` compares each with a
  committed summary of release 1.5's and passes); only the obstructions on M1 to M7 changed with the
  routing, from 18,927 to 19,591 shapes in the frozen design, for instance, and by -1.4 to +3.5% in
  the six. Release 1.5's models must not be mixed with release 1.6's netlists or abstracts.
- The clock latency at the port registers. The port delays count from the register whose arrival is
  nearest the port registers' mean, as section Constraints describes, and that mean moved:

  ================  ======================  ======================
  Design            Mean at SS, 1.5 to 1.6  Mean at FF, 1.5 to 1.6
  ================  ======================  ======================
  ``vfe``           326.0 to 309.1 ps       191.7 to 182.8 ps
  ``vfe_eco``       326.1 to 309.4 ps       191.8 to 182.9 ps
  ``vfe_metal``     326.1 to 309.4 ps       191.8 to 182.9 ps
  ``vfe_1ghz``      304.3 to 314.5 ps       183.6 to 184.2 ps
  ``vfe_compact``   339.3 to 317.4 ps       203.5 to 186.2 ps
  ``vfe_lp``        331.9 to 330.7 ps       197.3 to 195.9 ps
  ================  ======================  ======================

  A chip that times the ports against the clock port rather than the reference register adds the new
  means to each budget; the models carry them already.
- Nothing at the block's edge changed: no port, no pin, no new obstruction outside the block's own
  routing, the same M8 and M9 straps and feed points (signoff/vfe_power.toml and its derivatives are
  unchanged).

Inside the block, each channel of the macro band that ends at the core's north edge has a short row
near that end with two fixed BUFx12f, each driving one macro clock pin, so 12 of the 23 SRAM clock pins
are driven from 2 to 3.5 um away. Every SRAM clock pin reads 46.8 ps or less at TT in every design (18.6
to 19.6 ps at the 12 driven pins), against 74.5 to 91.6 ps at the worst bank pin in release 1.5
(``make check-macro-clock``, runs macro_slew, clock_respin and signoff_13). The macro Liberty is characterised up to
227 ps of clock slew, so release 1.5's models were within their tables too; the respin sharpens the
edges that the SRAMs see and moves their clock to within 15 ps of the registers' mean at SS in all but
the compact outline (32 ps there).

The hand-off constraints' read-back of release 1.6 has no negative slack in either mode at either corner
in any design (the views of run signoff_13). The worst hold in ``shift`` is +1.6 ps at FF in the ECO and
the metal revision, +1.8 ps in the frozen design and +5.6 to +7.6 ps in the other three, and at SS +4.9
to +5.7 ps in the first three and +18.5 to +21.6 ps in the others. Release 1.5's read-back gave the low-power revision -1.3 ps of hold in ``shift`` at
SS, which that release did not judge; it is read below.

Scan enable hold
~~~~~~~~~~~~~~~~

``scan_en`` is held at 0 in the functional mode. In the shift mode it is a static input, changed only
between shift and capture with both clocks stopped, with the crossings' bound to every register and no
hold check, so neither the flow nor the sign-off times its hold and no hold buffer serves it. Its net is
buffered for slew and fanout alone, and which SE pins sit nearest the port changes from one layout to the
next. Up to release 1.6 the ``shift`` hand-off constraints gave ``scan_en`` the scan budget of section
Ports and budgets, counted from the ``core_clk`` reference register with a minimum delay of 0, so the
read-back timed its hold to the SE pins, the margin the chip has when it changes ``scan_en`` on a
``core_clk`` edge. From release 1.7 they are written from the project's shift constraints and carry no
such hold check.

In release 1.5 the low-power revision read -1.3 ps there at SS: from the port through ``rebuffer10117``
(BUFx6f, 34 loads) to the SE pin of ``u_csr.response_error``. Without derates the path had +35.0 ps, and
the endpoint's clock arrived 3 ps before the reference register's; the 5% derates on about 260 ps of
clock path that the two registers do not share, with no common-path credit for a port launch, took 36
ps. The same path met at FF (+0.9 ps). The other designs of release 1.5 read +10.2 to +32.0 ps at SS
and +3.2 to +13.0 ps at FF from ``scan_en``. These figures come from a read-back of release 1.5's views
with its constraints, rerun path by path in a timing session of its own; release 1.6's read-back gives
only the worst hold of each mode and corner, which is the figure above.

The chip must change ``scan_en`` only while ``core_clk`` and ``fabric_clk`` are stopped at the block,
as a tester does between shift and capture. Where a chip register launches ``scan_en`` on a ``core_clk``
edge, the chip must time that path with the block's routed netlist and SPEF, since the Liberty models
have no arc on ``scan_en``, and read its hold again for each release's layout.
