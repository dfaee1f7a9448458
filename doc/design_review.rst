Norquay-VFE design review
=========================

The plan of Norquay-VFE was reviewed against the requirements by reading only, before any design work.
The review worked concrete cases through the plan step by step: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own
hazards. Only faults that could be shown with a failing case were kept. Findings R1 to R13 come from that
review. Cases C1 to C5 were found later by reading the revised plan, with nothing run, and were reviewed
in the same way because they change the architecture. Cases M1 to M13 of the metal revision were found
by reading too and have not been run. Findings S1 to S8 of the 1 GHz grade, in the last section, come
from a review of its plan.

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

Speed grade at 1 GHz
--------------------

The 1 GHz grade runs the metal revision's RTL at a core period of 1.000 ns (the plan, section Speed
grade at 1 GHz). Its plan was reviewed by reading, after the released layout had been timed at 1.000
ns (run speed_released_1ghz), after the first layout speed_a and the placement of speed_b, and before
speed_b was routed and signed off. Findings S1 to S8 come from that review. Cases (a) to (f)
were worked through the unchanged RTL at the new period in the same way and showed no fault, and they
are kept as checks of the grade. No RTL change came of the review, and no target was eased.

Results name their runs: speed_released_1ghz, the layouts speed_a and speed_b, speed_b_signoff (the
grade's whole sign-off on speed_b, with ``make speed-checks``, run after the review), and speed_bench
(the testbench at 1.000 ns in both simulators, with coverage, mutants and the protocol models). The bench
runs of the grade are those of the metal revision's bench, in which ``doorbell_check`` takes the place of
the third random seed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 31 14 8

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - S1
     - Registering the macros' read data, to give the RMW cycle more than its 670 ps, puts each write two
       edges after its read. Writes alternating between banks 4 and 5, or doorbells alternating between
       queues 0 and 1, then issue in slots 0, 1, 3, 4, 6, 7, which is 67% against one per cycle (case
       R2).
     - serious
     - None needed in the RTL. The grade keeps the released one-cycle read-modify-write, and its layout
       closes the class. On the released layout the queue macros' write data missed by at most 16.5 ps
       and the banks' write data did not fail.
     - speed_released_1ghz, speed_a, speed_b; hazards, workload (speed_bench)
     - speed_released_1ghz: 17 endpoints, worst -16.5 ps; speed_b: macro to macro +82.9 ps, register to
       macro over 100 ps; speed_bench: alternating banks and queues 100%, one bank 50%, both simulators

   * - S2
     - "Every input lands on a flop" cannot keep the output protocol. With a registered ready the port
       register learns of a take one cycle late, so it presents the taken beat again, or it loses a beat
       when it loads the next one and ready has fallen (case R1).
     - serious
     - No RTL change. The ready inputs keep driving the output register's load select and the released
       logic in the same cycle, and the grade's layout closes those paths. No registered take is
       introduced.
     - speed_released_1ghz, speed_a, speed_b; backpressure, ordering, random (speed_bench)
     - speed_released_1ghz: ``mbox_out_ready`` 11 endpoints, worst -69.2 ps, ``mbox_in_valid`` 6,
       worst -53.1 ps; speed_a: -4.9 ps hold at two FIFO read enables; speed_b_signoff: setup +21.7 ps
       (``mbox_out_ready`` to the outbound skid gate's enable), hold +5.7 ps; speed_bench:
       backpressure, ordering and random pass in both simulators

   * - S3
     - The locked bench checks a latency of exactly 5 cycles and takes its core period from the design
       description's first clock. Without a change it runs the grade at 1.176 ns and passes whatever
       the block does at 1.000 ns.
     - serious
     - The grade's design description gives ``core_clk`` a period of 1.0 ns, so the bench runs at 1.000
       ns. The bench itself is not changed.
     - speed_bench; sign-off bench, coverage and mutants (speed_b_signoff)
     - speed_bench: twelve runs pass at 1.000 ns in both simulators, read and doorbell latency 5
       cycles, access rate 100%, same-macro write rate 50%; the sign-off's bench check reads the runs
       at 1.0 ns

   * - S4
     - The released constraints bound every crossing and each reset pin to 1.0 ns, the grade's core
       period. A request level is seen by the core at least one core period after it toggles, so the
       holding registers' data would have settled 0 ps, less setup and uncertainty, before that edge.
     - serious
     - The bound is 0.8 ns (``set_max_delay`` with ``-ignore_clock_latency`` and a hold-only false
       path), which leaves 200 ps less setup and uncertainty (the interface specification, section
       Crossings at the 2:1 ratio).
     - sign-off timing and crossings (speed_b_signoff); every AHB run (speed_bench)
     - speed_b_signoff: crossings 6 of 6, constrained 19 of 19 with every crossing bounded at 0.8 ns,
       slack in both modes passed; speed_bench passes, with every fabric edge on a core edge (one
       alignment only, run record 1 GHz grade: bench)

   * - S5
     - The floorplan check held every design to 52% within one point, and the grade stated no figure of
       its own. In the released die, about 500 um2 of added flops or upsized cells take the start to
       53.3%, and the check would fail a grade whose die is fixed.
     - serious
     - The plan states the grade's figure, 52.04%, and the check holds the grade to it within one point.
       A failing case holds the grade's placed database to 53.3% and must fail on the utilisation alone.
     - ``make speed-check-floorplan``, ``make speed-check-floorplan-case`` (project checks of speed_b)
     - speed_b: 52.04% against the stated 52.04%, passed; the case at 53.3% fails on the utilisation
       alone

   * - S6
     - Drop-in was held by the die area alone. A layout with a pin moved, the south-edge order changed
       or the outline turned, at the same area, passes that goal and does not fit the released slot.
     - minor
     - A frozen table in the grade's sign-off configuration keeps ports, pins, pin order and outline
       against the released final layout.
     - sign-off frozen check (speed_a, speed_b_signoff)
     - speed_a and speed_b_signoff: ports, pins, pin order and outline, 0 changes each

   * - S7
     - The slack of ``mbox_out_ready`` at the outbound pointer gate's enable rested on the plan's
       estimate (446 ps to the FIFO read pins at 850 MHz). A clock gate's clock arrives ahead of its
       flops' clock, so the enable has less time than a flop behind it, and the estimate did not show
       that.
     - minor
     - The estimate is replaced by the first timing at 1.000 ns on the released layout.
     - speed_released_1ghz, speed_a
     - speed_released_1ghz: -50.5 ps at the outbound port register's gate enable (its clock about 100
       ps ahead), -40.6 ps at the FIFO read enables; speed_a: +35.1 ps, worst at the outbound count
       gate's enable

   * - S8
     - Macros moved to shorten the RMW wires can lose the VDD or the VSS strap over them, most easily a
       FIFO 8.36 um wide (case R13).
     - minor
     - The macros are not moved. The grade uses the released floorplan script unchanged, so each macro
       keeps a strap of each net.
     - sign-off grid and macros checks (speed_b_signoff); floorplan check
     - speed_b_signoff: grid and macros passed; floorplan check: 0 macros without both a VDD and a VSS
       strap; static drop 2.65% VDD, 2.41% VSS

   * - \(a)
     - ``mbox_out_ready`` falls in the cycle in which the outbound FIFO is read ahead for the port. A
       read taken on a registered ready would drop the returned row or present a beat twice.
     - none
     - No fault. Ready still selects in the same cycle, and the skid register catches the row.
     - backpressure (random ready on every output, everything at once), ordering (random readies on
       both ports), random; no step aims at that cycle
     - speed_bench: pass in both simulators; the cycle is reached by chance only

   * - \(b)
     - Posted order with a registered take. A message whose last earlier notification is taken at an
       edge would be presented one cycle after that edge. Order is kept and the specification allows
       it, so no check can fail it (the top-level testbench, section Further draws).
     - none
     - No fault. No registered take is introduced (case S2), and a message may still follow the last
       earlier notification at the edge that takes it.
     - ordering; hazards (doorbells alternating with mailbox writes at one per cycle)
     - speed_bench: pass in both simulators

   * - \(c)
     - A serialising AHB write of ``u_desc`` or an attribute macro in sustained traffic. At the 2:1
       ratio each fabric cycle of the transfer is two core cycles, against 1.7, so more host requests
       fall within its window.
     - none
     - No fault. Intake stops, the stages past ISSUE drain and the requests in DESC and ISSUE read their
       descriptors again, all counted in core cycles as before. The scoreboard places the write
       anywhere in its window.
     - ahb_tables (``table_writes_under_traffic``, ``descriptor_write_in_desc_and_issue``), random
     - speed_bench: pass in both simulators; no table write falls in one-per-cycle traffic

   * - \(d)
     - A core reset alone in mid-traffic, with a request and an AHB transfer in the first cycle after it
       ends. A reset held for the minimum 16 ns lasts 16 core cycles, against about 14 at 850 MHz.
     - none
     - No fault. The reset rules are counted in core edges and the hold time in fabric cycles, and the
       bench holds each reset for at least 16 ns whatever the period.
     - core_reset (ten core resets in traffic, the first request and transfer after each);
       doorbell_check (``dropped_across_resets``, ``disable_resets``)
     - speed_bench: pass in both simulators

   * - \(e)
     - A fabric reset alone in mid-traffic, with an AHB transfer in the first cycle after it ends.
     - none
     - No fault. The fabric domain keeps its period. A one-change fault of the fabric-reset rule could
       not be seen at the ports at 1.176 ns, and the shorter core period takes the case further from the
       periods of about 6 ns at which it can (the top-level testbench, section Fabric reset during a
       transfer in the core).
     - fabric_reset (twelve rounds, a transfer in the first cycle after each reset); doorbell_check
       (``dropped_across_resets``, ``disable_resets``)
     - speed_bench: pass in both simulators; the bench does not report whether traffic was still
       running at each fabric reset

   * - \(f)
     - Scan shift through the grade's new registers.
     - none
     - No fault. There are none. The chains are those that the released flow stitches on this netlist,
       with core and fabric flops in separate chains.
     - the project's scan check (``make speed-checks``); shift timing (speed_b_signoff)
     - speed_b: SCAN PASS, 16 chains shifted in 549 cycles; speed_b_signoff: shift setup +538.4 ps,
       hold passed

Compact outline
---------------

The compact outline puts the metal revision into a die of 258.66 x 129.33 um at 65% starting
utilisation (the plan, section Compact outline). Its plan was reviewed by reading at the limits of
width, height, row density and the power grid. Findings C1 to C6 were read against the released
floorplan script, the placement and clock-tree stages and their run records. Cases C7 to C10 were found
in the derivative's own first runs. The plan's section and this review were written after the first
trial layout (run compact_a), which was routed through to a final database before either existed, and
before the runs that decided the floorplan (compact_b onward). No requirement was eased.

Results name their runs: compact_a, compact_b and compact_c (the first three layouts of the derivative,
each to global route or further), and the sign-off runs named in the table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 31 14 8

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - C1
     - Moving a macro pair out of the band frees no width. A pair of 84 um columns standing on the port
       band needs more height than the 40.9 um of rows under the band, so a moved pair stands beside the
       band and five pairs, a joint and the moved pair take 258.6 um again. Keeping 8 um channels and
       2 um joints needs 479 rows, beyond the locked die.
     - serious
     - All six pairs stay in the band, and the width comes from the pair pitch: 7 um channels with
       2 um joints (252.64 um), chosen over 8 um channels with 1 um joints (253.64 um) by pin access
       and channel overflow.
     - the plan's fit table; the floorplan run's band width and the check's overlap and facing items;
       global-route overflow
     - compact_a: band 252.64 of 254.34 um, queue pair in the band; global route without overflow in
       compact_a, compact_b and compact_c

   * - C2
     - The strip under the bank mouths packs. With the port band kept for port registers, the rest of
       the cells go into about 6,000 um2 of rows at about 72%, where the released bank band overflowed
       at 65 to 78% local density.
     - serious
     - The port band is open to every unit, and the density plan is stated per region with the strip's
       cap and the spread target derived for this outline (the plan, section Row area and density).
     - the floorplan stage's row area; ``make compact-density`` on the placed, clock-tree and
       global-route databases; global-route overflow
     - compact_a: 9,730.3 um2 of free rows, 48.1% full at global route, no overflow; compact_c: 49.0%
       at global route, strip 37.5%, port band 61.4%, no overflow

   * - C3
     - A FIFO pair under the queue channel's mouth blocks the queue macros' 556 pins, leaves the
       doorbell engine a 15 x 26 um slot, puts the queue clock buffers in a halo and pushes the ECO
       reserve into the port band.
     - serious
     - No macro stands under a channel's mouth. Each FIFO pair stands under a joint of the band, a
       halo or more clear of both neighbouring mouths, and the reserves and clock buffers stand on
       rows inside the core.
     - the clearance under each mouth printed by the floorplan run; global-route overflow; setup at SS
       from the queue read data through the index check to the queue write data
     - compact_a: six mouths with 40.9 um of clear rows, FIFO pairs 5.7 and 6.0 um clear of the
       mouths beside them, queue clock buffers at y 41.7 um on rows; compact_c_signoff: setup +98.1 ps
       at SS; the five worst core paths in its report start at ready and valid inputs, none at the
       queue macros

   * - C4
     - Feed points every 40 um from 20 um off each strap's south end leave the north 27 um of every
       127 um strap unfed, about 1.85 times the drop of a segment fed from both ends.
     - minor
     - Feed points centred on each strap, three at 23.6 um from either end.
     - the sign-off's grid and drop checks, with the worst points
     - compact_c_signoff: drop 1.84% on VDD and 1.66% on VSS, worst at the inbound FIFOs; 1.21% in the
       band, 0.91% at the queue macros on its north edge

   * - C5
     - A notification queue moved south of the queue pair at the east end lengthens the paths from
       ``db_notify_ready`` and ``mbox_out_ready`` from about 57 um of wire to 85 to 90 um.
     - minor
     - The notification queue stays behind its own pins.
     - the paths from each ready input in the run record
     - compact_c: ``db_notify_ready`` +151.4 ps and ``mbox_out_ready`` +93.9 ps to the slot count in the
       flow's timer (+98.1 ps at sign-off), ``host_cpl_ready`` +95.2 ps

   * - C6
     - The released script's 14 um end-channel test moves the queue pair out of a band whose end gap is
       1.7 um.
     - minor
     - The derivative's floorplan sets its own pitch and has no end channel.
     - the floorplan run's printed band width and queue pair place
     - compact_a: "1.70 um spare at the east end, queue pair in the band"

   * - C7
     - Each FIFO stands within two halos of the band, and the released clock-tree stage puts a macro's
       clock buffer 2.3 um above the macro at its channel's north end, inside both halos. Legalisation
       moves it off and the FIFO's clock comes late.
     - serious
     - A FIFO within two halos of the band gets its buffer at the south end of its channel, on rows.
     - the clock-tree log's buffer places; hold at the FIFOs' inputs at FF
     - compact_a: FIFO buffers at y 43.5 um, the FIFO clock 12 ps after its source flops', hold -8.2
       ps on 8 write-data endpoints (sign-off signoff_compact_a); compact_c: buffers at y 10.6 um

   * - C8
     - The doorbell engine's ECO reserve lands in the mailbox-out FIFO pair, and the released rule moves
       it south of the macro, which here puts it below the core.
     - serious
     - Where the rows south of the macro are too shallow the reserve moves east of the macro instead.
     - the detailed-placement stage's reserve report
     - compact_a: stopped on a blockage at y -0.07 um before the fix, then the reserve at (189.5, 30.8)
       um, 93% free

   * - C9
     - The strip's cap is taken for the density it leaves, but the placer fills a capped bin to about
       the cap times its target. At 45% under 0.60 the strip ends at 23% and the port band at 62%, where
       hold repair finds no room for its buffers (363 fixes reported as packed) and 33 endpoints stay
       below zero at global route.
     - serious
     - The cap is derived from the product: 75% under the target of 0.60.
     - ``make compact-density`` after the tree and at global route; hold at global route
     - compact_a: strip 23.0%, port band 61.7%, hold -9.1 ps on 33 endpoints at global route;
       compact_c: strip 36.6%, port band 56.9% after the tree, hold +2.6 ps at global route

   * - C10
     - A lower spread target of 0.55, tried to give hold repair more room, spreads the placement
       further and lengthens the wires from the inbound FIFO's head register, which stands behind a
       clock gate with 167 ps more clock insertion, to the tracker's reply gate enable.
     - serious
     - The spread stays at 0.60.
     - setup at global route
     - compact_b: -64.8 ps at ``u_tracker.u_reply_gate.u_icg/ENA``; compact_c: +69.3 ps worst

Low-power revision
------------------

The low-power revision clocks every SRAM macro but the descriptor through its own gate (the plan, section
Low-power revision). Its plan was reviewed by reading the revision's RTL patch, the clock-tree stage's
SRAM clock buffers with the revision's setting, the metal revision's RTL and macro models, the
per-instance power and activity of run signoff_10 and the slack of each macro select on that run's final
database. Findings L1 to L5 come from that review. Cases L6 to L11 were worked through the revision's RTL
in the same way and are kept as checks of the revision. The review was written before the revision's
first routed layout, and the last column was filled in from the runs that followed. No target was
eased.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 31 14 8

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - L1
     - A gate cell (ICGx1) driving the macro clock net directly sees 86 um of wide-rule wire and a 25 fF
       pin, about 40 fF against its 46 fF maximum. Its rise is about 400 ps at TT and 650 ps at SS,
       against a clock-pin slew limit of 60 ps.
     - serious
     - The gate sits ahead of the macro's released BUFx12f channel buffer, on rows beside it at the
       channel's open end, and the buffer drives the channel net.
     - clock-pin slew of every macro at sign-off; clock-gating setup of each gate at placement, global
       route and sign-off
     - open: register clock pins 27.1 ps at TT (run lp_b_signoff), but five bank clock pins 64.2 to
       74.5 ps at TT, as in the metal revision (61.4 to 75.7 ps, run macro_slew); gating setup +244.3
       ps placed, +163.2 ps at global route, +216.4 ps final (run lp_b)
   * - L2
     - An equivalence proof of the revision against the metal revision's RTL cannot be set up. The
       equivalence checker compares macros at their pins, clock pins included, and cannot drop a compared
       point. With the clock pins cut, the macro outputs become free cut points in both designs, and a
       bank gate shut in the write cycle of a read-modify-write passes. The sign-off's mutant draw may
       also class a mutant that reaches only a macro clock pin as harmless.
     - serious
     - The final netlist is proven against the revision's own RTL. Select within enable is an assertion
       in every gated wrapper, proven by k-induction with the macros and the gate cell as black boxes.
       One fault patch per macro group narrows its enable and must fail both the proof and the bench.
     - property proof (``make lp-proof``); failing cases (``make lp-proof-cases``); bench on each fault
       patch (``make lp-fault-cases``); ``make lp-eq``
     - met: 38 of 38 proven, every fault patch fails the proof and its bench, netlist equivalent to the
       revision's RTL (runs lp_proof, lp_b_signoff)

   * - L3
     - With SE on ``scan_en`` every macro gate is open in shift, because the ICG's latch loads ENA or
       SE. The macros are then clocked in every shift cycle and written from shifting flops.
     - minor
     - None in the RTL. SE stays on ``scan_en`` as for every gate of the block, and firmware reloads the
       tables after scan as in the released design, whose macros were clocked in every cycle.
     - scan shift simulation through every chain (project checks); shift timing at 10 ns at sign-off
     - met: 16 chains in 549 shift cycles; shift setup +684.8 ps, hold +5.1 ps (run lp_b_signoff)

   * - L4
     - The released clock-tree stage disconnects every ``clk``, ``rclk`` and ``wclk`` pin and hangs it
       on a new buffer on ``core_clk``. On the revision's netlist that bypasses every gate without an
       error, and the block works at full power.
     - minor
     - The revision's clock-tree setting ``macro_clock_gates`` keeps each gate ahead of its own buffer.
       The released five designs do not set it and are built byte-identical.
     - ``make lp-check-gates`` on the final layout, with ``make lp-check-gates-case`` failing; the five
       released databases compared at the next sign-off
     - met: 22 of 22 gated pins through their own gate, case found (run lp_b); released five byte-identical
       (run lp_cts_regression)

   * - L5
     - The attribute macros are selected in 4.4% of the workload's cycles each and save about 4.2 to 4.4
       mW, not 2 mW. The descriptor's select is the speculative read of the intake head, 26.6% on the
       workload and almost every cycle at full rate. A gate on it saves at most 1.7 mW on the workload,
       nothing at full rate, and adds a gating check on the intake head's path.
     - minor
     - The descriptor stays ungated on its released buffer. The attribute macros are gated with an
       enable equal to the select.
     - per-instance power table of the first sign-off against the plan's estimate
     - met: attribute clock pins 4.58 to 0.20 mW, descriptor 2.29 mW unchanged (run lp_b_signoff)

   * - L6
     - A core reset alone in mid-traffic, with a request in the first cycle with ``host_req_ready`` high
       and an AHB transfer in the first cycle after the reset ends. The enables come from registers that
       the reset clears (RMW valid and write flags, FIFO pointers, pending, skid and port or head
       registers). If one of them came out of reset a cycle late, the first access would find its gate
       closed.
     - serious
     - None needed. Each enable holds its select in the same cycle, registers and issue candidate alike,
       and the FIFOs' pointers are equal after reset, so no read is due. The property holds in every
       cycle, reset included.
     - core_reset (ten core resets in traffic, the first request and transfer after each, every table
       row read back); property proof
     - passed on the RTL and the netlist (run lp_b_signoff)

   * - L7
     - A fabric reset alone in mid-traffic, with an AHB transfer in the first cycle after it ends. A table
       access that fires from a transfer held across the reset must find its macro's gate open.
     - minor
     - None needed. Table accesses enter through the same issue candidate as host requests, and the core
       domain is not reset.
     - fabric_reset (twelve rounds, a transfer in the first cycle after each reset); property proof
     - passed on the RTL and the netlist (run lp_b_signoff)

   * - L8
     - Table writes over AHB in traffic. Attribute, bank and queue rows are written through the table path
       while host traffic runs, and a table write's read-modify-write must clock its macro in the read
       and in the write cycle.
     - serious
     - None needed. A table write is a candidate like a host write, so its read cycle raises ``start``
       and the bank or queue hit, and its write-back raises the write term of the enable.
     - ahb_tables (``table_writes_under_traffic``, ``pending_across_read_modify_write``), random; property
       proof; bank, queue and attribute fault patches
     - passed on the RTL and the netlist (run lp_b_signoff)

   * - L9
     - A read-modify-write with the write bypass taken. The bank or queue enable leaves out the bypass
       compare, so the macro is clocked with its select low in that cycle.
     - minor
     - None needed. A macro clocked with its select low keeps its rows and read data, and the bank mux and
       queue row update mask the read data with ``rmw_read_select`` after a bypass.
     - hazards (successive writes to one bank or queue, one word over and over); bank and queue fault
       patches on the proof and bench
     - passed; the bank fault patch fails hazards (runs lp_b_signoff, lp_proof)

   * - L10
     - The outbound FIFO fills and empties with ``mbox_out_ready`` toggling. Its read select depends on
       the take in the same cycle, and the read enable leaves the take out, so the read clock runs while a
       message could be read and the select decides.
     - serious
     - None needed. The enable (stored and held <= 2) covers the select, and the skid register loads the
       read data in the cycle after the read. ``mbox_out_ready`` stays off every gate's enable.
     - backpressure (random ready on every output), ordering (random readies on both ports), random;
       property proof; FIFO read fault patch; clock-gating setup at the read gates
     - passed; the FIFO read fault patch fails backpressure (runs lp_b_signoff, lp_proof)

   * - L11
     - The inbound FIFO fills and empties with ``mbox_in_ready`` falling and head pops in the same cycles.
       The read select depends on the head pop, which the enable leaves out.
     - serious
     - None needed. The enable (stored and held <= 2) covers the select, and the write enable is
       ``in_valid``, a register, equal to the select.
     - backpressure (random gaps on the inbound port, held replies filling the inbound FIFO), random;
       property proof; FIFO read and write fault patches
     - passed; the FIFO write fault patch fails forwarding (runs lp_b_signoff, lp_proof)

Clock respin
------------

The respin's structure (the plan, section Clock respin) was read against the project's floorplan and
clock-tree scripts, the kit's macro views and technology, and run records macro_slew, lp_c and
hold_classes, by reading only, before the first routed layout of the change. Cases K1 to K4 are serious
and K5 to K7 minor; each was carried into the plan. The last column is filled in from the runs that
followed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 31 14 8

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - K1
     - A window opened at the north end of a bank channel has no row, since the tap stage drops row
       segments under 14 um, and a row added there has no tap. The floorplan check fails a channel under
       14 um that is not fully blocked or holds a cell. Opened from global placement on, the window fills
       with the drivers and hold buffers of the 22 address and control pins beside it before the clock
       buffer arrives.
     - serious
     - The closed-end driver is a floorplan change in every design: a row segment per window, added
       after the tap stage, with a tap at each end and fillers, fed from the M9 strap pair over the
       channel; the driver fixed from the floorplan on, before the tree; the blockage kept over the rest
       of the channel; the floorplan check's channel rule amended to allow exactly these cells.
     - floorplan check and its window case; the sign-off's placement check
     - passed: floorplan check 9 channels, 6 windows with 12 drivers in every design, and the window
       case found (runs clock_respin, ci_97e72f9); the sign-off's placement check in all six (signoff_13).
       The ECO stages left the drivers placed, not fixed, until the change now in commit 0747e7b (run signoff_12)
   * - K2
     - A wide run on M6 runs against M6's direction and breaks the deck's length rule, and on M7 at three
       or four times the width no via lands, since the kit's vias fit M7 of the default width or of 0.16,
       0.288, 0.416 and 0.544 um only. The router then narrows the run at both ends, as in layout lp_c
       (73.5 ps).
     - serious
     - The wide run is not the chosen structure; were it taken, M7 only at 0.288 or 0.16 um with the
       matching via, narrowed only in the stub at the M4 pin, checked first by the kit's deck and the
       router on one bank.
     - the macro clock-pin check on every final database
     - not taken: the closed-end driver brought every pin to 47.7 ps or less at its first layout (run
       clock_respin), so no wide run was laid
   * - K3
     - In the low-power revision one closed-end buffer per facing pair would join two gated clocks, so
       bank 3 would miss its edges when only its own enable is high, and the bench and the equivalence
       proof would fail; with one buffer per pin, the gate check would find the pin driven by a buffer
       whose input is not the gate.
     - serious
     - One driver per pin, each gate at the open end ahead of its channel buffer, and the gate check
       walks through the closed-end driver; the gating setup is read again.
     - gate check and its shared-driver case; bench and equivalence of the revision; gating setup
     - passed: gate check 22 of 22 gated pins, 12 through a closed-end driver, and the shared-driver case
       found; gating setup +241.7 ps placed, +178.7 ps at global route, +236.0 ps final (run
       clock_respin); the revision's bench in its sign-off and ``make lp-eq`` (signoff_13)
   * - K4
     - Any re-routed clock changes the abstract's obstructions on M1 to M9, so no abstract can stay
       byte-identical and the sign-off's rebuilt check fails in all six designs until the views are
       committed again.
     - serious
     - The abstracts keep size, pins, pin shapes and south pin order equal to release 1.5's, compared
       with a committed summary of release 1.5's abstracts; abstracts and models are committed again;
       the integration notes say that only the obstructions changed.
     - views comparison against release 1.5 and its failing case; the sign-off's rebuilt check
     - passed: views comparison of all six against release 1.5, four cases found (runs clock_respin,
       signoff_13, ci_97e72f9); the rebuilt check in all six (signoff_13)
   * - K5
     - The first reading said 64 to 76 ps in five designs; run macro_slew reads 61.4 to 75.7 ps in the
       metal revision, and banks 0, 1, 6 and 7 read 54 to 61 ps, since legalisation moved their channel
       buffers off the mouth.
     - minor
     - Figures corrected in the plan; the 86 um cause fits banks 2 to 5.
     - the macro clock-pin check reports each pin
     - corrected
   * - K6
     - A wide run laid only at routing, after the global-route hold repair, makes the bank clocks arrive
       about 18 ps earlier than the tree and that repair assumed, the mismatch that run hold_classes
       removed.
     - minor
     - With the closed-end driver the structure exists from the floorplan on, so every stage's estimate
       and extraction sees it.
     - hold buffers by class; hold at the SRAM inputs at global route against the routed reading
     - passed: SRAM-input hold of the low-power revision +16.9 ps at global route and +12.2 ps routed;
       hold buffers by class read in run clock_respin
   * - K7
     - A window kept clear of all address and control pins cannot give a few um of pin net, since the
       clock pin is the top pin of the group, above ``we_in`` and ``ce_in``.
     - minor
     - The window row lies between the address pins (up to 80.4 um) and ``we_in`` (83.0 um), 1 um under
       the clock pin; the floorplan stage stops if any other signal pin of the two macros lies beside
       the row.
     - pin access of ``we_in``, ``ce_in`` and the address pins: detailed routing with no violations
     - passed: detailed routing left no violation in any design (run clock_respin); the sign-off's
       routing check in all six (signoff_13)
