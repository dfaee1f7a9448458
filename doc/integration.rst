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

The scan budget applies in the shift mode at 10 ns. In functional mode ``scan_en`` and ``test_mode``
must be held at 0.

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

The views below are made for the frozen design and again for the ECO. The block's timing uses macro views
that are typical-only, so the figures in its Liberty views are estimates.

=========================  ==========================================================  ================
View                       Contents                                                    Status
=========================  ==========================================================  ================
GDS                        Layout with the macros merged                               not yet built
LEF                        Abstract with pins, obstructions and the M8 and M9 grid     not yet built
Liberty, slow              SS, 0.63 V, 100 C                                           not yet built
Liberty, fast              FF, 0.77 V, 0 C                                             not yet built
Netlist                    Routed Verilog                                              not yet built
SPEF                       Extracted parasitics of the routed block                    not yet built
SDC                        Constraints of the ``func`` and ``shift`` modes             not yet built
South-edge pin order       Pin names and positions from west to east                   not yet built
=========================  ==========================================================  ================

The outline is derived from the first synthesis and fixed at RTL freeze. Until then only its shape is
known, a 2:1 rectangle with the long side south.

Power
-----

The block uses M1 to M7 for signals and M8 and M9 for its power grid. It takes its supply from feed points
every 40 um along each of its M9 straps, and these points must be provided by the chip's bumps. The block
meets the static IR limit of 3% per rail (21 mV at the typical 0.7 V) from those points to its cells and
macros. Its own estimate is about 15 mV (the plan, section Power grid).

The drops of the two levels add. The chip's drop from its supply to the block's feed points therefore
counts against the chip's own budget, and the chip's total limit must leave room for the block's 3% on
top of it. The power of one copy is estimated at about 59 mW, 44 mW of it in the macros, and the cell
part will be replaced by the figure of the workload run.

ECO
---

Once the frozen design signs off, one late change lands as an ECO on the signed-off database. A doorbell
whose producer index moves backward or past the queue size is then dropped and counted, instead of
applied, so the queue engine gets no notification for it. The count is read over AHB at the CSR address
that the frozen design reserves (the interface specification, section CSRs). The outline, the pins and
the macro placement stay as they are, so the chip's floorplan is not affected. Every hand-off view is
rebuilt for the ECO database and replaces the frozen one.
