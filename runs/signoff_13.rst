Thirteenth sign-off from a clean checkout: release 1.6
======================================================

The commits that this record names (5e58c16, 0e28f9d, 6725eac, a502d9e, f60756d and 97e72f9) were made in
an earlier checkout whose commits did not land. Their changes landed on main as commits ad35af8
(floorplan and clock tree, with 6725eac's), 0747e7b (f60756d's ECO and metal stages), daa3361 (97e72f9's
compact hold margin), 9e7ad99 (gate check), 1b7f73f (checks), be6980e (tool notes) and 1ca7978 (views).
Release 1.6 is built again from main (the release notes, section Release 1.6).

``make signoff`` ran in a fresh clone of commit 97e72f9 beside the lock folder, with an empty build
folder, on eight threads, from 03:43 to 05:56 (132 minutes). It built the six layouts one after another,
their views three at a time, and then ran the project's checks and the equivalence proofs beside the
sign-off runs, with ``--record``, three make jobs at a time. As each design's sign-off passed, its
release run started beside the rest (run release_1_6), and CI ran on the same commit (run ci_97e72f9).

Five sign-off runs passed. The low-power revision's was killed by the kernel's out-of-memory killer
after its grid check, with five other sign-off and release runs in memory beside it (47 GB, about 5 GB
each; exit status 137), so the target ended ``signoff: signoff_lp did not pass``. That run was started
again alone from the same target in the same checkout and build (``make signoff-run-vfe_lp``), on the
same databases, with no other change; its verdict is below. Every other status that the target
collects was 0.

::

    SIGNOFF PASS vfe: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS vfe_eco: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS vfe_metal: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS vfe_1ghz: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS vfe_compact: 30 passed; not applicable: antenna, levels, faults, record
    vfe_lp: killed after the grid check (exit 137); started again:
    SIGNOFF PASS vfe_lp: 30 passed; not applicable: antenna, levels, faults, record

The rebuilt check compared each design's committed abstract and models with the fresh ones. The
project's checks passed on each::

    FLOORPLAN PASS, channels PASS 9 channels, 6 clock windows with 12 drivers, 0 misses   (each placed and final database)
    SCAN PASS: 16 chains, 547 (vfe), 563 and 564 (vfe_eco, vfe_metal), 549 shift cycles (the others)
    XPROP PASS                                                  (RTL and netlist of each)
    macro-clock PASS 23 pins at most 60 ps at TT, worst 32.6 ps (vfe, vfe_eco, vfe_metal), 33.5 ps
        (vfe_1ghz), 46.8 ps (vfe_compact), 34.0 ps (vfe_lp)
    check-macro-clock-case: PASS, bank clock pins over 60 ps at TT were found
    check-views-release: PASS, the build abstracts of 6 designs keep release 1.5's size, pins and south pin order
    check-views-release-case: PASS, the moved pin, the swapped south pins, the changed size and the missing obstructions were found
    gates: 23 macro clock pins, 22 of 22 gated pins through their own gate and buffer, 1 free; ...
        12 pins through a closed-end driver, farthest 3.51 um from its pin (limit 5 um); 0 misses
    lp-check-gates-driver-case: PASS, the shared driver was found
    lp-proof: PASS, 38 of 38 enable assertions proven by k-induction (depth 2) in 7 s
    (the earlier designs' and the revision's other cases as in run signoff_11)
    eco-eq, metal-eq, speed-eq, compact-eq, lp-eq: PASS

The floorplan check's window case is not part of ``make signoff``; it ran in CI on the same commit
(``check-floorplan-case: PASS, the buffer in the clock window was found as expected``, run ci_97e72f9).

The final DEF, netlist and SPEF of the frozen design and the ECO equal those of the working build
from which the views were committed (SHA-256, first 16 digits 93cba7d2934fe7c7, 6ddc733508085138 and
3b05ecdbb1845275 for the frozen design).

Figures against release 1.5
---------------------------

Each cell gives this run and, after the slash, run signoff_11 (release 1.5). Setup at SS, hold at FF,
slew at TT; clock skew and port skew are the sign-off's; the macros' arrival is each SRAM clock pin's
late arrival at SS and early arrival at FF less the registers' mean, read by ``make check-macro-clock``
on both releases' databases; hold buffers are read by ``flow/hold_classes.tcl`` (run clock_respin), and
the macro gate setup is the flow's reading (``make lp-gate-timing``, runs clock_respin and lp_b).

.. list-table::
   :header-rows: 1

   * - Figure
     - vfe
     - vfe_eco
     - vfe_metal
     - vfe_1ghz
     - vfe_compact
     - vfe_lp
   * - Setup, func, SS (ps)
     - +151.2 / +111.8
     - +122.5 / +113.2
     - +49.7 / +112.9
     - +17.8 / +21.7
     - +142.6 / +98.1
     - +145.0 / +110.4
   * - Setup, shift, SS (ps)
     - +731.1 / +756.4
     - +732.1 / +756.4
     - +732.0 / +756.2
     - +521.5 / +538.4
     - +713.4 / +732.2
     - +703.6 / +684.8
   * - Fabric clock setup, SS (ps)
     - +615.6 / +615.2
     - +615.5 / +615.2
     - +615.5 / +615.5
     - +596.2 / +593.8
     - +596.9 / +599.8
     - +659.5 / +657.0
   * - Hold, FF (ps)
     - +6.6 / +5.8
     - +6.6 / +5.8
     - +6.6 / +5.8
     - +5.5 / +5.7
     - +6.6 / +5.8
     - +6.5 / +5.1
   * - Clock skew, port skew (ps)
     - 24.5, 11.2 / 32.8, 11.7
     - 24.3, 11.0 / 33.0, 11.4
     - 24.3, 11.0 / 32.9, 11.4
     - 24.2, 8.4 / 20.1, 8.4
     - 39.1, 23.1 / 36.4, 10.1
     - 38.5, 18.0 / 30.9, 17.7
   * - Register clock-pin slew (ps)
     - 27.0 / 27.2
     - 27.0 / 27.3
     - 27.0 / 27.3
     - 27.7 / 27.1
     - 30.8 / 28.6
     - 26.8 / 27.1
   * - SRAM clock-pin slew, TT (ps)
     - 32.6 / 75.7
     - 32.6 / 75.7
     - 32.6 / 75.7
     - 33.5 / 76.1
     - 46.8 / 91.6
     - 34.0 / 74.5
   * - SRAM clock arrival less register mean, SS (ps)
     - -14.2 to +1.6 / -48.4 to -1.4
     - -14.1 to +1.5 / -48.4 to -1.5
     - -14.0 to +1.4 / -48.5 to -1.3
     - -14.8 to +2.0 / -40.3 to +7.5
     - -31.5 to +0.0 / -53.8 to +4.5
     - -22.4 to +4.6 / -43.1 to +3.4
   * - Same, FF (ps)
     - -4.0 to +8.6 / -11.3 to +4.3
     - -4.1 to +8.8 / -11.3 to +4.4
     - -4.1 to +8.8 / -11.3 to +4.4
     - -0.1 to +7.4 / -8.6 to +7.4
     - -4.8 to +6.7 / -12.6 to +11.1
     - -11.9 to +4.3 / -13.9 to -0.3
   * - Hold buffers
     - 4,055 / 4,192
     - 4,055 / 4,192
     - 4,055 / 4,192
     - 3,853 / 4,182
     - 4,343 / 4,661
     - 3,788 / 3,801
   * - Macro gate setup, SS (ps)
     - no gates
     - no gates
     - no gates
     - no gates
     - no gates
     - +236.0 / +216.4
   * - Static drop, VDD and VSS
     - 2.25%, 2.05% / 2.25%, 2.05%
     - 2.25%, 2.05% / 2.25%, 2.05%
     - 2.25%, 2.05% / 2.25%, 2.05%
     - 2.65%, 2.41% / 2.65%, 2.41%
     - 1.84%, 1.66% / 1.84%, 1.66%
     - 0.85%, 0.65% / 0.85%, 0.65%
   * - Power (mW)
     - 103.9 / 103.7
     - 103.9 / 103.6
     - 103.9 / 103.6
     - 121.4 / 121.6
     - 104.0 / 103.7
     - 54.7 / 54.7
   * - Placed cells, cell area (um2)
     - 27,367, 4,665.8 / 27,663, 4,678.1
     - 27,863, 4,725.0 / 28,128, 4,733.4
     - 27,863, 4,725.0 / 28,128, 4,733.4
     - 27,514, 4,695.9 / 28,051, 4,728.3
     - 28,533, 4,784.4 / 28,852, 4,765.7
     - 26,936, 4,676.8 / 27,345, 4,694.4
   * - Signal wire (um)
     - 449,574 / 454,868
     - 456,858 / 462,721
     - 457,837 / 463,785
     - 475,401 / 479,150
     - 555,121 / 534,684
     - 473,059 / 472,145

Losses and thin margins, traced
-------------------------------

- Scan shift setup fell by 17 to 25 ps in five designs. The worst shift path is the crossing from
  ``u_csr.response_error`` into the AHB slave's registers under the crossing bound (1.0 ns, 0.8 ns in
  the grade), with 521 to 732 ps left. In the frozen design, the ECO and the metal revision the flop's
  output load rose from 5.95 to 8.95 fF with the placement of its three loads, which adds 15 ps at the
  flop and 9 ps at the AND4 after it; in the compact outline from 2.92 to 4.88 fF. In the grade the
  flop's load fell and the loss lies further along the path, which was not read gate by gate.
- The metal revision's setup fell from +112.9 to +49.7 ps, through the inverter ``_23051_`` that the
  gated doorbell now feeds (run clock_respin, section Losses against release 1.5).
- The grade's setup fell from +21.7 to +17.8 ps, on ``mbox_out_ready`` into the outbound FIFO's read
  enable (run clock_respin).
- Hold stays at +5.5 to +6.6 ps in every design, at or above release 1.5's but for the grade (+5.7 to
  +5.5 ps); the low-power revision's rose from +5.1 to +6.5 ps. The compact outline's +6.6 ps comes from the 10 ps kept in hand on its global routes after
  signoff_12's -0.7 ps.
- The compact outline's port skew rose from 10.1 to 23.1 ps (limit 58.8 ps) and its clock skew from 36.4
  to 39.1 ps.

``--record`` wrote every design's figures into runs/signoff.csv.
