Fourth sign-off from a clean checkout
=====================================

``make signoff`` ran in a fresh clone of commit 2b2976d on eight threads, in 16 minutes: synthesis
(19,206 cells in its own report), the flow to GDS, the sign-off command with ``--record`` and the
project's own checks. The commit adds the scan order of run scan_gate_order to the design that run
signoff_3 signed off at 5a18580, with the same RTL (19,187 cells by the sign-off's count in both). The
detailed router left no violation, and global routing ended with no overflow.

The sign-off command ended in ``SIGNOFF PASS vfe: 27 passed; not applicable: lock, frozen, antenna,
rebuilt, levels, faults, record``. No check failed, and ``signoff/pending`` is empty. The project's own
checks all passed: floorplan, scan shift of 16 chains in 547 cycles, four-state on RTL and netlist, and
the final layout (threshold mix and clocks). ``make views`` then wrote every hand-off view in the same
clone.

==============================  ================  ================  ================
Figure                          signoff_2         signoff_3         signoff_4
==============================  ================  ================  ================
commit                          dd1dfec           5a18580           2b2976d
verdict                         FAIL              PASS              PASS
placed cells                    30,995            31,761            28,286
cell area (um2)                 4,988.5           5,010.8           4,722.0
core setup, func, SS (ps)       +120.6            +109.8            +81.1
core setup, shift, SS (ps)      n/a               +767.8            +727.1
hold, FF (ps)                   +5.4              +4.9              +6.1
drop VDD (%)                    2.69              2.26              2.25
drop VSS (%)                    3.19              2.05              2.05
DRC markers judged              2,031             0                 0
power (mW)                      104.0             103.8             103.8
clock latency, SS (ps)          317               344               332
clock skew (ps)                 22.0              24.7              24.0
port skew (ps)                  9.8               10.5              10.5
worst clock-pin slew (ps)       23.1              27.1              27.3
signal wire length (um)         425,172           423,516           452,162
==============================  ================  ================  ================

The signoff_3 column is from that run's record. Between signoff_3 and this run only the scan order
changed, and the layout is the one of run scan_gate_order: hold repair added 3,570 buffers after the
tree and 1,285 on global routes, against 6,929 and 1,448. The worst setup path runs from
``mbox_out_ready`` to the enable of ``u_mailbox.u_out_pointer_gate`` in both runs, and the worst drops
are on the FIFOs::

    drop/VDD 2.2547 % (at most 3), 15.8 mV at u_mailbox.u_mbox_in[1].u_rf.u_macro (255.46, 32.016)
    drop/VSS 2.0547 % (at most 3), 14.4 mV at u_mailbox.u_mbox_in[0].u_rf.u_macro (239.1, 32.016)

Failures
--------

None.

Not checked: the DRC windows that the deck did not sample (87 of 435 were run), drop other than static,
and the shift mode's crossings, which the sign-off does not search. The stock DRC rules stay unjudged
(75,073 markers), among them V5.M6.AUX.2 on the arrayed V5 cuts of the grid (run pdn_ir_fifo).
