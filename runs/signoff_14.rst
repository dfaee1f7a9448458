Fourteenth sign-off from a clean checkout: release 1.6 on main
==============================================================

``make signoff`` ran in a fresh clone of commit 0147bfa beside the lock folder, with an empty build
folder, on eight threads, from 14:09 to 16:38 on 2026-12-22 (148 min 26 s). Commit 0147bfa holds the
design files that runs signoff_12 and signoff_13 built in an earlier checkout whose commits did not land
(the release notes, section Release 1.6). The target built the six layouts one after another (14:09 to
14:31), their views three at a time (to 14:49), and then ran the project's checks and the equivalence
proofs beside the sign-off runs, with ``--record``, three make jobs at a time. CI ran on the same commit
beside the layouts (run ci_0147bfa). As each design's sign-off passed, its release run started, with no
more than four sign-off processes at once (run release_1_6b).

All six sign-off runs passed, and every status that the target collects was 0 (``make signoff`` exit
0)::

    SIGNOFF PASS vfe: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS vfe_eco: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS vfe_metal: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS vfe_1ghz: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS vfe_compact: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS vfe_lp: 30 passed; not applicable: antenna, levels, faults, record

The sign-off runs took 37, 39, 45, 46, 40 and 46 minutes (vfe, vfe_eco, vfe_metal, vfe_1ghz,
vfe_compact, vfe_lp), beside each other, the checks and the first release runs. ``--record`` left
runs/signoff.csv unchanged: every figure that the sign-off records for the six designs equals run
signoff_13's. The rebuilt check compared each design's committed abstract and models with the fresh ones,
and each fresh view equals the committed file byte for byte. The final DEF, netlist and SPEF of the
frozen design have the SHA-256 digits that run signoff_13 recorded (first 16 digits 93cba7d2934fe7c7,
6ddc733508085138 and 3b05ecdbb1845275).

The project's checks passed on each::

    FLOORPLAN PASS, channels PASS 9 channels, 6 clock windows with 12 drivers, 0 misses   (each placed and final database)
    SCAN PASS: 16 chains, 547 (vfe), 563 and 564 (vfe_eco, vfe_metal), 549 shift cycles (the others)
    XPROP PASS                                                  (RTL and netlist of each)
    macro-clock PASS 23 pins at most 60 ps at TT, worst 32.6 ps (vfe, vfe_eco, vfe_metal), 33.5 ps
        (vfe_1ghz), 46.8 ps (vfe_compact), 34.0 ps (vfe_lp)
    check-macro-clock-case: PASS, bank clock pins over 60 ps at TT were found   (74.8 ps at bank 3)
    check-views-release: PASS, the build abstracts of 6 designs keep release 1.5's size, pins and south pin order
    check-views-release-case: PASS, the moved pin, the swapped south pins, the changed size and the missing obstructions were found
    gates: 23 macro clock pins, 22 of 22 gated pins through their own gate and buffer, 1 free; ...
        12 pins through a closed-end driver, farthest 3.51 um from its pin (limit 5 um); 0 misses
    lp-check-gates-driver-case: PASS, the shared driver was found
    lp-proof: PASS, 38 of 38 enable assertions proven by k-induction (depth 2) in 5 s
    check-eco-macros-case, check-metal-views-case, check-speed-views-case, check-lp-views-case,
    speed-, compact- and lp-check-floorplan-case, compact-check-pins-case, lp-check-gates-case: PASS
    eco-eq, metal-eq, speed-eq, compact-eq, lp-eq: PASS

The floorplan check's window case is not part of ``make signoff``; it ran in CI on the same commit
(``check-floorplan-case: PASS, the buffer in the clock window was found as expected``, run ci_0147bfa).

The figures against release 1.5 are those of run signoff_13, which this run repeats: the sign-off's
recorded figures are equal, and the project checks' readings above are the same. The flow's own
readings that run signoff_13 lists beside them (hold buffers by class, the macros' clock arrival, the
gating setup) were not read again in this build.
