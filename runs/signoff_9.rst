Ninth sign-off from a clean checkout: release 1.3
=================================================

``make signoff`` ran in a fresh clone of commit e49016d beside the lock folder, with an empty build
folder, on eight threads, in 107 minutes (6,405 s). As the sign-off of ``vfe``, ``vfe_eco`` and
``vfe_metal`` passed, each one's release run started beside it on three threads, the first 54 minutes
before the end. It built the frozen flow, the ECO
stages on its final database, the metal revision's stages on the ECO's, the 1 GHz grade's flow from the
metal revision's sources, the views of all four designs, ran the sign-off command with ``--record`` on
``vfe``, ``vfe_eco``, ``vfe_metal`` and ``vfe_1ghz``, the project's checks on each, and the equivalence
of the three later designs. Every status that the target collects was 0.

::

    SIGNOFF PASS vfe: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS vfe_eco: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS vfe_metal: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS vfe_1ghz: 30 passed; not applicable: antenna, levels, faults, record

The lock check passed on all four, and the rebuilt check compared the committed views of each design
with the fresh ones. ``--record`` left runs/signoff.csv unchanged. The project's checks passed on each::

    FLOORPLAN PASS
    SCAN PASS: 16 chains, 547 shift cycles          (vfe)
    SCAN PASS: 16 chains, 563 shift cycles          (vfe_eco and vfe_metal)
    SCAN PASS: 16 chains, 549 shift cycles          (vfe_1ghz)
    XPROP PASS                                      (RTL and netlist of each)
    check-final: PASS                               (each; vfe_1ghz: 1333 of 28051 cells SLVT, 4.8 %)
    check-eco-macros-case: PASS, the moved macro was found
    check-metal-views-case: PASS, the moved pin was found
    utilisation  PASS  ... 52.04 % (52.0 % within 1 point)           (vfe_1ghz, placed; stated 52.04)
    speed-check-floorplan-case: PASS, the grade's cells were found off the stated figure
    views: 803 pins and 674 pin-order lines compared, 0 misses      (vfe_1ghz against vfe_metal)
    check-speed-views-case: PASS, the moved pin was found
    eco-eq: PASS
    metal-eq: PASS
    speed-eq: PASS

The final DEF, netlist and SPEF of ``vfe``, ``vfe_eco`` and ``vfe_metal`` are byte-identical to those of
run signoff_8 (release 1.2), although every stage ran again for the shared scripts' settings hook. Those
of ``vfe_1ghz`` are byte-identical to those of run speed_b, from which its views were committed.

==============================  ================  ================  ================  ================
Figure                          vfe               vfe_eco           vfe_metal         vfe_1ghz
==============================  ================  ================  ================  ================
core clock (ns)                 1.176             1.176             1.176             1.000
setup, func, SS (ps)            +111.8            +113.2            +112.9            +21.7
setup, shift, SS (ps)           +756.4            +756.4            +756.2            +538.4
hold, FF (ps)                   +5.8              +5.8              +5.8              +5.7
clock skew / port skew (ps)     32.8 / 11.7       33.0 / 11.4       32.9 / 11.4       20.1 / 8.4
worst clock-pin slew (ps)       27.2              27.3              27.3              27.1
IR drop VDD / VSS (%)           2.25 / 2.05       2.25 / 2.05       2.25 / 2.05       2.65 / 2.41
placed cells                    27,663            28,128            28,128            28,051
cell area (um2)                 4,678.1           4,733.4           4,733.4           4,728.3
power (mW)                      103.7             103.6             103.6             121.6
signal wire length (um)         454,868           462,721           463,785           479,150
coverage, lines / branches (%)  99.4 / 98.7       99.4 / 98.7       99.4 / 98.8       99.4 / 98.8
mutants, all / control (%)      100 / 100         100 / 100         100 / 100         96.7 / 100
==============================  ================  ================  ================  ================

The worst setup path of ``vfe_1ghz`` is ``mbox_out_ready`` to the enable of the outbound skid register's
clock gate, and its worst hold path ``scan_in[15]`` into the scan input of ``u_ahb_slave.ahb_hrdata[3]``
(run record Speed grade at 1 GHz: layout). Its worst fabric-clock path is ``ahb_haddr[5]`` to
``ahb_hreadyout`` (+593.8 ps), and its worst shift path is a crossing under the 0.8 ns bound (+538.4
ps). Its mutant survivor is the one of run speed_bench. The grade's frozen check kept ports, pins, pin
order and outline of the metal revision's final layout, each with 0 changes.

The views' read-back of the grade's hand-off constraints gave +23.2 and +18.3 ps (setup and hold, func
at SS), +136.4 and +6.3 ps (func at FF), +535.0 and +10.2 ps (shift at SS) and +659.7 and +5.6 ps (shift
at FF).
