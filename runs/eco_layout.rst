ECO layout of the doorbell index check
======================================

The ECO stages (``make eco``) ran on the signed-off database of run signoff_4 (commit 2b2976d), on four
threads, from the first working script at commit 975a170 to the one of commit 348ae8d. Each run
inserted the synthesised check and counter, placed the new cells with every frozen cell locked, and
routed incrementally. Slacks are from the flow's own timer: at global route with estimated wires, or on
wires extracted by the final stage, which read 77.5 ps where the sign-off read 81.1 ps on the frozen
design.

========  ==========================================================  ============  ============  ========
Run       Change                                                      Setup (ps)    Hold FF (ps)  Cells
========  ==========================================================  ============  ============  ========
eco_a     check held in the east end channel; every load of the       -84.3 (GR)    6.1 (GR)      218
          doorbell flop, the slot count too, on the gated doorbell
eco_b     check placed by its pins; the slot count keeps the ungated  -13.3         2.4           220
          doorbell, its two shared gates cloned, and is corrected
eco_c     gated doorbell synthesised for 40 fF at 680 ps              +36.5         0.8           215
eco_d     repair stage on extracted wires, hold margin 6 ps           +36.5         n/a           215 + 242
eco_e     hold margin 4 ps                                            +36.5         +6.5          215 + 95
eco_f     row bits 48 to 50 tapped (fault found by the equivalence)   +21.8         +6.5          237 + 95
========  ==========================================================  ============  ============  ========

Run eco_a. The worst path ran from the row taps through the index check into the slot count's adder
chain and its correction::

    789.5  ^ _23175_/Y (AO221x1_ASAP7_75t_L)      the row as read, at the queue macros' pins
   1050.9  v eco__370_/Y (INVx1_ASAP7_75t_SL)     the gated doorbell
   1466.5  v _31732_/Y (AND2x2_ASAP7_75t_L)       the slot count's logic
   1541.1  ^ u_doorbell.reserved[2]$_DFF_P_/D     required 1456.8, slack -84.3

The frozen slot count was built for a doorbell flop that switches early. In run eco_b it keeps the
ungated doorbell: the two gates that it shares with the notification logic are cloned for it, and the
inserted logic subtracts one for a dropped doorbell that the count took as posting. The check left the
east channel, because the row taps sit at the queue macros' west pins, 20 to 30 um from it. The worst
path then ended at a queue macro's write data (wd_in[18], -13.3 ps), through the check's last gate,
an x1 cell that drove about 40 loads.

Run eco_c gave the synthesis of the inserted logic the gated doorbell's load and 116 ps for the check.
The repair stage of run eco_d used a hold margin of 6 ps, at which most of the frozen design's fast
paths sit, and added 242 hold buffers and resized 65 cells; at 4 ps (run eco_e) it added 95 and
resized 32, for the new scan joints, and hold came back to +6.5 ps.

Run eco_e's partial sign-off (``--only logic,timing,layout,decks,goals``) failed equivalence on the
slot count's three flops, and the team's equivalence check ended without an answer. The correction read
``mod_en``, ``armed`` and ``pending`` (row bits 48 to 50) past the end of a 48-bit tap, so synthesis
took them as constants. Run eco_f taps 51 bits and makes synthesis of the inserted logic stop on an
index out of range. ``make eco-eq`` then proved the ECO netlist equal to the patched RTL::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with
    registers free (not paired one to one), assuming inputs held at constants: scan_en=0

Run eco_f's worst setup path is the correction into the slot count (``u_doorbell.reserved[1]``,
+21.8 ps). Its 237 inserted cells take one spare cell; the others lie more than 25 um from the placed
cells. No frozen cell moved, and the repair stage resized 31.

The full sign-off of run eco_f (``signoff run signoff/vfe_eco.toml``) passed 26 checks, among them
equivalence, the frozen table (0 cells moved, 31 resized, 3 tie cells removed: 0.11% of the frozen
cells) and setup (+30.2 ps) and hold (+4.0 ps) in every mode and corner. It failed parasitics, power and
IR drop, and the record, which needs a recorded run. The new registers had been created with unescaped
index brackets, so the sign-off's reading of the layout split their names, and a net named as a cell
stopped its netlist reader in the next trial. Three more changes followed: registers take the frozen
database's escaped form of name, nets of the inserted logic are named apart from its cells, and each scan
joint that the splice makes gets a buffer, with hold repair only at ends that miss its margin (the
repair of eco_f had put most of its 95 buffers on frozen scan paths). The repair stage then resized one
cell and added none. A partial sign-off of that layout (``--only parasitics,power,ir,frozen,goals,
slack,clocks,structure``, commit a25ccc7) passed every check that it ran, with setup +45.3 ps and hold
+6.06 ps; its goals check could not run without the placement check's cell count.
