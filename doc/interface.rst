Norquay-VFE interface specification
===================================

Norquay-VFE answers trapped host accesses to the configuration space and BAR registers of 256 emulated
functions. The PCIe endpoint hands each access to the block on the host request port. The block answers
most of them from its own tables and passes the rest to the embedded cores through the mailbox fabric.
Firmware loads the tables over AHB-Lite. This document gives what is seen at the ports and registers, and
it is the reference for the testbench and the reference model.

All multi-bit fields are little-endian: bit 0 is the least significant bit, and byte ``i`` of a 64-bit
data word is ``data[8*i+7:8*i]``.

Clocks and resets
-----------------

=================  ======  ===================================================================
Signal             Edge    Use
=================  ======  ===================================================================
``core_clk``       rise    Every port except AHB-Lite, every table and every CSR (850 MHz)
``fabric_clk``     rise    AHB-Lite slave only (500 MHz), asynchronous to ``core_clk``
``core_rst_n``     low     Reset of the core domain
``fabric_rst_n``   low     Reset of the fabric domain
=================  ======  ===================================================================

Both resets may be asserted and released at any time, independently. The block synchronises both the
assertion and the release of each reset into its own domain through two flops, so the clock of a domain
must run while its reset is asserted. Both clocks must run throughout functional operation. Each reset
must be held for at least eight cycles of ``fabric_clk`` (16 ns), so that the other domain sees it
through its own synchroniser. At power-up both resets must be asserted together for that time.

Core domain reset
~~~~~~~~~~~~~~~~~

- ``host_req_ready`` and ``mbox_in_ready`` fall at the third rising edge of ``core_clk`` after
  ``core_rst_n`` falls, at the latest. They rise again no earlier than two edges after ``core_rst_n``
  rises, and only once the logic behind them has left reset.
- The rest of the core domain is reset one cycle after the ready outputs fall. From then on
  ``host_cpl_valid``, ``db_notify_valid`` and ``mbox_out_valid`` are low until the domain leaves reset.
- A request accepted between the fall of ``core_rst_n`` and the fall of ``host_req_ready`` may be lost.
  Every request that was accepted and not yet answered when the reset takes effect is lost without a
  completion, and every queued completion, notification and mailbox message is lost. The endpoint, the
  queue engine and the mailbox fabric see only that valid falls.
- The reset clears the intake queue, the pipeline, the tracker, both mailbox FIFOs, the notification
  queue, the completion queues, every CSR and every counter. The engine-enable bit is cleared, so the
  engine comes out of reset disabled.
- The tables (descriptors, attributes, shadow banks and queue state) keep their contents.
- The tracker's sequence counter keeps its value. It is cleared only when both domains are in reset
  together.
- The AHB handshake recovers as section AHB-Lite and the two resets describes.

The first request offered in the first cycle in which ``host_req_ready`` is high again is accepted and
handled normally.

Fabric domain reset
~~~~~~~~~~~~~~~~~~~

- While the fabric domain is in reset, ``ahb_hreadyout`` is 1, ``ahb_hresp`` is OKAY and the slave
  accepts no transfer.
- A transfer that was pending when the fabric reset arrived takes effect in the core domain at most once.
  Its response is not returned, because the master is in reset too.
- Host traffic is not affected.

Reset of both domains
~~~~~~~~~~~~~~~~~~~~~

As for each domain alone. In addition the sequence counter is cleared. The core domain takes "both
domains in reset" from its own reset and its synchroniser of ``fabric_rst_n``, and clears the counter
while both are seen asserted.

Host request port
-----------------

A transfer takes place at a rising edge of ``core_clk`` at which ``host_req_valid`` and
``host_req_ready`` are both 1. ``host_req_ready`` comes from a flop. It is 1 whenever the two-entry
intake queue has a free slot and the core domain is out of reset, so the port takes one request per cycle
while the pipeline flows.

========================  =====  ==================================================================
Port                      Dir    Meaning
========================  =====  ==================================================================
``host_req_valid``        in     A request is offered
``host_req_ready``        out    The block takes the request at this edge
``host_req_header``       in     The TLP header, 128 bits (below)
``host_req_data``         in     Write data, aligned to its qword (memory) or in bits 31:0 (config)
``host_req_be``           in     Byte enables of ``host_req_data``
========================  =====  ==================================================================

Request header
~~~~~~~~~~~~~~

The header holds the four header dwords of the TLP. ``header[31:0]`` is dword 0, ``header[63:32]``
dword 1, ``header[95:64]`` dword 2 and ``header[127:96]`` dword 3, each with the bit numbering of the PCIe
specification within its dword. A three-dword header leaves dword 3 unused. The byte enable fields of the
header are not read: ``host_req_be`` gives the enabled bytes.

================  ================  ==============================================================
Field             Bits              Use
================  ================  ==============================================================
fmt               ``[31:29]``       with type, the request kind
type              ``[28:24]``
TC                ``[22:20]``       copied to the completion
attr              ``[13:12]``       copied to the completion
length            ``[9:0]``         dwords
requester ID      ``[63:48]``       copied to the completion
tag               ``[47:40]``       copied to the completion
completer ID      ``[95:80]``       config only; ``[87:80]`` is the ARI function number
register          ``[75:66]``       config only; dword number ``{extended register, register}``
address[63:32]    ``[95:64]``       memory, four-dword header (fmt[0] = 1)
address[31:2]     ``[127:98]``      memory, four-dword header
address[31:2]     ``[95:66]``       memory, three-dword header (fmt[0] = 0); address[63:32] is 0
================  ================  ==============================================================

Request kinds, from ``header[31:24]``:

==============  ==========  ===========================================
``[31:24]``     Kind        Class
==============  ==========  ===========================================
0x04            CfgRd0      non-posted
0x44            CfgWr0      non-posted
0x00, 0x20      MRd         non-posted
0x40, 0x60      MWr         posted
other           unknown     posted if type[4:3] = 2'b10 (a message, with or without data), else non-posted
==============  ==========  ===========================================

A request is unsupported if any of these holds:

- its kind is unknown (CfgRd1 and CfgWr1 are unknown too);
- a config request has a length other than 1;
- a memory request has a length of 0 or more than 2, or a length of 2 with address[2] = 1, so it does not
  lie within one aligned qword;
- a memory request's address is below the aperture base or at or above the base plus 16 MB.

Data and byte enables. A config write carries its dword in ``data[31:0]`` with ``be[3:0]``. A memory write
carries the aligned qword that contains its address, with ``be`` marking the bytes written. The block
takes ``be`` as given and does not check it against the length.

Function and offset
~~~~~~~~~~~~~~~~~~~

- Config: the function is ``header[87:80]``, and the dword number is the register field, 0 to 1023.
- Memory: ``offset = address - base``, 64 bits, where base is the aperture base CSR. The function is
  ``offset[23:16]`` and the window offset is ``offset[15:0]``. Each function thus has a 64 KB window, and
  the aperture needs only 64 KB alignment.

Classification
~~~~~~~~~~~~~~

When the engine is enabled, each supported request of an enabled function (descriptor bit ``enable``
set) takes exactly one path:

================  ==========================================================================
Path              Requests
================  ==========================================================================
shadow            CfgRd0 or CfgWr0 to dwords 0 to 31 whose forward bit in the descriptor is 0
doorbell          MWr of an enabled doorbell window (``db_enable`` = 1) with window offset
                  ``[15:5]`` equal to ``db_offset`` and ``be[1:0]`` = 2'b11
mailbox           every other request of an enabled function
================  ==========================================================================

A doorbell write addresses queue ``offset[4:3]``. Its producer index is ``data[15:0]``. The other bytes
are ignored.

Answers that take no table beyond the descriptor:

=====================================  ============================================================
Case                                   Outcome
=====================================  ============================================================
engine disabled, CfgRd0 or CfgWr0      completion with status CRS, whatever its length; no table is read
engine disabled, other non-posted      completion with status UR; no table is read
engine disabled, posted                dropped; no table is read
unsupported, non-posted                completion with status UR
unsupported, posted                    dropped
function disabled, non-posted          completion with status UR
function disabled, posted              dropped
=====================================  ============================================================

Each request that the block itself finds unsupported or addressed to a disabled function increments the
UNSUPPORTED counter, whether it is answered with UR or dropped. UR replies from the cores and the requests
that the disabled engine answers or drops do not count there.

Shadow path
~~~~~~~~~~~

A shadow word is one 128-bit row of a bank. Dword ``d`` of function ``f`` lies in bank ``d[2:0]``, row
``f``, lane ``d[4:3]`` (bits ``32*lane+31 : 32*lane``).

- CfgRd0 returns the dword in a CplD with status SC. It has no side effect.
- CfgWr0 merges the dword and returns a Cpl with status SC. For each bit ``i`` of an enabled byte, with
  the profile's masks ``wr`` and ``w1c`` of that dword: if ``w1c[i]`` is 1, a written 1 clears the bit and
  a written 0 leaves it; otherwise, if ``wr[i]`` is 1, the bit takes the written value; otherwise it keeps
  its value. Bits of disabled bytes keep their value.

Doorbell path
~~~~~~~~~~~~~

Each function has four queues. Queue ``q``'s state is row ``f`` of queue macro ``q`` (format in section
Table rows). A doorbell is posted, so it has no completion. It stores the producer index and then:

- with moderation disabled (``mod_en`` = 0), posts a notification;
- with moderation enabled and ``armed`` = 1, posts a notification and clears ``armed`` and ``pending``;
- with moderation enabled and ``armed`` = 0, posts nothing and sets ``pending``.

A notification that moderation held back is never lost. AHB writes leave the stored ``pending`` bit
unchanged, so a doorbell that arrives between firmware's read and write of a row is not undone. Since
firmware cannot clear it, a row can hold a ``pending`` bit from power-up, and the first re-arm of such a
row posts a notification for a producer index that the queue engine may already have handled. The queue
engine must accept such a notification. When an
AHB write leaves a queue row with ``mod_en``, ``armed`` and ``pending`` all 1, the block posts a
notification with that row's producer index and stores the row with ``armed`` and ``pending`` cleared.
If no notification slot is free at that moment, the write is not performed and ends with ERROR. The queue engine re-arms a queue by such a
write once it has caught up, so a suppressed doorbell is announced at the re-arm. Every applied doorbell
increments the DOORBELLS counter and every posted notification the NOTIFICATIONS counter.

The producer index is stored as written. The frozen design checks neither its direction nor the queue
size. The consumer index is written only over AHB. Firmware must load a queue row's upper half before its
lower half, because a write of either half can post a re-arm notification from whatever the row holds.

Mailbox path
~~~~~~~~~~~~

Every mailbox-path request becomes one outbound message (section Mailbox messages). A posted one needs
nothing more. A non-posted one first takes a tracker entry, and its completion comes from the core's reply
or from the timeout.

Tracker
~~~~~~~

The tracker has ``TRACKER_DEPTH`` entries (parameter, 16 to 40, 32 by default). A non-posted mailbox
request waits in ISSUE while every entry is busy. The entry records the request's requester ID, tag,
function, kind, lower address, length, TC, attr, a sequence number and a deadline.

- Sequence number. An 8-bit counter in the core domain is 0 after a reset of both domains. Each
  allocation takes the counter's value, and the counter then increments. The counter keeps its value across a reset of either domain alone, so replies to
  requests from before a core reset carry sequence numbers that the new entries do not reuse soon. A stale
  reply can match a new request only if it arrives after a multiple of 256 allocations and names the same
  entry and function. This bound assumes that the cores and the mailbox fabric hold no request from
  before a reset of both domains, which clears the counter.
- Deadline. A free-running 24-bit cycle counter gives the time. The deadline is the time of allocation
  plus the TIMEOUT CSR (23 bits). An entry whose deadline has passed is timed out: config requests complete
  with CRS, memory reads with CA. The TIMEOUTS counter increments.
- Reply match. An inbound message completes an entry only when its entry index is below
  ``TRACKER_DEPTH``, the entry is busy, and its sequence number and function equal the entry's. Once a
  matching reply has been at the head of the inbound FIFO for one cycle, the entry can no longer time
  out. A reply that reaches the head in the cycle in which its entry times out is a stray. A reply that
  matches nothing (late, stray or from before a core reset) is dropped and increments the STRAY_REPLIES
  counter. Replies leave the inbound FIFO in order. A stray is dropped as it leaves, and waits only while
  a matched reply ahead of it waits to enter the reply and timeout queue.
- An entry is freed when its completion has been queued. It may be allocated again in the next cycle.

Timing of a timeout. With no back-pressure on ``host_cpl_ready``, the timeout completion is presented no
earlier than TIMEOUT cycles after the request takes its entry and no later than TIMEOUT +
2 x ``TRACKER_DEPTH`` + 24 cycles after it. A request that waited for an entry takes it in the cycle
before its outbound message can first be presented. A reply that arrives before the entry times out completes
it. When the reply and the timeout meet in the same cycles, the order is free, but the entry produces
exactly one completion, and the other party is dropped (a late reply counts as a stray).

Output ports
------------

The three output groups (completion, notification and outbound mailbox) follow one rule. Valid, the
payload and every output come from flops. A beat is taken at a rising edge with valid and ready both 1,
and the next beat, if any, is presented in the following cycle. While valid is 1 and ready is 0, valid and
the payload stay unchanged. Ready may change in any cycle, and the block never loses or repeats a beat.

Completion port
---------------

========================  =====  =========================================================
Port                      Dir    Meaning
========================  =====  =========================================================
``host_cpl_valid``        out    A completion is presented
``host_cpl_ready``        in     The endpoint takes it at this edge
``host_cpl_header``       out    Completion header, 96 bits (below)
``host_cpl_data``         out    Completion data
========================  =====  =========================================================

A completion is taken at a rising edge with valid and ready both 1, and the next completion, if any, is
presented in the following cycle. Valid stays 1 and header and data stay unchanged until the completion is
taken.

The header holds three dwords in the layout of the PCIe completion header, each dword with the PCIe bit
numbering:

===================  ==============  ==================================================================
Field                Bits            Value
===================  ==============  ==================================================================
fmt                  ``[31:29]``     3'b010 (CplD) with data, 3'b000 (Cpl) without
type                 ``[28:24]``     5'b01010
TC                   ``[22:20]``     from the request
attr                 ``[13:12]``     from the request
length               ``[9:0]``       CplD: the request's length; Cpl: 0
completer ID         ``[63:48]``     ``{8'h00, function}``; the endpoint fills in its bus number
status               ``[47:45]``     SC 3'b000, UR 3'b001, CRS 3'b010, CA 3'b100
BCM                  ``[44]``        0
byte count           ``[43:32]``     4 x the request's length
requester ID         ``[95:80]``     from the request
tag                  ``[79:72]``     from the request
lower address        ``[70:64]``     memory: ``{address[6:2], 2'b00}``; every other kind: 0
===================  ==============  ==================================================================

Every other header bit is 0. A completion carries data (CplD) only for a read with status SC. Config
read data is in ``data[31:0]`` with ``data[63:32]`` = 0, also when it comes from a core's reply. Memory
read data is the reply's 64 bits as the core gave them. A Cpl has ``data`` = 0. The function of an unsupported request is 0 when its function
cannot be decoded (an address outside the aperture or an unknown kind), and the length field of a UR
completion is 0.

Completion order and arbitration. Completions made in the pipeline (shadow reads and writes, UR and CRS)
leave in acceptance order. Completions from replies and timeouts share a second queue. When both queues
have a completion ready, the port alternates between them, so neither source waits more than one
completion for the other. The order between a pipeline completion and a reply or timeout completion is
free.

Doorbell notification port
--------------------------

========================  =====  =========================================================
Port                      Dir    Meaning
========================  =====  =========================================================
``db_notify_valid``       out    A notification is presented
``db_notify_ready``       in     The queue engine takes it at this edge
``db_notify_data``        out    48-bit notification
========================  =====  =========================================================

==============  ==================================================================
Bits            Field
==============  ==================================================================
``[15:0]``      producer index
``[31:16]``     queue size, from the queue row
``[39:32]``     function
``[41:40]``     queue
``[42]``        1 for a notification posted by a re-arm over AHB, 0 for a doorbell
``[47:43]``     0
==============  ==================================================================

Mailbox ports
-------------

========================  =====  =========================================================
Port                      Dir    Meaning
========================  =====  =========================================================
``mbox_out_valid``        out    An outbound message is presented
``mbox_out_ready``        in     The mailbox fabric takes it at this edge
``mbox_out_data``         out    128-bit outbound message
``mbox_in_valid``         in     An inbound message is offered
``mbox_in_ready``         out    The block takes it at this edge (from a flop)
``mbox_in_data``          in     128-bit inbound message
========================  =====  =========================================================

Outbound message:

==============  ==================================================================
Bits            Field
==============  ==================================================================
``[63:0]``      write data as the host gave it, all 64 bits, also for a config write (0 for reads)
``[71:64]``     byte enables as the host gave them (0 for reads)
``[79:72]``     function
``[81:80]``     kind: 0 config read, 1 config write, 2 memory read, 3 memory write
``[95:82]``     dword offset: config dword number, or window offset ``[15:2]``
``[96]``        length is 2 dwords (memory only)
``[102:97]``    tracker entry (0 for a posted write)
``[110:103]``   sequence number (0 for a posted write)
``[115:111]``   owning core, from the descriptor
``[127:116]``   0
==============  ==================================================================

Inbound message (a reply):

==============  ==================================================================
Bits            Field
==============  ==================================================================
``[63:0]``      read data
``[69:64]``     tracker entry
``[77:70]``     sequence number
``[85:78]``     function
``[87:86]``     status: 0 SC, 1 UR, 2 CA, 3 CRS
``[127:88]``    ignored
==============  ==================================================================

A matched reply with status SC completes a read with a CplD carrying its data, and a config write with a
Cpl. Any other status gives a Cpl with that status. The outbound and inbound FIFOs hold 64 messages each.
``mbox_in_ready`` is 1 while the inbound FIFO has room and the core domain is out of reset.

Posted order across the two outbound paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Notifications and outbound messages keep their issue order with respect to each other. A notification is
never taken before every outbound message issued before it has been taken by the mailbox fabric, and an
outbound message is never taken before every notification issued before it has been taken by the queue
engine. The two may be taken at the same edge, so a notification can be presented in the cycle in which
the last earlier message is taken, and the reverse. Doorbells that alternate with posted mailbox writes
therefore still run at one per cycle while both consumers are ready. Issue order is acceptance order for host requests. A re-arm notification takes the place of its
AHB write in that order. The two consumers must take their heads independently of each other.

AHB-Lite slave
--------------

========================  =====  =========================================================
Port                      Dir    Meaning
========================  =====  =========================================================
``ahb_hsel``              in     Slave select
``ahb_haddr[15:0]``       in     Byte address
``ahb_htrans[1:0]``       in     IDLE, BUSY, NONSEQ, SEQ
``ahb_hwrite``            in     Write
``ahb_hsize[2:0]``        in     Size; only 3'b010 (word) is supported
``ahb_hready``            in     Previous transfer done
``ahb_hwdata[31:0]``      in     Write data
``ahb_hrdata[31:0]``      out    Read data
``ahb_hreadyout``         out    Transfer done
``ahb_hresp``             out    0 OKAY, 1 ERROR
========================  =====  =========================================================

A transfer starts with an address phase with ``hsel``, ``hready`` and ``htrans[1]`` all 1. IDLE and BUSY
transfers complete with OKAY in one cycle. A transfer with a size other than word, an address that is not
word aligned, or an address that no row below maps gives the two-cycle ERROR response and has no effect.
Every other transfer waits with ``hreadyout`` low until the core domain has performed it. Writes and reads
alike are complete when ``hreadyout`` rises. Read data is valid in the cycle where ``hreadyout`` is 1.

While the core domain is in reset, as the fabric domain sees it through its synchroniser, every transfer
that needs the core gets ERROR. A transfer that was waiting when the core reset arrived ends with ERROR,
and it may or may not have taken effect.

Address map
~~~~~~~~~~~

=====================  ============================================================================
Address                Contents
=====================  ============================================================================
0x0000 to 0x00FF       CSRs (next table); addresses not listed give ERROR
0x1000 to 0x17FF       ``u_desc``: row ``haddr[10:3]``, half ``haddr[2]`` (0: bits 31:0)
0x1800 to 0x1FFF       ``u_attr_wr``: row ``haddr[10:3]``, half ``haddr[2]``
0x2000 to 0x27FF       ``u_attr_w1c``: row ``haddr[10:3]``, half ``haddr[2]``
0x4000 to 0x5FFF       queue state: queue ``haddr[12:11]``, row ``haddr[10:3]``, half ``haddr[2]``
0x8000 to 0xFFFF       shadow dwords: function ``haddr[14:7]``, dword ``haddr[6:2]``
other                  ERROR
=====================  ============================================================================

Attribute rows are numbered ``{profile, dword[4:1]}``, and ``dword[0]`` selects the half.
Table accesses over AHB write the addressed 32 bits as given, with no attribute masks. A read returns the
addressed 32 bits.

CSRs
~~~~

==========  =================  ======  ===========  ==================================================
Address     Name               Access  Reset        Fields
==========  =================  ======  ===========  ==================================================
0x000       CTRL               RW      0            [0] engine enable; [1] CHECK_DISABLE in the
                                                    metal revision (section Metal revision: index
                                                    check disable), read 0 in the frozen and ECO
                                                    designs; other bits read 0
0x004       APERTURE_LO        RW      0            [31:16] aperture base [31:16]; [15:0] read 0
0x008       APERTURE_HI        RW      0            aperture base [63:32]
0x00C       TIMEOUT            RW      0x100000     [22:0] completion timeout in core cycles
0x010       STATUS             RO      0            [6:0] busy tracker entries; [14:8] outbound
                                                    messages issued and not yet taken, the one at
                                                    the port included; [22:16] inbound FIFO fill
0x018       CONFIG             RO      —            [5:0] ``TRACKER_DEPTH``
0x020       REQUESTS           RO      0            host requests accepted
0x024       UNSUPPORTED        RO      0            UR completions and dropped requests
0x028       TIMEOUTS           RO      0            entries timed out
0x02C       STRAY_REPLIES      RO      0            inbound messages that matched no entry
0x030       DOORBELLS          RO      0            doorbells applied
0x034       NOTIFICATIONS      RO      0            notifications posted
0x040       (reserved)         RO      0            reads 0, writes ignored
==========  =================  ======  ===========  ==================================================

Writes to read-only CSRs are ignored with OKAY. Bits that a row does not list read 0, and writes to them
are ignored. Counters are 32 bits and wrap. The CSRs are in the core domain, and a core reset returns
them to their reset values.

UNSUPPORTED counts a request from the edge that ends the cycle after the one in which it leaves ISSUE.
NOTIFICATIONS counts a notification, as DOORBELLS counts a doorbell, from the edge that ends the cycle
after its read-modify-write stage.

AHB-Lite and the two resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A transfer crosses by a four-phase handshake of two levels, a request from the fabric domain and an
acknowledge from the core domain, while the address, data and direction stay in holding registers in the
fabric domain and the read data and response in a holding register in the core domain.

1. The fabric side raises its request.
2. The core side, seeing the synchronised request high while it is armed, performs the transfer, writes
   the read data and response, and raises its acknowledge.
3. The fabric side, seeing the synchronised acknowledge high, ends the AHB transfer and lowers its
   request.
4. The core side, seeing the synchronised request low, lowers its acknowledge and is armed again.

The fabric side starts a transfer only while its request and the synchronised acknowledge are both low.
Nothing is toggled, so no reset has to bring two toggles back into step.

- A core reset lowers the acknowledge and disarms the core side. The core side is armed only once it has
  seen the synchronised request low, so a request that was raised before or during a core reset is never
  performed after it. The fabric side ends a waiting transfer with ERROR as soon as it sees the core
  domain in reset through its synchroniser, and lowers its request.
- A fabric reset lowers the request. While the core side sees the fabric domain in reset through its
  synchroniser of ``fabric_rst_n``, it starts no transfer. A transfer that it had already started is
  finished, and it raises no acknowledge for it if it has seen the request low at any time since it took
  the transfer. It is then armed, so the fabric's next request is performed and answered on its own. After its reset the fabric side starts no transfer
  until the synchronised acknowledge is low. So a pending transfer takes effect at most once, and none is
  replayed.
- A reset of both domains clears both levels.

A transfer offered in the first cycle after either reset ends is handled normally (with ERROR while the
core domain is still seen in reset).

Table rows
----------

Descriptor (``u_desc``, row = function):

==============  ===========  ==================================================================
Bits            Field        Meaning
==============  ===========  ==================================================================
``[0]``         enable       the function exists
``[4:1]``       profile      selects the attribute rows
``[9:5]``       core         owning core, copied to outbound messages
``[20:10]``     db_offset    doorbell window at window offset ``db_offset x 32``, 32 bytes long
``[21]``        db_enable    the function has a doorbell window
``[31:22]``     —            stored, not used
``[63:32]``     forward      bit ``d`` set: shadow dword ``d`` goes to the mailbox path
==============  ===========  ==================================================================

Attributes (``u_attr_wr``, ``u_attr_w1c``, row = ``{profile, dword[4:1]}``): bits ``[31:0]`` are the mask
of the even dword and ``[63:32]`` of the odd one.

Queue state (``u_queue[q]``, row = function):

==============  ===========  ==================================================================
Bits            Field        Meaning
==============  ===========  ==================================================================
``[15:0]``      pi           producer index, written by doorbells and AHB
``[31:16]``     ci           consumer index, written by AHB only
``[47:32]``     size         queue size in entries
``[48]``        mod_en       moderation enabled
``[49]``        armed        the next doorbell posts a notification
``[50]``        pending      a doorbell was held back while not armed; written by hardware only
``[63:51]``     —            stored, not used
==============  ===========  ==================================================================

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Requests
     - Outcome
   * - Host accesses to one shadow word or one queue row
     - take effect in acceptance order; each read sees every earlier write
   * - A host write, then a host access to another word of the same bank; two doorbells to other rows of
       one queue macro
     - the second is held one cycle
   * - AHB table access and host access to one shadow word or queue row
     - each takes effect whole, in the order in which they issue; see below
   * - AHB write to ``u_desc`` or an attribute macro during host traffic
     - see below
   * - Reply and timeout of one tracker entry
     - exactly one completion; order free
   * - Entry freed and allocated again
     - the new request carries a new sequence number; replies to the old one are strays
   * - Notification against outbound message
     - issue order (section Posted order)
   * - Pipeline completion against reply or timeout completion
     - order free; alternating when both wait
   * - Two AHB transfers
     - one at a time, in bus order

Issue order against AHB. An AHB access to a bank or queue row takes the next ISSUE slot, ahead of any
host request, including one that is waiting in ISSUE for a tracker entry, FIFO space or an output slot,
so table loads never wait behind the mailbox. An AHB write to a queue row never waits for a
notification slot, since notifications can wait behind the mailbox by posted order. If the write would
post a re-arm notification while no notification slot is free, it is not performed and ends with ERROR,
and firmware retries it. An AHB read or write of ``u_desc`` or an attribute macro is serialising: intake
stops, the stages past ISSUE drain, the write is performed, every request still in DESC or ISSUE reads
its descriptor again, and intake resumes. CSR accesses do not use the pipeline.

What the host sees of an AHB table write:

- A host request accepted after the AHB write's ``hreadyout`` rose sees the new contents.
- A host request whose completion, notification or outbound message was presented before the AHB
  write's address phase sees the old contents.
- A host request between the two may see either, and sees one of them whole.

CSR changes during traffic. A host request uses the engine-enable bit as it stands when the request
enters DESC, the aperture base as it stands at the head of the intake queue, and the TIMEOUT value as it
stands when the request issues. The rule for table writes above applies to CSR writes too,
with "contents" read as the CSR value.

Throughput and latency
----------------------

- With every ready high and no hazard, the block accepts one request per core cycle.
- Successive writes to one bank, or doorbells to one queue macro, run at one per two cycles. Streams that
  alternate between banks or queues run at one per cycle. A host read or write right behind a write to
  another word of the same bank is held one cycle too, so writes and reads alternating on one bank run at
  two per three cycles.
- A shadow read's completion is presented 5 cycles after the edge that accepted it, and a doorbell's
  notification 5 cycles after it, when nothing else is queued. The bound is 8 cycles.
- The pipeline's completion queue, the reply and timeout queue and the notification queue have four
  slots each, besides the completion or notification at the port.

ECO: doorbell index check
-------------------------

This section is the late change taken as an ECO on the signed-off database. It applies to the ECO
design and to the metal revision built on it. The frozen design stores every producer index as written
(section Doorbell path) and reads zero at CSR 0x040.

Rule
~~~~

A doorbell is checked against its queue row as the read-modify-write stage reads it, which is after
every earlier host or AHB access to that row in issue order. With ``P`` the doorbell's producer index,
and ``S``, ``C`` and ``N`` the row's stored producer index, consumer index and size, the doorbell is
applied when both hold:

- ``P < N``
- counted forward from ``C``, ``P`` is no fewer entries ahead than ``S``: with ``wrap(x)`` = (``x < C``),
  either ``wrap(P) = wrap(S)`` and ``P >= S``, or ``wrap(P)`` = 1 and ``wrap(S)`` = 0.

Otherwise it is dropped. All comparisons are unsigned, 16 bits wide, on the values as stored.

For a row whose stored indices are below its size, the second condition reads ``(P - C) mod N >=
(S - C) mod N``: the producer may only advance, and by at most the free entries ``N - 1 - ((S - C) mod
N)``, so the ring never holds more than ``N - 1`` entries. A producer index at or above the size is past
it (with ``N`` = 0 every doorbell is dropped), and one that would bring the ring's fill below its stored
fill has moved backward. On an empty ring (``S = C``) every index below the size is applied, including
``(S - 1) mod N``, which cannot be told from filling the ring to ``N - 1`` entries.

The consumer index ``C`` is the next entry that the consumer will read. Firmware must keep it current,
because the check measures the ring's fill from it: a ``C`` left behind makes the check drop doorbells
that are legal once the ring seems full. Firmware must also keep the stored ``pi`` below the size. Where
it stores an index at or above the size, the rule is applied to the stored values as given, so a row with
``S >= N`` drops every doorbell when ``C`` = 0 or ``C > S``, and applies only ``P < C`` otherwise. A
smaller size written to a queue in use is such a case until the lower half is written again.

Firmware moves ``C`` by a write of the lower half, which also writes ``pi`` (section Table rows). Each
such write must carry the latest producer index that firmware has seen, from the row or from a
notification, and a ``C`` no further along the ring than that index. A doorbell applied between
firmware's read of the row and its write is then undone in ``pi``, as in the frozen design, and every
later doorbell that lies ahead of the true index is still applied, because it lies ahead of the written
one too. In that window a doorbell that is behind the true index but not behind the written one is
applied, since the check sees only the stored values.

Examples with ``N`` = 8, ``C`` = 2 and ``S`` = 5, and with ``N`` = 8, ``C`` = 5 and ``S`` = 2:

=====  =========  ===================================================
``P``  Outcome    Reason
=====  =========  ===================================================
5      applied    equal to the stored index, advance 0
4      dropped    one behind the stored index
7      applied    advance 2
0      applied    across the wrap, fill 6
1      applied    across the wrap, fill 7 = ``N - 1``
2      dropped    equal to ``C``: fill 0, below the stored fill 3
8      dropped    at the size
=====  =========  ===================================================

=====  =========  ===================================================
``P``  Outcome    Reason (``C`` = 5, ``S`` = 2, stored fill 5)
=====  =========  ===================================================
2      applied    equal to the stored index
4      applied    fill 7 = ``N - 1``
5      dropped    equal to ``C``: fill 0
7      dropped    fill 2, below the stored fill
1      dropped    one behind the stored index, fill 4
=====  =========  ===================================================

A dropped doorbell
~~~~~~~~~~~~~~~~~~

- leaves the queue row as it was: ``pi``, ``armed`` and ``pending`` are unchanged
- posts no notification, and the notification slot that it reserved at issue is free again
- does not count in DOORBELLS (applied doorbells only), NOTIFICATIONS or UNSUPPORTED
- counts in REQUESTS, like every accepted request, and increments DROPPED_DOORBELLS.

Its notification slot is free again at the end of its read-modify-write stage. An AHB write that would
re-arm a queue and finds no free slot before then ends with ERROR, as in section Doorbell path.

It keeps its place in issue order, so its timing against other accesses is that of an applied doorbell.
A doorbell to the same queue macro in the next cycle still waits one cycle. An AHB write of the row that
issues after the dropped doorbell finds the row as it was before the doorbell, and a doorbell that issues
after an AHB write of the row is checked against the written values. A re-arm by an AHB write is not
affected by earlier dropped doorbells, because they leave ``pending`` unchanged.

DROPPED_DOORBELLS
~~~~~~~~~~~~~~~~~

==========  ==================  ======  =====  ====================================================
Address     Name                Access  Reset  Fields
==========  ==================  ======  =====  ====================================================
0x040       DROPPED_DOORBELLS   RW      0      [15:0] dropped doorbells, saturating at 0xFFFF;
                                               [31:16] read 0. A write clears the count, whatever
                                               its data.
==========  ==================  ======  =====  ====================================================

This counter is an exception to the general rule of section CSRs that counters are 32 bits and wrap,
and to the meaning of RW there: a write stores nothing but clears the count.

A dropped doorbell reaches the count at the same time as an applied one reaches DOORBELLS. With its
read-modify-write stage in core cycle ``t``, the count includes it from the edge that ends cycle ``t + 1``.
It stops at 0xFFFF until firmware clears it. A clearing write performed in cycle ``t + 1`` leaves the
count at 1, so no drop is lost, and one performed in any later cycle leaves 0. A read or a clear that is
performed in core cycle ``u`` sees every doorbell whose read-modify-write stage was in cycle ``u - 2`` or
earlier. A doorbell that waits in ISSUE, for example for a notification slot while the mailbox stalls,
has not reached that stage, so a read can miss it for as long as it waits.

The counter is in the core domain. A core reset clears it, and it reads 0 until the first drop after the
reset. A fabric reset alone leaves it unchanged, and a read performed after the fabric reset returns the
count as it stands when the core side performs the read, since host doorbells are still checked while
the fabric domain is in reset. For a transfer offered in the first cycle after either reset ends, where
"ends" is the rise of ``core_rst_n`` or ``fabric_rst_n`` at the pin, section AHB-Lite and the two resets
applies unchanged.

What does not change
~~~~~~~~~~~~~~~~~~~~

Ports, pins, clocks, latency and throughput are those of the frozen design. An applied doorbell behaves
as in section Doorbell path, and the CSRs other than 0x040 are unchanged.

Metal revision: index check disable
-----------------------------------

The metal revision (design ``vfe_metal``) is the ECO design with one more control bit. CTRL bit 1,
CHECK_DISABLE, turns off the index check of section ECO: doorbell index check. The change is made in
metal only on the ECO's database, with spare cells. In the frozen and ECO designs the bit reads 0 and
a write to it is ignored.

CTRL (0x000) in the metal revision:

==========  ===============  =====  ============================================================
Bits        Field            Reset  Meaning
==========  ===============  =====  ============================================================
``[0]``     engine enable    0      as section Classification
``[1]``     CHECK_DISABLE    0      1 turns the index check off
``[31:2]``  —                0      read 0, writes ignored
==========  ===============  =====  ============================================================

A read of CTRL returns ``{30'b0, CHECK_DISABLE, engine enable}``, each bit as last written. Every write
of CTRL stores both bits, so a write meant to change engine enable alone must carry the value that
CHECK_DISABLE is to keep (0x3, not 0x1, enables the engine with the check off). Firmware written for the
ECO design must write 0 to bit 1, because a 1 there, which that design ignores, turns the check off here.

With the bit clear, every doorbell is checked as section ECO: doorbell index check gives. With it set,
every doorbell is applied as in section Doorbell path, whatever its producer index, including one at
or above the size or behind the stored index. None is dropped. Each counts in DOORBELLS, and a
notification that it posts carries its index as written. DROPPED_DOORBELLS counts nothing while the bit
is set and keeps its value, since setting the bit does not clear it. A write of DROPPED_DOORBELLS still
clears it.

When a write takes effect
~~~~~~~~~~~~~~~~~~~~~~~~~

A write of CTRL that is performed in core cycle ``u`` loads CHECK_DISABLE with write data bit 1 at the
edge that ends cycle ``u``. A doorbell whose read-modify-write stage is in cycle ``u + 1`` or later is
handled with the new value, and one whose stage is in cycle ``u`` or earlier with the old value.

- Setting the bit does not undo a drop. A doorbell that fails the check with its stage in cycle ``u`` is
  dropped and counted as section DROPPED_DOORBELLS gives, from the edge that ends cycle ``u + 1``. The
  same doorbell with its stage in cycle ``u + 1`` is applied.
- After a write that clears the bit, a doorbell with its stage in cycle ``u + 1`` or later is checked
  against its row as stored, including values that doorbells stored while the bit was set.
- A clear of DROPPED_DOORBELLS is a transfer of its own. After a transfer performed in cycle ``u``, the
  next one is performed in cycle ``u + 2`` or later, because the handshake waits for the synchronised
  request to fall and rise again. A clear that follows a write setting the bit therefore leaves the
  count at 0, and the count stays 0 while the bit is set. A clear that precedes that write does not stop
  the count from taking drops whose stages are in cycle ``u`` or earlier.
- Engine enable is loaded at the same edge. A doorbell that sees the new engine enable reaches its
  read-modify-write stage after cycle ``u + 1``, so after a write of 0x3 that enables the engine, every
  doorbell that the enable admits is applied without the check. A later write of 0 leaves the doorbells
  already admitted to be checked, with the bit clear, as they reach that stage.

Resets
~~~~~~

CHECK_DISABLE is in the core domain, like the other CSRs.

- A core reset clears it together with engine enable, so the check is on when firmware next enables
  the engine, unless the enabling write sets the bit as well. A doorbell offered in the first cycle
  after the core reset ends is accepted once ``host_req_ready`` rises and is dropped by the disabled
  engine (section Classification). It counts in neither DOORBELLS nor DROPPED_DOORBELLS. The queue rows
  keep what doorbells stored while the bit was set.
- A fabric reset alone leaves the bit as it was. Host doorbells are handled with it throughout,
  including one offered in the first cycle after the fabric reset ends. A CTRL write that was pending
  when the fabric reset arrived takes effect at most once (section AHB-Lite and the two resets), so
  firmware reads CTRL after the reset to learn the bit's value.
- A reset of both domains acts on the bit as a core reset does.

As in section DROPPED_DOORBELLS, a reset ends at the rise of its pin.

Firmware
~~~~~~~~

- Firmware that cannot keep the consumer index current, or cannot follow the rule of section Rule for
  writes of a row's lower half, sets the bit. Doorbells then behave as in the frozen design. A doorbell
  applied between firmware's read of a row and its write of the lower half is undone in ``pi``, no
  doorbell is dropped, and the next doorbell stores its index as written.
- Firmware that runs with the bit set enables the engine after every core reset with one write of 0x3.
- Before it clears the bit, firmware writes the lower half of each queue in use with a ``pi`` below the
  size and a current ``ci``. A row left as doorbells stored it is checked as stored, and a row with
  ``S >= N`` and ``C`` = 0, for example, drops every doorbell.

Unchanged in the metal revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Ports, pins, clocks, latency and throughput are those of the frozen design. CTRL is the only CSR that
changes. While every CTRL write carries 0 in bit 1, the metal revision behaves as the ECO design.

Speed grade at 1 GHz
--------------------

The 1 GHz grade (design ``vfe_1ghz``) is the metal revision for DPUs that run ``core_clk`` at 1 GHz. Its
RTL is the metal revision's, unchanged, so it behaves as the metal revision at every port, cycle for
cycle. The only change is the core clock period, 1.000 ns in place of 1.176 ns. ``fabric_clk`` stays at
500 MHz.

Every cycle count of this specification holds at 1.000 ns. This includes the ready timing around a core
reset, the latency of 5 cycles for a shadow read and a doorbell with its bound of 8, one request per
cycle and one per two cycles for successive writes to one bank or queue macro, the tracker's timeout
bounds, and the cycles in which a write of CTRL or DROPPED_DOORBELLS takes effect. A time counted in core
cycles is therefore 15% shorter in nanoseconds. The reset value of TIMEOUT, 0x100000 cycles, is 1.05 ms
at 1 GHz against 1.23 ms at 850 MHz.

The CSR map, the table rows, the firmware rules (CTRL bit 1 included) and the reset rules are unchanged.
Each reset must still be held for at least eight cycles of ``fabric_clk`` (16 ns), which is 16 core
cycles.

Crossings at the 2:1 ratio
~~~~~~~~~~~~~~~~~~~~~~~~~~

The handshake of section AHB-Lite and the two resets is unchanged. Its safety rests on the delay of the
paths between the domains. The released grade bounds each of them, and each path from a reset pin to its
synchronisers, to 1.0 ns, which would equal the grade's core period. The grade bounds them to 0.8 ns,
measured without clock latency, and times no hold on them.

- Request. The fabric side loads the address, direction and write data into its holding registers at
  the edge that raises the request level, and keeps them while the level is high. The core's
  synchroniser passes the level at the second core edge after the level flop toggles at the earliest,
  which is at least 1.000 ns after the toggle. The holding registers' outputs reach the core within
  0.8 ns of the toggle, so they have settled at least 200 ps, less the setup time and the 35 ps
  uncertainty, before the first edge at which the level can be seen. The core takes them one edge later
  still, at the end of the first cycle in which it sees the level high.
- Acknowledge. The core loads the read data and the response into its holding register at the edge that
  raises the acknowledge. The fabric's synchroniser passes the level at the second fabric edge after the
  toggle at the earliest, at least 2.0 ns after it, so the response has settled at least 1,200 ps, less
  the setup time and the 60 ps uncertainty, before that edge.
- Resets. Each reset pin reaches only its own two-flop synchronisers, which retime both edges. The bound
  keeps its arrival within one core period.

With the 1.0 ns bound the request had 176 ps to spare at 1.176 ns and would have none at 1.000 ns.
