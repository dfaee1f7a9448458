Twelfth sign-off from a clean checkout: failed on the ECO's windows and the compact outline's hold
==================================================================================================

The commits that this record names (5e58c16, 0e28f9d, 6725eac, a502d9e, f60756d and 97e72f9) were made in
an earlier checkout whose commits did not land. Their changes landed on main as commits ad35af8
(floorplan and clock tree, with 6725eac's), 0747e7b (f60756d's ECO and metal stages), daa3361 (97e72f9's
compact hold margin), 9e7ad99 (gate check), 1b7f73f (checks), be6980e (tool notes) and 1ca7978 (views).
Release 1.6 is built again from main (the release notes, section Release 1.6).

``make signoff`` ran in a fresh clone of commit a502d9e beside the lock folder, with an empty build
folder, on eight threads, from 01:45. It built all six layouts and their views, and its final DEF,
netlist and SPEF of the frozen design and the ECO were byte-identical to those of layout respin_b. It
did not pass: the project's checks of the ECO and of the metal revision failed, and the compact
outline's sign-off missed hold by 0.7 ps. The make target was stopped at 03:05, once the first was
mended; the three sign-off runs then under way were left to finish.

What failed
-----------

The final layout check runs the floorplan check on each final database, and on the ECO's and the metal
revision's it read::

  channels     FAIL  9 channels, 6 clock windows with 12 drivers, 6 misses {8.00 um at (105.8, 58.9):
    sram_clock_window_2 sram_clock_driver_4 PLACED; sram_clock_window_2 FILLER_520_1976 PLACED; ...
    sram_clock_window_2 sram_clock_driver_5 PLACED} ...
  check-final: FAIL (logs in build/checks-eco/final/design)

Every window's drivers and fill had come back placed, not fixed. The ECO's layout stage locks every
frozen cell around its legaliser and then set each one but macros and taps to placed, and its repair
stage did the same; both also remove the fill, which the final stage puts back as ordinary fill. The
frozen design and the other three designs, which do not pass through those stages, passed
(``checks.status``, ``checks_speed.status``, ``checks_compact.status`` and ``checks_lp.status`` 0), as
did the five equivalence proofs (``equivalence.status`` 0).

Commit f60756d gives each locked cell its own status back in both ECO stages, and lets the floorplan
check take window fill of any status and threshold flavour, while taps and drivers must stay fixed.
Rebuilt on the working build, the ECO's and the metal revision's netlists and SPEF were byte-identical to
this run's, and their DEFs differed only in the twelve drivers' status; ``make check-final`` then passed
on both (``channels PASS 9 channels, 6 clock windows with 12 drivers, 0 misses``). The committed views
were left as they were, and the rebuilt check of run signoff_13 compares them with fresh ones.

What passed before it was stopped
---------------------------------

The sign-off runs of the first pair had finished::

  SIGNOFF PASS vfe: 29 passed; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF PASS vfe_eco: 30 passed; not applicable: antenna, levels, faults, record

with setup +151.2 ps and +122.5 ps at SS, hold +6.6 ps at FF in both, and ``eco_changed_pct`` 0.058%.
The three sign-off runs then under way (the metal revision, the grade and the compact outline) were left
to finish outside the make target::

  SIGNOFF PASS vfe_metal: 30 passed; not applicable: antenna, levels, faults, record
  SIGNOFF PASS vfe_1ghz: 30 passed; not applicable: antenna, levels, faults, record
  SIGNOFF FAIL vfe_compact (not signed off): 29 passed; failed: slack; not applicable: antenna, levels, faults, record
      fail hold/func/FF: -0.000664 ns (at least 0), u_mailbox.push_message[40]$_DFF_P_/QN to
      u_mailbox.u_mbox_out[0].u_rf.u_macro/wdata_in[40]; 1 of 16599 endpoints miss, by 0.000664 ns in all

The metal revision read +49.7 ps of setup and +6.6 ps of hold, the grade +17.8 ps and +5.5 ps. The
compact outline read +146.5 ps of setup; its flow had read +1.9 ps of hold on the same pin, so routing and
the sign-off's extraction took 8.6 ps of the 6 ps that the global-route stage keeps in hand. Commit
97e72f9 keeps 10 ps there for the compact outline alone (``grt_hold_margin`` in its settings). Its layout
rebuilt from the global-route stage read +7.7 ps of hold in the flow, and ``signoff run
signoff/vfe_compact.toml --only timing`` on it (not recorded) +6.6 ps of hold and +142.6 ps of setup;
the same timing group on the low-power revision's layout, not signed off in this run, read +6.5 ps and
+145.0 ps. A clean build of commit f60756d started at 02:33 was stopped by mistake at 03:05, in place
of this run's make target, and was started again from an empty build folder; that second start was
stopped at 03:41 in its views stage, before any sign-off, when the compact outline's miss came in. The low-power revision was
not signed off in this run. ``--record`` wrote the passed designs' figures into the clone's
runs/signoff.csv, which was not kept.

CI ran on the same commit beside this run and passed in 16 min 37 s (run ci_a502d9e).
