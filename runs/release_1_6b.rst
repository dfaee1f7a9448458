Release 1.6 on main
===================

After run signoff_14, ``signoff run --release`` judged the six designs of commit 0147bfa in the same
clone, on the builds that run had made. Each run started once its design's sign-off had passed, with no
more than four sign-off processes at once, from 15:27 to 18:10 on 2026-12-22::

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

They took 59, 62, 63, 62, 53 and 58 minutes, beside the sign-off runs and each other; the DRC deck took
most of each (52 to 63 minutes) and ran on 87 of the die's 435 windows, 68 of 338 in the compact
outline. The release runs add the record check, which compared each design's main figures with
runs/signoff.csv as run signoff_14 had left it (19 items for ``vfe``, ``vfe_1ghz``, ``vfe_compact`` and
``vfe_lp``, 20 each for ``vfe_eco`` and ``vfe_metal``, all passed). ``signoff/pending`` is empty. The five
equivalence proofs of run signoff_14 proved the later designs' final netlists equal to their RTL.

Release 1.6 is commit 0147bfa. Its figures are those of run signoff_14, equal to those of runs signoff_13
and release_1_6 in an earlier checkout whose commits did not land.
