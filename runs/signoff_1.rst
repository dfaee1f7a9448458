First sign-off from a clean checkout
====================================

``make signoff`` ran in a fresh clone of commit 7ddb2e6: synthesis (17,378 cells), the flow to GDS, the
sign-off command and the project's own checks, in 16.5 minutes on eight threads. The layout reached GDS
with no global-routing overflow and no violation from the detailed router. The sign-off command ended in
SIGNOFF FAIL, with 17 checks passed. The project's checks all passed: floorplan, scan shift (16 chains,
505 shift cycles), four-state on RTL and netlist, and the final-layout checks (SLVT 0.1% of cells).

Results of the layout's checks
------------------------------

===========  ======  ========================================================================
Check        Result  Figures
===========  ======  ========================================================================
slack        PASS    setup +107.1 ps at SS, hold +2.5 ps at FF, in both modes
clocks       PASS    latency 330 ps at SS, skew 23.2 ps, port skew 7.9 ps, slew 27.0 ps at TT
electrical   PASS    13 of 13
routing      PASS    6 of 6, 399 mm of signal wire
placement    PASS    4 of 4, 29,058 placed cells, 4,582 um2 of cell area
lvs          PASS    7 of 7 (SRAMs as black boxes)
grid         PASS    7 of 7
drc          FAIL    1,965 markers of M7.W.2 in the 87 windows checked
===========  ======  ========================================================================

The failing rule::

    rule/M7.W.2: 1965 of 'Max. horizontal width of M7 : 640nm' at (111.52, 38.34) in vfe,
    (107.92, 38.61) in vfe, (111.52, 38.88) in vfe and 1962 more; stock blocks have none

The markers stand one row apart on the centre lines of the M9 straps (107.92 and 111.52 um are the middles
of a VDD and a VSS strap). They are the M7 pads of the power grid's via stacks from the M2 rails to the M9
straps: the DEF's ``via6_7_1600_54_1_14_114_114`` and ``via7_8_1600_54_1_14_114_114`` are one row of 14 cuts,
1.6 um wide on M7, which is a vertical layer with a largest width of 0.64 um. The stacks come from the
power-grid script of the floorplan stage; no routing or cell of the later stages is involved.

Other failures were not the layout's: the bench is not yet named in the committed ``design.json``, so
coverage, mutants, gate simulation, power, IR drop and the four bench goals could not run, and no sign-off
row has been recorded in ``runs/signoff.csv``. The crossing check stays open on the reset path that
``signoff/pending`` lists.

Against the first run to GDS (run route_1, a working-tree netlist), setup moved from +117.3 to +107.1 ps
and hold from +5.9 to +2.5 ps. The flow's own extracted figures for this run were +101.8 ps and +5.2 ps,
so the flow read hold 2.7 ps better than sign-off.

Not checked: the 348 DRC windows that the deck did not sample. The via stacks' M7 pads must be narrowed
in the power grid; run pdn_via_stacks tries three ways.
