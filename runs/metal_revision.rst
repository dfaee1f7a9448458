Metal-only revision: CTRL bit 1
===============================

CTRL bit 1 turns the doorbell index check off (the interface specification, section Metal revision:
index check disable). It was taken onto the ECO's final database through metal and via layers alone,
with the spares that the frozen floorplan placed (the plan, section Metal revision). Two layouts were
made. The first gated the ECO's gated doorbell at its driver and lost 76 ps on the queue rows' write
data, and its long wire to the doorbell cluster broke the slew limit. The second gates the write data's
critical AND2 at its other input and buffers the long wire, and keeps the ECO's margins.

Layouts
-------

Both runs start from the ECO's final database of release 1.1 (byte-identical to run signoff_7's) on 8
threads. The stage connected the spares and routed the touched nets again in 33 s, and the final views
took 46 s.

================================  ============  ============  ==================================================
Figure, flow's reading            ECO           metal_a       metal_b
================================  ============  ============  ==================================================
Worst setup at SS                 +105.2 ps     +97.1 ps      +105.2 ps
Worst setup path                  slot count    write data    slot count (write data +159.5 ps)
Worst hold at FF                  +5.4 ps       +5.4 ps       +5.4 ps
Slew misses                       0             2 (521 ps)    0
Spares used                       4             9             11
Nets touched by the stage         n/a           28            33
Router violations after routing   0             0             0
================================  ============  ============  ==================================================

In metal_a the gated doorbell ran from its NAND3 at (225.4, 54.9) to the spare AND2 at (248.8, 10.7),
67.6 um, and back to its loads, and the AND2 took 56.4 ps to drive the return wire and seven loads
(``make metal-paths``):

::

    847.4   51.4   225.4   54.9          eco__0828_/Y (NAND3x1_ASAP7_75t_SL)
    851.8    4.4   248.8   10.7   67.6   spare  eco_spare_doorbell_12/A (AND2x2_ASAP7_75t_L)
    908.2   56.4   248.6   10.7          spare  eco_spare_doorbell_12/Y (AND2x2_ASAP7_75t_L)
    915.6    7.4   228.8   49.0   58.2   _23134_/A (AND2x2_ASAP7_75t_L)

Only one of the seven loads is critical: ``_23134_/A`` had 173.7 ps in the ECO, the others 246 ps or
more. Its other input had 409 ps, so metal_b gates that input with the kept check, which gives the same
function, and the critical pin stays on the ECO's net. The other six loads take the gated net. The
register's inverted output also drove 190 um of wire to the doorbell cluster straight from the scan
flop, with 521 ps of slew at the OR2 and AND2 there against a limit of 320 ps. A spare BUFx4 of the CSR
cluster now drives that wire.

The paths through each spare in metal_b, at SS for setup and FF for hold:

=============================  ===========  ==========  ==========  ==============================================
Spare                          Function     Setup (ps)  Hold (ps)   Worst setup endpoint
=============================  ===========  ==========  ==========  ==============================================
eco_spare_csr_read_mux_2       register     +356.4      +29.0       queue 2 write data bit 27
eco_spare_csr_read_mux_33      INVx2        +890.9      +54.3       response_data[1]
eco_spare_csr_read_mux_34      INVx2        +624.7      +120.9      the register's D
eco_spare_csr_read_mux_28      AO22x1       +624.7      +71.4       the register's D
eco_spare_csr_read_mux_15      AND2x2       +742.3      +93.0       response_data[1]
eco_spare_csr_read_mux_29      AO22x1       +433.6      +54.3       response_data[1]
eco_spare_csr_read_mux_36      BUFx4        +356.4      +149.8      queue 2 write data bit 27
eco_spare_doorbell_16          OR2x2        +356.4      +98.1       queue 2 write data bit 27
eco_spare_doorbell_12          AND2x2       +320.3      +101.3      queue 2 write data bit 27
eco_spare_doorbell_15          AND2x2       +169.0      +98.1       queue 2 write data bit 8
eco_spare_doorbell_14          AND2x2       +410.5      +181.1      slot count bit 1
=============================  ===========  ==========  ==========  ==============================================

The new flop joined scan chain 6 ahead of ``u_intake.base_next[48]``, 5.0 um away on the same clock leaf
(``clknet_leaf_80_core_clk``), so the new link sees no skew. The chain has 484 flops (ECO: 483) and an even number of
inversions where it had an odd one, and the scan check shifts all 16 chains in 563 cycles, as for the ECO, since chain 3
with 499 flops is the longest.

Sign-off of metal_b
-------------------

A full run of the sign-off command on metal_b at commit a291bb5, with the views committed in 6889860 (its own folder, 8 threads, 16 min beside
an equivalence run) passed every check but the record check, which needs a recorded row that only a
run with ``--record`` writes. Against the ECO in run signoff_7:

================================  ====================  ====================
Figure                            ECO (signoff_7)       metal_b
================================  ====================  ====================
Setup at SS                       +113.2 ps             +112.9 ps
Hold at FF                        +5.8 ps               +5.8 ps
Clock skew, port skew             33.0 ps, 11.4 ps      32.9 ps, 11.4 ps
Cells added, removed, resized,    469, 4, 17, 9         0, 0, 0, 0
moved
Nets routed again                 1,008                 33
IR drop per rail                  2.25%                 2.25%
Frozen checks                     4 kept                6 kept (with clock tree and base layers)
================================  ====================  ====================

The worst setup path is the ECO's, ``mbox_out_ready`` to ``u_doorbell.reserved[2]``, and passes no
spare. It lost 0.3 ps. The port's input delay counts from a reference register's clock arrival, which
came 0.4 ps later (another register of the same tracker leaf group was picked), and the clock tree's
upper nets gained up to 0.05 fF from the wires routed beside them. The data arrival grew by 0.4 ps and
the capture clock by 0.1 ps.

``make metal-image`` compared the wiring with the ECO's final DEF. Exactly the 33 nets that the stage
touched have new connections or wires: 11 new nets, the 11 tie nets of the used spares, and 11 of the
ECO's nets that gained or lost a pin (the taps, the cut nets and the scan link's two). No other net was
routed again. Changed segments lie on M1 (pin access only) to M7 and on V1 to V6. The supply layers M8
and M9 and every cell, place and filler are unchanged, which the sign-off's base_layers item confirms.

Equivalence
-----------

``make metal-eq`` first ended INCONCLUSIVE after ten minutes: the checker found no relation between the
registers, since it pairs them by name first and the new register sits in a spare flop named
``eco_spare_csr_read_mux_2``. With the ECO's synthesis stages as hints it was the same. The recipe now
gives the spare flop its register's name (``u_csr.check_disable$_SDFFE_PP0P_``) in the check's copy of
the netlist only, and the proof passed in 21 s, EQUIVALENT (commit 174a45f). The verdict lines are in
the tools' README. The sign-off's own equiv and rtl checks passed on the spare's own name.

Bench, faults and models
------------------------

The metal bench patch adds five steps to ``doorbell_check`` (the design review, cases M1 to M13). At
commit 5eee90b the twelve runs passed in Verilator (10.6 s together) and in the four-state simulator.
The partial sign-off of vfe_metal (lock, design, bench, coverage and mutants, run metal_bench_checks)
passed: 30 of 30 and 20 of 20 mutants caught, 709 of 713 lines and 318 of 322 branches, the same four
misses as the ECO's. The faults ``metal_early`` and ``metal_late`` each fail ``disable_timing``:

::

    CTRL bit 1 set reached the index check one cycle early: pair on the old value 221000000000, expected 222100000000
    CTRL bit 1 set reached the index check one cycle late: pair on the old value 222210000000, expected 222100000000

``make metal-model`` at commit aa57fb1 passed its six models and 38 variants (the protocol models,
section Metal revision: index check off).

Not checked or open
-------------------

- The bench's weaknesses are listed in the README: only ``disable_timing`` checks the bit's exact cycle,
  at three clock phases a run with CSR transfers only; the first CTRL read after a core reset always
  ends with ERROR, so its value there is never seen; random traffic never sets the bit; of the new
  logic the mutant draw took only ``check_disable`` stuck at 1. Extra mutant draws were not run.
- The sign-off of metal_b was not a release run; the release runs are signoff_8 and release_1_2.
