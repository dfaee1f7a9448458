Release 1.2
===========

During and after run signoff_8, ``signoff run --release`` judged the three designs of commit 2d40c83 in
the same clone, on the builds that run had made. The runs of ``vfe`` and ``vfe_eco`` started once their
sign-off had passed, on three threads each beside the rest of that run; the run of ``vfe_metal`` started
when it ended, on five::

    signoff run signoff/vfe.toml --release -j 3 --out build/signoff-release/vfe
    signoff run signoff/vfe_eco.toml --release -j 3 --out build/signoff-release/vfe_eco
    signoff run signoff/vfe_metal.toml --release -j 5 --out build/signoff-release/vfe_metal

::

    SIGNOFF PASS vfe: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS vfe_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS vfe_metal: 31 passed; not applicable: antenna, levels, faults

They took 37, 40 and 24 minutes. The release runs add the record check, which compared each design's
main figures with those that run signoff_8 wrote to runs/signoff.csv (19 items for ``vfe`` and 20 each
for ``vfe_eco`` and ``vfe_metal``, all within 2%). ``signoff/pending`` is empty. The DRC deck ran on the
same 87 of the die's 435 windows as in the other runs. ``make eco-eq`` and ``make metal-eq`` in run
signoff_8 proved the ECO's and the metal revision's final netlists equal to their patched RTL (exit 0,
with the proof's certificate accepted; the tools' README quotes the verdict).

Release 1.2 is commit 2d40c83. Its figures are those of run signoff_8.
