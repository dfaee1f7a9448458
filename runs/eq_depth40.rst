Equivalence at tracker depth 40
===============================

After the depth went from 32 to 40 (commit 88c688d), the CI run of the equivalence check on the placed
netlist ended without an answer, where it had passed in seven seconds at depth 32::

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; name the
    reset, if there is one: without it the candidate may start in a state that the golden lacks

Three clones separated the causes, each running ``make eq`` on four threads:

=================================================  =======  ============================
Clone                                              Depth    Result
=================================================  =======  ============================
commit 53f381c (before the depth change)           32       equivalent
head, old reset synchroniser                       40       inconclusive
head with the depth set back                       32       equivalent
head, tracker scan guarded                         40       equivalent
=================================================  =======  ============================

Naming the reset in the job (both resets held for 12 cycles) was still searching after 15 minutes and
was stopped, as was a run with ``test_mode`` held at 0 (inconclusive after 4 minutes).

Cause. The tracker's scan index has six bits at depth 40, so values 40 to 63 exist before the first
reset, and the reads of ``busy``, the deadline and the entry record at those indexes are unknown in the
RTL. The proof, which starts from any state, found no relation between the registers of the two designs
there. At depth 32 every index names an entry.

Fix (commit 24e945c). The index wraps on ``>=`` and the reads past the last entry give 0. The bench
passed all twelve runs, and the CI run of commit c51227c proved the placed netlist equivalent to the
RTL, with the changed gate of its failing case found as before.
