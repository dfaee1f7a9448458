Protocol models
===============

Two Murphi models check the protocols of Norquay-VFE at the smallest size at which requests collide. The
message model (``model/messages.m``) follows host accesses, tracker entries, mailbox messages,
notifications and AHB transfers between the block and its neighbours, and treats a message that a state
does not expect as an error. The pipeline model (``model/pipeline.m``) follows the core pipeline edge by
edge with all its tables. Both check ownership, data, order and deadlock.

``make model`` runs them through ``model/Makefile``. Rumur generates C, which is compiled with
``gcc -O2 -mcx16`` and run on 4 threads. A run fails if it reports an error, if it does not print
Rumur's own "No error found", or if it takes longer than 300 s. The models run outside CI. Rumur is
the Debian package ``rumur``, and the Makefile stops with a message if it is missing.

Message model
-------------

The model holds one ISSUE slot fed by the host, the tracker with its sequence counter, the outbound and
inbound FIFOs, the cores, the two completion queues with their arbiter, the notification queue, one
moderated queue row and one unmoderated queue, and the AHB slave with both sides of the four-phase
handshake. Idle slots and messages are undefined. The cores answer in order, and they can also keep one
request whose entry has already ended and answer it at any later time, which is how late replies and
replies from before a reset reach the block.

==========================  ======================================================================
Size                        Value
==========================  ======================================================================
tracker entries             2 (symmetric)
sequence number             2 bits
functions                   2 (symmetric)
outbound FIFO               1 message (replies), 2 (handshake)
notification queue          1 (replies), 2 (handshake)
inbound FIFO                1
completion queues           1 each
cores' work queue           1, plus one late request
synchronisers               one stage per direction, any delay
==========================  ======================================================================

The handshake follows the specification's four phases. The fabric side raises its request only while
its request and the synchronised acknowledge are both low and it does not see the core in reset. It
lowers the request when it sees the acknowledge high, when it first sees the core in reset (ending a
waiting transfer with ERROR) and at its own reset. The core side accepts a transfer only while it is
armed and sees the request high, performs it, writes the response register and raises the acknowledge.
On a low synchronised request it lowers the acknowledge and is armed. While it sees the fabric in
reset it starts no transfer. It finishes a transfer without an acknowledge, and is armed, if it has
seen the request low at any time since it took the transfer. A core reset abandons the transfer under
way, lowers the acknowledge and disarms.

Checked:

- one owner per tracker entry: a busy entry has exactly one live request in flight, a free one none,
  and every live request carries its entry's sequence number and function;
- data: a reply completes an entry only if it answers that entry's own request, or if the sequence
  counter has come back to the reply's number since its request was allocated (aliasing, below);
- AHB data: a transfer is performed at most once and never after a core reset that came while its
  request was up, OKAY is returned only for a transfer performed exactly once, and an ERROR that comes
  with the acknowledge only for a transfer that the core refused. The ERROR that the fabric side gives
  by itself at a core reset is always allowed;
- order: no notification is taken before an outbound message issued earlier, and the reverse;
- moderation: a suppressed doorbell leaves the row's pending bit set until a notification is posted;
- deadlock: no state without a move, and from every state the AHB handshake can come back to rest
  (all four levels low, both sides idle) and the traffic can drain. A reset can always end a transfer,
  so in the handshake configuration both are judged after a step from which no further reset comes.
  The replies configuration checks draining in runs without resets. In one start state the mailbox
  fabric, the cores and the endpoint never act, no timeout fires and no reset comes. Only the queue
  engine keeps taking. There the AHB transfer must complete by itself, with host traffic stalled behind
  a full tracker, a full outbound FIFO or full completion queues (R8).

Both halves of the model do not fit into five minutes together, so it runs in two configurations that
share every rule, each once with resets and once without. Replies has shadow accesses, config reads and
memory reads, timeouts, late replies, core resets and resets of both domains. The firmware there only
sets engine enable, and each reset is one step, since nothing but replies waiting in the cores happens
while it lasts. Handshake has AHB transfers of every kind, resets of each domain alone and of both at
any time, with their synchronisers, shadow accesses, doorbells with moderation, posted mailbox writes,
and non-posted requests in the stalled start state.

Aliasing. A stale reply can complete another request only when it names the same entry and function and
the sequence counter has made a whole number of turns since its own allocation, at least one. With the
specification's 8-bit counter that is after 256, 512, ... allocations. The replies configuration uses a
2-bit counter. With the strict check (no stale match at all) it fails after exactly 4 allocations, in a
trace where the reply is held by a core across two core resets, so the bound is reached and is not
pessimistic.

Pipeline model
--------------

One rule is one rising edge of ``core_clk``. IN, DESC, ISSUE, RMW and WRITE move from the values before
the edge, and OUT is not modelled because nothing is read back from it. ISSUE is the only stall point.
``resource_hold`` stands for a tracker entry, FIFO space or an output slot that is not free in a cycle,
and an AHB table access waiting in the core takes ISSUE ahead of the host. A bank or queue macro is read
at the edge that issues an access and written at the next one. The next access to the same word takes
the merged word instead of reading, and the next access to the same macro with another word is held one
cycle. A serialising descriptor or attribute write stops intake and host issue, waits until RMW is
empty, reads its row, writes it at the next edge, and after a descriptor write the requests in ISSUE and
then DESC read their rows again.

==========================  ======================================================================
Table                       Size
==========================  ======================================================================
shadow banks                2 banks of 2 rows, words of two one-bit lanes (banks configuration)
queue macro                 1 macro of 2 rows, one bit
descriptor                  2 rows, forward bit
attributes                  one row per bank, read-write or write-one-to-clear
==========================  ======================================================================

Checked:

- data: every bank word and queue row that an access reads, from the macro or through the bypass,
  equals the reference tables updated in issue order, which is acceptance order for host accesses,
  and every request issues with its row's current descriptor;
- ownership: no single-port macro is read and written, or read twice, at one edge;
- R2: an access that follows a write to another macro is never held, and a port-conflict hold never
  lasts more than one cycle;
- deadlock: from every state the pipeline can drain.

It runs in two configurations. Banks has two banks with data, host reads and writes with every byte
enable, AHB bank reads and half writes, and fixed attributes of either kind per bank. Requests enter
ISSUE straight from the port there, which gives every arrival pattern DESC could give. Serial has IN,
DESC and ISSUE, descriptor and attribute writes, one bank without data, and the queue macro with
doorbells and AHB queue writes.

Results
-------

From ``make model`` on the model files of commit 5f2b63f, on 4 threads of a shared machine, so the
times vary by a factor of two or so. The whole target, with the variants below, took 8.5 minutes:

=========================  =============  ===============  ========
Run                        States         Rules fired      Time
=========================  =============  ===============  ========
messages-replies           9,510,848      54,037,344       65 s
messages-handshake         874,964        4,485,088        16 s
messages-replies-drain     5,091,360      18,589,688       94 s
messages-handshake-drain   506,566        1,695,513        4 s
pipeline-banks             662,387        2,576,374        18 s
pipeline-serial            1,580,952      4,867,480        32 s
=========================  =============  ===============  ========

Every check is seen to fail once. Each model has design switches, one per rule of the design, and the
Makefile builds a variant with one rule changed and requires it to stop with the matching error. Where
an earlier check of the same case would stop it first, the variant also takes that check out, so that
the one named is the one seen to fail.

=========================  ================================================================  =======================================
Variant                    Rule changed                                                      Stops with
=========================  ================================================================  =======================================
flip-alloc-free            ISSUE allocates a free entry only                                 one owner per tracker entry
flip-entry-seq             the entry keeps the sequence number its message carries           live request matches its entry
flip-seq-keep              sequence counter survives a core reset                            stale reply matched before the wrap
flip-cores-flush           no reply from before a reset of both domains                      stale reply matched before the wrap
flip-alias-strict          (stricter check: no stale match at all)                           stale reply matched a tracker entry
flip-stray-drop            a reply that matches nothing is dropped                           deadlock (no move)
flip-posted-order          posted order both ways                                            posted order
flip-order-by-issue        wait for items issued before, not for the other path to empty     traffic drains
flip-arm-after-transfer    core armed again only on a low request after a transfer           AHB transfer performed twice
flip-arm-after-reset       the same after a core reset (variant: armed as reset ends)        performed after a core reset
flip-fabric-waits          fabric starts only while the synchronised acknowledge is low      OKAY for a transfer not performed
flip-error-at-reset        fabric ends a waiting transfer and lowers its request when        performed after a core reset
                           it sees the core in reset
flip-quiet-finish          no acknowledge once the request was seen low during the transfer  OKAY for a transfer not performed
                           (variant: always one)
flip-quiet-level           the same (variant: none only if the request is low at the end)    OKAY for a transfer not performed
flip-resp-okay             a performed transfer writes OKAY into the response register       ERROR for a transfer not refused
flip-ahb-overtake          AHB table access takes ISSUE ahead of the host                    deadlock (no move)
flip-rearm-error           queue-row write never waits for a slot (variant: it waits)        AHB transfer completes
flip-pending-hw            AHB writes keep the pending bit                                   suppressed doorbell stays pending
flip-hold-none             port-conflict hold                                                bank read and written at one edge
flip-hold-distance-two     compare against RMW only (variant: WRITE as well)                 after a write to another macro held
flip-bypass                bypass of the merged word                                         bank read and written at one edge
flip-bypass-queue          the same for the queue macro                                      queue macro read and written
flip-compare-bank          bypass compare takes the bank as well as the row                  bank word differs from acceptance order
flip-compare-queue         bypass compare takes the queue row                                queue row differs from acceptance order
flip-write-back            merged word written at the edge after the read                    tables match the reference
flip-reread                re-read of the descriptor after a descriptor write                request issued with a stale descriptor
flip-intake-stop           intake stops for a waiting serialising access                     descriptor macro used twice
flip-issue-stop            host issue stops until the re-read has ended                      request issued with a stale descriptor
flip-issue-stop-attr       the same, with attribute writes only                              attribute macro read and written
flip-drain-issue           serialising access waits for the stages past ISSUE only           pipeline drains
=========================  ================================================================  =======================================

Three rules of the handshake have no variant: a core reset lowering the acknowledge, the core starting
no transfer while it sees the fabric in reset, and a reset of both domains clearing both levels, which
each reset does for its own level.

What the models found
---------------------

Fabric reset during a transfer under way in the core
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Against the four-phase handshake as first specified the message model found one fault. A fabric reset
lowers the request while the core is still performing the transfer W1 that it took. The core finishes
W1 and raises its acknowledge. If that acknowledge has not reached the fabric's synchroniser when the
fabric leaves reset, the fabric sees both levels low and starts W2, and the late acknowledge ends W2 with
OKAY although the core never performed it. The trace, with W1 and W2 CSR writes (flip-quiet-finish):

====  =============================================  =============================================
Step  Fabric domain                                  Core domain
====  =============================================  =============================================
1     W1 starts, request high
2                                                    sees the request high, takes and performs W1
3     reset asserted: W1 ends unanswered, request
      low
4                                                    sees the request low, then the fabric reset
5                                                    W1 finished, acknowledge high
6     reset released, acknowledge still seen low
7     W2 starts, request high
8     sees the acknowledge high: W2 ends with OKAY
====  =============================================  =============================================

The 16 ns minimum does not exclude it. The request falls at most 4 ns after ``fabric_rst_n`` falls, and
the core can take W1 until it sees the request low, 3.5 ns later. The fabric can start W2 about 18 ns
after the reset began, and its synchroniser takes up to 6 ns to show the acknowledge. So the trace needs
the core to take more than about 4.5 ns (four core cycles) from taking W1 to raising its acknowledge,
which a table access through ISSUE can.

The specification now answers it. While the core sees the fabric in reset it starts no transfer, and it
raises no acknowledge for a transfer if it has seen the request low at any time since it took it. Read
as the request at the end of the transfer instead (flip-quiet-level), the rule leaves a narrower trace.
The fabric leaves reset and raises its request for W2 while the core is still performing W1, the core
sees the request high again when it finishes W1, and it raises the acknowledge, which ends W2 with OKAY.
That needs W1 to take the core more than about 11.5 ns (ten core cycles).

Earlier faults
~~~~~~~~~~~~~~

Against the specification's earlier toggle handshake, the message model found five faults, all in
resets and in AHB writes to queue rows. The specification now answers each of them:

- Toggle cleared while an acknowledge was crossing, so that a stale acknowledge completed a later
  transfer. Answered by the four-phase handshake, which has no toggles to clear.
- Cleared toggle reaching a core that had left reset, which performed the previous transfer again.
  Answered by a core side that arms only on a low request.
- Fabric reset that the core had not seen yet, with the same replay. Answered in the same way.
- AHB queue-row writes behind the mailbox (R8). A queue-row write held ISSUE until a notification slot
  was free, and with the mailbox fabric not taking it never completed. Answered by queue-row writes that
  never wait, and end with ERROR if they would post a re-arm with no slot free.
- Pending bit written by AHB, so that a firmware read-modify-write of a row dropped a suppressed
  doorbell. Answered by AHB writes that leave ``pending`` unchanged.

A sixth point was an assumption that the specification did not state. The sequence counter is cleared
when both domains are in reset, so a reply held by a core across such a reset matches an allocation of
its entry and function after as few as one allocation instead of 256. The section Tracker now states
that its bound assumes that the cores and the mailbox fabric hold no request from before a reset of
both domains (flip-cores-flush shows the case without it).

The pipeline model found no fault in the pipeline as planned.

What was decided
----------------

The models rest on these choices, which the specification does not spell out:

- Each reset is held until the other domain has seen it, which is what the 16 ns minimum gives. Two
  more orderings follow from the minimum and the two-flop synchronisers. The request that a fabric reset
  lowers stays low for at least 12 ns of the reset, so the core sees it low before the reset ends. The
  request that the fabric lowers on first seeing a core reset stays low until the fabric sees the core
  out of reset, at least 10 ns, so the core sees it low first. Without the second, a core that missed
  the low request would stay disarmed and the next transfer would wait for ever.
- The core acts on a low synchronised request in the same step, since one core cycle is far shorter
  than any round trip through the fabric. In flip-quiet-finish the acknowledge of a transfer that ends
  after the request was seen low is a pulse of any length.
- The fabric ends a waiting transfer with ERROR in the cycle in which its synchroniser first shows the
  core in reset.
- The core takes the address, data and direction from the holding registers into its own flops when it
  accepts a transfer. A fabric reset does not clear the holding registers.
- The response register is written when the core performs a transfer (OKAY and read data) and when it
  refuses a queue-row write (ERROR). A reset does not clear it. The fabric reads it only after it has
  seen the acknowledge, so it is stable when read.
- The synchronisers of the request and the acknowledge are not reset.
- Whether a queue-row write would post a re-arm needs the stored pending bit, so the decision is taken
  in RMW against the slots that ISSUE has not already reserved. The model takes it in one step.
- A serialising access starts once RMW is empty, reads its row at that edge and writes it at the next.
  The re-read takes one edge for ISSUE and then one for DESC, as in the RTL. Host issue and intake stay
  stopped from the moment the access is waiting until the re-read ends.
- An AHB table access waiting in the core keeps the host out of ISSUE until it has issued, also when the
  host request has its resources.
- Posted order is kept by a count in each notification of the outbound messages issued before it and not
  yet taken, and the reverse in each outbound message. Waiting for the other path to be empty instead
  deadlocks (flip-order-by-issue).

What the models leave out
-------------------------

- The product of the two message configurations: tracker traffic and late replies are not combined with
  AHB transfers, fabric resets, doorbells and posted writes, except in the stalled start state. The two
  share only the core reset and ISSUE.
- The handshake runs with one synchroniser stage per direction and arbitrary delays. Cycle timing, and
  with it the 16 ns reset length, is stated as the orderings above, not counted.
- Config writes to the mailbox path, unsupported and disabled-function requests, completion formats and
  statuses beyond CRS and CA at the timeout, counters, the engine-enable timing of section CSR changes
  during traffic, and the reply-at-head cycle rule, which the model replaces by "a matched reply at the
  head cannot time out".
- Sizes: the queues have one or two slots against four, the tracker two entries against 40, one queue
  row carries moderation, and the completion arbiter is checked only for deadlock, not for its
  alternation.
- In the pipeline model: the two-entry intake queue and ``host_req_ready`` timing, OUT and the output
  ports, profiles (one attribute row per bank), lane selection inside a 128-bit word (a word has two
  lanes of one bit, and host writes write ones into their enabled lanes), the doorbell window decode,
  moderation bits in the queue row (a doorbell toggles the row, so its result depends on the one
  before), and AHB reads of the descriptor and attribute tables. The serial configuration has one bank
  and no bank data, so attribute writes are checked for ports and order of issue, not for merged values.

Testbench tests
---------------

Each counterexample is a test. The name of the testbench run it belongs to is given first. The
specification now answers every one of them but the aliasing bound, which tests its stated limit, and
they stay as regression tests.

fabric_reset: fabric reset during a transfer under way in the core (answered)
   Put host writes in the pipeline and start AHB write W1 to a descriptor row, so that W1 waits in the
   core for the pipeline to drain. Assert ``fabric_rst_n`` at each offset of 0 to 8 fabric cycles after
   W1's address phase in turn, hold it for 16 ns, and offer AHB write W2 (shadow dword X := B) in the
   first cycle after the fabric reset ends. Expected: W2 returns OKAY only if X then reads back B over
   AHB and from the host, and W1 takes effect at most once. An OKAY for W2 with X unchanged is the
   failing case. W1 should be the slowest transfer the RTL has, since the trace needs the core to take
   longer over it than the fabric reset lasts.

fabric_reset: transfers around a reset of both domains (answered)
   Start AHB write W1 to a shadow dword and assert ``core_rst_n`` before its ``hreadyout``. While the
   core is in reset, assert ``fabric_rst_n`` at each offset of 0 to 12 fabric cycles after the core
   reset in turn, hold both for 16 ns, and release the core reset first, then the fabric reset, and the
   reverse. Offer AHB write W2 to another dword in the first cycle after the fabric reset ends.
   Expected: W2 returns OKAY and its dword reads back with W2's value if the fabric no longer sees the
   core in reset when W2 is offered, ERROR and no effect otherwise, and W1 has taken effect at most
   once. An OKAY for W2 with the old value read back is the failing case.

core_reset: no replay after a core reset ends (answered)
   Complete AHB write W1 (dword X := A) with OKAY. Then write X := B with a host CfgWr0 and wait for its
   completion. Hold ``core_rst_n`` low for 16 ns. Assert ``fabric_rst_n`` at 0 to 12 core cycles after
   ``core_rst_n`` rises, in turn, and hold it for 16 ns. Expected: X reads back B over AHB and from the
   host after both resets. A replay of W1 would make it A.

backpressure: AHB queue-row write with the mailbox stalled (answered)
   Hold ``mbox_out_ready`` low, keep ``db_notify_ready`` high. Send one posted mailbox write, then
   doorbells to a queue without moderation until the notification queue is full and a doorbell waits in
   ISSUE. Issue an AHB write to the upper half of a queue row of another function, once with ``mod_en``,
   ``armed`` and ``pending`` of the row such that it re-arms and once such that it does not. Expected:
   ``hreadyout`` rises within a bounded time, OKAY for the write that does not re-arm (row written) and
   ERROR for the one that would (row unchanged). Then raise ``mbox_out_ready``: the mailbox write, the
   notifications and the waiting doorbell follow in issue order, and repeating the re-arm write posts
   the re-arm notification. Under the earlier specification the AHB write never completed.

ahb_tables: pending bit across a firmware read-modify-write (answered)
   Queue q of function f with ``mod_en`` = 1, ``armed`` = 0, ``pending`` = 0. Read the upper half over
   AHB (``pending`` reads 0). Ring a doorbell on q with producer index 5: no notification. Write the
   upper half with ``armed`` = 1 and the ``pending`` value read (0). Expected: a re-arm notification
   with producer index 5 and bit 42 set, and the row then reads ``armed`` = 0, ``pending`` = 0. Under
   the earlier specification no notification followed.

forwarding: reply held across a reset of both domains (answered by the stated assumption)
   Issue a CfgRd0 R to function f as the first allocation after a reset of both domains (sequence 0,
   entry e). Keep its reply in the emulated core. Reset both domains together for 16 ns, enable the
   engine, and issue CfgRd0 S to f so that it takes entry e with sequence 0. Send R's reply. With the
   assumption the emulated cores drop R at the reset and S is answered by its own reply. The test
   with R's reply sent shows the failing case: S completes with R's data.

forwarding: aliasing bound
   Hold a reply to request R (entry e, function f). Make 255 further allocations, with timeouts or
   replies, so that R's entry is reused with other sequence numbers, then send R's reply: it is a stray
   and STRAY_REPLIES increments. After the 256th allocation since R, at entry e and function f, R's
   reply completes that request, which is the specified limit.

The pipeline model found no fault in the planned pipeline. The cases its design switches exposed are
cheap tests of the same mechanisms:

hazards: bypass compare with another bank
   CfgWr0 to dword 0 (bank 0) of function f with some bytes enabled, followed in the next cycle by CfgRd0
   of dword 1 (bank 1) of the same function. Expected: the read returns bank 1's dword, not the word just
   merged in bank 0.

hazards: alternating and same-macro writes
   Writes alternating between banks 4 and 5 and doorbells alternating between queues 0 and 1 issue every
   cycle. Writes to two rows of one bank issue every second cycle, each held exactly one cycle. A read
   of another row of the bank just written is held one cycle and returns that row's value.

ahb_tables: descriptor write with requests in DESC and ISSUE
   Hold ISSUE with a request to function f whose dword is forwarded (tracker full), put a second request
   to f in DESC, and write the descriptor of f over AHB to clear the forward bit. Expected: both requests
   take the shadow path with the new descriptor once ISSUE frees, and requests accepted after
   ``hreadyout`` rose see the new row.

ECO: doorbell index check
-------------------------

The ECO design drops a doorbell whose producer index fails the index check in the read-modify-write
stage. The models hold no index values, so every doorbell that reaches that stage may be applied or
dropped. In the message model a doorbell reserves its notification slot at ISSUE and is applied or
dropped in a step of its own, and nothing issues behind it until that step. A dropped doorbell leaves
``armed`` and ``pending`` as they were, posts nothing and gives its slot back. In the pipeline model a
dropped doorbell issues as an applied one does. It holds the next access to another row of the queue
macro for one cycle, writes its row back unchanged and leaves the reference table as it was. The change
is kept in ``eco/model.patch``, and ``make eco-model`` runs the patched models.

Two checks are added. The message model checks at every drop that the row is unchanged, and it checks
as an invariant that the reserved slots equal the doorbells in the read-modify-write stage, so that no
slot leaks. The pipeline model checks that a dropped doorbell in RMW carries the word that the queue
macro holds. Every earlier check holds with drops, and the 30 earlier variants still fail with their own
messages. The figures below come from ``make eco-model THREADS=2`` at commit 074e543; the frozen
design's state counts are those of its earlier runs on four threads.

========================  ==========  ================  ===============
Run                       States      Time (2 threads)  Frozen design
========================  ==========  ================  ===============
messages-replies          9,510,848   114 s             9,510,848
messages-handshake        1,615,244   51 s              874,964
messages-replies-drain    5,091,360   134 s             5,091,360
messages-handshake-drain  926,446     13 s              506,566
pipeline-banks            662,387     22 s              662,387
pipeline-serial           1,701,688   50 s              1,580,952
========================  ==========  ================  ===============

========================  ======================================================  =========================================
Variant                   Rule removed                                            Fails with
========================  ======================================================  =========================================
flip-drop-slot            a dropped doorbell gives its slot back                  no notification slot leaks
flip-drop-slot-drain      the same, without the slot invariant                    traffic drains
flip-drop-row             a dropped doorbell leaves ``armed`` and ``pending``     dropped doorbell leaves the row unchanged
flip-drop-row-queue       a dropped doorbell writes its row back unchanged        dropped doorbell leaves its queue row
                                                                                  unchanged
flip-drop-row-data        the same, without the row invariant                     tables match the reference
========================  ======================================================  =========================================

The replies configuration has no doorbells, so its figures are unchanged. The models do not check the
index rule itself, the 16-bit comparisons or the DROPPED_DOORBELLS counter, which the testbench covers.

Metal revision: index check off
-------------------------------

The metal revision adds CTRL bit 1, which turns the index check off. A core reset clears it and a
fabric reset leaves it. In the message model firmware's CTRL write over AHB sets engine enable and
writes the bit either way, and a core reset clears it. In the pipeline model any edge can change the
bit, and the doorbell that enters RMW at that edge already sees the new value, because a CTRL write in
core cycle ``u`` governs the doorbell in RMW in cycle ``u + 1``. Both models check that no doorbell is
dropped while the bit is set, the message model at every drop and the pipeline model as an invariant on
RMW. The change is kept in ``metal/model.patch`` on top of ``eco/model.patch``, and ``make metal-model``
runs the patched models. The figures come from ``make metal-model`` at commit aa57fb1 on 4 threads.

========================  ==========  ================  ===============
Run                       States      Time (4 threads)  ECO design
========================  ==========  ================  ===============
messages-replies          9,510,848   70 s              9,510,848
messages-handshake        3,716,820   99 s              1,615,244
messages-replies-drain    5,091,360   103 s             5,091,360
messages-handshake-drain  2,041,758   20 s              926,446
pipeline-banks            662,387     18 s              662,387
pipeline-serial           3,282,640   115 s             1,701,688
========================  ==========  ================  ===============

Three variants fail with "doorbell dropped while the index check is off": the bit ignored in the message
model (flip-disable-bit) and in the pipeline model (flip-disable-bit-queue), and the bit taken one cycle
late in the pipeline model (flip-disable-late). Every earlier variant still fails with its own message.
No variant shows the core reset clearing the bit, because no property reads the bit after a reset; the
testbench's step ``disable_resets`` covers it. The message model's check follows from its drop condition,
so what it adds is the bit's interplay with AHB transfers and resets in every interleaving. A CTRL write
in the model always sets engine enable, and index values are still not modelled.

Speed grade at 1 GHz
--------------------

The 1 GHz grade has the metal revision's RTL, and the models count edges, not time, so the grade takes
them unchanged and adds no rule. ``make speed-model`` runs them on the grade's copy of the sources. All
six passed with the state counts of the metal revision's table above, and all 38 variants failed with
their own messages (run speed_bench).
