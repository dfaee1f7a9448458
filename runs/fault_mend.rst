Release 1.7: the two RTL faults, the shift mode's timing and the layouts that followed
======================================================================================

Release 1.7 mends two faults of the RTL that every design carries, makes the signed-off shift mode time
every register, and lays all six designs out again. This record gives the runs that showed each fault,
the runs after each mend, and the trial layouts that led to the release's flow. The release build is run
signoff_15.

Faults before the mend
----------------------

Run bench_before_mend: a clean clone of commit f46d9d4 (release 1.6's RTL) with the locked bench of
commit f3707aa copied in, ``make bench``, ``eco-bench``, ``metal-bench`` and ``speed-bench`` (the
compact outline and the low-power revision run the metal revision's bench), then ``bench-four-state`` in
each, on 2026-12-23. In every bench and in both simulators, ``registers`` and ``fabric_reset`` failed,
and so did ``doorbell_check`` in the three later benches; every other run passed. The first failure of
each, from the simulator of two states (Verilator) and the four-state one (Poppy):

======================  =========================================================================
Run                     First failure
======================  =========================================================================
``fabric_reset``        ``transfer to aa64 completed without reaching the core domain`` (vfe, two
                        states; aa24 with four states; aa18, aa1c and b498, 85bc in the others)
``registers``           ``no outcome the specification allows matches the outputs``: an outbound
                        message that is not expected (vfe, vfe_metal), or the completion of a
                        forwarded request with no matching reply (vfe_eco, vfe_1ghz)
``doorbell_check``      ``transfer to 0040 completed without reaching the core domain`` (vfe_eco,
                        vfe_metal, vfe_1ghz, both simulators)
======================  =========================================================================

Runs after the mend
-------------------

Run bench_after_mend: the same four targets on the RTL of commit 6f61ba4 (unchanged since), both
simulators. All 96 runs passed (12 in each bench and simulator), with the read and doorbell latency of
5 cycles, one access per cycle and the same-macro write rate of 50% that the workload and hazards runs
print.

Trial build of the mended RTL
-----------------------------

Run trial_d4c6660: ``make signoff`` in a clean clone of commit d4c6660 (RTL and shift constraints
mended). The frozen design and the ECO were laid out, and the metal revision's tap search stopped:
``metal_taps: no net reads address bits 7 to 0 as zero``. Synthesis had left only the complement of
that decode (``_13203_``). With the search and the metal stage taught to take the complement (commit
8793fa4), the six layouts and their views were built, and ``signoff run signoff/vfe.toml`` ran on the
frozen design (27 checks passed). It failed slack, rebuilt and record. The last two were expected of a
new layout; slack was not::

    fail setup/shift/SS: -0.10248 ns (at least 0), scan_en to u_mailbox.u_out_pointer_gate.u_icg/SE;
    135 of 23978 endpoints miss, by 5.703 ns in all

The crossings check took ``scan_en`` as the shift mode's static input, and constrained, exceptions and
sdc passed with the new shift constraints. The views' read-back gave -117.9 to -125.0 ps of shift setup
at SS in the 850 MHz designs and -703.8 ps in the grade. The grade's path ran from the port through 17
buffers in series, 1.42 ns to a clock gate's SE pin: the scan stitch had built a trunk per chain and a
leaf per 24 flops, and the detailed-placement stage's electrical repair, whose timing sees no path from
``scan_en``, had rewired that tree into strings (the trunk of chain 8 hung on a leaf of chain 14).

The timed-endpoint check (``checks/endpoints.tcl``) ran on this frozen design: 24,437 endpoints in
shift, all timed, 7,418 of them (the scan flops' SE pins) through ``scan_en``'s bound alone, and 17,022
in the functional mode, all timed. With ``scan_en`` held at 1 again the shift mode had 17,019 endpoints,
11,349 of them untimed (10,966 register pins and 383 outputs), which is the check's failing case. Under
laypnr's timer the same netlist with ``scan_en`` held at 1 timed every register, so the check runs
OpenSTA's ``sta``, as the views' read-back does.

Scan enable tree
----------------

Each trial laid out the frozen design and the grade from commit 86b6102 with one change to the scan
stitch, on eight threads, and read the path from ``scan_en`` at SS with the shift constraints:

=====  =============================================  ===========================  ==================
Trial  Tree                                           Farthest SE pin at SS        Other reading
=====  =============================================  ===========================  ==================
se_a   trunk and leaves as before, BUFx4, held        grade 574.4 ps (+164.2)      363 ps of slew at
       against the resizer                                                         the pin (limit 320)
se_b   trunk and leaves BUFx12f, held, port left      grade 990.9 ps (-244.6),     the port's net
       to the resizer                                 frozen 1,040.7 ps (-116.0)   rebuffered in series
se_c   root BUFx16f, trunks and leaves BUFx12f,       grade 597.5 ps (+115.8),     grade hold -3.1 ps
       all held (commit 9426465)                      frozen 512.5 ps (+413.2)     after routing
=====  =============================================  ===========================  ==================

The grade's hold miss in se_c was on the outbound FIFOs' read enables (``ren_in``), fed from
``mbox_out_ready``, with 34.6 ps of setup on the same pins: the hold repair on global routes leaves setup
at least 40 ps and so left them. With 15 ps (trial grade_d) the flow read +3.9 ps on global routes and
+3.6 ps after routing; with 10 ps of hold in hand as well (trial grade_e, commit 5d4e0b8) +5.7 and +3.3
ps. ``signoff run signoff/vfe_1ghz.toml --only slack`` on grade_e passed all 36 items: hold +6.8 ps,
setup +9.7 ps (``mbox_out_ready`` into the outbound count's clock gate).

On the layouts of se_c the ECO stopped on connecting a new flop's SE to a held leaf (ODB-0373), and the
metal stage found no free spare flop of the CSR cluster on a clock leaf with a scan flop, then only one
free inverter there. The ECO and the metal stage now lift the hold for that one connection, the
check-disable register joins the nearest scan flop on a neighbouring leaf (24.5 um, leaf 97 for 98),
the CTRL strobe is inverted by a NAND2 with both inputs on it, and the decode's halves meet through an
XOR2 and an AND2 (commit 9426465). The metal revision's final netlist was proved equal to its RTL.

Trial layouts of commit 5d4e0b8
-------------------------------

Run trial_5d4e0b8: ``make signoff-layouts`` on commit 5d4e0b8 in the trial folder (the six layouts and
their views, on eight threads). Its views were committed in c79156d, whose clean build (run
build_c79156d) then failed the sign-off's electrical check: the placements had moved the tree's root to
the west pin, and seven trunk inputs read up to 448 ps of slew (limit 320). The path from ``scan_en``
at SS, with each design's shift constraints, read well within the bound:

=============  ==============  =====================================================
Design         Slack (ps)      Endpoint
=============  ==============  =====================================================
vfe            +413.2          ``u_completion.u_reply_slot[1].data[36]`` SE
vfe_eco        +413.1          the same
vfe_metal      +413.0          the same
vfe_1ghz       +112.2          ``u_mailbox.u_out_pointer_gate`` SE (bound 0.8 ns)
vfe_compact    +301.5          ``u_doorbell.u_row_gate`` SE
vfe_lp         +102.5          ``u_doorbell.u_queue[0].u_sram.u_gated.u_gate`` SE
=============  ==============  =====================================================

``make check-endpoints-designs`` passed on all six: 24,437, 24,488, 24,490, 24,491, 24,491 and 24,535
shift endpoints at SS, all timed, 7,418 to 7,458 of them through ``scan_en``'s bound alone.

Trial layouts of the release's flow
-----------------------------------

Trial se_d: the clock-tree stage puts each tree buffer back at the centre of its loads after its
spreading placement, and (se_e) the scan stitch folds the buffers and inverters that the earlier stages
had put on the port into the leaves (seven in the grade, where their path read -28.7 ps against 0.8 ns
in se_d). With both (commit f556961) no pin of the frozen design or the grade exceeded the kit's slew or
capacitance limits with the sign-off's constraints, and ``scan_en`` met its bound by +552.1 and +340.1 ps
at SS.

Run trial_f556961: ``make signoff-layouts`` on commit f556961 (views committed in e70f84e), then
``signoff run ... --only slack,electrical`` on five designs, all items passed:

=============  ============  ==========  ==========
Design         Setup (ps)    Hold (ps)   Electrical
=============  ============  ==========  ==========
vfe            +128.6        +6.5        13 of 13
vfe_metal      +70.1         +6.5        13 of 13
vfe_1ghz       +14.1         +5.6        13 of 13
vfe_compact    +92.4         +5.1        13 of 13
vfe_lp         +106.0        +7.7        13 of 13
=============  ============  ==========  ==========

The shift constraints' read-back gave +340.1 to +552.1 ps of setup at SS, and ``make
check-endpoints-designs`` passed on all six. ``flow/hold_classes.tcl`` counted 4,454 hold buffers in the
frozen design, the ECO and the metal revision, 4,139 in the grade, 4,314 in the compact outline and 4,494
in the low-power revision, and ``make lp-gate-timing GATES_STAGE=final`` read +200.2 ps at the worst of
the low-power revision's 22 macro gates. The release build (run signoff_15) repeated all six final DEFs
byte for byte.

What was not run
----------------

The trials were judged by the flow's own reports, the timing sessions above and the sign-off checks
named; the sign-off of all six designs is run signoff_15. No trial
measured the shift mode's hold from ``scan_en``, which the constraints no longer check.
