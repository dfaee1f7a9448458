Release 1.3
===========

During and after run signoff_9, ``signoff run --release`` judged the four designs of commit e49016d in
the same clone, on the builds that run had made. The runs of ``vfe``, ``vfe_eco`` and ``vfe_metal``
started once their sign-off had passed, on three threads each beside the rest of that run; the run of
``vfe_1ghz`` started when it ended, on five::

    signoff run signoff/vfe.toml --release -j 3 --out build/signoff-release/vfe
    signoff run signoff/vfe_eco.toml --release -j 3 --out build/signoff-release/vfe_eco
    signoff run signoff/vfe_metal.toml --release -j 3 --out build/signoff-release/vfe_metal
    signoff run signoff/vfe_1ghz.toml --release -j 5 --out build/signoff-release/vfe_1ghz

::

    SIGNOFF PASS vfe: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS vfe_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS vfe_metal: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS vfe_1ghz: 31 passed; not applicable: antenna, levels, faults

They took 39, 42, 41 and 24 minutes. The release runs add the record check, which compared each design's
main figures with runs/signoff.csv (19 items for ``vfe`` and ``vfe_1ghz``, 20 each for ``vfe_eco`` and
``vfe_metal``, all within 2%). ``signoff/pending`` is empty. The DRC deck ran on the same 87 of the die's
435 windows as in the other runs. ``make eco-eq``, ``make metal-eq`` and ``make speed-eq`` in run
signoff_9 proved the later designs' final netlists equal to their RTL (exit 0, with the proof's
certificate accepted; the tools' README quotes the verdict).

Release 1.3 is commit e49016d. Its figures are those of run signoff_9.
