Norquay-VFE design review
=========================

The plan of Norquay-VFE was reviewed against the requirements by reading only, before any design work.
The review worked concrete cases through the plan step by step: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own
hazards. Only faults that could be shown with a failing case were kept. Findings R1 to R13 come from that
review. Cases C1 to C5 were found later by reading the revised plan, with nothing run, and were reviewed
in the same way because they change the architecture. Cases M1 to M13 of the metal revision, in the
last section, were found by reading too and have not been run.

Each fix is now part of the plan and of the interface specification. No target was eased. Results name
the run that gave them: the clean-checkout sign-off run signoff_3 (commit 5a18580, SIGNOFF PASS) and
the protocol models at commit 5f2b63f.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 31 14 8

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - R1
     - With a flopped ``host_cpl_ready``, completion C1 taken at edge k is still presented at k+1 and is
       taken twice, unless valid drops every other cycle, which halves the rate. On the input side ISSUE
       holds at edge 4 while the ready flop loaded at edge 4 still reads 1, so a request enters a full IN
       stage and is lost.
     - serious
     - ``host_req_ready`` comes from a flop meaning that the two-entry intake queue has a free slot. The
       ready input of each output group drives the group's output-register load enable and its queue read
       in the same cycle, within the port budgets of the plan, section Timing budgets.
     - backpressure, workload
     - bench passes (run signoff_3, twelve runs); access rate 100%
   * - R2
     - With the write two edges after the read, doorbells alternating between queues 0 and 1, or writes
       alternating between banks 4 and 5, issue in slots 0, 1, 3, 4, 6, 7. That is 67%, although no two
       successive writes hit one macro.
     - serious
     - The read-modify-write takes one cycle (read at edge 3, merge, write at edge 4). The next access to
       the same word takes the merged word through the one-cycle bypass, and only the next access to the
       same macro with another word is held.
     - pipeline model, hazards, workload
     - bench passes (run signoff_3, twelve runs); alternating banks and queues 100%, one bank 50%; pipeline model: passes, every main run and 30 failing variants (make model at 5f2b63f)
   * - R3
     - An AHB write to descriptor row 7 reads and writes ``u_desc`` at edges where host accesses in IN
       read it. A host access is then classified from the wrong row, or another row's data is written into
       row 7. Accesses that issue just after an attribute write read the old masks, with no bypass.
     - serious
     - AHB accesses to ``u_desc`` and the attribute macros are serialising. The interface specification,
       section Ordering where requests meet, states which host requests see the new row.
     - ahb_tables, random
     - bench passes (run signoff_3, twelve runs)
   * - R4
     - The 256 windows of 64 KB are aligned only to 64 KB. With the aperture at 0x9001_0000, function 0's
       doorbell at 0x9001_0040 decodes as function 1, and function 255's window as function 0.
     - serious
     - An aperture base CSR is added. The function is the address less the base, divided by 64 KB, and an
       address outside the 256 windows is unsupported.
     - registers, forwarding
     - bench passes (run signoff_3, twelve runs)
   * - R5
     - A driver writes a forwarded queue set-up register (posted) and then rings the doorbell. With
       ``mbox_out_ready`` low and 40 messages queued, the notification leaves at once, and the queue engine
       acts before the core has the set-up write.
     - serious
     - A notification waits until every outbound message issued before it has been taken by the fabric.
       C3 extends the hold to the other direction.
     - ordering
     - bench passes (run signoff_3, twelve runs)
   * - R6
     - Read A takes entry 0 with generation 1, times out and gets CA. B takes entry 0 with generation 0, C
       takes it with generation 1, and A's late reply completes C with A's data. After a core reset alone
       the first allocation again carries generation 1 while the cores still answer old requests.
     - serious
     - A reply must match entry index, an 8-bit sequence number and the function. The counter survives a
       reset of either domain alone, so a stale reply can match only after a multiple of 256 allocations
       (the interface specification, section Tracker).
     - message model, forwarding, core_reset
     - bench passes (run signoff_3, twelve runs); message model: passes, every main run and 30 failing variants (make model at 5f2b63f)
   * - R7
     - After an odd number of transfers both toggles are 1. A fabric reset clears the request toggle, the
       core sees a change and replays the previous write, which reverts a dword. A core reset can clear
       the acknowledge a cycle after it flipped, and the fabric returns OKAY with cleared data.
     - serious
     - The toggles are replaced by a four-phase handshake of levels. A core reset disarms the core side
       until it has seen the request low, so a pending request is never performed after the reset, and
       the fabric answers ERROR once it sees the core in reset. A fabric reset lowers the request, and the
       fabric starts no transfer until the acknowledge is low. (A first fix kept the toggles and brought
       them back into step. The message model found three orders of resets and synchroniser delays in
       which that fix still replayed or lost a transfer.)
     - message model, core_reset, fabric_reset
     - bench passes (run signoff_3, twelve runs); message model: passes, every main run and 30 failing variants (make model at 5f2b63f)
   * - R8
     - Core 2's inbox is full, 64 posted writes fill the outbound FIFO and the next mailbox access stalls
       in ISSUE. Core 2 then reads a CSR over AHB, which needs an ISSUE slot, so ``ahb_hreadyout`` stays
       low and nothing recovers. With a full tracker only timeouts clear the stall.
     - serious
     - CSR accesses do not use the pipeline. An AHB table access may take ISSUE ahead of a host access
       that waits for a tracker entry, FIFO space or an output slot.
     - message model, backpressure, forwarding, ahb_tables
     - bench passes (run signoff_3, twelve runs); message model: passes, every main run and 30 failing variants (make model at 5f2b63f)
   * - R9
     - ``host_req_ready`` rises when the core reset ends, but the tables hold random data until firmware
       has loaded them. A config read returns a random value, a BAR write posts a notification from random
       queue state, and four-state simulation shows X on ``mbox_out_valid``.
     - serious
     - An engine-enable CSR bit is cleared by a core reset. While it is clear no table is read, config
       requests complete with CRS, other non-posted requests with UR, and posted ones are dropped.
     - registers, core_reset, four-state simulation
     - bench passes (run signoff_3, twelve runs); four-state check passes on RTL and netlist (signoff_3)
   * - R10
     - Six facing pairs at 48.44 um make a band of 290.6 um, while the outline at 52% is 288 to 311 um
       wide. The joints between pairs would be channels narrower than the 14 um that taps need.
     - serious
     - Pairs abut back to back, and a channel is either routing only under a placement blockage or at
       least 14 um wide. The band is now 258.6 um. The outline is derived from the first synthesis, and the
       queue pair leaves the band if it does not fit with a 14 um end channel.
     - floorplan check, placement
     - floorplan check passes: band and channels fit, 51.94% (signoff_3)
   * - R11
     - A count of the units gives about 6,200 flops and 7,000 logic cells, roughly 20,000 to 28,000 placed
       cells. One tracker entry is about 200 cells, so depths of 16 to 40 move the count by only 3,000 to
       5,000 cells.
     - serious
     - Partly accepted. ``TRACKER_DEPTH`` is still set within its range for the count nearest 48,000,
       because each entry is real capacity. If the count stays off, the planned size is corrected to the
       measured one and recorded, and no logic is added to reach a size.
     - sizing run record
     - depth 40; 19,139 cells at synthesis, 22,412 placed; planned size corrected (runs/sizing.rst)
   * - R12
     - The south edge has 674 pins, not 675, and the west edge 128, not 124.
     - minor
     - Counts corrected. The pin scripts take the lists from the port declarations.
     - floorplan check
     - 674 south and 128 west pins, in order (signoff_3)
   * - R13
     - The macros' supply pins are M4 stripes across the whole macro, not pins on the west edge. With via
       stacks only under the M9 straps, a FIFO 8.36 um wide can miss one of the two nets.
     - minor
     - The M9 pitch and offsets are chosen so that a VDD and a VSS strap cross every macro (the plan,
       section Power grid).
     - sign-off grid and macros checks
     - grid and macros pass (signoff_3)
   * - C1
     - Reset assertion reached synchronous logic asynchronously. A config write moving from ISSUE to RMW
       when ``core_rst_n`` falls can capture write-valid as 1 while its row and bank selects capture 0, and
       it writes a merged word into another function's row. Ready flops cleared asynchronously can fall
       inside their neighbours' setup window.
     - serious
     - Assertion is synchronised as well as release, in both domains. The ready flops are lowered by the
       synchronised reset, and the datapath reset follows one cycle later as an ordinary synchronous signal.
     - core_reset, fabric_reset, random, four-state simulation, sign-off crossings
     - bench passes (run signoff_3, twelve runs); crossings pass since the test bypass is built from kit cells (signoff_3)
   * - C2
     - A serialising descriptor write during an ISSUE stall changes ``u_desc``'s output under a request
       waiting in DESC, which is then classified with another function's descriptor. AHB writes also
       overtook waiting requests with no stated outcome.
     - serious
     - After every serialising access to ``u_desc`` or an attribute macro, each request in DESC or ISSUE
       reads its descriptor again and is classified again before it issues.
     - pipeline model, ahb_tables
     - bench passes (run signoff_3, twelve runs); pipeline model: passes, every main run and 30 failing variants (make model at 5f2b63f)
   * - C3
     - The posted-order hold worked one way only. A doorbell followed by a forwarded posted write, with
       ``db_notify_ready`` low, lets the mailbox message overtake the earlier notification.
     - serious
     - The hold works both ways. Each outbound message waits for every notification issued before it, and
       each notification for every outbound message issued before it.
     - ordering
     - bench passes (run signoff_3, twelve runs)
   * - C4
     - With fixed completion priority (pipeline, then replies, then timeouts), sustained shadow reads
       starve replies and timeouts. Entries could then time out although the core had answered.
     - serious
     - Two completion queues, one for the pipeline and one for replies and timeouts, are served
       alternately when both wait. An entry whose matching reply is at the head of the inbound FIFO can no
       longer time out.
     - forwarding, backpressure
     - bench passes (run signoff_3, twelve runs); reply completed and no timeout under sustained reads
   * - C5
     - No rule sent the notification of a doorbell that moderation suppressed. The queue engine re-arms the
       queue once it has caught up, no notification follows, and the queue stalls with work in it.
     - serious
     - One notification is posted per arm. A suppressed doorbell sets the row's pending bit, and the AHB
       write that re-arms the queue posts the pending notification.
     - ahb_tables, ordering
     - bench passes (run signoff_3, twelve runs)

ECO: doorbell index check
-------------------------

The late doorbell change alters the architecture, so its specification (the interface specification,
section ECO: doorbell index check) was reviewed the same way before the patch was written: by a
reviewer with no part in it, given only the requirements and the changed specification, working
concrete cases through it. The rule's formula, its prose and its example table were checked against
``(P - C) mod N >= (S - C) mod N`` for every size up to 11 and every stored index pair, with no
mismatch. Twelve faults were reported, E1 to E12. The specification was then changed for each, and the
RTL patch was written from the changed text. Results name the clean-checkout sign-off run signoff_7 of
the ECO design.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 31 14 8

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - E1
     - ``pi`` and ``ci`` share the lower half of a queue row, and an AHB write stores both as given. With
       ``N`` = 8, ``C`` = 2, ``S`` = 5, firmware reads the row, a doorbell moves ``S`` to 7, and firmware
       writes ``{ci = 6, pi = 5}``. The check then reads the ring as full and drops the next legal
       doorbells, and in the reverse order it applies a backward one.
     - serious
     - Firmware rule in the specification: a lower-half write carries the latest producer index that
       firmware has seen and a ``ci`` no further along the ring than it. Every doorbell ahead of the true
       index is then still applied. The residual window, in which a doorbell behind the true index but
       not behind the written one is applied, is stated there. No hardware fix: a write path for ``ci``
       alone changes the AHB decode and the table pipeline, beyond this ECO's scope, and the row format
       is frozen.
     - doorbell_check (firmware_race: the race with firmware that follows the rule;
       drops_against_table_writes: drops against AHB writes of the row)
     - ECO bench passes (run signoff_7, twelve runs); firmware that breaks the rule is not tested
   * - E2
     - The meaning of ``ci`` was not given. Firmware that never writes it, or keeps "last entry
       consumed", sees legal doorbells dropped.
     - serious
     - ``C`` is the next entry that the consumer reads, and firmware must keep it current; stated with
       the consequence of a stale ``C``.
     - doorbell_check (index_rule_cases)
     - ECO bench passes (run signoff_7, twelve runs)
   * - E3
     - No rule said when a read or clear of the counter sees a drop. A doorbell bound to be dropped that
       waits in ISSUE for a notification slot behind a stalled mailbox is missed by every read.
     - medium
     - A read or clear performed in core cycle ``u`` sees every doorbell whose read-modify-write stage was
       in cycle ``u - 2`` or earlier, and one waiting in ISSUE is named as not yet counted.
     - doorbell_check (dropped_register, drops_give_back_slots, dropped_timing)
     - ECO bench passes (run signoff_7, twelve runs)
   * - E4
     - "A drop in the cycle in which a clearing write is performed" had two readings, two cycles apart.
     - medium
     - The reference cycle is given: with the stage in cycle ``t``, a clear in ``t + 1`` leaves 1 and a
       later one leaves 0.
     - doorbell_check (clear_beside_drop, dropped_timing)
     - ECO bench passes (run signoff_7, twelve runs)
   * - E5
     - The cycle at which a dropped doorbell frees its notification slot was not given, so a re-arm write
       just behind it could end with ERROR or not.
     - medium
     - The slot is free at the end of the doorbell's read-modify-write stage; a re-arm that finds no slot
       before then ends with ERROR.
     - doorbell_check (drops_give_back_slots)
     - ECO bench passes (run signoff_7, twelve runs)
   * - E6
     - A dropped doorbell is a dropped request, and the CSR table counts "dropped requests" in
       UNSUPPORTED.
     - medium
     - A dropped doorbell counts in REQUESTS and DROPPED_DOORBELLS only.
     - doorbell_check (index_rule_cases)
     - ECO bench passes (run signoff_7, twelve runs)
   * - E7
     - "The first cycle after the fabric reset ends" could mean the pin's rise or the synchronised
       release.
     - medium
     - "Ends" is the rise of the reset pin, and section AHB-Lite and the two resets applies unchanged to a
       transfer offered then.
     - doorbell_check (dropped_across_resets)
     - ECO bench passes (run signoff_7, twelve runs)
   * - E8
     - "Including ``S - 1``" reads 0xFFFF when ``S`` = 0.
     - minor
     - Written as ``(S - 1) mod N``.
     - doorbell_check (index_rule_cases)
     - ECO bench passes (run signoff_7, twelve runs)
   * - E9
     - "No closer to ``C`` than ``S`` along the ring" can be read as the shorter distance either way. All
       examples had ``S`` above ``C``.
     - minor
     - Reworded as entries counted forward from ``C``; a second example table with ``S`` below ``C``.
     - doorbell_check (index_rule_cases)
     - ECO bench passes (run signoff_7, twelve runs)
   * - E10
     - The counter is 16 bits and saturates, against the rule that counters are 32 bits and wrap, and is
       marked RW although a write stores nothing.
     - minor
     - Stated as an exception to both rules.
     - doorbell_check (dropped_register, dropped_saturation)
     - ECO bench passes (run signoff_7, twelve runs)
   * - E11
     - A stored ``pi`` at or above the size, for example after a smaller size is written to a queue in
       use, makes the queue drop every doorbell.
     - minor
     - Firmware must keep ``pi`` below the size; the outcome for such a row is stated.
     - doorbell_check (index_rule_cases)
     - ECO bench passes (run signoff_7, twelve runs)
   * - E12
     - "After which the counter reads 0" and "the count as it stood" were loose across resets.
     - minor
     - Reads 0 until the first drop after a core reset; after a fabric reset a read returns the count
       when the core side performs it.
     - doorbell_check (dropped_across_resets)
     - ECO bench passes (run signoff_7, twelve runs)

Metal revision: index check disable
-----------------------------------

The metal revision adds CTRL bit 1, CHECK_DISABLE, which turns the doorbell index check off (the
interface specification, section Metal revision: index check disable). Concrete cases were worked
through the RTL change and the changed specification by reading, with nothing run. The RTL change was
taken as the authority on what the design does, and each statement of that specification section
was read against it. Each case is fixed in the specification or by a check, or, where no fix is made,
its outcome is stated in the specification. The steps named under Covered by belong to ``doorbell_check`` in the metal
revision's bench patch. The one-change faults metal_early and metal_late make the bit take effect one
cycle early and one cycle late, and CI requires each to fail. ``make metal-eq`` is the equivalence
check of the metal netlist against the patched RTL, and the protocol models gain the bit. Results name
their runs: the bench steps and faults in run metal_bench_checks (commit 5eee90b, twelve runs in
Verilator and in the four-state simulator, and a partial sign-off), the models in ``make metal-model`` at
commit aa57fb1, and the layout, equivalence and sign-off in run metal_b.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 31 14 8

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - M1
     - Firmware sets the bit while doorbells to one queue stream in. A doorbell in the read-modify-write
       stage beside the write can be applied or dropped, and with no cycle given a cycle-exact check
       cannot be written from the ports.
     - serious
     - A write performed in core cycle ``u`` loads the bit at the edge that ends ``u``. A doorbell whose
       read-modify-write stage is in cycle ``u + 1`` or later sees the new value, and one in cycle ``u``
       or earlier the old value.
     - doorbell_check (disable_timing, disable_traffic); faults metal_early and metal_late; message
       model (disable flag)
     - bench passes (run metal_bench_checks); metal_early and metal_late each fail disable_timing;
       models pass and flip-disable-late fails (aa57fb1)

   * - M2
     - A doorbell that fails the check has its read-modify-write stage in the cycle in which a write
       setting the bit is performed. The text did not say whether it is applied, or dropped and then
       withdrawn from DROPPED_DOORBELLS.
     - medium
     - It is dropped and counted from the edge that ends cycle ``u + 1``. Setting the bit undoes no drop.
       The same doorbell one cycle later is applied.
     - doorbell_check (disable_timing: a failing doorbell in the write's cycle and in the next); fault
       metal_early
     - bench passes (run metal_bench_checks); metal_early fails disable_timing

   * - M3
     - Firmware sets the bit and expects DROPPED_DOORBELLS to read 0, or clears the count just after
       setting the bit and reads 1 from a drop in the write's cycle.
     - medium
     - Setting the bit leaves the count as it was. A clear is a transfer of its own and is performed in
       cycle ``u + 2`` or later after the write, because of the handshake, so it leaves 0, and the
       count stays 0 while the bit is set. A clear before the write still lets the drops of cycle ``u``
       and earlier count.
     - doorbell_check (disable_traffic: count kept across the set, then cleared; disable_timing)
     - bench passes (run metal_bench_checks)

   * - M4
     - With the bit set, doorbells store ``pi`` = 9 in a queue of size 8 with ``ci`` = 0. A core reset
       clears the bit and engine enable, and firmware enables the engine again with 0x1. Every later
       doorbell to that queue is dropped and the queue stalls. A doorbell offered in the first cycle
       after the reset ends had no stated outcome.
     - serious
     - A core reset clears the bit, and the queue rows keep their values. Firmware that runs with the bit
       set enables the engine with one write of 0x3. The doorbell after the reset is dropped by the
       disabled engine and counts in neither DOORBELLS nor DROPPED_DOORBELLS.
     - doorbell_check (disable_resets: core reset with the bit set, CTRL read back, a doorbell in the
       first cycle after the reset ends); message model (disable flag cleared by a core reset)
     - bench passes (run metal_bench_checks); models pass (aa57fb1), though no model property reads the
       bit after a reset

   * - M5
     - A write of 0x3 to CTRL is pending when a fabric reset arrives. It takes effect at most once, so
       firmware cannot tell whether the check is off. Doorbells in and just after the fabric reset had
       no stated handling.
     - medium
     - A fabric reset alone leaves the bit, and host doorbells are handled with it throughout, including
       one offered in the first cycle after the reset ends. Firmware reads CTRL after the reset.
     - doorbell_check (disable_resets: fabric reset with the bit set, a doorbell in the first cycle
       after the reset ends)
     - bench passes (run metal_bench_checks)

   * - M6
     - For a reset of both domains, the rule of the fabric reset (the bit is kept) and that of the core
       reset (the bit is cleared) were both given and disagree.
     - minor
     - A reset of both domains acts on the bit as a core reset does.
     - doorbell_check (disable_reset: reads 0 after the power-up reset of both domains;
       disable_resets: a reset of both domains with the bit set)
     - bench passes (run metal_bench_checks)

   * - M7
     - With the bit set, firmware breaks the rule of case E1. It reads a row with ``C`` = 2 and
       ``S`` = 5, a doorbell stores 7, and firmware writes ``{ci = 6, pi = 5}``. The outcome with the
       check off was not given.
     - medium
     - No hardware fix. Doorbells behave as in the frozen design: the applied doorbell is undone in
       ``pi``, none is dropped, and the next doorbell stores its index as written. Firmware that cannot
       follow the rule sets the bit.
     - doorbell_check (disable_traffic: a lower-half write that breaks the rule, with doorbells behind
       and ahead of the written index after it)
     - bench passes (run metal_bench_checks)

   * - M8
     - Firmware never writes ``ci`` after set-up. With ``N`` = 8 the consumer has read entries 0 to 6
       while ``C`` is still 0. The stored index is 7, and the next doorbell, 0, is legal but dropped as
       a fill of 0. The queue stalls with work in it.
     - serious
     - The bit is the fix. With it set every doorbell is applied whatever ``C``, ``S`` and ``N`` hold.
       Firmware that cannot keep ``ci`` current sets the bit.
     - doorbell_check (disable_lagging_consumer)
     - bench passes (run metal_bench_checks)

   * - M9
     - The CSR table said that CTRL bits other than 0 read 0. Firmware written for the ECO design that
       enables the engine with 0xFFFF_FFFF turns the check off in the metal revision, and a bench that
       expects 0x1 back fails.
     - medium
     - CTRL reads ``{30'b0, CHECK_DISABLE, engine enable}`` and ignores writes of bits 31:2. Firmware
       for the ECO design must write 0 to bit 1.
     - doorbell_check (disable_reset: reset value 0, then writes of 0x1, 0x2, 0x3 and 0xFFFF_FFFF read
       back as 0x1, 0x2, 0x3 and 0x3)
     - bench passes (run metal_bench_checks)

   * - M10
     - A write of 0x3 enables the engine and sets the bit. If the bit were loaded later than engine
       enable, the first doorbells admitted would be checked against rows stored unchecked. A write of
       0x1 meant only to re-enable the engine clears the bit.
     - medium
     - Both bits are loaded at the same edge. A doorbell that sees the new engine enable reaches its
       read-modify-write stage after cycle ``u + 1``, so it sees the new bit. Every write stores both
       bits, and firmware writes the bit's intended value with each one.
     - doorbell_check (disable_resets: 0x3 after a core reset with a doorbell at once; disable_reset:
       a write of 0x1 clears bit 1)
     - bench passes (run metal_bench_checks)

   * - M11
     - With the bit set a doorbell stores ``pi`` = 9 in a queue of size 8 with ``ci`` = 0. Firmware
       clears the bit, and every later doorbell to that queue is dropped.
     - serious
     - Firmware writes the lower half of each queue in use with a ``pi`` below the size and a current
       ``ci`` before it clears the bit. No hardware fix: the check reads only the stored row, whose
       format is frozen, and the outcome for such a row is that of case E11.
     - doorbell_check (disable_traffic: the bit cleared after a past-size doorbell was applied, and the
       next doorbell dropped)
     - bench passes (run metal_bench_checks)

   * - M12
     - With the bit set, a doorbell at or above the size posts a notification with that index.
     - minor
     - No fix. The frozen design does the same, and the queue engine must accept such a notification.
     - doorbell_check (disable_traffic)
     - bench passes (run metal_bench_checks)

   * - M13
     - The bit is built from spare cells in metal only. The RTL loads it on the core clock with the
       write strobe as enable, while engine enable has a gated clock of its own. A spare flop wired to
       another enable, clock or reset loads a cycle early or late, or survives a core reset, and no
       port shows it until a doorbell fails the check beside the write.
     - serious
     - The metal netlist must be proven equal to the patched RTL, and the bench's timing step must fail
       on a bit loaded one cycle early or late.
     - make metal-eq; doorbell_check (disable_timing); faults metal_early and metal_late
     - make metal-eq EQUIVALENT (run metal_b, commit 174a45f); sign-off equiv, rtl and gatesim pass
       (metal_b); metal_early and metal_late fail (metal_bench_checks)
