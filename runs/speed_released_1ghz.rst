Released layout at 1.000 ns
===========================

Before any change for the 1 GHz grade, we timed the released metal revision's final database with its
extracted wires under the grade's constraints (``constraints/vfe_1ghz_func.sdc`` and
``constraints/vfe_1ghz_shift.sdc``: core clock 1.000 ns, 35 ps setup uncertainty, 5% derates with 10% on
the macros, port delays in ps as released, crossings bounded at 0.8 ns), at SS with the tree propagated.
The metal revision has no placed database of its own, since it was made from the ECO's final database
by metal alone, so the placed database timed is the frozen design's, from which the ECO and the metal
revision descend, with ideal clocks and wires estimated from placement. Both are the databases of run
signoff_8 (release 1.2, commit 2d40c83). ``make speed-released-paths`` at commit 9c4490c made the figures (run
speed_released_1ghz) and writes the classes with the three worst paths of each, stage by stage, into
build/speed/paths.

============================  =================  ==========================  ===================
Database                      Mode               Worst setup, total          Failing endpoints
============================  =================  ==========================  ===================
Final, extracted              func               -69.2 ps, -683.2 ps         36
Final, extracted              shift              +547.1 ps                   0
Placed, estimated             func               -222.7 ps, -29,790.9 ps     577
Placed, estimated             shift              +535.3 ps                   0
============================  =================  ==========================  ===================

Classes
-------

Each endpoint under 100 ps of slack falls into one class, by its start and end
(``speed/path_classes.py``). The worst slack of a class with no failing endpoint is given where it lies
within 100 ps.

=================================  ===========  =========  ============  ==========
Class                              Final, fail  Final, ps  Placed, fail  Placed, ps
=================================  ===========  =========  ============  ==========
``host_cpl_ready``                 0            +6.4       0             +57.3
``db_notify_ready``                0            over 100   0             over 100
``mbox_out_ready``                 11           -69.2      2             -8.0
``mbox_in_valid``                  6            -53.1      2             -84.6
Other inputs                       0            +93.5      0             over 100
Macro output to macro input (RMW)  0            +97.8      0             +17.7
Register to macro input (RMW)      17           -16.5      552           -222.7
DESC and classification            0            +51.2      0             +19.8
Clock-gate enables                 1            -12.2      0             +63.2
Slot count and index check         0            +16.0      1             -21.0
Crossings                          0            over 100   0             over 100
Others                             1            -4.4       20            -57.2
=================================  ===========  =========  ============  ==========

The ready classes count paths that start at the ready port. A clock-gate enable fed by a ready is
counted with the ready.

On the final database:

- ``mbox_out_ready`` to the notification slot count ``u_doorbell.reserved`` (-69.2 ps). The port lands
  on a BUFx6f at the south edge (20.5 ps), makes the take with ``mbox_out_valid`` in an AND2x4 (28 ps),
  releases the doorbell's notification behind the taken message (NOR2, AO32, a BUFx12f, 81 ps), runs
  57 um to the count's full adder (8 ps of wire, 47 ps) and through the late change's correction of the
  count (OR2, NOR2, XOR2, 78 ps). The port's 640 ps leave 325 ps, and this path takes 303 ps from the
  port with 69 ps too little. Cause: the posted-order release and the slot count were placed for 501 ps,
  the count lies 57 um from the ports, and the correction adds three gates at its end.
- ``mbox_out_ready`` to the outbound port register's clock-gate enable (-50.5 ps). The gate's clock
  arrives 100 ps before the flops' (201.9 against 301.3 ps), so the enable has 100 ps less than a flop
  would. ``mbox_out_ready`` to the outbound FIFO read enables (-40.6 ps) passes four hold buffers (115
  ps) that hold repair put behind the enable's logic.
- ``mbox_in_valid`` to the inbound occupancy count (-53.1 ps). The input buffer drives 94 um of wire
  west to the AND2 of the accept, then a hold buffer, two inverters and four levels of the count's
  logic.
- Register to macro input: ``u_doorbell.rmw_bypass`` through the late change's index check into the
  queue macros' write data (-16.5 ps), eleven gates of the check and 86 um of wire to queue 2. The
  shadow banks' read-modify-write has 97.8 ps macro to macro.
- Clock-gate enable: the tracker's reply gate (-12.2 ps), the reply match from ``in_head_data``
  through 17 levels, into a gate whose clock is early.
- Others: a tracker deadline (-4.4 ps), a ripple of 16 full adders.

On the placed database nearly all misses are the banks' write data (552 endpoints, -222.7 ps). The
worst runs from ``u_shadow.rmw_read_select[7]`` through ten slew buffers to an AO332 of the bank read
mux at (263.0, 139.2), then 261 um west to an OR3 at (43.2, 98.4) and back east to bank 6, 1,032 ps in
all. That OR3 is the bank read mux's last gate and also feeds the CSR table read, so the placer pulled
it towards the CSR read mux. The layout's later stages mended these paths, since none of them fails on
the final database.

Conclusion
----------

The final database fails in four classes: the mailbox ready and valid inputs, the queue macros' write
data through the index check, one clock-gate enable and one adder. All were placed and repaired for
1.176 ns, and each misses by at most 69 ps, about 7% of the period. Whether the layout can close them
was decided by a new layout at the grade's constraints (run record Speed grade at 1 GHz: layout), not by
this run. Shift mode has over 500 ps in hand.

Not run: hold, which the clock period does not change; the fast corner; the ECO's own database.
