Eleventh sign-off from a clean checkout: release 1.5
====================================================

``make signoff`` ran in a fresh clone of commit 307bdb5 beside the lock folder, with an empty build
folder, on eight threads, in 250 minutes (15,005 s). It built the frozen flow, the ECO stages on its
final database, the metal revision's stages on the ECO's, the 1 GHz grade's flow, the compact outline's
and the low-power revision's flows from their sources, and the views of all six designs. It then ran the
sign-off command with ``--record`` on the six, two at a time on four threads each, the project's checks
on each, and the equivalence of the five later designs. Every status that the target collects was 0. As
each design's sign-off passed, its release run started beside the rest (run release_1_5), and CI ran on
the same commit beside it (run ci_307bdb5).

::

    SIGNOFF PASS vfe: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS vfe_eco: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS vfe_metal: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS vfe_1ghz: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS vfe_compact: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS vfe_lp: 30 passed; not applicable: antenna, levels, faults, record

The lock check passed on all six, and the rebuilt check compared the committed views of each design with
the fresh ones. ``--record`` left the rows of the first five designs in runs/signoff.csv unchanged and
added the low-power revision's 17. The sign-off runs of the pairs took 45 to 55 minutes each. The
project's checks passed on each::

    FLOORPLAN PASS                                  (each placed database)
    SCAN PASS: 16 chains, 547 shift cycles          (vfe)
    SCAN PASS: 16 chains, 563 shift cycles          (vfe_eco and vfe_metal)
    SCAN PASS: 16 chains, 549 shift cycles          (vfe_1ghz, vfe_compact and vfe_lp)
    XPROP PASS                                      (RTL and netlist of each)
    check-final: PASS                               (each; vfe_lp: 75 of 27345 cells SLVT, 0.3 %)
    utilisation  PASS ... 52.04 % (52 % within 1 point)                (vfe_lp, placed)
    lp-check-floorplan-case: PASS, the revision's cells were found off the stated figure
    gates: 23 macro clock pins, 22 of 22 gated pins through their own gate and buffer, 1 free; farthest gate 4.64 um from its buffer (limit 10 um); 0 misses
    lp-check-gates-case: PASS, the moved pin was found
    lp-proof: PASS, 38 of 38 enable assertions proven by k-induction (depth 2) in 8 s
    lp-proof-case-...: PASS                         (missing, timeout, bank, queue, attr, fifo_read, fifo_write, stuck_read)
    lp_bank, lp_queue, lp_attr, lp_fifo_read, lp_fifo_write: PASS, the run failed with the expected message
    views: 803 pins and 674 pin-order lines compared, 0 misses   (vfe_lp against vfe_metal)
    check-lp-views-case: PASS, the moved pin was found
    (the earlier designs' cases as in run signoff_10)
    eco-eq: PASS
    metal-eq: PASS
    speed-eq: PASS
    compact-eq: PASS
    lp-eq: PASS

Final DEF, netlist and SPEF of the five released designs are byte-identical to those of release 1.4 (run
signoff_10), the SHA-256 of all fifteen files equal. The low-power revision's (first 16 digits
3b5a3be8ccc1f44b, cc7196c145832fe6 and 971edab2633a6c29) equal those of layout lp_b, from which its
views were committed, and its figures equal those of run lp_b_signoff, figure for figure:

==============================  ================  ================
Figure                          vfe_metal         vfe_lp
==============================  ================  ================
setup, func, SS (ps)            +112.9            +110.4
setup, shift, SS (ps)           +756.2            +684.8
hold, FF (ps)                   +5.8              +5.1
clock skew / port skew (ps)     32.9 / 11.4       30.9 / 17.7
clock slew at TT (ps)           27.3              27.1
IR drop VDD / VSS (%)           2.25 / 2.05       0.85 / 0.65
placed cells                    28,128            27,345
cell area (um2)                 4,733.4           4,694.4
power / macros (mW)             103.6 / 99.1      54.7 / 50.6
signal wire length (um)         463,785           472,145
coverage, lines / branches (%)  99.4 / 98.8       99.4 / 98.8
mutants, all / control (%)      100 / 100         100 / 95
==============================  ================  ================

The metal revision's figures are those of run signoff_9, which this run rebuilt byte-identical. In the
revision the draw set aside one control mutant, ``u_mailbox.in_read_clock_enable`` stuck at 1, which
changes power only and which the enable proof catches (run lp_proof). The power goal read 54.721 mW against
80.0 mW.
