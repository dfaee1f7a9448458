Speed grade at 1 GHz: layout
============================

The 1 GHz grade is the metal revision's RTL laid out anew for a 1.000 ns core clock, in the released
die with the released pins (the plan, section Speed grade at 1 GHz). The released layout, timed at
1.000 ns, failed 36 setup endpoints by up to 69.2 ps (run record Released layout at 1.000 ns). Two
layouts were made, each from synthesis to GDS on 8 threads in about two minutes. The first ran the
project's flow unchanged under the grade's constraints and placed without timing. The second places by
timing, and it is the grade's database.

Layouts
-------

========================================  ====================  ====================
Figure                                    speed_a               speed_b
========================================  ====================  ====================
Synthesis, ideal clocks                   -50.5 ps              -50.5 ps
Placement, estimated wires                -117.4 ps (68)        -49.5 ps (21)
Clock tree, setup and hold before repair  +9.4 ps, -26.8 ps     +12.9 ps, -35.4 ps
Global route, setup and hold              +23.4 ps, +3.4 ps     +14.5 ps, +6.3 ps
Final, setup and hold (flow's reading)    +35.0 ps, -3.2 ps     +30.9 ps, +6.1 ps
Sign-off, setup at SS                     +35.1 ps              +21.7 ps
Sign-off, hold at FF                      -4.9 ps (2)           +5.7 ps
Hold buffers                              4,062                 4,182
Placed standard cells                     n/a                   28,051
========================================  ====================  ====================

Failing endpoints are in brackets. Both layouts synthesise the same netlist, 19,176 cells (the released
grade's has 19,206); its worst path at synthesis is the queue macros' write data through the late
change's index check, which the layout closes. speed_a's sign-off was partial (timing, frozen and
parasitics); speed_b's is the full sign-off of the grade (run speed_b_signoff).

speed_a placed with the released setting. The placer's option that leaves unfixed ports free also drops
its timing-driven aim. In speed_a 61 of the 68 failing endpoints were the banks' write data and chip
enables (16 of them from the banks' own read data), and 6 more the merge's registers. Their worst paths
ran through the bank read mux's last OR3, which also feeds the CSR table read and was placed at (43.2,
98.4), 220 um west of the banks:

::

    315.6    0.0   263.4  139.2          _22679_/B3 (AO332x2_ASAP7_75t_SL)
    414.2   98.6   263.0  139.2          _22679_/Y (AO332x2_ASAP7_75t_SL)
    575.4  161.2    43.2   98.4  260.6   _22681_/B (OR3x2_ASAP7_75t_SL)
    729.2  153.8    43.4   98.4          _22681_/Y (OR3x2_ASAP7_75t_SL)
    ...
   1032.0   30.0   192.6  134.7   70.5   u_shadow.u_bank[6].u_sram.u_macro/wd_in[127]

The floorplan fixes every pin, so the option gains nothing. speed_b drops it through the grade's settings
file (``speed/flow_settings.tcl``), and the shared stage scripts are otherwise unchanged. Its placement
reads -49.5 ps, within 5% of the period. The 21 misses are macro address pins whose drivers were still
the placement's first buffering, an INVx1 into 200 um of wire (226 ps), which the tree stage's repair
replaces; none of them is within 100 ps of failing after routing.

speed_a's routed database missed hold by 4.9 ps at the outbound FIFO read enables. Global route's hold
repair keeps 40 ps of setup on every path it pads, and ``mbox_out_ready`` to those pins had 42.9 ps, so
the repair stopped short. In speed_b the same pins keep +34.1 ps of setup and meet hold.

Paths of the grade
------------------

``make speed-paths`` on speed_b's final database sorts every endpoint within 100 ps of failing into the
plan's classes. None fails:

=================================  ==========  ==========
Class                              speed_b     Released, at 1 GHz
=================================  ==========  ==========
``host_cpl_ready``                 +85.8 ps    +6.4 ps
``db_notify_ready``                over 100    over 100
``mbox_out_ready``                 +22.4 ps    -69.2 ps
``mbox_in_valid``                  +53.0 ps    -53.1 ps
Other inputs                       +82.7 ps    +93.5 ps
Macro to macro in RMW              +82.9 ps    +97.8 ps
Register to macro input in RMW     over 100    -16.5 ps
DESC and classification            over 100    +51.2 ps
Clock-gate enables                 +71.7 ps    -12.2 ps
Slot count and index check         over 100    +16.0 ps
Crossings                          over 100    over 100
Others                             +80.2 ps    -4.4 ps
=================================  ==========  ==========

The worst setup path of the sign-off, at SS in ``func``, is ``mbox_out_ready`` to the enable of the
outbound skid register's clock gate. The logic is four cells and 82.5 ps from the port. The rest of the
period goes to the port's 640 ps, counted from the mean arrival of the port registers' clock (333.2 ps
here), and to the gate itself: its clock arrives at 192.7 ps, 140 ps before that mean, and it needs
63.4 ps of setup.

::

    0.9732          input external delay (640 ps after the reference register's clock)
    0.9902   v      mbox_out_ready (in)
    1.0142   v      input6274/Y (BUFx6f_ASAP7_75t_SL)
    1.0363   v      remap11090/Y (AND2x4_ASAP7_75t_SL)
    1.0484   ^      _24779_/Y (NOR2x1_ASAP7_75t_SL)
    1.0725   ^      _24782_/Y (OA21x2_ASAP7_75t_SL)
    1.0727   ^      u_mailbox.u_out_skid_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
    1.1927          u_mailbox.u_out_skid_gate.u_icg/CLK, less 35 ps uncertainty and 63.4 ps setup
    0.0217          slack (MET)

The next four are the same input into the outbound port gate (+27.9 ps), the doorbell's port gate
(+29.7 ps), the outbound count gate (+33.9 ps) and the FIFO read enable of the upper half (+34.1 ps).
The margin of the ready class is set by the clock gates' early clock. A load select on flops in place of
those gates would add about 100 ps there, but that is an RTL change, and the limits are met without it.

The worst hold path at FF is ``scan_in[15]`` into the scan input of ``u_ahb_slave.ahb_hrdata[3]``
(+5.7 ps): the input buffer and one hold buffer, 31.1 ps, against the register's clock 11.2 ps later
than the reference register's, 8 ps of uncertainty and 6.2 ps of hold time. The released grade's worst,
``ahb_hwdata[12]`` at +5.8 ps, is of the same kind.

Not run
-------

- A third layout. speed_b met every check, so no further attempt was needed.
- An RTL change. No class failed on a layout made for the grade.
