Eighth sign-off from a clean checkout: release 1.2
==================================================

``make signoff`` ran in a fresh clone of commit 2d40c83 beside the lock folder, with an empty build
folder, on eight threads, in 74 minutes (4,433 s). For its last 20 minutes the release runs of ``vfe``
and ``vfe_eco`` ran beside it on three threads each. It built the frozen flow, the ECO stages on its
final database, the metal revision's stages on the ECO's, the views of all three designs, ran the
sign-off command with ``--record`` on ``vfe``, ``vfe_eco`` and ``vfe_metal``, the project's checks on
each, and the equivalence of the ECO and of the metal revision. The make target ended with exit status 0.

::

    SIGNOFF PASS vfe: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS vfe_eco: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS vfe_metal: 30 passed; not applicable: antenna, levels, faults, record

The lock check passed on all three, and the rebuilt check compared the committed views of each design
with the fresh ones. The project's checks passed on each::

    FLOORPLAN PASS
    SCAN PASS: 16 chains, 547 shift cycles          (vfe)
    SCAN PASS: 16 chains, 563 shift cycles          (vfe_eco, and vfe_metal with chain 6 at 484 flops)
    XPROP PASS                                      (RTL and netlist of each)
    check-final: PASS                               (each)
    MACROS PASS: 19 macros compared, 0 misses       (vfe_eco against vfe, vfe_metal against vfe_eco)
    check-eco-macros-case: PASS, the moved macro was found
    views: 803 pins and 674 pin-order lines compared, 0 misses; obstruction shapes 502 gone, 511 new
    check-metal-views-case: PASS, the moved pin was found
    eco-eq: PASS
    metal-eq: PASS

The frozen design's and the ECO's final DEF, netlist and SPEF are byte-identical to those of run
signoff_7 (release 1.1), and so is the ECO's inserted netlist, although its synthesis ran again for the
script that now stops on a failing constraint command. The metal revision's final DEF, netlist and SPEF
are byte-identical to those of run metal_b. The figures of ``vfe`` and ``vfe_eco`` are those of run
signoff_7, and ``--record`` left their rows in runs/signoff.csv unchanged.

==============================  ======================  ======================  ======================
Figure                          vfe                     vfe_eco                 vfe_metal
==============================  ======================  ======================  ======================
setup, func, SS (ps)            +111.8                  +113.2                  +112.9
setup, shift, SS (ps)           +756.4                  +756.4                  +756.2
hold, FF (ps)                   +5.8                    +5.8                    +5.8
clock skew / port skew (ps)     32.8 / 11.7             33.0 / 11.4             32.9 / 11.4
worst clock-pin slew (ps)       27.2                    27.3                    27.3
IR drop VDD / VSS (%)           2.25 / 2.05             2.25 / 2.05             2.25 / 2.05
DRC markers judged              0                       0                       0
placed cells                    27,663                  28,128                  28,128
cell area (um2)                 4,678.1                 4,733.4                 4,733.4
power (mW)                      103.7                   103.6                   103.6
signal wire length (um)         454,868                 462,721                 463,785
coverage, lines / branches (%)  99.4 / 98.7             99.4 / 98.7             99.4 / 98.8
mutants, all / control (%)      100 / 100               100 / 100               100 / 100
cells added / removed /         n/a                     469 / 4 / 17 / 9        0 / 0 / 0 / 0
resized / moved
nets routed again               n/a                     1,008                   33
==============================  ======================  ======================  ======================

The worst setup path of the ECO and of the metal revision is ``mbox_out_ready`` through the slot count
and its correction to ``u_doorbell.reserved[2]``, which passes no spare; the run record Metal-only
revision: CTRL bit 1 gives the cause of its 0.3 ps. The worst hold path of all three is
``ahb_hwdata[12]`` to ``u_ahb_slave.request_data[12]``, a frozen path. The metal revision's frozen check
kept ports, pins, pin order, outline, clock tree and base layers, each with 0 changes.

The views' read-back of the metal revision's hand-off constraints gave +111.7 and +22.9 ps (setup and
hold, func at SS), +285.1 and +5.9 ps (func at FF), +747.1 and +13.3 ps (shift at SS) and +868.8 and
+3.2 ps (shift at FF).
