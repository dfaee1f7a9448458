Fifth sign-off from a clean checkout, the first with the ECO
============================================================

``make signoff`` ran in a fresh clone of commit 197f179 on eight threads, in 43 minutes: the frozen
flow with the hold repair of run hold_classes, the ECO stages on its final database, the views of both
designs, the sign-off command with ``--record`` on ``vfe`` and ``vfe_eco``, and the project's checks on
both. The clone had no lock folder beside it, so the lock check was not applicable there; CI runs it.

::

    SIGNOFF PASS vfe: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    SIGNOFF PASS vfe_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The project's checks passed on both designs: floorplan, scan shift (16 chains, 547 shift cycles frozen
and 563 with the ECO's 17 flops), four-state reset on RTL and netlist, and the final layout. The ECO's
views were not committed yet, so its rebuilt check had nothing to judge.

==============================  ================  ================
Figure                          vfe               vfe_eco
==============================  ================  ================
setup, func, SS (ps)            +111.8            +30.6
setup, shift, SS (ps)           +756.4            +756.4
hold, FF (ps)                   +5.8              +5.8
placed cells                    27,663            27,902
cell area (um2)                 4,678.1           4,706.4
clock skew / port skew (ps)     32.8 / 11.7       32.1 / 11.5
worst clock-pin slew (ps)       27.2              58.1
IR drop (%)                     2.25              2.25
power (mW)                      103.7             103.6
DRC markers judged              0                 0
coverage, lines / branches (%)  99.4 / 98.7       99.4 / 98.7
mutants                         100 / 100%        100 / 100%
==============================  ================  ================

The ECO added 241 cells, removed 2 (spare cells' ties), resized 8 and moved none, 0.03% of the frozen
cells, and rerouted 459 nets. Its worst setup path is the gated doorbell into a queue macro's write data,
which led to a setup margin of 40 ps in the repair stage (commit 021d9b1). The worst clock-pin slew rose from
27 to 58 ps. The likely cause is the leaf net that the 16 counter flops joined, which was not checked in the
report; the sign-off's clock checks passed.
