Sixteenth sign-off from a clean checkout: release 1.7 again, on a replaced machine
==================================================================================

The machine of run signoff_15 was shut down while the last two release runs of that build were under
way, and the build folder went with it. ``make signoff`` then ran again in a fresh clone of the same
commit, e70f84e, beside the lock folder, with an empty build folder, on eight threads, from 08:55 to
11:29 on 2026-12-23 (154 min). The machine that replaced it has the same tool versions (those of the
tools README) and the same 15 cores and 48 GiB, and ran slower than the first: the layouts took 17
minutes (08:55 to 09:12) and the views 8 (to 09:20), and the sign-off runs' gate-level simulation and
mutant checks took 25 to 51 minutes each, beside each other, CI (run ci_e70f84e_b) and the release runs
(run release_1_7), with the load average near 20 for much of the time.

All six sign-off runs passed, and every one of the 14 statuses that the target collects was 0 (``make
signoff`` exit 0)::

    SIGNOFF PASS vfe: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS vfe_eco: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS vfe_metal: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS vfe_1ghz: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS vfe_compact: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS vfe_lp: 30 passed; not applicable: antenna, levels, faults, record

The runs ended at 10:10 (vfe), 10:12 (vfe_eco), 10:46 (vfe_metal), 10:57 (vfe_compact), 11:01 (vfe_1ghz)
and 11:29 (vfe_lp). ``--record`` rewrote runs/signoff.csv, and the file it wrote equals the one that run
signoff_15 wrote, line for line: every recorded figure of the six designs is the same. The frozen
design's final DEF, netlist and SPEF begin be0cdbb9f7a063b5, cf914a4a226451cb and 3b52f28ddeb8a655 in
SHA-256, as in run signoff_15; the other designs' files of that run were lost with its machine and were
not compared.

The worst paths read from the six reports equal run signoff_15's: setup at SS +128.6, +115.4, +70.1,
+14.1, +92.4 and +106.0 ps, hold at FF +6.5, +6.5, +6.5, +5.6, +5.1 and +7.7 ps, and shift setup at SS
+554.0, +554.1, +553.0, +338.4, +481.0 and +547.9 ps, each shift path from ``scan_en``. Mutant 9
(``u_shadow.u_bank[6].u_sram.address[7]`` stuck at 1) survives in the ECO, the metal revision, the
compact outline and the low-power revision, and ``u_mailbox.in_read_clock_enable`` stuck at 1 survives
as the low-power revision's control mutant, as in run signoff_15. The DRC deck ran on 87 of the die's 435
windows, and on 68 of 338 in the compact outline.

The project's checks, the timed-endpoint check with its failing case and the five equivalence proofs
(``eco-eq``, ``metal-eq``, ``speed-eq``, ``compact-eq``, ``lp-eq``) passed: each of their statuses was 0.
Their output lines were not compared one by one with those that run signoff_15 lists.
