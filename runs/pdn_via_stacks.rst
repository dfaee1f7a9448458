Power-grid via stacks against the M7 width rule
===============================================

Run signoff_1 failed DRC on one rule, M7.W.2 (largest horizontal width of M7, 0.64 um), with 1,965 markers
in the 87 windows checked. The markers are the M7 pads of the power grid's via stacks from the M2 rails to
the 1.6 um M9 straps, one row of 14 cuts each (``via6_7_1600_54_1_14_114_114``). The grid is made in the
floorplan stage (``flow/pdn.tcl``), so these trials changed a copy of that script in a clone of the
repository, ran the flow to GDS and the sign-off command's layout checks, and changed nothing in the
project::

    signoff run signoff/vfe.toml -j 6 --only drc,lvs,grid,routing,placement --out build/signoff-drc

The clone was at commit 04893cc, with the global-routing script of commit 1209465 (no layer reserve).

=========================================  ========================  =========================
Change to both ``add_pdn_connect`` stacks  Detailed routing          Sign-off DRC
=========================================  ========================  =========================
none (run signoff_1, commit 7ddb2e6)       0 violations              1,965 of M7.W.2
``-split_cuts {M7 0.114}``                 179,175 violations left   not run
``-max_columns 5``                         0 violations              3,709 of M5.W.3
``-max_columns 6``                         0 violations              pass
=========================================  ========================  =========================

Split cuts on M7 turned the M6 landing of every stack into short pieces, and the router's check found
172,008 end-of-line keep-out faults on M6 (``Lef58EolKeepOut``, net VDD and VSS) among the shapes of the
grid itself. Five columns of cuts made every pad 0.48 um wide on M5, twenty times the layer's least width,
which rule M5.W.3 forbids (an even multiple); grid, LVS, routing and placement passed in that trial.

Six columns give pads of about 0.6 um on M3, M5 and M7, under 0.64 um and no even multiple of the least
widths, and the deck passed (87 of 435 windows, as in the other runs). Grid, LVS and routing passed too.
The flow's own figures for that layout were setup +106.4 ps and hold +3.3 ps, on 31,988 cells.

The stacks then have six cuts a level instead of fourteen, which raises their resistance. The drop
analysis could not run in these trials, because the bench is not yet named, so the effect on the IR-drop
limit is not known. The change belongs to the power-grid script and is left to it.
