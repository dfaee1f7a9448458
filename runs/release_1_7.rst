Release 1.7
===========

``signoff run --release`` judged the six designs of commit e70f84e in the clone of run signoff_16, on the
builds that run had made, with runs/signoff.csv as that run had written it. Each run started once its
design's sign-off had passed, with no more than four sign-off processes at once::

    signoff run signoff/vfe.toml --release -j 3 --out build/signoff-release/vfe
    signoff run signoff/vfe_eco.toml --release -j 3 --out build/signoff-release/vfe_eco
    signoff run signoff/vfe_metal.toml --release -j 3 --out build/signoff-release/vfe_metal
    signoff run signoff/vfe_1ghz.toml --release -j 3 --out build/signoff-release/vfe_1ghz
    signoff run signoff/vfe_compact.toml --release -j 3 --out build/signoff-release/vfe_compact
    signoff run signoff/vfe_lp.toml --release -j 3 --out build/signoff-release/vfe_lp

::

    SIGNOFF PASS vfe: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS vfe_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS vfe_metal: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS vfe_1ghz: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS vfe_compact: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS vfe_lp: 31 passed; not applicable: antenna, levels, faults

They took 60, 55, 54, 53, 46 and 51 minutes on 2026-12-23 (from 10:11 to 12:44), beside the
sign-off runs of signoff_16 and each other. The release runs add the record check, which compared each
design's main figures with runs/signoff.csv (19 items for ``vfe``, ``vfe_1ghz``, ``vfe_compact`` and
``vfe_lp``, 20 each for ``vfe_eco`` and ``vfe_metal``), and all passed. ``signoff/pending`` is empty.
The DRC deck ran on 87 of the die's 435 windows, and on 68 of 338 in the compact outline, as in the
sign-off runs. The five equivalence proofs of run signoff_16 proved the later designs' final netlists
equal to their RTL.

A first set of release runs had judged the builds of run signoff_15 on the machine before. The runs of
``vfe``, ``vfe_eco``, ``vfe_metal`` and ``vfe_1ghz`` ended with exit 0 after 25, 24, 23 and 23 minutes;
those of ``vfe_compact`` and ``vfe_lp`` had started at 08:23 and 08:32 and were under way when that
machine was shut down, and their results, with the logs of all six, went with it. Those runs are not
counted for the release.
