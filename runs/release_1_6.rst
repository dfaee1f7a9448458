Release 1.6
===========

The commits that this record names (5e58c16, 0e28f9d, 6725eac, a502d9e, f60756d and 97e72f9) were made in
an earlier checkout whose commits did not land. Their changes landed on main as commits ad35af8
(floorplan and clock tree, with 6725eac's), 0747e7b (f60756d's ECO and metal stages), daa3361 (97e72f9's
compact hold margin), 9e7ad99 (gate check), 1b7f73f (checks), be6980e (tool notes) and 1ca7978 (views).
Release 1.6 is built again from main (the release notes, section Release 1.6).

During and after run signoff_13, ``signoff run --release`` judged the six designs of commit 97e72f9 in
the same clone, on the builds that run had made. Each run started once its design's sign-off had passed,
at most three at a time, and from 05:56 no more than four sign-off processes at once, after the
out-of-memory killer had stopped the low-power revision's sign-off run beside five others::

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

They took 67, 73, 67, 59, 51 and 59 minutes, beside the sign-off runs, CI and each other. The release
runs add the record check, which compared each design's main figures with runs/signoff.csv as run
signoff_13 had written it (19 items for ``vfe``, ``vfe_1ghz``, ``vfe_compact`` and ``vfe_lp``, 20 each
for ``vfe_eco`` and ``vfe_metal``, all within 2%). ``signoff/pending`` is empty. The five equivalence
proofs of run signoff_13 proved the later designs' final netlists equal to their RTL.

This run judged the earlier checkout's commit 97e72f9; release 1.6 is built again from main (the release
notes, section Release 1.6).
