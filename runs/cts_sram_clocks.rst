SRAM clock pins on the register tree
====================================

Each SRAM has its clock pin at the north end of its pin edge, inside the 8 um channel that it shares with
its partner. In the band that pin is up to 86 um from the nearest row, and the kit's view gives it 25 fF.
Three ways of clocking the 19 macros (23 clock pins) from the register tree of ``core_clk`` were tried. All
three runs started from the same placed database (placement of commit 4efd794, 17,540 synthesized cells)
with trial versions of ``flow/cts.tcl``; figures are from the stage summary, at the slow corner with
placement parasitics, derates included.

Taps after the tree
-------------------

The SRAM clock pins were taken off ``core_clk`` before the tree was built. After the tree, one buffer at
the south end of each channel drove all clock pins of that channel, and its input tapped whichever tree net
brought the pins nearest to the registers' mean arrival. The queue channel (four pins) showed the problem
at once::

     4  117.76   87.91   74.80  206.73 ^ sram_clock_buffer_1/Y (BUFx12f_ASAP7_75t_L)
                472.31  210.10  416.82 ^ u_doorbell.u_queue[0].u_sram.u_macro/clk (fakeram_256x64)

Four 25 fF pins at the far end of 86 um of wire gave 210 ps of wire delay and 472 ps of slew. One buffer
per macro brought the slew down, but the taps then came from a tree whose levels are about 40 ps apart,
and where four SRAM buffers hung on one net (``clkbuf_3_6_0_core_clk``) the registers behind it were
slowed by 60 ps.

Buffers before the tree
-----------------------

Each macro's clock pins were moved behind a buffer of its own at the open end of its channel before the
tree was built, with the buffer's input on ``core_clk``. The tree builder takes such a buffer for a gate and
balances it with the registers, as it does the 85 clock gates.

==============================  =================  ==================  ==================
Figure (ps)                     Taps after tree    Buffers before      Change
==============================  =================  ==================  ==================
SRAM pins, late arrival         267.5 to 356.9     320.5 to 346.6      spread 89 to 26
Registers, mean late arrival    302.5              324.6
Registers, spread               75.2               22.6
Port registers, spread          35.8               7.7
Setup slack after repair        +29.1              +99.2
Hold slack after repair (fast)  +1.7               +5.1
==============================  =================  ==================  ==================

The two runs also differ in the hold margin (15 ps, then 5 ps), which moves the hold figure but not the
clock arrivals. The slew at the bank clock pins was still 122 to 170 ps at the slow corner on placement estimates, which
price every clock wire at the width of a plain M5 wire. The SRAM clock nets therefore get a rule of triple
width on M5 to M7, the trunk a rule of double width and spacing. After routing, sign-off read a worst
clock-pin slew of 27.3 ps at the typical corner (run route_1, limit 60 ps).

Decision: buffers before the tree, one per macro, in ``flow/cts.tcl``. Not checked: how the macros'
arrival moves with the typical-only SRAM views, which sign-off derates by 10% on cell delay only.
