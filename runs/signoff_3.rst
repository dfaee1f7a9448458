Sign-off pass from a clean checkout
===================================

``make signoff`` ran in a fresh clone of commit 5a18580 on six threads, in 19.7 minutes: synthesis
(19,187 cells), the flow to GDS, the sign-off command with ``--record`` and the project's own checks. The
sign-off command gave SIGNOFF PASS, and every project check passed. The commit holds the four-phase AHB
handshake, the queue-row rules and the power grid of run pdn_ir_fifo.

Excerpt of the sign-off report::

    PASS  equiv        6 of 6 items passed, 103 s
    PASS  crossings    6 of 6 items passed, 105 s
    PASS  rtl          6 of 6 items passed, 308 s
    PASS  slack        36 of 36 items passed, 319 s
    PASS  clocks       16 of 16 items passed, 647 s
    PASS  ir           2 of 2 items passed, 667 s
    PASS  gatesim      24 of 24 items passed, 752 s
    PASS  mutants      2 of 2 items passed, 965 s
    PASS  drc          3 of 3 items passed, 1042 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   faults       no [[fault]] is listed for this run
    SIGNOFF PASS vfe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Project checks::

    FLOORPLAN PASS
    SCAN PASS: 16 chains, 547 shift cycles
    XPROP PASS            (RTL and synthesized netlist)
    check-final: PASS     (SLVT share, outline, pins, supply layers, clocks)

==================================  =================  =================
Figure                              signoff_2          signoff_3
==================================  =================  =================
Commit                              dd1dfec            5a18580
Verdict                             FAIL               PASS
Setup slack, func, SS               +120.6 ps          +109.8 ps
Setup slack, shift, SS              n/a                +767.8 ps
Hold slack, FF                      +5.4 ps            +4.9 ps
Clock latency, SS                   317 ps             344 ps
Clock skew                          22.0 ps            24.7 ps
Port skew                           9.8 ps             10.5 ps
Clock-pin slew, TT                  23.1 ps            27.1 ps
Static IR drop, worst rail          3.19% (VSS)        2.26%
DRC markers                         2,031 (M7.W.2)     0
Power, workload                     104.0 mW           103.8 mW
Placed cells                        30,995             31,761
Cell area                           4,988.5 um2        5,010.8 um2
Coverage, lines and branches        99.1%, 98.7%       99.4%, 98.7%
Mutants caught, all and control     29/30, 19/20       100%, 100%
==================================  =================  =================

Notes and what was not checked:

- Hold is the thinnest margin, at 4.9 ps at the fast corner. Hold repair added most of the 9,000 cells
  between placement and routing, about half of them on scan inputs between flops under different clock
  gates.
- The DRC deck ran on 87 of the die's 435 windows, as the sign-off samples a die of this size.
- Power and IR drop rest on the macros' typical-only views and the specification's macro power, so they
  are estimates. Timing through the macros is an estimate for the same reason.
- The sign-off's lock check compares the project with a copy of the locked limits outside this
  repository and printed N/A in this clone; the committed limits file is the locked one.
- The hand-off views were not part of this run (``make views``).
