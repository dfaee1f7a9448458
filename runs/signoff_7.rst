Seventh sign-off from a clean checkout: release 1.1
===================================================

``make signoff`` ran in a fresh clone of commit 4b07488 beside the lock folder, with an empty build
folder, on eight threads, in 41 minutes (2,475 s), while CI ran on four threads beside it for its first
seven minutes. It built the frozen flow, the ECO stages on its final database, the views of both
designs, ran the sign-off command with ``--record`` on ``vfe`` and ``vfe_eco`` and the project's checks
on both. The make target ended with exit status 0.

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

The frozen design's final DEF, netlist and SPEF are byte-identical to those of run signoff_6 (release
1.0), and its GDS differs only in the time stamps of its library and cell headers. Its figures are
those of run signoff_6.

==============================  ======================  ======================  ======================
Figure                          vfe                     vfe_eco, release 1.0    vfe_eco
                                                        (signoff_6)
==============================  ======================  ======================  ======================
setup, func, SS (ps)            +111.8                  +55.9                   +113.2
setup, shift, SS (ps)           +756.4                  +756.4                  +756.4
hold, FF (ps)                   +5.8                    +4.8                    +5.8
clock skew / port skew (ps)     32.8 / 11.7             86.4 / 11.7             33.0 / 11.4
worst clock-pin slew (ps)       27.2                    27.2                    27.3
IR drop VDD / VSS (%)           2.25 / 2.05             2.25 / 2.05             2.25 / 2.05
DRC markers judged              0                       0                       0
placed cells                    27,663                  27,911                  28,128
cell area (um2)                 4,678.1                 4,707.1                 4,733.4
power (mW)                      103.7                   103.6                   103.6
signal wire length (um)         454,868                 459,905                 462,721
coverage, lines / branches (%)  99.4 / 98.7             99.4 / 98.7             99.4 / 98.7
mutants, all / control (%)      100 / 100               100 / 100               100 / 100
==============================  ======================  ======================  ======================

The worst setup paths are ``mbox_out_ready`` to the enable of ``u_mailbox.u_out_port_gate`` in the
frozen design and ``mbox_out_ready`` through the slot count and its correction to
``u_doorbell.reserved[2]`` in the ECO. The worst hold path of both designs is ``ahb_hwdata[12]`` to
``u_ahb_slave.request_data[12]``, a frozen path.

By the sign-off's count the ECO added 469 cells, removed 4 (the tie cells of the four spare cells that
it used), resized 17 frozen cells and moved 9: 26 of 27,663, 0.094% against the limit of 3%. It
rerouted 1,008 nets. The resized cells are gates and buffers in the fan-in of the slot count and of the
queue rows' write data that the repair's second pass upsized, among them the port buffer of
``mbox_out_ready``, with one exception: ``remap7716``, an XOR2 on the slot count's critical net, went
from x2 to x1, a load taken off that net, although the repair runs with downsizing barred. The nine
moved cells are resized ones that the legaliser shifted to fit their new width. The macros, ports, pin shapes and order and the outline are unchanged.

The run record ECO re-spin for release 1.1 gives the trials behind these figures.
