Fabric reset during a transfer in the core
==========================================

The bench's case ``reset_during_slow_transfer`` (run ``fabric_reset``) had not been seen to fail on a
bad input. One-change faults of the core side of the AHB crossing were tried against it, each with all
twelve runs in Verilator at the block's period of 1.176 ns:

=====================================================================  ==========================
Change                                                                 Result
=====================================================================  ==========================
acknowledge whatever ``armed`` holds (``finish && !armed`` to          all pass
``finish``)
``(state == STATE_IDLE)`` dropped from ``new_request``                 all pass
``finish && !armed`` to ``finish && !fabric_in_reset``                 all pass
``~fabric_in_reset`` dropped                                           fabric_reset fails
arm on the raw request level                                           6 runs fail
``armed`` dropped from ``new_request``                                 6 runs fail
slave: ``~acknowledge_synced`` dropped                                 all 12 fail
slave: request level cleared by the port reset                         all pass
=====================================================================  ==========================

The first three are faults of the rule that the case is there for, and no test at the ports can catch
them at this period. The rule matters only when the second transfer's request reaches the core while
the first is still running there. The first stays in the core for 4 core cycles (4.7 ns), 5 at most,
and the second request reaches the core about 25 ns after the reset falls (the 16 ns reset, the fabric
side's release, the address and data phases and the core's synchroniser).

The case was made sharper: the reset now falls 0 to 10 fabric cycles into the first transfer in steps of
one, at two phases, so that 12 of 22 rounds land with that transfer in the core (3 before), and a read of
another address goes out before the second write and must return its own value. With the core clock
slowed to 6.0 ns (``+period_ns``, outside the specification), both faults fail::

    BENCH FAIL slow_transfer at 33993.0 ns, core cycle 5666: no outcome the specification allows
    matches the outputs: AHB read of ff80 returned c7c0a746, expected 48dd5e22
    AHB transfer 549 never completed

The real RTL passes there, but fails at 6.25 ns, where the first transfer's acknowledge crosses after the
fabric side has left reset and started the next read. The 16 ns minimum reset covers this only for core
periods below about 6 ns, so at 850 MHz there is about 6 ns of margin. The slow run is recorded in the
bench's README and is not kept as a regression. The faults are kept as tests/cases/
crossing_ack_after_reset.patch and crossing_take_while_busy.patch. All twelve runs pass on the real RTL
in both simulators, with mutants 30 of 30 and 20 of 20 and coverage unchanged (commit 7c3d36b).
