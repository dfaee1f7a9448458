1 GHz grade: a test for shadow row aliases
==========================================

The 1 GHz grade ``vfe_1ghz`` runs the metal revision's RTL and bench at a 1.000 ns core clock. In run
speed_bench its mutant check caught 29 of 30. Mutant 9, ``u_shadow.u_bank[6].u_sram.address[7]`` stuck at
1 at the macro's address pin, survived every run. Run speed_mutant adds a step to the grade's bench that
loads functions sharing a row under each bank address bit, and the mutant is now caught.

Cause and fix
-------------

A shadow word of function f is row f of its bank (the interface specification, section Shadow path), so
a row address bit k stuck at either value puts functions f and f xor 2^k on one row. The fault shows only
when both functions hold different words. At 1.0 ns no run loads two such functions for bit 7, and every
read of bank 6 returned the word written.

The grade now has its own bench patch, ``speed/bench.patch``, which ``make speed-src`` applies after
``speed/design.patch``. It adds the task ``shadow_row_address_bits`` and its call at the end of
``ahb_tables``, after ``random_table_loads``, and a paragraph to the copy's top-level testbench notes. It
only adds lines, and no line of the bench, the ECO and metal patches or ``design.json`` changes. The step
picks a function whose eight neighbours one row address bit away are not loaded, and writes the
descriptors of all nine, enabled and with no dword forwarded. For each bit it writes different words over
AHB to all 32 dwords of the function and of its neighbour, which covers all eight banks and lanes. Both
are then read back over AHB and by host CfgRd0. The reference model compares every word, and a wrong one
ends the run with BENCH FAIL, the address, the word read and the word expected. The step prints each pair
before its read-back, so the log names the bit.

We kept the step inside ``ahb_tables`` rather than making a new run. A new run would need a line in the
run list of ``design.json``, which the grade changes only through ``speed/design.patch``. The step comes
after the run's other steps, and the figures come from ``workload`` and ``hazards``, which are unchanged.
In Verilator ``ahb_tables`` now ends at 71 us of simulated time against 43 us, with 3670 host requests
against 3158 and 3291 AHB transfers against 1947.

What we ran
-----------

We began on commit 92abc8f with ``speed/bench.patch`` not yet committed. Commits d9d499c to 9b6c5f5 of
other work came in during the runs, and the final bench and sign-off ran on 9b6c5f5. Those commits and
the working tree's other uncommitted changes touch only the layout flow, the compact outline, its
sign-off files and the documents. None of them is an RTL, bench, model or simulation file, and the
sign-off's hashes of the RTL and of the five bench files it lists are the same in all three runs. The
sign-off runs wrote to scratch folders under ``build/``. All commands ran from the repository root on at
most four threads:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Command
     - Result
   * - ``signoff run signoff/vfe_1ghz.toml -j 4 --only mutants``, before the patch
     - SIGNOFF PARTIAL vfe_1ghz, 1 passed, 29 of 30 with mutant 9 surviving, 190 s
   * - ``make speed-src``
     - the ECO, metal and speed patches apply, ``speed/bench.patch`` last
   * - ``make speed-bench BENCH_THREADS=4``
     - 12 of 12 pass in Verilator and 12 of 12 in the four-state simulator, 43 s with the Verilator
       build already up to date
   * - ``signoff run signoff/vfe_1ghz.toml -j 4 --only lock,design,bench,coverage,mutants``
     - SIGNOFF PARTIAL vfe_1ghz, 5 passed, in 5 min 27 s

Both simulators printed the FIGURE lines of run speed_bench: ``access_rate_pct 100.00`` in ``workload``,
and ``same_macro_write_rate_pct 50.0``, ``read_latency_cycles 5`` and ``doorbell_latency_cycles 5`` in
``hazards``. The sign-off printed::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 48 s
    PASS  bench        16 of 16 items passed, 170 s
    PASS  coverage     3 of 3 items passed, 173 s
    PASS  mutants      2 of 2 items passed, 307 s
    figures: bench_access_rate_pct=100 bench_same_macro_write_rate_pct=50 bench_read_latency_cycles=5 bench_doorbell_latency_cycles=5

Results
-------

The bench and coverage rows of the first column are from run speed_bench, and its mutant rows from the
mutant check before the patch, which drew the same 30 mutants.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure (sign-off check)
     - Before the step
     - With the step
   * - bench runs (bench)
     - 12 of 12, 10.8 s of simulation
     - 12 of 12, 19.3 s of simulation
   * - access rate / same-macro write rate, % (bench)
     - 100 / 50
     - 100 / 50
   * - read / doorbell latency, cycles (bench)
     - 5 / 5
     - 5 / 5
   * - lines (coverage)
     - 709 of 713, 99.4%
     - 709 of 713, 99.4%
   * - branches (coverage)
     - 318 of 322, 98.8%
     - 318 of 322, 98.8%
   * - mutants, all modules (mutants)
     - 29 of 30 (1 more proved equivalent)
     - 30 of 30 (1 more proved equivalent)
   * - mutants, control logic (mutants)
     - 20 of 20 (1 set aside and redrawn)
     - 20 of 20 (1 set aside and redrawn)

The machine was shared with layout runs, and the runs that the patch leaves unchanged took longer as
well. ``ahb_tables`` took 1.5 s of the total. Coverage misses the same four lines and four branches as
before.

The step fails on a stuck bit
-----------------------------

In the sign-off's mutant check ``ahb_tables`` caught mutant 9::

    shadow row address bit 7: functions 181 and 53
    BENCH FAIL ahb_tables at 47902.5 ns, core cycle 47903: no outcome the specification allows matches the outputs:
        AHB read of da98 returned 7248de91, expected 4fd459ac (bits compared ffffffff)

Address ``da98`` is dword 6 of function 181, in bank 6. The same run with ``+trace`` on the first scratch
copy below shows ``7248de91`` written to ``9a98``, the same dword of function 53, one row address bit
away.

We also ran the patched bench against two scratch copies of the grade's RTL under ``build/``, never
committed. In the first, bank 6's address has bit 7 forced to 1, as in mutant 9. In Verilator
``ahb_tables`` failed with the message above, and the other eleven runs passed. In the four-state
simulator ``ahb_tables`` failed on the bit 7 pair as well (``AHB read of f618 returned 8cc11100, expected
d7a410c9``, functions 236 and 108), and ``doorbell_check`` also failed there on the data of a completion.
In the second copy, bank 2's address has bit 3 forced to 0. ``ahb_tables`` failed on the bit 3 pair with
``AHB read of da88 returned fb626573, expected f09cd149``, and ``workload``, ``hazards`` and ``registers``
passed. The other runs were not run on that copy.

What failed or was not checked
------------------------------

- An earlier sign-off run with the same step, whose patch differed only in the wording of the notes'
  paragraph, also gave 5 passed with 30 of 30 and the same coverage. There mutant 5
  (``u_csr.u_request_sync.meta`` inverted) was recorded as hung in ``ordering`` with an empty log, where
  the other two runs recorded it as caught. Run alone with the sign-off's command, it ends with BENCH FAIL
  on the bench's watchdog at 400001 core cycles. The sign-off counts a hang as caught, and ``ordering``
  is unchanged by the patch.
- The sign-off's list of inputs holds the five bench files named in ``design.json`` but not the included
  test file that holds the step, so its input hashes are the same before and after the patch.
- The step aims at the shadow banks only. The row address bits of the descriptor, attribute and queue
  macros were not aimed at.
- The mutant draws of seeds 2 and 3, ``make speed-model``, ``bench-case`` on the copy, gate-level
  simulation and the timing and layout checks were not run.
