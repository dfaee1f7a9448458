1 GHz grade: bench, coverage, mutants and models
================================================

Run speed_bench runs the verification of the 1 GHz grade ``vfe_1ghz`` at its core period of 1.000 ns.
The grade has the metal revision's RTL, bench and protocol models unchanged. Only its design
description differs: ``core_clk`` has a period of 1.0 ns and the flow takes the grade's functional
constraints. The bench takes ``+period_ns`` from that description's first clock, so it runs at 1.0 ns.
``fabric_clk`` stays at 2.0 ns, so the two clocks are at a 2:1 ratio.

What we ran
-----------

We ran on commit 90ba69c. The working tree also had the grade's files, not yet committed: ``speed/``,
``signoff/vfe_1ghz.toml``, ``signoff/vfe_1ghz.limits.toml``, ``signoff/vfe_1ghz_power.toml``,
``constraints/vfe_1ghz_func.sdc`` and ``constraints/vfe_1ghz_shift.sdc``, and a ``Makefile`` that
includes ``speed/speed.mk``. HEAD was ed3fa19 when the runs ended. Commits a033488 to ed3fa19 add
those files. They contain ``speed/design.patch`` and ``signoff/vfe_1ghz.toml`` as the runs read them,
and they change nothing in ``rtl/``, ``tb/``, ``model/``, ``sim/`` or the ECO and metal patches. The
bench and the sign-off runs ended before those commits. The models' copy was made before them too.
All commands ran from the repository root, on at most four threads at a time:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Command
     - Result
   * - ``make speed-src``
     - the ECO, metal and speed patches apply
   * - ``make speed-bench BENCH_THREADS=4``
     - 12 of 12 pass in Verilator and 12 of 12 in the four-state simulator, 56 s in all with the build
   * - ``signoff run signoff/vfe_1ghz.toml -j 4 --only lock,design,bench,coverage,mutants --out
       build/signoff-speed-ci``
     - SIGNOFF PARTIAL vfe_1ghz, 5 passed, in 196 s
   * - ``make speed-model``
     - 6 models and 38 variants pass, in 16.5 min

``make speed-src`` applied these patches in order: ``eco/rtl.patch``, ``eco/bench.patch``,
``eco/model.patch``, ``metal/rtl.patch``, ``metal/bench.patch``, ``metal/model.patch`` and
``speed/design.patch``. The copy has no RTL, bench or model patch of the grade. Its 17 RTL files and 5
bench files have the same SHA-256 hashes as the inputs of the metal revision's sign-off in run
signoff_8. Apart from the flow and sign-off files, the only difference from the metal copy is
``design.json``: the core clock's period and target, and the constraints file.

Bench at 1.0 ns
---------------

Each time is the wall time of one run on a shared machine. Each simulator printed the same FIGURE lines:

==================  =========  ==========  ================================================================
Run                 Verilator  Four-state  FIGURE lines (both simulators)
==================  =========  ==========  ================================================================
workload            pass 0.41  pass 1.82   access_rate_pct 100.00
hazards             pass 0.34  pass 0.65   same_macro_write_rate_pct 50.0, read_latency_cycles 5,
                                           doorbell_latency_cycles 5
ahb_tables          pass 0.70  pass 0.80
registers           pass 0.25  pass 0.50
forwarding          pass 0.46  pass 0.51
ordering            pass 0.16  pass 0.30
core_reset          pass 0.71  pass 0.73
fabric_reset        pass 0.44  pass 0.73
backpressure        pass 0.22  pass 0.64
random, seed 1      pass 2.85  pass 0.98
random, seed 2      pass 1.20  pass 1.38
doorbell_check      pass 6.30  pass 2.44
total (s)           14.04      11.48
==================  =========  ==========  ================================================================

The four figures equal those of the metal revision's bench at 1.176 ns (the top-level testbench,
section Runs). In ``hazards`` both simulators printed writes alternating banks at 100.0%, writes to one bank at 50.0%,
doorbells alternating queues at 100.0%, doorbells to one queue macro at 50.0%, and each write followed
by a read of another row of the bank at 66.3%. That last case has no rate in the specification.

The run logs do not print the period. Five things show that the runs used 1.0 ns:

- The make recipe appends ``+period_ns`` from the first clock of the copy's ``design.json``, which is
  1.0. The sign-off's run commands end in ``+period_ns=1``. Its bench check reported "period_ns is 1.0;
  the runs applied 1.0 ns" for ``core_clk`` and "period_ns is 2.0; the runs applied 2.0 ns" for
  ``fabric_clk``.
- Simulated time is shorter than in the metal revision's runs at 1.176 ns in run signoff_8.
  ``doorbell_check`` ended at 180 us against 217 us, ``ordering`` at 13 against 15 us and ``workload``
  at 27 against 28 us. Verilator printed the same times in both our bench runs and the sign-off's.
- We also ran ``workload`` with ``+trace`` in Verilator in the copy, at ``+period_ns=1.0`` and at 1.176.
  The trace numbers its lines by core cycle. At 1.0 fabric edge k is at core cycle 2k-1, so there are
  two core cycles per fabric cycle. At 1.176 the first fabric edges are at core cycles 0, 2, 4, 6, 7, 9,
  11, 12, which is 1.7 per fabric cycle.
- In ``doorbell_check`` the four-state simulator printed "fabric phase 0 ps" for all three rounds of
  ``dropped_timing`` and all six of ``disable_timing``. The bench takes the phase as the time less half
  a period, modulo the period. At 1.0 ns every fabric edge falls on a core rising edge, so the phase is
  0 ps. At 1.176 ns the phase would change from edge to edge.
- Verilator printed 500 ps in the same places. We built a three-file example in Verilator 5.046: a
  package class read ``$realtime`` as 2 ns at 2.5 ns and at 2.7 ns, in whole nanoseconds, while the
  module with ``timescale`` read the exact time. Read that way, a fabric edge at 2k + 0.5 ns gives
  (2k - 0.5) ns modulo 1 ns, which is 500 ps at every edge. This fits 1.0 ns as well, and not 1.176 ns.

Sign-off checks
---------------

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 30 s
    PASS  bench        16 of 16 items passed, 108 s
    PASS  coverage     3 of 3 items passed, 109 s
    PASS  mutants      2 of 2 items passed, 194 s
    SIGNOFF PARTIAL vfe_1ghz (not signed off): 5 passed; not run: gatesim, size, equiv, rtl, structure,
    crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners,
    parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults,
    record

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - vfe_1ghz, 1.0 ns (speed_bench)
     - vfe_metal, 1.176 ns (signoff_8)
   * - bench runs
     - 12 of 12, 10.8 s of simulation
     - 12 of 12, 12.5 s of simulation
   * - access rate / same-macro write rate (%)
     - 100 / 50
     - 100 / 50
   * - read / doorbell latency (cycles)
     - 5 / 5
     - 5 / 5
   * - coverage, lines
     - 709 of 713, 99.4%
     - 99.4%
   * - coverage, branches
     - 318 of 322, 98.8%
     - 98.8%
   * - mutants, all modules
     - 29 of 30 (1 more proved equivalent)
     - 30 of 30 (1 more proved equivalent)
   * - mutants, control logic
     - 20 of 20 (1 set aside and redrawn)
     - 20 of 20 (1 set aside and redrawn)

The metal revision's column is from its sign-off report in run signoff_8.

Coverage is the same as the metal revision's, with the same four lines and four branches missed:
``vfe_ahb_slave.sv`` lines 140 and 141 and the case at 140, ``vfe_doorbell.sv`` lines 233 and 234 and
the if at 233, and the out-of-range arms at ``vfe_tracker.sv`` lines 254 and 288. The top-level
testbench, section Mutants and coverage, explains why no input reaches them. The period changes
nothing there.

The mutant check drew the same 50 mutants as the metal revision's sign-off in run signoff_8: the same
places and changes, in the same order. The draw comes from the RTL's text, and the text is the same.
Mutant 9 is the one difference: ``u_shadow.u_bank[6].u_sram.address[7]`` stuck at 1 at the macro's
address pin. It survived all twelve runs at 1.0 ns. At 1.176 ns ``workload`` caught it with "completion
of request 246: ... data 00000000e0412ca4, expected ... 00000000c9db5d9b". The shadow banks are
addressed by function, so the mutant puts function f and function f + 128 on one row. A run can catch
it only if it loads two such functions.

The ``workload`` traces show why the result moved. At 1.176 ns the run wrote descriptors of functions
0, 59, 73, 84, 104, 117, 122, 145, 175, 187, 206, 229, 247 and 255, and 59 and 187 share a row under the
mutant. At 1.0 ns it wrote 0, 11, 45, 54, 66, 89, 105, 110, 125, 138, 157, 235, 250, 251 and 255, and no
two of these share a row. The test draws its random numbers from the generator that the port drivers
also use in every core cycle, for example to fill the idle request port. The power-up reset is timed in
fabric cycles, so a different number of core cycles passes before the set-up at each period, and the
same seed gives another choice of functions. The traffic differs in the same way. ``workload`` dropped
487 doorbells in its sustained window at 1.0 ns against 540 at 1.176 ns, with 1026 AHB transfers
against 1024. The RTL is unchanged. The mutant is a row alias that no run at this period reaches, and
the result still meets the bar of 26 of 30.

Protocol models
---------------

The models have no clock period, so the grade's models are the metal revision's models unchanged. The
copy's ``model/`` holds the metal revision's files, with ``eco/model.patch`` and ``metal/model.patch``
applied, and the grade adds no model patch. ``make speed-model`` printed:

========================  ==========  ==============  ======
Run                       States      Rules fired     Time
========================  ==========  ==============  ======
messages-replies          9,510,848   54,037,344      65 s
messages-handshake        3,716,820   21,992,068      95 s
messages-replies-drain    5,091,360   18,589,688      108 s
messages-handshake-drain  2,041,758   8,254,829       21 s
pipeline-banks            662,387     2,576,374       18 s
pipeline-serial           3,282,640   20,522,640      108 s
========================  ==========  ==============  ======

All six pass with the state counts of the metal revision (the protocol models, section Metal revision:
index check off). All 38 variants stop with their own errors as required, including
``flip-posted-order``, ``flip-disable-bit``, ``flip-disable-bit-queue`` and ``flip-disable-late``.

Cases at 1.0 ns
---------------

The table maps each case of the design review, section Speed grade at 1 GHz, to the run and the part of
it that exercises the case, with the crossing at the 2:1 ratio (case S4) and the rates (case S1). Only ``doorbell_check``
takes ``+step=NAME``. The other runs take only ``+test=NAME`` and run their parts in order, so a part
is named by its task or its comment in the bench. Each run passed at 1.0 ns in both simulators (table
above).

.. list-table::
   :header-rows: 1
   :widths: 20 48 32

   * - Case
     - Run and part
     - What it leaves open
   * - \(a) a ready dropped in the cycle of a prefetch, random ready on every output
     - ``+test=backpressure``: random ready on every output, four rounds of 800 requests at 20 to 90%,
       then everything at once at 50%. ``+test=ordering``: random interleaving with random readies on
       both ports. ``+test=random +seed=1`` and ``+seed=2``.
     - No step aims at the cycle of the outbound read-ahead, and no run counts how often ready fell in
       it. The case is reached by chance only.
   * - \(b) posted order: a notification behind mailbox messages held by ``mbox_out_ready`` low
     - ``+test=ordering``, first part: 40 mailbox writes with ``mbox_out_ready`` held low, then a
       doorbell whose notification must wait for them. Later parts hold either port.
       ``+test=hazards``: doorbells alternating with mailbox writes at one per cycle.
     - A message presented one cycle after the edge that takes its last earlier notification is
       allowed by the specification, so no check tells it from the RTL (the top-level testbench,
       section Further draws).
   * - \(c) a serialising AHB write to the descriptor or attribute macros during sustained traffic
     - ``+test=ahb_tables``: ``table_writes_under_traffic`` (descriptor and attribute writes of
       function 7 amid 3000 requests) and ``descriptor_write_in_desc_and_issue`` (requests waiting in
       DESC and ISSUE behind a full tracker). ``+test=random`` seeds 1 and 2: descriptor and attribute
       writes amid traffic.
     - The traffic has 10% gaps in ``ahb_tables`` and 0 to 40% in ``random``. No table write falls in
       the one-per-cycle window of ``workload``.
   * - \(d) and (e) each reset alone in mid-traffic, with an access in the first cycle after it ends
     - Core reset: ``+test=core_reset``, ten resets amid traffic. Requests sent during the reset are
       taken in the first cycle that ``host_req_ready`` is high, and an AHB write and a CTRL read are
       posted in the first fabric cycle after the reset. Fabric reset: ``+test=fabric_reset``, twelve
       rounds with a 120-request stream beside the AHB transfers and an AHB write and read posted in the
       first cycle after the reset, then five resets amid 800 requests. Both resets:
       ``+test=doorbell_check +step=dropped_across_resets`` and ``+step=disable_resets`` (a read in the
       first fabric cycle, a doorbell in the first core cycle).
     - In the twelve fabric-reset rounds the bench does not report whether the stream was still
       running when each reset fell. A core reset lasts at least 16 core cycles at 1.0 ns, against 14
       at 1.176 ns.
   * - S4, the AHB crossing at the 2:1 clock ratio
     - Every run that makes AHB transfers, at 2.0 and 1.0 ns. ``+test=doorbell_check
       +step=dropped_timing`` and ``+step=disable_timing`` sweep a doorbell one core cycle at a time
       against a transfer.
     - Both clocks start at 0.5 ns, so at 2:1 every fabric edge falls on a core rising edge. The runs
       try that one alignment only, and the bench has no plusarg to move the fabric clock. The three
       phases of ``dropped_timing`` and ``disable_timing`` were one phase in every round. No run
       covers another alignment at 2:1.
   * - S1, alternating-bank writes at 100%, same-bank writes at 50%
     - ``+test=hazards``: ``writes alternating banks`` (100.0%, checked to within 0.05) and ``writes to
       one bank`` (50.0%, the figure same_macro_write_rate_pct). Also ``+test=doorbell_check
       +step=drop_bursts``, with dropped doorbells at 100.0% alternating queues and 50.0% to one queue
       macro.
     - Nothing.

The zero-delay bench does not check the crossing's timing bound at the 2:1 ratio. That belongs to the
sign-off's timing and crossing checks, which this run did not run. Case (f), scan shift, is the
sign-off's and the project's scan check, not the bench's.

What was not run
----------------

- Of the sign-off, only lock, design, bench, coverage and mutants ran. Gate-level simulation, timing,
  crossings and the layout checks did not.
- The bench's failing cases on the grade's copy: ``bench-case`` and the metal revision's fault cases.
- The mutant draws of seeds 2 and 3, and ``+test=slow_transfer``.
- No run aims a ready's fall at the outbound read-ahead cycle, places a serialising table write in
  one-per-cycle traffic, or moves the fabric clock's phase against the core clock at 2:1.
