ECO bench: the firmware race and the drop count's cycle
=======================================================

The ECO bench had no test of the race of design review case E1, and its README listed two blind spots:
it could not tell a clear that beats a drop in its cycle from a clear one cycle later, and it checked
the count's timing after a drop only when the block was quiet. Two steps were added to ``doorbell_check``,
so the sign-off still takes twelve runs, and each was tried on bad inputs. The bench's README gives the steps
in full (sections Doorbell index check, Showing that the checks fail and Known weaknesses).

What was added
--------------

=====================  ==========================================================================
Step                   Checks
=====================  ==========================================================================
``firmware_race``      Firmware reads a queue row, a doorbell is applied, and firmware writes the
                       lower half with the producer index it read and a consumer index no further
                       along. The row must hold the written index, a doorbell behind it is dropped,
                       one behind the true index but not behind the written one is applied, and one
                       ahead of the true index is applied. Twelve rounds, the review's case first.
``dropped_timing``     A doorbell swept over 10 core cycles against a CSR transfer that starts at a
                       fabric edge of one clock phase, amid 19 other requests, at three phases. An
                       applied doorbell against a read of DOORBELLS gives the reference. A dropped
                       one must give the same counts against a read of DROPPED_DOORBELLS and the
                       complement after a clearing write.
=====================  ==========================================================================

The ports show neither the core cycle of a transfer nor the doorbell's read-modify-write stage, so the
second step measures both against DOORBELLS, which the specification ties to the drop count. Its first
version drew each trial's traffic by rewinding the bench's random state, and in Verilator the rewound
draws did not repeat. The reference and the dropped doorbell then met the read in different cycles and
the step failed on the correct RTL (``read 1100000000, DOORBELLS 1110000000``). The traffic is now drawn
once a round and rebuilt from that draw for each trial. In one round in the four-state simulator no
shift saw the doorbell (DOORBELLS ``0000000000``), so the step now starts the transfer one fabric cycle
later, up to eight times, until the earliest shift sees it.

Commands and results
--------------------

All on the ECO copy of ``make eco-src``, Verilator and the four-state simulator, at most four threads.

========================================================  ==============================================
Command                                                   Result
========================================================  ==============================================
``make -C build/eco/src bench-verilator``, before         twelve pass, ``doorbell_check`` 2.95 s, 9.4 s
                                                          in all
``make eco-bench``, after                                 twelve pass in both simulators, with
                                                          ``doorbell_check`` at 4.96 s in Verilator and
                                                          1.62 s in the four-state simulator
``make eco-race-case``                                    PASS, the run fails with the step's message
``make eco-fault-cases``                                  PASS, both faults fail with their messages
``make -C build/eco/faults/NAME bench-verilator`` and     only ``doorbell_check`` fails, for each fault
``bench-four-state``                                      and in each simulator
the sign-off command on ``vfe_eco`` with ``--only``       SIGNOFF PARTIAL vfe_eco, 5 of 5 passed
``lock,design,bench,coverage,mutants -j 4``
``make bench-case``                                       BENCH FAIL on the wrong expectation, as it must
``make signoff-ci``                                       SIGNOFF PARTIAL vfe, 5 of 5 passed
========================================================  ==============================================

The sign-off of the ECO copy passed all twelve runs in 78 s, coverage in 75 s with 704 of 708 lines and
315 of 319 branches (as before), and the mutant check in 151 s with 30 of 30 caught (one more proved
equivalent) and 20 of 20 in control logic (one set aside and redrawn). ``make signoff-ci`` on the frozen
design, run because the simulation include and the Makefile changed, gave 694 of 698 lines, 310 of 314
branches and mutants 30 of 30 and 20 of 20. It runs the sign-off command without ``-j`` and used about
seven cores for 70 s.

The three sweeps of ``dropped_timing`` in ``make eco-bench``, in Verilator::

    fabric phase 1124 ps: DOORBELLS read 1110000000, DROPPED_DOORBELLS read 1110000000, left by a clear 0001111111
    fabric phase 12 ps:   DOORBELLS read 1110000000, DROPPED_DOORBELLS read 1110000000, left by a clear 0001111111
    fabric phase 668 ps:  DOORBELLS read 1111000000, DROPPED_DOORBELLS read 1111000000, left by a clear 0000111111

Bad inputs
----------

=============================================  ===============================================================
Input                                          First failure
=============================================  ===============================================================
``+bad_race_expect`` (``firmware_race``)       row after firmware's lower-half write (size 8, consumer 2,
                                               producer 5, doorbell 7 in the window): read 00040005 from 4000,
                                               expected 00040007
``tests/cases/eco_clear_wins.patch``           a clearing write left DROPPED_DOORBELLS at 0001111111 where a
                                               read with the same timing saw 1100000000, expected 0011111111
``tests/cases/eco_count_late.patch``           a dropped doorbell reached DROPPED_DOORBELLS in another cycle
                                               than an applied one reached DOORBELLS: read 1000000000,
                                               DOORBELLS 1100000000
frozen RTL, ``firmware_race`` alone            notification 000000080004 is not expected
frozen RTL, ``dropped_timing`` alone           AHB read of 0030 returned 00000022, expected 00000019
=============================================  ===============================================================

On each fault the other eleven runs pass in both simulators, and so do the older steps of
``doorbell_check``, ``clear_beside_drop`` among them. Only ``dropped_timing`` catches either fault.

What stays open
---------------

- The clear's check takes a clearing write to be performed in the core cycle in which a read with the
  same bus timing would be. The ports cannot show it, and the crossing's RTL does so. A design that
  performed writes one cycle before reads and let the clear win in its cycle would pass.
- The count's cycle is judged against DOORBELLS, not against the read-modify-write stage.
- Three clock phases a run, one traffic draw each, CSR transfers only.
- In ``firmware_race`` the doorbell lands well inside the window, and no doorbell is swept across
  firmware's read.
- The mutant draws of seeds 2 and 3 were not run again with the new steps.
