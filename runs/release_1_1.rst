Release 1.1
===========

After run signoff_7, ``signoff run --release`` judged both designs of commit 4b07488 in the same clone,
on the builds that run had made, six threads each, side by side::

    signoff run signoff/vfe.toml --release -j 6 --out build/signoff-release/vfe
    signoff run signoff/vfe_eco.toml --release -j 6 --out build/signoff-release/vfe_eco

::

    SIGNOFF PASS vfe: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS vfe_eco: 31 passed; not applicable: antenna, levels, faults

They took 17 and 18 minutes. The release runs add the record check, which compared each design's main
figures with those that run signoff_7 wrote to runs/signoff.csv (19 items for ``vfe`` and 20 for
``vfe_eco``, all within 2%). ``signoff/pending`` is empty. The DRC deck ran on the same 87 of the die's
435 windows as in the other runs. ``make eco-eq`` in the same clone, with every ECO stage kept from run
signoff_7, proved the ECO's final netlist equal to the patched RTL (exit 0, with the proof's certificate
accepted; the tools' README quotes the verdict).

Release 1.1 is commit 4b07488. Its figures are those of run signoff_7.
