Sixth sign-off from a clean checkout: release 1.0
=================================================

``make signoff`` ran in a fresh clone of commit 56d3749 beside the lock folder, with an empty build
folder, on eight threads, in 44 minutes: the frozen flow, the ECO stages on its final database, the
views of both designs, the sign-off command with ``--record`` on ``vfe`` and ``vfe_eco``, and the
project's checks on both. The make target ended with exit status 0.

::

    SIGNOFF PASS vfe: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS vfe_eco: 30 passed; not applicable: antenna, levels, faults, record

The lock check passed on both, and the rebuilt check compared the committed views of both designs with
the fresh ones. The project's checks passed on both designs::

    FLOORPLAN PASS
    SCAN PASS: 16 chains, 547 shift cycles          (vfe)
    SCAN PASS: 16 chains, 563 shift cycles          (vfe_eco)
    XPROP PASS                                      (RTL and netlist of each)
    check-final: PASS
    MACROS PASS: 19 macros compared, 0 misses       (vfe_eco against vfe)
    check-eco-macros-case: PASS, the moved macro was found

==============================  ======================  ======================
Figure                          vfe                     vfe_eco
==============================  ======================  ======================
setup, func, SS (ps)            +111.8                  +55.9
setup, shift, SS (ps)           +756.4                  +756.4
hold, FF (ps)                   +5.8                    +4.8
clock skew / port skew (ps)     32.8 / 11.7             86.4 / 11.7
worst clock-pin slew (ps)       27.2                    27.2
IR drop VDD / VSS (%)           2.25 / 2.05             2.25 / 2.05
DRC markers judged              0                       0
placed cells                    27,663                  27,911
cell area (um2)                 4,678.1                 4,707.1
power (mW)                      103.7                   103.6
signal wire length (um)         454,868                 459,905
coverage, lines / branches (%)  99.4 / 98.7             99.4 / 98.7
mutants, all / control (%)      100 / 100               100 / 100
==============================  ======================  ======================

The worst setup paths are ``mbox_out_ready`` to the enable of ``u_mailbox.u_out_port_gate`` in the
frozen design and ``mbox_out_ready`` through the slot count and its ECO correction to
``u_doorbell.reserved[2]`` in the ECO. The worst hold paths are ``ahb_hwdata[12]`` to
``u_ahb_slave.request_data[12]`` in the frozen design and ``u_csr.dropped_doorbells[13]`` to
``u_csr.response_data[13]`` in the ECO, a new short path between a counter flop and the read-data flop.

The ECO inserted 236 cells (17 flops, 4 scan-joint buffers, 2 cloned gates), two of them taking the
place of spare cells, and its repair stage resized 14 cells and added 9. By the sign-off's count it
added 250 cells, removed 2 (the spare cells' ties), resized 12 and moved 3 frozen cells: 15 of 27,663,
0.054% against the limit of 3%. It rerouted 467 nets. The macros, ports, pin shapes and order and the
outline are unchanged.

The ECO's clock-skew figure rose from 32.8 to 86.4 ps while port skew stayed at 11.7 ps: the earliest
late clock arrival at a register fell from 331.4 to 271.8 ps in the flow's own report. A timing session
on the ECO's final database and SPEF after the run read the new flops' clock arrivals at SS: five
counter flops (bits 7, 9, 10, 13 and 14) sit on ``clknet_leaf_12_core_clk`` at 272 ps, the others on
three leaves at 342 to 357 ps. Each new flop takes the leaf whose driver is nearest, and that leaf is
one the tree brings early. The ECO's worst hold path, from bit 13 to ``u_csr.response_data[13]``,
starts there. Setup and hold pass with it; taking the leaf of the nearest frozen flop would avoid it.
