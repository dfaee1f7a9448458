Tenth sign-off from a clean checkout: release 1.4
=================================================

``make signoff`` ran in a fresh clone of commit d93bf6d beside the lock folder, with an empty build
folder, on eight threads, in 205 minutes (12,279 s), with the release runs of the first four designs beside its last two hours. As the sign-off of each design passed, its release run
started beside the rest (run release_1_4). It
built the frozen flow, the ECO stages on its final database, the metal revision's stages on the ECO's,
the 1 GHz grade's flow and the compact outline's flow from the metal revision's sources, the views of
all five designs, ran the sign-off command with ``--record`` on each, the project's checks on each, and
the equivalence of the four later designs. Every status that the target collects was 0.

::

    SIGNOFF PASS vfe: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS vfe_eco: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS vfe_metal: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS vfe_1ghz: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS vfe_compact: 30 passed; not applicable: antenna, levels, faults, record

The lock check passed on all five, and the rebuilt check compared the committed views of each design
with the fresh ones. ``--record`` left the rows of the first four designs in runs/signoff.csv unchanged
and added the compact outline's. The project's checks passed on each::

    FLOORPLAN PASS                                  (each placed database)
    SCAN PASS: 16 chains, 547 shift cycles          (vfe)
    SCAN PASS: 16 chains, 563 shift cycles          (vfe_eco and vfe_metal)
    SCAN PASS: 16 chains, 549 shift cycles          (vfe_1ghz and vfe_compact)
    XPROP PASS                                      (RTL and netlist of each)
    check-final: PASS                               (each; vfe_compact: 227 of 28852 cells SLVT, 0.8 %)
    utilisation  PASS ... 64.91 % (65 % within 1 point)                (vfe_compact, placed)
    compact-check-floorplan-case: PASS, the derivative's cells were found off the stated figure
    pins: 674 south from 12.252 to 245.100 um, 128 west, 0 north, 0 east; 0 misses
    compact-check-pins-case: PASS, the swapped pins were found
    speed-check-floorplan-case: PASS, the grade's cells were found off the stated figure
    check-eco-macros-case: PASS, the moved macro was found
    check-metal-views-case: PASS, the moved pin was found
    check-speed-views-case: PASS, the moved pin was found
    eco-eq: PASS
    metal-eq: PASS
    speed-eq: PASS
    compact-eq: PASS

Final DEF, netlist and SPEF (SHA-256, first 16 digits) of the four released designs, equal in this run
and in a clean clone of release 1.3's commit e49016d built on 8 threads in this session (``make
metal-final speed-final``, run release13_rebuild), and in the builds of commit 92abc8f with which this
work began:

==============  ================  ================  ================
Design          DEF               netlist           SPEF
==============  ================  ================  ================
``vfe``         7b2e36676c777665  f13f23f8a791ef2a  aa8565aef21d4a54
``vfe_eco``     857c70372c452dad  7013e0c830d89541  3164213ccbd7af46
``vfe_metal``   00fc04f4bdb4b884  f5d8507d761fc8f9  1d4db0329ebe01b8
``vfe_1ghz``    dddc1a3fd8314391  e53979ecb28b8832  345154532210c14e
==============  ================  ================  ================

The compact outline's final DEF (49d5d9480bb71cbc) equals that of run compact_c, from which its views
were committed.

The compact outline's figures equal those of run compact_c_signoff, figure for figure (the simulation's
run time aside):

==============================  ================  ================
Figure                          vfe_metal         vfe_compact
==============================  ================  ================
die (um2)                       41,575.7          33,452.5
setup, func, SS (ps)            +112.9            +98.1
setup, shift, SS (ps)           +756.2            +732.2
hold, FF (ps)                   +5.8              +5.8
clock skew / port skew (ps)     32.9 / 11.4       36.4 / 10.1
IR drop VDD / VSS (%)           2.25 / 2.05       1.84 / 1.66
placed cells                    28,128            28,852
cell area (um2)                 4,733.4           4,765.7
power (mW)                      103.6             103.7
signal wire length (um)         463,785           534,684
coverage, lines / branches (%)  99.4 / 98.8       99.4 / 98.8
mutants, all / control (%)      100 / 100         100 / 100
==============================  ================  ================

The metal revision's figures are those of run signoff_9, which this run rebuilt byte-identical.
