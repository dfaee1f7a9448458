Scan chains ordered by clock-gate branch
========================================

Hold repair added 6,929 buffers after the clock tree and 1,448 on global routes in run pdn_ir_fifo
(commit 5a18580 on 194a4d0), and 5,119 of them sat on scan inputs. The chains were stitched by location
alone: each takes a horizontal band of flops and runs east along its lower half and back west along its
upper half. Neighbours then often hang under different clock gates, whose branches part near the root of
the tree, so the 5% derates act on most of the tree's delay between them, and a scan path, which has no
logic, needs buffers to meet hold.

Change
------

``flow/scan_stitch.tcl`` keeps the bands, so each chain holds the same flops, and orders each chain by
clock gate. A flop's gate is found by tracing its clock pin back through buffers and inverters to an ICG
(flops with none form one group). The gates follow one another in the order of their flops' mean place
along the serpentine, and each gate's flops keep their order along it. The stage prints the count of
neighbours under different gates::

    Scan: neighbours under different clock gates, 4762 by location alone, 677 by gate

The rules of the chains stay as they were: 16 chains, chain 15 for the fabric flops, and a chain that
would end on a synchroniser's first stage still ends on its last other flop.

Results
-------

The change ran in a clone of 194a4d0 with the grid change of 5a18580, through the flow to GDS, the
project's floorplan, scan and final checks, and::

    signoff run signoff/vfe.toml -j 8 --only slack,clocks,electrical,crossings --out build/signoff-timing3
    signoff run signoff/vfe.toml -j 8 --only drc,lvs,grid,ir,power,routing,placement,macros --out build/signoff-pd3

All twelve checks passed, and so did the project's checks::

    chains       PASS  16 chains expected, 7354 scan flops and 8 spares, 0 outside every chain; 0 misses
    SCAN PASS: 16 chains, 547 shift cycles
    PASS  crossings    6 of 6 items passed, 57 s

==================================  ====================  ====================
Figure                              by location           by gate
                                    (pdn_ir_fifo)         (scan_gate_order)
==================================  ====================  ====================
hold buffers after the tree         6,929                 3,570
hold buffers on global routes       1,448                 1,285
buffers on scan inputs              5,119                 749
placed cells                        31,761                28,286
cell area (um2)                     5,010.8               4,722.0
utilisation (%)                     55.0                  54.3
signal wire length (um)             423,516               452,162
setup, sign-off (ps)                +109.8                +81.1
hold, sign-off (ps)                 +4.9                  +6.1
drop VDD / VSS (%)                  2.26 / 2.05           2.25 / 2.05
DRC markers judged                  0                     0
==================================  ====================  ====================

The buffers on scan inputs were counted in the final database by tracing each SI pin back through
buffers whose net feeds that pin alone.

Setup fell by 29 ps. The worst path is the same in both runs, from ``mbox_out_ready`` to the enable of
``u_mailbox.u_out_pointer_gate``, and the flow's own figure at that endpoint moved from +101.5 to +77.5
ps. It is a functional input path with no scan wire in it, so the loss comes from where the placer put
that gate and its logic in this run; it was not traced further. The wire length grew by 7%, since a
chain now crosses its band once for each gate's group.

Not checked: equivalence of the new netlist (the chains change only scan inputs, which scan_en holds
off in the proof), and the sign-off groups outside the twelve above.
