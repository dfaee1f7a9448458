Fifteenth sign-off from a clean checkout: release 1.7 on main
=============================================================

``make signoff`` ran in a fresh clone of commit e70f84e beside the lock folder, with an empty build
folder, on eight threads, from 07:09 to 08:23 on 2026-12-23 (73 min 60 s). The target built the six
layouts one after another (07:09 to 07:19), their views three at a time (to 07:25), and then ran the
project's checks, the timed-endpoint check and the equivalence proofs beside the sign-off runs, with
``--record``, three make jobs at a time. CI ran on the same commit beside the layouts (run ci_e70f84e).
As each design's sign-off passed, its release run started, with no more than four sign-off processes at
once. Four of them passed; the machine was shut down while the last two were under way, and this
build's folder went with it (run release_1_7). The same commit was built again in run signoff_16, whose
builds the release runs then judged.

All six sign-off runs passed, and every status that the target collects was 0 (``make signoff`` exit
0)::

    SIGNOFF PASS vfe: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS vfe_eco: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS vfe_metal: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS vfe_1ghz: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS vfe_compact: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS vfe_lp: 30 passed; not applicable: antenna, levels, faults, record

The sign-off runs ended at 07:49 (vfe, vfe_eco), 08:04 (vfe_metal), 08:07 (vfe_compact), 08:09
(vfe_1ghz) and 08:23 (vfe_lp). ``--record`` rewrote runs/signoff.csv with the new figures. The rebuilt
check compared each design's committed abstract and models (commit e70f84e) with the fresh ones and
passed on all six. The six final DEFs are byte-identical to those of the trial build of run fault_mend
(the frozen design's DEF, netlist and SPEF begin be0cdbb9f7a063b5, cf914a4a226451cb and 3b52f28ddeb8a655
in SHA-256).

From the sign-off reports, with release 1.6's (run signoff_14) after the slash:

=============  ================  ==============  ==================  =================================
Design         Setup func SS     Hold FF         Shift setup SS      Worst shift path
=============  ================  ==============  ==================  =================================
vfe            +128.6 / +151.2   +6.5 / +6.6     +554.0 / +731.1     ``scan_en`` to an SE pin
vfe_eco        +115.4 / +122.5   +6.5 / +6.6     +554.1 / +732.1     the same
vfe_metal      +70.1 / +49.7     +6.5 / +6.6     +553.0 / +732.0     the same
vfe_1ghz       +14.1 / +17.8     +5.6 / +5.5     +338.4 / +521.5     the same, against 0.8 ns
vfe_compact    +92.4 / +142.6    +5.1 / +6.6     +481.0 / +713.4     the same
vfe_lp         +106.0 / +145.0   +7.7 / +6.5     +547.9 / +703.6     the same
=============  ================  ==============  ==================  =================================

The mutant draws caught 30 of 30 in the frozen design and the grade and 29 of 30 in the other four
(bars 85% and 70%), with 20 of 20 control mutants but 19 of 20 in the low-power revision. Mutant 9
survives in the ECO, the metal revision, the compact outline and the low-power revision:
``u_shadow.u_bank[6].u_sram.address[7]`` stuck at 1 at the macro's address pin, the mutant that the
grade's own bench step catches (run speed_mutant). The low-power revision's control survivor is
``u_mailbox.in_read_clock_enable`` stuck at 1, which the release notes list. Coverage was 99.1% to
99.4% of lines. The DRC deck ran on 87 of the die's 435 windows, and on 68 of 338 in the compact
outline.

The project's checks passed on each::

    FLOORPLAN PASS, channels PASS 9 channels, 6 clock windows with 12 drivers, 0 misses   (each placed and final database)
    SCAN PASS: 16 chains, 544 to 562 shift cycles
    XPROP PASS                                                  (RTL and netlist of each)
    macro-clock PASS 23 pins at most 60 ps at TT, worst 33.8 ps (vfe), 33.7 ps (vfe_eco, vfe_metal,
        vfe_1ghz), 46.2 ps (vfe_compact), 33.0 ps (vfe_lp)
    check-macro-clock-case: PASS, bank clock pins over 60 ps at TT were found
    check-views-release: PASS, the build abstracts of 6 designs keep release 1.5's size, pins and south pin order
    check-views-release-case: PASS, the moved pin, the swapped south pins, the changed size and the missing obstructions were found
    endpoints PASS shift (six designs): 24,437 (vfe), 24,488 (vfe_eco), 24,490 (vfe_metal), 24,491
        (vfe_1ghz, vfe_compact) and 24,535 (vfe_lp) endpoints at SS, all timed
    check-endpoints-case: PASS, the registers behind the clock gates were found untimed
    gates: 23 macro clock pins, 22 of 22 gated pins through their own gate and buffer, 1 free; ... 0 misses
    lp-check-gates-driver-case, lp-check-gates-case: PASS
    lp-proof: PASS, 38 of 38 enable assertions proven by k-induction (depth 2) in 3 s
    check-eco-macros-case, check-metal-views-case, check-speed-views-case, check-lp-views-case,
    speed-, compact- and lp-check-floorplan-case, compact-check-pins-case: PASS
    eco-eq, metal-eq, speed-eq, compact-eq, lp-eq: PASS

An earlier clean build of commit c79156d (run build_c79156d) was stopped at 06:40 after the sign-off
runs of the frozen design and the ECO failed their electrical check (seven trunk inputs of the scan
enable tree at up to 448 ps of slew, limit 320; every project check, the endpoint check and the
equivalence proofs had passed); the tree's placement was mended in f556961.
