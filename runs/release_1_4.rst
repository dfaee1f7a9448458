Release 1.4
===========

During and after run signoff_10, ``signoff run --release`` judged the five designs of commit d93bf6d in
the same clone, on the builds that run had made. Each run started once its design's sign-off had
passed, beside the rest of that run::

    signoff run signoff/vfe.toml --release -j 3 --out build/signoff-release/vfe
    signoff run signoff/vfe_eco.toml --release -j 3 --out build/signoff-release/vfe_eco
    signoff run signoff/vfe_metal.toml --release -j 3 --out build/signoff-release/vfe_metal
    signoff run signoff/vfe_1ghz.toml --release -j 4 --out build/signoff-release/vfe_1ghz
    signoff run signoff/vfe_compact.toml --release -j 8 --out build/signoff-release/vfe_compact

::

    SIGNOFF PASS vfe: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS vfe_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS vfe_metal: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS vfe_1ghz: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS vfe_compact: 31 passed; not applicable: antenna, levels, faults

They took 63, 76, 76, 55 and 28 minutes, the first four beside the sign-off run and each other. The
release runs add the record check, which compared each design's main figures with runs/signoff.csv (19
items for ``vfe``, ``vfe_1ghz`` and ``vfe_compact``, 20 each for ``vfe_eco`` and ``vfe_metal``, all
within 2%). ``signoff/pending`` is empty. ``make eco-eq``, ``make metal-eq``,
``make speed-eq`` and ``make compact-eq`` in run signoff_10 proved the later designs' final netlists
equal to their RTL.

Release 1.4 is commit d93bf6d. Its figures are those of run signoff_10.
