Release 1.5
===========

During and after run signoff_11, ``signoff run --release`` judged the six designs of commit 307bdb5 in
the same clone, on the builds that run had made. Each run started once its design's sign-off had passed,
at most two at a time at first and four at the end, beside the rest of that run::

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

They took 67, 71, 65, 63, 54 and 60 minutes, beside the sign-off run, CI and each other. The release runs add the record
check, which compared each design's main figures with runs/signoff.csv (19 items for ``vfe``, ``vfe_1ghz``, ``vfe_compact`` and ``vfe_lp``, 20 each for ``vfe_eco`` and
``vfe_metal``, all within 2%).
``signoff/pending`` is empty. ``make eco-eq``, ``make metal-eq``, ``make speed-eq``, ``make
compact-eq`` and ``make lp-eq`` in run signoff_11 proved the later designs' final netlists equal to
their RTL.

Release 1.5 is commit 307bdb5. Its figures are those of run signoff_11.
