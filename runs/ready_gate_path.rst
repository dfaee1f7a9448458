Worst setup path from mbox_out_ready
====================================

``mbox_out_ready`` enters on the south edge at x = 175.2 um. It drives the read enables of the outbound
FIFO pair (``ren_in`` of ``u_mailbox.u_mbox_out[0]`` and ``[1]``, which face each other across an 8 um
channel at x = 199.8 to 207.8 um, y = 18 to 46 um) and, through ``_23651_`` and an OR2, the enable of the
clock gate ``u_mailbox.u_out_pointer_gate``. The gate's clock arrives about 100 ps before the registers'
mean, which the input delay counts from, so the path has less time than any other input path. Setup
there fell from +109.8 ps (run signoff_3) to +81.1 ps (run signoff_4) with the chain order of commit
6520458.

Trace
-----

The two sign-off reports, slow corner (signoff_3 above, signoff_4 below)::

     1    0.9490    0.0109    0.0030    1.0110 ^ mbox_out_ready (in)
     1    1.1089    0.0091    0.0158    1.0268 ^ input371/Y (BUFx3_ASAP7_75t_SL)
     ...
     1    1.2393    0.0139    0.0302    1.1916 v hold7371/Y (BUFx4_ASAP7_75t_L)
     4    5.7667    0.0381    0.0217    1.2132 ^ _23651_/Y (INVx2_ASAP7_75t_L)
     1    1.1783    0.0155    0.0242    1.2374 ^ _24695_/Y (OR2x2_ASAP7_75t_SL)

     1    4.5514    0.0322    0.0142    1.0121 ^ mbox_out_ready (in)
     1    1.9634    0.0130    0.0211    1.0332 ^ input371/Y (BUFx3_ASAP7_75t_SL)
     ...
     1    1.2580    0.0139    0.0300    1.1937 v hold7649/Y (BUFx4_ASAP7_75t_L)
     4   10.8706    0.0702    0.0338    1.2276 ^ _23651_/Y (INVx2_ASAP7_75t_L)
     1    0.9901    0.0157    0.0295    1.2570 ^ _24695_/Y (OR2x2_ASAP7_75t_SL)

The data path grew by 29.7 ps and the gate's clock came 9.7 ps earlier, as did the reference register of
the input delay, so those cancel. Of the 29.7 ps, 16.5 ps are the pin's wire and 17.4 ps the load on
``_23651_``, and the cells between them took 4.2 ps less.

- The pin's wire. After detailed placement, ``input371`` stood at the pin in both runs. The clock-tree
  stage places the design again (incremental and timing-driven), and in signoff_4 that drew ``input371``
  to (191.5, 5.9) and the AND2 behind it to (192.5, 15.4), where signoff_3 kept them at (176.1, 1.1). A
  buffer between a pin and its loads costs the same wire length anywhere along the way, so nothing held
  it there. The port net went from 0.95 to 4.55 fF, on the outside driver.
- The load on ``_23651_``. Global-route hold repair gave ``ren_in`` of ``u_mbox_out[1]`` a buffer of its
  own but left ``ren_in`` of ``u_mbox_out[0]`` on ``_23651_``, 19 um away beyond the other FIFO, where
  signoff_3 had a buffer in front of each. The inverter's slew went from 38 to 70 ps.
- In both runs three hold buffers (``hold7647`` to ``hold7649``, 71 ps) sit between ``_23650_`` and
  ``_23651_``, ahead of the fork to the gate's enable. The clock-tree stage put them there for the
  ``ren_in`` pins (a port path into a 50 ps macro hold), on the stem that the enable shares, because its
  hold repair ran without a setup margin. At that stage the worst setup went from +68.9 ps before hold
  repair to +24.6 ps after it, at this enable.

The chain order moved no cell of this path. The seven ``out_read_pointer`` flops under the gate now sit
together in their chain, which enters them from ``u_completion.u_reply_slot[2].data[25]`` at x = 103 um
and leaves to tracker flops at x = 128 and 138 um, where by location the chain ran mostly between mailbox
flops a few um apart. Such changes to the scan nets move the clock-tree stage's placement, and the path's
cells moved with it. In both runs that placement took the gate and its logic from x = 185 um (west of the
FIFO pair) to x = 218 um (east of it).

Fix
---

Both changes are in ``flow/cts.tcl`` and ``flow/global_route.tcl`` (commit 9ee0346):

- Input buffers are fixed while the clock-tree stage places the design again, and released after.
- Hold repair keeps a setup margin, 50 ps on the clock tree and 40 ps on global routes. The ``ren_in``
  pins then get their hold buffers on their own branch (``hold9641`` behind ``_23651_``), and the enable
  keeps its path.

The change of run hold_classes also leaves the SRAM inputs' hold to global routes and pads no ends on the clock
tree (run record Hold buffers by endpoint class). Its path, slow corner::

     1    1.0229    0.0113    0.0032    0.9972 ^ mbox_out_ready (in)
     1    2.5109    0.0202    0.0250    1.0222 ^ input371/Y (BUFx2_ASAP7_75t_L)
     6    6.4282    0.0457    0.0413    1.0635 ^ _23626_/Y (AND2x2_ASAP7_75t_L)
     3    1.8244    0.0273    0.0233    1.0868 v _23627_/Y (INVx1_ASAP7_75t_L)
     1    1.2766    0.0219    0.0413    1.1282 v _23650_/Y (AO221x1_ASAP7_75t_L)
     3    6.6747    0.0446    0.0267    1.1549 ^ _23651_/Y (INVx2_ASAP7_75t_L)
     1    6.1463    0.0225    0.0315    1.1864 ^ _24695_/Y (OR2x6_ASAP7_75t_SL)
                    0.0238    0.0028    1.1892 ^ u_mailbox.u_out_pointer_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
                                        0.1287   slack (MET)

The worst setup path now ends at the sibling gate ``u_mailbox.u_out_port_gate`` (same pin, +111.8 ps). Its
cells are the smallest sizes, since setup repair stops at its margin; in run ready_gate_path the same
path read +141.3 ps with larger ones.

=========================================  =============  =============  ===============  =============
Figure, sign-off                           signoff_3      signoff_4      ready_gate_path  hold_classes
=========================================  =============  =============  ===============  =============
commit                                     5a18580        2b2976d        trial            9ee0346
setup at the pointer gate's enable (ps)    +109.8         +81.1          not listed       +128.7
worst setup, func, SS (ps)                 +109.8         +81.1          +141.3           +111.8
hold, FF (ps)                              +4.9           +6.1           +5.0             +5.8
port net of mbox_out_ready (fF)            0.95           4.55           1.73             1.02
hold buffers on the enable's stem          3              3              not read         0
=========================================  =============  =============  ===============  =============

Run ready_gate_path had only the two changes above (flow to GDS, then ``signoff run signoff/vfe.toml
--only slack,electrical``). Its hold read +4.995 ps at FF (``scan_in[12]`` to a scan input), under the 5 ps
the flow keeps, so it was not kept alone. Run hold_classes is the full ``make signoff`` of the change in commit 9ee0346.

Not checked: the pointer gate's own figure and the stem in run ready_gate_path, whose layout was not
kept; the sign-off lists only the worst paths.
