Power grid: FIFO drop and the stacks' M7 pads
=============================================

Run signoff_2 (commit dd1dfec) failed two layout checks on the power grid: ``drc`` on rule M7.W.2 (2,031
markers, the 1.6 um M7 pads of the via stacks) and ``ir`` on VSS::

    drop/VSS: 3.1944 % (at most 3), 22.4 mV at u_mailbox.u_mbox_out[0].u_rf.u_macro

Sign-off counted 104.0 mW, 99.1 mW of it in the SRAMs. Each FIFO (``fakeregfile_64x64``, 8.36 x 28 um)
takes 6.2 mW, about 8.9 mA, where the plan's grid estimate assumed 1.5 mW.

Cause
-----

The drop was read from sign-off's own ``ir/VSS.current.csv`` and ``VSS.voltage.csv`` of that run. The
analysis ties a macro's supply pins into one node and feeds each M4 stripe at its middle (x = 195.17 um
for ``u_mbox_out[0]``). From there the current runs along the stripe to the stack under the VSS strap, up
the stack, and down the M9 strap to the feed point at y = 21.04 um, near the FIFO's lower end. Taking M4
at 0.487 ohm/sq over its 0.096 um stripe and M9 at 0.401 ohm/sq over the 1.6 um strap, the bottom stripe
(0.71 mA) and the middle one (0.40 mA) both give a stack of 17.5 ohm, which confirms the split:

======================================  =================
Part, middle stripe (y = 32.0 um)       Drop (mV)
======================================  =================
M9 strap from the feed point            10.3
Via stack, M4 to M9                     7.0
M4 stripe, middle to the stack          5.1
Total (the FIFO's node)                 22.4
======================================  =================

- Stack. Every stack had one V5 cut (``via5_6_24_32_1_1``) between 14-cut levels. The technology LEF's
  generated M5-M6 rule is written for minimum-width wires with a cut spacing that allows one cut, so the
  grid generator fell back to a single cut of 11.8 ohm, two thirds of the stack.
- M4. The FIFO script moved each west FIFO until the strap pair stood at its east edge, so the VSS strap
  lay 2.49 um from the middle, and on the east FIFOs the VDD strap lay 1.45 um from it. VSS was therefore
  worst on both west FIFOs (22.4 and 20.0 mV) and VDD on both east ones (18.8 and 18.4 mV).
- M9. The FIFO's 8.9 mA runs along one strap of each net.

Six cut columns alone (run pdn_columns_6) cure M7.W.2 but take cuts from every level. A hand model of
the 19 stripes in parallel on the M9 strap, fitted to the figures above, gave 24 mV for that change alone.

Fix
---

The change (commit 5a18580) is in ``flow/pdn.tcl`` and ``flow/floorplan.tcl``:

- Both ``add_pdn_connect`` stacks take ``-max_columns 6`` and ``-dont_use_vias M6_M5``. The pads stay near
  0.6 um on M3, M5 and M7, and V5 is a six-cut array of the technology's fixed via ``VIA56`` in place of the
  single generated cut.
- The M9 straps are 2 um wide, the deck's largest M9 width (rule M9.W.5), and 1.2 um apart, so a pair is
  still 5.2 um wide. Feed points keep their count (80 a net) and rows, and move 0.2 um with the straps'
  centres.
- The two FIFOs of a facing pair stand 16.36 um apart, more than the 14.48 um strap pitch, so each facing
  pair is now centred between two neighbouring strap pairs, at the midpoint nearest the centre of its
pins. Both
  FIFOs are then 0.94 um off their own pair's centre, and each net's strap is 2.54 um from the middle.
  The mailbox-out pair moved 0.49 um east. The mailbox-in pair moved 14 um west, to within 4 um of its
  pins' centre (251.1 um), which the old rule had passed by 10 um.

The hand model predicted 16.0 mV for the three changes together.

Results
-------

The change ran in two clones: on commit a650db9, then on 194a4d0 (the RTL of the later crossing
changes). Each ran the flow to GDS and then (with ``-pd1`` and ``-timing1`` in the first clone)::

    signoff run signoff/vfe.toml -j 8 --only drc,lvs,grid,ir,power,routing,placement,macros --out build/signoff-pd2
    signoff run signoff/vfe.toml -j 8 --only slack,clocks,electrical --out build/signoff-timing2

The sign-off lines of the 194a4d0 run::

    drop/VDD 2.2559 % (at most 3), 15.8 mV at u_mailbox.u_mbox_out[1].u_rf.u_macro (212.02, 32.016)
    drop/VSS 2.0546 % (at most 3), 14.4 mV at u_mailbox.u_mbox_in[0].u_rf.u_macro (239.1, 32.016)
    PASS  drc          3 of 3 items passed, 619 s

=============================  ================  ==================  ==================
Figure                         signoff_2         a650db9 + fix       194a4d0 + fix
=============================  ================  ==================  ==================
drop VDD (%)                   2.69              2.26                2.26
drop VSS (%)                   3.19              2.05                2.05
DRC markers judged             2,031 (M7.W.2)    0                   0
DRC markers of stock rules     123,974           76,308              73,524
setup, sign-off (ps)           +120.6            +82.0               +109.8
hold, sign-off (ps)            +5.4              +4.2                +4.9
placed cells                   30,995            32,647              31,761
cell area (um2)                4,988.5           5,067.5             5,010.8
power (mW)                     104.0             104.3               103.8
=============================  ================  ==================  ==================

Placement, macros, grid, LVS, routing, power, slack, clocks and electrical passed in both runs. In the
a650db9 run ``drc`` and ``ir`` failed only on the pending rows of the two misses, which nothing failed
under any more; the rows were removed with the change. The RTL differs between the three columns
(18,613, 19,139 and 19,206 cells from synthesis), so the timing and size rows compare runs, not the grid
alone.

On the middle stripe of the worst VSS FIFO the parts read 6.5 mV on M9, 3.5 mV in the stack (8.8 ohm,
from the same two-stripe reading) and 4.5 mV on M4, alike in both runs. The worst drop of each net is
still on the FIFOs, VDD on the east FIFO of a pair (15.8 mV) and VSS on the west one (14.4 mV). The
analysis's nodes lie 0.23 um further from the middle on the VDD stripes than on the VSS stripes, which
leaves VDD 1.4 mV worse.

Weaknesses and what went unchecked
----------------------------------

- The V5 arrays break V5.M6.AUX.2 (the cut must be exactly as wide as the M6 wire), one of the stock rules
  that sign-off does not judge: 17,872 of the stock markers in the a650db9 run, against 10,964 in
  signoff_2, where the single cut's enclosure broke it too.
- The deck ran on 87 of the die's 435 windows.
- The drop is static and rests on the SRAM power that Liberty and ``macro_mw`` state.
