Scan shift in the team's simulator
==================================

The project's scan shift check (``make check-scan``) had run in an open simulator. It now runs in the
team's simulator, which served at this step, with the command in the make include of the tools
(``CHECKS_SIM_SHIFT``), so that the checks' own make file names no simulator. The cell models, the
testbench and the chain tracing are unchanged.

On the final netlist of run signoff_4 (commit 2b2976d: 28,305 instances, 7,354 chained scan flops), the
new simulator gave the same table of the 16 chains, line for line::

    chain 15:  111 flops, inverts 1,  111 unknown bits before the pattern,    0 of  436 bits wrong
    SCAN PASS: 16 chains, 547 shift cycles

The failing case (``make check-scan-case``, a netlist with one chain's scan enable tied) still fails for
its reason::

    chain  9:    2 flops, inverts 0,    1 unknown bits before the pattern,   37 of   64 bits wrong
    SCAN FAIL: 1 of 16 chains
    check-scan-case: PASS, chain 9 failed as expected

A copy of the good netlist with one scan flop's enable tied low failed on chain 5 (64 of 64 bits wrong),
and a missing input file made the check fail, so a run that cannot compile is no pass.

==========================  ============  ============
Figure                      before        after
==========================  ============  ============
whole target                17.5 s        3.0 s
peak memory                 361 MB        206 MB
==========================  ============  ============

Commits b4617da (tools) and 81a7f38 (checks).
