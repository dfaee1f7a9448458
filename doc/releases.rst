Norquay-VFE release notes
=========================

Norquay-VFE is handed over as one database per design. A release is a commit from which a clean-checkout
``make signoff`` gave SIGNOFF PASS for every design it holds, with every project check passing. After
that run, ``signoff run --release`` judged the same builds again and added the record check, which
compares each design's main figures with those in runs/signoff.csv. In every release the record check
came within 2%, ``signoff/pending`` was empty and the DRC deck ran on the same 87 of the die's 435
windows as in the other runs, but on the compact outline's smaller die, which gave 68 of its 338 in
release 1.6 (run release_1_6b); the release records before 1.6 do not give the compact outline's count.

=======  =======  ==========  ============  ========================================================
Release  Commit   Sign-off    Release run   Added
=======  =======  ==========  ============  ========================================================
1.0      56d3749  signoff_6   release_1     The frozen design and the ECO design
1.1      4b07488  signoff_7   release_1_1   The ECO laid out again to the frozen design's margins
1.2      2d40c83  signoff_8   release_1_2   The metal revision with CTRL bit 1
1.3      e49016d  signoff_9   release_1_3   The 1 GHz grade
1.4      d93bf6d  signoff_10  release_1_4   The compact outline ``vfe_compact``
1.5      307bdb5  signoff_11  release_1_5   The low-power revision ``vfe_lp``
1.6      0147bfa  signoff_14  release_1_6b  All six respun with a driver at each closed-end SRAM pin
1.7      e70f84e  signoff_16  release_1_7   Two RTL faults mended, shift timing of every register
=======  =======  ==========  ============  ========================================================

Release 1.7
-----------

Release 1.7 is commit e70f84e. It mends two faults of the RTL that all six designs carried, makes the
signed-off shift mode time every register, and lays all six designs out again. A clean-checkout ``make
signoff`` of that commit gave SIGNOFF PASS for all six designs, with every project check, the new
timed-endpoint check and the five equivalence proofs (run signoff_15, 74 minutes on eight threads). The
machine of that run was shut down while its last two release runs were under way, and its build folder
went with it; the same commit was built again on the machine that replaced it, with the same result and a
runs/signoff.csv equal line for line (run signoff_16, 154 minutes), and ``signoff run --release`` on that
build gave SIGNOFF PASS for all six (run release_1_7). An earlier clean build of commit c79156d was
stopped after the sign-off's electrical check failed on the frozen design and the ECO (trunk inputs of
the new scan enable tree at up to 448 ps of slew), mended in f556961; run fault_mend gives the runs that
led to the release's flow.

The faults, each shown by the locked bench's new steps on release 1.6's RTL in every design's bench and
both simulators before the mend, and passing after it (runs bench_before_mend and bench_after_mend):

- An AHB transfer offered in the first cycle after ``fabric_rst_n`` rises ended with OKAY and no wait
  state and was never performed, since the slave's bus side was still held by the synchronised reset
  when that address phase was sampled. The slave's state machine now runs from IDLE while the port
  reset is set, without clearing its registers, so that transfer is performed, or refused with ERROR
  while the core domain is still seen in reset. ``hreadyout`` and ``hresp`` show 1 and 0 only while
  both the port reset and the request level's reset are set, so an ERROR response under way keeps its
  second cycle. The reset still reaches the slave only through its two-flop synchroniser.
- A request at the head of the intake queue in the two cycles after a write of APERTURE_LO or
  APERTURE_HI decoded with the new base's lower part and the old base's increment, which the intake
  built in registered pieces. The increment is now formed from the base as it stands. The tracker's
  registered copy of TIMEOUT plus one is used alone, not beside the CSR, and stays.

The shift constraints no longer hold ``scan_en`` at 1, under which the timer passed no clock edge
through the clock gates and left the registers behind them untimed. ``scan_en`` is a static input there,
changed only between shift and capture with both clocks stopped, with the crossings' bound (1 ns, 0.8 ns
in the grade) to every register and no hold check, and each sign-off configuration lists it as a static
input of the shift mode. ``make check-endpoints-designs`` counts the shift mode's endpoints in every
design and fails on any that is untimed; its failing case holds ``scan_en`` at 1 again.

What changed in each database:

- Frozen design. New RTL (AHB slave and intake). The scan stitch builds the scan enable tree as a root,
  a trunk per chain and a leaf per 24 flops, moves the pins that the port reached through other buffers
  to their nearest leaf, and holds the tree's buffers and nets against the resizer; the clock-tree stage
  puts each tree buffer back at the centre of its loads before legalisation. Every stage ran again, and
  the database is new: the same ports, pins, pin order, outline, macro places, straps and feed points.
- ECO design. The ECO's stages ran again on the new frozen database; a new flop joins its leaf with the
  hold lifted for that connection. It holds the ECO's rules (the sign-off's frozen check and goal).
- Metal revision. Its stages ran again on the new ECO database with spare cells only (the sign-off's
  frozen check of the base layers). The tap search takes the complement of an address decode where
  synthesis left no true net, and the spares meet it through an XOR2 and an AND2; the CTRL strobe is
  inverted by a spare NAND2 when no spare inverter is left; the check-disable register may join the
  chain ahead of a scan flop on a neighbouring clock leaf.
- 1 GHz grade, compact outline and low-power revision. Each was built again by the project's flow with
  the new RTL and scan enable tree and its own settings. The grade's hold repair on global routes may
  now leave setup 15 ps rather than 40, and keeps 10 ps of hold in hand there.
- Views. Every design's abstract, SS and FF models are committed again (commit e70f84e); size, pins, pin
  shapes and the south pin order equal release 1.5's (``make check-views-release``). The hand-off
  shift constraints are now written from the project's shift constraints as they stand.

The same release also changes the interface specification in eight places where a reader had to guess
or was told something untrue (throughput of alternating accesses to one bank, the queues' slots, the
disabled engine's answer to CfgRd1 and CfgWr1, the index check's rule for a row with ``C > S >= N``,
unlisted CSR bits, stray replies, the update time of UNSUPPORTED and NOTIFICATIONS, and stopped clocks);
these are changes to documents alone.

Release 1.6
-----------

Release 1.6 is commit 0147bfa. It respins all six designs so that every SRAM clock pin reads at most 60
ps of slew at TT, the limit that the sign-off holds the register clock pins to (the plan, section Clock
respin; the design review, cases K1 to K7). A clean-checkout ``make signoff`` of that commit gave SIGNOFF
PASS for all six designs, with every project check and the five equivalence proofs (run signoff_14, 148
minutes on eight threads), and ``signoff run --release`` then gave SIGNOFF PASS for all six (run
release_1_6b). The same design files were first built in an earlier checkout whose commits did not land
(commits ad35af8 to 0147bfa on main hold them). There, a clean-checkout ``make signoff`` of its commit
97e72f9 gave SIGNOFF PASS for five designs, with every project check of all six passing and the five
equivalence proofs (run signoff_13). The low-power revision's sign-off run was killed by the machine's
out-of-memory killer beside five other sign-off and release runs, and gave SIGNOFF PASS when started
again alone from the same make target on the same build. ``signoff run --release`` then gave SIGNOFF PASS
for all six (run release_1_6). Run signoff_14 recorded the same figures. An earlier clean build of that
checkout's commit a502d9e (run signoff_12) failed the floorplan check on the ECO's and the metal
revision's final layouts, since the ECO stages left the window drivers placed, not fixed (mended in
f60756d there, commit 0747e7b on main), and the compact outline's sign-off missed hold by 0.7 ps at FF
(mended in 97e72f9 there, daa3361 on main).

What changed in each database:

- Frozen design. The floorplan stage adds one row segment near the closed north end of each of the six
  band channels, with a fixed tap at each end, two fixed BUFx12f drivers and fill, and cuts the
  channel's blockage round it. Each driver takes the net of one macro clock pin at its input and drives
  that pin alone; the clock-tree stage then hangs the driver's input on the channel buffer at the open
  end in place of the pin. The clock-tree stage also sets the SRAM inputs' hold exception before its
  setup repair. Every stage ran again, and the database is new: the same RTL, netlist function, ports,
  pins, pin order, outline, macro places and orientations, straps and feed points.
- ECO design. The ECO's own stages ran again on the respun frozen database, unchanged but for giving
  each locked cell its own placement status back, and hold the ECO's rules (outline, pins and macro
  places untouched, at most 3% of the frozen standard cells moved or resized; the sign-off's frozen
  check and goal).
- Metal revision. Its stages ran again on the respun ECO database with spare cells only. The script now
  keeps the gated doorbell's most critical AND2 load on the ECO's net whatever the kind of the most
  critical load, since on the respun database an inverter reads less slack (run clock_respin).
- 1 GHz grade, compact outline and low-power revision. Each was built again by the project's flow with
  the new floorplan and clock tree, with its own settings and, for the compact outline, its own
  floorplan script and outline. The grade and the low-power revision hold the sign-off's frozen check
  against the respun metal revision, and the compact outline keeps its outline and macro places. The
  compact outline now keeps 10 ps of hold in hand on global routes (``grt_hold_margin``), the others 6
  ps as before.
- Views. Every design's abstract, SS and FF models are committed again. Size, pins, pin shapes and the
  south pin order equal release 1.5's (``make check-views-release``), and only the obstructions moved
  with the routing. The pin orders are unchanged files.

What else 1.6 adds:

- ``make check-macro-clock`` reads every SRAM clock pin of a final database with its SPEF at TT, SS and
  FF, one corner a session, with its driver and its clock arrival against the registers' mean, and
  fails unless all 23 read at most 60 ps at TT. Every design's project checks run it. Its failing case
  (``make check-macro-clock-case``) builds the frozen design with the release 1.5 structure
  (``closed_end_drivers 0``), whose bank pins must fail.
- The floorplan check allows in a channel exactly one window row with fixed taps at its ends, fixed
  BUFx12f drivers each loading one clock pin of a macro facing the channel, and fill, and fails on any
  other cell there; ``make check-floorplan-case`` also moves a scan-out buffer into a window.
- The low-power revision's gate check walks through the closed-end drivers, and its new failing case
  (``make lp-check-gates-driver-case``) shares one driver between two gated pins.
- ``make check-views-release`` compares each design's abstract with a committed summary of release
  1.5's, and its failing case plants a moved pin, two swapped south pins, a changed size and missing
  obstructions.
- ``make signoff`` builds the six layouts, then their views three at a time, then runs the project's
  checks and the equivalence proofs beside the sign-off runs.

Release 1.5
-----------

Release 1.5 is commit 307bdb5. It adds a sixth design, the low-power revision ``vfe_lp``, which clocks
each SRAM macro but the descriptor through its own clock gate (the plan, section Low-power revision). A
clean-checkout ``make signoff`` of that commit gave SIGNOFF PASS for all six designs, with every project
check passing and ``make eco-eq``, ``make metal-eq``, ``make speed-eq``, ``make compact-eq`` and ``make
lp-eq`` proving the later designs' final netlists equal to their RTL (run signoff_11). ``signoff run
--release`` then gave SIGNOFF PASS for all six (run release_1_5). The revision's figures in these notes
are those of run signoff_11, which equal those of run lp_b_signoff, the sign-off of layout lp_b (commit
5b49f70), and the metal revision's are those of run signoff_9.

What changed in each database:

- The frozen design, the ECO design, the metal revision, the 1 GHz grade and the compact outline are
  unchanged. Their final DEF, netlist and SPEF in run signoff_11 are byte-identical to release 1.4's. The
  flow's clock-tree stage gained the setting ``macro_clock_gates`` and its detailed-placement stage
  ``place_repair_again``, and these designs leave both off. A rebuild of the five with the changed stages
  gave all fifteen files byte-identical (run lp_cts_regression).
- A sixth database, the low-power revision, is built by the project's own flow (``make lp``) from the
  metal revision's sources with ``lp/rtl.patch`` on top, in the released floorplan. Its settings
  (``lp/flow_settings.tcl``) place by timing, repair once more after legalisation and keep each macro's
  gate ahead of its channel buffer in the clock tree. Its abstract, Liberty models at SS and FF and
  south-edge pin order were written from layout lp_b and are committed in views/vfe_lp. ``make
  check-lp-views`` finds its 803 pins and 674 pin-order lines equal to the metal revision's, with 0
  misses, and only obstruction shapes differ (18,357 gone, 18,253 new).

What else 1.5 adds:

- ``make lp-checks`` runs the scan shift through every chain with the macro gates open, the four-state
  reset on the RTL and the netlist, the final layout check, the floorplan check at 52% with its failing
  case at 53.3%, the gate check with its failing case, the enable proof with its fault cases, the bench
  on each fault patch, and the views comparison with its failing case. ``make lp-eq`` proves the final
  netlist equal to the revision's own RTL, since a proof against the metal revision's RTL cannot be set
  up (the design review, case L2).
- ``make lp-check-gates`` checks on the final layout that each of the 22 gated macro clock pins is driven
  through its own gate and channel buffer, with the gate within 10 um of the buffer and clear of halos
  and blockages, and that the descriptor's pin has no gate. Its failing case moves bank 3's pin onto the
  descriptor's clock net.
- ``make lp-proof`` proves 38 assertions by k-induction, with the macros and the gate cell as black
  boxes. Twenty-two hold each select within its gate's enable, and 16 hold each bank, queue and attribute
  enable low without an access and the outbound and inbound read enables low on an empty FIFO. Five
  fault patches each narrow one enable and must fail both the proof and the bench, and the case
  ``stuck_read``, with the inbound read enable held high, must fail the proof. The 16 came after the
  sign-off's sources (commit ffcecc7). They change the RTL patch under ``FORMAL`` only, and the
  synthesised netlist is byte-identical.
- ``make lp-gate-timing`` reports each macro clock pin with its buffers, gate and slew, the clock-gating
  setup of each macro gate and the hold at the SRAM inputs, on a saved stage of the revision.
- ``make signoff`` runs the six sign-off runs two at a time on half the threads each. CI runs the four
  bench sign-offs two at a time, the enable proof with its failing cases and the revision's flow to
  detailed placement with the floorplan check.

In runs lp_b_signoff and signoff_11 the revision drew 54.7 mW at TT on the workload, against its goal of
80.0 mW, the plan's estimate of 55 to 58 mW and the metal revision's 103.6 mW. The macros' share fell
from 99.1 to 50.6 mW, of which 44.0 mW is the specification's ``macro_mw``. Setup was +110.4 ps at SS,
hold +5.1 ps at FF and the worst clock-gating setup at a macro gate +216.4 ps. The static drop was 0.85%
on VDD and 0.65% on VSS. Coverage was 99.4% of lines and 98.8% of branches. The mutant draw caught 30 of
30, and 19 of 20 control mutants with one set aside. That one holds ``u_mailbox.in_read_clock_enable`` at
1, which changes power only, so the bench cannot see it, and the enable proof catches it. The integration
notes, section Low-power revision, give the other figures beside the metal revision's. These power and
drop figures rest on the kit's macro Liberty, which charges every macro clock edge whether or not the
macro is selected, and on the SRAMs' typical-only views, so they are estimates.

After the release, later commits add the run records of the release and the README, and one clock-tree
change (commit 0919984), which groups the gated macro pins by their gate as a list. After it all six
databases rebuilt byte-identical (run cts_regroup). The README's table sets the low-power revision's
figures beside the other designs'.

Release 1.4
-----------

Release 1.4 is commit d93bf6d. A clean-checkout ``make signoff`` of that commit gave SIGNOFF PASS for
``vfe``, ``vfe_eco``, ``vfe_metal``, ``vfe_1ghz`` and the compact outline ``vfe_compact``. Every project
check passed on each, and ``make eco-eq``, ``make metal-eq``, ``make speed-eq`` and ``make compact-eq``
proved the later designs' final netlists equal to their RTL (run signoff_10). ``signoff run --release``
then gave SIGNOFF PASS for all five (run release_1_4).

What changed in each database:

- The frozen design, the ECO design, the metal revision and the 1 GHz grade are unchanged. Their final
  DEF, netlist and SPEF in run signoff_10 are byte-identical to those of a clean build of release 1.3's
  commit e49016d (run release13_rebuild), and their committed views passed the rebuilt check unchanged.
  Their stages ran again because the floorplan script's procedures moved into a shared file and the
  clock-tree stage's strip settings became per-design values, with the released values as defaults.
- A fifth database, the compact outline, is built by the project's own flow from the metal revision's
  sources with its own floorplan script and settings (``make compact``, the plan, section Compact
  outline). Its final DEF in run signoff_10 has the same SHA-256 as that of run compact_c, from which
  its views were committed in views/vfe_compact.
- The 1 GHz grade's bench gained a step of its own (``speed/bench.patch``), which catches the mutant
  that had survived at 1.000 ns (run speed_mutant). No RTL or database changed with it.
- The floorplan check follows scan chains through clock inverters, and takes the port band under the
  FIFOs from ``FLOORPLAN_PORT_BAND``. The feed-point generator can centre the points on each strap.
- CI runs the compact outline's flow to detailed placement with its floorplan and pin checks and their
  failing cases.

Closed in release 1.4, beside everything closed in release 1.3:

- The compact outline's plan (outline from the metal revision's cells, fit table, first floorplan,
  density plan by region, power grid, expected failing classes) and its design review cases C1 to C10.
- Its floorplan by script from instance queries, with all six pairs in the band, FIFO pairs under the
  band's joints clear of every channel mouth, the floorplan check at 65% within one point with a failing
  case at 63%, and the pin check against the metal revision's pin order with a failing case of two
  swapped pins.
- SIGNOFF PASS for ``vfe_compact`` in both modes with every project check, setup +98.1 ps at SS, hold
  +5.8 ps at FF, static drop 1.84% and 1.66%, and ``make compact-eq`` EQUIVALENT to the metal
  revision's RTL.
- Its hand-off views, committed under the rebuilt check, and the integration notes' section on what
  differs between the outlines.
- The 1 GHz grade's mutant 9 is caught (30 of 30).
- The README is short again, and what each release changed moved to these notes.

Release 1.3
-----------

Release 1.3 is commit e49016d. A clean-checkout ``make signoff`` of that commit gave SIGNOFF PASS for the
frozen design (``vfe``), the ECO design (``vfe_eco``), the metal revision (``vfe_metal``) and the 1 GHz
grade (``vfe_1ghz``). Every project check passed on each, and ``make eco-eq``, ``make metal-eq`` and
``make speed-eq`` proved the later designs' final netlists equal to their RTL (run signoff_9).
``signoff run --release`` then gave SIGNOFF PASS for all four (run release_1_3).

What changed in each database:

- The frozen design, the ECO design and the metal revision are unchanged. Their final DEF, netlist and
  SPEF in run signoff_9 are byte-identical to release 1.2's (run signoff_8), as they were in a clean
  clone of commit ed3fa19 (run released_rebuild), and their committed views passed the rebuilt check
  unchanged. Their stages ran again because the shared stage scripts now read a design's own settings
  file after the released values. The released grade keeps its values, so its commands are unchanged.
- A fourth database, the 1 GHz grade, is built by the project's own flow from the metal revision's
  sources with the grade's design description (core clock 1.0 ns), constraints and one flow setting
  (``make speed``, the plan, section Speed grade at 1 GHz). Its final DEF, netlist and SPEF in run
  signoff_9 are byte-identical to those of run speed_b, and its views are committed in views/vfe_1ghz.
- The floorplan check holds each design to its stated starting utilisation (52% for the released grade,
  52.04% for the 1 GHz grade). The view comparison of the metal revision became a recipe that the grade
  uses too.
- CI runs the grade's sources and bench at 1.0 ns, and its flow to detailed placement with the
  floorplan check and that check's failing case.

Closed in release 1.3, beside everything closed in release 1.2:

- The released layout was timed at 1.000 ns under the grade's constraints, with its failing endpoints
  sorted by class and the worst paths read stage by stage (run speed_released_1ghz).
- The interface specification's and the plan's sections on the grade, with the crossing argument at
  the 2:1 ratio and the budgets at 1.000 ns, and the design review's findings S1 to S8 and cases (a) to
  (f), each with its run.
- No RTL change was needed, because every class closed in layout. The grade has constraints of both
  modes, with the released ones unchanged, its one flow setting in a settings file that the shared
  stage scripts read, and its floorplan check at the stated 52.04% with a failing case at 53.3%.
- SIGNOFF PASS for ``vfe_1ghz`` with every project check (scan shift of 16 chains in 549 cycles,
  four-state reset on the RTL and the netlist, the final layout with SLVT at 4.8%), setup +21.7 ps at
  SS and hold +5.7 ps at FF in both modes, and ``make speed-eq`` EQUIVALENT (runs speed_b_signoff and
  signoff_9).
- The testbench at 1.000 ns in both simulators passes its twelve runs with latencies of 5 and 5 cycles,
  rates of 100% and 50%, and coverage of 99.4% and 98.8%. The protocol models pass unchanged (run
  speed_bench).
- The grade's views (``make views-speed``, read back) are committed in views/vfe_1ghz and compared with
  the released grade's (``make check-speed-views`` with its failing case), and the integration notes
  have a section Choosing a grade.
- The table of targets gives every target of the requirements for all four designs.

After the release, later commits add the run records of the release and the README. Two more change no
database. The floorplan check prints the stated figure as given (52.04, where it had printed 52.0 for
the grade, commit 89a0e82), and the grade's path scripts and make file were tidied with byte-identical
class reports (commit 658dd7d).

Release 1.2
-----------

Release 1.2 is commit 2d40c83. A clean-checkout ``make signoff`` of that commit gave SIGNOFF PASS for
``vfe``, ``vfe_eco`` and ``vfe_metal``, every project check passed on each, and ``make eco-eq`` and
``make metal-eq`` proved the ECO's and the metal revision's final netlists equal to their patched RTL
(run signoff_8). ``signoff run --release`` then gave SIGNOFF PASS for all three (run release_1_2).

What changed in each database:

- The frozen design and the ECO design are unchanged. Their final DEF, netlist and SPEF in run
  signoff_8 are byte-identical to release 1.1's (run signoff_7), and their committed views passed the
  rebuilt check unchanged. The ECO's inserted-logic synthesis now stops on a constraint command that
  fails. It ran again for that script change and wrote a byte-identical netlist.
- A third database, the metal revision, is built from the ECO's final database by a metal-only stage
  (``make metal``, the plan, section Metal revision). Eleven spare cells are connected, no cell is added,
  removed, moved or resized, and the fill stays. Its views are committed in views/vfe_metal.
- Its RTL, bench and model changes are patches in ``metal/`` applied on top of the ECO's. The bench patch
  adds five steps for the bit, and two one-change faults of the bit's timing are kept in tests/cases/.
- The final layout check counts a spare flop spliced into a scan chain as a scan flop.

Closed in release 1.2, beside everything closed as of release 1.1:

- CTRL bit 1 in the interface specification, with its cycle, resets and read-back, reviewed as cases
  M1 to M13 of the design review, each serious case with a test or run.
- The map onto the spares, with eleven used, 27 left at the CSR read mux and 34 at the doorbell engine,
  and no master short (the plan, section Metal revision).
- The metal-only stage by query on the ECO's final database, with the spare flop in scan chain 6 (484
  flops, and the scan check shifts all chains in 563 cycles) and 33 nets routed again on M1 to M7 and
  V1 to V6. The sign-off's frozen check keeps ports, pins, pin order, outline, clock tree and base
  layers, and no cell was added, removed, moved or resized (run signoff_8).
- Setup of +112.9 ps at SS (ECO +113.2 ps) and hold of +5.8 ps at FF (ECO +5.8 ps) in both modes
  (run signoff_8). The section The metal revision explains the 0.3 ps and its path.
- The metal bench's five steps, both faults of the bit's timing failing ``disable_timing`` in CI,
  mutants 30 of 30 and 20 of 20, and coverage of 99.4% and 98.8% (run signoff_8).
- ``make metal-eq`` EQUIVALENT (run signoff_8).
- The inserted logic's synthesis stops on a constraint command that fails, and its failing case runs in
  CI. The ECO's inserted netlist rebuilt byte-identical. The metal revision synthesises no inserted
  logic, since its change is mapped by hand.
- The cause of the downsized ``remap7716`` was found. The repair's buffering step gives a load that it
  puts behind a new buffer a size that the downsizing bar does not reach (run record ECO re-spin for
  release 1.1, trial eco_l). The held ECO database keeps the cell at x1.
- The metal revision's views, with its abstract's size and pins and its pin order equal to the ECO's
  (``make check-metal-views``), and the integration notes' section Metal revision on the masks and the
  CSR bit.

After the release, metal/metal_taps.py took its flop search from eco/find_taps.py (commit eccb9e2), and
the taps table rebuilt byte-identical. The ECO's and the metal revision's source copies and bench faults
came to share one recipe each (commit 832d9ca). CI passed in about 11 minutes on 4 threads with an empty
HOME in clean clones of commits 14841cc and aa60d15, which have no row in the run table.

Release 1.1
-----------

Release 1.1 is commit 4b07488. A clean-checkout ``make signoff`` of that commit gave SIGNOFF PASS for
``vfe`` and ``vfe_eco`` with every project check passing (run signoff_7). ``signoff run --release`` then
gave SIGNOFF PASS for both, and ``make eco-eq`` proved the ECO's final netlist equal to the patched RTL
(run release_1_1).

What changed in each database:

- The frozen design is unchanged. Its final DEF, netlist and SPEF in run signoff_7 are byte-identical to
  release 1.0's (run signoff_6), and its GDS differs only in the time stamps of its library and cell
  headers.
- The ECO was laid out again on that frozen database (run record ECO re-spin for release 1.1). Each new
  flop takes the nearest clock leaf whose arrival at SS and FF lies within 8 ps of the frozen flops it
  exchanges data with. The index check reads its own copy of the row, the slot count's correction takes
  its late bit through fewer gates, and the repair stage repairs the fan-in of the flops that the
  inserted logic drives to 105 ps (run eco_i). Setup went from +55.9 to +113.2 ps, hold from +4.8 to
  +5.8 ps and clock skew from 86.4 to 33.0 ps (runs signoff_6 and signoff_7).
- The ECO bench gained two steps, ``firmware_race`` for the race of design review case E1 and
  ``dropped_timing`` for the drop count's cycle. A wrong expectation and two RTL faults each fail, and CI
  runs those cases (run eco_bench_checks).

Closed as of release 1.1, for the frozen and ECO designs: the interface specification with the ECO's
section and its review, the protocol models, the RTL and the ECO patch, the testbench and reference
model, the constraints of both modes, the flow, the ECO stages, equivalence, every check of the sign-off
and the project's own checks, and the hand-off views with their read-back.

Release 1.0
-----------

Release 1.0 is commit 56d3749. A clean-checkout ``make signoff`` of that commit gave SIGNOFF PASS for the
frozen design and the ECO design with every project check passing (run signoff_6). ``signoff run
--release`` then gave SIGNOFF PASS for both, and ``make eco-eq`` proved the ECO's final netlist equal to
the patched RTL (run release_1).

It handed the block over as two databases:

- The frozen design, whose RTL was frozen at commit 24e945c with a die of 288.36 x 144.18 um.
- The ECO design, made by a script on the frozen final database. It read +55.9 ps setup, +4.8 ps hold
  and 86.4 ps of clock skew (port skew 11.7 ps), with 15 frozen cells changed (run signoff_6). It
  inserted 236 cells (17 flops, 4 scan-joint buffers and 2 cloned gates), two of them in the place of
  spare cells, and its repair stage resized 14 cells and added 9. By the sign-off's count it added 250
  cells, removed 2 (the spare cells' ties), resized 12 and moved 3 frozen cells, 15 of 27,663 (0.054%),
  and it rerouted 467 nets.

The ECO's clock skew was traced after the run on its final database and SPEF (run signoff_6). Each new
flop took the leaf whose driver was nearest, and five counter flops (bits 7, 9, 10, 13 and 14) sat on
``clknet_leaf_12_core_clk`` at 272 ps at SS against 342 to 357 ps for the others. The ECO's worst hold
path, from bit 13 to ``u_csr.response_data[13]``, started there. Release 1.1 moved each new flop to a
leaf by arrival.

Open items
----------

The README lists the open items that integration must know: the thin hold margins, the grade's setup
margin, the metal revision's setup margin, the figures that are estimates and the DRC windows. This
section adds their detail and the verification gaps and smaller weaknesses that remain open as of
release 1.7.

Clock and timing:

- Closed in release 1.7: the signed-off shift mode held ``scan_en`` at 1 and so timed only the registers
  outside the clock gates and the crossings. It now leaves ``scan_en`` free, and ``make
  check-endpoints-designs`` finds every shift endpoint timed in all six designs (run signoff_15).
  ``scan_en`` itself has its crossings' bound to every register and no hold check.
- Closed in release 1.7: an AHB transfer in the first cycle after the fabric reset ended OKAY without
  being performed, and a request at the head of the intake queue while the aperture moved decoded with a
  mix of two bases (runs bench_before_mend, bench_after_mend).
- Closed in release 1.6: bank clock pins read over 60 ps of slew at TT in every design of release 1.5
  (run macro_slew). Every SRAM clock pin now reads 46.8 ps or less (run signoff_13).
- The queue macros' clock pins half-way up their channels (queues 1 and 3) have no closed-end driver and
  are the slowest SRAM clock pins, 32.6 to 46.8 ps at TT, the compact outline's queue 3 nearest the
  limit (runs clock_respin, signoff_13).
- The channel buffers of banks 0, 1, 6 and 7 and of the queue macros, with the low-power revision's
  gates beside them, stand off their channels' open ends, moved in the clock-tree stage as in the
  released designs. Since release 1.6 this no longer sets a bank pin's slew.
- In release 1.6 the metal revision's worst setup path fell from +112.9 to +49.7 ps (run signoff_13): the
  frozen design's rebuilt doorbell write-data cone makes an inverter the gated doorbell's most critical
  load, which the metal script's AND2 algebra cannot keep on the ECO's net (run clock_respin).
- In release 1.7 the metal revision reads +70.1 ps and the grade +14.1 ps of setup (run signoff_15). The
  grade's hold repair on global routes may leave setup 15 ps rather than 40, so that the outbound FIFOs'
  read enables, fed from ``mbox_out_ready`` like its worst setup path, keep their hold (run fault_mend).
- The metal revision's check-disable register joins the scan chain ahead of the nearest scan flop on its
  own clock leaf, and where no free spare flop shares a leaf with a scan flop, on a neighbouring leaf,
  whose hold in shift only the sign-off times. In release 1.7's layout it shares leaf 85 with its link
  (run fault_mend's trial, which the build of run signoff_15 repeats byte for byte).
- In the grade, a load select on flops in place of the clock gates that ``mbox_out_ready`` reaches
  would add about 100 ps, but it is an RTL change and was not needed to meet the limits.
- The ECO's slot count correction adds two gates (48 ps) after the frozen count. Its margin rests on
  cells that the repair upsized in the count's fan-in, and ``remap7716`` stays downsized (run signoff_7).
- The compact outline's hold repair took 4,661 buffers against 4,192 in the frozen design (run
  compact_c, rebuilt byte-identical in signoff_10). Its first layout (compact_a) was routed before its
  plan section and its design review cases were written, and only the floorplan with 7 um channels and
  2 um joints was laid out, since it had no overflow.
- An ECO reserve that the placement stage moves east of a macro is not checked again against the
  macros met before or the core's east edge. In the compact outline it stands clear, 93% free (run
  compact_c).

Verification:

- The eight statements that the interface specification gained in release 1.7 (sections Throughput and
  latency, Ordering where requests meet, Classification, Rule, CSRs, Tracker, and Clocks and resets) were
  written as the designs' behaviour was reported; of the designs only the CSR read multiplexer was read
  for them (unlisted bits read 0), and no test was added.
- The timed-endpoint check reads the Liberty files with the same loop as the final layout check's clock
  script (the duplicate finder's pair D1), kept so that each check reads its own corner.
- In release 1.7 mutant 9 of the sign-off's draw, ``u_shadow.u_bank[6].u_sram.address[7]`` stuck at 1,
  survives in the ECO, the metal revision, the compact outline and the low-power revision (29 of 30; run
  signoff_15). It survived at 1.000 ns before the grade's bench step below, which catches it there; the
  other designs' benches are the locked bench and its locked patches, which lack that step. Release 1.5's
  record of the low-power revision gives 30 of 30; what changed since, the draw or the traffic that the
  bench's random stream gives with its new steps, was not traced.
- In release 1.7 the low-power revision's draw counts ``u_mailbox.in_read_clock_enable`` stuck at 1 as a
  control survivor (19 of 20, over the 70% bar; run signoff_15) where earlier draws set it aside.
- In the low-power revision the sign-off's mutant draw set aside ``u_mailbox.in_read_clock_enable`` stuck
  at 1 as a control mutant. An enable held high costs power only, so the locked bench cannot see it.
  The enable proof's 16 assertions that no enable is high without an access or on an empty FIFO catch
  it (case ``stuck_read``, run lp_proof), and the draw itself is unchanged. The review's cases L6 to L11
  rest on the locked bench's tests and the proof, and the bench cannot look inside the design.
- At 1.000 ns the sign-off's mutant draw caught 29 of 30 (mutant 9, bank 6's address bit 7 stuck at 1).
  The grade's own bench patch adds a step to ``ahb_tables`` that loads functions one shadow row address
  bit apart with different words, and the draw now catches 30 of 30 (run speed_mutant). The step covers
  the shadow banks only, not the descriptor, attribute or queue macros' address bits.
- At 2:1 every fabric edge of the bench falls on a core rising edge, so the AHB crossing and the timing
  steps try one alignment only (run speed_bench). Moving the fabric clock's phase needs a change of the
  locked bench. The crossing's timing bound is the sign-off's.
- The grade's design review was written after its first layout (speed_a) and the placement of speed_b,
  before speed_b was routed and signed off. The ready-in-prefetch case is reached by the bench's random
  traffic only, and no table write falls in one-per-cycle traffic.
- A check on each source of the row, chosen at the end, was dropped because the equivalence check could
  not prove it, since the row's select flops have no reset (run eco_k).
- The metal revision's equivalence check needs the spare flop named after its register in the check's
  copy of the netlist, and under the spare's own name it ends INCONCLUSIVE (run metal_b). The
  sign-off's own equivalence checks pass on the database's names.
- The metal revision's review (cases M1 to M13) was written after its RTL patch and before its bench,
  model and layout work, and the map onto the spares after a first layout trial (metal_a), though it
  was worked out by hand before the script.
- With the check on, firmware that breaks the specification's rule in the race of case E1 is not
  tested, and no doorbell is swept across firmware's read of the row. With the bit set, such firmware is
  tested (``disable_traffic``).
- ``dropped_timing`` and ``disable_timing`` judge cycles against a read of DOORBELLS and take a write to
  be performed in the core cycle in which a read with the same bus timing would be, which the ports
  cannot show, so a design that performed writes one cycle before reads could pass. Each runs three
  clock phases a run, CSR transfers only.
- The first CTRL read after a core reset ends with ERROR in every round of ``disable_resets``, so the
  bit's value there is not seen, though later reads check it. Random traffic never sets the bit, the
  sign-off's mutant draw took only the bit stuck at 1 of the new logic, and no protocol-model property
  reads the bit after a reset.
- Four mutants of extra draws survive, each a timing that the specification allows (the bench's
  README). The sign-off's own draws are caught in full. The extra draws of seeds 2 and 3 were not run
  again with the new steps.
- The fabric-reset rule's one-change faults cannot be seen at the ports at 850 MHz. The sharpened case
  catches two of them with the core clock slowed to 6.0 ns, outside the specification (run
  fabric_reset_case).

Flow and CI:

- An unmatched port name in the inserted logic's constraints gives only a warning, and the whole
  synthesis of the frozen and patched designs only warns about a failing constraint command.
- The floorplan procedures and the floorplan check each keep their own list of a bus's port bits, so
  that the check stays independent of the script it checks.
- CI took 20 min 23 s on 4 threads beside the release build (run ci_307bdb5), just over its 20-minute
  aim, with the four bench sign-offs now two at a time. The shares of the compact outline's and the
  low-power revision's steps were not timed alone.

Figures of the table
--------------------

From release 1.7 each cell of the README's table gives release 1.7 and, after the slash, release 1.6. The
1.7 figures are those of run signoff_15 and its project checks; the hold buffers
(``flow/hold_classes.tcl``) and the low-power revision's macro gate setup (``make lp-gate-timing
GATES_STAGE=final``) were read on the trial build of run fault_mend, whose final DEFs the build of run
signoff_15 repeats byte for byte. Run signoff_16 recorded the same figures as signoff_15. The starting
utilisation is the floorplan check's on the placed database for the frozen design, the grade and the
compact outline, and on the final database for the others (``make checks``). The scan shift figure of 1.7
times every register, with ``scan_en`` free; 1.6's held it at 1. In release 1.6 each cell gave release
1.6 and, after the slash, release 1.5. The 1.6 figures are those of run signoff_14 and its project
checks, equal to those of run signoff_13 in the earlier checkout, and the 1.5 figures those of run
signoff_11 and its project checks, read from that run's reports; signoff_11 rebuilt the first five
designs byte-identical to the runs named below, so their figures equal those runs'. The hold buffers are
counted by ``flow/hold_classes.tcl`` on both releases' final databases (run clock_respin), the SRAM
clock-pin slew of release 1.5 is run macro_slew's and of 1.6 ``make check-macro-clock``'s in run
signoff_14, and the macro gate setup is the flow's reading (``make lp-gate-timing``, runs clock_respin
and lp_b). The row density is no longer in the table. What follows describes how each figure is read,
with the runs of the earlier releases.

The figures of ``vfe`` and ``vfe_eco`` in the README's table are those of run signoff_7 (release 1.1),
and run signoff_8 (release 1.2) rebuilt both databases byte-identical and read the same figures. The
metal revision's figures are from run signoff_8, and so are all three designs' figures for the fabric
clock, the port budgets, the starting utilisation, the pins, the layers and the SLVT share. Run
signoff_9 (release 1.3) rebuilt all three byte-identical and read the same figures. The 1 GHz grade's
figures are those of run signoff_9. Each figure in the README's table names its run, and where that is
another run, the figure is that run's. The row density is read by ``make compact-density`` on the builds
of runs signoff_10 and lp_b. Each grade is held to its own core clock and crossing bound, and every
other limit is the same.

These figures are not in the README's table:

=========================  ==================  ==================  ==================  ==================  ==================
Check                      Limit               vfe                 vfe_eco             vfe_metal           vfe_1ghz
=========================  ==================  ==================  ==================  ==================  ==================
Port budgets, both modes   locked budgets      passed              passed              passed              passed
Crossings and resets       1.0 ns, 0.8 ns      passed              passed              passed              passed, +538.4 ps
DRC                        no marker           0                   0                   0                   0
Coverage, lines, branches  90%                 99.4%, 98.7%        99.4%, 98.7%        99.4%, 98.8%        99.4%, 98.8%
Mutants caught             26 of 30, 14 of 20  30 of 30, 20 of 20  30 of 30, 20 of 20  30 of 30, 20 of 20  29 of 30, 20 of 20
=========================  ==================  ==================  ==================  ==================  ==================

The coverage and mutant figures are those of run signoff_9, and the others are from run signoff_8 for
the first three designs and run signoff_9 for the grade.

The fabric clock's figure is the worst slack of the paths that ``fabric_clk`` captures in func mode at
SS, as the sign-off's setup report at that corner gives it (``ahb_haddr[5]`` to the ``ahb_hreadyout``
register in all four designs). The crossings from ``core_clk``, bounded at 1 ns in the released grade,
have more slack. In the 1 GHz grade the worst shift path is a crossing under the 0.8 ns bound (+538.4 ps,
run signoff_9).

The port budgets are the external delays that signoff/vfe.limits.toml sets. In func mode they are 470 ps
on ``host_req_`` and ``host_cpl_``, 530 ps on ``db_notify_`` and 640 ps on ``mbox_out_`` and ``mbox_in_``
against ``core_clk``, 1,000 ps on the AHB ports against ``fabric_clk``, and half the period on the test
ports. In scan shift every port has 3 ns. With these budgets the sign-off's sdc and slack checks passed
on all four designs, and the port skew given is that of the port registers on ``core_clk`` at SS. The two
resets carry no port budget in func mode, because they are asynchronous and bounded by a 1 ns maximum
delay instead.

Starting utilisation counts the synthesised netlist's cells with their scan flops and the macros over
the core area. The frozen figure is the floorplan check's on the placed database (3,873.1 um2 of cells
and 17,087.8 um2 of macros over 40,339.4 um2). The ECO and the metal revision have no floorplan stage,
so theirs is read by the same check in the final layout check, which counts their inserted cells with
the netlist's. On the frozen final database that check reads 51.94%. The grade's utilisation is the
floorplan check's on its placed database.

Pins were counted per edge and layer in the PINS section of each final DEF, and the south edge's order
equals the committed pin order in views/. The grade's frozen check found 0 changes in ports, pins, pin
order and outline against the metal revision's final layout (run signoff_9). Signal wire lies on M2 to
M7 by the sign-off's wire length per layer, and its routing check found no signal net above M7 and no
supply net above M9. The supply straps are on M9 (20 VDD and 20 VSS), and M8 carries only the landing
pads of the via stacks (the plan, section Power grid). The SLVT share is of the placed standard cells in
the last row, which leave out taps, fill and decaps, as the final layout check counts them.

The die is the one that the locked limits hold, 288.36 x 144.18 um. The later designs keep its outline by
their frozen checks. The sign-off records give no count of hold buffers. The frozen design's 4,192 are
from run hold_classes, whose layout reads the frozen design's released figures (27,663 cells, +111.8 ps
setup and +5.8 ps hold), and the grade's 4,182 from run speed_b. The ECO's and the metal revision's 4,192
are the cells named as hold buffers in their final DEFs of run signoff_11, byte-identical to release
1.4's.

The low-power revision's figures are those of run lp_b_signoff, set beside the metal revision's of run
signoff_10. Four rows come with it:

- Macro power is the sign-off report's ``macro_power_mw``, at TT on the workload. It includes the
  specification's ``macro_mw``, which the per-instance table leaves out. That is 44.0 mW at 850 MHz
  and is scaled by 1,000 / 850 in the 1 GHz grade.
- Macro clock-gate setup is the worst slack at SS into the enable of any of the 22 macro gates, as
  ``make lp-gate-timing GATES_STAGE=final`` reads it on the final database with its SPEF. The other
  designs have no macro gate.
- Register clock-pin slew (TT) is the sign-off's clocks check, the worst of the 7,380 register clock
  pins against 60 ps (in run lp_b_signoff ``u_csr.response_error``).
- SRAM clock-pin slew (TT) is the worst macro clock pin at TT, since the clocks check does not time the
  macro clock pins. It is read alone at that corner with each final SPEF by ``lp/macro_slew.tcl``
  (``make lp-gate-timing GATES_STAGE=final`` for the revision, run macro_slew for every design). Bank
  clock pins read over 60 ps in every design, so the row is open.

The revision's 3,801 hold buffers are counted on its final database by ``make lp-gate-timing``. The plan,
section Low-power revision, gives 4,192 for the metal revision's final netlist of run signoff_10.

Figures that rest on the SRAMs' typical-only views (IR drop, power, paths through the macros) are
estimates. The planned size was corrected to the measured count, since the tracker depth moves it by at
most 3,700 cells (the plan, section Size).

The ECO and the metal revision count their changes from the database they start from:

=============================  ==================  ==========  ===============  ==================
Figure                         Limit               vfe         vfe_eco          vfe_metal
=============================  ==================  ==========  ===============  ==================
Cells changed from the start   3% ECO, 0 metal     n/a         0.094% (26)      0
Nets routed again              none set            n/a         1,008            33
Layers changed                 metal only (metal)  n/a         base and metal   M1 to M7, V1 to V6
Spare cells left               none set            76          72               61
=============================  ==================  ==========  ===============  ==================

The frozen and ECO columns are from run signoff_7 and the metal column from run signoff_8. The metal
revision starts from the ECO's final database, so its cells changed count from there, and none was
added, removed, moved or resized. The ECO's count is of the frozen cells moved or resized.

The ECO
-------

A doorbell whose producer index moves backward or past the queue size is dropped and counted in
DROPPED_DOORBELLS at CSR 0x040 (the interface specification, section ECO: doorbell index check). The
change was reviewed before its patch was written (the design review, cases E1 to E12). The RTL, bench
and model changes are patches in ``eco/`` that make applies to a copy, so that make still rebuilds the
frozen database.

The layout change is a script on the frozen final database (``make eco``, the plan, section ECO). The
taps that the change reads are found on the frozen netlist, and the inserted logic is synthesised
against them at the frozen layout's arrivals. It is placed by its pins with every frozen cell locked,
routed incrementally and repaired on extracted wires. ``make eco-eq`` proves the ECO netlist equal to
the patched RTL. Outline, pins, pin order and macros are unchanged, which the ECO's ``[frozen]`` table
and ``make check-eco-macros`` check against the frozen final DEF.

.. image:: images/eco.png
   :width: 600

Placement of the ECO design in run signoff_7, drawn by ``make eco-image``, with frozen cells grey and
cells that the ECO added or changed red. The index check and its copy of the row lie along the south
face of the macro band below the queue macros, and the counter beside the CSR read mux in the west.

The ECO inserted 456 cells. They are the index check with its copy of the row, the slot count's
correction, the counter and its read-mux input, 17 scan flops, 4 buffers at the new scan joints and 2
gates cloned for the slot count. Four of them took the place of spare cells. The repair stage resized 24
cells and added 9 buffers. By the sign-off's count, 9 frozen cells moved and 17 were resized, 0.094% of
the frozen cells against the limit of 3% (run signoff_7). ``make eco-paths`` prints the ECO's worst paths
pin by pin with their places. The committed views of all four designs are in views/, and the
integration notes say how chip integration uses them.

The metal revision
------------------

CTRL bit 1 (CHECK_DISABLE) turns the ECO's index check off. With it set, every doorbell is applied as in
the frozen design and none is counted in DROPPED_DOORBELLS (the interface specification, section Metal
revision: index check disable). A write of CTRL performed in core cycle ``u`` takes effect from the
doorbell whose read-modify-write stage is in cycle ``u + 1``. The change was reviewed in the design
review, cases M1 to M13. Its RTL, bench and model changes are patches in ``metal/`` applied on top of
the ECO's, so that the frozen and ECO databases still rebuild as released.

The ECO's base layers are held. ``make metal`` maps the change onto eleven of the 72 free spare cells,
seven beside the CSR read mux and four beside the doorbell engine, found by query with the nets they tap
and cut (the plan, section Metal revision). The spare flop is spliced into scan chain 6 on its own clock
leaf. Only the 33 touched nets are routed again, and the fill stays. ``signoff/vfe_metal.toml`` keeps
the ports, pins, pin order, outline, clock tree and base layers of the ECO's final database, and a goal
holds the cells changed at zero. ``make metal-eq`` proves the final netlist equal to the patched RTL,
which is what proves the hand mapping, and ``make metal-paths`` prints the paths through each spare.

.. image:: images/metal.png
   :width: 600

The metal revision of run metal_b, drawn by ``make metal-image``, with spares connected red and changed
wires blue. The register and the CTRL read logic stand at the CSR read mux in the west, and the gates on
the check's results at the doorbell cluster in the south-east.

The gated doorbell's one critical load, an AND2 on the queue rows' write data, is gated at its other
input, which has 400 ps of slack, so the write data keeps its path. Gating it at its driver had cost 76
ps (run metal_a). The worst setup path is the ECO's slot-count path and passes no spare. It reads
+112.9 ps against the ECO's +113.2 ps, because its port delay counts from a reference register whose
clock arrives 0.4 ps later and the clock tree's upper nets gained up to 0.05 fF from the rerouted wires
(run record Metal-only revision: CTRL bit 1).

The 1 GHz grade
---------------

The 1 GHz grade serves DPUs that run the core clock at 1 GHz. It is the metal revision's RTL, unchanged,
so every port and register behaves as in the metal revision cycle for cycle, and firmware is the same
(the interface specification, section Speed grade at 1 GHz). Only the core clock's period changes, to
1.000 ns, and the crossings and asynchronous inputs are bounded at 0.8 ns. The grade's design
description passes that period to the testbench, which runs unchanged.

The released layout, timed at 1.000 ns, failed 36 setup endpoints by up to 69.2 ps. They were the
mailbox ports' ready and valid inputs, the index check into the queue macros' write data, one
clock-gate enable and one adder (run record Released layout at 1.000 ns). A new layout through the
project's own flow closed every class, so no RTL change was made (the design review, findings S1 and
S2). The grade places by timing (``speed/flow_settings.tcl``), since the released grade's port option
also turns off the placer's timing aim. That took placement from -117.4 ps (speed_a) to -49.5 ps
(speed_b), within 5% of the period. The floorplan script, macros, rows, grid and pins are the released
grade's, and ``signoff/vfe_1ghz.toml`` holds ports, pins, pin order and outline to the released final
layout. ``make check-speed-views`` shows the abstract's size and 803 pins and the 674-line pin order
equal to the released grade's.

.. image:: images/speed.png
   :width: 600

Routed layout of the 1 GHz grade in run speed_b (``make speed-image``), rebuilt byte-identical in run
signoff_9.

The worst setup path, at +21.7 ps, runs from ``mbox_out_ready`` to the enable of the outbound skid
register's clock gate. It is four cells from the port, against a gate clock that arrives 140 ps before
the port registers' mean (run record Speed grade at 1 GHz: layout). The worst hold path is a fabric scan
input into the AHB read data, as in the released grade. Both grades read M8 as the via stacks' landing
pads only, with the straps on M9. The grade has more SLVT cells and the same standard-cell area within
0.1%, and its power is higher by the macros' scaling to 1 GHz (116.2 of its 121.6 mW). The grade's
bench, coverage, mutants and models at 1.000 ns are in run record 1 GHz grade: bench, coverage, mutants
and models.

The compact outline
-------------------

The compact outline serves the next DPU, whose cluster gives each of the block's two copies a smaller
slot. It is the metal revision's RTL, testbench, protocol models and firmware, unchanged, at the
released clocks, in a die of 258.66 x 129.33 um (33,452.5 um2, 19.5% less than the released die) at
64.9% starting utilisation. Its ports, south-edge pin order, budgets and registers are the metal
revision's, and ``signoff/vfe_compact.toml`` holds its ports and pin order to the metal revision's final
layout (the plan, section Compact outline).

The derivative has its own floorplan script, ``compact/floorplan.tcl``, which shares the released
script's procedures (``flow/floorplan_procs.tcl``). All six macro pairs stay in the north band at 7 um
channels and 2 um joints, 252.64 of the core's 254.34 um, with no end channel. Each FIFO pair stands
under a joint of the band, clear of the channel mouths beside it, over a port band cut to 10 um. The M9
straps are re-pitched to 14.147 um and the feed points centred on each strap. Placement is
timing-driven, and the clock-tree stage's strip cap and spread target are derived for rows that the
cells fill about half (``compact/flow_settings.tcl``). Three layouts were made from the one floorplan
(run record Compact outline: layout). The first missed hold at the outbound FIFO's inputs, whose clock
buffers stood in the band's halo, and the second missed setup at a clock-gate enable after a lower
spread target. The third, compact_c, passed every check of its sign-off.

.. image:: images/compact.png
   :width: 600

Routed layout of the compact outline in run compact_c (``make compact-image``).

Its worst setup path, at +98.1 ps, runs from ``mbox_out_ready`` to the late change's slot count in the
doorbell engine, and its worst hold path, at +5.8 ps, into the outbound FIFO's write data. Its static
drop is worst at the inbound FIFOs (1.84% VDD, 1.66% VSS), under the released 2.25% and 2.05% and the
plan's estimate of 2.6 to 2.8%. Why it came out lower than the estimate was not analysed. Its
standard-cell area is 0.7% above the metal revision's and its power the same within 0.1 mW. ``make
compact-checks`` runs the scan shift, the four-state reset, the final layout check, and the floorplan and
pin checks with their failing cases, and ``make compact-eq`` proves its final netlist equal to the metal
revision's RTL.

Building and CI
---------------

``make ci`` runs the sign-off command's lock, design, bench, coverage and mutant checks on the first four
designs, two at a time (the compact outline's and the low-power revision's bench is the metal
revision's), with the benches' failing cases, the inserted logic's synthesis on a bad constraint line,
and the flow of the frozen design and the grade through detailed placement with the floorplan check and
its failing case. The frozen design's placed netlist also goes through the placement checks,
equivalence and the early sign-off. The compact outline runs through detailed placement with its
floorplan and pin checks and their failing cases, and the low-power revision runs its enable proof with
its failing cases and its flow through detailed placement with the floorplan check. From release 1.6 the
floorplan check's window case and the views comparison's failing case run in CI too.

CI passed on 4 threads with an empty HOME in a clean clone of commit e70f84e, release 1.7, in 9 min 33 s
beside the layouts of run signoff_15 (run ci_e70f84e), and of commit 38ef6a6, whose design files are
those of the stopped build of c79156d, in 9 min 42 s (run ci_38ef6a6), both within the 20-minute aim. On
the slower machine that replaced theirs, CI passed again on commit e70f84e in 15 min 48 s beside the
layouts of run signoff_16 (run ci_e70f84e_b). In release 1.6 CI passed in a clean clone of commit 0147bfa
in 23 min 12 s beside the release build's six layouts (run ci_0147bfa), over its aim of 20 minutes, and
again in 20 min 18 s beside the last release run alone (run ci_0147bfa_b), just over it, and in 16 min 57
s with nothing else running (run ci_0147bfa_c), within it. In the earlier checkout it passed in a clean
clone of commit 97e72f9, in 16 min 60 s beside its release build (run ci_97e72f9), and of that checkout's
commit a502d9e in 16 min 37 s beside a clean build (run ci_a502d9e). Before release 1.6, CI passed on 4
threads with an empty HOME in a clean clone of commit 307bdb5, release 1.5, in 20 min 23 s beside the
release build (run ci_307bdb5), against its aim of 20 minutes, and of commit d93bf6d, release 1.4, in 19
min 16 s (run ci_d93bf6d).

From release 1.6 ``make signoff`` builds the six layouts one after another, then their views three at a
time, then runs the project's checks and the equivalence proofs beside the sign-off runs, three make jobs
at a time. It took 74 minutes on eight threads for six designs in run signoff_15 (beside CI and the first
release runs), 154 in run signoff_16 on the slower machine that replaced it (beside CI and the release
runs), 148 in run signoff_14, and 250 minutes on eight threads for six designs in run signoff_11 (beside
release runs and CI), 205 for five in run signoff_10 and 107 for four in run signoff_9. The time varies
with the machine and its load.
