Clock respin: layouts
=====================

The commits that this record names (5e58c16, 0e28f9d, 6725eac, a502d9e, f60756d and 97e72f9) were made in
an earlier checkout whose commits did not land. Their changes landed on main as commits ad35af8
(floorplan and clock tree, with 6725eac's), 0747e7b (f60756d's ECO and metal stages), daa3361 (97e72f9's
compact hold margin), 9e7ad99 (gate check), 1b7f73f (checks), be6980e (tool notes) and 1ca7978 (views).
Release 1.6 is built again from main (the release notes, section Release 1.6).

Release 1.6 gives each SRAM clock pin at the closed end of a band channel its own driver there (the plan,
section Clock respin). Two layouts of every design were made, each through the project's flow on 8
threads in two to four minutes a design: respin_a with the new structure alone and respin_b with the
clock-tree stage's hold exception moved ahead of its setup repair. A third layout of the compact outline,
respin_c, keeps 10 ps of hold in hand on global routes after respin_b missed hold at sign-off by 0.7 ps
(run signoff_12). respin_b is the release's layout of five designs and respin_c of the compact outline.

What we ran
-----------

respin_a ran the frozen design on commit 5e58c16 (the plan's section and the review's cases) with the
floorplan and clock-tree changes uncommitted, committed unchanged in 0e28f9d; the compact outline and the
low-power revision ran on 0e28f9d. Each was judged at global route and then routed. The ECO ran on the
frozen database of respin_a. respin_b ran all six designs on commit 6725eac (``make final eco-final
metal-final speed-final compact-final lp-final``). ``make check-macro-clock`` read every final database
at TT, SS and FF (``checks/clock_pins.tcl``), and the same check read release 1.5's final databases
(run signoff_11's build) for the comparison below. ``flow/hold_classes.tcl`` counted the hold buffers of
both. The floorplan check, the low-power revision's gate check and the views comparison ran on
respin_b.

Structure
---------

The floorplan stage put one window row in each of the six band channels, with two drivers each, in every
design:

::

  Clock window 0: u_classifier.u_desc.u_macro/clk driven by sram_clock_driver_0 at (21.01, 141.75), pin at (18.87, 142.66)
  Clock window 0: u_shadow.u_attr_w1c.u_macro/clk driven by sram_clock_driver_1 at (23.76, 141.75), pin at (26.89, 142.66)
  Clock window 1: u_shadow.u_bank\[0\].u_sram.u_macro/clk driven by sram_clock_driver_2 at (64.48, 141.48), pin at (62.31, 142.46)
  Clock window 5: u_doorbell.u_queue\[2\].u_sram.u_macro/clk driven by sram_clock_driver_11 at (240.95, 141.75), pin at (244.09, 142.66)
  Clock tree: 12 macro clock pins driven from the closed end of their channel

The compact outline's rows lie 14.85 um lower with its core, and its windows are 3 um wide. The floorplan
check read ``channels PASS 9 channels, 6 clock windows with 12 drivers, 0 misses`` on every design, and
the halo check found no cell within 2 um of a macro. The low-power revision's gate check read ``22 of
22 gated pins through their own gate and buffer ... 12 pins through a closed-end driver, farthest 3.51
um from its pin``. Global routing ended with no overflow and detailed routing with no violation in all
twelve layouts.

Macro clock pins
----------------

``make check-macro-clock`` on respin_b and on release 1.5 (ps; SS and FF differences are each pin's
clock arrival, late at SS and early at FF, less the register clock pins' mean at that corner):

=============  =======  ========================  ===========  ===========  ===================  ===================
Design         Release  Worst at TT (SS, FF)      12 driven    11 others    SS difference        FF difference
                                                  pins, TT     at TT        min to max           min to max
=============  =======  ========================  ===========  ===========  ===================  ===================
vfe            1.5      75.7 (82.9, 72.1)         none         20.4-75.7    -48.4 to -1.4        -11.3 to +4.3
vfe            1.6      32.6 (40.2, 29.0)         18.7-19.5    20.8-32.6    -14.2 to +1.6        -4.0 to +8.6
vfe_eco        1.6      32.6 (40.2, 29.0)         18.7-19.5    20.8-32.6    -14.1 to +1.5        -4.1 to +8.8
vfe_metal      1.6      32.6 (40.2, 29.0)         18.7-19.5    20.8-32.6    -14.0 to +1.4        -4.1 to +8.8
vfe_1ghz       1.5      76.1 (82.9, 72.7)         none         19.9-76.1    -40.3 to +7.5        -8.6 to +7.4
vfe_1ghz       1.6      33.5 (41.0, 29.9)         18.7-19.5    20.4-33.5    -14.8 to +2.0        -0.1 to +7.4
vfe_compact    1.5      91.6 (97.9, 88.4)         none         20.6-91.6    -53.8 to +4.5        -12.6 to +11.1
vfe_compact    1.6 b    47.7 (55.1, 44.1)         18.6-19.6    20.0-47.7    -32.7 to -0.4        -5.8 to +6.4
vfe_compact    1.6 c    46.8 (54.2, 43.2)         18.6-19.6    20.1-46.8    -31.5 to 0.0         -4.8 to +6.7
vfe_lp         1.5      74.5 (81.3, 71.1)         none         20.7-74.5    -43.1 to +3.4        -13.9 to -0.3
vfe_lp         1.6      34.0 (41.6, 30.4)         18.7-19.5    20.2-34.0    -22.4 to +4.6        -11.9 to +4.3
=============  =======  ========================  ===========  ===========  ===================  ===================

Rows 1.6 b and 1.6 c of the compact outline are layouts respin_b and respin_c. The ECO and the metal
revision of release 1.5 read as the frozen design within 0.2 ps. Every driven pin
reads 18.6 to 19.6 ps at TT in every design, as the plan estimated (about 23 ps), and the macros'
clock now lands within 15 ps of the registers' mean at SS in all but the compact outline, where it had
spread over 58 ps. The worst pin is now a queue macro half-way up its channel (queue 1, or queue 3 in
the compact outline, 42 um from the open end), driven by the tree builder's root buffer after the
channel buffer; it has no driver, since its pin is not at the closed end. The compact outline's queue 3
reads 46.8 ps in respin_c (47.7 in respin_b), the nearest of any pin to the limit.

The check's failing case built the frozen design with ``closed_end_drivers 0`` in build/vfe_open_end: 6
of 8 bank pins read over 60 ps at TT (61.4 to 75.7 ps, banks 0 and 7 at 54.6 and 57.2 ps), as in
release 1.5, and the check failed for them.

Timing in the flow
------------------

The flow's own timer, worst setup at SS and hold at FF (ps):

==============  ===================  ===================  ===================  ===================
Design          Release 1.5, final   respin_a, grt        respin_a, final      respin_b, final
==============  ===================  ===================  ===================  ===================
vfe             +104.3 / +5.4        +80.7 / +6.7         +93.1 / +6.4         +143.8 / +6.4
vfe_eco         +105.2 / +5.4        not run              +51.9 / +6.4         +112.9 / +6.4
vfe_metal       not read             not run              not run              +46.6 / +6.4
vfe_1ghz        +30.9 / +6.1         not run              not run              +12.6 / +5.9
vfe_compact     +97.8 / +4.0         +61.1 / -1.0         +74.8 / +2.2         +140.3 / +1.9
vfe_lp          +105.9 / +5.4        not run              +83.6 / +1.8         +134.0 / +7.1
==============  ===================  ===================  ===================  ===================

respin_b at global route: vfe +132.9 / +6.7, vfe_1ghz +10.8 / +4.4, vfe_compact +120.7 / -3.3 and
vfe_lp +118.6 / +6.1, each with no overflow.

The ECO of respin_a lost 53 ps
------------------------------

The ECO's worst path of respin_a ran from ``mbox_out_ready`` through three hold buffers (``hold7264`` to
``hold7266``, 70 ps at SS) ahead of the input buffer ``input371``, then into the ECO's doorbell logic,
to ``u_doorbell.reserved[2]`` at +51.9 ps (+105.2 in release 1.5, the same path without those buffers).
The frozen design had taken the buffers at the clock-tree stage. That stage leaves hold at the SRAM
inputs to the global-route stage through a hold exception, but it set the exception after
``repair_timing -setup``, which in this tool mends hold too (its log: ``Found 24 endpoints with hold
violations``, ``Inserted 46 hold buffers`` inside the setup repair). With the macros' clock now
arriving later and tighter, the setup repair padded the FIFO read enables behind ``mbox_out_ready`` on
their shared stem. A timing query of the frozen design's tree stage showed the two FIFO ``ren_in`` pins
at +23.8 and +26.6 ps of hold with the buffers, and no other endpoint from the port under +49 ps. The
exception now comes before the setup repair (commit 6725eac); the stem stays clean, the FIFO read
enables get their four hold buffers after ``_23651_`` on their own branch, and setup rose in each design
laid out both ways (respin_b above).

Losses against release 1.5
--------------------------

- Metal revision, +46.6 ps in the flow (+112.9 ps at release 1.5's sign-off). The worst path runs from
  queue 0's read data through the ECO's doorbell logic to ``eco_spare_doorbell_15``, the spare AND2 that
  gates the doorbell at the spare cluster at (250.9, 4.3) um, back to ``_23051_`` (INVx1) at (227.6,
  50.2) um and on to queue 2's write data. On the respun frozen database the timing repair rebuilt the
  doorbell write-data cone after ``_23051_`` with one more stage (``_23052_`` AO32 into ``_23057_``
  INVx1 with 16 loads and 126 ps of slew, then ``_23068_``), so ``_23051_`` is the gated doorbell's most
  critical load (134.3 ps before the metal change) in place of the AND2 ``_23134_`` (212.7 ps). The
  metal script's algebra keeps only an AND2 load on the ECO's net, and used to stop on any other kind;
  it now keeps the most critical AND2 and puts the inverter on the gated net with the rest, which costs
  the spare's 63 ps and its wires. The same path read +169 ps in release 1.5, through ``_23052_`` and
  ``_23098_``.
- 1 GHz grade, +12.6 ps in the flow against +30.9. The worst path is ``mbox_out_ready`` into the outbound
  FIFO's read enable. The port delay counts from the registers' mean arrival, which rose from 327.3 to
  337.7 ps at SS, while the FIFO's read clock stayed at 287 ps; its path is 10 ps slower through its
  two hold buffers. The sign-off's timing alone on this database (``signoff run signoff/vfe_1ghz.toml
  --only timing``, not a recorded run) read +17.8 ps on the same endpoint, against +21.7 ps in release
  1.5.
- Compact outline, hold +1.9 ps in the flow at an outbound FIFO's write data (+4.0 in release 1.5), which
  the sign-off read at -0.7 ps (run signoff_12): routing and the sign-off's extraction took 8.6 ps of
  the 6 ps that the global-route stage keeps in hand. respin_c keeps 10 ps there for the compact outline
  alone (``grt_hold_margin`` in compact/flow_settings.tcl, commit 97e72f9), rebuilt from the global-route
  stage: +137.1 ps of setup and +7.7 ps of hold in the flow, 208 more hold buffers (4,343), and the
  sign-off's timing group alone (not a recorded run) +142.6 ps and +6.6 ps.

The sign-off's figures of these layouts are in signoff_12.rst.

Hold buffers by class
---------------------

``flow/hold_classes.tcl`` on each final database (release 1.5 from signoff_11's build):

==============  =========  ===============  ==========  ============  ==========  ===========  =======
Design          Release    SRAM pins        Port input  Register to   Scan input  Port output  All
                           (data, address,                register
                           control)
==============  =========  ===============  ==========  ============  ==========  ===========  =======
vfe             1.5        1,167            1,587       688           707         43           4,192
vfe             1.6        1,120            1,659       709           567         0            4,055
vfe_1ghz        1.5        1,216            1,718       574           665         9            4,182
vfe_1ghz        1.6        1,127            1,605       536           585         0            3,853
vfe_compact     1.5        1,497            1,558       835           740         31           4,661
vfe_compact     1.6 b      1,192            1,503       822           618         0            4,135
vfe_compact     1.6 c      1,268            1,549       851           675         0            4,343
vfe_lp          1.5        895              1,612       705           572         17           3,801
vfe_lp          1.6        1,012            1,595       585           572         24           3,788
==============  =========  ===============  ==========  ============  ==========  ===========  =======

The ECO and the metal revision keep the frozen design's hold buffers (4,055). The plan expected the
SRAM-pin class to rise by some tens. It fell by 47 to 305 in three designs and rose by 117 in the
low-power revision. The macros' early clock at FF moved later by about 2 to 5 ps on the mean (table
above), which alone would ask for more buffers, so the count follows the other changes of tree and
placement between the two releases; these runs did not separate them.
