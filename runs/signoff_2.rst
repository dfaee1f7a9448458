Sign-off from a clean checkout with the bench
=============================================

``make signoff`` ran in a fresh clone of commit dd1dfec, the first with the bench named in
``design.json``: synthesis (18,613 cells), the flow to GDS, the sign-off command with ``--record`` and the
project's own checks, in 18 minutes on eight threads. Both global routes ended with no overflow in the
first round, and the detailed router left no violation. The sign-off command ended in SIGNOFF FAIL with 24
checks passed and three failed; the project's own checks all passed (floorplan, scan shift of 16 chains in
547 cycles, four-state on RTL and netlist, final layout).

========================  ===============  ===============  ===============  =================
Figure                    Clock tree       Global route     Final            Sign-off
========================  ===============  ===============  ===============  =================
core setup, SS (ps)       +74.5            +106.0           +111.1           +120.6
core TNS (ps)             0                0                0                0
fabric setup, SS (ps)     +665.6           +667.9           +671.5           n/a
hold, FF (ps)             +5.6             +6.2             +6.1             +5.4
overflow (tracks)         n/a              0                0                n/a
DRC                       n/a              n/a              0 (router)       2,031 (M7.W.2)
cell area (um2)           4,847.5          4,988.5          4,988.5          4,988.5
========================  ===============  ===============  ===============  =================

The flow's figures are at placement estimates, global routes and its own extraction in turn; sign-off's
are on its own extraction. Clocks at the slow corner, final: registers' mean arrival 338.3 ps with a
spread of 29.3 ps (7,247 sinks), port registers 334.0 ps and 19.9 ps, SRAM pins 325.1 ps and 43.7 ps.
Sign-off read a latency of 317 ps, a skew of 22.0 ps, a port skew of 9.8 ps and a worst clock-pin slew of
23.1 ps at the typical corner. Hold repair added 6,694 buffers after the tree and 1,498 on global routes;
with 6 ps kept in hand there (3 ps in run signoff_1) sign-off's hold rose from +2.5 to +5.4 ps.

Failures
--------

- ``drc``: the M7 pads of the grid's via stacks, as in run signoff_1 (2,031 markers in 87 of 435
  windows). Run pdn_via_stacks found a change to the power-grid script that clears them.
- ``ir``: ``drop/VSS: 3.1944 % (at most 3), 22.4 mV at u_mailbox.u_mbox_out[0].u_rf.u_macro``. Sign-off
  counted 104.0 mW, of which 99.1 mW in the SRAMs, against about 59 mW in the plan's grid estimate. The
  narrower via stacks of run pdn_via_stacks would add to the drop.
- ``crossings``: the pending row for the reset path no longer matches a failure and must be removed from
  ``signoff/pending``.

All three belong to the floorplan, the power grid and the pending list; no failure came from the clock
tree, repair or routing. Not checked: the DRC windows that the deck did not sample.
